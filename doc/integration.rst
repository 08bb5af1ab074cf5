===============================
Seagull-RED integration notes
===============================

1 Block
=======

Seagull-RED is delivered as one hard block, sgr_top, which contains eight
placed instances of the hardened slice sgr_slice. The NIC carries two engines,
one per switch plane, each an instance of sgr_top. The ports, registers and
arithmetic are specified in the Seagull-RED interface document, and the
structure and budgets in the Seagull-RED specification.

2 Views
=======

The Makefile builds the hand-off views of both levels into build/. The
integrator needs those of sgr_top. The slice views are needed only to rebuild
the top.

=================  ===================================================
View               Contents
=================  ===================================================
GDS                merged layout, slices and macros included
LEF                abstract with pins, blockages on M1 to M7, power pins
Liberty            timing model at SS (0.63 V, 100 C) and FF
netlist            Verilog gate-level netlist
SPEF               extracted parasitics at each corner
SDC                constraints per mode (func, shift, mbist)
=================  ===================================================

Timing that rests on the macros' typical-only Liberty view carries a 10%
derate and is an estimate.

3 Clocks and resets
===================

core_clk (1.1 GHz), hclk (500 MHz) and tck (50 MHz) are asynchronous to each
other and must come from independent sources or be constrained as asynchronous
at the chip level. core_clk enters at the middle of the west edge. In scan
shift every clock runs at 100 MHz.

core_rst_n can be asserted asynchronously and is synchronized inside the
block. Every contributor's sender and its credit counter must be reset by the
same core reset and be out of reset within 16 core_clk cycles after core_rst_n
is released, because the block returns its first credits after that. hresetn
must be deasserted synchronously to hclk, as AHB-Lite requires, because the
block uses it without a synchronizer. trst_n must be held low in functional use,
with tck static, so that MBIST cannot start.

4 Traffic rules
===============

The contributors must follow three rules.

* A flit is sent only against a credit, and a sender counts one credit per
  cycle in which ing_credit is high.
* Every contributor sends its own rows in one global row order, the order in
  which the collective scheduler issues rows. A common order for each pair of
  contributors is not enough and can deadlock.
* Software changes a group entry only while it is disabled and no flit of that
  group is buffered.

Each slice has one alignment lane, so the block reduces at most one row every
two cycles (500 rows per 1,000 cycles) in every operation and format. The
collective scheduler must issue rows at most one per two cycles to keep every
row at the fixed latency of 15 cycles. Each contributor can run 128 flits
ahead on its banked credits, and rows issued faster than the lane drains them
queue in the buffers. Each row granted ahead of a waiting row then adds two
cycles to its latency and each discard ahead of it one cycle (interface,
section 3.6). In steady streaming at one row per cycle the latency reaches
about 265 cycles.

The stall flag (STATUS bit 16) reports a buffer that has held a flit for 1024
cycles with no progress, which points to a broken row order or to a
contributor far behind its partners.

5 Software after an hclk reset
==============================

An hclk reset alone disables every group, and the block discards flits as they
reach the head of their buffers. The contributors may then be at different
rows, and a late flit of a lagging contributor could pair with the next row.
The sticky error flags are kept. Software restores service in this order.

1. Keep every group disabled and have every contributor stop sending.
2. Wait until every contributor has stopped with no flit in flight toward the
   block.
3. Read STATUS until STATUS.empty reads 1, starting no earlier than four hclk
   cycles after the last flit was presented.
4. Write 1 to CONTROL bit 0 to clear the flags, then enable the groups.
5. Restart every contributor at one common row of the global order. The rows
   in progress at the reset are lost and must be sent again by the collective
   layer.

6 Power
=======

VDD and VSS bumps sit at 50 um pitch over the whole block, alternating. Each
bump's pad lands on the block's M9 straps, and M8 and M9 carry power only. The
block's IR share is 2.4% per rail at virus power (3% at 1.25 times virus power),
split as 2.0% for the top grid and 0.4% inside the slices. The chip grid above
the bumps is outside this budget. The macros alone draw about 1.1 W/mm2 when
read and written every cycle, and the grid is sized for that load. With one
lane, steady streaming reads and writes each macro only every other cycle.

7 Pins
======

The pins are grouped by edge.

=====  ==============================================================
Edge   Pins
=====  ==============================================================
west   ing_data, each slice's 512 bits within that slice's rows
west   ing_valid, ing_group, ing_credit, core_clk, core_rst_n, middle
east   egr_data, each slice's 64 bits within its rows, egr_valid, egr_group
north  AHB-Lite (ahb_*, hclk, hresetn) and TAP (tck, tms, tdi, tdo, trst_n)
south  scan_en, test_mode, scan_in, scan_out
=====  ==============================================================

The switch crossbar should sit west of the block and the transmit pipeline
east, so that the 4,096 ingress wires and 512 egress wires run straight.

8 MBIST over the TAP
====================

The TAP has no boundary-scan register, and its instructions are IDCODE,
MBIST_CTRL, MBIST_STATUS and BYPASS (interface, section 6). The integrator
sets the manufacturer field of IDCODE through the IDCODE parameter. A memory
test runs as follows.

1. Stop all contributors and let the buffers drain, or apply a core reset.
2. Write 1 to MBIST_CTRL. A start with any flit buffered is refused, and
   MBIST_STATUS bit 2 is set.
3. Read MBIST_STATUS until done (bit 0) is set, then read the 64 fail flags.
4. Write 0 to MBIST_CTRL.
5. Apply a core reset. Ingress stays closed after a run until then.

9 Scan
======

The block has 18 scan chains at 100 MHz. Chains 0 to 15 are core_clk chains
through the top and all eight slices, chain 16 is hclk and chain 17 is tck.
scan_en is also the test enable of every clock gate, and test_mode bypasses the
core reset synchronizer and holds the macros' enables off. The reset
synchronizer, the clock-domain synchronizers, the TAP controller with its
shift_window flip-flop, the instruction register and the MBIST start bit are
not scanned.

10 Known limits
===============

* The FP sum rounds the sum of the aligned fields once, which is not always the
  correctly rounded exact sum (interface, section 4.2).
* An hclk reset alone loses the rows in progress and needs the software
  procedure of section 5.
* After any MBIST run, ingress stays closed until a core reset.
* Throughput is 500 rows per 1,000 cycles in every format, half the
  requirements' goal of one row per cycle.
* A row that waits takes two cycles longer for each row granted ahead of it
  and one cycle longer for each discard ahead of it.
* tdo has no output enable. The chip's TAP multiplexer provides the
  high-impedance state.
* Sign-off has not yet been run, and the README lists the open items.
