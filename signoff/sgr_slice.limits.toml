# Seagull-RED reduction slice: limits of the specification
kind = "block"
kit = "asap7"
cells = 48000                      # twice the planned 24,000 of one slice

[limits]
ir_drop_pct = 0.4                  # slice share of 3% at 1.25 x virus power: 2.4% at virus power, 0.4 here, 2.0 at the top

[routing]
top_layer = "M6"                   # slices route M1 to M6
top_supply_layer = "M6"            # M7 to M9 belong to the top

[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 0.909                  # 1.1 GHz

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.030]    # hold, setup

[[goal]]
figure = "die_area_um2"            # outline at the RTL freeze of release 2.0: 163.62 x 82.89 um, 53% starting utilization
max = 13563
