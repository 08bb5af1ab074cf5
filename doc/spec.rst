=================================
Seagull-RED specification
=================================

1 Design
========

Seagull-RED is the in-network reduction engine of a switch-attached collective
NIC. Eight contributor ports deliver 512-bit flits with a group tag. Eight
identical slices each keep 64 bits of every flit in one 128 x 64 buffer per
contributor, and once all of a group's contributors have written a row, the
eight buffers are read together and an eight-operand tree reduces the row. One
reduced row leaves per cycle on a 512-bit result port while all contributors
stream. The block is built in ASAP7 at 1.1 GHz with 64 SRAM macros and is signed
off on the static IR drop of a power-virus workload.

What is seen at the ports and registers, including the arithmetic, is specified
in the Seagull-RED interface document. This document gives the structure,
the physical design and the budgets behind it.

1.1 Block diagram
-----------------

Flits enter on the west edge of the top. The data bits of contributor c run
straight east across a control column into the slices, 64 bits to each slice.
The valid bits and tags go to the middle of the column, where the top registers
each accepted flit's write command (valid, slot), advances that contributor's
write pointer and writes the tag into a tag FIFO. The row-ready tracker, also in
the middle of the column, looks at the registered heads of the eight tag FIFOs,
grants one ready group per cycle and broadcasts the read command north and
south to all eight slices. Each slice reads the masked buffers, registers the
read data, reduces it in an eight-stage tree and loads its east output
register. The top's egress sideband pipeline delivers egr_valid and egr_group
in the same cycle. Credit return sits next to the tracker and drives
ing_credit at the middle of the west edge.

A north band holds the AHB-Lite slave and group table (hclk), the TAP (tck) and
the MBIST controller (core_clk). MBIST commands run down the column through a
register pipeline to a collar in every slice.

1.2 Levels and names
--------------------

The slice is hardened once and placed eight times. The cell figures are
planned estimates (section 12).

=======  =========  =============================  ===================================
Level    Module     Instances                      Planned placed cells
=======  =========  =============================  ===================================
top      sgr_top    one                            14,000 of its own
slice    sgr_slice  u_slice0 (north) to u_slice7   24,000 each
=======  =========  =============================  ===================================

Slice s owns row bits 64s+63 to 64s. Inside a slice the buffers are u_buf0 to
u_buf7 (sgr_buf_ram), one per contributor, each holding the macro as u_ram.
Clock gates, synchronizers, the reset synchronizer and the macros sit behind the
wrappers sgr_icg, sgr_sync, sgr_reset_sync and sgr_buf_ram.

2 Changes to the architecture plan
==================================

The specification departs from the architecture plan in the points below, each
for the reason given. The interface document carries every one of them.

+--------------------------------------+----------------------------------------------------------------+
| Change                               | Reason                                                         |
+======================================+================================================================+
| FP8 fields of 13 bits (E4M3 g = 5,   | With three guard bits, seven E5M2 sticky bits weigh 7/32 of    |
| E5M2 g = 6) instead of 2p+4          | the result's last place, more than half of it, and 1.0 + 7 x   |
|                                      | 2^-14 rounded to 1.25 under RNE. Seven sticky bits stay below  |
|                                      | half a last place when 2^g > 14. Four 13-bit fields still fit  |
|                                      | the 52-bit lane.                                               |
+--------------------------------------+----------------------------------------------------------------+
| Slice input in_valid added           | The wr_data register of each contributor loads only when a     |
|                                      | flit arrives, through its own clock gate. The write command    |
|                                      | comes a cycle later than the data, so wr_valid cannot serve.   |
+--------------------------------------+----------------------------------------------------------------+
| Slice input rd_group dropped         | The slice does not use the group. egr_group travels in the     |
|                                      | top's sideband pipeline.                                       |
+--------------------------------------+----------------------------------------------------------------+
| First credit held off for 16 cycles  | A sender that left reset after the block missed the first      |
|                                      | credits, which were then lost for good.                        |
+--------------------------------------+----------------------------------------------------------------+
| Ingress closed after MBIST until a   | Flits sent during MBIST were lost with their credits, so       |
| core reset                           | groups hung or paired rows with the wrong flits. Only a core   |
|                                      | reset restores the credits on both sides.                      |
+--------------------------------------+----------------------------------------------------------------+
| MBIST start bit reset by trst_n      | With tck static and trst_n low in the product, a synchronously |
| asynchronously, non-scan             | reset start bit kept its power-up value and could run MBIST    |
|                                      | after the core reset, closing ingress.                         |
+--------------------------------------+----------------------------------------------------------------+
| STATUS.empty and a drain procedure   | After an hclk reset alone, contributors at different rows were |
| after an hclk reset                  | paired into one row without an error once groups were enabled. |
+--------------------------------------+----------------------------------------------------------------+
| Reserved codes and an empty mask are | Such an entry has no defined result. Discarding its flits with |
| treated as disabled                  | a discard flag is visible to software.                         |
+--------------------------------------+----------------------------------------------------------------+
| A start bit held at 1 across a core  | A start bit left at 1 would otherwise run MBIST again after    |
| reset does not start MBIST           | every core reset and close ingress.                            |
+--------------------------------------+----------------------------------------------------------------+

