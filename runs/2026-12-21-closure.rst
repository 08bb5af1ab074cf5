==================================================================
Run record: hold repair, core-clock skew and the IR stage
==================================================================

1 Hold buffers padded against nothing
=====================================

The routed top of run top-signoff-5 held 18,824 buffers and inverters, 4,218
of them hold buffers. The buffer census (scripts/buffer_census.tcl) timed each
hold buffer on sign-off's extraction in func, shift and mbist mode at SS and
FF. Taken chain by chain, smallest first, 3,072 of them could go while each
chain's summed delay stayed below its hold slack in every mode and at both
corners. On the ingress chains the worst hold slack was 11.1 ps and the
median 18.9 ps, against buffers of 16 to 20 ps at FF.

The ECO's hold repair log shows the cause:

::

    [INFO RSZ-0046] Found 6 endpoints with hold violations.
            0 |  0 |    0 | 0 | +0.0% | -2.681 | -11.790 | u_tracker.discard\[3\]$_DFF_P_/SI
        final | 96 | 1847 | 0 | +0.2% |  6.191 |   0.000 | u_tracker.ready_upper\[6\]$_DFF_P_/SI
    [INFO RSZ-0032] Inserted 1847 hold buffers.

By default the router's hold repair also pads ends that meet the margin
narrowly. The hold repair hook now gives it -hold_missed_only at every stage
of both levels, and the top's ECO keeps a 2 ps margin where it kept none.

=====================================  ============  ============
Figure                                 before        after
=====================================  ============  ============
hold buffers, top                      4,218         743
hold buffers, one slice                2,782         2,052
cells, top (final stage)               30,071        26,731
cells, one slice (final stage)         23,660        22,954
cells, eight slices and the top        219,351       210,363
=====================================  ============  ============

The "after" column is from the experimental build of the flow of commit
d0a7832; the final build (section 5) gives the same counts.

2 Core-clock skew
=================

The flat timing script had measured a window from the earliest derated early
arrival to the latest derated late arrival at the registers: 130.5 ps at SS
on run flat-4, of which the 5% derates on some 450 ps of insertion were about
45 ps. The skew is now the spread of the late core_clk arrival over every
register and macro clock pin of the top and all slices, flat, on sign-off's
extraction of both routed levels, with no derate (specification, section 9.1).
On the layouts of flat-4 that gives 65.7 ps at SS and 45.2 ps at FF, so the
limit was met before any change; the derated window stays in the report as
information.

On those layouts the slices' clock pins were reached up to 43 ps apart at SS
(u_slice4 and u_slice5 earliest, u_slice0 latest), while each slice's own
registers spread over 16.6 ps. At the clock-tree stage, on estimated wires,
the same pins lay within 10 ps. The top's ECO therefore times the slices'
clock pins on sign-off's extraction and puts clock buffers ahead of any slice
that is a whole buffer's delay (40 ps at SS) ahead of the median. A first
version took the step as 14 ps; one BUFx4 ahead of a slice pin added 40 ps on
the extraction, and the rounds that followed drove three slices 30 ps past
the rest, so the step was measured and the buffers are now placed in one
round. On the new layouts the pins lay within 14 ps, and no buffer was added.

The arrivals by group, before (layouts of flat-4) and after (final layouts,
run flat-5), are given below in ps, late arrival, no derate.

================  ==============  ==============  ==============  ==============
Group             SS, before      SS, after       FF, before      FF, after
================  ==============  ==============  ==============  ==============
tag_fifos         404.0 to 430.2  456.6 to 517.4  223.1 to 249.1  258.5 to 307.3
u_ingress         407.6 to 429.9  460.7 to 515.8  223.2 to 243.2  259.2 to 304.5
u_egress          407.1 to 425.7  458.7 to 509.2  222.7 to 239.5  257.1 to 298.2
u_credit          418.1 to 428.9  475.6 to 509.9  236.8 to 242.9  266.4 to 298.9
u_group_capture   414.4 to 432.1  468.1 to 481.8  231.8 to 246.2  263.4 to 269.9
u_tracker         421.9 to 430.1  473.4 to 480.4  238.4 to 243.4  264.3 to 272.8
u_mbist_ctrl      418.6 to 448.7  478.3 to 528.0  230.5 to 260.5  269.7 to 312.2
u_reset_sync      424.6           482.0 to 487.3  239.5           279.0 to 281.6
status_empty      428.6           479.7           242.9           268.3
u_slice0          426.2 to 442.8  450.5 to 475.5  254.4 to 264.3  262.2 to 283.8
u_slice1          421.1 to 437.8  456.6 to 481.5  249.9 to 259.8  267.7 to 289.3
u_slice2          411.5 to 428.2  451.6 to 476.6  236.1 to 246.0  257.8 to 279.4
u_slice3          413.5 to 430.2  453.6 to 478.5  238.3 to 248.2  259.9 to 281.4
u_slice4          383.0 to 399.6  459.9 to 484.9  219.2 to 229.1  265.5 to 287.1
u_slice5          383.8 to 400.5  457.4 to 482.4  219.9 to 229.9  263.1 to 284.7
u_slice6          411.6 to 428.3  461.8 to 486.7  244.3 to 254.2  272.2 to 293.8
u_slice7          412.0 to 428.6  462.2 to 487.2  244.6 to 254.5  272.5 to 294.1
skew              65.7            77.5            45.2            55.1
================  ==============  ==============  ==============  ==============

