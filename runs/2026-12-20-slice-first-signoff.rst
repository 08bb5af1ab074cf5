=====================================================
Run record: first whole sign-off of the slice
=====================================================

1 Run
=====

``signoff run signoff/sgr_slice.toml`` on the routed slice of the one-lane RTL
(commit 750ebd3 with the flow of efa46a6), 25 minutes, verdict SIGNOFF FAIL.
The slice had 17,998 synthesized and 26,220 placed cells at 53.1% utilization.
Routing finished with no router violation, and drc, lvs, placement, grid,
clocks, constrained, exceptions, equiv, crossings, macros, power (25.5 mW),
bench and coverage passed.

2 Failing items
===============

The failing items and their figures were as follows.

==========  ==============================================================
Item        Figure and place
==========  ==============================================================
slack       setup func SS -38.5 ps, ``wr_addr[6]`` to
            ``u_buf0.u_ram/waddr_in[6]`` (70 ends); setup mbist SS
            -40.0 ps, ``bist_addr[4]`` to ``u_buf1.u_ram/raddr_in[4]``;
            hold mbist FF -23.8 ps, ``bist_addr[5]`` to a write address pin
ir          VDD 0.834%, VSS 0.795% against 0.4%, all in the short rows of the
            macro pin channels near y = 72 um
electrical  25 input ports reach logic with no buffer
sdc         no port budget entries in the configuration
gatesim     ``mbist_fault`` on both netlists: no fail flag set
rtl         the run read a file list that lacked one lane unit
mutants     same cause as rtl
record      no row in runs/signoff.csv
==========  ==============================================================

3 Diagnosis and fix
===================

No register-to-register path failed. Every timing miss was an input port that
drove a macro pin directly: the write command and the MBIST commands arrive 500
ps into the cycle, and the macro wants 50 ps of hold at every corner, so hold
buffers at FF cost the setup margin at SS. The slice now registers the write
command and data once more and the collar registers the MBIST commands
(commit d6fb046); the macro writes at edge 3, still before the earliest read at
edge 4, and all twelve bench runs pass.

The gatesim miss was the macro model: the flattened netlist names the macro
``u_u_buf5.u_ram`` as one escaped identifier, so the fault's path did not
match. The model now matches the path's pieces in order. The configuration
gained its port budgets (early check sdc 29 of 29), and the file lists were
completed. The IR drop and the port buffers are the slice's next layout round.

4 Not checked
=============

The flow's own timing read this layout far worse than the sign-off did (setup
-108 ps against -40 ps, hold -76 ps against -24 ps), so hold repair pads more
than needed. The top was not run against these views.
