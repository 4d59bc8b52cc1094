Grid DRC of the first run and of the redrawn grid
=================================================

Sign-off's DRC of the first full run ran the deck on 63 of the die's 315
windows. Its grid-related markers were traced to their wires by querying the
routed database at each marker box. Nearly all of them lie on the stacked vias
that join the M1 and M2 rails to the M7 straps where a rail crosses a strap of
its own net. The stacks come from ``add_pdn_connect -layers {M2 M7}`` of the
core grid. The M6 and V6 markers touch no clock wire. The clock trunk's
non-default vias carry only 13 V4 and 39 V5 markers of the AUX.2 rules.

=============  ========  ===================================================
Rule           Markers   Wires at the marker
=============  ========  ===================================================
M6.AUX.3       2,228     M6 pad of a rail stack against an M6 strap: 1,095
                         against the other rail's strap, 1,121 against the
                         own rail's strap, 12 at the core's south edge
V6.S.1-2-3     33,165    rail stacks' V6 rows (24,723), a stack row beside a
                         mesh via array (8,440), two signal vias
V6.W.1         2,208     a stack row overlapping a mesh via array
V6.M7.AUX.2    45,248    V6 arrays in the 0.544 um M7 straps: rail stacks,
                         mesh arrays and macro stacks
V4.M5.AUX.2    27,642    rail stacks (27,355), macro stacks (274), clock
                         trunk (13)
V2.M3.AUX.2    51,002    rail stacks
V5.M6.AUX.2    11,553    signal vias (7,601), rail and macro stacks (3,952)
M5.W.2         4,198     0.488 um M5 pads of the rail stacks (4,152), 0.492 um
                         pads of the macro stacks (46)
=============  ========  ===================================================

Sign-off counts the V-on-M AUX.2 rules and M5.W.2 as rules that stock
blocks break, and does not judge them. The judged grid rules are M6.AUX.3,
V6.S.1-2-3 and V6.W.1.

Causes
------

The M6 straps are not centred on rails. pdngen measures ``-offset`` to a
strap's centre, and 0.126 um puts each strap halfway between a rail of its
own net and a rail of the other, with one edge on the other rail's centre
line. The stack's M6 pad is 54 nm tall and centred on its rail. At
y = 11.59 um the VDD pad sticks 9 nm out of the VDD strap (11.592 to
11.880 um), which makes the bend. At y = 9.99 um the VDD pad overlaps the
VSS strap (9.702 to 9.990 um) by 27 nm, so the bend there is also a VDD to
VSS short on M6. The database holds 1,406 such contacts. LVS reported VDD
and VSS in one shorted group, and these contacts alone are enough to cause
it. The core grid does not see the mesh's straps, because the mesh is drawn
as a grid of its own.

The core grid's M2-to-M7 connection has no ``-cut_pitch``, so its V6 rows
hold eight cuts at 66 nm, 34 nm apart against the deck's 45 nm. The mesh's
M6-to-M7 arrays have a 78 nm pitch. Where a stack sits inside a mesh strap,
its row falls between the mesh's cuts, and overlapping cuts merge into odd
widths (V6.W.1).

The redrawn grid
----------------

The floorplan database of the redrawn grid (0.416 um M6 straps, written at
04:40 UTC) was streamed to GDS with the grid and macros only and run through
the same deck on two windows of 30 x 30 um. The database itself was
also checked shape by shape. The offset is unchanged, so the wider straps now
swallow most of the pads of the other rail. The bends are gone there, and the
shorts no longer show in DRC at all. Bends remain only at the 40 stacks of the
core's south edge, where the first strap is cut off at the core boundary.

=====================================  =========  ============  =============
Count on the database                  First run  Redrawn grid  Proposed grid
=====================================  =========  ============  =============
stack pads in the other rail's strap   1,406      1,544         0
stack pads partly out of own strap     1,641      40            0
V6 cut pairs under 45 nm apart         96,076     119,396       0
V6 cuts partly overlapping             9,606      9,696         0
=====================================  =========  ============  =============

