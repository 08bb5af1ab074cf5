# ==============================================================================
# write_views.tcl
# Abstract LEF and one corner's timing model of a level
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
estimate_parasitics -placement

write_timing_model -corner $corner -library_name ${design}_$corner $views_dir/${design}_$corner.lib
if {$corner eq [lindex $::corner_names 0] && $corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
}
