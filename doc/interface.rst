Mandola-HJP interface specification
====================================

Mandola-HJP is the null-aware hash-join probe engine of the analytics
accelerator. It takes probe rows, build rows and commands on a 128-bit
AXI4-Stream in the core clock domain and returns result rows and phase
trailers on a 128-bit AXI4-Stream in the NoC clock domain. The rows leave in
probe order. This document gives what is seen at the ports, fully enough to
verify the block from. The plan (Mandola-HJP plan, sections Data path and
Floorplan) gives how it is built.

This specification covers three revisions of the ports. Release 1.2 is the
design as first frozen at RTL freeze. Release 1.3 is release 1.2 with its
first functional ECO, which adds the NOT EXISTS anti-join. Release 1.4 carries
that change in its RTL and behaves at the functional ports as release 1.3
does, so "release 1.3" below stands for both. Only its scan chain lengths
differ. Release 1.5 is release 1.4 with its second functional ECO, made in
metal alone, which adds the ignored-beats flag to the trailer. Where the
releases differ, the text says so, and the section Revisions lists every
difference.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 28 6 10 56

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk_core``
     - in
     -
     - Core clock, 800 MHz (1.25 ns)
   * - ``clk_noc``
     - in
     -
     - NoC clock, 1.0 GHz (1.0 ns), asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - async
     - Core reset, active low
   * - ``rst_noc_n``
     - in
     - async
     - NoC reset, active low
   * - ``s_axis_tdata[127:0]``
     - in
     - clk_core
     - Ingress beat: a command, build row or probe row
   * - ``s_axis_tvalid``
     - in
     - clk_core
     - Ingress beat valid
   * - ``s_axis_tlast``
     - in
     - clk_core
     - Accepted and ignored. Each beat is complete on its own.
   * - ``s_axis_tready``
     - out
     - clk_core
     - Ingress ready
   * - ``m_axis_tdata[127:0]``
     - out
     - clk_noc
     - Result row or trailer
   * - ``m_axis_tvalid``
     - out
     - clk_noc
     - Egress beat valid
   * - ``m_axis_tlast``
     - out
     - clk_noc
     - High on a trailer beat, low on a result row
   * - ``m_axis_tready``
     - in
     - clk_noc
     - Egress ready
   * - ``scan_en``
     - in
     -
     - Scan shift enable. Held low in functional operation.
   * - ``test_mode``
     - in
     -
     - Test mode. Bypasses the reset synchronizers. Held low in functional
       operation.
   * - ``scan_in[7:0]``
     - in
     -
     - Scan chain inputs. Chains 0 to 6 hold ``clk_core`` flops, chain 7
       holds ``clk_noc`` flops.
   * - ``scan_out[7:0]``
     - out
     -
     - Scan chain outputs. Low until the chains are stitched in the layout.

Both streams follow AXI4-Stream: a beat moves on a rising edge of its clock
when ``tvalid`` and ``tready`` are both high. Once the block raises
``m_axis_tvalid`` it holds the beat unchanged until it is taken. While
``m_axis_tvalid`` is low, ``m_axis_tdata`` and ``m_axis_tlast`` are zero.
The block never depends on ``s_axis_tvalid`` staying high, and a sender may
drop it at any time.

Ingress beats
-------------

Every beat carries one item. The opcode sits in the top four bits.

.. list-table::
   :header-rows: 1

   * - Opcode ``[127:124]``
     - Name
     - Fields used
   * - 1
     - ``BUILD_START``
     - join mode, ``[0]`` up to release 1.2 and ``[1:0]`` from release 1.3
       (section Join modes)
   * - 2
     - ``BUILD_ROW``
     - key, row ID, null flag
   * - 3
     - ``PROBE_ROW``
     - key, row ID, null flag
   * - 4
     - ``PROBE_END``
     - none
   * - any other
     - ignored
     - none. The beat is accepted and has no effect, except that from
       release 1.5 it sets the trailer's ignored-beats flag.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
   * - key
     - ``[63:0]``
   * - row ID
     - ``[103:64]``
   * - null flag (the key is SQL NULL)
     - ``[104]``

