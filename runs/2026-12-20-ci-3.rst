==============================================================
Run record: CI from a fresh clone after the timing-aim change
==============================================================

``.ci/run`` ran in a fresh clone of commit c971856, with only PATH set in the
environment, an empty HOME and CI_CORES=6, from an empty build folder, in
826 seconds. The commit has both levels' hooks on the timing aim by tables
alone, so the CI flow steps ran the slice through global placement with the
new aim.

===================  =======  ==========================================
Step                 Time     Result
===================  =======  ==========================================
ci-model             30 s     749 model tests pass
ci-flow              38 s     slice through global placement
equiv-slice          10 s     placed slice proved equal to its RTL
ci-early-slice       189 s    SIGNOFF PARTIAL, constraints clean
check-slice          25 s     floorplan and scan targets hold
ci-early-top         330 s    SIGNOFF PARTIAL on the top synthesized with
                              the slice as a black box
equiv-top            12 s     the top's netlist proved equal to its RTL,
                              the slices compared at their pins
ci-function          791 s    lock, design, bench, mutants and coverage
                              pass
===================  =======  ==========================================

The last line read ``8 passed, 0 failed``, and the script exited 0.

A second run, on commit b7776c9 (the timing aim set once in the shared hook),
in a fresh clone under the same settings, passed all eight steps in 756
seconds, each step passing as in the table below.

===================  =======
Step                 Time
===================  =======
ci-model             23 s
ci-flow              26 s
equiv-slice          7 s
ci-early-slice       141 s
check-slice          22 s
ci-early-top         274 s
equiv-top            8 s
ci-function          728 s
===================  =======
