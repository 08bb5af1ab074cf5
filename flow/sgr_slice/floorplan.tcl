# ==============================================================================
# floorplan.tcl
# Slice die, macro row, pins and power grid
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_libraries
read_verilog $synth_netlist
link_design $design
read_constraints
set synthesized [write_cell_counts 1_synth]

# ------------------------------------------------------------------------------
# Core size from the synthesized area
# ------------------------------------------------------------------------------
# Taps are not in the synthesized area. The checkerboard puts about one in
# every half tap distance of a row, and that share is set aside.
set tap_master_db [[ord::get_db] findMaster $tap_master]
set tap_area    [expr {[$tap_master_db getWidth] * [$tap_master_db getHeight] / 1.0e6}]
set tap_share   [expr {2.0 / $tap_distance * $tap_area / $row_height}]
set used_area   [expr {[dict get $synthesized cell_area_um2] + [dict get $synthesized macro_area_um2]}]
set core_area   [expr {$used_area / ($core_utilization - $tap_share)}]
set core_height [expr {sqrt($core_area / $core_aspect)}]
set rows        [expr {int(ceil($core_height / $row_height))}]
set sites       [expr {int(ceil($core_aspect * $rows * $row_height / $site_width))}]

initialize_floorplan -site $site_name -rows $rows -sites $sites -core_space $core_margin
source $platform_dir/openRoad/make_tracks.tcl
align_tracks

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_width  [expr {$core_right - $core_left}]
puts [format "core %.3f x %.3f um, %d rows, %.1f um2 of cells and macros" $core_width [expr {$rows * $row_height}] $rows $used_area]

# ------------------------------------------------------------------------------
# Macro row
# ------------------------------------------------------------------------------
# Buffer c sits in column c from west to east. Pairs face each other across a
# pin channel: the west macro of each pair is mirrored so that its pins, which
# the LEF puts on the west edge, face east.
set buffers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    if {![regexp {u_buf(\d+)} [$inst getName] -> column]} {
        error "macro [$inst getName] belongs to no buffer"
    }
    dict set buffers $column $inst
}
if {[dict size $buffers] != 8} {
    error "expected 8 buffer macros, found [dict size $buffers]"
}

set macro_master_db [[dict get $buffers 0] getMaster]
set macro_width   [expr {[$macro_master_db getWidth] / double($dbu)}]
set macro_height  [expr {[$macro_master_db getHeight] / double($dbu)}]

# The east macro's origin lands on the site grid, and the row sits on the M4
# track pitch so that the macro pins meet the tracks.
set pair_step     [expr {ceil(($macro_width + $macro_channel) / $site_width) * $site_width}]
set pair_width    [expr {$pair_step + $macro_width}]
# A column of M4 pins that sits on an M5 track is entered by stacked vias from
# above, which short at the pins' pitch. Each macro moves by whole sites until
# its pin column lies midway between two M5 tracks. pin_offset is the pin
# column's middle measured from the macro's west edge as placed.
set m5_tracks [track_positions M5]
set m5_pitch  [expr {[lindex $m5_tracks 1] - [lindex $m5_tracks 0]}]
set m5_first  [lindex $m5_tracks 0]

# Pairs stand a whole number of M5 strap pitches apart, so that the straps
# cross every pin channel at the same place. The step is also a whole number
# of M5 tracks, so that every pair moves by the same sites below and its row
# ends keep their place between the straps.
set pair_unit $m5_strap_pitch
while {abs(fmod($pair_unit + 1e-6, $m5_pitch)) > 1e-5} {
    set pair_unit [expr {$pair_unit + $m5_strap_pitch}]
}
set pair_pitch    [expr {floor($core_width / 4.0 / $pair_unit) * $pair_unit}]
set pair_margin   [expr {($core_width - 3 * $pair_pitch - $pair_width) / 2.0}]
set macro_bottom  [expr {floor(($core_top - $macro_height) / $m4_pitch) * $m4_pitch}]
puts [format "macro pairs %.2f um apart, %.2f um from the core's sides" $pair_pitch $pair_margin]
proc between_tracks {west pin_offset} {
    global site_width m5_pitch m5_first
    set best_step 0
    set best_gap -1
    for {set step -4} {$step <= 4} {incr step} {
        set x [expr {$west + $step * $site_width}]
        set phase [expr {fmod($x + $pin_offset - $m5_first, $m5_pitch)}]
        if {$phase < 0} { set phase [expr {$phase + $m5_pitch}] }
        set gap [expr {round(1e4 * min($phase, $m5_pitch - $phase))}]
        if {$gap > $best_gap || ($gap == $best_gap && abs($step) < abs($best_step))} {
            set best_step $step
            set best_gap $gap
        }
    }
    return [expr {$west + $best_step * $site_width}]
}
set pin_width 0.024

# The row starts at the site, within four either way of the centred one, at
# which both macros of a pair move least, so that the pin channel keeps its
# width.
set pair_start [expr {round(($core_left + $pair_margin) / $site_width) * $site_width}]
set least_move 1e9
for {set step -4} {$step <= 4} {incr step} {
    set west [expr {$pair_start + $step * $site_width}]
    set move [expr {abs([between_tracks $west [expr {$macro_width - $pin_width / 2.0}]] - $west) +
                    abs([between_tracks [expr {$west + $pair_step}] [expr {$pin_width / 2.0}]] - $west - $pair_step)}]
    if {$move < $least_move - 1e-6} {
        set least_move $move
        set first_west $west
    }
}
for {set pair 0} {$pair < 4} {incr pair} {
    set west [expr {$first_west + $pair * $pair_pitch}]
    set east [expr {$west + $pair_step}]
    set west [between_tracks $west [expr {$macro_width - $pin_width / 2.0}]]
    set east [between_tracks $east [expr {$pin_width / 2.0}]]
    place_macro -macro_name [[dict get $buffers [expr {2 * $pair}]] getName] \
        -location [list $west $macro_bottom] -orientation MY -exact
    place_macro -macro_name [[dict get $buffers [expr {2 * $pair + 1}]] getName] \
        -location [list $east $macro_bottom] -orientation R0 -exact
}
dict for {column inst} $buffers {
    $inst setPlacementStatus FIRM
}

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------
# The pin channels take only the buffers that repair puts on the macro pins, so
# global placement keeps logic out of them with soft blockages.
set channel_bottom [expr {round($macro_bottom * $dbu)}]
set channel_top    [$core yMax]
for {set pair 0} {$pair < 4} {incr pair} {
    set west_box [[dict get $buffers [expr {2 * $pair}]] getBBox]
    set east_box [[dict get $buffers [expr {2 * $pair + 1}]] getBBox]
    set blockage [odb::dbBlockage_create $block [$west_box xMax] $channel_bottom [$east_box xMin] $channel_top]
    $blockage setSoft
}

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
source $flow_dir/sgr_slice/grid.tcl

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
source $flow_dir/sgr_slice/pins.tcl

# ------------------------------------------------------------------------------
# Routing layers and checks
# ------------------------------------------------------------------------------
set_routing_layers -signal $signal_layers -clock $clock_layers
check_macros
check_supplies 1

save_stage 2_floorplan
write_cell_counts 2_floorplan
