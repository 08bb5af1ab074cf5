=================================================================
Run record: power plan 1.1 and release 1.1
=================================================================

1 The top's gated branches
==========================

Release 1.0's top spread its gated branches (tag FIFOs, u_ingress, u_egress,
u_mbist_ctrl) over 50 to 61 ps each at SS, against 19 to 30 ps on the layouts
of run flat-4, and its whole tree came out about 60 ps later. Both trees were
read branch by branch at the clock-tree stage, at global route with the
extraction rules and on sign-off's extraction of the final layouts. The
layouts of flat-4 are those of top-signoff-5 and slice-signoff-8 (30,071 and
23,660 cells).

==================  =====================  =====================
Branch, SS          flat-4, final          release 1.0, final
==================  =====================  =====================
tag FIFO registers  404.0 to 430.2 (26.1)  456.6 to 517.4 (60.8)
u_ingress           407.6 to 429.9 (22.3)  460.7 to 515.8 (55.0)
u_egress            407.1 to 425.7 (18.6)  458.7 to 509.2 (50.5)
u_mbist_ctrl        418.6 to 448.7 (30.1)  478.3 to 528.0 (49.6)
==================  =====================  =====================

The slices' views were not the cause: their LEF is byte for byte the same and
their clock latency moved by 3 ps at most. Nor were the tree builder's
settings, which did not change between the two flows; running release 1.0's
clock-tree stage again on its placed top gave the same DEF. On the builder's
own estimate both trees balanced every group within 9 to 16 ps. In release
1.0's tree the root drives a single BUFx16f 30 um away (35.6 ps), and the
south half of the column reaches sinks 200 to 375 um up through five to seven
north-south trunks in a row. Extraction reads each such trunk 6.5 to 10 ps
slower than the estimate, and the east-west trunks along the channels 1 to
10 ps faster, so the 2,294 sinks behind the southern chain came out 38 to
52 ps late; on flat-4's tree the sinks with the most column trunks gained 5 to
12 ps. With the extraction rules behind the builder's estimate (the top's
clock-tree hook in tools/), the branches on a copy of release 1.0's placed
top spread 13 to 20 ps at global route, and the top's registers 24.2 ps
instead of 67.7 ps.

2 Measure and remedy
====================

The hot-spot measure (specification, section 10.1) was committed with its
targets and release 1.0's figures (773b12c) before the sign-off runs below.
make check-hotspots-broken shows it failing on a voltage table with one
damaged line:

::

    FAIL ir_hotspots: .../checks/hotspots/ir/VSS.voltage.csv: unparsed line 1000
    PASS the damaged input fails

The remedy was chosen on release 1.0's routed layouts: the flow's own drop
analysis with sign-off's cell powers and sources, before and after adding
straps to a copy of the database. That analysis read up to about 20% more
drop than sign-off. Its figures, as the change of the ten worst excesses
against the same analysis of the unchanged layout, are given below.

==============================================  =============  =============  =============
Trial                                           slice clock    slice lane     top clock
                                                VDD / VSS      VDD / VSS      VDD / VSS
==============================================  =============  =============  =============
a pair over every clock cell, rails outside     -16.4 / -1.5   -12.8 / -17.0
the same, rails taken in                        -36.5 / -34.0  -45.8 / -43.5
the band at half pitch alone                    -4.0 / -1.9    -25.9 / -23.5
band and pairs, on the lattice                  -38.0 / -36.6  -52.0 / -46.9
band, pairs, three pairs over BUFx12 and up     -51.7 / -44.4  -57.9 / -51.7
pairs over the clock cells but the entry gates                                -55.3 / -60.7
==============================================  =============  =============  =============

Figures are percent.
The first row placed the strap over the cell's outline only, which left the
cell's own rails outside the strap, half a rail width beyond the outline.

A first top of plan 1.1 also ran M5 at 2.7 um and gave every one of its 1,454
clock cells a pair. Its global route left 1,915 gcell edges over the
adjusted capacity (none on release 1.0) and setup at global route fell from
+74.7 ps to +14.3 ps, so the top kept release 1.0's grid and its 1,020 tag
FIFO entry gates (ICGx1 and ICGx2) go without pairs. Routed, that top left
3,442 end-of-line violations on M4, all between VDD or VSS shapes: the
lattice of the pairs had taken its phase from a grid pair that the grid
builder adds at the core's east edge off the 5.4 um pitch, and local straps
abutted the grid's (25ccb80). With the phase that most pairs share, the top
routed with no violation.

3 Release 1.1
=============

A fresh clone of commit 6770f69, with build/ a link to an empty folder, ran
``make signoff`` at the fixed thread counts (slice 8, top 6, sign-off 8).
No step was run by hand, and the target exited 0 after 7,871 s.

