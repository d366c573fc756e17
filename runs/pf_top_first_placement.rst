.. ======================================================================
.. pf_top_first_placement.rst    First full-size placement of the top
.. ======================================================================

======================================
Run record: first placement of pf_top
======================================

1 Run
=====

The top was taken from synthesis through floorplan, global placement,
placement, a first global route and a static IR analysis, at full size,
with ``make pf_top.timing pf_top.global_route pf_top.ir``.  The slice's
own flow had not yet written its views, so the slice stood in as a
provisional abstract of 275.4 um square, with its pins on the planned
edges and M1 to M6 blocked, and a provisional Liberty with flat arcs
(300 ps clock to output, 100 ps setup).  The PHY used its committed views.
Every figure at a slice pin is therefore an estimate on that abstract.
Four threads were used.

2 Outline
=========

The outline follows from the slice and PHY views as the architecture plan,
section 7, places them.  The figures below are as built.

=====================================  =====================
Item                                   Figure
=====================================  =====================
Die                                    611.712 x 682.560 um
Spine between the slice pairs          50.328 um
Channels between upper and lower pair  11.880 um (two)
South band, die edge to lower slices   110.16 um
North margin above the upper slices    9.72 um
PHY keep-out                           8 um, M1 to M7 blocked
Top SRAMs                              two stacks beside the
                                       keep-out, pins facing it
Taps                                   20,233, in every row
                                       piece
=====================================  =====================

3 Results
=========

The figures of the last run are listed below.  Timing is at SS with
ideal clocks and a 40 ps clock slew, on the placement estimate.

==================================  ==================================
Figure                              Value
==================================  ==================================
Top cells at synthesis              18,326 (5,702 registers)
Top cells as placed                 24,928, SLVT 14.6%
Cell area as placed                 4,360 um2 (taps included)
Utilization, macros included        77.2%
Setup WNS / TNS, flow               -128.3 ps / -12,091 ps
Setup WNS / TNS, func               -128.3 ps / -12,091 ps
Setup WNS / TNS, shift              +4,419 ps / 0
Hold WNS, before the tree           -11.6 ps
Worst slack at the top's own        +5.9 ps
registers
Global route overflow               3 gcell edges, 602,664 um of wire
Setup WNS after global route        -108.2 ps
Static IR, worst / at the PHY       VDD 1.25% / 0.43%, VSS 1.03% / 0.56%
Run time, floorplan to route        about 1 minute per stage, 4 threads
==================================  ==================================

4 Worst paths
=============

Every failing endpoint lies at a lower slice's pin or at a top port fed by
one: the mesh outputs of slices 2 and 3 (322 endpoints) and the lower
slices' scan outputs.  The worst paths in ``func`` are listed below.

::

    scan_out[8] (output)            422.00  550.28 -128.28 (VIOLATED)
    scan_out[9] (output)            422.00  549.23 -127.23 (VIOLATED)
    mesh2_probe_data[5] (output)    492.00  550.99  -58.99 (VIOLATED)

Each starts with the provisional 315 ps arc at the slice pin, and then
spends 235 ps on the 435 um from the lower slice's inner edge to the north
edge, on nine repeaters.  Under ideal clocks a slice's arcs include its own
insertion delay, which the top's tree takes back by delivering the slice
pins early, so these paths read about 250 ps pessimistic until the tree is
built.  The top's own paths meet, the closest being a scan input of the
probe table at +5.9 ps.

5 Changes and their effect
==========================

The runs that decided something are listed below, each against the one
before.

===================================================  ===========  ===========
Change                                               WNS before   WNS after
===================================================  ===========  ===========
Port buffers before global placement, chains ended   -537.6 ps    -471.7 ps
toward the scan pins, a 150 ps slew limit, scan_en
and test_mode untimed in the flow
Setup repair on the placement estimate               -471.7 ps    -259.1 ps
150 ps slew limit dropped                            -259.1 ps    -186.7 ps
Provisional abstract blocked on M6 too               -186.7 ps    -142.5 ps
Agent paths shortened in the RTL                     -142.5 ps    -126.7 ps
Own setup repair in global placement dropped, the    -126.7 ps    -128.3 ps
placement stage repairing instead
===================================================  ===========  ===========

The chains first ended at the east end of their bands, so chain 19 ran
from the PHY band to the north edge in one 600 um wire (scan_out[19] at
-537.6 ps).  They now go down the west half of each band and back up the
east half.

The 150 ps slew limit made repair string BUFx2 and BUFx3 cells every
70 um along the long top wires, each stage 60 to 90 ps, so that
mesh2_req_data[1] took 650 ps from its port to slice 2.  With the kit's
320 ps the same wires got fewer, larger repeaters, and TNS fell from
-59,856 ps to -18,760 ps.

The provisional abstract first left M6 open over the slices, which the
router then used.  Blocked, as the real slice will be, the lower slices'
mesh nets run down on M7 over the upper slices.

The setup repair that the top's global placement stage ran became
redundant once the placement stage repaired setup itself.

With M9 at 5.2 um, M8 at 20 um and rows of bumps 40 um apart over the
PHY, its supply pins dropped 1.54% (VDD) and 2.02% (VSS).  Rows 20 um
apart, a checkerboard of pairs, brought them to 0.43% and 0.65%, and M8 at
10 um took the worst drop elsewhere, at the upper slices, from 1.69% to
1.25%.  All of it is under the top's share of 1.5%.

6 Open and unchecked
====================

* The slice's views are provisional, so the slack at every slice pin and
  the slice figure of 120 mW in the IR run are estimates.
* No clock tree yet: hold is not judged, and slack at the slice pins does
  not yet include the early delivery of the slice clock.
* The bump places and pad size are assumptions of this flow, and sign-off
  takes its feed points from ``reports/power_sources.toml`` of the
  floorplan stage.
* Detailed routing, DRC of the M6 to M7 and M8 to M9 via arrays and the
  whole sign-off run were not reached.
