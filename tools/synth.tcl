# ==============================================================================
# synth.tcl
# Synthesis of one level with gatesyn
# ==============================================================================
# Called by tools.mk as: gatesyn tools/synth.tcl
# Settings come from the environment (SYNTH_*), so that make owns every path.

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default ne ""} { return $default }
    error "synth.tcl: $name is not set"
}

set top        [setting SYNTH_TOP]
set sources    [setting SYNTH_SOURCES]
set sdc        [setting SYNTH_SDC]
set out_dir    [setting SYNTH_OUT]
set cell_libs  [setting SYNTH_LIBS]
set macro_libs [setting SYNTH_MACRO_LIBS " "]
set blackboxes [setting SYNTH_BLACKBOXES " "]
set dont_use   [setting SYNTH_DONT_USE]
set keep       [setting SYNTH_KEEP_HIERARCHY " "]

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
set_thread_count [setting SYNTH_THREADS 8]

# Standard cells first, since the first file sets the time unit (ps).
read_liberty -dont_use $dont_use {*}$cell_libs
foreach lib [string trim $macro_libs] {
    read_liberty $lib
}

# ------------------------------------------------------------------------------
# Design rules, before the outline is frozen
# ------------------------------------------------------------------------------
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
if {[string trim $keep] ne ""} {
    set_keep_hierarchy -ports {*}$keep
}

# ------------------------------------------------------------------------------
# Read and link
# ------------------------------------------------------------------------------
foreach box [string trim $blackboxes] {
    read_rtl -blackbox $box
}
read_rtl -top $top {*}$sources
link_design $top

# The SDC sources the port-budget procedures from the sign-off install.
read_sdc -read_dir /opt/signoff $sdc

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------
file mkdir $out_dir
file delete -force $out_dir/stages
synthesize -stages $out_dir/stages -removed $out_dir/removed_registers.txt

# ------------------------------------------------------------------------------
# Write and report
# ------------------------------------------------------------------------------
write_netlist $out_dir/$top.v
report_results > $out_dir/synth_results.rpt
report_cell_usage > $out_dir/synth_cells.rpt
report_checks -path_count 20 -group_path_count 20 > $out_dir/synth_timing.rpt
report_wns > $out_dir/synth_wns.rpt
report_tns >> $out_dir/synth_wns.rpt
