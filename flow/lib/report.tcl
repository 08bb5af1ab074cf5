# ==============================================================================
# report.tcl
# Timing, cell count and utilization figures
# ==============================================================================

proc json_object {pairs} {
    set items {}
    foreach {key value} $pairs {
        if {[string is double -strict $value]} {
            lappend items "\"$key\": $value"
        } elseif {[string index $value 0] eq "\{"} {
            lappend items "\"$key\": $value"
        } else {
            lappend items "\"$key\": \"$value\""
        }
    }
    return "\{[join $items {, }]\}"
}

proc write_text {path text} {
    file mkdir [file dirname $path]
    set channel [open $path w]
    puts $channel $text
    close $channel
}

# ------------------------------------------------------------------------------
# Cell counts
# ------------------------------------------------------------------------------
# Taps, fill and decap are left out of the count, as sign-off does; macros are
# counted apart.
proc cell_counts {} {
    set block [ord::get_db_block]
    set count 0
    set area 0.0
    set macros 0
    set macro_area 0.0
    set taps 0
    set tap_area 0.0
    set kinds [dict create flops 0 scan_flops 0 clock_gates 0 buffers 0 ties 0]
    set vts [dict create R 0 L 0 SL 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        set cell_area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
        if {[$master isBlock]} {
            incr macros
            set macro_area [expr {$macro_area + $cell_area}]
            continue
        }
        if {[string match TAPCELL* $name]} {
            incr taps
            set tap_area [expr {$tap_area + $cell_area}]
            continue
        }
        if {[string match FILLER* $name] || [string match DECAP* $name]} { continue }
        incr count
        set area [expr {$area + $cell_area}]
        if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} { dict incr vts $vt }
        switch -glob $name {
            SDF*    { dict incr kinds flops; dict incr kinds scan_flops }
            DFF*    { dict incr kinds flops }
            ICG*    { dict incr kinds clock_gates }
            BUF*    -
            HB*     { dict incr kinds buffers }
            TIE*    { dict incr kinds ties }
        }
    }
    set figures [list cells $count cell_area_um2 [format %.2f $area] \
        macros $macros macro_area_um2 [format %.2f $macro_area] \
        taps $taps tap_area_um2 [format %.2f $tap_area]]
    dict for {kind value} $kinds { lappend figures $kind $value }
    dict for {vt value} $vts { lappend figures cells_$vt $value }
    lappend figures slvt_pct [format %.2f [expr {$count ? 100.0 * [dict get $vts SL] / $count : 0}]]
    return $figures
}

# Sign-off's utilization: cells, taps and macros over the core
proc utilization {figures} {
    set core [[ord::get_db_block] getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / 1.0e6}]
    if {$core_area <= 0} { return {core_area_um2 0 utilization_pct 0} }
    set used [expr {[dict get $figures cell_area_um2] + [dict get $figures tap_area_um2] \
        + [dict get $figures macro_area_um2]}]
    return [list core_area_um2 [format %.2f $core_area] utilization_pct [format %.2f [expr {100.0 * $used / $core_area}]]]
}

proc write_cell_counts {name} {
    set figures [cell_counts]
    set figures [concat [list stage $name] $figures [utilization $figures]]
    write_text [stage_path $name cells.json] [json_object $figures]
    puts "cells $name: [dict get $figures cells] cells, [dict get $figures macros] macros,\
        [dict get $figures utilization_pct]% used, [dict get $figures slvt_pct]% SLVT"
    return $figures
}

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------
proc timing_figures {} {
    set figures {}
    foreach corner $::corner_names {
        lappend figures ${corner}_setup_wns_ps [format %.1f [expr {min(0.0, [worst_slack -max -corner $corner])}]]
        lappend figures ${corner}_setup_tns_ps [format %.1f [total_negative_slack -max -corner $corner]]
        lappend figures ${corner}_setup_worst_ps [format %.1f [worst_slack -max -corner $corner]]
        lappend figures ${corner}_hold_worst_ps [format %.1f [worst_slack -min -corner $corner]]
        lappend figures ${corner}_hold_tns_ps [format %.1f [total_negative_slack -min -corner $corner]]
    }
    return $figures
}

proc report_stage {name} {
    set report [stage_path $name timing.rpt]
    file delete $report
    foreach corner $::corner_names {
        report_checks -path_delay max -corner $corner -group_path_count 10 -fields {fanout cap slew} >> $report
        report_checks -path_delay min -corner $corner -group_path_count 5 >> $report
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    set figures [concat [list stage $name] [timing_figures]]
    write_text [stage_path $name timing.json] [json_object $figures]
    puts "timing $name: $figures"
    return $figures
}