The proposed grid centres the M6 straps on their own rails (offset 0.54 um)
and gives the core grid's M2-to-M7 connection the same ``-cut_pitch`` as the
mesh. A stack inside its own strap then puts its seven V6 cuts exactly on
seven of the mesh's, and 11,564 such cuts coincide.

Deck markers on M5 to M7 and V5 to V6, by window. The first two rows count
the whole window as sign-off does, and the others leave out markers within
50 nm of the clipped edge.

================================  ======  ========  ========  ======  ======  ========
Window                            M5.W.2  M6.AUX.3  V5.M6     V6.S    V6.W.1  V6.M7
                                                    AUX.2                     AUX.2
================================  ======  ========  ========  ======  ======  ========
first run, sign-off's window 0    82      48        448       694     48      920
same window, grid streamed here   82      48        82        694     48      992
redrawn grid, 85-115 x 5-35 um    666     0         666       7,734   1,152   8,688
proposed grid, same window        666     0         666       0       0       7,980
redrawn grid, 80-110 x 55-85 um   140     0         140       270     48      4,316
proposed grid, same window        140     0         140       0       0       4,340
================================  ======  ========  ========  ======  ======  ========

The streamed copy of window 0 holds only the grid and still gives sign-off's
count of every judged grid rule, so those markers owe nothing to signal
wires. The rest of its V5.M6.AUX.2 markers in sign-off's run are signal vias.
No M6 or V6 rule other than these fired in any window. The proposed grid
moves some V2 markers to V3.M4.AUX.2, a rule that sign-off does not judge
either.

With the grid report run on copies of the first run's placed database, the
proposed grid gave VDD 10.4 mV and VSS 9.7 mV, against 10.1 and 9.6 mV for
the redrawn grid. Its straps block 701 of the 2,228 M6 tracks (31.5%), against
698. Both are lower than the grid record's figures for the redrawn grid, for
a reason not traced here (the limits file has changed since), so only these
two results should be compared with each other.

.. code-block:: text

   PASS  ir_drop/VDD: 10.4 mV (1.65% of 0.63 V), worst at u_egress.skid_data\[110\]$_DFF_P_ (188.9, 64.5), bump feed, limit 18.9 mV
   PASS  ir_drop/VSS: 9.7 mV (1.54% of 0.63 V), worst at _82993_ (169.3, 81.0), bump feed, limit 18.9 mV
   INFO  tracks/M6: straps block 701 of 2228 tracks in the core (31.5%), all supply wires 2111 (94.7%) and 34.4% of the track length, straps cover 21.2% of the core's area

Open points
-----------

A 0.416 um strap centred on its rail leaves 35 nm to the stack pads of the
neighbouring rails. That meets the deck's 32 nm, but the technology LEF asks
72 nm beside metal wider than 33 nm, and the router's check leaves supply to
supply spacing to DRC. Straps of 0.288 um would leave 99 nm.

Both grids have been checked on two windows and on their databases only.
The deck on the whole die of the redrawn grid was stopped unfinished after
33 minutes on one thread, and it has not been run on the proposed grid.
Neither grid has been through routing or LVS, and the macro pins were not
part of the streamed GDS, as in the flow's GDS, where the macros are empty
cells.

Rail stacks and the router
--------------------------

The detailed router of the second full run stalled on M3. Its report after
the tenth pass holds 106 violations, and 93 of them are M3 shorts (72) or
spacing errors (21) between a signal wire and VDD or VSS. Every one of the 93
lies within 25 nm of the M3 shape of a rail stack under an M7 strap. The
connection's ``-cut_pitch`` sets the pitch of every via in the stack, not only
of V6, so V2 and V3 each land seven cuts at 78 nm. Together they leave a wrong-way M3 bar of
496 by 34 nm across 14 or 15 M3 tracks, at each of the 11,436 crossings of a
rail with a strap of its own net. The bar is off the track grid, and 34 nm is
not in the M3 width table.

