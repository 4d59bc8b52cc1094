ECO 4: an open phase kept through a NoC reset, in metal alone
=============================================================

Release 1.7 is release 1.6 with design review row N1 of ECO 3 mended by
rewiring spare cells (plan, section ECO 4). ``make eco4-layout`` applies
``eco/eco4/netlist.patch`` to release 1.6's final database and routes the
changed nets with ECO 2's scripts, every other wire held.

Register patch and review
-------------------------

The first register patch copied ``phase_open`` into ``phase_kept`` only
while the NoC reset was seen. The review (design review, Review of ECO 4)
showed that a reset reaching ``phase_open`` one edge before the new flop
would drop both (F1), so the register now follows ``phase_open`` in every
cycle. Zero-delay simulation gives the same result for both forms. The
review's overlap sweep on the first patch::

   core reset from 2.0 ns before to 4.0 ns after the NoC reset ends, 0.25 ns steps:
   no trailer up to +0.25 ns, one abort trailer from +0.5 ns on

F2, an overlap shorter than the core reset's longer path to the NoC side,
stays open.

Bench
-----

The directed case ``reset_noc_then_core`` of ``test=reset_noc`` was written
from the specification by someone other than the RTL's author
(``eco/eco4/bench.patch``). Each point sends rows of an open NOT IN phase,
holds ``rst_noc_n`` low for 10 ns 40 to 240 core cycles later, and
``rst_core_n`` 30 to 830 core cycles after that, then starts a new epoch. A
point passes with exactly one abort trailer of the egress side's form ahead
of the new epoch, and the new epoch's own trailer after it. The bench's
reset model now keeps the egress side's phase through a NoC reset alone.

.. list-table::
   :header-rows: 1

   * - Directed case (points)
     - Release 1.6
     - Release 1.7
   * - NoC reset then core reset, every row taken (12)
     - 12 of 12 wrong
     - 0 wrong
   * - The same with the last row held on ``m_axis`` (12)
     - 12 of 12 wrong
     - 0 wrong
   * - Core reset less than 20 ns after the NoC reset, either outcome
       allowed (6)
     - 0 wrong
     - 0 wrong
   * - ``test=reset_core``, ``reset_noc`` and ``reset_both``, seeds 1 to 20
     - ``reset_both`` seed 12 fails ("abort trailer due after the core
       reset")
     - 60 of 60 pass

All 12 runs of the bench list pass on the patched copy. The model asks for
the abort trailer only once a row of the phase was taken, so a phase whose
only row was presented and then dropped by the NoC reset allows either
outcome, and no directed point covers it. The sweep is a grid of reset
times and does not vary their phase against the clock edges.

Trial routes
------------

Each trial ran ``make eco4-layout`` on release 1.6's final database, on the
pinned four threads of ECO 2's route:

- With the NOR2x1 of group 9 the router kept one marker to its last pass::

     violation type: Short
        srcs: net:_04840_ net:eco4_clear_core_running
        bbox = (201.5230, 34.5060) - (201.5600, 34.5240) on Layer M2

  ``_04840_`` is a held scan net whose M2 wire runs over that cell's output
  pin. The patch now takes the group's NOR2x2, 0.9 um away.
- The route then ended clean and needed no keep-out box::

     [INFO FLW-0971] ECO 2 patch: 18 nets changed, no cell added, removed or moved.
     ECO 2 compare: passed
     [INFO FLW-0977] ECO 2 route: 18 nets, 0 violations, 100 s.

A sign-off of that trial layout, before any row of ``mandola_eco4`` was
recorded, passed 29 checks and failed only ``record`` ("runs/signoff.csv
has no row for mandola_eco4"), with every project check passing on the ECO
views and failing on its planted fault. The GDS comparison with release 1.6
finds M1 to M4 and V1 to V3 changed and V4 to M7 and the base layers
unchanged (integration notes, Release 1.7).

Mutants
-------

A draw of sign-off's mutants on the trial (``--only mutants --seed 1``, its
own output folder) gave the result of ECO 3's seed 1 draw, 25 of 30 caught
in its "all" draw, under the bar of 85%, with the same survivors in release
1.4's completion, hash, loader and context units. It put no mutant in ECO
4's lines. Two variants of the new lines were then written by hand and run
on the bench's reset tests:

- ``phase_kept`` not dropped by the carried core reset: caught by
  ``test=reset_both`` seed 4 ("unexpected trailer").
- The kept phase reopened in the clear without ``~core_clear``: passed
  ``reset_core``, ``reset_noc`` and ``reset_both`` at seeds 1 to 20. A
  directed case of a core reset asserted 0.05 to 3.0 ns before the NoC
  reset ends, with no beat allowed before the next epoch, was then added to
  ``test=reset_noc``. It passes at 60 of 60 points on the design and fails
  at 14 of 60 on that variant. The variants are not part of the project.
