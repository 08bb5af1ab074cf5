# Seagull-RED

Seagull-RED is the in-network reduction engine of a switch-attached collective
NIC. Eight contributor ports deliver 512-bit flits, eight identical slices
(`sgr_slice`, hardened once and placed eight times in `sgr_top`) each buffer
64 bits of every contributor's flits in 64 register-file macros in all, and a
tree per slice reduces each complete row with sum, min, max, AND, OR or XOR on
INT32, FP32, BF16 and FP8 (E4M3, E5M2). The block is implemented in ASAP7 for
1.1 GHz. The specification is [doc/spec.rst](doc/spec.rst), the port and
register description [doc/interface.rst](doc/interface.rst), and the notes for
chip integration [doc/integration.rst](doc/integration.rst).

![Routed top: eight slices north to south, the control column on the west edge](doc/layout/sgr_top.png)

**Status: the slice is signed off (SIGNOFF PASS); the top's whole sign-off
ends SIGNOFF OPEN, open only on the BF16 and FP8 throughput goals, which stand
on the pending list with their figure and cause.** The figures below come from
a fresh clone with an empty build folder, built by `make signoff` and, where
that call broke off, by its own steps (layouts of the flow at commit d0a7832,
sign-off configuration of commit 231b561; runs slice-signoff-9, top-signoff-6
and flat-5; the record [runs/2026-12-21-release.rst](runs/2026-12-21-release.rst)
says how the run went). The RTL is frozen at commit 2a0f890.

## Targets and results

The targets of the specification against the latest measured results are as
follows. Every run named here has a record in [runs/](runs/).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with OCV | 909 ps, slack >= 0 | slice +23.9 ps; top +79.8 ps (slices by their views); both levels flat +23.5 ps between registers | slice-signoff-9; top-signoff-6; flat-5 |
| Hold at FF (and SS) | slack >= 0 | slice +5.0 ps; top +2.7 ps; both levels flat +2.7 ps between registers | slice-signoff-9; top-signoff-6; flat-5 |
| Core-clock skew, slices and top (no derate, every sink) | <= 100 ps | 77.5 ps at SS, 55.1 ps at FF | flat-5 |
| Completed row to east output register | <= 15 cycles | 15 | top-signoff-6 (`+test=workload`) |
| Throughput, FP32 and INT32 (one lane accepted) | >= 500 rows per 1,000 cycles | 500 | top-signoff-6 (`+test=workload`) |
| Throughput, BF16 | >= 1,000 rows per 1,000 cycles | 500, **missed** (pending) | top-signoff-6 (`+test=bf16`) |
| Throughput, FP8 (E4M3 and E5M2) | >= 1,000 rows per 1,000 cycles | 500, **missed** (pending) | top-signoff-6 (`+test=fp8`) |
| SLVT share of all cells | <= 32% | 6.22% (slice 4.94%, top 15.03%) | `make check-cells` on the final stages |
| Static IR drop at 1.25 x virus power | <= 3% per rail | VDD 2.312%, VSS 2.191% (top 1.630% and 1.504% on the virus, plus the slice's 0.220% and 0.248%, times 1.25) | top-signoff-6; slice-signoff-9; `make check-ir` |
| Static IR drop on the virus, top share | <= 2.0% | VDD 1.630%, VSS 1.504% | top-signoff-6 |
| Static IR drop on the virus, slice share | <= 0.4% | VDD 0.220%, VSS 0.248% | slice-signoff-9 |
| Outline, slice | <= 9,856 um2 | 9,855.5 um2 (139.32 x 70.74 um) | slice-signoff-9 |
| Outline, top | <= 102,231 um2 | 102,230.8 um2 (158.49 x 645.03 um) | top-signoff-6 |
| Slice starting utilization | 53% | 52.92% | slice-signoff-9 |
| Cells as placed, 8 slices and top | about 206,000 | 210,363 (8 x 22,954 + 26,731) | `make check-cells` on the final stages |
| Bench, coverage, mutants | pass | pass at both levels; control mutants: slice 85% (17 of 20), top 75% (15 of 20) | slice-signoff-9; top-signoff-6 |

## Closed and open

Closed:

- Both levels from an empty build folder to GDS with `make signoff`, ending on
  the IR stage (stage 11) of each level, and the whole sign-off of each level
  in every mode. The slice passes; the top passes every check but the two
  narrow-format throughput goals.
- Hold repair pads only the ends that miss its margin. The top went from
  30,071 to 26,731 cells (4,218 to 743 hold buffers) and the slice from 23,660
  to 22,954, with setup and hold still met; the placed total went from 219,351
  to 210,363 ([runs/2026-12-21-closure.rst](runs/2026-12-21-closure.rst)).
- Core-clock skew is measured as the specification now defines it (section 9.1)
  and is within 100 ps at both corners. The port budgets' reference register is
  picked on each repair stage's parasitics at both levels.
- The IR stage, the virus activity (`make virus-activity`), the hand-off views
  (`make handoff`) and the integration notes. The IR maps before and after
  the IR stage are in [doc/layout/](doc/layout/).
- The project's own checks pass on the final build: scan shift through all 16 slice chains and 18 top chains, no unknown control output after each reset (RTL and synthesized netlists), flat timing of both levels (setup +23.5 ps at SS and hold +2.7 ps at FF between registers, skew 77.5 ps at SS and 55.1 ps at FF), SLVT share and cell counts (6.22%, 210,363 cells) and the IR margin. Each is seen
  to fail on a damaged input (`make checks-broken`).
- CI: `.ci/run` passed all eight steps in a fresh clone of commit f1e26f3,
  with an empty HOME and PATH alone set, in 888 s (run ci-7; ci-6 on 21b9022
  in 877 s).

Open:

- BF16 and FP8 throughput is 500 rows per 1,000 cycles against 1,000, because
  one 52-bit lane holds half a BF16 or FP8 row (specification, section 5.3).
  Both rows stand in [signoff/pending](signoff/pending).
- The IR stage missed its own targets: the worst drop over the core_clk buffers was to fall by 10% on both rails at each level; in the slice it fell by 3.8% on VSS and rose by 4 uV (0.3%) on VDD, and setup between registers gave back 0.8 ps and the skew at SS 0.6 ps (specification, section 10.1). At the top it changed nothing (5.853 mV on VDD before and after).
- The placed total is 4,363 cells (2.1%) over the requirements' 206,000, all of
  it in the top, whose port buffers and column repeaters the plan had not
  counted (specification, section 12).
- Surviving mutants: the slice's control draw leaves three (two argued
  equivalent, and slice 105, a miss that shows only in res_data between rows,
  which the interface leaves undefined), the top's five (argued equivalent); see
  [doc/design_review.rst](doc/design_review.rst), section 5.

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. Its layouts are those of the flow at
commit d0a7832, built from a fresh clone with an empty build folder and signed
off with the configuration of commit 231b561; the commits between them and the
tag change documents, the Makefile's run order and checks, not the layouts
([runs/2026-12-21-release.rst](runs/2026-12-21-release.rst)).

