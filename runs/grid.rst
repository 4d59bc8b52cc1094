Power grid and static IR drop
=============================

The project's grid report (``make grid-report``) feeds the grid at the bump
points of ``signoff/mandola.sources.toml``, gives the logic its power from
OpenSTA at the slow corner with an input activity of 0.2 and every macro
3 mW, and solves the drop with OpenROAD's PSM. The figures below were read on
the placed database of the first full run (commit 4b5c1fd's RTL, grid of
``flow/mandola/pdn.tcl`` at commit d00a937). The logic drew 16.2 mW.

Grid as first drawn
-------------------

.. code-block:: text

   FAIL  ir_drop/VDD: 130.9 mV (20.8% of 0.63 V), worst at the row store, bump feed, limit 18.9 mV
   FAIL  ir_drop/VSS: 48.2 mV (7.7% of 0.63 V), between bank 3 and the row store, bump feed, limit 18.9 mV
   INFO  ir_drop_edge/VDD: 37.1 mV (5.9%), fed at the core's north and south edges
   INFO  ir_drop_edge/VSS: 41.4 mV (6.6%), fed at the core's north and south edges

The average drop was 7 to 10 mV, so the misses are local to the macros. The
cause is the M6 mesh, which is missing over every macro and its halo. A macro
grid keeps the other grids off the layers that its vias pass through, and the
M4-to-M7 stacks pass through M6. The M7 straps over a macro therefore meet the
mesh only south of the macro, and all the macros reach the north edge. The row
store sits in the north-east corner with exactly one strap pair of each rail
over it, and its VDD pair lies under no VDD bump, so its current runs about
67 um down two M7 straps. The via stacks themselves were not the cause: each
half of the row store has 88 stacks a rail, about 0.17 ohm in parallel.

Trials on copies of the placed database
---------------------------------------

Each trial rips up the grid, draws it again and runs the report.

===============================================  ======  ======  =============  =============
Grid                                             VDD mV  VSS mV  M6 tracks      M7 tracks
===============================================  ======  ======  =============  =============
as drawn                                         132.5   46.8    24.6%          28.4%
M6 straps added to the macro grid                126.1   46.9    43.4%          28.4%
mesh over the macros, M4-M6 connections only     23.6    22.1    24.6%          28.4%
mesh drawn first, macro stacks to M7 added       18.8    18.9    24.6%          28.4%
same, M6 straps 0.416 um                         15.1    17.7    31.3%          28.4%
same, M6 straps 0.544 um                         13.1    16.6    38.1%          28.4%
===============================================  ======  ======  =============  =============

The M6 straps added inside the macro grid only spanned the macros' pin
outlines and never reached the mesh. Drawing the core and mesh grids in a
first pdngen pass, and adding the macro stacks to the finished grid in a
second, keeps the mesh whole over the macros. With 0.416 um M6 straps both
rails meet the limit, VSS with 1.2 mV to spare. That form is now the flow's
grid. Through the flow's own floorplan and placement it gave:

.. code-block:: text

   PASS  ir_drop/VDD: 15.0 mV (2.38% of 0.63 V), worst at u_row_store.u_ram_lo (198.9, 128.1), bump feed, limit 18.9 mV
   PASS  ir_drop/VSS: 17.4 mV (2.77% of 0.63 V), worst at u_row_store.u_ram_lo (198.9, 127.7), bump feed, limit 18.9 mV
   INFO  ir_drop_edge/VDD: 24.9 mV (3.95% of 0.63 V), fed at the core's north and south edges
   INFO  ir_drop_edge/VSS: 27.0 mV (4.28% of 0.63 V), fed at the core's north and south edges
   INFO  tracks/M6: straps block 698 of 2228 tracks in the core (31.3%)
   INFO  tracks/M7: straps block 890 of 3139 tracks in the core (28.4%)

The placed checks of CI, the early sign-off run and the floorplan target check
pass on that placement. It has not been through routing or DRC, and its M6
straps take 31% of the M6 tracks against 25% before.

What sign-off reads
-------------------

