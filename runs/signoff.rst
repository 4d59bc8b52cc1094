First sign-off run
==================

``make signoff`` on the routed database of commit d00a937's flow (RTL of
4b5c1fd, router stopped after three passes): the full
``signoff run signoff/mandola.toml`` with eight jobs, and beside it the
project's checks and their planted-fault targets. The sign-off command read
the final database, its DEF and GDS, extracted parasitics afresh and timed
both modes at SS, TT and FF.

Sign-off checks
---------------

.. code-block:: text

   PASS  lock, placement, size, grid, design, equiv, bench, coverage, parasitics,
         corners, macros, power, exceptions, constrained, sdc
   FAIL  structure    6 of 7 items passed
           fail unread_input: 19 unread inputs not listed ...: s_axis_tdata[105], ...
   FAIL  crossings    9 of 10 items passed
           fail unlisted/shift: 1004 crossings with no [[crossing]] entry: rst_core_n (asynchronous) to ...
   FAIL  electrical   6 of 13 items passed
           fail slew/func/SS: 45 pins over; worst _80864_/A1 0.3647 ns (at most 0.32)
           fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[0], scan_out[2], ...
   FAIL  slack        38 of 42 items passed
           fail setup/func/SS: -0.020641 ns, u_probe_engine.u_bank_3.u_ram/rd_out[7] to ...g_context[1]...emit_cont; 5 of 14068 endpoints miss
           fail setup/shift/SS: -7.3047 ns, scan_en to ...g_context[13].u_context.row_id_q[32]/SE; 6692 of 20758 endpoints miss
   FAIL  lvs          6 of 7 items passed
           fail shorts: 547 shorts: VDD to VSS to _00096_ to _00379_, ...
   FAIL  routing      5 of 41 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 52.472 % (at most 3), 331 mV at u_row_store.u_ram_lo (198.86, 128.064)
           fail drop/VSS: 11.1 % (at most 3), 69.9 mV at u_row_store.u_ram_lo (198.86, 127.68)
   FAIL  clocks       11 of 16 items passed
           fail port_skew/func/SS/clk_noc: 0.065083 ns (at most 0.05), u_noc_reset_sync.u_second/CLK
           fail slew/func/TT: 202.99 ps (at most 60), ...; 620 of 6661 pins over
   FAIL  gatesim      22 of 24 items passed
           fail final/test=reset_both: fails from seed2: ... seen trailer ... (lost to a reset)
   FAIL  drc          3 of 22 items passed
           fail rule/M3.S.6: 422 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
           fail rule/M6.AUX.3: 2228 of 'M6 may not bend' at (90.42, 9.99) in mandola, (90.94, 9.99) ...
           note: the deck ran on 63 of the die's 315 windows
   PASS  mutants, rtl, goals
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for mandola: run once with --record, and commit it
   N/A   frozen, rebuilt, antenna, levels, faults
   SIGNOFF FAIL mandola (not signed off): 18 passed; failed: gatesim, structure, crossings, routing, ir,
         drc, lvs, slack, clocks, electrical, record

Hold passed in both modes at every corner. The run took 33 minutes on eight
jobs. drc ended 26 minutes in and rtl, the last, at 32. Power at the
workload came to 50.6 mW.

Diagnosis
---------

* structure and crossings are configuration. Bits 105 to 123 of an ingress
  beat are ignored by the specification and are now listed as unread. In
  ``shift`` the synchronizers are bypassed by ``test_mode``, and the resets
  get an entry of their own for that mode. Both checks pass with these
  entries on the same database (``--only crossings,structure``).
* Routing, LVS shorts and most of the slew misses come from the unfinished
  detailed routing (runs record Routing, section First full run).
* The stage-6 misses are the bank-to-context paths of design-review row 10:
  240 ps in the bank and 950 ps from its pins to the context register.
