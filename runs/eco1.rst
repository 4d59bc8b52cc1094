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
``not_exists`` and its load logic      SDFHx1, OR2, NAND2, INV, OA211  5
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
