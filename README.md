# Mandola-HJP

Mandola-HJP is the null-aware hash-join probe engine of an analytics
accelerator. It takes probe rows, build rows and commands on a 128-bit
AXI4-Stream at 800 MHz, walks hash chains held in four SRAM entry banks
with 24 chain-walk contexts, applies SQL three-valued logic for NOT IN and
NOT EXISTS anti-joins and left outer joins, and returns the result rows in probe order
on a 128-bit AXI4-Stream in the 1.0 GHz NoC clock domain. It is one flat
block, `mandola`, on ASAP7 with the metal stack cut to M1 through M7, with
seven SRAM macros.

![Layout](runs/layout.png)

The picture is the final layout of release 1.4 (built at commit a2768e1): the seven
macros outlined and named, the standard cells coloured by unit, the spare
groups in orange, the grid and routing hidden (`make runs/layout.png`, which
also writes the pin-density picture `runs/congestion.png`). Releases 1.5 to
1.7 change only wiring below M5, which `runs/eco2.png`, `runs/eco3.png` and
`runs/eco4.png` show (`make runs/eco2.png runs/eco3.png runs/eco4.png`).

**Release 1.7 (release 1.6 with ECO 4, which keeps the egress side's open
phase through a NoC reset alone, so that a later core reset closes it with
an abort trailer, made in metal alone).** The release run is one `make
signoff SIGNOFF_ARGS=--record NUM_CORES=12` of commit 5f98a90 in a checkout
whose build folder began empty: **SIGNOFF PASS** at all four levels,
`mandola` (release 1.4, 28 passed), `mandola_eco2` (release 1.5, 29),
`mandola_eco3` (release 1.6, 29) and `mandola_eco4` (release 1.7, 29), every
project check passing at each level and failing on its planted fault, `make`
status 0, 44 min (runs record Release run, section Release 1.7). The same
checkout had run `make signoff` at 51a87fa first: it built release 1.4 from
nothing (final stage after about 1 h 50 min) and signed it off (SIGNOFF
PASS, 28 passed), but the three ECO levels stopped in their synthesis, whose
steps the flow's make ran at once under `-j`. Commit 5f98a90 runs them in
turn and changes no stage's input, so the second run found every layout
current. `--record` wrote the `mandola_eco4` rows of `runs/signoff.csv`, and
the other levels' rows are unchanged. ECO 4 takes six spare cells of groups
8 and 9 and rewires 18 nets (`cells_added`, `cells_removed`, `cells_moved`
and `cells_resized` 0); a layer-by-layer comparison of the GDS with release
1.6's finds M1 to M4 and V1 to V3 changed and V4 to M7 unchanged
(integration notes, Release 1.7). The block's worst paths stay release
1.4's, and the ECO's own paths keep +326 ps of setup at SS and +20.2 ps of
hold at FF (`make eco4-paths`). The bench's directed case for the fault
fails at 24 of 24 points on release 1.6's RTL and passes on release 1.7's
(runs record, ECO 4). Commit 7fd6a77, after the run, adds a second directed
case (a core reset just before the NoC reset ends); the release run's bench
did not hold it, and `make eco4-ci-signoff` (lock, design and bench) passes
with it. `--release`, the hand-off readback, the abstract check and the
extra drc draws were not run on release 1.7.

**Release 1.6 (release 1.5 with ECO 3, which mends three ways in which a
reset lost the trailer or abort trailer that closes a phase, made in metal
alone).** ECO inputs of commit 668c070: **SIGNOFF PASS** for `mandola_eco3`,
29 passed, in the release 1.6 run, and again in the release 1.7 run (section
above). ECO 3 takes 14 spare cells of groups 8, 9 and 14 and rewires 35
nets (integration notes, Release 1.6; runs record, ECO 3 and Release run,
section Release 1.6). `signoff run signoff/mandola_eco3.toml --release`:
**SIGNOFF PASS**, 30 passed; `make eco3-handoff`: READBACK PASS; `make
eco3-abstract-check`: ABSTRACT PASS; drc draws 1 to 4 pass.