3 Clocks, resets and modes
==========================

3.1 Clocks
----------

The three clocks are asynchronous to each other. Uncertainty is 30 ps for setup
and 8 ps for hold on every clock. Timing is signed off at SS (0.63 V, 100 C)
with 5% OCV, and hold also at FF.

=========  =========  =======  =====================================================
Clock      Func       Shift    Domain
=========  =========  =======  =====================================================
core_clk   0.909 ns   10 ns    slices, ingress, tracker, credits, egress, MBIST
hclk       2.0 ns     10 ns    AHB-Lite slave, group table, STATUS
tck        20 ns      10 ns    TAP and its data registers
=========  =========  =======  =====================================================

Every crossing goes through sgr_sync (two flip-flops) or is a qualified crossing
whose data is held stable by a synchronized qualifier. These crossings are
listed below.

======================  ============  ===============================================
Signal                  Direction     Method
======================  ============  ===============================================
group entry enable      hclk to core  sgr_sync, one per entry
group entry fields      hclk to core  captured when the synchronized enable rises
sticky and live flags   core to hclk  sgr_sync, one per bit
flag clear              hclk to core  toggle through sgr_sync
MBIST start             tck to core   sgr_sync
done, running, refused  core to tck   sgr_sync
fail flags              core to tck   captured only while the synchronized done is set
======================  ============  ===============================================

3.2 Resets
----------

core_rst_n asserts asynchronously and is synchronized once, at the top, in
sgr_reset_sync. Its output core_srst_n is the synchronous reset of every core
register, top and slice, and reaches them in the same cycle as a timed net.
With test_mode set, the wrapper passes core_rst_n straight through so that the
reset is controllable in test. hresetn is deasserted synchronously to hclk by
the AHB system and is used directly as the hclk domain's synchronous reset,
timed as an AHB input. A second synchronizer would drop a transfer in the first
cycle after release. trst_n resets the TAP controller, the instruction
register and the MBIST start bit asynchronously, also while tck is stopped.
Every other flip-flop has a synchronous reset or, in the datapath, none,
because ASAP7's scan flip-flops have no asynchronous reset.

A clock gate is open while its domain's reset is asserted (enable or not reset),
so that every gated register takes its reset value. What a reset of one domain
alone does is given in the interface document (section 7).

3.3 Modes
---------

Both levels are timed in three modes, under these names in the constraints and
limits.

+-------+------------+------------------------------------------+--------------------+
| Name  | Mode       | Case analysis                            | Clocks             |
+=======+============+==========================================+====================+
| func  | functional | scan_en = 0, test_mode = 0, MBIST idle   | as in section 3.1  |
+-------+------------+------------------------------------------+--------------------+
| shift | scan shift | scan_en = 1, test_mode = 1               | all at 10 ns       |
+-------+------------+------------------------------------------+--------------------+
| mbist | MBIST      | test_mode = 0, MBIST running             | as func            |
+-------+------------+------------------------------------------+--------------------+

