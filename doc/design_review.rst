Mandola-HJP design review
=========================

Rows 1 to 10 are the findings of the review of the architecture plan, and rows
S1 to S6 the cases found when the fixed plan was reviewed again. Each fix is
part of the plan and the interface specification.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Slot 5 finishes after slots 6 to 8, and the commit pointer jumps from 5
       to 9, changing two Gray bits at once. The NoC side can sample 10 and
       release slot 9 before it is written.
     - high
     - Both pointers step by at most one slot per cycle of their clock.
     - RTL assertion on Gray steps, ``test=banks_order``, ``test=workload``
   * - 2
     - Two contexts ask bank 0 in one cycle. The loser, also waiting on bank 0,
       compares the winner's entry, follows its next pointer and, under NOT IN,
       passes a row that should be suppressed.
     - high
     - Each bank registers the granted context with the address. A context
       captures only when that grant names it, and a loser keeps its request.
     - RTL assertion on capture on own grant, ``test=banks_order``
   * - 3
     - "Build empty" is cleared at reset and build start, so a null probe
       against an empty build is suppressed. In left outer join a null probe
       whose key bits equal a build key matches it.
     - high
     - Reset and build start set "build empty" and clear "build held a null
       key". A null probe key matches nothing and does not walk.
     - ``test=nulls_modes``
   * - 4
     - A key built 40 times gives 40 rows, more than a context can hold. Two
       multi-row probes in adjacent slots can interleave their rows, and
       waiting on the release pointer costs a round trip per probe.
     - high
     - The right to push passes in slot order in the core domain. A context
       holds one row and pauses its walk while it may not push. Commands wait
       until all contexts are free.
     - ``test=duplicates_overflow``, ``test=backpressure_commands``
   * - 5
     - A core reset alone during back-pressure clears the egress skid. It
       drops ``m_axis_tvalid`` without a handshake, and the open packet never
       gets ``m_axis_tlast``.
     - high
     - The carried core reset leaves the egress skid alone. After the
       presented beat is taken, an abort trailer closes the open phase.
     - ``test=reset_core``
   * - 6
     - A core reset shortly after an edge leaves a registered
       ``s_axis_tready`` high, and the sender counts a beat that the reset
       clears. After a staggered release the core takes probes that the NoC
       clear then discards.
     - high
     - ``s_axis_tready`` is gated by the asynchronously asserted core reset,
       and the registered ready stays low during the NoC clear. The reset
       synchronizers are off the chains and bypassed by ``test_mode``.
     - ``test=reset_core``, ``test=reset_both``, four-state reset simulation
   * - 7
     - Fed at the north and south edges with M7 straps of 0.544 um every
       10.8 um, the SRAMs alone drop 31.5 mV (5.0%) against 18.9 mV.
     - high
     - The grid is fed at micro-bumps over the block, 50 um per rail, and the
       M7 straps are sized for the SRAM and logic load (the plan, section
       Power grid).
     - sign-off ``ir`` at SS on the release 1.2 layout: VDD 16.7 mV, VSS
       15.1 mV against 18.9 mV; the grid report, 17.5 and 17.8 mV (runs
       records, Power grid and static IR drop; Release run, section Release
       1.2)
   * - 8
     - At one probe per cycle about 13 of 16 contexts are busy, half of them
       queued on the single row-store write port, because every probe writes
       its slot.
     - medium
     - A probe without a result sets an empty flag instead of writing.
       Finished contexts pass rows straight to the row store's write port,
       which takes one a cycle, and are freed.
     - ``test=workload``
   * - 9
     - A row written at the eighth edge is seen by the NoC side only when the
       commit pointer covers it. A flop before the head-table address would
       use up the margin.
     - low
     - The limit counts to the commit pointer covering the row, 8 cycles as
       planned. The SRAM input register is the stage-3 register.
     - ``test=latency``
   * - 10
     - A 120 um radius round both channels holds about 2,400 um2, less than
       the 4,100 um2 that the contexts and crossbar need.
     - low
     - No radius is set. Stage 6 is budgeted with a 180 um wire, about 680 ps
       of 1,212.5 ps.
     - sign-off ``slack`` at SS on the release 1.2 layout: the bank read
       paths into the contexts pass with +66.9 ps (bank 0) to +82.2 ps
       (bank 2). Their length is row R5 (runs record, Release run, section
       Release 1.2)
   * - S1
     - A NoC reset alone drops ``s_axis_tready`` asynchronously in mid-cycle,
       and a build row that the sender saw taken can be lost.
     - high
     - The carried NoC reset is synchronized on both edges into
       ``clk_core``. The registered ready falls first, and beats are taken by
       that same ready. Only probe state is cleared, and build rows and
       commands already taken complete.
     - ``test=reset_noc``
   * - S2
     - The first probe after the last build row reads the old chain head.
     - high
     - A probe behind a build row waits until the last head write can be
       read and the flag copies are updated.
     - ``test=banks_order``
   * - S3
     - A core reset alone clears an empty flag while the NoC side is still
       reading, and a stale row leaves as a false survivor.
     - high
     - The carried core reset stops slot reads. Reorder pointers and done
       bits are cleared only by the NoC clear carried back into the core.
       Empty flags and row store have no reset.
     - ``test=reset_core``
   * - S4
     - A NoC reset in mid-phase drops rows, yet the phase ends with a normal
       trailer.
     - high
     - The core records a NoC reset that meets an open phase (its trailer
       gets the abort flag) or an unsent trailer (an abort trailer follows the
       reset).
     - ``test=reset_noc``
   * - S5
     - The NoC side cannot know that a phase was open when a core reset hits
       its first probes.
     - low
     - The egress side counts a phase open from the first slot it reads after
       a trailer until the next trailer. A core reset before that sends no
       abort trailer (the interface specification, section Resets).
     - ``test=reset_core``
   * - S6
     - Overflow counts build rows, but a null-key row takes no entry, so the
       1,025th row can be flagged wrongly.
     - medium
     - Overflow is a non-null build row that arrives when all 1,024 entries
       are used. A null-key row sets the null flag and never overflows.
     - ``test=duplicates_overflow``

