# ==============================================================================
# clock.tcl
# Slice clock tree, then setup and hold repair
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage 5_place

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------
# Clock wires are estimated on M5, where the tree runs, rather than at the
# platform's average.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_R -max_skew $clock_max_skew

# ------------------------------------------------------------------------------
# Constraints behind the tree
# ------------------------------------------------------------------------------
# Port budgets count from the tree's mean arrival once it exists, so the
# constraints are read again.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
check_macros
check_supplies

save_stage 6_cts
write_cell_counts 6_cts
report_stage 6_cts
report_clock_skew > [stage_path 6_cts skew.rpt]
