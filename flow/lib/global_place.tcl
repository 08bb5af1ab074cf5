# ==============================================================================
# global_place.tcl
# Stage: global placement and scan stitching
# ==============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] $::env(DESIGN) setup.tcl]
source $flow_dir/lib/scan.tcl

load_stage 3_scan

# ------------------------------------------------------------------------------
# First placement, for the chain order
# ------------------------------------------------------------------------------
global_placement -density $place_density

# ------------------------------------------------------------------------------
# Chains by location, one clock domain each
# ------------------------------------------------------------------------------
set domains {}
foreach inst [scan_flops] {
    dict lappend domains [clock_source [$inst findITerm CLK]] $inst
}
set lengths {}
dict for {clock span} $scan_domains {
    lassign $span first_chain count
    if {![dict exists $domains $clock]} { error "no scan flops on $clock" }
    lappend lengths $clock [stitch_domain [dict get $domains $clock] $first_chain $count]
    dict unset domains $clock
}
if {[dict size $domains]} {
    error "scan flops on clocks without chains: [dict keys $domains]"
}
write_text [stage_path 4_gplace chains.json] [json_object [concat {*}[lmap {clock counts} $lengths { list $clock "\[[join $counts {, }]\]" }]]]
puts "scan chains: $lengths"

# ------------------------------------------------------------------------------
# Timing-driven placement of the stitched netlist
# ------------------------------------------------------------------------------
global_placement -incremental -timing_driven -density $place_density

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
estimate_parasitics -placement
check_constraints 4_gplace
check_macros
check_supplies 1

save_stage 4_gplace
write_cell_counts 4_gplace
report_stage 4_gplace
