# ==============================================================================
# clock.tcl
# Slice clock tree, then setup and hold repair
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/clock_tree.tcl

load_stage 5_place

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------
# The macros are taken off the clock net while the tree is built. On a tree of
# their own they were clocked apart from the registers that drive them, and
# hold repair on the port paths into them then cost setup.
set macro_clocks [detach_clock_pins $macro_master {rclk wclk}]

set_wire_rc -clock -layer M5
estimate_parasitics -placement
set clock_tree_options {}
hook clock_tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew {*}$clock_tree_options

detailed_placement

# ------------------------------------------------------------------------------
# Constraints behind the tree
# ------------------------------------------------------------------------------
# Port budgets count from the tree's mean arrival once it exists, so the
# constraints are read again, and once more on the stage's parasitics when
# the macros are on the tree.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# Macro clocks
# ------------------------------------------------------------------------------
if {[[ord::get_db] findMaster $macro_clock_buffer] eq "NULL"} {
    error "clock tree: the kit has no cell $macro_clock_buffer for the macros' last clock buffer"
}
attach_to_register_tree $macro_clocks core_clk BUFx4_ASAP7_75t_R $macro_clock_buffer \
    $macro_clock_lead slow
detailed_placement
annotate_with_budgets {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
report_stage 6_cts_tree

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
repair_timing -setup
repair_hold $hold_margin

# Only the ports that hold repair left bare get a buffer. One on every port
# crowded the west edge and cost routing and hold.
buffer_bare_ports $port_buffer
detailed_placement
check_placement

estimate_parasitics -placement
check_macros
check_supplies

save_stage 6_cts
write_cell_counts 6_cts
report_stage 6_cts
report_clock_skew > [stage_path 6_cts skew.rpt]
