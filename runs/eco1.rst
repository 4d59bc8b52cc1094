ECO 1: NOT EXISTS on release 1.2's layout
=========================================

ECO 1 adds the NOT EXISTS anti-join (interface specification, Join modes) to
the released layout. The frozen RTL, bench, model and flow stay as release
1.2 has them; the change is a set of patches in ``eco/eco1/`` that make
applies to copies, and a layout stage that starts from release 1.2's final
database.

RTL patch
---------

``eco/eco1/rtl.patch`` adds a ``not_exists`` register beside ``left_outer``
in ``mandola_flags``, loaded from ``BUILD_START`` ``[1]`` when ``[0]`` is low,
with group copies; the trailer's copy in the dispatcher drives trailer bit 53.
In each context, ``STATE_ALLOCATED`` now reads
``else if (!not_exists && (build_null || load_null)) result_next = RESULT_EMPTY;``.
A null probe arrives with ``load_head_valid`` low (the probe engine masks it
with ``stage3_null``), so in NOT EXISTS it survives without walking, and a
probe with a key walks its chain as in NOT IN.

The first form of the patch set the result to a survivor when the walk
started, which gave the same rows but a different ``result_q`` during the
walk. The gated form changes no register of the context but through the
decision, which lets a netlist patch match the resynthesis register for
register.

``make eco1-context-equiv`` proves the patched context equal to the frozen
one with ``not_exists`` held at 0 (Yosys ``equiv_simple -seq 2`` and
``equiv_induct``, all points proved) and sees the same proof fail with it at
1 (4 points unproven).

On the patched copy, sign-off's design, bench, coverage and mutant checks of
``signoff/mandola_eco1.toml`` passed (run of 9f5ccb1's patch on this machine,
``--only design,bench,coverage,mutants``): bench 16 of 16, NOT EXISTS at
1.000 probe row per cycle with mean chain 1.500 and latency 8 cycles;
mutants 28 of 30 and 19 of 20 caught, with the release's three survivors.

Netlist patch
-------------

Copying the changed registers' fan-in cones from the resynthesis was tried
first (``flow/eco1/cones.py``, ``make eco1-cones``). The resynthesis maps the
whole netlist anew, so 361 endpoints compared as changed and their copied
cones came to 7,462 cells, whose routing did not finish.

The layout therefore takes a hand-written patch, ``eco/eco1/netlist.patch``,
written against release 1.2's final netlist and checked against it name by
name by ``flow/eco1/patch.py`` (a line that names a cell of another type, a
pin on another net or an unknown net stops the stage; it stopped once on the
first draft, which named the replaced gate's cell in the wrong threshold
flavour). It adds:

=====================================  ==============================  =====
Part                                   Cells                           Count
=====================================  ==============================  =====
``not_exists`` and its load logic      SDFHx1, OR2, NAND2, INVx3,      5
                                       OA211
Group copy (one, as the release's      SDFHx1, NOR2, INVx2             3
null flags have one)
Held-null and probe-null gates         OR2, OR2                        2
Null probe sees no bucket head         AND2, AO21, AO21                3
Trailer copy and row bit 53            SDFHx1, NAND2, OA21, OAI22      4
=====================================  ==============================  =====

17 cells in all: 3 registers and 14 gates. The gate that drove bit 53 of the
row store's write data (``_52294_``, NOR2x1 SLVT) is removed; its OAI22 SLVT
successor also selects the trailer's copy. Five load pins move: the three
pins that read the held-null flag's group copy and the two that read the
probe null flag in the release's merged decision logic.

The first proof of the patch, without the three head-valid cells, failed
sign-off's ``equiv`` on two registers of context 0 (``result_q[2]`` and the
unnamed state register ``_85108_``). Synthesis had folded the probe null
into context 0's head-valid term through the merged decision gate, and read
the raw head-valid bits of the bucket's two halves there (``_81600_`` and
``_81601_``). Each of them is now followed by an AO21 that also raises it for
a null probe in NOT EXISTS, on its own half; every other reader of those
bits combines them with the probe null flag in the form ``load_head_valid``
already has, where the change does not show.

