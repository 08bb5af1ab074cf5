# ==============================================================================
# sgr_top_constraints.tcl
# Top-level place-and-route settings
# ==============================================================================

# Free sites are plentiful outside the slices, so repair may spend area on
# speed, and it goes on closing the ends within reach while the worst misses.
set_opt_config -area_per_period 20 -close_reachable 1

# The command nets run some 300 um along the column to the far slices. They
# are kept to the upper layers, which have a third to half the resistance of
# M2 and M3, so that their repeaters can stand further apart.
set_net_routing -layers $::column_layers [get_nets [column_nets]]
