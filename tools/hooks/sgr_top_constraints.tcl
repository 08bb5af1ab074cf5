# ==============================================================================
# sgr_top_constraints.tcl
# Top-level place-and-route settings
# ==============================================================================

# Sign-off times the top by the libraries' tables alone, on one extraction,
# with no crosstalk and no share on top of the derates. The default aim adds
# both: on the routed top of run top-signoff-3, with sign-off's own
# extraction, it read u_slice7/wr_addr[18] at -174 ps where sign-off read
# +102.7 ps, and the repairs chased some 100 ns of total misses that sign-off
# does not see. -placed reads by the tables alone (share 1, no coupling); on
# the same layout it read the worst setup end at -40.1 ps against sign-off's
# -38.8 ps and the worst hold at +5.93 ps against +5.93 ps. It also keeps
# the port budgets fixed times (-ports 0), which they are: left to grow with
# a missed clock, they made repair give up on the ingress paths to the
# slices as out of reach.
set_signoff_aim -placed

# Free sites are plentiful outside the slices, so repair may spend area on
# speed, and it goes on closing the ends within reach while the worst misses.
set_opt_config -area_per_period 20 -close_reachable 1

# The command nets run some 300 um along the column to the far slices. They
# are kept to the upper layers, which have a third to half the resistance of
# M2 and M3, so that their repeaters can stand further apart.
set_net_routing -layers $::column_layers [get_nets [column_nets]]
