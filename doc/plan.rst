Mandola-HJP plan
================

Mandola-HJP is built as one flat level, ``mandola``, on ASAP7 with the metal
stack cut to M1 through M7. Probe rows, build rows and commands arrive on the
ingress stream in the core clock domain (``clk_core``, 800 MHz). A probe row is
hashed, its chain head is read from the head table, and a chain-walk context
follows the chain through four entry banks. The context decides what the row
produces, and the reorder buffer releases the results in probe order on the
egress stream in the NoC clock domain (``clk_noc``, 1.0 GHz). What is seen at
the ports is given in the interface specification. This plan gives how the
block is built and where its sizes and margins come from.

We keep the block flat because the crossbar between the banks and the contexts
is the part most at risk, and any partition line would cut through it. With no
hardened partitions the level carries every target, and the IR-drop limit is
not shared out.

Data path
---------

::

   s_axis -> ingress skid -> dispatch -> hash -> head table -> context array
                                |                              |         ^
                              loader -> head table, banks   request  read data
                                                               v         |
                                                          entry banks 0 to 3

   context array -> completion -> reorder core side -> row store -----+
                              \-> continuation FIFO ------------------+
                                                                      v
                                     reorder NoC side -> egress skid -> m_axis

Each unit in the diagram is a module named after it (``mandola_ingress``,
``mandola_reorder_core`` and so on), and the global flags sit in
``mandola_flags``. The front end, from the ingress to the banks, is gathered in
``mandola_probe_engine``, and the contexts, bank arbiters and completion in
``mandola_context_array``. The reorder core side holds the write queue and the
commit pointer. SRAMs, clock gates and synchronizers are used only through
their wrappers (``mandola_sync``, ``mandola_reset_sync``,
``mandola_clock_gate`` and the memory wrappers).

Pipeline
~~~~~~~~

Edges are numbered from the ingress handshake at edge 1. A probe whose chain
holds one entry and meets no contention takes the path below.

====  ========================================================================
Edge  Registered at this edge
====  ========================================================================
1     Beat taken into the ingress skid. Decode and dispatch work from the skid
      head in the next cycle.
2     Context and reorder slot taken, in probe order. Key, row ID, null flag,
      context, slot and the first half of the hash (40 partial parities).
3     Second half of the hash on the head-table address pins. The SRAM input
      register is the stage register, and no other flop is placed before it.
4     Head word read, head picked by ``bucket[1:0]`` and loaded into the
      context. An invalid head, a null key or flags that decide the row send
      the context straight to done.
5     Bank request, round-robin grant and bank address in one cycle. Each
      arbiter registers the index of the context that it granted.
6     Entry word broadcast, bank select and 64-bit key compare. The context
      captures only when the registered grant names it, and decides its next
      state. A further entry goes back to edge 5, two cycles per entry.
7     Finished context taken onto the row port or an empty-mark port, and
      freed.
8     Write queue writes the row store and sets the done bit.
9     Commit pointer covers the slot.
====  ========================================================================

The commit pointer covers the row at edge 9, which is 8 core cycles after the
handshake, against the specification's limit of 10. The two spare cycles are
left to placement.

Build rows use stages 2 to 4 in the same way. The loader then writes the entry,
with the old head as its next pointer, into bank ``e mod 4`` and writes the
head word back, two cycles per row. The dispatcher issues a build row's head
read only after the previous row's head write, so no head word is forwarded.
Commands wait until all contexts are idle and stages 2
to 4 are empty. A probe behind a build row is held in the dispatcher until the
last head write can be read and the flag copies hold the new values.

The flags "build empty" and "build held a null key" and the join mode are
registered once in ``mandola_flags`` and copied into one register per group of
four contexts. Each copy is a flop of its own whose process carries a keep
attribute, to stop synthesis from merging the copies into one net across the
array.

Throughput
----------

One probe row per core cycle is the ceiling, because the head table is read
once per probe. At 16-byte rows and 800 MHz that is 12.8 GB/s, a quarter of one
HBM3 channel.

A context is held from edge 2 until its result is taken. From the pipeline
table a probe that reads *n* entries holds it for 3 + 2\ *n* cycles, which is 6
cycles at the mean chain length of 1.5. At one probe per cycle about 6 contexts
are therefore busy. Each bank sees 1.5 / 4 = 0.375 reads per cycle. With the
banks taken at random, a read waits on average about 0.375 / (2 x 0.625) = 0.3
cycles for its bank, which adds about half a cycle per probe. The mean need is
about 6.5 contexts. The 24 contexts leave room for the spread of chain lengths
(a chain of eight entries holds its context for 19 cycles) and for bursts of
conflicts. With 8 contexts the mean need is close to the count, so the rate
falls below one probe per cycle.

The row store has one write port, one row per core cycle. In anti-join a probe
writes at most one row, and a probe without a result only sets its empty flag
through one of two empty-mark ports. The write port therefore does not hold
the rate below one probe per cycle. In left outer join each probe writes its
first row through the port and its further rows through the continuation FIFO.
The egress side reads one row per NoC cycle, 1.25 rows per core cycle, which
limits a left outer phase with more rows than that per probe. Its rate is
printed beside the anti-join rate and has no bound.

Memories
--------

========================================  ======================  ============
Instance                                  Macro                   Size (um)
========================================  ======================  ============
``u_head_table/u_ram``                    ``fakeram_256x64``      16.72 x 42.0
``u_bank_0/u_ram`` to ``u_bank_3``        ``fakeram_256x128``     16.72 x 84.0
``u_row_store/u_ram_lo``, ``u_ram_hi``    ``fakeregfile_128x64``  8.36 x 33.6
========================================  ======================  ============

The head table holds 1,024 chain heads, four 16-bit heads per word. A bank word
holds one entry (key, build row ID, next pointer and its valid bit), and entry
``e`` lives in bank ``e mod 4``. The row-store halves hold the low and high 64
bits of 128 result rows. The seven macros cover 6,882 um2. Their pins are on
the left edge in M4. The obstruction covers M1 to M4 only, and signals and the
grid may cross the macros on M5 to M7.

The kit has only a typical view of each macro (access 218 ps). Sign-off
therefore derates them by 10%, to 240 ps. Figures that rest on these models are
estimates. The simulation models in the repository are written by hand with
the pins of the kit's LEF.

Reorder buffer
--------------

A probe reserves the next of 128 slots at edge 2, and contexts finish out of
order. A context with a row passes it through a four-entry write queue into its
slot of the row store, and a context without one sets the empty flag of the
slot. Both set the done bit of the slot. The core moves the commit pointer over
done slots by at most one slot per core cycle, which keeps its Gray count to
one changed bit per cycle, and sends it to the NoC side. The NoC side reads
slots up to the synchronized commit pointer, one per NoC cycle, skips empty
slots and passes rows to the egress skid. Its release pointer returns to the
core as a Gray count, and no slot is reserved while 128 are outstanding. A
trailer takes a slot like a probe, and the egress fills in its result count and
raises ``m_axis_tlast``.

=============================  ==============  ===============================
State                          Size            Domain
=============================  ==============  ===============================
reserve and commit pointers    2 x 8 bits      core, with a lap bit
release pointer                8 bits          NoC, one step per NoC cycle
done bits                      128             core
empty and more-follows flags   2 x 128         written by core, read by NoC
write queue                    4 rows          core
continuation FIFO              4 x 129 bits    core flops, read by NoC
continuation owner queue       NUM_CONTEXTS    core
=============================  ==============  ===============================

A slot's round trip, from reservation through commit, the synchronizer, the
read and the returning release pointer, is about 15 core cycles. The 128 slots
hold back the dispatcher only after the oldest probe has stalled for roughly
110 cycles. The window, not the context count, absorbs long chains and bank
conflicts.

Continuation order
~~~~~~~~~~~~~~~~~~

A left outer probe holds its first match until it knows whether another one
follows. It writes that row into its slot, marked "more follows" if another
match was found. When the commit pointer steps over a slot so marked, the
context that holds the slot joins the owner queue. Only the head of the owner
queue may push into the continuation FIFO, and it leaves the queue when it
pushes its row marked last. A context holds one row at a time and pauses its
walk while it may not push. The NoC side follows a "more follows" slot with
continuation rows up to the one marked last, and then reads the next slot. The
order is thus settled in the core domain, and no context waits for a round
trip between the clocks.

Clocks and resets
-----------------

``clk_core`` (1.25 ns) runs everything up to the row-store write port, and
``clk_noc`` (1.0 ns) runs the row-store read port, the reorder NoC side and the
egress. Both run at 10 ns in shift. The two clocks are asynchronous. Each path
between them is listed below and gets
``set_max_delay 1.0 ns -ignore_clock_latency`` with ``set_false_path -hold``.

