Spare cells
===========

Release 1.4 carries spare cells, so that later changes can be made in metal
alone. ``flow/mandola/spares.tcl`` places them at global placement, after
the scan stitch, in groups of 26 LVT cells on a staggered grid over the rows
(plan, section Spare cells). Gates, tie cells and tie nets are
``dont_touch``; the flops are not, and their clock, scan enable and data
pins are tied low.

First trial
-----------

The first pattern, on a copy of release 1.2's build folder with its netlist
(``make place cts grt NUM_CORES=4``), put 26 groups of 20 cells on a grid
over the whole core. The crossbar channels between the banks have no rows,
and the legalizer moved the groups set there by up to 64 um. The target
check then found 554 of 16,932 sample points farther than 38 um from a
complete group::

   FAIL  spare_reach: 554 of 16932 sample points beyond 38 um of a complete group

The standard-cell area is now that of the rows, in the flow script and in the
check alike, and the group grew to 26 cells (3 flops, 16 gates, 5 buffers and
a tie pair) so that it holds a change of ECO 1's size.

Second trial
------------

Same build, 19 groups of 26 on a grid that reached 32 um, D = 38 um from the
stock wire RC:

::

   PASS  spare_groups: 19 groups, 494 cells, 26 a group planned
   PASS  spare_reach: 0 of 15577 sample points beyond 38 um of a complete group; farthest 34.5 um at (158.7, 53.7)

With the group nearest the south-west corner removed (``make
check-targets-fault``)::

   FAIL  spare_reach: 326 of 15577 sample points beyond 38 um of a complete group; farthest 57.7 um at (2.7, 9.7)

The spares came through every stage unchanged:

=====================  =======  ===========  ===========
Stage                  Cells    Spares       Spare share
=====================  =======  ===========  ===========
global placement       46,811   494          1.06%
placement repair       46,954   494          1.05%
clock tree             49,037   494          1.01%
global route           49,301   494          1.00%
=====================  =======  ===========  ===========

At every stage 437 spares were ``dont_touch``, 57 were flops, and the 38 tie
nets held 1,064 pins, none outside their group. The clock tree's sink count
per net equalled release 1.2's (711, 1,265, 16 and 131), so no spare flop
joined the tree.

=================================  ===================  ===================
Figure, at the flow's own timing   With spares          Release 1.2
=================================  ===================  ===================
tree stage setup / hold            +22.9 / +13.2 ps     +19.9 / +11.0 ps
hold buffers at the tree           1,743                1,529
global route setup after repair    +20.7 ps             +21.9 ps
overflow at global route           none                 none
wirelength at global route         654,837 um           650,918 um
=================================  ===================  ===================

The 214 more hold buffers at the tree were not traced to a cause.

Findings
--------

- CI's placed check (``check_setup -unconstrained_endpoints -no_clock``)
  reported the 57 spare flops' clock pins and failed in all three modes. The
  check now judges unclocked register pins itself, leaves ``spare_*`` flops
  out and fails on any other; a copy with one ordinary flop's clock pin cut
  failed it (``FAIL 1 register clock pins without a clock``). That copy was
  made by hand and has no make target.
- ``signoff run --early`` raised nothing on the spares or their tie cells.
- The review of the revision (design review, B2) found the reach taken on
  the stock wire RC. On the fitted RC (runs record, Wire parasitics) the
  smallest reach is 72.3 um, so D is 36 um and the grid reaches 30 um
  (commit aac62c9). The groups of the release layout are counted in the
  plan's As built section once it is built.

First routed layout with spares
-------------------------------

The release 1.4 integration run (runs record, Limiting paths of release
1.2, section Integration run) routed for 11 iterations at 12 threads without
converging::

   15,695 / 48,158 / 14,405 / 2,235 / 832 / 533 / 413 / 372 / 350 / 251 / 217

The report of the tenth iteration put all 217 violations in one window,
x 110 to 130 um and y 0 to 20 um, mostly ``eolKeepOut``, shorts and corner
spacing on M2 and M3. Group ``spare_2`` stood there at the south edge, its
26 cells packed by the legalizer into 2.9 x 1.9 um (eight rows), and the
pin-density picture of the global-route database showed a bin of over 500
signal pins per 25 um2 at each of several groups. The run was stopped there,
and commit 8358805 gives each spare three free sites on either side at the
legalization after placement repair, which spreads ``spare_2`` over 3.5 x
3.8 um (14 rows) with logic between its cells.

The spacing did not cure the router. A second integration run with it
(commit 7fba648, ``make route NUM_CORES=12``) reached global route without
overflow, and its detailed route read 46,726 / 15,394 / 13,985 / 1,918 /
628 / 389 / 286 / 232 violations in its first eight iterations. The report
of the fifth put 297 of its 389 violations in the same window. The nets
there are the select and data nets of the completion unit's two result
multiplexers (commit 408d6f9), whose leaves share their data inputs and sit
together there, not the spare group beside them. The runs record Routing,
section Release 1.4: the completion multiplexers' cluster, gives the
diagnosis and the fix, which takes the unit back to one multiplexer. The
spacing of the spares stays, since it lowers the pin density at every
group.

Not checked
-----------

The ECO stage and sign-off on a layout with spares have not run. The tie nets drive up to 42 pins each, which neither Liberty
nor the constraints limit; sign-off's electrical check judges them on the
first routed layout with spares.