The resynthesis leaves 96 registers of the contexts' control block without
a name, as the release's synthesis does, and numbers them anew, so the
first proof found 14 of them without a partner. ``flow/eco1/rename_registers.py``
gives the k-th unnamed register of each source file the release's k-th name
(counts must agree); equiv then proves every pairing, so a wrong pairing
fails rather than passes.

Proof before routing
--------------------

On the patched and legalized database, before detailed routing (layout
stage with ``ECO1_PATCH_ONLY=1``, commit 9f5ccb1's patch, on release 1.2's
final database as the fourth release run's checkout builds it), sign-off's
checks of ``signoff/mandola_eco1.toml`` run with ``--only``:

=============  ======================================================
Check          Result
=============  ======================================================
equiv          pass, 6 of 6: every one of 6,664 registers' next state,
               clock and reset, 131 outputs and 923 macro inputs
               proved equal to the resynthesized patched RTL
frozen         pass, 7 of 7: ports, pins, pin order, outline,
               placement (no start cell moved; ``_52294_`` removed, as
               listed) and clock tree (three new sinks, as listed)
gatesim        pass, 24 of 24, the patched bench on the patched netlist
structure      pass, 7 of 7
crossings      pass, 11 of 11
design         pass, 14 of 14
=============  ======================================================

Figures of that database: 23 cells added (the patch's 17, one slew buffer
and five hold buffers), 1 removed, 0 resized, 0 moved, 26 nets with
changed wiring. The hold buffers serve one endpoint, bit 53 of the row
store's write data, which read -29.3 ps at FF before repair: the new path
from the trailer's copy to the macro pin is short, and the SRAM pins need
about 50 ps of hold.

The project's own checks on that database's final views (``do-finish`` and
``do-gds`` in a scratch folder, not routed): scan-sim passes 8 chains with
6,636 flops (chain 4 has 895, the three new registers, the others as
before), reset-sim, measure-vt (SLVT 7.69%), gds-layers, measure-clocks
(clk_core skew 67.0 ps, insertion 318.5 ps, the new registers' leaves
unchanged), grid-report and check-targets pass. These were mechanics of the
stage; the figures that count are those of the routed run below.

Routing
-------

Routing only the changed nets on the routed block did not converge. On the
first full trial (commit 9f5ccb1, eight threads, the release run's ECO
beside it on twelve), the router stopped on a pin without an access point
(DRT-1231) on a scan enable leaf that the patch does not touch
(``g_context[14].row_id_q[39]``, pin SE), which the stage handles by
destroying that net's wire and starting again; a trial of the earlier patch
had stopped on that pin and on ``g_context[8].held_row_id_q[18]``.
The next attempt went 971 / 390 / 384 / 334 / 300 violations and stayed at
300 from pass 5 to pass 64: shorts, spacing and end-of-line keep-outs on M2
to M6 between the nets that the patch reads or drives (net6047, net6015,
net6662, the new gates' outputs) and unchanged wires beside them, as the
release's first ECO round stalled at 415. The stage therefore routes the
whole block again from the guides by default (``ECO1_CHANGED_FIRST=1``
keeps the first attempt), as the release's ECO does, and
``nets_rerouted`` counts every net.

First ECO run (commit 31a6dd0)
------------------------------

The fourth release run (commit c132744, runs record Release run) wrote its
final database at 09:01; its build folder was copied once that stage was
done, without the sign-off outputs, into a folder of its own beside a clean
checkout of commit 31a6dd0, and ``make eco1 NUM_CORES=12`` ran there. Every
content stamp of the release's stages matched, so make went straight to the
ECO. The release run's own sign-off, its ``--release`` run, hand-off and
the four DRC draws shared the machine with it.

=====================  ==========  ================================================================
Step                   Time        Result
=====================  ==========  ================================================================
patch, placement,      12 min      3 registers and 14 gates added, 1 gate removed, 0 start cells
repair                             moved; clock leaves and scan neighbours as on the proof
                                   before routing; repair: 1 slew buffer, 5 hold buffers (the
                                   row store's write data bit 53, -29.3 ps at FF before)
whole detailed route   85 min      49,386 wires destroyed; 36,208 / 9,679 / 8,508 / 484 / 32 / 7
                                   / 5 / 5 / 0 violations
=====================  ==========  ================================================================

The flow's reading before and after, on extracted parasitics with both
corners loaded (its own constraints, pessimistic against sign-off's by about
16 ps on the release):

=====================================  ==========  ==========
Figure                                 Release     ECO 1
=====================================  ==========  ==========
Pins over the slew limit (320 ps)      0           3
Setup WNS (ps)                         +14.1       -3.4 (1 endpoint)
Hold WNS (ps)                          +10.7       +9.2
=====================================  ==========  ==========

The three slew pins are one net. ``eco1_cell_not_exists_q``, an INVx1 at
(86.8, 55.4) um beside the mode register (67.4, 55.4), drives the mode
register's own next-state gate at (46.0, 82.1) and the trailer copy's at
(160.7, 55.4), about 140 um of wire, and reads 355 to 359 ps at its pins.
Repair before routing saw the new nets without wires (EST-0027) and so did
not buffer it, and the stage has no round on the routed wires, as the
release's second ECO round is. The cause is in the stage (and the patch's
choice of an INVx1 for a net that crosses the block), not in the patch's
logic: the trailer's copy needs its own driver of the mode, or the stage a
repeater round on the extracted wires.

First ECO run: sign-off and checks
----------------------------------

``make eco1`` then wrote the final views (``eco1-final``: the flow's
``do-finish`` and ``do-gds`` on the ECO database, with the release's
constraints), synthesized the patched copy (``eco1-synth``), and ran
``signoff run signoff/mandola_eco1.toml -j 12`` beside the project's checks
on the ECO views (``eco1-checks``).

Sign-off: **SIGNOFF FAIL, 28 passed**; failed: electrical, and record, since
``runs/signoff.csv`` holds no row for the ECO configuration yet (a first
run is made with ``--record``); not applicable: antenna, rebuilt, levels,
faults.

=============================  ==================================================================
Check                          ECO 1 layout (release 1.2 figure in brackets)
=============================  ==================================================================
slack                          pass, 42 of 42: func setup +22.2 ps at SS (+30.5), shift setup
                               +30.2 ps (+27.7), hold +10.6 ps at FF (+12.1)
electrical                     fail: 3 pins over 0.32 ns at SS in func and shift, worst
                               ``eco1_cell_not_exists_d/A1`` 0.3502 ns and
                               ``eco1_cell_trailer_d/A1`` 0.3479 ns (release: 0 pins, worst
                               0.284 ns); none at TT or FF
power, ir                      pass: 35.11 mW at SS on ``test=workload`` (35.02), macros 25.58 mW;
                               drop VDD 16.7 mV, VSS 15.2 mV, as the release
frozen                         pass, 7 of 7: ports, pins, pin order, outline, placement and
                               clock tree; cells_added 23, cells_removed 1,
                               cells_resized 0, cells_moved 0, nets_rerouted 28,526
equiv, rtl, gatesim            pass; equiv against the resynthesized patched RTL
bench, coverage, mutants       pass; NOT EXISTS at 1.000 probe row per cycle, mean chain 1.500,
                               latency 8 cycles; mutants 28 of 30 and 19 of 20 caught
routing, drc, lvs              pass: 0 router violations, 0 markers in the judged rules of the
                               default draw, LVS clean
goals                          pass, 12 of 12: cells_moved 0 (at most 0), cells_added 23 (at most
                               30), the NOT EXISTS rate, chain length and latency
                               goals, and the specification's goals
=============================  ==================================================================

The project's checks on the ECO views all pass: check-targets, scan-sim (8
chains, 6,636 flops: chain 4 has 895 with the three new registers, the
others 891 and 892 as before, chain 7 390), reset-sim on the patched RTL,
measure-clocks (``clk_core`` skew 67.7 ps and insertion 319.6 ps, ``clk_noc``
skew 31.0 ps at SS; release 67.0, 318.6 and 30.6 ps), measure-vt (SLVT
7.69%), gds-layers (no shape above M7) and grid-report (VDD 17.5 mV, VSS
17.9 mV at SS, as the release). Their planted-fault variants were not run
on the ECO views; they ran on the release views in the release run.

The electrical miss stands in ``signoff/pending`` with its cause. ``make
eco1`` stops after a failed sign-off, so ``eco1-handoff`` did not run and
release 1.3 has no hand-off views.


Second round on the routed wires
--------------------------------

Two changes followed the first run (commit ccae823):

- The netlist patch makes ``not_exists_q`` an INVx3. Measured on the first
  run's routed database with its sign-off parasitics at SS (OpenSTA with
  the cell swapped and the same wires): INVx1 0.350 ns at its worst pin,
  INVx2 0.192 ns, INVx3 0.145 ns, INVx4 0.124 ns. INVx3 is the smallest
  with about half the limit to spare, since the second run's wires would
  differ.
