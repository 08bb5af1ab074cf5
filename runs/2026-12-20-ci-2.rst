======================================================
Run record: CI with coverage and the top's equivalence
======================================================

``make ci BUILD=<empty folder> CI_CORES=4`` ran on this machine at commit
8b6cd96's flow (before the PYTHON setting), from an empty build folder, in
17 minutes 18 seconds. CI now has eight steps: the function step adds the
line and branch coverage check, and the flow steps add the top's equivalence
proof.

===================  =======  ==========================================
Step                 Time     Result
===================  =======  ==========================================
ci-model             0 s      FAIL: this shell's python3 has no pytest
ci-flow              37 s     slice through global placement
equiv-slice          11 s     placed slice proved equal to its RTL
ci-early-slice       218 s    SIGNOFF PARTIAL, constraints clean
check-slice          29 s     floorplan and scan targets hold
ci-early-top         398 s    SIGNOFF PARTIAL on the top synthesized with
                              the slice as a black box
equiv-top            8 s      the top's netlist proved equal to its RTL,
                              the slices compared at their pins
ci-function          1038 s   lock, design, bench, mutants and coverage
                              pass
===================  =======  ==========================================

The model step failed because python3 on this machine is an interpreter of
its own without pytest, while CI installs python3-pytest for the system's.
``make ci-model PYTHON=/usr/bin/python3`` then passed all 749 tests in 31 s,
and .ci/run now passes that interpreter.

``.ci/run`` then ran in a fresh clone of commit 2e2bf9e with an empty HOME and
a PATH of /usr/local/bin, /usr/bin and /bin only, at CI's own eight cores. It
installed its packages and ended ``8 passed, 0 failed`` in 12 minutes 55
seconds: ci-model 37 s, ci-flow 44 s, equiv-slice 11 s, ci-early-slice 129 s,
check-slice 33 s, ci-early-top 253 s, equiv-top 10 s, ci-function 732 s.
