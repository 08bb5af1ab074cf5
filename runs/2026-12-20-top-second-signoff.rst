=====================================================
Run record: second and third sign-off of the top
=====================================================

1 Runs
======

The top was rebuilt three times from an empty build folder at six threads,
each time on the slice of the same round. The second whole sign-off ran on the
build of flow commit 2836f9f (RTL commit 2a0f890), the third on the build of
the commit that this record lands with.

2 Causes and fixes before the second run
========================================

The first sign-off's func setup miss (-148.4 ps) was ing_valid into the far
slices' in_valid, which had to reach the arrival clock gates in cycle 0. The
slice now takes wr_data at every edge and has no in_valid. Its read command
budget moved to 670 ps with an earliest arrival of 40 ps (slice record of this
round), and with those views the top's clock stage read -4.6 ps at SS where
the previous round read -199.6 ps.

The equivalence and RTL checks had failed on u_slice0's scan inputs, which the
top's chain segments drove. The segments now follow u_slice7's scan outputs,
so every slice pin keeps the RTL's net; the hop from u_slice7 to the first
flop of a segment gets eleven core periods outside shift mode, as the scan
ports do, named through the slice pins since a block pin starts no path.

STATUS.empty is now a core_clk register and the reset bypass an instantiated
AND gate. Both crossings findings went, leaving only the new register to be
listed with the other synchronized flags.

The ECO repairs on sign-off's own extraction of the filled top (its
parasitics check on the 9_fill layout), read at each corner.

3 Second run
============

``signoff run signoff/sgr_top.toml -j 8`` on the build of flow commit 2836f9f.

=============  ======  ==================================================
Check          Result  Figure or cause
=============  ======  ==================================================
equiv          pass    the slices' scan pins unchanged
rtl            fail    every register decided; failed only because its
                       pending rows had nothing left to cover
crossings      open    status_empty not yet listed
slack          open    func setup at SS -20.5 ps (28 endpoints, ingress
                       ports into u_ingress), hold +6.1 ps; minimum period
                       of the slices' views 921.4 ps; tdo in shift mode
                       -154.7 ps
ir             fail    VDD 2.241% (15.7 mV at u_slice6) against 2.0%,
                       VSS 1.88%, with each slice at its full 36.19 mW
exceptions     fail    two exceptions without a reason of their own, one
                       false path that matches no path
levels         open    the slice's whole run was not yet a pass
drc, lvs,      pass    DRC took most of the run's 83 minutes
power,
routing,
coverage,
gatesim,
grid, mutants
=============  ======  ==================================================

The IR drop rose from 1.68% in the first run only because each slice now
counts with its full-load power (36.19 mW against 27.09): 1.68 x 36.19 /
27.09 = 2.24. Every slice's worst point lies at the centre of its supply pins,
where sign-off draws the slice's current, and u_slice6's centre sits under a
VSS bump, 50 um from the nearest VDD bumps.

4 Fixes after the second run
============================

* IR: floorplan variants of the grid were compared in scratch runs of the
  open PDN analysis on the floorplanned top, with the slices alone at 36.19 mW
  and the bump feed points of the sign-off configuration. That setup gave
  2.23% for the committed grid (sign-off: 2.241%). M7 straps 1.2 um wide gave
  1.89%, M7 straps of 0.416 um at half the pitch 1.83%, and 0.544 um straps at
  half the pitch (2.7 um) 1.71%; extra M7 straps over the slices alone, which
  the macro grid cannot join to M8, gave 2.12%. A first rebuild with M7 every
  2.7 um over the whole die took half of the control column's M7 tracks, whose
  signals run north to south, and its ECO read -443.6 ps at SS (the column's
  tag-FIFO and ingress paths). The grid now takes every second M7 strap pair
  out again over the column, which keeps 1.71% in the same scratch setup. The
  scratch scripts are not part of the project; the sign-off run below is the
  figure of record.
* Min period: the slices' views were timed on the flow's own extraction,
  which read the slice about 30 ps slower than sign-off, and the view's
  minimum period came out at 921.4 ps. The views are now written on sign-off's
  extraction of the final slice.
