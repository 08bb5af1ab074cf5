# ==============================================================================
# unit_cells.tcl
# Cells and cell area of one stage by unit
# ==============================================================================
# Run by the layout tool with DESIGN, BUILD_DIR, VIEWS_DIR and FLOW_HOME as for
# a flow stage. UNITS_STAGE names the stage (1_synth reads the synthesized
# netlist, any other its database) and UNITS_OUT the table written.
# UNITS_LANES_OUT, if set, names a second table of the slice's lanes by stage,
# and UNITS_SLICE_FIGURES the slice's cells.json that the top counts its
# slices by.

source [file join [file dirname [file dirname [file normalize [info script]]]] flow $::env(DESIGN) setup.tcl]
set_thread_count 2

set stage      $::env(UNITS_STAGE)
set table_path $::env(UNITS_OUT)
set lanes_path [expr {[info exists ::env(UNITS_LANES_OUT)] ? $::env(UNITS_LANES_OUT) : ""}]

# ------------------------------------------------------------------------------
# Stage
# ------------------------------------------------------------------------------
set source_file [expr {$stage eq "1_synth" ? [stage_path 1_synth v] : [stage_path $stage]}]
set figures_file [stage_path $stage cells.json]
foreach path [list $source_file $figures_file] {
    if {![file exists $path]} {
        puts "FAIL missing $path"
        exit 1
    }
}
if {$stage eq "1_synth"} {
    read_libraries
    read_verilog $source_file
    link_design $design
} else {
    read_db $source_file
}
set block [ord::get_db_block]
set reference [cell_counts]

