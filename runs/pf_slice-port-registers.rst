.. ======================================================================
.. pf_slice-port-registers.rst    Port buffers and port registers placed
.. ======================================================================

=====================================================
Runs S6 to S10: port buffers and port register boxes
=====================================================

1 Cause
=======

Sign-off asks for a buffer at every port that switches, and the flow put
none in.  At the same time, after run S5 the port paths of the mesh
interface were among the worst: a FIFO's output register feeds its pin
through a chain of repeaters, because the placer pulls the register
towards the FIFO's other loads in the middle of the slice.  A port path has
322 ps inside the slice (952 ps less 600 ps outside and 30 ps of
uncertainty), of which the register takes about 100 ps.

2 Changes
=========

Each run below adds to the one before, all on the RTL at commit
``5df6c00`` with two banks.

* S6: ``buffer_ports`` ahead of global placement (433 buffers).
* S7: placement regions that hold each interface's port registers beside
  its pins, for the mesh FIFOs, acknowledgement ports and the command unit
  (broad boxes of the whole modules).
* S8: mesh pins on M3 and M5 over the 22 um strip east of the SRAM
  columns instead of on M5 over the last 70 um of the north edge.
* S9: the boxes narrowed to the output registers, counts and read
  pointers of the FIFOs, the acknowledgement ports and the request ready,
  with the strip pins of S8.
* S10: the narrow boxes of S9 with the pins of S7, which the flow keeps.

3 Before and after
==================

The figures of the runs are shown below, in functional mode.

====  ==========  ==========  ========  =========  ======================================
Run   WNS (ps)    TNS (ps)    Hold      Cells      Worst group
====  ==========  ==========  ========  =========  ======================================
S5    -52.1       -1,872      -10.1     88,763     ``g_bank[].u_bank.upd_chk[]``
S6    -53.4       -841        -11.0     85,820     ``mesh_rsp_out_data[]``
S7    -26.6       -607        -2.6      84,886     ``mesh_rsp_out_data[]``
S8    -61.6       -2,607      -1.3      90,811     ``u_conflict.available[]``
S9    -55.0       -4,079      -10.0     86,901     ``u_conflict.late_data[]``
S10   -25.1       -573        -16.5     86,096     ``u_conflict.late_data[]``
====  ==========  ==========  ========  =========  ======================================

The port buffers alone halve the TNS, and the boxes halve the WNS.  The
pins over the strip (S8, S9) are worse by some 30 ps in both forms.  Every
mesh input, the request among them, then enters a 22 um window and fans
out from there into the queue in the middle of the slice, while the wider
row of pins over the SRAMs lets each net run straight over them on M5.
The worst groups of S10 are listed below.

.. code-block:: text

   group                                ends   slack  cells  wire  startpoint
   u_conflict.late_data[]                 31   -25.1     24  48.1  u_conflict.ack_pending[9][3]
   mesh_rsp_out_data[]                     4   -20.1      7  47.1  u_response.u_mesh_fifo.out_data[61]
   u_probe.u_mesh_fifo.ring_count[]        2   -16.8      8  27.7  mesh_probe_ready
   u_response.u_mesh_fifo.ring_count[]     1    -9.0      7  20.3  mesh_rsp_out_ready
   g_bank[].u_bank.upd_chk[]              12    -6.3     19   6.7  g_bank[0].u_bank.p4_slot_target[1]

4 Diagnosis
===========

The conflict buffer's late data and the SECDED encoding of updated
directory words are paths of the RTL's logic (24 and 19 cells).  The ring
counts run from an input ready through a 4-bit count in the same cycle, a
port path through logic that the architecture plan's skid buffers would
remove.  The mesh output data still lose about 45 ps to the wire from
the strip to pins over the SRAMs.  These results move by 20 to 30 ps with
small changes of the placement, so the differences under that are not
taken as real.

5 Not checked
=============

Other seeds of the placer were not tried.  S9 got no trial route; S10
found 370 gcell edges over the adjusted capacity by 375 tracks and none
over the real capacity.
