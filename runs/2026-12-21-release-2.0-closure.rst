=================================================================
Run record: release 2.0 closure
=================================================================

1 Top static IR drop
====================

The first full pass missed the top's 2.0% share on VSS, 2.141% at u_slice5's
centre (run top-ir-fix-1). The flow's early estimate had read 1.331% on the
placed top because the grid solver spreads a hardened block's current evenly
over every node of its supply pins, while sign-off takes each slice's current
at the centres of its pins. The solver's deck (write_pg_spice) shows it: 7,560
sinks of 9.1 uA for each slice. flow/sgr_top/ir_draw.py now solves the
solver's own network again with each slice's current split over the centres
of its fifteen supply pins of the rail, which lie on the slice's north-south
centre line. On the first pass's routed top with the slice at sign-off's
48.04 mW (run top-ir-draw-1) the two ways compare with sign-off as follows.

=======================  ==========  ==========
Method                   VDD         VSS
=======================  ==========  ==========
solver, spread           0.804%      0.882%
ir_draw, pin centres     1.915%      2.178%
sign-off, top-ir-fix-1   1.869%      2.141%
=======================  ==========  ==========

The estimate reads 2.5% and 1.7% of its figure above sign-off, and the grid is
sized with that margin. One slice draws 68.6 mA on each rail at 0.7 V. Aiming
at 1.8% (12.6 mV) less the 2%, the bumps may be 0.18 ohm from a slice's pin
centres, against the 0.22 ohm of the first grid. scripts/ir_layers.py halved
one layer's resistance at a time on the same network (run top-ir-layers-1,
VSS, 15.249 mV as built).

=========  ==========  ==============
Halved     Drop, mV    Less, mV
=========  ==========  ==============
M8         11.817      3.432
M6         12.344      2.905
M7         14.097      1.151
M9         14.153      1.095
V8         14.850      0.399
V6         14.967      0.281
V7         15.067      0.182
M1 to V5   15.247      0.002 at most
=========  ==========  ==============

