#!/usr/bin/env tclsh
# ==============================================================================
# scan_shift.tcl
# Scan shift simulation through every chain
# ==============================================================================
# Usage: tclsh scripts/scan_shift.tcl OUT_DIR CHAINS_JSON SIMULATOR NETLIST...
# The first netlist holds the level's top module, the others its hardened
# blocks. SIMULATOR is the simulator's command, which takes a file list with -f
# and the bench's top module with --top.

if {[llength $argv] < 4} {
    puts stderr "usage: scan_shift.tcl OUT_DIR CHAINS_JSON SIMULATOR NETLIST..."
    exit 2
}
set out_dir    [file normalize [lindex $argv 0]]
set chain_file [lindex $argv 1]
set simulator  [lindex $argv 2]
set netlists   [lrange $argv 3 end]
set project    [file dirname [file dirname [file normalize [info script]]]]
set cell_dir   $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell
set macro_models [list $project/models/fakeregfile_128x64.v]
set bench      $project/tests/scan/scan_shift_tb.v

# Cycles shifted after the longest chain has filled
set extra_cycles 128

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

proc read_text {path} {
    if {![file exists $path]} { fail "missing $path" }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    file mkdir [file dirname $path]
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# ------------------------------------------------------------------------------
# Port directions of cells, macros and blocks
# ------------------------------------------------------------------------------
# pins(MODULE) is a dict of port name to {direction msb lsb}.
proc read_ports {text} {
    set module ""
    foreach line [split $text \n] {
        if {[regexp {^\s*module\s+(\w+)} $line -> module]} {
            set ::pins($module) {}
            continue
        }
        if {$module eq ""} continue
        if {[regexp {^\s*endmodule} $line]} {
            set module ""
            continue
        }
        if {![regexp {^\s*(input|output|inout)\s+(?:wire\s+|reg\s+)?(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]\s*)?([^;]*)} $line -> direction msb lsb names]} continue
        foreach port [split $names ,] {
            set port [string trim [regsub {//.*} $port ""]]
            if {[regexp {^[A-Za-z_]\w*$} $port]} {
                dict set ::pins($module) $port [list $direction $msb $lsb]
            }
        }
    }
}

foreach file [concat [glob -nocomplain $cell_dir/asap7sc7p5t_*.v] $cell_dir/empty.v] {
    read_ports [read_text $file]
}
if {![info exists pins(SDFHx1_ASAP7_75t_R)]} { fail "no scan flop model in $cell_dir" }
foreach file $macro_models { read_ports [read_text $file] }

# ------------------------------------------------------------------------------
# Netlist reading
# ------------------------------------------------------------------------------
# One module of a netlist written by the layout tool: instances with named
# connections, declarations and assigns.
proc bits_of {module expression} {
    set expression [string trim $expression]
    if {[regexp {^\{(.*)\}$} $expression -> inner]} {
        set bits {}
        foreach part [split $inner ,] { lappend bits {*}[bits_of $module $part] }
        return $bits
    }
    if {[regexp {^\d+'[bh]} $expression]} {
        return [list "const:$expression"]
    }
    if {[regexp {^\\} $expression]} {
        return [list [string trimright $expression]]
    }
    if {[regexp {\[\d+\]$} $expression]} {
        return [list $expression]
    }
    upvar #0 widths($module) widths
    if {[info exists widths] && [dict exists $widths $expression]} {
        lassign [dict get $widths $expression] msb lsb
        set bits {}
        set step [expr {$msb >= $lsb ? -1 : 1}]
        for {set bit $msb} {1} {incr bit $step} {
            lappend bits "$expression\[$bit\]"
            if {$bit == $lsb} break
        }
        return $bits
    }
    return [list $expression]
}

proc read_netlist {path} {
    set modules {}
    set name ""
    foreach statement [split [read_text $path] ";"] {
        set statement [string trim $statement]
        while {[regexp {^endmodule\s*(.*)$} $statement -> statement]} {
            set name ""
        }
        if {$statement eq ""} continue
        if {[regexp {^module\s+(\S+)\s*\(} $statement -> name]} {
            lappend modules $name
            set ::pins($name) {}
            set ::widths($name) {}
            set ::instances($name) {}
            set ::assigns($name) {}
            continue
        }
        if {$name eq ""} { fail "statement outside a module in $path: [string range $statement 0 80]" }
        if {[regexp {^(input|output|inout|wire)\s+(?:\[(-?\d+):(-?\d+)\]\s+)?(.+)$} $statement -> kind msb lsb names]} {
            foreach net [split $names ,] {
                set net [string trim $net]
                if {$msb ne ""} { dict set ::widths($name) $net [list $msb $lsb] }
                if {$kind ne "wire"} { dict set ::pins($name) $net [list $kind $msb $lsb] }
            }
        } elseif {[regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> left right]} {
            lappend ::assigns($name) [list $left $right]
        } elseif {[regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master instance connections]} {
            set pin_nets {}
            foreach {match pin expression} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $connections] {
                dict set pin_nets $pin $expression
            }
            lappend ::instances($name) [list $master $instance $pin_nets]
        } else {
            fail "unread statement in $path: [string range $statement 0 80]"
        }
    }
    if {![llength $modules]} { fail "no module in $path" }
    return $modules
}

# ------------------------------------------------------------------------------
# Connectivity
# ------------------------------------------------------------------------------
# Assigned nets share one name; loads and drivers are kept by that name.
proc root {name} {
    upvar #0 alias alias
    while {[info exists alias($name)]} { set name $alias($name) }
    return $name
}

proc connect_module {module} {
    global pins loads driver alias
    array unset loads
    array unset driver
    array unset alias
    foreach pair $::assigns($module) {
        lassign $pair left right
        set left_bits  [bits_of $module $left]
        set right_bits [bits_of $module $right]
        if {[llength $left_bits] != [llength $right_bits]} { fail "$module: assign of unequal widths: $left" }
        foreach a $left_bits b $right_bits {
            set a [root $a]
            set b [root $b]
            if {$a ne $b} { set alias($a) $b }
        }
    }
    dict for {port info} $pins($module) {
        lassign $info direction
        foreach bit [bits_of $module $port] {
            if {$direction eq "input"} {
                set driver([root $bit]) [list port $bit]
            } else {
                lappend loads([root $bit]) [list port $bit]
            }
        }
    }
    foreach entry $::instances($module) {
        lassign $entry master name pin_nets
        if {![info exists pins($master)] && [regexp {^(.*_ASAP7_75t_)S?L$} $master -> base] && [info exists pins(${base}R)]} {
            set pins($master) $pins(${base}R)
        }
        if {![info exists pins($master)]} { fail "$module: no model of $master ($name)" }
        dict for {pin expression} $pin_nets {
            if {![dict exists $pins($master) $pin]} { fail "$module: $master has no pin $pin" }
            lassign [dict get $pins($master) $pin] direction msb lsb
            set bits [bits_of $module $expression]
            if {$msb eq ""} {
                set pin_bits [list $pin]
            } else {
                set pin_bits {}
                set step [expr {$msb >= $lsb ? -1 : 1}]
                for {set bit $msb} {1} {incr bit $step} {
                    lappend pin_bits "$pin\[$bit\]"
                    if {$bit == $lsb} break
                }
            }
            if {[llength $bits] != [llength $pin_bits]} { fail "$module: $name.$pin takes [llength $pin_bits] bits, given [llength $bits]" }
            foreach net $bits pin_bit $pin_bits {
                set net [root $net]
                if {$direction eq "output"} {
                    set driver($net) [list pin $name $pin_bit $master]
                } else {
                    lappend loads($net) [list pin $name $pin_bit $master]
                }
            }
        }
    }
}

proc is_buffer {master} {
    return [regexp {^(BUF|HB|CKBUF)} $master]
}

proc is_inverter {master} {
    return [regexp {^(INV|CKINV)} $master]
}

# Output net of a one-input cell
proc output_net {name} {
    global instance_pins
    return [root [dict get $instance_pins($name) Y]]
}

# ------------------------------------------------------------------------------
# Chain tracing
# ------------------------------------------------------------------------------
# The clock port behind a clock pin's net, and whether it is inverted there
proc clock_root {net} {
    global driver
    set inverted 0
    for {set depth 0} {$depth < 256} {incr depth} {
        if {![info exists driver($net)]} { fail "clock net $net has no driver" }
        set source $driver($net)
        if {[lindex $source 0] eq "port"} { return [list [lindex $source 1] $inverted] }
        lassign $source kind name pin master
        if {[is_inverter $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![is_buffer $master] && ![string match ICG* $master]} {
            fail "clock of a scan flop passes through $master $name"
        }
        set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
        set net [root [dict get $::instance_pins($name) $input]]
    }
    fail "clock net $net is deeper than 256 cells"
}

# From a net, through buffers and inverters, to the one scan input, block scan
# input or output port that it feeds
proc next_stop {net} {
    global loads
    set stops {}
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        set queue [lassign $queue head]
        lassign $head net inverted
        if {![info exists loads($net)]} continue
        foreach load $loads($net) {
            if {[lindex $load 0] eq "port"} {
                if {[string match scan_out* [lindex $load 1]]} {
                    lappend stops [list port [lindex $load 1] $inverted]
                }
                continue
            }
            lassign $load kind name pin master
            if {$pin eq "SI"} {
                lappend stops [list flop $name $inverted]
            } elseif {[info exists ::chain_map($master)] && [dict exists $::chain_map($master) $pin]} {
                lappend stops [list block $name $pin $master $inverted]
            } elseif {$pin eq "A" && [is_buffer $master]} {
                lappend queue [list [output_net $name] $inverted]
            } elseif {$pin eq "A" && [is_inverter $master]} {
                lappend queue [list [output_net $name] [expr {!$inverted}]]
            }
        }
    }
    return $stops
}

# Each chain of a module, from a scan_in bit to the port where it ends: the
# flops' clock edges in order (R or F against a clock port), own flop count and
# inversion.
proc trace_module {module} {
    global pins instance_pins
    connect_module $module
    array unset instance_pins
    foreach entry $::instances($module) {
        lassign $entry master name pin_nets
        set instance_pins($name) $pin_nets
        set masters($name) $master
    }
    set chains {}
    foreach bit [bits_of $module scan_in] {
        set net [root $bit]
        set edges {}
        set own 0
        set inverted 0
        set visited {}
        while {1} {
            set stops [next_stop $net]
            if {[llength $stops] != 1} {
                fail "$module chain from $bit: [llength $stops] scan loads after [llength $edges] flops"
            }
            set stop [lindex $stops 0]
            set kind [lindex $stop 0]
            if {$kind eq "port"} {
                lassign $stop kind port stop_inverted
                set inverted [expr {$inverted ^ $stop_inverted}]
                break
            }
            if {$kind eq "flop"} {
                lassign $stop kind name stop_inverted
                if {[dict exists $visited $name]} { fail "$module chain from $bit loops at $name" }
                dict set visited $name 1
                set master $masters($name)
                lassign [clock_root [root [dict get $instance_pins($name) CLK]]] clock clock_inverted
                set edge [expr {[string match SDFL* $master] ^ $clock_inverted ? "F" : "R"}]
                lappend edges [list $clock $edge]
                incr own
                set output [expr {[dict exists $instance_pins($name) QN] ? "QN" : "Q"}]
                set inverted [expr {$inverted ^ $stop_inverted ^ ($output eq "QN")}]
                set net [root [dict get $instance_pins($name) $output]]
                continue
            }
            # A hardened block: its own chain, with its clock pins followed back
            lassign $stop kind name pin master stop_inverted
            lassign [dict get $::chain_map($master) $pin] block_out block_edges block_own block_inverted
            foreach edge $block_edges {
                lassign $edge block_clock block_edge
                lassign [clock_root [root [dict get $instance_pins($name) $block_clock]]] clock clock_inverted
                lappend edges [list $clock [expr {($block_edge eq "F") ^ $clock_inverted ? "F" : "R"}]]
            }
            set inverted [expr {$inverted ^ $stop_inverted ^ $block_inverted}]
            regexp {^\w+} $block_out block_port
            if {![dict exists $instance_pins($name) $block_port]} {
                fail "$module: $name has no connection to $block_out"
            }
            set net [root [instance_bit_net $module $name $block_out]]
        }
        dict set chains $bit [list $port $edges $own $inverted]
    }
    return $chains
}

# The parent's net on one bit of an instance's bus pin
proc instance_bit_net {module name pin_bit} {
    global instance_pins
    regexp {^(\w+)(?:\[(\d+)\])?$} $pin_bit -> pin index
    set master $::masters_of($name)
    lassign [dict get $::pins($master) $pin] direction msb lsb
    set bits [bits_of $module [dict get $instance_pins($name) $pin]]
    if {$index eq ""} { return [lindex $bits 0] }
    return [lindex $bits [expr {$msb >= $lsb ? $msb - $index : $index - $msb}]]
}

# ------------------------------------------------------------------------------
# Trace every level, blocks first
# ------------------------------------------------------------------------------
set levels {}
foreach netlist $netlists {
    lappend levels [lindex [read_netlist $netlist] 0]
}
set top [lindex $levels 0]
foreach module [lreverse $levels] {
    foreach entry $instances($module) {
        set masters_of([lindex $entry 1]) [lindex $entry 0]
    }
    set chain_map($module) [trace_module $module]
}
set chains $chain_map($top)

# ------------------------------------------------------------------------------
# Lengths against the flow's chain description
# ------------------------------------------------------------------------------
# The description lists each clock domain's chains in chain order.
set description [read_text $chain_file]
set expected {}
foreach {match clock lengths} [regexp -all -inline {"(\w+)": *"?\[([^\]]*)\]} $description] {
    foreach length [split $lengths ,] { lappend expected [string trim $length] }
}
if {[llength $expected] != [dict size $chains]} {
    fail "[dict size $chains] scan inputs, [llength $expected] chains described in $chain_file"
}

# Cycles from driving scan_in to seeing the bit at scan_out, with inputs
# driven a quarter period after the rising edge and sampled just before the
# next one
proc latency {edges} {
    set time 0.25
    foreach edge $edges {
        set base [expr {floor($time)}]
        if {[lindex $edge 1] eq "R"} {
            set time [expr {$base + 1.0}]
        } else {
            set time [expr {$time < $base + 0.5 ? $base + 0.5 : $base + 1.5}]
        }
    }
    return [expr {int(ceil($time - 0.9))}]
}

set failures 0
set rows {}
set index 0
dict for {bit chain} $chains {
    lassign $chain port edges own inverted
    regexp {\[(\d+)\]} $bit -> number
    set described [lindex $expected $number]
    if {$own != $described} {
        puts "FAIL chain $number holds $own flops of this level, the description gives $described"
        incr failures
    }
    if {$port ne "scan_out\[$number\]"} {
        puts "FAIL chain $number ends at $port"
        incr failures
    }
    set clocks [lsort -unique [lmap edge $edges { lindex $edge 0 }]]
    lappend rows [list $number [llength $edges] [latency $edges] $inverted $clocks]
}

# ------------------------------------------------------------------------------
# Bench files
# ------------------------------------------------------------------------------
file mkdir $out_dir

if {[catch {exec tclsh [file join $project scripts threshold_cells.tcl] $out_dir/threshold_cells.v} message]} {
    fail "threshold cell wrappers: $message"
}

# Chain parameters
set count [llength $rows]
set longest 0
set lines {}
lappend lines "localparam integer CHAINS = $count;"
foreach row $rows {
    set longest [expr {max($longest, [lindex $row 2])}]
}
lappend lines "localparam integer CYCLES = [expr {$longest + $extra_cycles}];"
lappend lines "function integer chain_latency(input integer chain);"
lappend lines "  case (chain)"
foreach row $rows { lappend lines "    [lindex $row 0]: chain_latency = [lindex $row 2];" }
lappend lines "    default: chain_latency = 0;"
lappend lines "  endcase"
lappend lines "endfunction"
lappend lines "function chain_inverted(input integer chain);"
lappend lines "  case (chain)"
foreach row $rows { lappend lines "    [lindex $row 0]: chain_inverted = 1'b[lindex $row 3];" }
lappend lines "    default: chain_inverted = 1'b0;"
lappend lines "  endcase"
lappend lines "endfunction"
write_text $out_dir/scan_chains.vh "[join $lines \n]\n"

# Design instance: clocks, scan and test inputs driven, resets inactive, every
# other input low
set connections {}
dict for {port info} $pins($top) {
    lassign $info direction msb lsb
    set width [expr {$msb eq "" ? 1 : abs($msb - $lsb) + 1}]
    switch -glob -- $port {
        core_clk - hclk - tck     { set value clock }
        core_rst_n - core_srst_n -
        hresetn - trst_n          { set value "1'b1" }
        scan_en - test_mode       { set value "1'b1" }
        scan_in                   { set value scan_in }
        scan_out                  { set value scan_out }
        default {
            set value [expr {$direction eq "input" ? "{$width{1'b0}}" : ""}]
        }
    }
    lappend connections "    .$port ($value)"
}
write_text $out_dir/scan_design.vh "$top device (\n[join $connections ,\n]\n);\n"

set file_list [list -nospecify +incdir+$out_dir]
foreach file [lsort [glob $cell_dir/asap7sc7p5t_*.v]] { lappend file_list $file }
lappend file_list $cell_dir/empty.v $out_dir/threshold_cells.v
lappend file_list {*}$macro_models
foreach netlist [lreverse $netlists] { lappend file_list [file normalize $netlist] }
lappend file_list $bench
write_text $out_dir/files.f "[join $file_list \n]\n"

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------
puts [format "%-6s %7s %8s %9s  %s" chain flops latency inverted clocks]
foreach row $rows {
    lassign $row number flops cycles inverted clocks
    puts [format "%-6d %7d %8d %9s  %s" $number $flops $cycles [expr {$inverted ? "yes" : "no"}] [join $clocks ,]]
}

set log $out_dir/simulation.log
set status [catch {exec {*}$simulator -f $out_dir/files.f --top scan_shift_tb > $log 2>@1} result]
set text [read_text $log]
foreach line [split $text \n] {
    if {[regexp {^(CHAIN|SCAN)} $line]} { puts $line }
}
if {$status} {
    puts "FAIL simulator exit: [lindex [split $result \n] 0], see $log"
    exit 1
}
if {![regexp {\nSCAN PASS} "\n$text"]} {
    fail "no SCAN PASS in $log"
}
if {$failures} {
    fail "$failures chain descriptions differ from the netlist"
}
puts "PASS $count chains shifted at 100 MHz"
