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
# A checkerboard at the bump pitch, centred on the die, with as many bumps as
# have their whole pad on the die: the bump in column i and row j is VDD when
# i + j is even.
set die_width   [expr {[$die_box dx] / double($dbu)}]
set die_height  [expr {[$die_box dy] / double($dbu)}]
set bump_cols   [expr {int(floor(($die_width - $bump_pad) / $bump_pitch)) + 1}]
set bump_rows   [expr {int(floor(($die_height - $bump_pad) / $bump_pitch)) + 1}]
set bump_x0     [expr {($die_width - ($bump_cols - 1) * $bump_pitch) / 2.0}]
set bump_y0     [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2.0}]

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
# The top's own rows get M1 and M2 rails and M5 and M6 straps. M7 crosses the
# whole die and meets the slices' M6 straps, which are their supply pins. M8
# and M9 form a mesh of wide straps at the wide-metal spacing, VDD and VSS
# alternating, so that every pad covers three straps of its net on each layer
# and no M7 strap runs more than one mesh pitch to an M8 strap. A strap pair
# under each bump row and column alone dropped 8% at virus power.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch $strap_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.448 -pitch $m7_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 1.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The grid builder's default via arrays break the kit's V6 and V8 spacing
# rules, so the connections above M6 get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Slice grid
# ------------------------------------------------------------------------------
# Over each slice only M7 and up are the top's; M7 joins the slice's M6 pins.
define_pdn_grid -name slices -macro -cells $macro_master -grid_over_pg_pins -voltage_domains CORE \
    -halo "$slice_halo $slice_halo $slice_halo $slice_halo"
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

pdngen

# ------------------------------------------------------------------------------
# M7 over the control column
# ------------------------------------------------------------------------------
# Over the slices M7 runs at half the lower straps' pitch, to spread the
# slices' current into the mesh. Over the control column, whose signals run
# north to south on M5 and M7, every second strap pair is taken out again with
# its vias, so that the column keeps the M7 tracks of the lower pitch.
set column_edge [expr {round(($slice_left - $slice_halo) * $dbu)}]
set m7_origin   [expr {[[$block getCoreArea] xMin] + round(1.0 * $dbu)}]
set pair_pitch  [expr {round(2 * $m7_pitch * $dbu)}]
set removed 0
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        set spare {}
        foreach box [$swire getWires] {
            if {[$box xMax] > $column_edge} continue
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
                set center [expr {([$box xMin] + [$box xMax]) / 2}]
                if {(($center - $m7_origin) % $pair_pitch) >= round($m7_pitch * $dbu)} {
                    dict set spare [$box xMin] [$box xMax]
                }
            }
        }
        foreach box [$swire getWires] {
            set center [expr {([$box xMin] + [$box xMax]) / 2}]
            dict for {low high} $spare {
                if {$center < $low || $center > $high} continue
                if {[$box isVia]} {
                    set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                    set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                    if {"M7" ni $layers} continue
                } elseif {[[$box getTechLayer] getName] ne "M7"} {
                    continue
                }
                odb::dbSBox_destroy $box
                incr removed
                break
            }
        }
    }
}
puts "grid: $removed M7 shapes and vias taken out over the control column"
