=====================================================
Run record: second sign-off of the slice
=====================================================

1 Run
=====

``signoff run signoff/sgr_slice.toml`` on the slice rebuilt from commit d6fb046
(the write command and MBIST commands registered inside the slice) with the
flow of commit c1886e9, 26 minutes, verdict SIGNOFF FAIL on two items only.
Synthesis gave 19,135 cells; the routed slice has 27,765 cells at 64.3%
utilization, on a 139.32 x 70.74 um die that starts at 52.97%.

2 Before and after
==================

The items that failed in the first run compare as follows.

================  ===========================  ===========================
Item              First run (07:26)            Second run (09:04)
================  ===========================  ===========================
IR VDD / VSS      0.834% / 0.795%              0.203% / 0.217% (limit 0.4%)
setup, SS         -38.5 ps (wr_addr to macro)  +13.2 ps (rd_addr register)
hold, FF          -23.8 ps (bist_addr)         +0.43 ps (rd_addr register)
electrical        25 ports unbuffered          pass
sdc, rtl, gatesim fail                         pass
mutants control   not run                      65% (13 of 20) against 70%
record            no row                       no row
================  ===========================  ===========================

3 Cause and fix
===============

The IR hot spot sat in the short rows of the macro pin channels, where the
macro clock buffers drew their current along 2.5 um of M1 and M2 rail from the
one M5 strap pair of each channel; a proxy run reproduced the 5.84 mV exactly.
M5 straps now run at a 2.7 um pitch phased to the channels, and a channel of
7.84 um with a 0.8 um halo puts every row end beside a macro within 0.61 um of
a strap pair. An intermediate run at 5.4 um spacing still left the rows west
of the first macro 2.4 um from a strap (VSS 0.410%).

The seven surviving control mutants are the clock-gate enables of the write
and read data registers (stuck at 1, or their reset term removed), the reset
term that opens the gates during reset, and the reset of the read-command
valid, which is reloaded from rd_valid during reset anyway. Those registers
hold no reset value and their extra loads are never used, so no port shows a
difference; the command's equivalence proof did not finish on them. They stand
in the pending list.

4 Not checked
=============

Hold at FF is +0.43 ps on the rd_* input registers; flat timing across the
levels reads hold inside a block a few picoseconds worse, so the top may see
it fail. The macro's timing rests on its typical-only view with a 10% derate,
so the macro paths are estimates.

5 Grid at the specification's memory load
=========================================

A later run of the power and IR checks alone (commit ccab099, run
slice-ir-2mw) added 1.0 mW to each macro, so that each draws the 2.0 mW of a
macro read and written every cycle, which the one-lane virus does every other
cycle. The slice then drew 35.1 mW (16.1 mW of it in the macros) and dropped
0.217% at most, against its 0.4% share; at 1.25 times the virus power that is
0.27%.
