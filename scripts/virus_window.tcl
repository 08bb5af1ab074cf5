#!/usr/bin/env tclsh
# ==============================================================================
# virus_window.tcl
# Steady-state window of the power-virus bench run
# ==============================================================================
# Usage: tclsh scripts/virus_window.tcl BENCH_LOG OUT.txt

if {[llength $argv] != 2} {
    puts stderr "usage: virus_window.tcl BENCH_LOG OUT.txt"
    exit 2
}
lassign $argv log_file out_file

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

if {![file exists $log_file]} { fail "missing $log_file" }
set channel [open $log_file r]
set lines [split [read $channel] \n]
close $channel

# ------------------------------------------------------------------------------
# Bench figures
# ------------------------------------------------------------------------------
set verdict ""
set steady_lines 0
foreach line $lines {
    regexp {^test \S+ seed \d+ core_clk ([0-9.]+) ns$} $line -> period_ns
    regexp {^FIGURE steady_from_ns (\d+)$} $line -> from_ns
    regexp {^FIGURE steady_to_ns (\d+)$} $line -> to_ns
    incr steady_lines [regexp {^steady state: (\d+) cycles from cycle (\d+),} $line -> cycles from_cycle]
    regexp {^BENCH (PASS|FAIL)} $line verdict
}
if {$verdict ne "BENCH PASS"} { fail "the run does not end in BENCH PASS, see $log_file" }
foreach {name text} {period_ns "the core_clk period" from_ns "FIGURE steady_from_ns" to_ns "FIGURE steady_to_ns"
                     cycles "the steady-state line"} {
    if {![info exists $name]} { fail "no $text in $log_file" }
}
if {$steady_lines != 1} { fail "$steady_lines steady-state lines in $log_file, expected one" }
if {$to_ns <= $from_ns || $cycles <= 0} { fail "empty window: $from_ns to $to_ns ns, $cycles cycles" }

# The ns figures are whole, so the two measures can part by a cycle at each end.
set span_cycles [expr {($to_ns - $from_ns) / $period_ns}]
if {abs($span_cycles - $cycles) > 2} {
    fail [format "window of %d ns is %.1f cycles of %s ns, the bench counted %d" \
        [expr {$to_ns - $from_ns}] $span_cycles $period_ns $cycles]
}

# ------------------------------------------------------------------------------
# Window file
# ------------------------------------------------------------------------------
set channel [open $out_file w]
puts $channel "# Steady-state window of sgr_tb +test=workload, core_clk period $period_ns ns"
puts $channel [format "%-12s %d" from_ns $from_ns]
puts $channel [format "%-12s %d" to_ns $to_ns]
puts $channel [format "%-12s %d" from_cycle $from_cycle]
puts $channel [format "%-12s %d" to_cycle [expr {$from_cycle + $cycles}]]
puts $channel [format "%-12s %d" cycles $cycles]
close $channel
puts "steady state $from_ns to $to_ns ns, cycles $from_cycle to [expr {$from_cycle + $cycles}]"
