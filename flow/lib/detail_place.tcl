# ==============================================================================
# detail_place.tcl
# Stage: electrical repair, legal placement, setup repair
# ==============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] $::env(DESIGN) setup.tcl]

load_stage 4_gplace
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Slew, load and fanout; this also builds the scan enable's buffer tree
# ------------------------------------------------------------------------------
repair_design
detailed_placement

set enable_loads [llength [[port_net_of $scan_enable] getITerms]]
puts "scan enable: $enable_loads loads on the port's own net"

# ------------------------------------------------------------------------------
# Setup
# ------------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
check_macros
check_supplies

save_stage 5_place
write_cell_counts 5_place
report_stage 5_place