M6 over a slice is the slice's own pins, so the top acts on M7, M8 and M9.
Variants of the grid were then laid again on the same routed top and judged
by ir_draw, before any was built. M7 at the least spacing over the whole die
read 1.721% and 1.756%, and with the wider mesh 1.640% and 1.551%. Built
through global route, it took setup from +13.5 to -141.8 ps, because the
clock and column trunks then found no M7 outside the control column (the
top's M7 signal wiring lies almost all in the column, 60.0 of 61.1 mm). The
wider mesh alone read 1.739% and 2.015%. The grid kept (7589112) has:

* M8 at its greatest width, 2.0 um at the 1.0 um spacing of wide metal, 6.0 um
  a pair (33% of the layer a net, from 31%),
* M9 at 2.4 um at 6.8 um, the widest strap with which every 16 um pad still
  covers two straps of its net (35%, from 31%),
* over the slices alone, one more M7 strap in each gap of the 2.7 um pairs,
  alternating VSS and VDD (30% a net there, from 20%), with its vias to the
  slices' pins and to M8, taken out again everywhere else.

ir_draw read it at 1.759% on VDD and 1.770% on VSS on the first pass's routed
top, and global route kept setup at +11.0 ps against +13.5 ps with the old
grid (7_groute of the trial builds, no overflow beyond one track on 69 edges
either way). The bump feed points were written again for the new straps
(c25bd29).

Sign-off's figures on the final layouts are given in section 7.

2 Top hold
==========

The ECO repaired hold on sign-off's extraction of the filled top and then
routed the nets that its edits touched. Its state of a cell listed the cell's
nets, so a hold buffer on one slice pin marked the whole slice as changed, and
every net of the slice lost its wires, u_slice2's clock leaf among them: 2,442
nets touched, 2,072 wires taken off in top-signoff-9's ECO. The router rebuilt
clknet_leaf_2_core_clk on M3 with 105 vias, where it had run on M7 with 8,
and u_slice2's pin came 7.6 ps later at FF after hold had been repaired. A
cell that only changed connections now loses the wires of the nets on the
pins that changed (2efb655): 56 nets touched and none of the slices' clock
wires taken off in the final ECO. The ECO also repairs hold again on its own
extraction after routing, up to three rounds, until the fast corner meets
2 ps; the final top needed one (3.5 ps after the first). The margin went back
from 8 to 4 ps.

u_slice2's pin was the latest of eight in top-signoff-9 for two reasons. Its
branch leaves a buffer south of the root at y = 285 um and runs back north to
a leaf at y = 439 um that it shares with u_slice3, 52 um from its pin, and the
ECO only added delay to slices ahead of the median, in 40 ps steps, and could
not bring a late one in. Every picosecond that a slice is clocked later costs
its ingress hold as much. The ECO now clocks each slice up to the latest
slice's arrival with BUFx4f (31.8 ps each on sign-off's extraction, measured
by inserting each candidate cell ahead of u_slice3's pin), at most 10 ps past
it (f4da87d). The latest slice sets the ingress hold into the slices, so an
earlier one clocked up to it needs no hold that the latest does not already
need. On the final top four slices took one buffer each, and the eight pins
arrive within 17.5 ps (239.9 to 257.4 ps at SS), against 42 ps before the
change.

Flat timing printed -12.7 ps of hold at FF for the ports in flat-9. That path
is the one that sign-off failed (ing_data[3251] to u_slice2/wr_data[435]).
Flat, the constraints pick the port budgets' reference register among all
registers, the slices' included and before any parasitics, and took a u_slice0
register 8.4 ps earlier than the top's own register that sign-off picks, so
the figure was 8.4 ps worse than sign-off's -4.2 ps. scripts/flat_timing.tcl
now prints both reference registers and the ingress slack against the top's
own, +5.4 ps at FF and +96.4 ps of setup at SS on the final layouts (run
flat-10).

3 Top slew
==========

output4193, the buffer of ahb_hrdata[20], stood at its pin after the
floorplan, (153.91, 716.31) um, and at (9.76, 531.40) um after global
placement, which drew the movable buffer toward its driver, the AHB read mux
at (9.06, 521.30) um in the control column. Its 330 um of wire to the pin
gave 449.8 ps of slew against 320 ps. It was not alone: 1,938 port buffers
stood more than 5 um from their pins at 5_place. Each port buffer is now found
from its port, placed on the free site nearest the pin and fixed there at the
floorplan (636b096), and the scan port buffers of the clock stage likewise.
make check-port-buffers reports every cell on each port's net against a bound
of 5 um, which leaves room for buffers three deep at the west edge (5 pins in
one row height) and keeps the wire under 1 fF beside the 4 fF port load. make
check-port-buffers-broken moves output4193 186 um off its pin in a copy of the
database and sees the check fail:

::

  moved output4193 of ahb_hrdata[20] from 716.31 to 530.31 um
  FAIL ahb_hrdata[20]: output4193 187.24 um from its pin
  PASS the damaged input fails

4 Slice testbench and mutants
=============================

The slice was judged by the top testbench at u_slice3, and at a release its
own testbench did not count, so mutants 5, 10 and 25 (and 96, 99 and 103 in
control), which it catches at the slice's ports, survived the design's bench
(slice-release-4: 25 of 30). The slice testbench is now the design's bench of
designs/sgr_slice.json (f2de1ba), nine runs in 2.4 s together. Its new
workload run streams FP32 sums of alternating-sign vectors (tests/cases/virus.hex)
from all eight contributors at one row per cycle for 8,000 rows, writes and
reads every macro in every cycle, checks every row at its exact load edge, and
prints its steady state, 7,600 cycles from 204 to 7,112 ns (8,043 cycles in
all). The package's exact FP rows (subnormal boundary and infinities) joined
the random mix and catch mutant 17, which the slice testbench had missed.

Sign-off's power check takes the slice's virus power from this run: 48.02 mW
(memories 16.52 mW, each macro 2.000 mW), against 48.04 mW from the top
testbench at u_slice3 (slice-signoff-13). The top's power and IR checks count
each slice at its own run's power, so the slices' activity at the top is now
that of the slice testbench's workload run.

Survivors of the final draw under the slice's own bench are 14 and 26 (and
20, proved equivalent by sign-off) of all kinds, and 101, 104 and 106 in
control. The argument of the first pass (runs/2026-12-21-two-lanes.rst,
section 2) holds against the new bench, with one correction. Mutant 14 holds
the OR inside the exponent-zero test of one FP32 operand (lane 0,
contributor 1) at 0, which forces that operand's zero flag to 1, so that
powers of two and infinities there read as zero to the flag; 26 makes E4M3
subnormals in lane 0, contributor 2, byte 2 read as zero likewise. The flag
reaches only the sign of an exactly zero sum, which needs another nonzero
operand whose correct flag decides the sign alike in design and mutant, and
infinities take the special path. A flag forced to 0 instead would show on an
all negative-zero row in RNE, which tests/cases/corners.hex holds. Rows tried
against them: the model's vectors, the sticky vectors, the package's exact
rows and the signed-zero rows of the corner cases. 101 and 106 change only
when a write hold register reloads, whose value no write uses, and 104
changes res_data only outside a row, which the interface leaves unspecified.

