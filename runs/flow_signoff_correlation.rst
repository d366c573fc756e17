.. ======================================================================
.. flow_signoff_correlation.rst    Flow timing against sign-off's, S23 and R25
.. ======================================================================

==============================================================
Runs S23 and R25: the flow's final timing against sign-off's
==============================================================

1 Comparison
============

The final layouts of the slice (run S23) and the top (run R25) were timed
again by the flow's own timer and compared with the sign-off runs that
judged them.  For each level and mode the check takes sign-off's 50 worst
setup endpoints at SS and its 50 worst hold endpoints at FF and reads the
flow's slack at the same pins.  The difference is the flow's slack less
sign-off's, so a positive difference means that the flow is optimistic.
The check fails where it exceeds 2 ps.

.. code-block:: text

   make timing-correlation-pf_slice timing-correlation-pf_top CORRELATION_MODES="func shift"

``flow/common/endpoint_slack.tcl`` writes the flow's slack at every
endpoint of ``final.odb`` in one mode, in a layout session like that of the
timing report.  ``scripts/timing_correlation.py`` reads sign-off's
``sta.tsv`` of each mode and corner, checks its worst slack against
``setup.rpt`` or ``hold.rpt``, and stops on a missing or unreadable file.
It also refuses a final DEF whose hash is not the one that sign-off
recorded.  Both DEFs matched, so the flow and sign-off read the same
layouts.  Sign-off itself was not run again.

Sign-off's own figures for these runs are +12.8 ps (setup, SS) and
+10.5 ps (hold, FF) for S23, and +5.8 ps and +10.5 ps for R25.

2 Before
========

The flow as it stands reads both levels optimistically.  The figures
before the change come from a first form of the endpoint script, which
read the layout exactly as ``report.tcl`` of commit ``ffd6a1c`` does.  Its
worst slacks equal those of ``final.timing.rpt`` to the tenth of a ps.

.. code-block:: text

   pf_top func SS setup: 50 endpoints, worst optimism +37.6 ps at u_slice3/mesh_req_data[34],
       mean difference +3.6 ps, 13 over 2.0 ps: FAIL
   pf_top func FF hold: 50 endpoints, worst optimism +4.0 ps at u_phy/tx_data[188],
       mean difference +0.8 ps, 6 over 2.0 ps: FAIL
   pf_slice func SS setup: 50 endpoints, worst optimism +7.1 ps at u_queue.older[4][10]$_DFFE_PP_/D,
       mean difference +5.7 ps, 48 over 2.0 ps: FAIL

3 Cause
=======

3.1 Shares of the difference
----------------------------

The flow's timer was given in turn the flow's wires and sign-off's own
SPEF, with the mode's constraints read before or after the wires.  These
variants ran from copies of the endpoint script that are not kept.  The
worst optimism at the 50 worst endpoints of each is listed below.

==========  ========  =========  ============  =================  =================
Level       Check     As run     Wires before  Sign-off's wires,  Sign-off's wires,
                                 constraints   constraints first  before constraints
==========  ========  =========  ============  =================  =================
pf_slice    SS setup  +7.1       +0.0          +6.5               +0.5
pf_slice    FF hold   +2.3       +2.3          +0.1               +0.1
pf_top      SS setup  +37.6      +26.3         +11.9              +6.4
pf_top      FF hold   +4.0       +4.0          +0.1               +0.1
==========  ========  =========  ============  =================  =================

On sign-off's wires with the constraints read after them, the flow's timer
is nowhere more than 1.2 ps better than sign-off at any endpoint of either
level, except ``u_phy/rst_n`` at +6.4 ps (section 6).  The derates of 5%,
and 10% on the SRAMs and the PHY, come from the constraint files, which
both read, and sign-off adds none of its own.  The flow's timer is up to
52 ps worse where a port budget counts from a register's clock pin, such
as ``axi_wvalid`` into ``u_axi_slave.write_data[1]``, because it credits
none of the clock reconvergence pessimism that sign-off does (51.9 ps).

3.2 Constraints read ahead of the wires
---------------------------------------