================================================  =====  ==============================
Crossing                                          To     Scheme
================================================  =====  ==============================
commit pointer (8 bits)                           NoC    Gray pointer, two-stage sync
release pointer (8 bits)                          core   Gray pointer, two-stage sync
continuation write pointer (3 bits)               NoC    Gray pointer, two-stage sync
continuation read pointer (3 bits)                core   Gray pointer, two-stage sync
row store, empty and more-follows flags           NoC    data behind the commit pointer
continuation FIFO entries                         NoC    data behind its write pointer
``core_rst_n`` by ``u_core_reset_to_noc``         NoC    carried reset, both edges
``noc_side_clear_q`` by ``u_noc_clear_to_core``   core   carried reset, both edges
================================================  =====  ==============================

Reset network
~~~~~~~~~~~~~

Each reset pin goes to a reset synchronizer on its clock
(``u_core_reset_sync``, ``u_noc_reset_sync``) made of two
``DFFASRHQNx1_ASAP7_75t_L`` cells. Its output is asserted asynchronously,
released after two edges and bypassed while ``test_mode`` is high. The logic
uses synchronous reset, because no ASAP7 scan flop has an asynchronous reset.
The NoC register ``noc_side_clear_q`` is high while the NoC domain is in reset
or sees the carried core reset (``core_clear_noc``), and it is carried back
into the core as ``noc_clear_core``.

======================  =======================================================
Signal                  Clears
======================  =======================================================
``core_rst_n``          all core registers except those below. The head-table
                        sweep starts when it is released. It also gates
                        ``s_axis_tready`` directly, and ready falls at once.
``noc_clear_core``      probes in flight (stages past the ingress skid,
                        contexts, completion, owner queue) and, alone, the
                        reorder pointers, done bits and the core side of the
                        continuation FIFO. It holds the registered ready low.
``noc_rst_n``           all NoC registers, the egress skid and the phase
                        state included
``noc_side_clear_q``    NoC pointers, synchronized pointers and read state,
                        but not the egress skid or the phase state
none                    empty flags, more-follows flags and row store, which
                        are written for a slot before the commit pointer
                        covers it
======================  =======================================================

The reorder pointers wait for ``noc_clear_core`` because a core reset alone
must not change what the NoC side may still be reading. The commit pointer
does not step while ``core_rst_n`` is low.

A NoC reset alone lowers the registered ready on the core edge after
``noc_clear_core`` rises. A beat taken on that edge stays in the ingress skid.
Only probe state is cleared, and build rows and commands already taken
complete.

If ``noc_clear_core`` rises while a phase is open, the core marks that phase's
trailer with the abort flag. If it rises with no phase open but with rows not
yet released, the core sends an abort trailer once the clear ends. The egress
side counts a phase as open from the first slot that it reads after a trailer
until it reads the next trailer. A carried core reset in an open phase makes it
send an abort trailer after the beat in its skid is taken.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

A reset must last until its clear has gone round both synchronizers and acted,
so that the block leaves reset in one defined state whatever the order of
release. We allow a two-stage synchronizer three edges of its clock, one of
them for a metastable first stage.

================================================  ================
Step after a core reset is asserted               Worst case
================================================  ================
``core_rst_n`` carried into ``clk_noc``           3 x 1.0 ns
``noc_side_clear_q`` set                          1 x 1.0 ns
carried back into ``clk_core``                    3 x 1.25 ns
reorder pointers and probes in flight cleared     1 x 1.25 ns
total                                             9.0 ns
================================================  ================

A NoC reset alone needs the last three steps, 6.0 ns. The specification's
minimum of 10 ns (eight core cycles, ten NoC cycles) covers both with one NoC
cycle to spare.

Timing budgets
--------------

Each data and handshake port is driven from or captured by a register next to
its edge. The budgets count from the mean clock arrival at the registers, and
insertion delay does not come out of them. ``s_axis_tready`` is held to the
same 680 ps as the ingress inputs, because its wire crosses the same distance,
and ``m_axis_tready`` gets the 400 ps of the egress outputs.

============  ===========  ============  ==================  ===========
Ports         Period (ps)  Outside (ps)  Uncertainty (ps)    Inside (ps)
============  ===========  ============  ==================  ===========
``s_axis_*``  1250         680           37.5                532.5
``m_axis_*``  1000         400           30                  570
============  ===========  ============  ==================  ===========

Stage 6 is the longest path. It runs from the bank clock through the read,
across the crossbar and into the capturing context.

=============================================  ==============
Step                                           Delay (ps)
=============================================  ==============
SRAM access, 218 ps derated by 10%             240
buffered broadcast over about 180 um           about 130
bank select in the context                     55
64-bit key compare                             about 150
next state and setup                           about 100
total, against 1250 - 37.5 = 1212.5            about 680
=============================================  ==============

We set no context radius round the banks. The worst bank-to-context wire is
about 180 um, and the path still closes with more than 500 ps to spare.

Floorplan
---------

The core is a 1.4:1 rectangle at 46% utilization of cells and macros::

   core area = (cell area + 6,880 um2) / 0.46

With the estimate of 6,000 um2 of cells that is 28,000 um2, about
198 x 141 um. Synthesis at 24 contexts gave about 5,910 um2 of cells, so the
core is 27,809 um2. Rounded up to a 2.16 um step, where rows (0.27 um) and
M4 tracks (0.048 um) meet, the core is 200.88 x 142.56 um (1.409:1) inside a
2.16 um margin. The rounding and the cells' site widths leave the measured
starting utilization at 44.7%. Scan flops and placement buffers bring it to
46.5% after placement.

The outline is fixed from RTL freeze on. The die is 205.20 x 146.88 um and
the core 200.88 x 142.56 um, with its lower left corner at (2.16, 2.16) um.
The flow derives these figures from the constants above, not from a later
synthesis, so they stay as they are when the cell area moves.

Data flows west to east. The bank row sits against the north edge and the
context array below it.

=================  ================================================  ======  =====
Macro              Place                                             Orient  Pins
=================  ================================================  ======  =====
head table         north edge, east of a 22.7 um strip for the hash  MY      east
bank 0, bank 2     north edge, west member of each pair              MY      east
bank 1, bank 3     north edge, east member of each pair              R0      west
row-store halves   north-east corner, one below the other            R0      west
=================  ================================================  ======  =====

- The two members of a pair face each other across a 15 um crossbar channel.
  The pairs stand 10 um apart, back to back, and bank 0 stands 15 um east of
  the head-table pins.
- The banks' read-data pins are at the lower end of their pin edges, nearest
  the context array, and the address and clock pins at the upper end.
- The context array, crossbar request logic and evaluator fill the strip under
  the banks, about 54 um high, and the channels. Crossbar and bank wires run on
  M3 to M5, under the grid.
- The reorder commit logic sits west of the row store, and the egress skid at
  the east edge below it.
- Each macro has a 5 um halo.

The ingress pins are on the west edge and the egress pins on the east edge
below the row store. The clocks and resets enter at the south-west corner, and
the scan and test pins are on the south edge next to them.

Power grid
----------

The cell rails on M1 and M2 are drawn as the platform draws them. Straps run
only on M6 (horizontal) and M7 (vertical), and stacked vias tie them to the
rails and to the macros' M4 supply pins. The M7 straps are the block's power
pins. The die is flip-chip with M7 on top, so micro-bumps land on the M7 straps
at 50 um per rail, with VDD and VSS offset by half a pitch.

The specification's limit is 3% of 0.63 V, 18.9 mV per rail, at the slow
corner. The heaviest 50 um bump tile lies over a bank pair, whose two banks
draw 2 x 3 mW x 50/84 = 3.6 mW (5.7 mA) within it. We take the logic at 20 mW,
an estimate of about 0.4 uW per instance, spread over the 21,750 um2 outside
the macros (1.46 uA/um2). The other 828 um2 of the tile then draw 1.2 mA, and a
bump carries about I = 6.9 mA.

The M6 and M7 mesh acts as a sheet of ``R = rho x pitch / width`` per layer,
and the drop from the edge of a bump tile to the bump is::

   dV = (I x Rsq / 2 pi) x (ln(Rt / r0) - 1/2)

Here ``Rsq = sqrt(R6 x R7)``, ``Rt = 50 / sqrt(pi) = 28.2 um`` is the radius of
a disk of the same area as the tile, and ``r0 = 0.17 x sqrt(s6 x s7)`` is the
equivalent radius of the mesh node that takes the bump, with ``s6`` and ``s7``
the strap pitches per rail. M7 is 0.40 ohm/sq and M6 0.38 ohm/sq, and 0.544 um
is the widest strap in the kit's width table. M6 carries one 0.416 um strap per
rail every 3.78 um (seven rows), so R6 = 3.45 ohm. Each M6 strap is centred
on a cell rail of its own net, so that the rail stacks' M6 pads stay inside
it and clear of the other net's straps.

===================================  ========  =========  =======  ==========
M7 straps per rail                   R7 (ohm)  Rsq (ohm)  dV (mV)  of 0.63 V
===================================  ========  =========  =======  ==========
one 0.544 um strap every 10 um       7.35      5.04       15.5     2.5%
two 0.544 um straps every 10 um      3.68      3.56       10.9     1.7%
===================================  ========  =========  =======  ==========

