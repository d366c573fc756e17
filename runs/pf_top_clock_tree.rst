.. ======================================================================
.. pf_top_clock_tree.rst    First clock trees of the top
.. ======================================================================

=====================================
Runs C1 to C4: top clock tree
=====================================

1 Tree
======

The top's clock stage builds the register tree first, with the slices,
the PHY and the four SRAMs off the clock net.  The tree builder runs a
chain of four buffers from the clock port down the spine and first
branches at 373 um, near mid-height, so that chain is kept as the trunk
and the net at its end as the root.  Around it the stage adds the
branches below, all found by query.

==================  ====================================================
Branch              Structure
==================  ====================================================
Slices              a BUFx24 at the root point (315.4, 400.7 um), midway
                    between the four clock pins, feeding one BUFx24 per
                    slice halfway to its pin
Registers           the tree builder's own, behind delay cells added
                    before its roots
SRAMs               a BUFx24 at the root point and a small tree, behind
                    delay cells of its own
PHY                 its clock pin on the leaf that clocks most of its port
                    registers (64 of them)
==================  ====================================================

Delay cells (BUFx12f RVT) go before the register roots until the
registers follow the slices' clock pins by the slices' own insertion
delay, within 8 ps at SS.  That delay is read from the slice's Liberty
view, the mean of its least and greatest clock tree path at the slew of
the pin (260.7 ps at 41 ps).  Then delay cells go before the SRAM root
until the SRAMs lead the registers by no more than 48 ps.  Each step adds
as many cells as the gain of the last step calls for.  Latencies are read
on a global route, as the repairs behind the tree read them.

2 Runs
======

The runs are listed below.  Timing is in functional mode at SS, after
setup and hold repair, on the stage's global route.

===  ============================================  ========  ========  =========  ==========
Run  Change                                        WNS (ps)  TNS (ps)  Hold FF    Hold cells
                                                                       (ps)
===  ============================================  ========  ========  =========  ==========
C1   one buffer per slice at the root, balanced    -64.5     -3,088    +5.2       900
     on the placement estimate
C2   buffers halfway to the pins, balanced on a    -18.8     -77       +4.7       643
     global route
C3   north margin 14 um (route R1)                 -63.3     -956      +5.2       --
C4   slice views of ``55fb91e`` (route R2)         -53.0     -926      +4.8       973
===  ============================================  ========  ========  =========  ==========

In run C1 one BUFx24 at the root drove each slice's pin 175 um away, and
the pins saw 271 ps edges, which also read the slice's insertion delay
from the wrong end of its table (282.6 ps instead of 262.5 ps).  Balanced
on the placement estimate, the slices then led by 365 ps on the global
route that the repairs read, and the paths into the slices lost 80 ps.

Run C2 is on the placement of run T4, and runs C3 and C4 on a floorplan
with a larger north margin (*Runs R1 and R2: first top routes*), which moved the worst
paths.  Their figures at the tree stage are on the global route's
estimate, which reads the M7 wires over the upper slices about 40 ps
slower than extraction does after routing.

3 Branches
==========

The branches of run C4 against the mean of the top's registers are shown
below.

================================  ========  ========
Figure                            SS (ps)   FF (ps)
================================  ========  ========
Register insertion delay          513.2     352.7
Register latency spread           50.6      45.4
Slices' lag behind the registers  259.1     159.4
Slices' insertion delay (view)    260.9     186.4
Spread of the four slice pins     3.2       3.1
SRAM lead                         16.0      -6.0
PHY pin after its port registers  6.6       4.0
================================  ========  ========

At FF the slices lag by 27 ps less than their own insertion delay, since
the delay cells scale with the corner unlike the slice's tree, and the
hold repair at FF absorbs it.  The SRAM lead fell from 32 ps to 16 ps
with the repairs behind the tree, and the SRAM inputs' hold is met with
delay cells.

4 Open
======

* The register tree's insertion delay is 513 ps at SS, of which the
  trunk is about 150 ps and the delay cells about 170 ps.  The 5% OCV on
  it costs about 25 ps on every port path, which is what the lower
  slices' mesh ports miss by.
* ``sram_advance`` in ``5_cts.clock`` counts the slices and the PHY among
  the macros and does not describe the top; ``5_cts.branches`` does.