4 Pipeline and latency
======================

The flit is at the port in cycle 0, and edge n ends cycle n-1. The edges of one
row that completes in cycle 0 are as follows.

=====  ==========================================  ====================================================
Edge   Slice                                       Top
=====  ==========================================  ====================================================
1      wr_data registered (in_valid)               write command registered, pointer advanced
2      buffer write                                tag FIFO write, head state updated
3      read command registered                     decision in cycle 2 and broadcast, slot freed
4      buffer read
5      read data registered
6-13   tree stages (section 5.2)                   sideband pipeline carries valid and group
14     east output register                        egr_valid and egr_group registered
=====  ==========================================  ====================================================

The row therefore leaves 14 cycles after it completes, one cycle inside the
bound of 15. The decision and its broadcast to all slices take exactly one
cycle (cycle 2), and the remaining 13 cycles are fixed by the port registers,
the SRAM write and read and the tree. The reserve of one cycle is kept for a
stage that timing closure may need in the tree. A row blocked behind rows
granted ahead of it waits one cycle for each, and the bound applies to a row
that nothing holds back.

5 Slice datapath
================

5.1 Buffers
-----------

Each contributor has one 128 x 64 1R1W buffer per slice (the kit's
fakeregfile_128x64), so a contributor can run 128 flits ahead. The macros'
wmask pins are tied high, and with test_mode set the read and write enables are
held off. The top keeps every pointer and every buffered flit's tag (8 x 128 x
3 bits in flip-flops), and the slices act only on the write and read commands
that the top sends, so all slices stay in step by construction. A fired row
reads the masked buffers in one cycle, and the read data is registered before
any logic.

5.2 Lanes and tree
------------------

The sizing parameter ALIGN_LANES is 2 (1 is allowed). Each lane reduces one
32-bit element of the eight operands per cycle, or the two BF16 or four FP8
elements that fall in its 32 bits, in a 52-bit field. Two BF16 fields take 40
bits and four FP8 fields 52 bits, so one lane width serves every format. With
two lanes every format gives one row per cycle.

The tree has eight stages between the read-data register and the east output
register. They hold, in order, the special-value decode and exponent compare,
the alignment shift with its sticky bits, the adder tree, leading-one
detection and normalization, rounding, and overflow handling and packing. The
split of these steps over the eight stages is set in the RTL for timing. INT32,
min, max and the bitwise operations pass through the same stage registers, so
every operation has the same latency.

5.3 Why two lanes
-----------------

One lane makes every row take two cycles (low 32 bits, then high 32 bits). The
FP32 virus then reads each macro only every other cycle, the throughput falls
to 500 rows per 1000 cycles against the required 1000, and the latency rises
to 15, with no reserve. The requirements accept one lane only if trial
synthesis runs large. ALIGN_LANES is set after the first synthesis and
placement to the value whose total placed cell count lies nearest 206,000. If
one lane is chosen, the design is reviewed again before layout, and the
throughput and the virus's access rate go on the pending list.

5.4 Arithmetic
--------------

The operations, the FP sum with its extended fields and sticky bit, the
rounding modes, subnormals, NaN, infinity, overflow and E4M3 saturation are
specified bit-exact in the interface document (section 4). The reference model
in model/ implements the same steps.

6 Memories and MBIST
====================

The 64 macros are fakeregfile_128x64 (8.36 x 33.6 um, all pins on one vertical
edge on M4, M1 to M4 blocked). The project writes its own behavioural model,
because the kit's model has other ports. The kit's Liberty view is typical
only, so macro timing carries a 10% derate and every figure that rests on it is
an estimate. Memory power is modelled at 2.0 mW per macro when read and written
every cycle at 1.1 GHz, in proportion to accesses, in a view generated into
build/ from the kit's Liberty with only the power changed.

