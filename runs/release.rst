Release run
===========

The release run is ``make signoff`` on a clean checkout, as a new user would
run it, in a build folder of its own (session 4). It started from commit
eda7391 with an empty build folder and the default thread counts (8, and 12
for the router). ECO faults found on the way were fixed in commits of their
own. After each, the checkout was brought up to the new commit and the flow
started again: the content stamps rebuilt only the ECO stage and what
follows it, since nothing that the earlier stages read had changed. The
released layout is therefore eda7391's up to detailed routing and 05f294d's
from the ECO on; its sign-off ran with the pending list of the commit that
records it. The third ECO ran in a copy of the build folder, so that the
second ECO's sign-off could finish beside it. Stage times are wall clock on
this machine.

Stages up to routing (eda7391)
------------------------------

=====================  ==========  ================================================================
Stage                  Time        Result
=====================  ==========  ================================================================
synthesis              3.3 min     46,632 cells
floorplan and grid     2.1 min     east strip: 5 single M7 straps (VDD at 173.72, 178.72 and
                                   183.72 um, VSS at 193.72 and 198.72 um), 22 M6 straps a rail;
                                   feed points generated from it equal the committed ones
placement              12 min      gate copies, scan stitch, scan enable tree, setup repair
clock tree and repair  4.1 min     setup +20.6 ps with the flow's 20 ps margin, hold +15.0 ps,
                                   1,598 hold buffers (second run: 1,659)
global route           14.1 min    no overflow on any layer, setup +20.9 ps, 122 more hold
                                   buffers (second run: 93)
detailed route         44.8 min    35,728 / 9,711 / 8,324 / 509 / 17 / 1 / 0 violations: clean
                                   after pass 6, 563,381 um of wire, 690,913 vias
=====================  ==========  ================================================================

The single-cut rail stacks (commit cb76a4b) are what let the router
converge: the second run's 78 M3 shorts and spacing markers against the old
stacks' M3 bars are gone, and so is the rise after pass 16.

ECO
---

The routed database read, with extracted parasitics and both corners loaded:
154 slew pins over the limit (12 nets at SS, worst 365 ps against 320), one
capacitance miss, setup -41.2 ps on 12 endpoints (the completion's row mask
into the row store), hold -2.9 ps on one endpoint.