The M7 pitch of 10 um divides the bump pitch, and one strap pair in five of
each rail lies under a bump of that rail. Single straps would leave nothing
for a logic power that is still an estimate, and each rail therefore gets two
straps side by side. The bank tile then stays within 3% up to about 11.9 mA per
bump, which allows about five times the logic estimate. The straps cover about
22% of the M7 area and 22% of the M6 area, and the grid report measures the
share of tracks that they take on each layer.

This sheet model needs the M6 mesh to run over the macros as well. A macro
grid keeps other grids off the layers that its vias pass through, and the
stacks from the macros' M4 pins to M7 pass through M6. The grid is therefore
drawn in two passes: the rails, the M6 mesh and the M7 straps first, then the
macro stacks to M7 on the finished grid. The macros get no M4-to-M6 vias,
because M6 runs parallel to their M4 pins and pdngen would bridge the two
with M5 bars of a width that the kit does not allow.

The tile model leaves out the row store. Its two halves stand at the core's
east edge and draw 5.0 mW each from their Liberty view, over 8.36 x 36 um: the
densest load of the block. Their VSS straps lie under the east column of VSS
bumps, but their VDD current crosses about 22 um of M6 to the nearest VDD bump
column, and north of the top VSS bump row their VSS current runs along two M7
straps only. On the second full run's routed layout the grid report read
24.0 mV on VDD and 26.3 mV on VSS there. The grid is therefore reinforced in
an east strip only: one more M7 strap midway between the pairs, VSS over the
halves and their halo and VDD under the pad of that VDD bump column, and the
M6 straps doubled from 20 um west of the halves to the east edge. The bump
rows are raised 6 um, so that a VDD row crosses each half near its centre.
Figures of the trials stand in the runs record Power grid, sections Row store
corner and Bump rows.

Fed only at the north and south edges, the straps carry the current over the
whole height H = 143 um, and ``dV = J x R7 x H^2 / 8`` for a load J per um2.
With single straps of 0.544 um every 10.8 um, the SRAMs alone spread evenly
give 23 mV (3.7%), and about 5% where they really sit, under the bank row (the
design review, finding 7). With the planned straps and the logic estimate, the
edge feed gives about 21 mV (3.4%). The bump feed is what meets the limit.

Clock tree
----------

Both clocks enter at the south-west corner. Clock nets are routed on M4 to M6,
between and below the M6 straps and under the M7 straps that the bumps land
on, and the nets from the ports to the first branch points have a non-default
rule of double spacing. They keep the minimum width, since the kit's rules
forbid M4 and M6 widths that are even multiples of the minimum and bends in
wide M4.

The clock gates sit at the leaves. An RTL gate can enable registers spread
over the whole core (a context's probe registers reach from the ingress to
the row store), so each gate is copied at global placement. Its registers are
halved along the longer side of their box until every cluster holds at most
20 registers within a half perimeter of 36 um, and each cluster gets an
``ICGx4`` copy at its centre that drives it directly. A copy with 20
registers over that span loads its output with about 25 fF, which gives about
45 ps of slew at TT, under sign-off's 60 ps. A lone register far from the
rest of its gate keeps a copy of its own. The tree builder then builds only
the port nets, on ``BUFx16f`` and ``BUFx12`` in clusters of up to 30 sinks
within 50 um, with the gate copies and the ungated registers as its sinks. It
balances the gate inputs against the registers with the gates' own insertion
delay. Its clustering does not hold to the 50 um everywhere: a sink left
further than that from its leaf buffer is moved afterwards to the nearest
leaf buffer of the same clock that drives sinks of its kind (gates or
registers), which adds no buffer and so leaves the branches' load as built
(design review, row R8).

The builder can also leave a branch buffer away from the leaves it drives.
On the first release 1.4 run two level-4 buffers of the north-east quadrant
stood 71 and 103 um from the centroid of their loads, south-west of the
channel that their leaves fill, and their registers set both clock figures.
After the tree, a branch buffer more than 40 um from the centroid of its
loads therefore moves to the point that makes its longest wire shortest,
between its driver and its loads (runs record Clock trees, section Branch
buffers).

The SRAM clock pins are on the register tree and balanced with the registers,
not on a separate macro tree. Each SRAM clock pin has a buffer of its own
(a ``BUFx16f``, as the leaves, from release 1.4) under the macro, fed two
levels above the leaf of the nearest register, because the pins sit high on
the banks' inner edges in channels too narrow for a cell. Its long wire is
what the placement estimates read worst: on release 1.4's tree they put the
bank pins at 292 ps, amid the registers, where the extracted routing puts
them at 236 to 265 ps. The ECO stage therefore sizes these buffers from the
extracted arrivals, before its repair: a pin whose arrival would stretch its
clock's skew beyond 72 ps (the target less 8 ps for the final route) takes
the size, from ``BUFx8`` to ``BUFx24``, that brings it earliest inside that
window, and every other pin keeps its ``BUFx16f``, since an early SRAM clock
gives the read paths time (runs record Clock trees, section SRAM clock
buffers).

The farthest core sink is a bank clock pin at the north edge, about 300 um of
wire from the corner. The tree reaches it through the port, five buffer
levels and the gate copy, at about 60 ps a level at SS, which is about 320 ps
against the target of 350 ps. Skew is held within 80 ps per domain.

The NoC clock has few sinks, all near the east edge. Both flops of the NoC
reset synchronizer are moved to the egress port registers before the tree,
so that they share a leaf with them and meet the port skew limit. The NoC
insertion delay has no target, because the port budgets count from the mean
arrival and the crossings ignore clock latency.

Metal stack
-----------

A script in the flow writes the seven-layer platform under ``build/`` from the
installed kit at build time. It takes the technology LEF, the router layer set,
the tracks, the RC settings and the extraction rules, and leaves out M8, M9,
V7, V8 and everything above them. The DRC and LVS decks are used as shipped.
Signals route on M2 to M7, and sign-off reads the derived LEF.

Scan and test
-------------

There are eight chains. Chains 0 to 6 hold ``clk_core`` flops and chain 7
holds ``clk_noc`` flops, and no chain crosses between the clocks. The reset
synchronizers and the first stages of the clock-domain synchronizers (the
``stage_0`` register of each ``mandola_sync`` instance) are not scan flops,
and no chain ends on one. The flow swaps the other flops to scan flops and
stitches the chains by location within each domain at global placement. Once
the clock tree is built, the chains are stitched again with the flops of each
leaf clock net kept together, so that few shift links cross between leaves
and hold repair pads only those. The clock gates take ``scan_en`` as test
enable.

``scan_en`` reaches about 7,400 pins, the gate copies included. It gets a
buffer tree of its own at global placement (leaf buffers for up to 28 pins,
then branch and trunk levels), and every ``scan_in`` and ``scan_out`` port
has a buffer, placed by the stitch beside its pin. In
shift both clocks run at 100 MHz with ``test_mode`` high, and the shift and
capture paths are timed at 10 ns. ``scan_en`` feeds the registers of both
clocks from one tree, so it is bounded from its port to 1.0 ns with clock
latency ignored and has no hold check, like the resets. Timed against either
clock with the tester's half period, its paths into the other clock's
registers would fall under the crossing bound. The flow times it the same
way. The flow overrides the platform's don't-use list, which holds the scan
flops and clock gates.

Spare cells
-----------

The base layout carries groups of spare cells, so that a later functional
change can be made in metal alone. The flow places them at global placement,
after the scan stitch, on a regular grid over the standard-cell area. That
area is the rows, which stop at every macro's 5 um halo. The crossbar
channels between the banks have no rows and get no spares. Every spare input
is tied to a tie cell of its group and every output is left open.

Each group holds the kinds below, all LVT and all cells that the flow may use.
The flops are the flow's scan flop, so that a flop taken into use joins a
chain by wiring alone. ``BUFx2`` is the cell that the flow's hold repair uses
(1,809 hold buffers in release 1.3). Inverters, buffers, ``NAND2`` and
``NOR2`` come in two strengths, since a change may have to drive far: ECO 1
needed an ``INVx3`` for its 140 um mode net.

================================================================  =========  =======================
Kind                                                              Per group  Use
================================================================  =========  =======================
``SDFHx1``                                                        3          registers
``NAND2x1``                                                       3          logic
``NOR2x1``, ``AO21x1``                                            2 each     logic
``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``                1 each     logic
``NAND2x2``, ``NOR2x2``                                           1 each     logic driving far
``INVx1``                                                         2          inversion
``INVx3``                                                         1          inversion driving far
``BUFx2``                                                         4          hold repair, short nets
``BUFx4``                                                         1          long nets
``TIEHIx1``, ``TIELOx1``                                          1 each     the group's ties
================================================================  =========  =======================

A group is sized to hold a change of ECO 1's size on its own. ECO 1 added 3
registers, 14 gates and 6 buffers in one region, and a group has 3 flops, 16
gates and 5 buffers, 26 cells of 3.16 um2 with its tie pair. The pattern
below sets the number of groups, about 1% of the design's cells. We keep to
about 1%, since every spare takes sites and leakage for a change that may not
come.

Reach
~~~~~

