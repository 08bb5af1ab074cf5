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

**Status: release 1.1. The slice is signed off (SIGNOFF PASS, and under the
release bars); the top's whole sign-off ends SIGNOFF OPEN and its release run
SIGNOFF FAIL, both only on the BF16 and FP8 throughput goals, which stand on
the pending list with their figure and cause.** The figures below come from
one unbroken `make signoff` in a fresh clone of commit bdb2568 with an empty
build folder (1 h 16 min; runs slice-signoff-11, top-signoff-8 and flat-7),
which repeated those of the first release build at commit 6770f69 figure for
figure (runs slice-signoff-10, top-signoff-7 and flat-6); record
[runs/2026-12-21-release-1.1.rst](runs/2026-12-21-release-1.1.rst). The RTL
is frozen at commit 2a0f890.

## Targets and results

The targets of the specification against the latest measured results are as
follows. Every run named here has a record in [runs/](runs/).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with OCV | 909 ps, slack >= 0 | slice +35.8 ps; top +54.9 ps (slices by their views); both levels flat +31.4 ps between registers | slice-signoff-11; top-signoff-8; flat-7 |
| Hold at FF (and SS) | slack >= 0 | slice +5.2 ps; top +2.1 ps; both levels flat +2.2 ps between registers | slice-signoff-11; top-signoff-8; flat-7 |
| Core-clock skew, slices and top (no derate, every sink) | <= 100 ps | 75.3 ps at SS, 54.1 ps at FF | flat-7 |
| Completed row to east output register | <= 15 cycles | 15 | top-signoff-8 (`+test=workload`) |
| Throughput, FP32 and INT32 (one lane accepted) | >= 500 rows per 1,000 cycles | 500 | top-signoff-8 (`+test=workload`) |
| Throughput, BF16 | >= 1,000 rows per 1,000 cycles | 500, **missed** (pending) | top-signoff-8 (`+test=bf16`) |
| Throughput, FP8 (E4M3 and E5M2) | >= 1,000 rows per 1,000 cycles | 500, **missed** (pending) | top-signoff-8 (`+test=fp8`) |
| SLVT share of all cells | <= 32% | 4.76% (slice 3.39%, top 13.86%) | `make check-cells` in the same run |
| Static IR drop at 1.25 x virus power | <= 3% per rail | VDD 2.259%, VSS 2.088% (top 1.638% and 1.511% on the virus, plus the slice's 0.169% and 0.159%, times 1.25) | top-signoff-8; slice-signoff-11; `make check-ir` |
| Static IR drop on the virus, top share | <= 2.0% | VDD 1.638%, VSS 1.511% | top-signoff-8 |
| Static IR drop on the virus, slice share | <= 0.4% | VDD 0.169%, VSS 0.159% | slice-signoff-11 |
| Outline, slice | <= 9,856 um2 | 9,855.5 um2 (139.32 x 70.74 um) | slice-signoff-11 |
| Outline, top | <= 102,231 um2 | 102,230.8 um2 (158.49 x 645.03 um) | top-signoff-8 |
| Slice starting utilization | 53% | 52.92% | slice-signoff-11 |
| Cells as placed, 8 slices and top | about 206,000 | 212,429 (8 x 23,070 + 27,869) | `make check-cells` in the same run |
| Bench, coverage, mutants | pass | pass at both levels; control mutants: slice 85% (17 of 20; 14 of 20 by the design's own bench, which binds at a release), top 75% (15 of 20) | slice-signoff-11; top-signoff-8 |

The hot spots of releases 1.0 and 1.1, against the targets of specification
section 10.1 (sign-off's IR checks on the virus, ten worst excesses of a
cell's drop over the median of its neighbours within 10 um; `make
ir-hotspots` on release 1.1's build, release 1.0's from runs slice-plan10-2
and top-plan10-ir-2, which repeat slice-signoff-9 and top-signoff-6):

| Level | Figure | Release 1.0 | Release 1.1 | Target |
|---|---|---|---|---|
| slice | ten worst excesses, clock cells, VDD / VSS | 1,112.7 / 1,170.2 uV | 682.0 / 711.6 uV (-39%) | halved: **missed** |
| slice | ten worst excesses, lane cells, VDD / VSS | 736.0 / 666.3 uV | 280.4 / 280.7 uV (-62%, -58%) | halved: met |
| slice | worst drop, clock / lane area / level, VDD | 1,491 / 1,445 / 1,538 uV | 873 / 539 / 1,185 uV | no worse: met |
| slice | worst drop, clock / lane area / level, VSS | 1,738 / 1,333 / 1,738 uV | 829 / 639 / 1,115 uV | no worse: met |
| top | ten worst excesses, clock cells, VDD / VSS | 1,505.5 / 1,499.2 uV | 539.4 / 533.2 uV (-64%) | halved: met |
| top | worst drop, clock cells, VDD / VSS | 5,853 / 5,166 uV | 4,707 / 4,011 uV | no worse: met |
| top | worst drop, level, VDD / VSS | 11,411 / 10,531 uV | 11,464 / 10,580 uV (+0.5%) | no worse: **missed** |

## Closed and open

Closed in release 1.1:

- The hot-spot remedy is built in before signal routing (power plan 1.1,
  specification section 10.2): a strap pair at half pitch over the slice's
  lane band in the grid stage, and a strap pair with via stacks over every
  core_clk buffer, inverter and clock gate as the first step of global
  routing (at the top, all but the 1,020 tag FIFO entry gates). Release 1.0's
  grid and IR stage still build with `POWER_PLAN=1.0`, and its maps rebuild
  byte for byte. The before and after maps are in [doc/layout/](doc/layout/).
- The cause of release 1.0's skew growth is found: the tree builder's wire
  estimate read the control column's trunks 5 to 10 ps faster each than
  extraction, and the southern half of the tree ran through five to seven of
  them (specification, section 9.1). The top's tree builder now estimates
  from the extraction rules (a hook in [tools/](tools/)); the gated branches
  spread 10 to 33 ps instead of 50 to 61 ps, and the skew is 75.3 ps at SS.
- The hot-spot measure (`scripts/ir_hotspots.py`, `make ir-hotspots`) and its
  check on a damaged input (`make check-hotspots-broken`).
- `make model` fails plainly without rumur and ran again (specification,
  section 13); the before-map folder is named once in the Makefile.
- The project's own checks pass on the release build: scan shift through all
  16 slice chains and 18 top chains, no unknown control output after each
  reset (RTL and synthesized netlists), flat timing (setup +31.4 ps at SS,
  hold +2.2 ps at FF between registers, skew 75.3 ps at SS and 54.1 ps at FF),
  SLVT share and cell counts (4.76%, 212,429 cells) and the IR margin.
- CI: `.ci/run` passed all eight steps in a fresh clone of commit 19f9f2d,
  with an empty HOME and PATH alone set, in 641 s (run ci-11; ci-10 on
  a6c38ed in 686 s, ci-9 on bdb2568 on the newly laid machine in 637 s).

Open:

- BF16 and FP8 throughput is 500 rows per 1,000 cycles against 1,000, because
  one 52-bit lane holds half a BF16 or FP8 row (specification, section 5.3).
  Both rows stand in [signoff/pending](signoff/pending).
- Two hot-spot targets are missed (table above). In the slice the eight macro
  clock buffers (BUFx12, 47 uA each) keep about 0.74 to 0.82 mV of excess with
  a stack on each rail within 0.5 um, standing where their rows' rails end at
  the macros; a trial with a BUFx4 there (run slice-trial-bufx4-1) reached
  only -47% and -39% and cost 16 ps of setup; at the top the level's worst drop, at
  the slices' supply pins, rose 0.5% with each slice's power (34.61 mW
  against 34.44 mW). Specification, section 10.2, gives the reasons.
- Flat hold at FF between registers is +2.2 ps against release 1.0's +2.7 ps,
  a miss of 0.5 ps on a scan-shift step inside the top's tag FIFO, which the
  top's ECO leaves since it is above its 2 ps margin.
- The placed total is 6,429 cells (3.1%) over the requirements' 206,000, all
  of it in the top. Release 1.1's top has 1,138 cells more than release 1.0's,
  829 of them hold buffers of the clock-tree stage since the tree is built on
  the extraction rules' estimate (specification, section 12).
- Surviving mutants: the slice's control draw leaves three to its whole bench
  (two argued equivalent, and slice 105, a miss that shows only in res_data
  between rows) and six to the design's own bench alone, which binds at a
  release (slice 97 and 99 equivalent at the top's ports, slice 104 a miss
  like 105), so the slice's control figure at a release is 14 of 20, exactly
  the bar; no check of the top's ports against the specification can catch
  them. The top's draw leaves five (argued equivalent). See
  [doc/design_review.rst](doc/design_review.rst), section 5.

## Release 1.1

Release 1.1 is built from commit bdb2568 on the frozen RTL. One unbroken
`make signoff` in a fresh clone with an empty build folder, at the fixed
thread counts (slice 8, top 6, sign-off 8), exited 0 after 4,572 s, with the
top's release run and CI on the machine at the same time
([runs/2026-12-21-release-1.1.rst](runs/2026-12-21-release-1.1.rst)). Its
figures equal those of the first build of release 1.1, at commit 6770f69
(7,871 s), whose top release run was cut off when the machine was replaced;
the commits between the two change plan 1.0's build, the before-map rules and
documents, not plan 1.1's layouts, and the layout pictures and IR maps came
out byte for byte the same.

- Signed off: the slice, SIGNOFF PASS in its whole run (slice-signoff-11, 27
  checks) and under the release bars (`signoff run --release`, run
  slice-release-3, SIGNOFF PASS, 28 checks; slice-release-2 on the first
  build gave the same).
- Not signed off: the top. Its whole run (top-signoff-8) passes 27 checks and
  ends SIGNOFF OPEN on the goals check alone, on the two pending rows. Its
  release run (`signoff run --release`, run top-release-2) passes 28 checks,
  the record among them, and ends SIGNOFF FAIL on the goals check alone, where
  the two goals fail with their pending rows quoted.
- Flat timing and the own checks pass on the release build (run flat-7).
- `make ir-maps` and `make handoff` on the release build, at commit e92b043
  (which adds the ir-maps target and the record), wrote 23 files a level, with
  the IR maps of plan 1.0 and plan 1.1; the maps equal those in
  [doc/layout/](doc/layout/), and `make ir-hotspots` gave the table above.
- What changed from release 1.0: power plan 1.1 (specification, section 10.2)
  in place of the IR stage, and the top's tree built on the extraction rules'
  wire estimate (section 9.1). The RTL, constraints and floorplans are
  release 1.0's; the sign-off configuration takes the final stage of each
  level (10_eco) from make.

## Release 1.0

Release 1.0 is commit 4548638 (tagged `v1.0`). Its layouts are those of the
flow at commit d0a7832, built from a fresh clone with an empty build folder and signed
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
  buffers (specification, section 10.3), and the requirements' placed total
  of about 206,000 cells, which stood at 210,363.

The hand-off views are built with `make handoff` after `make signoff` and
`make ir-maps` (which builds release 1.0's power plan in build/plan-1.0 for
the maps before, and draws the maps of both levels before and after): one
folder per level under
build/handoff/ with GDS (the top's with the slices merged in), LEF, Liberty
per corner (the slice's views and a timing model of the top), the final
netlist, the sign-off extraction per corner, SDC per mode, the virus activity,
the IR maps and voltage tables of release 1.0's power plan and of the final
layouts, and a manifest
with each file's size, SHA-256 and commit. Nothing of it is committed;
[doc/integration.rst](doc/integration.rst), section 3, says what each view is
for and how it is made.

## RTL freeze

The RTL is frozen at commit 2a0f890, after the last changes that the first
whole sign-offs called for: STATUS.empty registered in core_clk, the test-mode
reset bypass as an instantiated gate, and the slice's arrival register taking
wr_data at every edge. Later RTL changes need a reason from a report, a review
or a failing test. Each level's measured areas are given below, from release
1.1's build.

| Level | Cells, synthesized | Cell area, synthesized | Cells, routed | Cell area, routed | Macro area | Outline |
|---|---|---|---|---|---|---|
| slice | 19,131 | 2,647 um2 | 23,070 | 3,314 um2 | 2,247 um2 (8 macros) | 139.32 x 70.74 um, 52.92% at start |
| top | 12,353 | 2,301 um2 | 27,869 | 4,017 um2 | 78,844 um2 (8 slices) | 158.49 x 645.03 um |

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
| `make slice-ir-before`, `make top-ir-before` | release 1.0's power plan built with `POWER_PLAN=1.0` in build/plan-1.0, the slice's whole sign-off and the top's power and IR checks on it, and their maps |
| `make slice-ir-map`, `make top-ir-map` | the maps of each rail's static IR drop from the level's last whole sign-off run |
| `make ir-maps` | all four of these maps, before and after at both levels, as the hand-off takes them |
| `make ir-hotspots` | the hot-spot measure of specification section 10.1, plan 1.0 against the last sign-off runs |
| `make virus-activity` | the power virus's switching activity (SAIF) over its steady window, from the simulator |
| `make handoff` | one folder per level: GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode, activity, IR maps before and after, and a manifest |
| `make equiv-slice`, `make equiv-top` | equivalence proofs of the placed slice and the synthesized top |
| `make model` | the Murphi models of the flit, credit and tracker protocol (outside CI; needs rumur) |
| `make checks` | the project's own checks: scan shift, X after reset, flat timing, cells, IR margin |
| `make checks-broken` | each own check, and the hot-spot measure, on a damaged input, passing only when the check fails |

Each layout stage is redone when the content of its inputs changes.
`POWER_PLAN` (1.1 by default, or 1.0) selects the power plan: plan 1.1 adds
the slice's half-pitch band in the grid stage and the strap pairs over the
clock tree at the start of global routing, and ends on the ECO stage (10_eco);
plan 1.0 is release 1.0's grid and ends on its IR stage (11_ir). The ECO stage
of each level repairs on the sign-off command's extraction of the filled
layout, and the slice's views are written on that extraction of the last
stage. Flat timing (`make check-flat-timing`) reads that extraction of both
final levels.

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
