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

Not run yet: gate-level simulation, equivalence and crossings, which need
the final netlist.
