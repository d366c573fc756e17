.. ======================================================================
.. pf_slice-placement.rst    Slice placed at full size, worst paths
.. ======================================================================

==========================================
Run S1: slice placed at full size, 2 banks
==========================================

1 Result
========

The slice was built from the RTL at commit ``fa5309c``, with two lookup
banks, through synthesis, floorplan, scan insertion, global placement and
detailed placement.  The mesh pins were then on the inner edge (run S5
moved them).  Every stage took under a minute on 8 threads: about
25 s of synthesis, 4 s of floorplan, 30 s of global placement and 30 s of
repair and legalization.  The figures are shown below.

==============================  ==================================
Figure                          Value
==============================  ==================================
Core                            283.014 x 282.960 um
Die                             285.174 x 285.120 um
Cells, synthesized              73,994 (15,038 registers)
Cells, as placed                89,715, with 6,720 taps apart
SRAMs                           24 x 256x128, 4 x 256x64
Utilization                     62.2%
SLVT share                      19.8%
Scan chains                     4, of 3,759 or 3,760 flops
Setup WNS / TNS, flow (ps)      -6.7 / -35
Setup WNS / TNS, func (ps)      -6.7 / -35
Setup WNS / TNS, shift (ps)     +4,571 / 0
Hold WNS, ideal clock (ps)      -18.8
Trial global route              no gcell over its real capacity
==============================  ==================================

Timing is at SS with scan flops and clock gates in place, 5% derates on
cells and nets, 10% on the SRAMs and 30 ps of setup uncertainty.  The
clock is ideal, with 40 ps of slew at the register pins.  The trial global
route found 394 gcell edges over the adjusted capacity by 400 tracks in
all, along the inner edges of the SRAM rows (y = 84 um and 193 um), and
none over the real capacity.

2 Worst paths
=============

Only two register groups miss, both by the RTL's logic depth rather than
by wires.

.. code-block:: text

   group                      ends   slack  arrival  cells  wire  startpoint
   g_bank[].u_bank.upd_chk[]     3    -6.7    901.2     16  11.5  g_bank[0].u_bank.p4_dir[27]
   u_queue.wait_held[]           6    -5.2    902.1     32  23.5  u_mesh_ack.ack_data[7]

The first path selects the updated directory word in cycle 4 (three
AO332 and AO32 levels, 270 ps from the register) and then encodes its
SECDED check bits in the same cycle (a full adder and ten XOR levels,
400 ps).  Registering the selected word, or encoding each candidate word
before the selection, takes it off the clock.

The second path decodes an acknowledgement's conflict-buffer entry
(370 ps), releases the held address over the 64 entries (250 ps) and runs
a seven-level priority chain of AO21 and OA21 cells into the request
queue's wait flags (200 ps), all in one cycle.  Registering the release in
the conflict buffer before the queue reads it removes the path.

3 Not checked
=============

The slice was not routed, so there is no DRC count, and timing rests on
the placement estimate and an ideal clock.  The SRAM figures rest on their
typical-only view and are estimates.  The sign-off early check passed the
taps, the exceptions and the constrained endpoints; its SDC check fails
until the sign-off configuration gives the slice's port budgets as
``[[timing.port]]`` entries.