Bits not listed are ignored. A row whose null flag is set has no key value.
Its key bits take no part in hashing or matching, and a survivor carries them
back as they arrived (section Egress beats).

Join modes
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``BUILD_START`` ``[1:0]``
     - Release 1.2
     - Release 1.3
   * - ``00``
     - anti-join, NOT IN
     - anti-join, NOT IN
   * - ``10``
     - anti-join, NOT IN (bit 1 is ignored)
     - anti-join, NOT EXISTS
   * - ``01``, ``11``
     - left outer join
     - left outer join

NOT IN and NOT EXISTS differ only in how nulls are treated (section
Null-aware evaluation). Both are called anti-joins below where a rule holds
for both.

Egress beats
------------

.. list-table::
   :header-rows: 1

   * - Kind ``[127:124]``
     - Name
     - Produced by
   * - 1
     - survivor
     - an anti-join probe row that passes (NOT IN or NOT EXISTS)
   * - 2
     - match
     - a left outer join probe row, one per matching build entry
   * - 3
     - null-padded
     - a left outer join probe row with no match
   * - 15
     - trailer
     - ``PROBE_END``, or an abort after a reset (below)

.. list-table::
   :header-rows: 1

   * - Kind
     - Fields
   * - survivor
     - ``[39:0]`` probe row ID, ``[103:40]`` probe key, ``[104]`` probe null
       flag
   * - match
     - ``[39:0]`` probe row ID, ``[79:40]`` build row ID
   * - null-padded
     - ``[39:0]`` probe row ID
   * - trailer
     - ``[23:0]`` probe rows in the phase, ``[47:24]`` result rows sent in
       the phase, ``[48]`` overflow, ``[49]`` build held a null key,
       ``[50]`` build empty, ``[51]`` join mode (1 left outer join, 0 either
       anti-join), ``[52]`` abort, ``[53]`` NOT EXISTS (from release 1.3, 1
       in NOT EXISTS mode), ``[54]`` ignored beats (from release 1.5)

Bits not listed are zero. The key of a survivor is the probe's key bits as
they arrived, also when its null flag is set. ``m_axis_tlast`` is high on
trailers only.

The trailer's probe count is the number of ``PROBE_ROW`` beats executed since
the previous trailer was issued (or since the last core reset), modulo
2\ :sup:`24`. Its result count is the number of result rows sent on
``m_axis`` since the previous trailer was sent (or since the last reset of
either domain), modulo 2\ :sup:`24`. After a core reset the count starts when
the NoC side sees the reset end, up to 10 ns after ``rst_core_n`` rises, and a
row taken before that is not counted. The three flags and the two mode bits
are the state of the build table when ``PROBE_END`` is executed. Bit ``[53]``
follows the same rules as bit ``[51]`` in every trailer, normal or abort. A
``BUILD_START`` inside an open phase changes the mode for the probes after
it, and the trailer then shows only the last mode. Both anti-joins give kind
1 rows, so a sender that needs one mode per phase must send ``PROBE_END``
before the ``BUILD_START``.

From release 1.5, bit ``[54]`` is 1 when at least one ignored beat (an
opcode other than 1 to 4) was executed after the previous trailer was
issued, normal or abort, or after the last core reset. For a trailer that
follows a trailer of ``PROBE_END``, these are the ignored beats that come in
stream order between the two ``PROBE_END`` beats. A beat taken at the port
while a ``PROBE_END`` waits for earlier probes comes after it in stream
order, so it counts toward the next trailer. "Previous trailer" means the
previous trailer issued, whether it was sent or lost. A trailer that is lost
in a reorder clear loses its bit ``[54]`` with its probe count, and the abort
flag tells the host of the loss. The flag has the lifetime of the probe
count (table below), and abort trailers carry it as given under Resets.
Ignored beats have no other effect. Up to release 1.4 bit ``[54]`` is zero.

.. list-table::
   :header-rows: 1

   * - State
     - After core reset
     - After NoC reset alone
     - Changed by
   * - probe count (24 bits)
     - 0
     - kept
     - Each ``PROBE_ROW`` executed adds one. A trailer issued clears it.
   * - result count (24 bits)
     - 0
     - 0
     - Each result row sent adds one. A trailer sent clears it.
   * - probe phase open
     - closed
     - kept
     - Opened by a ``PROBE_ROW``, closed by ``PROBE_END``
   * - ignored beats (release 1.5)
     - 0
     - kept
     - Set by each ignored beat executed. A trailer issued clears it.

