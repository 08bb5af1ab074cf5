=================================================================
Run record: release 2.0
=================================================================

1 The TAP's update stage
========================

The TAP's instruction register and the MBIST start bit were rising-edge
registers, loaded while the state was Update-IR or Update-DR and reset at a
rising edge in Test-Logic-Reset. IEEE 1149.1 has the update stage act on the
falling edge of TCK in those states and lets TCK stop at 0 in any state. Two
cases of the testbench (its tck_reset test, in the locked copy) show the
difference at the ports:

* A run was started, and three TMS = 1 edges took the TAP to
  Test-Logic-Reset, where tck stopped low. The run went on to its end (done
  1) instead of stopping.
* MBIST_CTRL was selected, a 1 shifted in and tck stopped low after the
  falling edge in Update-DR. STATUS.closed stayed 0 until tck ran again.

The mbist test's start sweep now counts its core_clk cycles from the falling
edge in Update-DR. Both registers now load, and take their reset values in
Test-Logic-Reset, on the falling edge of tck (13d7a24); trst_n still resets
them asynchronously. Synthesis maps them to the asynchronous-reset flop
behind one inverter on tck. The runs of the top testbench
(``signoff run signoff/sgr_top.toml --only lock,design,bench``) on both RTLs
are given below.

=============  ========  ===============================================
Run            RTL       Result
=============  ========  ===============================================
tap-bench-1    a87e721   bench fails tck_reset and mbist (below)
tap-bench-2    13d7a24   bench 17 of 17 items passed
=============  ========  ===============================================

::

    fail run/test=tck_reset: BENCH FAIL, after: ERROR at 11724.6 ns: MBIST after Test-Logic-Reset
        with tck stopped: done 1 running 0 refused 0
    fail run/test=mbist: BENCH FAIL, after: ERROR at 9604.1 ns: start sweep: 6 refused, 0 started,
        the start cycle was not met

The change reaches the top alone, so the top was laid out again by the flow
from synthesis, not by an ECO on the closure's database; the slice's RTL and
layout did not change, and its rebuilt DEF, GDS and views are those of the
closure. The trst_n release rule of the integration notes stands: after
release the TAP is in Test-Logic-Reset, where the update stage loads its
reset values, so a release near a falling edge leaves them as they are.

2 Scan shift on the final netlists
==================================

make checks ran the scan shift simulation on the placement stage of each
level, while the clock tree, hold repair and the ECO edit the chains' nets
afterwards. It now reads the final stage (10_eco), the netlists that the
hand-off delivers. Their fill, tap and decap cells come in LVT and SLVT, which
the kit models only in RVT, so the threshold wrappers also give those names.
All 16 slice chains (392 or 393 flops) and 18 top chains (3,396 to 3,405
flops, 146 on hclk, 73 on tck) shift on the 10_eco netlists, and the
broken-chain copy of the slice's 10_eco netlist fails:

::

    SCAN FAIL 1 of 16 chains
    PASS the damaged input fails

3 Layouts and sign-off
======================

Both levels were built at commit 8f05328 with the fixed thread counts (slice
8, top 6, sign-off 8): the slice with make slice, the top with make top-gds
while the slice's whole sign-off ran, then the top's whole sign-off and make
checks. The slice's DEF, GDS, picture and IR maps came out byte for byte as
the closure's. The top's quick timing run (top-slack-3, --only slack) read
+2.1 ps of setup, positive, so the whole run followed.

::

    SIGNOFF PASS sgr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sgr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The slice's run took 797 s and the top's 3,081 s. With --record, the top's
changed figures were written to runs/signoff.csv (setup 0.015708 to
0.002057 ns, power 397.242 to 397.234 mW, synthesized cells 12,331 to
12,344); the slice's did not change. The figures against the closure's are
given below.

===================================  ====================  ====================
Figure                               closure (f4da87d)     release 2.0 (8f05328)
===================================  ====================  ====================
slice setup / hold                   +24.9 / +5.2 ps       +24.9 / +5.2 ps
slice power, IR VDD / VSS            48.02 mW, 0.160% /    48.02 mW, 0.160% /
                                     0.168%                0.168%
