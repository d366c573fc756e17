.. ======================================================================
.. pf_slice-repairs.rst    Slice repairs and budgets of release 1.2
.. ======================================================================

===================================================================
Slice repairs: broadcast mode, victim eligibility and port budgets
===================================================================

1 Cause
=======

Release 1.1 broke the coherence rules of the interface specification in
broadcast mode, chose directory victims by conflict buffer entry index
where section 5.4 speaks of held line addresses, and was signed off
against port budgets that its own top exceeded on five groups.  The
faults are F1 to F6 of the design review record, section 5.  The RTL now
keeps the directory in broadcast mode and changes only a read's own
probes, a read served for an uncorrectable error invalidates every other
agent and is granted unique, and a conflict buffer entry marks a
directory entry only while its line is the one in that entry (the
interface specification, sections 5.4 and 5.6).  The budgets now come
from a top whose slices have fixed input buffers at their pins, and the
top's flow times the paths across a slice edge against them (the
specification, sections 9.2 and 9.7).

2 Cases before and after
========================

Each case below is a directed step of the slice testbench, and runs
alone with ``+case=NAME``.  It was run on the RTL of release 1.1 (commit
``03ba38c``) and on the repaired RTL (commit ``7d14ad5``), with one
lookup bank (``make sim-slice``) and with two (``make
sim-slice-banks2``).  The first message on release 1.1 is quoted.  Each
case passes on the repaired RTL with either bank count.

==================================  ==========  ==============================================
Case                                Run         Release 1.1
==================================  ==========  ==============================================
``case_broadcast_downgrade``        broadcast   a read, not agent 1's write, on ``bank_cmd``;
(a modified owner downgraded)                   agent 3 received version 0, the last written
                                                is 1
``case_mode_change_sharer``         broadcast   response sent while the acknowledgement of
(broadcast off, read unique)                    agent 1 is due; agent 2 granted unique while
                                                agent 1 still holds the line
``case_mode_change_eviction``       broadcast   downgrade to agent 1 and a write from agent 1,
(eviction in broadcast mode)                    which holds nothing
``case_stale_broadcast_eviction``   broadcast   the stale dirty eviction sent a data-bank
(the race of M6)                                command; agent 3 received version 1, the last
                                                written is 2
``case_broadcast_held_victim``      broadcast   no victim probe ahead of the read's own probe
``case_victim_line_held``           waiting     the read of M not valid by cycle 9, expected
                                                in cycle 7
``case_first_eligible``             waiting     victim probe for entry 13's line, where entry
                                                6 is the first eligible
``case_error_read_holds_set``       waiting     a read with an uncorrectable word sent
                                                downgrades; with that rule set aside, a
                                                directory entry of set 474 was evicted while
                                                the error read held a line of it
==================================  ==========  ==============================================

On release 1.1 the ``directed`` and ``errors`` runs also fail, on the
changed rule of section 5.6 alone, and the other runs pass.  On the
repaired RTL all 12 slice runs pass with both bank counts, and the
workload figure is 999 operations per 1000 cycles.  A data tracker in the
testbench follows the lines of the directed cases as versions through
the data bank, the probes and the owners, so the cases that lose data fail
on a data check as well.  The random traffic carries no versions.

Each mend was also taken out again, one at a time, in a scratch copy of
the RTL run against a scratch testbench outside the project, whose cases
resemble those above.  Each removal was caught by one of its cases.  A
clearing of older marks on a directory allocation was caught by none and
never acted, since a marked entry's line is held and so cannot be
replaced, and it was removed (commit ``7d14ad5``).  The second place that
a lookup holds in each probe queue in broadcast mode was caught only with
two lookup banks, by a case that stalls both probe ports, and no case of
the project's testbench stalls them so.

The top testbench has two runs of its own for these rules, which make
``tb-top`` runs after its twelve others.  Sign-off's bench allows twelve
runs, so it does not run them.  Both fail on release 1.1 and pass on the
repaired RTL, and the twelve others pass on both.

==============  =================================================================
Run             Release 1.1
==============  =================================================================
eligibility     read of M sent no victim invalidation of N within 300 cycles
                while X's victim invalidation was unanswered; it came 309
                cycles after the transfer, about 9 after X's answer
broadcast       12 failures, among them: the third reader received version 0,
                expected 1; a line granted unique to agent 2 while agent 1
                holds it; a probe of and a write from agent 1, which holds no
                copy; the reader after the die's eviction did not receive
                version 2
==============  =================================================================

The request queue was changed in the same release to take the port
valids off its age matrix, entry flags and clock gates (commit
``1f47cc9``).  All 12 runs give the same figures before and after, and a
proof of the old queue against the new one, with a finish assumed to name
a valid entry, holds at depth 16.

3 Layouts and budgets
=====================

Each layout below was built in one build folder by ``make pf_slice.final
pf_slice.views pf_top.final`` with the default threads, and flat timing
by ``make flat-timing``.

=====  ===========================================================================
Run    Change
=====  ===========================================================================
S29    RTL ``7d14ad5``; input buffers fixed at the pins; setup repair aimed at
       15 ps; budgets of run S28
R30    top on S29's own views
S30    hold repair keeps the 15 ps of setup margin; budgets from R30 (commit
       ``e45ed00``)
R31    top on S30's own views
R32    top on S30, inputs timed against the budgets
R33    top on S30, inputs and outputs timed against the budgets (commit
       ``d805def``)
S31    clock tree leaves of at most 20 registers within 20 um; delay cells for
       the SRAMs' lead placed apart; data-bank input budget 540 ps (commits
       ``5aadbb8`` and ``fb73a21``)
R34    top on S31; AXI4-Lite input hold repaired 15 ps beyond the requirement
       (commit ``a73e50c``)
R35    R34 with the ECO's hold-buffer trim reaching the PHY's inputs (commit
       ``e591ffc``)
=====  ===========================================================================

The budgets of the specification, section 9.2, are R30's use plus at
least 10 ps.  The flow's final timing of the slices and the flat timing
of each top are listed below, in ps.

==============================  ========  ========  ========  ========  ========  ========
Figure                          S29, R30  S30, R31  S30, R32  S30, R33  S31, R35  Budget
==============================  ========  ========  ========  ========  ========  ========
Slice setup, SS (flow)          -13.8     +13.0     +13.0     +13.0     +14.2     --
Slice hold, FF (flow)           +9.9      +4.0      +4.0      +4.0      +7.5      --
Flat setup, SS                  +15.8     -0.1      +17.9     +14.0     +7.8      --
Flat hold, FF                   +10.5     +4.9      +2.5      +4.9      +9.9      --
Mesh inputs, outside            611.5     649.5     610.2     615.6     610.7     630
Request valid, outside          603.8     --        610.5     603.1     609.9     620
Mesh outputs, outside           604.2     --        578.2     585.0     573.2     620
Bank inputs, outside            492.2     571.5     495.1     524.4     508.2     540
``d2d`` inputs, outside         480.3     509.7     345.3     368.2     358.7     500
``d2d`` outputs, outside        439.2     --        535.2     355.4     364.3     500
Skew across the levels, SS      17.3      26.6      33.4      17.0      26.3      30
==============================  ========  ========  ========  ========  ========  ========

The bank inputs' budget was 510 ps up to R33.

R30 and R31 show the cause.  On the same pins, and with the slice's
budgets unchanged, the top's flow on the slices' own views spent what
the slice left behind each pin, so its use of a group rose wherever the
new slice had more slack there.  Timed against the budgets, R33 keeps
every group but the bank inputs of the two lower slices, 524.4 and
517.3 ps, whose route from the bank ports is the top's longest.  R32,
with the outputs still on the slice's own view, used 535.2 ps on the
``d2d`` outputs of slice 0 and built its clock tree 16 ps short of the
slices' insertion, which took the skew across the levels to 33.4 ps.
R33's tree came within the 30 ps.  R31's one flat setup miss, -0.1 ps,
was at an SRAM address of the top's remote table.

S29 lost 13.8 ps at SS on mesh data paths that carried three hold
buffers each, put in ahead of routing while the paths still met.  With
hold repair held to the setup margin (S30) the same paths meet, and the
slice's least hold slack at FF, 4.0 ps, is on a scan input.

