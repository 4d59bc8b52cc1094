Release run
===========

The release run is ``make signoff`` on a clean checkout, as a new user would
run it, in a build folder of its own (session 4). It started from commit
eda7391 with an empty build folder and the default thread counts (8, and 12
for the router). Two ECO faults found on the way were fixed in commits of their
own; each time the checkout was brought up to the new commit and ``make
signoff`` was started again, and the content stamps rebuilt only the ECO stage
and what follows it. Stages up to detailed routing are therefore eda7391's,
the signed-off layout's ECO is 2e997dd's, and its sign-off ran at 342b544
(which changes only the make target's options). Stage times are wall clock on
this machine.

Stages up to routing (eda7391)
------------------------------

=====================  ==========  ================================================================
Stage                  Time        Result
=====================  ==========  ================================================================
synthesis              3.3 min     46,632 cells
floorplan and grid     2.1 min     east strip: 5 single M7 straps (VDD at 173.72, 178.72 and
                                   183.72 um, VSS at 193.72 and 198.72 um), 22 M6 straps a rail;
                                   feed points generated from it equal the committed ones
placement              12 min      gate copies, scan stitch, scan enable tree, setup repair
clock tree and repair  4.1 min     setup +20.6 ps with the flow's 20 ps margin, hold +15.0 ps,
                                   1,598 hold buffers (second run: 1,659)
global route           14.1 min    no overflow on any layer, setup +20.9 ps, 122 more hold
                                   buffers (second run: 93)
detailed route         44.8 min    35,728 / 9,711 / 8,324 / 509 / 17 / 1 / 0 violations: clean
                                   after pass 6, 563,381 um of wire, 690,913 vias
=====================  ==========  ================================================================

The single-cut rail stacks (commit cb76a4b) are what let the router
converge: the second run's 78 M3 shorts and spacing markers against the old
stacks' M3 bars are gone, and so is the rise after pass 16.

ECO
---

The routed database read, with extracted parasitics and both corners loaded:
154 slew pins over the limit (12 nets at SS, worst 365 ps against 320), one
capacitance miss, setup -41.2 ps on 12 endpoints (the completion's row mask
into the row store), hold -2.9 ps on one endpoint.

- First ECO (the stage as of eda7391): 39 cells added and 16 resized, only the
  changed nets' wires destroyed. The router first stopped on a pin without
  an access point (DRT-1231) on a scan enable leaf that repair had not
  touched; the stage destroyed that net's wire and ran again, as written.
  The second attempt went 1,823 / 574 / 518 / 419 / 415 and then stayed at
  415 violations for 60 passes (188 shorts, 119 end-of-line keep-outs, 54
  spacing, mostly on M2, between the new buffers' nets and unchanged wires
  beside them, and at hold buffers by the west edge's input pins). The stage
  passed the database on without failing. Fixed in 2e997dd: after repair
  every signal and clock wire is destroyed and the block is routed again
  from the guides, and the stage fails if the router leaves any violation.
- Second ECO (2e997dd): 71 cells added, 30 resized. The whole reroute went
  35,343 / 9,584 / 8,295 / 523 / 22 / 7 / 4 / 4 / 0 violations in 35 minutes.
  After it: setup +7.8 ps, hold +7.4 ps, but 32 pins over the slew limit at
  SS (worst 332.6 ps), on nets that repair had judged on the old wires.

Sign-off of the ECO database (342b544)
--------------------------------------

``signoff run signoff/mandola.toml --record`` and the project's checks, in
``make signoff SIGNOFF_ARGS=--record``: **SIGNOFF FAIL, 13 passed**.

Passed or now clean: routing (0 router violations), drc (0 markers in the
judged rules), lvs, equiv, rtl, structure, crossings, constrained, gatesim
(every run on both netlists), clocks (clock-pin slew 53.8 ps at TT, port skew
59.9 ps against 62.5), slack in ``func`` (setup +30.5 ps at SS, hold +9.5 ps
at FF), placement, size, grid, design, parasitics, corners, coverage, bench,
macros, exceptions, sdc, mutants, goals. The eleven pending rows of the
second run under those checks failed only because nothing failed under them
any more, and were removed.

Failed:

============================  ====================================================================
Item                          Figure and cause
============================  ====================================================================
slack output_setup/shift/SS   -5.8 ps: rst_core_n through the reset synchronizer's test bypass to
                              ``s_axis_tready`` (1.0 ns bound, 0.68 ns outside). The flow holds
                              test mode low and never timed the path.
electrical slew/*             18 pins at SS (worst 323.4 ps) and 17 at FF, on the nets of the
                              ECO's last paragraph.
power run, ir run             Error: the command rejects the limits file's
                              ``macro_mw.fakeregfile_128x64 = 0.0`` ("must be a macro of the
                              layout, with a power above zero"). A tool item, see below.
============================  ====================================================================

The project's checks: check-targets-final, scan-sim (8 chains), reset-sim,
measure-vt, gds-layers (no shape above M7) and grid-report pass;
measure-clocks fails at SS with ``clk_core`` skew 101.1 ps (limit 80) and
insertion 354.5 ps (limit 350). The grid report on the routed layout reads
VDD 17.3 mV and VSS 17.1 mV with the bump feed (limit 18.9 mV), 34.3 and
34.8 mV fed at the edges, and the straps take 49.7% of the M6 tracks (34.1%
of their length) and 30.1% of the M7 tracks.

The clock miss: the latest register, ``u_ingress.entry_1[101]``, hangs on a
gate copy whose leaf buffer (``clkbuf_leaf_44``, four sinks, 36.6 fF) reaches
it over a long wire: 47.8 ps in the leaf buffer and 77.1 ps to the copy's
output, against 39.8 and 31.6 ps on a compact leaf. The tree builder's sink
clustering left a straggler, as in the second run's slew miss (Clock trees,
section Wide leaf clusters). The tree settings are those of the second run,
which read 75.9 / 322.6 ps; the placement differs with the grid.

The power and IR error: the limits file is the specification's and stays as
it is. The register file is a macro of the layout, and the specification
gives it nothing on top of its Liberty power, which the command's rule does
not allow. Both rows stand in the pending list with reasons that start with
'tool:', and the project's grid report stands in: it adds the limits file's
macro power to every instance's Liberty power at SS (each single-port SRAM
2.28 + 0.8 = 3.08 mW, each register-file half 4.98 mW, so no macro reads
below 3.0 mW) and solves the drop per rail at the bump feed points. Sign-off's
``power/instances.tsv`` was not written, so the macros' power as sign-off
would read it is not known.

Fixes that followed
-------------------

- 110bfbe: the ECO repairs slew and capacitance with a 10% margin.
- 05f294d: the ECO repairs setup once more with test mode held high, as
  sign-off's shift mode holds it.