=====================================================  ===============
Step                                                   Wall time
=====================================================  ===============
slice, synthesis to views                              11 min
top, synthesis to GDS and extraction (background)      18 min
slice whole sign-off (slice-signoff-10)                23 min
top whole sign-off (top-signoff-7)                     92 min
own checks (scan, X after reset, flat, cells, IR)      4 min
make signoff, all                                      131 min
=====================================================  ===============

The runs were recorded with --record (runs/signoff.csv). The slice ended
SIGNOFF PASS with 27 checks; the top ended SIGNOFF OPEN with 27 checks passed
and the goals check open on the two pending rows:

::

    SIGNOFF PASS sgr_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    OPEN  goals        3 of 5 items passed, 0 s
    SIGNOFF OPEN sgr_top (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults, record

The figures of the two runs against release 1.0's are given below.

===================================  ====================  ====================
Figure                               1.0                   1.1
===================================  ====================  ====================
slice setup / hold, ns               +0.0239 / +0.0050     +0.0358 / +0.0052
slice power, virus                   34.44 mW              34.61 mW
slice IR, VDD / VSS                  0.220% / 0.248%       0.169% / 0.159%
slice cells                          22,954                23,070
top setup / hold, ns                 +0.0798 / +0.0027     +0.0549 / +0.0021
block power, virus                   290.7 mW              292.4 mW
top IR, VDD / VSS                    1.630% / 1.504%       1.638% / 1.511%
top cells                            26,731                27,869
IR at 1.25 x, VDD / VSS              2.312% / 2.191%       2.259% / 2.088%
flat setup SS / hold FF, regs        +23.5 / +2.7 ps       +31.4 / +2.2 ps
flat skew SS / FF                    77.5 / 55.1 ps        75.3 / 54.1 ps
SLVT share, all                      6.22%                 4.76%
===================================  ====================  ====================

The slice's release run (slice-release-2, ``signoff run --release``, no
record, since a release compares its figures with the record) ended SIGNOFF
PASS with 28 checks. A first try with --record stopped at once:

::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

3.1 The release build again, on a replaced machine
--------------------------------------------------

The top's release run on that build was cut off when the machine was
replaced, and the build folder went with it. A fresh clone of commit bdb2568
(documents only after 9374e60), with build/ a link to an empty folder, ran
``make signoff`` again at the same thread counts and exited 0 after 4,572 s.
The top's release run started as soon as the slice's whole run had ended, and
CI ran in its own clone in the first 11 minutes.

=====================================================  ===============
Step                                                   Wall time
=====================================================  ===============
slice, synthesis to views                              7 min
top, synthesis to GDS and extraction (background)      15 min
slice whole sign-off (slice-signoff-11)                14 min
top whole sign-off (top-signoff-8)                     51 min
own checks (scan, X after reset, flat-7, cells, IR)    3 min
make signoff, all                                      76 min
=====================================================  ===============

Every figure of runs slice-signoff-11, top-signoff-8 and flat-7 equals that
of slice-signoff-10, top-signoff-7 and flat-6 in the table above, down to
the cell counts, the 48,544 timed endpoints of the top and the skew lines,
and the layout pictures and the four IR maps came out byte for byte the same
as those committed from the first build. Both whole runs were recorded with
--record; runs/signoff.csv now holds release 1.1's figures (e92b043).

The release runs, on this build, without --record:

::

    slice-release-3 (805 s):
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sgr_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

    top-release-2 (3,076 s):
    PASS  record       23 of 23 items passed, 0 s
    FAIL  goals        3 of 5 items passed, 0 s
    SIGNOFF FAIL sgr_top (not signed off): 28 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, faults

The top's release run compared its figures with the record that the top's
whole run had written 15 s before its record check. It fails on the goals
check alone, on the BF16 and FP8 rows, whose pending rows it quotes.

``make top-ir-before`` then rebuilt plan 1.0 in build/plan-1.0 (2,503 s; run
slice-plan10-2, SIGNOFF PASS with 28 checks, and run top-plan10-ir-2), and
``make ir-hotspots`` gave the hot-spot table of the README line for line.
``make handoff`` first failed, since top-ir-before draws only the top's map
before and make signoff draws no map after:

::

    FAIL missing build/sgr_slice_ir_before.png

The new target ``make ir-maps`` draws all four (9b8ec3f). After it,
``make handoff`` at commit e92b043 wrote 23 files for each level, every
manifest line naming that commit.

4 Release 1.0's maps, rebuilt
=============================