**Release 1.5 (release 1.4 with ECO 2, the ignored-beats flag in trailer bit
54, made in metal alone).** Commit a6a025b: **SIGNOFF PASS** for `mandola_eco2`, 29 passed, with
frozen (`cells_added`, `cells_removed`, `cells_moved` and `cells_resized` 0,
`nets_rerouted` 23) and every project check passing on the ECO views and
failing on its planted fault. The release
1.5 run started from a clean checkout of commit ab3a594 in an empty build
folder with `make final NUM_CORES=12` (3 h 00 min), which rebuilt release
1.4's final database byte for byte. The same checkout then moved to a6a025b,
which changes no input of those stages, and `make signoff
SIGNOFF_ARGS=--record NUM_CORES=10` found them current, signed off release
1.4 (**SIGNOFF PASS**, 28 passed, every project check passing and failing on
its planted fault) and then release 1.5, whose ECO stages a `make eco2-final
eco2-synth NUM_CORES=4` beside it had built (runs record Release run,
section Release 1.5: ECO 2 release run). ECO 2 takes ten spare cells of four groups and rewires
23 nets: no cell is added, removed, resized or moved, and a layer-by-layer
comparison of the GDS finds M1 to M4 and V1 to V3 changed and V4 to M7
unchanged (integration notes, Release 1.5). The bit-54 path into the row
store reads +28.5 ps at SS (`make eco2-paths`), and the block's worst path stays release 1.4's.
`signoff run signoff/mandola_eco2.toml --release` on that database, with
its own output folder: **SIGNOFF PASS**, 30 passed (record compared with
`runs/signoff.csv`, 25 of 25 items). `make eco2-handoff`: READBACK PASS,
flat timing from the views within 0.5 ps of sign-off in every mode, corner
and check; `make eco2-handoff-fault` saw its planted faults rejected; `make
eco2-abstract-check` against release 1.4's hand-off LEF of the same run:
ABSTRACT PASS, outline and 286 pins equal, and its fault target fails with
`clk_core` moved. The pin table of the ECO database equals
`doc/pin_order.rst`. Sign-off's drc passes in its default draw
(63 of the die's 315 windows) and in draws 1 to 4 (`--seed N`, each with its
own output folder), 63 windows each.

**Release 1.4 (base-layer revision), commit 13846d0, layout built at
a2768e1: SIGNOFF PASS, 28 passed, and every project check passes.** ECO 1
(NOT EXISTS) is part of the RTL, bench, model and cases, the flags' group
copies are kept by synthesis, and the RTL is frozen again at commit 677f91d,
where sign-off's lock, design, bench, coverage and mutant checks pass (plan,
section RTL freeze). One RTL change followed and was taken out again: a
result multiplexer for each of the completion unit's ports (commit 408d6f9)
left a cluster that three detailed routes could not finish, so commit
6e8917b restores the freeze's unit. The flow places spare cells, moves the
NoC reset synchronizer and its test bypass beside the NoC logic, estimates
wire parasitics from a fit to release 1.3's extraction, moves clock branch
buffers that the tree builder leaves far from their loads, buffers the scan
inputs, moves cells that repair leaves over the banks into their nets' pin
boxes at global routing, and in the ECO adds a repeater beside a weak driver
and sizes the SRAM clock buffers from the extracted clock arrivals.

