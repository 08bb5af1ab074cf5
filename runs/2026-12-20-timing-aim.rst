=====================================================================
Run record: the flow times as sign-off does; both levels rebuilt
=====================================================================

1 Cause
=======

The top's third whole sign-off (top-signoff-3) missed setup at SS by 38.8 ps
on 55 ingress endpoints, while the top's flow read its own routed layout at
-189.9 ps with some 100 ns of total misses. The two timers were compared on
one layout (the routed top of that run) and one extraction (sign-off's own,
read into the place-and-route tool):

=================================  ==============  ==============  ==========
Path or figure                     flow, default   flow, tables    sign-off
                                   timing aim      alone
=================================  ==============  ==============  ==========
u_ingress.wr_addr[18] to           -174.5 ps       (not read)      +102.7 ps
u_slice7/wr_addr[18], setup SS
worst setup, SS                    -186.1 ps       -40.1 ps        -38.8 ps
                                   (u_slice7/      (u_ingress.     (the same
                                   wr_addr[46])    wr_tag_onehot   end)
                                                   [28])
total setup misses, SS             -88.2 ns        -1.05 ns        -0.95 ns
worst hold, FF                     (not read)      +5.93 ps        +5.93 ps
=================================  ==============  ==============  ==========

The place-and-route tool's default timing aim adds crosstalk and a share on
top of the derates; sign-off times by the libraries' tables alone, on one
extraction. A 45 ps delay on a 0.5 fF net into u_ingress.wr_tag_onehot[28]
was one such crosstalk term. The repairs had chased misses that sign-off does
not see: the top carried 11,291 hold buffers, 36,682 cells and 29.1% SLVT.
The worst sign-off miss, ing_group[9] into u_ingress.wr_tag_onehot[28], ran
through four repeaters and five hold buffers (about 150 ps at SS) on the net
that it shares with the other tag registers.

Two smaller faults came to light on the way:

- The port budgets count from the register nearest the mean clock arrival,
  which the constraints pick when they are read. Each stage read them on
  loading, before any parasitics; on the routed top that register moved the
  worst setup by 10 ps against the one picked on the extraction.
- Flat timing read placement estimates of the routed databases, not their
  extraction. On the first build below it put a top scan path
  (u_mbist_ctrl.pipe_data[2][3] to u_group_capture.gen_group[1].fmt[1]/SI)
  at -10.4 ps of hold at FF where sign-off read +17.9 ps, and the top's
  registers within a 98.5 ps window at SS where the extraction gives 118.1 ps.
  The flat figures of runs flat-1 and flat-2 were read the same way.

2 Fixes
=======

- Each level's hooks set the timing aim by tables alone (the tools folder;
  the top first, then the slice after a trial build). Later the shared hook
  took the setting over and the per-level copies went; rebuilt from an empty
  folder with that flow, both levels' final DEF, netlist, GDS, views and
  sign-off extraction equalled those of flow commit f12ac52 byte for byte, so
  the runs below stand for it.
- The top's tree, global-route and ECO stages annotate their parasitics, read
  the constraints again, and annotate once more (flow/sgr_top/setup.tcl).
- The top build ends with sign-off's own extraction of its final layout, and
  flat timing of the routed levels reads that extraction of each level.
- A level's own hooks count only in that level's stage stamps; GDS streams
  without time stamps, so that a rebuild compares by hash.

3 Runs
======

All builds at fixed thread counts from an empty build folder.

First build: the top on the aim by tables, the slice unchanged
----------------------------------------------------------------

The slice was rebuilt with the same flow; its DEF came out byte for byte the
same as that of slice-signoff-6, and its whole run (slice-signoff-7) passed
with the same figures. The top (flow commits 563c2ea, d9e01e5):

============  ========  ========  ==========  ==========  ======  ========
Stage (flow)  setup SS  hold SS   hold FF     cells       SLVT    area um2
============  ========  ========  ==========  ==========  ======  ========
5_place       +62.2     +31.3     +9.3        21,936      4.15%   3,346
6_cts         +31.5     +21.3     +5.1        23,132      7.71%   3,577
10_eco        +4.1      +13.9     -0.1        28,978      16.41%  4,240
============  ========  ========  ==========  ==========  ======  ========

Its whole sign-off, ``signoff run signoff/sgr_top.toml -j 8 --record``
(run top-signoff-4), ended SIGNOFF OPEN: 28 checks passed, and only goals was
open, on its pending row (500 rows per 1,000 cycles). Setup +10.7 ps at SS
(ing_data[875] to u_slice5/wr_data[107]), hold +6.0 ps at FF
(u_tracker.member_q[3]/SI); IR 1.713% VDD and 1.581% VSS against 2.0%; power
305.8 mW with each slice at 36.19 mW; clocks, DRC, LVS, equivalence, mutants
(control 75%) and levels passed.

