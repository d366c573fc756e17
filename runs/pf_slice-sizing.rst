.. ======================================================================
.. pf_slice-sizing.rst    Lookup banks per slice from the first counts
.. ======================================================================

==============================================
Runs S1 and S2: lookup banks per slice
==============================================

1 Purpose
=========

The slice's sizing parameter ``LOOKUP_BANKS`` is planned at 2 and accepted
at 1 or 2.  The value kept is the one whose count as placed comes nearer
the estimate of 68,000 cells, provided its synthesized count fits sign-off
(about 110,000 cells in one level).  The count as placed is the
synthesized count times the growth seen at the trial placement.

2 Method
========

Both values were synthesized from the RTL at commit ``fa5309c``, the
second from a copy under ``build/`` whose only change is the parameter's
default, and each was taken through the whole flow to detailed placement
in the same 283 um core.  Cell counts leave out the 28 SRAMs and the 6,720
well taps.  Placement adds the scan swap (no new cells), the port, repair
and timing buffers, and the scan output drivers.

3 Results
=========

The counts of the two builds are shown below.

============================  ============  ============
Figure                        2 banks       1 bank
============================  ============  ============
Cells, synthesized            73,994        56,065
Registers, synthesized        15,038        12,028
Cells, as placed              89,715        69,710
Growth at placement           1.21          1.24
Distance from 68,000          +21,715       +1,710
Cell area as placed (um2)     13,275        10,473
Utilization in 283 um         62.2%         58.7%
Setup WNS / TNS, func (ps)    -6.7 / -35    -8.7 / -59
SLVT share                    19.8%         21.1%
============================  ============  ============

A first synthesis of an earlier state of the RTL counted 74,248 and 56,963
cells, in the same order.

4 Outcome
=========

Both synthesized counts fit sign-off.  By the rule, one lookup bank is
nearer the estimate as placed, so ``LOOKUP_BANKS`` = 1 is the value to
keep.  The RTL's default is still 2 and is not changed by this run, and
the flow builds the default.  With one bank the core at 62% utilization
would be about 275 um square, since the SRAM area stays at 36,516 um2 and
the cells take about 10,500 um2.

5 Not checked
=============

Throughput with one bank was not measured here.  The workload run of the
slice testbench gives it.
