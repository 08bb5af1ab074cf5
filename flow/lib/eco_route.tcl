# ==============================================================================
# eco_route.tcl
# Rerouting and filling after edits on a routed stage
# ==============================================================================

# Master, place, orientation and the net on each pin of every cell, to tell
# what an edit changed
proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
            lappend nets [[$iterm getMTerm] getName] [[$iterm getNet] getName]
        }
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
    }
    return $states
}

# Nets whose wires an edit invalidated: every net of a cell that was added,
# removed, resized or moved, and of a cell that only changed connections,
# the nets on the pins that changed. A hold buffer ahead of one slice pin
# must not take the wires off the other pins of the slice: rerouted, their
# delays move, and paths that met hold by a few picoseconds fail.
proc touched_nets {before after} {
    set touched {}
    foreach name [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
        set old {}
        set new {}
        if {[dict exists $before $name]} { set old [dict get $before $name] }
        if {[dict exists $after $name]} { set new [dict get $after $name] }
        if {$old eq $new} continue
        if {[lrange $old 0 2] ne [lrange $new 0 2]} {
            foreach {pin net} [concat [lindex $old 3] [lindex $new 3]] { dict set touched $net 1 }
            continue
        }
        set old_pins [lindex $old 3]
        set new_pins [lindex $new 3]
        foreach pin [lsort -unique [concat [dict keys $old_pins] [dict keys $new_pins]]] {
            set old_net [expr {[dict exists $old_pins $pin] ? [dict get $old_pins $pin] : ""}]
            set new_net [expr {[dict exists $new_pins $pin] ? [dict get $new_pins $pin] : ""}]
            if {$old_net eq $new_net} continue
            foreach net [list $old_net $new_net] { if {$net ne ""} { dict set touched $net 1 } }
        }
    }
    return $touched
}

# Nets named in a router's violation report, none if it has none
proc drc_nets {report} {
    if {![file exists $report]} { return {} }
    set channel [open $report]
    set text [read $channel]
    close $channel
    return [lsort -unique [lmap match [regexp -all -inline {net:\S+} $text] { string range $match 4 end }]]
}

# The nets that edits invalidated since the states in before lose their
# wires, as do the nets in extra. The router then takes them again, and the
# stage is filled, checked, saved as stage and extracted.
proc reroute_and_save {before stage {extra {}}} {
    global signal_layers rc_rules fill_cells

    set touched [touched_nets $before [cell_states]]
    foreach name $extra { dict set touched $name 1 }

    set block [ord::get_db_block]
    set rerouted 0
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
    puts "$stage: [dict size $touched] nets touched, $rerouted wires taken off"
    global_route -end_incremental

    # A route after edits can leave a few knots, and a further call goes on
    # from its wires. From the third call on, the nets in the knots and those
    # of every cell within reach of them first lose their wires and get new
    # guides, since one knot at a macro pin outlasted four calls on its own
    # nets. The router writes its report only when violations are left.
    set drc_report [stage_path $stage drc.rpt]
    set knots {}
    set knot_boxes {}
    set dbu [$block getDefUnits]
    set reach [expr {round(2.0 * $dbu)}]
    for {set call 1} {$call <= 5} {incr call} {
        if {$call >= 3} {
            foreach inst [$block getInsts] {
                if {[[$inst getMaster] isBlock] || [[$inst getMaster] isFiller]} continue
                set box [$inst getBBox]
                foreach knot $knot_boxes {
                    lassign $knot x1 y1 x2 y2
                    if {[$box xMax] < $x1 - $reach || [$box xMin] > $x2 + $reach} continue
                    if {[$box yMax] < $y1 - $reach || [$box yMin] > $y2 + $reach} continue
                    foreach iterm [$inst getITerms] {
                        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
                        lappend knots [[$iterm getNet] getName]
                    }
                    break
                }
            }
            set knots [lsort -unique $knots]
            global_route -start_incremental
            foreach name $knots {
                set net [$block findNet $name]
                if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
                odb::dbWire_destroy [$net getWire]
            }
            global_route -end_incremental
            puts "$stage: [llength $knots] nets in knots routed afresh"
        }
        file delete $drc_report
        detailed_route -output_drc $drc_report \
            -bottom_routing_layer [lindex [split $signal_layers -] 0] \
            -top_routing_layer [lindex [split $signal_layers -] 1]
        set left 0
        set knots {}
        if {[file exists $drc_report]} {
            set channel [open $drc_report]
            set text [read $channel]
            close $channel
            set left [regexp -all {violation type} $text]
            set knots [drc_nets $drc_report]
            set knot_boxes {}
            foreach {match x1 y1 x2 y2} [regexp -all -inline {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $text] {
                lappend knot_boxes [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $dbu)} }]
            }
        }
        puts "$stage: route call $call leaves $left violations"
        if {$left == 0} break
    }
    if {$left > 0} { error "$stage: $left routing violations left after the last call" }

    filler_placement $fill_cells
    global_connect
    check_placement
    check_macros
    check_supplies

    save_stage $stage
    write_cell_counts $stage
    extract_parasitics -for_timing -ext_model_file $rc_rules
    report_stage $stage
}
