ECO 2: ignored-beats flag in metal alone
========================================

Release 1.5 is release 1.4 with trailer bit ``[54]`` added by rewiring spare
cells (plan, section ECO 2). The stage ``make eco2-layout`` applies
``eco/eco2/netlist.patch`` to release 1.4's final database and routes the
changed nets with every other wire held (``flow/eco2/route.tcl``). The views
come from the flow's final stage, as for the release.

Why ECO 1's route stalled
-------------------------

ECO 1 (release 1.3) routed its 48 changed nets with the flow's incremental
recipe: ``global_route -start_incremental``, the edits, ``dbWire_destroy`` on
each changed net, ``-end_incremental`` and ``detailed_route``. That route went
971 / 390 / 384 / 334 / 300 violations and stayed at 300 from pass 5 to
pass 64, and the stage then routed all 28,513 nets again from the guides.

In that recipe every unchanged net stays a routable net of the detailed
router, with its wire as initial routing and its guides (about 561,000),
and the changed nets get new guides up to M7. The first passes leave nets
with initial routing alone, but from the third pass on the router rips up
every net that carries a marker, changed or not. The markers are where the
new wires meet old ones: release 1.4's own second ECO round, which is the
same kind of route, started with 726 of them, shorts and end-of-line
keep-outs on M2 to M6::

   [INFO DRT-0199]   Number of violations = 726.
   Viol/Layer   M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
   Short        98  4 67  0 40  0 20  4 45  0  0
   eolKeepOut   60  0 30  0 42  0 21  0 15  0  0
   Metal Spacing 7  0  7  0  6  0  4  0 52  0  0
   [INFO DRT-0199]   Number of violations = 113.

Each pass covers the whole die (about 4 minutes on twelve threads) and
moves neighbours that were fixed at sign-off. Release 1.4's round cleared
in seven passes. ECO 1's 48 nets left a residue of markers between changed
wires and neighbours that the rip-up could not clear without moving them
further, and the count held at 300. This account rests on release 1.4's log
and on reading the router's source. A rerun of the release 1.2 recipe on a
test rewiring of release 1.4 was stopped after 6 min 46 s, still in pin
access, so it gave no pass figures.

ECO 2 avoids the mechanism. In a session of its own the route script makes
every unchanged net special for the run, with its shapes as fixed metal and
its guides set aside, so the router has nothing to move. Only the changed
nets get guides, on M2 to M4. A net that only gains a pin keeps its wire
and gets a branch to the new pin. Afterwards every held wire is put back and
compared, shape for shape, with the input.

First layout
------------

The first patch carried the ignored-beat term east with one ``BUFx4`` and
held the trailer copy with an inverter of ``trailer_issue`` (22 nets). Route
on eight threads::

   [INFO GRT-0018] Total wirelength: 471 um
   [INFO GRT-0014] Routed nets: 22
   [INFO DRT-0199]   Number of violations = 71.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   ECO 2 compare: 51735 unlisted nets, 0 changed, 0 added
   [INFO FLW-0977] ECO 2 route: 22 nets, 0 violations, 124 s.

The GDS comparison against release 1.4 (``make eco2-masks``) found shapes
changed on M1 to M4 and V1 to V3 only, and held V4 to M7. Sign-off on it
(``signoff run signoff/mandola_eco2.toml``, development run) passed
frozen, lvs, routing, crossings and slack, and failed two checks:

- ``electrical``: ``spare_16_OAI21x1_0/A2`` read 0.40 ns at SS against
  0.32 ns. The net from the ``BUFx4`` routed round the south of the banks
  in 205.6 um, beyond the cell's reach, as the second review (row L1)
  foresaw. A second ``BUFx4`` in group 12 now splits it.
- ``equiv``: it paired ``ignored_seen`` with its spare flop, inverted, but
  found no partner for ``trailer_ignored``, which has no reset, so the row
  store's ``wdata_in[54]`` was not proved. The copy now holds through
  ``net5816`` (``rst_n & ~trailer_issue``), which clears it in a core reset
  and saves the inverter, and the register patch states the same reset.

On that layout the extracted setup slack into ``wdata_in[54]`` was +27.1 ps
at SS (+58.8 ps in release 1.4), against the plan's estimate of +19.4 ps,
and the block's worst path was still release 1.4's +24.3 ps into bit 58.

Second layout
-------------