5 Hot spots
===========

The hot-spot measure (scripts/ir_hotspots.py) was run on two-lane layouts,
with release 1.0's power plan as the before (make ir-hotspots, layouts in
build/plan-1.0) and the final layouts as the after (slice-signoff-16 and
top-signoff-10). The before runs: slice-plan10-3, the slice's whole run,
SIGNOFF PASS with setup +26.5 ps and hold +5.1 ps; top-plan10-1, the top's
power and IR checks, 399.2 mW, VDD 1.621% and VSS 1.806%, which ended FAIL
only on the pending IR row that nothing failed under any more. The tables
are in the specification, section 10.4. The slice's clock figures fell 46.2%
on VDD and 45.9% on VSS and its lane figures 40.8% and 48.5%, short of half;
the top's clock figures fell 53.5% and 49.4%. Plan 1.1 gives the slice 1.6
ps of setup back against plan 1.0 (+24.9 against +26.5 ps); the top's and
the flat timing were not run on plan 1.0.

The carried slice miss was tried on a working copy: the eight macro clock
buffers moved from the channel rows' ends into the row beside the pins whose
two rails lie under M6 straps of their own nets, over the grid's M5 pair
nearest the pins, and held there through legalization. The ten worst clock
excesses then fell 59.0% on VDD and 56.9% on VSS against plan 1.0, meeting
the halving, but setup at SS fell from +24.9 to +8.8 ps on one port path
(core_srst_n to write_enable_q[2]/D): the six registers on clkbuf_leaf_66,
fed from the net that drives three moved buffers, came 10.5 ps earlier, and
the global-route stage's hold repair put a buffer of 29.8 ps on the path that
sign-off showed was not needed (+24 ps of hold without it). Setup between
registers rose to +30.1 ps and hold at FF to +5.4 ps. Since setup was given
back, the change was not kept, and the slice stays a listed miss on the
clock figure. Spreading the tree's upper levels was not tried.

6 Core-clock skew
=================

Flat skew was 94.7 ps at SS in flat-9 against 75.3 ps in release 1.1. Read
on flat-9's layouts, the earliest sink was a lane 1 register of u_slice4 at
512.9 ps and the latest an MBIST pipeline register at 607.6 ps, with no timed
path between them. The top's tree aligns each slice pin so that the slice
view's longest insertion meets the top's registers. With two lanes a slice's
own registers spread 43.7 ps (246 to 290 ps inside the slice) against 25.0 ps
with one, with lane 1's stage registers early and the read-data registers
behind the macros' clock-gate copies late, so the early ones stand further
ahead of the top's registers. The slice pins themselves came out 27 ps apart
after routing. The MBIST tail is as in release 1.1. With the slice pins
balanced by the ECO (section 2) flat skew is 85.3 ps at SS and 55.0 ps at FF
(run flat-10). The slices' inner spread and the MBIST leaves were not
changed.

7 Sign-off runs
===============

Both levels were built at commit f4da87d (make slice-views, make top-gds) and
judged by whole sign-off runs. The later commits change documents, scripts
outside the flow, the sign-off record and one comment of the top's grid
script; make top-gds at f4760bc redid every top stage from the changed stamps
and gave the same DEF of every stage, netlist and GDS byte for byte. The verdicts and figures are
given below.

==================  =====================================================================
Run                 Result
==================  =====================================================================
slice-signoff-15    SIGNOFF PASS, 28 checks passed (--out slice-signoff-15, with
                    --record). Setup +24.9 ps at SS, hold +5.2 ps at FF, 48.02 mW,
                    IR 0.160% VDD and 0.168% VSS, 33,281 cells synthesized, 35,018
                    placed, 37,472 routed, 13,562 um2 against the goal of 13,563.
slice-signoff-16    The same run in build/signoff/sgr_slice, which the top's levels
                    check reads (make signoff-slice): SIGNOFF PASS, 28 passed.
slice-release-5     SIGNOFF PASS under the release bars, 29 checks passed. Mutants by
                    the design's own bench 28 of 30 (93.3%, bar 85%) and 17 of 20 in
                    control (85%, bar 70%); coverage 100% of 304 lines and 259
                    branches.
top-signoff-10      Every check passed; the run ends SIGNOFF FAIL only because four
                    pending rows had nothing left to hold (ir, slack, electrical,
                    goals: "nothing fails under the pending row: remove the row").
                    Setup +15.7 ps at SS, hold +4.1 ps at FF, slew met, 397.24 mW,
                    IR 1.617% VDD (11.32 mV at u_slice1) and 1.802% VSS (12.61 mV at
                    u_slice5), die area 131,181 um2 against 131,182, levels PASS,
                    mutants 27 of 30 and 15 of 20 in control. The pending list was
                    emptied and the record renewed (baf324d).
