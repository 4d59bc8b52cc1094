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

The picture is the final layout of release 1.0: the seven macros outlined and
named, the standard cells coloured by unit, the grid and routing hidden
(`make runs/layout.png`, which also writes the pin-density picture
`runs/congestion.png`).

**Release 1.0, not signed off.** The release run is `make signoff` from a
clean checkout in an empty build folder (runs record, Release run). Its
stages up to detailed routing were built from commit eda7391; the ECO stage
was corrected three times on the way (2e997dd, 110bfbe, 05f294d), and the
ECO stage and everything after it were rebuilt from commit 05f294d, which
changes nothing that the earlier stages read (their content stamps were
unchanged). Sign-off read that database with
the pending list of this commit: **SIGNOFF OPEN**, 25 checks passed
(the record check among them) and none failed; power, ir and electrical are open. The block is not signed
off: the command's power and IR checks stop on the specification's limits
file (a tool item), 4 pins miss the slew limit at SS by up to 20 ps, and the
project's clock measurement misses its skew and insertion targets. Each miss
stands in `signoff/pending` with its figure and under "Open" below.
`make handoff` built and read back every hand-off view from that database
(READBACK PASS), and `make handoff-fault` saw its planted faults rejected. `signoff run --release` was not run, since checks stay open.
The RTL is frozen at commit 4b5c1fd and the outline with it. The figures
below come from that run; CI's last recorded pass is named in the runs
record, Release run.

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
| Setup at SS, `func`, 800 MHz and 1.0 GHz | slack at least 0 | +32.6 ps | sign-off `slack` |
| Setup at SS, `shift`, 100 MHz | slack at least 0 | +23.5 ps | sign-off `slack` |
| Hold at FF, both modes | slack at least 0 | +9.0 ps | sign-off `slack` |
| Port budgets (680 ps in, 400 ps out), crossings within 1.0 ns | as written in the SDC | sdc, exceptions and constrained pass | sign-off |
| Port skew at SS | clk_core 62.5 ps, clk_noc 50 ps | 61.3 ps, 10.3 ps | sign-off `clocks` |
| Clock-pin slew at TT | at most 60 ps (sign-off) | 54.7 ps | sign-off `clocks` |
| Clock skew per domain at SS | at most 80 ps | **clk_core 101.5 ps**, clk_noc 31.3 ps | `make measure-clocks` |
| Core insertion delay at SS | at most 350 ps | **355.7 ps** | `make measure-clocks` |
| Signal slew | at most 0.32 ns (sign-off) | **4 pins at SS up to 0.340 ns**; none at TT or FF | sign-off `electrical` |
| SLVT share | at most 32% of cells | 7.70% | `make measure-vt` |
| Static IR drop per rail at SS, bump feed | at most 3% (18.9 mV) | VDD 17.5 mV, VSS 17.8 mV (grid report); sign-off's reading stopped on the limits file (tool item) | `make grid-report` |
| Drop fed at the north and south edges, for comparison | | VDD 35.6 mV, VSS 36.2 mV | `make grid-report` |
| Grid's share of M6 and M7 tracks | reported | M6 49.7% of tracks (34.1% of track length, the east strip's doubled straps), M7 30.1% | `make grid-report` |
| Layer count on the final GDS | no shape above M7 | 38 layers with shapes, none above M7 | `make gds-layers` |
| Routing on M2 to M7, DRC and LVS | clean | 0 router violations, 0 markers in the judged rules, LVS clean | sign-off `routing`, `drc`, `lvs` |
| Outline | 1.4:1, 46% at first synthesis, fixed die 30,140 um2 | 200.88 x 142.56 um core (1.409:1), fixed at RTL freeze; 48.3% with macros at the end | sign-off `goals`, `size` |
| Pin edges, macro places, keep-outs, scan chains | as planned | all 37 pass | `make check-targets-final` |
| Scan shift through every chain | all chains | 8 of 8 pass (7 x 891 to 892 core flops, 390 NoC) | `make scan-sim` |
| Control outputs known after reset, four-state | no X | pass in six reset orders (RTL) | `make reset-sim` |
| Mutants caught | 85% of 30, 70% of 20 | pass | sign-off `mutants` |
| Equivalence of the final netlist with synthesis and RTL | proved | pass, both | sign-off `equiv`, `rtl` |
| Gate-level bench | all runs pass | pass on the synthesized and the final netlist | sign-off `gatesim` |
| Line and branch coverage | 90% | pass | sign-off `coverage` |

