# ==============================================================================
# eco.tcl
# Hold and setup repair on the routed, filled top
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/eco_route.tcl
source $flow_dir/lib/clock_tree.tcl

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

remove_fillers
set before [cell_states]
global_route -start_incremental

# ------------------------------------------------------------------------------
# Slice clock entries
# ------------------------------------------------------------------------------
# The tree is balanced on estimated wires, and the routed branches to the
# slices' clock pins came out 19 ps (run top-signoff-9) to 42 ps apart at SS,
# most of the core-clock skew. Every slice has the same view, so equal
# arrivals at their pins give equal arrivals at their registers. On sign-off's
# extraction, each slice gets as many clock buffers ahead of its pin as fit
# between its arrival and the latest slice's plus slice_clock_overshoot. The
# latest slice sets the ingress hold into the slices, so an earlier
# one clocked up to it costs no hold that the latest does not already need.
proc slice_clock_arrivals {pins} {
    set arrivals {}
    foreach pin $pins { dict set arrivals $pin [pin_clock_arrival $pin core_clk slow] }
    return $arrivals
}
set slice_pins [lmap inst [get_cells u_slice*] { get_full_name [get_pins [get_full_name $inst]/core_clk] }]
set arrivals   [slice_clock_arrivals $slice_pins]
set latest     [tcl::mathfunc::max {*}[dict values $arrivals]]
dict for {pin arrival} $arrivals {
    set slice [lindex [split $pin /] 0]
    set added [expr {int(floor(($latest + $slice_clock_overshoot - $arrival) / $slice_clock_step))}]
    for {set index 0} {$index < $added} {incr index} {
        insert_buffer -buffer_cell $slice_clock_buffer -load_pins [get_pins $pin] \
            -buffer_name clock_delay_$slice -net_name clock_delay_$slice
    }
    puts [format "slice clock: %s at %.1f ps, %.1f ps before the latest, %d buffers" \
        $pin $arrival [expr {$latest - $arrival}] $added]
}
dict for {pin arrival} [slice_clock_arrivals $slice_pins] {
    puts [format "slice clock: %s at %.1f ps" $pin $arrival]
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Hold is repaired here on extracted wires rather than on the global routes,
# whose estimate of the clock trees put 16,000 hold buffers into the top. The
# kit's delay cells stay barred: freed, they went onto paths that setup needs
# as well, 300 ps at a time.
#
# Hold is repaired to a small margin here, and setup again behind it. With
# the clock stage's 5 ps margin and no second setup repair, the routed top
# ended further from meeting both setup and hold.
repair_timing -setup
repair_hold $eco_hold_margin
repair_timing -setup
detailed_placement
check_placement

# Nets that the detailed route left with violations are routed again too.
reroute_and_save $before 10_eco [drc_nets [stage_path 8_route drc.rpt]]

# ------------------------------------------------------------------------------
# Further rounds on the routed result
# ------------------------------------------------------------------------------
# The hold buffers' own wires are known only once routed. Each round repairs
# hold again on the extraction of the last one, until the fast corner meets
# the goal or the rounds run out. Sign-off judges what is left.
for {set round 2} {$round <= $eco_rounds} {incr round} {
    set worst [worst_slack -min -corner fast]
    puts [format "eco round %d: fast hold %.1f ps on the extraction of round %d" $round $worst [expr {$round - 1}]]
    if {$worst >= $eco_hold_goal} break
    remove_fillers
    set before [cell_states]
    global_route -start_incremental
    repair_hold $eco_hold_margin
    detailed_placement
    check_placement
    reroute_and_save $before 10_eco
}
set worst [worst_slack -min -corner fast]
if {$worst < $eco_hold_goal} {
    puts [format "WARNING eco: fast hold %.1f ps after %d rounds, below the goal of %.1f ps" $worst $eco_rounds $eco_hold_goal]
}
