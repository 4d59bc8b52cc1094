Wire parasitics of the flow's estimates
=======================================

The flow times placement and global routing on estimated wire parasitics
from the platform's ``setRC.tcl``. At placement each net's Steiner length is
multiplied by the ``set_wire_rc -signal`` (or ``-clock``) figures. After
global routing each layer's guide length takes its ``set_layer_rc`` figures,
and each guide via its ``set_layer_rc -via`` resistance. The stock figures
are the kit's own correlation on other designs. On release 1.0's ECO
database one net read 265.1 ps of slew on global-route estimates against
356.5 ps extracted (runs record, Post-route ECO, section Second round), and
the estimates had not been checked against this design's extraction since.

We fitted the figures to sign-off's extraction of release 1.3, set the
flow's estimates from the fit, and compared estimated with extracted wire
delay on release 1.2 before and after.

What was read
-------------

* Release 1.3: sign-off's DEF export of the ECO layout and its SS SPEF.
  The SPEF is written with ``PIN_CAP NONE``, and for every net its total
  equals the sum of its node and coupling capacitances, so the totals are
  wire capacitance alone and no pin capacitance had to be taken off. The SS,
  FF and TT files of that run are byte for byte the same extraction.
  A net's resistance is the sum of its resistors.
* Signal nets with at least 5 um of wire and no non-default rule (13,716)
  and clock nets (813). Lengths per layer and vias per cut come from the
  DEF's wires.
* The lengths the estimates see: the global route of the ECO stage's
  patched database, whose guides release 1.3's routing followed, and the
  Steiner lengths of ``estimate_parasitics -placement`` on release 1.3's
  final layout (``scripts/rc_lengths.tcl``).

Cause
-----

On the routed wires the fit is exact for resistance, with R2 0.9999 when
the cuts are held at sign-off's 17.2, 11.8 and 8.2 ohm. A free fit of the
cuts gives 17.6 to 17.7 ohm on V1 to V3, so the vias were left as they are.
M2 reads
30.5 ohm/um, close to the extraction rules' 29.7 ohm/um, where the stock
figure is 46.2. M4's capacitance is 20% above the stock figure and M3's 11%
below.

The estimates do not see routed wires, though:

* Detailed routing puts in far more vias than the guides hold. On release
  1.2's 200 nets below the routing has 4,646 vias and the guides 2,139. Over
  all signal nets of release 1.3 the ratio is 2.7 on V2, 4.0 on V3, 3.6 on V4.
* The guides are 3% longer than the routing, with more of it on M2 (28% of
  guide length, 18% of routed length) and less on M4 (21% against 27%).
* The routed wires are 7% longer than the Steiner lengths (10% on the 200
  nets), and estimates at placement have no vias at all.

The stock M2 resistance, too high for a routed wire, stood in for the vias
that the guides lack. With the routed-wire figures in ``setRC.tcl`` the
global-route wire delay of the 200 nets fell from 0.90 to 0.77 of extracted,
so the flow's figures are fitted on the estimates' own lengths instead:
per layer on the guide lengths, with the guide vias at the platform's
values, and the signal and clock figures on Steiner lengths
(``flow/platform/fit_rc.py``, written into ``flow/platform/derive.tcl``).

Fitted figures
--------------

Resistance in ohm/um, capacitance in fF/um, all from release 1.3.

=======  ============  ==============  ============  ============  ==============  ============
Layer    R stock       R routed wires  R set         C stock       C routed wires  C set
=======  ============  ==============  ============  ============  ==============  ============
M2       46.2          30.5            45.0          0.185         0.194           0.180
M3       36.3          32.0            39.4          0.154         0.137           0.138
M4       20.3          18.4            23.5          0.189         0.228           0.230
M5       19.3          19.1            19.4          0.172         0.161           0.157
M6       11.9          12.0            13.9          0.176         0.182           0.186
M7       12.5          12.6            13.4          0.147         0.170           0.171
=======  ============  ==============  ============  ============  ==============  ============

M1 carries no signal wire of note and keeps its stock figures, as do the
vias. Fit quality over the signal nets (sum of estimate over sum of
extracted, and over the longest tenth of nets by estimate):