Sign-off adds ``macro_mw`` to the power that each macro's Liberty gives at the
workload's activity. The Liberty views already give 2.3 mW for a bank and
5.0 mW for a row-store half, so sign-off loads a bank with about 5.3 mW and a
row-store half with about 8 mW, where the specification assumes 3 mW a macro.
Read that way, the report gives 334 mV on VDD for the grid as drawn and 37 mV
for the best trial. The specification's figure is the one that the project's
report judges. That limits file was later corrected (section Sign-off's
power and drop below).

Row store corner
----------------

With the limits file's macro power added on top of each macro's Liberty
power, the row-store halves draw 5.0 mW each from Liberty alone. The halves
stand at the east edge beyond the last VDD bump column (x = 177 um), so
their VDD current runs about 20 um west on M6. Their VSS reaches a bump only
on the two straps over them, 25 um south of the upper half. The grid was
therefore reinforced over the east strip only. The proposed change keeps
power on M6 and M7 and the M7 straps as the block's pins, and it includes the
single-cut rail stacks of the section "Rail stacks and the router" of the
grid DRC record.

- Three single M7 straps are added midway between existing pairs, two VDD
  straps at x = 178.72 and 183.72 um under the VDD bump column and one VSS
  strap at x = 198.72 um over the halves, under the east edge's VSS bumps.
- The M6 straps are doubled over the halves, their halo and 20 um west of
  them (x from 174.68 um, y from 61.96 um to the north edge). Each new
  0.416 um strap is centred on a rail of its own net, 1.08 um above a mesh
  strap, and tied to the M7 straps by the mesh's own via arrays. pdngen
  cannot limit a strap to part of the core, so the pass writes these straps
  and vias into the database between the two pdngen passes.

