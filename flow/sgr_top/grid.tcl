# ==============================================================================
# grid.tcl
# Top power grid, M1 rails to M9 bump straps
# ==============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Bumps
# ------------------------------------------------------------------------------
# A checkerboard at the bump pitch, centred on the die: the bump in column i
# and row j is VDD when i + j is even. Each bump column has a VDD and a VSS
# strap on M9 under its pads, and each bump row the same on M8, so that every
# bump lands on a strap of its own net.
set die_width   [expr {[$die_box dx] / double($dbu)}]
set die_height  [expr {[$die_box dy] / double($dbu)}]
set bump_cols   [expr {int(floor($die_width / $bump_pitch))}]
set bump_rows   [expr {int(floor($die_height / $bump_pitch))}]
set bump_x0     [expr {($die_width - ($bump_cols - 1) * $bump_pitch) / 2.0}]
set bump_y0     [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2.0}]

set bump_strap_width   1.6
set bump_strap_spacing 2.0
set pair_half [expr {($bump_strap_width + $bump_strap_spacing) / 2.0}]

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
# The top's own rows get M1 and M2 rails and M5 and M6 straps. M7 crosses the
# whole die and meets the slices' M6 straps, which are their supply pins.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch $strap_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.448 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $bump_strap_width -spacing $bump_strap_spacing -pitch $bump_pitch \
    -offset [expr {$bump_y0 - $pair_half - $bump_strap_width / 2.0 - $core_margin}]
add_pdn_stripe -grid core -layer M9 -width $bump_strap_width -spacing $bump_strap_spacing -pitch $bump_pitch \
    -offset [expr {$bump_x0 - $pair_half - $bump_strap_width / 2.0 - $core_margin}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's spacing rules for V6 and V8 need a wider cut pitch than the grid
# builder's default arrays.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Slice grid
# ------------------------------------------------------------------------------
# Over each slice only M7 and up are the top's; M7 joins the slice's M6 pins.
define_pdn_grid -name slices -macro -cells $macro_master -grid_over_pg_pins -voltage_domains CORE \
    -halo "$slice_halo $slice_halo $slice_halo $slice_halo"
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# ------------------------------------------------------------------------------
# Feed points
# ------------------------------------------------------------------------------
# Sign-off feeds each rail at its bumps: three points on each of the bump's two
# straps, M9 along the column and M8 along the row, within the pad.
proc strap_center {net layer horizontal low high} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} continue
            if {$horizontal} {
                set center [expr {([$wire yMin] + [$wire yMax]) / 2.0 / $dbu}]
            } else {
                set center [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
            }
            if {$center >= $low && $center <= $high} { return $center }
        }
    }
    return ""
}

set sources {VDD {} VSS {}}
set half_pad [expr {$bump_pad / 2.0}]
for {set column 0} {$column < $bump_cols} {incr column} {
    for {set row 0} {$row < $bump_rows} {incr row} {
        set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
        set x [expr {$bump_x0 + $column * $bump_pitch}]
        set y [expr {$bump_y0 + $row * $bump_pitch}]
        set strap_x [strap_center $net M9 0 [expr {$x - $half_pad}] [expr {$x + $half_pad}]]
        set strap_y [strap_center $net M8 1 [expr {$y - $half_pad}] [expr {$y + $half_pad}]]
        if {$strap_x eq "" || $strap_y eq ""} {
            error "bump $column,$row ($net) has no strap of its net under its pad"
        }
        foreach offset [list [expr {-$half_pad + 1.0}] 0.0 [expr {$half_pad - 1.0}]] {
            dict lappend sources $net [format {["M9", %.3f, %.3f]} $strap_x [expr {$y + $offset}]]
            dict lappend sources $net [format {["M8", %.3f, %.3f]} [expr {$x + $offset}] $strap_y]
        }
    }
}
set lines {}
dict for {net points} $sources {
    lappend lines "sources.$net = \[[join $points {, }]\]"
}
write_text [stage_path 2_floorplan power_sources.toml] [join $lines \n]
puts "feed points: [llength [dict get $sources VDD]] VDD, [llength [dict get $sources VSS]] VSS"
