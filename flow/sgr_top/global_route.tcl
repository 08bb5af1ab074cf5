# ==============================================================================
# global_route.tcl
# Top global route and setup repair on its wires
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
load_stage 6_cts

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file [stage_path 7_groute congestion.rpt]

# ------------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------------
# Hold is repaired at the clock tree stage only. On the global routes' estimate
# the tree's arrivals moved by up to 120 ps, and hold repair there added about
# 16,000 buffers, while the extracted layout then missed hold by 58 ps.
annotate_with_budgets { estimate_parasitics -global_routing }
report_stage 7_groute_before

# Electrical repair leaves the column's command nets alone here. On the
# global routes it put about 1,200 small buffers into them to sharpen their
# edges, and the routed top then missed setup by 426 ps rather than 301 ps.
# The other nets still need it: without it the test_mode net reached 2 ns of
# slew.
set column [get_nets [column_nets]]
global_route -start_incremental
set_dont_touch $column
repair_design
unset_dont_touch $column
repair_timing -setup
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
check_placement
check_supplies

save_stage 7_groute
write_cell_counts 7_groute
report_stage 7_groute
