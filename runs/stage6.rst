Stage 6 on the routed layout
============================

In stage 6 a bank's read word goes to all 24 contexts. Each context picks
the word of the bank that granted it and compares the 64-bit key, then
decides its next state. On the routed layout of the first full run, sign-off
misses setup at SS in ``func`` by 20.6 ps on this stage, from bank 3's
``rd_out[7]`` into context 1's ``emit_cont`` register. This record takes that
path and its neighbours apart with sign-off's own libraries, parasitics and
constraints, and finds the cause in the placement of the contexts.

How the paths were timed
------------------------

``scripts/path_decompose.tcl`` reads the SS views that sign-off read (its
own copies of the sequential views), the final database, sign-off's SS
parasitics and the ``func`` constraints, with propagated clocks and
on-chip variation. It writes the 20 worst paths from the 512 bank read pins
into context registers, the segments and steps of the worst path of the
first three contexts among them, the broadcast tree of every read bit and
the placement of every context. The script stops unless its worst slack
equals sign-off's at the same endpoint, and it stopped as it should on a
copy of sign-off's figures with that slack changed to -30.6 ps. It also
stopped on a run folder without sign-off's libraries.

.. code-block:: text

   DECOMPOSE_OUT=build/stage6_dev/decompose openroad -no_splash -no_init -threads 4 -exit scripts/path_decompose.tcl
   worst path -20.6 ps at u_probe_engine.u_context_array.g_context[1].u_context.emit_cont$_SDFF_PP0_/D, as in sign-off

The worst path
--------------

The report's lines below give times in ns from the launch clock at the bank.

.. code-block:: text

   Fanout     Cap    Slew   Delay    Time   Description
                   0.1599  0.0697  0.3692 ^ u_probe_engine.u_bank_3.u_ram/clk (fakeram_256x128)
       11 30.4973  0.0202  0.2398  0.6090 v u_probe_engine.u_bank_3.u_ram/rd_out[7] (fakeram_256x128)
        2  1.9422  0.0300  0.0216  0.6575 ^ _61491_/Y (INVx1_ASAP7_75t_L)
        2 16.9871  0.1113  0.0649  0.7225 ^ place6737/Y (BUFx2_ASAP7_75t_L)
        6 20.6094  0.1371  0.0816  0.8074 ^ place6736/Y (BUFx2_ASAP7_75t_L)
                   0.1466  0.0202  0.8275 ^ _61494_/A1 (OA211x2_ASAP7_75t_L)
        1  7.4946  0.0968  0.0554  0.9330 ^ _61495_/Y (AO21x1_ASAP7_75t_L)
        1  0.6241  0.0148  0.0412  0.9776 ^ _61496_/Y (XNOR2x2_ASAP7_75t_L)
        4 12.5069  0.1422  0.0856  1.1450 ^ _61923_/Y (AND4x1_ASAP7_75t_SL)
                   0.1473  0.0153  1.1603 ^ _61924_/B (OAI21x1_ASAP7_75t_L)
        3 12.4768  0.1633  0.0761  1.3142 ^ _61936_/Y (NAND2x1_ASAP7_75t_L)
        1 13.1944  0.1537  0.1055  1.4215 ^ _82962_/Y (AND4x1_ASAP7_75t_SL)
        3 16.1438  0.0787  0.0549  1.4874 ^ place4652/Y (BUFx3_ASAP7_75t_L)
                   0.1108  0.0278  1.5153 ^ _82982_/B (AND2x2_ASAP7_75t_L)
                   0.0267  0.0011  1.5595 ^ ...g_context[1].u_context.emit_cont$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                           0.3221  1.5721   clock network delay (propagated)
                          -0.0375  1.5346   clock uncertainty
                           0.0292  1.5638   clock reconvergence pessimism
                          -0.0250  1.5389   library setup time
                                  -0.0206   slack (VIOLATED)

Only context 1 misses. The worst path into any other context has 57.4 ps
of slack (context 16, from bank 0), and 22 of the 24 contexts have more
than 90 ps.

Steps against the budget
------------------------