- The layout stage gets a second round after the whole route, in the place
  of the release ECO's second round. It extracts the routed block, and each
  net over 90% of the slew limit (288 ps) whose driver is a gate of the
  patch gets that gate sized up within its family, to the smallest size
  that brings every pin of the net under 90% on the same wires. Nets driven
  by a start cell or a register are named and left alone, since resizing a
  start cell is a change to the frozen layout that the patch does not need.
  The resized gate is legalized with every other cell locked and only the
  changed nets are routed again, as in the release's second round.

The round was tried on the first run's routed database
(``ECO1_RESUME_SECOND``, three threads, beside the second run): it sized
``eco1_cell_not_exists_q`` from INVx1 to INVx2 (359.0 ps to 196.9 ps in the
flow's reading), named one net of the release (``_01639_``, 288.6 ps, with
a start cell as driver), moved no unchanged cell, and routed the 2 changed nets
in 4 passes (62 / 29 / 28 / 0 violations; 28 minutes of detailed routing on
three threads). The flow then read 0 pins over the limit. Unlike the first
round's 48 changed nets, two changed nets route incrementally on this
block, as the release's 12 did.

Second ECO run: release 1.3 (commit ccae823)
--------------------------------------------

The fourth release run's build folder (commit c132744) was copied without
its sign-off outputs beside a clean checkout of commit ccae823, and ``make
eco1 NUM_CORES=12 SIGNOFF_ARGS=--record`` ran there. Every content stamp of
the release's stages matched, so make went straight to the ECO. Up to its
first verdict the run shared the machine only with the trial above.

