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

**Status: release 2.0, first full pass. Each slice has two alignment lanes, so
every operation and format reduces one row per cycle. The RTL is frozen for
release 2.0 at commit c2561d6. Neither level is signed off at release 2.0:
the slice's whole run ends SIGNOFF OPEN on its die-area goal alone, and the
top's whole run ends SIGNOFF FAIL on its static IR drop (2.141% on VSS against
its 2.0% share), hold into u_slice2 and one output slew, besides its die-area
goal.** The figures below come from one `make signoff`
at commit 6df8776 (runs slice-signoff-13, top-signoff-9 and flat-9; record
[runs/2026-12-21-two-lanes.rst](runs/2026-12-21-two-lanes.rst)). Closure of
both levels, the hot-spot work, the hand-off and release 2.0 itself come
next, once the die-area goals are set from the outlines below. Release 1.1's
figures stay with commit bdb2568 (section Release 1.1).

## Targets and results

The targets of the specification against the results of release 2.0's first
full pass are as follows. Every run named here has a record in [runs/](runs/).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with OCV | 909 ps, slack >= 0 | slice +24.9 ps; top +14.3 ps (slices by their views); both levels flat +15.8 ps between registers | slice-signoff-13; top-signoff-9; flat-9 |
| Hold at FF (and SS) | slack >= 0 | slice +5.2 ps; top **-4.2 ps**, 155 ingress endpoints of u_slice2; both levels flat +5.2 ps between registers | slice-signoff-13; top-signoff-9; flat-9 |
| Slew at SS | <= 320 ps | slice met; top **449.8 ps** on one pin (output4193, ahb_hrdata[20]) | slice-signoff-13; top-signoff-9 |
| Core-clock skew, slices and top (no derate, every sink) | <= 100 ps | 94.7 ps at SS, 70.9 ps at FF | flat-9 |
| Completed row to east output register | <= 15 cycles, fixed | 14 (15 in release 1.x, a change of release 2.0) | top-signoff-9 (`+test=workload`) |
| Throughput, FP32 | >= 1,000 rows per 1,000 cycles | 1,000 | top-signoff-9 (`+test=workload`) |
| Throughput, BF16 | >= 1,000 rows per 1,000 cycles | 1,000 | top-signoff-9 (`+test=bf16`) |
| Throughput, FP8 (E4M3 and E5M2) | >= 1,000 rows per 1,000 cycles | 1,000 | top-signoff-9 (`+test=fp8`) |
| Virus power | measured | slice 48.04 mW (memories 16.52 mW, 8 x 2.0 mW and their pins); top 396.61 mW in all (each slice at its own run's 48.04 mW) | slice-signoff-13; top-signoff-9 |
| Static IR drop on the virus, top share | <= 2.0% | VDD 1.869%, VSS **2.141%** at u_slice5's centre, where sign-off draws the slice's current; top-signoff-9's IR check had stopped on two bump feed points past the ends of their straps | top-ir-fix-1 |
| Static IR drop on the virus, slice share | <= 0.4% | VDD 0.160%, VSS 0.167% | slice-signoff-13 |
| Static IR drop at 1.25 x virus power | <= 3% per rail | VDD 2.536%, VSS 2.884% (top 1.869% and 2.141% plus the slice's 0.160% and 0.167%, times 1.25) | scripts/ir_margin.tcl on top-ir-fix-1 and slice-signoff-13 (`make check-ir` failed on top-signoff-9's IR error) |
| SLVT share of all cells | <= 32% | 5.50% (slice 4.39%, top 17.03%) | `make check-cells` in the same run |
| Outline, slice | die-area goal, pending | 13,562 um2 (163.62 x 82.89 um), against release 1.x's 9,856 | slice-signoff-13 |
| Outline, top | die-area goal, pending | 131,180 um2 (182.79 x 717.66 um), against release 1.x's 102,231 | top-signoff-9 |
| Slice starting utilization | 53% | 52.61% | 2_floorplan of the same build |
| Cells, 8 slices and top | about 206,000 as placed (an estimate) | synthesized 278,608, placed 301,712, routed 328,574 (8 x 37,472 + 28,798) | cell-units-2; slice-signoff-13 and top-signoff-9 |
| Bench, coverage, mutants | pass | pass at both levels; slice 28 of 30 and 17 of 20 in control with both benches, **25 of 30** and 14 of 20 in control by the design's own bench, which binds at a release (the bar is 26 of 30); top 27 of 30 and 15 of 20 in control; coverage 100% (slice), 99.5% of lines and 96.8% of branches (top) | slice-signoff-13; slice-release-4; top-signoff-9 |

The slice's power on the streams that one row per cycle allows, by sign-off's
power check on the final slice (`make workload-power`, run workload-power-1):
the FP32 virus draws 48.04 mW, the BF16 sum 46.15 mW (96.1%) and the FP8 sum
46.19 mW (96.2%), so the FP32 virus stays the heaviest workload and the IR
limits stand as set on it (specification, section 10).

## Closed and open

Closed in release 2.0's first pass:

- Two alignment lanes per slice (lane 0 bits 31:0, lane 1 bits 63:32 of every
  word), the one-lane branches removed; the tracker grants in every cycle and
  the completed-row latency is 14, stated as a change of release 2.0 in the
  interface (section 9) and the integration notes. FP32, BF16 and FP8 reduce
  1,000 rows per 1,000 cycles; the locked top testbench passes unchanged.
- The slice testbench takes its lane timing from the testbench package, stops
  with a plain message on a design of the other lane count (`make
  check-slice-bench-lanes-broken`), reads rows back to back with random
  operation, format, rounding mode and mask, and checks FP rows against the
  reference model's vectors. Its sticky vectors found a fault of the lane's
  BF16 alignment, also in release 1.x, fixed in c2561d6 (interface, section 9).
- Memory power is counted once: the virus's own activity gives each macro
  2.0 mW in sign-off's report, with no addition (design review, DR-13).
- Cells by unit after synthesis and placement at both levels (`make
  cell-units`), the planned size corrected to them and the cost of two lanes
  with an estimate of a BF16 and FP8 lane alone (specification, sections 5.3
  and 12).
- Floorplans at 53% starting utilization (specification, section 8), and the
  grids sized before signal routing on the first placed design's estimated
  virus power (section 10); the top's share is missed, see Open.
- CI: `.ci/run` passed all ten steps in a fresh clone of commit a6838d2, on
  the frozen two-lane RTL, with an empty HOME and PATH alone set, in 1,040 s
  while sign-off runs used the machine (run ci-14), in 886 s at commit
  1436fc3 (run ci-15) and in 901 s at 7c3c9a8 (run ci-16), whose model tests
  also check that the slice's sticky vectors equal their generator's output. The top's mutants now run
  in a chain of their own, and the slice's testbench joined CI.
- A trial variable such as MACRO_CLOCK_BUFFER enters only the stamp of the
  stage that reads it.

Open:

- Top: the static drop on the virus is 1.869% on VDD and 2.141% on VSS
  against the top's 2.0% share (run top-ir-fix-1); with the slice's share the
  drop at 1.25 times virus power is 2.536% and 2.884%, inside the
  requirements' 3%. Sign-off draws each slice's 48.04 mW at the centre of its
  supply pins, and the worst drops lie there, 15.0 mV against 8.9 mV for the
  worst of the top's own cells. The grids were sized on the current per bump
  (22.8 mA, against 25.8 mA in release 1.1), which fell, while the current of
  each slice rose 39%; the strap plan over the slices has to follow the
  slice's current (record, section 7). This, the hold and the slew items
  below stand in [signoff/pending](signoff/pending) with their figures.
- Top: hold at FF misses by 4.2 ps on 155 ingress endpoints of u_slice2, where
  the ECO's routing of its hold buffers came out slower than its repair read
  them; one port buffer (output4193, driving ahb_hrdata[20]) stands 186 um from
  its north-edge pin and its output slews 449.8 ps against 320 ps. Both are
  closure items (record, section 7).
- The die-area goals of both levels still hold release 1.x's outlines; they
  stand in [signoff/pending](signoff/pending) with the measured outlines.
- The slice's mutants by the design's own bench (the top testbench at
  u_slice3), which bind at a release: 25 of 30 against 26, and 14 of 20 in
  control, exactly the bar (run slice-release-4, SIGNOFF FAIL on mutants and
  the pending die-area goal). Survivors 5, 10 and 25 are caught at the
  slice's ports by the slice testbench, which does not count at a release,
  and the top testbench, which is locked, cannot see them at the top's
  ports; 14 and 26 change only the sign of an exactly zero sum that another
  nonzero operand always prevents (record, section 2).
- The placed total of 301,712 cells is 46% over the requirements' estimate of
  about 206,000, the cost of the second lane and of the top's port buffers and
  repeaters (specification, section 12).
- The integration notes' pin positions, views, clocks and IR figures are
  still release 1.1's; release 2.0's come with its hand-off.

## Release 2.0, first pass

The first full pass ran `make signoff` at commit 6df8776 (86.7 min): both
levels to GDS, the whole sign-off of each, flat timing and the project's own
checks ([runs/2026-12-21-two-lanes.rst](runs/2026-12-21-two-lanes.rst),
section 7). Before it, the layouts were judged at placement: worst setup at SS
+32.2 ps in the slice and +83.8 ps at the top, so no long path called for an
RTL change. The first pass measured:

| Level | Outline at 53% | Cells, synthesized | Cells, placed | Cells, routed | Virus power | Worst setup, SS | Worst hold, FF |
|---|---|---|---|---|---|---|---|
| slice | 163.62 x 82.89 um, 13,562 um2 | 33,281 | 35,018 | 37,472 | 48.04 mW | +24.9 ps | +5.2 ps |
| top (own cells) | 182.79 x 717.66 um, 131,180 um2 | 12,360 | 21,568 | 28,798 | 396.61 mW with the slices | +14.3 ps | -4.2 ps |
| all | | 278,608 | 301,712 | 328,574 | | +15.8 ps flat | +5.2 ps flat |

The synthesized and placed counts are those of `make cell-units` (run
cell-units-2), the routed ones those of the final stage; the flat figures are
between registers (run flat-9). The layout pictures in
[doc/layout/](doc/layout/) (sgr_slice.png and sgr_top.png) are those of this
pass; the IR maps there are still release 1.1's.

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

What release 1.1 left open:

- BF16 and FP8 throughput is 500 rows per 1,000 cycles against 1,000, because
  one 52-bit lane holds half a BF16 or FP8 row (specification, section 5.3).
  Both rows stood in signoff/pending at release 1.1.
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
  [doc/design_review.rst](doc/design_review.rst), section 6.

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

The RTL is frozen for release 2.0 at commit c2561d6, the last change to rtl/:
two alignment lanes in every slice (c4e6c10) and the BF16 alignment fix that
the slice testbench's sticky vectors called for (c2561d6). CI was measured on
this RTL (run ci-14). Later RTL changes need a reason from a report, a review
or a failing test. Each level's measured areas are given below, from the first
full pass at commit 6df8776.

| Level | Cells, synthesized | Cell area, synthesized | Cells, routed | Cell area, routed | Macro area | Outline |
|---|---|---|---|---|---|---|
| slice | 33,281 | 4,521 um2 | 37,472 | 5,398 um2 | 2,247 um2 (8 macros) | 163.62 x 82.89 um, 52.61% at start |
| top | 12,360 | 2,298 um2 | 28,798 | 4,104 um2 | 108,500 um2 (8 slices) | 182.79 x 717.66 um |

Release 1.x's RTL was frozen at commit 2a0f890; release 1.1 builds from its
own commit, bdb2568.

## Building and testing

The test command is `make ci` (CI runs `.ci/run`, which installs its packages
and calls it with the system's Python interpreter). It runs, in three chains
side by side, the reference model's tests and the sign-off command's lock,
design, bench and coverage checks; the top's mutation check; and the slice's
flow through global placement with its equivalence proof against the RTL, the
early constraint checks of both levels, the floorplan and scan check, the
top's equivalence proof against its RTL and the slice's own testbench. It ends
with a line `N passed, M failed`.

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
| `make checks-broken` | each own check, the hot-spot measure, the cell tables and the slice testbench's lane check on a damaged input, passing only when the check fails |
| `make cell-units` | cells and area by unit after synthesis and placement of both levels, each table held to the stage's own count |
| `make workload-power` | sign-off's power check on the final slice for the FP32 virus and the BF16 and FP8 streams, side by side, and their table |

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