The plan (section Timing budgets) budgets stage 6 by step. Here each step
ends at the input pin of the next step's first cell, so the wire into a step
belongs to the step before. The script finds the steps from the context's
own registers in each cell's fan-in. The bank select starts at the first
cell that sees ``entry_q[1:0]``, the compare at the first cell that sees a
key bit, and the next state after the cell where all 64 key bits have met.

=================================  ==========  =========  ==========  =========
Step (ps)                          Plan        Context 1  Context 16  Context 9
=================================  ==========  =========  ==========  =========
SRAM access                        240         239.8      239.8       239.8
broadcast                          about 130   218.5      212.6       161.3
bank select                        55          108.8      52.5        49.2
64-bit key compare                 about 150   224.0      296.6       325.8
next state and setup               about 100   424.2      328.5       322.0
total from the bank's clock pin    about 680   1,215.3    1,130.0     1,098.1
bank clock late on the register,   none        17.9       25.1        21.0
after the reconvergence credit
slack against 1,250 - 37.5         +532        -20.6      +57.4       +93.5
=================================  ==========  =========  ==========  =========

On context 1's path the broadcast passes an INVx1 from synthesis and two
BUFx2 from repair, the bank select two cells (OA211x2, AO21x1), the compare
an XNOR2 and three AND4x1, and the next state six cells, one of them a
BUFx3. The SRAM's view gives 239.8 ps whatever its load, which is 20 to
37 fF on these paths.

From its read pin, context 1's path takes 975.5 ps against the 435 ps
budgeted for broadcast, select, compare, next state and setup. The SRAM is
on budget. The broadcast is 88 ps over, the select 54 ps, the compare 74 ps
and the next state 324 ps. The logic depth is what the plan counted. Of the
950.5 ps from the pin to the register, 114.7 ps are wire delay and 835.8 ps
are cells, and six cells that drive 12 to 21 fF of long wire take 468.6 ps
of it. The bank's clock pin gets its clock 47 ps after the register, through
the 89 um wire from the buffer under the macro (runs record Clock trees and
timing repair after the tree, section SRAM clock pins), which costs 17.9 ps
after the reconvergence credit.

Where the worst path runs
-------------------------

Each row ends at the cell given by its position, and the hops and nets are
summed over the row.

=============================  ==========  ============  =========  ========
Segment                        Delay (ps)  To (um)       Hop (um)   Net (um)
=============================  ==========  ============  =========  ========
read pin at 146.6, 62.8        26.8        151.2, 23.6   43.6       130.3
to the inverter
inverter, BUFx2                89.9        143.5, 23.6   8.0        70.6
BUFx2 to the bank select       101.8       90.9, 13.4    63.2       83.0
bank select to the XNOR        108.8       64.0, 13.4    27.2       27.8
compare to the next state      224.0       32.8, 49.3    70.2       73.7
next state in the west         261.2       34.6, 51.7    5.0        57.6
back east to the emit flag     138.0       146.0, 40.9   121.4      151.9
=============================  ==========  ============  =========  ========

The path covers 339 um of Manhattan hops. It leaves bank 3 southward, runs
west to the bank select at x = 91 um and the compare at x = 48 to 64 um, goes
north to the next-state logic at x = 33 um and crosses back east to the emit
register at x = 146 um, under bank 3 where it started.

Broadcast trees
---------------

Of each bank's 128 read bits 115 are used, and every used bit reaches 24
bank-select inputs (25 for five bits). Repair built no tree for them. Bank
3's ``rd_out[7]`` drives 11 inputs directly on 130 um of wire and reaches
its 24 bank-select inputs through four repeaters, three levels deep. In
general the SRAM pin drives the root net itself, 127 to 134 um of wire on
average with 6 to 10 inputs on it, and 1.6 repeaters on average branch off
it. Of the 1,048 repeaters in these nets, 709 are repair's buffers (498
BUFx2, 101 BUFx3, 96 BUFx5, 14 BUFx6f) and 339 are synthesis's INVx1 on the
bit's inverted uses. Most repeaters drive bank-select inputs only (814 of
1,048), and 179 drive inputs and a further repeater, a tapped chain as on
the worst path.

