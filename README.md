# Mandola-HJP

Mandola-HJP is the null-aware hash-join probe engine of an analytics
accelerator. It takes probe rows, build rows and commands on a 128-bit
AXI4-Stream at 800 MHz, walks hash chains held in four SRAM entry banks
with 24 chain-walk contexts, applies SQL three-valued logic for NOT IN
anti-joins and left outer joins, and returns the result rows in probe order
on a 128-bit AXI4-Stream in the 1.0 GHz NoC clock domain. It is one flat
block, `mandola`, on ASAP7 with the metal stack cut to M1 through M7, with
seven SRAM macros.

![Placed layout](runs/layout.png)

**Status: not signed off.** The full design is synthesized, scan-stitched and
placed on its floorplan with timing met at the slow corner (ideal clocks).
Clock trees, routing, GDS and the full sign-off run have not been done yet.
The figures below come from commit 3bc235d.

## Targets and results

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Sustained probe rate, NOT IN, mean chain 1.5 | at least 1.000 row per core cycle | 1.000 | bench `test=workload` |
| Mean entries read per probe in that run | 1.45 to 1.55 | 1.500 | bench `test=workload` |
| Latency, single-entry chain | at most 10 core cycles | 8 | bench `test=latency` |
| Left outer join rate (no bound) | | 1.000 | bench `test=workload` |
| Core clock 800 MHz, setup at SS | slack at least 0 | +111.3 ps, placed, ideal clocks | runs record, Placement at 800 MHz and 1.0 GHz |
| NoC clock 1.0 GHz, setup at SS | slack at least 0 | +34.9 ps, placed, ideal clocks | runs record, Placement at 800 MHz and 1.0 GHz |
| Hold at FF, scan shift 100 MHz timing | slack at least 0 | not run (no clock tree) | |
| Uncertainty, derates, port budgets (680 ps in, 400 ps out), crossings within 1.0 ns | as written in the SDC | sdc, constrained and exceptions pass | `signoff run --early` |
| Outline | 1.4:1, 46% at first synthesis | 200.88 x 142.56 um core (1.409:1), 44.7% | `make check-targets` |
| Pin edges, macro places, keep-outs, scan chains | as planned | all pass, 8 chains (7 core, 1 NoC) | `make check-targets` |
| Layers: signals M2 to M7, straps on M6 and M7, pins on M7, nothing above M7 | | pass on the placed database | `make check-targets` |
| SLVT share | at most 32% of cells | 8.1% (placed) | runs record, Placement at 800 MHz and 1.0 GHz |
| Clock skew, core insertion delay | 80 ps, 350 ps | not built | |
| Static IR drop per rail at SS | at most 3% | not run | |
| Layer count on the final GDS, grid track share | no shape above M7 | not built | |
| Mutants caught | 85% of 30, 70% of 20 | 26 of 30, 19 of 20 | `signoff run --only mutants` |
| Line and branch coverage | 90% | pass | `signoff run --only coverage` |

## What is closed and what is open

Closed:

- The interface specification, the plan, the design-review table and the
  integration notes, in `doc/`.
- Reference model, full RTL at 24 contexts (47,375 cells at synthesis), and a
  self-checking testbench of twelve runs. Sign-off's lock, design, bench,
  coverage and mutant checks pass.
- Constraints for the `func` and `shift` modes; `signoff run --early` passes
  on the placed database.
- Seven-layer platform derived at build time, floorplan, M6/M7 power grid,
  scan chains and placement, with setup met at SS before the clock tree.

Open:

- Clock trees for `clk_core` and `clk_noc`, hold repair, routing, GDS, the
  full `signoff run` in every mode, and the project's measurements that need
  them (skew and insertion delay, IR-drop grid report, GDS layer count, scan
  shift simulation, four-state reset simulation). None of these has run, so
  no figure is claimed for them.
- Design-review row 7 (grid fed at the bumps) rests on the IR-drop run above.
- The outline is derived from this synthesis, but RTL freeze has not been
  declared, so it is not frozen yet.
- `.ci/run` took 40 minutes on a clean checkout on this machine (placement alone about
  20), against an aim of 20.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `mandola` |
| `models/` | Simulation models of the three SRAM macros with their LEF pins |
| `tb/` | Self-checking testbench |
| `model/` | Reference model of the specification (Python) |
| `tests/cases/` | Generated test cases and their generator |
| `constraints/` | SDC by clock and interface, one top file a mode (`func`, `shift`) and one for the flow |
| `flow/` | Platform derivation, synthesis, floorplan, power grid, scan and placement scripts |
| `scripts/` | The project's own measurements and target checks |
| `signoff/` | Sign-off configuration, the specification's limits and the pending list |
| `doc/` | Plan, interface specification, design review, integration notes |
| `runs/` | Run table, run records, layout picture |

## Tools

The build uses the tools installed on the machine: OpenROAD-flow-scripts with
OpenROAD and Yosys (with read_slang), Verilator 5, Python 3, KLayout, and
the ASAP7 kit in `$FLOW_HOME/platforms/asap7`. Sign-off is the installed
`signoff` command (version 1.6d), which the project needs and does not
include. Only `SIGNOFF PASS` from it counts as signed off.

## Commands

| Command | What it does |
|---|---|
| `.ci/run` | The test command: installs what it needs and runs `make ci` |
| `make ci` | Sign-off's lock, design, bench, coverage and mutant checks; the flow through global placement with its constraint and supply checks; `signoff run --early` on the placed database; the floorplan and scan target check and its planted-fault test |
| `make platform` | Derives the seven-layer platform under `build/platform/` |
| `make synth`, `make floorplan`, `make place` | Flow stages, each saving a database under `build/mandola/` |

`build/` is a scratch folder and may be a link to a cache folder. Every
result is rebuilt from the committed files, and a stage reruns when the
content of its inputs changes.
