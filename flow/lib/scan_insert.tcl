# ==============================================================================
# scan_insert.tcl
# Stage: flops to scan flops after the floorplan
# ==============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] $::env(DESIGN) setup.tcl]
source $flow_dir/lib/scan.tcl

load_stage 2_floorplan

set kept [scan_swap $scan_enable $scan_exclude]
write_text [stage_path 3_scan nonscan.txt] [join [lsort $kept] \n]

save_stage 3_scan
write_cell_counts 3_scan
