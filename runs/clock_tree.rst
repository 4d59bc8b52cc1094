Clock trees and timing repair after the tree
============================================

The first clock tree ran on the placement of the trial netlist, with the
stock tree builder, BUFx12, BUFx8 and BUFx4 as tree buffers, the SRAM clock
pins taken off the clock nets before the tree and joined to a leaf net after
it, and the constraints read again with propagated clocks before repair.

Scan enable timed at the functional period
------------------------------------------

The repair after the tree stopped on 6,658 setup endpoints, every one a scan
enable pin:

.. code-block:: text

   [INFO RSZ-0094] Found 6658 endpoints with setup violations.
        0* | ... |  -321.467 | -22409.9 | ... | 6658 | u_egress.out_data\[94\]$_DFF_P_/SE
      180* | ... |  -279.291 | -22367.7 | ... | 6658 | u_egress.skid_slot\[2\]$_DFF_P_/SE

The flow's constraints leave ``scan_en`` free so that the shift paths get
hold repair, and they also timed its fan-out to every scan flop against the
1.0 ns and 1.25 ns periods with half a period of input delay. That is no
requirement of the block, since ``scan_en`` only changes in scan shift. With
ideal clocks the paths had passed, and the tree's latency took the margin
away. We stopped the run.

Fixes that followed:

* The flow's constraints drop the setup check from ``scan_en`` and keep its
  hold check.
* The ``shift`` constraints no longer hold ``scan_en`` at 1, so sign-off
  times shift, capture and ``scan_en``'s own fan-out at 10 ns. Sign-off
  also wants an inserted enable to change in some mode.

SRAM clock pins
---------------

Trial trees on the same placement, read at the slow corner with placement
parasitics, gave these clock arrivals at the register and macro clock pins
of ``clk_core`` (6,262 pins):

=====================================================  ====  ====  ====  ====  =====
Tree                                                   min   1%    50%   99%   max
=====================================================  ====  ====  ====  ====  =====
SRAM pins on the nearest register's leaf net           289   353   383   418   506
own buffer beside the pin, from the leaf's parent      328   336   373   423   515
same, clusters of 30 sinks within 60 um                328   336   370   423   462
own buffer below the macro, two levels above the leaf  328   336   373   423   462
=====================================================  ====  ====  ====  ====  =====

On the leaf net of the nearest register, bank 0 came 123 ps after the median
register. That register's leaf buffer stood far from the pin, and the leaf
wire ran into the SRAM's 25 fF clock pin. A buffer of its own beside the pin
did not help, because the pins sit high on the banks' inner edges in a
channel with about 1 um free between the halos, and legalization moved the
buffer 45 um away. The last form puts the buffer under the macro and feeds it
two levels above the leaf, so that its long wire replaces two tree levels.
The SRAM pins then came at 364 to 400 ps, within the registers' spread, and
that form is in ``flow/mandola/clock_macros.tcl``.

The registers behind clock gates are what sets the insertion delay. A path to
a gated register passes the port (34 ps), three tree levels to the gate (about
195 ps), the gate (30 ps) and four levels under it (about 135 ps), about
395 ps. The ungated registers get four delay buffers (about 105 ps) from the
tree builder's balancing to match. The insertion delay therefore misses the
target of 350 ps by about 50 ps at the median and 110 ps at the slowest
register.

Tree stage of the full flow
---------------------------

With the fixes above, the tree stage repaired setup on 71 endpoints and hold
on 4,341 endpoints (both corners loaded, 20 ps setup and 15 ps hold margin):

.. code-block:: text

   final |  0 |   17 |  0 | ... |  +0.0% |  29.648 | ... | 0 | m_axis_tdata[75]
   [INFO RSZ-0046] Found 4341 endpoints with hold violations.
   final |  1 | 7641 |  0 | +4.1% |  15.001 |  0.000 | ...g_context[3].u_context.key_q[32]$_DFF_P_/SI
   worst slack max 29.65
   worst slack min 14.28

Most hold buffers sit on scan paths, where a chain's next flop is a
neighbour. Global routing then had no overflow on any layer (M2 39.8%, M3
40.7%, M4 35.3%, M5 22.1%, M6 24.1%, M7 1.2% of the resources used).

Designed tree: gate copies and a tree on the port nets
-------------------------------------------------------

