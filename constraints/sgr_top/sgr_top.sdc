# ==============================================================================
# sgr_top.sdc
# Top-level constraints shared by all modes
# ==============================================================================
# Units are ps and fF. A mode file sets sdc_mode (func, shift, mbist or flow)
# and sources this one. The flow mode holds only test_mode by case analysis.

if {![info exists sdc_mode] || $sdc_mode ni {func shift mbist flow}} {
    error "sgr_top.sdc: source it from a mode file"
}

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
if {$sdc_mode eq "shift"} {
    set core_period 10000
    set hclk_period 10000
    set tck_period  10000
} else {
    set core_period 909
    set hclk_period 2000
    set tck_period  20000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name hclk     -period $hclk_period [get_ports hclk]
create_clock -name tck      -period $tck_period  [get_ports tck]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
switch $sdc_mode {
    func {
        # Functional mode: scan shift off, macros enabled, core reset synchronized
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 0 [get_ports test_mode]
    }
    shift {
        # Scan shift: every clock gate open, reset synchronizer bypassed
        set_case_analysis 1 [get_ports scan_en]
        set_case_analysis 1 [get_ports test_mode]
    }
    mbist {
        # MBIST owns the macros, scan idle
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 0 [get_ports test_mode]
    }
    flow {
        # test_mode is static and only bypasses the reset synchronizer and the
        # macro enables, which shift mode times at 10 ns. Held at its
        # functional value here, so that repair does not buffer it for core_clk.
        set_case_analysis 0 [get_ports test_mode]

        # scan_en only changes between shift and capture, with the scan clock
        # at 10 ns, so its paths get eleven core periods for setup. Hold stays
        # at the launch edge, so that shift paths are still repaired for hold.
        set_multicycle_path -setup 11 -from [get_ports scan_en]
        set_multicycle_path -hold 10 -from [get_ports scan_en]
    }
}

# ------------------------------------------------------------------------------
# Port electrical
# ------------------------------------------------------------------------------
# The timing views of a hardened level are written without a driving cell,
# because the view would count it into every arc.
if {![info exists ::sgr_timing_views] || !$::sgr_timing_views} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set hclk_outside [at_mean_arrival hclk]
set tck_outside  [at_mean_arrival tck]

# Ingress and credits, core_clk
set ingress [get_ports {ing_valid[*] ing_group[*] ing_data[*]}]
set_input_delay  {*}$core_outside -max 410 $ingress
set_input_delay  {*}$core_outside -min 0   $ingress
set_output_delay {*}$core_outside -max 365 [get_ports {ing_credit[*]}]
set_output_delay {*}$core_outside -min 0   [get_ports {ing_credit[*]}]

# Egress, core_clk
set egress [get_ports {egr_valid egr_group[*] egr_data[*]}]
set_output_delay {*}$core_outside -max 455 $egress
set_output_delay {*}$core_outside -min 0   $egress

# AHB-Lite slave, hclk; hresetn is the bus's synchronous reset and is timed as
# one of its inputs
set ahb_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*]
                       ahb_hprot[*] ahb_hwdata[*] ahb_hready hresetn}]
set ahb_out [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay  {*}$hclk_outside -max 1000 $ahb_in
set_input_delay  {*}$hclk_outside -min 0    $ahb_in
set_output_delay {*}$hclk_outside -max 1000 $ahb_out
set_output_delay {*}$hclk_outside -min 0    $ahb_out

# TAP, tck; tdo is launched on the falling edge and counts from it. Its gate,
# shift_window, changes on the rising edge and so has half a period. In shift
# mode tck runs at the 10 ns scan clock and tdo keeps the 500 ps of every
# other port there, since half of that period would leave the gate nothing.
set tdo_budget [expr {$sdc_mode eq "shift" ? 500 : 5000}]
set_input_delay  {*}$tck_outside -max 5000 [get_ports {tms tdi}]
set_input_delay  {*}$tck_outside -min 0    [get_ports {tms tdi}]
set_output_delay {*}$tck_outside -clock_fall -max $tdo_budget [get_ports tdo]
set_output_delay {*}$tck_outside -clock_fall -min 0           [get_ports tdo]

# Scan: chains 0 to 15 on core_clk, 16 on hclk, 17 on tck
set core_scan [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
                          scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]
                          scan_in[13] scan_in[14] scan_in[15]}]
