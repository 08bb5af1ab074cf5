# ==============================================================================
# sgr_top_clock_tree.tcl
# Top clock tree estimates from the extraction rules
# ==============================================================================

# The tree builder's own wire estimate read the control column's north-south
# trunks 5 to 10 ps faster each than extraction did, and the sinks reached
# over five to seven of them in a row came out 38 to 52 ps late. With the
# extraction rules behind its estimate the builder balances what routing will
# give. A later set_wire_rc or set_layer_rc ends the rules' force.
set_extraction_rules_file $rc_rules
