.. ======================================================================
.. runs.rst    Table of the implementation runs
.. ======================================================================

====
Runs
====

1 Slice
=======

The runs of the slice are listed below.  Timing is in functional mode at
SS, and hold is the worse of SS and FF from run S12 on.  Up to placement
it rests on the placement estimate with an ideal clock, at the clock tree
on the estimate with the tree, and after detailed routing on extracted
parasitics.  Overflow is that of a global route against the real
capacity, and area is the cell area with taps, without the SRAMs and fill.

===  =================  =========  ========  =======  =======  ========  =====  ======  =================================
Run  RTL                Stage      WNS (ps)  TNS      Hold     Overflow  DRC    Area    Record
                                             (ps)     (ps)                      (um2)
===  =================  =========  ========  =======  =======  ========  =====  ======  =================================
S1   fa5309c, 2 banks   placement  -6.7      -35      -18.8    0         --     13,275  ``pf_slice-placement.rst``
S2   fa5309c, 1 bank    placement  -8.7      -59      -13.0    --        --     10,473  ``pf_slice-sizing.rst``
S3   fa5309c, 2 banks   placement  -257.0    -57,637  -19.1    --        --     13,200  ``pf_slice-placement-repair.rst``
S4   5df6c00, 2 banks   placement  -11.7     -61      -10.4    --        --     13,002  ``pf_slice-mesh-pins.rst``
S5   5df6c00, 2 banks   placement  -52.1     -1,872   -10.1    0         --     13,171  ``pf_slice-mesh-pins.rst``
S6   5df6c00, 2 banks   placement  -53.4     -841     -11.0    0         --     13,008  ``pf_slice-port-registers.rst``
S7   5df6c00, 2 banks   placement  -26.6     -607     -2.6     0         --     13,018  ``pf_slice-port-registers.rst``
S8   5df6c00, 2 banks   placement  -61.6     -2,607   -1.3     0         --     13,328  ``pf_slice-port-registers.rst``
S9   5df6c00, 2 banks   placement  -55.0     -4,079   -10.0    --        --     13,098  ``pf_slice-port-registers.rst``
S10  5df6c00, 2 banks   placement  -25.1     -573     -16.5    0         --     13,038  ``pf_slice-port-registers.rst``
S11  e40d284, 2 banks   placement  -339.4    -3,497   -18.3    0         --     13,234  ``pf_slice-reset-readies.rst``
S12  e01f616, 2 banks   clock      -65.4     -25,860  4.0      --        --     13,939  ``pf_slice-sram-clock.rst``
S13  e01f616, 2 banks   route      -9.2      -232     7.2      0         2      14,262  ``pf_slice-first-route.rst``
S14  4f4ca86, 2 banks   route      9.4       0        10.7     0         0      14,163  ``pf_slice-first-route.rst``
S15  4f4ca86, 2 banks   GDS        9.4       0        10.7     0         0      14,163  ``pf_slice-first-route.rst``
S15  4f4ca86, 2 banks   sign-off   12.4      0        10.6     --        --     --      ``pf_slice-signoff-timing.rst``
S16  ebeb094, 1 bank    GDS        -16.9     -37      5.2      0         0      12,230  ``pf_slice-one-bank-route.rst``
S17  7c21fe8, 1 bank    GDS        13.8      0        12.0     0         0      12,177  ``pf_slice-one-bank-route.rst``
S17  7c21fe8, 1 bank    sign-off   8.7       0        10.6     --        --     --      ``pf_slice-signoff-timing.rst``
S18  a336454, 1 bank    final      21.5      0        9.4      0         0      12,221  ``pf_slice-core-278.rst``
S19  6810178, 1 bank    GDS        21.5      0        9.4      0         0      12,221  ``pf_slice-sram-lead.rst``
S19  6810178, 1 bank    sign-off   23.0      0        9.2      --        --     --      ``pf_slice-signoff-timing.rst``
S20  6810178, 1 bank    final      19.7      0        8.4      0         0      12,213  ``pf_slice-sram-lead.rst``
S21  f5f667b, 1 bank    final      4.8       0        8.0      0         0      12,367  ``pf_top_closure.rst``
S22  f5f667b, 1 bank    final      13.4      0        10.7     --        0      --      ``pf_top_closure.rst``
S23  f5f667b, 1 bank    final      12.5      0        11.8     --        0      --      ``pf_slice-power-grid.rst``
S23  f5f667b, 1 bank    sign-off   12.8      0        10.5     --        0      12,049  ``pf_slice-signoff.rst``
S23  f5f667b, 1 bank    release    12.8      0        10.5     --        0      12,049  ``release-1.0.rst``
S24  S23 and ECO 1.1    ECO        12.5      0        11.8     --        0      --      ``pf_slice-eco1.rst``
S24  S23 and ECO 1.1    sign-off   12.8      0        10.5     --        0      12,049  ``pf_slice-eco1.rst``
S24  S23 and ECO 1.1    release    12.8      0        10.5     --        0      12,049  ``release-1.1.rst``
S25  03ba38c, 1.1       final      -9.1      -529     9.8      --        --     12,040  ``pf_slice-budgets.rst``
S26  03ba38c, 1.1       final      -2.5      -21      10.2     --        --     12,097  ``pf_slice-budgets.rst``
S27  03ba38c, 1.1       final      -38.5     -11,850  6.0      --        --     12,475  ``pf_slice-budgets.rst``
S28  03ba38c, 1.1       final      -10.9     -633     1.0      --        0      12,067  ``pf_slice-budgets.rst``
S28  03ba38c, 1.1       sign-off   -0.1      -0.1     8.0      --        --     --      ``pf_slice-budgets.rst``
S29  7d14ad5, 1.2       final      -13.8     -46      9.9      --        --     --      ``pf_slice-repairs.rst``
S30  7d14ad5, 1.2       final      13.0      0        4.0      --        0      --      ``pf_slice-repairs.rst``
S30  7d14ad5, 1.2       sign-off   22.3      0        4.5      --        --     12,092  ``pf_slice-repairs.rst``
S31  7d14ad5, 1.2       final      14.2      0        7.5      --        0      --      ``pf_slice-repairs.rst``
S31  7d14ad5, 1.2       sign-off   17.2      0        6.7      --        --     12,481  ``pf_slice-repairs.rst``
===  =================  =========  ========  =======  =======  ========  =====  ======  =================================