# ------------------------------------------------------------------------------
# Units of the RTL
# ------------------------------------------------------------------------------
# Named cells take the unit of their first matching prefix. Every other cell
# that synthesis wrote belongs to the level's own logic.
switch $design {
    sgr_slice {
        set parent "slice control"
        set macro_unit "buffers and collar"
        set rtl_units {
            {^u_lane0\.}          {lane 0}
            {^u_lane1\.}          {lane 1}
            {^g_write\[}          {arrival and write registers}
            {^g_read\[}           {read-data registers}
            {^u_buf[0-9]+\.}      {buffers and collar}
            {^u_bist\.}           {buffers and collar}
        }
    }
    sgr_top {
        set parent "top control"
        set macro_unit "slices"
        set rtl_units {
            {^u_tracker\.}        {row-ready tracker}
            {^gen_fifo\[}         {tag FIFOs}
            {^u_ingress\.}        {ingress and write command}
            {^u_credit\.}         {credit return}
            {^u_egress\.}         {egress sideband}
            {^u_group_table\.}    {group table and AHB slave}
            {^u_group_capture\.}  {group capture}
            {^u_tap\.}            {TAP}
            {^u_mbist_ctrl\.}     {MBIST controller}
            {^u_reset_sync\.}     {core reset synchronizer}
        }
    }
    default { error "unit_cells: no units for $design" }
}

# ------------------------------------------------------------------------------
# Cells the flow adds
# ------------------------------------------------------------------------------
# The kind follows the name that each step gives its cells: the flow's own
# scripts (port buffers, macro clock chains) and the tool's repair, hold and
# clock tree steps. Ties take the name of the pin they serve plus a number.
set flow_kinds {
    {_port[0-9]*$}                                              {port buffers}
    {_buffer[0-9]*$}                                            {port buffers}
    {^(input|output)[0-9]+$}                                    {port buffers}
    {^(rebuffer|split|wire|load_slew|max_length|max_cap|fanout)[0-9]+$} {repair buffers}
    {^remap[0-9]+$}                                             {repair, restructured gates}
    {^hold[0-9]+$}                                              {hold buffers}
    {^(clkbuf|clkload|clone|clkgate_enable|delaybuf|cts)}       {clock tree}
    {^macro_clock_}                                             {clock tree}
    {_clock_delay$}                                             {clock tree}
}
set flow_order {{port buffers} {repair buffers} {repair, restructured gates} {hold buffers} {clock tree} ties other}

proc flow_kind {name master synthesized} {
    foreach {pattern kind} $::flow_kinds {
        if {[regexp $pattern $name]} { return $kind }
    }
    if {$synthesized} { return "" }
    if {[string match TIE* $master]} { return ties }
    return other
}

proc rtl_unit {name} {
    foreach {pattern unit} $::rtl_units {
        if {[regexp $pattern $name]} { return $unit }
    }
    return $::parent
}

# Lane registers are keyed by stage and register, so that the logic in front
# of them can be told by stage.
proc lane_key {name} {
    if {[regexp {^u_lane([01])\.([a-z_]+)_s([0-9])\[?} $name -> lane register index]} {
        return "lane $lane|$index|$register"
    }
    if {[regexp {^u_lane([01])\.valid\[} $name -> lane]} { return "lane $lane|-|valid" }
    if {[regexp {^u_lane([01])\.g_gate\[} $name -> lane]} { return "lane $lane|-|stage clocks" }
    return ""
}

# ------------------------------------------------------------------------------
# Each cell
# ------------------------------------------------------------------------------
# Count and area under one key of a dictionary
proc tally {name key area} {
    upvar 1 $name table
    set entry [expr {[dict exists $table $key] ? [dict get $table $key] : {0 0.0}}]
    dict set table $key [list [expr {[lindex $entry 0] + 1}] [expr {[lindex $entry 1] + $area}]]
}

# A cell is anonymous when synthesis gave it a made-up name (_123_): only
# registers, clock gates and macros keep the hierarchy in their names.
array set cell_kind {}
array set cell_area {}
array set anchor_key {}
set anonymous {}
set transparent {}
set apart [dict create macros {0 0.0} taps {0 0.0} fill {0 0.0}]
foreach inst [$block getInsts] {
    set name   [string map {\\ {}} [$inst getName]]
    set master [$inst getMaster]
    set master_name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
    if {[$master isBlock]} {
        tally apart macros $area
        set anchor_key($name) $macro_unit
        continue
    }
    if {[string match TAPCELL* $master_name]} {
        tally apart taps $area
        continue
    }
    if {[string match FILLER* $master_name] || [string match DECAP* $master_name]} {
        tally apart fill $area
        continue
    }
    set cell_area($name) $area
    set synthesized [expr {[$inst getSourceType] eq "NONE"}]
    set kind [flow_kind $name $master_name $synthesized]
    if {$kind ne ""} {
        set cell_kind($name) "flow|$kind"
        lappend transparent $name
    } elseif {[regexp {^_[0-9]+_$} $name]} {
        lappend anonymous $name
        lappend transparent $name
    } else {
        set unit [rtl_unit $name]
        set cell_kind($name) "rtl|$unit"
        set key [lane_key $name]
        set anchor_key($name) [expr {$key ne "" ? $key : $unit}]
    }
}

# ------------------------------------------------------------------------------
# Connectivity
# ------------------------------------------------------------------------------
# Drivers and loads of every signal net, with ports as the cell "port". Scan
# inputs are left out, since the stitched chains run through the flops of
# every unit.
array set loads {}
array set drivers {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set net_drivers {}
    set net_loads {}
    foreach iterm [$net getITerms] {
        set name [string map {\\ {}} [[$iterm getInst] getName]]
        if {[$iterm isOutputSignal]} {
            lappend net_drivers $name
        } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
            lappend net_loads $name
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { lappend net_drivers port } else { lappend net_loads port }
    }
    foreach driver $net_drivers {
        lappend loads($driver) {*}$net_loads
    }
    foreach load $net_loads {
        lappend drivers($load) {*}$net_drivers
    }
}
set anchor_key(port) port

# Bit of each key in the masks below
array set key_bit {}
set keys {}
proc key_mask {key} {
    if {![info exists ::key_bit($key)]} {
        set ::key_bit($key) [llength $::keys]
        lappend ::keys $key
    }
    return [expr {1 << $::key_bit($key)}]
}

# The keys that each transparent cell reaches through transparent cells, in
# one direction: loads for the sinks, drivers for the sources. Cells are
# taken in topological order; a loop, if any, is closed by repeated passes.
proc reach {cells toward} {
    upvar #0 $toward next
    set mask [dict create]
    set waiting [dict create]
    foreach cell $cells { dict set waiting $cell 0 }
    foreach cell $cells {
        if {![info exists next($cell)]} continue
        foreach other [lsort -unique $next($cell)] {
            if {[dict exists $waiting $other]} { dict incr waiting $cell }
        }
    }
    set ready {}
    dict for {cell count} $waiting {
        dict set mask $cell 0
        if {$count == 0} { lappend ready $cell }
    }
    set back [expr {$toward eq "loads" ? "drivers" : "loads"}]
    upvar #0 $back previous
    set done 0
    while {[llength $ready]} {
        set cell [lindex $ready end]
        set ready [lrange $ready 0 end-1]
        incr done
        set value 0
        if {[info exists next($cell)]} {
            foreach other $next($cell) {
                if {[info exists ::anchor_key($other)]} {
                    set value [expr {$value | [key_mask $::anchor_key($other)]}]
                } elseif {[dict exists $mask $other]} {
                    set value [expr {$value | [dict get $mask $other]}]
                }
            }
        }
        dict set mask $cell $value
        if {[info exists previous($cell)]} {
            foreach other [lsort -unique $previous($cell)] {
                if {![dict exists $waiting $other]} continue
                dict incr waiting $other -1
                if {[dict get $waiting $other] == 0} { lappend ready $other }
            }
        }
    }
    if {$done < [llength $cells]} {
        puts "note: [expr {[llength $cells] - $done}] cells on combinational loops, closed by repeated passes"
        set changed 1
        while {$changed} {
            set changed 0
            dict for {cell count} $waiting {
                if {$count <= 0} continue
                set value [dict get $mask $cell]
                foreach other $next($cell) {
                    if {[info exists ::anchor_key($other)]} {
                        set value [expr {$value | [key_mask $::anchor_key($other)]}]
                    } elseif {[dict exists $mask $other]} {
                        set value [expr {$value | [dict get $mask $other]}]
                    }
                }
                if {$value != [dict get $mask $cell]} {
                    dict set mask $cell $value
                    set changed 1
                }
            }
        }
    }
    return $mask
}

set sinks   [reach $transparent loads]
set sources [reach $transparent drivers]

proc mask_keys {mask} {
    set found {}
    set bit 0
    while {$mask} {
        if {$mask & 1} { lappend found [lindex $::keys $bit] }
        set mask [expr {$mask >> 1}]
        incr bit
    }
    return $found
}

proc key_unit {key} {
    if {[regexp {^(lane [01])\|} $key -> lane]} { return $lane }
    return $key
}

# ------------------------------------------------------------------------------
# Units of the anonymous cells
# ------------------------------------------------------------------------------
# A cell belongs to the one unit whose registers, clock gates or macros it
# feeds. The level's own registers, its ports and, at the top, the slices
# take their inputs from the units' outputs by wire in the RTL, so a cell that
# feeds only those belongs to the one unit it is fed from, and else to the
# level's own logic. A cell that feeds several units and is fed from one goes
# with that one. Any other cell that feeds several units was shared by
# synthesis and is counted apart under their names.
set boundary [list $parent port]
if {$design eq "sgr_top"} { lappend boundary slices }

proc outer_units {mask} {
    set units {}
    foreach key [mask_keys $mask] {
        set unit [key_unit $key]
        if {$unit ni $::boundary && $unit ni $units} { lappend units $unit }
    }
    return [lsort $units]
}

foreach name $anonymous {
    set sink_units   [outer_units [dict get $sinks $name]]
    set source_units [outer_units [dict get $sources $name]]
    if {[llength $sink_units] == 1} {
        set unit [lindex $sink_units 0]
    } elseif {[llength $source_units] == 1} {
        set unit [lindex $source_units 0]
    } elseif {[llength $sink_units] == 2} {
        set unit "[join $sink_units { and }], shared"
    } elseif {[llength $sink_units] > 2} {
        set unit "several units, shared"
    } else {
        set unit $parent
    }
    set cell_kind($name) "rtl|$unit"
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------
proc csv_field {text} {
    if {[regexp {[,"]} $text]} { return "\"[string map {\" \"\"} $text]\"" }
    return $text
}

set counts [dict create]
set others {}
foreach name [array names cell_kind] {
    tally counts $cell_kind($name) $cell_area($name)
    if {$cell_kind($name) eq "flow|other"} { lappend others $name }
}

set rows {}
set unit_order {}
foreach unit [concat [dict values $rtl_units] [list $parent]] {
    if {$unit ni $unit_order} { lappend unit_order $unit }
}
foreach key [lsort [dict keys $counts]] {
    lassign [split $key |] group unit
    if {$group eq "rtl" && $unit ni $unit_order} { lappend unit_order $unit }
}
foreach unit $unit_order {
    set entry [expr {[dict exists $counts rtl|$unit] ? [dict get $counts rtl|$unit] : {0 0.0}}]
    lappend rows [list rtl $unit {*}$entry]
}
foreach kind $flow_order {
    set entry [expr {[dict exists $counts flow|$kind] ? [dict get $counts flow|$kind] : {0 0.0}}]
    lappend rows [list flow $kind {*}$entry]
}
set total_cells 0
set total_area 0.0
foreach row $rows {
    incr total_cells [lindex $row 2]
    set total_area [expr {$total_area + [lindex $row 3]}]
}
set listed_cells [llength [array names cell_kind]]
lappend rows [list total "counted cells" $total_cells $total_area]
lappend rows [list apart [expr {$design eq "sgr_top" ? "slices, as macros" : "macros"}] {*}[dict get $apart macros]]
lappend rows [list apart "taps and end caps" {*}[dict get $apart taps]]
lappend rows [list apart "fill and decap" {*}[dict get $apart fill]]

# The top counts each slice with the slice's own cells at its stage.
if {$design eq "sgr_top" && [info exists ::env(UNITS_SLICE_FIGURES)]} {
    set slice_figures $::env(UNITS_SLICE_FIGURES)
    if {![file exists $slice_figures]} {
        puts "FAIL missing $slice_figures"
        exit 1
    }
    set channel [open $slice_figures r]
    set text [read $channel]
    close $channel
    if {![regexp {"stage": *"([^"]+)"} $text -> slice_stage] || ![regexp {"cells": *([0-9]+)} $text -> slice_cells] \
            || ![regexp {"cell_area_um2": *([0-9.]+)} $text -> slice_area]} {
        puts "FAIL no stage, cells or cell_area_um2 in $slice_figures"
        exit 1
    }
    set slices [lindex [dict get $apart macros] 0]
    lappend rows [list block "cells of the $slices slices ($slice_stage)" [expr {$slices * $slice_cells}] [expr {$slices * $slice_area}]]
    lappend rows [list block "top and slices" [expr {$total_cells + $slices * $slice_cells}] [expr {$total_area + $slices * $slice_area}]]
}

file mkdir [file dirname $table_path]
set channel [open $table_path w]
puts $channel "group,unit,cells,area_um2"
foreach row $rows {
    lassign $row group unit cells area
    puts $channel [join [list $group [csv_field $unit] $cells [format %.2f $area]] ,]
}
close $channel

set other_path [file rootname $table_path].other.txt
set channel [open $other_path w]
foreach name [lsort $others] { puts $channel $name }
close $channel
if {[llength $others]} {
    puts "other: [llength $others] cells fit no kind, listed in $other_path:"
    foreach name [lrange [lsort $others] 0 19] { puts "  $name" }
}

# ------------------------------------------------------------------------------
# Lanes by stage
# ------------------------------------------------------------------------------
# Lane logic goes with the stage whose registers it feeds. Logic that feeds
# none of its lane's registers is the last stage, which the slice's east
# output register takes by wire, and logic that feeds several stages is
# counted apart.
set stage_contents {
    1 {u_decode x8, key transform, XOR fold, u_max2 x4, special values}
    2 {u_max2_low, u_max2_high, u_max2_root}
    3 {u_amount x8, key undo, largest exponents}
    4 {u_align x8}
    5 {sign fields, negative count, u_csa_a to u_csa_g}
    6 {carry-propagate add, negation}
    7 {floor bits, u_lzc x4, shift select}
    8 {normalize shifter, exponents, sticky}
    9 {u_round_fp32, u_round x2, u_round_e4m3 x4, u_round_e5m2 x4, format select}
    - {valid pipeline and stage clock gates}
}
if {$lanes_path ne ""} {
    set parts [dict create]
    foreach name [array names cell_kind] {
        lassign [split $cell_kind($name) |] group unit
        if {$group ne "rtl" || ![regexp {^lane [01]$} $unit]} continue
        if {[info exists anchor_key($name)]} {
            set index [lindex [split $anchor_key($name) |] 1]
            set column [expr {$index eq "-" && [string match *g_gate* $name] ? 2 : 1}]
        } else {
            set indexes {}
            foreach key [mask_keys [dict get $sinks $name]] {
                lassign [split $key |] lane index
                if {$lane eq $unit} { lappend indexes $index }
            }
            set indexes [lsort -unique $indexes]
            set index [expr {[llength $indexes] == 0 ? 9 : [llength $indexes] == 1 ? [lindex $indexes 0] : "+"}]
            set column 3
        }
        dict update parts [list $unit $index] entry {
            if {![info exists entry]} { set entry {0.0 0 0 0} }
            lset entry $column [expr {[lindex $entry $column] + 1}]
            lset entry 0 [expr {[lindex $entry 0] + $cell_area($name)}]
        }
    }
    set channel [open $lanes_path w]
    puts $channel "lane,stage,registers,clock_gates,logic,cells,area_um2,contents"
    foreach key [lsort -dictionary [dict keys $parts]] {
        lassign $key lane index
        lassign [dict get $parts $key] area registers gates logic
        set contents [expr {[dict exists $stage_contents $index] ? [dict get $stage_contents $index] : "logic feeding several stages"}]
        puts $channel [join [list $lane $index $registers $gates $logic [expr {$registers + $gates + $logic}] \
            [format %.2f $area] [csv_field $contents]] ,]
    }
    close $channel
    puts "lanes by stage: $lanes_path"
}

# ------------------------------------------------------------------------------
# Against the flow's count
# ------------------------------------------------------------------------------
set flow_cells [dict get $reference cells]
set flow_area  [dict get $reference cell_area_um2]
set channel [open $figures_file r]
set text [read $channel]
close $channel
if {![regexp {"cells": *([0-9]+)} $text -> file_cells] || ![regexp {"cell_area_um2": *([0-9.]+)} $text -> file_area]} {
    puts "FAIL no cells or cell_area_um2 in $figures_file"
    exit 1
}
set failed 0
foreach unit [dict values $rtl_units] {
    if {![dict exists $counts rtl|$unit]} {
        puts "FAIL $design $stage: no cell is named for the unit $unit"
        set failed 1
    }
}
if {$listed_cells != $total_cells || $total_cells != $flow_cells} {
    puts "FAIL $design $stage: the units hold $total_cells cells, the flow's count gives $flow_cells"
    set failed 1
}
if {$total_cells != $file_cells || [format %.2f $total_area] != [format %.2f $file_area]} {
    puts "FAIL $design $stage: the units hold $total_cells cells of [format %.2f $total_area] um2, $figures_file gives $file_cells of $file_area"
    set failed 1
}
if {$failed} { exit 1 }
puts "cell units $design $stage: $total_cells cells of [format %.2f $total_area] um2 in $table_path"
