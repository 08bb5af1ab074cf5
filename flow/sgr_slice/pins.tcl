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
# Ingress data, west
# ------------------------------------------------------------------------------
# Every third M4 track from the north, contributor 0 first and bit 0 first in
# each contributor, as the top's ingress pins run, so that its wires cross the
# control column straight.
set data_tracks [lreverse [free_tracks $data_layer west $edge_gap [expr {$die_top - $edge_gap}] 1 0]]
set wr_data_bits [bus_bits wr_data]
for {set bit 0} {$bit < [llength $wr_data_bits]} {incr bit} {
    set track [expr {3 * $bit}]
    if {$track >= [llength $data_tracks]} {
        error "wr_data does not fit on the west edge at every third $data_layer track"
    }
    place_edge_pin [lindex $wr_data_bits $bit] $data_layer west [lindex $data_tracks $track]
}

# ------------------------------------------------------------------------------
# Control, west
# ------------------------------------------------------------------------------
# Control pins go on M6 between the supply straps, on every other track. Each
# scan chain's pair sits in its chain's band of the slice, chain 0 north.
set ctrl_tracks [lreverse [free_tracks $ctrl_layer west $edge_gap [expr {$die_top - $edge_gap}] 2]]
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

set ctrl_pins {}
foreach bus {in_valid wr_valid wr_addr core_clk core_srst_n rd_valid rd_en rd_addr rd_op rd_fmt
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
