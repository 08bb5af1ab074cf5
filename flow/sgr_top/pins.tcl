# ==============================================================================
# pins.tcl
# Top pins: ingress west by slice, egress east, bus and TAP north, scan south
# ==============================================================================

set die_left  [expr {[$die_box xMin] / double($dbu)}]
set die_right [expr {[$die_box xMax] / double($dbu)}]

# Centre height of a slice pin, in the top's coordinates
proc slice_pin_y {slice pin} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set mterm [[$slice getMaster] findMTerm $pin]
    if {$mterm eq "NULL"} { error "sgr_slice has no pin $pin" }
    set box [$mterm getBBox]
    lassign [$slice getOrigin] x y
    return [expr {($y + ([$box yMin] + [$box yMax]) / 2.0) / $dbu}]
}

# Layer of a slice pin, so that the top's pin meets it on the same layer
proc slice_pin_layer {slice pin} {
    set mterm [[$slice getMaster] findMTerm $pin]
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    return [[$box getTechLayer] getName]
}

# ------------------------------------------------------------------------------
# Ingress data and egress data, level with the slice pins
# ------------------------------------------------------------------------------
# Row bit 64s+b of contributor c enters at the height and on the layer of slice
# s's wr_data pin 64c+b (M4, or M6 where the slice's M4 tracks ran out) and
# leaves at the height of its res_data pin b, so that both cross the column and
# the strip straight.
set aligned {}
for {set index 0} {$index < 8} {incr index} {
    set slice [dict get $slices $index]
    for {set contributor 0} {$contributor < 8} {incr contributor} {
        for {set bit 0} {$bit < 64} {incr bit} {
            set port "ing_data\[[expr {512 * $contributor + 64 * $index + $bit}]\]"
            set slice_pin "wr_data\[[expr {64 * $contributor + $bit}]\]"
            set y [slice_pin_y $slice $slice_pin]
            place_edge_pin $port [slice_pin_layer $slice $slice_pin] west $y
            lappend aligned $port $y
        }
    }
    for {set bit 0} {$bit < 64} {incr bit} {
        set port "egr_data\[[expr {64 * $index + $bit}]\]"
        set y [slice_pin_y $slice "res_data\[$bit\]"]
        place_edge_pin $port M4 east $y
        lappend aligned $port $y
    }
}

# The pin placer moves a pin to the nearest free track, so each data pin is
# checked against the height of its slice pin.
set misplaced {}
foreach {port y} $aligned {
    set pin [lindex [[$block findBTerm $port] getBPins] 0]
    set box [$pin getBBox]
    set placed [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {abs($placed - $y) > 0.001} { lappend misplaced $port }
}
if {[llength $misplaced]} {
    error "[llength $misplaced] data pins off their slice pins, such as [lrange $misplaced 0 4]"
}
puts "data pins: [expr {[llength $aligned] / 2}] level with their slice pins"

# ------------------------------------------------------------------------------
# Control at the middle of the west and east edges
# ------------------------------------------------------------------------------
# These go on M6, above the ingress tracks, on the free tracks nearest the
# channel between u_slice3 and u_slice4, where the tracker sits.
set middle_low  [expr {[[[dict get $slices 4] getBBox] yMax] / double($dbu)}]
set middle_high [expr {[[[dict get $slices 3] getBBox] yMin] / double($dbu)}]
set middle      [expr {($middle_low + $middle_high) / 2.0}]

proc middle_tracks {edge count} {
    global die_top pin_edge_gap middle
    set tracks [free_tracks M6 $edge $pin_edge_gap [expr {$die_top - $pin_edge_gap}] 2]
    set ranked [lsort -real -index 1 [lmap y $tracks { list $y [expr {abs($y - $middle)}] }]]
    return [lsort -real -decreasing [lmap entry [lrange $ranked 0 [expr {$count - 1}]] { lindex $entry 0 }]]
}

set west_middle [concat [bus_bits ing_valid] [bus_bits ing_group] [bus_bits ing_credit] core_clk core_rst_n]
foreach name $west_middle y [middle_tracks west [llength $west_middle]] {
    place_edge_pin $name M6 west $y
}
set east_middle [concat egr_valid [bus_bits egr_group]]
foreach name $east_middle y [middle_tracks east [llength $east_middle]] {
    place_edge_pin $name M6 east $y
}

# ------------------------------------------------------------------------------
# Bus and TAP, north; scan, south
# ------------------------------------------------------------------------------
set north_pins [concat hclk hresetn [bus_bits ahb_hsel] [bus_bits ahb_htrans] [bus_bits ahb_hwrite] \
    [bus_bits ahb_hsize] [bus_bits ahb_hburst] [bus_bits ahb_hprot] [bus_bits ahb_hready] \
    [bus_bits ahb_haddr] [bus_bits ahb_hwdata] [bus_bits ahb_hrdata] [bus_bits ahb_hreadyout] \
    [bus_bits ahb_hresp] tck trst_n tms tdi tdo]
set north_tracks [free_tracks M5 north [expr {$die_left + $pin_edge_gap}] [expr {$die_right - $pin_edge_gap}] 2]
foreach name $north_pins x [spread $north_tracks [llength $north_pins]] {
    place_edge_pin $name M5 north $x
}

set south_pins [concat scan_en test_mode]
for {set chain 0} {$chain < [llength [bus_bits scan_in]]} {incr chain} {
    lappend south_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set south_tracks [free_tracks M5 south [expr {$die_left + $pin_edge_gap}] [expr {$die_right - $pin_edge_gap}] 2]
foreach name $south_pins x [spread $south_tracks [llength $south_pins]] {
    place_edge_pin $name M5 south $x
}
