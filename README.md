# Seagull-RED

Seagull-RED is the in-network reduction engine of a switch-attached collective
NIC. Eight contributor ports deliver 512-bit flits, eight identical slices
(`sgr_slice`, hardened once and placed eight times in `sgr_top`) each buffer
64 bits of every contributor's flits in 64 register-file macros in all, and a
tree per slice reduces each complete row with sum, min, max, AND, OR or XOR on
INT32, FP32, BF16 and FP8 (E4M3, E5M2). The block is implemented in ASAP7 for
1.1 GHz. The specification is [doc/spec.rst](doc/spec.rst), the port and
register description [doc/interface.rst](doc/interface.rst).

![Routed top: eight slices north to south, the control column on the west edge](doc/layout/sgr_top.png)

**Status: the slice is signed off, the top is not.** The slice's whole
sign-off run ends SIGNOFF PASS (runs slice-signoff-5 and -6). The top is
routed, streamed to GDS and through a whole sign-off run in every mode, which
misses setup on the ingress ports by 38.8 ps at SS (run top-signoff-3). The
RTL is frozen at commit 2a0f890. The figures below are those of the runs that
they name, each listed with its commit in [runs/runs.csv](runs/runs.csv): the
slice built with the flow of commit 0b92c88 and the top with that of commit
9a861d3, both on the frozen RTL.

## Targets and results

