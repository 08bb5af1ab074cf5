# ==============================================================================
# ir.tcl
# Static IR drop of the top at virus power
# ==============================================================================
# IR_STAGE names the stage, SLICE_POWER the slice's virus power figures and
# SLICE_MW, where set, a slice's power in their place.

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/sgr_top/virus.tcl

# The drop is judged at the typical corner, as sign-off does.
set corner_names {typical}
set corner_tags  {typical TT}
set stage        $::env(IR_STAGE)
load_stage $stage
estimate_parasitics -placement
virus_activity

# ------------------------------------------------------------------------------
# Upper layers
# ------------------------------------------------------------------------------
# The platform gives M8 and M9 no resistance, which stops the analysis. These
# are the kit's extraction values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ------------------------------------------------------------------------------
# Slices
# ------------------------------------------------------------------------------
# Each slice draws its own virus power, its logic's from its own database and
# 2 mW for each of its eight macros, at its M6 supply pins.
set channel [open $::env(SLICE_POWER) r]
set text [read $channel]
close $channel
if {![regexp {"total_mw": ([0-9.]+)} $text -> slice_mw]} {
    error "no total_mw in $::env(SLICE_POWER)"
}
if {[info exists ::env(SLICE_MW)] && $::env(SLICE_MW) ne ""} { set slice_mw $::env(SLICE_MW) }
set slices [lsort [lmap inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    $inst getName
}]]
foreach slice $slices {
    set_pdnsim_inst_power -inst $slice -power [expr {$slice_mw * 1e-3}]
}

# ------------------------------------------------------------------------------
# Sources at the bumps
# ------------------------------------------------------------------------------
# Typical corner supply
set voltage 0.7
set ir_dir  [file join $build_dir ir]
file mkdir $ir_dir
set bump_list [open [file join $build_dir bumps.txt] r]
set bumps [split [string trim [read $bump_list]] \n]
close $bump_list

set figures [list stage $stage corner typical supply_v $voltage slice_mw $slice_mw]
foreach net {VDD VSS} volts [list $voltage 0.0] {
    set lines {}
    foreach bump $bumps {
        lassign $bump bump_net x y
        if {$bump_net ne $net} continue
        lappend lines [format "%.3f, %.3f, %.3f, %.3f" $x $y $bump_pad $volts]
    }
    write_text [file join $ir_dir $net.vsrc] [join $lines \n]

    analyze_power_grid -net $net -corner typical -vsrc [file join $ir_dir $net.vsrc] \
        -voltage_file [file join $ir_dir $net.voltage.csv] -error_file [file join $ir_dir $net.errors.txt]

    # The solver spreads each slice's current over all its pin nodes, where
    # sign-off draws it at the pins' centres: ir_draw.py solves the network
    # again from this deck with the slices drawn so.
    write_pg_spice -net $net -vsrc [file join $ir_dir $net.vsrc] -corner typical [file join $ir_dir $stage.$net.sp]

    # Worst drop from the instance voltages
    set worst 0.0
    set channel [open [file join $ir_dir $net.voltage.csv] r]
    gets $channel
    while {[gets $channel line] >= 0} {
        set value [lindex [split $line ,] end]
        if {![string is double -strict $value]} continue
        set drop [expr {$net eq "VDD" ? $voltage - $value : $value}]
        if {$drop > $worst} { set worst $drop }
    }
    close $channel
    lappend figures ${net}_drop_mv [format %.2f [expr {$worst * 1e3}]] \
        ${net}_drop_pct [format %.3f [expr {100.0 * $worst / $voltage}]]
}

set total_w [expr {[lindex [sta::design_power [lindex [sta::corners] 0]] 3]}]
lappend figures top_cells_mw [format %.3f [expr {$total_w * 1e3}]] \
    total_mw [format %.3f [expr {$total_w * 1e3 + [llength $slices] * $slice_mw}]]
write_text [stage_path $stage ir.json] [json_object $figures]
puts "ir $stage: $figures"