The skew rose from 65.7 to 77.5 ps at SS. The slices stayed within
36.7 ps of each other at SS; the top's own gated branches (tag FIFOs,
ingress, egress, MBIST) spread wider than on the old layout, and the cause of
that was not isolated in this round. The limit of 100 ps is met at both
corners.

3 The IR stage
==============

The stage's first form moved each core_clk buffer sideways, at most two strap
pitches, to stand under the nearest M5 strap pair. On the slice the whole tree
then arrived 10 to 13 ps later at FF, with the port budgets' reference and the
ingress registers moving alike, and hold at FF fell from 5.4 ps to 2.1 ps
(every buffer moved) and to 0.7 ps (leaf buffers only), by the flow's own
timing. The buffers' nets, routed again beneath the straps, took longer paths.
The stage now leaves every clock buffer and clock net in place and gives each
buffer eight free sites on either side, so that the cells sharing its rail
segment move out. On the slice that moved 1,120 cells and routed 2,014 nets
again; the flow read setup at SS 17.6 ps before and 16.9 ps after, hold at FF
5.4 ps before and after.

The results on sign-off's power and IR checks of the virus's steady state,
before the stage (runs slice-ir-before-1 and top-ir-before-1) and after it
(runs slice-signoff-9 and top-signoff-6), are given below in mV.

======  ====  ==================  ==========  ==========
Level   Rail  Group               Before      After
======  ====  ==================  ==========  ==========
slice   VDD   core_clk buffers    1.487       1.491
slice   VSS   core_clk buffers    1.806       1.738
slice   VDD   whole level         1.538       1.538
slice   VSS   whole level         1.806       1.738
top     VDD   core_clk buffers    5.853       5.853
top     VSS   core_clk buffers    5.163       5.166
top     VDD   whole level         11.411      11.411
top     VSS   whole level         10.531      10.531
======  ====  ==================  ==========  ==========

Flat timing before the stage (run flat-5-eco) and after it (run flat-5) read
setup at SS between registers +24.3 and +23.5 ps, hold at FF +2.5 and
+2.7 ps, and the skew 76.9 and 77.5 ps at SS, 55.3 and 55.1 ps at FF. The
stage missed its targets of 10% less drop over the clock buffers, and setup
and skew at SS gave back under a picosecond each. The worst points sit where
the tree's upper buffers and the port buffers stand together at the slice's
west edge, beside the clock entry, and only moving the tree would part them.

4 Faults met on the way
=======================

- The slice's ECO left three violations at a macro pin (u_buf3.u_ram
  rdata_out[26], Lef58SpacingEndOfLine and Metal Spacing on M4 against VSS)
  through four router calls on its own net. From the third call on, the nets
  of every cell within 2 um of a knot now lose their wires too and get new
  guides; the fourth call then ended clean.
- The shared reroute procedure had taken the detailed route's violation nets
  at every call, so the IR stage tore up that macro pin's net again. Only the
  ECO stage takes them now.
- Scan stitching had left the tie cell's buffers driving nothing once a chain
  took a scan output port (16 in the slice, 2 at the top). They are removed
  with the tie cell.
- Flat timing takes the port budgets' reference from the mean over every
  register, the slices' included, while the top's sign-off takes the top's own
  registers. On the new layouts that put ing_group[11] into
  u_ingress.wr_tag[11] at -12.2 ps of hold at FF flat, where the top's
  sign-off judges it against its own reference. OpenSTA cannot give an input
  delay another reference, so flat timing now judges the paths between
  registers and shows port paths for information.

5 Final figures
===============

The final build and sign-off runs are recorded in
runs/2026-12-21-release.rst.