S30's sign-off (section 4) failed on the static drop at VSS and on the
clock slew at TT.  The slew miss was traced in sign-off's TT parasitics.
The tree drove each request queue entry's gated branch, 58 registers over
some 30 by 38 um, from one BUFx24, and the router laid entry 14's net as
a chain through its registers, with an Elmore delay of 12.5 ps to the
far end against 3.8 ps on entry 13's net.  OpenSTA on sign-off's TT
parasitics read 79.1 ps there, and 41.5 ps at most on entry 13.  S31
clusters the tree's leaves, at most 20 registers within 20 um under one
buffer, and OpenSTA reads its register clock pins at 45 ps at most at TT
on the parasitics that sign-off extracted from S31.  The clusters doubled the clock buffers
(911 to 1,790), and the hold and repair buffers rose with them, so the
routed slice's cells grew from 12,092 to 12,481 um2.

The VSS drop sat at three BUFx24 delay cells in series beside the clock
pin, which brought the SRAMs' lead to plan.  Each delay cell now stands
6 um further from the register tree's root, towards the core's centre.
S31's tree needed two, with the SRAMs 6.9 ps late before them and 34.5 ps
ahead after (the plan is 40 ps within 8 ps).

The data-bank input budget of 540 ps covers R33's use of 524.4 ps with
margin, and the slice's bank inputs had 112 ps of setup slack at SS in
S30 against 510 ps.  R34 is the top on S31.  Its flow repairs the AXI4-Lite
inputs' hold 15 ps beyond the requirement, since R33's final report read
them 14.6 ps below the ECO stage's own extraction, and its final report
reads +4.7 ps of hold at FF.  R34's flat setup was +2.3 ps, at the PHY's
``tx_data[166]``, on a path through three hold buffers.  The ECO stage
takes hold buffers off paths under 20 ps of setup where FF hold allows,
but it looked at the 200 worst setup paths only, and the paths across the
slice edges, timed against the budget views, took them all.  R35 looks at
up to 5000, takes 15 hold buffers off, and reads +7.8 ps of flat setup at
``tx_data[27]``, whose last hold buffer FF hold can't spare.

After routing, S31's standard cells and SRAMs take 63.38% of the core,
against the 62% within one point that the floorplan check holds (62.15%
after placement, where the specification counts it).  Trial layouts of
the same commit with leaves of at most 40 registers within 25 um, 60
within 20 or 35 um, BUFx8 or BUFx6f leaf buffers, and S30's unclustered
tree with the delay cells apart, with and without clock nets routed
closer to a shortest-path tree, read 62.92% to 63.23%, their repair
buffers varying by some 250 um2 from run to run.  The two within 63% are
the unclustered ones, whose flow setup at SS read -1.5 and -3.7 ps.  S31
was kept, and the routed utilization is listed in ``signoff/pending``.

4 Sign-off
==========

Sign-off of the slice S30 ran once, by the command below, in 39 minutes.

.. code-block:: text

   signoff run signoff/pf_slice.toml --record -j 8

It fails two of its checks and passes the other 26:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 1520 s
           fail drop/VSS: 0.59414 % (at most 0.5), 4.16 mV at buf19101 (278.262, 139.32)
   FAIL  clocks       8 of 10 items passed, 1949 s
           fail slew/func/TT: 79.048 ps (at most 60), u_queue.g_entry[14].entry_request[22]$_DFF_P_/CLK; 27 of 14697 pins over
   SIGNOFF FAIL pf_slice (not signed off): 26 passed; failed: ir, clocks

