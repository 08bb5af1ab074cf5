# ==============================================================================
# pins.tcl
# Slice pins: data west and east, control west
# ==============================================================================

set die_box    [$block getDieArea]
set die_top    [expr {[$die_box yMax] / double($dbu)}]
set edge_gap   $pin_edge_gap
set data_layer M4
set ctrl_layer M6

# ------------------------------------------------------------------------------
# West edge places
# ------------------------------------------------------------------------------
# Ingress data takes every third M4 track, and control pins go on M6 between
# the supply straps, on every other track.
set data_tracks  [lreverse [free_tracks $data_layer west $edge_gap [expr {$die_top - $edge_gap}] 1 0]]
set data_places  {}
for {set index 0} {$index < [llength $data_tracks]} {incr index 3} {
    lappend data_places [list [lindex $data_tracks $index] $data_layer]
}
set ctrl_tracks  [lreverse [free_tracks $ctrl_layer west $edge_gap [expr {$die_top - $edge_gap}] 2]]

# ------------------------------------------------------------------------------
# Scan, west
# ------------------------------------------------------------------------------
# Each scan chain's pair sits in its chain's band of the slice, chain 0 north.
set chain_count [llength [bus_bits scan_in]]
set band [expr {[llength $ctrl_tracks] / double($chain_count)}]
set taken {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set index [expr {int(($chain + 0.5) * $band)}]
    place_edge_pin "scan_in\[$chain\]"  $ctrl_layer west [lindex $ctrl_tracks $index]
    place_edge_pin "scan_out\[$chain\]" $ctrl_layer west [lindex $ctrl_tracks [expr {$index + 1}]]
    lappend taken $index [expr {$index + 1}]
}
set ctrl_free {}
for {set index 0} {$index < [llength $ctrl_tracks]} {incr index} {
    if {$index ni $taken} { lappend ctrl_free [lindex $ctrl_tracks $index] }
}

# ------------------------------------------------------------------------------
# Ingress data, west
# ------------------------------------------------------------------------------
# Bits run north to south, contributor 0 and bit 0 first, as the top's ingress
# pins run, so that its wires cross the control column straight. The bits that
# the M4 places can't hold go on M6 places spread evenly among them.
set wr_data_bits [bus_bits wr_data]
set overflow [expr {[llength $wr_data_bits] - [llength $data_places]}]
if {$overflow > 0} {
    set moved [spread $ctrl_free $overflow]
    foreach position $moved { lappend data_places [list $position $ctrl_layer] }
    set ctrl_free [lmap position $ctrl_free { expr {$position in $moved ? [continue] : $position} }]
} else {
    set data_places [lrange $data_places 0 [expr {[llength $wr_data_bits] - 1}]]
}
set data_places [lsort -real -decreasing -index 0 $data_places]
foreach name $wr_data_bits place $data_places {
    lassign $place position layer
    place_edge_pin $name $layer west $position
}
puts [format "pins: wr_data on %d %s places and %d %s places" \
    [expr {[llength $wr_data_bits] - max($overflow, 0)}] $data_layer [expr {max($overflow, 0)}] $ctrl_layer]

# ------------------------------------------------------------------------------
# Control, west
# ------------------------------------------------------------------------------
set ctrl_pins {}
foreach bus {wr_valid wr_addr core_clk core_srst_n rd_valid rd_en rd_addr rd_op rd_fmt
             rd_rmode bist_mode bist_we bist_re bist_addr bist_wdata bist_check
             bist_expect bist_clear bist_fail scan_en test_mode} {
    set ctrl_pins [concat $ctrl_pins [bus_bits $bus]]
}
foreach name $ctrl_pins position [spread $ctrl_free [llength $ctrl_pins]] {
    place_edge_pin $name $ctrl_layer west $position
}

# ------------------------------------------------------------------------------
# Result, east
# ------------------------------------------------------------------------------
# res_data leaves from the middle of the south band, bit 0 north, every third
# M4 track.
set band_middle [expr {($core_bottom + $macro_bottom) / 2.0}]
set res_bits    [bus_bits res_data]
set east_tracks [lreverse [free_tracks $data_layer east $edge_gap [expr {$die_top - $edge_gap}] 1 0]]
set first [lsearch -real -sorted -decreasing -bisect $east_tracks $band_middle]
set first [expr {$first - 3 * [llength $res_bits] / 2}]
foreach name $res_bits {
    place_edge_pin $name $data_layer east [lindex $east_tracks $first]
    incr first 3
}
