# ==============================================================================
# global_route.tcl
# Top global route and setup repair on its wires
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
load_stage 6_cts

# ------------------------------------------------------------------------------
# Strap pairs over the clock tree
# ------------------------------------------------------------------------------
# Every core_clk buffer and inverter, and every clock gate of drive 3 and up,
# gets a strap pair of its own before any signal is routed. The 1,020 tag FIFO
# entry gates (ICGx1 and ICGx2, three registers each) are left out. With pairs
# over them, and M5 at half the pitch, 1,900 edges of the column went over
# capacity at global route and setup there fell by 60 ps.
if {$power_plan ne "1.0"} {
    source $flow_dir/lib/local_straps.tcl
    set strapped [lmap inst [clock_tree_cells core_clk] {
        if {[regexp {^ICGx[12]_} [[$inst getMaster] getName]]} continue
        set inst
    }]
    add_local_straps $strapped 0.120 0.072 0.45
}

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
