Limiting paths of release 1.2
=============================

Two of release 1.2's limiting ``func`` setup paths at SS came from placement
rather than logic (plan, As built, Limiting paths): the NoC reset to
``m_axis_tdata[127]`` at +30.5 ps and the completion unit's ``owner_head_q``
to the row store's write data at +41.3 ps. ``scripts/limiting_paths.tcl``
reads a placed or globally routed database at one corner, as sign-off loads
it, with the flow's wire estimates, and reports both paths (slack, cells,
cell and wire delay, pin-to-pin length, each pin's place).

NoC reset
---------

Global placement put both synchronizer flops and the bypass gate
(``_46537_``, an AO21, and its copy ``_83239_``) beside ``rst_noc_n`` at the
south-west corner, about (12.7, 18.0) um. The tree stage later moved the two
flops to the egress registers at (202.9, 25.5) um and left the gates behind,
so the reset ran from the east edge to the corner and back: ``u_second``,
two buffers, ``_46537_`` at (13.7, 18.0), ``place6670`` at (76.8, 30.1), the
NAND ``_48641_`` at (189.6, 30.4), and ``place5979``, which drives all 53
gating gates.

``flow/mandola/reset_place.tcl`` now moves, right after global placement,
the two flops, the gates that read the second stage and the tie cells that
feed only them to the centre of the logic under that reset, (185.7, 42.4) um
on release 1.2's placement. Cells on the port nets stay at their ports, so
only ``rst_noc_n`` and ``test_mode`` cross the die. The flops stay plain
flops off the chains (``full_scan`` and the chain counts of ``make
check-targets`` pass on the new database).

Completion to the row store
---------------------------

The path is there at placement already: 348 um and 18 cells on release 1.2's
placed database. ``owner_head_q[3]`` at (144, 44) forms ``cont_push``, which
is buffered to 18 loads and forms ``result_select[3]``. The select runs west
through ``_50189_`` (80.8, 45) and two buffers to the leaf ``_51714_``, an
OA222 at (35.0, 32.8), and the OR chain comes back east through an AND5 at
(153, 33) and a NOR2 at (182, 76) to the pin at (194.7, 77).

The leaf sits in the west because it reads the data that it selects: row bit
67 is ``held_row_id_q[27]`` or ``key_q[27]`` of contexts 3, 4 and 8, and on
release 1.2's placement all 960 ``held_row_id_q`` registers sit in the
south-west (centroid 49.2, 33.5 um). One write-data pin's fan-in reaches 194
registers across the array. The cause is in the RTL: the row port and the
continuation port shared one result multiplexer, so the row store's write
data waited for the push decision (``result_select = cont_push ?
owner_head_q : row_grant``), and that late select had to reach every
context's result registers.

Placement trials, from release 1.2's ``3_2_place_iop`` database, each
measured on the globally placed result:

=====================================================  ================  ==============  ===========
Global placement                                       held_row_id_q x   completion x    path
=====================================================  ================  ==============  ===========
release flow (timing-driven)                           49                142             338 um
wirelength only                                        29                173             403 um
wirelength only, gated clock nets detached             33                174             386 um
wirelength only, the 4 bank arbiters held under banks  30                146             328 um
timing-driven, all 960 held_row_id_q held east         160               47              254 um
=====================================================  ================  ==============  ===========

The last moved the completion unit west instead, so every completion to
row store path got longer. None of the trials showed one net pulling the
registers west, and none was kept.

Commit 408d6f9 gives each port its own multiplexer: the row port selects by
``row_grant`` and the continuation port by ``owner_head_q``. ``owner_head_q``
and ``cont_push`` (about 240 ps of the path) leave the row store's write
data. Synthesis grew from 47,955 to 49,648 cells and from 12,700.0 to
12,976.5 um2 with macros. ``make completion-equiv`` proves the unit's ports
and register inputs equal to those of the RTL freeze, with the row data,
slot and more flag compared under ``row_valid`` and the continuation data
under ``cont_valid`` (4,244 points); unmasked, the proof fails on exactly
those outputs. The row port's own select from ``row_mask_q`` still travels
to the leaves in the west (design review, row R5).

