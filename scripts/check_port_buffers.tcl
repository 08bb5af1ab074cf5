# ==============================================================================
# check_port_buffers.tcl
# Distance of each port buffer from its pin
# ==============================================================================
# Run by the layout tool with DESIGN, BUILD_DIR, VIEWS_DIR and FLOW_HOME as for
# a flow stage. PORTS_STAGE names the stage read and PORTS_REPORT the table
# written. Exits 1 on a miss.

source [file join [file dirname [file dirname [file normalize [info script]]]] flow $::env(DESIGN) setup.tcl]
set_thread_count 2

set stage       $::env(PORTS_STAGE)
set report_path $::env(PORTS_REPORT)

# The west edge holds up to 5 pins in one row height (0.27 um) and 24 in ten
# rows, so its buffers (0.27 um wide) stand up to three deep from the core's
# edge, which lies 1.08 um inside the pins: 2 um at most. The bound leaves
# room for taps and for buffers legalized among the logic later. 5 um of wire
# is under 1 fF beside the 4 fF port load, where the 330 um of output4193 in
# run top-signoff-9 took its slew to 449.8 ps against 320.
set bound_um 5.0

# ------------------------------------------------------------------------------
# Stage
# ------------------------------------------------------------------------------
if {![file exists [stage_path $stage]]} {
    puts "FAIL missing [stage_path $stage]"
    exit 1
}
load_stage $stage
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
if {![llength $clock_ports]} {
    puts "FAIL no clock ports in the constraints of $stage"
    exit 1
}

# ------------------------------------------------------------------------------
# Cells on each port's net
# ------------------------------------------------------------------------------
# Every cell on the net of a signal port must be a buffer or an inverter near
# the pin, and one at least a buffer. Repair can hang an inverter beside the
# port buffer, as at the scan enable, whose flops the scan swap ties to the
# port itself. Clock ports are left to the trees.
set failures {}
set lines    [list [format "%-24s %-4s %-28s %-24s %9s" port dir cell master distance]]
set checked  0
set cells    0
set worst    0.0
set farthest ""
foreach bterm [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [$block getBTerms]] {
    set net  [$bterm getNet]
    set port [$bterm getName]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $port in $clock_ports} continue
    set iterms [$net getITerms]
    if {![llength $iterms]} continue
    incr checked

    set pin [$bterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
    set direction [string map {INPUT in OUTPUT out INOUT inout} [$bterm getIoType]]
    set buffered 0
    foreach iterm $iterms {
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        lassign [$iterm getAvgXY] found x y
        if {!$found || ![$inst isPlaced]} {
            lappend failures "$port: [$inst getName] has no place"
            continue
        }
        set distance [expr {abs($x / double($dbu) - $pin_x) + abs($y / double($dbu) - $pin_y)}]
        lappend lines [format "%-24s %-4s %-28s %-24s %9.2f" $port $direction [$inst getName] $master $distance]
        incr cells
        if {[string match BUF* $master]} {
            set buffered 1
        } elseif {![string match INV* $master]} {
            lappend failures "$port: [$inst getName] ($master) is on the port's net"
        }
        if {$distance > $bound_um} {
            lappend failures [format "%s: %s %.2f um from its pin" $port [$inst getName] $distance]
        }
        if {$distance > $worst} {
            set worst    $distance
            set farthest "$port, [$inst getName]"
        }
    }
    if {!$buffered} { lappend failures "$port: no buffer on the port's net" }
}
if {!$checked} {
    puts "FAIL no signal ports with cells in $stage"
    exit 1
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------
file mkdir [file dirname $report_path]
set channel [open $report_path w]
puts $channel [join $lines \n]
close $channel

set summary [format "%d ports, %d cells, farthest %.2f um (%s), bound %.1f um" $checked $cells $worst $farthest $bound_um]
if {[llength $failures]} {
    foreach failure [lrange $failures 0 19] { puts "FAIL $failure" }
    if {[llength $failures] > 20} { puts "FAIL [expr {[llength $failures] - 20}] more misses, distances in $report_path" }
    puts "FAIL port buffers of $design at $stage: [llength $failures] misses; $summary"
    exit 1
}
puts "PASS port buffers of $design at $stage: $summary"