S2 changes only the default of ``LOOKUP_BANKS`` in a copy of the RTL.  S3
leaves out the setup repair of the placement stage.  S1 to S4 have the
mesh pins on the inner edge, and S5 on the north edge.  S6 to S10 add port
buffers and boxes for the port registers.  S12 is the last of the clock
tree trials and S13 the first route.  S14 and S15 run the flow through GDS
and views on two banks, and S16 and S17 on the one-bank RTL, S17 with the
present pin order.  S18 and S19 have the 278 um core.  S19 repeats S18 on
six threads and is the layout of the hand-off views, and S20 tries a
smaller SRAM lead on its placement.  The release row is the slice of release 1.0,
the same layout as S23.  S24 is the functional ECO of release 1.1 on the
routed database of S23, with the patched RTL, and its release row is the
release run of commit ``c73b9cc`` (release 1.1), which signed off S23
again beside it.  S25 to S28 lay out the RTL of release 1.1 against the
slice budgets of release 1.2, with four settings of the mesh input
budgets, and their sign-off row gives four timing checks only.  S29 and
S30 lay out the repaired RTL with the input buffers fixed at the pins,
S30 against the budgets taken from R30.  S31 has the same RTL, with the
clock tree's leaves clustered (commit ``5aadbb8``).

The second rows of S15, S17 and S19 give the sign-off command's own timing
of those layouts, with hold the worst of SS, TT and FF.  The shift mode of
S15 failed setup by 212.9 ps at SS on the feedthrough from ``rst_n`` to
the readies, under the shift budgets of its time.  A dash marks a figure
that was not measured.