Findings of the first full run
------------------------------

The first full run reached GDS and a full sign-off report. The findings below
changed the plan. Each covering run is named in the runs record.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A context's probe gate drives 112 registers spread over 142 x 132 um.
       The tree builder hangs four buffer levels under each of the 59 gates,
       core insertion reaches 442.3 ps and skew 107.2 ps at SS, and 620 clock
       pins see 203 ps of slew at TT.
     - high
     - Every gate is copied at global placement, one copy per cluster of up
       to 20 registers within 36 um, and the tree builder builds the port
       nets only, with the copies and ungated registers as sinks (the plan,
       section Clock tree).
     - ``make measure-clocks`` and sign-off ``clocks`` (runs record, Clock
       trees, section Designed tree)
   * - R2
     - The chains are cut from a serpentine over the placement, so neighbours
       sit under different leaves and hold repair adds 8,688 buffers, nearly
       all on shift links, in the densest rows.
     - medium
     - The chains are stitched again after the tree, leaf by leaf (the plan,
       section Scan and test).
     - ``make scan-sim``, hold buffer count of the tree stage (runs record,
       Scan chains and scan enable)
   * - R3
     - The M6 straps sit between the cell rails, so the VDD rail stacks' M6
       pads land in VSS straps: VDD-VSS shorts and 2,228 'M6 may not bend'
       markers.
     - high
     - Each M6 strap is centred on a rail of its own net (the plan, section
       Power grid).
     - sign-off ``drc`` and ``lvs`` (runs record, Power grid DRC)
   * - R4
     - ``scan_en`` reaches its pins through a 22-deep buffer chain, and in
       shift its paths into the other clock's registers fall under the 1.0 ns
       crossing bound.
     - medium
     - A buffer tree of its own at global placement. The port is bounded to
       1.0 ns from the port, like the resets (the plan, section Scan and
       test).
     - sign-off ``slack`` in ``shift`` and ``constrained`` (runs record, Scan
       chains and scan enable)
   * - R5
     - Stage 6 takes 975.5 ps from the bank's read pins to the context's
       register on the routed first run, against the 435 ps that the plan
       budgets for it. A context's select, compare and next state spread over
       339 um, because contexts are not placed as units.
     - high
     - Not fixed at its cause. A fence a context held each context within
       5 um but pushed the rest of the logic round the fences (-370.5 ps at
       placement), so the flow has none. Timing repair closed the paths
       instead: on release 1.2 the worst takes 1,145.6 ps of 1,212.5 ps
       (240 ps of derated access, 751 ps in 16 cells, 110 ps of wire, 24 ps
       of setup, and the bank clock 43 ps late at its pin), and its read
       data travels about 362 um between pins 130 um apart. The cause stands
       and is the first place to look if the bank row or the context count
       changes.
     - sign-off ``slack`` at SS, +66.9 ps on the release 1.2 layout (runs
       records, Stage 6 on the first routed layout, Context fences under the
       bank row; the plan, section As built)
   * - R6
     - The row-store halves draw 5.0 mW each at the east edge, 22 um east of
       the nearest VDD bump column and north of the top VSS bump row. The
       second routed layout drops 24.0 mV on VDD and 26.3 mV on VSS there,
       against 18.9 mV.
     - high
     - An east strip: single M7 straps midway between the pairs (VSS over
       the halves, VDD under the nearest VDD bump pad) and the M6 straps
       doubled from 20 um west of the halves, all found from the macros and
       the bump array; the bump rows raised 6 um (the plan, section Power
       grid; the integration notes, section Bump pattern).
     - sign-off ``ir`` on the release 1.2 layout, VDD 16.7 mV at the row
       store's lower half and VSS 15.1 mV at its upper half, and ``make
       grid-report``, 17.5 and 17.8 mV (runs records, Power grid, sections
       Row store corner and Bump rows; Release run, section Release 1.2).
       Sign-off's reading had stopped on an invalid entry in the limits file
       (a register-file power of 0.0 mW, which the command rejects), since
       corrected.
   * - R7
     - The clock trunk's double width breaks the kit's rules: M4 and M6
       widths may not be even multiples of the minimum, and wide M4 may not
       bend (11 markers on the second routed layout).
     - medium
     - The trunk keeps double spacing at the minimum width (the plan,
       section Clock tree).
     - sign-off ``drc`` on the release layout: no marker in the judged rules
       (runs record, Release run)
   * - R8
     - The tree builder's sink clustering hung a clock gate copy on a leaf
       buffer 171 um away, across the core; its registers came 40 ps after
       any other, and release 1.0 missed the clock skew (101.5 ps) and
       insertion (355.7 ps) targets at SS through it.
     - high
     - After the tree, a sink further from its leaf buffer than the cluster
       diameter (50 um) moves to the nearest leaf buffer of its clock that
       drives sinks of its kind, before the chains are restitched (the plan,
       section Clock tree).
     - ``make measure-clocks`` on the release 1.1 layout: skew 67.0 ps,
       insertion 318.6 ps (runs records, Clock trees, section Leaf
       stragglers; Release run, section Release 1.1)