A spare must drive its new net inside the slew limit at SS. Sign-off holds
slews to Liberty's ``max_transition`` of 320 ps (the constraints set no lower
limit), and the flow repairs to a 10% margin, 288 ps. We modelled each spare
kind at SS with OpenSTA (``make spare-reach``): the cell drives a straight
wire with four ``NAND2x1`` inputs at its far end, with its own input at
288 ps. The wire takes the mean of the flow's fitted M3 and M4 RC (runs
record, Wire parasitics), 31.4 ohm/um and 0.184 fF/um, since a route runs on
both. The length L at which the far pins reach 288 ps:

======================================  =========
Spare                                   L (um)
======================================  =========
``NAND2x1``, ``INVx1``                  72
``OAI22x1``, ``NOR2x1``                 74 to 75
``AOI21x1``, ``AOI22x1``, ``OAI21x1``   75
``AO21x1``, ``SDFHx1``                  91 to 92
``NAND2x2``, ``NOR2x2``                 121 to 122
``INVx3``, ``BUFx2``                    138 to 142
``BUFx4``                               166
======================================  =========

A change near a point takes its spare from a group at distance d. The new
net from the spare runs back to the loads about the point, and the net from
the source runs out to the spare, so each carries d and the spread of its
pins. We give d half of the smallest spare's reach: D = L / 2 = 36 um in
Manhattan distance, measured to the farthest cell of the group. Every point
of the standard-cell area must have a complete group within D.

Pattern
~~~~~~~

The grid points stand in rows, with every other row offset by half the
column step, so that the Manhattan diamonds of the points tile the area. Such
a grid reaches (column step + row step) / 2. The flow keeps every point of
the rows within 30 um of a grid point, which leaves 6 um of D for the group's
own extent (four rows about 3 um wide) and for legalization, and keeps the
points 2 um inside the rows' edges. The flow takes the fewest steps that
divide the core evenly within that reach. A point that falls off the rows
moves to the nearest free place on them, and is dropped where the other
points still cover the area. A spot that the grid leaves bare gets a point of
its own. The section As built gives the count on the release layout.

At the legalization after placement repair each spare keeps three free
sites on either side. Packed, a group's 26 cells took about 5 um2, with
every input on one of two tie nets and over 500 signal pins in a 5 x 5 um
bin; spaced, the group covers about 13 um2 with logic between its cells.

Use
~~~

A change takes its cells from the nearest group, and from the next one when
a kind runs out. The next group in a row stands about two grid steps away,
beyond D, so such a cell gets the drive of an x2 or stronger kind.

- Bank address, enable and clock pins lie 78 to 89 um from the nearest row,
  up the crossbar channels, beyond every x1 spare's reach. A change that
  ends on such a pin keeps the existing driver or ends on ``NAND2x2``,
  ``NOR2x2``, ``INVx3``, ``BUFx2`` or ``BUFx4``.
- A spare at distance D costs about 90 ps at SS on the path through it
  (a ``NAND2x1`` fed from and driving pins 38 um away, against 2 um). A path
  with less than 100 ps of slack takes its spare within about 15 um, or is
  not changed in metal alone.
- A spare flop takes its clock from the driver end of the nearest leaf net
  of its clock (a clock gate copy's output). In a model at TT a 38 um branch
  there added about 10 ps to the clock-pin slew of the leaf's farthest
  register, which keeps release 1.3's 47.0 ps under sign-off's 60 ps. The
  same branch from the far end of the cluster read 93 ps. The flop joins a
  chain through its ``SI``, ``SE`` and ``QN`` pins, with ``SE`` from the
  nearest leaf of the scan enable tree.
- Hold repair uses the group's ``BUFx2`` cells, four a group.

Protection
~~~~~~~~~~

The gates, the tie cells and the tie nets are ``dont_touch``, so no repair
resizes, buffers or removes them. The flops are not, since a ``dont_touch``
flop stops the tree builder. Their clock pins, scan enables and data inputs
are tied low, so no clock reaches them and no timing path passes through them.
They stay off the scan chains and out of the clock figures: the stitch after
the tree, the target check, the scan shift simulation, the clock measurement
and the CI's check for unclocked registers leave every ``spare_*`` flop out.
Cells are named ``spare_<group>_<kind>_<index>``, with ``spare_<group>_TIEHI``
and ``spare_<group>_TIELO``.

The target check holds the pattern on the placed and the final database:
every group complete, every spare LVT, ``dont_touch`` on the gates and ties and
not on the flops, every input on a tie net of its group, every output open,
and every point of the rows, sampled every micron, within D of a complete
group. Its planted faults include a copy with the group at the south-west
corner removed, which the check must fail.

ECO 2: ignored-beats flag
-------------------------

Release 1.5 adds trailer bit ``[54]`` (interface specification, Egress
beats) to release 1.4 in metal alone. Every cell of release 1.4 stays where
it is, with its size, and the change takes ten spare cells. Only the nets
that the patch touches are routed again, on M2 to M4, so the masks from V4
up stay as they are.

Register level
~~~~~~~~~~~~~~

The dispatch unit gets two registers (``eco/eco2/rtl.patch``):

======================  ==============================================  =====================
Register                Next state                                      Spare flop
======================  ==============================================  =====================
``ignored_seen``        0 in core reset or when a trailer is issued,    ``spare_16_SDFHx1_0``
                        1 when an ignored beat is executed, else held
``trailer_ignored``     ``ignored_seen`` when a trailer is issued,      ``spare_16_SDFHx1_2``
                        else 0 in core reset, else held
======================  ==============================================  =====================

Bit 54 of the row data is ``trailer_valid ? trailer_ignored :
array_row_data[54]``, as the trailer's other fields are.

Gate level
~~~~~~~~~~

The netlist patch (``eco/eco2/netlist.patch``) names each spare pin and the
net it joins. It reads four nets of release 1.4 whose function we proved by
enumerating their cones over the registers that feed them:

- ``_44605_`` is ``probe_end_go | ignored_go`` at the ingress head (12
  registers in its cone, all 4,096 states).
- ``net5816`` is ``rst_n & ~trailer_issue``, the probe count's keep term.
- ``_36115_`` is ``trailer_issue``.
- ``net7935`` is ``~trailer_valid``, and drives the AND gates of the row
  data.

A scan flop has only ``QN``, so each new flop stores the inverse of its
register and its ``QN`` is the register. Holding ``trailer_ignored`` with
``net5816`` needs no inverter and clears the copy in a core reset that
issues no trailer, which the register patch states too. The copy has no
effect outside a trailer, since ``trailer_valid`` falls in reset. The clear of ``ignored_seen``
covers ``probe_end_go``, so the cone output ``_44605_`` serves as
``ignored_go``:

- ``ignored_seen``: D = OAI21(``ignored_seen``, ``_44605_``, ``net5816``)
- ``trailer_ignored``: D = AOI22(``_36115_``, ``ignored_seen``,
  ``net5816``, ``trailer_ignored``)
- bit 54: INV(NOR2(``row_data[54]``, NOR2(``net7935``,
  ``~trailer_ignored``))), where ``row_data[54]`` is the output of AND gate
  ``_53476_`` (``~trailer_valid & array_row_data[54]``).

``_44605_`` lies at the ingress in the west, 141 um from the flag as the
crow flies. Below M5 the way runs round the south of the banks, which block
M1 to M4, and measures about 210 um, more than a ``BUFx4``'s reach of
166 um. A ``BUFx4`` beside ``_44605_`` and a second one in group 12, south of
the banks, split it into two legs of about 110 um. Both flops hang on the
register tree's leaf 16 (``clknet_leaf_16_clk_core_regs``, the nearest, with
its buffer 7 um away) and on ``scan_enable_leaf_231``. They join the chain
between ``trailer_count[6]`` and ``probe_count[6]``, two flops of that leaf
1 um away, so that chain grows by two.

==========================  =====  =======  ==================================
Spare                       Group  Kind     Use
==========================  =====  =======  ==================================
``spare_17_BUFx4_0``        17     BUFx4    ``_44605_`` carried east
``spare_12_BUFx4_0``        12     BUFx4    repeater south of the banks
``spare_16_OAI21x1_0``      16     OAI21    ``ignored_seen`` next state
``spare_16_SDFHx1_0``       16     SDFHx1   ``ignored_seen``
``spare_16_AOI22x1_0``      16     AOI22    ``trailer_ignored`` next state
``spare_16_SDFHx1_2``       16     SDFHx1   ``trailer_ignored``
``spare_21_INVx1_0``        21     INV      ``~trailer_ignored``
``spare_21_NOR2x1_1``       21     NOR2     ``trailer_valid & trailer_ignored``
``spare_21_NOR2x2_0``       21     NOR2     bit 54, inverted
``spare_21_INVx3_0``        21     INV      bit 54 to the row store
==========================  =====  =======  ==================================

The patch changes 23 nets. The lengths below are half-perimeters of the
pins after the patch. A net that only gains a pin keeps its wiring and gets
a branch.