Build table
-----------

The build table holds up to 1,024 entries in four banks of 256. Entries are
allocated in arrival order from index 0. Entry ``e`` lives in bank
``e mod 4`` at word ``e / 4``.

Each key hashes to one of 1,024 buckets. Bucket bit ``i`` is the parity of
the key bits selected by mask ``i``:

.. list-table::
   :header-rows: 1

   * - Bit
     - Mask
     - Bit
     - Mask
   * - 0
     - ``9E37_79B9_7F4A_7C15``
     - 5
     - ``E703_7ED1_A0B4_28DB``
   * - 1
     - ``BF58_476D_1CE4_E5B9``
     - 6
     - ``8EBC_6AF0_9C88_C6E3``
   * - 2
     - ``94D0_49BB_1331_11EB``
     - 7
     - ``5899_65CC_7537_4CC3``
   * - 3
     - ``D6E8_FEB8_6659_FD93``
     - 8
     - ``1D8E_4E27_C47D_124F``
   * - 4
     - ``A076_1D64_78BD_642F``
     - 9
     - ``C2B2_AE3D_27D4_EB4F``

A bucket's entries form a chain. A new entry is put at the head of its
bucket's chain, so a chain lists its entries from the most recent to the
oldest.

The table's state is held in the registers below. None of them can be read
or written from outside the block except through the commands.

.. list-table::
   :header-rows: 1

   * - State
     - After core reset
     - ``BUILD_START``
     - ``BUILD_ROW``
   * - join mode
     - anti-join, NOT IN
     - set from ``[0]`` (release 1.2) or ``[1:0]`` (release 1.3)
     - unchanged
   * - build empty
     - 1
     - 1
     - cleared by every build row, null or not
   * - build held a null key
     - 0
     - 0
     - set by a row with its null flag set
   * - overflow (sticky)
     - 0
     - 0
     - set by a dropped row
   * - entries used
     - 0
     - 0
     - incremented by each inserted row
   * - chains
     - all empty
     - all empty
     - the row is put at the head of its chain

A build row with its null flag set is never inserted and never overflows.
A build row without a null flag that arrives when all 1,024 entries are used
is dropped and sets the overflow flag. ``BUILD_ROW`` beats without a
preceding ``BUILD_START`` add to the table that is there.

Null-aware evaluation
---------------------

Each probe row produces rows by the join mode that is set when it is
executed.

.. list-table::
   :header-rows: 1

   * - Mode
     - Build empty
     - Build held null
     - Probe null
     - Matching entries
     - Result
   * - NOT IN
     - 1
     - any
     - any
     - none possible
     - one survivor
   * - NOT IN
     - 0
     - 1
     - any
     - any
     - nothing
   * - NOT IN
     - 0
     - 0
     - 1
     - any
     - nothing
   * - NOT IN
     - 0
     - 0
     - 0
     - none
     - one survivor
   * - NOT IN
     - 0
     - 0
     - 0
     - one or more
     - nothing
   * - NOT EXISTS (from release 1.3)
     - any
     - any
     - 1
     - never (a null key matches nothing)
     - one survivor
   * - NOT EXISTS (from release 1.3)
     - any
     - any
     - 0
     - none
     - one survivor
   * - NOT EXISTS (from release 1.3)
     - any
     - any
     - 0
     - one or more
     - nothing
   * - left outer
     - any
     - any
     - 0
     - one or more
     - one match row per matching entry, in chain order
   * - left outer
     - any
     - any
     - 0
     - none
     - one null-padded row
   * - left outer
     - any
     - any
     - 1
     - never (a null key matches nothing)
     - one null-padded row

NOT IN is the only anti-join of release 1.2. In NOT EXISTS the flag "build
held a null key" suppresses nothing. A null probe row always survives, since
its key equals no key, and an empty build passes every probe row, since no
entry can match.

