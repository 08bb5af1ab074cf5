# ==============================================================================
# stage_views.tcl
# Timing model and abstract of a final stage
# ==============================================================================
# Each session loads one corner, because with several loaded every model takes
# the slow corner's clock-to-output and hides hold misses at the parent.

source [file join [file dirname [file dirname [file normalize [info script]]]] flow $::env(DESIGN) setup.tcl]
set_thread_count $::env(VIEW_THREADS)

set corner $::env(VIEW_CORNER)
set corner_names [list $corner]

# The model leaves out the port drivers, which it would count into every arc.
set ::sgr_timing_views 1
set ::clock_tree_built 1
load_stage $::env(VIEW_STAGE)

# ------------------------------------------------------------------------------
# Sign-off parasitics
# ------------------------------------------------------------------------------
set spef [file join $::env(VIEW_PARASITICS) [dict get $corner_tags $corner].spef]
if {![file exists $spef]} { error "stage_views: no sign-off parasitics $spef" }
annotate_with_budgets { read_spef $spef }

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
set out_dir $::env(VIEW_OUT)
file mkdir $out_dir
write_timing_model -corner $corner -library_name ${design}_$corner $out_dir/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
}
