Post-route ECO on the first routed layout
=========================================

The first routed layout missed the slew limit at SS on 45 pins in sign-off,
and its setup slack at SS was -20.6 ps, because no repair ran after detailed
routing. The ECO stage runs between routing and the final database. It reads
the routed database with the flow's constraints as read after the clock tree,
reads the routing's extracted parasitics for both corners, and runs
repair_design, setup repair and hold repair, each with a margin of 5 ps.
Cells that repair left alone are locked during legalization, so only new
and resized cells move. Nets whose pins changed lose their wires and are
routed again, incrementally by the global router and then by the detailed
router with the flow's settings. Fillers are put back and the supply pins
connected.

The trial ran on a copy of the first run's routed database, which still
holds the 10,416 router violations of its unfinished routing. It used four
threads, and the router was stopped after its pass 0
(``DETAILED_ROUTE_END_ITERATION=0``), where the flow allows three passes.
The whole stage took 37 minutes: 10 for the router's pin access and 16 for
pass 0.

Extraction rewrites the wires
-----------------------------

The first trial extracted the parasitics in the same session that then
repaired and routed the block. extract_parasitics reorders every wire of the
block it reads, and on this database the wire entries fell from 3,332,136 to
635,635. The router then counted 1,187,138 violations at 30% of pass 0, and
the trial was stopped there. The routing is now extracted in a session of its
own before repair, and the ECO session writes its database before it
extracts the result. The database that the second trial wrote holds
3,339,263 wire entries, every signal net has a wire, and check_placement
passes on it.

Results
-------

Slack is OpenROAD's, with the flow's constraints, both corners loaded and
parasitics extracted with the platform's rules. It counts 73 slew pins where
sign-off counted 45 at SS alone.

.. code-block:: text

   [INFO FLW-0930] ECO before: slew 73, cap 0, setup WNS -42.7 TNS -251.2 on 14 endpoints, hold WNS 0.0 on 0 endpoints.
   [INFO RSZ-0038] Inserted 12 buffers in 13 nets.
   [INFO RSZ-0051] Resized 15 instances: 8 up, 0 up match, 0 down, 7 VT
   [INFO RSZ-0032] Inserted 3 hold buffers.
   [INFO FLW-0931] ECO repair: 16 cells added, 15 resized, 0 removed.
   [INFO FLW-0932] ECO legalization: 0 unchanged cells moved, 94 nets changed, 78 wires destroyed.
   [INFO DRT-0199]   Number of violations = 11780.
   [INFO FLW-0930] ECO after: slew 6, cap 0, setup WNS -3.4 TNS -5.9 on 2 endpoints, hold WNS 4.0 on 0 endpoints.

=====================================  ==========  ==========
Figure                                 Before      After
=====================================  ==========  ==========
Pins over the slew limit (320 ps)      73          6
Worst slew (ps)                        386.9       325.9
Nets over the capacitance limit        0           0
Setup WNS (ps)                         -42.7       -3.4
Setup TNS (ps)                         -251.2      -5.9
Failing setup endpoints                14          2
Hold WNS (ps)                          0.0         +4.0
Failing hold endpoints                 0           0
Cells added                                        16
Cells resized                                      15
Router violations                      10,416      11,780
=====================================  ==========  ==========

The 16 new cells are 12 slew buffers, one clone and three hold buffers. One
new cell was legalized 27.4 um from where repair put it, and the others
within a few microns.

Open points
-----------

* The router stopped after pass 0 with 1,364 more violations than it
  started with. Shorts rose on M4 (95 to 194), M5 (5 to 65) and M6 (9 to 68),
  and M1 spacing from 0 to 270. Whether the flow's further passes take them
  back was not run.
* The six slew pins left (321.5 to 325.9 ps) are far loads of one net,
  driven by ``place5249`` (BUFx5) about 105 um away, and had the same slew
  before the ECO. repair_design did not act on that net, and the cause is
  not yet found.
* The resizer estimated the nets that it changed without wire parasitics
  (EST-0027), since the extracted SPEF gives it no estimate of its own. The
  figures after the ECO come from a fresh extraction and include the wires.
* After the ECO, extraction warned that clk_core does not start from a pin
  (RCX-0114). This was not traced.