- Signed off: the slice, SIGNOFF PASS in its whole run (slice-signoff-9) and
  under the release bars (`signoff run --release`, run slice-release-1,
  SIGNOFF PASS).
- Not signed off: the top. Its whole run (top-signoff-6) passes 27 checks and
  ends SIGNOFF OPEN on the goals check alone. Under the release bars (run
  top-release-1), where an open item fails, it ends SIGNOFF FAIL with 28
  checks passed and the goals check failed, on the same two rows. The two open
  items are the BF16 and FP8
  throughput goals, 500 rows per 1,000 cycles against 1,000, because one
  52-bit alignment lane holds half a BF16 or FP8 row, so every such row takes
  two cycles (specification, section 5.3).
- Also missed: the IR stage's own target of 10% less drop over the clock
  buffers (specification, section 10.1), and the requirements' placed total
  of about 206,000 cells, which stands at 210,363.

The hand-off views are built with `make handoff` after `make signoff`,
`make slice-ir-before` and `make top-ir-before`: one folder per level under
build/handoff/ with GDS (the top's with the slices merged in), LEF, Liberty
per corner (the slice's views and a timing model of the top), the final
netlist, the sign-off extraction per corner, SDC per mode, the virus activity,
the IR maps and voltage tables before and after the IR stage, and a manifest
with each file's size, SHA-256 and commit. Nothing of it is committed;
[doc/integration.rst](doc/integration.rst), section 3, says what each view is
for and how it is made.

## RTL freeze

The RTL is frozen at commit 2a0f890, after the last changes that the first
whole sign-offs called for: STATUS.empty registered in core_clk, the test-mode
reset bypass as an instantiated gate, and the slice's arrival register taking
wr_data at every edge. Later RTL changes need a reason from a report, a review
or a failing test. Each level's measured areas are given below, from the final
build.

| Level | Cells, synthesized | Cell area, synthesized | Cells, routed | Cell area, routed | Macro area | Outline |
|---|---|---|---|---|---|---|
| slice | 19,131 | 2,647 um2 | 22,954 | 3,305 um2 | 2,247 um2 (8 macros) | 139.32 x 70.74 um, 52.92% at start |
| top | 12,363 | 2,302 um2 | 26,731 | 3,985 um2 | 78,844 um2 (8 slices) | 158.49 x 645.03 um |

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
| `make signoff` | both levels from a clean checkout to GDS, the whole sign-off of each (the top built while the slice's runs), then `make checks` |
| `make slice-ir-before`, `make top-ir-before` | the sign-off command's power and IR checks on the ECO stage, and their maps, before the IR stage |
| `make slice-ir-map`, `make top-ir-map` | the maps of each rail's static IR drop from the level's last whole sign-off run |
| `make ir-hotspots` | the worst drop of the clock buffers, the lane area and the whole level, before and after the IR stage |
| `make virus-activity` | the power virus's switching activity (SAIF) over its steady window, from the simulator |
| `make handoff` | one folder per level: GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode, activity, IR maps before and after, and a manifest |
| `make equiv-slice`, `make equiv-top` | equivalence proofs of the placed slice and the synthesized top |
| `make model` | the Murphi models of the flit, credit and tracker protocol (outside CI; needs rumur) |
| `make checks` | the project's own checks: scan shift, X after reset, flat timing, cells, IR margin |
| `make checks-broken` | each own check on a damaged input, passing only when the check fails |

Each layout stage is redone when the content of its inputs changes. The ECO
stage of each level repairs on the sign-off command's extraction of the filled
layout; the IR stage (stage 11) then gives the core_clk buffers room, and the
slice's views are written on the sign-off command's extraction of that stage.
Flat timing (`make check-flat-timing`) reads that extraction of both final
levels.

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
