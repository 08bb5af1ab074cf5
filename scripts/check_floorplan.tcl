#!/usr/bin/env tclsh
# ==============================================================================
# check_floorplan.tcl
# Placed slice against its floorplan and scan targets
# ==============================================================================
# Usage: tclsh scripts/check_floorplan.tcl BUILD_LEVEL_DIR STAGE
# Reads STAGE.def, STAGE.cells.json and 4_gplace.chains.json from the level's
# build folder, the flow's settings and the level's limits. Exits 1 on a miss.

if {[llength $argv] != 2} {
    puts stderr "usage: check_floorplan.tcl BUILD_LEVEL_DIR STAGE"
    exit 2
}
lassign $argv level_dir stage
set design     [file tail [file normalize $level_dir]]
set project    [file dirname [file dirname [file normalize [info script]]]]
set failures   {}
set passes     0

proc expect {condition message} {
    if {[uplevel 1 [list expr $condition]]} {
        incr ::passes
    } else {
        lappend ::failures $message
    }
}

proc read_file {path} {
    if {![file exists $path]} {
        puts "FAIL missing $path"
        exit 1
    }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

# Values of plain "set name value" lines
proc settings {path} {
    set values {}
    foreach line [split [read_file $path] \n] {
        if {[regexp {^set\s+(\w+)\s+(\S+)\s*$} $line -> name value]} {
            dict set values $name $value
        }
    }
    return $values
}

proc json_value {text key} {
    if {![regexp "\"$key\": *(\"\[^\"\]*\"|\[-0-9.\]+)" $text -> value]} {
        puts "FAIL no $key in figures"
        exit 1
    }
    return [string trim $value \"]
}

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
# The slice starts at 53% utilization, held within one point either way.
set targets {
    sgr_slice {
        utilization {52 54} placed_utilization 70 macros 8 macro_master fakeregfile_128x64
        channel {7.6 8.1} flush 0.1 top_layer M6 chains 16 west_ports
        {core_clk core_srst_n wr_data wr_valid wr_addr rd_ bist_ scan_en test_mode scan_in scan_out}
        east_ports {res_data}
    }
}
if {![dict exists $targets $design]} {
    puts "FAIL no targets for $design"
    exit 1
}
set target [dict get $targets $design]
set setup  [settings $project/flow/$design/setup.tcl]
set limits [read_file $project/signoff/$design.limits.toml]

# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------
set def [read_file $level_dir/$stage.def]
regexp {UNITS DISTANCE MICRONS (\d+)} $def -> dbu
regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $def -> die_xl die_yl die_xh die_yh

set macros {}
set cells  {}
set rows   {}
foreach {match x y sites step} [regexp -all -inline {ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)} $def] {
    lappend rows [list $x $y [expr {$x + $sites * $step}] [expr {$y + 270 * $dbu / 1000}]]
}
set masters {}
set section ""
set pins {}
set pin ""
set blockages {}
foreach line [split $def \n] {
    if {[regexp {^(COMPONENTS|PINS|BLOCKAGES|NETS|SPECIALNETS) } $line -> section]} continue
    if {[regexp {^END (COMPONENTS|PINS|BLOCKAGES|NETS|SPECIALNETS)} $line]} { set section ""; continue }
    switch $section {
        COMPONENTS {
            if {[regexp {^\s*- (\S+) (\S+) } $line -> name master]} { dict set masters $name $master }
            if {[regexp {^\s*- (\S+) (\S+) (?:\+ SOURCE \S+ )?\+ (FIXED|PLACED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)} $line -> name master status x y orient]} {
                if {$master eq [dict get $target macro_master]} {
                    dict set macros $name [list $x $y $orient $status]
                } else {
                    lappend cells [list $name $master $x $y]
                }
            }
        }
        PINS {
            if {[regexp {^\s*- (\S+) \+ NET} $line -> pin]} { dict set pins $pin {} }
            if {$pin ne "" && ![dict exists $pins $pin layer] && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
                dict set pins $pin layer $layer
                dict set pins $pin rect [list $x1 $y1 $x2 $y2]
            }
            if {$pin ne "" && ![dict exists $pins $pin x] && [regexp {\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \)} $line -> status x y]} {
                dict set pins $pin x $x
                dict set pins $pin y $y
            }
        }
        BLOCKAGES {
            if {[regexp {PLACEMENT \+ SOFT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $line -> xl yl xh yh]} {
                lappend blockages [list $xl $yl $xh $yh]
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------
set floorplan_figures [read_file $level_dir/2_floorplan.cells.json]
set stage_figures     [read_file $level_dir/$stage.cells.json]
lassign [dict get $target utilization] low high
set start [json_value $floorplan_figures utilization_pct]
expect {$start >= $low && $start <= $high} "starting utilization $start% outside $low to $high%"
set placed [json_value $stage_figures utilization_pct]
expect {$placed <= [dict get $target placed_utilization]} "placed utilization $placed% over [dict get $target placed_utilization]%"
set slvt [json_value $stage_figures slvt_pct]
expect {$slvt <= 32.0} "SLVT $slvt% of cells, over 32%"

# ------------------------------------------------------------------------------
# Macros: one row, flush north, column c west to east, pairs facing
# ------------------------------------------------------------------------------
set macro_width  [expr {round(8.36 * $dbu)}]
set macro_height [expr {round(33.6 * $dbu)}]
expect {[dict size $macros] == [dict get $target macros]} "[dict size $macros] macros, expected [dict get $target macros]"
set columns {}
dict for {name place} $macros {
    if {![regexp {u_buf(\d+)} $name -> column]} {
        lappend failures "macro $name belongs to no buffer"
        continue
    }
    dict set columns $column [concat $name $place]
}
regexp {ROW \S+ \S+ (\d+) (\d+)} $def -> core_xl core_yl
set core_yh [expr {$die_yh - ($core_yl - $die_yl)}]
set previous_x -1
for {set column 0} {$column < 8} {incr column} {
    if {![dict exists $columns $column]} {
        lappend failures "no macro for buffer $column"
        continue
    }
    lassign [dict get $columns $column] name x y orient status
    expect {$status in {FIXED FIRM}} "$name is $status, not fixed"
    expect {$x > $previous_x} "$name is not east of buffer [expr {$column - 1}]"
    set previous_x $x
    set gap [expr {($core_yh - ($y + $macro_height)) / double($dbu)}]
    expect {$gap >= 0 && $gap <= [dict get $target flush]} "$name top is $gap um from the core's north edge"
    set wanted [expr {$column % 2 ? "N" : "FN"}]
    expect {$orient eq $wanted} "$name is $orient, expected $wanted so that its pins face the channel"
    if {$column % 2} {
        lassign [dict get $columns [expr {$column - 1}]] west_name west_x
        set channel [expr {($x - ($west_x + $macro_width)) / double($dbu)}]
        lassign [dict get $target channel] low high
        expect {$channel >= $low && $channel <= $high} "pin channel of $west_name and $name is $channel um"
        set covered 0
        foreach box $blockages {
            lassign $box xl yl xh yh
            if {$xl <= $west_x + $macro_width && $xh >= $x && $yl <= $y} { set covered 1 }
        }
        expect {$covered} "pin channel of $west_name and $name has no keep-out"
    }
}

# ------------------------------------------------------------------------------
# Keep-outs: no row within a macro's halo; once cells are legal, none inside
# ------------------------------------------------------------------------------
set halo [expr {round([dict get $setup macro_halo] * $dbu)}]
set crossing 0
foreach row $rows {
    lassign $row rxl ryl rxh ryh
    dict for {macro place} $macros {
        lassign $place mx my
        if {$rxl < $mx + $macro_width + $halo && $rxh > $mx - $halo && $ryl < $my + $macro_height + $halo && $ryh > $my - $halo} {
            incr crossing
        }
    }
}
expect {$crossing == 0} "$crossing rows reach into a macro's halo"

set row_pitch [expr {270 * $dbu / 1000}]
set legal 1
foreach cell $cells {
    if {([lindex $cell 3] - $core_yl) % $row_pitch} { set legal 0; break }
}
if {$legal} {
    set inside 0
    foreach cell $cells {
        lassign $cell name master x y
        dict for {macro place} $macros {
            lassign $place mx my
            if {$x >= $mx - $halo && $x < $mx + $macro_width + $halo && $y >= $my - $halo && $y < $my + $macro_height + $halo} { incr inside }
        }
    }
    expect {$inside == 0} "$inside cells placed inside macros or their halos"
}

# ------------------------------------------------------------------------------
# Taps: every point of every row within 30 um of a tap in that row
# ------------------------------------------------------------------------------
set reach [expr {30 * $dbu}]
set taps_by_row {}
foreach cell $cells {
    lassign $cell name master x y
    if {[string match TAPCELL* $master]} { dict lappend taps_by_row $y $x }
}
set far_rows 0
foreach row $rows {
    lassign $row rxl ryl rxh ryh
    set xs {}
    if {[dict exists $taps_by_row $ryl]} {
        foreach x [dict get $taps_by_row $ryl] {
            if {$x >= $rxl && $x < $rxh} { lappend xs $x }
        }
    }
    set xs [lsort -integer $xs]
    if {![llength $xs]} { incr far_rows; continue }
    set last $rxl
    set worst [expr {[lindex $xs 0] - $rxl}]
    foreach x $xs {
        set worst [expr {max($worst, ($x - $last) / 2)}]
        set last $x
    }
    set worst [expr {max($worst, $rxh - [lindex $xs end])}]
    if {$worst > $reach} { incr far_rows }
}
expect {$far_rows == 0} "$far_rows rows with a point over 30 um from a tap"

# ------------------------------------------------------------------------------
# Pins: sides, layers, ingress order
# ------------------------------------------------------------------------------
set top_layer [dict get $target top_layer]
expect {[dict get $setup top_layer] eq $top_layer} "flow top layer [dict get $setup top_layer], expected $top_layer"
expect {[string match "*-$top_layer" [dict get $setup signal_layers]]} "signal layers [dict get $setup signal_layers] do not end at $top_layer"
expect {[regexp "top_layer = \"$top_layer\"" $limits]} "limits give another top layer than $top_layer"

set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}
dict for {name pin} $pins {
    if {$name in {VDD VSS}} {
        expect {[dict get $pin layer] eq $top_layer} "supply pin $name on [dict get $pin layer]"
        continue
    }
    expect {[dict exists $pin x]} "pin $name is not placed"
    if {![dict exists $pin x]} continue
    set layer [dict get $pin layer]
    expect {[lsearch $layer_order $layer] <= [lsearch $layer_order $top_layer]} "pin $name on $layer, above $top_layer"
    lassign [dict get $pin rect] x1 y1 x2 y2
    set x [dict get $pin x]
    set y [dict get $pin y]
    set side ""
    if {$x + $x1 == $die_xl} { set side west }
    if {$x + $x2 == $die_xh} { set side east }
    if {$y + $y1 == $die_yl} { set side south }
    if {$y + $y2 == $die_yh} { set side north }
    regexp {^([a-z_]+)} $name -> base
    set wanted ""
    foreach prefix [dict get $target west_ports] {
        if {[string match $prefix* $base]} { set wanted west }
    }
    foreach prefix [dict get $target east_ports] {
        if {[string match $prefix* $base]} { set wanted east }
    }
    expect {$wanted ne "" && $side eq $wanted} "pin $name on the $side edge, expected $wanted"
}

# Ingress data: bit order southwards, contributor 0 and bit 0 first, on every
# third M4 track, or on M6 two tracks clear of the next M6 pin
set layer_pitch {M4 0.144 M6 0.128}
set previous ""
set last_y {}
for {set bit 0} {$bit < 512} {incr bit} {
    set name "wr_data\[$bit\]"
    if {![dict exists $pins $name y]} {
        lappend failures "no placed pin $name"
        break
    }
    set y [dict get $pins $name y]
    set layer [dict get $pins $name layer]
    expect {[dict exists $layer_pitch $layer]} "$name on $layer, not M4 or M6"
    if {$previous ne ""} {
        expect {$y < $previous} "$name is not south of bit [expr {$bit - 1}]"
    }
    if {[dict exists $layer_pitch $layer] && [dict exists $last_y $layer]} {
        set gap [expr {[dict get $last_y $layer] - $y}]
        expect {$gap >= round([dict get $layer_pitch $layer] * $dbu)} "$name is [expr {$gap / double($dbu)}] um from the last $layer pin of wr_data"
    }
    dict set last_y $layer $y
    set previous $y
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
set chains [read_file $level_dir/4_gplace.chains.json]
regexp {\[([^\]]*)\]} $chains -> lengths
set lengths [split [string map {" " ""} $lengths] ,]
expect {[llength $lengths] == [dict get $target chains]} "[llength $lengths] chains, expected [dict get $target chains]"
set longest  [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
expect {$longest - $shortest <= 1} "chain lengths $shortest to $longest"
set flops [json_value $stage_figures flops]
set scan  [json_value $stage_figures scan_flops]
set nonscan [llength [split [string trim [read_file $level_dir/3_scan.nonscan.txt]] \n]]
if {[string trim [read_file $level_dir/3_scan.nonscan.txt]] eq ""} { set nonscan 0 }
expect {$flops - $scan == $nonscan} "[expr {$flops - $scan}] flops without scan, [llength $nonscan] listed"
expect {[tcl::mathop::+ {*}$lengths] == $scan} "chains hold [tcl::mathop::+ {*}$lengths] of $scan scan flops"

# Chain ends: every scan_in port drives a load, and every scan_out port is
# driven by a cell that is no tie
set scan_ends 0
foreach line [split $def \n] {
    if {![regexp {\( PIN (scan_in|scan_out)\[\d+\] \)} $line -> kind]} continue
    set others [regexp -all -inline {\( (\S+) \S+ \)} [regsub {\( PIN [^)]*\)} $line ""]]
    set ties 0
    foreach {match name} $others {
        if {[dict exists $masters $name] && [string match TIE* [dict get $masters $name]]} { incr ties }
    }
    if {[llength $others] > 0 && $ties == 0} { incr scan_ends }
}
expect {$scan_ends == 2 * [dict get $target chains]} "$scan_ends scan ports joined to chains, expected [expr {2 * [dict get $target chains]}]"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
foreach failure $failures { puts "FAIL $failure" }
puts "$passes passed, [llength $failures] failed"
exit [expr {[llength $failures] > 0}]