Flat timing on sign-off's extraction of both levels (run flat-3): setup
+40.6 ps at SS, hold +13.9 ps at SS and +6.0 ps at FF, every slice-pin group
met; core_clk window 158.8 ps at SS (top 118.1, slices 138.2) and 100.6 ps at
FF.

Slice trial and second build
----------------------------

A trial build of the slice with the aim by tables (in a build folder of its
own) came out at 23,660 cells; sign-off's slack check read +25.2 ps of setup
at SS and +11.4 ps of hold at FF, where the flow read +19.1 ps and +11.6 ps.
The hook went in (commit c9ba071) and both levels were rebuilt; the slice's
DEF equalled the trial's.

Slice whole sign-off, ``signoff run signoff/sgr_slice.toml -j 4 --record``
(run slice-signoff-8): SIGNOFF PASS.

=======================  ============  ============
Figure                   slice-sig.-7  slice-sig.-8
=======================  ============  ============
placed cells             27,643        23,660
cell area                3,708 um2     3,361 um2
utilization              64.20%        60.51%
SLVT                     9.47%         4.05%
setup SS                 +51.3 ps      +25.2 ps
hold FF                  +10.6 ps      +11.4 ps
power (virus)            36.19 mW      34.67 mW
IR VDD / VSS             0.231/0.227%  0.227/0.253%
mutants (control)        93.3% (80%)   93.3% (80%)
=======================  ============  ============

The top on the new slice (flow): 10_eco setup +61.2 ps at SS, hold +6.3 ps at
FF, 30,071 cells, 4,284 um2, 12.19% SLVT.

Top whole sign-off, ``signoff run signoff/sgr_top.toml -j 8 --record``
(run top-signoff-5), ended::

    OPEN  goals        1 of 2 items passed, 0 s
    SIGNOFF OPEN sgr_top (not signed off): 28 passed; open: goals; not
    applicable: frozen, antenna, rebuilt, faults, record

=============  ======  ==================================================
Check          Result  Figure
=============  ======  ==================================================
slack          pass    setup +80.2 ps at SS (u_slice7/rd_addr[47] from
                       gen_fifo[6].u_tagfifo.head_addr[5]), hold +6.2 ps
                       at FF (u_tracker.ready_upper[6]/SI)
ir             pass    1.6413% VDD at u_slice6's supply pins, 1.5141% VSS
                       at u_slice4's, against 2.0%
power          pass    293.8 mW on the virus, 277.4 mW of it in the slices
                       and macros
drc, lvs       pass    0 violations; the run took 76 minutes in all
mutants        pass    29 of 30; control 15 of 20 (75%, at least 70%)
levels         pass    the slice's run says PASS
goals          open    500 rows per 1,000 cycles, on its pending row
record         n/a     written by --record into runs/signoff.csv
=============  ======  ==================================================

Every other check passed: equivalence, RTL, crossings, clocks (33 items),
exceptions, constraints, electrical, routing, gate-level simulation,
coverage (99.5% lines, 96.8% branches). The IR hot spots on the virus: the
worst drops lie at the slices' supply pins, where sign-off draws each slice's
current (11.5 mV at u_slice6). Among the top's own cells the clock buffers
between the slices drop most (5.75 mV at clkbuf_leaf_57_core_clk, 5.39 mV at
clkbuf_4_4_0_core_clk); inside the slice the clock buffers at its west edge
(1.77 mV at clkbuf_leaf_48_core_clk on VSS, 1.59 mV at clkbuf_2_1__f_core_clk
on VDD) drop more than any cell of the reduction tree (1.16 mV). The maps are
doc/layout/sgr_top_ir_virus.png and doc/layout/sgr_slice_ir_virus.png. At
1.25 times the virus power the two levels drop 2.335% on VDD and 2.209% on VSS
against 3% (make check-ir).

The project's own checks on this build pass: scan shift through 16 slice and
18 top chains, no unknown control output after each reset, SLVT share 5.17%
of 219,351 cells (make check-cells on the routed databases), the IR margin
above; and each fails on its damaged input (make checks-broken).

Flat timing on sign-off's extraction (run flat-4): setup +24.0 ps at SS, hold
+15.1 ps at SS and +6.2 ps at FF; every slice-pin group met at both corners
(worst: rd_command +80.5 ps setup at SS, wr_data +11.3 ps hold at FF). The
core_clk window is 130.5 ps at SS (top 108.9, slices 124.4) and 81.9 ps at
FF, against 100 ps.

4 Open
======

- The core_clk window at SS (130.5 ps). The script measures from the
  earliest early arrival to the latest late one, so the 5% derates on about
  450 ps of insertion take some 40 ps of it; without them the spread is
  about 90 ps. The slices' registers sit about 15 ps ahead of the top's.
- Throughput, 500 of 1,000 rows per 1,000 cycles (one lane).