The ``test=`` runs belong to the testbench, and ``test=random +seed=1`` mixes
the same features in random traffic. The RTL assertions are checked in all
runs. Rows 7 and 10 were open on the first full layout run, whose grid missed
the drop limit and whose stage-6 paths missed setup by 20.6 ps. Both are
closed on the release 1.2 layout by the runs named in their rows. Row R5
keeps its cause: the stage-6 paths pass there, but by timing repair over
long wires, not by the placement that the plan assumed.

Review of ECO 1
---------------

The NOT EXISTS change was given, with the interface specification and the
plan alone, to a reviewer who had no part in it, who worked the cases of the
NOT EXISTS table, the four mode encodings, mode changes, trailers and resets
through the specification and the patch by hand. No case gave a result that
the specification forbids. The findings below are gaps in the documents and
hazards of the layout change.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - ``BUILD_START`` ``10``, a build row, a probe and ``PROBE_END``; a NoC
       reset before the trailer is sent. The abort trailer's ``[53]`` is 1
       in the patch, but the specification named only "the build table's
       flags" for it, so a checker could expect 0.
     - medium
     - The specification gives the mode bits of every abort trailer: zero
       after a core reset, the table's after a NoC reset (section Resets).
     - ``test=reset_noc`` and ``test=reset_core`` on the ECO 1 copy
   * - E2
     - A phase that spans a ``BUILD_START`` from ``10`` to ``00``. Both
       anti-joins give kind 1 rows, and the trailer shows only the last mode,
       so the mix cannot be seen.
     - low
     - The specification states that the trailer shows the last mode and
       that a sender needing one mode per phase sends ``PROBE_END`` first
       (section Egress beats).
     - ``test=nulls_modes`` on the ECO 1 copy (a ``BUILD_START`` behind
       probes in flight)
   * - E3
     - The new mode bit reaches all 24 contexts from one register, since
       synthesis merges the group copies as it did the null flags' copies,
       and the plan budgets neither that fan-out nor the changed stage-4
       decision.
     - low
     - The layout ECO buffers the bit as the flow buffers the null flags,
       and the ECO's own sign-off times it.
     - sign-off ``slack`` and ``electrical`` on the ECO 1 layout (release
       1.3 run at ccae823: slack passes, 42 of 42, +13.4 ps at SS;
       electrical passes, the mode net 0.134 ns at its worst pin at SS
       behind an INVx3; the first run's INVx1 gave 0.350 ns, runs record,
       ECO 1)
   * - E4
     - The ECO adds registers to chains 0 to 6, but the specification's
       revision table gave one reference for both chain lengths, and it had
       no row for the NOT EXISTS rate.
     - low
     - The revision table names the README's column for each release and
       states the rate for both anti-joins.
     - ``make scan-sim`` on the ECO 1 layout (release 1.3 run: 8 chains,
       6,636 flops, chain 4 at 895); ``test=workload`` on the ECO 1 copy,
       ``FIGURE not_exists_probe_rows_per_cycle``
   * - E5
     - The plan listed no change after RTL freeze and gave no figures after
       release 1.1.
     - low
     - The plan's RTL freeze section lists ECO 1, and As built follows the
       latest release.
     - none (document)
   * - E6
     - A null probe's key bits were "ignored", yet a survivor returns them,
       which every null probe now does in NOT EXISTS. The reason given for an
       empty build passing every row was wrong.
     - low
     - The specification says that null key bits take no part in hashing or
       matching and are returned as they arrived, and gives the right reason.
     - ``test=nulls_modes`` on the ECO 1 copy (null probes with and without
       matching key bits)