* Scan enable reaches its 6,692 pins through a chain of 22 buffers built by
  placement's repair, 3 ns in all, because the flow leaves its setup
  untimed. In ``shift`` the port is timed against both clocks, so its paths
  into the other clock's registers also fall under the 1.0 ns crossing
  bound. Both need a change: a buffered tree timed in the flow, and
  constraints that give the port one clock per domain it feeds.
* The drop is the grid's (runs record, Power grid and static IR drop). This
  check adds 3 mW to each macro's Liberty power, which reads a bank at about
  5.3 mW.
* The drc markers follow the router's violations, except 2,228 'M6 may not
  bend' markers in a row along y = 9.99 um, which are not yet traced to
  their wires.
* Clock-pin slew of 203 ps at TT on 620 pins is the tree's leaf clusters,
  which are sized for the slow corner's 320 ps limit and not for sign-off's
  60 ps at TT.
* The gate-level ``test=reset_both`` failure from a random start (seed 2) has
  not been diagnosed. The RTL bench passes the same run.

Project checks
--------------

.. code-block:: text

   PASS  check-targets-final
   PASS  scan-sim             8 chains, 6633 flops
   PASS  reset-sim            control outputs known in all 6 scenarios
   OPEN  measure-clocks       clk_core skew 107.2 ps, insertion 442.3 ps; clk_noc skew 87.1 ps (SS)
   PASS  measure-vt           slvt_share_percent 6.93
   PASS  gds-layers           38 layers with shapes, none above M7
   OPEN  grid-report          VDD 133.9 mV, VSS 51.2 mV (SS, bump feed)
   PASS  check-targets-fault, scan-sim-fault, reset-sim-fault, measure-clocks-fault,
         measure-vt-fault, gds-layers-fault

At the fast corner the clock figures are clk_core skew 96.2 ps and insertion
294.9 ps, clk_noc skew 67.9 ps. The grid report gave the routed grid's track
shares as 24.6% of M6 and 28.4% of M7.

Second sign-off run
===================

The second full run (RTL of 4b5c1fd) has clock gate copies and a tree on the
port nets, chains restitched by leaf after the tree, a scan enable tree,
buffers at every scan output, M6 straps on rails of their own net, and the
router run without a pass limit. Its stages were built while the flow was
changing between commits 2ae90dd and 9d95ade, so no single commit rebuilds
it exactly:

* Placement ran with the first form of the scan enable tree (one top buffer
  over eight trunks), which commit 28310ac replaced.
* The scan enable constraint changed from by-clock false paths to the port
  bound while the tree and global-route stages ran; sign-off read the bound
  of commit 28310ac.

* The router was bounded at pass 16 by hand, outside the Makefile, because
  its pass 17 rose from 95 to 246 violations and pass 18 ran on for 28
  minutes (runs record, Routing, section Second full run).
* The ECO stage did not run, for lack of time; ORFS's finish and GDS steps
  ran straight on the routed database.

The full ``signoff run signoff/mandola.toml -j 8 --record`` then read the
final database, and the project's checks ran beside it.

Sign-off checks
---------------

