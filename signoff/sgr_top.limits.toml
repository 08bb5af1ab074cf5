# Seagull-RED top level: limits of the specification
kind = "block"
kit = "asap7"
cells = 28000                      # twice the planned 14,000 of the top's own logic

[limits]
ir_drop_pct = 2.0                  # top share of 3% at 1.25 x virus power: 2.4% at virus power, 2.0 here, 0.4 in the slice

[routing]
top_layer = "M7"                   # the top routes M1 to M7
top_supply_layer = "M9"            # M8 and M9 carry power only

[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 0.909                  # 1.1 GHz

[[timing.clock]]
name = "hclk"
modes = ["func", "mbist"]
period_ns = 2.0                    # fabric clock, 500 MHz

[[timing.clock]]
name = "tck"
modes = ["func", "mbist"]
period_ns = 20.0                   # TAP clock, 50 MHz

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.030]    # hold, setup

[[timing.port]]
name = ["ing_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.410]            # ingress flits
output_ns = [0.0, 0.365]           # credit return

[[timing.port]]
name = ["egr_*"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.455]           # result port

[[timing.port]]
name = ["ahb_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 1.0]              # AHB-Lite, each way
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_rows_per_kcycle"        # FIGURE rows_per_kcycle of the FP32 sum workload
min = 1000                              # one reduced row per cycle, with two alignment lanes

[[goal]]
figure = "bench_bf16_rows_per_kcycle"   # FIGURE bf16_rows_per_kcycle, BF16 sum, all contributors streaming
min = 1000                              # one reduced row per cycle

[[goal]]
figure = "bench_fp8_rows_per_kcycle"    # FIGURE fp8_rows_per_kcycle, E4M3 and E5M2 sum, all contributors streaming
min = 1000                              # one reduced row per cycle

[[goal]]
figure = "bench_row_latency_cycles"   # FIGURE row_latency_cycles
max = 15                              # completed row to east output register

[[goal]]
figure = "die_area_um2"                 # outline at the RTL freeze of release 2.0: 182.79 x 717.66 um
max = 131182