top setup / hold                     +15.7 / +4.1 ps       +2.1 / +4.1 ps
block power, virus                   397.24 mW             397.23 mW
top IR, VDD / VSS                    1.617% / 1.802%       1.617% / 1.802%
IR at 1.25 x, VDD / VSS              2.222% / 2.462%       2.222% / 2.462%
top cells, synth / placed / routed   12,331 / 21,719 /     12,344 / 21,878 /
                                     27,813                29,460
all cells, placed / routed           301,863 / 327,589     302,022 / 329,236
top mutants, all / control           27 of 30 / 15 of 20   27 of 30 / 15 of 20
top coverage, lines / branches       99.5% / 96.8%         99.5% / 96.8%
flat setup SS / hold FF, registers   +15.3 / +4.1 ps       +2.0 / +4.1 ps
flat skew SS / FF                    85.3 / 55.0 ps        79.4 / 46.7 ps
SLVT share, all (top)                6.10% (24.54%)        5.88% (21.04%)
===================================  ====================  ====================

The top's worst setup path now runs from the tracker's ready_upper[5] to
u_slice7's rd_fmt[1], the read command's broadcast to the southern end of the
column, at +2.1 ps:

::

    Startpoint: u_tracker.ready_upper[5]$_DFF_P_
    Endpoint: u_slice7 (rising edge-triggered flip-flop clocked by core_clk)
         1.1967   data arrival time
         1.1987   data required time
         0.0021   slack (MET)

