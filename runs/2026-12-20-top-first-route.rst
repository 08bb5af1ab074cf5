=====================================================
Run record: first routed top
=====================================================

1 Run
=====

The top was taken from synthesis to a routed, filled database and a merged GDS
(commit efa46a6, RTL of 750ebd3, slice views from the slice's routed database),
six threads. Die 168.8 x 650.2 um, slice pitch 77.76 um (a multiple of 8.64 um,
so that the slices' M6 pins land on the top's tracks; a 2.16 um step left 1,218
block pins on no track), control column 14 um.

2 Results
=========

The stages gave the figures below (SS corner unless named).

===========  =======  ===========  =========  ========
Stage        Cells    Setup WNS    Hold SS    Hold FF
===========  =======  ===========  =========  ========
5_place      20,302   -69 ps       +20 ps     -10.0 ps
6_cts        26,816   -310 ps      -86 ps     -53 ps
8_route      28,000   -639 ps      -105 ps    -66 ps
10_eco       32,975   -435 ps      +8.0 ps    -8.8 ps
===========  =======  ===========  =========  ========

Detailed routing and the ECO ended with no violation. The core-clock window at
the tree was 100 to 108 ps at SS against 100 ps, and 63 ps at FF. The static
drop, on a vectorless estimate at activity 0.5 with 2 mW per macro, was 1.03%
on VDD and 1.25% on VSS against the top's 2.0%, after the grid was rebuilt as
an M8/M9 mesh under a 4 x 13 bump array (a first grid with one strap pair per
bump row had dropped 8.05% and 10.12%).

3 Diagnosis
===========

Every failing path carries the write command, the read command or the MBIST
commands from the column's middle to the far slices, over 300 um through
chains of small buffers. The tracker's own logic takes about 280 ps of it. The
top's tree is balanced to the slices' insertion delay, so the slices' pins see
the clock about 290 ps before the top's registers, and those paths have only
the 500 to 700 ps budgets of the slice ports. The fixes under way are the
placement of the tracker and command registers at the column's middle and the
buffering of the broadcast as long wires; an RTL copy of the decision for each
half of the column is the fallback.

4 Not checked
=============

No whole sign-off of the top has run. The IR figures rest on a vectorless
estimate, not on the virus activity.
