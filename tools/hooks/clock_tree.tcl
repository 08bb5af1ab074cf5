# ==============================================================================
# clock_tree.tcl
# Clock tree builder options of the place-and-route tool
# ==============================================================================

# Clock gates are copied down to the register clusters that they feed. A gate
# high in the tree is clocked well before its registers, and the enables, some
# of them from the reset port, then miss its setup check.
lappend clock_tree_options -clone_clock_gates
