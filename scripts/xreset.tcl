#!/usr/bin/env tclsh
# ==============================================================================
# xreset.tcl
# Unknown control outputs after each reset
# ==============================================================================
# Usage: tclsh scripts/xreset.tcl OUT_DIR SIMULATOR [-cells] FILE...
# Runs tests/xreset/xreset_tb.v on the given sources in four states. With
# -cells the sources are netlists, simulated with the kit's cell models.

if {[llength $argv] < 3} {
    puts stderr "usage: xreset.tcl OUT_DIR SIMULATOR \[-cells\] FILE..."
    exit 2
}
set out_dir   [file normalize [lindex $argv 0]]
set simulator [lindex $argv 1]
set sources   [lrange $argv 2 end]
set project   [file dirname [file dirname [file normalize [info script]]]]
set cell_dir  $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

file mkdir $out_dir
set file_list {}
if {[lindex $sources 0] eq "-cells"} {
    set sources [lrange $sources 1 end]
    if {[catch {exec tclsh $project/scripts/threshold_cells.tcl $out_dir/threshold_cells.v} message]} {
        fail "threshold cell wrappers: $message"
    }
    lappend file_list -nospecify
    foreach file [lsort [glob -nocomplain $cell_dir/asap7sc7p5t_*.v]] { lappend file_list $file }
    lappend file_list $cell_dir/empty.v $out_dir/threshold_cells.v
} else {
    # RTL needs the clock gate and the reset bypass gate only
    lappend file_list [lindex [glob -nocomplain $cell_dir/asap7sc7p5t_SEQ_RVT_*.v] 0]
    lappend file_list [lindex [glob -nocomplain $cell_dir/asap7sc7p5t_SIMPLE_RVT_*.v] 0]
}
foreach file $sources {
    if {![file exists $file]} { fail "missing $file" }
    lappend file_list [file normalize $file]
}
lappend file_list $project/tests/xreset/xreset_tb.v

set channel [open $out_dir/files.f w]
puts $channel [join $file_list \n]
close $channel

set log $out_dir/simulation.log
set status [catch {exec {*}$simulator -f $out_dir/files.f --top xreset_tb > $log 2>@1} result]
set channel [open $log r]
set text [read $channel]
close $channel
set reported 0
foreach line [split $text \n] {
    if {[string match XRESET* $line]} {
        puts $line
        incr reported
    }
}
if {$status} {
    if {!$reported} { puts [join [lrange [split [string trim $text] \n] end-4 end] \n] }
    fail "simulator exit: [lindex [split $result \n] 0], see $log"
}
if {![regexp {\nXRESET PASS} "\n$text"]} {
    fail "no XRESET PASS in $log"
}
puts PASS