====================================  ====  ========  ==========================
Net                                   Pins  HPWL um   Change
====================================  ====  ========  ==========================
``eco2_end_or_ignored_west``          2     109.7     new, ``BUFx4`` to ``BUFx4``
``eco2_end_or_ignored``               2     107.7     new, ``BUFx4`` to OAI21
``eco2_trailer_ignored``              4     54.3      new, flag to group 21
``eco2_row_data_54``                  2     20.4      new, to ``wdata_in[54]``
``eco2_ignored_seen`` and 5 others    2-4   0.7-2.6   new, inside a group
``net7935``                           35    64.6      gains a pin
``_36115_``                           7     30.9      gains a pin
``net5816``                           27    25.5      gains two pins
``clknet_leaf_16_clk_core_regs``      34    17.7      gains two clock pins
``row_data[54]``                      2     16.1      now ends on the NOR2
``scan_enable_leaf_231``              31    11.6      gains two pins
``_44605_``                           3     10.3      gains a pin
``_00987_``                           4     4.3       scan link, now to the flop
five tie nets of groups 12 to 21      5-42  4.5-7.8   lose the taken inputs
====================================  ====  ========  ==========================

The wiring needs M2, M3 and M4 with vias V1 to V3 (M1 only where the router
patches a pin). V4 and every mask above stay as they are.

Timing
~~~~~~

Bit 54 enters the row store's write data at its last gate. ``_53476_``
stands 9 um from the macro pin, and the nearest group (21) is 15 um from it,
inside the rule of use for a path under 100 ps of slack. The data passes a
``NOR2x2`` and an ``INVx3``, and the trailer term waits at the NOR's other
input, made from a register and ``~trailer_valid`` long before the data
arrives. That path had 58.8 ps at SS in release 1.4's sign-off, 35 ps more
than the limiting path into bit 58, which the change does not touch.

We estimated each new or lengthened path on release 1.4's final database
(``flow/eco2/estimate.tcl``): the patch is applied in memory and every net is
estimated from the placement, before and after, with the flow's fitted RC.
The change in slack is added to release 1.4's sign-off figure. Placement
estimates give 0.63 to 0.76 of the extracted wire delay (runs record, Wire
parasitics), so these figures are optimistic by about a third of the wire
part, a few picoseconds here.

================================================  ==========  =============  ===========
Path, setup at SS                                 Sign-off    Estimate       Estimated
                                                  1.4 (ps)    before/after   (ps)
================================================  ==========  =============  ===========
``_53476_`` to ``wdata_in[54]``                   58.8        122.4 / 83.0   +19.4
``_44605_`` to the ingress (worst)                593.2       524.9 / 514.4  +582.7
``_36115_`` to the trailer fields (worst)         511.1       409.9 / 379.0  +480.2
``net5816`` to the probe count (worst)            487.1       399.7 / 395.4  +482.8
``net7935`` to the row data (worst)               603.0       599.5 / 549.7  +553.2
``_44605_`` to ``ignored_seen``                   new         428.8          +428.8
``ignored_seen`` to ``trailer_ignored``           new         444.1          +444.1
================================================  ==========  =============  ===========

Hold at FF on the placement estimate: ``wdata_in[54]`` 31.8 ps, now from the
``trailer_ignored`` flop (81.1 ps in release 1.4's sign-off, from another
start); the two flops' D inputs 27.9 and 29.0 ps, their scan inputs 18.7
and 20.0 ps, and ``probe_count[6]``'s scan input 43.6 ps. No
path needs a hold buffer. Spare ``BUFx2`` cells of groups 16 and 21 stay
free for one.

ECO 3: trailers across resets
-----------------------------

Release 1.6 mends three ways in which a reset lost the trailer or abort
trailer that closes a phase (interface specification, Resets), in metal
alone on release 1.5's database. Every cell stays where it is, with its size,
the change takes 14 spare cells, and only the nets that the patch touches are
routed again, on M2 to M4.

Causes
~~~~~~

- A trailer issued in core cycle T holds a reserved slot from T+1, but
  ``rob_unreleased`` is registered from the pointers and shows it only from
  T+2. A NoC reset's clear that reached the core in T+1 dropped the trailer,
  and with no phase open and every earlier slot released no abort trailer
  was set pending. The same held for an abort trailer issued in T.
- The egress side closed its phase when the trailer was accepted, also into
  the skid entry. A core reset's clear empties the skid entry, so a trailer
  waiting there behind the presented beat was lost, and so was an abort
  trailer of the egress side in that place.
- The egress side's own abort trailer takes no reorder slot, and neither does
  a trailer whose tag a core reset's clear has taken, so the core side cannot
  see either in a NoC reset, which cleared them.

Register level
~~~~~~~~~~~~~~

The changes (``eco/eco3/rtl.patch``):

- Dispatch: the rise of the carried clear sets ``abort_trailer_pending`` when
  no phase is open and ``rob_unreleased | trailer_valid``.
- Egress: in a clear, ``abort_pending`` also takes ``abort_lost``, that is a
  trailer in the skid entry (``skid_valid & skid_last``), or a debt with the
  output register empty and no core reset carried (``abort_owed & ~out_valid
  & ~core_clear``).
- Egress: a new register, ``abort_owed``, holds the debt.

=================  ==================================================  ====================
Register           Next state                                          Spare flop
=================  ==================================================  ====================
``abort_owed``     0 when ``core_clear`` is high with the output        ``spare_9_SDFHx1_0``
                   register empty and no abort trailer pending, else
                   ``abort_pending``, or an untagged beat in the skid
                   entry, or an untagged trailer presented, or the
                   debt held in a NoC reset
=================  ==================================================  ====================

A beat without a tag in the skid entry is always the egress side's abort
trailer. In the output register it can also be a beat whose tag a clear has
taken, so there only a trailer counts. The debt is read from the register's
state before the edge, so it ends one cycle after the take, and a NoC reset
in that cycle repeats the trailer, as the specification allows for a
trailer sent just before the reset. The debt lives through a NoC reset
alone, and the clear that follows the reset sets ``abort_pending`` from it
unless the carried core reset has arrived.

Gate level
~~~~~~~~~~

The netlist patch (``eco/eco3/netlist.patch``) names each spare pin and the
net it joins. It reads these nets of release 1.5 (release 1.4's, which ECO 2
does not touch), whose function equiv proves with the rest of the netlist
against the resynthesized patched RTL:

- ``_44389_`` is ``rob_unreleased`` at the B input of AND4 ``_85162_``, whose
  output sets ``abort_trailer_pending``, and ``_09767_`` is
  ``trailer_valid``.
- ``_85726_`` is OA21(``~phase_open``, ``~noc_side_clear_q``, keep term), and
  NOR2 ``_85727_`` of its output and ``~rst_n`` (``net7627``) is the D input
  of ``abort_pending``.
- Egress register outputs: ``egress_ready`` (``~skid_valid``), ``_10481_``
  (``skid_valid``), ``_06455_`` (``~skid_last``), ``_00196_``
  (``~skid_tagged``), ``_06460_`` and ``_10461_`` (``~out_valid`` and
  ``out_valid``), ``_00321_`` (``~out_last``), ``_45209_`` (``out_tagged``),
  ``_10485_`` (``abort_pending``) and ``_00223_`` (``~phase_open``), with
  ``core_clear_noc`` from its synchronizer.

A scan flop has only ``QN``, so ``abort_owed``'s flop takes the next state
and gives ``~abort_owed``:

- ``rob_unreleased | trailer_valid``: INV(NOR2(``_44389_``, ``_09767_``)) to
  ``_85162_``/B.
- ``abort_lost``: OAI22(``~skid_valid``, ``~skid_last``, ``~abort_owed``,
  NAND2(``~out_valid``, INV(``core_clear_noc``))), and
  NOR2(INV(``~phase_open``), ``abort_lost``) to ``_85726_``/A1, which folds
  ``phase_open | abort_lost`` into the clear branch.
- ``abort_owed``: D = AOI22(``core_clear_noc``, NOR2(``out_valid``,
  ``abort_pending``), AOI21(``skid_valid``, ``~skid_tagged``,
  ``abort_pending``), AOI21(``~rst_n``, ``abort_owed``, NOR2(``~out_last``,
  ``out_tagged``))).

The flop hangs on ``clknet_4_4_0_clk_noc_regs``, the leaf of ``out_tagged``
and ``skid_valid`` (its nearest sink 4 um away), takes
``scan_enable_leaf_181``, whose nearest pin is 0.7 um away, and joins chain 7
between ``out_tagged`` and ``skid_valid``, so that chain grows by one.

==========================  =====  =======  ========================================
Spare                       Group  Kind     Use
==========================  =====  =======  ========================================
``spare_14_NOR2x1_0``       14     NOR2     ``~(rob_unreleased | trailer_valid)``
``spare_14_INVx1_0``        14     INV      ``rob_unreleased | trailer_valid``
``spare_8_INVx1_0``         8      INV      ``~core_clear_noc``
``spare_9_NAND2x1_0``       9      NAND2    ``out_valid | core_clear_noc``
``spare_9_OAI22x1_0``       9      OAI22    ``abort_lost``
``spare_9_INVx1_0``         9      INV      ``phase_open``
``spare_9_NOR2x1_0``        9      NOR2     ``~(phase_open | abort_lost)``
``spare_9_AOI21x1_0``       9      AOI21    no abort trailer pending or in the skid
``spare_8_NOR2x1_1``        8      NOR2     untagged trailer presented
``spare_9_INVx1_1``         9      INV      ``abort_owed``
``spare_8_AOI21x1_0``       8      AOI21    nothing keeps the debt
``spare_8_NOR2x1_0``        8      NOR2     output register empty, nothing pending
``spare_9_AOI22x1_0``       9      AOI22    ``abort_owed`` next state
``spare_9_SDFHx1_0``        9      SDFHx1   ``abort_owed``
==========================  =====  =======  ========================================