The reviewer could not confirm from the patch alone that a NOT EXISTS probe
that matches at the second or a later entry of its chain is suppressed.
``test=workload`` on the ECO 1 copy covers it: a fifth of its probes ask for
the oldest entry of two-entry chains.

Review of release 1.4
---------------------

The base-layer revision was given, with the requirements, the interface
specification, the plan and the revision's changes alone, to a reviewer who
had no part in it. The reviewer worked two questions through it.

- A change of two registers and ten gates anywhere on the die can be made
  from the spares where the change fits one group's kinds, its paths have
  about 90 ps of slack to spare and it ends on the rows. Rows B2 to B4 give
  the limits, which the plan's section Spare cells now states.
- The folded RTL matches release 1.3 at every functional port in every mode.
  Of the 22 RTL files, 21 are byte for byte those of release 1.3's patched
  copy, and a Yosys proof shows the new ``mandola_flags`` equal to release
  1.3's at all 76 points. Only the scan chain lengths differ (row B5).

A split of the completion unit's result multiplexer came after this review
and was taken out again, since its layout did not route (plan, section RTL
freeze). The RTL that the release builds is the one reviewed.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - Every spare flop's clock pin is tied low, so the placed check in CI
       (``check_setup -unconstrained_endpoints -no_clock``) reports 57
       unclocked register pins and fails in all three modes.
     - high
     - The placed check judges unclocked register pins itself, leaves the
       ``spare_*`` flops out and fails on any other flop.
     - ``make ci-flow`` on a placement with spares; the same check failed on
       a copy with one ordinary flop's clock pin cut
   * - B2
     - The spare reach was modelled with the stock wire RC, which this
       revision replaces. With the fitted RC the smallest reach is 72.3 um
       (``NAND2x1``), so D = L / 2 is 36 um, not 38, and a ``NAND2x1`` at
       76 um reads 298 ps against the 288 ps repair target.
     - medium
     - The reach is taken on the derived platform's fitted RC. D is 36 um,
       the grid reaches 30 um, and the target check holds 36 um.
     - ``make spare-reach``; ``spare_reach`` of ``make check-targets`` and
       of ``check-targets-fault`` (a group removed)
   * - B3
     - A bank's address, enable and clock pins stand 83 to 89 um above the
       nearest row, up the crossbar channels, which have no rows. No x1
       spare reaches them inside the slew limit.
     - low
     - The plan's rules of use say that such a change keeps the existing
       driver or ends on an x2 or stronger spare.
     - none (document); ``make spare-reach`` gives each kind's reach
   * - B4
     - A ``NAND2x1`` spare fed from and driving pins 38 um away adds about
       90 ps at SS against one 2 um away. A change on any of the limiting
       paths, all under 70 ps of slack, cannot take its spare at D.
     - low
     - The plan's rules of use: a path under 100 ps of slack takes its spare
       within about 15 um, or is not changed in metal alone.
     - none (document)
   * - B5
     - The specification put every flop but the synchronizers on a chain, and
       said that release 1.4 behaves as release 1.3 at the ports. The spare
       flops are on no chain, and the kept flag copies make the chains
       longer than release 1.3's.
     - low
     - The specification names the spare flops as off the chains and says
       that chain lengths differ between releases.
     - ``make scan-sim`` on the release 1.4 layout (its chain lengths in the
       README); ``chains_cover`` of ``make check-targets``
   * - B6
     - The plan's grid of 24.6 um columns and 34.6 um rows gives 23 points,
       not the 20 it stated.
     - low
     - The plan gives the rule and takes the count from the release layout
       (As built).
     - ``spare_groups`` of ``make check-targets-final``

