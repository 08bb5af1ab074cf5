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

**Status: the slice is signed off; the top's whole sign-off ends SIGNOFF
OPEN, with only the throughput goal open on its pending row.** The slice's
whole run ends SIGNOFF PASS (run slice-signoff-8). The top's whole run in
every mode (run top-signoff-5) passes 28 checks, among them setup, hold,
clocks, IR, DRC, LVS, equivalence, crossings, mutants and levels, and leaves
only the throughput goal open, on its pending row. The RTL is frozen at commit
2a0f890. The figures below are those of the runs that they name, each listed
with its commit in [runs/runs.csv](runs/runs.csv): both levels built with the
flow of commit f12ac52, on the frozen RTL; the current flow rebuilds the same
layouts byte for byte
([runs/2026-12-20-timing-aim.rst](runs/2026-12-20-timing-aim.rst)).

## Targets and results

The targets of the specification against the latest measured results are as
follows. Every run named here has a record in [runs/](runs/).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with OCV | 909 ps, slack >= 0 | slice +25.2 ps; top +80.2 ps (slices by their views); both levels flat +24.0 ps | slice-signoff-8; top-signoff-5; flat-4 |
| Hold at FF | slack >= 0 | slice +11.4 ps; top +6.2 ps; both levels flat +6.2 ps | slice-signoff-8; top-signoff-5; flat-4 |
| Completed row to east output register | <= 15 cycles | 15 | bench `+test=workload` |
| Throughput, all contributors streaming | 1,000 rows per 1,000 cycles | 500 (one lane) | bench `+test=workload` |
| Core-clock window, slices and top | <= 100 ps | 130.5 ps at SS, 81.9 ps at FF (earliest early to latest late arrival, 5% derates included) | flat-4 |
| SLVT share of all cells | <= 32% | 5.17% (slice 4.05%, top 12.19%) | `make check-cells`, routed databases |
| Static IR drop at 1.25 x virus power | <= 3% per rail | VDD 2.335%, VSS 2.209% (top 1.641% and 1.514% on the virus, plus the slice's 0.227% and 0.253%, times 1.25) | top-signoff-5; slice-signoff-8; `make check-ir` |
| Slice starting utilization | 53% | 52.92% | slice-signoff-8 |
| Cells as placed, 8 slices and top | about 206,000 | 219,351 (8 x 23,660 + 30,071) | `make check-cells`, routed databases |
| Bench, coverage, mutants | pass | pass at both levels; the slice's control draw catches 16 of 20 with its own testbench | slice-signoff-8; top-signoff-5; ci-5 |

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
  extraction. The place-and-route steps of both levels read timing by the
  libraries' tables alone, as sign-off does; under the tool's default aim
  the top's flow had read its paths up to 280 ps worse than sign-off and
  filled the top with buffers
  ([runs/2026-12-20-timing-aim.rst](runs/2026-12-20-timing-aim.rst)).
- The slice's whole sign-off: SIGNOFF PASS, with setup +25.2 ps, hold
  +11.4 ps, IR 0.227% VDD and 0.253% VSS against 0.4%, 34.67 mW on the virus,
  and its figures recorded in [runs/signoff.csv](runs/signoff.csv).
- The top's whole sign-off in every mode: SIGNOFF OPEN, with setup +80.2 ps
  at SS and hold +6.2 ps at FF, IR 1.641% VDD and 1.514% VSS against 2.0% on
  the virus (293.8 mW in all), DRC and LVS clean, control mutants 75% (15 of
  20), and the goals check open only on the throughput row; its figures are
  recorded in [runs/signoff.csv](runs/signoff.csv).
- Flat timing of both routed levels on sign-off's extraction of each: setup
  +24.0 ps at SS, hold +6.2 ps at FF, every slice-pin group met at both
  corners (DR-11).
- The project's own checks on this build: scan shift through all 16 slice
  chains and 18 top chains (placed netlists), no unknown control output after
  each reset (RTL and synthesized netlists), SLVT share and cell counts, and
  the IR margin pass; flat timing fails only on the core-clock window. Each
  check is seen to fail on a damaged input (`make checks-broken`).
- CI: `.ci/run` passed all eight steps in a fresh clone of commit b7776c9,
  with an empty HOME and only PATH set, in 756 s (run ci-5, and earlier of
  c971856 as ci-4; [runs/2026-12-20-ci-3.rst](runs/2026-12-20-ci-3.rst)).
- The RTL freeze (below).

Open (the first two with their figures in [signoff/pending](signoff/pending)):

- The core-clock window is 130.5 ps at SS against 100 ps (81.9 ps at FF).
  The flat script measures from the earliest early to the latest late
  arrival, so the 5% derates on about 450 ps of insertion take some 40 ps of
  it; the top's own registers spread over 108.9 ps, the slices' over
  124.4 ps.
- Throughput is 500 rows per 1,000 cycles against 1,000, because one lane makes
  every row take two cycles. The requirements accept this for FP32 and INT32
  rows; BF16 and FP8 rows are two-cycle too.
- The placed total is 219,351 cells against about 206,000; the top alone has
  14,238 buffers.

## RTL freeze

The RTL is frozen at commit 2a0f890, after the last changes that the first
whole sign-offs called for: STATUS.empty registered in core_clk, the test-mode
reset bypass as an instantiated gate, and the slice's arrival register taking
wr_data at every edge. Later RTL changes need a reason from a report, a review
or a failing test. Each level's measured areas are given below, from the
rebuild on the frozen RTL (doc/spec.rst, section 15).

| Level | Cells, synthesized | Cell area, synthesized | Cells, routed | Cell area, routed | Macro area | Outline |
|---|---|---|---|---|---|---|
| slice | 19,131 | 2,647 um2 | 23,660 | 3,361 um2 | 2,247 um2 (8 macros) | 139.32 x 70.74 um, 52.92% at start |
| top | 12,317 | 2,300 um2 | 30,071 | 4,284 um2 | 78,844 um2 (8 slices) | 158.49 x 645.03 um |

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
| `make top-gds` | the top to a merged GDS, and the sign-off command's extraction of it for flat timing |
| `make slice-ir-map`, `make top-ir-map` | pictures of each rail's static IR drop from the level's last whole sign-off run |
| `make signoff` | both levels from a clean checkout to GDS, the whole sign-off of each, then `make checks` |
| `make equiv-slice`, `make equiv-top` | equivalence proofs of the placed slice and the synthesized top |
| `make model` | the Murphi models of the flit, credit and tracker protocol (outside CI; needs rumur) |
| `make checks` | the project's own checks: scan shift, X after reset, flat timing, cells, IR margin |
| `make checks-broken` | each own check on a damaged input, passing only when the check fails |

Each layout stage is redone when the content of its inputs changes. The ECO
stage of each level first runs the sign-off command's parasitics check on the
filled layout and repairs on that extraction, and the slice's views are
written on the same extraction of the final slice. Flat timing (`make
check-flat-timing`) reads that extraction of both final levels; given placed
stages (FLAT_SLICE_STAGE, FLAT_TOP_STAGE) it reads placement estimates.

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
