.. ======================================================================
.. pf_slice-placement-repair.rst    Setup repair at slice placement
.. ======================================================================

===========================================
Run S3: setup repair on the placed estimate
===========================================

1 Cause
=======

The first placements of the slice ran timing-driven global placement,
``repair_design`` and detailed placement only, and missed the clock by far.
On the RTL at commit ``fa5309c`` the worst path ran from the request's tag
register of cycle 3 to the updated ways of cycle 4, and most of its time
went into the tag bits' fan-out to the 38 compares in the channels, which
are spread over 260 um of the bank.  The report gave:

.. code-block:: text

   g_bank[].u_bank.p4_ways[]       197 ends  -257.0 ps  25 cells  127 ps wire
   u_queue.wait_held[]              12 ends  -149.9 ps  34 cells   44 ps wire
   g_bank[].u_bank.g_chk_read[]     29 ends  -133.3 ps  18 cells   82 ps wire

The placer's own buffer trees on those nets had slews of 130 to 140 ps.

2 Fix
=====

The placement stage now repairs setup on the placement estimate after the
first legalization (``repair_timing -setup``), then legalizes again and
improves the placement.  The clock is still ideal there, with an estimated
slew of 40 ps at the register pins.

3 Before and after
==================

The figures of the same netlist without and with the repair are shown
below (functional mode, SS, 5% derates, 30 ps uncertainty).

=========================  ================  ================
Figure                     Without repair    With repair
=========================  ================  ================
Setup WNS (ps)             -257.0            -6.7
Setup TNS (ps)             -57,637           -35
Hold WNS, ideal (ps)       -19.1             -18.8
Cells as placed            89,139            89,715
Cell area (um2)            13,200            13,275
SLVT share                 14.9%             19.8%
Run time of the stage      about 10 s        about 30 s
=========================  ================  ================

The repair costs 576 cells and lifts the SLVT share by five points, which
stays under the limit of 28%.  An earlier state of the RTL went from -220.0
to -78.1 ps with the same change.

4 Not checked
=============

The estimate has no clock tree.  Hold is left to the repair after the
tree, and the cost of that repair is not known yet.
