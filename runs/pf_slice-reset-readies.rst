.. ======================================================================
.. pf_slice-reset-readies.rst    Reset to ready feedthrough in the slice
.. ======================================================================

=============================================
Run S11: the readies follow the reset port
=============================================

1 Result
========

The RTL at commit ``e40d284`` was taken through the present flow, whose
setup repair now also counts the estimated clock slew of 40 ps.  Its
figures are shown below, in functional mode.

==============================  ==========================
Figure                          Value
==============================  ==========================
Cells, synthesized              70,167 (16,145 registers)
Cells, as placed                82,975
Utilization                     62.1%
SLVT share                      13.9%
Setup WNS / TNS (ps)            -339.4 / -3,497
Setup WNS between registers     -57.0 ps
Setup WNS / TNS, shift (ps)     -194.7 / -755
Hold WNS, ideal clock (ps)      -18.3
Trial global route              no gcell over real capacity
==============================  ==========================

2 Diagnosis
===========

The four readies of the request and acknowledgement ports are now gated
by ``rst_n`` without a register, so that they fall in the cycle in which
the reset arrives.  That makes a path from one port to another, and the
budgets leave it no time: 500 ps before the reset port and 600 ps after
the ready port add up to more than the 952 ps period.

.. code-block:: text

   mesh_req_ready      -339.4 ps   rst_n, 6 cells, 28 ps of wire
   mesh_rsp_in_ready   -324.4 ps   rst_n
   d2d_rsp_in_ready    -242.7 ps   rst_n
   d2d_req_ready       -239.9 ps   rst_n

The same path fails in shift mode (-194.7 ps), where half a period before
and half after leave nothing either.  Either the readies come from
registers again, with the top lowering them ahead of the reset as the
architecture plan's reset order describes, or the budgets of ``rst_n`` and
the readies are shared out for a feedthrough.

Between registers the worst group is the conflict buffer's late data
(``u_conflict.late_data[]``, -57.0 ps, 23 cells, 41 ps of wire).  From an
entry's pending acknowledgements it finds the entries whose
acknowledgements are all in (about 420 ps of AND trees), selects one of the
64 (a select fanned out to 22 to 27 loads, 170 ps) and multiplexes its data
(250 ps), all in one cycle.  Registering the one-hot of finished entries
before the data selection takes it off the clock.  The SECDED encoding of
updated directory words follows at -42.2 ps, as in runs S1 and S5.

3 Not checked
=============

The slice was not routed, and the clock is ideal.