The first full pass missed the clock targets at SS on the routed layout
(``clk_core`` skew 107.2 ps and insertion 442.3 ps, ``clk_noc`` skew 87.1 ps,
clock-pin slew 203 ps at TT on 620 pins). The cause was in the gates. A
context's probe gate drove 112 registers spread over 142 x 132 um, and the
tree builder hung four buffer levels under each of the 59 gates.

We copy every gate at global placement (``flow/mandola/clock_gates.tcl``).
Its registers are halved along the longer side of their box until each
cluster holds at most 20 registers within a half perimeter of 36 um, and
every cluster gets an ``ICGx4`` copy at its centre. On the first pass's
placement this gave 688 copies, with 179 clusters of one or two registers
(registers far from the rest of their gate). The tree builder then builds
the port nets only (``-clk_nets``), so each copy drives its cluster directly.

Trials on the first pass's placement, tree only, SS with placement
parasitics, measured by ``scripts/measure_clocks.tcl``:

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree builder settings
     - Core skew (ps)
     - Core insertion max (ps)
     - NoC skew (ps)
   * - a
     - copies of at least 6 registers, all nets built
     - report only: 239 ps between gated and ungated registers
     -
     -
   * - d
     - same copies, port nets only, gate insertion delay on
     - 90.1
     - 387.0
     - 82.4
   * - e
     - as d, insertion delay off
     - 126.7
     - 404.8
     - 71.4
   * - f
     - copies of any size, BUFx16f and BUFx12, clusters of 30 within 50 um
     - 51.3
     - 318.0
     - 27.0
   * - g
     - copies of any size, BUFx12, BUFx8 and BUFx4, clusters of 24 within 45 um
     - 87.2
     - 382.0
     - 36.2

In trial a the tree builder put a root and a leaf buffer under every copy,
two levels on the gated side that the ungated registers did not have. In
trials d and e the latest registers sat behind copies that held six
registers over a long wire (114 ps of slew at the gate output), which the
minimum cluster size of six had forced. Trial f is in the flow
(``CTS_ARGS`` in ``flow/mandola/late.mk``). Its worst clock-pin slew was
58.3 ps at SS and 43.8 ps at TT, with placement parasitics.

In trial d the NoC reset synchronizer's first stage was the latest
``clk_noc`` sink, 72 ps after the mean, as in the first pass. The flow now
moves both synchronizer flops to the egress port registers before the tree.

Wide leaf clusters (session 4)
------------------------------

On the second full run's routed layout three clock pins read 64.8 ps of slew
at TT against sign-off's 60 ps (71.3 ps at SS, 62.7 ps at FF: nearly all
wire). All three hang on ``clknet_leaf_6_clk_core_regs``, whose ``BUFx16f``
drives 30 registers spread from x = 17 to 92 um, though the tree builder was
given a cluster diameter of 50 um: its clustering leaves such stragglers.

One fix was tried on that run's tree database (``4_cts.odb``): split each
leaf net whose sinks reach further than a set distance from their buffer,
halving the sinks along the longer side until each part fits a half
perimeter of 36 um, and give each part a copy of the leaf buffer on the same
input net at its centre. Read with ``scripts/measure_clocks.tcl`` at SS with
placement parasitics (unsplit: ``clk_core`` skew 62.2 ps, insertion
330.5 ps):

=================================================  ======  ======  =========
Split                                              Nets    Skew    Insertion
=================================================  ======  ======  =========
reach over 30 um, buffer moved, BUFx16f copies     7       68.7    334.2
reach over 45 um, buffer kept, BUFx16f copies      3       68.9    334.3
reach over 45 um, buffer kept, BUFx4f copies       3       72.3    330.5
=================================================  ======  ======  =========

Large copies load the branch net above them and delay every leaf under it,
among them the latest register (a bank arbiter's ``grant_index_q[4]`` on the
same leaf), and small copies bring the split-off registers earlier than the
earliest. Each variant costs 6 to 10 ps of skew, against 4.1 ps of margin on
the routed layout (75.9 ps, limit 80). The split was not adopted, and the
three pins stay in the pending list.

Leaf stragglers (session 5)
---------------------------

The release run (release 1.0) missed the clock targets on its routed layout:
``clk_core`` skew 101.5 ps and insertion 355.7 ps at SS, read by
``scripts/measure_clocks.tcl``. Its tree database (``4_cts.odb``) read the
same with placement parasitics: skew 100.3 ps, insertion 359.2 ps, earliest
register 258.9 ps, latest ``u_ingress.entry_1[101]``.

