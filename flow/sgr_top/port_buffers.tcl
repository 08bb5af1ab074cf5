# ==============================================================================
# port_buffers.tcl
# Top port buffers, fixed on the sites beside their pins
# ==============================================================================

# Free spans of each row in dbu, keyed by the row's lower edge, less the
# cells already placed there. The cells named in skipped are left out.
proc free_row_spans {skipped} {
    set block [ord::get_db_block]
    set spans {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$box xMin]]
    }
    set first [tcl::mathfunc::min {*}[dict keys $spans]]
    set pitch [[[lindex [$block getRows] 0] getSite] getHeight]
    foreach inst [$block getInsts] {
        if {![$inst isPlaced] || [dict exists $skipped [$inst getName]]} continue
        set box [$inst getBBox]
        set y [expr {$first + max(0, ([$box yMin] - $first) / $pitch) * $pitch}]
        for {} {$y < [$box yMax]} {incr y $pitch} {
            if {[dict exists $spans $y]} { dict set spans $y [cut_span [dict get $spans $y] [$box xMin] [$box xMax]] }
        }
    }
    return $spans
}

proc cut_span {row_spans low high} {
    set kept {}
    foreach span $row_spans {
        lassign $span start end orient site origin
        if {$high <= $start || $low >= $end} {
            lappend kept $span
            continue
        }
        if {$low > $start} { lappend kept [list $start $low $orient $site $origin] }
        if {$high < $end} { lappend kept [list $high $end $orient $site $origin] }
    }
    return $kept
}

# The free site nearest a point for a cell of width by one row, as
# {distance x y orient}, searched from the point's own row outward; rows are
# the spans' keys in order
proc nearest_free_site {spans rows x y width} {
    set pitch [expr {[lindex $rows 1] - [lindex $rows 0]}]
    set own   [expr {max(0, min([llength $rows] - 1, ($y - [lindex $rows 0]) / $pitch))}]
    set best  {}
    for {set offset 0} {$offset < [llength $rows]} {incr offset} {
        set reached 0
        foreach index [lsort -unique [list [expr {$own - $offset}] [expr {$own + $offset}]]] {
            if {$index < 0 || $index >= [llength $rows]} continue
            set row_y [lindex $rows $index]
            set rise  [expr {abs($row_y + $pitch / 2 - $y)}]
            if {[llength $best] && $rise >= [lindex $best 0]} continue
            set reached 1
            foreach span [dict get $spans $row_y] {
                lassign $span start end orient site origin
                if {$end - $start < $width} continue
                set wanted [expr {min(max($x - $width / 2, $start), $end - $width)}]
                foreach step [list [expr {($wanted - $origin) / $site}] [expr {($wanted - $origin + $site - 1) / $site}]] {
                    set left [expr {$origin + $step * $site}]
                    if {$left < $start || $left + $width > $end} continue
                    set distance [expr {abs($left + $width / 2 - $x) + $rise}]
                    if {![llength $best] || $distance < [lindex $best 0]} {
                        set best [list $distance $left $row_y $orient]
                    }
                }
            }
        }
        if {!$reached && [llength $best]} break
    }
    return $best
}

# ------------------------------------------------------------------------------
# Buffers
# ------------------------------------------------------------------------------
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach port $held_ports {
    insert_buffer -buffer_cell $port_buffer -net [[port_net_of $port] getName] \
        -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# Every signal port but a clock's now has one buffer on its net: its own, or
# the one that synthesis put ahead of a constant output.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set port_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in $clock_ports} continue
    set iterms [$net getITerms]
    if {![llength $iterms]} continue
    set inst [[lindex $iterms 0] getInst]
    if {[llength $iterms] != 1 || ![regexp {^BUF} [[$inst getMaster] getName]]} {
        error "port [$bterm getName] has no buffer of its own"
    }
    dict set port_buffers [$inst getName] $bterm
}

# Repair removes buffers that it did not put in, and hold repair puts its own
# beside them at the port, so the port buffers are kept out of its reach.
# Those of synthesis stay free, because scan stitching takes away the ones
# behind the spare scan outputs.
set inserted [lmap name [dict keys $port_buffers] {
    if {[[[$block findInst $name] getMaster] getName] ne $port_buffer} continue
    set name
}]
set_dont_touch [get_cells $inserted]
puts "port buffers: [dict size $port_buffers], [llength $inserted] inserted"

# ------------------------------------------------------------------------------
# Sites beside the pins
# ------------------------------------------------------------------------------
# Each buffer takes the free site nearest its pin and is fixed there. Left
# movable, global placement drew the buffers toward their logic, up to 330 um
# from the pins, and the wires that they then drove broke the slew limit.
set spans [free_row_spans $port_buffers]
set rows  [lsort -integer [dict keys $spans]]
set worst 0.0
dict for {name bterm} $port_buffers {
    set inst [$block findInst $name]
    set pin  [$bterm getBBox]
    set cell [[$inst getMaster] getWidth]
    set site [nearest_free_site $spans $rows [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}] $cell]
    if {![llength $site]} { error "no free site for port buffer $name" }
    lassign $site distance x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict set spans $y [cut_span [dict get $spans $y] $x [expr {$x + $cell}]]
    set worst [expr {max($worst, $distance / double($dbu))}]
}
puts [format "port buffers: fixed beside their pins, the farthest %.2f um from its pin" $worst]
