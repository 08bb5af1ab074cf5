=====================================================
Run record: third to fifth sign-off of the slice
=====================================================

1 Runs
======

Five sign-off runs of the slice decided this round, all at six or eight
threads on the slice rebuilt from an empty build folder.

=====  ============  ==========================================  =====================
Run    Flow commit   What changed before it                      Verdict
=====  ============  ==========================================  =====================
3      26934e0       none in the slice (rebuild from empty)      FAIL: mutants, record
3a     2a0f890       in_valid removed, arrival register          slack only: FAIL
                     ungated
3b     e6a43f2       ECO on sign-off's extraction                slack only: FAIL
4      2836f9f       rd_* budget 670 ps, earliest 40 ps; ECO     FAIL: sdc, record
                     routes until clean
5      0b92c88       rd_* shift-mode entry; views on sign-off's  PASS
                     extraction (layout unchanged)
=====  ============  ==========================================  =====================

Run 3 passed every check but two. Its mutation check failed to start because
the slice's RTL was edited while the run read it (the bench no longer built
without a mutant), and its record check found no row. Setup was +13.2 ps at
SS and hold +0.43 ps at FF, as in the second sign-off.

2 Cause and fix
===============

Removing in_valid (the top's first sign-off missed ing_valid into the far
slices by 148.4 ps) moved the slice's placement and clock tree. Run 3a then
missed setup by 7.0 ps on ten rd_* inputs::

    fail setup/func/SS: -0.006714 ns (at least 0), rd_addr[52] to
    command_addr[52]$_DFF_P_/D; 10 of 8873 endpoints miss, by 0.03231 ns in all

The command registers were clocked 35 to 42 ps ahead of the mean clock
arrival, and hold repair had put one or two buffers between the port buffer
and each register. The flow read the same paths 30 to 38 ps worse than
sign-off (the port buffer alone 69 ps against 47 ps), so its ECO could not see
which paths sign-off would pass. Run 3b repaired on sign-off's own extraction
and read the same -7.0 ps: the extraction was not the cause.

A rebuild with the rd_* budget moved to 670 ps, with an earliest arrival still
at 0, got six hold buffers on the same paths and read -70 ps in the flow,
because the register was now clocked after the mean at FF. The first flat
timing had left the top 130 ps of setup and 83 ps of hold on these pins, so
the budget became 670 ps with an earliest arrival of 40 ps. The ECO on
sign-off's extraction then touched 2,848 nets and one routing call left 36
shorts and spacing faults, which stopped the views' extraction; the ECO now
routes again until nothing is left (two calls here).

3 Before and after
==================

==================  ===========  ===========  ===========
Figure              Run 3        Run 3a       Run 4
==================  ===========  ===========  ===========
setup, SS           +13.2 ps     -7.0 ps      +51.3 ps
hold, FF            +0.43 ps     +6.9 ps      +10.6 ps
routed cells        n/a          n/a          27,643
cell area           3,720 um2    n/a          3,708 um2
power (virus)       35.1 mW      n/a          36.2 mW
mutants, control    not started  n/a          pass
==================  ===========  ===========  ===========

Run 4's mutation check passed with the slice's own testbench added (16 of 20
control mutants and 28 of 30 over all modules in the check run before it),
and the record check wrote the first rows of runs/signoff.csv.

4 Fifth run
===========

Run 4 failed two items. The sdc check held the new rd_* earliest arrival to
the shift mode's catch-all entry (earliest at most 0), although the command
passes the same tracker logic in every mode; the configuration now gives rd_*
its own shift-mode entry. The record check asked for the pending row of the
record to be removed. Both were configuration changes only.

Run 5, ``signoff run signoff/sgr_slice.toml --record`` on the slice rebuilt in
a fresh build folder with the flow of commit 0b92c88 (the same layout as run
4: 27,643 cells, setup +51.3 ps, hold +10.6 ps), ended::

    PASS  mutants      2 of 2 items passed, 1630 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sgr_slice: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

Its figures stand in runs/signoff.csv: virus power 36.2 mW (the memories at
2 mW each), cell area 3,708 um2, 198,600 um of wire, 26,871 timed endpoints.
The static drop was 0.231% on VDD and 0.227% on VSS against 0.4%.

Run 5 named the build folder by its full path (``-D build=...``), and the
top's third run, reading that report, counted the slices at their Liberty
power alone ("the power of sgr_slice is only what Liberty and power.macro_mw
state"), where its second run had taken each slice's 36.19 mW from the
slice's report. The path's spelling is the only difference seen between the
two slice reports; that it is the cause was not confirmed. A sixth run,
``signoff run signoff/sgr_slice.toml`` with the configuration's own paths,
repeated the result and also compared its figures with the recorded ones::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sgr_slice: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults
