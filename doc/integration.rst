Mandola-HJP integration notes
=============================

Mandola-HJP is delivered as one flat hard block, ``mandola``, on ASAP7 with the
metal stack cut to M1 through M7. The die is 205.20 x 146.88 um around a core
of 200.88 x 142.56 um, both fixed at RTL freeze. The block has one supply pair
(VDD, VSS), two asynchronous clocks and a 128-bit AXI4-Stream on each side.
What the block does at its ports is given in the interface specification.

Pin order
---------

Each stream port is registered next to its edge. The budgets outside the
block are given in the plan, section Timing budgets, and count from the mean
clock arrival at the port registers. The pin order below is generated from the
routed database by ``make pin-order`` and is written again from every final
database, so it holds the positions of the hand-off LEF.

.. include:: pin_order.rst
   :start-line: 5

Clocks and resets
-----------------

Both clocks and both resets enter at the south-west corner, on M5 at the south
edge. Clock nets are routed on M4 to M6 inside the block, and the nets from
the ports to the first branch points have a non-default rule of double
spacing at the minimum width.

``clk_core`` (800 MHz) and ``clk_noc`` (1.0 GHz) are asynchronous, and no
phase relation between them is assumed. Both run at 100 MHz in scan shift. The
top's clock trees end at the two ports. The block's own insertion delay is
given in its Liberty models as clock tree path arcs, and the measured figure
stands in the README's targets table.

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer in their own domain. They may be asserted and released
at any time and in any order. A reset must stay low for at least 10 ns with
both clocks running (the interface specification, section Resets, which also
gives what a reset of one domain alone does at the ports). The block's
constraints bound each reset from its port to 1.0 ns with clock latency
ignored and without a hold check. ``test_mode`` bypasses both synchronizers, so
in test the reset ports act on the logic directly.

Scan and test
-------------

The test pins are on the south edge next to the clocks.

=================  ==========================================================
Port               Use
=================  ==========================================================
``scan_en``        Low in functional operation. High selects shift on every
                   chain and opens every clock gate.
``test_mode``      Low in functional operation. High in scan shift and
                   capture, where it bypasses the reset synchronizers.
``scan_in[7:0]``   Chain inputs, one a chain
``scan_out[7:0]``  Chain outputs, one a chain
=================  ==========================================================

There are eight chains, and no chain crosses between the clocks.

=======  ==========  =========================================================
Chains   Clock       Flops
=======  ==========  =========================================================
0 to 6   clk_core    the core scan flops, cut into seven chains whose lengths
                     differ by at most one flop
7        clk_noc     every NoC scan flop
=======  ==========  =========================================================

The chain lengths of the current layout stand in the README's targets table
(scan shift). The reset synchronizers and the first stage of each clock-domain
synchronizer are not scan flops. The chains are stitched in the layout, so the
RTL ties ``scan_out`` low and only the layout netlists hold the chains. Each
flop shifts from its inverted output, so a bit is inverted once at every flop
that it passes.

In shift both clocks run at 100 MHz, ``scan_en`` and ``test_mode`` are high and
the tester holds both resets high. ``scan_in`` and ``scan_out`` are timed as
from a tester, against half the period of their chain's clock. ``test_mode`` is
held constant by case analysis in each mode and is not timed. ``scan_en`` reaches the registers of
both clocks through one buffer tree. It is therefore bounded to 1.0 ns from its
port, with clock latency ignored and no hold check. The tester changes it
between edges, at least 1.0 ns before the edge that is to see it.

Power
-----

The block assumes a flip-chip die with M7 as its top metal. The chip's
micro-bumps land on the block's M7 straps, which are its power pins.

==============================  ===============================================
Grid                            Design value
==============================  ===============================================
M7 straps (vertical)            0.544 um wide, two side by side per rail,
                                1.088 um apart, every 10 um per rail
M7 order                        each VDD pair 5 um east of a VSS pair, 20 pairs
                                per rail over the core height
M6 straps (horizontal)          0.416 um wide, one per rail every 3.78 um
east strip                      over the row-store halves: one more M7 strap
                                midway between pairs (VSS over the halves and
                                their halo, VDD under the pad of the VDD bump
                                column nearest to them), and the M6 straps
                                doubled from 20 um west of the halves to the
                                east edge
bumps                           50 um per rail in x and y, 16 um pads
==============================  ===============================================

The supply table of the pin order gives the strap positions. The M7 pattern is
aligned to the narrowest macro, so that one strap pair of each rail crosses
each row-store half. Straps cover the whole block on M6 and M7, and signals use
M2 to M7. The LEF obstructs M1 to M7 over the whole outline except the signal
pins and, on M7, the straps, so top-level routes must go round the block. The
block has no shape above M7.

Bump pattern
~~~~~~~~~~~~

The grid was sized and checked for the bump array below. Positions are bump
centres in um from the die's lower-left corner.

=====  ===============  ==============================  =====
Rail   First bump       Rows and columns over the die   Bumps
=====  ===============  ==============================  =====
VDD    (27.16, 33.16)   x up to 177.16, y up to 133.16  12
VSS    (2.16, 8.16)     x up to 202.16, y up to 108.16  15
=====  ===============  ==============================  =====

The offsets are the project's assumption, since no bump map of the chip
exists yet. The first VDD bump sits 25 um in from the core's west edge and
31 um in from its south edge, and the VSS array is shifted by half a pitch in
both, so that each bump of one rail has bumps of the other rail at the
corners of its tile. The rows stand 6 um north of the half-pitch position, so
that a VDD row crosses each row-store half near its centre: the halves are the
block's densest load and lie 22 um east of the nearest VDD bump column (runs
record Power grid, section Bump rows). The top must place the block on its
bump grid with this offset, or generate the feed points at its own bumps and
check the drop again. Each pad covers two strap pairs of its own rail, and the
VSS pads on the west and east edges one. Sign-off and the grid report feed the grid
at those straps, on feed points generated from the floorplan by
``make bump-sources``. The drop has been computed for this array only. A chip
whose bumps stand elsewhere over the block must have the feed points generated
at its own bump positions and the drop checked again.

IR drop
~~~~~~~

The specification's limit is 3% of 0.63 V, 18.9 mV per rail, at the slow
corner. The plan's estimate for the heaviest bump tile, over a bank pair with
the specification's 3 mW a macro and 20 mW of logic, is 10.9 mV (1.7%). The
measured figures stand in the README's targets table. Fed at its edges only,
the block would drop about 21 mV (3.4%) with these straps (the plan, section
Power grid), so the bump feed is needed.

The drops of the levels add, from the chip's supply through the package, the
bumps and the chip's own metal down to the block's cells, and the limit is
shared between them. The block's check takes the bumps as ideal sources and
judges its own drop against the whole 18.9 mV. As checked, the block therefore
takes all of the limit and leaves nothing to the levels above. Until a share is
agreed, the chip should count the block's measured drop as the block's share
and hold the drop above the bumps to 18.9 mV less that figure. If the chip
grants the block less, the block's limit must be lowered to that share and the
grid checked again.

Hand-off views
--------------

