.. ======================================================================
.. pf_slice-power-grid.rst    Slice IR drop and the M5 strap pitch
.. ======================================================================

============================================
Runs S21 and S23: the slice's static IR drop
============================================

1 Sign-off of run S21
=====================

The first whole sign-off run of the slice was made on the layout of run
S21 (commit ``70613b6``, four jobs).  It was stopped after 56 minutes,
once the IR result was known.  Every check that had finished passed but
one.

.. code-block:: text

   PASS  structure    7 of 7      PASS  slack        36 of 36
   PASS  crossings    2 of 2      PASS  clocks       10 of 10
   PASS  equiv        6 of 6      PASS  electrical   13 of 13
   PASS  rtl          7 of 7      PASS  sdc          20 of 20
   PASS  lvs          7 of 7      PASS  constrained  19 of 19
   PASS  grid         7 of 7      PASS  exceptions   3 of 3
   PASS  routing      6 of 6      PASS  gatesim      22 of 22
   PASS  power        3 of 3      PASS  coverage     3 of 3
   FAIL  ir           0 of 2
         drop/VDD: 0.78371 % (at most 0.5), 5.49 mV at clkbuf_leaf_18_sram_clock_0 (61.938, 278.91)
         drop/VSS: 0.63929 % (at most 0.5), 4.47 mV at clkbuf_3_5__f_sram_clock_0 (225.828, 277.02)

DRC, mutants and the record check had not run.

2 Cause
=======

The slice is fed at its 52 horizontal M6 straps of each net, 5.4 um
apart.  Below them, M5 straps ran north-south every 5.4 um and met the
M1 and M2 rails through via stacks.  The drop map of the run showed the
worst points in the top row and along the rails between M5 straps, where
a rail segment of up to 2.7 um (150 squares of a 0.018 um rail) carries
the current of some twenty cells to one via stack of about 60 ohms.  The
worst instances are the SRAM clock tree's buffers, which switch in every
cycle.

3 Fix
=====

The M5 straps now stand every 2.7 um, which halves the rail segments and
doubles the via stacks.  Run S23 is run S21 with that grid alone, built in
a folder of its own, and sign-off's IR check alone was run on it.

=======================  ==========  ==========
Figure                   S21         S23
=======================  ==========  ==========
IR drop VDD              0.78%       0.46%
IR drop VSS              0.64%       0.45%
Setup WNS at SS (ps)     +4.8        +12.5
Hold WNS at FF (ps)      +8.0        +11.8
Router violations        0           0
=======================  ==========  ==========

.. code-block:: text

   drop/VDD 0.45986 % (at most 0.5), 3.22 mV at clkbuf_leaf_18_sram_clock_0 (61.938, 278.91)
   drop/VSS 0.45014 % (at most 0.5), 3.15 mV at buf20085 (278.262, 139.86)

The margin to the slice's share is 0.04 points.  The M5 straps take about
14% of the M5 tracks, against 7% before, and the route stayed clean.
