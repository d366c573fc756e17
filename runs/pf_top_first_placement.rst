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
with ``make pf_top.timing pf_top.global_route pf_top.ir``, on four threads.
The slice's flow had not yet written its views, so the slice stood in by
two provisional abstracts in turn.  The first was drawn by hand, 275.4 um
square with its mesh pins on its north edge and flat arcs (300 ps clock to
output, 100 ps setup).  The second was written from the slice's placed
database with an ideal clock, 285.174 x 285.120 um, with its mesh pins on
its inner edge.  The PHY used its committed views.  Every figure at a slice
pin is therefore an estimate, and the figures below are those of the
second abstract unless a table says otherwise.

2 Outline
=========

The outline follows from the slice and PHY views as the architecture plan,
section 7, places them.  The figures below are as built.

=====================================  =====================
Item                                   Figure
=====================================  =====================
Die                                    630.720 x 712.800 um
Spine between the slice pairs          50.058 um
Channels between upper and lower pair  10.800 um (two)
South band, die edge to lower slices   110.16 um
North margin above the upper slices    21.6 um
PHY keep-out                           8 um, M1 to M7 blocked
Top SRAMs                              two stacks beside the
                                       keep-out, pins facing it
Taps                                   21,352, in every row
                                       piece
=====================================  =====================

The north margin is 20 um rather than 8 um because this slice has its
mesh pins on its inner edge (section 5).

3 Results
=========

The figures of the last run are listed below.  Timing is at SS with
ideal clocks and a 40 ps clock slew, on the placement estimate.

==================================  ==================================
Figure                              Value
==================================  ==================================
Top cells at synthesis              19,049 (5,757 registers), SLVT 2.2%
Top cells as placed                 25,368, SLVT 9.5%
Cell area as placed                 4,559 um2 (taps included)
Utilization, macros included        76.7%
Setup WNS / TNS, flow               -172.2 ps / -17,720 ps
Setup WNS / TNS, func               -172.2 ps / -17,720 ps
Setup WNS / TNS, shift              +4,356 ps / 0
Hold WNS, before the tree           -12.1 ps
Global route overflow               7 gcell edges, 701,972 um of wire
Setup WNS / TNS after global route  -156.6 ps / -22,314 ps
Static IR, worst / at the PHY       VDD 1.26% / 0.43%, VSS 1.16% / 0.62%
Run time per stage                  under 1 minute (global placement
                                    17 s, placement 20 s, route 9 s)
==================================  ==================================

4 Worst paths
=============

Of the 395 failing endpoints in ``func``, every one is a path between a
top port and a lower slice, or between a scan port and the far end of a
top chain.  Every path between the top's own registers meets, and so does
every PHY path (transmit data +38 ps).  The worst lines of the endpoint
report are shown below.

::

    scan_out[15] (output)               422.00  594.21 -172.21 (VIOLATED)
    scan_out[11] (output)               422.00  588.26 -166.26 (VIOLATED)
    u_slice3/mesh_req_valid (pf_slice)  581.19  703.04 -121.84 (VIOLATED)
    scan_out[12] (output)               422.00  531.85 -109.85 (VIOLATED)
    u_slice3/mesh_probe_ready           590.34  699.29 -108.94 (VIOLATED)
    scan_out[19] (output)               422.00  524.26 -102.26 (VIOLATED)

scan_out[15] leaves slice 3 at 313 ps and takes 265 ps, on nine BUFx6f
repeaters, to the north edge.  Both levels budget the scan ports at 500 ps,
so nothing is left for the 450 um between them.  mesh3_req_valid arrives
at 430 ps, and slice 3 needs it 341 ps before the edge, which leaves
151 ps for a route that takes 270 ps on the placement estimate and 225 ps
after global routing.  The top's chains fail the same way where they end
in the PHY band, 600 um from their pins.

5 Changes and their effect
==========================

The runs that decided something are listed below, each against the one
before.  The first six rows are on the hand-drawn abstract.

===================================================  ===========  ===========
Change                                               Before       After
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
Abstract of the placed slice, north margin 8 um      -128.3 ps    -163.6 ps,
                                                                  overflow
                                                                  2,911
North margin 20 um                                   2,911        7
                                                     overflow     overflow
Top chains in upright bands (kept in rows of         -172.2 ps    -175.5 ps
bands)
===================================================  ===========  ===========

The chains first ended at the east end of their bands, so chain 19 ran
from the PHY band to the north edge in one 600 um wire (scan_out[19] at
-537.6 ps).  They now go down the west half of each band and back up the
east half.  Upright bands, tried to bring every chain's ends north, moved
the misses from scan_in[18] and [19] to scan_out[16] and [19] and gained
nothing, so the rows of bands stayed.

The 150 ps slew limit made repair string BUFx2 and BUFx3 cells every
70 um along the long top wires, each stage 60 to 90 ps, so that
mesh2_req_data[1] took 650 ps from its port to slice 2.  With the kit's
320 ps the same wires got fewer, larger repeaters, and TNS fell from
-59,856 ps to -18,760 ps.

The placed slice has its mesh pins on its inner edge, so its 1,312 mesh
nets all come down the spine, and their north-edge pins spread up to
50 um beyond it.  The 8 um margin left 2,911 overflowing gcell edges on
M2, M4 and M6 at the north end of the spine (134% there).  At 20 um the
jogs fit, with 7 left.

With M9 at 5.2 um, M8 at 20 um and rows of bumps 40 um apart over the
PHY, its supply pins dropped 1.54% (VDD) and 2.02% (VSS).  Rows 20 um
apart, a checkerboard of pairs, brought them to 0.43% and 0.65%, and M8 at
10 um took the worst drop elsewhere, at the upper slices, from 1.69% to
1.25%.  All of it is under the top's share of 1.5%.

6 Open and unchecked
====================

* Both slice abstracts are provisional, so the slack at every slice pin
  and the slice figure of 120 mW in the IR run are estimates.
* The scan ports and the lower slices' mesh ports cannot meet their
  budgets as the specification splits them (section 4), and the placed
  WNS target of -48 ps is missed by that.
* No clock tree yet: hold is not judged.
* The bump places and pad size are assumptions of this flow, and sign-off
  takes its feed points from ``reports/power_sources.toml`` of the
  floorplan stage.
* Detailed routing, DRC of the M6 to M7 and M8 to M9 via arrays and the
  whole sign-off run were not reached.
