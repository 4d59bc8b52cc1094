Placement at 800 MHz and 1.0 GHz
================================

These runs take the full design (24 contexts) through synthesis, floorplan,
scan swap, global placement with chain stitching, and detailed placement,
then read the placed database at the slow corner (SS, 0.63 V, 100 C) with the
functional constraints, 5% derates and 10% on the macros, ideal clocks and
placement parasitics. The outline is 200.88 x 142.56 um of core.

First placement
---------------

The first run had no timing repair after placement. The tool's lines:

.. code-block:: text

   TIMING clk_core WNS -142.8 TNS -2485.1 violating_endpoints 35 of 13265
   TIMING clk_noc WNS -30.2 TNS -51.1 violating_endpoints 5 of 1131

The worst core path is the stage-6 read of a bank and its key compare, into
context 12's registered bank request:

.. code-block:: text

   u_bank_0.u_ram/rd_out[40] (fakeram_256x128)     239.8   239.8
   place8658/Y (BUFx3)        fanout 12            120.7   360.5
   _63805_/Y (XOR2x2)         30.9 fF, 205 ps slew  94.2   530.4
   _63815_/Y (AND4x1)         21.1 fF, 275 ps slew 251.9   782.3
   ...
   g_context[12].u_context.request_bank[0] D                1326.3
   slack (VIOLATED)                                         -142.8

The logic depth is what the plan budgets (access, broadcast, select,
compare, next state). The time goes to two weak cells driving long wires
across the context array: an AND4x1 with 275 ps of output slew costs 252 ps
alone. The worst NoC path ran from ``m_axis_tready`` through the 24-bit
increment of the trailer's result count into the egress output register.

Fixes that followed:

* The egress keeps the result count plus one in a register, so the ready
  only selects between registered counts (RTL, commit "Egress keeps the
  result count's increment one cycle ahead").
* Placement ends with a setup repair on the detailed placement
  (``flow/mandola/place_repair.tcl``): sizing and buffering against the
  ideal-clock timing, then legalization again. On a copy of the first placed
  database this resized 22 cells and added 3 buffers, with no change of
  area, and gave a worst slack of +18.2 ps and no violating endpoint. The
  tree stage repairs again with propagated clocks.

Not checked here: hold, clock tree, routing, and timing with extracted
parasitics.

Placement with setup repair
---------------------------

The same flow with the repair step in place and the egress change, from
commit 3bc235d. The repair stage's own line and our reading of the placed
database:

.. code-block:: text

   final | 0 removed | 30 resized | 0 inserted | WNS 34.901 | u_egress.result_count_plus_one[22] D
   WNS clk_core 111.35 (u_row_store.u_ram_lo/wdata_in[63])
   WNS clk_noc   34.87 (u_egress.result_count_plus_one[22])
   tns max 0.00
   AREA cells 46870 6422 um2, macros 6882 um2, core 28637 um2, 46.5%

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement
     - With setup repair
   * - WNS clk_core (ps)
     - -142.8
     - +111.3
   * - WNS clk_noc (ps)
     - -30.2
     - +34.9
   * - Violating endpoints
     - 40
     - 0
   * - SLVT share of cells
     - 6%
     - 8.1%

The bank-to-context paths of design-review row 10 now have more slack than
the row-store write, which is the worst core path at +111.3 ps. The flow's
own check of the database (unconstrained endpoints, constraints that match
nothing, macros, supply connections), ``signoff run --early`` and the
floorplan and scan target check all pass on it.

Open after this run: the clock tree (skew, insertion delay), hold at the
fast corner, routing and its overflow, and everything that needs a routed
database.