=====================  ==========  ================================================================
Step                   Time        Result
=====================  ==========  ================================================================
patch, placement,      5 min       3 registers and 14 gates added, 1 gate removed, 0 start cells
repair                             moved; the new registers on ``clknet_leaf_6``, ``_5`` and
                                   ``_14`` of ``clk_core_regs``, each after its nearest register
                                   in the scan chain (2.0 to 14.6 um away); repair: 1 slew
                                   buffer, 5 hold buffers; 48 nets changed
whole detailed route   42 min      49,386 wires destroyed; 36,135 / 9,867 / 8,305 / 479 / 54 / 14
                                   / 14 / 0 violations
second round           3 min       no patch net over 90% of the slew limit, nothing changed; two
                                   release nets at 288.2 and 290.9 ps with start-cell drivers
                                   named
final views            6 min       ``do-finish``, ``do-gds``
resynthesis            4 min       ``eco1-synth``, 47,045 cells
sign-off and checks    24 min      ``signoff run signoff/mandola_eco1.toml -j 12`` beside the
                                   project's checks
=====================  ==========  ================================================================

That sign-off gave SIGNOFF FAIL with 28 passed, and its only two failures
were the pending list's own rows: "nothing fails under the pending row" for
``electrical`` and for ``record``. The rows were removed (commit 8ec0e8a,
which changes nothing else), that commit was checked out in the same
folder and ``make eco1 NUM_CORES=12 SIGNOFF_ARGS=--record`` was run again;
make found every ECO stage current and ran sign-off, the checks and the
hand-off only. That sign-off wrote the ``mandola_eco1`` rows of
``runs/signoff.csv``.

