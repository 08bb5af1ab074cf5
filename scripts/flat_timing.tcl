# ==============================================================================
# flat_timing.tcl
# Flat timing of top and slices, one corner and mode
# ==============================================================================
# Run by the layout tool. FLAT_CORNER (slow or fast) and FLAT_MODE (func,
# shift or mbist) select the session; FLAT_TOP_NETLIST, FLAT_SLICE_NETLIST,
# FLAT_TOP_SPEF and FLAT_SLICE_SPEF name each level's views, and
# FLAT_CLOCK_BUILT is 1 once both levels have their clock trees. BUILD_DIR and
# VIEWS_DIR are as for a flow stage.

source [file join [file dirname [file dirname [file normalize [info script]]]] flow lib common.tcl]
set_thread_count 2

set corner    $::env(FLAT_CORNER)
set mode      $::env(FLAT_MODE)
set skew_ps   100.0
set failures  0
set report    [open $::env(FLAT_REPORT) w]

proc say {text} {
    puts $text
    puts $::report $text
    flush $::report
}

proc fail {message} {
    say "FAIL $message"
    incr ::failures
}

foreach name {FLAT_TOP_NETLIST FLAT_SLICE_NETLIST FLAT_TOP_SPEF FLAT_SLICE_SPEF} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        say "FAIL missing [expr {[info exists ::env($name)] ? $::env($name) : $name}]"
        exit 1
    }
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
set corner_names [list $corner]
define_corners $corner
foreach lib [corner_libs $corner] { read_liberty -corner $corner $lib }
read_liberty -corner $corner $views_dir/fakeregfile_128x64.lib

read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design sgr_top

set slices [lsort -dictionary [lmap cell [get_cells -quiet u_slice*] { get_full_name $cell }]]
if {[llength $slices] != 8} {
    say "FAIL [llength $slices] slice instances in the top netlist, expected 8"
    exit 1
}

# ------------------------------------------------------------------------------
# Constraints and parasitics
# ------------------------------------------------------------------------------
if {$::env(FLAT_CLOCK_BUILT)} {
    set ::clock_tree_built 1
}
read_sdc $project_dir/constraints/sgr_top/$mode.sdc

# The slice's own constraints derate its typical-only macro view; the top's
# don't reach inside the slice, so the derate is repeated here.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

read_spef -corner $corner $::env(FLAT_TOP_SPEF)
foreach slice $slices {
    read_spef -corner $corner -path $slice $::env(FLAT_SLICE_SPEF)
}

# ------------------------------------------------------------------------------
# Whole design
# ------------------------------------------------------------------------------
# The port budgets count from the register nearest the mean clock arrival.
# Flat, that mean takes in the slices' registers too, while the top's
# sign-off, which sees the slices as blocks, takes the top's own registers
# only; OpenSTA cannot give an input delay another reference once set. Paths
# that start or end at a port are therefore shown here for information and
# judged by the top's sign-off, and this script judges the paths between
# registers.
set registers [all_registers]
say "flat timing $mode $corner: [llength [get_cells -hierarchical *]] instances"
say [format "%-28s %10s %10s" "paths" "setup ps" "hold ps"]
say [format "%-28s %10.1f %10.1f" "all, for information" [worst_slack -max] [worst_slack -min]]
set judged {}
foreach side {max min} {
    set paths [find_timing_paths -from $registers -to $registers -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        fail "no $side paths between registers"
        dict set judged $side 0.0
        continue
    }
    dict set judged $side [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
}
say [format "%-28s %10.1f %10.1f" "between registers" [dict get $judged max] [dict get $judged min]]
if {[dict get $judged max] < 0} { fail "setup slack [format %.1f [dict get $judged max]] ps between registers" }
if {[dict get $judged min] < 0} { fail "hold slack [format %.1f [dict get $judged min]] ps between registers" }

# ------------------------------------------------------------------------------
# Port reference, for information
# ------------------------------------------------------------------------------
# Flat, the constraints pick the budgets' reference register among all
# registers, the slices' included, and before the parasitics are read. The
# top's sign-off picks the top's own register nearest their mean, on its
# extraction. A port path's slack here differs from sign-off's by the
# difference of the two registers' arrivals, early for hold and late for
# setup, so the ingress paths are also given against the top's register.
proc core_arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp {\(core_clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} { return {} }
    return [list $early $late]
}
set own {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    if {[string match u_slice* [get_full_name $pin]]} continue
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    set arrival [core_arrival $pin]
    if {[llength $arrival]} { dict set own [get_full_name $pin] [list {*}$arrival [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2.0}]] }
}
if {[llength $core_outside] < 4} {
    say "port reference: none, the clocks are ideal"
} elseif {![dict size $own]} {
    fail "no core_clk registers of the top's own for the port reference"
} else {
    set own_mean [expr {[tcl::mathop::+ {*}[lmap {name arrival} $own { lindex $arrival 2 }]] / [dict size $own]}]
    set own_reference [lindex [lsort -real -index 0 [lmap {name arrival} $own { list [expr {abs([lindex $arrival 2] - $own_mean)}] $name }]] 0 1]
    set flat_reference [lindex $core_outside end]
    lassign [core_arrival $flat_reference] flat_early flat_late
    lassign [dict get $own $own_reference] own_early own_late
    say [format "%-28s %10.1f %10.1f  %s" "port reference, flat" $flat_late $flat_early [get_full_name $flat_reference]]
    say [format "%-28s %10.1f %10.1f  %s" "port reference, top's own" $own_late $own_early $own_reference]
    set ingress [get_ports {ing_valid[*] ing_group[*] ing_data[*]}]
    set row {}
    foreach side {max min} shift [list [expr {$flat_late - $own_late}] [expr {$own_early - $flat_early}]] {
        set worst [lindex [find_timing_paths -from $ingress -path_delay $side -group_path_count 1 -sort_by_slack] 0]
        lappend row [format %.1f [expr {[get_property $worst slack] + $shift}]]
    }
    say [format "%-28s %10s %10s" "ingress, top's reference" {*}$row]
}

