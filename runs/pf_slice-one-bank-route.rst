.. ======================================================================
.. pf_slice-one-bank-route.rst    Routes of the one-bank slice
.. ======================================================================

===========================================
Runs S16 and S17: routes of one lookup bank
===========================================

1 Run S16
=========

The RTL at commit ``ebeb094`` has one lookup bank, whose 28 macros are
named by half of the sets (``_h0`` and ``_h1``), and synthesizes to 61,841
cells against 70,167 with two banks.  The macro script now takes the row
of a macro from that suffix.  The flow of run S15 routed it with no
violation, and the shift constraints of that commit gave ``rst_n`` 1,500 ps,
so shift mode passed.  Functional mode missed setup at SS on three ports
only.

.. code-block:: text

   group                  ends   slack  arrival  cells  wire  startpoint
   mesh_rsp_in_ready         1   -16.9    620.9      8  28.6  rst_n
   mesh_probe_valid          1   -12.6    616.7      8  25.6  rst_n
   mesh_req_ready            1    -7.3    611.4      7  25.5  rst_n

2 Diagnosis
===========

Each path runs from ``rst_n`` through the gating that lowers the readies
and valids in the reset cycle to a mesh output, with 150 ps before it and
600 ps after it.  Both budgets count from the latency of one register near
the mean, which the timer derates late at the launch (329 ps) and early at
the capture (282 ps) without common-path credit, so the path keeps 125 ps
of the 952 ps period.  The reset pin stood at mid-height of the inner edge
and the handshake pins 118 um further north and 44 um west of it, so the
path spent 141 ps in eight cells and their wire.  The layout tool's own
repair on extracted parasitics found no move that gained and undid its
rounds.  The d2d readies, 57 um from the pin, kept 28 ps, and the
data-bank valid on the outer edge 9 ps.

3 Fix
=====

The valids and readies of the mesh take the 4 um at the inner end of the
mesh pin row, the corner nearest ``rst_n``, and the mesh data the 68 um
beside them.  The path then runs 123 um instead of 162.  Run S17 took the
RTL at commit ``7c21fe8`` (the one-bank RTL with a bench change) through
the flow with that pin order.

4 Before and after
==================

The figures of the two runs are shown below, after detailed routing.

==================================  ==============  ==============
Figure                              S16             S17
==================================  ==============  ==============
Setup WNS / TNS, func, SS (ps)      -16.9 / -37     13.8 / 0
Setup WNS, func, FF (ps)            46.2            78.3
Hold WNS, SS / FF (ps)              14.6 / 5.2      35.7 / 12.0
Setup WNS, shift, SS (ps)           3,186.7         3,223.0
Insertion delay, SS / FF (ps)       297 / 200       283 / 192
Skew at port registers, SS / FF     18.5 / 14.7     15.2 / 12.7
SRAM lead, SS / FF (ps)             51 / 23         42 / 18
Delay cells at the tree roots       1               2
Hold cells                          1,054           1,664
Router violations                   0               0
Cells, without fill                 76,137          75,684
Utilization                         60.9%           60.8%
SLVT share                          18.2%           18.1%
==================================  ==============  ==============

In run S16 the hold WNS at FF is that of ``rst_n`` and ``scan_in`` into
their first registers, whose minimum input delay is 0, and between
registers it is 9.8 ps.  In run S17 it is 12.0 ps between registers, over
the 10 ps margin.

5 Insertion delay
=================

The SRAM tree from the clock pin to the 28 macros in the west of the slice
takes 220 to 228 ps at SS, set by the distance.  With the clock gates
sized up the register tree of run S17 came out at 235 to 261 ps, so the
SRAMs led by 7 ps too little.  Two delay cells after the register tree's
root brought the lead to 34 ps, and the insertion delay to 283 ps.  The
planned 250 ps and a 40 ps lead can't both be had with the SRAM columns
this far from the clock pin.  The flow keeps the lead, because it saves
the SRAM inputs' hold cells, and the top's tree takes the slice's
latency from its timing views.
