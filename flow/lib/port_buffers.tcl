# ==============================================================================
# port_buffers.tcl
# Buffers on ports that still meet logic
# ==============================================================================

proc buffer_cell_master {master} {
    return [regexp {^(BUF|INV)} [$master getName]]
}

# Every signal port that meets anything but a buffer gets one buffer of cell
# at its pin, kept out of repair's reach: an input where a load is no buffer,
# an output where its driver is none. Clock ports are left to the tree.
proc buffer_bare_ports {cell} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
    }
    set added {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        if {$name in $clock_ports} continue
        set input [expr {[$bterm getIoType] eq "INPUT"}]
        set bare 0
        foreach iterm [$net getITerms] {
            if {$input == [$iterm isOutputSignal]} continue
            if {![buffer_cell_master [[$iterm getInst] getMaster]]} { set bare 1 }
        }
        if {!$bare} continue

        set box [$bterm getBBox]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$die xMin] + $dbu), [$die xMax] - $dbu) / double($dbu)}]
        set y [expr {(([$box yMin] + [$box yMax]) / 2) / double($dbu)}]
        set stem [regsub -all {[^A-Za-z0-9_]} $name _]
        if {$input} {
            set buffer [insert_buffer -buffer_cell $cell -net [$net getName] -location [list $x $y] \
                -buffer_name ${stem}_port -net_name ${stem}_port]
        } else {
            set buffer [insert_buffer -buffer_cell $cell -load_pins [get_ports $name] -location [list $x $y] \
                -buffer_name ${stem}_port -net_name ${stem}_port]
        }
        lappend added [get_full_name $buffer]
    }
    if {[llength $added]} { set_dont_touch [get_cells $added] }
    puts "port buffers: [llength $added] added"
    return $added
}