.. code-block:: text

   PASS  lock, placement, size, grid, design, bench, coverage, macros, parasitics,
         corners, exceptions, sdc
   FAIL  structure    fail undriven: u_noc_reset_sync.u_second.CLK
   FAIL  crossings    fail reset/rst_noc_n: u_noc_reset_sync.u_second: matches no crossing ...
   OPEN  lvs          fail shorts: 2 shorts: VDD to _07641_ ..., VSS to _03609_ ...
   FAIL  equiv        fail clocks: 1 of 6661 registers' clocks and edges differ ...: u_noc_reset_sync.u_second
   ERROR power        the workload test=workload fails on the final netlist: BENCH FAIL at 125011.875 ns:
                      no progress: 4604 beats not taken, 0 results outstanding
   ERROR ir           (the same)
   FAIL  electrical   fail slew/func/SS: 70 pins over; worst _66159_/C 0.3702 ns (at most 0.32)
   FAIL  slack        fail setup/func/SS: -0.015784 ns, ...u_completion.row_mask_q[1]... to
                      u_row_store.u_ram_lo/wdata_in[52]; 3 of 14764 endpoints miss
   FAIL  clocks       fail slew/func/TT: 64.791 ps (at most 60), ...g_context[16].u_context.state_q[3]/CLK;
                      3 of 6660 pins over
   FAIL  constrained  fail clock/func: 1 register clock pins have no clock: u_noc_reset_sync.u_second/CLK
   FAIL  rtl          fail registers: 785 of 6450 registers' next states differ from the RTL:
                      u_continuation_fifo.g_entry[0].stored[100], ...
                      fail macros: 103 of 923 macro inputs differ from the RTL: u_row_store.u_ram_lo/wdata_in[40], ...
   FAIL  record       fail pending/*: nothing fails under the pending row mandola:record (19 figures written)
   SIGNOFF FAIL mandola (not signed off): 14 passed; failed: gatesim, equiv, rtl, structure, crossings, power,
         ir, slack, clocks, electrical, constrained, record; open: routing, drc, lvs

The rtl failure is not explained yet. The comparison of the final netlist
with the synthesized one (equiv) finds only the flop below, and the first
layout, which had no clock gate copies, passed rtl. The copies, which the
RTL does not name, are the first suspect.

One fault sits under five of these. Before the tree the flow moves both flops
of the NoC reset synchronizer to the egress registers, and it put them on one
spot. The tree builder then left the second flop's clock pin off the tree
(``[WARNING CTS-0179] No paths found for pin u_noc_reset_sync.u_second/CLK``),
so the NoC reset is never released on the final netlist. That fails
structure, crossings, equiv and constrained, and the workload that power and
IR need makes no progress. The flow now places the two flops side by side
(commit 4dee20c), which has not been rebuilt.

The rest against the first run:

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - Router violations
     - 10,416 after pass 2
     - 95 after pass 16
   * - LVS shorts
     - 547, VDD to VSS among them
     - 2, supply to signal
   * - Setup, ``func``, SS
     - -20.6 ps, bank 3 into a context
     - -15.8 ps, completion into the row store; bank paths pass
   * - Setup, ``shift``, SS
     - -7.30 ns
     - pass
   * - Hold, FF
     - pass
     - pass
   * - Slew over the limit, SS
     - 45 pins
     - 70 pins, no ECO
   * - Clock-pin slew at TT over 60 ps
     - 620 pins, 203 ps
     - 3 pins, 64.8 ps
   * - ``clk_noc`` port skew
     - 65 ps (limit 50)
     - pass
   * - ``scan_out`` ports without a buffer
     - 4
     - none
   * - Hold buffers
     - 8,688
     - 1,752
   * - Cell area
     - 7,220 um2
     - 6,922 um2 at global route

Project checks
--------------

.. code-block:: text

   PASS  check-targets-final  37 targets
   PASS  scan-sim             8 chains, 6633 flops
   FAIL  measure-clocks       clk_core skew 75.9 ps, insertion 322.6 ps, clk_noc skew 30.1 ps (all pass);
                              unclocked_sinks 1 (u_noc_reset_sync.u_second)
   PASS  measure-vt           SLVT 7.53% of 49,099 cells
   PASS  gds-layers           38 layers, none above M7
   FAIL  grid-report          VDD 24.0 mV, VSS 26.3 mV at the row store (limit 18.9 mV)

The grid report now adds the limits' macro power to each macro's Liberty
power, as sign-off does: 2.28 + 0.8 mW on each single-port SRAM and 4.98 mW on
each register file. The row store halves sit at the east edge beyond the
last bump column, and that corner sets the drop on both rails. A trial with
extra straps there is recorded under Power grid, section Row store corner.
The reset simulation was not rerun on this layout; it reads the RTL, which
did not change.