A listing of every leaf buffer with its sinks' spread and arrivals (a
throw-away script on that database) showed one cause. The leaf buffer
``clkbuf_leaf_44_clk_core`` at (168, 119) um drove four clock gate copies
over a half perimeter of 181 um: three beside it and
``u_ingress.u_entry_1_gate.u_cell_copy7`` at (8, 108), 171 um away at the
west edge. That copy's output came at 358.1 ps, and the next latest copy at
316.7 ps, so this single gate set both figures. Of the other registers and
gates that tree buffers drive directly (the rest hang on gate copies), none
stood more than 72 um from its buffer, and four stood 50 to 72 um away,
stragglers of the kind that gave the second full run's slew miss.

Fix (``flow/mandola/clock_stragglers.tcl``, after the tree and before the
scan chains are ordered by leaf): a register or gate further from its leaf
buffer than the tree builder's cluster diameter (50 um) moves to the nearest
leaf buffer of the same clock that drives sinks of its kind and no other
buffer, if that buffer is within the diameter. No buffer is added, so the
branches above keep their load, which is what made the leaf split above cost
skew. The first version also took branch nets with a dummy load (a
``CKINVDC`` cell, counted as a register) as leaves and moved a register onto
a level-4 branch, which brought it to 216.2 ps (skew 103.0 ps); leaves are
now nets that drive no buffer, and the dummy loads are no sinks.

On the release run's placement (stage rerun from ``3_place.odb``, SS,
placement parasitics):

=============================  ========  =========  ======  ============
Tree                           Skew      Insertion  Moved   Hold buffers
=============================  ========  =========  ======  ============
release run                    100.3     359.2      0       1,598
stragglers moved, first form   103.0     319.3      5       1,529
stragglers moved               60.4      319.3      5       1,529
=============================  ========  =========  ======  ============

Five sinks moved: the gate copy (171.2 um, now 7.6 um from its buffer) and
four registers (50.5 to 71.4 um, now 5.8 to 17.3 um). ``clk_noc`` skew
stayed 29.0 ps, and setup and hold after the stage's repair stayed +19.86 and
+11.03 ps.

On the release 1.1 layout (routed, extracted, ``make measure-clocks``):
``clk_core`` skew 67.0 ps and insertion 318.6 ps, ``clk_noc`` skew 30.6 ps
at SS; sign-off's clock-pin slew 46.1 ps at TT and port skew 23.1 ps
(``clk_core``) at SS, against 101.5 ps, 355.7 ps, 54.7 ps and 61.3 ps on
release 1.0.

Branch buffers (release 1.4)
----------------------------

The first complete release 1.4 run (commit 6e8917b) missed both clock
targets on its routed layout: ``clk_core`` skew 131.3 ps and insertion
373.7 ps at SS (``make measure-clocks``). Its tree database read the same
with placement parasitics: 251.1 to 374.6 ps, skew 123.5 ps. A listing of
the sinks' arrivals by the cell that drives them (a throw-away script on
that database, with ``scripts/measure_clocks.tcl``'s setup) put the latest
sinks behind the context and continuation FIFO gate copies in the channel
between bank 3 and the row store (366 to 375 ps). Every one of them hangs
from ``clkbuf_4_14__f_clk_core`` or ``clkbuf_4_15__f_clk_core``, which the
tree builder had placed at (144.6, 55.5) and (136.5, 55.5) um, south-west of
their leaf buffers at x = 165 to 186 and y = 62 to 131 um: 71 and 103 um from
the centroid of their loads, with longest wires of 100.6 and 121.0 um. Every
other branch buffer stood within 37 um of the centroid of its loads. Why the
builder put them there was not traced.

Fix (``flow/mandola/clock_branches.tcl``, after the tree and before the SRAM
clock pins and stragglers are joined): a tree buffer that drives another tree
buffer moves to the centre of its driver and loads under the Manhattan metric
(the point that makes its longest wire shortest), deepest level first and in
two passes, and the placement is legalized. Four forms were tried on that
tree database, read at SS with placement parasitics:

===========================================================  =====  ========  =========
Branch buffers moved                                         Moves  Skew      Insertion
===========================================================  =====  ========  =========
none (the release run's tree)                                0      123.5     374.6
every one whose longest wire shrinks by over 10 um           17     113.4     364.7
those also standing over 20 um outside their loads' box      1      97.2      348.4
those also standing over 5 um outside their loads' box       2      97.2      348.4
those also over 40 um from the centroid of their loads       2      83.8      335.0
===========================================================  =====  ========  =========

Moving every branch buffer unbalanced the ungated register tree, which the
builder had balanced against the gate copies' own delay: its east leaves
came 30 ps later, and a bank clock pin became the latest sink at 364.7 ps.
The box test missed ``clkbuf_4_14``, which has one load beside it and so
stands inside its loads' box. The centroid test moves just the two buffers
of the late branch, ``clkbuf_4_14`` to (166.7, 83.3) um and ``clkbuf_4_15``
to (176.2, 96.7) um, and the flow keeps it. The latest sink is then a bank
clock pin (335.0 ps) and the earliest is still a dispatch gate copy with two
registers (251.2 ps), so the skew estimate of 83.8 ps is still 3.8 ps over
the target.

Two more changes were tried on that database with the centroid test's moves.
The SRAM clock buffers (``flow/mandola/clock_macros.tcl``) on ``BUFx16f``
instead of ``BUFx12`` bring the four bank pins from 327.9-335.0 ps to
322.0-329.4 ps (skew 78.2 ps estimated), and the flow keeps them. Gate copies
with at most four registers on ``ICGx1`` and with at most eight on ``ICGx2``
instead of ``ICGx4`` (403 and 149 copies) did not raise the early end: the
earliest sink came at 247.8 ps, and copies with four registers became the
latest at 328.3 ps; that change was not taken. The routed figures come from
the release run.

SRAM clock buffers (release 1.4)
--------------------------------

The release 1.4 run of cf8c2fe missed the skew target by one sink: bank 2's
clock pin at 237.1 ps at SS, 13.3 ps before any other sink, for a
``clk_core`` skew of 81.2 ps (``make measure-clocks``). Its SRAM clock buffer
had become a ``BUFx16f`` on the first release 1.4 run's tree, read with
placement parasitics, where the bank pins were the latest sinks.

The same question was put to both kinds of parasitics on that run's own
databases, with ``scripts/measure_clocks.tcl``'s setup and a throw-away
script that tries each buffer size in turn (``replace_cell``) and reads the
pin's late arrival at SS:

=====================================  ===============  ===================  ==============
Database and parasitics                Bank pins (ps)   Registers (ps)       Skew (ps)
=====================================  ===============  ===================  ==============
tree stage, placement estimates        291.9 to 295.8   256.0 to 315.3       59.3
routed, before the ECO, extracted      236.0 to 264.6   257.7 to 315.6       79.6
final, extracted (sign-off's SPEF)     237.1 to 266.7   250.4 to 318.3       81.2
=====================================  ===============  ===================  ==============

The estimates put the bank pins amid the registers and the extraction puts
bank 2 first: their long wire from the buffer under the macro to the pin high
on its edge reads 55 ps slower estimated than extracted. The routed and the
final database agree within 1.1 to 3.3 ps at these pins, so the routed
database, which the ECO stage extracts before its repair, is the place to
judge them. On it, bank 2's pin read 248.9 ps on ``BUFx8``, 242.6 on
``BUFx10``, 243.3 on ``BUFx12``, 234.8 on ``BUFx12f``, 236.0 on ``BUFx16f``
and 239.7 on ``BUFx24``: a smaller buffer's input loads the tree less, and
its own delay is longer, so ``BUFx8`` comes latest.

Fix (``flow/mandola/clock_macro_sizes.tcl``, sourced by the ECO stage after
its extraction and before its first repair): each SRAM clock pin has a
window in which it keeps its clock's skew within 72 ps, the target less 8 ps
for the final route: no earlier than the latest register less 72 ps, no later
than the earliest register plus 72 ps. A pin inside its window keeps its
buffer, since an early SRAM clock gives the read paths time. Any other takes,
from ``BUFx8`` to ``BUFx24``, the size that arrives earliest inside the
window, or the nearest to it. On the routed database of the run of cf8c2fe
it resized one buffer, bank 2's to ``BUFx8`` (248.9 ps, window 243.6 to
321.6 ps), and the estimated skew went from 79.6 to 66.6 ps; the
``clk_noc`` pins were inside their window. The ECO's repair then sees the
new clock at bank 2, so hold into it is repaired in the same round. The
release run of the next commit gives the routed figure.

A first form of the rule sized every buffer to the register span narrowed by
4 ps at each end. It resized eight of the nine, all to ``BUFx8``, and made
every SRAM clock 10 to 12 ps later, which the read paths would have paid
for; it was not taken.