The MBIST controller runs March C- on all 64 macros in parallel at core_clk.
With a 1-bit data background it performs the elements up(w0), up(r0,w1),
up(r1,w0), down(r0,w1), down(r1,w0) and up(r0), 10 operations per word and
1280 for the 128 words. With the column pipeline and the read latency a run
finishes well inside the 2048 cycles that the interface allows. Each slice's
collar compares the read data with the expected background and keeps one
sticky fail flag per macro. The TAP starts a run and reads done and the 64 fail
flags. A start is refused unless every buffer is empty and the ingress registers
hold no flit, so that no stale partial row survives a run.

7 DFT
=====

7.1 Scan
--------

The design uses full scan. Chains never mix clock domains. Each slice has K = 16
chains, stitched by location after global placement. The top has S = 18 chains.
Chain k of the top (k from 0 to 15) runs through the top's own core segment
and then chain k of u_slice0 to u_slice7. Chain 16 holds the hclk flip-flops and
chain 17 the tck flip-flops. Scan ports are declared in the RTL so that the
slice's LEF and RTL agree. The chain lengths below are estimates from the
planned flip-flop counts.

======  =====================================  ===================
Chain   Contents                               Length, estimate
======  =====================================  ===================
0-15    top core segment, then eight slices    about 2,300
16      hclk (group table, AHB slave)          about 200
17      tck (TAP data registers)               about 110
======  =====================================  ===================

Sixteen core chains keep a chain near 2,300 flip-flops, 23 us per load at
100 MHz, while the top needs only 36 scan pins on its south edge.

7.2 Flip-flops outside the scan chains
--------------------------------------

A few flip-flops are left out of the chains. Each has a reason.

+--------------------------+------------------------------------------------------------------+
| Flip-flops               | Reason                                                           |
+==========================+==================================================================+
| sgr_reset_sync (two)     | Asynchronous assertion needs DFFASRHQNx1, which has no scan      |
|                          | input. In test the wrapper bypasses them.                        |
+--------------------------+------------------------------------------------------------------+
| sgr_sync stages          | Their inputs come from another clock. Scanning them would mix    |
|                          | domains in a chain.                                              |
+--------------------------+------------------------------------------------------------------+
| TAP controller and       | IEEE 1149.1 requires their asynchronous reset by trst_n, also    |
| instruction register     | with tck stopped, and ASAP7's scan flip-flops have none.         |
+--------------------------+------------------------------------------------------------------+
| MBIST start bit          | Reset asynchronously by trst_n for the same reason (section 2).  |
+--------------------------+------------------------------------------------------------------+

7.3 Clock gates
---------------

Clock gates are ICGx1 cells behind sgr_icg, with scan_en as their test enable.
They gate each contributor's wr_data register (in_valid), the read-data
register, every tree stage, the east output register, the tag FIFO entries,
the group table, the MBIST logic and the TAP data registers. Every gate is open
while its domain's reset is asserted.

8 Floorplan
===========

8.1 Slice
---------

The slice is long east-west, about 2:1. Its outline follows from the planned
cell count at 53% starting utilization. The mean cell area is an assumption,
taken near that of a netlist with one scan flip-flop (SDFHx1, 0.36 um2) in
six cells and small gates and buffers for the rest. Every figure in this table
is an estimate to be replaced by the first synthesis.

==================================  =============================  ============
Quantity                            Derivation                     Value
==================================  =============================  ============
placed cells                        plan                           24,000
mean cell area                      assumed                        0.20 um2
cell area                           24,000 x 0.20                  4,800 um2
placement area at 53%               4,800 / 0.53                   9,060 um2
macro area                          8 x 8.36 x 33.6                2,250 um2
core area                           9,060 + 2,250                  11,310 um2
outline at 2:1                      150 x 76                       11,400 um2
==================================  =============================  ============

The eight macros stand in one row along the north edge, flush with it, as
four facing pairs. In each pair the west macro is mirrored, so that both pin
edges face a channel of 6 um between them. The row is 4 x (2 x 8.36 + 6) =
91 um long and starts at the west end, leaving about 59 um east of it for
the tree's last stages and the output registers. The south band, 76 - 33.6 =
42 um high, carries the data west to east: wr_data registers at the west edge,
write data north into the pin channels, read-data registers at the channel
mouths, the tree, and the output registers at the east edge.