``buf19101`` stands beside the clock pin on the inner edge.  It is the
last of three BUFx24 delay cells that the clock tree stage put in series
after the register tree's root, in one spot, to bring the SRAMs' lead to
the plan of the specification, section 8.  S30's tree came out with the
SRAMs 23.6 ps behind the registers at SS, where the tree of S23, rebuilt
for the comparison, had them 0.3 ps ahead and took two cells; S23 read
0.45% on VSS.  The 27 pins of the clock slew miss are registers of one
request queue entry behind its clock gate, whose branch has the same
structure as the other entries'.  Section 3 gives the causes of both
misses and their mends in S31.  Setup reads +22.3 ps at SS and hold
+4.5 ps at FF, and the mutants (93.3% of all, 100% of the control
mutants), coverage, equivalence, gate simulation, DRC and LVS pass.  The
top's function checks ran alone on the final testbenches (``signoff run
signoff/pf_top.toml --only lock,design,bench`` and ``--only
mutants,coverage``) and pass, with 93.3% and 85.0% of the mutants caught.
Since the run failed, the figures that it wrote to ``runs/signoff.csv``
were not kept.

The top's sign-off did not run on R33.

The closing run built S31 and R35 from a clean clone of commit
``81cdebd`` with an empty build folder and signed off both levels, by
the command below.  Its final DEFs are byte for byte those of the layouts
above, and its recorded figures are in ``runs/signoff.csv``.

.. code-block:: text

   make signoff SIGNOFF_OPTIONS=--record SIGNOFF_JOBS=8

The slice S31 passes every check, in 40 minutes:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1340 s
   PASS  mutants      2 of 2 items passed, 1753 s
   PASS  clocks       10 of 10 items passed, 1854 s
   figures: ... cell_area_um2=12481 ... power_mw=164.89 period_ns=0.952 setup_slack_ns=0.01719 hold_slack_ns=0.006716 ...
   SIGNOFF PASS pf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The static drop reads 0.444% on VDD, at a leaf buffer of the SRAMs'
tree, and 0.486% on VSS, at the register tree's root beside the clock
pin, against 0.5%.  The worst register clock
slew at TT is 40.6 ps, on a conflict buffer entry's gated clock, against
60 ps.  Setup reads +17.2 ps at SS and hold +6.7 ps at FF, and 93.3% of
all mutants and 100% of the control mutants are caught.

The top R35 passes every check, in 129 minutes:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 5560 s
   PASS  clocks       13 of 13 items passed, 6539 s
   PASS  ir           2 of 2 items passed, 7722 s
   figures: ... cell_area_um2=4713.2 ... power_mw=793.04 period_ns=0.952 setup_slack_ns=0.008526 hold_slack_ns=0.010717 ...
   SIGNOFF PASS pf_top: 30 passed; not applicable: frozen, antenna, faults, record

Setup reads +8.5 ps at SS, at ``u_phy/tx_data[27]``, and hold +10.7 ps
at FF.  The drop reads 1.40% on VDD at the PHY and 1.09% on VSS at slice
3, against 1.5%, port registers lie within 32.4 ps of the mean clock
arrival against 47.6 ps, and 93.3% of all mutants and 85.0% of the
control mutants are caught.

The project's own steps of the same run gave the results below.

========================  ======  ===============================================================
Step                      Result  Figures
========================  ======  ===============================================================
Floorplan, routed         fail    slice 19 of 20: utilization 63.38% against 61 to 63%; the top's
                                  check did not run, since the slice's failed first in the step
Scan shift                pass    4 chains of the slice, 20 of the top
Four-state                pass    both levels
Flat timing               pass    +7.8 ps setup at SS, +9.9 ps hold at FF, every group within
                                  its budget
IR at the pins            pass    1.40% VDD at the PHY, 1.20% VDD and 1.09% VSS at the slices,
                                  1.69% and 1.58% through a slice
Flow against sign-off     fail    slice pass; top: 3 of sign-off's 50 worst setup endpoints read
                                  over 2 ps better by the flow, at most +3.0 ps at
                                  ``u_phy/tx_data[36]``
========================  ======  ===============================================================

The top's floorplan check was run on the same layout, byte for byte, in
the working build (``make check-floorplan-pf_top FLOORPLAN_STAGE=final``)
and passes its 27 checks.  The two failures are listed in
``signoff/pending`` with their causes.

5 Not checked
=============

The hand-off views of S31 and R35 were checked by ``make check-views`` in
the working build, not in the closing run, and pass.  No run was made
with ``--release``, whose comparison with the record needs a run after
this one.  Each layout was built once, and no other placer seed was
tried.  The trial layouts of section 3 were built and read in the flow
only, and not signed off.
