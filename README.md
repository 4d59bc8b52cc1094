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

The picture is the final layout of release 1.1: the seven macros outlined and
named, the standard cells coloured by unit, the grid and routing hidden
(`make runs/layout.png`, which also writes the pin-density picture
`runs/congestion.png`).

**Release 1.1, not signed off.** The release run is `make signoff` from a
clean checkout in an empty build folder (runs record, Release run, section
Release 1.1). Its stages up to detailed routing were built from commit
9b6226c; the checkout was then brought to commit b5b767d, which changes only
the ECO script, so the earlier stages' content stamps stayed the same, and
the ECO and everything after it ran there. Sign-off read that database with
the pending list of commit 01d860d (later commits change only the reasons'
wording in that list): **SIGNOFF OPEN**, 25 checks passed (the record check
wrote `runs/signoff.csv`) and none failed; power and ir are open. They are
the only open items, and both are tool items: the command's power check
stops on the specification's limits file, which gives the register file
0.0 mW on top of its Liberty power, and ir does not run without it. The
project's grid report stands in and meets the drop target. Every project
check passes, measure-clocks among them. The block is not signed off, since
only SIGNOFF PASS is. `make handoff` built and read back every hand-off view
from that database (READBACK PASS), and `make handoff-fault` saw its planted
faults rejected. `signoff run --release` was not run, since two checks stay
open. The RTL is frozen at commit 4b5c1fd and the outline with it. The
figures below come from that run; CI's last recorded pass is named in the
runs record, Release run.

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
| Static IR drop per rail at SS, bump feed | at most 3% (18.9 mV) | VDD 17.5 mV, VSS 17.8 mV (grid report); sign-off's reading stopped on the limits file (tool item) | `make grid-report` |
| Drop fed at the north and south edges, for comparison | | VDD 35.7 mV, VSS 36.3 mV | `make grid-report` |
| Grid's share of M6 and M7 tracks | reported | M6 49.7% of tracks (34.1% of track length, the east strip's doubled straps), M7 30.1% | `make grid-report` |
| Layer count on the final GDS | no shape above M7 | 38 layers with shapes, none above M7 | `make gds-layers` |
| Routing on M2 to M7, DRC and LVS | clean | 0 router violations, 0 markers in the judged rules, LVS clean | sign-off `routing`, `drc`, `lvs` |
| Outline | 1.4:1, 46% at first synthesis, fixed die 30,140 um2 | 200.88 x 142.56 um core (1.409:1), fixed at RTL freeze; 6,866 um2 of cells at the end | sign-off `goals`, `size` |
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
  copies per register cluster, a tree on the port nets, leaf stragglers moved
  to the nearest leaf buffer of their kind), scan chains restitched by leaf
  after the tree, a scan enable tree, the router run to convergence (clean
  after 9 passes), and a scripted ECO stage in two rounds: repair on the
  extracted routing and a whole reroute (clean after 8 passes), then
  repeaters on the nets that the new routing reads over 90% of the slew
  limit, with only those nets routed again (clean after 6 passes).
- Sign-off on the release 1.1 layout: every check but power and ir passes:
  routing, DRC, LVS, equivalence with synthesis and with the RTL, structure,
  crossings, constrained, gate-level bench, electrical (no slew or load pin
  over its limit), clocks (slew and port skew), and setup and hold in both
  modes at every corner.
- Clock targets: `clk_core` skew 67.0 ps and insertion 318.6 ps, `clk_noc`
  skew 30.6 ps at SS (`make measure-clocks`).
- IR drop: the project's grid report meets 3% per rail at SS with the bump
  feed (17.5 and 17.8 mV) after the grid's east strip over the row store.
- `make handoff` builds the hand-off views (GDS, LEF abstract, netlists,
  Liberty at SS, TT and FF, SPEF per corner, resolved SDC per mode, timing
  and drop reports) and reads each back as the top would: every view loaded,
  and flat timing from the views matches sign-off within 0.05 ps.
- CI stops the flow at global placement; it passed on a clean checkout of
  60733d5 in 23 minutes, over the 20-minute aim.

Open (each in `signoff/pending` with its figure):

- Sign-off's `power` and `ir` stop with "fakeregfile_128x64 must be a macro
  of the layout, with a power above zero": the limits file gives the
  register file 0.0 mW on top of its Liberty power, which the command does
  not accept. A tool item, tried again with signoff 1.6d with the same stop;
  the project's grid report stands in. Sign-off's per-macro power
  (`power/instances.tsv`) is therefore not known; the grid report's Liberty
  reading is 3.08 to 3.09 mW per SRAM and 4.98 mW per register file half.
- Stage 6 (bank read to context) passes, but its cause, contexts not placed
  as units, stands (design review, row R5).
- The hand-off's Liberty, SDC and SPEF rest on typical-only SRAM views.
- The flow's estimates of wire parasitics (placement and global routing)
  read some long nets well below their extracted values (265 against
  356 ps of slew on one net); the ECO's second round mends what the
  extracted routing shows, but the estimates themselves were not corrected.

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
| `make ci` | Sign-off's lock, design, bench, coverage and mutant checks, then its design, bench, coverage and mutant checks of the ECO 1 copy (`make eco1-sources`), beside the flow through global placement; that database's constraint, macro and supply checks; `signoff run --early` on it; the floorplan and scan target check and the four-state reset simulation, each with its planted-fault test. The parts after placement run side by side, each into `build/ci/PART.log`, and every log is printed at the end with the part's start and end time |
| `make platform` | Derives the seven-layer platform under `build/platform/` |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final` | Flow stages, each saving a database under `build/mandola/`; `route` runs the router to convergence, `eco` repairs the routed database, `final` writes the database, DEF, netlist and GDS |
| `make signoff` | Rebuilds what changed up to GDS, runs `signoff run signoff/mandola.toml` and the project's checks and their planted-fault targets; `SIGNOFF_ARGS=--record` makes the run write `runs/signoff.csv` |
| `make handoff` | Builds the hand-off views under `build/handoff/` from the final database, sign-off's outputs and the grid report, and reads each back; `make handoff-fault` must see planted faults rejected |
| `make pin-order`, `make runs/layout.png` | The pin table of the integration notes and the layout pictures, from the final database |

`build/` is a scratch folder and may be a link to a cache folder. Every
result is rebuilt from the committed files, and a stage reruns when the
content of its inputs changes.
