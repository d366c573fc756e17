.. ======================================================================
.. pf_slice-sram-lead.rst    SRAM lead against the slice's insertion delay
.. ======================================================================

===============================================
Runs S19 and S20: SRAM lead and insertion delay
===============================================

1 Cause
=======

The plan asks for an insertion delay of about 250 ps at SS and for the
SRAMs to lead their input registers by about 40 ps.  The SRAMs' own tree
from the clock pin takes 215 to 223 ps at SS by the tree builder's count,
because the macro columns lie in the west of the slice and the clock pin
at mid-height of its east edge.  In the 278 um core the register tree came
out at 219 to 249 ps, and the SRAMs trailed the mean register by 18 ps.
The clock tree stage then put three delay cells after the register tree's
root to reach the lead of 40 ps.

2 Runs
======

Run S19 is run S18 again on six threads, with the flow and RTL at commit
``6810178`` and the lead of 40 ps.  It gave the figures of run S18 to the
picosecond and is the layout that the views and the GDS come from.  Run
S20 took the placement of run S19 through the later stages with a lead of
25 ps, in a build folder of its own.

3 Before and after
==================

The figures of the two runs after detailed routing are shown below.

====================================  ==============  ==============
Figure                                S19 (40 ps)     S20 (25 ps)
====================================  ==============  ==============
Delay cells at the register root      3               2
Insertion delay, SS / FF (ps)         286 / 194       264 / 179
SRAM lead, SS / FF (ps)               46 / 21         21 / 3
Skew at port registers, SS / FF       16.0 / 14.4     18.1 / 16.5
Hold cells, clock tree + global       475 + 1,262     876 + 1,439
SRAM pins behind a hold cell          359             588
Setup WNS, func, SS (ps)              21.5            19.7
Hold WNS, FF (ps)                     9.4             8.4
Cells, without fill                   74,866          75,626
Cell area (um2)                       12,221          12,213
====================================  ==============  ==============

In run S19 the worst hold slack at an SRAM input is 25.7 ps at FF, the
worst setup slack into an SRAM 92.4 ps at SS, and the worst SRAM read
path 96.9 ps at SS, so neither side of the SRAMs binds.

4 Decision
==========

The flow keeps the lead of 40 ps.  The lower lead saves 22 ps of insertion
delay at the price of 578 more hold cells, 229 of them on SRAM inputs, and
the top takes the slice's latency from its timing views either way.  The
hold cells cost almost no area, so the choice can be turned if the top's
budget across the levels needs the shorter tree.  Most hold cells are
still added on the global routes, whose estimate puts the SRAM lead 10 ps
lower than extraction does after routing.
