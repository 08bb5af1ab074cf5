# ==============================================================================
# buffer_census.tcl
# Buffers and inverters of the routed top, by kind
# ==============================================================================
# Run by the layout tool with DESIGN=sgr_top, BUILD_DIR, VIEWS_DIR and
# FLOW_HOME as for a flow stage. CENSUS_STAGE names the database,
# CENSUS_PARASITICS the folder of sign-off's extraction of it, CENSUS_MODE the
# sign-off mode and CENSUS_OUT the table written, one row a buffer.

source [file join [file dirname [file dirname [file normalize [info script]]]] flow $::env(DESIGN) setup.tcl]
set_thread_count 4

set stage $::env(CENSUS_STAGE)
set mode  $::env(CENSUS_MODE)
set ::clock_tree_built 1
read_libraries 0
read_db [stage_path $stage]
set sdc_file $project_dir/constraints/sgr_top/$mode.sdc
read_constraints
foreach corner $corner_names {
    set spef [file join $::env(CENSUS_PARASITICS) [dict get $corner_tags $corner].spef]
    if {![file exists $spef]} {
        puts "FAIL missing $spef"
        exit 1
    }
    read_spef -corner $corner $spef
}

# ------------------------------------------------------------------------------
# Kinds
# ------------------------------------------------------------------------------
# The kind follows the name that each step gives its cells.
proc buffer_kind {name} {
    foreach {pattern kind} {
        {^(input|output)[0-9]+$}            port
        {_buffer$}                          port
        {^hold[0-9]+$}                      hold
        {^(rebuffer|split|wire|load_slew|max_length|max_cap)[0-9]+$} repeater
        {^(clkbuf|clkload|clone)}           clock
        {_clock_delay}                      clock
    } {
        if {[regexp $pattern $name]} { return $kind }
    }
    return other
}

# The group of the cell or port that a chain of buffers starts or ends on
proc owner {name} {
    if {[regexp {^port (\S+?)(\[[0-9]+\])?$} $name -> port]} { return "port $port" }
    if {[regexp {^(u_slice)[0-9]+/([a-z_]+)} $name -> slice port]} { return "$slice*/$port" }
    if {[regexp {^\\?gen_fifo} $name]} { return tag_fifos }
    set first [lindex [split [string trimleft $name \\] ".\[/"] 0]
    if {[string match u_* $first]} { return $first }
    return logic
}

# The first pin or port past the chain of buffers that pin belongs to, as a
# name
proc chain_end {pin direction} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} { return "" }
        set side  [expr {$direction eq "out" ? "input" : "output"}]
        set ports [get_ports -quiet -of_objects $net -filter "direction == [expr {$side eq "input" ? "output" : "input"}]"]
        if {[llength $ports]} { return "port [get_full_name [lindex $ports 0]]" }
        set next [get_pins -quiet -of_objects $net -filter "direction == $side"]
        if {![llength $next]} { return "" }
        set pin  [lindex $next 0]
        set cell [get_cells -of_objects $pin]
        if {![regexp {^(BUF|INV|HB)} [get_property [get_lib_cells -of_objects $cell] name]]} { return [get_full_name $pin] }
        set pin [get_pins [get_full_name $cell]/[expr {$direction eq "out" ? "Y" : "A"}]]
    }
    return ""
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------
# Each buffer's delay and hold slack at the fast corner, and its setup slack at
# the slow one. A hold buffer whose hold slack is larger than its own delay
# would meet hold without it in this mode.
proc arrival {pin corner side} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set values {}
    foreach {match early late} [regexp -all -inline {\) [rf] (-?[0-9.]+):(-?[0-9.]+)} $text] {
        lappend values [expr {$side eq "min" ? $early : $late}]
    }
    if {![llength $values]} { return "" }
    return [expr {$side eq "min" ? [tcl::mathfunc::min {*}$values] : [tcl::mathfunc::max {*}$values]}]
}

# Worst hold slack through a pin at one corner
proc hold_slack {pin corner} {
    with_output_to_variable text [list report_checks -through $pin -path_delay min -scene $corner -format end]
    set worst ""
    foreach {match slack} [regexp -all -inline {(-?[0-9]+\.[0-9]+)\s+\(?(?:MET|VIOLATED)} $text] {
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return [expr {$worst eq "" ? "-" : [format %.1f $worst]}]
}

set out [open $::env(CENSUS_OUT) w]
puts $out "name\tkind\tmaster\tdelay_fast_ps\thold_slack_fast_ps\tsetup_slack_slow_ps\tsource\tload\tdelay_slow_ps\thold_slack_slow_ps\tsource_pin\tload_pin"
set count 0
foreach cell [get_cells *] {
    set lib_cell [get_lib_cells -quiet -of_objects $cell]
    if {$lib_cell eq ""} continue
    set master [get_property $lib_cell name]
    if {![regexp {^(BUF|INV|HB)} $master]} continue
    set name [get_full_name $cell]
    set input  [get_pins $name/A]
    set output [get_pins $name/Y]
    if {[get_nets -quiet -of_objects $output] eq ""} {
        puts $out [join [list $name unloaded $master - - - - - - - - -] \t]
        incr count
        continue
    }
    set kind   [buffer_kind [string trimleft $name \\]]
    set row    [list $name $kind $master]
    set delays {}
    set holds  {}
    foreach corner {fast slow} {
        set in_time  [arrival $input $corner min]
        set out_time [arrival $output $corner min]
        dict set delays $corner [expr {$in_time ne "" && $out_time ne "" ? [format %.1f [expr {$out_time - $in_time}]] : "-"}]
        dict set holds $corner "-"
        if {$kind eq "hold"} { dict set holds $corner [hold_slack $output $corner] }
    }
    set setup  [get_property $output slack_max]
    set source [chain_end $input in]
    set load   [chain_end $output out]
    lappend row [dict get $delays fast] [dict get $holds fast] \
        [expr {[string is double -strict $setup] && abs($setup) < 1e6 ? [format %.1f $setup] : "-"}] \
        [expr {$source eq "" ? "-" : [owner $source]}] [expr {$load eq "" ? "-" : [owner $load]}] \
        [dict get $delays slow] [dict get $holds slow] \
        [expr {$source eq "" ? "-" : $source}] [expr {$load eq "" ? "-" : $load}]
    puts $out [join $row \t]
    incr count
}
close $out
puts "buffer census $mode: $count buffers and inverters in $::env(CENSUS_OUT)"