The port budgets count from the register nearest the mean clock arrival
(``at_mean_arrival``), chosen while the constraints are read.  The flow
read them before the wires, so it chose on bare wires, where the mean is
299 ps at SS instead of 486 ps.  On the top it took a register clocked at
509.9 ps, and sign-off one at 521.7 ps, so every port path started 11.8 ps
early.

.. code-block:: text

   flow      509.9203 ^ g_spine[3].u_ack_stage.out_data[10]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
   sign-off    0.5217 ^ g_spine[1].u_rsp_stage.out_data[0]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)

This accounts for nearly all of the slice's setup difference and for
11.8 ps of the top's.

3.3 Long straight wires
-----------------------

Both extractions give the crossing nets of the top the same resistance
and capacitance, but place them differently.  Sign-off keeps the 298 um
M7 run of ``net566`` (``mesh3_req_data[34]``) as one resistor, with all of
its coupling at the far end, and the flow cuts it into 81 pieces with the
coupling spread along them.

.. code-block:: text

   flow      ground 27.38 fF in 82, coupling 11.58 fF in 154, R 3909.7 ohm in 81
   sign-off  ground 26.19 fF in 8,  coupling 11.99 fF in 10,  R 3916.5 ohm in 7
             4 net566:24 net566:26 3731.23
             10 net566:26 net586:26 0.0119827

The receiver's stage took 114.4 ps in the flow and 132.7 ps on sign-off's
wires.  Resistance is not the cause.  A fit over every net gives the same
wire resistance per layer in both extractions (12.51 Ohm/um on M7), and
via resistance 3 to 6% lower in the flow, about 0.5 Ohm a via, since the
database already carries the kit's via values that sign-off sets.

3.4 Capacitance of short nets
-----------------------------

The flow's extraction reads nets under 10 fF 7 to 18% above sign-off at
both levels, with more to ground and less coupling.  That slows short data
paths, which made hold at FF up to 4.0 ps better than sign-off's, for
example at ``u_phy/tx_data[188]``.  With one layer of surroundings
(``-context_depth 1``) the same nets read within 7% of sign-off.

The capacitance ratios (flow over sign-off) by sign-off's net capacitance
are listed below.

================  ======  ======  ======  =======  ======
Extraction        0-1 fF  1-3 fF  3-10    10-30    30 fF
                                  fF      fF       and up
================  ======  ======  ======  =======  ======
Top, full depth   1.183   1.105   1.079   1.024    1.044
Top, one layer    1.065   1.007   0.987   0.957    1.029
Slice, full       1.166   1.100   1.072   1.049    1.051
Slice, one layer  1.063   1.033   1.024   1.022    1.033
================  ======  ======  ======  =======  ======

4 Settings
==========

The timing report and the endpoint script now open a routed stage through
``flow/common/stage_timing.tcl``.  It extracts the wires, reads them ahead
of the mode's constraints and again after, and then deletes the SPEF files.
The settings are listed below.  They change no layout stage, because only
the report and the endpoint table read the new file.

===============================  =======================================================
Setting                          Value
===============================  =======================================================
Order                            wires, constraints, the same wires again
Late wires                       kit rules, full depth (``read_spef -max``)
Long runs                        nets with one straight wire of 100 um or more, their
                                 coupling counted twice on the late side
                                 (``read_spef -max -coupling_reduction_factor 2``;
                                 1.75 up to the closing run of R28, section 7)
Early wires                      kit rules, ``extract_parasitics -context_depth 1``
                                 (``read_spef -min``)
Derates, via resistance          unchanged, already as sign-off's
===============================  =======================================================

The coupling factor was tried at 1.5, 1.75 and 2 on the top.  A factor of
1.5 left the top 7.5 ps optimistic, and 2 read ``u_slice3/mesh_req_valid``
11.7 ps slower than sign-off.  The 100 um length selects 833 nets on the
top and 12 on the slice.  At 50 um it takes 519 nets of the slice and
costs its setup 2.7 ps on average.  Early wires without surroundings read
hold safely but cost the slice 15 ps of setup on average.

