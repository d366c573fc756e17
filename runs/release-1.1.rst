.. ======================================================================
.. release-1.1.rst    Release run of commit c73b9cc
.. ======================================================================

=========================================
Release 1.1: sign-off of commit c73b9cc
=========================================

1 Run
=====

Release 1.1 is the functional ECO of the slice, recorded in *Release
1.1: functional ECO of the slice*, on the layouts of release 1.0.  Both releases were built and judged by
one run of the command below, from a clean clone of commit ``c73b9cc``
beside the project's folder, with an empty build folder and eight layout
threads.

.. code-block:: text

   make signoff SIGNOFF_OPTIONS=--release SIGNOFF_JOBS=6

The run synthesized and laid out both levels of release 1.0, applied the
ECO's patch to a copy of the RTL and testbench, synthesized the copy, ran
the ECO stage on the routed 1.0 slice and wrote the GDS and views of both
releases, in 11 minutes.  It was then stopped twice in the first minutes
of its sign-off round, once to start it with ``SIGNOFF_TOPS_TOGETHER=1``
and once to go back to the tops one after the other, since the memory of
two tops side by side had not been measured.  Each start used the same
clone and build folder, found every layout and view current and rebuilt
nothing; the last start is the command above.

From that start the run took 271 minutes.  It ran ``signoff run
--release`` on the two slices side by side (41 minutes), on the top of
release 1.1 (104 minutes) and on the top of release 1.0 (121 minutes), and then
the project's own checks of both releases (6 minutes).  The machine has 15
cores and 47 GB of memory, with 64 GB of swap added for the run; it used
at most 43.2 GB of memory, with the slices and the hand-off side by
side, and 1.8 GB of swap.

Each level was rebuilt byte for byte.  The final DEFs hash as in the
release of 1.0 and in the ECO's runs, so the layouts are those of runs
S23, R28 and S24.

=======================  ==========================  =====================
Layout                   SHA-256 of the final DEF    Runs
=======================  ==========================  =====================
Slice, release 1.0       ``3d8321ac95b8...``         S23
Top, releases 1.0, 1.1   ``2a69ea4a7d47...``         R28, R29
Slice, release 1.1       ``afb3332da24c...``         S24
=======================  ==========================  =====================

Under the release bars an open item fails, and the record check compares
each recorded figure with ``runs/signoff.csv``.  The rows of the two ECO
configurations were written with ``--record`` by runs S24 and R29 on the
same layouts, since the sign-off command takes a release's record from a
run of its own.  This run wrote no record.

2 Verdicts
==========

Every configuration gives SIGNOFF PASS under the release bars, with every
recorded figure within its bar of ``runs/signoff.csv``.

.. code-block:: text

   signoff: signoff run signoff/pf_slice.toml -j 6 --release
   PASS  mutants      2 of 2 items passed, 2468 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS pf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: signoff run signoff/pf_slice-eco1.toml -j 6 --release
   PASS  frozen       7 of 7 items passed, 516 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS pf_slice-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff: signoff run signoff/pf_top-eco1.toml -j 6 --release
   PASS  mutants      2 of 2 items passed, 2484 s
   PASS  ir           2 of 2 items passed, 5028 s
   PASS  drc          3 of 3 items passed, 5899 s
         note: the deck ran on 882 of the die's 4410 windows; --seed draws others
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS pf_top-eco1: 31 passed; not applicable: frozen, antenna, faults
   signoff: signoff run signoff/pf_top.toml -j 6 --release
   PASS  mutants      2 of 2 items passed, 2136 s
   PASS  ir           2 of 2 items passed, 5182 s
   PASS  drc          3 of 3 items passed, 6082 s
         note: the deck ran on 882 of the die's 4410 windows; --seed draws others
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS pf_top: 31 passed; not applicable: frozen, antenna, faults

The main figures of the verdicts are listed below.

===========================  ================  ================  ================  ================
Figure                       Slice 1.0 (S23)   Slice 1.1 (S24)   Top 1.1 (R29)     Top 1.0 (R28)
===========================  ================  ================  ================  ================
Setup at SS                  +12.8 ps          +12.8 ps          +19.2 ps          +19.2 ps
Hold at FF                   +10.5 ps          +10.5 ps          +9.5 ps           +9.5 ps
Static drop, VDD and VSS     0.46%, 0.45%      0.46%, 0.45%      1.40%, 1.07%      1.40%, 1.07%
Power at TT, workload        161.4 mW          161.4 mW          777.8 mW          777.8 mW
Mutants, all and control     96.7%, 90.0%      100%, 95.0%       93.3%, 85.0%      93.3%, 85.0%
Coverage, lines, branches    99.4%, 99.1%      99.4%, 99.1%      99.2%, 98.0%      99.2%, 98.0%
Gate-level runs              24 of 24          24 of 24          24 of 24          24 of 24
ECO cells added, removed     --                17, 20            --                --
ECO cells resized, moved     --                0, 0              --                --
ECO nets rerouted            --                158               --                --
===========================  ================  ================  ================  ================