The channel width follows from the vertical routes that leave a pair of
macros. Each pair brings out about 290 signals (2 x 64 write data, 2 x 64 read
data and 2 x 16 address, enable and clock). A 6 um channel offers 166 M3 and 125
M5 tracks, and M5 over the two macros, which block only M1 to M4, adds about
280 tracks after the power straps. The demand is about half the supply, an
estimate to be checked by the first global route.

The west-edge pins carry 512 wr_data bits aligned with the top's ingress pins,
so ingress wires cross the column straight, and about 200 command, MBIST,
scan, clock and reset pins. The 76 um edge offers 1,583 M4 tracks. wr_data
takes every third M4 track (527 places for 512 pins) and the rest go on M6
(every third of 1,187 tracks, 396 places). res_data leaves on the east edge,
aligned with the top's egress pins.

8.2 Top
-------

The slices stand north to south in one column, all in R0, with plain channels
of 10 um, the most the requirements allow. A control column 14 um wide runs
along the west edge and a north band holds the AHB slave, group table, TAP and
MBIST controller under their north-edge pins. The outline is derived below and
is an estimate until the first synthesis of the slice.

==================  =====================================  =============
Quantity            Derivation                             Value
==================  =====================================  =============
slice stack         8 x 76 + 7 x 10                        678 um
north band          cells need about 7 um, set to 22 um    22 um
height              678 + 22                               700 um
width               14 (column) + 150 (slice) + 2 (east)   166 um
area                166 x 700                              0.116 mm2
==================  =====================================  =============

The north band's cells fill about 7 um of its width. It is set to 22 um so that
a slice that grows by 2 um in height after its first synthesis does not move the
top's outline or its north pins.

The column's middle holds the tracker, the tag FIFOs, the write pointers and
credit logic, with ing_valid, ing_group, ing_credit, core_clk and core_rst_n
pinned at the middle of the west edge, in the channel between u_slice3 and
u_slice4 (10 um, 69 places on every third M4 track for 42 pins). Its length
holds the broadcast repeaters, the MBIST pipeline and the scan links. About 190
signals run its full length (73 read command, 64 write command, 8 in_valid, 22
MBIST, the scan links and the reset), against 291 M5 and 218 M7 tracks in 14 um.

The top's west edge takes 4,096 ingress data pins, and slice s's 512 lie within
its own 76 um of rows on every third M4 track (527 places), so they cross the
column straight into the slice. The egress pins lie on the east edge within
each slice's rows. AHB-Lite and the TAP pins sit on the north edge, scan on the
south edge. Slices route M1 to M6 and the top M1 to M7. M8 and M9 carry power
only.

9 Clocking
==========

core_clk enters at the middle of the west edge. The top's tree runs north and
south in the column to each slice's clock pin and to the top's registers, and
is balanced against the slices' own insertion delay, taken from the slice's
timing view. Every core_clk register, top and slice, must lie within a 100 ps
window at each corner, as measured by the project's flat timing script. hclk
and tck have small trees in the north band.

10 Power grid and IR drop
=========================

Bumps sit at 50 um pitch over the whole die, VDD and VSS alternating. Sign-off
feeds each rail at its bumps' pads on the top straps, never over every strap.
The top's grid runs on M7 to M9, with wide M8 and M9 straps under every pad, and
meets the slices' M6 straps, which are the slices' power pins. Inside the slice,
the cells' rails are strapped on M5 and M6, and the M5 straps cross the macros
and drop onto their M4 power pins.

The IR limit is 3% per rail at 1.25 times the virus power. Static drop scales
with power, so at virus power the limit is 3% / 1.25 = 2.4%. The drops of the
two levels add, so the limit is shared between them.

======  ==============  =====================
Level   Share           At 0.63 V
======  ==============  =====================
top     2.0%            12.6 mV
slice   0.4%            2.5 mV
total   2.4%            15.1 mV
======  ==============  =====================

The top takes the larger share because its grid carries the whole block's
current from the bumps to the slices' pins. The memories alone draw 64 x 2 mW =
128 mW over 0.116 mm2, about 1.1 W/mm2, so an early IR run on the first placed
top sets the strap widths. The hot spots over the reduction trees and their
clock buffers are cleared by added straps and vias or by spreading those
buffers, without giving back setup, hold or skew. The IR maps before and after
are hand-off items.

