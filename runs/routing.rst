Routing
=======

First full run
--------------

Global routing after the tree had no overflow on any layer. Its repair with
global-route parasitics brought setup from -115.4 ps (the row store's write
data, which crosses the block to the north-east corner) to +21.0 ps against a
20 ps margin, and added 1,047 hold buffers for +15.0 ps of hold slack.

Detailed routing did not converge. The first full run was stopped in its
fourth pass, after these counts:

=====  ==========  ================
Pass   Violations  Time (8 threads)
=====  ==========  ================
0      41,371      17 min
1      11,462      20 min
2      10,416      25 min
=====  ==========  ================

The Makefile now stops the router after pass 2, and the second run repeated
the count of 10,416 exactly. The violations after pass 2, by layer:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   Corner Spacing       9    280      0   1296      0    642      0     96      0      3      0
   CutSpcTbl            0      0      0      0    170      0     90      0      8      0      3
   EOL                  0    565      0    217      0     98      0     22      0      1      0
   Metal Spacing        0    262      0   1481      0     75      0     57      0     14      0
   Short                0    598     20    383      1     95      1      5      0      9      0
   eolKeepOut           0   2484      0    650      0    439      0     48      0      7      0

Nine tenths of them are on M2 and M3, and the largest group is M2's
end-of-line keep-out, which comes from pin access among tightly packed cells.
The tree and the two hold repairs added 8,688 hold buffers (+4.6% of the cell
area), nearly all on scan paths between neighbouring flops, and they were
legalized into the same rows. Global routing read M2 and M3 at about 40% use,
so the routing resources are there and the fault is local density.

Next fixes, in order:

* Shorten the hold repair's work on scan paths: the chains are stitched by a
  serpentine in 10 um bands, so a flop's scan input often comes from the
  next cell in its row. A hold margin of 15 ps at the fast corner on paths
  with no logic costs about one buffer a flop.
* Cell padding of one site in detailed placement (CELL_PAD_IN_SITES), and
  a lower placement density, to give the router pin access on M2.
* Look at the congestion map of the routed database for hot spots under the
  bank channels before changing the floorplan.

Second full run: router to convergence
--------------------------------------

The second full run (gate copies, restitched chains, scan enable tree and
the redrawn grid) reached global routing with no overflow on any layer
(M2 40.1%, M3 39.0%, M4 35.6%, M5 20.0%, M6 27.0%, M7 2.3% of the resources
used), and repair after global routing added 93 hold buffers (1,752 in all,
against 8,688 in the first run). The router ran on 12 pinned threads with no
pass limit:

=====  ==========  ================
Pass   Violations  Time (12 threads)
=====  ==========  ================
0      41,802      11 min
1      14,927      12 min
2      15,091      11 min
3      1,772
4      567
=====  ==========  ================

After pass 2 the count was above the first run's (5,045 shorts on M3, where
the first run had 383), and the two runs looked alike in every other class.
The router's later passes, which change their rip-up strategy, then took the
count down by two orders of magnitude. The first run was stopped exactly
before that happened, so its stop at pass 2 was the wrong call, not its
placement density.

=====  ==========
Pass   Violations
=====  ==========
5      207
10     101
13     100
15     95
16     95
17     246
=====  ==========

Pass 17 raised the count to 246, and pass 18 had run for 28 minutes at 50%
when the run was stopped, since it was no longer converging. The count
repeats exactly between runs: a rerun of the same global-route database on
14 threads gave 41,802, 14,927 and 15,091 again. That rerun was bounded at
pass 16 (``DETAILED_ROUTE_END_ITERATION=16``, given by hand to ORFS outside
the Makefile, whose route stage has no bound) to give the layout that was
signed off in this session. Its 95 violations after pass 16:

.. code-block:: text

   Viol/Layer          M3     M4     M5
   Metal Spacing       15      0      1
   Rect Only            0      3      9
   Short               67      0      0

Of the 95, 78 are on M3 between a signal (or a ``scan_en`` leaf) and VDD or
VSS, all within 25 nm of a rail stack's M3 shape at the M7 strap columns,
every 10 um in x. The rail stacks' via arrays left a 0.5 um wrong-way M3 bar
across 14 tracks, off the track grid (runs record, Power grid DRC, section
Rail stacks and the router). The grid now uses one cut a level with the M3
landing on a track; that grid has not been routed yet. The 12 'Rect Only'
markers on M4 and M5 were not traced.

Release 1.4: the completion multiplexers' cluster
-------------------------------------------------

Release 1.4 first carried a result multiplexer for each of the completion
unit's two ports (commit 408d6f9, runs record Limiting paths of release 1.2).
Three detailed routes of that netlist stopped in one window at the south
edge, x 110 to 130 um and y 0 to 20 um, on 12 pinned threads:

=====================================  ========  ====================================================
Run                                    Commit    Violations by iteration
=====================================  ========  ====================================================
integration run                        dd96e18   15,695 / 48,158 / 14,405 / 2,235 / 832 / 533 / 413 /
                                                 372 / 350 / 251 / 217
integration run, spares spaced         7fba648   46,726 / 15,394 / 13,985 / 1,918 / 628 / 389 / 286 /
                                                 232
release run, multiplexer cells padded  bdf4b08   45,822 / 15,415 / 13,838 / 1,824 / 670 / 481 / 328 /
                                                 244 / 213 / 198 / 186 / 164
=====================================  ========  ====================================================

The report of the fifth iteration put 297 of 389 violations (second run)
and 430 of 481 (third run) in the window, mostly ``Lef58EolKeepOut``,
shorts, corner and metal spacing on M2 and M3. In the third run an
iteration took about ten minutes at that point and took the count down by
about 10%, so it was stopped after iteration 11.

What the window holds, read on the global-route databases:

- 229 of the design's 414 ``OA33x2`` cells. Traced forward, they feed the
  continuation FIFO's entry registers (716 inputs) and the row store's
  upper half (50); the ``OA222x2`` cells there feed the row store. Both
  multiplexers' leaves are there, since for each bit they share the same
  24 data inputs and the placer puts them side by side.
- The nets with the most violations are buffered select nets of fanout 12
  to 26 (``owner_head_q`` and ``row_grant`` copies), each reaching the
  ``A`` and ``B`` pins of ``OA33x2`` cells all over the cluster.
- Next to a violation, ``OA33x2`` (28%), ``OA222x2`` (25%) and ``AND4x1``
  (23%) stand far above the other cells there (2 to 4%).
- Pin count and estimated wire density are ordinary. Signal pins per 5 um
  bin read 550 to 720 there and 600 to 680 in the context array; the
  bounding-box wire estimate of the worst bin there, 63.1 um per um2, is the
  eighth highest of the die, below bins over the contexts that route clean.
- 239 of the window's 450 violations lie between x = 120 and 122 um, where
  a VDD pair of M7 straps drops its via stacks to the rails in every row.

So the cluster's own select wiring, against a column of rail stacks, is
what the router could not finish. The third run tested pin access between
the cluster's cells alone: ``flow/mandola/padding.tcl`` kept two free sites
either side of every ``OA33x2``, ``OA222x2``, ``AND4x1`` and ``AND5x1``
(1,733 cells moved, 2.2 um at most, 1% more wire at placement), and the
counts above did not change.

Commit 6e8917b takes the completion unit back to the RTL freeze's single
multiplexer, which routed on releases 1.2 and 1.3, and drops the padding.
The completion path from ``owner_head_q`` to the row store's write data
returns with it (+41.3 ps on release 1.2 at sign-off); its placement cause
stays open. The next release run is recorded below.