A probe matches an entry when both keys are not null and all 64 key bits are
equal. A probe with a null key never walks its chain.

Order of results
----------------

Result rows leave in the order in which their probe rows were taken. The
rows of one left outer join probe leave together in chain order, that is,
from the most recently built matching entry to the oldest. A trailer leaves
after every row of every probe taken before its ``PROBE_END``. A probe phase
is open from the first ``PROBE_ROW`` taken after the previous trailer was
issued (or after a core reset) until its ``PROBE_END`` is executed.

Command ordering
----------------

Probes overlap each other. Every other beat (``BUILD_START``, ``BUILD_ROW``,
``PROBE_END`` and ignored opcodes) is executed only when no probe taken
before it is still being evaluated, so a command never changes the table or
the mode under a probe. A probe taken after a ``BUILD_START`` or a
``BUILD_ROW`` is executed only once that command's updates of the head table
and of the flags are complete, so it sees the table with that row inserted.

``BUILD_START`` clears all 1,024 chains in a sweep of 256 core cycles, during
which ``s_axis_tready`` is low. It is high again in the next cycle. A core
reset starts the same sweep when it ends, and after a core reset
``s_axis_tready`` rises within 260 core cycles of the reset's end. A build row takes two core cycles. The sustained rate of probe rows is
given under Throughput and latency.

Where requests meet
-------------------

The engine resolves the cases below internally. None of them is visible at
the ports except as timing.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two probes in flight request the same entry bank in one cycle
     - A round-robin arbiter per bank grants one. The other keeps its
       request and is granted within the wait given under Throughput and
       latency. Each probe sees only the entry that it requested. The order
       of grants does not change the results.
   * - Two build rows in a row hash to the same head-table word, or to the
       same bucket
     - The second sees the head that the first wrote. The chain is as if the
       rows were inserted one at a time in arrival order.
   * - Several probes finish in one cycle
     - They write their result rows through the one row-store write port in
       any order. Rows still leave in probe order.
   * - Several left outer join probes have more than one row
     - Their extra rows pass through one continuation queue strictly in probe
       order, one probe's rows after the other's.
   * - A command arrives behind probes in flight
     - It waits until they are finished (Command ordering).
   * - A probe arrives behind a build row
     - It waits until the row is in the table (Command ordering).
   * - 128 result slots are outstanding
     - No further probe or ``PROBE_END`` is started until the oldest slot
       has been sent. ``s_axis_tready`` falls once the ingress buffer is
       full.
   * - A trailer and a finished probe's row are ready for the row-store
       write port in one cycle
     - The trailer is written first. Both slots were reserved in order, so
       the order on ``m_axis`` does not change.
   * - A continuation row and another probe's row are ready in one cycle
     - They share one result path. The continuation row goes first while the
       continuation queue has room.
   * - More than two probes finish without a row in one cycle
     - Two of them mark their slots empty in that cycle, and the others
       follow in later cycles. The order on ``m_axis`` does not change.
   * - The core writes a row-store slot that the NoC side reads
     - Never at once. The NoC side reads a slot only once the synchronized
       commit pointer covers it, and the core reserves it again only once
       the returned release pointer has passed it.
   * - A build row's writes and a probe's reads meet on the head table or an
       entry bank
     - Never. Each waits for the other (Command ordering).
   * - An abort trailer and a row from the reorder buffer reach the egress
       side together
     - The abort trailer goes first, and the reader holds its rows back until
       the abort trailer has moved on.

Resets
------

