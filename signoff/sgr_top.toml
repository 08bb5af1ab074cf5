# ==============================================================================
# sgr_top.toml
# Sign-off configuration of the top level
# ==============================================================================
include  = ["signoff/sgr_top.limits.toml", "signoff/sgr_top.power.toml"]
design   = "designs/sgr_top.json"
patience = 4

[vars]
slice_views = "build/views"        # CI's early check points this at an empty folder

[files]
synth = "build/sgr_top/1_synth.v"
def   = "build/sgr_top/10_eco.def"
gds   = "build/sgr_top/10_eco.gds"

# ------------------------------------------------------------------------------
# Hardened slice and buffer macro
# ------------------------------------------------------------------------------
[[macro]]
name  = "sgr_slice"
lef   = "$slice_views/sgr_slice.lef"
gds   = "build/sgr_slice/10_eco.gds"
lib   = { slow = "$slice_views/sgr_slice_slow.lib", typical = "$slice_views/sgr_slice_typical.lib", fast = "$slice_views/sgr_slice_fast.lib" }

[[macro]]
name  = "fakeregfile_128x64"
lib   = { typical = "build/views/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.v"]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/sgr_top/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sgr_top/shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/sgr_top/mbist.sdc"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after placement"

# ------------------------------------------------------------------------------
# Port budgets of the ports that the specification leaves to the design
# ------------------------------------------------------------------------------
[[timing.port]]
name      = ["scan_*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.5]             # core chains; the hclk and tck chains have more
output_ns = [0.0, 0.5]

[[timing.port]]
name      = ["hresetn"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 1.0]             # the bus's synchronous reset, timed as an AHB input

[[timing.port]]
name      = ["tms", "tdi"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 5.0]             # a quarter of the TAP period

[[timing.port]]
name      = ["tdo"]
modes     = ["func", "mbist"]
output_ns = [0.0, 5.0]             # from the falling edge of tck

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 0.41]            # every clock at 10 ns; the functional budgets stay in force
output_ns = [0.0, 0.365]
