=====================================================
Run record: top on upper-layer column nets
=====================================================

1 Runs
======

Two rounds followed the first routed top. The first kept the earlier slice
views and changed only the top's flow (commits 0968652 and e931591); the
second rebuilt the top from commit cdba7f7 against the slice of the second
sign-off (139.32 x 70.74 um, its write command registered inside), six
threads. The die is now 158.49 x 645.03 um.

2 Cause and fix
===============

With ideal clocks the repair treated the port budgets as growing with the
period and gave up on them; the command nets from the column's middle to the
far slices were routed as chains of small buffers on M2 to M4, and electrical
repair at global route cut them again; the ECO's 5 ps hold margin then added
hold buffers onto setup paths. The settings now hold the port budgets fixed,
keep the column nets on M5 to M7 and out of electrical repair at global route,
and repair hold at 0 ps margin followed by setup.

3 Before and after
==================

The flow's own readings at SS (setup) and FF (hold) are as follows.

==========  ==============  ==============  ==============
Stage       first route     new settings    new slice
==========  ==============  ==============  ==============
5_place     -69.3 ps        -4.6 ps         -7.1 ps
6_cts       -310.0 ps       -138.6 ps       -199.4 ps
10_eco      -434.8 ps       -300.7 ps       -318.7 ps
hold, FF    -8.8 ps         -27.5 ps        -2.5 ps
cells       32,975          33,497          36,252
==========  ==============  ==============  ==============

Placement now meets the trial target of 5% of the period. The routed top does
not: its worst paths are the tracker's readiness registers into the tag FIFOs'
head registers (465 ps of logic and 331 ps of buffers) and the command nets to
u_slice7 and u_slice0, whose pins are clocked about 330 ps ahead of the top's
registers 445 to 480 um away.

4 Tried and not kept
====================

A region holding the control registers at the column's middle moved the
tracker 200 um south and gave -13.0 ps at placement, but the clock tree's
latency grew to 599-729 ps and its window to 131 ps. Hanging the column's
driving registers two tree levels higher raised FF hold TNS from 1.9 to 12.6
ns. Coupling-aware electrical repair made global route worse (-838 ps). The
register copies and an RTL copy of the decision for each half of the column
have not been tried.
