# ==============================================================================
# setup.tcl
# Top level: files and floorplan targets
# ==============================================================================

set design sgr_top
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/common.tcl
source $flow_dir/lib/report.tcl
source $flow_dir/lib/checks.tcl
source $flow_dir/lib/pins.tcl

# The top runs on its own thread count, so that its results repeat while the
# slice runs beside it.
set_thread_count 6

# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------
set sdc_file      $project_dir/constraints/sgr_top/flow.sdc
set synth_netlist [stage_path 1_synth v]
set macro_master  sgr_slice
set macro_lefs    [list $views_dir/sgr_slice.lef]
set macro_libs    [list $views_dir/sgr_slice_CORNER.lib]

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
set core_utilization  0.53
set core_margin       1.08
set column_width      14.0
set east_strip        3.0
set south_strip       4.32
set north_band_least  20.0
set slice_channel     4.0
set channel_least     1.5
set channel_max       10.0
set slice_halo        1.0
set tap_distance      25
set pin_edge_gap      1.0
set m4_pitch          0.048

# Slice origins sit on a common multiple of the row height and the M4 and M6
# track pitches, so that the slices' rows and their M4 and M6 pins line up with
# the top's tracks.
set slice_step        8.64

# ------------------------------------------------------------------------------
# Routing and grid
# ------------------------------------------------------------------------------
set signal_layers     M2-M7
set clock_layers      M4-M7
set top_layer         M7
set strap_pitch       5.4
set bump_pitch        50.0
set bump_pad          16.0
# Upper straps, sized on the slices' current in grid.tcl: M7 pairs at half
# the lower straps' pitch, with one more strap in each gap over the slices,
# M8 at its greatest width, and M9 as wide as lets each pad still cover two
# straps of its net
set m7_width          0.544
set m7_spacing        0.448
set m7_pitch          2.7
set m7_gap_offset     1.844
set m8_width          2.0
set m8_spacing        1.0
set m8_pitch          6.0
set m9_width          2.4
set m9_spacing        1.0
set m9_pitch          6.8
set supply_pins       0

# Layers of the command nets along the column
set column_layers     M5-M7

# The nets from the top's logic to the slices' command and reset pins,
# each with the nets of the buffers ahead of it
proc column_nets {} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            if {![regexp {^(wr_valid|wr_addr|rd_|bist_|core_srst_n)} [[$iterm getMTerm] getName]]} continue
            while {$net ne "NULL" && ![dict exists $nets [$net getName]]} {
                dict set nets [$net getName] 1
                set driver ""
                foreach pin [$net getITerms] {
                    if {[$pin isOutputSignal]} { set driver [$pin getInst] }
                }
                if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} break
                set net NULL
                foreach pin [$driver getITerms] {
                    if {[$pin isInputSignal]} { set net [$pin getNet] }
                }
            }
        }
    }
    return [dict keys $nets]
}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
set scan_enable       scan_en
# Synchronizers and the reset synchronizer stay plain flops.
set scan_exclude      {*u_reset_sync.* *_sync.meta* *_sync.stable*}
# First chain and chain count of each clock domain
set scan_domains      {core_clk {0 16} hclk {16 1} tck {17 1}}
# Core chain k runs from scan_in[k] through chain k of u_slice0 to u_slice7,
# as the RTL wires it, and then through the top's own core flops of band k to
# scan_out[k]. The slices' scan pins thus keep the RTL's nets.
set scan_chain_sources {}
for {set chain 0} {$chain < 16} {incr chain} {
    dict set scan_chain_sources $chain [list u_slice7 "scan_out\[$chain\]"]
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
set place_density     0.62

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------
# Every port that switches gets a buffer. test_mode is held by case analysis
# in the flow, which the port buffering skips, so it gets its own.
set port_buffer       BUFx2_ASAP7_75t_R
set held_ports        {test_mode}

# ------------------------------------------------------------------------------
# Clock trees and repair
# ------------------------------------------------------------------------------
set clock_root_buffer BUFx16f_ASAP7_75t_R
set clock_max_skew    40
# Delay cell ahead of an early slice's clock pin, what one adds to the pin's
# arrival at SS on sign-off's extraction of the two-lane top (its own delay
# and the load that it puts on the branch), and how far past the latest
# slice's arrival it may take a pin
set slice_clock_buffer BUFx4f_ASAP7_75t_R
set slice_clock_step   31.8
set slice_clock_overshoot 10.0
set gate_padding      4
set hold_margin       5
# The ECO repairs hold on sign-off's extraction. Paths without a hold buffer
# into u_slice0 (run top-slack-1) and u_slice2 (run top-signoff-9) failed
# after its routing because every net of a slice that got one buffer was
# routed again. Only the changed pins' nets are now, so the margin covers
# the buffers' own wires alone.
set eco_hold_margin   4
# Rounds of hold repair on the ECO's own routing, and the fast-corner hold
# that ends them, on the flow's extraction
set eco_rounds        3
set eco_hold_goal     2.0

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
set route_adjustment  0.25

# Each threshold's rows need fillers of their own implant.
set fill_cells        [concat {*}[lmap tag $vt_tags { list FILLERxp5_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag }]]

# ------------------------------------------------------------------------------
# IR hot spots
# ------------------------------------------------------------------------------
# Free sites on either side of a core_clk buffer
set ir_buffer_padding  8

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
set view_stage        5_place
set view_clock_built  0
