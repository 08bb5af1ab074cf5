=================================================================
Run record: release 1.0, both levels from a fresh clone
=================================================================

1 What was run
==============

A fresh clone of commit d0a7832, with build/ a link to an empty folder, ran
``make signoff`` at the fixed thread counts (slice 8, top 6, sign-off 8). The
slice went from synthesis to its views in 11 minutes, and its whole sign-off
(run slice-signoff-9a) ended SIGNOFF PASS.

The top's build, started in the background by the target while the slice's
sign-off ran, stopped at once: both make processes judged the slice's first
stamp and wrote the same temporary file.

::

    mv: cannot stat 'build/sgr_slice/2_floorplan.stamp.new': No such file or directory
    make[1]: *** [Makefile:117: build/sgr_slice/2_floorplan.stamp] Error 1

The top was then built in the same clone with ``make top-gds top-picture
signoff/sgr_top.power.toml`` (28 minutes), while the target waited, and the
target went on to the top's sign-off. The race is mended in the Makefile
(f56d049): the whole run calls the slice's sign-off with SLICE_READY=1, so
that only the background build judges the slice's stamps.

While the top's sign-off ran, the power check was found to read the
workload run from its start, so that power-up, settling and the drain thinned
the virus out. The run was stopped, both configurations were given the
steady-state window that the run prints (231b561), the clone was brought to
that commit, and both levels' sign-offs were run again by the commands of the
make targets, on the same layouts:

::

    signoff run signoff/sgr_slice.toml -D build=build -j 8 --record --out build/signoff/sgr_slice
    signoff run signoff/sgr_top.toml -D build=build -D slice_views=build/views -j 8 --record --out build/signoff/sgr_top

They were run directly and not through make because the configuration file
was then a prerequisite of every stage's extraction, and make would have
extracted every stage again to the same result; that dependence is removed
too (3dfbb9f). The maps before the IR stage were run the same way, with
``--only power,ir -D stage=10_eco``. The project's own checks ran with make.

The layouts of this clone equal those of the experimental build that led to
them byte for byte (DEF, netlist, GDS and sign-off extraction of both levels'
final stages).

2 Wall times
============

=====================================================  ===============
Step                                                   Wall time
=====================================================  ===============
slice, synthesis to views (in make signoff)            11 min
top, synthesis to GDS and extraction (by hand)         28 min
slice whole sign-off, first (slice-signoff-9a)         about 27 min
slice whole sign-off (slice-signoff-9)                 23 min
top whole sign-off (top-signoff-6)                     88 min
maps before the IR stage, slice and top                15 and 18 min
own checks (make checks, then make check-ir)           about 15 min
slice under the release bars (slice-release-1)         29 min
top under the release bars (top-release-1)             88 min
make handoff (views of the top, folders)               2 min
=====================================================  ===============

The sign-off runs went side by side with the maps and the checks, on 8 and 6
cores, so their times overlap; from the clone's start to the top's sign-off
verdict took 2 h 55 min.

3 Verdicts
==========

The last lines of the whole runs read:

::

    SIGNOFF PASS sgr_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN sgr_top (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults, record

and those under the release bars:

::

    SIGNOFF PASS sgr_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL sgr_top (not signed off): 28 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, faults

Under the release bars an open item fails, so the top's run fails on the two
pending goals and on nothing else; its record check, which compares the
figures with runs/signoff.csv, passed. The lock check has nothing to compare in a clone outside the project's usual
place; the limits files of the clone are those of the project. The goals
check of the top reads:

::

    bench_rows_per_kcycle | pass | 500 (at least 500)
    bench_bf16_rows_per_kcycle | fail | 500 (at least 1000)
    bench_fp8_rows_per_kcycle | fail | 500 (at least 1000)
    bench_row_latency_cycles | pass | 15 (at most 15)
    die_area_um2 | pass | 1.0223e+05 (at most 1.0223e+05)

Both failing rows stand on the pending list with this figure and its cause.

4 Figures against the README's targets table
============================================

Each figure of the README's table was compared with these runs line by line;
the table follows them.

==================================  ====================  ====================
Figure                              Slice                 Top
==================================  ====================  ====================
setup slack, worst mode and corner  +23.9 ps (func, SS)   +79.8 ps (func, SS)
hold slack, worst                   +5.0 ps               +2.7 ps (FF)
static IR drop, VDD and VSS         0.220%, 0.248%        1.630%, 1.504%
power on the virus                  34.45 mW              290.7 mW
control mutants caught              17 of 20              15 of 20
coverage, lines and branches        100%, 100%            99.5%, 96.8%
cells, final stage                  22,954                26,731
SLVT share                          4.94%                 15.03%
==================================  ====================  ====================

Flat timing of both levels (run flat-5, make check-flat-timing) passed in
every mode at both corners: +23.5 ps of setup at SS and +2.7 ps of hold at FF
between registers, core-clock skew 77.5 ps at SS and 55.1 ps at FF. The other
own checks passed: scan shift through 16 slice chains and 18 top chains, no
unknown control output after each reset on the RTL and on the synthesized
netlists, 210,363 cells with 6.22% SLVT, and the IR margin of 2.312% on VDD
and 2.191% on VSS at 1.25 times the virus power. make checks-broken saw each
of its six damaged inputs fail.

5 Hand-off
==========

make handoff wrote build/handoff/sgr_slice (23 files, 225 MB) and
build/handoff/sgr_top (23 files, 520 MB), each with its manifest. The
manifests name commit 3dfbb9f with the suffix -dirty: the only change in the
clone was runs/signoff.csv, which the runs with --record had rewritten. The
virus activity covers 406 ns to 6,951 ns (core_clk cycles 446 to 7,646).

6 CI
====

``.ci/run`` passed all eight steps in fresh clones with an empty HOME and
PATH alone set, on CI_CORES=6: on commit 21b9022 in 877 s (run ci-6) and on
commit f1e26f3 in 888 s (run ci-7), whose longest step, the sign-off
command's lock, design, bench, mutants and coverage checks, took 852 s.

7 Not checked
=============

- make model was not run again; its last run is that of commit 1df5c09.
- The IR stage missed its targets (runs/2026-12-21-closure.rst).
- The whole make signoff did not run unbroken in one call, for the reasons of
  section 1.