The flow's reading after the route, on extracted parasitics with both
corners loaded (its constraints read about 16 ps pessimistic against
sign-off's on the release):

=====================================  ==========  ==========  ==========
Figure                                 Release     First run   Second run
=====================================  ==========  ==========  ==========
Pins over the slew limit (320 ps)      0           3           0
Setup WNS (ps)                         +14.1       -3.4        -13.2
                                                   (1 endp.)   (1 endp.)
Hold WNS (ps)                          +10.7       +9.2        +9.0
=====================================  ==========  ==========  ==========

Sign-off: **SIGNOFF PASS, 29 passed**; not applicable: antenna, rebuilt,
levels, faults, and record (the figures were written, not compared).

=============================  ==================================================================
Check                          Second run (release 1.2; first run)
=============================  ==================================================================
slack                          pass, 42 of 42: func setup +13.4 ps at SS (+30.5; +22.2), shift
                               +32.1 ps (+27.7; +30.2), hold +11.0 ps at FF (+12.1; +10.6)
electrical                     pass: 0 pins over 0.32 ns; worst ``_76108_/A`` 0.284 ns at SS,
                               0.271 ns at TT (release 0.284 and 0.266 ns); the mode net
                               now reads 0.134 ns at its worst pin at SS (0.350 ns as an INVx1)
clocks                         pass: port skew 24.1 ps ``clk_core``, 9.2 ps ``clk_noc`` at SS;
                               clock-pin slew 47.0 ps at TT
power, ir                      pass: 35.11 mW at SS on ``test=workload`` (35.02), macros 25.58
                               mW; drop VDD 16.7 mV, VSS 15.2 mV, as the release
frozen                         pass, 7 of 7: ports, pins, pin order, outline, placement and
                               clock tree; cells_added 23, cells_removed 1, cells_resized 0,
                               cells_moved 0, nets_rerouted 28,513
equiv, rtl, gatesim            pass; equiv against the resynthesized patched RTL
bench, coverage, mutants       pass; NOT EXISTS at 1.000 probe row per cycle, mean chain 1.500,
                               latency 8 cycles; mutants 28 of 30 and 19 of 20 caught
routing, drc, lvs              pass: 0 router violations, 0 markers in the judged rules of the
                               default draw (63 of 315 windows), LVS clean
goals                          pass, 12 of 12: cells_moved 0 (at most 0), cells_added 23 (at most
                               30), NOT EXISTS rate 1.000, chain length 1.500 and latency 8
=============================  ==================================================================

The limiting setup path at SS is now the ECO's own: from the completion
unit's ``row_mask_q[5]`` through the row store's write-data select to
``u_row_store.u_ram_lo/wdata_in[53]``, where the patch's OAI22
(``eco1_cell_row_data_53``) and two of the five hold buffers that repair
put on that pin sit in series (+13.4 ps; the first run read +22.2 ps on its
worst path). The hold buffers are needed: on the database of the proof
before routing that pin read -29.3 ps of hold at FF before repair, since
the SRAM's write data needs about 50 ps of hold, and in this run repair
again found that one hold endpoint and put five buffers on it. The stage
does not print the endpoint of the flow's -13.2 ps; sign-off's reading,
which judges, is the +13.4 ps above.

The project's checks on the ECO views all pass: check-targets (37 of 37),
scan-sim (8 chains, 6,636 flops: chain 4 has 895 with the three new
registers, chains 0 to 3, 5 and 6 have 891 to 892, chain 7 has 390),
reset-sim on the patched RTL, measure-clocks (``clk_core`` skew 67.8 ps and
insertion 319.6 ps, ``clk_noc`` skew 30.5 ps at SS; release 67.0, 318.6 and
30.6 ps), measure-vt (SLVT 7.69% of 48,721 cells), gds-layers (38 layers,
none above M7) and grid-report (VDD 17.5 mV, VSS 17.9 mV at SS with bump
feed, as the release). Their planted-fault variants, which ``make
eco1-checks`` runs from commit 4c50e43 on, were then run on the same ECO
views (``make eco1-checks`` at 4c50e43 in the same folder, 19 minutes):
each of the seven failed on its planted fault as it must (floorplan faults
in a copy of the ECO database, a scan enable and a scan input tied low in
chains 2 and 5 of the ECO netlist, the output register behind
``m_axis_tvalid`` without its reset value in the patched RTL, a clock
detour, SLVT cells, an M8 shape, and a grid report with a moved feed point
and raised macro power).

``make eco1`` then built the ECO's hand-off views (``eco1-handoff``:
GDS, LEF, netlists, Liberty, SDC and SPEF at SS, TT and FF, from the ECO
layout and its sign-off outputs) and read each back: READBACK PASS. Flat
timing from the views equals sign-off's in every mode and corner within
0.1 ps, the rounding of sign-off's reports (``func`` setup at SS 13.44 ps
against 13.40 ps). The hand-off's planted-fault test then ran on those
views (``make handoff-fault`` with the ECO's hand-off variables as
``eco1-handoff`` sets them, and ``HANDOFF_DONE`` naming the ECO's final
database, at commit 2d791e0; ``make eco1-handoff-fault`` runs the same test
and ``make eco1`` ends with it from the next commit on): the readback failed on each planted fault as
it must (an M8 layer and an off-edge clock pin in the LEF, an M3
obstruction taken out and an M7 one over pins, no V3 vias in the GDS, a
port missing from the SS model, SDC warnings).

