Runs
====

One row per run that decided something. Timing is at the slow corner (SS,
0.63 V, 100 C) with the functional constraints, 5% derates, ideal clocks and
placement parasitics. Hold, global-route overflow and DRC need a clock tree
and routing, which no run has reached yet.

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

The layout picture ``layout.png`` is the placed database of the third row,
written by ``make runs/layout.png``.
