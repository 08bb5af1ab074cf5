=====================================================
Run record: lane count from the first placement
=====================================================

1 Purpose
=========

The specification sets ALIGN_LANES to the value whose placed total of eight
slices and the top lies nearest 206,000 cells. Both settings were synthesized
and placed from the same RTL (lane of commit 8e7272e, slice flow of commit
3156a43) with four threads, through ``make slice-place``.

2 Results
=========

The counts below are the flow's own (``*.cells.json``). Placed cells exclude
tap cells, as the sign-off's placed_cells figure does. The top was placed once,
from the RTL of the same day, with the slices as hardened blocks.

==========================  ==========  ==========
Figure                      two lanes   one lane
==========================  ==========  ==========
slice cells, synthesized    32,051      17,964
slice flops                 5,690       3,462
slice cells, placed         35,410      20,082
slice taps                  3,143       2,975
slice utilization, placed   59.0%       47.9%
slice worst setup at SS     +21.4 ps    +2.9 ps
top cells, placed           22,428      22,428
all cells, placed           305,708     183,084
distance from 206,000       99,708      22,916
==========================  ==========  ==========

3 Decision
==========

One lane is nearer, so ALIGN_LANES is 1. An earlier, larger lane had given
38,762 and 21,167 synthesized cells; decoding the op and format once and
sharing the compare tree brought the two-lane slice down by 11%, far from the
roughly 22,000 that two lanes would need to come nearest. With one lane every
row takes two cycles in the lane, the tracker leaves a gap after each grant,
the latency is 15 cycles against the bound of 15, and the throughput is 500
rows per 1,000 cycles, against the goal of 1,000. The change was reviewed
again before layout (doc/design_review.rst, section 3).

4 Not checked
=============

Hold was not repaired at placement in either run (worst -52 ps at SS, both
settings, at the ports into the macros). The top's count is from its first
placement and will move with its own repairs.