5 After
=======

With these settings every level passes at both corners in functional
mode.  The shift mode of the top still fails on five scan inputs of the
lower slices, whose slack is above 4,200 ps (section 6).  Each check covers
50 endpoints, and differences are in ps.

============  =====  ========  ======  ======  ======  ======  ======
Level         Mode   Check     Worst   Mean    Worst   Mean    After
                               before  before  after   after
============  =====  ========  ======  ======  ======  ======  ======
``pf_slice``  func   SS setup  +7.1    +5.7    -1.5    -3.3    pass
``pf_slice``  func   FF hold   +2.3    +0.7    +1.3    -0.1    pass
``pf_slice``  shift  SS setup  +5.5    -4.4    -3.3    -12.6   pass
``pf_slice``  shift  FF hold   +2.3    +0.7    +1.3    -0.1    pass
``pf_top``    func   SS setup  +37.6   +3.6    +0.7    -5.2    pass
``pf_top``    func   FF hold   +4.0    +0.8    +1.2    -0.3    pass
``pf_top``    shift  SS setup  +36.6   +4.2    +13.2   -17.7   fail
``pf_top``    shift  FF hold   +4.0    +0.8    +1.2    -0.3    pass
============  =====  ========  ======  ======  ======  ======  ======

The worst endpoints after the change are ``u_queue.g_entry[4].u_gate.u_icg/ENA``
(-1.5 ps) and ``u_response.u_d2d_fifo.g_entry[3].entry_data[34]$_DFF_P_/SI``
(+1.3 ps) on the slice, and ``u_phy/rst_n`` (+0.7 ps) and
``g_spine[3].u_ack_stage.skid_data[1]$_SDFF_PP0_/SI`` (+1.2 ps) on the top.
The new final report reads as below, beside sign-off's worst slacks.

==========  ==============  ==============  ==============
Level       Figure          Flow after      Sign-off
==========  ==============  ==============  ==============
pf_slice    setup, SS       +9.8 ps         +12.8 ps
pf_slice    hold, FF        +10.5 ps        +10.5 ps
pf_top      setup, SS       +1.7 ps         +5.8 ps
pf_top      hold, FF        +7.4 ps         +10.5 ps
==========  ==============  ==============  ==============

The ten endpoints at which the flow was most optimistic before are listed
below for each level and corner in functional mode, slack in ps.

Slice, setup at SS:

==================================================  ========  ======  ======  ======  ======
Endpoint                                            Sign-off  Flow    Diff.   Flow    Diff.
                                                              before  before  after   after
==================================================  ========  ======  ======  ======  ======
``u_queue.older[4][10]$_DFFE_PP_/D``                19.6      26.7    +7.1    17.5    -2.1
``u_queue.older[14][1]$_DFFE_PP_/D``                12.8      19.8    +7.0    10.5    -2.3
``u_queue.older[13][1]$_DFFE_PP_/D``                18.7      25.7    +7.0    16.4    -2.3
``u_queue.older[13][3]$_DFFE_PP_/D``                20.6      27.6    +7.0    18.4    -2.2
``u_queue.older[4][1]$_DFFE_PP_/D``                 19.8      26.6    +6.8    17.6    -2.2
``u_queue.older[2][14]$_DFFE_PP_/D``                16.8      23.5    +6.7    14.3    -2.5
``u_queue.older[10][4]$_DFFE_PP_/D``                17.7      24.4    +6.7    15.2    -2.5
``u_queue.g_entry[6].entry_request[54]$_DFF_P_/D``  17.3      23.9    +6.6    14.9    -2.4
``u_queue.older[12][14]$_DFFE_PP_/D``               18.2      24.8    +6.6    15.8    -2.4
``u_queue.older[6][14]$_DFFE_PP_/D``                18.4      25.0    +6.6    15.9    -2.5
==================================================  ========  ======  ======  ======  ======

Slice, hold at FF:

