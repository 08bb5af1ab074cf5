# ==============================================================================
# clock.tcl
# Top clock trees, then setup and hold repair
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage 5_place

# ------------------------------------------------------------------------------
# Scan port buffers
# ------------------------------------------------------------------------------
# The chains are stitched after the port buffers go in, so the ends of a
# stitched chain can sit on bare ports. Each such port gets a buffer of its
# own here, kept out of the repairs, which remove hand-placed buffers.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $port_buffer]
set scan_port_buffers {}
foreach port [concat [bus_bits scan_in] [bus_bits scan_out]] {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set loads {}
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
    }
    # Only a port buffer of the floorplan's, which is dont_touch, counts. A
    # buffer that placement repair put on a bare port can stand far from the
    # pin: on scan_out[16] one stood 207 um away.
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    if {$input && [llength $loads] == 1 && [[[lindex $loads 0] getInst] isDoNotTouch]} continue
    if {!$input && [llength $loads] == 0 && $driver ne "" && [[$driver getInst] isDoNotTouch]} continue

    set name [string map {[ _ ] {}} $port]
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    set buffered [odb::dbNet_create $block ${name}_buffered]
    if {$input} {
        foreach iterm $loads {
            # A port buffer whose load the chain took over drives nothing.
            set inst [$iterm getInst]
            set output [$inst findITerm Y]
            if {$output ne "NULL" && ([$output getNet] eq "NULL" || [llength [[$output getNet] getITerms]] < 2)} {
                set idle [$output getNet]
                $inst setDoNotTouch 0
                odb::dbInst_destroy $inst
                if {$idle ne "NULL"} { odb::dbNet_destroy $idle }
                continue
            }
            $iterm disconnect
            $iterm connect $buffered
        }
    } else {
        $bterm disconnect
        $bterm connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    set box [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    set_dont_touch [get_cells ${name}_buffer]
    lappend scan_port_buffers $buffer
    puts "scan port buffer: $port"
}
global_connect
detailed_placement

# Legalized beside their pins, they are fixed there like the floorplan's.
foreach buffer $scan_port_buffers {
    $buffer setPlacementStatus FIRM
}

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------
# The tree builder balances each slice's clock pin against the top's registers
# with the insertion delay that the slice's timing view gives, so the slices'
# own registers land in the same window as the top's.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set clock_tree_options {}
hook clock_tree
if {$power_plan ne "1.0"} { hook sgr_top_clock_tree }
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew {*}$clock_tree_options

# The tag FIFOs' clock gates, side by side, drew the top's worst IR drop at
# virus activity, so each clock gate keeps a few free sites on either side.
set gate_masters [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match ICG* $name]} continue
    set name
}]]
set_placement_padding -masters $gate_masters -left $gate_padding -right $gate_padding
detailed_placement

# ------------------------------------------------------------------------------
# Constraints behind the trees
# ------------------------------------------------------------------------------
# Port budgets count from the trees' mean arrival once they exist.
set ::clock_tree_built 1
annotate_with_budgets {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
report_stage 6_cts_tree

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
repair_timing -setup
repair_hold $hold_margin
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
check_macros
check_supplies

save_stage 6_cts
write_cell_counts 6_cts
report_stage 6_cts

# ------------------------------------------------------------------------------
# Core clock window
# ------------------------------------------------------------------------------
# Every core_clk register, the slices' own through their views' insertion
# delay, must lie within one window at each corner.
set report [stage_path 6_cts clock.rpt]
file delete $report
foreach corner $corner_names {
    report_clock_latency -clock core_clk -include_internal_latency -scenes $corner -digits 1 >> $report
    report_clock_skew -clock core_clk -include_internal_latency -scenes $corner -digits 1 >> $report
}
foreach clock {hclk tck} {
    report_clock_skew -clock $clock -digits 1 >> $report
}