# ------------------------------------------------------------------------------
# Paths across the slice boundary
# ------------------------------------------------------------------------------
# Each row gives the worst flat slack through one group of slice pins, and the
# arrival at the last top-level pin of that path, which is the top's share.
# Only paths between registers are judged; a group whose paths all start or
# end at a port shows them in parentheses.
proc worst_through {pins side {ends {}}} {
    set worst ""
    set range {}
    if {[llength $ends]} { set range [list -from $ends -to $ends] }
    foreach end [find_timing_paths -through $pins {*}$range -path_delay $side -group_path_count 1 -sort_by_slack] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set top_arrival ""
            foreach point [get_property $end points] {
                set pin [get_full_name [get_property $point pin]]
                if {![string match u_slice* $pin]} { set top_arrival [get_property $point arrival] }
            }
            set worst [list $slack $top_arrival]
        }
    }
    return $worst
}

set groups {
    wr_data     {wr_data}
    wr_command  {wr_valid wr_addr}
    rd_command  {rd_valid rd_en rd_addr rd_op rd_fmt rd_rmode}
    bist_in     {bist_mode bist_we bist_re bist_addr bist_wdata bist_check bist_expect bist_clear}
    reset       {core_srst_n}
    scan_in     {scan_in}
    res_data    {res_data}
    bist_fail   {bist_fail}
    scan_out    {scan_out}
}
say [format "%-28s %10s %10s %12s %12s" "slice pins" "setup ps" "hold ps" "top setup" "top hold"]
dict for {group ports} $groups {
    set pins {}
    foreach port $ports {
        foreach slice $slices { lappend pins {*}[get_pins -quiet "$slice/$port $slice/$port\\\[*\\\]"] }
    }
    if {![llength $pins]} {
        fail "no slice pins of $group"
        continue
    }
    set row {}
    foreach side {max min} {
        set worst [worst_through $pins $side $registers]
        if {$worst ne ""} {
            if {[lindex $worst 0] < 0} {
                fail "$group [expr {$side eq "max" ? "setup" : "hold"}] slack [format %.1f [lindex $worst 0]] ps"
            }
            lset worst 0 [format %.1f [lindex $worst 0]]
        } else {
            set worst [worst_through $pins $side]
            if {$worst ne ""} { lset worst 0 "([format %.1f [lindex $worst 0]])" }
        }
        if {$worst eq ""} { set worst [list "-" "-"] }
        dict set row $side $worst
    }
    lassign [dict get $row max] setup setup_top
    lassign [dict get $row min] hold hold_top
    say [format "%-28s %10s %10s %12s %12s" $group $setup $hold \
        [expr {[string is double -strict $setup_top] ? [format %.1f $setup_top] : "-"}] \
        [expr {[string is double -strict $hold_top] ? [format %.1f $hold_top] : "-"}]]
}