=================================  ======  =====  =========  =============
Fit                                rms     R2     Sum ratio  Longest tenth
=================================  ======  =====  =========  =============
C, routed wires, stock             1.30    0.965  0.964      0.961
C, routed wires, fitted            1.16    0.972  1.001      1.000
C, guides, stock                   1.44    0.956  0.994      0.964
C, guides, set                     1.32    0.963  1.010      0.992
R, guides, stock                   0.272   0.960  0.969      0.949
R, guides, set                     0.257   0.965  1.006      0.979
C, Steiner, stock signal           1.95    0.921  0.896      0.909
C, Steiner, set signal             1.69    0.941  1.000      1.014
R, Steiner, stock signal           0.833   0.635  0.749      0.945
R, Steiner, set signal             0.783   0.677  0.883      1.114
=================================  ======  =====  =========  =============

C in fF and R in kohm. Steiner length explains little of a net's resistance
(R2 0.68), since the vias do not follow it.

===================  ===========  ===================================  ===========
Figure               Stock        Routed wires (layers / with vias)    Set
===================  ===========  ===================================  ===========
Signal R (ohm/um)    32.3         23.8 / 40.2                          38.1
Signal C (fF/um)     0.173        0.181 / 0.180                        0.193
Clock R (ohm/um)     51.4         27.3 / 48.9                          44.6
Clock C (fF/um)      0.145        0.174 / 0.167                        0.165
===================  ===========  ===================================  ===========

"Layers" weights the routed-wire layer figures by the nets' own use of the
layers (signal M2 18%, M3 30%, M4 27%, M5 12%, M6 13%, M7 under 1%), "with vias"
is extracted resistance and capacitance over routed length. The clock tree
uses M5's figure after ``set_wire_rc -clock -layer M5`` in the tree stage:
19.4 ohm/um and 0.157 fF/um as set, against 44.6 ohm/um fitted for clock
nets. The clock nets' wire lies 68% on M2 and M3, 20% on M4, 11% on M5.

Correlation on release 1.2
--------------------------

The nets are the first 200 met on the worst setup path of each endpoint,
in order of slack, from sign-off's SPEF of release 1.2 with the func
constraints at SS (worst slack +30.5 ps, as sign-off reports). Clock nets and nets
whose far end is a port are left out. Every arc from a net's driver pin to
each load pin was timed with the same SS Liberty, constraints and
propagated clocks on the extracted SPEF, and on estimates: at placement on
the same final layout (same nets, pins and places), and after global
routing on the global-route database, whose guides the routing followed.
There 744 of the 753 arcs match by driver, load and place; ``net9550`` was
added after global routing. The quantity is the wire delay of each arc
(max of rise and fall); the estimate is regressed on the extracted value,
and the mean ratio is taken over the arcs of at least 1 ps.
``scripts/rc_correlation.tcl`` and ``scripts/rc_correlation.py`` made every
figure below.

==================  ===============  =====  ==============  =====  ==========  ==========  =============
Estimate            Figures          Slope  Intercept (ps)  R2     Mean ratio  Load slew   Wire C ratio
==================  ===============  =====  ==============  =====  ==========  ==========  =============
Placement           stock            0.567  0.51            0.830  0.626       0.891       0.833
Placement           routed wires     0.708  0.57            0.829  0.773       0.932       0.867
Placement           set              0.705  0.48            0.825  0.760       0.948       0.929
Global route        stock            0.823  0.23            0.943  0.902       0.980       0.954
Global route        routed wires     0.699  0.30            0.959  0.767       0.962       0.995
Global route        set              0.853  0.29            0.950  0.933       0.987       0.983
==================  ===============  =====  ==============  =====  ==========  ==========  =============

Load slew is the mean ratio of estimated to extracted slew at the loads,
wire C the estimated over extracted wire capacitance of the compared nets.
The worst under-estimated nets, by the largest shortfall of wire delay at
any load under the set figures (delay and slew at that load, in ps):

=============  =============  ===============  ========  ======  ======  =====  =====
Estimate       Net            Load             Extr.     Stock   Set     Slew   Slew
                                               delay                     extr.  set
=============  =============  ===============  ========  ======  ======  =====  =====
Global route   net5007        _51826_/B1       73.1      58.7    59.6    235.0  194.3
Global route   net5327        _52172_/B2       65.6      47.1    52.6    214.4  177.0
Global route   net5883        _70492_/A1       33.2      21.4    21.4    154.8  134.6
Global route   _18179_        _70306_/A1       43.7      35.5    35.7    193.5  168.8
Global route   _01241_        place6298/A      37.4      27.1    29.4    152.9  132.5
Placement      net5007        _52053_/A2       58.5      13.6    17.0    197.7  102.1
Placement      net5883        _70510_/A1       29.7      3.8     4.5     148.6  115.2
Placement      _13526_        _50537_/B        71.1      38.5    49.3    264.3  215.0
Placement      net5327        _52172_/B2       65.6      41.5    52.0    214.4  175.3
Placement      _18179_        _70502_/A1       43.7      25.1    30.2    193.6  162.6
=============  =============  ===============  ========  ======  ======  =====  =====