top-signoff-11      The same layout with the pending list empty: SIGNOFF PASS, 30
                    checks passed.
top-release-3       The same under the release bars: SIGNOFF PASS, 30 checks passed
                    (mutants 27 of 30 and 15 of 20 in control, record 23 of 23).
flat-10             Between registers setup +15.3 ps at SS and hold +4.1 ps at FF;
                    core-clock skew 85.3 ps at SS and 55.0 ps at FF; PASS in every
                    mode. Ingress against the top's own reference register: +96.4 ps
                    setup at SS, +5.4 ps hold at FF.
make checks         Scan shift through 16 slice chains and 18 top chains at 100 MHz,
                    X after reset on RTL and netlist, cells (SLVT 6.10%: slice 4.39%,
                    top 24.54%; 327,589 cells routed), port buffers (farthest 1.86
                    um) and the IR margin pass: at 1.25 times virus power 2.222% on
                    VDD and 2.462% on VSS against 3% (scripts/ir_margin.tcl on
                    top-signoff-10 and slice-signoff-16).
top-ir-draw-2       The flow's estimate on the final top with each slice at 48.02 mW:
                    1.758% VDD and 1.769% VSS, 8.7% above sign-off on VDD and 1.8%
                    below on VSS. The margin of 2% taken from the first pass was not
                    enough on VSS; sign-off's 1.802% meets the aim of about 1.8% with
                    nothing to spare.
==================  =====================================================================

Some lines of the reports:

::

  slice-release-5  SIGNOFF PASS sgr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  top-signoff-11   SIGNOFF PASS sgr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  top-release-3    SIGNOFF PASS sgr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  slice-release-5  all pass 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
  slice-release-5  control pass 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
  top-signoff-10   fail pending/drop/VSS: nothing fails under the pending row sgr_top:ir:drop/VSS: remove the row
  top-signoff-10   figures: power_mw=397.24 setup_slack_ns=0.015708 hold_slack_ns=0.004092
  top-signoff-10   VSS Worstcase IR drop: 1.26e-02 V, Percentage drop: 1.80 %
  flat-10          skew 54491 488.4 573.7 85.3 (SS), 283.6 338.6 55.0 (FF)

The first pass's figures against these runs:

======================================  ==================  ==================
Figure                                  First pass          Closure
======================================  ==================  ==================
top IR on the virus, VDD / VSS          1.869% / 2.141%     1.617% / 1.802%
IR at 1.25 times, VDD / VSS             2.536% / 2.884%     2.222% / 2.462%
top setup at SS / hold at FF            +14.3 / -4.2 ps     +15.7 / +4.1 ps
top slew at SS                          449.8 ps, 1 pin     met
flat setup / hold between registers     +15.8 / +5.2 ps     +15.3 / +4.1 ps
flat core-clock skew, SS / FF           94.7 / 70.9 ps      85.3 / 55.0 ps
slice mutants at a release              25 of 30, 14 of 20  28 of 30, 17 of 20
top cells synthesized / placed / routed 12,360 / 21,568 /   12,331 / 21,719 /
                                        28,798              27,813
virus power, slice / top                48.04 / 396.61 mW   48.02 / 397.24 mW
======================================  ==================  ==================

Flat hold between registers fell from +5.2 to +4.1 ps at FF and stays
positive; the slice alone holds +5.2 ps.

8 Not run or left
=================

* The slice's hot-spot trial (section 5) was built from a working copy and is
  not in the flow, so its figures do not rebuild from the repository.
* The grid variants of section 1 other than the one kept were laid on the
  first pass's routed top by a scratch session, or built through global route
  from a working copy, and were not kept.
* The MBIST leaves and the slices' inner clock spread, the rest of the skew,
  were not changed.
* The top's VSS drop meets the aim of about 1.8% with no margin (1.802%), and
  the flow's estimate read it 1.8% low on the final layout.

9 CI
====

CI ran from fresh clones with an empty HOME and only PATH set:

======  =======  =========  ========================================================
Run     Commit   Time       Result
======  =======  =========  ========================================================
ci-17   4901ddb  310 s      2 of 10 steps failed on "No space left on device" while
                            the disk was full of old build copies; not counted
ci-18   4901ddb  735 s      10 of 10, with the slice's own testbench as its design's
                            bench (ci-slice-bench 76 s, ci-mutants 733 s)
======  =======  =========  ========================================================