The patch changes 35 nets: 14 new ones inside and between groups 8, 9 and
14, 14 nets that gain a pin and keep their wiring with a branch, three that
are routed again because a pin left them (``_00162_``, ``_00223_`` and
``_44389_``), and four tie nets of the three groups. The longest half-perimeters are
``egress_ready`` (71.8 um, 31 pins) and ``_09767_`` (63.4 um, 39 pins); the
longest new net is ``eco3_abort_keep_n``, 19.2 um from group 9 to
``_85726_``.

Timing
~~~~~~

Every changed path is short against its period. On release 1.5's database
with its sign-off parasitics (``make eco3-estimate``), the patch applied in
memory moved no endpoint below 490 ps of setup at SS or 24 ps of hold at FF.
Measured on the release 1.6 layout (``make eco3-paths``):

============================================  ===========  ===========
Path                                          Setup at SS  Hold at FF
============================================  ===========  ===========
``abort_pending`` next state                  +646.8 ps    +55.3 ps
``abort_owed`` next state                     +572.4 ps    +31.6 ps
``abort_owed`` scan input                     +861.1 ps    +22.8 ps
``skid_valid`` scan input (after the flop)    +857.7 ps    +28.3 ps
``abort_trailer_pending`` next state          +597.4 ps    +49.5 ps
``out_valid`` to ``m_axis_tdata`` (port)      +180.7 ps    unchanged
============================================  ===========  ===========

The port path slows by 41.5 ps (222.2 ps in release 1.5's sign-off), since
``out_valid`` and its inverse each gain an input. The block's worst paths
stay release 1.4's.

ECO 4: an open phase kept through a NoC reset
---------------------------------------------

Release 1.7 mends one more way of losing a phase's end (design review, row
N1 of ECO 3), in metal alone on release 1.6's database. Every cell stays
where it is, with its size, the change takes six spare cells, and only the
nets that the patch touches are routed again, on M2 to M4.

Cause
~~~~~

The egress side cleared ``phase_open`` in a NoC reset and in the clear that
follows it, while the phase went on at the core side with its trailer due to
carry the abort flag. A core reset later, before ``PROBE_END``, discarded the
phase on the core side, and at its clear the egress side found no phase open
and sent no abort trailer, although rows of the phase were at the host. No
other egress register that a NoC reset clears records a phase.

Register level
~~~~~~~~~~~~~~

The change (``eco/eco4/rtl.patch``) adds one register to the egress side.

=================  ==================================================  ====================
Register           Next state                                          Spare flop
=================  ==================================================  ====================
``phase_kept``     0 while ``core_clear`` is high, else                ``spare_9_SDFHx1_1``
                   ``phase_open`` or, in a NoC reset, itself
=================  ==================================================  ====================

In the clear, ``phase_open`` takes ``phase_kept & ~core_clear`` in place of
0. After a NoC reset alone the clear lasts one cycle with ``phase_kept``
high, so the phase is open again when the clear ends. A clear that a core
reset causes always follows a cycle with ``core_clear`` high, so
``phase_kept`` is 0 there, and the phase becomes a pending abort trailer as
before. The register follows ``phase_open`` in every cycle rather than only
in the reset, so that a reset that reaches one of the two flops an edge
before the other loses nothing (design review, Review of ECO 4, F1).

Resets that overlap count as asserted together. A carried core reset that
reaches the egress side during the NoC reset or in its clear cycle drops the
kept phase, which covers the overlaps down to the synchronizers' resolution
of about one NoC cycle. A core reset that begins just after the NoC reset
ends can fall in the same cycle, and the specification lets a core reset
that begins less than 20 ns after a NoC reset ends discard this abort
trailer.

Gate level
~~~~~~~~~~

The netlist patch (``eco/eco4/netlist.patch``) reads these nets of release
1.6, whose function equiv proves with the rest of the netlist against the
resynthesized patched RTL:

- ``_08736_``, NOR2 ``_85911_`` of the clear (``net7111``) and the inverse
  of the phase update, is the D input of ``phase_open`` before the ECO.
- ``net7627`` is ``~rst_n``, ``net8863`` is ``~noc_side_clear_q``,
  ``_00000_`` is ``~rst_n | core_clear_noc`` (the D input of
  ``noc_side_clear_q``), ``_00223_`` is ``~phase_open`` and
  ``core_clear_noc`` comes from its synchronizer.

Since ``clear & rst_n`` equals ``noc_side_clear_q & rst_n``, the new term of
``phase_open`` is ``phase_kept & noc_side_clear_q & rst_n & ~core_clear``:

- ``phase_kept``: D = AOI22(``~phase_open``, NAND2(``~rst_n``,
  ``phase_kept``), ``core_clear_noc``, ``core_clear_noc``), the flop giving
  ``~phase_kept`` and an inverter ``phase_kept``.
- ``phase_open``: D = AO21(``phase_kept``, NOR2(``~noc_side_clear_q``,
  ``~rst_n | core_clear_noc``), ``_08736_``).

The flop hangs on ``clknet_4_4_0_clk_noc_regs``, the leaf of ECO 3's flop
1.3 um away, takes ``scan_enable_leaf_181`` as that flop does, and joins
chain 7 between it and ``skid_valid``, so that chain grows by one.

==========================  =====  =======  ========================================
Spare                       Group  Kind     Use
==========================  =====  =======  ========================================
``spare_9_NAND2x1_1``       9      NAND2    ``rst_n | ~phase_kept``
``spare_8_AOI22x1_0``       8      AOI22    ``phase_kept`` next state
``spare_9_SDFHx1_1``        9      SDFHx1   ``phase_kept``
``spare_8_INVx1_1``         8      INV      ``phase_kept``
``spare_9_NOR2x2_0``        9      NOR2     NoC clear with the reset over and no
                                            core reset carried
``spare_9_AO21x1_0``        9      AO21     ``phase_open`` next state
==========================  =====  =======  ========================================

A trial route with the NOR2x1 spare of group 9 left a short on M2 between
its output and a held scan net (``_04840_``) that runs over its pin, so the
patch takes the group's NOR2x2.

The patch changes 18 nets: six new ones in groups 8 and 9, seven nets that
gain a pin and keep their wiring with a branch, ``_08736_`` and
``eco3_abort_owed_n``, which are routed again because a pin left them, and
three tie nets of the two groups.

Context count
-------------

``NUM_CONTEXTS`` was planned at 16. Values from 8 to 32 in steps of four are
legal, since each flag copy serves a group of four. The count moves the area
more than any other choice, at about 1,830 cells a context.

We synthesized the full design at 16, 24 and 32 contexts and took the count
that comes nearest the planned 48,000 instances. At 16 the design had 33,770
cells and at 24 it had 48,404, so ``NUM_CONTEXTS`` is 24. Sixteen contexts
already sustain one probe per cycle in the workload run, so the extra eight
add headroom for longer chains and bank conflicts. The runs record gives the
synthesis reports behind these counts.

Project measurements
--------------------

Sign-off checks timing, layout, power and IR drop, and holds the testbench
figures to the specification's goals. The level is flat, so its timing is
already flat timing. The project's scripts measure the rest:

- utilization, keep-outs, pin sides, macro orientation, scan chains and
  routing layers of the placed design, held to this plan in CI
- skew and insertion delay per clock domain
- the share of SLVT cells, at most 32%
- a layer count of the final GDS, with no shape above M7
- the grid report, with the drop per rail, the share of M6 and M7 tracks that
  the grid takes, and the drop when fed at the north and south edges only
- a scan shift simulation through all eight chains
- a four-state simulation in which no control output is unknown after reset
- the final database's pin table against the integration notes' pin order,
  and the hand-off LEF's outline and pins against an earlier release's, so
  that the top's abstract stays valid

Apart from the section As built, measured results are kept in the runs record
and the README.

As built
--------

Figures of the release 1.2 layout, from its release run at commit c132744
(runs record, Release run, section Release 1.2: fourth release run). Up to
the ECO stage it is the release 1.1 layout byte for byte; the final stage
leaves out bank 3's partial grid stacks. Release 1.3 (ECO 1) follows in its
own subsection below.

- Floorplan: die 205.20 x 146.88 um and core 200.88 x 142.56 um as frozen;
  seven macros where the section Floorplan puts them; 48,706 cells with
  6,866 um2 of cell area.