The same nets lead both lists. Their routing holds two to four times the
guides' vias (``net5007`` 208 against 60, ``net5883`` 194 against 102), and
about half of ``net5007``'s 7.2 kohm is in its vias. Its routed wire, 138
um, is no longer than its Steiner length of 141 um.

Effect on the flow's timing
---------------------------

Release 1.2's placement database (ideal clocks) and global-route database
(propagated clocks) under both sets of figures, with sign-off's func
constraints at SS. The slew pins are those OpenSTA counts over the limit.

===========================================  ==================  ==================
Database and estimate                        Stock               Set
===========================================  ==================  ==================
Placement, worst slack                       +21.6 ps            +13.0 ps
Placement, pins over the slew limit          29                  99
Global route, worst slack                    +20.6 ps            +15.0 ps
Global route, pins over the slew limit       0                   4
===========================================  ==================  ==================

TNS was 0 in all four. Repair at placement would therefore see about three
times the slew pins it sees now and buffer more; after global routing the
change is small.

What was not checked
--------------------

* The flow was not run with the new figures. ``derive.tcl`` is an input of
  the platform stamp, so the next ``make`` runs every stage again; whether
  repair, routing and sign-off pass as before is not known.
* The timing above uses sign-off's func constraints at SS alone, not the
  flow's constraints with both corners and its repair margins.
* The clock figure in ``setRC.tcl`` is used only until the tree stage's
  ``set_wire_rc -clock -layer M5``, which reads clock wire resistance at
  less than half the fitted figure. That line was left as it is, and why
  68% of the clock wire is on M2 and M3 when ``flow/mandola/route.tcl`` asks
  for M4 to M6 was not looked into.
* The guides' missing vias are still the largest error after global routing
  (``net5007`` 59.6 ps against 73.1 ps). A free fit of via resistance on the
  guide vias gives 28 to 38 ohm a via on V1 to V3, with R2 0.970 against
  0.965. It was not adopted, because ``set_layer_rc -via`` without
  ``-corner`` also sets the database's cut resistance, and the ECO stage
  sources ``setRC.tcl`` in the session where it extracts. Sign-off's extraction
  sets the cut resistances itself before it extracts.
* The fit is on one design. The correlation is on release 1.2, a separate
  routing of nearly the same placement, so it is not independent of the fit.
* Release 1.0's ``net9519`` is not in these layouts and was not checked
  again.

Commands
--------

.. code-block:: text

   RC_MODE=global_routing RC_DB=<ECO patched database> RC_LIB_DIR=<platform>/lib/NLDM \
       RC_OUT=guides.tsv openroad -exit scripts/rc_lengths.tcl
   RC_MODE=placement RC_DB=<release 1.3 final database> RC_LIB_DIR=<platform>/lib/NLDM \
       RC_OUT=steiner.tsv openroad -exit scripts/rc_lengths.tcl
   python3 flow/platform/fit_rc.py <release 1.3 DEF> <release 1.3 SS SPEF> \
       --global-route guides.tsv --steiner steiner.tsv

   RC_DB=<release 1.2 final database> RC_SPEF=<release 1.2 SS SPEF> RC_LIB_DIR=<platform>/lib/NLDM \
       RC_OUT=extracted.tsv openroad -exit scripts/rc_correlation.tcl
   RC_DB=<release 1.2 global-route database> RC_ESTIMATE=global_routing RC_SETRC=<setRC.tcl> \
       RC_NETS=extracted.tsv.nets RC_LIB_DIR=<platform>/lib/NLDM RC_OUT=route.tsv \
       openroad -exit scripts/rc_correlation.tcl
   python3 scripts/rc_correlation.py extracted.tsv set=route.tsv

The first correlation run writes the chosen nets beside its table
(``extracted.tsv.nets``), and the estimate runs read them from there.
``RC_ESTIMATE=placement`` gives the placement estimates, and
``RC_IDEAL_CLOCKS=1`` keeps the clocks ideal on a database without its tree.
