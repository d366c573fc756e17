.. ======================================================================
.. pf_top-signoff.rst    Whole sign-off run of the top
.. ======================================================================

==================================================
Runs R13, R25 and R28: whole sign-off of the top
==================================================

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

4 Run R25
=========

The top of run R25 (commit ``18ddd99``), on the same slice, was judged
with ``signoff run signoff/pf_top.toml -j 6 --record`` from a clean clone
of that commit beside the project's folder, whose build folder was the one
of the layout.  It took 98 minutes.  Its verdict was SIGNOFF FAIL with 26
checks passed.  Slack, DRC and the record failed only because the pending
list still held rows for them, which have since been taken out, so the
misses that remain are the port skew of one register and the static drop.

.. code-block:: text

   PASS  lock  rebuilt  size  structure  equiv  design  rtl  bench  coverage
   PASS  gatesim      24 of 24 items passed
   PASS  crossings  lvs  placement  parasitics  electrical  corners  power
   PASS  mutants      2 of 2 items passed (27 of 30 and 16 of 20 caught)
   FAIL  slack        36 of 37 items passed
         fail pending/*: nothing fails under the pending row pf_top:slack: remove the row
   FAIL  clocks       12 of 13 items passed
         fail port_skew/func/SS/clk: 0.04828 ns (at most 0.0476), u_slice_reset1.q$_DFF_P_/CLK
              at 0.4381, mean 0.4864; 1 of 12 port registers over
   PASS  constrained  exceptions  sdc  grid
   FAIL  drc          3 of 4 items passed
         fail pending/*: nothing fails under the pending row pf_top:drc: remove the row
         note: the deck ran on 882 of the die's 4410 windows; --seed draws others
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 3.4363 % (at most 1.5), 24.1 mV at u_slice1 (475.74, 541.437)
         fail drop/VSS: 3.9764 % (at most 1.5), 27.8 mV at u_slice0 (145.26, 541.053)
   PASS  macros  routing  levels  goals
   FAIL  record       0 of 1 items passed
         note: 14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL pf_top (not signed off): 26 passed; failed: drc, slack, clocks, record;
         open: ir; not applicable: frozen, antenna, faults

Timing meets at every mode and corner.  The worst setup slack is +5.8 ps at
SS on ``bank2_cmd_ready`` into slice 2, the worst mesh input +6.1 ps on
``mesh3_req_valid``, the worst output +66.7 ps, and the worst hold +10.5 ps
at FF.  No pin is over a slew or capacitance limit.

The clocks check finds the second stage of slice 1's reset synchronizer
clocked 48.3 ps before the mean of the top's port registers at SS, 0.7 ps
over the bar of 5% of the period.  The whole run of R13 passed this check,
and the register lag that sets the mean has been rebuilt of SLVT cells
since (R20).

The static drop check fails as in R13, with the same figures to the
tenth of a millivolt.  It reads each slice's power at the slice's one
terminal, at its centre, while the top's cells in the spine at the same
height read under 0.1%.  The slice draws its current through 53 M6 supply
pins per net across its width, so the figure is a fault of the tool's
model of a hardened block, listed in ``signoff/pending`` with a reason
that starts with "tool:".  The project's own IR check of the same layout
reads 1.22% (VDD) and 1.19% (VSS) in the top and 1.68% and 1.28% with the
slice's own drop, and 0.43% and 0.59% at the PHY.

DRC ran on a fifth of the die's windows, as the command draws them, and
found nothing that it judges.  LVS traced every pin of the top and its
macros, and the gate-level runs passed on the final netlist.  The record
check wrote the top's 14 figures to ``runs/signoff.csv``, which are
committed, and compares them from the next run on.

5 Run R28, both levels
======================

The closing run was ``make signoff SIGNOFF_OPTIONS=--record
SIGNOFF_JOBS=6`` from a clean clone of commit ``22c9d7c`` beside the
project's folder, with an empty build folder.  It synthesized and laid out
both levels, wrote their GDS and views, ran the sign-off command on the
slice and then the top, and then the project's own checks.  The slice came
out as run S23 again and the top as run R28, byte for byte the layout of
the trial runs in *Runs R25 to R28: static IR drop, reset synchronizers and output hold*.  The whole run took 168 minutes, the
slice's sign-off about 40 of them and the top's about 100.  Both levels give SIGNOFF PASS.

.. code-block:: text

   SIGNOFF PASS pf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  slack        36 of 36 items passed
   PASS  clocks       13 of 13 items passed
         port_skew/func/SS/clk: 0.018363 ns (at most 0.0476), u_slice_reset0.q$_DFF_P_/CLK
         at 0.4542, mean 0.4726; 0 of 13 port registers over
   PASS  drc          3 of 3 items passed
         note: the deck ran on 882 of the die's 4410 windows; --seed draws others
   PASS  ir           2 of 2 items passed
         drop/VDD: 1.4017 % (at most 1.5), 9.81 mV at u_phy (310.204, 34.08)
         drop/VSS: 1.067 % (at most 1.5), 7.47 mV at u_slice3 (475.74, 249.453)
   PASS  mutants      2 of 2 items passed (27 of 30 and 16 of 20 caught)
   SIGNOFF PASS pf_top: 30 passed; not applicable: frozen, antenna, faults, record

The top meets setup by 19.2 ps at SS (``mesh3_req_valid`` into slice 3)
and hold by 9.5 ps at FF, and its worst output by 33.3 ps at SS.  No pin is
over a slew or capacitance limit, the worst slew being 0.308 ns against
0.32 ns at the input of an output buffer.  The static drop is 1.40% of VDD
at the PHY's supply pin and 1.07% of VSS at slice 3, against 1.5%.  The
top draws 777.8 mW at TT on the workload run, 767.4 mW of it in the
macros.  LVS, the gate-level runs (24 of 24), coverage (99.2% of lines,
98.0% of branches) and the routing checks pass.  The slice repeats S23's
figures: setup +12.8 ps at SS, hold +10.5 ps at FF, drop 0.46% (VDD) and
0.45% (VSS), 161.4 mW.

The project's own checks of the final layouts gave the results below.

=============================  ==========================================================
Check                          Result
=============================  ==========================================================
Floorplan and keep-out         slice 20 of 20, top 27 of 27 checks pass
Scan shift                     4 slice and 20 top chains shift
Four-state                     no control output unknown after reset (13 and 33 outputs)
Flat timing                    pass in both modes at SS and FF: setup +14.0 ps at SS,
                               hold +9.3 ps at FF, every PHY pin met
IR at the PHY, 150 mA          1.40% VDD and 0.85% VSS at the PHY's pins; 1.64% and 1.53%
                               through a slice with its own drop
Flow against sign-off          slice passes; top at most 3.9 ps optimistic at SS setup, 3
                               endpoints over 2 ps (fails; 2.4 ps and 1 endpoint with the
                               factor of 2, in the correlation record of S23 and R25)
=============================  ==========================================================

The record check wrote the figures of both levels to ``runs/signoff.csv``.
The slice's were those of S23 and left the file unchanged.  DRC ran on a
fifth of the windows of each level, as the command draws them.

The slice was then judged again with ``signoff run signoff/pf_slice.toml
--release -j 6`` on the same databases, with an output folder of its own.
It gave SIGNOFF PASS with 29 checks, its record check comparing all 15
figures with ``runs/signoff.csv``.  The release runs of both levels were
made later, on commit ``9e67431`` (*Release 1.0: sign-off of commit 9e67431*).
