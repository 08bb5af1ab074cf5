=====================================================
Run record: CI from an empty build folder
=====================================================

``make ci`` ran in a fresh clone of commit 2ae028d with an empty build folder
and an empty HOME, at four cores (``CI_CORES=4 THREADS=4``; CI itself uses
eight). Every step passed in 16 minutes 40 seconds:

===================  =======  ==========================================
Step                 Time     Result
===================  =======  ==========================================
ci-model             41 s     749 reference-model tests pass
ci-flow              48 s     slice through global placement
equiv-slice          14 s     placed, scan-stitched slice proved equal
                              to its RTL (scan_en and test_mode held at 0)
ci-early-slice       223 s    SIGNOFF PARTIAL, constraints clean
check-slice          33 s     floorplan and scan targets hold
ci-early-top         409 s    SIGNOFF PARTIAL on the top synthesized with
                              the slice as a black box
ci-function          959 s    lock, design, bench and mutants pass
===================  =======  ==========================================

The mutation check caught enough of both draws. Its survivors were a read
enable held high in MBIST mode (extra reads that no compare uses), the reset
terms of the tag-storage clock gates, and a write-data gate's reset term;
none of these registers holds a reset value, so no port shows the change.