That netlist did not route. Both multiplexers' leaves met in one cluster at
the south edge, and three detailed routes stopped there (runs record
Routing, section Release 1.4: the completion multiplexers' cluster). Commit
6e8917b takes the unit back to the RTL freeze's single multiplexer and
removes ``make completion-equiv``, so the completion path and its placement
cause are open again in release 1.4.

Results at global route
-----------------------

Figures at SS with the flow's global-route estimates, before on release 1.2's
global-route database and after on a run at commit 6392d65 with release
1.2's netlist and only the reset placement changed (``make place cts grt
NUM_CORES=4`` on a copy of release 1.2's build folder):

=========================================  ===========  ===========  ==========  =====================
Path                                       Slack        Length       Cells       Cell / wire delay
=========================================  ===========  ===========  ==========  =====================
reset to ``m_axis_tdata[127]``, before     +50.5 ps     421.3 um     10          427.7 / 107.3 ps
reset to ``m_axis_tdata[127]``, after      +174.1 ps    78.7 um      8           365.3 / 42.3 ps
``owner_head_q[3]`` to ``wdata_in[3]``,    +67.5 ps     350.8 um     18          971.8 / 103.8 ps
before
=========================================  ===========  ===========  ==========  =====================

Sign-off read the reset path at +30.5 ps and the completion path at +41.3 ps
on release 1.2. In the same comparison the worst ``func`` setup went from
+13.8 to +19.8 ps and FF hold from +8.5 to +10.2 ps. ``shift`` setup on
``rst_core_n`` to ``s_axis_tready`` read -64.9 ps against -54.6 ps: the new
global route dropped the M5 segment of the core bypass output net, whose
estimated slew rose from 182 to 250 ps. These estimates read that path -54.6
ps on release 1.2 where sign-off's extraction gave +27.7 ps, so only
sign-off judges it.

Integration run
---------------

The first run of release 1.4 from an empty build folder (``make cts
NUM_CORES=6`` at commit 407b4ac, then ``make signoff NUM_CORES=10`` from
dd96e18 on, whose only flow change is the global-route layer adjustment) has the folded RTL, the split multiplexer, the spares,
the reset placement and the fitted wire RC together. On its global-route
database, read the same way (``scripts/limiting_paths.tcl``, SS and FF
loaded alone, global-route estimates):

================================================  =====================  =====================
Figure at global route                            Release 1.2            Integration run
================================================  =====================  =====================
reset to ``m_axis_tdata[127]``                    +50.5 ps, 421 um       +193.1 ps, 64 um
worst from ``owner_head_q`` to the write data     +32.1 ps               no path
worst from ``row_mask_q`` to the write data       not read               +139.1 ps, 385 um
worst from any register to the write data         not read               +118.1 ps (``emit_row``)
worst ``func`` setup at SS, ``clk_core``          +28.7 ps               +22.9 ps (stage 6)
worst ``func`` setup at SS, ``clk_noc``           +13.8 ps               +24.2 ps (egress count)
worst ``func`` hold at FF                         +8.5 ps                +5.7 ps (ingress)
worst ``shift`` setup at SS                       -54.6 ps               -27.2 ps (``rst_core_n``)
================================================  =====================  =====================

A first attempt at commit 9cc0a10, before the split, stopped at global
route: the incremental route after repair left one track of overflow in a
few gcells at the mouth of the channel between banks 0 and 1 (GRT-0116).
A full route of that repaired placement had no overflow after 10 extra
iterations at the platform's 0.25 layer adjustment and after 5 at 0.20, so
M2 to M4 now take 0.20 (``flow/mandola/route.tcl``, commit dd96e18), and the
run above routed without overflow.

The worst ``clk_core`` setup is now a bank read into a context's
``entry_q`` (stage 6, design review row R5). The estimates here are the
fitted ones, which read wire delay at 0.93 of extracted on release 1.2's
worst nets against 0.90 with the stock figures (runs record, Wire
parasitics), so the two columns differ in their estimates too. Sign-off's
figures on this layout come once it is routed and extracted.

Release 1.4 release run (sign-off)
----------------------------------

On the signed-off release 1.4 layout (runs record Release run, section
Release 1.4: release run), sign-off's ``func`` report at SS lists the
completion path from ``owner_head_q[16]`` to the row store's write data at
+46.6 ps, against +41.3 ps on release 1.2, behind bank 0's read into
context 10's ``emit_row`` at +37.7 ps, the worst ``func`` path. The NoC
reset path to ``m_axis_tdata`` is not among the 15 paths that the report
lists for that mode and corner, so its sign-off slack was not read; the
plan's As built section gives the worst path of each mode and corner.

Release 1.4 third release run (sign-off)
----------------------------------------

On the third release 1.4 layout (runs record Release run, section Release
1.4: third release run), the completion path is again the worst ``func``
path at SS: ``owner_head_q[3]`` to the row store's ``wdata_in[58]`` at
+24.3 ps, then ``owner_head_q[16]`` to the low half at +31.9 ps and
``owner_head_q[3]`` to the high half at +38.0 ps. Its 18 cells take
1,101.6 ps from the launch register's clock pin (277.1 ps) to the macro
pin; the row store's write clock comes at 218.9 ps early, 58 ps before the
launch clock late. The ECO's SRAM clock buffer sizing kept that buffer,
since its pin (254.0 ps late on the routed database) lay inside the
``clk_core`` skew window; the window favours early SRAM clocks for the read
paths and does not weigh the write paths into the macro. Why its slack
is 22.3 ps below the second release run's (+46.6 ps) was not traced. The NoC reset path to ``m_axis_tdata`` reads +187.1 ps in
``output_setup`` at SS, well clear.
