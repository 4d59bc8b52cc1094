# Mandola-HJP

Mandola-HJP is the null-aware hash-join probe engine of an analytics
accelerator. It takes probe rows, build rows and commands on a 128-bit
AXI4-Stream at 800 MHz, walks hash chains held in four SRAM entry banks
with 24 chain-walk contexts, applies SQL three-valued logic for NOT IN
anti-joins and left outer joins, and returns the result rows in probe order
on a 128-bit AXI4-Stream in the 1.0 GHz NoC clock domain. It is one flat
block, `mandola`, on ASAP7 with the metal stack cut to M1 through M7, with
seven SRAM macros.

![Layout](runs/layout.png)

The picture is the final layout of release 1.2: the seven macros outlined and
named, the standard cells coloured by unit, the grid and routing hidden
(`make runs/layout.png`, which also writes the pin-density picture
`runs/congestion.png`).

**Release 1.2, commit c132744.** The release run is one `make signoff
SIGNOFF_ARGS=--record` of commit c132744 from a clean checkout in an empty
build folder, with no stop and no change of commit (runs record, Release
run, section Release 1.2: fourth release run). Its verdict: **SIGNOFF PASS**,
28 checks passed. Every project check passes. `signoff run --release` on that database: **SIGNOFF PASS**, 29 passed
(record compared with `runs/signoff.csv`). `make handoff`: READBACK PASS,
every view loaded and flat timing from the views within 0.04 ps of
sign-off, with sign-off's own IR reports and per-instance power in the
hand-off; `make handoff-fault` saw its planted faults rejected. Sign-off's
drc passes in its default draw and in draws 1 to 4 (`--seed N`), 63 of the
die's 315 windows each. The figures below
come from that run. It replaces the release run of commit b099dfc, whose
layout kept 20 `M5.AUX.3` markers in drc draw 3 at bank 3's west edge; this
commit leaves those 72 partial grid stacks out in the final stage, and every
figure is the same but the VSS drop (15.2 mV against 15.1 mV). The RTL is
frozen at commit 4b5c1fd and the outline with it.

**Release 1.3 (release 1.2 with ECO 1, NOT EXISTS): not signed off.**
`make eco1 NUM_CORES=12` at commit 31a6dd0 ran on a copy of the release 1.2
run's build folder (runs record, ECO 1). The netlist patch passes sign-off's
equiv against the resynthesized patched RTL, and frozen (no start cell
moved, pins, outline and clock tree kept); the block routed clean. Sign-off
on `signoff/mandola_eco1.toml`: **SIGNOFF FAIL**, 28 passed. Slack passes
(func setup +22.2 ps at SS, shift +30.2 ps, hold +10.6 ps at FF), and so do
equiv, rtl, gatesim, frozen, power (35.1 mW), ir (VDD 16.7 mV, VSS 15.2 mV),
drc, LVS and the goals (cells_moved 0, cells_added 23). Two checks fail, each
listed in `signoff/pending`: `electrical`, 3 pins of the new mode net at SS,
worst 0.350 ns against 0.32 ns, and `record`, since `runs/signoff.csv` has no
row for the ECO configuration until a run is made with `--record`. The
project's checks pass on the ECO views (scan-sim: 8 chains, 6,636 flops). The hand-off views of the ECO layout were
not built, since `make eco1` stops at the failed sign-off.

## Targets and results

Figures rest on typical-only SRAM views, so paths, power and drop that touch
the macros are estimates. "Release" means the release run's final database
and sign-off's run on it; the bench figures come from sign-off's `bench`
check on the RTL in that run.

