# ==============================================================================
# floorplan.tcl
# Top die, slice column, pins and power grid
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_libraries
read_verilog $synth_netlist
link_design $design
read_constraints
set synthesized [write_cell_counts 1_synth]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Slices
# ------------------------------------------------------------------------------
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    if {![regexp {^u_slice(\d)$} [$inst getName] -> index]} {
        error "slice [$inst getName] has no place in the column"
    }
    dict set slices $index $inst
}
if {[dict size $slices] != 8} {
    error "expected 8 slices, found [dict size $slices]"
}
set slice_master [[dict get $slices 0] getMaster]
set slice_width  [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
set slice_pitch  [expr {ceil(($slice_height + $slice_channel) / $slice_step) * $slice_step}]

# A channel over the most allowed takes the step below. The slices' M6 pins
# have no access off the top's M6 tracks, so the step is never relaxed.
if {$slice_pitch - $slice_height > $channel_max} {
    set slice_pitch [expr {$slice_pitch - $slice_step}]
}
set channel [expr {$slice_pitch - $slice_height}]
if {$channel < $channel_least || $channel > $channel_max} {
    error [format "no slice pitch on the %.2f um step gives a channel of %.1f to %.1f um" \
        $slice_step $channel_least $channel_max]
}
set stack_height [expr {7 * $slice_pitch + $slice_height}]
puts [format "slice %.3f x %.3f um, pitch %.3f um, channel %.3f um" \
    $slice_width $slice_height $slice_pitch [expr {$slice_pitch - $slice_height}]]

# ------------------------------------------------------------------------------
# Die size
# ------------------------------------------------------------------------------
# The width is the control column, a slice and the egress strip. The north band
# takes what the top's own cells need beyond the column, at the starting
# utilization.
set core_width  [expr {$column_width + $slice_width + $east_strip}]
set logic_area  [expr {[dict get $synthesized cell_area_um2] / $core_utilization}]
set column_area [expr {($column_width + $east_strip) * $stack_height + 7 * $slice_width * ($slice_pitch - $slice_height)}]
set north_band  [expr {max($north_band_least, ($logic_area - $column_area) / $core_width)}]
set north_band  [expr {ceil($north_band / $row_height) * $row_height}]
set slice_south [expr {ceil(($core_margin + $south_strip) / $slice_step) * $slice_step}]
set core_height [expr {$slice_south - $core_margin + $stack_height + $north_band}]
set rows        [expr {int(ceil($core_height / $row_height))}]
set sites       [expr {int(ceil($core_width / $site_width))}]

initialize_floorplan -site $site_name -rows $rows -sites $sites -core_space $core_margin
source $platform_dir/openRoad/make_tracks.tcl
align_tracks

set core      [$block getCoreArea]
set die_box   [$block getDieArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_low  [expr {[$core yMin] / double($dbu)}]
set die_top   [expr {[$die_box yMax] / double($dbu)}]
puts [format "die %.3f x %.3f um, north band %.3f um" \
    [expr {[$die_box dx] / double($dbu)}] [expr {[$die_box dy] / double($dbu)}] $north_band]

# ------------------------------------------------------------------------------
# Slice column
# ------------------------------------------------------------------------------
# u_slice0 is the northmost. All stand in R0, so that every slice's west pins
# face the control column and its east pins the egress strip.
set slice_left  [expr {round(($core_left + $column_width) / $site_width) * $site_width}]
for {set index 0} {$index < 8} {incr index} {
    set y [expr {$slice_south + (7 - $index) * $slice_pitch}]
    place_macro -macro_name [[dict get $slices $index] getName] -location [list $slice_left $y] -orientation R0 -exact
    [dict get $slices $index] setPlacementStatus FIRM
}

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $slice_halo -halo_width_y $slice_halo

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
source $flow_dir/sgr_top/grid.tcl
source $flow_dir/sgr_top/bumps.tcl

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
source $flow_dir/sgr_top/pins.tcl

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------
source $flow_dir/sgr_top/port_buffers.tcl

# ------------------------------------------------------------------------------
# Routing layers and checks
# ------------------------------------------------------------------------------
set_routing_layers -signal $signal_layers -clock $clock_layers
check_macros
check_supplies 1

save_stage 2_floorplan
write_cell_counts 2_floorplan