.. code-block:: text

   violation type: Short
   	srcs: net:_15217_ net:VDD
   	bbox = (60.6960, 29.9530) - (60.7140, 29.9870) on Layer M3

Going back to pdngen's default arrays below V6 would not help the router. They
leave a 522 by 34 nm bar in the same place, and sign-off's routing check of
the first run, which had them, lists 1,261 M3 spacing, 291 corner spacing and
240 short markers against VDD or VSS. Setting ``-split_cuts {M6 0.078}``
instead of the cut pitch does give V2 to V4 the default arrays, but it splits
V5 and V6 into single cuts that no longer fall on the mesh's cuts. The window
at 80-110 x 55-85 um then gave 72 V6.S.1-2-3 and 144 M6 spacing markers.

The proposed connection keeps the cut pitch and adds ``-max_columns 1 -ongrid
{M3}``. Each via level then has a single cut, and the M3 landing is an 18 by
34 nm stub centred on an M3 track, close to the landing of a signal via. The V6 cut sits
at the centre of the strap, where it meets the centre cut of the mesh's array
if the rail runs inside an M6 strap. Snapping M4 as well moved V3 off V2, and
pdngen then joined them with a 28 nm wide M3 fill that blocks three tracks, so
only M3 is snapped.

Each grid was rebuilt on a copy of the floorplan database by the trial method
above. The counts are for the 11,436 rail stacks, and the M3 check measures
each stack's M3 shapes against the tracks of the platform's ``make_tracks``.

=====================  ===================  ===================  =============
Rail stack             Current connection   Split cuts on M6     Proposed
=====================  ===================  ===================  =============
V2                     VIA23_1_7_78_78      VIA23_1_15_36_36     VIA23
V3                     VIA34_1_7_78_78      VIA34_1_10_58_52     VIA34
V4                     VIA45_1_7_78_78      VIA45_1_9_58_58      VIA45
V5                     one cut              one cut              one cut
V6                     seven cuts, 78 nm    68,616 split cuts    one cut
M3 shape (nm)          496 x 34             522 x 34             18 x 34
M3 centre on a track   no                   no                   yes
M3 tracks blocked      14 or 15             15                   1
=====================  ===================  ===================  =============

Deck markers in the two windows, leaving out markers within 50 nm of the
clipped edge. No M6.AUX.3, V6.W.1 or V6.S.1-2-3 marker was found with the
proposed connection. The whole first window also holds 42 V6.W.1 markers on
its clipped north edge, with either connection.

================================  ======  ========  ======  ======  ======  ========
Window                            M5.W.2  M6.AUX.3  V2.M3   V4.M5   V6.S    V6.M7
                                                    AUX.2   AUX.2           AUX.2
================================  ======  ========  ======  ======  ======  ========
current, 85-115 x 5-35 um         666     0         4,662   3,330   0       7,980
proposed, same window             0       0         0       666     0       3,984
current, 80-110 x 55-85 um        140     0         126     700     0       4,340
split cuts on M6, same window     140     0         234     736     72      4,322
proposed, same window             122     0         0       628     0       4,232
================================  ======  ========  ======  ======  ======  ========

The V5.M6.AUX.2 count did not change (666 and 140). The proposed grid's M3 to
M7 shapes hold no overlap of VDD with VSS, a check that found 4,632 M6 overlaps
on the redrawn grid's database. The grid report on copies of the current
placed database gave the same drop for both connections, VDD 23.6 mV and VSS
25.7 mV with the current one against 23.6 and 25.8 mV with the proposed one.
Both fail the limit at the row store's macro, which the rail stacks do not
feed, and this differs from the figures in the section above, which came from
the first run's placed database.

.. code-block:: text

   FAIL  ir_drop/VDD: 23.6 mV (3.75% of 0.63 V), worst at u_row_store.u_ram_lo (198.9, 128.1), bump feed, limit 18.9 mV
   FAIL  ir_drop/VSS: 25.8 mV (4.10% of 0.63 V), worst at u_row_store.u_ram_lo (198.9, 127.7), bump feed, limit 18.9 mV

