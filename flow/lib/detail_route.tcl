# ==============================================================================
# detail_route.tcl
# Stage: detailed route
# ==============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] $::env(DESIGN) setup.tcl]

set ::clock_tree_built 1
load_stage 7_groute

set_routing_layers -signal $signal_layers -clock $clock_layers

# The router writes its report only when violations are left, so an older one
# must not stand in for it.
file delete [stage_path 8_route drc.rpt]
detailed_route -output_drc [stage_path 8_route drc.rpt] \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1]
check_supplies

# The database is saved before extraction, which drops the router's patches.
save_stage 8_route
write_cell_counts 8_route
extract_parasitics -for_timing -ext_model_file $rc_rules
report_stage 8_route