===============================================================  ========  ======  ======  ======  ======
Endpoint                                                         Sign-off  Flow    Diff.   Flow    Diff.
                                                                           before  before  after   after
===============================================================  ========  ======  ======  ======  ======
``u_response.u_d2d_fifo.g_entry[3].entry_data[34]$_DFF_P_/SI``   12.7      15.0    +2.3    14.0    +1.3
``u_response.u_mesh_fifo.g_entry[2].entry_data[26]$_DFF_P_/SI``  10.5      12.3    +1.8    10.5    +0.0
``u_conflict.g_entry[43].stored_addr[14]$_DFF_P_/SI``            12.0      13.7    +1.7    13.0    +1.1
``u_conflict.g_entry[44].stored_error$_SDFF_PP0_/SI``            14.1      15.8    +1.7    14.9    +0.8
``g_bank[0].u_bank.g_pipeline[0].p4_way[8][29]$_DFF_P_/D``       13.1      14.7    +1.6    13.9    +0.7
``u_response.u_d2d_fifo.g_entry[6].entry_data[6]$_DFF_P_/SI``    14.3      15.7    +1.4    14.7    +0.4
``u_probe.u_mesh_fifo.g_entry[2].entry_data[13]$_SDFF_PP0_/SI``  13.4      14.8    +1.3    13.8    +0.4
``u_response.u_d2d_fifo.g_entry[7].entry_data[0]$_DFF_P_/SI``    13.7      15.0    +1.3    13.7    -0.0
``u_probe.u_d2d_fifo.g_entry[4].entry_data[4]$_SDFF_PP0_/SI``    13.9      15.1    +1.2    13.7    -0.2
``g_bank[0].u_bank.g_pipeline[0].p4_way[4][23]$_DFF_P_/SI``      12.2      13.3    +1.1    12.3    +0.1
===============================================================  ========  ======  ======  ======  ======

Top, setup at SS:

==============================  ========  ======  ======  ======  ======
Endpoint                        Sign-off  Flow    Diff.   Flow    Diff.
                                          before  before  after   after
==============================  ========  ======  ======  ======  ======
``u_slice3/mesh_req_data[34]``  19.5      57.1    +37.6   19.4    -0.2
``u_slice2/mesh_req_data[34]``  22.0      56.8    +34.8   18.6    -3.5
``u_slice3/mesh_req_valid``     6.1       40.8    +34.7   2.4     -3.8
``u_slice2/mesh_req_data[55]``  8.2       41.8    +33.6   3.0     -5.2
``u_slice3/mesh_req_data[45]``  27.6      55.3    +27.8   20.9    -6.7
``u_slice3/mesh_req_data[3]``   24.5      49.6    +25.2   16.9    -7.6
``u_slice3/mesh_req_data[30]``  21.8      43.2    +21.4   16.0    -5.8
``u_slice2/mesh_req_valid``     23.2      43.6    +20.4   17.1    -6.1
``u_slice2/mesh_req_data[30]``  26.1      44.0    +17.9   17.5    -8.5
``u_slice2/bank_cmd_ready``     5.8       21.4    +15.6   1.7     -4.1
==============================  ========  ======  ======  ======  ======

Top, hold at FF:

==============================================================================  ========  ======  ======  ======  ======
Endpoint                                                                        Sign-off  Flow    Diff.   Flow    Diff.
                                                                                          before  before  after   after
==============================================================================  ========  ======  ======  ======  ======
``u_phy/tx_data[188]``                                                          11.1      15.2    +4.0    11.7    +0.5
``u_phy/tx_data[153]``                                                          15.9      19.1    +3.3    16.4    +0.5
``u_phy/tx_data[185]``                                                          12.9      16.0    +3.1    13.4    +0.5
``u_phy/tx_data[176]``                                                          14.4      17.0    +2.6    14.2    -0.1
``u_phy/tx_data[171]``                                                          15.5      17.9    +2.4    14.0    -1.5
``u_phy/tx_data[61]``                                                           16.7      18.8    +2.1    16.8    +0.1
``u_phy/tx_data[183]``                                                          14.1      16.1    +2.0    14.0    -0.1
``g_spine[3].u_ack_stage.skid_data[1]$_SDFF_PP0_/SI``                           10.5      12.2    +1.7    11.7    +1.2
``u_agent.u_probe_table.stage_data[30]$_SDFF_PP0_/SI``                          12.9      14.3    +1.4    13.1    +0.2
``u_agent.u_receive.u_request_queue.g_entry[3].stored_data[81]$_SDFF_PP0_/SI``  13.9      15.2    +1.4    14.1    +0.3
==============================================================================  ========  ======  ======  ======  ======