The targets of the specification against the latest measured results are as
follows. Every run named here has a record in [runs/](runs/).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with OCV | 909 ps, slack >= 0 | slice +51.3 ps; top -38.8 ps (55 ingress endpoints, slices by their views); both levels flat -35.3 ps | slice-signoff-5; top-signoff-3; flat-2 |
| Hold at FF | slack >= 0 | slice +10.6 ps; top +5.9 ps; both levels flat +5.3 ps | slice-signoff-5; top-signoff-3; flat-2 |
| Completed row to east output register | <= 15 cycles | 15 | bench `+test=workload` |
| Throughput, all contributors streaming | 1,000 rows per 1,000 cycles | 500 (one lane) | bench `+test=workload` |
| Core-clock window, slices and top | <= 100 ps | 155.1 ps at SS, 77.6 ps at FF | flat-2 |
| SLVT share of all cells | <= 32% | 12.26% (slice 9.47%, top 29.09%) | `make check-cells`, routed databases |
| Static IR drop at 1.25 x virus power | <= 3% per rail | VDD 2.43%, VSS 2.26% (top 1.714% and 1.577% on the virus with each slice at 36.19 mW, plus the slice's 0.231% and 0.227%, times 1.25) | top-levels-3; slice-signoff-6; `scripts/ir_margin.tcl` |
| Slice starting utilization | 53% | 52.92% | slice-signoff-5 |
| Cells as placed, 8 slices and top | about 206,000 | 257,826 (8 x 27,643 + 36,682) | `make check-cells`, routed databases |
| Bench, coverage, mutants | pass | pass at both levels; the slice's control draw catches 16 of 20 with its own testbench | slice-signoff-5; top-signoff-3; ci-2 |

## Closed and open

Closed:

- The specification, interface, integration notes and the review table
  (findings of the plan's review, a second review of the plan and a review of
  the one-lane change, each with the run that covers it).
- The bit-exact reference model and its vectors, the Murphi models of the
  flit, credit and tracker protocol (the tracker's with the slice's write at
  edge 3), the RTL of both levels, the top's testbench and the slice's own
  testbench. All bench runs pass; the virus gives a latency of 15 cycles.
- One alignment lane per slice, chosen by the placed cell count
  ([runs/2026-12-20-lane-count.rst](runs/2026-12-20-lane-count.rst)).
- Both levels through scan, clock trees, routing, ECO and GDS from an empty
  build folder with `make slice top-gds`; the slice's abstract and one timing
  view per corner, each written in a session of its own on sign-off's
  extraction.
- The slice's whole sign-off: SIGNOFF PASS, with setup +51.3 ps, hold
  +10.6 ps, IR 0.231% against 0.4%, and its figures recorded in
  [runs/signoff.csv](runs/signoff.csv)
  ([runs/2026-12-20-slice-third-signoff.rst](runs/2026-12-20-slice-third-signoff.rst)).
- The top's whole sign-off in every mode
  ([runs/2026-12-20-top-second-signoff.rst](runs/2026-12-20-top-second-signoff.rst)):
  equivalence, DRC, LVS, routing, exceptions, clocks, coverage, gate-level
  simulation and mutants pass; the RTL and crossings checks are clean and
  failed only on pending rows that this round made obsolete, now removed. Its
  power, IR and levels checks, which had counted the slices at Liberty power,
  pass in a rerun with each slice at 36.19 mW (VDD 1.714%, VSS 1.577% against
  2.0%).
- The project's own checks, run on this round's builds: scan shift through
  all 16 slice chains and 18 top chains (placed netlists), no unknown control
  output after each reset (RTL and synthesized netlists), SLVT share and cell
  counts and the IR margin (routed databases and sign-off reports) pass; flat
  timing ran and fails (below). Each check is seen to fail on a damaged input
  (`make checks-broken`).
- CI: coverage and the top's equivalence proof joined it. `.ci/run` passed
  all eight steps in a fresh clone with an empty HOME
  ([runs/2026-12-20-ci-2.rst](runs/2026-12-20-ci-2.rst)).
- The RTL freeze (below).

Open, each with its figure in [signoff/pending](signoff/pending):

- The top misses setup at SS by 38.8 ps on 55 endpoints, all from the ingress
  ports into u_ingress. The top's registers lie 107 ps apart by the tree
  builder's timer, and the hold buffers that the later ingress registers need
  on the shared input nets take the setup of those clocked ahead of the mean.
- Flat timing of both routed levels misses setup at SS by 35.3 ps and the
  core-clock window by 55 ps at SS; the top's own registers spread over
  152 ps (runs/2026-12-20-flat-timing-2.rst).
- Throughput is 500 rows per 1,000 cycles against 1,000, because one lane makes
  every row take two cycles. The requirements accept this for FP32 and INT32
  rows; BF16 and FP8 rows are two-cycle too.
- The placed total is 257,826 cells against about 206,000, mostly hold,
  clock and port buffers (the top alone has 23,861 buffers).
- The top has no rows in runs/signoff.csv until its whole run passes.

## RTL freeze

The RTL is frozen at commit 2a0f890, after the last changes that the first
whole sign-offs called for: STATUS.empty registered in core_clk, the test-mode
reset bypass as an instantiated gate, and the slice's arrival register taking
wr_data at every edge. Later RTL changes need a reason from a report, a review
or a failing test. Each level's measured areas are given below, from the
rebuild on the frozen RTL (doc/spec.rst, section 15).

| Level | Cells, synthesized | Cell area, synthesized | Cells, routed | Cell area, routed | Macro area | Outline |
|---|---|---|---|---|---|---|
| slice | 19,131 | 2,647 um2 | 27,643 | 3,708 um2 | 2,247 um2 (8 macros) | 139.32 x 70.74 um, 52.92% at start |
| top | 12,317 | 2,300 um2 | 36,682 | 5,028 um2 | 78,844 um2 (8 slices) | 158.49 x 645.03 um |

## Building and testing

The test command is `make ci` (CI runs `.ci/run`, which installs its packages
and calls it with the system's Python interpreter). It runs the reference
model's tests, the sign-off command's lock, design, bench, mutation and
coverage checks, the slice's flow through global placement with its
equivalence proof against the RTL, the early constraint checks of both levels,
the floorplan and scan check, and the top's equivalence proof against its RTL,
and ends with a line `N passed, M failed`.

Other targets:

| Target | What it builds |
|---|---|
| `make slice` | the slice to GDS, its views (LEF, Liberty per corner, netlist, SPEF) and picture |
| `make top-gds` | the top to a merged GDS |
| `make signoff` | both levels from a clean checkout to GDS, the whole sign-off of each, then `make checks` |
| `make equiv-slice`, `make equiv-top` | equivalence proofs of the placed slice and the synthesized top |
| `make model` | the Murphi models of the flit, credit and tracker protocol (outside CI; needs rumur) |
| `make checks` | the project's own checks: scan shift, X after reset, flat timing, cells, IR margin |
| `make checks-broken` | each own check on a damaged input, passing only when the check fails |

Each layout stage is redone when the content of its inputs changes. The ECO
stage of each level first runs the sign-off command's parasitics check on the
filled layout and repairs on that extraction, and the slice's views are
written on the same extraction of the final slice.

The sign-off command `signoff` (installed on the machine, configured in
[signoff/](signoff/)) is the project's sign-off, and only its SIGNOFF PASS
counts. Synthesis, place and route, simulation and equivalence run on the tools
listed with their versions in [tools/README.rst](tools/README.rst); the rest
uses OpenSTA (memory power check), KLayout (GDS merge and pictures), Verilator
(under the sign-off command) and rumur (`make model`).

## Repository

| Folder | Contents |
|---|---|
| `rtl/`, `models/` | Verilog RTL, one module per file; the project's model of the buffer macro |
| `tb/`, `tests/` | self-checking testbench; vectors and the project's check benches |
| `model/`, `formal/` | bit-exact Python reference model; Murphi protocol models |
| `constraints/`, `flow/`, `scripts/` | SDC per level and mode; Tcl flow per level; own checks |
| `tools/` | everything specific to the four installed tools |
| `signoff/`, `designs/` | sign-off configurations, locked limits, pending list; design descriptions |
| `doc/`, `runs/` | specification, interface, integration notes, review table; run table and records |
