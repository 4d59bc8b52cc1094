Testbench, coverage and mutants
===============================

The testbench's twelve runs pass on the RTL in about 5 s. Sign-off's
``design``, ``bench``, ``coverage`` and ``mutants`` checks pass on commit
3bc235d:

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      3 of 3 items passed
   figures: bench_probe_rows_per_cycle=1 bench_mean_chain_length=1.5
            bench_left_outer_probe_rows_per_cycle=1 bench_latency_cycles=8

What the runs found on the way:

* ``reset_core`` failed on the first RTL. After a core reset the egress sent
  the skid entry behind the beat that was presented, which the
  specification discards. The egress now keeps only the presented beat and
  the abort trailer follows it.
* The mutant check builds the RTL as Yosys reads it, and with no mutant on
  the workload run failed there (a row from three probes back appeared in
  place of the expected one) while the RTL passed in Verilator. Replacing
  modules one at a time with their Yosys reading pointed at the loader,
  whose variable part-select on the left of an assignment picks the head of
  a bucket. Written as one mux per head, both readings pass. The same
  reading feeds synthesis, so the netlist would have carried the fault.
* In the instrumented reading of the mutant check, ``s_axis_tready`` fell
  late on a core reset (``reset_both``), because the instrumentation puts
  logic on the reset synchronizer's asynchronous set. The reset
  synchronizer is therefore simulated as written (``[[mutants.keep]]``).
* The first draw caught 25 of 30 random mutants, one short of the bar. The
  ``occupancy`` run and stricter reset checks catch 26 of 30 random and 19
  of 20 control mutants. The four survivors change only the round-robin
  order, the free-context choice, a relabelling of hash buckets (build and
  probe use the same hash), or a register inside the minimum reset length.
  None of them shows at the ports except as timing.

Wait bounds
-----------

Timing is specified, so the survivors that only delay a probe can be caught
at the ports. The specification (Throughput and latency) now gives the waits
that follow from 24 contexts and round-robin arbitration: a probe is given a
free context at once, each further chain entry adds at most 2 core cycles, and
a read or a finished row waits for at most one grant to each other context.
The bench checks the resulting bound on a probe's row at the ports.

The ``latency`` run, which already runs ``clk_noc`` at 0.1 ns, plays two
directed anti-join cases after its case file. The bench notes the core edge
of the watched probe's handshake and the next core edge after its row is
presented, and fails when the row is later than the bound.

* Bank wait. The watched probe walks a 48-entry chain in bank 0 from
  context 4 (four short probes hold contexts 0 to 3 when it is dispatched).
  Once those have finished, four probes on a 200-entry chain in bank 0 take
  contexts 0 to 3. The bound is 10 + 2·47 + 4·48 + 23 = 319 cycles.
* Context wait. Twenty-four probes fill the contexts. Twenty-three walk a
  180-entry chain in banks 1 to 3, and probe 21 finds its bucket empty and
  leaves at once. The watched probe arrives 40 cycles later and walks a
  60-entry chain that is alone in bank 0, so it must get context 21 at once.
  Its bound is 10 + 2·59 + 23 = 151 cycles, or 2 cycles after the row ahead.

In the second case all 24 contexts are busy, so contexts 22 and 23 also take
part in the row-port round robin.

.. list-table::
   :header-rows: 1

   * - Case
     - Unmutated RTL
     - Mutant
     - Verdict on the mutant
   * - Bank wait
     - 183 cycles, bound 319
     - 12: 901 cycles, 884 after the beat ahead
     - caught (``test=latency``)
   * - Context wait
     - 1332 cycles, within 2 of the beat ahead
     - 4: 1427 cycles, 96 after the beat ahead
     - caught (``test=latency``)

The mutant figures are from the final run's logs. Each check failed on its
mutant and passes on the RTL. The ``gave no row`` checks beside them failed
once on the first version of the bench, which sampled the row on core edges
and so missed a row that came and went within one core cycle at 0.1 ns. The
row is now watched on NoC edges.

The bench's runs now take 4.6 s together on this machine (``latency`` 0.3 s),
and its FIGURE lines are unchanged.

Survivors left
--------------

The three mutants below survive the new cases. We did not force a test for
them, because none can change a port's sequence or cycle timing. What follows
is reasoning over the RTL, not a test. We also ran each of them on the
``latency``, ``reset_core`` and ``occupancy`` runs, which pass.