Each reset is asserted asynchronously and released synchronously inside the
block. A reset must be held low for at least 10 ns with both clocks
running, which covers eight core cycles and ten NoC cycles. Both resets may
be asserted and released in any order and at any time.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - 
     - Core reset alone (``rst_core_n``)
     - NoC reset alone (``rst_noc_n``)
   * - Ingress
     - ``s_axis_tready`` falls at once, without waiting for a clock edge.
       Beats held in the ingress buffer are lost.
     - ``s_axis_tready`` falls at a core clock edge within eight core
       cycles of the reset, and rises again within ten core cycles after the
       reset ends, if the ingress buffer has room. Every beat taken is kept.
   * - Build table, mode, flags
     - Cleared as in the build table's state. After the reset ends the
       256-cycle sweep runs with ``s_axis_tready`` low.
     - Kept. Build rows and commands that were taken complete.
   * - Probes in flight and unsent rows
     - Discarded.
     - Discarded. A probe still in the ingress buffer is kept and executed
       after the reset.
   * - Egress
     - A beat already presented on ``m_axis`` stays until it is taken. If a
       probe phase was open on the egress side, an abort trailer follows.
       Beats committed before the reset may still be presented in the first
       four NoC cycles after ``rst_core_n`` falls.
     - ``m_axis_tvalid`` falls at once. No beat is sent during the reset.
   * - Trailers
     - The egress side counts a phase as open from the first result slot that
       it reads after a trailer (or after a reset) until that phase's trailer
       is presented on ``m_axis``. A NoC reset alone does not end it. A core
       reset while no phase is open there gives no abort trailer. After probes without rows an abort trailer may
       or may not follow. An abort trailer that the egress side owes is not
       cancelled by a later core reset.
     - If a probe phase was open, its trailer will carry the abort flag. If
       a later core reset discards that phase instead, the core reset's abort
       trailer ends it, as the phase stays open on the egress side. If
       no phase was open but a trailer had not yet been sent, an abort
       trailer is sent once the reset ends. This can repeat a trailer that
       left less than 10 ns before the reset was asserted. A phase counts as
       open here once its first probe has been executed. A phase whose probes
       were all still in the ingress buffer when the reset reached the core
       side loses no row, so its trailer carries no abort flag. An abort
       trailer that the egress side owed after a core reset, or a trailer
       presented through a core reset, that was not taken before this reset
       is replaced by an abort trailer of the egress side once the reset
       ends, ahead of every other beat.

An abort trailer sent by the egress side after a core reset has zero probe
count and zero flags except abort, its mode bits ``[51]`` and ``[53]`` and
the ignored-beats bit ``[54]`` included, and so has the egress side's abort
trailer after a NoC reset (table above). The abort trailer that a NoC reset
itself owes has zero probe count and the build table's flags and mode bits. Its
bit ``[54]`` is 1 when an ignored beat was executed after the previous
trailer was issued and before the reset reached the core side, which is at
most eight core cycles after the reset is asserted. Issuing it clears the
flag, as any trailer does. A beat taken at the port from one core cycle
before the NoC reset is asserted until ``s_axis_tready`` falls may be
executed before or after that point, so either the abort trailer or the next
trailer carries it, and exactly one of them does. It is issued before the
next beat is executed, so it leaves ahead of the rows of every later probe.
The trailer of a phase that was open during a NoC reset alone carries bit
``[54]`` by the normal rule, since the flag is kept through that reset.
The abort flag tells the receiver that rows of that phase were lost.

When both resets are asserted together, the block behaves as after power-up:
everything is cleared, no trailer is sent, and the sweep runs when the core
reset ends. Resets that overlap count as asserted together. A reset that
begins less than 20 ns after the other domain's reset ends may discard the
abort trailer that the earlier reset owes. A core reset that begins less than
20 ns after a NoC reset ends may also discard the abort trailer of a phase
that was open through the NoC reset. ``s_axis_tready`` stays low until
both domains have left reset and the sweep has finished. No beat is taken or sent while the logic behind
its port is in reset.

Throughput and latency
----------------------

The engine sustains one probe row per core cycle on an anti-join (NOT IN,
and from release 1.3 also NOT EXISTS) whose probes read 1.5 entries each on
average, with ``s_axis_tvalid`` and
``m_axis_tready`` held high. This rate holds at the delivered 24 contexts.
With fewer contexts it can be lower and has no bound; with 8 it is below one
probe per cycle.

Latency is measured on a probe whose chain holds one entry, with no other
traffic. It is at most 10 core cycles from the edge at which the probe beat
is taken to the core edge at which its result is in the row store and
covered by the commit pointer. At the ports this is seen as the number of
core edges from that beat's handshake to the first core edge at which its
row is presented on ``m_axis``, with ``clk_noc`` run fast enough that the
egress side adds less than one core cycle. A probe that walks no chain (an
empty bucket or a null key) meets the same limit.