======  ====================  ===========  ==============  ==========  =========  ============
Bank    Inputs on the root    Repeaters    Unbuffered      Depth,      Root net   Farthest
        net, mean (max)       per bit      bits            mean (max)  (um)       input (um)
======  ====================  ===========  ==============  ==========  =========  ============
0       10.3 (24)             2.08         4               1.25 (3)    127        122 (158)
1       8.5 (20)              2.24         0               1.48 (2)    126        118 (146)
2       7.5 (17)              2.19         0               1.40 (3)    134        141 (190)
3       6.0 (14)              2.60         0               1.78 (4)    127        156 (204)
======  ====================  ===========  ==============  ==========  =========  ============

The farthest input is the mean over the bank's bits, with the largest in
brackets. The 11,045 bank-select inputs sit 100.5 um from their read pin on
average and 204 um at most, beyond the plan's 180 um. The read pins are at
y = 61 to 97 um, and most of the inputs lie well below the banks.

Where the contexts sit
----------------------

Each context has 182 registers. Their spread is that of the whole design,
a standard deviation of 52 to 61 um across and 33 to 39 um up, so no
context is placed as a unit. Its bank-select cells follow its key registers
into the south of the core.

========  ==============  ==========  ==============  =========================
Context   Registers,      Spread      Bank select,    Mean distance to bank
          centre (um)     (um)        centre (um)     0, 1, 2, 3 (um)
========  ==============  ==========  ==============  =========================
1         83.9, 47.2      57.8, 38.2  53.6, 23.1      77, 89, 132, 147
9         87.5, 49.7      58.6, 36.7  58.5, 27.4      74, 82, 123, 138
16        114.4, 53.5     52.1, 34.6  96.9, 35.0      91, 86, 82, 92
========  ==============  ==========  ==============  =========================

Context 1's registers by group show how far apart it lies. For
comparison, the bank arbiters' registers are centred at 14.5, 70.1 um, the
dispatch's key stages at 36, 91 um, the completion logic at 175.9, 23.9 um,
the reorder buffer at about 187, 41 um and the continuation FIFO at
180.9, 87.9 um.

==========================  =====  ==============
Registers                   Count  Centre (um)
==========================  =====  ==============
``key_q``                   64     60.3, 16.9
``held_row_id_q``           40     41.2, 27.0
``state_q``, ``result_q``   8      34, 49
``entry_q``                 10     32.5, 68.0
``request_bank``            4      16.5, 58.5
``emit_row``, ``_empty``,   3      143, 47
``_cont``
``row_id_q``                40     175.8, 110.7
==========================  =====  ==============

Contexts 9 and 16 look the same, with their emit flags at x = 143 to 146 um
and their ``entry_q`` at x = 31 to 39 um.

Cause
-----

Nothing in the flow keeps a context together. Every context talks to the
dispatch and the bank arbiters in the west, to the completion logic and the
reorder buffer in the east and to the continuation FIFO in the north-east,
and the placer spreads each context's registers and logic towards them. The
request and entry registers go west, the emit flags and the row ID east, and
the key registers and the compare settle south between them. Stage 6 then
crosses the core three times inside one context. The match travels 52 um to
the next-state logic, whose result travels 121 um to the emit flag, through
NAND2x1, AND4x1 and BUFx3 cells loaded with 12 to 16 fF. That is where 324
of the 540 ps over budget go.

The broadcast is slow for the same reason and one of its own. Its inputs
sit 100 um from the read pins on average, since the bank selects follow the
keys south, and repair drove those wires from the SRAM pin and from BUFx2
cells with slews of 110 to 150 ps. The wire delay proper is 50 of the
218 ps.

Placement did not see the path. With placement parasitics the same routed
layout gives this path +85.2 ps, 106 ps more than the extraction, and the
placed run's worst slack was +111.3 ps for the whole core (runs record
Placement at 800 MHz and 1.0 GHz). The timing-driven placement and the
repair after it had no reason to pull the contexts in.

Fixes and expected gains
------------------------

Two what-if runs give the gains where they could be measured. They changed
the database in memory only and were not written back, and their scripts
are scratch work outside the repository.

Stronger repeaters on the same routes, with sign-off's parasitics. All 709
broadcast buffers were swapped for larger ones, and the inverters for INVx3.