* tdo in shift mode: its gate shift_window changes on the rising edge and tdo
  counts from the falling edge; in shift mode, with tck at 10 ns, half the
  period left nothing after the 5 ns budget. Shift mode gives tdo the 500 ps
  of every other port.
* Clock window: the tree builder's report said that its reserve for cells,
  legalizing and routing took the whole 40 ps skew limit and that about 85 ps
  would leave room. A build with 85 ps put the core_clk registers 158 ps apart
  by its timer, against 107 ps with 40, so the limit stays at 40 ps.
* status_empty joins the listed synchronized flags.
* Exceptions: every exception line carries a trailing reason, and the false
  path from core_rst_n to the slices' reset pins is gone, since the bypass
  gate's constant output already blocks it.

5 Third run
===========

``signoff run signoff/sgr_top.toml -j 8 --record`` on the top rebuilt with
the flow of commit 9a861d3 (M7 at 2.7 um over the slices, 36,682 cells, 29.09%
SLVT), 88 minutes, verdict SIGNOFF FAIL. Its pending list still held the rows
that this round fixed, and each of those items failed only because nothing
failed under its row any more; the list is now rewritten.

=============  ======  ==================================================
Check          Result  Figure or cause
=============  ======  ==================================================
slack          open    func and mbist setup at SS -38.8 ps, 55 endpoints
                       (-950.5 ps in all), all from the ingress ports
                       into u_ingress; hold +5.9 ps; the views' minimum
                       period and tdo in shift mode pass
rtl            fail    only the stale pending rows; every register decided
crossings      fail    only the stale pending rows; status_empty listed
levels         open    "no run of its own has judged this GDS" (below)
record         fail    only the stale pending row
goals          open    500 rows per 1,000 cycles, on the pending list
equiv, drc,    pass    DRC took most of the run
lvs, routing,
power, ir,
coverage,
gatesim,
mutants,
exceptions,
clocks, sdc,
grid
=============  ======  ==================================================

Its power and IR checks counted each slice at its Liberty power alone, the
slice's report having been written by a run that named the build folder by its
full path, and its IR figure (0.61%) is therefore not the virus figure. After
the slice's sixth run, with the configuration's own paths, ``signoff run
signoff/sgr_top.toml --only power,ir,levels`` on the same layout gave::

    PASS  power        4 of 4 items passed, 409 s
            note: each sgr_slice counts with the 36.19 mW of its own run
    PASS  ir           2 of 2 items passed, 951 s
            drop/VDD: 1.7136 % (at most 2), 12 mV at u_slice6
            drop/VSS: 1.5771 % (at most 2), 11 mV at u_slice4
    PASS  levels       1 of 1 items passed, 0 s

The VDD drop matches the scratch prediction for this grid (1.71%).
``tclsh scripts/ir_margin.tcl`` on these reports reads 2.431% on VDD and 2.255%
on VSS at 1.25 times virus power, against 3%. The third run's --record rows
were not kept, since their power figure (20.77 mW) left the slices out.

With the pending list rewritten, ``signoff run signoff/sgr_top.toml --only
rtl,crossings,slack,goals,levels,record,exceptions`` on the same layout
returned::

    PASS  rtl          6 of 6 items passed, 286 s
    PASS  crossings    10 of 10 items passed, 303 s
    OPEN  slack        61 of 63 items passed, 425 s

The exceptions check, which took an hour in the whole run, and the goals,
levels and record checks after it had not reported when this record was
written.

6 Left open
===========

The ingress ports miss setup by 38.8 ps. The top's core_clk registers lie
107 ps apart by the tree builder's timer in this build, and in the previous
build's routed report an ingress register was clocked 135 ps after the mean
arrival at the slow corner. The hold buffers that such late registers need on
the shared input nets, with the locked earliest arrival of 0 at the ports,
take the setup of the registers clocked ahead of the mean. A tighter tree at the
ingress registers, or hold buffers placed on the branches of the later
registers only, is the next step; neither was tried.
