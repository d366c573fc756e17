.. ======================================================================
.. pf_slice-reset-readies.rst    Reset to ready feedthrough in the slice
.. ======================================================================

=============================================
Run S11: the readies follow the reset port
=============================================

1 Result
========

The RTL at commit ``e40d284`` was taken through the present flow.  Its
figures are shown below, in functional mode.

==============================  ==========================
Figure                          Value
==============================  ==========================
Cells, synthesized              70,167 (16,145 registers)
Cells, as placed                82,091
Utilization                     62.1%
SLVT share                      12.4%
Setup WNS / TNS (ps)            -345.8 / -3,004
Setup WNS between registers     -59.7 ps
Hold WNS, ideal clock (ps)      -18.8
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

   mesh_rsp_in_ready   -345.8 ps   rst_n, 6 cells, 22 ps of wire
   mesh_req_ready      -342.5 ps   rst_n
   d2d_rsp_in_ready    -224.3 ps   rst_n
   d2d_req_ready       -222.8 ps   rst_n

Either the readies come from registers again, with the top lowering them
ahead of the reset as the architecture plan's reset order describes, or
the budgets of ``rst_n`` and the readies are shared out for a
feedthrough.  Between registers the worst group is the SECDED encoding of
the updated directory word (``g_bank[].u_bank.upd_chk[]``, -59.7 ps,
19 cells, 24 ps of wire), as in runs S1 and S5.

3 Not checked
=============

The slice was not routed, and the clock is ideal.