* 0, ``mandola_completion`` line 63, bit 23 of a row-mask prefix OR stuck
  at 1. The prefix OR only moves bits upward, so bit 23 of the final
  ``row_masked_seen`` is the OR of all of ``row_masked``. The prefix is used
  only when ``|row_masked`` is high, and then bit 23 is 1 without the
  mutant as well. Bit 23 of ``row_grant_seen`` is shifted out of
  ``row_mask_q``, and the grant is the lowest set bit, which is unchanged.
  The mutant is therefore equivalent, and no test can catch it.
* 15, ``mandola_hash`` line 23, ``partial_q[32]`` inverted. This flips
  bucket bit 8 for every key, which is head-table word address bit 6. Build
  rows and probes use the one hash register in the dispatcher, and the head
  table is read and written only at ``bucket[9:2]`` from it, so the mutant
  keeps every chain in word *w* XOR 64 in place of word *w*. The head is
  picked by ``bucket[1:0]``, which is unchanged. The sweep writes zero to all
  256 words, with ``s_axis_tready`` low and no read in flight. Entries hold
  entry indices, not buckets, and no row or trailer carries a bucket. The
  loader has no bucket compare: the dispatcher issues a build row's head read
  only after the previous row's head write, whatever the buckets. Every port
  therefore sees the same beats on the same cycles.
* 97 (control), ``mandola_context`` line 214 (line 218 from release 1.4), the core reset lost on context
  9's ``emit_cont_q``. The reset of ``state_q`` and ``first_sent_q`` is
  intact. From the first core edge of a reset the next state is free or
  allocated, so the mutant register is 0 from the second core edge on, and a
  reset lasts at least 8 core cycles (Resets). Between those two edges a
  stale 1 can stand, but its only reader, the completion unit's owner queue,
  is gated by ``owner_present_q``, which was cleared at the first edge. A
  NoC reset still clears it through ``discard``. A core reset during
  multi-row left outer probes is already in ``reset_core`` (twelve probes of
  40 matches hold contexts 0 to 11), and the mutant passes it. Only a core
  reset of a single core edge, which the specification does not allow,
  could show it.

Release 1.4
-----------

On the folded RTL (commit 677f91d) the same three mutants survive and no
other, in the same draw. ECO 1 does not touch the completion unit's row mask
or the hash, and the fold leaves ``emit_cont_q``'s reader and the reset rules
of the context as they were, so the three reasons above still hold.

The split of the completion unit's result multiplexer (commit 408d6f9)
changed the netlist, and the mutant draw with it. One new mutant survived:
29, ``mandola_context`` line 249, context 15's ``null_q`` stuck at 0. That
register returns the probe's null flag in a survivor row, and no run had
made context 15 return a null survivor. The ``null_contexts`` case (commit
4987f9c, played within ``test=occupancy``) builds a 24-entry chain in one
bucket in NOT EXISTS, then for each context index *j* sends *j* probes that
walk the chain and miss, followed by one null probe, so that a null probe
lands on every context from 0 to 23 and returns its survivor. It takes
2,748 core cycles. Sign-off's mutants check then caught 29 by
``test=occupancy``, with row 160 returning bit 104 clear; survivors 0, 15 and
97 remain (28 of 30 and 19 of 20 caught, in the CI run of e813e56 too).

Commit 6e8917b takes the completion unit back to the freeze's single
multiplexer, since the split one did not route (runs record Routing, section
Release 1.4: the completion multiplexers' cluster). The RTL is then that of
677f91d again, so its draw and its three survivors apply. The
``null_contexts`` case stays in ``test=occupancy``, since a null survivor on
every context is a case the earlier runs lacked.

Final run
---------

``signoff run signoff/mandola.toml --only bench,coverage,mutants -j 4`` on
these sources, before commit:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 164 s
   PASS  coverage     3 of 3 items passed, 166 s
   PASS  mutants      3 of 3 items passed, 348 s
   all      93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   control  95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   figures: bench_probe_rows_per_cycle=1 bench_mean_chain_length=1.5
            bench_left_outer_probe_rows_per_cycle=1 bench_latency_cycles=8

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After
   * - All (30)
     - 26 caught
     - 28 caught
   * - Control (20)
     - 19 caught
     - 19 caught

Not run yet: gate-level simulation, equivalence and crossings, which need
the final netlist.