| Target (specification) | Limit | Measured (release run) | Source |
|---|---|---|---|
| Sustained probe rate, NOT IN, mean chain 1.5 | at least 1.000 row per core cycle | 1.000 | bench `test=workload` |
| Mean entries read per probe in that run | 1.45 to 1.55 | 1.500 | bench `test=workload` |
| Latency, single-entry chain | at most 10 core cycles | 8 | bench `test=latency` |
| Left outer join rate (no bound) | | 1.000 | bench `test=workload` |
| Setup at SS, `func`, 800 MHz and 1.0 GHz | slack at least 0 | +30.5 ps (register paths +41.3 ps) | sign-off `slack` |
| Setup at SS, `shift`, 100 MHz | slack at least 0 | +27.7 ps | sign-off `slack` |
| Hold at FF, both modes | slack at least 0 | +12.1 ps | sign-off `slack` |
| Port budgets (680 ps in, 400 ps out), crossings within 1.0 ns | as written in the SDC | sdc, exceptions and constrained pass | sign-off |
| Port skew at SS | clk_core 62.5 ps, clk_noc 50 ps | 23.1 ps, 9.9 ps | sign-off `clocks` |
| Clock-pin slew at TT | at most 60 ps (sign-off) | 46.1 ps | sign-off `clocks` |
| Clock skew per domain at SS | at most 80 ps | clk_core 67.0 ps, clk_noc 30.6 ps | `make measure-clocks` |
| Core insertion delay at SS | at most 350 ps | 318.6 ps | `make measure-clocks` |
| Signal slew | at most 0.32 ns (sign-off) | 0 pins over; worst 0.284 ns at SS, 0.266 ns at TT | sign-off `electrical` |
| SLVT share | at most 32% of cells | 7.70% | `make measure-vt` |
| Static IR drop per rail at SS, bump feed | at most 3% (18.9 mV) | VDD 16.7 mV, VSS 15.2 mV (sign-off); grid report VDD 17.5 mV, VSS 17.9 mV | sign-off `ir`, `make grid-report` |
| Power at SS on the workload (no bound) | | 35.0 mW (macros 25.6 mW) | sign-off `power` |
| Drop fed at the north and south edges, for comparison | | VDD 35.7 mV, VSS 36.8 mV | `make grid-report` |
| Grid's share of M6 and M7 tracks | reported | M6 49.7% of tracks (34.1% of track length, the east strip's doubled straps), M7 30.1% | `make grid-report` |
| Layer count on the final GDS | no shape above M7 | 38 layers with shapes, none above M7 | `make gds-layers` |
| Routing on M2 to M7, DRC and LVS | clean | 0 router violations, LVS clean; DRC: 0 markers in the judged rules of the default draw and of draws 1 to 4 (63 of 315 windows each) | sign-off `routing`, `drc`, `lvs` |
| Outline | 1.4:1, 46% at first synthesis, fixed die 30,140 um2 | 200.88 x 142.56 um core (1.409:1), fixed at RTL freeze; 6,866 um2 of cells at the end | sign-off `goals`, `size` |
| Pin edges, macro places, keep-outs, scan chains | as planned | all 37 pass | `make check-targets-final` |
| Scan shift through every chain | all chains | 8 of 8 pass (7 x 891 to 892 core flops, 390 NoC) | `make scan-sim` |
| Control outputs known after reset, four-state | no X | pass in six reset orders (RTL) | `make reset-sim` |
| Mutants caught | 85% of 30, 70% of 20 | 28 of 30 and 19 of 20 caught | sign-off `mutants` |
| Equivalence of the final netlist with synthesis and RTL | proved | pass, both | sign-off `equiv`, `rtl` |
| Gate-level bench | all runs pass | pass on the synthesized and the final netlist | sign-off `gatesim` |
| Line and branch coverage | 90% | pass | sign-off `coverage` |

## What is closed and what is open

Closed:

- The interface specification (both revisions), the plan, the design-review
  table, the integration notes with the pin order, in `doc/`. RTL freeze at
  commit 4b5c1fd, with the outline fixed (die 205.20 x 146.88 um).
- Reference model, RTL at 24 contexts and a self-checking testbench; design,
  bench, coverage and mutants pass, in CI too. The bench checks the wait
  bounds that round-robin arbitration gives (specification, Throughput and
  latency); three mutants survive, each with its reason in the verification
  record.
- The flow to GDS from one `make signoff`: a designed clock tree, scan chains
  restitched by leaf, a scan enable tree, the router run to convergence, a
  scripted ECO stage in two rounds and a final stage that mends the grid's
  partial macro stacks.
- Release 1.2 (commit c132744): SIGNOFF PASS (28 checks passed), power 35.0
  mW and drop VDD 16.7 mV, VSS 15.2 mV by sign-off, every project check
  passing, the grid's partial stacks at bank 3 left out in the final stage.
  `--release` SIGNOFF PASS (29 passed), drc draws 1 to 4 clean, and the
  hand-off views built and read back with sign-off's own IR report. The
  limits file's register-file entry of 0.0 mW, which had
  stopped power and ir on every release before, was invalid and is
  corrected.
- The paths that limit each mode and corner, and why, are in the plan's As
  built section.
