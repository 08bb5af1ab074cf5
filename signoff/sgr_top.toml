# ==============================================================================
# sgr_top.toml
# Sign-off configuration of the top level
# ==============================================================================
include  = ["signoff/sgr_top.limits.toml", "signoff/sgr_top.power.toml"]
design   = "designs/sgr_top.json"
patience = 4

[vars]
build       = "build"              # the build folder, as make names it
slice_views = "build/views"        # CI's early check points this at an empty folder
stage       = "10_eco"             # the last stage, as make passes it
slice_stage = "10_eco"             # the slice's last stage, as make passes it

[files]
synth = "$build/sgr_top/1_synth.v"
def   = "$build/sgr_top/$stage.def"
gds   = "$build/sgr_top/$stage.gds"

# ------------------------------------------------------------------------------
# Hardened slice and buffer macro
# ------------------------------------------------------------------------------
[[macro]]
name  = "sgr_slice"
lef   = "$slice_views/sgr_slice.lef"
gds   = "$build/sgr_slice/$slice_stage.gds"
lib   = { slow = "$slice_views/sgr_slice_slow.lib", typical = "$slice_views/sgr_slice_typical.lib", fast = "$slice_views/sgr_slice_fast.lib" }

[[macro]]
name  = "fakeregfile_128x64"
lib   = { typical = "$build/views/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.v"]

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
# The virus's steady state alone, as its run prints it; the bump feed points
# stand in sgr_top.power.toml.
[power]
from_ns = "steady_from_ns"
to_ns   = "steady_to_ns"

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

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[6]", "ahb_haddr[7]", "ahb_haddr[8]", "ahb_haddr[9]",
          "ahb_haddr[10]", "ahb_haddr[11]", "ahb_haddr[12]", "ahb_haddr[13]",
          "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]",
          "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]",
          "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]",
          "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]",
          "ahb_haddr[30]", "ahb_haddr[31]", "ahb_hburst", "ahb_hprot",
          "ahb_htrans[0]"]
reason = "AHB-Lite inputs that a zero-wait slave with eight words does not need: the fabric decodes the address above bit 5, bursts and protection change nothing, and htrans[1] alone tells an active transfer"

[[allow]]
what   = "unread_input"
names  = ["ahb_hwdata[1]", "ahb_hwdata[2]", "ahb_hwdata[3]", "ahb_hwdata[7]",
          "ahb_hwdata[11]", "ahb_hwdata[14]", "ahb_hwdata[15]",
          "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]",
          "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]",
          "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "write-data bits that fall on no register field: GROUPg uses bits 0, 6:4, 10:8, 13:12 and 23:16, CONTROL bit 0"

[[allow]]
what   = "constant_output"
names  = ["ahb_hrdata[24]", "ahb_hrdata[25]", "ahb_hrdata[26]",
          "ahb_hrdata[27]", "ahb_hrdata[28]", "ahb_hrdata[29]",
          "ahb_hrdata[30]", "ahb_hrdata[31]", "ahb_hresp", "ahb_hreadyout"]
reason = "read-data bits above the registers' fields read 0; the slave answers every transfer at once with OKAY"

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_group_capture.clear_history", "u_group_table.clear_toggle", "u_group_table.gen_entry[*].enable",
          "u_ingress.overflow", "u_mbist_ctrl.ingress_closed", "u_tap.mbist_start", "u_tracker.discard",
          "u_tracker.stall", "status_empty"]
reason = "two-flop synchronizers: group enables and the clear toggle into core_clk, sticky flags and the registered empty flag into hclk, the MBIST start bit into core_clk"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_mbist_ctrl.done", "u_mbist_ctrl.refused", "u_mbist_ctrl.running"]
gated_by = ["u_tap.state"]
reason   = "the MBIST status into tck; the synchronizer sits on the TAP's data-register clock, whose gate the controller state opens"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_reset_sync.meta", "u_reset_sync.stable"]
reason = "the core reset asserts asynchronously and is released through the reset synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_group_table.gen_entry[*].op", "u_group_table.gen_entry[*].fmt", "u_group_table.gen_entry[*].rmode",
          "u_group_table.gen_entry[*].mask"]
reason = "an entry's fields are held while it is enabled; the core captures them when the entry's synchronized enable rises"

[[crossing]]
scheme = "qualified"
from   = ["u_slice*.bist_fail"]
reason = "the fail flags are held once MBIST is done; the TAP captures them only while its synchronized done is 1"

[[crossing]]
scheme = "other"
from   = ["trst_n"]
reason = "IEEE 1149.1 reset of the TAP controller, instruction register and MBIST start bit; it may assert at any time, and release leaves the controller in Test-Logic-Reset until tms moves it on a tck edge"
