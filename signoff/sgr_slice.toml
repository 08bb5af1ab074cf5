# ==============================================================================
# sgr_slice.toml
# Sign-off configuration of the reduction slice
# ==============================================================================
include = "signoff/sgr_slice.limits.toml"
design  = "designs/sgr_slice.json"
patience = 2

[vars]
build = "build"                      # the build folder, as make names it
stage = "10_eco"                     # the last stage, as make passes it

[files]
synth = "$build/sgr_slice/1_synth.v"
def   = "$build/sgr_slice/$stage.def"
gds   = "$build/sgr_slice/$stage.gds"

# ------------------------------------------------------------------------------
# Buffer macro
# ------------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_128x64"
lib   = { typical = "$build/views/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.v"]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/sgr_slice/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sgr_slice/shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/sgr_slice/mbist.sdc"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after placement"

# ------------------------------------------------------------------------------
# Port budgets, from the top's budgets plus its port buffer, wire and half the
# skew window
# ------------------------------------------------------------------------------
[[timing.port]]
name      = ["wr_data*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.52]

[[timing.port]]
name      = ["wr_valid*", "wr_addr*", "bist_*", "core_srst_n"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name      = ["rd_*"]
modes     = ["func", "mbist"]
input_ns  = [0.04, 0.67]

[[timing.port]]
name      = ["res_data*"]
modes     = ["func", "mbist"]
output_ns = [0.0, 0.55]

[[timing.port]]
name      = ["scan_*", "test_mode"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.50]

# The read command comes through the same tracker logic in every mode.
[[timing.port]]
name      = ["rd_*"]
modes     = ["shift"]
input_ns  = [0.04, 0.50]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name      = ["*"]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
# The virus reads and writes every macro in every cycle, so the memories' own
# activity gives the specification's 2.0 mW a macro and nothing is added.
[power]
# The virus's steady state alone, as its run prints it: power-up, settling
# and the drain at the end would thin the activity out.
from_ns = "steady_from_ns"
to_ns   = "steady_to_ns"
