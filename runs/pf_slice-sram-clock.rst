.. ======================================================================
.. pf_slice-sram-clock.rst    SRAM clocks and the slice's clock tree
.. ======================================================================

=======================================
Run S12: SRAM clocks and the clock tree
=======================================

1 Cause
=======

The plan clocks the SRAMs about 40 ps ahead of the registers that feed
them, so that their 55 ps of derated hold is met with few delay cells, and
holds the slice's insertion delay to about 250 ps at SS.  The first clock
tree stages were run on the RTL at commit ``e01f616``, clock tree stage
alone, to find how the SRAMs are best clocked.  Each SRAM clock pin loads
25 fF, as much as some fifty flop clock pins.

2 Trials
========

The trials below were made in turn.  In each the SRAM clock pins were taken
off the clock net before the register tree was built.

* a: each SRAM hung on the net one level above the leaf buffer nearest its
  pin, with a tree of LVT buffers from BUFx4f up.
* b: each SRAM on a BUFx4f of its own beside that leaf buffer, fed two
  levels above the leaf, with a tree of BUFx12f and larger.
* c: each SRAM on a buffer beside its pin, tapping the tree net near the
  pin whose arrival fits the planned lead.
* d: the SRAMs on a tree of their own, built from the clock port beside the
  register tree's root.

The figures are shown below, at SS unless marked FF.  The lead is the mean
register arrival less the mean SRAM arrival, so a negative lead is an SRAM
clocked late.

=====  =========  =========  =========  ===========  ==========  ==========
Trial  Insertion  SRAM lead  SRAM lead  Hold WNS     Hold cells  Setup WNS
       (ps)       (ps)       FF (ps)    before (ps)  added       after (ps)
=====  =========  =========  =========  ===========  ==========  ==========
a      339        -175       --         -353         stopped     --
b      350        -32        -34        -84          9,849       -86.0
c      297        -26        -38        -91          stopped     --
d      302        46         18         -60          3,398       -65.4
=====  =========  =========  =========  ===========  ==========  ==========

The hold WNS is that before repair, and the setup WNS that after it.

3 Diagnosis
===========

In trial a the 25 fF pins with their long wires loaded mid-level tree nets,
so the SRAMs came 175 ps late and the registers below those nets late too
(latest register 712 ps).  In trial b a BUFx4f drove up to 115 um of wire
to the SRAM pin, which took 105 ps at FF.  In trial c the tree nets with a
fitting arrival lie 45 to 127 um from the pins, because the SRAM columns
carry no cells, and the stubs put 100 ps of skew on the tapped nets.  A
tree of its own from the clock port has the 28 SRAMs within 11 ps of each
other and no load on the register tree.

Trial d still spent 3,398 hold cells, of which 2,255 went to scan inputs,
and only 150 to SRAM pins.  The insertion delay of the register tree was
302 ps against the planned 250.  Sizing and flavours of the tree alone were
tried on the same placement, with the figures below (range of register
arrivals at SS, late).

================================================  ===================
Tree                                              Latency (ps)
================================================  ===================
LVT BUFx12f to BUFx24, skew limit 30 ps           350 to 370
SLVT BUFx12f to BUFx24, skew limit 30 ps          293 to 322
SLVT, skew limit 50 ps                            281 to 314
SLVT, clock pin slew 80 ps                        341 to 382
LVT, clock gates copied                           350 to 370
SLVT, clock gates sized to ICGx2 SLVT             256 to 289
================================================  ===================

Most of the tree's depth lies behind the 212 clock gates, which drive
13,396 of the 16,146 registers, some of them over 700 each.  The RTL's
ICGx1 RVT took 50 ps a stage at SS.

4 Fix
=====

The clock tree stage builds the register tree with SLVT buffers, sizes the
clock gates to ICGx2 SLVT first, and gives the SRAMs a tree of their own
from the clock port.  Run S13 routed this flow.