The top's RTL changed only in the TAP, and its synthesized netlist holds 13
cells more, yet global placement, repair and the tree came out differently: the
routed top has 1,647 cells more than the closure's, and the worst setup fell
by 13.6 ps. Which repairs took the cells was not counted. Flat timing (flat-11,
make check-flat-timing on sign-off's extraction of both levels) read +2.0 ps
of setup at SS and +4.1 ps of hold at FF between registers, and the ingress
ports +5.7 ps of hold at FF against the top's own reference register:

::

    between registers                   2.0        9.2    (func, slow: setup, hold ps)
    between registers                 339.3        4.1    (func, fast)
    ingress, top's reference          247.1        5.7    (func, fast)
    skew                            54491      486.9      566.3       79.4   (slow)
    skew                            54491      284.7      331.4       46.7   (fast)

make checks passed in 196 s: scan shift through 16 slice and 18 top chains on
the 10_eco netlists, no unknown control output after any reset on the RTL and
on the synthesized netlists, flat timing in func, shift and mbist at SS and
FF, SLVT 5.88% of all cells, the IR margin and the port buffers (farthest
1.86 um from its pin).

The hot-spot measure (make ir-hotspots) took plan 1.0 built at the same
commit (slice-plan10-4, the slice's whole run, SIGNOFF PASS with setup +26.5
and hold +5.1 ps; top-plan10-2, the top's power and IR checks, 1.806% on VSS).
The slice's figures equal the closure's, since neither slice changed. The
top's ten worst clock excesses fell 66.2% on VDD and 67.0% on VSS, both now
past the halving target (specification, section 10.4).

4 Hand-off
==========

make ir-maps drew the four maps and make handoff wrote 23 files a level.
The read-back then ran 13 timer sessions and two KLayout reads, four at a
time, in 23 s, and every file of both folders was read:

::

    PASS session sgr_top.typical.func.activity
    PASS session sgr_top.slow.func.abstract
    PASS every handed-off file was read back

Among the manifest's entries: the top's LEF linked under a parent with 4,812
signal pins, every one connected; each mode's constraints with no
unconstrained endpoint (the top's 49 unread AHB inputs left out, and in shift
mode the slices' core_srst_n pins, which a set_max_delay bounds); every
loaded driver annotated by each corner's SPEF (56 unloaded adder outputs at
the top, 112 in the slice, have no wire); the activity annotating 10,980 pins
of the top's netlist. make handoff-readback-broken removed the slice's output
delays in a linked copy, and the read-back failed on 88 unconstrained
endpoints in every slice session.

The pins and outlines of the integration notes (sections 2.2 and 2.3) were
read from the routed DEFs by scripts/pin_table.py; the mean clock arrivals
of section 4.1 are the read-back's, at the top's own rising-edge registers.

5 Release 2.0
=============

Release 2.0 is commit 49b1bb8. A fresh clone of it, with build/ a link to an
empty folder, ran ``make signoff`` at the fixed thread counts (slice 8, top 6,
sign-off 8). No step was run by hand, and the target exited 0 after 4,720 s.
From 17:33 on, release 1.0's power plan (make slice-ir-before top-ir-before,
for the hand-off's maps) was built in the same clone's build/plan-1.0 beside
it, at 8 threads.

=====================================================  ===============
Step                                                   Wall time
=====================================================  ===============
slice, synthesis to views                              10 min
top, synthesis to GDS and extraction (background)      11 min
slice whole sign-off (slice-signoff-18)                15 min
top whole sign-off (top-signoff-13)                    51 min
own checks (scan, X after reset, flat, cells, IR,      4 min
port buffers)
make signoff, all                                      79 min
=====================================================  ===============

::

    SIGNOFF PASS sgr_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sgr_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    PASS 16 chains shifted at 100 MHz
    PASS 18 chains shifted at 100 MHz
    PASS flat timing func slow ... PASS flat timing mbist fast
    PASS SLVT at most 32.0% at each level and in all
    PASS static drop within 3.0% on every rail at 1.25 times virus power
    PASS port buffers of sgr_top at 10_eco: 4760 ports, 4761 cells, farthest 1.86 um
    rc=0 elapsed=4720

The lock check has nothing to compare outside the project's working folder
and is not applicable there. The runs wrote their figures with --record and
left runs/signoff.csv unchanged. Both levels' final DEF, GDS and netlist have
the same SHA-256 as the build of section 3, and so do the six layout
pictures and IR maps of doc/layout/.

The release runs followed on the same build (``signoff run ... --release``,
without --record, since a release compares its figures with the record):

::

    SIGNOFF PASS sgr_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sgr_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

slice-release-6 took 953 s and top-release-4 3,115 s, with 28 of 30 and 17
of 20 of the slice's mutants killed, 27 of 30 and 15 of 20 of the top's, and
every figure within the record. make ir-maps and make handoff then built both
folders in 365 s with all 46 files read back (commit 49b1bb8 in every
manifest row, no -dirty), and make handoff-readback-broken failed on the
damaged copy as it should.

CI ran from another fresh clone of 49b1bb8 with an empty HOME
(``env -i HOME=... PATH=... bash .ci/run``), while the top's release run went
on beside it:

=======  ========  =========  ========================================================
Run      Commit    Wall time  Result
=======  ========  =========  ========================================================
ci-19    49b1bb8   865 s      10 of 10 (ci-function 180 s, ci-slice-bench 102 s,
                              ci-mutants 860 s)
ci-20    42d2479   766 s      10 of 10, on a quiet machine, after the pending row and
                              the read-back's Liberty pin count
=======  ========  =========  ========================================================

6 What stays open
=================

* The slice's hot-spot halving: ten worst clock excesses -46.2% and -45.9%,
  lane -40.8% and -48.5%, against -50% (specification, section 10.4). The
  release runs above ran with an empty signoff/pending. The miss was then
  listed there under the project's own key ir_hotspots_slice (no colon, so
  sign-off judges no row of it), and both levels' release runs were repeated
  on the same build with that row: slice-release-7 SIGNOFF PASS (29 checks,
  830 s) and top-release-5 SIGNOFF PASS (30 checks, 2,843 s), both from the
  working checkout at d3afbc9, where the lock check could compare. Release
  2.0 is named as open on this item.
* The top's VSS drop of 1.802% meets the aim of about 1.8% with no margin.
* The top's setup slack, +2.1 ps, is 13.6 ps below the closure's layout.
* The placed total of 302,022 cells is 47% over the requirements' estimate
  of about 206,000.
* The flow's own timer reads the routed top at -8.0 ps of setup on sign-off's
  extraction (10_eco.timing.json), 10.1 ps below sign-off's +2.1 ps; the flow
  judged nothing on that figure, and the difference was not traced.

The top's ECO ran its second hold round here for the first time: after round
1 the fast corner's hold read +1.5 ps on the ECO's own extraction, below the
2 ps goal, so round 2 repaired it (2 nets touched, one cell added, routed with
no violation) and read +4.2 ps, and round 3 found the goal met and stopped:

::

    eco round 2: fast hold 1.5 ps on the extraction of round 1
    10_eco: 2 nets touched, 0 wires taken off
    10_eco: route call 1 leaves 0 violations
    eco round 3: fast hold 4.2 ps on the extraction of round 2