Under load the latency grows only by bounded waits. The engine evaluates up to
24 probes at once in its contexts (``NUM_CONTEXTS``), and every resource that
they share is granted round-robin over the 24 contexts. With another
``NUM_CONTEXTS``, 24 reads ``NUM_CONTEXTS`` and 23 reads ``NUM_CONTEXTS`` − 1.
For an anti-join probe the waits are:

* A probe taken while fewer than 24 probes are being evaluated, with a result
  slot free and no command waiting ahead of it, is given a context without
  waiting for another probe to finish.
* Each further entry of its chain adds at most 2 core cycles.
* A read that meets reads of other contexts on its bank waits for at most one
  grant to each of them, so at most 23 core cycles.
* A finished probe waits for at most one row of each other context at the
  row-store write port, so at most 23 core cycles.

A probe whose chain holds *n* entries, and whose reads meet at most *m* other
contexts on their banks, therefore has its row committed within
10 + 2(*n* − 1) + *m*\ ·\ *n* + 23 core cycles of its handshake. Rows leave in
probe order, so at the ports, measured as above, the row is presented by that
bound or within 2 core cycles of the last presentation of the beat ahead of
it, plus one core cycle for each probe between them that gives no row,
whichever is later.

Scan and test
-------------

In functional operation ``scan_en`` and ``test_mode`` are low. In scan shift
both clocks run at 100 MHz with ``scan_en`` high and ``test_mode`` high.
Every flop except the reset synchronizers, the first stages of the clock
domain synchronizers and, from release 1.4, the unused spare flops of the
layout is on a chain. Chain lengths differ between releases (section
Revisions). A chain holds flops of one clock domain
only, and scan data enters on ``scan_in`` and leaves on ``scan_out`` at the
same index. Clock gates pass the clock while ``scan_en`` is high.

Revisions
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2
     - Release 1.3
     - Release 1.5
     - Release 1.6
     - Release 1.7
   * - ``BUILD_START`` join mode
     - ``[0]``, bit 1 ignored
     - ``[1:0]``, ``10`` selects NOT EXISTS
     - as release 1.3
     - as release 1.3
     - as release 1.3
   * - Null-aware evaluation
     - NOT IN and left outer join
     - NOT EXISTS added
     - as release 1.3
     - as release 1.3
     - as release 1.3
   * - Trailer ``[53]``
     - zero
     - 1 in NOT EXISTS mode
     - as release 1.3
     - as release 1.3
     - as release 1.3
   * - Trailer ``[54]``
     - zero
     - zero
     - 1 when an ignored beat was executed since the previous trailer was
       issued
     - as release 1.5
     - as release 1.5
   * - Trailers across resets
     - as section Resets, but four cases lose the end of a phase
       (below)
     - as release 1.2
     - as release 1.2
     - as section Resets, but a phase that a NoC reset leaves open loses its
       end in a later core reset (below)
     - as section Resets
   * - Sustained rate at a mean chain length of 1.5
     - one probe row per core cycle in NOT IN
     - the same in NOT IN and in NOT EXISTS
     - as release 1.3
     - as release 1.3
     - as release 1.3
   * - Scan chain lengths
     - README, targets table, release 1.2
     - README, targets table, release 1.3 (the ECO adds registers) and
       release 1.4
     - README, targets table, release 1.5 (two spare flops join chains)
     - README, targets table, release 1.6 (one more spare flop joins a
       chain)
     - README, targets table, release 1.7 (one more spare flop joins a
       chain)

Up to release 1.5 a trailer is lost with no abort trailer after it in three
cases. The first is a trailer issued in the core cycle before a NoC reset
reaches the core side, with every earlier slot released. The second is a
trailer, or an abort trailer of the egress side, that waits behind the
presented beat when a core reset reaches the egress side. The third is an
abort trailer that the egress side owes after a core reset, when a NoC reset
comes before it is taken. The fourth, up to release 1.6, is a phase whose
rows were sent before a NoC reset alone, which ended the egress side's
phase, so a core reset that came later and discarded the phase gave no abort
trailer. Every other rule, rate and bound is the same in all
five.
