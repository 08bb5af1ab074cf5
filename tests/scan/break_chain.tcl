#!/usr/bin/env tclsh
# ==============================================================================
# break_chain.tcl
# Netlist copy with one scan flop out of shift
# ==============================================================================
# Usage: tclsh tests/scan/break_chain.tcl NETLIST.v OUT.v
# Ties the scan enable of the hundredth scan flop low, so that it captures
# its functional input while the chain shifts.

if {[llength $argv] != 2} {
    puts stderr "usage: break_chain.tcl NETLIST.v OUT.v"
    exit 2
}
lassign $argv source target
if {![file exists $source]} {
    puts "FAIL missing $source"
    exit 1
}
set channel [open $source r]
set text [read $channel]
close $channel

set flops [regexp -all -indices -inline {\n\s*SDF[HL]x\d_ASAP7_75t_S?[RL]\s} $text]
if {[llength $flops] < 100} {
    puts "FAIL only [llength $flops] scan flops in $source"
    exit 1
}
set start [lindex $flops 99 0]
set end   [string first ";" $text $start]
set flop  [string range $text $start $end]
if {![regsub {\.SE\([^)]*\)} $flop {.SE(1'b0)} broken]} {
    puts "FAIL no scan enable on [string trim $flop]"
    exit 1
}
regexp {\s(\S+)\s+\(} $flop -> name
file mkdir [file dirname $target]
set channel [open $target w]
puts -nonewline $channel [string replace $text $start $end $broken]
close $channel
puts "scan enable of $name tied low in $target"
