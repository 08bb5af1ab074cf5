# ==============================================================================
# write_views.tcl
# Abstract LEF, netlist, parasitics and one corner's timing model
# ==============================================================================
# One corner per session: with several loaded, every view takes the slow
# corner's clock-to-output, which hides hold misses at the parent.

source [file join [file dirname [file dirname [file normalize [info script]]]] $::env(DESIGN) setup.tcl]

set corner $::env(VIEW_CORNER)
set corner_names [list $corner]

# The views leave out the port drivers, which the model would count into
# every arc.
set ::sgr_timing_views 1
if {$view_clock_built} {
    set ::clock_tree_built 1
}
load_stage $view_stage

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# The kit has one set of extraction rules, so every corner's file holds the
# same parasitics under its own name.
if {[info exists view_routed] && $view_routed} {
    extract_parasitics -ext_model_file $rc_rules
    write_spef $views_dir/${design}_$corner.spef
    read_spef $views_dir/${design}_$corner.spef
} else {
    estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
write_timing_model -corner $corner -library_name ${design}_$corner $views_dir/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
    write_verilog $views_dir/$design.v
}
