# ==============================================================================
# scan.tcl
# Scan flop swap and chain stitching by location
# ==============================================================================

# Flops with a scan twin of the same size and threshold
set scan_twins {
    {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} SDFHx
    {^DFFLQNx([123])_ASAP7_75t_(R|L|SL)$} SDFLx
}

proc scan_twin {master_name} {
    foreach {pattern twin} $::scan_twins {
        if {[regexp $pattern $master_name -> size vt]} {
            return ${twin}${size}_ASAP7_75t_$vt
        }
    }
    return ""
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc excluded {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------
# dbInst swapMaster needs equal pins, so each flop is made anew under its own
# name, with its connections, and its enable tied to the scan enable port.
proc scan_swap {enable_port exclude} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [port_net $enable_port]
    set swapped 0
    set kept {}
    foreach inst [$block getInsts] {
        set twin [scan_twin [[$inst getMaster] getName]]
        if {$twin eq ""} continue
        set name [$inst getName]
        if {[excluded $name $exclude]} {
            lappend kept $name
            continue
        }
        set master [$db findMaster $twin]
        if {$master eq "NULL"} { error "no scan twin $twin" }
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} { lappend pins [[$iterm getMTerm] getName] $net }
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $master $name]
        foreach {pin net} $pins {
            [$scan_flop findITerm $pin] connect $net
        }
        [$scan_flop findITerm SE] connect $enable_net
        incr swapped
    }
    puts "scan: $swapped flops swapped, [llength $kept] kept as they are"
    return $kept
}

# ------------------------------------------------------------------------------
# Clock domains
# ------------------------------------------------------------------------------
# The port behind a clock pin, through clock gates, buffers and inverters
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver $term; break }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set input ""
        foreach term [$inst getITerms] {
            if {[$term isInputSignal] && [[$term getMTerm] getName] in {CLK A}} { set input $term; break }
        }
        if {$input eq ""} { return "" }
        set net [$input getNet]
    }
    return ""
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------
proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] findMTerm SI] ne "NULL" && [[$inst getMaster] findMTerm SE] ne "NULL"} {
            lappend flops $inst
        }
    }
    return $flops
}

# Chain order in one band: east along the north half, back west along the
# south half, so that a chain starts and ends at the west edge.
proc band_order {flops} {
    set placed [lmap inst $flops { concat $inst [$inst getLocation] }]
    set by_y [lsort -integer -index 2 $placed]
    set half [expr {[llength $by_y] / 2}]
    set south [lsort -integer -decreasing -index 1 [lrange $by_y 0 [expr {$half - 1}]]]
    set north [lsort -integer -index 1 [lrange $by_y $half end]]
    return [lmap entry [concat $north $south] { lindex $entry 0 }]
}

# Cut the flops of one domain into count bands by height, north first, and
# string each band from its scan_in port to its scan_out port.
proc stitch_domain {flops first_chain count} {
    set placed [lmap inst $flops { concat $inst [$inst getLocation] }]
    set by_y [lsort -integer -decreasing -index 2 $placed]
    set total [llength $by_y]
    set lengths {}
    for {set band 0} {$band < $count} {incr band} {
        set low  [expr {$band * $total / $count}]
        set high [expr {($band + 1) * $total / $count - 1}]
        set members [lmap entry [lrange $by_y $low $high] { lindex $entry 0 }]
        set chain [expr {$first_chain + $band}]
        if {[info exists ::scan_chain_sources] && [dict exists $::scan_chain_sources $chain]} {
            lassign [dict get $::scan_chain_sources $chain] name pin
            insert_chain_after [band_order $members] $name $pin
        } else {
            connect_chain [band_order $members] "scan_in\[$chain\]" [list port "scan_out\[$chain\]"]
        }
        lappend lengths [llength $members]
    }
    return $lengths
}

# A segment that continues a hardened block's chain: the flops go between the
# block's scan output pin and whatever that pin drove, which keeps every pin of
# the block wired as the RTL wires it.
proc insert_chain_after {flops inst_name pin} {
    set block [ord::get_db_block]
    set iterm [[$block findInst $inst_name] findITerm $pin]
    set old [$iterm getNet]
    if {$old eq "NULL"} { error "scan: $inst_name/$pin drives no net" }
    set previous [odb::dbNet_create $block "${inst_name}_[string map {[ _ ] {}} $pin]_scan"]
    $iterm disconnect
    $iterm connect $previous
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
            [$inst findITerm QN] connect $previous
        }
    }
    # Port buffers are dont_touch and must be released to be reconnected.
    foreach load [$old getITerms] {
        set inst [$load getInst]
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $load disconnect
        $load connect $previous
        $inst setDoNotTouch $held
    }
    foreach port [$old getBTerms] {
        $port disconnect
        $port connect $previous
    }
    odb::dbNet_destroy $old
}

# The sink is {port NAME} or {pin INSTANCE PIN}.
proc connect_chain {flops in_port sink} {
    set block [ord::get_db_block]
    set previous [port_net $in_port]
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
            [$inst findITerm QN] connect $previous
        }
    }
    lassign $sink kind name pin
    if {$kind eq "pin"} {
        set iterm [[$block findInst $name] findITerm $pin]
        $iterm disconnect
        $iterm connect $previous
        return
    }

    # The RTL ties the scan outputs low. Once the port is taken, the tie cell
    # and the buffers that synthesis put behind it go, as far as nothing else
    # reads them.
    set bterm [$block findBTerm $name]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $previous
    while {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set driver ""
        set read 0
        foreach iterm [$old getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm } else { set read 1 }
        }
        if {$read || $driver eq ""} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(TIE|BUF|INV)} $master]} break
        set input "NULL"
        if {![string match TIE* $master]} { set input [[$inst findITerm A] getNet] }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $old
        set old $input
    }
}