- First ECO (the stage as of eda7391): 39 cells added and 16 resized, only the
  changed nets' wires destroyed. The router first stopped on a pin without
  an access point (DRT-1231) on a scan enable leaf that repair had not
  touched; the stage destroyed that net's wire and ran again, as written.
  The second attempt went 1,823 / 574 / 518 / 419 / 415 and then stayed at
  415 violations for 60 passes (188 shorts, 119 end-of-line keep-outs, 54
  spacing, mostly on M2, between the new buffers' nets and unchanged wires
  beside them, and at hold buffers by the west edge's input pins). The stage
  passed the database on without failing. Fixed in 2e997dd: after repair
  every signal and clock wire is destroyed and the block is routed again
  from the guides, and the stage fails if the router leaves any violation.
- Second ECO (2e997dd): 71 cells added, 30 resized. The whole reroute went
  35,343 / 9,584 / 8,295 / 523 / 22 / 7 / 4 / 4 / 0 violations in 35 minutes.
  After it: setup +7.8 ps, hold +7.4 ps, but 32 pins over the slew limit at
  SS (worst 332.6 ps), on nets that repair had judged on the old wires.

Sign-off of the second ECO database (342b544)
---------------------------------------------

``signoff run signoff/mandola.toml --record`` and the project's checks, in
``make signoff SIGNOFF_ARGS=--record``: **SIGNOFF FAIL, 13 passed**.

Passed or now clean: routing (0 router violations), drc (0 markers in the
judged rules), lvs, equiv, rtl, structure, crossings, constrained, gatesim
(every run on both netlists), clocks (clock-pin slew 53.8 ps at TT, port skew
59.9 ps against 62.5), slack in ``func`` (setup +30.5 ps at SS, hold +9.5 ps
at FF), placement, size, grid, design, parasitics, corners, coverage, bench,
macros, exceptions, sdc, mutants, goals. The eleven pending rows of the
second run under those checks failed only because nothing failed under them
any more, and were removed.

Failed:

============================  ====================================================================
Item                          Figure and cause
============================  ====================================================================
slack output_setup/shift/SS   -5.8 ps: rst_core_n through the reset synchronizer's test bypass to
                              ``s_axis_tready`` (1.0 ns bound, 0.68 ns outside). The flow holds
                              test mode low and never timed the path.
electrical slew/*             18 pins at SS (worst 323.4 ps) and 17 at FF, on the nets of the
                              ECO's last paragraph.
power run, ir run             Error: the command rejects the limits file's
                              ``macro_mw.fakeregfile_128x64 = 0.0`` ("must be a macro of the
                              layout, with a power above zero"). A tool item, see below.
============================  ====================================================================

The project's checks: check-targets-final, scan-sim (8 chains), reset-sim,
measure-vt, gds-layers (no shape above M7) and grid-report pass;
measure-clocks fails at SS with ``clk_core`` skew 101.1 ps (limit 80) and
insertion 354.5 ps (limit 350). The grid report on the routed layout reads
VDD 17.3 mV and VSS 17.1 mV with the bump feed (limit 18.9 mV), 34.3 and
34.8 mV fed at the edges, and the straps take 49.7% of the M6 tracks (34.1%
of their length) and 30.1% of the M7 tracks.

The clock miss: the latest register, ``u_ingress.entry_1[101]``, hangs on a
gate copy whose leaf buffer (``clkbuf_leaf_44``, four sinks, 36.6 fF) reaches
it over a long wire: 47.8 ps in the leaf buffer and 77.1 ps to the copy's
output, against 39.8 and 31.6 ps on a compact leaf. The tree builder's sink
clustering left a straggler, as in the second run's slew miss (Clock trees,
section Wide leaf clusters). The tree settings are those of the second run,
which read 75.9 / 322.6 ps; the placement differs with the grid.

The power and IR error: the limits file is the specification's and stays as
it is. The register file is a macro of the layout, and the specification
gives it nothing on top of its Liberty power, which the command's rule does
not allow. Both rows stood in the pending list with reasons that start with
'tool:'. That was wrong: the fault was an invalid entry in the limits file
(a macro power of 0.0 mW, where every entry must be above zero), not in the
command, and the limits file was later corrected (Power grid and static IR
drop, section Sign-off's power and drop). Until then the project's grid
report stood in: it adds the limits file's
macro power to every instance's Liberty power at SS (each single-port SRAM
2.28 + 0.8 = 3.08 mW, each register-file half 4.98 mW, so no macro reads
below 3.0 mW) and solves the drop per rail at the bump feed points. Sign-off's
``power/instances.tsv`` was not written, so the macros' power as sign-off
would read it is not known.

Fixes that followed
-------------------

- 110bfbe: the ECO repairs slew and capacitance with a 10% margin.
- 05f294d: the ECO repairs setup once more with test mode held high, as
  sign-off's shift mode holds it.

Third ECO and sign-off: the release layout (05f294d)
----------------------------------------------------

With both fixes the ECO repaired 45 slew nets (49 buffers), 20 setup
endpoints, 50 hold endpoints (57 buffers) and, with test mode high, the one
shift path: 107 cells added, 32 resized. The whole reroute went 35,022 /
9,169 / 8,081 / 456 / 16 / 7 / 6 / 6 / 0 violations. After it the flow's own
reading was setup +9.7 ps, hold +8.0 ps and 6 slew pins over the limit at SS
(worst 356 ps), on other nets than before: the reroute again lengthened nets
that repair had judged on the old wires.

``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` on it (20 minutes):
SIGNOFF FAIL, 23 passed, with one failure only, the pending row for the
shift path, which nothing failed under any more. That row was removed, and
``signoff run signoff/mandola.toml`` ran again on the same database with the
corrected pending list (``--out build/signoff/verdict``, 17 minutes):
**SIGNOFF OPEN, 25 passed**, open: power, ir, electrical. The record check
passed against the ``runs/signoff.csv`` that the first run had written.

=============================  ==================================================================
Check                          Release layout
=============================  ==================================================================
slack                          func setup +32.6 ps at SS, shift setup +23.5 ps at SS, hold +9.0 ps
                               at FF
clocks                         clock-pin slew 54.7 ps at TT, port skew 61.3 ps (clk_core, limit
                               62.5) and 10.3 ps (clk_noc) at SS
electrical                     open: 4 pins at SS, worst 0.340 ns on ``_77163_/C``; none at TT
                               or FF
routing, drc, lvs              0 router violations, 0 markers in the judged rules, clean
equiv, rtl, gatesim            pass
power, ir                      open: stopped on the limits file's invalid zero macro power
record                         19 figures written to ``runs/signoff.csv`` by the first run
=============================  ==================================================================

The project's checks on it: check-targets-final (37 targets), scan-sim (8
chains, 6,633 flops), reset-sim, measure-vt (SLVT 7.70%), gds-layers (38
layers with shapes, none above M7) and grid-report pass, each with its
planted-fault test. The grid report reads VDD 17.5 mV and VSS 17.8 mV at SS
with the bump feed (limit 18.9 mV; the worst VSS point is now at a clock
buffer at (169.1, 81.0) um, west of the row store), 35.6 and 36.2 mV fed at
the edges, and the straps take 49.7% of the M6 tracks (34.1% of their length)
and 30.1% of the M7 tracks. measure-clocks fails at SS: ``clk_core`` skew
101.5 ps and insertion 355.7 ps (clk_noc 31.3 ps).

``make handoff`` then built the views from this database and read each back:
READBACK PASS. The GDS, the LEF (as a file and as an abstract under a
wrapper top in a fresh OpenROAD session with the kit), both netlists and the
Liberty models at SS, TT and FF loaded, and flat timing in OpenSTA from the
netlist, the SPEF of each corner and the resolved SDC of each mode matched
sign-off's worst setup and hold within 0.15 ps in all six mode and corner
pairs. The kit's SRAM macros have no layout, so the GDS holds them as empty
cells. The IR report in the hand-off is the project's grid report on the
same database (VDD 17.5 mV, VSS 17.8 mV), since sign-off's ir did not run;
a note file in the reports folder says so.

``make handoff-fault`` on the same views: the readback failed on every
planted fault, as it must.

CI (``.ci/run`` with an empty home folder) passed on a clean checkout of
c9c8bdb, the commit that records this run, in 17 minutes; later commits
change documents only.

Release 1.1: second release run (session 5)
-------------------------------------------

Two fixes, each judged on a saved database of the release 1.0 run before
this run started: leaf stragglers moved after the tree (commit 9b6226c; runs
record Clock trees, section Leaf stragglers) and the ECO's second round of
repeaters on the extracted routing (commit b5b767d; runs record ECO,
section Second round). The run is ``make route`` and then ``make final`` and
``make signoff SIGNOFF_ARGS=--record`` on a clean checkout with an empty
build folder and the default thread counts (8, and 12 for the router). The
stages up to detailed routing ran at 9b6226c. The checkout was then brought
to b5b767d, which changes only the ECO script and a record, so the content
stamps of the earlier stages stayed the same, and the ECO and every later
stage ran there. Sign-off ran with the pending list of commit 01d860d, which
takes out the slew and clock-measurement rows. Stage times are wall clock.

=====================  ==========  ================================================================
Stage                  Time        Result
=====================  ==========  ================================================================
synthesis, placement   about 17    46,632 cells after synthesis; same content as release 1.0
                       min
clock tree and repair  about 5     5 leaf stragglers moved (the ingress gate copy from 171.2 um to
                       min         7.6 um from its buffer), setup +19.9 ps, hold +11.0 ps with the
                                   flow's margins, 1,529 hold buffers (release 1.0: 1,598)
global route           11 min      no overflow, 254 more hold buffers
detailed route         42 min      35,885 / 9,747 / 8,526 / 523 / 49 / 13 / 9 / 9 / 0 violations
ECO, first round       about 50    before: 137 slew pins, 1 capacitance pin, setup -33.7 ps on 9
                       min         endpoints, hold +3.9 ps; 64 cells added, 33 resized; whole
                                   reroute 35,642 / 9,745 / 8,588 / 569 / 37 / 9 / 9 / 0; after:
                                   14 slew pins (worst 339.8 ps), setup +14.4 ps, hold +10.7 ps
ECO, second round      about 20    6 repeaters on 6 nets (12 nets changed), the changed nets routed
                       min         411 / 61 / 36 / 21 / 21 / 0 in 13.8 min; after: 0 slew and 0
                                   capacitance pins, setup +14.1 ps, hold +10.7 ps
final and GDS          5 min       48,706 cells in the final netlist
sign-off and project   24 min      ``make signoff SIGNOFF_ARGS=--record`` (-j 8)
checks
=====================  ==========  ================================================================

The ECO's setup and hold figures are the flow's own reading with both
corners loaded and the routing extracted.

Sign-off: **SIGNOFF OPEN, 25 passed**, open: power and ir, both then on
the pending list as tool items (the command stops on the limits file's zero
macro power for the register file). Nothing failed. The stop was later found
to be an invalid entry in the limits file, since corrected, not a fault of
the command. The count depends on where the run stands. This run's checkout had no
copy of the specification's lock beside it, so lock read N/A, and with ``--record`` the record check writes the figures
instead of comparing them, so it read N/A too. A rebuild of this commit
whose checkout has the lock beside it, run without ``--record``, prints
27 passed.

=============================  ==================================================================
Check                          Release 1.1 layout
=============================  ==================================================================
slack                          func setup +30.5 ps at SS (output path to ``m_axis_tdata[127]``;
                               register paths +41.3 ps), shift setup +27.7 ps at SS
                               (``rst_core_n`` to ``s_axis_tready``), hold +12.1 ps at FF
clocks                         clock-pin slew 46.1 ps at TT (0 of 6,661 pins over 60 ps), port
                               skew 23.1 ps (clk_core, limit 62.5) and 9.9 ps (clk_noc, limit 50)
                               at SS
electrical                     0 pins over; worst slew 0.284 ns at SS, 0.266 ns at TT, 0.263 ns
                               at FF; worst load 18.4 fF at SS (limit 23.04)
routing, drc, lvs              0 router violations, 563,512 um of wire, 690,863 vias; 0 markers in
                               the judged rules (63 of 315 windows); LVS clean
equiv, rtl, gatesim, mutants   pass
power, ir                      open: stopped on the limits file's invalid zero macro power
record                         19 figures written to ``runs/signoff.csv`` by this run
=============================  ==================================================================

The project's checks on it, each with its planted-fault test, all pass:
check-targets-final, scan-sim (8 chains, 6,633 flops), reset-sim,
measure-clocks (``clk_core`` skew 67.0 ps, insertion 318.6 ps, ``clk_noc``
skew 30.6 ps at SS), measure-vt (SLVT 7.70%), gds-layers (38 layers with
shapes, none above M7) and grid-report (VDD 17.5 mV and VSS 17.8 mV at SS
with the bump feed against 18.9 mV; 35.7 and 36.3 mV fed at the edges; M6
49.7% of the tracks, M7 30.1%).

``make handoff`` on this database: READBACK PASS. Every view loaded, and
flat timing in OpenSTA from the netlist, the SPEF of each corner and the
resolved SDC of each mode matched sign-off's worst setup and hold within
0.04 ps in all six mode and corner pairs. The pin order generated from this
database equals the committed ``doc/pin_order.rst``. The IR report in the
hand-off is again the project's grid report, with the note that sign-off's
ir did not run. ``make handoff-fault`` on the same views: the readback
failed on every planted fault, as it must.

CI (``.ci/run`` with an empty home folder) passed on a clean checkout of
60733d5, the commit that records this run, in 23 minutes, over the 20-minute
aim; later commits change documents only.

Release 1.2: third release run (session 6)
------------------------------------------

One ``make signoff SIGNOFF_ARGS=--record`` at commit b099dfc, on a clean
checkout beside the specification's lock, with an empty build folder and the
default thread counts (8, and 12 for the router), without stopping or
changing commits. Against release 1.1 the commit holds the corrected limits
file (no register-file entry), the pending list without the power and ir
rows, the bench's wait-bound cases, the grid report and hand-off changes,
and the first form of the final stage's grid step (trial 1 of the bank 3
bars, runs record Power grid DRC, section M5 bars at bank 3). Synthesis gave
the same netlist as release 1.1 apart from source paths, and every content
stamp up to the ECO equalled release 1.1's. Stage times are wall clock on a
machine shared with other runs.

=====================  ==========  ================================================================
Stage                  Time        Result
=====================  ==========  ================================================================
platform, synthesis,   20 min      46,632 cells after synthesis, the same netlist as release 1.1
floorplan, placement               apart from source paths
clock tree and repair  5 min       5 leaf stragglers moved, as in release 1.1
global route           11 min      no overflow
detailed route         59 min      35,885 / 9,747 / 8,526 / 523 / 49 / 13 / 9 / 9 / 0 violations
ECO, two rounds        75 min      the same figures as release 1.1, and an ECO database equal to
                                   release 1.1's byte for byte; after: 0 slew and 0 capacitance
                                   pins, setup +14.1 ps, hold +10.7 ps (flow's reading)
final and GDS          5 min       72 M5 bars at bank 3 shortened by 24 nm (trial 1), 48,706 cells
sign-off and project   33 min      ``make signoff SIGNOFF_ARGS=--record`` (-j 8)
checks
=====================  ==========  ================================================================

The run took 205 minutes.

Sign-off: **SIGNOFF PASS, 28 passed**; not applicable: frozen, antenna,
rebuilt, levels, faults and record (the record check wrote 20 figures to
``runs/signoff.csv``). Lock passed, since the checkout stood beside a copy
of the specification's lock.

=============================  ==================================================================
Check                          Release 1.2 layout
=============================  ==================================================================
slack                          func setup +30.5 ps at SS (``m_axis_tdata[127]``; register paths
                               +41.3 ps), shift setup +27.7 ps at SS, hold +12.1 ps at FF
clocks                         clock-pin slew 46.1 ps at TT (0 of 6,661 pins over 60 ps), port
                               skew 23.1 ps (clk_core) and 9.9 ps (clk_noc) at SS
electrical                     0 pins over; worst slew 0.284 ns at SS; worst load 18.4 fF at SS
power                          35.02 mW at SS on ``test=workload``: macros 25.57 mW (each bank
                               2.33 + 0.8 mW, the head table 2.30 + 0.8 mW, each register-file
                               half 4.98 mW), logic 9.45 mW
ir                             VDD 16.7 mV (2.66%) at ``u_row_store.u_ram_lo``, VSS 15.1 mV
                               (2.40%) at ``u_row_store.u_ram_hi``, against 18.9 mV
routing, drc, lvs              0 router violations, 563,512 um of wire; 0 markers in the judged
                               rules of the default draw (63 of 315 windows); LVS clean
equiv, rtl, gatesim, mutants   pass; mutants 28 of 30 and 19 of 20
=============================  ==================================================================

The project's checks on it, each with its planted-fault test, all pass:
check-targets-final, scan-sim (8 chains, 6,633 flops), reset-sim,
measure-clocks (``clk_core`` skew 67.0 ps, insertion 318.6 ps, ``clk_noc``
skew 30.6 ps at SS), measure-vt (SLVT 7.70%), gds-layers (no shape above M7)
and grid-report (VDD 17.5 mV and VSS 17.8 mV at SS; the Power grid record,
section Sign-off's power and drop, explains the difference from sign-off's
drop).

DRC draws on the release database, each ``signoff run signoff/mandola.toml
--only drc --seed N`` with its own output folder:

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows
     - Verdict
   * - default (in the release run)
     - 63 of 315
     - pass
   * - ``--seed 1``
     - 63 of 315
     - pass
   * - ``--seed 2``
     - 63 of 315
     - pass
   * - ``--seed 3``
     - 63 of 315
     - fail: 20 of ``M5.AUX.3`` ("M5 may not bend") at x = 146.99 um, y =
       117.6 um and up, the bars that trial 1 shortened
   * - ``--seed 4``
     - 63 of 315
     - pass

Draw 3 shows the markers that the first trial of the bank 3 fix left, as the
same trial showed on the release 1.1 ECO database, which this run's ECO
database equals. The fourth trial, now in the final stage, passed draw 3,
routing, LVS and ir on that database (Power grid DRC, section M5 bars at bank
3). No release run has been made from it yet, so the release database keeps
these 20 markers.

``signoff run signoff/mandola.toml --release`` on the same database, with its
own output folder: **SIGNOFF PASS, 29 passed** (the record check now
compared the run's figures with ``runs/signoff.csv`` and passed).

``make handoff``: READBACK PASS. Every view loaded, flat timing from the
views matched sign-off within 0.04 ps in all six mode and corner pairs, and
the hand-off's drop reports are sign-off's own (``ir_VDD.log``,
``ir_VSS.log``, their voltage maps and ``power_instances.tsv``).
``make handoff-fault`` saw its planted faults rejected. The generated pin
order equals the committed one.

CI (``.ci/run`` with an empty home folder) passed on a clean checkout of
ce749b4 in 16 minutes, with the release run's sign-off and DRC draws running
beside it.

Release 1.2: fourth release run (session 7)
-------------------------------------------

One ``make signoff SIGNOFF_ARGS=--record`` at commit c132744, on a clean
checkout beside the specification's lock, with an empty build folder and the
default thread counts (8, and 12 for the router and the ECO), without
stopping or changing commits. Against b099dfc the commit holds the fourth
trial of the bank 3 stacks in the final stage (``flow/mandola/grid_bars.tcl``
leaves the 72 partial stacks out) and documents. Every content stamp up to
the ECO equalled the third run's, and the ECO database equals it byte for
byte. The machine was shared with the ECO 1 work and, from the final stage
on, with ECO 1's run and the DRC draws, so the times are long.

=====================  ==========  ================================================================
Stage                  Time        Result
=====================  ==========  ================================================================
platform, synthesis,   18 min      46,632 cells after synthesis
floorplan, placement
clock tree and repair  4 min
global route           12 min      no overflow
detailed route         64 min      35,885 / 9,747 / 8,526 / 523 / 49 / 13 / 9 / 9 / 0 violations,
                                   as in the third run
ECO, two rounds        98 min      ECO database equal to the third run's byte for byte
final and GDS          6 min       the 72 partial stacks at bank 3 left out (trial 4); the final
                                   database equals the one that trial 4 was judged on
sign-off and project   59 min      ``make signoff SIGNOFF_ARGS=--record`` (-j 8)
checks
=====================  ==========  ================================================================

The run took 261 minutes.

Sign-off: **SIGNOFF PASS, 28 passed**; not applicable: frozen, antenna,
rebuilt, levels, faults and record (the record check wrote 20 figures to
``runs/signoff.csv``, equal to the committed ones). Every figure equals the
third run's but the VSS drop: func setup +30.5 ps at SS (register paths
+41.3 ps), shift setup +27.7 ps, hold +12.1 ps at FF; clock-pin slew 46.1 ps
at TT, port skew 23.1 ps; power 35.02 mW at SS on ``test=workload`` (macros
25.57 mW); drop VDD 16.7 mV (2.66%) at ``u_row_store.u_ram_lo`` and VSS
15.2 mV (2.41%) at ``u_row_store.u_ram_hi`` (15.1 mV in the third run, with
the stacks); 0 router violations, 563,512 um of wire, LVS clean, 0 markers in
the judged rules of the default drc draw.

The project's checks and their planted-fault tests all pass: check-targets-final,
scan-sim (8 chains, 6,633 flops), reset-sim, measure-clocks (``clk_core``
skew 67.0 ps, insertion 318.6 ps, ``clk_noc`` skew 30.6 ps at SS),
measure-vt (SLVT 7.70%), gds-layers (no shape above M7) and grid-report
(VDD 17.5 mV, VSS 17.9 mV at SS; fed at the north and south edges VDD
35.7 mV, VSS 36.8 mV).


DRC draws on the release database, each ``signoff run signoff/mandola.toml
--only drc --seed N -j 1`` from the release checkout with its own output
folder, run beside the release's other checks:

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows
     - Verdict
   * - default (in the release run)
     - 63 of 315
     - pass
   * - ``--seed 1``
     - 63 of 315
     - pass
   * - ``--seed 2``
     - 63 of 315
     - pass
   * - ``--seed 3``
     - 63 of 315
     - pass: the 20 ``M5.AUX.3`` markers of the third run are gone
   * - ``--seed 4``
     - 63 of 315
     - pass

``signoff run signoff/mandola.toml --release`` on the same database, with its
own output folder: **SIGNOFF PASS, 29 passed** (the record check compared
the run's figures with ``runs/signoff.csv`` and passed).

``make handoff``: READBACK PASS. Every view loaded, flat timing from the
views matched sign-off within 0.04 ps in all six mode and corner pairs, and
the hand-off carries sign-off's own drop reports and per-instance power.
``make handoff-fault`` saw its planted faults rejected. ``make
runs/layout.png`` wrote the same pictures as the third run.

Release 1.4: first release runs (session 10)
--------------------------------------------

The first run at bdf4b08 was stopped in detailed routing after 12
iterations at 164 violations in the completion multiplexers' cluster (runs
record Routing, section Release 1.4: the completion multiplexers' cluster).

The second, one ``make signoff SIGNOFF_ARGS=--record NUM_CORES=12`` at
commit 6e8917b (one result multiplexer again) on a clean checkout beside the
specification's lock with an empty build folder, ran without a stop. The
machine was shared with one CI run during synthesis and placement.

=====================  ==========  ================================================================
Stage                  Time        Result
=====================  ==========  ================================================================
synthesis to tree      40 min      shared with CI
global route           10 min      no overflow; 27.3% of the resources used
detailed route         50 min      40,703 / 12,013 / 10,841 / 761 / 82 / 31 / 10 / 10 / 0
                                   violations
ECO, two rounds        78 min      before: 101 slew pins, setup -25.6 ps on 5 endpoints (flow's
                                   reading, both corners); after: 3 slew pins, setup +3.8 ps,
                                   hold +8.1 ps, 0 router violations
final and GDS          5 min
sign-off and project   35 min      ``-j 12``, beside the four DRC draws below
checks
=====================  ==========  ================================================================

Sign-off: **SIGNOFF FAIL, 26 passed**; failed: crossings and electrical;
not applicable: frozen, antenna, rebuilt, levels, faults and record. Lock,
design, bench (the same figures as release 1.3 in all three modes), coverage,
mutants (28 of 30 and 19 of 20, survivors 0, 15 and 97), equiv, rtl,
gatesim, structure, size, placement, grid, macros, parasitics, corners,
slack (42 of 42), lvs, power, exceptions, constrained, clocks, sdc, routing,
ir, drc (default draw) and goals (10 of 10) pass. Synthesis gave 47,948
cells, and the final layout holds 7,117 um2 of cells. The record check wrote
23 figures to ``runs/signoff.csv`` in the release checkout; they are not
committed, since the release is not signed off, and the committed figures
stay release 1.2's. The two failures:

- crossings, 8 of 11: the synchronizer entry named ``release_pointer[7]``,
  which the split multiplexer's netlist kept, where this netlist keeps
  ``write_pointer[2]``. The entry is back to ``write_pointer[2]``, and
  ``signoff run --only crossings`` on this layout then passes 11 of 11.
- electrical: three pins over 0.32 ns at SS (worst
  ``eco_repeater_011397/A``, 0.362 ns) and ``scan_in[2]`` without a port
  buffer. The scan inputs get no port buffer from the flow: on release 1.2
  hold repair happened to put one on each, and here ``scan_in[2]`` met hold
  without one. The three slew pins are on one net, ``_10472_``, where an
  INVx1 drives about 90 um of wire to two loads, one of them the ECO's own
  repeater at the far end. Both stand in the pending list.

Slack at sign-off: ``func`` setup +29.3 ps at SS (a context's
``emit_cont`` to the row store's write data, the completion path), ``shift``
setup +37.3 ps (``rst_core_n`` to ``s_axis_tready``), hold +8.0 ps at FF
(``s_axis_tdata[126]`` to the ingress).

Project checks: check-targets-final, scan-sim, reset-sim, measure-vt,
gds-layers and pin-order-check pass, and so do the planted-fault targets of
the target check, the scan and reset simulations, the clock measurement, the
layer count, the grid report and the pin order. Three fail:

- measure-clocks: ``clk_core`` skew 131.3 ps and insertion 373.7 ps at SS
  (limits 80 and 350 ps; release 1.2 67.0 and 318.6 ps). The late sinks are
  context registers beside the row store in the north-east (366 to 374 ps).
  Their branch, level-4 net ``clkbuf_4_15__f_clk_core``, drives 13 leaf
  buffers and reaches ``clkbuf_leaf_70_clk_core`` with 182 ps of slew and
  54 ps of wire. That buffer sits at (135.9, 55.4) um already in the tree
  stage's database, 36 um west of its own driver and 60 to 75 um from its
  13 leaf buffers at x 173 to 186 um and y 103 to 131 um. Why the builder
  put it there is not known yet.
- grid-report: VDD 25.3 mV and VSS 19.1 mV against 18.9 mV, both at two
  ``BUFx16f`` long-wire buffers in the top row at the north-west corner,
  beside spare group 20. Sign-off's own ir check passes.
- measure-vt-fault: its planter stopped on a dont_touch spare
  (``ODB-0368``). It now skips dont_touch cells, and on this layout the
  fault run then fails measure_vt as it must (53.5% SLVT).

Release 1.4 is therefore not signed off. The DRC draws 1 to 4 were started
beside sign-off and stopped after about 30 minutes, unfinished, to free the
machine for CI; ``--release`` and the hand-off were not run.

Release 1.4: release run (session 11)
-------------------------------------

Four changes went in before the run, each judged on the first release run's
databases (runs record Clock trees, section Branch buffers; ECO, section
Driver repeater): branch clock buffers far from their loads move after the
tree, the SRAM clock buffers are ``BUFx16f``, every scan input gets a port
buffer at the stitch, and the ECO's second round adds a repeater beside a
driver that stands far from its halfway repeater.

One ``make signoff SIGNOFF_ARGS=--record NUM_CORES=12`` at commit cf8c2fe,
on a clean checkout with an empty build folder, ran without a stop from
synthesis to sign-off. CI ran beside it during detailed routing.

=====================  ==========  ================================================================
Stage                  Time        Result
=====================  ==========  ================================================================
synthesis              4 min       47,948 cells
floorplan, placement   16 min      every scan input buffered (``scan_in_buffer_*``, or a hold
                                   buffer in front of it)
clock tree             5 min       no branch buffer stood more than 40 um from its loads' centroid,
                                   so none moved; one leaf straggler moved
global route           10 min      no overflow; 27.2% of the resources used
detailed route         50 min      40,392 / 11,999 / 10,127 / 630 / 44 / 14 / 10 / 10 / 0
                                   violations
ECO, two rounds        72 min      before: 88 slew pins, setup -40.5 ps on 12 endpoints (flow's
                                   reading, both corners); after the first round 6 slew pins, setup
                                   +20.1 ps; the second round put 10 halfway and 5 driver
                                   repeaters; after: 0 slew pins, setup +18.8 ps, hold +4.4 ps,
                                   0 router violations
final and GDS          8 min
sign-off and project   26 min      ``-j 12``
checks
=====================  ==========  ================================================================

Sign-off: **SIGNOFF FAIL, 27 passed**; failed: electrical, and only on its
two pending rows, under which nothing failed any more (``nothing fails under
the pending row ...: remove the row``): the slew and port-buffer misses of
the first run were gone. Every other check passed, and the record check
wrote 23 figures.

Commit d1b9504 removes those two rows and changes nothing else that the flow
reads. ``make signoff SIGNOFF_ARGS=--record NUM_CORES=12`` at that commit in
the same checkout and build folder found every flow stage current and ran
sign-off and the project checks again on the same final database:
**SIGNOFF PASS, 28 passed**; not applicable: frozen, antenna, rebuilt,
levels, faults and record. ``make`` ended with status 0. The figures below
come from this second sign-off; the first one's slack, power and record
figures were the same.

- Slack: ``func`` setup +37.7 ps at SS (bank 0's read data to context 10's
  ``emit_row``), ``shift`` setup +47.2 ps (``rst_core_n`` to
  ``s_axis_tready``), hold +3.6 ps at FF (the dispatch's ``stage3_key[62]``
  to bank 0's write data, against the SRAM's typical-only 50 ps hold time).
- Electrical: 0 pins over in every mode and corner, worst slew 0.281 ns at
  SS and 0.267 ns at TT; every port meets a buffer.
- Clocks: clock-pin slew 45.7 ps at TT, port skew 15.5 ps (``clk_core``)
  and 7.2 ps (``clk_noc``) at SS.
- ir: VDD 18.7 mV (2.97%) at the row store's low macro, VSS 16.3 mV, against
  3%; power 35.41 mW on the workload (macros 25.55 mW).
- Bench as in release 1.3 (rate 1.000 at a mean chain of 1.500 and latency
  8 in NOT IN, left outer join and NOT EXISTS); mutants 28 of 30 and 19 of
  20 (survivors 0, 15 and 97); goals 10 of 10; drc passes in its default
  draw (63 of 315 windows), lvs and routing pass.
- Record: 23 figures written to ``runs/signoff.csv``, among them cell area
  7,103.6 um2, 589,226 um of wire and 47,948 synthesized cells.

Project checks: check-targets-final, scan-sim (8 chains, 6,656 flops),
reset-sim, measure-vt (SLVT 8.04%), gds-layers (38 layers, none above M7),
pin-order-check and every planted-fault target pass. Two miss and stand in
the pending list:

- measure-clocks: ``clk_core`` skew 81.2 ps at SS against 80 ps; insertion
  318.3 ps passes, and ``clk_noc`` skew is 33.8 ps. One sink sets the skew:
  bank 2's clock pin at 237.1 ps, 13.3 ps before the next earliest sink,
  while the latest is a context register at 318.3 ps. Without that pin the
  skew would be 67.9 ps. On this run's tree the builder placed the north-east
  branch buffers beside their loads, so the branch move had nothing to do,
  and the bank pins, which the ``BUFx16f`` change brought 5.6 ps earlier
  where they had been the latest sinks, are among the earliest here.
- grid-report: VDD 24.4 mV and VSS 19.1 mV against 18.9 mV. The VDD point is
  again a stack of long-wire buffers that repair adds after global routing in
  the top rows of the north-west corner: ``wire10833``, a ``BUFx16f``,
  buffers a two-pin net from (50.2, 95.0) to (168.5, 138.8) um from 31 um
  west of its pins' box, with four more beside it. The legalization after
  that repair moved cells up to 69.8 um. Sign-off's own ir passes.

After the sign-off, from the release checkout, each with its own output
folder: ``signoff run signoff/mandola.toml --release -j 4`` on the same
database: **SIGNOFF PASS, 29 passed**, the record check comparing the run's
figures with the ``runs/signoff.csv`` that the sign-off had written (25 of
25 items). The
DRC draws ran beside it, from the first sign-off's end:

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows
     - Verdict
   * - default (in the release sign-off)
     - 63 of 315
     - pass
   * - ``--seed 1``
     - 63 of 315
     - pass
   * - ``--seed 2``
     - 63 of 315
     - pass
   * - ``--seed 3``
     - 63 of 315
     - pass
   * - ``--seed 4``
     - 63 of 315
     - pass

``make handoff``: READBACK PASS. Every view loaded, flat timing from the
views matched sign-off's reports within 0.2 ps in every mode, corner and
check (worst difference: hold at SS, 30.10 ps against 29.90 ps), and the
hand-off carries sign-off's own drop reports and per-instance power. ``make
handoff-fault`` saw its planted faults rejected. ``make abstract-check``
against release 1.2's hand-off LEF: ABSTRACT PASS, the outline (205.2 x
146.88 um) and all 286 pins equal in name, direction, layer and shape; its
fault target fails with ``clk_core`` moved, as it must. ``make
runs/layout.png`` wrote the pictures committed with this record.

Release 1.4: third release run (session 12)
-------------------------------------------

Two changes went into the flow before the run, and one into the grid
report, each judged on the second release run's databases (runs record
Clock trees, section SRAM clock buffers; Power grid, sections Repair
buffers and Layer resistance): the ECO sizes the SRAM clock buffers from
the extracted clock arrivals before its repair, cells that repair leaves
off the rows at global routing move into their nets' pin boxes before
legalization, and the grid report solves the strap layers at the kit's
resistance and fails on a supply pin off its net.

One ``make signoff SIGNOFF_ARGS=--record NUM_CORES=12`` at commit a2768e1,
on a clean checkout with an empty build folder, ran without a stop from
synthesis to sign-off in 3 h 30 min. CI ran beside it twice, during detailed
routing. Up to the clock tree the run repeated the second release run
exactly: its placed and tree databases are the same files, byte for byte.

=====================  ==========  ================================================================
Stage                  Time        Result
=====================  ==========  ================================================================
synthesis              3 min       47,948 cells
floorplan, placement   16 min
clock tree             5 min       no branch buffer moved; one leaf straggler moved
global route           11 min      no overflow; 27.2% of the resources used; 41 cells off the rows
                                   moved into their nets' pin boxes after the first repair and one
                                   hold buffer after the second
detailed route         56 min      40,238 / 11,472 / 10,431 / 760 / 67 / 21 / 20 / 20 / 0
                                   violations
ECO, two rounds        86 min      before: 83 slew pins, setup -33.1 ps on 12 endpoints (flow's
                                   reading, both corners); bank 2's SRAM clock buffer from
                                   ``BUFx16f`` to ``BUFx10`` (pin at 235.9 ps, window 242.1 to
                                   320.8 ps, now 242.5 ps), the other eight kept; after the first
                                   round 6 slew pins, setup +0.3 ps; the second round put 8 halfway
                                   and 3 driver repeaters; after: 0 slew pins, setup +0.5 ps, hold
                                   +9.4 ps, 0 router violations
final and GDS          5 min
sign-off and project   28 min      ``-j 12``
checks
=====================  ==========  ================================================================

Sign-off: **SIGNOFF PASS, 28 passed**. The project checks all passed but
the grid report of that commit, which stood open under its pending row.

Commits 1a4f647 and 409bab4 change the grid report and its planted-fault
target, and 13846d0 empties the pending list; none of them changes what the
flow reads. ``make signoff SIGNOFF_ARGS=--record NUM_CORES=10`` at 13846d0,
in the same checkout and build folder, found every flow stage current and
ran sign-off and the project checks again on the same final database
(29 min): **SIGNOFF PASS, 28 passed**; not applicable: frozen, antenna,
rebuilt, levels, faults and record. Every project check passed and every
planted-fault target failed its fault as it must; ``make`` ended with status
0. The figures below come from this sign-off; the first one's slack, power
and record figures were the same.

- Slack: ``func`` setup +24.3 ps at SS (completion ``owner_head_q[3]`` to
  the row store's ``wdata_in[58]``, its launch clock at 277.1 ps and the row
  store's write clock 58 ps before it, early against late), ``shift`` setup
  +42.4 ps (``rst_core_n`` to ``s_axis_tready``), hold +8.2 ps at FF (the
  dispatch's ``stage3_key[49]`` to bank 0's write data, against the SRAM's
  typical-only 50 ps hold time).
- Electrical: 0 pins over in every mode and corner, worst slew 0.308 ns at
  SS and 0.304 ns at TT; every port meets a buffer.
- Clocks: clock-pin slew 49.2 ps at TT, port skew 15.4 ps (``clk_core``)
  and 7.1 ps (``clk_noc``) at SS.
- ir: VDD 18.7 mV (2.97%) at the row store's low macro, VSS 16.3 mV, against
  3%; power 35.40 mW on the workload (macros 25.55 mW).
- Bench as in release 1.3 (rate 1.000 at a mean chain of 1.500 and latency
  8 in NOT IN, left outer join and NOT EXISTS); mutants 28 of 30 and 19 of
  20; goals 10 of 10; drc passes in its default draw (63 of 315 windows),
  lvs and routing pass.
- Record: 23 figures written to ``runs/signoff.csv``, among them cell area
  7,103.5 um2, 587,570 um of wire and 47,948 synthesized cells.

Project checks: check-targets-final (43 targets, the spare pattern
included: 22 groups, farthest point 33.2 um from a complete group),
scan-sim (8 chains, 6,656 flops), reset-sim, measure-clocks (``clk_core``
skew 70.9 ps and insertion 315.2 ps at SS, ``clk_noc`` skew 32.7 ps),
measure-vt (SLVT 8.01%), gds-layers (38 layers, none above M7), grid-report
(VDD 17.3 mV at the row store's low macro, VSS 18.3 mV at the reorder
registers beside it; 0 supply pins off their nets), pin-order-check, and
every planted-fault target pass. The pending list is empty.

After the sign-off, from the release checkout, each with its own output
folder: ``signoff run signoff/mandola.toml --release -j 4`` on the same
database: **SIGNOFF PASS, 29 passed**, the record check comparing the run's
figures with the ``runs/signoff.csv`` that the sign-off had written (25 of
25 items). The DRC draws ran beside the sign-offs, from the end of the
final stage, one thread each:

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows
     - Verdict
   * - default (in both sign-offs and the release sign-off)
     - 63 of 315
     - pass
   * - ``--seed 1``
     - 63 of 315
     - pass
   * - ``--seed 2``
     - 63 of 315
     - pass
   * - ``--seed 3``
     - 63 of 315
     - pass
   * - ``--seed 4``
     - 63 of 315
     - pass

``make handoff``: READBACK PASS. Every view loaded, and flat timing from the
views matched sign-off's reports within 0.3 ps in every mode, corner and
check but hold at SS, where the views read 32.14 ps against sign-off's
30.90 ps (1.24 ps more slack; the last release run's views were within
0.2 ps there). Why hold at SS differs by that much this time was not
traced. The hand-off carries sign-off's own drop reports and per-instance
power. ``make handoff-fault`` saw its planted faults rejected. ``make
abstract-check`` against release 1.2's hand-off LEF: ABSTRACT PASS, the
outline and all 286 pins equal in name, direction, layer and shape; its
fault target fails with ``clk_core`` moved, as it must. ``make
runs/layout.png`` wrote the pictures committed with this record.

Release 1.5: ECO 2 release run (session 13)
-------------------------------------------

A clean checkout of commit ab3a594 in an empty build folder ran ``make
final NUM_CORES=12`` from 16:16 to 19:16 (3 h 00 min) beside the ECO 2
development runs and CI, so its stages took longer
than in the third release 1.4 run. It rebuilt release 1.4's final database
byte for byte: ``routed.odb``, ``final.odb``, ``final.def`` and ``final.v``
equal the third release run's files (the GDS differs only in its header).

The checkout then moved to commit a6a025b, which changes no input of those
stages. ``make signoff SIGNOFF_ARGS=--record NUM_CORES=10`` found them
current and signed off release 1.4 first::

   SIGNOFF PASS mandola: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every project check passed and failed on its planted fault. Beside it,
``make eco2-final eco2-synth NUM_CORES=4`` built ECO 2 (15.6 min), so that
the second half of ``make signoff`` found those stages current. The ECO's
route repeated the development run's third layout byte for byte::

   [INFO FLW-0971] ECO 2 patch: 23 nets changed, no cell added, removed or moved.
   ECO 2 compare: passed
   [INFO FLW-0977] ECO 2 route: 23 nets, 0 violations, 454 s.

Then ECO 2's sign-off, 43 min for the whole second half::

   SIGNOFF PASS mandola_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every project check passed on the ECO views and failed on its planted
fault, ``make`` ended with status 0, and the ``--record`` runs wrote the
``mandola`` and ``mandola_eco2`` rows of ``runs/signoff.csv``.

=====================================  ====================  ====================
Figure                                 Release 1.4           Release 1.5
=====================================  ====================  ====================
setup at SS, func / shift              +24.3 / +42.4 ps      +24.3 / +42.4 ps
bit 54 into the row store, SS          +58.8 ps              +28.5 ps
hold at FF                             +8.2 ps               +8.2 ps
worst slew                             0.308 ns              0.308 ns
sign-off ir, VDD                       18.7 mV               18.7 mV
power on the workload                  35.40 mW              35.40 mW
clk_core skew / insertion              70.9 / 315.2 ps       70.9 / 315.2 ps
clk_core sinks                         6,287                 6,289
scan flops, chain 5                    6,656, 895            6,658, 897
cells, cell area                       51,482, 7,103.5 um2   51,482, 7,103.5 um2
frozen figures                         none                  0 added, removed,
                                                             moved, resized;
                                                             23 nets rerouted
=====================================  ====================  ====================

Then, each with its own output folder, on the same checkout:

- ``signoff run signoff/mandola_eco2.toml --release``: SIGNOFF PASS, 30
  passed, record 25 of 25 compared.
- ``make eco2-handoff``: READBACK PASS, flat timing within 0.5 ps of
  sign-off (hold at SS 32.18 ps against 31.70 ps); ``make
  eco2-handoff-fault`` rejected its planted faults.
- ``make eco2-abstract-check`` (release 1.4's ``make handoff`` first):
  ABSTRACT PASS, outline and 286 pins equal to release 1.4's LEF.
- ``make runs/eco2.png``.
- DRC draws 1 to 4 (``--only drc --seed N -j 3``): pass, 63 windows each,
  in 24 to 26 min.