# ------------------------------------------------------------------------------
# Derated core clock window, for information
# ------------------------------------------------------------------------------
# From the earliest early to the latest late arrival at the registers, with
# the 5% derates that the timing checks apply. The checks remove the common
# path's share of it, so it is no limit.
set arrivals {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp {\(core_clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        fail "no core_clk arrival at [get_full_name $pin]"
        continue
    }
    set level [expr {[string match u_slice* [get_full_name $pin]] ? "slice" : "top"}]
    dict lappend arrivals $level [list $early $late]
}

say [format "%-28s %8s %10s %10s %10s" "derated window" "count" "min ps" "max ps" "window ps"]
set everything {}
foreach level {top slice} {
    if {![dict exists $arrivals $level]} {
        fail "no core_clk registers in the $level"
        continue
    }
    set pairs [dict get $arrivals $level]
    lappend everything {*}$pairs
    set low  [tcl::mathfunc::min {*}[lmap pair $pairs { lindex $pair 0 }]]
    set high [tcl::mathfunc::max {*}[lmap pair $pairs { lindex $pair 1 }]]
    say [format "%-28s %8d %10.1f %10.1f %10.1f" $level [llength $pairs] $low $high [expr {$high - $low}]]
}
if {[llength $everything]} {
    set low  [tcl::mathfunc::min {*}[lmap pair $everything { lindex $pair 0 }]]
    set high [tcl::mathfunc::max {*}[lmap pair $everything { lindex $pair 1 }]]
    say [format "%-28s %8d %10.1f %10.1f %10.1f" "top and slices" [llength $everything] $low $high [expr {$high - $low}]]
}

# ------------------------------------------------------------------------------
# Core clock skew
# ------------------------------------------------------------------------------
# The spread of the propagated core_clk arrival, rising edge, at every sink:
# the registers' and the macros' clock pins of the top and all slices, with
# no derate.
unset_timing_derate
set sinks [all_registers -rise_clock core_clk -edge_triggered -clock_pins]
foreach cell [get_cells -hierarchical *] {
    if {![get_property $cell is_macro] || [get_property [get_lib_cells -of_objects $cell] name] ne "fakeregfile_128x64"} continue
    foreach name {rclk wclk} { lappend sinks [get_pins [get_full_name $cell]/$name] }
}
set groups {}
foreach pin $sinks {
    set name [get_full_name $pin]
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp {\(core_clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        fail "no core_clk arrival at $name"
        continue
    }
    if {[regexp {^(u_slice[0-9]+)/} $name -> slice]} {
        set group $slice
    } elseif {[regexp {^\\?gen_fifo} $name]} {
        set group tag_fifos
    } else {
        set group [lindex [split [string trimleft $name \\] ".\[/"] 0]
        if {![string match u_* $group]} { set group other }
    }
    dict lappend groups $group $late
}

say [format "%-28s %8s %10s %10s %10s" "core_clk sinks, no derate" "count" "min ps" "max ps" "spread ps"]
set all_sinks {}
foreach group [lsort -dictionary [dict keys $groups]] {
    set values [dict get $groups $group]
    lappend all_sinks {*}$values
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    say [format "%-28s %8d %10.1f %10.1f %10.1f" $group [llength $values] $low $high [expr {$high - $low}]]
}
if {[llength $all_sinks]} {
    set low  [tcl::mathfunc::min {*}$all_sinks]
    set high [tcl::mathfunc::max {*}$all_sinks]
    set skew [expr {$high - $low}]
    say [format "%-28s %8d %10.1f %10.1f %10.1f" "skew" [llength $all_sinks] $low $high $skew]
    if {!$::env(FLAT_CLOCK_BUILT)} {
        fail "clocks are ideal in these views, so the skew is not measured"
    } elseif {$skew > $skew_ps} {
        fail "core_clk skew [format %.1f $skew] ps, over $skew_ps ps"
    }
} else {
    fail "no core_clk sinks"
}

if {$failures} {
    say "flat timing $mode $corner: $failures failed"
    exit 1
}
say "PASS flat timing $mode $corner"
