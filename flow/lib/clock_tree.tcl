# ==============================================================================
# clock_tree.tcl
# Macro clock pins taken off and back onto the tree
# ==============================================================================

# ------------------------------------------------------------------------------
# Before the tree
# ------------------------------------------------------------------------------
# Clock pins of every instance of master are disconnected. Returns a list of
# {instance pin net} for attach_to_register_tree.
proc detach_clock_pins {master pins} {
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        foreach pin $pins {
            set iterm [$inst findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            lappend detached [list [$inst getName] $pin [$net getName]]
            $iterm disconnect
        }
    }
    puts "clock tree: [llength $detached] macro clock pins taken off"
    return $detached
}

# ------------------------------------------------------------------------------
# Leaf nets of the tree
# ------------------------------------------------------------------------------
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# A net reached from the clock port through buffers and inverters alone
proc ungated_clock_net {net port} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} { return 1 }
        }
        set driver [net_driver $net]
        if {$driver eq ""} { return 0 }
        set master [[$driver getInst] getMaster]
        if {![regexp {^(BUF|INV|CKINV)} [$master getName]]} { return 0 }
        set input ""
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} { set input $iterm; break }
        }
        if {$input eq "" || [$input getNet] eq "NULL"} { return 0 }
        set net [$input getNet]
    }
    return 0
}

# The stages of a register's clock path below the last net that no clock gate
# drives, from the top down, and that net. The register's own driver is
# always among the stages.
proc gated_stages {clock_pin port} {
    set net [$clock_pin getNet]
    set stages {}
    while {1} {
        set driver [net_driver $net]
        if {$driver eq ""} { error "clock tree: [$net getName] has no driver" }
        set inst [$driver getInst]
        set stages [linsert $stages 0 $inst]
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { set input $iterm; break }
        }
        if {$input eq "" || [$input getNet] eq "NULL"} { error "clock tree: [$inst getName] has no clock input" }
        set net [$input getNet]
        if {[ungated_clock_net $net $port]} { return [list $net $stages] }
        if {[llength $stages] > 16} { error "clock tree: no ungated net above [[$clock_pin getInst] getName]" }
    }
}

proc nearest_register {x y} {
    set best ""
    set best_distance 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
        lassign [$inst getLocation] inst_x inst_y
        set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

# Clock arrival at a pin in one corner, midway between early and late
proc pin_clock_arrival {pin_name clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 [get_pins $pin_name]]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "clock tree: no arrival of $clock at $pin_name"
    }
    return [expr {($early + $late) / 2.0}]
}

# ------------------------------------------------------------------------------
# After the tree
# ------------------------------------------------------------------------------
# A chain of buffers from net to the macro's clock pins: a copy of the given
# stages, with a buffer in place of each clock gate, whose last buffer stands
# at the pins. Nets take names apart from their buffers, since a netlist can't
# hold a wire and an instance of one name.
proc build_macro_chain {macro pins net stages name gate_buffer last_buffer} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    lassign [[$macro findITerm [lindex $pins 0]] getAvgXY] found pin_x pin_y
    set count [llength $stages]
    for {set stage 0} {$stage < $count} {incr stage} {
        set original [lindex $stages $stage]
        set master_name [[$original getMaster] getName]
        if {$stage == $count - 1} {
            set master_name $last_buffer
            set x $pin_x
            set y $pin_y
        } else {
            if {![string match BUF* $master_name]} { set master_name $gate_buffer }
            lassign [$original getLocation] x y
        }
        set buffer [odb::dbInst_create $block [$db findMaster $master_name] ${name}_$stage]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block ${name}_net_$stage]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
    }
    foreach pin $pins {
        [$macro findITerm $pin] connect $net
    }
}

proc remove_macro_chain {macro pins name} {
    set block [ord::get_db_block]
    foreach pin $pins { [$macro findITerm $pin] disconnect }
    for {set stage 0} {[set inst [$block findInst ${name}_$stage]] ne "NULL"} {incr stage} {
        set net [$block findNet ${name}_net_$stage]
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
    }
}

# Each macro is clocked as the register nearest its clock pins is: that
# register's clock path below the last ungated net is copied. While the copy
# reaches the macro later than lead before the registers' mean arrival in the
# given corner, its upper stages are dropped one at a time, and then its last
# buffer climbs the tree a net at a time; the state nearest the aim is kept. An early macro
# clock takes hold off the port paths into the macro, which would otherwise
# need delay cells that cost setup at the slow corner.
proc attach_to_register_tree {detached port gate_buffer last_buffer lead corner} {
    set block [ord::get_db_block]
    set macros {}
    foreach entry $detached {
        lassign $entry inst_name pin
        dict lappend macros $inst_name $pin
    }
    set chains {}
    set index 0
    dict for {inst_name pins} $macros {
        set macro [$block findInst $inst_name]
        lassign [[$macro findITerm [lindex $pins 0]] getAvgXY] found pin_x pin_y
        if {!$found} { error "clock tree: $inst_name has no placed clock pin" }
        set register [nearest_register $pin_x $pin_y]
        lassign [gated_stages [$register findITerm CLK] $port] net stages
        set name macro_clock_$index
        build_macro_chain $macro $pins $net $stages $name $gate_buffer $last_buffer
        dict set chains $inst_name [list $pins $net $stages $name [$register getName]]
        incr index
    }
    global_connect

    # Each chain's states, from the copy of the register's path upwards; the
    # one nearest the aim is kept.
    set tried {}
    while {[dict size $chains]} {
        estimate_parasitics -placement
        set mean [mean_clock_arrival $port $corner]
        dict for {inst_name chain} $chains {
            lassign $chain pins net stages name register
            set offset [expr {[pin_clock_arrival $inst_name/[lindex $pins 0] $port $corner] - $mean}]
            dict lappend tried $inst_name [list [expr {abs($offset + $lead)}] $offset $net $stages]
            set parent ""
            if {[llength $stages] == 1} {
                set driver [net_driver $net]
                if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
                    set parent [[[$driver getInst] findITerm A] getNet]
                }
            }
            set macro [$block findInst $inst_name]
            if {$offset <= -$lead || ([llength $stages] == 1 && $parent eq "")} {
                lassign [lindex [lsort -real -index 0 [dict get $tried $inst_name]] 0] miss offset net stages
                remove_macro_chain $macro $pins $name
                build_macro_chain $macro $pins $net $stages $name $gate_buffer $last_buffer
                puts [format "clock tree: %s clocked %.1f ps from the mean in %s, %d stages from %s (register %s)" \
                    $inst_name $offset $corner [llength $stages] [$net getName] $register]
                dict unset chains $inst_name
                continue
            }
            remove_macro_chain $macro $pins $name
            if {$parent ne ""} {
                set net $parent
            } else {
                set stages [lrange $stages 1 end]
            }
            build_macro_chain $macro $pins $net $stages $name $gate_buffer $last_buffer
            dict set chains $inst_name [list $pins $net $stages $name $register]
        }
        global_connect
    }
    estimate_parasitics -placement
}