``signoff run signoff/mandola_eco1.toml --release`` on the same layout
(its own ``--out``, six threads): **SIGNOFF PASS, 30 passed**, record
included (25 of 25 figures equal to the ``mandola_eco1`` rows). Sign-off's
drc in draws 1 to 4 (``--only drc --seed N``, own ``--out`` each, four
threads): each passes, 0 markers in the judged rules, 63 of the die's 315
windows each.

Time
----

The first run took 138 minutes of wall clock on a machine shared with the
release run's sign-off and DRC draws: 99 for the layout stage (about 12 for
the patch, placement and repair, 85 for the whole route), 11 for the final
views and the resynthesis, and about 28 for sign-off and the project's
checks. The second run took 84 minutes to its first verdict (50 for the
layout stage, 42 of them for the whole route on twelve threads, 10 for the
final views and the resynthesis, 24 for sign-off and the checks), and
37 more for the sign-off run after the pending rows were removed and
the hand-off views (13:12 to 13:49).

Open
----

- Routing only the changed nets of the first round (48 nets) stalls on
  this block at 300 violations, so the stage reroutes every net from the
  guides and ``nets_rerouted`` is 28,513; only the second round routes its
  changed nets alone. Why the router does not clear the first round's
  violations between changed nets and unchanged wires is not known.
- The ECO's limiting setup path (+13.4 ps at SS) runs through its own
  patch and hold buffers into the row store; there is no margin kept for a
  further ECO on that pin.
