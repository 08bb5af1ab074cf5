# ==============================================================================
# sgr_slice.sdc
# Reduction slice constraints shared by all modes
# ==============================================================================
# Units are ps and fF. A mode file sets sdc_mode (func, shift, mbist or flow)
# and sources this one. The flow mode holds nothing by case analysis, so that
# placement and repair also see the shift paths.

if {![info exists sdc_mode] || $sdc_mode ni {func shift mbist flow}} {
    error "sgr_slice.sdc: source it from a mode file"
}

# ------------------------------------------------------------------------------
# core_clk
# ------------------------------------------------------------------------------
if {$sdc_mode eq "shift"} {
    set core_period 10000
} else {
    set core_period 909
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The buffer macro has a typical view only, so it takes twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# bist_mode selects the macro pins' source and changes only while the buffers
# are empty and ingress is closed, so every mode holds it.
switch $sdc_mode {
    func {
        # Functional mode: scan shift off, MBIST idle, macros enabled
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 0 [get_ports test_mode]
        set_case_analysis 0 [get_ports bist_mode]
    }
    shift {
        # Scan shift: every clock gate open, MBIST idle, macro enables held off
        set_case_analysis 1 [get_ports scan_en]
        set_case_analysis 1 [get_ports test_mode]
        set_case_analysis 0 [get_ports bist_mode]
    }
    mbist {
        # MBIST owns the macros, scan idle
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 0 [get_ports test_mode]
        set_case_analysis 1 [get_ports bist_mode]
    }
    flow {
        # Placement sees both collar inputs. The select and test_mode are held
        # in every mode above, so their paths to the macro pins are not timed.
        set_false_path -from [get_ports {bist_mode test_mode}]
        # scan_en is held in func and mbist and moves only in shift, at 10 ns,
        # so its setup is never checked at this period. Hold stays.
        set_false_path -setup -from [get_ports scan_en]
    }
}

# ------------------------------------------------------------------------------
# Port electrical
# ------------------------------------------------------------------------------
# The block's timing views are written without a driving cell, because the
# view would count it into every arc.
if {![info exists ::sgr_timing_views] || !$::sgr_timing_views} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Ingress data, straight across the top's control column
set ingress [get_ports {wr_data[*]}]
set_input_delay {*}$outside -max 520 $ingress
set_input_delay {*}$outside -min 0   $ingress

# Write command and reset from top registers along the column
set command [get_ports {wr_valid[*] wr_addr[*] core_srst_n}]
set_input_delay {*}$outside -max 500 $command
set_input_delay {*}$outside -min 0   $command

# Read command, combinational from the tracker's decision. The first flat
# timing left the top 130 ps of setup and 83 ps of hold on these pins, while
# the slice's hold buffers on them took the setup of its command register. The
# budget therefore moves from 700 to 670 ps, and the command arrives no earlier
# than 40 ps after the mean clock.
set fired [get_ports {rd_valid rd_en[*] rd_addr[*] rd_op[*] rd_fmt[*] rd_rmode[*]}]
set_input_delay {*}$outside -max 670 $fired
set_input_delay {*}$outside -min 40  $fired

# MBIST commands from the column pipeline, fail flags back to it
set bist_in [get_ports {bist_mode bist_we bist_re bist_addr[*] bist_wdata bist_check bist_expect bist_clear}]
set_input_delay {*}$outside -max 500 $bist_in
set_input_delay {*}$outside -min 0   $bist_in
set_output_delay {*}$outside -max 500 [get_ports {bist_fail[*]}]
set_output_delay {*}$outside -min 0   [get_ports {bist_fail[*]}]

# Scan, chained slice to slice at the top
set test_in [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max 500 $test_in
set_input_delay {*}$outside -min 0   $test_in
set_output_delay {*}$outside -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out[*]}]

# Result to the egress port
set_output_delay {*}$outside -max 550 [get_ports {res_data[*]}]
set_output_delay {*}$outside -min 0   [get_ports {res_data[*]}]