- Clocks: 6,264 ``clk_core`` and 406 ``clk_noc`` sinks. At SS, ``clk_core``
  insertion 318.6 ps and skew 67.0 ps, against the 350 and 80 ps planned;
  ``clk_noc`` skew 30.6 ps. Port skew 23.1 and 9.9 ps against 62.5 and
  50 ps; clock-pin slew 46.1 ps at TT. After the tree, sinks that the tree
  builder left more than its 50 um cluster diameter from their leaf buffer
  move to the nearest leaf buffer of their kind (release 1.0 missed skew and
  insertion through one such gate copy, 171 um from its buffer).
- Timing at sign-off: ``func`` setup +30.5 ps at SS, ``shift`` setup
  +27.7 ps, hold +12.1 ps at FF. The flow repairs with 20 ps of setup and
  15 ps of hold margin after the tree and at global routing, and with 15 and
  10 ps in the ECO, whose second round puts repeaters on the nets that the
  extracted routing reads over 90% of the slew limit (from release 1.4 also
  a repeater beside a driver that stands more than 36 um, half an x1 cell's
  reach, from its halfway repeater).
- Power grid, the first stack-change result: sign-off's ir drops VDD
  16.7 mV and VSS 15.2 mV at SS fed at the bumps, against 18.9 mV, with
  35.0 mW on the workload. The grid report on the final database with power
  on M6 and M7 only drops VDD 17.5 mV and VSS 17.9 mV (2.8%), and 35.7 and
  36.8 mV fed at the north and south edges only. The straps take 49.7% of the M6 tracks
  (34.1% of their length, the east strip's doubled straps being counted on
  every track they touch) and 30.1% of the M7 tracks. The tile model above
  gave 10.9 mV for a bank tile; the row store at the east edge, outside that
  model, sets the worst drop.
- Metal stack, the second stack-change result: the final GDS holds 38
  layers with shapes and none above M7 (``make gds-layers``). Signals use M2
  to M7, with 2,977 um of wire on M7.

- Flag copies: synthesis merged each flag's six group copies into one
  register despite the keep attribute (``group_build_null_q[0]`` drives
  ``[1]`` to ``[5]`` through buffers in the synthesized netlist), so each flag
  reaches the 24 contexts from one register through the flow's buffer tree.
  The paths from the flags pass at sign-off, but the copies that the section
  Data path describes are not in the layout of releases 1.2 and 1.3. The
  RTL of release 1.4 keeps them (section RTL freeze).

Limiting paths
~~~~~~~~~~~~~~

The paths below limit each mode and corner on the release layout. Slacks come
from sign-off's timing reports. The split into cells and wire, the clock
arrivals and the distances come from sign-off's own timing script run again
on the same database and parasitics with longer reports; distances are
Manhattan distances between pin centres, not routed lengths.

.. list-table::
   :header-rows: 1
   :widths: 14 8 34 10 34

   * - Mode, corner
     - Check
     - Path
     - Slack
     - Why it limits
   * - ``func``, SS
     - setup
     - NoC reset synchronizer (``u_noc_reset_sync.u_second``) to
       ``m_axis_tdata[127]``
     - +30.5 ps
     - The reset's ``test_mode`` bypass gate is placed at the south-west
       corner beside the reset pins, so a reset that starts and ends at the
       east edge (24 um apart) crosses the die twice, about 419 um: 417 ps
       in ten cells and 131 ps of wire, against 579 ps inside the block. Its
       last buffer drives all 53 gating gates, and 70 of the 131 egress
       outputs share the path within 50 ps.
   * - ``func``, SS
     - setup
     - completion ``owner_head_q[3]`` to the row store's ``wdata_in[3]``
     - +41.3 ps
     - The row store's write clock comes from its own macro buffer 47 ps
       before the launching register's, and the path detours west to
       x = 35 um and back, 347 um for pins 85 um apart: 972 ps in 18 cells
       and 124 ps of wire.
   * - ``func``, SS
     - setup
     - bank read data to the context registers (stage 6)
     - +66.9 ps
     - 1,145.6 ps of 1,212.5 ps against the 680 ps budgeted: the bank clock
       pin at the top of the bank is 89 um from its buffer (43 ps late), the
       read data travels 362 um for 130 um, and 13 logic cells take 562 ps.
       Design review row R5 keeps the cause.
   * - ``func``, FF
     - hold
     - scan link from context 11's ``request_bank[3]`` to the ingress's
       ``entry_1[14]``
     - +12.1 ps
     - No cell between the flops (51 ps of clock to Q and wire), and the
       capturing flop sits behind an ingress gate copy that is clocked
       29 ps after the launching flop. The SRAM inputs come next at
       +12.7 ps, since the banks' late clock pins work against hold there.
   * - ``shift``, SS
     - setup
     - ``rst_core_n`` to ``s_axis_tready``
     - +27.7 ps
     - With ``test_mode`` high the reset bypasses its synchronizer, so the
       port-to-port path is bounded by the reset's 1.0 ns less the 680 ps
       ingress budget whatever the clock period: 292 ps from the south-west
       corner to the top of the west edge. Register paths have over 4 ns.
   * - ``func`` and ``shift``, TT
     - setup, hold
     - the NoC output gating (+152.6 ps), bank read to the contexts
       (+289.3 ps), the same scan link (+21.7 ps hold)
     - 
     - The SRAM access comes from the single typical view with its derate,
       so bank paths do not gain with the corner as the logic does.

Release 1.4 places the NoC reset's bypass gates next to their
synchronizer (section Release 1.4 below). A result multiplexer for each of
the completion unit's ports took the owner logic off the row store's write
data, but that layout did not route and the change was taken out (section
RTL freeze). The completion path, the row store's write clock, taken from
its own macro buffer 47 ps early, and the stage-6 cause in row R5 remain.

Release 1.3 (ECO 1)
~~~~~~~~~~~~~~~~~~~

Figures of the ECO layout from its run at commit ccae823 (runs record,
ECO 1, section Second ECO run), on release 1.2's final database. No start
cell moved, and the clock tree, pins and outline are release 1.2's.

- Cells: 23 added (the patch's 3 registers and 14 gates, one slew buffer
  and five hold buffers), one removed; 48,721 cells with 6,869 um2 of cell
  area. The new registers joined leaves 5, 6 and 14 of ``clk_core_regs`` and
  scan chain 4 (895 flops).
- Clocks: at SS, ``clk_core`` insertion 319.6 ps and skew 67.8 ps,
  ``clk_noc`` skew 30.5 ps; port skew 24.1 and 9.2 ps; clock-pin slew 47.0
  ps at TT.
- Timing at sign-off: ``func`` setup +13.4 ps at SS, ``shift`` setup
  +32.1 ps, hold +11.0 ps at FF. The limiting setup path is the ECO's own:
  from the completion unit's ``row_mask_q[5]`` through the row store's
  write-data select to ``u_row_store.u_ram_lo/wdata_in[53]``, where the
  patch's OAI22 for bit 53 and two of the five hold buffers on that pin sit
  in series. The hold buffers are needed there: the new path from the
  trailer's copy to that pin is short, and it read -29.3 ps of hold at FF
  before repair. Of the paths in the table above, the NoC reset path to
  ``m_axis_tdata[127]`` reads +28.3 ps and the ``shift`` reset path
  +32.1 ps; the worst hold, +11.0 ps at FF, is now from the loader's
  ``sweeping`` register to the head table's write data. The other rows of
  the table were not read again on the ECO layout.
- Slew: the worst pin reads 0.284 ns at SS, as in release 1.2; the mode
  net, which crosses about 140 um from the mode register to the trailer
  copy, reads 0.134 ns behind its INVx3.
- Power and drop: 35.1 mW on the workload; sign-off's drop VDD 16.7 mV and
  VSS 15.2 mV, and the grid report's 17.5 and 17.9 mV, as release 1.2.

Release 1.4 (integration run)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 has not had its release run. The figures below come from its
first run from an empty build folder, read at global route with the flow's
estimates (runs record, Limiting paths of release 1.2, section Integration
run), and are not sign-off's.

- Cells: 53,119 at global route with taps, against 49,301 for release 1.2's
  netlist with spares in the same stage. The kept flag copies add 20 flops,
  and the split result multiplexer about 1,700 cells at synthesis.
- Spares: 572 cells in 22 groups (1.08% of the cells) on a grid of 28.1 um
  columns and 27.7 um rows. Every row point lies within 32.7 um of a
  complete group after the tree and repair, against D = 36 um.
- NoC reset: the synchronizer, its bypass gates and their ties sit at the
  centre of the logic under that reset, and the path to
  ``m_axis_tdata[127]`` reads +193.1 ps over 64 um, against +50.5 ps over
  421 um on release 1.2's global route.
- Row store write data: no path runs from ``owner_head_q`` any more. The
  worst path into the write data reads +118.1 ps (a context's ``emit_row``
  through ``row_grant``), and the worst from ``row_mask_q`` +139.1 ps. The
  row port's select still reaches leaves at the contexts' result registers
  in the south-west.
- Worst ``func`` setup at SS: ``clk_core`` +22.9 ps, a bank read into a
  context's ``entry_q`` (stage 6), and ``clk_noc`` +24.2 ps, the egress
  result count. Hold at FF +5.7 ps into the ingress. ``shift`` setup reads
  -27.2 ps on ``rst_core_n`` to ``s_axis_tready``, a path that these
  estimates read at -54.6 ps on release 1.2 where sign-off gave +27.7 ps.

