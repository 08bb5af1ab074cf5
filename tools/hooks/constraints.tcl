# ==============================================================================
# constraints.tcl
# Place-and-route settings after the constraints are read
# ==============================================================================

# Steps and reports aim at sign-off's reading of the layout, so that slack at
# placement foretells slack after extraction.
set_signoff_aim

# Settings of one level
hook ${::design}_constraints