``make handoff`` writes the views to ``build/handoff`` from the final database
and from sign-off's run on that same database, so ``make signoff`` must run
first. The target stops if sign-off ran on another database. Each view is then
read back as a top would read it, and the target fails if one does not load or
if flat timing from the netlist, the SPEF and the SDC differs from sign-off's
worst slack by more than 2 ps. ``make handoff-fault`` plants a fault in the
LEF, the GDS, the SS model and the ``func`` SDC, and fails unless each reading
catches its fault.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - File
     - What it is and how it was made
     - How to read it back
   * - ``mandola.gds``
     - The layout on the seven-layer stack, the flow's final GDS, with the
       kit's cell layouts merged in by KLayout
     - KLayout with the kit's layer map (``asap7.lyt``). The top cell is
       ``mandola``.
   * - ``mandola.lef``
     - The abstract, ``CLASS BLOCK`` of the die's size, written by OpenROAD
       (``write_abstract_lef``) from the final database. The obstructions are
       drawn again on M1 to M7 as the outline less each signal pin, grown by
       the layer's spacing, and on M7 less the straps.
     - OpenROAD, after the kit's technology LEF, its three cell LEFs and the
       three macro LEFs, as the master of an instance in a top
   * - ``mandola.v``
     - The netlist without supply pins, written by OpenROAD from the final
       database. Taps, fillers and decaps are left out.
     - OpenROAD with the kit's LEFs, or OpenSTA with its Liberty, then
       ``link_design mandola``
   * - ``mandola.pg.v``
     - The same netlist with VDD and VSS on every cell
     - As ``mandola.v``
   * - ``mandola_SS.lib``, ``_TT``, ``_FF``
     - Timing models of the block in ``func`` (below), written by OpenSTA's
       ``write_timing_model`` from the final database, the SPEF and the
       ``func`` SDC, one session a corner. VDD and VSS are ``pg_pin`` groups.
     - OpenSTA, ``read_liberty`` and a top that instantiates ``mandola``
   * - ``mandola_SS.spef``, ``_TT``, ``_FF``
     - Sign-off's extraction of the final database with the kit's rules,
       copied. The kit's rules have one process corner, so the three files
       hold the same extraction.
     - OpenSTA, ``read_spef`` after the netlist is linked
   * - ``mandola_func.sdc``, ``mandola_shift.sdc``
     - The block's constraints per mode, written out by OpenROAD
       (``write_sdc``) after sourcing them with the clock tree built and all
       three corners loaded. They stand alone.
     - OpenSTA, ``read_sdc`` on the linked flat netlist
   * - ``reports/``
     - Sign-off's setup and hold reports per mode and corner, copied from
       the same run, and the project's grid report on the final database
       (``ir_grid_report.log``: drop per rail at SS fed at the bumps and, for
       comparison, at the edges). Sign-off's own drop logs are copied when its
       ``ir`` check ran; where it did not, a note file says so
       (``ir_VDD.not_run.txt``)
     - Text
   * - ``readback.log``
     - The verdict of each reading, written by ``make handoff``
     - Text

Flat timing reads the kit's cells at one corner, the macros' Liberty views,
``mandola.v``, the SDC of the mode and the SPEF of the corner. The kit's
sequential libraries must be read from copies without the condition on the
clock gates' clock arc (``when : "(ENA) + (!ENA * SE)"``), as sign-off reads
them. OpenSTA passes no edge through a gate whose enable is held, and
``func`` holds ``scan_en`` low. The SDCs name register pins of the netlist, as
references of the port delays and in exceptions, so they serve the flat
netlist only. A top timed with the models needs no block SDC.

Timing models
-------------

==============  ==========  ==========  ==================
Model           Voltage     Temp.       Constraints
==============  ==========  ==========  ==================
``mandola_SS``  0.63 V      100 C       ``func``
``mandola_TT``  0.70 V      25 C        ``func``
``mandola_FF``  0.77 V      0 C         ``func``
==============  ==========  ==========  ==================

The models hold the port arcs of ``func`` only. ``scan_en`` and ``test_mode``
have no arcs, because ``func`` holds them low, and shift cannot be timed with
the models. Time it flat with ``mandola_shift.sdc``. The setup and hold values
are single numbers, taken with the constraints' ``BUFx4`` driver at the inputs
and an ideal edge at the clock ports. A top whose slews at the pins differ
does not change them. Output delays vary with the load only. Each reset has a
setup check from its 1.0 ns bound, and no hold or removal check. Paths inside
the block are not in the models, and their slack is the block's own sign-off.
A top that loads several corners in one session must read each model into its
own corner.

Memory models
-------------

The seven macros are the kit's ``fakeram_256x64`` (head table),
``fakeram_256x128`` (four entry banks) and ``fakeregfile_128x64`` (two
row-store halves). They come with a typical view only, which is used at every
corner and derated by 10%, twice the cells' derate. The figures below rest on
it and are estimates.