The release run is one `make signoff SIGNOFF_ARGS=--record NUM_CORES=12` of
commit a2768e1 from a clean checkout in an empty build folder, with no stop
(3 h 30 min). Its sign-off passed (28 passed) with one project check open
under its pending row: the grid report of that commit, which read the strap
layers at the resistance fitted for signal wires. Commits 1a4f647 and
409bab4 change that report (it now solves the straps at the kit's
resistance, as sign-off does, and fails on a supply pin off its net), and
13846d0 empties the pending list; none of them changes what the flow reads.
The same command at 13846d0 in the same checkout found every flow stage
current and ran sign-off and the project checks again on the same final
database: **SIGNOFF PASS**, 28 passed, every project check passing and
failing on its planted fault, `make` status 0 (runs record Release run,
section Release 1.4: third release run). The release 1.4 figures below come
from that sign-off. The `clk_core` skew is 70.9 ps at SS (bank 2's SRAM
clock buffer resized in the ECO), and the grid report reads VDD 17.3 mV and
VSS 18.3 mV against 18.9 mV; sign-off's own ir reads VDD 18.7 mV (2.97%).
`signoff run signoff/mandola.toml --release` on that database, with its own
output folder: **SIGNOFF PASS**, 29 passed (record compared with
`runs/signoff.csv`, 25 of 25 items). `make handoff`: READBACK PASS, every view loaded and flat timing from the
views within 0.3 ps of sign-off in every mode, corner and check but hold at
SS (32.14 ps against sign-off's 30.90 ps), with sign-off's own IR reports
and per-instance power in the hand-off; `make handoff-fault` saw its
planted faults rejected. The hand-off
LEF's outline and pins against release 1.2's (`make abstract-check`, which
fails with `clk_core` moved): ABSTRACT PASS, outline and 286 pins equal, and the pin table of the final
database equals `doc/pin_order.rst`. Sign-off's drc passes in its default
draw (63 of the die's 315 windows); draws 1 to 4 (`--seed N`, each with its own output folder): pass, 63 windows
each.
The first signed-off release 1.4 layout (built at cf8c2fe, signed off at
d1b9504) missed the clock skew and the grid report; its figures stay in the
runs record.

**Release 1.2, commit c132744.** The release run is one `make signoff
SIGNOFF_ARGS=--record` of commit c132744 from a clean checkout in an empty
build folder, with no stop and no change of commit (runs record, Release
run, section Release 1.2: fourth release run). Its verdict: **SIGNOFF PASS**,
28 checks passed. Every project check passes. `signoff run --release` on that database: **SIGNOFF PASS**, 29 passed
(record compared with the `runs/signoff.csv` of that time). `make handoff`: READBACK PASS,
every view loaded and flat timing from the views within 0.04 ps of
sign-off, with sign-off's own IR reports and per-instance power in the
hand-off; `make handoff-fault` saw its planted faults rejected. Sign-off's
drc passes in its default draw and in draws 1 to 4 (`--seed N`), 63 of the
die's 315 windows each. Its figures are in the runs record; the
table below no longer shows them. It replaces the release run of commit b099dfc, whose
layout kept 20 `M5.AUX.3` markers in drc draw 3 at bank 3's west edge; this
commit leaves those 72 partial grid stacks out in the final stage, and every
figure is the same but the VSS drop (15.2 mV against 15.1 mV). The RTL is
frozen at commit 4b5c1fd and the outline with it.

**Release 1.3 (release 1.2 with ECO 1, NOT EXISTS), commit 8ec0e8a, ECO
layout built at ccae823.** The ECO run is `make eco1 NUM_CORES=12
SIGNOFF_ARGS=--record` of commit ccae823 on a copy of the release 1.2 run's
build folder (every release stamp matched); section Earlier releases says how
to build it again. Its sign-off failed only on the
pending list's two ECO rows, which no longer had a miss under them; commit
8ec0e8a removes them and changes nothing else, and the same command at that
commit found every ECO stage current and ran sign-off, the project's checks
and the hand-off again (runs record, ECO 1, section Second ECO run). Commit
8d13369 holds the `mandola_eco1` rows that this run wrote. Sign-off on
`signoff/mandola_eco1.toml`: **SIGNOFF PASS**, 29 checks passed, frozen
included (no start cell moved; ports, pins, pin order, outline and clock
tree kept; 23 cells added, 1 removed). Every project check passes on the ECO
views, and each fails on its planted fault there (`make eco1-checks` at
4c50e43).
`signoff run --release` on the ECO configuration: **SIGNOFF PASS**, 30
passed (record compared with the `runs/signoff.csv` of that time). Sign-off's drc passes in
the default draw and in draws 1 to 4 (`--seed N`), 63 of the die's 315
windows each. `make eco1`'s hand-off views of the ECO layout read back:
READBACK PASS, flat timing within 0.1 ps of sign-off's reports, and the
readback rejects the planted faults of `make handoff-fault` on them. The ECO's
layout is release 1.2's with 23 cells added, which would not show at the
scale of a picture.

## Targets and results

Figures rest on typical-only SRAM views, so paths, power and drop that touch
the macros are estimates. "Release 1.7" means the ECO 4 database of the
release 1.7 run (section above) and sign-off's run of
`signoff/mandola_eco4.toml` on it, with the project's checks on the ECO
views; "Release 1.6" the ECO 3 database and `signoff/mandola_eco3.toml` in
the same run, whose figures equal the release 1.6 run's. Release 1.5's
figures equal release 1.6's outside the ECO rows and chain 7's length, and
release 1.4's equal release 1.5's outside the ECO rows and chain 5's length; they and those of releases 1.2
and 1.3 are in the runs
record (Release run). The bench figures come from sign-off's `bench` check in
each run.

| Target (specification) | Limit | Release 1.7 (ECO 4, release run) | Release 1.6 (ECO 3, release run) | Source |
|---|---|---|---|---|
| Sustained probe rate, NOT IN, mean chain 1.5 | at least 1.000 row per core cycle | 1.000 | 1.000 | bench `test=workload` |
| Mean entries read per probe in that run | 1.45 to 1.55 | 1.500 | 1.500 | bench `test=workload` |
| Latency, single-entry chain | at most 10 core cycles | 8 | 8 | bench `test=latency` |
| Left outer join rate (no bound) |  | 1.000 | 1.000 | bench `test=workload` |
| Sustained probe rate, NOT EXISTS, mean chain 1.5 (release 1.3) | at least 1.000 row per core cycle | 1.000 (mean chain 1.500) | 1.000 (mean chain 1.500) | bench `test=workload` |
| Latency, NOT EXISTS, single-entry chain (release 1.3) | at most 10 core cycles | 8 | 8 | bench `test=latency` |
| Setup at SS, `func`, 800 MHz and 1.0 GHz | slack at least 0 | +24.3 ps (release 1.4's path into bit 58); the ECO's paths +326 ps or more | +24.3 ps (release 1.4's path into bit 58); the ECO's paths +572 ps or more; `out_valid` to `m_axis_tdata` +180.7 ps (222.2 in release 1.5) | sign-off `slack` |
| Setup at SS, `shift`, 100 MHz | slack at least 0 | +42.4 ps | +42.4 ps | sign-off `slack` |
| Hold at FF, both modes | slack at least 0 | +8.2 ps (release 1.4's path into bank 0); the ECO's paths +20.2 ps or more | +8.2 ps (release 1.4's path into bank 0); the ECO's paths +22.8 ps or more | sign-off `slack` |
| Port budgets (680 ps in, 400 ps out), crossings within 1.0 ns | as written in the SDC | sdc, exceptions, constrained and crossings pass | sdc, exceptions, constrained and crossings pass | sign-off |
| Port skew at SS | clk_core 62.5 ps, clk_noc 50 ps | 15.4 ps (clk_core; clk_noc not read on release 1.7) | 15.4 ps, 7.1 ps | sign-off `clocks` |
| Clock-pin slew at TT | at most 60 ps (sign-off) | 49.2 ps | 49.2 ps | sign-off `clocks` |
| Clock skew per domain at SS | at most 80 ps | clk_core 70.9 ps, clk_noc 32.8 ps with the two taken flops as sinks (408 sinks) | clk_core 70.9 ps, clk_noc 32.8 ps with the taken flop as a sink (407 sinks) | `make measure-clocks` |
| Core insertion delay at SS | at most 350 ps | 315.2 ps | 315.2 ps | `make measure-clocks` |
| Signal slew | at most 0.32 ns (sign-off) | 0 pins over (sign-off `electrical` passes; the worst slew was not read on release 1.7) | 0 pins over; worst 0.308 ns at SS, 0.304 ns at TT | sign-off `electrical` |
| SLVT share | at most 32% of cells | 8.01% | 8.01% | `make measure-vt` |
| Static IR drop per rail at SS, bump feed | at most 3% (18.9 mV) | VDD 18.7 mV (sign-off); grid report VDD 17.3 mV, VSS 18.5 mV | VDD 18.7 mV, VSS 16.3 mV (sign-off); grid report VDD 17.3 mV, VSS 18.5 mV | sign-off `ir`, `make grid-report` |
| Power at SS on the workload (no bound) |  | 35.4 mW | 35.4 mW | sign-off `power` |
| Drop fed at the north and south edges, for comparison |  | VDD 34.6 mV, VSS 35.7 mV | VDD 34.7 mV, VSS 35.7 mV | `make grid-report` |
| Grid's share of M6 and M7 tracks | reported | unchanged: M6 49.7% of tracks, M7 30.1% | unchanged: M6 49.7% of tracks, M7 30.1% | `make grid-report` |
| Layer count on the final GDS | no shape above M7 | 38 layers with shapes, none above M7 | 38 layers with shapes, none above M7 | `make gds-layers` |
| Routing on M2 to M7, DRC and LVS | clean | 0 router violations (18 changed nets), LVS clean; DRC: 0 markers in the judged rules of the default draw (63 of 315 windows) | 0 router violations (35 changed nets), LVS clean; DRC: 0 markers in the judged rules of the default draw (63 of 315 windows) | sign-off `routing`, `drc`, `lvs` |
| Outline | 1.4:1, 46% at first synthesis, fixed die 30,140 um2 | unchanged; 7,104 um2 of cells (7,103.5), every cell release 1.4's | unchanged; 7,104 um2 of cells (7,103.5), every cell release 1.4's | sign-off `goals`, `size` |
| Pin edges, macro places, keep-outs, scan chains | as planned | all 44 pass, 30 spares of ECO 2 to ECO 4 taken and the rest of the pattern held (farthest point 33.2 um from a group) | all 44 pass, 24 spares of ECO 2 and ECO 3 taken and the rest of the pattern held (farthest point 33.2 um from a group) | `make check-targets-final` |
| Scan shift through every chain | all chains | 8 of 8 pass (chain 7 holds 392 NoC flops with the two taken flops, the others as in release 1.5) | 8 of 8 pass (chain 7 holds 391 NoC flops with the taken flop, the others as in release 1.5) | `make scan-sim` |
| Control outputs known after reset, four-state | no X | pass in six reset orders (patched RTL) | pass in six reset orders (patched RTL) | `make reset-sim` |
| Mutants caught | 85% of 30, 70% of 20 | 29 of 30 and 19 of 20 caught (patched RTL; no mutant drawn in the new lines) | 28 of 30 and 19 of 20 caught (patched RTL; the one mutant drawn in the new lines is caught) | sign-off `mutants` |
| Equivalence of the final netlist with synthesis and RTL | proved | pass, both (against the resynthesized patched RTL, the taken flop paired with `phase_kept`) | pass, both (against the resynthesized patched RTL, the taken flop paired with `abort_owed`) | sign-off `equiv`, `rtl` |
| Gate-level bench | all runs pass | pass on the resynthesized and the ECO netlist | pass on the resynthesized and the ECO netlist | sign-off `gatesim` |
| Line and branch coverage | 90% | pass (patched copy) | pass (patched copy) | sign-off `coverage` |
| ECO: cells added, removed, resized and moved | 0 each | 0, 0, 0, 0 | 0, 0, 0, 0 | sign-off `frozen`, `goals` |
| ECO: nets rerouted | at most the plan's count (23 for release 1.5, 35 for release 1.6, 18 for release 1.7), under 100 | 18 | 35 | sign-off `frozen`, `goals` |
| ECO: masks held, V4 to M7 and the base layers | no shape differs | V4 to M7 and the base layers unchanged; M1 to M4 and V1 to V3 changed (integration notes, Release 1.7) | V4 to M7 and the base layers unchanged; M1 to M4 and V1 to V3 changed (integration notes, Release 1.6) | `make eco3-masks`, `make eco4-masks`, sign-off `frozen` |
| ECO: ports, pins, pin order, outline, placement, base layers, clock tree kept | no change but the taken flops | 14 of 14 items pass | 14 of 14 items pass | sign-off `frozen` |

## What is closed and what is open

Closed:

- The interface specification (releases 1.2 to 1.7), the plan, the
  design-review table, the integration notes with the pin order, in `doc/`.
  The outline has been fixed since the first RTL freeze (die 205.20 x 146.88
  um).
- Reference model, RTL at 24 contexts with NOT IN, NOT EXISTS and left
  outer join, and a self-checking testbench; design, bench, coverage and
  mutants pass, in CI too. The RTL of release 1.4 is frozen at commit
  677f91d with ECO 1 folded in; with release 1.3's cases the bench gives the
  same figures (rate 1.000 at a mean chain of 1.500 and latency 8, in every
  mode). Three mutants survive (28 of 30 and 19 of 20 caught), each with its
  reason in the verification record. The `null_contexts` case puts a null
  survivor on every context.
- The flags' group copies survive synthesis (24 flops, copy *i* reaching
  contexts 4i to 4i+3), after Yosys's `wreduce` had merged them in every
  earlier release.
- Spare cells: 26-cell LVT groups on a grid that keeps every row point
  within D = 36 um of a complete group, derived from the smallest spare's
  reach at SS. The target check holds the pattern and fails with a group
  removed, in CI too.
- The NoC reset's synchronizer and test bypass are placed beside the NoC
  logic, so only the port nets cross the die.
- The flow's wire RC estimates come from a fit to release 1.3's extraction
  (runs record, Wire parasitics): global-route wire delay of release 1.2's
  200 worst nets reads 0.93 of extracted, against 0.90 before; placement
  0.76 against 0.63.
- The review of release 1.4 (design review, B1 to B6), each row fixed in
  the plan, the specification or the flow.
- Release 1.4: SIGNOFF PASS on its third release run's layout with every
  project check passing: the slew and port-buffer misses of its first
  release run fixed (a repeater beside a weak driver in the ECO, a buffer on
  every scan input), and the clock skew and grid-report misses of its second
  (an SRAM clock buffer sized on extracted arrivals in the ECO; repair cells
  kept in their nets' pin boxes; the grid report's straps at the kit's
  resistance).
- Releases 1.2 and 1.3, signed off, as recorded above, and buildable from
  their commits (section Earlier releases).
- ECO 2 (release 1.5), made in metal alone: the specification of trailer
  bit 54 and its abort-trailer rules, reviewed twice before any layout (design
  review, rows F1 to F5 and L1 to L5); the RTL, model, bench and case
  patches in `eco/eco2/`, applied by make to a copy, with `rtl/`, `tb/`,
  `model/` and `tests/cases/` as release 1.4 has them; a netlist patch on ten
  spare cells of four groups, 23 nets, with the plan's gate-level section and
  timing estimate; a route of the changed nets alone on M2 to M4 with every
  other wire held (runs record, ECO 2, with why ECO 1's route stalled); the
  masks from V4 up, the base layers and every cell unchanged; the project's
  checks told which spares were taken; a layer-by-layer GDS comparison in
  the hand-off notes; `make signoff` judges release 1.4 and then release 1.5.
- ECO 3 (release 1.6), made in metal alone: the three causes mended in the
  RTL copy after a review that found three more faults in the first patch
  (design review, Review of ECO 3, rows F1 to F3); directed bench cases for
  each cause and for F2, failing on release 1.5's RTL and passing on release
  1.6's, with the reset model moved to the new rules; the specification's
  Resets section and Revisions column; a netlist patch on 14 spares of groups
  8, 9 and 14, 35 nets, proved by equiv, routed with ECO 2's scripts and one
  keep-out box; V4 to M7, the base layers and every cell unchanged; `make
  signoff` judges releases 1.4, 1.5 and 1.6 in turn. Design review row F1 of
  ECO 2 and the `test=reset_both` failures of seeds 17 and 19 (cause 2) are
  fixed by it.
- ECO 4 (release 1.7), made in metal alone: design review row N1 of ECO 3
  mended, the egress side keeping an open phase through a NoC reset alone
  (plan, section ECO 4), after a review that found one more fault in the
  first patch (design review, Review of ECO 4, F1); directed bench cases of
  a NoC reset then a core reset, failing at 24 of 24 points on release
  1.6's RTL and passing on release 1.7's, and of a core reset asserted just
  before the NoC reset ends, which catches a hand-made variant that every
  earlier test let through; the specification's Resets section and
  Revisions column; a netlist patch on six spares of groups 8 and 9, 18
  nets, proved by equiv and routed with ECO 2's scripts and no keep-out box;
  V4 to M7, the base layers and every cell unchanged.
- The interface specification states the latency behind probes without
  rows, the probe count by executed probes, the result count's start after a
  core reset, the `s_axis_tready` bounds after a sweep and after each reset,
  the beats presented after a core reset, the repeat window of a NoC reset,
  and resets that overlap or come close together.
- CI runs its parts side by side on pinned thread counts, the ECO 2 to
  ECO 4 copies' lock, design and bench included. With an empty home folder
  it passed on a clean checkout of 51a87fa in 14.0 minutes beside the
  release 1.7 run; the ECO 4 copy's part took 92 seconds. It passed again
  on a3fb456, with the synthesis steps in turn and the ECO 4 bench's overlap
  case, in 12.6 minutes on an idle machine. Later commits change records
  only.

Open:

- The pending list is empty. Three figures sit close to their limits: setup
  at SS is +24.3 ps on the completion path into the row store's write data,
  hold at FF +8.2 ps into bank 0's write data against the SRAM's
  typical-only hold time, and the worst signal slew 0.308 ns against
  0.32 ns. Sign-off's ir reads VDD 18.7 mV, 0.2 mV inside its limit; the
  grid report's VSS 18.5 mV on releases 1.6 and 1.7 is 0.4 mV inside.
- The grid report solves the strap layers at the kit's resistance and its
  power at the fitted wire capacitance; with the fitted resistance too it
  read 19.5 mV on release 1.2's layout (runs record Power grid, section
  Layer resistance). Before the ECO's `global_connect`, the repair cells
  have no supply connection, so the report now refuses those databases.
- The flow's message numbers repeat between scripts (FLW-0944 to 0946 in
  the SRAM clock buffer sizing and in the ECO's second round, for example):
  a log line is found by its text.
- The completion unit is back to one result multiplexer for both ports,
  after three detailed routes of the split one stopped at its cluster (runs
  record Routing, section Release 1.4: the completion multiplexers'
  cluster). On the release 1.4 layout the completion path into the row
  store's write data is the worst `func` path at +24.3 ps at SS (+46.6 ps on
  the second release run's layout): its launch register's clock comes at
  277 ps and the row store's write clock, whose buffer the ECO keeps since
  it lies inside the skew window, 58 ps before it (early and late
  derates). Bank 0's read into the contexts (stage 6) and its cause,
  contexts not placed as units, stand (design review, row R5).
- Releases 1.2 and 1.3 had no spare cells, and ECO 1 rerouted every net.
- The release 1.7 run is one `make signoff` at 5f98a90, but not the
  first in its checkout: the first, at 51a87fa, built release 1.4 and
  failed at the three ECO levels' synthesis (section above). The ECO 4
  bench case of 7fd6a77 came after the run, and `--release`, hand-off,
  abstract check and drc draws 1 to 4 were not run on release 1.7.
- Resets that overlap by less than the synchronizers' resolution, about one
  NoC cycle, can still be taken as one after the other (design review, row
  F3 of ECO 3, and row F2 of ECO 4, where the core reset's longer path to
  the NoC side can reopen a kept phase after an overlap of up to about
  0.3 ns). The bench's new directed case sweeps that window with zero
  delays only.
- The ECO route holds every other wire as a special net, and the router then
  does not see those wires' line-end keep-outs or corner spacing. Sign-off's
  routing check found one such place in each of ECO 2 and ECO 3; each route
  avoids it by a keep-out box, but a later change may meet another. ECO 4's
  first trial met a short with a held scan net over a spare's pin and took
  another spare.
- ECO 2 to ECO 4 took 30 spares of seven groups, among them the only
  `BUFx4`, `OAI21`, `AOI22`, `OAI22`, `NOR2x2` and `INVx3` of some. Counting
  groups 8, 9, 12, 14, 16, 17 and 21 as incomplete, 2,310 of 15,577 row
  points lie beyond the 36 um reach, the farthest 86.3 um at the east edge
  (the target check's note), so a later change there takes cells from
  farther groups.
- Sign-off's mutant draw put no mutant in ECO 2's new RTL lines and one in
  ECO 3's (`~skid_tagged` inverted in `abort_owed`, caught by
  `test=reset_both`). Two more draws on release 1.6 (`--only mutants --seed
  1` and `--seed 2`, each with its own output folder) put three more in
  ECO 3's lines, all caught. The draw of seed 2 passes; that of seed 1 catches
  25 of 30 in its "all" draw, under the bar of 85%, with its survivors in
  release 1.4's completion, hash, loader and context units and a context's
  clock gate, code that ECO 3 does not touch; no test was added for them.
  The same draw on release 1.7 gives the same 25 of 30 with the same
  survivors and puts no mutant in ECO 4's lines; two hand-made variants of
  those lines are caught (runs record, ECO 4).
  Three hand-made wrong versions of ECO 2's flag failed `test=reset_noc`;
  they are not part of the project.
- The bench's NoC-reset check demands the abort flag only for a phase that
  presented a row before the reset, since the specification gives neither
  the ingress buffer's depth nor how long a probe may wait there.
- The bench's reset model is loose in other places (runs record, ECO 3).
  Every NoC reset allows one abort trailer of its own form until the next
  trailer, so the 10 ns repeat window is not timed. After a trailer held
  through a core reset is taken, an extra abort trailer of the egress side
  after a later NoC reset is caught only by the directed case. The repeat
  that a NoC reset in the cycle after a take may cause is allowed but never
  reached by a test. ECO 4's directed cases ask for the abort trailer only
  once a row of the phase was taken, run on a fixed grid of reset times, and
  cover the overlap with the NoC reset first only.
- The fitted wire RC leaves out the vias that detailed routing adds beyond
  the guides' (2.7 to 4 times as many on V2 to V4), the largest remaining
  error at global route, and the clock tree's own `-clock -layer M5` setting
  still overrides the fitted clock figure.
- The hand-off's Liberty, SDC and SPEF rest on typical-only SRAM views.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `mandola` |
| `models/` | Simulation models of the three SRAM macros with their LEF pins |
| `tb/` | Self-checking testbench, scan shift and four-state reset benches |
| `model/` | Reference model of the specification (Python) |
| `tests/cases/` | Generated test cases and their generator |
| `constraints/` | SDC by clock and interface, one top file a mode (`func`, `shift`) and one for the flow |
| `flow/` | Platform derivation, synthesis, floorplan, power grid, scan, placement, clock tree, routing, ECO and hand-off scripts; make fragments of the project's checks |
| `scripts/` | The project's own measurements, target checks, pin table and pictures |
| `signoff/` | Sign-off configuration, the specification's limits and the pending list |
| `doc/` | Plan, interface specification, design review, integration notes, pin order |
| `runs/` | Run table, run records, layout and pin-density pictures |

## Tools

The build uses the tools installed on the machine: OpenROAD-flow-scripts with
OpenROAD and Yosys (with read_slang), OpenSTA, Verilator 5, Icarus Verilog
(reset and scan simulations), Python 3 with docutils, KLayout and the ASAP7
kit in `$FLOW_HOME/platforms/asap7`. Sign-off is the installed `signoff`
command (version 1.6d), which the project needs and does not include. Only
`SIGNOFF PASS` from it counts as signed off.

## Commands

| Command | What it does |
|---|---|
| `.ci/run` | The test command: installs what it needs and runs `make ci` |
| `make ci` | Sign-off's lock, design, bench, coverage and mutant checks beside the flow through global placement; that database's constraint, macro, supply and unclocked-register checks; `signoff run --early` on it; the floorplan, scan and spare target check and the four-state reset simulation, each with its planted-fault test. The parts after placement run side by side, each into `build/ci/PART.log`, and every log is printed at the end with the part's start and end time |
| `make platform` | Derives the seven-layer platform under `build/platform/` |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final` | Flow stages, each saving a database under `build/mandola/`; `route` runs the router to convergence, `eco` repairs the routed database, `final` writes the database, DEF, netlist and GDS |
| `make signoff` | Rebuilds what changed up to GDS with release 1.4's layout first, then judges the four levels side by side on `SIGNOFF_CORES` threads each while each ECO's layout is built on the one before it: `signoff run` of `signoff/mandola.toml` (release 1.4), `mandola_eco2.toml` (1.5), `mandola_eco3.toml` (1.6) and `mandola_eco4.toml` (1.7), each with the project's checks on its views and their planted-fault targets (`make release-signoff`, `eco2-signoff`, `eco3-signoff`, `eco4-signoff`); `SIGNOFF_ARGS=--record` makes each run write its rows of `runs/signoff.csv` |
| `make eco2-layout`, `eco2-final`, `eco2-synth` | ECO 2: the netlist patch on release 1.4's final database and the route of the changed nets with every other wire held, the views under `build/eco2/`, and the patched RTL's synthesis that equiv compares with |
| `make eco2-masks`, `eco2-estimate`, `eco2-handoff`, `eco2-abstract-check`, `runs/eco2.png` | The GDS of release 1.5 against release 1.4's, layer by layer (V4 to M7 held); the plan's slack estimate of the patch; the hand-off views of release 1.5 and their readback; its LEF against release 1.4's; the picture of the changed nets |
| `make eco3-layout`, `eco3-final`, `eco3-synth`, `eco3-masks`, `eco3-estimate`, `eco3-paths`, `eco3-handoff`, `eco3-abstract-check`, `runs/eco3.png` | The same for ECO 3 on release 1.5's database (release 1.6), with `eco3-paths` reading the ECO's paths on its own views |
| `make eco4-layout`, `eco4-final`, `eco4-synth`, `eco4-masks`, `eco4-estimate`, `eco4-paths`, `eco4-handoff`, `eco4-abstract-check`, `runs/eco4.png` | The same for ECO 4 on release 1.6's database (release 1.7) |
| `make handoff` | Builds the hand-off views under `build/handoff/` from the final database and sign-off's outputs (parasitics, timing, power and drop reports), and reads each back; `make handoff-fault` must see planted faults rejected |
| `make pin-order-check`, `make abstract-check REFERENCE_LEF=...` | The pin table of the final database against `doc/pin_order.rst` (part of `make signoff`), and the hand-off LEF's outline and pins against another release's, such as release 1.2's; each has a `-fault` target that must fail on a moved pin |
| `make spare-reach` | The wire length that each spare cell drives inside the repair slew target at SS, from which the plan derives the spacing of the spare groups |
| `make pin-order`, `make runs/layout.png` | The pin table of the integration notes and the layout pictures, from the final database |

## Earlier releases

Each release is rebuilt from its own commit, in an empty build folder:

- Releases 1.4 to 1.7: check out 5f98a90 or a later commit and run `make
  signoff SIGNOFF_ARGS=--record NUM_CORES=12`. It builds release 1.4 (about
  2 hours; placement repeats byte for byte at twelve threads), then judges
  it and builds ECO 2 on that database, ECO 3 on ECO 2's and ECO 4 on ECO
  3's (each route on a pinned four threads), signing off each level with the
  project's checks. `make handoff` and `make ecoN-handoff
  ecoN-abstract-check` build and read back the hand-off views of each.
  Releases 1.5 and 1.6 alone are built the same way from a6a025b and
  668c070.
- Release 1.4 as first released: check out a2768e1 and run `make signoff SIGNOFF_ARGS=--record
  NUM_CORES=12`, then check out 13846d0 in the same folder and run the same
  command, which finds every flow stage current and signs off with the
  project checks of that commit; then `make handoff`. The two commits differ
  in the grid report, the pending list and documents, none of which the flow
  reads. The earlier signed-off layout of release 1.4 is built the same way
  from cf8c2fe and d1b9504.

- Release 1.2: check out c132744 and run `make signoff SIGNOFF_ARGS=--record`,
  then `make handoff`.
- Release 1.3: check out 3efcd4e, the last commit with the ECO 1 targets,
  whose ECO inputs equal those of 8ec0e8a, and run `make eco1 NUM_CORES=12`.
  It builds release 1.2 first, then the ECO, its sign-off, checks and
  hand-off under `build/eco1/`.

`build/` is a scratch folder and may be a link to a cache folder. Every
result is rebuilt from the committed files, and a stage reruns when the
content of its inputs changes.
