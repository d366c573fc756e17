.. ======================================================================
.. pf_slice-mesh-pins.rst    Mesh pins moved to the slice's north edge
.. ======================================================================

================================================
Run S5: mesh pins on the north edge, inner end
================================================

1 Cause
=======

The first floorplans put the mesh pins at the north end of the inner
(east) edge.  The requirements place the mesh ports on the north edge, and
the architecture plan gives their side as "north, inner end".  With the
pins on the inner edge, the top needed a north margin of 20 um instead of
8 um above the upper slices to carry the mesh nets out to its north edge.

2 Fix
=====

The mesh pins now stand on the north edge, on M5, over its inner 70 um
(the east strip and the last two SRAM columns, whose obstructions end at
M4).  All other pins are unchanged.

3 Before and after
==================

Both runs below are of the RTL at commit ``5df6c00`` with two banks.

==============================  ==============  ==============
Figure                          Inner edge      North edge
==============================  ==============  ==============
Setup WNS / TNS, func (ps)      -11.7 / -61     -52.1 / -1,872
Hold WNS, ideal (ps)            -10.4           -10.1
Cells as placed                 85,752          88,763
SLVT share                      13.8%           12.6%
Utilization                     61.8%           62.0%
Trial global route              not run         no gcell over
                                                real capacity
==============================  ==============  ==============

The worst groups of the second run are listed below.

.. code-block:: text

   group                                ends   slack  cells  wire  startpoint
   g_bank[].u_bank.upd_chk[]              16   -52.1     19   5.6  g_bank[1].u_bank.p4_slot_target[2]
   u_response.u_mesh_fifo.ring_count[]     2   -49.2      9  21.0  mesh_rsp_out_ready
   u_conflict.late_data[]                 40   -43.9     24  47.2  u_conflict.ack_pending[9][1]
   u_probe.u_mesh_fifo.ring_count[]        2   -35.1      8  22.2  mesh_probe_ready
   u_conflict.available[]                  2   -34.6     27  52.3  g_bank[1].u_bank.p1_valid

4 Diagnosis
===========

Two of the five groups start at mesh readies, which now enter over the
SRAMs.  Their paths run from the port through a 4-bit ring count (three
full adders) in the same cycle, about 300 ps of logic against the 322 ps
that a 600 ps input budget leaves, so the 21 ps of wire tips them over.
The architecture plan puts a skid buffer on every channel so that no port
path passes through logic, and registering the readies in the output
FIFOs removes these paths.

The worst group is logic alone.  The updated directory word is selected
in cycle 4 (about 400 ps, with a fan-out of 42 on the slot target) and
its SECDED check bits are then computed in the same cycle by a chain of
ten XOR cells (about 520 ps).  Because the check bits are linear in the
word, they can be computed for each candidate word ahead of the selection,
or the selected word can be registered first.  Repair results on such
logic-bound paths move by some 40 ps with small changes of the placement,
as the two runs show on the same netlist.

5 Not checked
=============

Neither run was routed.  The top was not rebuilt on this pin placement.
