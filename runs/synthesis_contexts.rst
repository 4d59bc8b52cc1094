Context count from trial synthesis
==================================

The plan sizes the block at about 48,000 instances and lets the context
count move between 8 and 32 after trial synthesis. We synthesized the full
RTL three times with the flow's synthesis step (Yosys with read_slang, ASAP7
LVT with SLVT, slow corner), changing only ``NUM_CONTEXTS`` on the command
line (``VERILOG_TOP_PARAMS``). The RTL was that of commit 6b09989.

.. list-table::
   :header-rows: 1

   * - ``NUM_CONTEXTS``
     - Cells
     - Chip area (um2, macros included)
     - Flops and clock gates
   * - 16
     - 33,770
     - 10,966
     - not recorded
   * - 24
     - 48,404
     - 12,761
     - 6,696
   * - 32
     - 59,884
     - 14,197
     - 8,232

Each context costs about 1,830 cells and 180 um2, most of it in its bank
select and 64-bit key compare. Twenty-four contexts come nearest the planned
48,000, so the RTL default is now 24. The workload run already reached one
probe per cycle at 16, so the choice adds headroom for long chains and bank
conflicts rather than rate.

After the loader's head select was rewritten (commit b1c9f95) the same
synthesis at 24 contexts gave 47,375 cells and 12,648 um2. The macros take
6,882 um2 of that, which leaves about 5,766 um2 of standard cells for the
outline derivation.

Not checked here: timing. The trial netlists were not placed.