11 Timing budgets
=================

11.1 Top ports
--------------

The top's port budgets are locked. They count from the mean clock arrival, in
func and mbist modes, with BUFx2_ASAP7_75t_R drivers and 4 fF loads on every
port.

==================  =========  ========
Port                Direction  Budget
==================  =========  ========
ing_*               input      410 ps
ing_credit          output     365 ps
egr_*               output     455 ps
ahb_*               both       1.0 ns
==================  =========  ========

11.2 Slice ports
----------------

Each slice budget is the top's budget plus the top's port buffer, its wire and
half the 100 ps skew window. For ports driven from top registers, the top's
register and wire take the place of the external budget. The figures below
are first budgets, to be checked by the flat timing script at SS and FF.

+-------------------+-----------+--------------------------------------------------+--------+
| Port              | Direction | Derivation                                       | Budget |
+===================+===========+==================================================+========+
| wr_data           | input     | 410 + 58 (buffer, 14 um wire) + 50 (half skew)   | 520 ps |
+-------------------+-----------+--------------------------------------------------+--------+
| in_valid          | input     | as wr_data                                       | 520 ps |
+-------------------+-----------+--------------------------------------------------+--------+
| wr_valid, wr_addr | input     | top register, up to 350 um of column, + 50       | 500 ps |
+-------------------+-----------+--------------------------------------------------+--------+
| rd_*              | input     | decision, broadcast over 350 um, + 50            | 700 ps |
+-------------------+-----------+--------------------------------------------------+--------+
| bist_*            | input     | column pipeline register and wire, + 50          | 500 ps |
+-------------------+-----------+--------------------------------------------------+--------+
| res_data          | output    | 455 + 37 (wire, buffer) + 50 (half skew)         | 550 ps |
+-------------------+-----------+--------------------------------------------------+--------+

The slice keeps 909 - 700 - 30 = 179 ps for its rd_* input paths, so the
command goes straight to the read-command register at the west edge.

SLVT cells are at most 32% of all cells, counted by the project's script.

12 Cell budget
==============

The requirements count cells as placed. Placement adds port buffers (about
4,800 at the top and 750 per slice), hold buffers on the macros' inputs (the
macro needs 50 ps of hold at every corner) and clock tree buffers. The counts
after synthesis and after placement are recorded in the run records and
entered here.

======  ===================  ==================  ==============  ==============
Level   Synthesized, plan    Placed, plan        Synthesized     Placed
======  ===================  ==================  ==============  ==============
slice   about 22,000         about 24,000        not yet run     not yet run
top     about 9,000          about 14,000        not yet run     not yet run
all     about 185,000        about 206,000       not yet run     not yet run
======  ===================  ==================  ==============  ==============

The locked ceilings are twice the planned placed counts (48,000 per slice and
28,000 for the top).

13 Protocol models
==================

The credit loop, the buffers and row grants are checked in Murphi before the
RTL (make model, outside CI). The message model takes three contributors,
three groups with masks {0,1}, {1,2} and {0,2}, and buffers of two slots, the
smallest size at which a write can meet a read in one buffer and the pointers
wrap. It leaves out the 128-slot wrap, the hold-off length, the stall counter,
the clock-domain crossing of the group table and all cycle timing, which the
cycle-level tracker model and the testbench cover. Their results and the
decisions they forced are recorded in the run records, and each counterexample
becomes a testbench case. They have not yet been run.

14 Risks
========

The exponent compare and alignment of 512 bits of macro read data set the
slice's clock and draw the most virus power, so the read data is registered
first and each step has its own stage. The decision and broadcast cycle spans
about 350 um from the middle of the column, so the tracker's logic depth is
kept short. The write command crosses the same distance to the macros' write
pins in one cycle, so its registers sit at the column's middle next to the
ingress valid pins. The FP sum is not the correctly rounded exact sum in every
case (interface, section 4.2), which the collective layer must accept.
