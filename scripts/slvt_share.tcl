#!/usr/bin/env tclsh
# ==============================================================================
# slvt_share.tcl
# SLVT share of a level's cells
# ==============================================================================
# Usage: tclsh scripts/slvt_share.tcl NETLIST.v [LIMIT_PCT]
# Counts standard-cell instances by threshold flavour (suffix _R, _L, _SL of the
# ASAP7 cell names), leaving out taps, fill and decap, and fails above the limit.

if {[llength $argv] < 1 || [llength $argv] > 2} {
    puts stderr "usage: slvt_share.tcl NETLIST.v \[LIMIT_PCT\]"
    exit 2
}
set netlist [lindex $argv 0]
set limit   [expr {[llength $argv] == 2 ? [lindex $argv 1] : 32.0}]
if {![file exists $netlist]} {
    puts "FAIL missing $netlist"
    exit 1
}

set counts [dict create R 0 L 0 SL 0]
set channel [open $netlist r]
while {[gets $channel line] >= 0} {
    if {![regexp {^\s*([A-Za-z0-9_]+)_ASAP7_75t_(R|L|SL)\s} $line -> cell vt]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} continue
    dict incr counts $vt
}
close $channel

set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
    puts "FAIL no standard cells in $netlist"
    exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "cells %d: RVT %d, LVT %d, SLVT %d (%.2f%%, limit %.0f%%)" \
    $total [dict get $counts R] [dict get $counts L] [dict get $counts SL] $share $limit]
if {$share > $limit} {
    puts "FAIL SLVT share over the limit"
    exit 1
}
puts "PASS"
