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
if {$view_stage eq ""} { error "write_views: no stage to write the views from" }
load_stage $view_stage

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# The kit has one set of extraction rules, so every corner's file holds the
# same parasitics under its own name. Where sign-off's own extraction of the
# layout is given, the view takes it over.
if {[info exists view_routed] && $view_routed} {
    set spef $views_dir/${design}_$corner.spef
    if {[info exists ::env(VIEW_PARASITICS)]} {
        set given [file join $::env(VIEW_PARASITICS) [dict get $corner_tags $corner].spef]
        if {![file exists $given]} { error "write_views: no sign-off parasitics $given" }
        file copy -force $given $spef
    } else {
        extract_parasitics -ext_model_file $rc_rules
        write_spef $spef
    }
    read_spef $spef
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
