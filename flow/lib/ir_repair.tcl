# ==============================================================================
# ir_repair.tcl
# Stage: room around the core clock buffers
# ==============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] $::env(DESIGN) setup.tcl]
source $flow_dir/lib/eco_route.tcl

set ::clock_tree_built 1
load_stage 10_eco
set_routing_layers -signal $signal_layers -clock $clock_layers

# The stage repairs no timing, so the flow's own extraction serves for the
# report before the moves.
annotate_with_budgets { extract_parasitics -for_timing -ext_model_file $rc_rules }
report_stage 11_ir_before

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
# Every buffer and inverter of the core_clk tree, found from the clock port
# through buffers, inverters and clock gates. They switch every cycle, and on
# the virus they drew the worst drop of both levels.
proc clock_tree_buffers {port} {
    set found {}
    set nets [list [port_net_of $port]]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUF|INV|ICG)} $master]} continue
            if {![string match ICG* $master]} { lappend found $inst }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
    }
    return [lsort -unique $found]
}
set targets [clock_tree_buffers core_clk]

# ------------------------------------------------------------------------------
# Room around the buffers
# ------------------------------------------------------------------------------
# A buffer's current and its neighbours' share the rails between two via
# stacks, 2.7 um apart in the slice and 5.4 um at the top. Each buffer stays
# where it is and keeps free sites on both sides, so the cells that
# shared its rail segment move out and the segment carries less current.
# Moving the buffers themselves under the strap pairs was tried first: their
# nets, routed again beneath the straps, made the slice's tree 10 ps later at
# FF and took 5 ps of hold from the ports' paths.
remove_fillers
set before [cell_states]
global_route -start_incremental

set held {}
foreach inst $targets {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus FIRM
    lappend held $inst
}
set_placement_padding -instances [lmap inst $held { get_cells [$inst getName] }] \
    -left $ir_buffer_padding -right $ir_buffer_padding
detailed_placement
# Where two buffers or a buffer and a tap stand closer than the padding, the
# sites between them stay as they are.
set_placement_padding -instances [lmap inst $held { get_cells [$inst getName] }] -left 0 -right 0
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement

set moved 0
dict for {name state} [cell_states] {
    if {[dict exists $before $name] && [lrange [dict get $before $name] 1 2] ne [lrange $state 1 2]} { incr moved }
}
puts "ir_repair: [llength $held] buffers kept $ir_buffer_padding free sites a side, $moved cells moved"

reroute_and_save $before 11_ir