6 Open and not checked
======================

* Only the final report and the endpoint table read the new wires.  The
  final stage's own reports (``final.tcl``, line 23), the routed stage's
  (``detailed_route.tcl``, line 24) and the top's clock ECO
  (``eco.tcl``, lines 97, 245 and 334) still time on the flow's own
  extraction with the constraints read first (``open_stage`` in
  ``setup.tcl``).  The ECO chooses which hold buffers to take off on that
  timing.  Changing any of them redoes that stage and all later ones, and
  was not tried.
* ``u_phy/rst_n`` reads 6.4 ps better in the flow even on sign-off's own
  wires.  One input of the NOR gate ``_25517_`` on its path comes from
  ``test_mode``, which the functional constraints hold constant.  Sign-off's
  timer still takes that input's 101 ps slew into the gate's output slew
  (40.0 ps against 23.6 ps), and the flow's timer does not.  After the
  change the late wires' margin covers it (+0.7 ps).
* The check covers the 50 worst endpoints only.  Beyond them the flow is
  still optimistic at 186 setup endpoints of the top at SS, by up to
  20.9 ps but none with less than 108 ps of sign-off slack, and at 811
  hold endpoints of the slice at FF, by up to 5.6 ps, the nearest with
  28.9 ps.  The top's paths that were examined run through M7 runs of 80
  to 100 um in the spine, to which sign-off gives 9 to 16% more
  capacitance to ground.  Nets of that kind fail the top's shift mode at
  ``u_slice3/scan_in[0]`` (+13.2 ps).
* The early depth was fitted on S23 and R25 alone, and the coupling
  factor on those and R28 (section 7).
* The layout estimates of the placement and global-route stages were not
  compared.  The kit's ``setRC.tcl`` prices M7 at 0.147 fF/um, where
  sign-off's extraction of single-layer M7 nets on the top gives
  0.124 fF/um, and resistance agrees.
* The slice's timing views, which the top and its sign-off read, are still
  written on the flow's own wires with the constraints read first.
* TT was not compared.

7 Run R28
=========

The closing ``make signoff`` run of commit ``22c9d7c`` ran the check on
the slice (run S23 again) and the top's new layout, run R28, with the
coupling factor of 1.75.  The slice passed as before.  The top failed at
SS: three of sign-off's 50 worst setup endpoints read 2.0 to 3.9 ps better
in the flow, two of them inputs that cross the upper slices on M7.

.. code-block:: text

   pf_top func SS setup: 50 endpoints, worst optimism +3.9 ps at u_slice3/mesh_req_data[38], mean difference -4.2 ps, 3 over 2.0 ps: FAIL
   pf_top func FF hold: 50 endpoints, worst optimism +0.3 ps at g_spine[0].u_rsp_stage.skid_data[12]$_SDFF_PP0_/SI, mean difference -0.2 ps, 0 over 2.0 ps: pass

The factor was raised to 2 and the check run again on the same layouts
and the same sign-off outputs.  The crossing nets then read slower than in
sign-off, and one endpoint, a PHY input that runs over no long wire, stays
0.4 ps over the bar.  It is listed in ``signoff/pending``.

.. code-block:: text

   pf_top func SS setup: 50 endpoints, worst optimism +2.4 ps at u_phy/tx_data[45], mean difference -5.1 ps, 1 over 2.0 ps: FAIL