Review of ECO 2
---------------

The ignored-beats flag was given, with the requirements and the interface
specification, to a reviewer who had no part in it, before the patch was
written. The reviewer worked through the cycle-level cases of the planned
register change: ignored beats just before and after ``PROBE_END`` (one taken
at the port while ``PROBE_END`` waits, one executed while the trailer waits
to be written), each reset alone and both after an ignored beat, an ignored
beat in the first cycle after each reset, ``PROBE_END`` with no probe, and
opcodes 0 and 5 to 15. A trailer is written in the cycle after it is issued,
and an ignored beat is never executed in the cycle of a trailer issue, so
the order of clear and set in ``ignored_seen`` cannot be seen. No other case
gave a result that the specification forbids.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - With every earlier slot released, ``PROBE_END`` is executed in core
       cycle T and the NoC reset's clear reaches the core in T+1. The clear
       drops the trailer before it is written, ``rob_unreleased`` is still
       low and no phase is open, so no abort trailer follows. The
       specification asks for one. The fault is in release 1.4 already.
     - medium
     - None in ECO 2, which changes nothing but the flag. Setting the abort
       trailer pending also when ``trailer_valid`` is high would mend it
       with one more gate. Listed open in the README.
     - none yet
   * - F2
     - An ignored beat is taken at the port just before or after a NoC reset
       is asserted, while a trailer waits unsent. The reset reaches the core a
       few cycles later, so the beat is counted in the abort trailer, where
       a checker timing the reset at the port expects it in the next trailer.
     - medium
     - The specification (Resets) lets either the abort trailer or the next
       trailer carry a beat taken from one core cycle before the assertion
       until ``s_axis_tready`` falls, and exactly one of them.
     - ``test=reset_noc`` on the ECO 2 copy
   * - F3
     - A trailer with ``[54]`` = 1 is lost unsent in a NoC reset, and the
       abort trailer that follows shows 0. A checker that reads "previous
       trailer" as the last one sent expects 1.
     - medium
     - The specification (Egress beats) defines the previous trailer as the
       last one issued, sent or lost, and says that a lost trailer loses
       its ``[54]`` with its probe count.
     - ``test=reset_noc`` on the ECO 2 copy
   * - F4
     - An abort trailer has no ``PROBE_END``, so a rule counted from "the
       previous trailer's ``PROBE_END``" has no anchor after it.
     - low
     - The rule counts from the previous trailer issued, normal or abort,
       as the probe count does.
     - directed case, abort trailer followed by a phase without ignored beats
   * - F5
     - The Revisions row said "1 when the phase carried an ignored beat", but
       an ignored beat before a phase's first ``PROBE_ROW``, or between two
       ``PROBE_END`` beats, also sets the bit.
     - low
     - The row reads "1 when an ignored beat was executed since the previous
       trailer was issued".
     - directed cases, ignored beat first after ``PROBE_END`` and alone
       between two ``PROBE_END`` beats