The patch of commit 7892843 (23 nets, ten spares) was built on the same
copy of release 1.4's build folder (``make eco2-final NUM_CORES=4``, 13 min,
the route on four threads)::

   [INFO FLW-0971] ECO 2 patch: 23 nets changed, no cell added, removed or moved.
   [INFO DRT-0199]   Number of violations = 181.
   [INFO DRT-0199]   Number of violations = 20.
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0199]   Number of violations = 0.
   ECO 2 compare: 51734 unlisted nets, 0 changed, 0 added
   ECO 2 compare: V4          38308      38308        0        0 identical
   ECO 2 compare: M5          95654      95654        0        0 identical
   [INFO FLW-0977] ECO 2 route: 23 nets, 0 violations, 391 s.

The first pass's 181 markers were shorts and end-of-line keep-outs on M2
and M3 where the two long legs meet held wires south of the banks, and the
fifth pass, the router's stubborn-tiles pass, cleared the last ten. The
routed nets hold 490 um of wire (M2 131, M3 246, M4 95 um at the fourth
pass) and 829 vias. The two legs measure 135.6 and 127.2 um, the flag's net
to group 21 59.5 um, and bit 54's data side 16.0 and 20.2 um.

Sign-off on that layout (``make eco2-signoff NUM_CORES=4``, development
run): equiv, rtl, frozen, lvs, electrical, slack, clocks, ir and the goals
passed, and every project check passed and failed on its planted fault.

- equiv paired both taken flops with the resynthesized registers, each with
  its inverted storage, and proved ``wdata_in[54]``.
- frozen: ``cells_added``, ``cells_removed``, ``cells_moved`` and
  ``cells_resized`` 0, ``nets_rerouted`` 23, V4 to M7 held; the clock
  tree changed only by the two listed flops.
- electrical: worst slew 0.308 ns, release 1.4's pin. The two legs of the
  long net read well inside the limit.
- slack: func +24.3 ps at SS, still release 1.4's path into bit 58; hold
  +8.2 ps at FF.

Three checks failed:

- routing and drc: the west leg ran on M4 inside the end-of-line keep-out
  of the held net ``_17967_`` at (49.58, 53.24) um (``Lef58EolKeepOut`` and
  ``M4.S.2``, two markers each). The held wires are special nets for the
  router, which then does not apply their line-end rules, so its own count
  was 0. The route now takes keep-out boxes (``eco/eco2/route_keepouts.txt``)
  and removes them before the database is written.
- gatesim: ``test=reset_noc`` failed with seeds 1 and 3 on both netlists,
  "abort flag missing after a NoC reset in the open phase". The phase's
  first probe was taken at the port shortly before the reset and was still
  in the ingress buffer, so no row was lost and no abort flag was due. The
  specification now says when a phase counts as open for that flag
  (interface specification, Resets), and the bench accepts either value
  where the ports cannot tell.

Third layout
------------

Commit b9a0af3 adds the keep-out box, and the patch is unchanged. The route
(``make eco2-final``, another copy of the same build folder) went
181 / 20 / 10 / 10 / 0 again, with 490 um of wire and 833 vias, and sign-off
on it passed routing and drc (default draw) where the second layout had
failed. Its gatesim ran the bench of that commit and failed as before. The
run was stopped after drc and mutants, and rtl was not run on it (it passed
on the second layout, whose netlist is the same).

Extracted slack of the new paths on this layout, with sign-off's
parasitics and constraints, against the plan's estimates:

=========================================  ==========  ==========  ==========
Pin                                        Release     Plan        Third
                                           1.4 (ps)    estimate    layout
=========================================  ==========  ==========  ==========
``wdata_in[54]``, setup at SS              +58.8       +19.4       +28.5
``wdata_in[54]``, hold at FF               +81.1       +31.8       +36.5
``ignored_seen`` D, setup at SS            none        +428.8      +511.3
``ignored_seen`` D, hold at FF             none        +27.9       +27.9
``trailer_ignored`` D, setup at SS         none        +444.1      +513.7
``trailer_ignored`` D, hold at FF          none        +29.0       +29.1
slew at the OAI21 of the long net, SS      none        n/a         184 ps
=========================================  ==========  ==========  ==========

The block's worst setup path stays release 1.4's, +24.3 ps into bit 58.

The release 1.5 run built this layout again from a clean checkout, byte for
byte the same routed database, and signed it off (runs record Release run,
section Release 1.5: ECO 2 release run).