=====================================  ==========================
Broadcast repeaters                    Worst bank-to-context slack
=====================================  ==========================
as routed                              -20.6 ps
buffers BUFx4                          -7.9 ps
buffers BUFx6f                         +13.9 ps
buffers BUFx6f, inverters INVx3        +60.4 ps
=====================================  ==========================

The new worst path is then the SRAM pin's own root net, 142 um of wire with
12 inputs and 75 ps of wire delay.

Context 1 compacted, with placement parasitics. Its 1,549 cells (those whose
fan-out reaches context 1's registers and no other context's) were drawn to
within 15% of their spread round their own centre, and the parasitics were
estimated again.

=================  ==========  ======  ===========  =======  ==========
Context 1          Broadcast   Select  Compare      Next     Slack
                                                    state
=================  ==========  ======  ===========  =======  ==========
as placed          198.1       95.9    211.1        327.0    +85.2 ps
compacted          215.9       76.9    139.4        237.6    +262.2 ps
=================  ==========  ======  ===========  =======  ==========

Each row is the worst path into context 1, which ends at ``emit_cont`` as
placed and at ``emit_row`` compacted. Compacting gains 177 ps. Moved towards
the banks' middle or east end it gained less, because the shared broadcast
repeaters stayed where they were and left 118 um wires, so the tree has to
be built after the contexts are placed.

===========================  ===========================================  ==============
Fix                          Change                                       Expected gain
===========================  ===========================================  ==============
compact contexts             a placement group for each context, about    about 180 ps,
                             190 um2 of cells or 345 um2 at the           more with
                             placement density, tiled below the banks     routed wires
planned tree per bank        one strong buffer below each read pin, a     about 120 ps
                             trunk into the context array and a tap per
                             group of contexts, after placement
both                         as above                                     about 300 ps
compare at the bank          the arbiter registers the granted key with   about 230 ps
                             the address, the bank compares and sends a
                             match bit, 64 of the 115 bits no longer go
                             to the contexts
===========================  ===========================================  ==============

We propose compact contexts, with the planned tree as the second step. They
remove the cause and need no change of the frozen RTL. Compaction alone is
worth about eight times the 20.6 ps needed. The tree alone would close the
miss too, and would leave the 324 ps next-state excess in place. The tree's
gain comes from the repeater trial (81 ps from sizes alone) and from the
root net, which a buffer below the bank shortens from about 127 um to 6 to
42 um. The buffer cannot stand beside the pin, since the clock tree found no
room between the banks' halos there. The compacted figure rests on estimated
parasitics, which read these wires about 15% lighter than the extraction, so
on routed wires the gain should be larger.

Per-context groups answer row 10 of the design review, which turned down a
radius round the channels because it holds too little area. The groups need
no common radius, but they need room. The contexts have about 4,500 um2 of
cells by the count above, about 8,200 um2 at the placement density, and the
core below the banks' halos has about 10,800 um2. The other logic there has
to move up beside the banks, or the groups have to be filled denser.
Global placement in this OpenROAD treats a region as a hard fence, and the
buffers that repair inserts are not known to stay inside one. The groups
therefore need a trial on a copy of the floorplan before they go into the
flow.

Moving the compare to the bank gains about 230 ps. The compare at the pins
(about 140 ps, as in the compacted trial), a buffered match bit (about
130 ps) and a 1-bit select (about 55 ps) replace 551 ps of broadcast,
select and compare. It puts a 64-bit, 24-to-1 key select into stage 5's
arbitration cycle and adds 256 flops. It is an architecture change and
would need a design review.

Not checked
-----------

* The fixes themselves. No placement with groups or planned trees was run,
  and the gains in the last table are estimates from the trials above.
* The compaction trial moved one context and left cells overlapping. It was
  timed with placement parasitics only.
* The parasitics come from a layout with 10,416 router violations and 547
  shorts (runs record Routing, section First full run). Sign-off's SS, TT and
  FF parasitics are one extraction, and the SRAM views are typical only.
* Hold, TT and FF were not looked at, nor stage 5's timing for the
  bank-side compare.