``make top-ir-before`` builds both levels with POWER_PLAN=1.0 in
build/plan-1.0, runs the slice's whole sign-off there (run slice-plan10-1,
SIGNOFF PASS, 29 checks) and the top's power and IR checks (run
top-plan10-ir-1). In the working build at commit 9374e60 the slice's layouts
equalled release 1.0's (DEF of 8_route, 10_eco and 11_ir), and both levels'
voltage tables held the same lines as those of runs slice-signoff-9 and
top-signoff-6, so the maps before are release 1.0's. A first form of the rule ran
the slice's power and IR checks alone; the top's power then counted no slice
(15.1 mW, 4.23 mV of drop), since it takes each slice's power from the slice's
whole run, and the rule was changed (9374e60).

5 CI
====

``.ci/run`` in a fresh clone of 9374e60, with an empty HOME and PATH alone
set, passed all eight steps in 1,122 s (run ci-8; ci-7 took 888 s). Two
sign-off runs and a layout build ran on the machine at the same time. After
the machine was replaced, ``.ci/run`` in a fresh clone of bdb2568, in the same
way, installed its packages and passed all eight steps in 637 s (run ci-9),
with the release build below running at the same time. Once release 1.1's
documents were in, a fresh clone of a6c38ed passed the same way in 686 s (run
ci-10), with a layout trial running beside it, and a fresh clone of 19f9f2d,
after the trial's variable, in 641 s (run ci-11).

::

    ci-8:  PASS ci-function 1080 s
           8 passed, 0 failed
    ci-9:  PASS ci-function 618 s
           8 passed, 0 failed
    ci-10: PASS ci-function 662 s
           8 passed, 0 failed
    ci-11: PASS ci-function 621 s
           8 passed, 0 failed

6 Carried-over items
====================

* make model now checks for the model checker and fails with a plain message
  without it, and runs from any build folder (its run file was called as
  ./build/... and failed with an absolute BUILD). Seen failing:

  ::

      FAIL make model needs the model checker rumur-absent (apt-get install rumur), which is not on the PATH

  A full run (two threads) found no error in the message and cycle models
  (1,172,504 and 78,764 states) and the required deadlock in the ring variant.
  On the replaced machine, with rumur v2025.02.02 installed from the Debian
  package, ``make model`` at bdb2568 gave the same state counts and the
  deadlock again in 60 s.

* The slice's control mutants: the slice's own bench catches 17 of 20, and the
  design's own bench, the whole-design testbench with the slice as
  dut.u_slice3, catches 14, which is what binds at a release. The three that
  only the slice's bench catches (97, 99, 104) were probed at every top output
  over the slice's twelve runs and 80 core resets of 1 to 20 edges: 97 and 99
  show no difference, 104 only egr_data with egr_valid low. No test of the
  top's ports against the specification can catch them, and none was added;
  the review table (section 5) gives each one's reason.
* The Makefile names the before-map folder once (IR_BEFORE).

7 Missed and not done
=====================

* The slice's ten worst clock excesses fell 39% against the target of half,
  held by the eight macro clock buffers.
* The top's worst drop of the level rose 0.5% with the slice's power.
* Flat hold at FF between registers is +2.2 ps against +2.7 ps.
* The placed total rose to 212,429 cells, 829 more hold buffers at the top's
  clock-tree stage among them; which paths took them was not counted.
* A smaller macro clock buffer was tried once after the release, on the
  slice alone (commit 274401e, make BUILD=... MACRO_CLOCK_BUFFER=BUFx4_ASAP7_75t_R
  slice, then sign-off's slack, power and ir checks, run slice-trial-bufx4-1,
  hot spots by scripts/ir_hotspots.py against plan 1.0's maps):

  ::

      VDD   worst 10 excess (mean), core_clk buffers     1112.7      586.5   -47.3%  halved: MISSED
      VSS   worst 10 excess (mean), core_clk buffers     1170.2      712.5   -39.1%  halved: MISSED
      figures: power_mw=34.473 period_ns=0.909 setup_slack_ns=0.019844 hold_slack_ns=0.00528

  It misses the target too and gives back 16 ps of setup, so the release
  keeps the BUFx12 (specification, section 10.2, gives the reading). The same
  build with the variable unset gave the release's slice DEF, netlist, GDS
  and views byte for byte, at that commit and again at 054eda0, which adds a
  plain stop for a cell name that the kit does not have:

  ::

      Error: clock.tcl, 43 clock tree: the kit has no cell NOPE_ASAP7_75t_R for the macros' last clock buffer
* Spreading the tree's upper levels, moving the macros' last clock buffers
  inward and a larger ECO hold margin were not tried. The wider pairs over the macro clock
  buffers were judged on the flow's drop analysis only.
