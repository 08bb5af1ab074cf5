#!/usr/bin/env tclsh
# ==============================================================================
# cell_share.tcl
# Placed cells, utilization and SLVT share of both levels
# ==============================================================================
# Usage: tclsh scripts/cell_share.tcl SLICE_DIR SLICE_STAGE TOP_DIR TOP_STAGE
# Each level's share is counted by slvt_share.tcl on its netlist. The share of
# all cells counts the slice eight times, once for each instance.

if {[llength $argv] != 4} {
    puts stderr "usage: cell_share.tcl SLICE_DIR SLICE_STAGE TOP_DIR TOP_STAGE"
    exit 2
}
lassign $argv slice_dir slice_stage top_dir top_stage
set script_dir [file dirname [file normalize [info script]]]
set limit      32.0
set copies     [dict create sgr_slice 8 sgr_top 1]
set failures   0

proc json_number {text key path} {
    if {![regexp "\"$key\": *(-?\[0-9.\]+)" $text -> value]} {
        puts "FAIL no $key in $path"
        exit 1
    }
    return $value
}

# ------------------------------------------------------------------------------
# Each level
# ------------------------------------------------------------------------------
set totals [dict create cells 0 slvt 0]
puts [format "%-10s %-10s %8s %8s %8s %8s %8s %10s" level stage cells RVT LVT SLVT "SLVT %" "util %"]
foreach {level dir stage} [list sgr_slice $slice_dir $slice_stage sgr_top $top_dir $top_stage] {
    set netlist $dir/$stage.v
    set figures $dir/$stage.cells.json
    foreach path [list $netlist $figures] {
        if {![file exists $path]} {
            puts "FAIL missing $path"
            exit 1
        }
    }

    # Threshold share of the netlist
    if {[catch {exec tclsh $script_dir/slvt_share.tcl $netlist $limit} output]} {
        puts $output
        incr failures
    }
    if {![regexp {cells (\d+): RVT (\d+), LVT (\d+), SLVT (\d+)} $output -> cells rvt lvt slvt]} {
        puts "FAIL slvt_share.tcl gave no counts for $netlist"
        exit 1
    }

    # Placed figures of the flow
    set channel [open $figures r]
    set text [read $channel]
    close $channel
    set placed      [json_number $text cells $figures]
    set utilization [json_number $text utilization_pct $figures]
    if {$placed != $cells} {
        puts "FAIL $level: $cells cells in the netlist, $placed in $figures"
        incr failures
    }

    puts [format "%-10s %-10s %8d %8d %8d %8d %8.2f %10.2f" $level $stage $cells $rvt $lvt $slvt \
        [expr {100.0 * $slvt / $cells}] $utilization]
    dict incr totals cells [expr {[dict get $copies $level] * $cells}]
    dict incr totals slvt  [expr {[dict get $copies $level] * $slvt}]
}

# ------------------------------------------------------------------------------
# All cells, the slice counted once for each instance
# ------------------------------------------------------------------------------
set share [expr {100.0 * [dict get $totals slvt] / [dict get $totals cells]}]
puts [format "%-10s %-10s %8d %8s %8s %8d %8.2f" all "" [dict get $totals cells] "" "" [dict get $totals slvt] $share]
if {$share > $limit} {
    puts "FAIL SLVT share of all cells [format %.2f $share]%, over $limit%"
    incr failures
}
if {$failures} {
    exit 1
}
puts "PASS SLVT at most $limit% at each level and in all"
