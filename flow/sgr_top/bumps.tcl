# ==============================================================================
# bumps.tcl
# Bump feed points of the top's supply rails
# ==============================================================================

# Straps of a net on a layer whose centres lie between low and high, each as
# its centre and the two ends of its length
proc strap_centers {net layer horizontal low high} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} continue
            if {$horizontal} {
                set center [expr {([$wire yMin] + [$wire yMax]) / 2.0 / $dbu}]
                set ends   [list [expr {[$wire xMin] / double($dbu)}] [expr {[$wire xMax] / double($dbu)}]]
            } else {
                set center [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
                set ends   [list [expr {[$wire yMin] / double($dbu)}] [expr {[$wire yMax] / double($dbu)}]]
            }
            if {$center >= $low && $center <= $high} { dict set straps $center $ends }
        }
    }
    return [lmap center [lsort -real [dict keys $straps]] { list $center {*}[dict get $straps $center] }]
}

# A feed point along a strap, kept 0.1 um inside its ends
proc on_strap {position low high} {
    return [expr {min(max($position, $low + 0.1), $high - 0.1)}]
}

# ------------------------------------------------------------------------------
# Bumps and their straps
# ------------------------------------------------------------------------------
# Sign-off feeds each bump at three points along every strap of its net under
# the pad, on M9 and on M8, because a single point per bump overstates the
# drop in the thin M9. A pad at the die's edge reaches past the straps' ends
# (on the two-lane top the bump rows start 8.83 um from the south edge), and
# its points there are taken in to the strap.
set bumps   {}
set sources {VDD {} VSS {}}
set half_pad [expr {$bump_pad / 2.0}]
for {set column 0} {$column < $bump_cols} {incr column} {
    for {set row 0} {$row < $bump_rows} {incr row} {
        set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
        set x [expr {$bump_x0 + $column * $bump_pitch}]
        set y [expr {$bump_y0 + $row * $bump_pitch}]
        set low_x  [expr {$x - $half_pad + $m9_width / 2.0}]
        set high_x [expr {$x + $half_pad - $m9_width / 2.0}]
        set low_y  [expr {$y - $half_pad + $m8_width / 2.0}]
        set high_y [expr {$y + $half_pad - $m8_width / 2.0}]
        set columns [strap_centers $net M9 0 $low_x $high_x]
        set rows    [strap_centers $net M8 1 $low_y $high_y]
        if {[llength $columns] < 2 || [llength $rows] < 2} {
            error "bump $column,$row ($net) covers too few straps of its net"
        }
        lappend bumps [list $net $x $y]
        foreach offset [list [expr {-$half_pad + 1.0}] 0.0 [expr {$half_pad - 1.0}]] {
            foreach strap $columns {
                lassign $strap strap_x low high
                dict lappend sources $net [format {["M9", %.3f, %.3f]} $strap_x [on_strap [expr {$y + $offset}] $low $high]]
            }
            foreach strap $rows {
                lassign $strap strap_y low high
                dict lappend sources $net [format {["M8", %.3f, %.3f]} [on_strap [expr {$x + $offset}] $low $high] $strap_y]
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Sign-off sources and the bump list
# ------------------------------------------------------------------------------
set lines [list {[power]}]
dict for {net points} $sources {
    lappend lines "sources.$net = \[\n    [join $points ",\n    "]\n\]"
}
write_text [file join $build_dir power_sources.toml] [join $lines \n]

set lines [lmap bump $bumps { format "%s %.3f %.3f" {*}$bump }]
write_text [file join $build_dir bumps.txt] [join $lines \n]
puts "bumps: $bump_cols x $bump_rows, [llength [dict get $sources VDD]] VDD and\
    [llength [dict get $sources VSS]] VSS feed points"
