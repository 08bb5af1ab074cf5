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

**Status: not signed off.** Both levels are synthesized, placed, routed and
streamed to GDS, and the bench, coverage and mutation checks pass, but neither
level passes its whole sign-off run yet. The figures below are those of the
runs that they name, each listed with its commit in runs/runs.csv; this table
was last brought up to date at commit bf9cba9.

## Targets and results

The targets of the specification against the latest measured results are as
follows. Every run named here has a record in [runs/](runs/).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with OCV | 909 ps, slack >= 0 | slice +13.2 ps; top -148.4 ps (slices by their views); both levels flat -22.4 ps | slice-signoff-2; top-signoff-1; flat-1 |
| Hold at FF | slack >= 0 | slice +0.43 ps; top +3.5 ps; both levels flat +0.5 ps | slice-signoff-2; top-signoff-1; flat-1 |
| Placed timing at SS (trial netlist) | within 5% (>= -45 ps) | slice +50.2 ps, top -7.1 ps | slice-signoff-2; top-route-2 (`5_place`) |
| Completed row to east output register | <= 15 cycles | 15 | bench `+test=workload` |
| Throughput, all contributors streaming | 1,000 rows per 1,000 cycles | 500 (one lane) | bench `+test=workload` |
| Core-clock window, slices and top | <= 100 ps | 147.3 ps at SS, 75.0 ps at FF | flat-1 |
| SLVT share of all cells | <= 32% | 9.7% (slice 8.8%, top 15.0%) | `make check-cells`, routed databases |
| Static IR drop at 1.25 x virus power | <= 3% per rail | 2.37% (top 1.68% VDD on the virus plus slice 0.217%, times 1.25) | top-signoff-1; slice-ir-2mw |
| Slice starting utilization | 53% | 52.97% | slice-signoff-2 |
| Cells as placed, 8 slices and top | about 206,000 | 258,372 (8 x 27,765 + 36,252) | `make check-cells`, routed databases |
| Bench, coverage, mutants | pass | bench and coverage pass; mutants pass over the whole design, the slice's control draw catches 13 of 20 against 14 | ci-1; slice-signoff-2 |

## Closed and open

Closed:

- The specification, interface, integration notes and the review table
  (findings of the plan's review, a second review of the plan and a review of
  the one-lane change, each with the run that covers it).
- The bit-exact reference model and its vectors, the Murphi models of the
  flit, credit and tracker protocol, the RTL of both levels and the testbench.
  All twelve bench runs pass; the virus gives a latency of 15 cycles.
- One alignment lane per slice, chosen by the placed cell count
  ([runs/2026-12-20-lane-count.rst](runs/2026-12-20-lane-count.rst)).
- Constraints by level and mode, the flow of both levels to a routed database
  and GDS, scan chains stitched by location, the slice's abstract and timing
  views, and the project's own checks (scan shift, X after reset, flat timing,
  cells, IR).
- CI: every step of `make ci` passes from an empty build folder
  ([runs/2026-12-20-ci.rst](runs/2026-12-20-ci.rst)).
- The slice's whole sign-off passes every check but two: control mutants and
  the record ([runs/2026-12-20-slice-second-signoff.rst](runs/2026-12-20-slice-second-signoff.rst)).

Open, each with its figure in [signoff/pending](signoff/pending):

- Throughput is 500 rows per 1,000 cycles against 1,000, because one lane makes
  every row take two cycles. The requirements accept this for FP32 and INT32
  rows; BF16 and FP8 rows are two-cycle too.
- Flat timing of both routed levels misses setup at SS by 22.4 ps (wr_data
  into the slices) and the core-clock window by 47 ps at SS; the top's own
  layout tool, which times the slices by their views, reads its routed setup
  300 ps worse.
- The top's first whole sign-off passed placement, grid, routing, LVS, power,
  IR (1.68% VDD, 1.41% VSS against 2.0%), coverage, gate-level simulation and
  structure, and failed equivalence and the RTL check on the slice scan inputs
  that the top's chains rewire, crossings on two structures named in the
  pending list, and 30 undecided tag-FIFO registers; its func timing read
  -148.4 ps at SS. Its DRC, the other modes' timing, and its bench and mutation
  checks had not finished when the session ended.
- The placed total is 258,372 cells against about 206,000, mostly hold,
  clock and port buffers (the top alone has 23,585 buffers).
- The RTL is not yet frozen.

## Building and testing

The test command is `make ci` (CI runs `.ci/run`, which installs its packages
and calls it). It runs the reference model's tests, the sign-off command's
lock, design, bench and mutation checks, the slice's flow through global
placement with its equivalence proof against the RTL, the early constraint
checks of both levels and the floorplan and scan check, and ends with a line
`N passed, M failed`.

Other targets:

| Target | What it builds |
|---|---|
| `make slice` | the slice to GDS, its views (LEF, Liberty per corner, netlist, SPEF) and picture |
| `make top-gds` | the top to a merged GDS |
| `make model` | the Murphi models of the flit, credit and tracker protocol (outside CI) |
| `make checks` | the project's own checks: scan shift, X after reset, flat timing, cells, IR |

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