* The retry on a pin without an access point (DRT-1231) was not exercised,
  because the router did not stop in the trial.
* The stage stops with ORD-0007 on a missing input database, which was seen
  once. Sign-off was not run on the result, and no final database or GDS was
  made from it.

Second round: repeaters on the extracted routing (session 5)
------------------------------------------------------------

The release 1.0 layout kept 4 pins over the slew limit at SS in sign-off
(worst 0.340 ns). The ECO's own report after the whole reroute read 6 pins,
all loads of one net: ``net9519``, a ``BUFx4f`` that the first round had
added, driving 19 pins over 80 x 26 um, 356.5 ps at its far pin
``_77163_/C``. Read on that database (throw-away scripts, SS and FF loaded):

* placement estimates (``estimate_parasitics -placement``) flag 20 other pins
  and none of this net's;
* global-routing estimates (``estimate_parasitics -global_routing``) read
  265.1 ps at ``_77163_/C`` and flag nothing;
* the extracted routing reads 356.5 ps; its SPEF gives the net 41.4 fF and
  6.9 kohm of wire.

So the first round, which repairs through estimates, cannot see this net,
and its 10% margin does not cover a 35% error. The wire's own resistance and
capacitance set the slew.

Trial 1 (``repair_design`` on the extracted routing, then only the changed
nets routed again, on release 1.0's ECO database): repair found 9 slew
violations and added 6 cells. It put a ``BUFx16f`` 8 um from the driver and
sized the new net without any wire (EST-0027). The router converged from
464 violations after its first pass to 0, in 20 minutes on 6 threads, but
the extracted slew was still 342.5 ps at ``_77163_/C`` (4 pins over the
limit). Not adopted.

Trial 2, now the stage's second round (``flow/mandola/eco.tcl``): the first
round's database is written and extracted. Every net with a pin over 90% of
the limit (288 ps) gets a ``BUFx4f`` halfway from its driver to the centre
of its far loads (those at least half the net's reach from the driver), and
that repeater drives the far loads. On release 1.0's ECO database this put 9
repeaters on 9 nets (18 nets changed), and the changed nets were routed
again (768 / 87 / 71 / 11 / 7 / 7 / 0 violations, on 3 threads). After
extraction the ECO's report read no slew or capacitance pin over the limit,
setup +9.3 ps and hold +7.8 ps (flow view, both corners, against +9.7 and
+8.0 ps before the round). Sign-off was not run on that trial database;
sign-off read the round on the release 1.1 layout (runs record, Release
run, section Release 1.1: 0 pins over, worst 0.284 ns at SS).

Driver repeater (release 1.4)
-----------------------------

On the first complete release 1.4 run (commit 6e8917b) sign-off's
electrical check found three pins over the slew limit at SS, all on net
``_10472_`` (worst 0.362 ns at ``eco_repeater_011397/A``). That net runs
from an ``INVx1`` at (11.9, 20.8) um by the west edge to loads 197.7 um
away. The second round had put its ``BUFx4f`` halfway, at (100.4, 31.3) um,
so the ``INVx1`` still drove 99 um of wire to that repeater and a near
load, beyond the 72 um that an x1 cell drives within 288 ps at SS (plan,
Spare cells, Reach). The round's log showed the same for ``_10473_``.

Fix (``flow/mandola/eco.tcl``): where the way from the driver to the
halfway repeater is longer than 36 um, half an x1 cell's reach, a second
``BUFx4f`` beside the driver takes every load that the driver keeps, the
halfway repeater included.

Development run: the second round alone (``ECO_RESUME_SECOND``) on that
run's first-round database, on 3 threads, with the flow's ECO script of
commit 000edfa. It put halfway repeaters on the same five nets as the
release run and driver repeaters on ``_10472_`` (98.8 um to its halfway
repeater) and ``_10473_`` (98.9 um), 7 cells in all against 5. The changed
nets were routed again to 0 violations in 7 passes (449 / 84 / 80 / 20 / 12 /
12 / 0), and the ECO's report on
the extracted result read no slew or capacitance pin over the limit (3
before the fix), setup +3.8 ps and hold +8.0 ps in the flow's view, as
before. Sign-off was not run on that database; the release run reads it.