2 Top
=====

The runs of the top are listed below, with the same figures as the
slice's.  Each rests on an abstract of the slice with an ideal clock, so
every figure at a slice pin is an estimate.

===  ===================  =========  ========  =======  =======  ========  =====  ======  ===================================
Run  Slice view           Stage      WNS (ps)  TNS      Hold     Overflow  DRC    Area    Record
                                               (ps)     (ps)                      (um2)
===  ===================  =========  ========  =======  =======  ========  =====  ======  ===================================
T1   drawn by hand        placement  -128.3    --       --       --        --     --      ``pf_top_first_placement.rst``
T2   placed, 8 um margin  placement  -163.6    --       --       2,911     --     --      ``pf_top_first_placement.rst``
T3   placed, 20 um        placement  -172.2    -17,720  -12.1    7         --     4,559   ``pf_top_first_placement.rst``
     margin
R1   routed, ``73038fd``  route      +5.1      0        11.5     6         0      --      ``pf_top_route.rst``
R2   routed, ``55fb91e``  route      -7.3      -38      8.6      1         0      --      ``pf_top_route.rst``
R3   S18                  final      -18.5     -78      2.1      --        0      --      ``pf_top_closure.rst``
R4   S21                  final      -54.1     -412     12.4     --        --     --      ``pf_top_closure.rst``
R5   S21                  final      -9.4      -21      12.8     --        0      5,321   ``pf_top_closure.rst``
R6   S21                  final      -70.8     -947     13.1     --        --     --      ``pf_top_closure.rst``
R7   S22                  final      -9.3      -10      3.4      --        --     --      ``pf_top_closure.rst``
R8   S21                  final      -32.8     -142     8.5      --        --     5,313   ``pf_top_closure.rst``
R9   S21                  final      -26.6     -124     10.8     --        --     --      ``pf_top_closure.rst``
R10  S21                  ECO        +0.4      0        12.8     --        0      5,322   ``pf_top_closure.rst``
R11  S23                  ECO        -13.4     -28      11.6     --        0      --      ``pf_top_closure.rst``
R12  S23                  ECO        -70.4     --       1.5      --        0      --      ``pf_top_closure.rst``
R13  S23                  ECO        -4.5      -4       12.9     --        0      --      ``pf_top_closure.rst``
R13  S23                  sign-off   -85.0     --       --       --        --     --      ``pf_top-signoff.rst``
R14  S23                  ECO        -40.0     -173     9.3      --        0      --      ``pf_top_mesh_crossing.rst``
R15  S23                  ECO        -209.9    -35,733  7.1      --        0      --      ``pf_top_mesh_crossing.rst``
R16  S23                  ECO        -2.1      -4       7.5      --        0      --      ``pf_top_mesh_crossing.rst``
R17  S23                  ECO        -12.9     -23      10.0     --        0      --      ``pf_top_mesh_crossing.rst``
R18  S23                  final      -31.8     -661     10.0     --        0      --      ``pf_top_mesh_crossing.rst``
R19  S23                  ECO        +1.1      0        10.0     --        0      --      ``pf_top_mesh_crossing.rst``
R20  S23                  ECO        +8.8      0        12.3     --        0      --      ``pf_top_mesh_crossing.rst``
R21  S23                  ECO        +6.9      0        12.2     --        0      --      ``pf_top_mesh_crossing.rst``
R22  S23                  ECO        -18.2     -89      11.8     --        0      --      ``pf_top_mesh_crossing.rst``
R23  S23                  ECO        -14.9     -28      9.3      --        0      --      ``pf_top_mesh_crossing.rst``
R24  S23                  ECO        +6.9      0        12.2     --        0      5,355   ``pf_top_mesh_crossing.rst``
R24  S23                  sign-off   -3.2      -4       --       --        --     --      ``pf_top_mesh_crossing.rst``
R25  S23                  ECO        +6.9      0        12.2     --        0      5,355   ``pf_top_mesh_crossing.rst``
R25  S23                  sign-off   +5.8      0        10.5     --        0      --      ``pf_top-signoff.rst``
R26  S23                  ECO        +12.8     0        6.2      --        --     --      ``pf_top_ir.rst``
R27  S23                  ECO        +5.5      0        9.7      --        --     --      ``pf_top_ir.rst``
R28  S23                  ECO        +1.2      0        9.3      --        0      --      ``pf_top_ir.rst``
R28  S23                  sign-off   +19.2     0        9.5      --        --     --      ``pf_top_ir.rst``
R28  S23                  release    +19.2     0        9.5      --        --     --      ``release-1.0.rst``
R29  S24                  sign-off   +19.2     0        9.5      --        --     --      ``pf_slice-eco1.rst``
R29  S24                  release    +19.2     0        9.5      --        --     --      ``release-1.1.rst``
R30  S29                  final      -9.8      -10      -8.2     --        --     --      ``pf_slice-repairs.rst``
R31  S30                  final      -14.0     -25      2.9      --        --     --      ``pf_slice-repairs.rst``
R32  S30                  final      -20.9     -287     -12.1    --        --     --      ``pf_slice-repairs.rst``
R33  S30                  final      -75.3     -16,083  -5.7     --        0      --      ``pf_slice-repairs.rst``
R34  S31                  final      -76.2     -11,855  4.7      --        0      --      ``pf_slice-repairs.rst``
R35  S31                  final      -76.2     -11,831  4.7      --        0      --      ``pf_slice-repairs.rst``
R35  S31                  sign-off   +8.5      0        10.7     --        --     4,713   ``pf_slice-repairs.rst``
===  ===================  =========  ========  =======  =======  ========  =====  ======  ===================================

