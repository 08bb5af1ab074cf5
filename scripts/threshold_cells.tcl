#!/usr/bin/env tclsh
# ==============================================================================
# threshold_cells.tcl
# LVT and SLVT wrappers of the kit's RVT cell models
# ==============================================================================
# Usage: tclsh scripts/threshold_cells.tcl OUT.v
# The kit ships behavioural models of the RVT cells only. The other flavours
# have the same function and pins, so each becomes a wrapper of its RVT twin.

if {[llength $argv] != 1} {
    puts stderr "usage: threshold_cells.tcl OUT.v"
    exit 2
}
set cell_dir $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell
set files [glob -nocomplain $cell_dir/asap7sc7p5t_*_RVT_*.v]
if {![llength $files]} {
    puts "FAIL no cell models in $cell_dir"
    exit 1
}

set wrappers ""
set count 0
foreach file [lsort $files] {
    set channel [open $file r]
    set module ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\)} $line -> module port_list]} {
            set ports [lmap port [split $port_list ,] { string trim $port }]
            set directions {}
            continue
        }
        if {$module eq ""} continue
        if {[regexp {^\s*(input|output)\s+([^;]*);} $line -> direction names]} {
            foreach name [split $names ,] { dict set directions [string trim $name] $direction }
            continue
        }
        if {[regexp {^\s*endmodule} $line]} {
            foreach vt {L SL} {
                append wrappers "module ${module}_ASAP7_75t_$vt ([join $ports {, }]);\n"
                foreach port $ports {
                    if {![dict exists $directions $port]} {
                        puts "FAIL no direction of $module pin $port"
                        exit 1
                    }
                    append wrappers "  [dict get $directions $port] $port;\n"
                }
                set connections [lmap port $ports { set _ ".$port\($port\)" }]
                append wrappers "  ${module}_ASAP7_75t_R base ([join $connections {, }]);\nendmodule\n\n"
            }
            incr count
            set module ""
        }
    }
    close $channel
}
if {$count == 0} {
    puts "FAIL no RVT cells read from $cell_dir"
    exit 1
}

# Fill, tap and decap cells of a routed netlist have no function, and the kit
# gives only their RVT names as empty modules.
set channel [open $cell_dir/empty.v r]
set physical 0
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*module\s+(\w+)_ASAP7_75t_R\s*;} $line -> module]} {
        foreach vt {L SL} { append wrappers "module ${module}_ASAP7_75t_$vt;\nendmodule\n\n" }
        incr physical
    }
}
close $channel
if {$physical == 0} {
    puts "FAIL no fill or tap cells read from $cell_dir/empty.v"
    exit 1
}

file mkdir [file dirname [lindex $argv 0]]
set out [open [lindex $argv 0] w]
puts -nonewline $out $wrappers
close $out