The plan's section for the metal-only change (gate level, spares taken,
changed nets, timing estimate) was given, with the spare-cell section, the
patches and the estimate's output, to a second reviewer who had no part in
it. The reviewer checked the gate-level patch against the register change
cycle by cycle, with every polarity of the scan flops' ``QN``, followed the
scan links, recomputed the slack table and measured the distances from the
release's DEF. The logic, the scan links and the clock leaf gave no fault.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The 141 um net from the ``BUFx4`` at the ingress to the flag's OAI21
       cannot run straight on M2 to M4, since the banks block those layers
       between them. The way south of the banks is about 202 um, beyond a
       ``BUFx4``'s reach of 166 um, and its slew at the OAI21 would be about
       430 ps against 320 ps.
     - high
     - A second ``BUFx4`` in group 12, south of the banks, splits the net
       into legs of 110 and 108 um. The first layout, without it, routed
       the net in 205.6 um and read 0.40 ns at the OAI21 at SS.
     - sign-off ``electrical`` on the ECO layout
   * - L2
     - The data side of bit 54 grows from 9 um of wire to about 37 um and
       two stages. Group 21 is within 15 um of ``_53476_`` but 20 to 24 um
       from the macro pin. The reviewer expected 10 to 16 ps extracted,
       which would make it the worst setup path of the block.
     - medium
     - The rule of use is measured from the gate that the spare follows, as
       the plan says. The extracted figure decides (runs record, ECO 2).
     - sign-off ``slack`` on the ECO layout
   * - L3
     - The plan gave 52.6 ps of hold at FF for ``wdata_in[54]`` by adding
       the estimate's change to the old path's sign-off figure, but the
       worst hold path now starts at the ``trailer_ignored`` flop.
     - low
     - The plan gives the estimate of the new path, 31.8 ps.
     - sign-off ``slack`` (hold at FF) on the ECO layout
   * - L4
     - The timing table had no row for ``net7935``, whose worst path moves
       to ``wdata_in[54]``.
     - low
     - The row is added (+553.2 ps).
     - sign-off ``slack``
   * - L5
     - The ECO takes the only ``BUFx4``, ``OAI21``, ``AOI22``, ``NOR2x2``
       and ``INVx3`` of its groups. With those groups counted as incomplete,
       about 219 sample points of the rows lie beyond the 36 um reach, the
       farthest about 48 um beside the row store.
     - low
     - None. The target check counts a taken cell as still in its group and
       prints the reach without the taken groups, so a later change near
       the row store knows to take its cells from groups farther away.
     - ``make eco2-check-targets``

Review of ECO 3
---------------

