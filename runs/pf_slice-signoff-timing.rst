.. ======================================================================
.. pf_slice-signoff-timing.rst    Sign-off timing of the routed slice
.. ======================================================================

==============================================================
Runs S15, S17 and S19: sign-off timing of the routed slice
==============================================================

1 Run S15
=========

The routed slice of run S15 (RTL at commit ``4f4ca86``) was given to the
sign-off command's timing checks alone, from a checkout of the flow and
constraints as they stood for that run.

.. code-block:: text

   signoff run signoff/pf_slice.toml --only slack,electrical,clocks \
       --out build/signoff/pf_slice.timing -j 4

It extracts the final layout afresh and times each mode at SS, TT and FF
in a session of its own.  The checks ended as below.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1138 s
   FAIL  slack        33 of 36 items passed, 1140 s
         fail output_setup/shift/SS: -0.21293 ns (at least 0), rst_n to d2d_rsp_in_ready;
              4 of 287 endpoints miss, by 0.7115 ns in all
         fail output_setup/shift/TT: -0.16437 ns (at least 0), rst_n to d2d_rsp_in_ready
         fail output_setup/shift/FF: -0.13752 ns (at least 0), rst_n to d2d_rsp_in_ready
   PASS  clocks       10 of 10 items passed, 2780 s

The figures of the run are shown below beside those of the flow's own
final stage.

=============================  ===============  ===============
Figure                         Sign-off         Flow
=============================  ===============  ===============
Setup slack, func, SS (ps)     12.4             9.4
Setup slack, func, TT (ps)     79.1             --
Setup slack, func, FF (ps)     93.1             67.2
Hold slack, func, SS (ps)      45.1             44.9
Hold slack, func, TT (ps)      25.0             --
Hold slack, func, FF (ps)      10.6             10.7
Setup slack, shift, SS (ps)    -212.9           -258.2
Clock latency, SS / TT / FF    281 / 223 / 194  277 / -- / 190
Clock skew (ps)                39.5             --
Skew at port registers (ps)    14.6             22.2
Clock pin slew, TT (ps)        47.5             --
=============================  ===============  ===============

The flow's slack comes within 3 ps of sign-off's in functional mode.
Sign-off counts skew at port registers against the mean over the corners'
own registers, the flow against the mean of each corner, so the flow's
figure is the larger.

2 Diagnosis of run S15
======================

Every failing path runs from ``rst_n`` through the reset gating of the
readies to the four ready outputs of the request and acknowledgement
ports.  The shift constraints of that checkout budgeted 5,000 ps before
``rst_n`` and 5,000 ps after each output in a 10,000 ps period, which
leaves such a feedthrough nothing.  The shift constraints have since given
``rst_n`` 1,500 ps, which leaves the path half a period.

3 Run S17
=========

The routed slice of run S17 (one lookup bank, RTL at commit ``7c21fe8``,
shift constraints with 1,500 ps for ``rst_n``) was given the same checks
with the same command.  All three passed.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1825 s
   PASS  slack        36 of 36 items passed, 1828 s
   PASS  clocks       10 of 10 items passed, 3593 s
   figures: period_ns=0.952 setup_slack_ns=0.008681 hold_slack_ns=0.010645

Its figures are shown below beside those of the flow's final stage.

=============================  ===============  ===============
Figure                         Sign-off         Flow
=============================  ===============  ===============
Setup slack, func, SS (ps)     8.7              13.8
Setup slack, func, TT (ps)     89.5             --
Setup slack, func, FF (ps)     105.2            78.3
Hold slack, func, SS (ps)      40.7             35.7
Hold slack, func, TT (ps)      23.3             --
Hold slack, func, FF (ps)      10.6             12.0
Setup slack, shift, SS (ps)    3,260.8          3,223.0
Clock latency, SS / TT / FF    285 / 224 / 194  283 / -- / 192
Clock skew (ps)                28.7             --
Skew at port registers (ps)    9.6              15.2
Clock pin slew, TT (ps)        46.6             --
=============================  ===============  ===============

The worst setup path at SS runs from ``mesh_req_valid`` into the request
queue's age matrix (``u_queue.older[9][5]``), and the worst hold path at
FF between two registers of the lookup pipeline.  The flow read setup at
SS 5 ps better than sign-off, which leaves little to spare for the next
change of the RTL.

4 Run S19
=========

Run S19 has the 278 um core and is the layout of the hand-off views.  The
same checks passed again.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 948 s
   PASS  slack        36 of 36 items passed, 952 s
   PASS  clocks       10 of 10 items passed, 2265 s
   figures: period_ns=0.952 setup_slack_ns=0.023017 hold_slack_ns=0.009212

Its figures are shown below beside those of the flow's final stage.

=============================  ===============  ===============
Figure                         Sign-off         Flow
=============================  ===============  ===============
Setup slack, func, SS (ps)     23.0             21.5
Setup slack, func, TT (ps)     91.6             --
Setup slack, func, FF (ps)     105.3            78.2
Hold slack, func, SS (ps)      36.0             29.8
Hold slack, func, TT (ps)      24.7             --
Hold slack, func, FF (ps)      9.2              9.4
Setup slack, shift, SS (ps)    3,271.7          3,230.0
Clock latency, SS / TT / FF    288 / 227 / 196  286 / -- / 194
Clock skew (ps)                30.0             --
Skew at port registers (ps)    13.3             16.0
Clock pin slew, TT (ps)        49.9             --
=============================  ===============  ===============

The worst setup path at SS runs from ``mesh_req_valid`` into the request
queue (``u_queue.wait_held[4]``), and the worst hold path at FF from a skid
register of the mesh probe FIFO into the conflict buffer.  Hold at FF lies
0.8 ps inside the flow's 10 ps margin.

5 Not checked
=============

Only slack, electrical and clocks were run.  The remaining checks of a
whole sign-off, DRC and LVS of the GDS among them, were not run.  Paths
through the SRAMs rest on their typical-only timing views and are
estimates.
