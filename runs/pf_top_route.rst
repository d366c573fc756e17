.. ======================================================================
.. pf_top_route.rst    First routes and GDS of the top
.. ======================================================================

====================================
Runs R1 and R2: first top routes
====================================

1 Runs
======

The top was taken through global route, detailed route, fill and the
final database with ``make pf_top.route pf_top.final`` and then
``pf_top.gds``, on four threads.  Run R1 used the slice's views of RTL
``73038fd`` and run R2 those of ``55fb91e`` with that run's slice GDS.
Run R2 was built twice and gave the same figures.  On the quieter
machine of its second build the stages took 30 s (global placement),
26 s (placement), 59 s (clock tree), 32 s (global route), 28 s (detailed
route) and 29 s (fill and final database), and the GDS merge 165 s.

2 Global route
==============

The first global route behind the tree stopped with overflow at the
north end of the spine.

.. code-block:: text

   Total   19050033   1115203   5.85%   23 / 12 / 11690
   Tightest area (287.3, 686.3) (289.6, 688.6) um: 305% of what detailed
   routing can fill

Every overflowing edge lay in the top 20 um of the die, between x = 260
and 380 um, on M2, M4 and M6.  The lower slices' port buffers had been
put back over their pins in the 8 um north margin, and the upper
slices' port buffers, pushed aside, reached their ports along the edge.
The margin went to 14 um, and the upper slices' port buffers now stand
over their own pins too, so that every port net there runs upright.
Global route then left 6 overflowing edges in run R1 and 1 in run R2, and
detailed routing started from those.

3 Results
=========

The figures of the two runs are shown below.  Timing is on extracted
parasitics after detailed routing.

==================================  ==============  ==============
Figure                              R1              R2
==================================  ==============  ==============
Setup WNS / TNS, func, SS (ps)      +5.1 / 0        -7.3 / -38
Setup WNS, func, FF (ps)            +144.4          +140.2
Hold WNS, func, SS / FF (ps)        +45.6 / +11.5   +41.3 / +8.6
Hold WNS, flow and shift, FF (ps)   +3.5 / +4.4     +8.6 / +7.0
Setup WNS, global route (ps)        -44.3           -49.2
Global route overflow               6               1
Router violations                   0               0
Antenna violations                  0               0
Cells, without fill                 30,694          30,802
SLVT share                          9.8%            7.0%
Die (um)                            630.7 x 706.3   630.7 x 706.3
==================================  ==============  ==============

Unconstrained endpoints and unmatched constraints are none in every
mode, and the final netlist of run R2 was proved equal to the RTL by the
equivalence check, with the slices and the PHY as black boxes.  The nine endpoints that miss in run R2 are lower slices' mesh
outputs:

.. code-block:: text

   mesh3_rsp_out_data[56]   u_slice3 clocked at 241.8, pin at 788.5,
                            driver 815.6, port buffer 958.2   -7.3 ps

The 300 um of M7 over the upper slice takes 115 ps of that path, and 5%
OCV on the top's 513 ps of clock latency most of the rest of the miss.
The worst input, ``u_slice3/mesh_req_valid``, meets by 4.6 ps, so the
slices' lag can't be moved to favour the outputs.

Twice the M7 width on those wires, tried in placement runs T5 and T7,
made the router take the spine instead and lost 160 ps or more.

4 IR drop
=========

The static IR analysis of the placed top, from the assumed bumps, was run
again on the 14 um margin.

.. code-block:: text

   VDD  worst   9.43 mV (1.35%)  at the PHY   3.00 mV (0.43%)
   VSS  worst   6.69 mV (0.96%)  at the PHY   4.60 mV (0.66%)

Both stay within the top's share of 1.5%.

5 GDS
=====

The top's GDS is merged by a script of the top's own, because the common
one allows only SRAMs without a layout.  The slice's GDS fills the empty
cell that the DEF leaves for it, and cells of the kit that the slice
shares keep one copy (BUFx2 has its 72 shapes, as in the kit).  The PHY
and the four SRAMs stay as black boxes.  The GDS of run R2 is 491 MB.

6 Open and unchecked
====================

* Run R2 misses setup by 7.3 ps on nine lower-slice mesh outputs; the
  flow-results gate holds it within its listed 20 ps.
* Sign-off was not run on the top beyond its early checks (sdc,
  constrained, exceptions and taps pass in both modes on the placed DEF),
  and neither DRC nor LVS of the GDS.
* Runs R1 and R2 were built in a build folder of their own, with the
  slice's views copied beside it, because another build of the top ran
  in ``build/pf_top`` at the same time.