The proposed grid has not been routed, so it is not yet shown that the router
clears these shorts. Its M4 landings are 84 by 24 nm and lie off the M4 tracks
at 9,988 of the stacks. The M3 stub's 612 nm2 meets the deck's 504 nm2 but not
the 666 nm2 minimum area of the technology LEF. The overlap check left out M2,
and the deck has not been run on the whole die.

M5 bars at bank 3
-----------------

Sign-off's ``drc`` judges 63 of the die's 315 windows in each draw. On the
release 1.1 layout (same layout as release 1.2 up to the final stage) the
draws of ``--seed 1`` to ``--seed 4`` gave:

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows
     - Verdict
   * - ``--seed 1``
     - 63 of 315
     - pass
   * - ``--seed 2``
     - 63 of 315
     - pass
   * - ``--seed 3``
     - 63 of 315
     - fail, 20 of ``M5.W.3`` ("M5 horizontal width may not be an even
       integer multiple of its minimum width") at x = 146.68 to 147.02 um,
       y = 117.6 to 126.8 um
   * - ``--seed 4``
     - 63 of 315
     - pass

The markers lie on VSS. Each is an M5 bar that pdngen draws across the M5
plate of a five-cut ``VIA45`` array in the macro grid's stacks. The array is
five cuts wide where bank 3's west pin edge cuts an M7 strap (x = 146.50 to
147.04 um against pins from 146.66 um), so plate and bar are 336 nm long, 14
minimum widths. The rule forbids an even multiple from 48 to 480 nm. Seven-cut
arrays (492 nm) and the six-cut arrays at bank 0's west edge (414 nm) are
legal. A scan of the final DEF's special wiring for the M4 to M7 width rules
found these 72 bars and no other shape.

The fix is a step of the final stage (``flow/mandola/grid_bars.tcl``) that
finds such bars by their length and lengthens them. Trials on the release 1.1
ECO database, each followed by the final stage and sign-off's checks:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - 1
     - bar shortened by 24 nm at its east end (312 nm)
     - ``--seed 3``: 20 of ``M5.AUX.3`` ("M5 may not bend"), since the via
       plate still reaches 147.02 um; ``lvs``, ``routing``, ``grid`` pass
   * - 2
     - bar lengthened by 12 nm at each end (360 nm)
     - ``routing``: one M5 spacing violation, VSS against the end of
       ``u_bank_3.read_data[109]`` at (146.64, 92.21) um, 69 nm where the
       spacing table gives 72 nm to a shape over 25 nm wide; ``lvs`` passes
   * - 3
     - bar lengthened by 24 nm at its east end (360 nm, 15 minimum widths)
     - ``routing``: two M5 spacing violations, VSS against ``net7678`` at
       (147.06, 128.41) um and ``net9559`` at (147.06, 116.89) um; ``lvs``
       passes. A scan of the DEF had read 79 nm there and missed them.
   * - 4
     - the 72 partial stacks left out: VIA45, M5 bar, V5, M6 pad and V6 at
       each point (360 shapes, all on VSS)
     - ``routing``, ``lvs`` pass; ``ir`` VSS 15.2 mV (15.1 before), VDD
       16.7 mV; ``--seed 3``: pass, 63 of 315 windows

Removing material cannot bring a wire closer to another, so trial 4 needs no
spacing margin, and bank 3 keeps its stacks on every other strap over it. The
final stage applies trial 4 (``flow/mandola/grid_bars.tcl``). Release 1.2 was
built at commit b099dfc, which holds trial 1, so its final database carries
the 20 bend markers of draw 3 (section Release 1.2 of the release record).
The fourth release run, of commit c132744, built trial 4 from a clean
checkout; its drc passed in the default draw and in draws 1 to 4, and its ir
read VSS 15.2 mV, as this trial did (section Release 1.2: fourth release run
of the release record).