R29 is the routed top of R28, unchanged, signed off with the views and
GDS of the ECO slice S24 of release 1.1.  Its row gives the timing of
that sign-off run, and its record gives the two checks that the run's
first configuration failed.  Its release row is the release run of
commit ``c73b9cc``, which signed off R28 again after it.

R30 to R35 are the flow's final reports of tops on the repaired slice.
R32 times the paths into a slice against the slice's budgets, and R33
to R35 the paths out of it as well, so their setup is read against the budgets
and not against the slices' own views (*Slice repairs: broadcast mode,
victim eligibility and port budgets*).

T1 is the last run on the hand-drawn abstract, and T2 and T3 use
the abstract of the placed slice, whose mesh pins were then on its inner
edge, with 8 um and 20 um of margin at the top's north edge.  Hold is
that before the clock tree.  The global route of T3 reached WNS
-156.6 ps and TNS -22,314 ps, and its static IR analysis gave a drop of
0.43% (VDD) and 0.62% (VSS) at the PHY's supply pins.  From R1 on the
slice view is that of the routed slice.  R3 to R13 change the slice's
flop sizing, the long mesh nets' end cells, the clock lag of the slices
and, from R10 on, a clock ECO after the route, as *Runs S21, S22 and R3 to R13: setup of the routed top*
describes.  Hold there is at FF in functional mode.  R14 to R24 place the
lower slices' mesh ports on M7 tracks of their own, and from R19 on the
ECO also takes hold buffers off paths short of setup, as
*Runs R14 to R25: mesh nets of the lower slices on M7* describes.  R26 adds the M7 straps over the
slices' centre lines, R27 the reset synchronizers' clock ECO and the
outputs' hold margin, and R28 both, with the bumps at 40 um, as
*Runs R25 to R28: static IR drop, reset synchronizers and output hold* describes; their flow figures come from the timing report
of the time, before the report of *Runs S23 and R25: the flow's final timing against sign-off's*, which
reads R28 at -21.2 ps.  The sign-off rows give the
sign-off command's own timing, with hold the worst of SS, TT and FF.  The
release rows are the release run of commit ``9e67431`` (release 1.0),
whose layouts are those of S23 and R28 byte for byte.  Their hold is the worse of the
flow's constraints and functional mode at FF.
