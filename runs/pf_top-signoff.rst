.. ======================================================================
.. pf_top-signoff.rst    Whole sign-off run of the top
.. ======================================================================

==================================
Run R13: whole sign-off of the top
==================================

1 Run
=====

The top of run R13 (commit ``1e17cf2``), on the signed-off slice of run
S23, was judged with ``signoff run signoff/pf_top.toml -j 6`` from a clean
clone of that commit whose build folder was the one of the layout.  The
run shared the machine with CI and took well over an hour, most of it in
DRC.  The results are listed below in the order they came.

.. code-block:: text

   PASS  rebuilt  size  structure  equiv  design  rtl  bench  coverage
   FAIL  gatesim      0 of 22 items passed
   PASS  grid  placement
   FAIL  lvs          1 of 3 items passed
   OPEN  mutants      0 of 2 items passed
   PASS  crossings  parasitics
   FAIL  electrical   7 of 13 items passed
   FAIL  slack        34 of 36 items passed
   PASS  corners  exceptions  constrained  clocks  sdc  power
   FAIL  ir           0 of 2 items passed
         drop/VDD: 3.4364 % (at most 1.5), 24.1 mV at u_slice1 (475.74, 541.437)
         drop/VSS: 3.9763 % (at most 1.5), 27.8 mV at u_slice0 (145.26, 541.053)

2 Failures
==========

Timing fails on the lower slices' mesh nets, which run 290 to 300 um over
the upper slices on M7 at the least width.

.. code-block:: text

   fail setup/func/SS: -0.085047 ns (at least 0), mesh3_req_data[38] to u_slice3/mesh_req_data[38];
        26 of 13578 endpoints miss, by 1.149 ns in all
   fail output_setup/func/SS: -0.050903 ns (at least 0), u_slice2/mesh_rsp_out_data[37] to
        mesh2_rsp_out_data[37]; 25 of 744 endpoints miss, by 0.2632 ns in all
   fail slew/func/SS: 83 pins over; worst output1274/A 0.6289 ns (at most 0.32),
        u_slice3_mesh_req_data_80_receiver/A 0.4909 ns (at most 0.32)

The 83 slews over the limit are all at the far ends of those nets: 45 port
buffers and 38 receivers at the slices' pins.  The parasitics of one such
net agree between sign-off and the flow's extraction (40 fF and 3.78 kOhm
for ``u_slice3_mesh_probe_data_4_long``), so the difference lies in the
delay calculation: the flow reads the slew at the far end as that of the
driver (about 40 ps) and the path 80 ps faster than sign-off does.  The
flow's own timing of R13 is -4.5 ps.  A wire of 3.8 kOhm cannot stay
unbuffered, and the flow has to reckon these nets as sign-off does before
their repair can be judged.

The gate-level bench failed every run at power-up, on a receive credit that
the netlist's unreset registers returned before the synchronized reset
acted.  The bench's check has since moved to the edge at which the PHY
samples the quiet credit pin, and a separate gatesim run of the same
layout with that bench passed 22 of 22.

LVS failed its cell check because the GDS merge had turned both mirrored
slices about their DEF locations, which overlapped the left slices.  The
merge now moves them onto their DEF boxes, and the merged GDS was checked
by hand; LVS has not run on it again.

The mutant check is open with the bench of that commit (23 of 30, 8 of 20
in control logic).  The later bench catches 25 and 10.

The static drop fails at the upper slices, which draw 161 mW each through
the top's M7 straps.  The own IR check of the same layout reads 1.22% in
the top and 1.68% through a slice, about a third of sign-off's figure,
and the cause of that difference is not found yet, so the own check's
figures at the PHY (0.43% and 0.58%) are not relied on.

3 End of the run
================

The run ended with a failure verdict.  Routing, macros, levels and the
goals pass.  DRC fails on the same misplaced slices as LVS: 14,077
ACTIVE.S.2A and 239 ACTIVE.S.2B markers where the right slices overlapped
the left ones, and the cell check.  The record check has no figures of
the top yet.

.. code-block:: text

   PASS  macros  routing  levels  goals
   FAIL  drc          2 of 53 items passed
   ERROR record       0 of 1 items passed
   SIGNOFF FAIL pf_top (not signed off): 22 passed; failed: gatesim, ir, drc, lvs, slack,
         electrical, record; open: mutants; not applicable: lock, frozen, antenna, faults

The lock check was not applicable because the run was made from a clone
outside the project's usual folder.
