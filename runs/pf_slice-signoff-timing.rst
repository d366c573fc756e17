.. ======================================================================
.. pf_slice-signoff-timing.rst    Sign-off timing of the routed slice
.. ======================================================================

============================================
Run S15: sign-off timing of the routed slice
============================================

1 Result
========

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

2 Diagnosis
===========

Every failing path runs from ``rst_n`` through the reset gating of the
readies to the four ready outputs of the request and acknowledgement
ports.  The shift constraints of that checkout budgeted 5,000 ps before
``rst_n`` and 5,000 ps after each output in a 10,000 ps period, which
leaves such a feedthrough nothing.  The shift constraints have since given
``rst_n`` 1,500 ps, which leaves the path half a period.

3 Not checked
=============

Only slack, electrical and clocks were run.  The remaining checks of a
whole sign-off, DRC and LVS of the GDS among them, were not run.  Paths
through the SRAMs rest on their typical-only timing views and are
estimates.
