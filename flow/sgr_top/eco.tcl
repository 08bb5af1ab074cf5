# ==============================================================================
# eco.tcl
# Hold and setup repair on the routed, filled top
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
load_stage 9_fill
set_routing_layers -signal $signal_layers -clock $clock_layers

# Sign-off's own extraction of the filled layout, one file for each corner
# named by the kit's corner tags
annotate_with_budgets {
    foreach corner $corner_names {
        set spef [file join $::env(ECO_PARASITICS) [dict get $corner_tags $corner].spef]
        if {![file exists $spef]} { error "eco: no sign-off parasitics $spef" }
        read_spef -corner $corner $spef
    }
}
report_stage 10_eco_before

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Hold is repaired here on extracted wires rather than on the global routes,
# whose estimate of the clock trees put 16,000 hold buffers into the top. The
# kit's delay cells stay barred: freed, they went onto paths that setup needs
# as well, 300 ps at a time.
proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
            lappend nets [[$iterm getNet] getName]
        }
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
    }
    return $states
}

# Hold is repaired to no margin here, since the timer's hold slack already
# counts what switching neighbours take, and setup is repaired again behind
# it. With the clock stage's 5 ps margin and no second setup repair, the
# routed top ended further from meeting both setup and hold.
remove_fillers
set before [cell_states]
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin 0
repair_timing -setup
detailed_placement
check_placement

# ------------------------------------------------------------------------------
# Reroute
# ------------------------------------------------------------------------------
# Every net of a cell that was added, removed, resized or moved loses its
# wires, so that the router takes it again.
set after [cell_states]
set touched {}
foreach name [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
    set old {}
    set new {}
    if {[dict exists $before $name]} { set old [dict get $before $name] }
    if {[dict exists $after $name]} { set new [dict get $after $name] }
    if {$old eq $new} continue
    foreach net [concat [lindex $old 2] [lindex $new 2]] { dict set touched $net 1 }
}
set block [ord::get_db_block]
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental
# An ECO's route can leave a few knots, and a further call goes on from its
# wires. The router writes its report only when violations are left.
set drc_report [stage_path 10_eco drc.rpt]
for {set call 1} {$call <= 4} {incr call} {
    file delete $drc_report
    detailed_route -output_drc $drc_report \
        -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer [lindex [split $signal_layers -] 1]
    set left 0
    if {[file exists $drc_report]} {
        set channel [open $drc_report]
        set left [regexp -all {violation type} [read $channel]]
        close $channel
    }
    puts "eco: route call $call leaves $left violations"
    if {$left == 0} break
}
if {$left > 0} { error "eco: $left routing violations left after $call calls" }

# ------------------------------------------------------------------------------
# Fill and save
# ------------------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement
check_macros
check_supplies

save_stage 10_eco
write_cell_counts 10_eco
extract_parasitics -for_timing -ext_model_file $rc_rules
report_stage 10_eco
