# ==============================================================================
# equiv_job.tcl
# Inputs and job file of one equivalence check
# ==============================================================================
# Called by equiv.mk as: tclsh tools/equiv_job.tcl
# Settings come from the environment (EQUIV_*). The folder must be a real path,
# because the checker refuses paths through a symbolic link.

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default ne ""} { return $default }
    error "equiv_job.tcl: $name is not set"
}

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

proc quoted_list {items} {
    return "\[[join [lmap item $items { string cat ' $item ' }] {, }]\]"
}

set work_dir  [setting EQUIV_DIR]
set top       [setting EQUIV_TOP]
set netlist   [setting EQUIV_NETLIST]
set stages    [setting EQUIV_STAGES]
set clocks    [setting EQUIV_CLOCKS]
set constants [setting EQUIV_CONSTANTS " "]
set removed   [setting EQUIV_REMOVED_PORTS " "]
set libs      [setting EQUIV_LIBS]
set budget    [setting EQUIV_BUDGET_S]
set threads   [setting EQUIV_THREADS 4]

if {[file type $work_dir] eq "link" || [file normalize $work_dir] ne $work_dir} {
    error "equiv_job.tcl: $work_dir is not a real path"
}

# ------------------------------------------------------------------------------
# Netlist copy
# ------------------------------------------------------------------------------
# Removed outputs become plain wires, so that the chain ends stay connected
# inside. Instances without pins (tap cells) have no function and no Liberty.
set text [read_text $netlist]
if {![regexp -indices "module\\s+$top\\s*\\((\[^;\]*)\\);" $text -> port_range]} {
    error "equiv_job.tcl: no module $top in $netlist"
}
set ports [lmap port [split [string range $text {*}$port_range] ,] { string trim $port }]
foreach port $removed {
    if {[set index [lsearch -exact $ports $port]] < 0} {
        error "equiv_job.tcl: $top has no port $port"
    }
    set ports [lreplace $ports $index $index]
}
set text [string replace $text {*}$port_range "[join $ports ",\n    "]"]

set kept {}
set dropped 0
foreach line [split $text \n] {
    if {[regexp {^\s*output\s+(\[[^\]]*\]\s*)?(\S+)\s*;} $line -> range name] && $name in $removed} {
        set line " wire $range$name;"
    } elseif {[regexp {^\s*[A-Za-z_]\w*\s+\S+\s*\(\s*\)\s*;\s*$} $line]} {
        incr dropped
        continue
    }
    lappend kept $line
}
file mkdir $work_dir/inputs
write_text $work_dir/inputs/netlist.v [join $kept \n]
puts "netlist copy: [llength $removed] outputs made wires, $dropped instances without pins left out"

# ------------------------------------------------------------------------------
# Synthesis stages as hints
# ------------------------------------------------------------------------------
file delete -force $work_dir/inputs/stages
file copy $stages $work_dir/inputs/stages

# ------------------------------------------------------------------------------
# Job file
# ------------------------------------------------------------------------------
set held [lmap pair $constants {
    lassign [split $pair =] name value
    string cat "$name: $value"
}]

set job [list \
    "input_paths:" \
    {  - ['inputs/reference.v', 'inputs/reference.v.boxes']} \
    {  - ['inputs/netlist.v', 'inputs/reference.v.boxes']} \
    "verilog_design1_top: '$top'" \
    "verilog_design2_top: '$top'" \
    "liberty_files: [quoted_list $libs]" \
    "mode: replace" \
    "golden_x: free" \
    "coarse_cells: true" \
    "clock: [quoted_list $clocks]"]

# The pulse guard is turned off for more than one clock, so glitches and
# crossings between the clocks go unchecked.
if {[llength $clocks] > 1} {
    lappend job "control_rule: off"
}
if {[llength $held]} {
    lappend job "constants: \{[join $held {, }]\}"
}
lappend job \
    {hints: ['inputs/stages']} \
    "report_json: 'report.json'" \
    "log_file: 'eqcheck.log'" \
    "budget_wall_s: $budget" \
    "threads: $threads"
write_text $work_dir/job.yaml "[join $job \n]\n"
