#!/usr/bin/env tclsh
# ==============================================================================
# ir_margin.tcl
# Static IR drop of both levels at 1.25 times virus power
# ==============================================================================
# Usage: tclsh scripts/ir_margin.tcl TOP_REPORT SLICE_REPORT
# Reads the drop of each rail from sign-off's report of each level, taken at
# virus power. The drops of the two levels add, and static drop scales with
# power, so the sum times 1.25 must stay within 3% on every rail.

package require json

if {[llength $argv] != 2} {
    puts stderr "usage: ir_margin.tcl TOP_REPORT SLICE_REPORT"
    exit 2
}
set scale     1.25
set limit_pct 3.0
set rails     {VDD VSS}

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

# Drop in percent of the supply on each rail, from the ir check's items
proc rail_drops {path} {
    if {![file exists $path]} { fail "missing $path" }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    if {[catch {json::json2dict $text} report]} { fail "unreadable $path" }
    if {![dict exists $report checks ir items]} { fail "no ir check in $path" }
    set drops {}
    foreach item [dict get $report checks ir items] {
        if {![regexp {^drop/(\w+)$} [dict get $item name] -> rail]} continue
        if {![regexp {^(-?[0-9.]+(?:[eE][-+]?\d+)?) %} [dict get $item text] -> value]} {
            fail "no drop of $rail in $path: [dict get $item text]"
        }
        dict set drops $rail $value
    }
    return $drops
}

set top   [rail_drops [lindex $argv 0]]
set slice [rail_drops [lindex $argv 1]]

puts [format "%-6s %10s %10s %10s %14s %8s" rail "top %" "slice %" "sum %" "x $scale %" "limit %"]
set failures 0
foreach rail $rails {
    foreach {level drops} [list top $top slice $slice] {
        if {![dict exists $drops $rail]} { fail "no drop of $rail in the $level report" }
    }
    set sum    [expr {[dict get $top $rail] + [dict get $slice $rail]}]
    set scaled [expr {$scale * $sum}]
    puts [format "%-6s %10.3f %10.3f %10.3f %14.3f %8.1f" $rail [dict get $top $rail] [dict get $slice $rail] \
        $sum $scaled $limit_pct]
    if {$scaled > $limit_pct} {
        puts "FAIL $rail drops [format %.3f $scaled]% at $scale times virus power, over $limit_pct%"
        incr failures
    }
}
if {$failures} {
    exit 1
}
puts "PASS static drop within $limit_pct% on every rail at $scale times virus power"
