# ==============================================================================
# constraints.tcl
# Place-and-route settings after the constraints are read
# ==============================================================================

# Steps and reports aim at sign-off's reading of the layout, so that slack at
# placement foretells slack after extraction. Sign-off times by the
# libraries' tables alone, on one extraction, with no crosstalk and no share
# on top of the derates, and -placed reads timing that way (share 1, no
# coupling, port budgets as fixed times). Under the default aim, which adds
# both, the routed top of run top-signoff-3 read u_slice7/wr_addr[18] at
# -174 ps where sign-off read +102.7 ps on the same extraction, and the slice
# read +2.8 ps of setup where sign-off read +51.3 ps; the repairs filled both
# levels with buffers against misses that sign-off does not see. With -placed
# the top's worst setup end read -40.1 ps against sign-off's -38.8 ps, and the
# slice (run slice-signoff-8) read +19.1 ps where sign-off read +25.2 ps.
set_signoff_aim -placed

# Settings of one level
hook ${::design}_constraints
