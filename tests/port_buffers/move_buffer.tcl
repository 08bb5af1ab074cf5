# ==============================================================================
# move_buffer.tcl
# Stage copy with one port buffer off its pin
# ==============================================================================
# Run by the layout tool. MOVE_SOURCE and MOVE_TARGET name the databases read
# and written, and MOVE_PORT the port whose buffer moves 186 um toward the
# die's centre, as far as output4193 stood from ahb_hrdata[20] in run
# top-signoff-9.

read_db $::env(MOVE_SOURCE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set port  $::env(MOVE_PORT)

set bterm [$block findBTerm $port]
if {$bterm eq "NULL"} {
    puts "FAIL no port $port"
    exit 1
}
set iterms [[$bterm getNet] getITerms]
set buffer [[lindex $iterms 0] getInst]
if {[llength $iterms] != 1 || ![string match BUF* [[$buffer getMaster] getName]]} {
    puts "FAIL $port has no buffer of its own"
    exit 1
}

set die [$block getDieArea]
lassign [$buffer getLocation] x y
set shift [expr {round(186.0 * $dbu)}]
if {$y > ([$die yMin] + [$die yMax]) / 2} { set shift [expr {-$shift}] }
$buffer setPlacementStatus PLACED
$buffer setLocation $x [expr {$y + $shift}]
write_db $::env(MOVE_TARGET)
puts [format "moved %s of %s from %.2f to %.2f um" [$buffer getName] $port [expr {$y / double($dbu)}] [expr {($y + $shift) / double($dbu)}]]
