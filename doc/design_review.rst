==========================
Seagull-RED design review
==========================

1 Findings
==========

The architecture plan was reviewed before design work by reviewers who had no
part in it and had only the requirements and the plan. Findings DR-1 to DR-12
come from that review and were fixed in the plan. Cases R2-1 to R2-5 come from
a second review of the fixed plan and are fixed in the specification. Every row
below gives the failing case, its severity, the fix and the testbench run or
record that covers it. Testbench runs are named by their plusarg, the protocol
models in formal/ run with make model, and the records are kept in runs/.

+-------+------------------------------------------+--------+------------------------------------+--------------------------------+
| Id    | Failing case                             | Sev.   | Fix                                | Covered by                     |
+=======+==========================================+========+====================================+================================+
| DR-1  | Groups {0,1}, {1,2} and {0,2} sent in a  | high   | One global row order for every     | +test=order (both orders),     |
|       | ring order leave every head waiting for  |        | contributor, and a sticky stall    | message model in formal/. Not  |
|       | another, and the engine hangs although   |        | flag after 1024 cycles without     | yet run.                       |
|       | each pair of contributors shares one     |        | progress.                          |                                |
|       | order.                                   |        |                                    |                                |
+-------+------------------------------------------+--------+------------------------------------+--------------------------------+
| DR-2  | Eight FP32 operands of 1.5 overflowed a  | high   | Field of sign, 3 carry bits, p     | Directed vectors of eight      |
|       | field without sign and carry room and    |        | bits and guard bits, with a sticky | largest operands, +test=random |
|       | gave -4.0, and RUP lost 2^-60 added to   |        | bit for bits shifted out.          | (seeds 1 and 2). Not yet run.  |
|       | 1.0.                                     |        |                                    |                                |
+-------+------------------------------------------+--------+------------------------------------+--------------------------------+
| DR-3  | Initial and returned credits shared one  | high   | Count of credits owed per          | +test=core_reset with the      |
|       | pulse, so streaming from the first       |        | contributor, one pulse per cycle   | credit checker. Not yet run.   |
|       | credits lost 124 of them.                |        | while it is above zero.            |                                |
+-------+------------------------------------------+--------+------------------------------------+--------------------------------+
| DR-4  | Slices captured wr_addr one edge after   | high   | The top registers the write        | +test=gapfree. Not yet run.    |
|       | the top advanced the pointer, so back-   |        | command with the old pointer and   |                                |
|       | to-back flits wrote one slot.            |        | advances it at the same edge.      |                                |
+-------+------------------------------------------+--------+------------------------------------+--------------------------------+
| DR-5  | A complete row held behind another       | high   | Completion counts every row ahead  | +test=order latency case,      |
|       | group's row left 54 cycles after its     |        | in the same buffers, plus one      | row_latency_cycles of          |
|       | last flit, with no bound defined.        |        | cycle per row granted ahead.       | +test=workload. Not yet run.   |
+-------+------------------------------------------+--------+------------------------------------+--------------------------------+
| DR-6  | One alignment lane halves FP32           | high   | Two lanes is the plan of record.   | First synthesis and placement  |
|       | throughput, starves the virus and uses   |        | One lane brings a second review    | at both settings in runs/,     |
|       | the latency reserve.                     |        | and pending items.                 | +test=workload. Not yet run.   |
+-------+------------------------------------------+--------+------------------------------------+--------------------------------+
| DR-7  | hresetn held low with the bus idle left  | high   | Every clock gate is open while its | +test=hclk_reset,              |
|       | the gated group table unreset, and X     |        | domain's reset is asserted.        | +test=tck_reset, four-state    |
|       | reached rd_valid, egr_valid and          |        |                                    | reset simulation. Not yet run. |
|       | ing_credit.                              |        |                                    |                                |
+-------+------------------------------------------+--------+------------------------------------+--------------------------------+
| DR-8  | A resynchronized hresetn lost a write in | high   | hresetn used directly, TAP         | +test=regs, +test=tck_reset,   |
|       | the first cycle after release, and       |        | controller and instruction         | four-state reset simulation.   |
|       | trst_n did not reset a stopped TAP.      |        | register reset asynchronously by   | Not yet run.                   |
|       |                                          |        | trst_n.                            |                                |
+-------+------------------------------------------+--------+------------------------------------+--------------------------------+
| DR-9  | trst_n stopped an MBIST run over a half- | medium | MBIST starts only with every       | +test=mbist. Not yet run.      |
|       | written row, which later reduced March   |        | buffer and ingress register empty, |                                |
|       | patterns without an error.               |        | and a refused start sets a status  |                                |
|       |                                          |        | bit.                               |                                |
+-------+------------------------------------------+--------+------------------------------------+--------------------------------+
| DR-10 | The memories alone draw about 1.1 W/mm2  | medium | Split of 2.0% top and 0.4% slice   | IR runs on the first placed    |
|       | and nearly fill the top's IR share.      |        | at virus power, wide M8 and M9     | top and slice in runs/. Not    |
|       |                                          |        | straps under every pad, early IR   | yet run.                       |
|       |                                          |        | run.                               |                                |
+-------+------------------------------------------+--------+------------------------------------+--------------------------------+
| DR-11 | Slice budgets left the top no room for   | medium | Slice budget is the top's plus     | Flat timing script at SS and   |
|       | its port buffer, wire or the skew window |        | buffer, wire and half the skew     | FF. Not yet run.               |
|       | (wr_data 50 ps against 58 ps).           |        | window (wr_data 0.52 ns in,        |                                |
|       |                                          |        | res_data 0.55 ns out).             |                                |
+-------+------------------------------------------+--------+------------------------------------+--------------------------------+
| DR-12 | The design was sized at synthesis while  | medium | Synthesized and placed estimates   | Cell counts after synthesis    |
|       | the requirements count about 206,000     |        | per level, both counted, lanes     | and placement in runs/ and the |
|       | placed cells.                            |        | sized on the placed total.         | specification. Not yet run.    |
+-------+------------------------------------------+--------+------------------------------------+--------------------------------+
| R2-1  | With trst_n low and tck static, a        | high   | Start bit reset asynchronously by  | Four-state reset simulation    |
|       | synchronously reset MBIST start bit      |        | trst_n, non-scan.                  | with tck stopped,              |
|       | powers up at 1, MBIST runs after the     |        |                                    | +test=tck_reset. Not yet run.  |
|       | core reset and ingress stops.            |        |                                    |                                |
+-------+------------------------------------------+--------+------------------------------------+--------------------------------+
| R2-2  | After an hclk reset, contributor 0 ten   | high   | STATUS.empty, and no group enabled | +test=hclk_reset with this     |
|       | flits ahead has them discarded, and once |        | until all contributors stop and    | case, message model. Not yet   |
|       | groups are re-enabled its row 10 pairs   |        | the buffers drain, then a common   | run.                           |
|       | with contributor 1's row 0 without an    |        | restart row.                       |                                |
|       | error.                                   |        |                                    |                                |
+-------+------------------------------------------+--------+------------------------------------+--------------------------------+
| R2-3  | E5M2 with three guard bits: 1.0 plus     | high   | FP8 fields of 13 bits (E4M3 five   | This vector in the model tests |
|       | seven operands of 2^-14 under RNE gave   |        | guard bits, E5M2 six).             | and +test=random. Not yet run. |
|       | 1.25 instead of 1.0.                     |        |                                    |                                |
+-------+------------------------------------------+--------+------------------------------------+--------------------------------+
| R2-4  | Flits sent during MBIST were lost with   | high   | Ingress and credit return stay     | +test=mbist, message model.    |
|       | their credits, so groups hung or rows    |        | closed after any run until a core  | Not yet run.                   |
|       | paired with the wrong flits.             |        | reset.                             |                                |
+-------+------------------------------------------+--------+------------------------------------+--------------------------------+
| R2-5  | A sender leaving reset after the block   | high   | First credit held off for 16       | +test=core_reset with a late   |
|       | missed its initial credits.              |        | cycles, senders out of reset by    | sender. Not yet run.           |
|       |                                          |        | then.                              |                                |
+-------+------------------------------------------+--------+------------------------------------+--------------------------------+

2 Status
========

No testbench run, protocol model or physical run has been made yet, so every
finding stands as fixed in the documents and unchecked in the design. This
table is updated with the run that covers each row as the runs are recorded.
