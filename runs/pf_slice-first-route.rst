.. ======================================================================
.. pf_slice-first-route.rst    First routes of the slice
.. ======================================================================

======================================
Runs S13 to S15: first slice routes
======================================

1 Run S13
=========

The RTL at commit ``e01f616`` was taken through the clock tree of run S12
(trial d), global route, detailed route and fill.  Global route left 669
gcell edges over their adjusted capacity, all with free tracks, so none
over the real capacity.  The router finished with two violations.

.. code-block:: text

   violation type: Metal Spacing
     srcs: net:_019219_ inst:g_bank\[1\].u_bank.u_dir_chk_0.u_ram
     bbox = (98.9380, 43.1040) - (98.9620, 43.1520) on Layer M4
   [WARNING DRT-9934] 2 pins can be entered only through a routing blockage
   or too near one (first: g_bank\[1\].u_bank.u_dir_chk_1.u_ram/rd_out[0]).

The two check-bit macros of each bank stand in one column, and were
stacked edge to edge.  The upper macro's last pin lies at its lower edge,
within M4 spacing of the lower macro's obstruction, so its wire can't
leave without a violation.

Hold repair added 3,398 cells behind the tree and 3,852 more on the global
routes, 7,250 in all, and 3,951 of them drive scan inputs.  The chains were
stitched by location before the tree existed, so neighbours in a chain
often hang on different leaves of the tree.  With 5% OCV on about 190 ps
of latency at FF and little common path, a scan input then needs a delay
cell or two to keep the 10 ps hold margin.

2 Fixes
=======

The fixes below went into runs S14 and S15.

* Macros stacked in a column keep 0.96 um between them.
* The clock tree stage stitches the chains again, leaf by leaf of the
  tree, with the same flops, ports and output drivers, before the repair.
  The new order is written to ``reports/5_cts.scan_chains.txt``.
* The clock gates are sized to ICGx2 SLVT before the tree (run S12).
* With a faster register tree, the SRAM tree led by only 14 ps at SS, which
  cost 2,150 hold cells at the clock tree stage.  The stage now adds delay
  cells after the root of whichever tree is early until the SRAMs lead by
  40 ps within 8 ps at SS.  One BUFx24 after the register tree's root gave
  a lead of 35 ps.

Runs S14 and S15 used the RTL at commit ``4f4ca86``.  Run S15 is run S14
again with fillers of every flavour, since the filler stage refused rows of
LVT and SLVT cells with RVT fillers alone, and gave the same figures.

3 Before and after
==================

The figures of the runs are shown below, in functional mode.  Timing is at
SS and FF with 5% OCV on extracted parasitics after detailed routing.

==================================  ==============  ==============
Figure                              S13             S15
==================================  ==============  ==============
Setup WNS / TNS at SS (ps)          -9.2 / -232     9.4 / 0
Setup WNS at FF (ps)                59.2            67.2
Hold WNS at SS / FF (ps)            33.8 / 7.2      44.9 / 10.7
Insertion delay at SS / FF (ps)     289 / 192       277 / 190
Register arrivals at SS (ps)        274 to 312      259 to 299
Skew at port registers, SS / FF     22.5 / 16.2     22.2 / 20.2
SRAM lead at SS / FF (ps)           52 / 23         35 / 15
Hold cells                          7,250           3,142
Router violations                   2               0
Cells, without fill                 92,106          88,689
Utilization                         63.4%           63.3%
SLVT share                          16.5%           17.6%
==================================  ==============  ==============

Skew at port registers is the largest distance of a register on a port
path from the mean arrival, and nearly every register is on one through
``rst_n`` or ``scan_en``.  The stages of run S15 took the wall times below
on 6 threads, each with its own reports but without the timing sessions by
mode that follow it.

==================  ========
Stage               Time
==================  ========
Global placement    33 s
Placement           39 s
Clock tree          87 s
Global route        129 s
Detailed route      41 s
Fill, final         20 s
GDS                 26 s
Views (4 sessions)  60 s
==================  ========

4 Not met
=========

Shift mode fails setup by 258 ps at SS.  Every failing path runs from
``rst_n`` through the reset gating to a ready output (``d2d_rsp_in_ready``,
``d2d_req_ready``, ``mesh_req_ready``, ``mesh_rsp_in_ready``), and the
shift constraints give such a feedthrough 5,000 ps before and 5,000 ps
after it in a 10,000 ps period.  Only the constraints or the RTL can mend
it.

The insertion delay is 277 ps at SS against the planned 250, and the SRAMs
lead by 15 ps at FF, where their hold binds, against about 40 planned at
SS.  The global route's estimate puts the SRAM lead 10 ps lower than the
extracted one, so hold repair on the global routes adds SRAM delay cells
that extraction shows were not needed.
