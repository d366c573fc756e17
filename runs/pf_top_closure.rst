.. ======================================================================
.. pf_top_closure.rst    Setup closure of the routed top
.. ======================================================================

====================================================
Runs S21, S22 and R3 to R13: setup of the routed top
====================================================

1 Starting point
================

Run R3 is the top of commit ``f5f667b`` on the slice of run S18, as CI
built it from ``830b83a``, built again at the start of these runs with
equal figures.  It missed setup by 18.5 ps at SS on the lower slices'
mesh outputs.  Every failing path ran from a lower slice's
mesh output pin over the upper slice on M7 to the top's north edge.

.. code-block:: text

   u_slice2/clk (pf_slice)                       228.15
   u_slice2/mesh_rsp_out_data[0] (pf_slice)      559.73   787.88
   u_slice2_mesh_rsp_out_data_0_driver/Y         22.31    810.19   BUFx12f, 52 fF
   output1244/Y                                  128.32   938.51   BUFx6f
   required (mean top arrival 411.5, 430 out)                      921.16
   slack                                                           -18.54

The slice's own output path from the port register to the pin took about
280 ps of the slice's 322 ps.  The port registers were SDFHx1, whose
clock-to-QN took 156 ps at SS, because the flow barred every scan flop
from sizing, and the repair of the swapped flops could not size them up.

2 Runs
======

All runs were built on eight threads from the same RTL.  Setup and hold
are the flow's own functional-mode figures on the extracted final layout
(hold at FF).

=====  ==============================================  ========  ======  ========
Run    Change                                          WNS (ps)  TNS     Hold
                                                                 (ps)    (ps)
=====  ==============================================  ========  ======  ========
R3     none (top of ``f5f667b`` on slice S18)          -18.5     -78     2.1
S21    slice: scan flops may be sized within RVT       +4.8      0       8.0
R4     top on S21                                      -54.1     -412    12.4
R5     R4, and both ends of each long mesh net held    -9.4      -21     12.8
       at BUFx12f and BUFx4f
R6     R5, and the slices 25 ps ahead of the top's     -70.8     -947    13.1
       registers
S22    S21, and a mesh data output budget of 650 ps    +13.4     0       10.7
R7     R5 on S22                                       -9.3      -10     3.4
R8     R5, and BUFx24 drivers with a 15 ps tolerance   -32.8     -142    8.5
       of the slice lag
R9     R5, and the slices 20 ps ahead, with the lag    -26.6     -124    10.8
       loop stopped on a small overshoot
R10    R5, and the clock ECO of the lower slices       +0.4      0       12.8
S23    S21, and M5 straps every 2.7 um                 +12.5     0       11.8
R11    R10's scripts on S23                            -13.4     -28     11.6
R12    R11, and three times the M7 spacing on the      -70.4     --      1.5
       long nets
R13    R11, and M8 straps every 5.2 um                 -4.5      -4      12.9
=====  ==============================================  ========  ======  ========

Run S21 cut the slice's mesh output arcs by about 30 ps (529 ps from the
clock pin in the top's view).  Its top, R4, then failed both ways by
54 ps, because the repair shrank the drivers of the long nets: an output
was driven by BUFx8 into 72 fF and ended on a BUFx2 (189 ps), and an input
port buffer of BUFx4f drove its 73 fF wire with a 156 ps slew.  With
both ends held (R5), every long net kept its straight 290 to 300 um on M7
(the longest detour 16 um), and the miss fell to 9.4 ps on three outputs,
while the lower slices' inputs kept 48 ps.

Moving the slices ahead of the top's registers in the clock tree stage
(R6, R9) did not serve.  The lag loop overshot and then added delay cells
on the other side, which lengthened the top's tree (the input reference
reached 599 ps in R6), and in R9 the new repair put three hold buffers on
PHY transmit paths, which then failed setup by 26.6 ps.  A tighter slice
budget for the mesh data outputs (S22, R7) gave the same figure as R5.
Larger drivers (R8) went with longer routes of 72 to 75 fF and missed by
32.8 ps.