- Timing through the macros, at SS and FF most of all, among them the bank
  read of stage 6, which holds the block's worst setup path
- The clock arrival at the macros' clock pins, which the tree balances with
  the registers
- Power and IR drop, whose macro currents come from that view

The kit has no layout for these macros. The GDS holds them as empty cells of
their names, placed where their LEF abstracts stand, so the block's DRC and
LVS do not see inside them. The chip must put its own memories with the same
abstracts in their place.

Release 1.3
-----------

Release 1.3 is release 1.2 with one functional ECO, the NOT EXISTS anti-join,
made on the signed-off layout. Outline, pins, pin order, macros and the clock
entry stay as they are. What a top sees change:

- ``BUILD_START`` ``[1:0]`` = ``10`` selects NOT EXISTS. In release 1.2 bit 1
  was ignored, so a top that drives it at 1 with bit 0 low gets NOT EXISTS
  from release 1.3 on, where it got NOT IN before.
- Trailer bit ``[53]`` is 1 in NOT EXISTS mode and zero otherwise. It was
  always zero before.
- The ECO adds three registers of the core clock (the mode, its group copy
  and the trailer's copy), which join scan chain 4 beside their neighbours:
  chains 0 to 6 hold 891, 892, 892, 892, 895, 892 and 892 flops and chain 7
  (NoC) 390, 6,636 in all, against 891 and 892 in chains 0 to 6 before.
  The README's targets table gives the lengths of each release.

The interface specification gives the full rules of both revisions (sections
Join modes, Null-aware evaluation and Revisions).

Release 1.4
-----------

Release 1.4 is a new base layer that carries NOT EXISTS in its RTL. Its
ports behave as release 1.3's, and its outline, pins, pin order, macro
places and power grid are release 1.2's, so the top's abstract and pin
order stay as they are. What differs for the top:

- The scan chains are longer. The flags' group copies are now 20 flops
  more than the one register per flag that earlier layouts held, and the
  three ECO 1 registers are ordinary flops of the netlist. The integration
  run's layout held 6,656 scan flops; the README gives the chain lengths of
  the release layout.
- The layout holds groups of unused spare cells (instances ``spare_*``) for
  later metal-only changes. Their inputs are tied to tie cells of their own
  group and their outputs are open, the spare flops' clock pins are tied
  low, and none is on a scan chain. They draw leakage only.
- The timing, power and parasitic views are new, since the netlist is new.

Release 1.5
-----------

Release 1.5 is release 1.4 with its second functional ECO, the ignored-beats
flag in trailer bit ``[54]`` (interface specification, Egress beats), made
in metal alone on release 1.4's spare cells. Outline, pins, pin order,
macros, power grid and every cell's place and size stay as they are, so the
top's abstract and pin order stay valid. What differs for the top:

- Trailer bit ``[54]`` is 1 when the phase's stream carried a beat with an
  opcode other than 1 to 4. It was always zero before.
- Two spare flops of group 16 are now registers of the core clock and sit
  on scan chain 5 between ``trailer_count[6]`` and ``probe_count[6]``, which
  makes chain 5 two flops longer. The README gives the chain lengths.
- The timing, power and parasitic views are new, since nets changed.

Masks
~~~~~

The change needs new masks for M1 to M4 and V1 to V3 only. We compared
release 1.4's and release 1.5's GDS layer by layer (``make eco2-masks``,
which fails on a missing or unreadable GDS and on any change from V4 up).
Counts are shapes of the flattened top cell, and a shape that moved counts
on both sides (release 1.5 run, runs record Release run):

=========  ======  =============  =============  ================
Mask       GDS     Release 1.4    Release 1.5    Shapes differing
=========  ======  =============  =============  ================
M1         19/0    892,847        892,861        210
V1         21/0    1,886,113      1,886,127      210
M2         20/0    884,363        884,804        1,243
V2         25/0    382,993        383,275        528
M3         30/0    786,182        786,887        1,149
V3         35/0    133,266        133,454        192
M4         40/0    289,532        289,814        290
=========  ======  =============  =============  ================

Every other layer, the base layers and V4 to M7 included, has no differing
shape. The top cell's placements that differ (930) are all via cells of the
changed wiring. M1 changes only where a new wire lands on a spare's pin.

Release 1.6
-----------

Release 1.6 is release 1.5 with its third functional ECO, which mends three
ways in which a reset lost the trailer or abort trailer that closes a phase
(interface specification, Resets and Revisions), made in metal alone on
release 1.5's spare cells. Outline, pins, pin order, macros, power grid and
every cell's place and size stay as they are, so the top's abstract and pin
order stay valid. What differs for the top:

- An abort trailer now also comes in three cases that lost a trailer
  before. After a NoC reset, it follows a trailer issued in the core cycle
  before the reset reached the core side, and it replaces an abort trailer
  of the egress side, or a trailer presented through a core reset, that the
  NoC reset removed before it was taken. After a core reset, it follows a
  trailer or abort trailer that waited behind the presented beat.
- One spare flop of group 9 is now a register of the NoC clock and sits on
  scan chain 7 between ``out_tagged`` and ``skid_valid``, which makes chain 7
  one flop longer. The README gives the chain lengths.
- The timing, power and parasitic views are new, since nets changed.

Masks
~~~~~

The change needs new masks for M1 to M4 and V1 to V3 only. We compared
release 1.5's and release 1.6's GDS layer by layer (``make eco3-masks``).
Counts are shapes of the flattened top cell, and a shape that moved counts
on both sides:

=========  ======  =============  =============  ================
Mask       GDS     Release 1.5    Release 1.6    Shapes differing
=========  ======  =============  =============  ================
M1         19/0    892,861        892,888        147
V1         21/0    1,886,127      1,886,154      147
M2         20/0    884,804        885,182        960
V2         25/0    383,275        383,505        424
M3         30/0    786,887        787,438        927
V3         35/0    133,454        133,594        152
M4         40/0    289,814        290,023        231
=========  ======  =============  =============  ================

Every other layer, the base layers and V4 to M7 included, has no differing
shape. The top cell's placements that differ (723) are all via cells of the
changed wiring.

Release 1.7
-----------

Release 1.7 is release 1.6 with its fourth functional ECO, made in metal
alone on release 1.6's spare cells. A NoC reset alone no longer ends the
egress side's open phase, so a core reset that comes later and discards the
phase is followed by an abort trailer (interface specification, Resets and
Revisions). Outline, pins, pin order, macros, power grid and every cell's
place and size stay as they are, so the top's abstract and pin order stay
valid. What differs for the top:

- After a NoC reset in a phase whose rows were already sent, a later core
  reset before ``PROBE_END`` now gives the egress side's abort trailer, which
  closes the packet on ``m_axis``. Before, that packet stayed open and the
  next epoch's rows joined it.
- One more spare flop of group 9 is now a register of the NoC clock and sits
  on scan chain 7 between ECO 3's flop and ``skid_valid``, which makes chain
  7 one flop longer. The README gives the chain lengths.
- The timing, power and parasitic views are new, since nets changed.

Masks
~~~~~

The change needs new masks for M1 to M4 and V1 to V3 only. We compared
release 1.6's and release 1.7's GDS layer by layer (``make eco4-masks``).
Counts are shapes of the flattened top cell, and a shape that moved counts
on both sides:

=========  ======  =============  =============  ================
Mask       GDS     Release 1.6    Release 1.7    Shapes differing
=========  ======  =============  =============  ================
M1         19/0    892,888        892,900        72
V1         21/0    1,886,154      1,886,166      72
M2         20/0    885,182        885,327        429
V2         25/0    383,505        383,593        184
M3         30/0    787,438        787,665        429
V3         35/0    133,594        133,660        82
M4         40/0    290,023        290,122        125
=========  ======  =============  =============  ================

Every other layer, the base layers and V4 to M7 included, has no differing
shape. The top cell's placements that differ (338) are all via cells of the
changed wiring.
