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
# alternating. A strap pair under each bump row and column alone dropped 8%
# at virus power.
#
# The straps above M6 are sized on the slices' current. Each slice draws its
# virus power, 48.0 mW or 68.6 mA on each rail at 0.7 V (run slice-signoff-13),
# and sign-off takes it at the centres of the slice's fifteen supply pins of
# each rail, which lie on the slice's north-south centre line. The top may
# drop 2.0% there (14.0 mV). Aiming at 1.8%, less the 2% by which the flow's
# estimate read above sign-off on release 2.0's first routed top (run
# top-ir-draw-1), the bumps may be 12.3 mV / 68.6 mA = 0.18 ohm from a slice's
# pin centres. The first grid had 0.22 ohm (15.2 mV). Halving one layer's
# resistance at a time (scripts/ir_layers.py, run top-ir-layers-1) showed
# where it lay: 3.4 mV in the M8 mesh, which carries the current east and
# west to the bump columns, 2.9 mV in the slices' own M6 pins between a pin
# centre and the nearest M7 strap of its net, 1.2 mV in M7, 1.1 mV in M9 and
# under 1 mV in all vias together. M8
# therefore takes its greatest width, 2.0 um at the 1.0 um spacing of wide
# metal (33% of the layer for each net instead of 31%), and M9 the widest
# strap with which every 16 um pad still covers two straps of its net, 2.4 um
# at 6.8 um (35%). Over the slices, where the top routes almost nothing on
# M7, one more M7 strap goes into each gap of the pairs, alternating VSS and
# VDD, which takes M7 from 20% to 30% for each net there and puts a strap of
# each net within 1.4 um of every pin centre. Across the whole die, M7 at the
# least spacing took setup from +13.5 to -141.8 ps at global route, because
# clock and column trunks then had no M7 outside the control column.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch $strap_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset 1.0
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch [expr {2 * $m7_pitch}] -offset [expr {1.0 + $m7_gap_offset}] -nets VSS
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch [expr {2 * $m7_pitch}] -offset [expr {1.0 + $m7_gap_offset + $m7_pitch}] -nets VDD
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset 1.0
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset 1.0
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
# Gap straps over the slices only
# ------------------------------------------------------------------------------
# The straps in the pairs' gaps, found by their centres, are kept over the
# slices, with their vias, and taken out elsewhere, so that channels, column
# and edges keep the M7 tracks of the pairs' pitch.
set slice_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    set box [$inst getBBox]
    lappend slice_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set m7_layer [[[ord::get_db] getTech] findLayer M7]
set gap_origin [expr {[[$block getCoreArea] xMin] + round((1.0 + $m7_gap_offset) * $dbu)}]
set gap_period [expr {round($m7_pitch * $dbu)}]
set gap_width  [expr {round($m7_width * $dbu)}]
set clipped 0
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
            if {(([$box xMin] + [$box xMax]) / 2 - $gap_origin) % $gap_period != 0 || [$box xMax] - [$box xMin] != $gap_width} continue
            set x0 [$box xMin]
            set x1 [$box xMax]
            set y0 [$box yMin]
            set y1 [$box yMax]
            odb::dbSBox_destroy $box
            incr clipped
            foreach slice $slice_boxes {
                lassign $slice left low right high
                if {$x0 < $left || $x1 > $right || $high <= $y0 || $low >= $y1} continue
                odb::dbSBox_create $swire $m7_layer $x0 [expr {max($low, $y0)}] $x1 [expr {min($high, $y1)}] STRIPE
            }
        }
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
            set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            if {"M7" ni $layers} continue
            if {(([$box xMin] + [$box xMax]) / 2 - $gap_origin) % $gap_period != 0} continue
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set inside 0
            foreach slice $slice_boxes {
                lassign $slice left low right high
                if {$x > $left && $x < $right && $y > $low && $y < $high} { set inside 1 }
            }
            if {!$inside} { odb::dbSBox_destroy $box }
        }
    }
}
puts "grid: $clipped M7 gap straps kept over the slices alone"

# ------------------------------------------------------------------------------
# M7 over the control column
# ------------------------------------------------------------------------------
# The column's signals run north to south on M5 and M7, so over it only one
# M7 pair in every lower strap pitch is kept, with its vias, and the rest
# taken out again.
set column_edge [expr {round(($slice_left - $slice_halo) * $dbu)}]
set m7_origin   [expr {[[$block getCoreArea] xMin] + round(1.0 * $dbu)}]
set kept_pairs  [expr {max(1, round($strap_pitch / $m7_pitch))}]
set pair_pitch  [expr {round($kept_pairs * $m7_pitch * $dbu)}]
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
