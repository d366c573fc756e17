.. ======================================================================
.. pf_slice-budgets.rst    Slice layouts against the budgets of release 1.2
.. ======================================================================

==============================================================
Runs S25 to S28: the slice against the budgets of release 1.2
==============================================================

1 Cause
=======

The top of run R28 uses more time outside the slice than the slice's
budgets of release 1.0 allow on five groups, by up to 147.0 ps on the
scan inputs and 74.4 ps on the data-bank inputs, and every path met only
because the slice left slack behind those pins.  The budgets are raised
to cover the top's use (the specification, section 9.2), and the slice
was laid out against them to see what it meets.  The mesh inputs, with
634.0 ps used in R28, were the one group in doubt.

2 Runs
======

Each run is a build of the slice from the RTL of release 1.1 at commit
``03ba38c``, with the mesh input budgets of its row below and those of
the specification, section 9.2, on the other groups.  The runs were made
one after the other in one clone and build folder, each by the command
below with the default eight threads.

.. code-block:: text

   make pf_slice.final pf_slice.views

The mesh outputs have 620 ps in every run.

====  ========================  =========================
Run   ``mesh_req_valid`` (ps)   Other mesh inputs (ps)
====  ========================  =========================
S25   650                       650
S26   640                       640
S27   630                       650
S28   620                       650
====  ========================  =========================

The worst setup slack of each port group was read on each final
database with the flow's own extraction at SS, by a session that times
every path from an input group and to an output group.  Sign-off's
timing checks (slack, sdc, constrained, electrical) ran on S28 alone:

.. code-block:: text

   signoff run signoff/pf_slice.toml --only slack,sdc,constrained,electrical --out OUT -j 4

3 Results
=========

The flow's final timing is listed below, with setup at SS and hold at FF,
in ps.

==================================  ========  ========  ========  ========
Figure                              S25       S26       S27       S28
==================================  ========  ========  ========  ========
Setup WNS, func, SS                 -9.1      -2.5      -38.5     -10.9
Setup TNS, func, SS                 -529      -21       -11,850   -633
Hold WNS, FF                        9.8       10.2      6.0       1.0
Cells                               73,284    73,496    78,901    73,976
``mesh_req_valid``                  -8.7      -3.5      -34.5     -9.7
Other mesh inputs                   +7.7      +20.2     -38.0     -2.2
Mesh outputs, from ``rst_n``        +9.0      +3.4      -21.3     +6.8
Data-bank inputs                    +27.8     +19.3     +48.4     +6.1
``d2d`` inputs                      +15.4     +56.4     +21.9     +3.9
``d2d`` outputs                     +18.7     +20.2     +11.6     +29.6
Status outputs                      +113.4    +100.7    +143.5    +187.6
Scan inputs                         +111.0    +102.5    +86.5     +74.4
==================================  ========  ========  ========  ========

Every failing path of the four runs starts at a mesh input and ends in
the request queue, at its age matrix, entry valids, wait flags or entry
requests, or goes from ``rst_n`` through the reset gating to a mesh ready
or valid.  ``mesh_req_valid`` is not registered at the pin and passes
eight to eleven cells, and the queue's registers are clocked up to 50 ps
ahead of the mean arrival.  The budget that the slice met on it, the
budget plus the slack, was 641.3, 636.5, 595.5 and 610.3 ps in S25 to
S28, and on the other mesh inputs 657.7, 660.2, 612.0 and 647.8 ps.  S27
placed 858 hold cells at the clock tree stage, against 278 in S28, and
two of them took 88 ps of its worst mesh data path.  The
results move from one layout to the next more than the budgets do.

Sign-off's timing of S28 is shown below.

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 575 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: mesh_probe_ready
   FAIL  slack        35 of 36 items passed, 576 s
           fail setup/func/SS: -6.3e-05 ns (at least 0), mesh_req_valid to
           u_queue.g_entry[0].entry_request[30]$_DFF_P_/D; 1 of 32887 endpoints miss
   PASS  constrained  19 of 19 items passed, 1272 s
   PASS  sdc          20 of 20 items passed, 1272 s

Sign-off reads setup at SS about 10 ps better than the flow on this
layout, -0.1 ps at one endpoint, and hold 8.0 ps at FF.  From its
endpoint table the worst paths of the groups are +6.0 ps on the other
mesh inputs, +49.1 ps on the mesh outputs, +16.6 ps on the data-bank
inputs and +58.1 ps from ``rst_n``.  That table keeps the worst path of
each endpoint only, so an input group's worst can hide behind another
group's path to the same register.  The sdc and constrained checks passed
(20 and 19 items), so the constraints are no easier than the budgets of
the configuration, and the hand-off constraints of S28 carry 620 ps on
``mesh_req_valid`` and 650 ps on the other mesh inputs.  The four checks
took 21 minutes.

4 Outcome
=========

No layout of the RTL of release 1.1 met these budgets at SS.  The next
layouts change the request queue's write path and fix the slice's input
buffers at its pins, and take the budgets from a top laid out on such a
slice (*Slice repairs: broadcast mode, victim eligibility and port
budgets*).

5 Not checked
=============

The top was not laid out, and flat timing was not run on any of these
slices, so the top's use of ``mesh_req_valid`` on its own is an estimate.
Sign-off ran four timing checks on S28 and none on S25 to S27.  The
other seeds of the placer were not tried, and no layout was repeated.
