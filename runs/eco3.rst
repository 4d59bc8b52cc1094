ECO 3: trailers across resets in metal alone
============================================

Release 1.6 is release 1.5 with three reset faults mended by rewiring spare
cells (plan, section ECO 3). ``make eco3-layout`` applies
``eco/eco3/netlist.patch`` to release 1.5's final database and routes the
changed nets with ECO 2's scripts, every other wire held. The views come from
the flow's final stage, as for the earlier releases.

Register patch and review
-------------------------

The first register patch mended causes 1 and 2 in every case that the
reviewer and the bench drove, and cause 3 only with ``m_axis_tready`` high
through the core reset. The bench's new cases and the review (design review,
Review of ECO 3) found the same fault from two sides: a core reset's clear
takes the tag off the presented row, and the debt ended when that row was
taken, ahead of the abort trailer behind it::

   NoC reset on the core reset's held abort trailer, a row held ahead of it:
   wrong trailers at 16 of 16 offsets, the first at 2 NoC cycles

The review also showed a trailer held through a core reset and then lost in
a NoC reset (F2, also in release 1.5), and a spurious abort trailer after
resets overlapping by 0.4 ns (F3). The patch was changed for all three
before any layout. With it:

.. list-table::
   :header-rows: 1

   * - Directed case (offsets swept)
     - Release 1.5
     - Release 1.6
   * - NoC reset at a ``PROBE_END``, three settings (18 each)
     - 10 of 18 wrong in each
     - 0 wrong
   * - Second NoC reset as the first's abort trailer is issued (26)
     - 10 of 26
     - 0
   * - Core reset on the held last row, trailer behind it (21)
     - 21 of 21
     - 0
   * - Second core reset on a row held through the first (16)
     - 16 of 16
     - 0
   * - NoC reset on the core reset's held abort trailer, with and without a
       row ahead of it (16 each)
     - 16 of 16 in each
     - 0
   * - NoC reset on a trailer held through a core reset, a normal one and
       the NoC reset's own abort trailer (8 each)
     - 7 of 8 in each
     - 0
   * - ``test=reset_both``, seeds 1 to 20
     - 2 fail
     - 0 fail

The reviewer's directed bench gives the expected result in every case on
release 1.6 but ``open_phase`` (design review, row N1), which stays open.

Gate level
----------

The patch's function was first checked on the clock-tree database: the
patch applied there, and sign-off's equiv against the patched RTL's
synthesis. Only ECO 2's bit 54 differed, since that database predates it::

   FAIL  equiv        5 of 6 items passed, 65 s
           fail macros: 1 of 923 macro inputs differ from the synthesised netlist: u_row_store.u_ram_lo/wdata_in[54]

Trial routes
------------

Before release 1.5's database existed in this build folder, the patch was
routed on release 1.4's routed database, where ECO 3's nets are the same.
Each trial ran ``flow/eco2/route.tcl`` on four threads:

- The first patch moved the AND's input off ``_44389_``, which left the
  inverter ``_85161_`` driving a net with no load, and the router stopped on
  it (``DRT-0222 Pin _85161_/Y is not visited by any guide``). The guide of
  ``spare_9_NOR2x2_0``'s output did not cover its pin (``DRT-0218``). A
  NOR2x1 of group 8 took its place.
- Moving ``_85161_``'s input instead left a stale branch on ``_00153_``,
  whose wire uses M5 (``FLW-0965``). The patch now keeps ``_44389_`` on a
  NOR2 input and drives the AND from a spare inverter.
- Three markers stayed to the last pass: two line-end keep-outs of
  ``scan_enable_leaf_180``'s branch and a short of the NOR2 output with the
  held ``_04921_`` over ``spare_9_NOR2x1_1``. The flop now takes
  ``scan_enable_leaf_181`` (0.7 um away) and the NOR2 of group 8. The route
  then ended with 0 violations in 215 s.
- Sign-off's routing check on that trial found what the router does not see
  on held wires::

     fail rules/Corner_Spacing/M2: 1 in .../violations.txt: _00157_ and eco3_unsent at 170.474 65.817 um

  The new stub on ``_85162_``/B sat 36 nm above the release's. A keep-out
  box (``eco/eco3/route_keepouts.txt``) keeps it at the release's place. The
  first box lay within spacing of the stub and was lowered by 12 nm. The
  trial then routed with 0 violations and passed sign-off's routing check.

Layout
------

On release 1.5's final database the route ended clean::

   [INFO FLW-0971] ECO 2 patch: 35 nets changed, no cell added, removed or moved.
   ECO 2 compare: passed
   [INFO FLW-0977] ECO 2 route: 35 nets, 0 violations, 154 s.

The log lines carry ECO 2's tags because ECO 3 runs ECO 2's scripts. The
GDS comparison with release 1.5 finds M1 to M4 and V1 to V3 changed and V4
to M7 and the base layers unchanged (integration notes, Release 1.6); the
723 top-cell placements that differ are all vias.

Mutants
-------

Sign-off's own draw on release 1.6 passed (28 of 30 and 19 of 20, the
survivors release 1.4's three) and put one mutant in ECO 3's lines, caught
by ``test=reset_both``. Two more draws, each with its own output folder::

   --seed 1:  FAIL  mutants  2 of 3 items passed
              fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   --seed 2:  PASS  mutants  3 of 3 items passed

They put three mutants in ECO 3's lines (``rob_unreleased || trailer_valid``
inverted, and in ``abort_owed`` ``out_last & ~out_tagged`` stuck at 1 and
``rst_n`` stuck at 1), and the bench caught each. The survivors of seed 1 lie in release 1.4's completion, hash, loader
and context units and in a context's clock gate; no test was added for them
in this release.
