# ==============================================================================
# pins.tcl
# Track queries and pin placement on die edges
# ==============================================================================

# Track positions in um across a layer's preferred direction: y for a
# horizontal layer, x for a vertical one
proc track_positions {layer_name} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid  [$block findTrackGrid $layer]
    set dbu   [$block getDbUnitsPerMicron]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set positions [$grid getGridY]
    } else {
        set positions [$grid getGridX]
    }
    return [lmap position $positions { expr {$position / double($dbu)} }]
}

# Spans across the layer's direction that supply wires take near an edge,
# widened by a clearance; along_low and along_high bound the edge's band
proc supply_spans {layer_name clearance along_low along_high} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set horizontal [expr {[[[ord::get_db_tech] findLayer $layer_name] getDirection] eq "HORIZONTAL"}]
    set spans {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer_name} continue
                if {$horizontal} {
                    if {[$wire xMax] < $along_low * $dbu || [$wire xMin] > $along_high * $dbu} continue
                    lappend spans [list [expr {[$wire yMin] / double($dbu) - $clearance}] [expr {[$wire yMax] / double($dbu) + $clearance}]]
                } else {
                    if {[$wire yMax] < $along_low * $dbu || [$wire yMin] > $along_high * $dbu} continue
                    lappend spans [list [expr {[$wire xMin] / double($dbu) - $clearance}] [expr {[$wire xMax] / double($dbu) + $clearance}]]
                }
            }
        }
    }
    return $spans
}

# Tracks between low and high on one edge, clear of supply wires there, every
# step-th one
proc free_tracks {layer_name edge low high step {clearance 0.1}} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set band  2.0
    switch $edge {
        west  { set along [list [expr {[$die xMin] / double($dbu)}] [expr {[$die xMin] / double($dbu) + $band}]] }
        east  { set along [list [expr {[$die xMax] / double($dbu) - $band}] [expr {[$die xMax] / double($dbu)}]] }
        south { set along [list [expr {[$die yMin] / double($dbu)}] [expr {[$die yMin] / double($dbu) + $band}]] }
        north { set along [list [expr {[$die yMax] / double($dbu) - $band}] [expr {[$die yMax] / double($dbu)}]] }
    }
    set spans [supply_spans $layer_name $clearance {*}$along]
    set free {}
    foreach position [track_positions $layer_name] {
        if {$position < $low || $position > $high} continue
        set clear 1
        foreach span $spans {
            if {$position >= [lindex $span 0] && $position <= [lindex $span 1]} { set clear 0; break }
        }
        if {$clear} { lappend free $position }
    }
    set picked {}
    for {set index 0} {$index < [llength $free]} {incr index $step} {
        lappend picked [lindex $free $index]
    }
    return $picked
}

# Pick count positions spread evenly over a sorted list
proc spread {positions count} {
    set available [llength $positions]
    if {$count > $available} {
        error "need $count pin places, $available free"
    }
    set picked {}
    for {set index 0} {$index < $count} {incr index} {
        lappend picked [lindex $positions [expr {int(($index + 0.5) * $available / $count)}]]
    }
    return $picked
}

proc place_edge_pin {name layer edge position} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    switch $edge {
        west  { set location [list [expr {[$die xMin] / double($dbu)}] $position] }
        east  { set location [list [expr {[$die xMax] / double($dbu)}] $position] }
        south { set location [list $position [expr {[$die yMin] / double($dbu)}]] }
        north { set location [list $position [expr {[$die yMax] / double($dbu)}]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
}

# Bits of a bus port in ascending order
proc bus_bits {name} {
    set bits {}
    foreach port [get_ports -quiet $name] { lappend bits [get_full_name $port] }
    return [lsort -dictionary -unique $bits]
}