The register patch of ECO 3 was given, with the requirements, the interface
specification and the three causes, to a reviewer who had no part in it. The
reviewer worked the causes and their neighbours cycle by cycle and in a
directed bench of its own, at 1.25 ns and 1.0 ns with every reset held 10 ns:
a NoC reset 0.3 to 2.0 ns before the edge that takes ``PROBE_END``, a second
NoC reset 2 to 8 ns after the first, a core reset with the last row held and
its trailer in the skid entry, a second core reset 10 to 520 core cycles
after the first, a NoC reset on the core reset's abort trailer with
``m_axis_tready`` high and low through the core reset, overlapping resets in
either order, and a core reset 10 to 40 ns after a NoC reset. The first
patch mended the first two causes in every case. The faults below were found
in it, and the patch was changed before the layout.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A row is held on ``m_axis`` through a core reset, so the abort
       trailer waits in the skid entry behind it. The clear takes the row's
       tag, and when the row is taken the debt of the abort trailer was
       cleared as if the abort trailer had left. A NoC reset before the
       abort trailer is taken then gives nothing.
     - high
     - The debt holds while an abort trailer is pending or waits in the
       skid entry, and otherwise follows the presented trailer.
     - ``test=reset_noc`` on the ECO 3 copy (core reset's abort trailer held,
       a row ahead of it)
   * - F2
     - A trailer is presented alone and held through a core reset, which
       clears every record of it on the core side and takes its tag. A NoC
       reset 10 to 150 NoC cycles later drops it, and no abort trailer
       follows. Release 1.5 does the same.
     - high
     - A trailer that is presented without a tag counts as owed by the
       egress side, so the NoC reset is followed by the egress side's abort
       trailer. The specification's NoC reset row says so.
     - ``test=reset_noc`` on the ECO 3 copy (trailer held through a core
       reset)
   * - F3
     - An abort trailer is owed, a NoC reset is asserted, and a core reset
       is asserted 0.4 ns before the NoC reset ends. The carried core reset
       comes two NoC edges late, so no edge saw both, and an abort trailer
       was sent after resets that overlap.
     - low
     - The carried core reset drops the debt whenever nothing of it is left
       on the egress side, and it blocks the second issue after a NoC reset.
       Overlaps shorter than the synchronizers' resolution (about a NoC
       cycle) can still be seen either way.
     - the reviewer's bench on release 1.6: no trailer in 24 overlaps and
       10 clock phases
   * - N1
     - The rows of an open phase have all been sent when a NoC reset comes,
       and a core reset follows long after, before ``PROBE_END``. The NoC
       reset restarts the egress side's count of open phases, so the core
       reset gives no abort trailer and the packet is never closed.
     - medium
     - Mended by ECO 4 (below): a NoC reset alone no longer ends the egress
       side's phase.
     - ``test=reset_noc`` on the ECO 4 copy (NoC reset, then core reset)
   * - N2
     - A lone ``PROBE_END``'s trailer is committed but not yet read when a
       core reset reaches the egress side, so it is lost with no abort
       trailer.
     - low
     - None. No beat of that phase was sent, so no packet is open on
       ``m_axis``, and the specification's core reset row gives no abort
       trailer for it.
     - the reviewer's directed bench

Review of ECO 4
---------------

The register patch of ECO 4 was given, with the interface specification, the
RTL before and after it and the case of row N1 above, to a reviewer who had
no part in it. The reviewer worked the cases below cycle by cycle, and ran a
directed bench of its own at 1.25 ns and 1.0 ns on the first patch: N1 with
rows taken and with the last row held, a phase with no row at the host, two
NoC resets 1.0 to 4.5 ns apart, the phase's own trailer taken or held after
the NoC reset, a NoC reset in the core reset's sweep, the egress side's abort
trailer held through a NoC reset, a multi-row probe cut by the NoC reset, the
core reset swept from 2.0 ns before to 4.0 ns after the NoC reset ends in
0.25 ns steps, and power-up with four-state values. Each gave one abort
trailer where one is due and none after overlapping resets. The faults below
come from the timing of the reset inputs, which a zero-delay bench does not
show.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A phase is open and ``rst_noc_n`` falls just before a NoC edge. The
       asserted reset reaches ``phase_open`` in time for that edge but not
       the new register, which in the first patch copied the phase only
       while the reset was seen. Both end at 0, and a later core reset gives
       no abort trailer.
     - medium
     - The new register follows ``phase_open`` one cycle late in every
       cycle, and holds it while the reset lasts, so the phase survives
       whichever of the two flops takes the reset first.
     - reasoning only, since the bench has no delays. The ECO 4 cases of
       ``test=reset_noc`` pass on the changed register.
   * - F2
     - The core reset is asserted less than about 0.3 ns before the NoC
       reset ends. Its path to the first stage of its synchronizer on the
       NoC side is longer than the NoC reset's release path, so the carried
       core reset can come one NoC edge after the release. The phase then
       opens again, and an abort trailer is sent after resets that overlap.
     - low
     - None. It is the case of ECO 3's F3 for a kept phase: overlaps shorter
       than the synchronizers' resolution can be seen either way. Listed open
       in the README.
     - the reviewer's bench: no trailer for a core reset up to 0.25 ns after
       the NoC reset ends, one from 0.5 ns on