Each grid was ripped up and rebuilt on a copy of the placed database of the
second run (grid DRC record's trial method), and the working tree's grid
report was run on it. The added straps fall under existing bumps, so
``make bump-sources`` must be run again once the grid is adopted. It then
adds nine feed points (six VDD, three VSS) and leaves the other 96 as they
are. The last row below uses the regenerated points, and the row before it
the committed ones.

========================================  ======  ======  =========  =========  ==========
Grid (bump feed, limits file's power)     VDD mV  VSS mV  Edge VDD   M6 tracks  M7 tracks
========================================  ======  ======  =========  =========  ==========
single-cut rail stacks only               23.6    25.8    33.8       31.5%      28.4%
same, VSS strap over the halves           24.6    20.6    34.9       35.5%      28.7%
same, M6 doubled in the east strip        20.0    20.8    35.3       49.7%      28.7%
same, two VDD straps, committed points    19.0    20.8    33.1       49.7%      29.4%
same, feed points regenerated             17.7    20.3    33.1       49.7%      29.4%
========================================  ======  ======  =========  =========  ==========

The second row came from an instance grid over the halves that was meant to
carry the extra M6 straps but drew none, so it stands for the VSS strap
alone. The M6 track share counts every track that a strap touches anywhere.
The doubled straps run over 28 um of the core's 201 um, so they block 34.1%
of the M6 track length against 31.5%, and the straps cover 23.1% of the
core's area against 21.2%.

.. code-block:: text

   PASS  ir_drop/VDD: 17.7 mV (2.81% of 0.63 V), worst at u_row_store.u_ram_lo (198.9, 128.1), bump feed, limit 18.9 mV
   FAIL  ir_drop/VSS: 20.3 mV (3.22% of 0.63 V), worst at u_row_store.u_ram_lo (198.9, 127.7), bump feed, limit 18.9 mV
   INFO  ir_drop_edge/VSS: 34.2 mV (5.43% of 0.63 V), fed at the core's north and south edges
   INFO  tracks/M7: straps block 923 of 3139 tracks in the core (29.4%)

VDD now meets the limit with 1.2 mV to spare, short of the 2 mV aimed at,
and VSS still misses it by 1.4 mV at the upper half. The upper half's VSS
has no bump within 25 um. A further trial with one more VSS strap at
x = 193.72 um, just west of the halves, gave VSS 19.3 mV and VDD 17.7 mV, still
0.4 mV over. It was not checked with the deck and is not in the proposal.
A strap between the halves' VDD pair and the core's east edge was refused by
pdngen as too close to the edge. Each doubled M6 strap of the other rail also drops macro stacks. The
M4-to-M7 stacks fell from 2,312 to 2,212.

The deck of sign-off was run on a 30 x 30 um window at 173-203 x 100-130 um
over the upper half, its halo and the new straps. Only the grid and macros
were streamed. Markers within 50 nm of the clipped edge are left out, and
none of the rules below is judged by sign-off. The whole window also holds
42 (doubled M6) and 56 (final) V6.W.1 markers, all on the clipped south edge
at y = 100.00 um, where the clip cuts a via array in two.

==========================  ======  ======  ======  ========  ======  ======
Window 173-203 x 100-130    M5.W.2  V4.M5   V5.M6   V6.M7     M6 and  V6.S,
                                    AUX.2   AUX.2   AUX.2     V6      V6.W.1
                                                              judged
==========================  ======  ======  ======  ========  ======  ======
single-cut rail stacks      74      712     416     4,220     0       0
M6 doubled, VSS strap       41      548     384     7,868     0       0
final proposal              41      660     496     9,086     0       0
==========================  ======  ======  ======  ========  ======  ======

The final grid's M2 to M7 shapes hold no overlap of VDD with VSS. The same
check found 405 M6 overlaps on a first attempt that put the new straps on
rails of the other net.

Not done: the deck was run on one window only, and not on the whole die. The
grid has not been routed. The added M7 positions are absolute coordinates
for this floorplan, and the M6 extension of 20 um is fixed in the script.

Bump rows
---------

Session 4 trials, on the second full run's placed database with each grid
ripped up and rebuilt (method above), the grid report of the working tree and
feed points generated for each grid and bump array. Power is the placed
database's (the routed layout read 0.4 to 0.5 mV more than the placed one with
the same grid: 23.6 / 25.8 placed against 24.0 / 26.3 mV routed).

The east strip of the last two rows is the adopted grid: its straps are now
found from the macros at the core's east edge and from the bump array
(``flow/mandola/bumps.tcl``, read by both the grid and the feed-point
generator), not given as coordinates. Its VDD slots are the three free ones
under the pad of the VDD bump column nearest to the halves (173.72, 178.72 and
183.72 um), one more than the section above used.

===============================  =========  ======  ======  =========  =========
Grid                             Rows (y)   VDD mV  VSS mV  M6 tracks  M7 tracks
===============================  =========  ======  ======  =========  =========
T0 committed grid                +0 um      23.6    25.8    31.5%      28.4%
T1 committed grid                +12 um     23.7    17.7    31.5%      28.4%
T2 east strip (two VDD slots)    +12 um     18.1    15.3    49.7%      29.8%
T3 east strip (two VDD slots)    +6 um      17.4    16.3    49.7%      29.8%
T4 east strip (adopted)          +6 um      17.1    16.3    49.7%      30.1%
===============================  =========  ======  ======  =========  =========

Raising the rows alone moves a VSS row to 14 um south of the upper half and
cures VSS, but VDD stays at the limit's 125%, since its current crosses 22 um
of M6 from the row store to the VDD column whichever row it reaches. The east
strip cures VDD; with it, +6 um balances the rails (a VDD row crosses each
half near its centre, VSS rows 25 um either side). The M6 figure counts a
track as blocked when a strap lies on it anywhere: the doubled straps take
49.7% of the tracks over the east strip only, and 34.1% of the track length.

Not done: the east strip has not been through the DRC deck in a window of its
own beyond the section above (which checked the same M6 doubling and VSS
strap); the next full run's sign-off DRC judges it.

Sign-off's power and drop
-------------------------

Sign-off's ``power`` and ``ir`` had stopped on every release so far with
"fakeregfile_128x64 must be a macro of the layout, with a power above zero".
The cause was an invalid entry in the limits file, a register-file power of
0.0 mW, which the command rejects. The corrected limits file has no entry for
the register file, whose Liberty view alone gives about 5 mW, above the
specification's 3 mW. The single-port SRAMs keep 0.8 mW on top of their
Liberty power.

``signoff run signoff/mandola.toml --only power,ir`` on the release 1.1
database with the corrected file passed: 35.02 mW at SS on ``test=workload``
(macros 25.57 mW, logic 9.45 mW), and the drop below.

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Liberty at the workload (mW)
     - Limits file adds (mW)
     - Sign-off reads (mW)
   * - ``fakeram_256x128`` (entry banks)
     - 4
     - 2.32 to 2.33
     - 0.8
     - 3.12 to 3.13
   * - ``fakeram_256x64`` (head table)
     - 1
     - 2.30
     - 0.8
     - 3.10
   * - ``fakeregfile_128x64`` (row store halves)
     - 2
     - 4.98
     - none
     - 4.98

The Liberty column is the workload's figure from sign-off's
``power/instances.tsv``. By Liberty alone every bank (2.32 to 2.33 mW) and
the head table (2.30 mW) read below the 3 mW per SRAM at full rate that the
specification assumes. With the limits file's 0.8 mW they read 3.10 to
3.13 mW, and sign-off judges the drop with those.

.. list-table::
   :header-rows: 1

   * - Rail
     - Sign-off ``ir``
     - Grid report
     - Difference
   * - VDD
     - 16.7 mV (2.66%) at ``u_row_store.u_ram_lo``
     - 17.5 mV (2.77%) at ``u_row_store.u_ram_lo``
     - 0.8 mV
   * - VSS
     - 15.1 mV (2.40%) at ``u_row_store.u_ram_hi``
     - 17.8 mV (2.83%) at ``clkbuf_2_3_0_clk_core``
     - 2.7 mV

Both solve the same database with OpenROAD's PSM, with the same layer and via
resistances (sign-off's values equal the platform's RC settings at minimum
width, 0.40 ohm per square on M7 and 8.2 ohm per V6 cut) and the same bump
points. They differ in the current map. The grid report takes the logic's
power from OpenSTA with an input activity of 0.2 propagated through the
netlist, 25.1 mW, while sign-off reads the activity of the workload run on
the netlist, 9.45 mW. The macros are nearly the same in both (a bank 2.28 mW
by the report's activity against 2.33 mW).

We checked this on the release 1.1 database by solving sign-off's own
per-instance powers with the grid report's feed points (a 1 um square round
each bump point in place of sign-off's 0.544 um pin boxes): 16.6 mV on VDD
and 15.0 mV on VSS, within 0.1 mV of sign-off. The feed model therefore
accounts for none of the difference, and the power map for all of it. At the
VDD worst node, on the row store's lower half, the macros draw most of the
current and the two methods agree within 0.8 mV. The report's VSS worst node
is a clock buffer among logic at (169.1, 81.0 um), where its 2.7 times higher
logic power sets the drop, so it reads 2.7 mV above sign-off. Neither method
was adjusted. The grid report stays on its vectorless activity, which reads
higher than the workload's.

Two further solves in the report's own session, with the Liberty views
loaded, read 33.7 and 34.0 mV on VDD when each macro, or each instance, was
given its whole power with ``set_pdnsim_inst_power``. That confirms what the
report assumes: in such a session PSM adds the given power to the Liberty
power. The report now leaves a macro without a limits entry at its Liberty
power, and on the release 1.1 database it reads the same 17.5 and 17.8 mV as
with the former 0.0 entry.

Repair buffers (release 1.4)
----------------------------

On the release 1.4 run of cf8c2fe the grid report read VDD 24.4 mV at
``wire10833`` (19.1, 144.4 um), in the top rows of the strip west of the head
table, where six long-wire buffers (three ``BUFx12f``, three ``BUFx16f``)
stood 31 to 37 um outside their nets' pin boxes. Their nets run from below the
head table (x = 47 to 51 um, y = 87 to 96 um) to the east column (x = 169 um,
y = 139 um). Repair at global routing put the buffers on that path, over the
bank row, where no row runs: rows stop at the macros' 5 um halos, so above
y = 97.7 um only the west strip (x = 2.2 to 19.8 um) and the east column
(x = 168.4 to 189.6 um) have rows. The legalizer then took the nearest free
site, at the die's north-west corner.

The report ran on the run's databases stage by stage:

=========================================  =========  =========  ================
Database                                   VDD (mV)   VSS (mV)   North-west tile
=========================================  =========  =========  ================
global route, as written                   19.2       19.1       12.8
routed, before the ECO                     19.2       19.1       12.8
ECO first round                            19.2       19.1       12.8
ECO result                                 24.4       19.0       24.4
final                                      24.4       19.1       24.4
global route, supplies connected           24.3       19.6       24.3
=========================================  =========  =========  ================

The jump at the ECO's result is not a change of placement: the non-filler
cells of the north-west corner are the same in the first round's database
and in the result. It is the ECO's closing ``global_connect``. Until then
2,217 cells that repair had added have no supply pins on the nets, and PSM
silently leaves a cell without a connected supply pin out. A copy of the
global-route database with ``global_connect`` run reads the final figure
(last row). The report therefore now fails on any supply pin off VDD or VSS
(``supply_pins``); it read 4,434 such pins on the global-route database and
none on the final one, and its planted-fault run takes one buffer's VDD pin
off its net in a copy and must see the check fail.

Fix (``flow/mandola/route.tcl``, before each legalization of the global-route
stage): a cell that stands on no row moves first to the nearest row site
inside the pin box of its nets, widened by 2 um, and only a cell whose box
holds no row site is left to the legalizer alone. The stage was run again
from the run's tree database with that change (4 threads, 16 min): 41 cells
were moved after the first repair and one hold buffer after the second. With
the supplies connected, the grid report on that global-route database read:

=========================================  =========  =========  ================
Global route, supplies connected           VDD (mV)   VSS (mV)   North-west tile
=========================================  =========  =========  ================
the run of cf8c2fe                         24.3       19.6       24.3
with the cells moved into their pin boxes  19.4       19.6       12.9
=========================================  =========  =========  ================

The corner is cured, and the worst VDD point is again the row store's lower
half, where release 1.2 read 17.5 mV. Both rails still read 0.5 to 0.7 mV
over 18.9 mV at the row store and at the reorder registers beside it
(169.3, 79.4 um), on the global-route database as on the final one of the
run of cf8c2fe. The next section traces that rise to the report's layer
resistance. The release run of the next commit gives the routed figure.

Layer resistance (release 1.4)
------------------------------

The grid report run today on release 1.2's final database reads VDD 19.5 mV
and VSS 19.2 mV, where the same report read 17.5 and 17.9 mV at that
release. The grid of the two layouts is the same: the supply wires east of
x = 160 um count the same shapes on every layer (264 M1, 2,784 M6 and 13 M7
shapes of VDD, for example). Nor did the east column draw more: the
report's power of its cells is 1.50 mW north of y = 100 um and 2.74 mW
between y = 60 and 100 um on release 1.4, against 1.64 and 3.12 mW on
release 1.2. What changed is the platform. Release 1.4's flow estimates
wire parasitics from per-micron figures fitted to the routed signal nets of
release 1.3 (runs record Wire parasitics of the flow's estimates), and PSM takes
each layer's resistance from the same ``set_layer_rc`` settings that the
report reads for its power estimate. On M6 and M7, the grid's strap layers,
the fitted resistance is 17% and 7% above the kit's (13.93 against 11.86
ohm/um, 13.38 against 12.53). The straps are the layers' own sheet, which
sign-off reads at the kit's values (0.40 ohm per square on M7, section
Sign-off's power and drop).

The report now gives the layers back the kit's resistance for the solve,
each with the platform's capacitance, so that the power stays the fitted
estimate. Its figures, by database:

=============================================  ================  ================
Database                                       Fitted (mV)       Kit's (mV)
=============================================  ================  ================
release 1.2, final                             19.5 / 19.2       17.5 / 18.3
release 1.4 run of cf8c2fe, final              24.4 / 19.1       24.4 / 18.3
its global route again, cells in pin boxes,    19.4 / 19.6       17.3 / 18.8
supplies connected
=============================================  ================  ================

Each cell gives VDD / VSS. Release 1.2's VSS reads 18.3 mV, not its
17.9 mV of that release, because the fitted capacitance puts its logic at
25.9 mW against 25.1 mW. The north-west corner's 24.4 mV does not move with
the strap resistance: the buffers there hang on cell rails far from the M6
straps. On the last row, both rails pass, VSS by 0.1 mV; a global-route
database read 0.5 mV above the final one on VSS on the run of cf8c2fe.