==========  =========  ===========  ================  ===============
Level       Check      Factor       Worst optimism    Over 2 ps
==========  =========  ===========  ================  ===============
pf_slice    SS setup   1.75 and 2   -1.5 ps           0
pf_slice    FF hold    1.75 and 2   +1.3 ps           0
pf_top      SS setup   1.75         +3.9 ps           3
pf_top      SS setup   2            +2.4 ps           1
pf_top      FF hold    1.75 and 2   +0.3 ps           0
==========  =========  ===========  ================  ===============

With the factor of 2 the flow reads the top's final setup at -28.4 ps, on
the crossing output ``mesh2_probe_data[60]``, where sign-off reads
+33.3 ps.  The flow captures that output at an early reference clock
arrival of 425.7 ps, where the mean register arrival is about 479 ps at
SS, and the difference to sign-off was not traced further.  Both figures stand in ``signoff/pending`` for the flow check.

8 The last endpoint
===================

The path into ``u_phy/tx_data[45]`` was compared stage by stage on R28, in
a session of the flow's timer opened as the endpoint table opens it and
in OpenROAD on sign-off's own netlist, SPEF and constraints, which gave
sign-off's 33.1 ps again.  Clocks, the reconvergence credit, the PHY's
620 ps setup figure, the uncertainty and the derates agree.  The
difference lies in the wire ``net4310`` from ``rebuffer4310`` to
``hold5886``, which runs 64.6 um on M7 and 28.0 um on M6 beside the edge
of slice 2 and over the PHY's keep-out.  Its longest straight wire is
22 um, so the long-run factor does not reach it.

.. code-block:: text

   flow      16.8873  111.0684   61.7187  681.6504 ^ rebuffer4310/Y (BUFx2_ASAP7_75t_L)
                      115.4005   12.4961  694.1465 ^ hold5886/A (BUFx2_ASAP7_75t_R)
   sign-off  18.1343  119.5141   63.7017  689.5588 ^ rebuffer4310/Y (BUFx2_ASAP7_75t_L)
                      124.7926   14.2854  703.8442 ^ hold5886/A (BUFx2_ASAP7_75t_R)

The flow's extraction reads the net at 16.38 fF and sign-off's at
17.63 fF, almost all of the 1.25 fF on the two 22 um runs on M7.  The weak
driver meets about 94 um of wire, so each fF costs about 4.6 ps.  The
flow's timer was then given sign-off's wires, and its slack at each step
is listed below.

==================================================  ==========
Wires in the flow's timer                           Slack (ps)
==================================================  ==========
The flow's own, as the check reads them             35.4
The flow's, with ``net4310`` from sign-off's SPEF   29.7
The flow's, with the path's four data nets from     32.3
sign-off's SPEF
Sign-off's SPEF for every net                       33.0
Sign-off's own timing                               33.1
==================================================  ==========

The timer is therefore not the cause.  The net's ratio of flow to
sign-off capacitance, 0.93, lies within the spread of the top's nets of 10
to 30 fF, whose tenth and ninetieth percentiles are 0.95 and 1.10.  Over
the top the flow reads 6% more capacitance than sign-off, with 21% more to
ground and 19% less coupling.  Extraction settings written out in full
(coupling threshold, model and depth) and an exact extraction gave the
same 16.38 fF.  No change to the report follows from this without fitting
a factor to one net, so the endpoint stays listed in
``signoff/pending``.  A report that reads its wires from sign-off's
extractor was not tried.

The same sessions showed a warning of the flow's timer on the kit's fast
RVT library, which sign-off loads from the same file.  Its XOR2 and XNOR2
cells have a third group of arcs from A to Y that the slow library, to
which the cells are linked, lacks.  With both corners in one session the
timer passes that group by, on 216 cells of the top and 1,929 of the
slice.  A session on the top's final database of the release run shows
the two other groups timed at FF with the fast library's delays: on one
XOR2 (``_26536_``) the A to Y edges read 22.3 to 28.7 ps at FF and 49.1 to
60.6 ps at SS, and the hold path through it reads 21.6 ps there.  Only
the third group is left out.  Sign-off times each corner alone and passes
hold at FF on both levels.