- CI runs its parts side by side on pinned thread counts; it passed on a
  clean checkout of 477efe6 in 25.5 minutes with an empty home folder, on a
  machine loaded with the release and ECO runs (later commits change
  documents only).
- ECO 1 (NOT EXISTS): the specification and integration notes for release
  1.3, the RTL patch in its gated form (the context proved equal to the
  frozen one with the new mode bit at 0, `make eco1-context-equiv`), the
  bench and model patch written from the specification, and the review of
  the change (design review, Review of ECO 1). Design, bench, coverage and
  mutants pass on the patched copy, in CI too. The netlist patch (3
  registers, 14 gates, one gate removed) passes sign-off's equiv against
  the resynthesis, frozen, gatesim, structure and crossings on the patched
  database before routing (runs record, ECO 1).
Open:

- Release 1.3 is not signed off: on the ECO layout, 3 pins of the net that
  carries the new mode bit (an INVx1 driving about 140 um of wire to the
  mode register's and the trailer copy's next-state gates) read up to 0.350
  ns at SS against 0.32 ns. The ECO stage repairs before routing, when the
  new nets have no wires, and has no repair round on the routed wires. The
  ECO's hand-off views and the README column for release 1.3 wait for a
  signed-off ECO layout.
- Routing only the changed nets of the ECO on the routed block stalls (300
  violations for 60 passes), so the ECO reroutes the whole block from the
  guides and `nets_rerouted` counts every net.
- Synthesis merged the flags' group copies into one register each despite
  the keep attribute (plan, As built). Timing passes.
- Stage 6 (bank read to context) passes with +66.9 ps, but its cause,
  contexts not placed as units, stands (design review, row R5).
- The hand-off's Liberty, SDC and SPEF rest on typical-only SRAM views.
- The flow's estimates of wire parasitics (placement and global routing)
  read some long nets well below their extracted values; the ECO's second
  round mends what the extracted routing shows, but the estimates themselves
  were not corrected.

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
| `eco/` | Patches of ECO 1 (NOT EXISTS) to the frozen RTL and to the bench, model and cases |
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
| `make ci` | Sign-off's lock, design, bench, coverage and mutant checks, then its design, bench, coverage and mutant checks of the ECO 1 copy (`make eco1-sources`) and the ECO's context proof (`make eco1-context-equiv`), beside the flow through global placement; that database's constraint, macro and supply checks; `signoff run --early` on it; the floorplan and scan target check and the four-state reset simulation, each with its planted-fault test. The parts after placement run side by side, each into `build/ci/PART.log`, and every log is printed at the end with the part's start and end time |
| `make platform` | Derives the seven-layer platform under `build/platform/` |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final` | Flow stages, each saving a database under `build/mandola/`; `route` runs the router to convergence, `eco` repairs the routed database, `final` writes the database, DEF, netlist and GDS |
| `make signoff` | Rebuilds what changed up to GDS, runs `signoff run signoff/mandola.toml` and the project's checks and their planted-fault targets; `SIGNOFF_ARGS=--record` makes the run write `runs/signoff.csv` |
| `make handoff` | Builds the hand-off views under `build/handoff/` from the final database and sign-off's outputs (parasitics, timing, power and drop reports), and reads each back; `make handoff-fault` must see planted faults rejected |
| `make eco1-sources` | Copies the RTL, bench, model and cases under `build/eco1/src` and applies the ECO 1 patches in `eco/eco1/`; `signoff/mandola_eco1.toml` reads that copy |
| `make eco1` | Release 1.3: builds release 1.2 up to its final database if needed, then ECO 1's synthesis of the patched copy (`eco1-synth`), the netlist patch on the release's final database with placement, clock and scan joins, repair and routing (`eco1-layout`), the final views (`eco1-final`), sign-off on `signoff/mandola_eco1.toml` beside the project's checks on the ECO views (`eco1-signoff`, `eco1-checks`) and the hand-off views (`eco1-handoff`), all under `build/eco1/` |
| `make eco1-context-equiv` | Proves the patched context equal to the frozen one with `not_exists` at 0, and sees the proof fail with it at 1 |
| `make pin-order`, `make runs/layout.png` | The pin table of the integration notes and the layout pictures, from the final database |

`build/` is a scratch folder and may be a link to a cache folder. Every
result is rebuilt from the committed files, and a stage reruns when the
content of its inputs changes.
