.. ======================================================================
.. release-1.0.rst    Release run of commit 9e67431
.. ======================================================================

=========================================
Release 1.0: sign-off of commit 9e67431
=========================================

1 Run
=====

Release 1.0 is commit ``9e67431``.  It was built and judged by one run of
the command below, from a clean clone of that commit beside the project's
folder, with an empty build folder and eight layout threads.

.. code-block:: text

   make signoff SIGNOFF_OPTIONS=--release SIGNOFF_JOBS=6

The run synthesized and laid out both levels, wrote their GDS and views,
ran ``signoff run --release`` on the slice and then on the top, and then
the project's own checks of the final layouts.  It took 180 minutes, of
which the layout of both levels and their views took 8, the slice's
sign-off 38 and the top's 108.  Under the release bars an open item
fails, and the record check compares each recorded figure with
``runs/signoff.csv``.

The layouts are those of the closing run of commit ``22c9d7c``: the final
DEF of each level is the same file byte for byte, so the slice is run S23
and the top run R28 again.  The commits between change the top's testbench
(the five-cycle reset minimum), the documents, the flow's report-side
scripts and the way the view script names its extraction options, whose
value is the same.

2 Verdicts
==========

Both levels give SIGNOFF PASS under the release bars.  Every recorded
figure agrees with ``runs/signoff.csv`` to its printed digits, 15 at the
slice and 16 at the top.

.. code-block:: text

   signoff: signoff run signoff/pf_slice.toml -j 6 --release
   PASS  mutants      2 of 2 items passed, 2296 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS pf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: signoff run signoff/pf_top.toml -j 6 --release
   PASS  mutants      2 of 2 items passed, 2634 s
   PASS  drc          3 of 3 items passed, 5198 s
         note: the deck ran on 882 of the die's 4410 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 5715 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS pf_top: 31 passed; not applicable: frozen, antenna, faults

The main figures of the two verdicts are listed below.

===========================  ===========================  ===========================
Figure                       Slice (S23)                  Top (R28 on S23)
===========================  ===========================  ===========================
Setup at SS                  +12.8 ps                     +19.2 ps (``mesh3_req_valid``)
Hold at FF                   +10.5 ps                     +9.5 ps
Worst output at SS           +50.0 ps                     +33.3 ps (``mesh2_probe_data[60]``)
Port registers from the      16.9 ps at SS                18.4 ps at SS (13 registers)
mean (at most 47.6 ps)
Static drop, VDD and VSS     0.46% and 0.45%              1.40% (9.81 mV at ``u_phy``) and
(at most 0.5% and 1.5%)                                   1.07%
Power at TT, workload run    161.4 mW                     777.8 mW
Mutants, all and control     29 and 18 of 30 and 20       26 and 16 of 30 and 20
(at least 85% and 70%)       (96.7% and 90.0%)            (86.7% and 80.0%)
Coverage, lines and          99.4% and 99.1%              99.2% and 98.0%
branches
Gate-level runs              22 of 22                     24 of 24
===========================  ===========================  ===========================

The top's mutant figure fell from 27 to 26 of 30 with the bench of the
five-cycle reset minimum.  The mutant that now survives leaves the slice's
``open`` register out of the reset (``pf_slice_clear``, line 18).  With a
reset of two or more cycles the register is cleared through its own
input, so it differs only in the first cycle of a reset, while the top's
``open`` register and the registers that sample the slice's status are in
reset too.  This reasoning was not proved.  The other survivors are those
of the closing run: a remote table entry's release select, the transmit
data gate's enable in reset, the AXI clock gate's test enable, and four
control mutants in the request queue, the conflict buffer's
acknowledgement wait and a correctable-error counter.

3 Own checks
============

The project's own checks ran on the final layouts of this run, with the
results below.

=============================  ==========================================================
Check                          Result
=============================  ==========================================================
Floorplan and keep-out         slice 20 of 20, top 27 of 27 checks pass on the final DEF
Scan shift                     4 slice and 20 top chains shift at their lengths
Four-state                     no control output unknown after reset (13 and 33 outputs)
Flat timing                    pass in both modes at SS and FF: setup +14.0 ps at SS,
                               hold +9.3 ps at FF, PHY inputs +14.0 ps setup
                               (``tx_data[185]``) and +19.5 ps hold (``tx_data[60]``)
Skew across the levels         22.5 ps at FF and 12.7 ps at SS, against 30 ps
IR at the PHY, 150 mA          1.40% VDD and 0.85% VSS at the PHY's pins; 1.64% and
                               1.53% through a slice with its own drop
Flow against sign-off          slice passes; top fails at SS setup, +2.4 ps at
                               ``u_phy/tx_data[45]``, 1 endpoint over 2 ps; hold +0.3 ps
=============================  ==========================================================

The failing comparison is the run's one failed step, so ``make signoff``
ends with an error after every step has run.

.. code-block:: text

   ir: PASS
   timing correlation pf_slice: pass
   FAIL pf_top func SS setup: flow optimistic by 2.4 ps at u_phy/tx_data[45], 1 endpoints over 2.0 ps
   signoff: FAILED make timing-correlation-pf_slice timing-correlation-pf_top
   signoff: 1 steps failed

4 Hand-off
==========

``make handoff check-views`` was then run in the same clone on the
run's databases, in three minutes.  It wrote the 24 files of the
integration notes' manifest into ``build/handoff``, each with a first line
that names its source, and a list of their SHA-256 sums.  The views'
checks pass.

=============================  ==========================================================
Check                          Result
=============================  ==========================================================
Top abstract against GDS       outline 621.216 x 697.680 um in both, 1,601 signal pins
                               matched in name, layer and position, 119 supply shapes
                               per net on M9
Slice abstract against GDS     outline 280.152 x 280.260 um in both, 706 signal pins
                               matched, 52 supply shapes per net on M6
Liberty against routed timing  72 arcs at SS, TT and FF within -0.6 to +0.9 ps, against
                               2 ps
=============================  ==========================================================

5 Open
======

The items below stay open at release 1.0, each listed in
``signoff/pending`` or in the records named.

* The flow's final timing reads ``u_phy/tx_data[45]`` 2.4 ps better than
  sign-off, against 2 ps allowed.  The difference is one net's
  extraction (*Runs S23 and R25: the flow's final timing against sign-off's*, section 8).
* The flow's own final report reads the top at -28.4 ps on
  ``mesh2_probe_data[60]``, where sign-off reads +33.3 ps.
* The per-group skew across the levels of the slices' control and reset
  ports reads up to 32.0 ps at SS in flat timing, where the check judges
  the all-ports figure.
* The top's flat timing uses more than the slice's budget on the bank
  inputs and four other groups, while every path meets.
* Only functional mode is compared between the flow and sign-off.
* DRC ran on a fifth of each level's windows, as the command draws them.
* Four of the top's 30 mutants and four of its 20 control mutants
  survive (section 2).
* The flow's timer, with both corners loaded, leaves out a third group of
  A to Y arcs that the fast library gives its XOR2 and XNOR2 cells.  The
  other two groups are timed at FF (*Runs S23 and R25: the flow's final timing against sign-off's*,
  section 8).
