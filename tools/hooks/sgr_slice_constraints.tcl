# ==============================================================================
# sgr_slice_constraints.tcl
# Slice place-and-route settings
# ==============================================================================

# Sign-off times the slice by the libraries' tables alone, as it does the top
# (see sgr_top_constraints.tcl). Under the default aim the slice's flow read
# +2.8 ps of setup where sign-off read +51.3 ps, and its repairs left 7,230
# buffers. Built with the aim by tables alone, the slice came out at 23,660
# cells in place of 27,643 (3,519 buffers, 4.05% SLVT in place of 9.47%), and
# sign-off's slack check read +25.2 ps of setup at SS and +11.4 ps of hold at
# FF, where the flow read +19.1 ps and +11.6 ps.
set_signoff_aim -placed