## What is closed and what is open

Closed:

- The interface specification, the plan, the design-review table, the
  integration notes with the pin order, in `doc/`. RTL freeze at commit
  4b5c1fd, with the outline fixed (die 205.20 x 146.88 um).
- Reference model, RTL at 24 contexts and a self-checking testbench; design,
  bench, coverage and mutants pass, in CI too.
- The flow to GDS from one `make signoff`: a designed clock tree (clock gate
  copies per register cluster, a tree on the port nets), scan chains
  restitched by leaf after the tree, a scan enable tree, the router run to
  convergence (clean after 7 passes), and a scripted ECO stage that repairs
  the routed database and routes it again (clean after 9 passes).
- Sign-off on the release layout: routing, DRC, LVS, equivalence with
  synthesis and with the RTL, structure, crossings, constrained, gate-level
  bench, clocks (slew and port skew), and setup and hold in both modes at
  every corner all pass.
- IR drop: the project's grid report meets 3% per rail at SS with the bump
  feed (17.5 and 17.8 mV) after the grid's east strip over the row store.
- `make handoff` builds the hand-off views (GDS, LEF abstract, netlists,
  Liberty at SS, TT and FF, SPEF per corner, resolved SDC per mode, timing
  and drop reports) and reads each back as the top would: every view loaded,
  and flat timing from the views matches sign-off within 0.2 ps.
- CI stops the flow at global placement.

Open (each in `signoff/pending` with its figure):

- Sign-off's `power` and `ir` stop with "fakeregfile_128x64 must be a macro
  of the layout, with a power above zero": the limits file gives the
  register file 0.0 mW on top of its Liberty power, which the command does
  not accept. A tool item; the project's grid report stands in. Sign-off's
  per-macro power (`power/instances.tsv`) is therefore not known.
- 4 pins at SS over the 0.32 ns slew limit (worst 0.340 ns). The ECO repairs
  with a 10% margin and then routes the whole block again, which lengthens a
  few other nets.
- `clk_core` skew 101.5 ps and insertion 355.7 ps at SS against 80 and 350:
  the tree builder's sink clustering leaves stragglers, here a leaf buffer
  that reaches the ingress gate copies over a long wire (the runs record,
  Release run). The same tree settings gave 75.9 and 322.6 ps on the second
  run's placement.
- Stage 6 (bank read to context) passes, but its cause, contexts not placed
  as units, stands (design review, row R5).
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
| `make ci` | Sign-off's lock, design, bench, coverage and mutant checks beside the flow through global placement; that database's constraint, macro and supply checks; `signoff run --early` on it; the floorplan and scan target check and the four-state reset simulation, each with its planted-fault test |
| `make platform` | Derives the seven-layer platform under `build/platform/` |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final` | Flow stages, each saving a database under `build/mandola/`; `route` runs the router to convergence, `eco` repairs the routed database, `final` writes the database, DEF, netlist and GDS |
| `make signoff` | Rebuilds what changed up to GDS, runs `signoff run signoff/mandola.toml` and the project's checks and their planted-fault targets; `SIGNOFF_ARGS=--record` makes the run write `runs/signoff.csv` |
| `make handoff` | Builds the hand-off views under `build/handoff/` from the final database, sign-off's outputs and the grid report, and reads each back; `make handoff-fault` must see planted faults rejected |
| `make pin-order`, `make runs/layout.png` | The pin table of the integration notes and the layout pictures, from the final database |

`build/` is a scratch folder and may be a link to a cache folder. Every
result is rebuilt from the committed files, and a stage reruns when the
content of its inputs changes.
