# ==============================================================================
# eco.tcl
# Last timing repair on the routed, filled slice
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
load_stage 9_fill
set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# Sign-off's own extraction of the filled layout, one file for each corner
# named by the kit's corner tags
foreach corner $corner_names {
    set spef [file join $::env(ECO_PARASITICS) [dict get $corner_tags $corner].spef]
    if {![file exists $spef]} { error "eco: no sign-off parasitics $spef" }
    read_spef -corner $corner $spef
}

report_stage 10_eco_before

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------
proc placement_snapshot {} {
    set snapshot {}
    foreach inst [[ord::get_db_block] getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            if {[$iterm getNet] ne "NULL"} { lappend nets [[$iterm getNet] getName] }
        }
        dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
    }
    return $snapshot
}

remove_fillers
set before [placement_snapshot]
global_route -start_incremental

repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
buffer_bare_ports $port_buffer
detailed_placement
check_placement

# Nets on a new, removed, resized or moved cell lose their wires and are
# routed again.
set after [placement_snapshot]
set touched {}
dict for {name entry} $after {
    if {[dict exists $before $name] && [lrange [dict get $before $name] 0 2] eq [lrange $entry 0 2]
        && [lindex [dict get $before $name] 3] eq [lindex $entry 3]} continue
    foreach net [lindex $entry 3] { dict set touched $net 1 }
    if {[dict exists $before $name]} {
        foreach net [lindex [dict get $before $name] 3] { dict set touched $net 1 }
    }
}
dict for {name entry} $before {
    if {![dict exists $after $name]} {
        foreach net [lindex $entry 3] { dict set touched $net 1 }
    }
}
# Nets that the router left with violations lose their wires too.
if {[file exists [stage_path 8_route drc.rpt]]} {
    set drc_report [open [stage_path 8_route drc.rpt]]
    foreach {match name} [regexp -all -inline {net:(\S+)} [read $drc_report]] {
        dict set touched $name 1
    }
    close $drc_report
}

set block [ord::get_db_block]
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "eco: [dict size $touched] nets touched, $rerouted wires taken off"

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