3 Clock ECO
===========

The clock ECO (``flow/pf_top/eco.tcl``) runs on the routed top of R5
before fill.  It finds the two slices that lie under another slice, takes
their branch buffers off the slices' root buffer, drives them from the
root buffer's input through one BUFx12f delay cell each, and reroutes the
changed clock nets.  Only the new cells are legalized.  Without the delay
cell the lower slices came about 60 ps earlier and their inputs failed by
5.7 ps.  With it they are clocked 30 ps earlier at SS.

.. code-block:: text

   u_slice0/clk late 248.3     u_slice2/clk late 219.2
   u_slice1/clk late 246.8     u_slice3/clk late 216.9
   mesh3_probe_data[4]         +27.6 ps (was -9.4)
   mesh3_req_data[31]          +18.1 ps

After the ECO the worst path of the top is a PHY transmit path from
``u_agent.u_transmit.tx_slots[107]`` at +0.4 ps, which the ECO did not
touch.  Hold at FF stays at 7.6 ps in the flow's mode and 12.8 ps in
functional mode, and the router reports no violation.

4 On the slice of the new grid
==============================

Run S23 gave the slice M5 straps every 2.7 um for its IR drop
(*Runs S21 and S23: the slice's static IR drop*), and run R11 is the top of R10's scripts on
that slice.  Its route missed setup by 26.6 ps, and the clock ECO left
13.4 ps on the lower slices' mesh inputs and 4.9 ps on a mesh output.

.. code-block:: text

   mesh2_req_data[55] (in)                         941.23
   input425/Y (BUFx12f, 75.42 fF)          24.64   965.86
   u_slice2_mesh_req_data_55_receiver/Y   185.25  1151.12
   u_slice2/mesh_req_data[55]                      1154.09
   required                                        1140.65   slack -13.44

The long nets of R11 run 283 to 300 um with no detour longer than 6.3 um,
yet carry 75 fF where those of R5 carried 52 to 55 fF, so the difference
is the coupling between neighbours, which the router packs differently
from run to run.  Before the ECO the lower slices' inputs had about 17 ps
and their outputs about -35 ps, so no clock advance covers both.  Run R12
gave the long nets three times the M7 spacing by a non-default rule:
the router then left the straight tracks, and setup fell to -102 ps after
the route and -70.4 ps after the ECO.

Run R13 doubled the top's M8 straps for the IR drop at the slices' pins
(the own IR check read 1.61% there once the slices drew the 161 mW of
their own run).  The new grid moved the placement, and after the route
and the clock ECO the top misses setup by 4.5 ps on one endpoint.  R13 is
the layout that stands.

.. code-block:: text

   R13 7_route   setup WNS -20.6 ps    ECO   setup WNS -4.5 ps, TNS -4 ps
   IR, own check: VDD worst 1.22%, at the PHY 0.43%, at the slices 1.22%
                  and 1.68% through a slice; VSS 1.17%, 0.58%, 0.82%, 1.28%

5 Open and unchecked
====================

* The top of R13 misses setup by 4.5 ps at SS, listed in
  ``signoff/pending``.  Seven kinds of change have been tried (flop sizing
  in the slice, held end cells, the slices' clock lead, a tighter slice
  budget, stronger drivers, a wider spacing, and the clock ECO).  The
  result moves by 10 to 20 ps with any change of the placement.
* The slices' Liberty arcs are derated as one cell at the top, about
  26 ps on a 529 ps arc, and the top's registers lag the slices' clock
  pins by some 250 ps of tree that the two paths do not share, so OCV
  takes about 45 ps of every mesh path.  A shorter top tree would win
  that back, and was not tried.
* Runs R4, R6 to R9 and R12 were built in a folder of their own and are
  not kept.

The layouts that followed, R14 to R25, give the lower slices' mesh ports
M7 tracks of their own and trim hold buffers in the ECO stage
(*Runs R14 to R25: mesh nets of the lower slices on M7*), and R25 meets timing in sign-off.
