# ==============================================================================
# fill.tcl
# Stage: filler cells in every gap of the rows
# ==============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] $::env(DESIGN) setup.tcl]

set ::clock_tree_built 1
load_stage 8_route

filler_placement $fill_cells
global_connect
check_placement
check_supplies

save_stage 9_fill
write_cell_counts 9_fill
extract_parasitics -for_timing -ext_model_file $rc_rules
report_stage 9_fill
