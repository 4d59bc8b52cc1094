Runs
====

One row per run that decided something. Timing is at the slow corner (SS,
0.63 V, 100 C) with the functional constraints, 5% derates, ideal clocks and
placement parasitics, unless a row says otherwise. Slack after the tree is the
flow's own figure with both corners loaded and a 20 ps setup and 15 ps hold
margin in its repair.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS core / NoC (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - trial synthesis, 16/24/32 contexts
     - 6b09989
     - synthesis
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 4,084 / 5,879 / 7,315
     - Context count from trial synthesis
   * - first placement
     - 851638b
     - detailed placement
     - -142.8 / -30.2
     - -2,485 / -51
     - not run
     - not run
     - not run
     - about 6,600
     - Placement at 800 MHz and 1.0 GHz
   * - placement with setup repair
     - 3bc235d
     - detailed placement
     - +111.3 / +34.9
     - 0 / 0
     - not run
     - not run
     - not run
     - 6,422 (46,870 cells, 46.5% with macros)
     - Placement at 800 MHz and 1.0 GHz
   * - bench and mutants
     - 3bc235d
     - RTL
     - 
     - 
     - 
     - 
     - 
     - 
     - Testbench, coverage and mutants

   * - tree stage, full flow
     - d00a937
     - clock tree and repair
     - +29.6 (both clocks, estimated parasitics)
     - 0
     - +14.3 ps, 7,641 buffers
     - not run
     - not run
     - +4.1% over placement
     - Clock trees and timing repair after the tree
   * - global route
     - d00a937
     - global route and repair
     - +21.0
     - 0
     - +15.0 ps, 1,047 more buffers
     - 0 on every layer
     - not run
     - +0.5% over the tree stage
     - Routing (First full run)
   * - detailed route, stopped in pass 3
     - d00a937
     - detailed route, pass 2
     - not read
     - not read
     - not read
     - 0
     - 10,416 (router)
     - 
     - Routing (First full run)
   * - detailed route, three passes, to GDS
     - d00a937
     - GDS and sign-off
     - see the sign-off record
     - see the sign-off record
     - see the sign-off record
     - 0
     - 10,416 (router)
     - see the sign-off record
     - First sign-off run
   * - grid report on the placed grid, and trials
     - d00a937
     - placement
     - 
     - 
     - 
     - 
     - 
     - 
     - Power grid and static IR drop

   * - gate-level reset_both diagnosis
     - 2096fac
     - RTL and both netlists of the first run
     -
     -
     -
     -
     -
     -
     - Gate-level reset_both failure
   * - stage 6 decomposition
     - 8f0eb1b
     - sign-off parasitics of the first run
     - -20.6 (reproduced)
     -
     -
     -
     -
     -
     - Stage 6 on the first routed layout
   * - grid DRC trace and strap offset
     - e0f0822
     - floorplan (grid only)
     -
     -
     -
     -
     - M6 bends 0, V6 spacing 0 in two windows
     -
     - Power grid DRC
   * - clock tree trials a to g
     - 2c20b85
     - clock tree only, first run's placement
     -
     -
     -
     -
     -
     -
     - Clock trees (Designed tree)
   * - scan trials 1 to 3
     - 28310ac
     - placement and tree stage
     -
     -
     - 1,902 / 320 hold buffers restitched
     -
     -
     -
     - Scan chains and scan enable
   * - context fences
     - 8f0eb1b
     - detailed placement, failed (DPL-0033)
     - -370.5
     - -50,744
     - not run
     - not run
     - not run
     -
     - Context fences under the bank row
   * - ECO trial on the first run's routing
     - 9d95ade
     - ECO, router pass 0 only
     - -42.7 to -3.4
     - -251.2 to -5.9
     - +4.0
     -
     - 11,780 (router)
     -
     - Post-route ECO
   * - second full run, tree stage
     - 2ae90dd to 9d95ade
     - clock tree and repair
     - +23.4 (with 20 ps margin)
     - 0
     - +10.1 ps, 1,659 buffers
     - not run
     - not run
     - 6,900 (48,949 cells)
     - Clock trees; Routing (Second full run)
   * - second full run, global route
     - 2ae90dd to 9d95ade
     - global route and repair
     - +24.3
     - 0
     - +15.0 ps, 93 more buffers
     - 0 on every layer
     - not run
     - 6,922 (49,099 cells)
     - Routing (Second full run)

   * - second full run, routed and signed off
     - 2ae90dd to 9d95ade (router bounded at pass 16 by hand, no ECO)
     - GDS and sign-off
     - -15.8 (sign-off, SS)
     - -0.027 ns
     - pass at FF
     - 0
     - 95 (router), 2 LVS shorts, 11 DRC markers
     - 6,922 at global route
     - Second sign-off run

   * - release run, tree stage
     - eda7391
     - clock tree and repair
     - +20.6 (with 20 ps margin)
     - 0
     - +15.0 ps, 1,598 buffers
     - not run
     - not run
     - 13,812 with macros (48%) after routing
     - Release run
   * - release run, global route
     - eda7391
     - global route and repair
     - +20.9
     - 0
     - +15.0 ps, 122 more buffers
     - 0 on every layer
     - not run
     -
     - Release run
   * - release run, detailed route
     - eda7391
     - detailed route, 7 passes
     - -41.2 (extracted, before the ECO)
     - -168.5
     - -2.9 ps on 1 endpoint
     - 0
     - 0 (router)
     -
     - Release run
   * - release run, first ECO
     - eda7391
     - ECO, changed nets only
     - not read
     -
     -
     - 0
     - 415 (router, stalled for 60 passes)
     -
     - Release run (ECO)
   * - release run, second ECO and sign-off
     - 2e997dd (sign-off at 342b544)
     - ECO with the whole reroute, GDS and sign-off
     - +30.5 func, -5.8 shift (sign-off, SS)
     - -0.006 ns
     - +9.5 ps at FF
     - 0
     - 0 (router), 0 DRC markers, LVS clean
     - 6,861 cells, 48.3% with macros
     - Release run (Sign-off of the ECO database)
   * - release run, third ECO and sign-off (release 1.0)
     - 05f294d (stages to route from eda7391)
     - ECO with the whole reroute, GDS, sign-off and hand-off
     - +32.6 func, +23.5 shift (sign-off, SS)
     - 0
     - +9.0 ps at FF
     - 0
     - 0 (router), 0 DRC markers, LVS clean
     - 6,865 cells, 48.3% with macros
     - Release run (Third ECO and sign-off)
   * - tree stage with leaf stragglers moved, on release 1.0's placement
     - 9b6226c
     - clock tree and repair
     - +19.9 (both clocks, estimated parasitics)
     - 0
     - +11.0 ps, 1,529 buffers (1,598 before)
     - not run
     - not run
     -
     - Clock trees (Leaf stragglers): skew 100.3 to 60.4 ps, insertion 359.2 to 319.3 ps
   * - ECO second round, trials 1 and 2 on release 1.0's ECO database
     - trial 1 uncommitted, trial 2 b5b767d
     - ECO second round only
     - +9.3 (flow view, extracted, trial 2)
     - 0
     - +7.8 ps (flow view)
     - 0
     - 0 (router) in both trials
     -
     - ECO (Second round): slew pins 6 to 4 (trial 1), 6 to 0 (trial 2)
   * - release 1.1 run, stages to detailed route
     - 9b6226c
     - detailed route, 9 passes
     - -33.7 (extracted, before the ECO)
     - -150.8
     - +3.9 ps
     - 0
     - 0 (router)
     -
     - Release run (Release 1.1)
   * - release 1.1 run, ECO, sign-off and hand-off
     - b5b767d (sign-off with the pending list of 01d860d)
     - ECO in two rounds, GDS, sign-off and hand-off
     - +30.5 func, +27.7 shift (sign-off, SS)
     - 0
     - +12.1 ps at FF
     - 0
     - 0 (router), 0 DRC markers, LVS clean
     - 6,866 (48,706 cells)
     - Release run (Release 1.1)
   * - release 1.2 run, clean checkout to sign-off
     - b099dfc
     - GDS, sign-off, hand-off
     - +30.5 func, +27.7 shift (sign-off, SS)
     - 0
     - +12.1 ps at FF
     - 0
     - 0 (router), LVS clean; DRC clean in the default draw and draws 1, 2
       and 4, 20 markers in draw 3
     - 6,866 (48,706 cells)
     - Release run (Release 1.2); Power grid DRC (M5 bars at bank 3)
   * - grid stack trials on the release 1.1 ECO database
     - b099dfc to 7335119
     - final stage
     - unchanged
     -
     -
     -
     - trial 4: routing, LVS and drc draw 3 clean
     -
     - Power grid DRC (M5 bars at bank 3)
   * - release 1.2 run (fourth), clean checkout to sign-off
     - c132744
     - GDS, sign-off, hand-off
     - +30.5 func, +27.7 shift (sign-off, SS)
     - 0
     - +12.1 ps at FF
     - 0
     - 0 (router), LVS clean; DRC clean in the default draw and draws 1 to
       4
     - 6,866 (48,706 cells)
     - Release run (Release 1.2: fourth release run)
   * - ECO 1 (NOT EXISTS) on the fourth release run's database
     - 31a6dd0
     - ECO layout, final views, sign-off (``make eco1``)
     - +22.2 func, +30.2 shift (sign-off, SS)
     - 0
     - +10.6 ps at FF
     - 0
     - 0 (router), LVS clean, DRC clean in the default draw; electrical:
       3 pins at up to 0.350 ns
     - 6,869 (48,721 cells; 23 added, 1 removed)
     - ECO 1 (First ECO run)
   * - ECO 1, second round tried on the first ECO run's database
     - ccae823
     - second round only (three threads)
     - 
     - 
     - +9.1 ps (flow, after)
     - 0
     - 0 (router, 2 nets); flow: 0 slew pins (3 before)
     - 
     - ECO 1 (Second round on the routed wires)
   * - ECO 1 second run, release 1.3 (``make eco1 SIGNOFF_ARGS=--record``)
     - ccae823
     - ECO layout, final views, sign-off, hand-off
     - +13.4 func, +32.1 shift (sign-off, SS)
     - 0
     - +11.0 ps at FF
     - 0
     - 0 (router), LVS clean, DRC clean in the default draw and draws 1
       to 4; electrical: 0 pins over, worst 0.284 ns
     - 6,869 (48,721 cells; 23 added, 1 removed)
     - ECO 1 (Second ECO run)
   * - spare cells on release 1.2's netlist, second trial
     - d37c148
     - global route
     - +20.7 (flow's own, after repair)
     - 0
     - +15.0 ps (flow's own)
     - 0
     - not run
     - 494 spares in 19 groups, 49,301 cells at global route
     - Spare cells
   * - NoC reset placement on release 1.2's netlist
     - 6392d65
     - global route
     - +19.8 func at SS (global-route estimate, sign-off's loading)
     - 0
     - +10.2 ps at FF (same)
     - 0
     - not run
     - not read
     - Limiting paths of release 1.2
   * - wire RC fit, correlation on release 1.2's databases
     - bca00ed
     - (databases read, no stage run)
     - +20.6 to +15.0 at global route with the fitted figures
     - 0
     - 
     - 
     - 
     - 
     - Wire parasitics
   * - release 1.4 integration run, first global route
     - 9cc0a10
     - global route, stopped (GRT-0116 after repair)
     - +23.3 after the tree (flow's own)
     - 
     - +13.2 ps after the tree (flow's own)
     - 1 track in a few gcells after the incremental route
     - not run
     - 
     - Limiting paths of release 1.2 (Integration run)
   * - release 1.4 integration run, global route
     - 407b4ac to the tree, dd96e18 on
     - global route
     - +22.9 / +24.2 (global-route estimate, SS loaded alone)
     - 0
     - +5.7 ps at FF (same)
     - 0
     - not run
     - 7,397 (53,119 cells with taps, 572 spares in 22 groups)
     - Limiting paths of release 1.2 (Integration run)
   * - release 1.4 integration run, detailed route
     - dd96e18
     - detailed route, stopped after 11 iterations
     - 
     - 
     - 
     - 0
     - 217 router violations, all in one window at the south edge
     - 
     - Spare cells (First routed layout with spares)
   * - release 1.4 second integration run, spares spaced
     - 7fba648
     - detailed route, eight iterations when recorded
     - +24.4 at SS at global route (estimate, SS loaded alone)
     - 0
     - 
     - 0
     - 232 router violations after eight iterations, most in the same window
       (both completion multiplexers' cluster)
     - 
     - Spare cells (First routed layout with spares)
   * - release 1.4 release run, multiplexer cells padded
     - bdf4b08
     - detailed route, stopped after 12 iterations
     - +24.4 at SS at global route (estimate, SS loaded alone)
     - 0
     - 
     - 0
     - 164 router violations, 430 of 481 in the same window at iteration 5
     - 
     - Routing (Release 1.4: the completion multiplexers' cluster)
   * - release 1.4 release run, one result multiplexer
     - 6e8917b
     - GDS and sign-off
     - +29.3 at SS (sign-off, func); shift +37.3
     - 0
     - +8.0 at FF (sign-off)
     - 0
     - 0 router violations; drc default draw passes
     - 
     - Release run (Release 1.4: first release runs)
   * - tree stage with branch buffers moved, on the first release 1.4 run's
       tree database
     - 000edfa, cf8c2fe
     - clock tree (estimates)
     - 
     - 
     - 
     - 
     - 
     - 
     - Clock trees (Branch buffers): clk_core skew 123.5 to 78.2 ps,
       insertion 374.6 to 329.4 ps at SS, estimated
   * - ECO second round with the driver repeater, on the first release 1.4
       run's first-round database
     - 000edfa
     - ECO
     - +3.8 (flow view)
     - 0
     - +8.0 (flow view)
     - 
     - 0 router violations after 7 passes
     - 
     - ECO (Driver repeater): 0 slew pins over in the flow's view, against 3
   * - release 1.4 release run
     - cf8c2fe
     - GDS and sign-off
     - +37.7 at SS (sign-off, func); shift +47.2
     - 0
     - +3.6 at FF (sign-off)
     - 0
     - 0 router violations; SIGNOFF FAIL only on two pending rows with
       nothing under them
     - 7,103.6
     - Release run (Release 1.4: release run)
   * - release 1.4 sign-off, the two rows removed, same database
     - d1b9504
     - sign-off
     - +37.7 at SS (sign-off, func); shift +47.2
     - 0
     - +3.6 at FF (sign-off)
     - 0
     - SIGNOFF PASS, 28 passed; drc default draw passes
     - 7,103.6
     - Release run (Release 1.4: release run)
   * - SRAM clock buffer sizes on the second release run's routed database
     - cf8c2fe
     - routed, extracted (trial)
     - 
     - 
     - 
     - 
     - bank 2 to ``BUFx8``: estimated ``clk_core`` skew 79.6 to 66.6 ps
     - 
     - Clock trees (SRAM clock buffers)
   * - global route again from the second release run's tree, cells off the
       rows moved into their pin boxes
     - a2768e1
     - global route (trial, 4 threads)
     - 
     - 
     - 
     - 0
     - grid report with supplies connected: VDD 24.3 to 19.4 mV (fitted
       straps), 17.3 mV (kit's)
     - 
     - Power grid (Repair buffers, Layer resistance)
   * - release 1.4 third release run
     - a2768e1
     - GDS and sign-off
     - +24.3 at SS (sign-off, func); shift +42.4
     - 0
     - +8.2 at FF (sign-off)
     - 0
     - 0 router violations; SIGNOFF PASS, 28 passed, grid report open under
       its pending row
     - 7,103.5
     - Release run (Release 1.4: third release run)
   * - release 1.4 sign-off, grid report and pending list of 13846d0, same
       database
     - 13846d0
     - sign-off
     - +24.3 at SS (sign-off, func); shift +42.4
     - 0
     - +8.2 at FF (sign-off)
     - 0
     - SIGNOFF PASS, 28 passed; every project check passes; drc default
       draw passes
     - 7,103.5
     - Release run (Release 1.4: third release run)
   * - ECO 2 first layout, one ``BUFx4`` on the long net, on a copy of the
       third release 1.4 run's build folder
     - before 51cf76e (patch not committed)
     - sign-off (development)
     - +24.3 at SS (sign-off, func); ``wdata_in[54]`` +27.1
     - 0
     - +8.2 at FF (sign-off)
     - 0
     - 0 router violations (22 nets); electrical fails (0.40 ns on the long
       net), equiv fails (``trailer_ignored`` unpaired)
     - 7,103.5
     - ECO 2 (First layout)
   * - ECO 2 second layout, second ``BUFx4``, copy held through ``net5816``
     - 7892843
     - sign-off (development)
     - +24.3 at SS (sign-off, func); shift +42.4
     - 0
     - +8.2 at FF (sign-off)
     - 0
     - 0 router violations (23 nets); routing and drc fail on one M4 line
       end of a held net; gatesim fails reset_noc; equiv, rtl, frozen,
       electrical pass
     - 7,103.5
     - ECO 2 (Second layout)
   * - ECO 2 third layout, keep-out box on the west leg
     - b9a0af3
     - sign-off (development), stopped after drc
     - +24.3 at SS (sign-off, func); ``wdata_in[54]`` +28.5
     - 0
     - +8.2 at FF (sign-off)
     - 0
     - 0 router violations (23 nets); routing and drc pass; gatesim of the
       old bench fails reset_noc
     - 7,103.5
     - ECO 2 (Third layout)
   * - release 1.5 run: release 1.4 rebuilt, signed off, then ECO 2
     - ab3a594, then a6a025b
     - GDS and sign-off of both
     - +24.3 at SS (sign-off, func); shift +42.4
     - 0
     - +8.2 at FF (sign-off)
     - 0
     - 0 router violations (23 nets); SIGNOFF PASS for ``mandola`` (28
       passed) and ``mandola_eco2`` (29 passed); every project check passes
     - 7,103.5
     - Release run (Release 1.5: ECO 2 release run)
   * - ECO 3 trial routes on release 1.4's routed database, four patches
     - before 668c070 (patches not committed)
     - route and sign-off ``routing`` (development)
     - not timed
     - not timed
     - not timed
     - 0
     - ``DRT-0222``, ``FLW-0965``, then 3 router markers, then 0 and one
       corner spacing miss in sign-off's routing, then 0 and routing passes
     - 7,103.5
     - ECO 3 (Trial routes)
   * - release 1.6 run: release 1.4 rebuilt, signed off, then ECO 2, then
       ECO 3
     - 4d5661e, then the ECO 3 inputs of 668c070
     - GDS and sign-off of all three
     - +24.3 at SS (sign-off, func); shift +42.4
     - 0
     - +8.2 at FF (sign-off)
     - 0
     - 0 router violations (35 nets); SIGNOFF PASS for ``mandola`` (28
       passed), ``mandola_eco2`` (29) and ``mandola_eco3`` (29); every
       project check passes
     - 7,103.5
     - Release run (Release 1.6: ECO 3 release run)
   * - ECO 4 trial routes and sign-off on release 1.6's database
     - 317e85d (layout inputs)
     - route and full sign-off (development)
     - +24.3 at SS (sign-off, func)
     - 0
     - +8.2 at FF (sign-off)
     - 0
     - a short with a held net, then 0 router violations (18 nets); 29
       passed, ``record`` failed with no ``mandola_eco4`` row yet
     - 7,103.5
     - ECO 4 (Trial routes)
   * - release 1.7 run: ``make signoff`` of all four levels
     - 51a87fa, then 5f98a90
     - GDS and sign-off of all four
     - +24.3 at SS (sign-off, func); shift +42.4
     - 0
     - +8.2 at FF (sign-off)
     - 0
     - 0 router violations (18 nets); SIGNOFF PASS for ``mandola`` (28
       passed), ``mandola_eco2``, ``mandola_eco3`` and ``mandola_eco4`` (29
       each); every project check passes
     - 7,103.5
     - Release run (Release 1.7: ECO 4 release run)

The layout picture ``layout.png`` and the pin-density picture
``congestion.png`` are the final database of the third release 1.4 run
(commit a2768e1), written by ``make runs/layout.png``, with the spare groups marked
in orange. ``eco2.png`` shows the release 1.5 run's changed nets with their
wiring and the ten spares that ECO 2 takes (``make runs/eco2.png``), and
``eco3.png`` the release 1.6 run's 35 changed nets and ECO 3's 14 spares
(``make runs/eco3.png``), and ``eco4.png`` the release 1.7 run's 18 changed
nets and ECO 4's six spares (``make runs/eco4.png``).

``signoff.csv`` is generated by the full ``signoff run signoff/mandola.toml
--record`` on the final database of the third release 1.4 run (``make signoff
SIGNOFF_ARGS=--record`` at 13846d0 on the database built at a2768e1), and
sign-off's record check compares later runs with it. It holds the power on
the workload, 35.399 mW (release 1.2's run wrote 35.021 mW). Its
``mandola`` and ``mandola_eco2`` rows come from the release 1.5 run
(``make signoff SIGNOFF_ARGS=--record`` at a6a025b), whose release 1.4
figures equal the third release run's, and the release 1.6 run wrote the same
rows again. Its ``mandola_eco3`` rows come from the release 1.6 run's ``make
eco3-signoff SIGNOFF_ARGS=--record``, and its ``mandola_eco4`` rows from the
release 1.7 run's ``make signoff SIGNOFF_ARGS=--record``, which wrote the
other levels' rows unchanged. Its ``mandola_eco1`` rows
come from the full ``signoff run signoff/mandola_eco1.toml --record`` of the
second ECO run (``make eco1 SIGNOFF_ARGS=--record`` at ccae823), with the
power of the ECO layout, 35.105 mW.
