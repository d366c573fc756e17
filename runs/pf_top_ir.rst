.. ======================================================================
.. pf_top_ir.rst    Static IR drop of the top against sign-off's
.. ======================================================================

=====================================================================
Runs R25 to R28: static IR drop, reset synchronizers and output hold
=====================================================================

1 Cause
=======

Sign-off's static drop check read 3.44% (VDD) and 3.98% (VSS) at the
slices' supply pins in the whole run of R25, against 1.5% for the top.
The project's own check read 1.22% and 1.19% on the same layout.

Sign-off's power-grid solver makes one node for each supply pin of an
instance, at the mean position of the pin's shapes, and joins it to the
point of each shape that lies nearest that position.  A slice's supply
pins are its 52 M6 straps of each net, 0.288 um wide and 278 um long, so
the slice's whole current enters each strap at the slice's centre line
and runs along the strap from the nearest top strap that meets it.  Lines
of sign-off's own current file of R25 (``ir/VDD.current.csv``, node 0,
node 1, amperes) show it for ``u_slice0``, whose centre line lies at
x = 145.26 um:

.. code-block:: text

   M6,132.6800,544.1370,M6,143.4800,544.1370,4.055e-04
   M6,143.4800,468.5370,M6,145.2600,468.5370,5.483e-03
   M6,143.4800,468.5370,M7,143.4800,468.2700,5.409e-03
   M6,143.4800,544.1370,M6,145.2600,544.1370,2.775e-03

161 mA of the slice's 230 mA came down the top's M7 strap at x = 143.48 um,
the one nearest the centre line, and 45 mA down the next.  The 1.78 um
of slice strap from that M7 strap to the centre line alone, 2.35 Ohm at
5.5 mA, accounts for 12.9 mV of the 22.2 mV at ``u_slice0``.  The VSS
straps stood 3.6 um from the centre line, so VSS read worse.  The rest is
the top's M7, M8 and M9 carrying the slice's current sideways to that one
line from bumps 80 um apart, ten VDD bumps over a slice.

Resistances, feed points and loads of the own check were compared with
sign-off's on the layout of R25:

- The database carries the kit's resistances per square and per cut, the
  same as sign-off's (M1 1.268, M6 0.380, M7 0.401 Ohm/sq, V6 8.2 Ohm),
  and M8 and M9 took 0.400 against sign-off's 0.401.  They now come from
  one table in the top's settings.
- The own check fed each bump's 16 um pad; sign-off feeds 1.6 um points on
  the M9 straps under it.  With sign-off's points the drop rose by 0.4 mV.
- The loads were 777 mW against sign-off's 778 mW.

The remaining difference is the solver.  The layout tool's spreads a
macro's current over its pin shapes and read 8.5 mV at ``u_slice0``.
OpenROAD's, which sign-off runs, read 22.0 mV on the same layout with the
same figures and with the macros' currents alone.  The own check
(``make check-ir``) therefore now runs in OpenROAD on the stage's DEF, with
sign-off's feed points and the macros' currents.  It leaves out the top's
own cells, about 3% of the power and mostly in the spine.  On R25 it agreed
with sign-off within 1%, as listed below (VDD, mV).

==========  ===========  ==========
Pin         Sign-off     Own check
==========  ===========  ==========
u_slice0    22.2         22.0
u_slice1    24.1         23.9
u_slice2    22.0         21.4
u_slice3    24.0         23.3
u_phy       9.85         9.82
==========  ===========  ==========

The row ``pf_top:ir`` had called sign-off's figure a fault of the tool.
The current file shows a model of the macro that the own check, run in
the same solver, reproduces, and no fault of the command was found in
its files, so the row was removed and the grid changed instead.

2 Fix
=====

Two changes to the grid, each at a part of the path found above:

- A VSS and a VDD strap on M7, 0.544 um wide and 0.096 um apart, run over
  each slice's centre line, one each side of it, from the slices' macro
  grid with vias to the slice's M6 straps and to the top's M8 straps
  (``flow/pf_top/pdn.tcl``).  Each slice strap now meets a top strap
  0.32 um from the centre line.  The centre lines lie outside the M7
  tracks of the mesh crossing, which run from x = 188 to 433 um.
- The bumps take the PHY's 40 um pitch over the whole die, in place of
  80 um, so that about 40 VDD bumps stand over each slice.

Each was analysed on its own first (VDD, mV, own check in OpenROAD).

===========================  ====================  ==========  ==========  ============
Layout                       Bumps                 Slices      PHY         Worst (%)
===========================  ====================  ==========  ==========  ============
R25                          80 um                 21.4-23.9   9.82        3.41
R25                          40 um                 14.8-17.2   9.80        2.46
R26, centre straps           80 um                 10.6-14.2   9.82        2.03
R26, centre straps           40 um                 7.0-8.3     9.80        1.40
R28, both                    40 um                 7.0-8.2     9.80        1.40
===========================  ====================  ==========  ==========  ============

On R28 VSS read at most 7.5 mV (1.07%).  The worst point of VDD is now the
PHY's supply pin, 9.8 mV (1.40%), unchanged by both changes, since the PHY
is fed by its own bumps.  With the slice's own 0.46% (run S23) the drop
at a slice's cells comes to at most 1.64% of VDD against the 2%.

3 Reset synchronizers and output hold
=====================================

In the whole sign-off run of R25, ``u_slice_reset1.q`` was clocked 48.3 ps
ahead of the mean register at SS, against 47.6 ps for registers on port
paths.  The slices' reset synchronizers sit at the slices' reset pins,
away from the register lag in the spine, and their leaves came early.
The ECO stage now measures each synchronizer on the routed tree and, where
it leads the mean by more than 20 ps, puts a delay cell in front of both
of its flops' clocks, so that the path between them keeps its timing
(``flow/pf_top/eco.tcl``).  In R27 it added one cell to ``u_slice_reset0``
and two to ``u_slice_reset1``, which then led by 17.6 and 2.7 ps.  R28
needed none: its synchronizers led by 19.4 ps at most, and the flow's
spread of all registers about the mean fell from 46.4 ps (R25) to 20.9 ps
at SS.  Sign-off's clock check of R28 (``--only slack,clocks``) puts the
farthest of the 13 port registers, ``u_slice_reset0.q``, 18.4 ps from the
mean at SS and 12.8 ps at FF, against 47.6 ps.

Flat timing of R25 missed hold at FF on ``irq_error`` (-3.6 ps) and on 39
AXI4-Lite outputs in shift mode (-9.7 ps), against the mean over both
levels' registers, which came 8 ps later than the top's own.  The flow had
read the same outputs about 20 ps clear.  The flow's constraints now hold
these outputs to a 40 ps hold requirement outside the top, and their
setup room of over 700 ps is untouched.  Flat timing of R27 and R28
passes in both modes at both corners.  R28 meets setup by 14.0 ps at SS
and hold by 9.3 ps at FF, and every PHY pin meets, the worst by 14.0 ps
(setup into ``tx_data[185]`` at SS).

4 Not checked
=============

The figures of R26 and R28 come from the own check, not from sign-off,
whose whole run of the final layout confirms them (*Runs R13, R25 and R28: whole sign-off of the top*).
The top's own cells were left out of the own check's loads.  The M8 and M9
straps were left as they were: at 1.6 um they already stand at the
densest pattern that the kit's spacing rules allow for wires wider than
1 um.