set_input_delay  {*}$core_outside -max 500 $core_scan
set_input_delay  {*}$core_outside -min 0   $core_scan
set_input_delay  {*}$hclk_outside -max 1000 [get_ports {scan_in[16]}]
set_input_delay  {*}$hclk_outside -min 0    [get_ports {scan_in[16]}]
set_input_delay  {*}$tck_outside  -max 5000 [get_ports {scan_in[17]}]
set_input_delay  {*}$tck_outside  -min 0    [get_ports {scan_in[17]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                              scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12]
                              scan_out[13] scan_out[14] scan_out[15]}]
set_output_delay {*}$core_outside -max 500  $core_scan_out
set_output_delay {*}$core_outside -min 0    $core_scan_out
set_output_delay {*}$hclk_outside -max 1000 [get_ports {scan_out[16]}]
set_output_delay {*}$hclk_outside -min 0    [get_ports {scan_out[16]}]
set_output_delay {*}$tck_outside  -max 5000 [get_ports {scan_out[17]}]
set_output_delay {*}$tck_outside  -min 0    [get_ports {scan_out[17]}]

# The core chains' ports on the south edge carry data only in shift mode, at
# the 10 ns scan clock, while their chains reach up to the north end of the
# column. Outside shift mode their paths get eleven core periods for setup;
# hold stays at the launch edge. Proof that they carry no data there: with
# scan_en held at 0, the equivalence check proves the stitched netlist equal
# to the synthesized one, which has no scan path.
if {$sdc_mode ne "shift"} {
    set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                                 scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]
                                 scan_in[13] scan_in[14] scan_in[15]}]
    set_multicycle_path -setup 11 -from $core_scan_in   ;# scan input, eleven periods
    set_multicycle_path -hold 10 -from $core_scan_in    ;# scan input, hold at launch
    set_multicycle_path -setup 11 -to $core_scan_out    ;# scan output, eleven periods
    set_multicycle_path -hold 10 -to $core_scan_out     ;# scan output, hold at launch

    # The same holds for each chain's hop from u_slice7's scan output, at the
    # south end of the column, to the first flop of the top's segment.
    set slice_scan_out [get_pins {u_slice7/scan_out[*]}]
    set_multicycle_path -setup 11 -through $slice_scan_out  ;# slice scan hop, eleven periods
    set_multicycle_path -hold 10 -through $slice_scan_out   ;# slice scan hop, hold at launch
}

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------
# core_rst_n asserts at any time and reaches the reset synchronizer (and, in
# test mode, the core's synchronous resets), so it is bounded to one core
# period from the port instead of being timed against a clock; hold does not
# apply to an asynchronous input.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]  ;# asynchronous reset, one period
set_false_path -hold -from [get_ports core_rst_n]                              ;# asynchronous reset, no hold

# Outside shift mode test_mode = 0 holds the synchronizer's bypass gate off,
# so core_rst_n reaches only the synchronizer flops' asynchronous pins. The
# timer also reaches the top's synchronous resets through those flops' clear
# arcs, which are no data path, so those paths are cut here. The gate's
# constant output already blocks every path to the slices' reset pins.
if {$sdc_mode ne "shift"} {
    set_false_path -from [get_ports core_rst_n] -to [all_registers -data_pins]  ;# clear arcs, no data
}

# trst_n resets the TAP controller, the instruction register and the MBIST
# start bit asynchronously, also while tck is stopped; its release is bounded
# to half a tck period. The last two are the update stage, on the falling edge
# of tck. After release the TAP is in Test-Logic-Reset, where the update stage
# loads its reset values, so a release close to a falling edge leaves them as
# they are. The update stage's paths from and to the rising-edge registers get
# half a tck period, which the timer gives them from the edges.
set_max_delay [expr {$tck_period / 2}] -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------
# core_clk, hclk and tck are asynchronous. Every crossing passes a two-flop
# synchronizer or is qualified by a synchronized flag, so each is bounded to one
# period of the capturing clock, ignoring the trees, and has no hold check.
foreach {from to bound} [list \
        core_clk hclk     $hclk_period \
        hclk     core_clk $core_period \
        core_clk tck      $tck_period \
        tck      core_clk $core_period \
        hclk     tck      $tck_period \
        tck      hclk     $hclk_period] {
    # Bounded asynchronous crossing, see above
    set_max_delay $bound -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}