The ECO slice ran with the testbench of release 1.1, its 12 runs
including ``waiting`` with the checks of the waiting rule.  Its one
surviving mutant is 103, an always-zero bit of the age matrix
(*Release 1.1: functional ECO of the slice*, section 5).  The 1.0 slice's survivors are 2, 99
and 103, the first two in the 1.0 wake that the ECO replaces.  Both tops
ran the top testbench of commit ``11db5e3`` and catch 28 of 30 mutants
and 17 of 20 in control logic, where release 1.0 caught 26 and 16.  The
survivors are 7, 17, 90, 96 and 109 (*Release 1.1: functional ECO of the slice*, section 5).
The ECO's top configuration has no ``[frozen]`` table, because its
layout is the 1.0 DEF itself.

3 Own checks
============

The project's own checks ran on the final layouts of this run, those of
release 1.1 first, with the results below.  They ran first by hand in the
same clone with the same make targets, while the top of 1.1 was signed
off (40 minutes, all but the two comparisons of the top, which need the
tops' sign-off), and then as the run's last steps (6 minutes), which found
the IR analyses and the flow's endpoint reports current and judged them
again.  Both releases give the same figures, because the top's layout is
shared and the ECO slice times as the 1.0 slice does.

=============================  ==========================================================
Check                          Result
=============================  ==========================================================
Floorplan and keep-out         slice 20 of 20, top 27 of 27 checks pass on the final DEF
Scan shift                     4 slice and 20 top chains shift at their lengths
Four-state                     no control output unknown after reset (13 and 33 outputs)
Flat timing                    pass in both modes at SS and FF: setup +14.0 ps at SS,
                               hold +9.3 ps at FF, PHY inputs +14.0 ps setup
                               (``tx_data[185]``) and +19.5 ps hold (``tx_data[60]``)
IR at the PHY, 150 mA          1.40% VDD and 0.85% VSS at the PHY's pins; 1.64% and
                               1.53% through a slice with its own drop
Flow against sign-off          slice passes (setup -1.5 ps, hold +1.3 ps); top fails
                               at SS setup, +2.4 ps at ``u_phy/tx_data[45]``, 1
                               endpoint over 2 ps; hold +0.3 ps
=============================  ==========================================================

The failing comparison is the top's, known from release 1.0 and listed
in ``signoff/pending``.  It fails once for each release, so ``make
signoff`` ends with two failed steps after every step has run.

.. code-block:: text

   FAIL pf_top func SS setup: flow optimistic by 2.4 ps at u_phy/tx_data[45], 1 endpoints over 2.0 ps
   signoff: FAILED make timing-correlation-pf_slice_eco1 timing-correlation-pf_top_eco1
   FAIL pf_top func SS setup: flow optimistic by 2.4 ps at u_phy/tx_data[45], 1 endpoints over 2.0 ps
   signoff: FAILED make timing-correlation-pf_slice timing-correlation-pf_top
   signoff: 2 steps failed

4 Hand-off
==========

``make handoff check-views check-views-pf_slice_eco1`` ran in the same
clone on the run's databases while the two slices were signed off, and
took 8 minutes.  It wrote the 24 files of release 1.0 under
``build/handoff`` and the 24 of release 1.1 under
``build/handoff/release-1.1``, each with a first line that names its
source, and ``build/handoff/sha256sums.txt`` lists all 48.  The views'
checks pass for both releases.

=============================  ==========================================================
Check (release 1.1)            Result
=============================  ==========================================================
Top abstract against GDS       outline 621.216 x 697.680 um in both, 1,601 signal pins
                               matched in name, layer and position
Slice abstract against GDS     outline 280.152 x 280.260 um in both, 706 signal pins
                               matched, 52 supply shapes per net on M6
Liberty against routed timing  72 arcs at SS, TT and FF within -0.6 to +0.9 ps, against
                               2 ps
=============================  ==========================================================

5 Open
======

The items below stay open at release 1.1, besides those of release 1.0
(*Release 1.0: sign-off of commit 9e67431*, section 5).

* A waiting read is woken by a freed entry of any set, so under load it
  is looked up once for each freeing (*Design review record*, finding
  E2).  A wake tied to the read's set is beyond a metal-and-cell ECO.
* Findings E7 and E8 were so in 1.0 and stay open.
* The top's mutants 7, 17, 90, 96 and 109 and the slice's 103 survive,
  each with its reason in *Release 1.1: functional ECO of the slice*, section 5.
* The flow reads the top's ``u_phy/tx_data[45]`` 2.4 ps better than
  sign-off with either slice, against 2 ps allowed.
* The ECO configurations' record rows come from runs S24 and R29 on the
  same layouts.  This run compared every figure with them and wrote none.
