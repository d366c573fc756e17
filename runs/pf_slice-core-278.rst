.. ======================================================================
.. pf_slice-core-278.rst    Slice core shrunk to 278 um for 62%
.. ======================================================================

==================================
Run S18: slice core of 278 um
==================================

1 Cause
=======

The one-bank netlist of runs S16 and S17 placed at 59.9% utilization in
the 283 um core, which was sized for two banks.  The floorplan check holds
the slice to 62% within one point, so it failed.  The core side follows
from the placed cell area and the SRAM area.

    (11,421 + 36,516) um2 / 0.62 = 77,318 um2, a side of 278.1 um

2 Fix
=====

``core_side`` in ``flow/pf_slice/settings.tcl`` went from 283.0 to 278.0 um.
The SRAM columns keep their widths and channels, and the strip of logic
along the inner edge narrows by 5 um.  The run used commit ``a336454`` on
four threads, through the final database and the views.

3 Result
========

The figures before and after are shown below.

==================================  ==============  ==============
Figure                              S17 (283 um)    S18 (278 um)
==================================  ==============  ==============
Utilization at placement            59.9%           62.3%
Setup WNS, func, SS, placed (ps)    --              -1.9
Setup WNS, func, SS, final (ps)     13.8            21.5
Hold WNS, FF, final (ps)            12.0            9.4
Setup WNS, shift, SS, final (ps)    3,223.0         3,230.0
Router violations                   0               0
Cells, final, without fill          75,684          74,866
SLVT share, final                   18.1%           20.6%
Floorplan check                     19 of 20        20 of 20
==================================  ==============  ==============

Hold at FF is 0.6 ps inside the 10 ps margin that the plan keeps for flat
timing, which the flat-timing script of the first full pass will judge.
No sign-off run was made on this layout.