Its detailed route did not converge, and neither did two more runs of the
same netlist: 164 to 217 violations were left after 10 to 11 iterations,
nearly all in one 20 x 20 um window at the south edge. The window holds the
leaves of both result multiplexers of the completion unit, which share their
data inputs, with their 24-way select trees, beside a column of rail stacks
(runs record Routing, section Release 1.4: the completion multiplexers'
cluster). The unit is back to one multiplexer (section RTL freeze). The
limiting path of each mode and corner at sign-off, with its cause, follows
from the release run.

Release 1.4 (first release run)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first release run of release 1.4, at commit 6e8917b, routed to zero
violations but missed the clock targets and sign-off's electrical check
(runs record Release run, section Release 1.4: first release runs). The
release run of commit cf8c2fe, signed off at d1b9504 on the same database
(section Release 1.4: release run), is release 1.4. The worst path of each
mode and corner in sign-off's reports of that layout:

.. list-table::
   :header-rows: 1
   :widths: 14 8 40 10 28

   * - Mode, corner
     - Check
     - Path
     - Slack
     - Cause
   * - ``func``, SS
     - setup
     - bank 0's read data (``rd_out[59]``) to context 10's ``emit_row``
     - +37.7 ps
     - Stage 6, bank read to context: 240 ps of the macro's typical-only
       clock to output, then a ``BUFx2`` that repair put on 12 loads
       (162 ps), then the context's emit logic. The contexts are not placed
       as units (design review, row R5). The completion path to the row
       store's write data follows at +46.6 ps.
   * - ``func`` and ``shift``, FF
     - hold
     - the dispatch's ``stage3_key[62]`` to bank 0's write data
     - +3.6 ps
     - The SRAM's typical-only view asks 50 ps of hold, and bank 0's clock
       pin comes 43 ps after the dispatch register's leaf at FF. The ECO's
       driver repeater on that net is part of the data path.
   * - ``shift``, SS
     - setup
     - ``rst_core_n`` to ``s_axis_tready``
     - +47.2 ps
     - As in release 1.2: the reset's bypass bounds this port-to-port path
       by 1.0 ns less the 680 ps ingress budget.
   * - ``func`` and ``shift``, TT
     - setup, hold
     - ``m_axis_tready`` to the egress result count (+200.1 ps setup);
       context 1's ``held_row_id_q[12]`` to context 13's ``key_q[20]``
       (+20.1 ps hold)
     - 
     - Not near a limit; not analysed further.

Hold at SS is +29.9 ps (``scan_in[3]`` into context 17), and ``func`` setup
at FF +286.5 ps. The clock tree of this layout meets the insertion target
(318.3 ps) and missed the skew target by 1.2 ps (81.2 ps), through bank 2's
clock pin alone; the third release run below meets both.

Release 1.4 (third release run)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release run of commit a2768e1, signed off at 13846d0 on the same
database with every project check passing (runs record Release run, section
Release 1.4: third release run), is now release 1.4; the layout above is
kept in the record. The worst path of each mode and corner in sign-off's
reports of that layout:

.. list-table::
   :header-rows: 1
   :widths: 14 8 40 10 28

   * - Mode, corner
     - Check
     - Path
     - Slack
     - Cause
   * - ``func``, SS
     - setup
     - the completion unit's ``owner_head_q[3]`` to the row store's
       ``wdata_in[58]`` (low half)
     - +24.3 ps
     - 18 cells from a register whose leaf clock comes at 277.1 ps, into a
       macro whose write clock comes 58 ps earlier (early against late
       derates): the row store's clock buffer lies inside the ECO's skew
       window, which keeps early SRAM clocks for the read paths, and the
       write port pays for it. The path was +46.6 ps on the layout above.
   * - ``func`` and ``shift``, FF
     - hold
     - the dispatch's ``stage3_key[49]`` to bank 0's write data
     - +8.2 ps
     - As on the layout above: the SRAM's typical-only view asks 50 ps of
       hold.
   * - ``shift``, SS
     - setup
     - ``rst_core_n`` to ``s_axis_tready``
     - +42.4 ps
     - As in release 1.2: the reset's bypass bounds this port-to-port path
       by 1.0 ns less the 680 ps ingress budget.
   * - ``func`` and ``shift``, TT
     - setup, hold
     - ``m_axis_tready`` to the egress result count (+200.9 ps setup); the
       reorder core's ``slot_more[90]`` to ``slot_more[89]``'s scan input
       (+20.1 ps hold)
     - 
     - Not near a limit; not analysed further.

Hold at SS is +30.9 ps (``scan_in[3]`` into context 17), and ``func`` setup
at FF +287.0 ps. The clock tree meets both clock targets at SS: ``clk_core``
skew 70.9 ps and insertion 315.2 ps, after the ECO moved bank 2's clock pin
from 235.9 to 242.5 ps by a ``BUFx10`` (section Clock tree).

RTL freeze
----------

The RTL was first frozen at commit 4b5c1fd, and releases 1.2 and 1.3 are
built from that RTL. Release 1.4 is a base-layer revision, and its RTL is
frozen at commit 677f91d, where sign-off's lock, design, bench, coverage and
mutant checks pass on it. Later RTL changes need a reason from a report, a
review or a failing test, and each is listed here with that reason.

Release 1.4 changes the first freeze in two ways:

- ECO 1, the NOT EXISTS anti-join, is now part of the RTL, bench, model and
  cases. ``BUILD_START`` ``[1:0]`` = ``10`` sets a ``not_exists`` register
  beside ``left_outer`` in ``mandola_flags``, with group copies that reach
  the contexts as the null flags do. In ``STATE_ALLOCATED`` the held-null
  and probe-null flags give an empty result only outside NOT EXISTS
  (``!not_exists && (build_null || load_null)``). The probe engine already
  holds ``load_head_valid`` low for a null probe, so in NOT EXISTS a null
  probe survives without walking, and a probe with a key walks its chain
  as in NOT IN. The trailer carries the mode in bit 53. The ports behave as
  release 1.3's: the bench with release 1.3's cases gives the same figures
  (rate 1.000 at a mean chain of 1.500 and latency 8 in NOT IN, left outer
  join and NOT EXISTS).
- The flags' group copies are kept. The synthesized netlist of release 1.2
  held one register per flag (As built), because Yosys's ``wreduce`` narrows
  a vector register whose bits share their input and ignores the keep
  attribute, and ``opt_merge`` merges single flops with one input unless the
  cell itself has keep. Each copy is now a flop in a process of its own with
  keep on the process; a Yosys proof of the new ``mandola_flags`` against
  the old one matches all 76 points. Synthesis then gives 24 group flops, and
  copy *i* reaches only contexts 4i to 4i+3.

One RTL change after the freeze was made and taken out again. Commit
408d6f9 gave the completion unit's row port and continuation port a result
multiplexer each, so that the row store's write data no longer waited for
the push decision (``owner_head_q`` and ``cont_push``, about 240 ps of the
path to ``wdata_in`` at SS on release 1.2). Three detailed routes of that
netlist stopped at the cluster where both multiplexers' leaves met, so
commit 6e8917b takes the unit back to the freeze's, and the RTL of release
1.4 is that of 677f91d.

Release 1.3 made the NOT EXISTS change on release 1.2's final database by a
hand-written netlist patch of three registers and fourteen gates, with the
RTL, bench and case changes kept as patches outside the frozen tree. Its
patches, ECO script and sign-off configuration stay at the commits that
built it (README, section Earlier releases).

Release 1.7 (ECO 4)
~~~~~~~~~~~~~~~~~~~

Release 1.7 is release 1.6's final database with the section ECO 4's patch:
six spares taken, 18 nets routed again on M2 to M4, every cell, the base
layers and V4 to M7 unchanged (runs record, ECO 4 and Release run, section
Release 1.7). The worst paths of every mode and corner are release 1.4's,
and the ECO's own paths keep at least 326 ps of setup at SS and 20 ps of
hold at FF.

Release 1.6 (ECO 3)
~~~~~~~~~~~~~~~~~~~

Release 1.6 is release 1.5's final database with the section ECO 3's patch:
14 spares taken, 35 nets routed again on M2 to M4, every cell, the base
layers and V4 to M7 unchanged (runs record, ECO 3 and Release run, section
Release 1.6). The worst paths of every mode and corner are release 1.4's,
and the ECO's own paths keep more than 570 ps of setup at SS.

Release 1.5 (ECO 2)
~~~~~~~~~~~~~~~~~~~

Release 1.5 is release 1.4's final database with the section ECO 2's patch:
ten spares taken, 23 nets routed again on M2 to M4, every cell, the base
layers and V4 to M7 unchanged (runs record, ECO 2 and Release run, section
Release 1.5). Bit 54's path into the row store reads +28.5 ps at SS against
the +19.4 ps estimated, and the worst paths of every mode and corner are
release 1.4's, listed above. The long net's two legs routed in 135.6 and
127.2 um and end at 184 ps of slew.
