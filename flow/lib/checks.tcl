# ==============================================================================
# checks.tcl
# Constraint, macro and supply checks of the flow
# ==============================================================================

# ------------------------------------------------------------------------------
# Constraints that match nothing
# ------------------------------------------------------------------------------
# Each pattern of an object query is tried alone, because a query on a list of
# patterns returns the matches of the others when one of them matches nothing.
set query_commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

proc strict_query {command args} {
    set result [::strict::$command {*}$args]
    if {"-of_objects" in $args || "-filter" in $args || "-quiet" in $args} {
        return $result
    }
    set options [lrange $args 0 end-1]
    foreach pattern [lindex $args end] {
        if {![llength [::strict::$command -quiet {*}$options $pattern]]} {
            lappend ::constraint_misses "$command $pattern"
        }
    }
    return $result
}

proc source_constraints {file} {
    global query_commands
    set ::constraint_misses {}
    namespace eval ::strict {}
    foreach command $query_commands {
        rename ::$command ::strict::$command
        interp alias {} ::$command {} strict_query $command
    }
    try {
        uplevel #0 [list source $file]
    } finally {
        foreach command $query_commands {
            interp alias {} ::$command {}
            rename ::strict::$command ::$command
        }
    }
    if {[llength $::constraint_misses]} {
        error "constraints match nothing: [join $::constraint_misses {; }]"
    }
}

# ------------------------------------------------------------------------------
# Unconstrained endpoints and other gaps
# ------------------------------------------------------------------------------
# check_setup prints nothing for a clean design. Timing is brought up to date
# first, so that library notes from the first update stay out of the report.
proc check_constraints {name} {
    set report [stage_path $name check_setup.rpt]
    worst_slack -max
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops \
        -generated_clocks > $report
    set channel [open $report r]
    set text [string trim [read $channel]]
    close $channel
    if {$text ne ""} {
        error "constraint gaps, see $report"
    }
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
proc check_macros {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set grid [expr {[$tech getManufacturingGrid] > 0 ? [$tech getManufacturingGrid] : 1}]
    set core [$block getCoreArea]
    set faults {}
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed"
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        foreach other $boxes {
            lassign $other other_name xl yl xh yh
            if {[$box xMin] < $xh && $xl < [$box xMax] && [$box yMin] < $yh && $yl < [$box yMax]} {
                lappend faults "$name overlaps $other_name"
            }
        }
        lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[llength $faults]} {
        error "illegal macros: [join $faults {; }]"
    }
    return [llength $boxes]
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
proc check_supplies {{floorplanning 0}} {
    set block [ord::get_db_block]
    set open {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins unconnected, such as [lrange $open 0 4]"
    }
    # A level fed at its bumps has no supply pins.
    set options {}
    if {$floorplanning} { lappend options -floorplanning }
    if {[info exists ::supply_pins] && !$::supply_pins} { lappend options -dont_require_terminals }
    foreach net {VDD VSS} {
        check_power_grid -net $net {*}$options
    }
}
