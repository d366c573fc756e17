.. ----------------------------------------------------------------------
.. integration.rst    Notes for placing the filter in the die
.. ----------------------------------------------------------------------

========================
Probe filter integration
========================

1 Design
========

The probe filter is handed to chip integration as one hardened block,
``pf_top``, which contains its four slices (``pf_slice``, hardened on
their own) and the die-to-die PHY.  It is placed eight times on a compute
die.  The block has one supply pair, a core clock at 1.05 GHz, an
AXI4-Lite register port on a divided clock, and 20 scan chains.  Its
ports and registers are given in the interface specification, and its
structure, floorplan and budgets in the specification.  The hand-off is
release 1.2, whose layouts are run S31 of the slice and run R35 of the
top, built and signed off by one ``make signoff`` run of commit
``81cdebd`` from a clean clone.

That run passes the slice's 28 checks and the top's 30.  The top meets
setup by 8.5 ps at SS and hold by 10.7 ps at FF, holds every port
register within 32.4 ps of the mean clock arrival against a limit of
47.6 ps, and reads a static drop of 1.40% on VDD and 1.09% on VSS against
1.5%.  The same run adds the project's own checks, whose results are
given in the sections below.  Figures below that name S31 or R35 come
from those runs and change with a new run.

2 Hand-off views
================

``make handoff`` builds every view below from the committed sources and
the final layouts, into ``build/handoff``.  Nothing that it writes is
committed.  The first line of each file names its make target, the
script that wrote it and the layout that it came from, in the comment of
its format.  GDS has no comment, so this table names its source.  The
file ``build/handoff/sha256sums.txt`` lists the checksum of each file of
one build.

The views are listed below.  SS is 0.63 V and 100 C, TT 0.7 V and 25 C,
and FF 0.77 V and 0 C, the kit's corners.

=====================================  ==============  ==============  ===========
File                                   Make target     Corner or mode  Run
=====================================  ==============  ==============  ===========
``pf_top/pf_top.gds``                  ``handoff``     --              R35 on S31
``pf_top/pf_top.lef``                  ``handoff``     --              R35
``pf_top/pf_top_{ss,tt,ff}.lib``       ``handoff``     SS, TT, FF      R35 on S31
``pf_top/pf_top.v``                    ``handoff``     --              R35
``pf_top/pf_top_{ss,tt,ff}.spef``      ``handoff``     SS, TT, FF      R35
``pf_top/pf_top.func.sdc``             ``handoff``     ``func``        R35
``pf_top/pf_top.shift.sdc``            ``handoff``     ``shift``       R35
``pf_top/pf_top.flow.sdc``             ``handoff``     flow            R35
``pf_slice/pf_slice.gds``              ``handoff``     --              S31
``pf_slice/pf_slice.lef``              ``handoff``     --              S31
``pf_slice/pf_slice_{ss,tt,ff}.lib``   ``handoff``     SS, TT, FF      S31
``pf_slice/pf_slice.v``                ``handoff``     --              S31
``pf_slice/pf_slice_{ss,tt,ff}.spef``  ``handoff``     SS, TT, FF      S31
``pf_slice/pf_slice.func.sdc``         ``handoff``     ``func``        S31
``pf_slice/pf_slice.shift.sdc``        ``handoff``     ``shift``       S31
``pf_slice/pf_slice.flow.sdc``         ``handoff``     flow            S31
``views/d2d_phy.lef``                  committed       --              --
``views/d2d_phy_{ss,tt,ff}.lib``       committed       SS, TT, FF      --
``models/d2d_phy.sv``                  committed       --              --
Slice budgets                          specification,  ``func``        R35 on S31
                                       section 9.7
=====================================  ==============  ==============  ===========

The views of releases 1.0 and 1.1 are built in the same way by ``make
handoff`` at their commits, ``9e67431`` and ``c73b9cc``.

The top's GDS contains the four slices' layout.  The SRAMs and the PHY
stay empty cells of their own names, because the kit gives the SRAMs as
abstracts only and the PHY's layout belongs to its team, so the die's GDS
merge must fill all three.  The abstracts are written with every layer
that the level uses blocked over its whole outline.  Each Liberty is
written in a session that loads its one corner, from constraints without
driving cells.  The top's Liberty, netlist and parasitics hold the top's
own cells and wires, and time each slice by the slice's Liberty.  A flat
analysis reads ``pf_slice.v`` for each copy and the slice's parasitics
with ``read_spef -path u_slice0`` to ``u_slice3``.  The constraints of
each mode are those that sign-off reads, written out with every port
budget resolved against its reference register (section 6).  The flow
mode is the implementation flow's own, with ``scan_en`` and
``test_mode`` left free.

``make check-views`` compares the views with the layouts that they came
from, where sign-off does not.  Its results are listed below with the
runs whose views they read, from the copies that ``make handoff`` wrote.

=========================  ==============================================  ========
Check                      Result                                          Status
=========================  ==============================================  ========
Top abstract against GDS   R35: outline 621.216 x 697.680 um in both;      pass
                           1,601 signal pins equal in name, layer and
                           position; 119 M9 straps of each supply on
                           metal
Slice abstract against     S31: outline 280.152 x 280.260 um; 706 signal   pass
GDS                        pins; 52 M6 supply pins of each net equal
Liberty against routed     R35 on S31: 72 arcs at SS, TT and FF, the       pass
timing                     setup and hold of 3 inputs and the clock to
                           output of 3 outputs of each level, matched
                           with setup and hold equal and clock to output
                           within -0.6 to +0.8 ps as the level above
                           reads it, against 2 ps
=========================  ==============================================  ========

3 Placement in the die
======================

The top is 621.216 um wide and 697.680 um tall (run R35).  Its pins and
the die partitions that its edges face are listed below.

=====  ===========================================  =====  ===================================
Edge   Pins                                         Layer  Position (um)
=====  ===========================================  =====  ===================================
North  ``mesh0*``, ``mesh1*``                       M5     x = 211.3 to 280.8 and 340.1 to
                                                           409.6
North  ``mesh2*``, ``mesh3*``, on tracks of their   M7     x = 187.8 to 280.8 and 340.1 to
       own over the upper slices                           433.2
North  ``clk`` (centre), ``aclken``, ``axi_*``,     M5     x = 288.1 to 331.9, ``clk`` at
       ``rst_n``, ``rst_axi_n``, ``scan_*``,               310.6
       ``test_mode``, ``irq_error``
West   ``bank0*``, facing slice 0's data banks      M4     y = 521.9 to 531.9
West   ``bank2*``, facing slice 2's data banks      M4     y = 230.3 to 240.3
East   ``bank1*``, ``bank3*``                       M4     as on the west edge
South  none; the PHY's link side                    --     --
=====  ===========================================  =====  ===================================

The layers of each level are listed below.  The top's abstract blocks
M1 to M9 over its whole outline, so the die routes nothing over the
block, and its supply reaches the block only through bumps on the block's
M9 straps.

=====  =============  ===========  =================================  ==================
Level  Signals        Power        Abstract blocks                    Supply pins
=====  =============  ===========  =================================  ==================
Slice  M1 to M6       M1 to M6     M1 to M6 over the outline          52 per net on M6
Top    M1 to M7       M1 to M9     M1 to M9 over the outline          119 per net on M9
=====  =============  ===========  =================================  ==================

4 Clocks
========

The die must provide the clocks below.

=============  ================================================================
Input          Requirement
=============  ================================================================
``clk``        1.05 GHz (952 ps), into the centre of the north edge.  The
               block builds its own tree, and its PHY's clock pin hangs
               from that tree.
``aclken``     high in every second ``clk`` cycle, within 500 ps of the
               ``clk`` edge.  The die's AXI clock rises on the ``clk`` edge
               after the edge on which ``aclken`` is sampled high, and the
               block's AXI4-Lite ports are in phase with that clock.
Scan shift     ``clk`` at 100 MHz (10 ns) with ``scan_en`` and ``test_mode``
               at 1.  The AXI clock gate then passes every ``clk`` edge.
=============  ================================================================

The block's mean clock arrival at its registers, counted from the edge
at the ``clk`` pin, is listed below from the whole sign-off run of R35.
It sets the port timing reference of section 6.

=========================  ========  ========  ========
Registers                  SS        TT        FF
=========================  ========  ========  ========
``clk``                    487.9 ps  394.4 ps  347.2 ps
``axi_clk``                455.3 ps  364.2 ps  317.4 ps
=========================  ========  ========  ========

The slices' registers are clocked with the top's, 15.6 ps after them at
SS and 10.5 ps after at FF in the flat timing of R35.

5 Resets
========

The die must provide the resets and test controls below.

=============  ================================================================
Input          Requirement
=============  ================================================================
``rst_n``      core reset, asynchronous, active low, held for at least five
               ``clk`` cycles (the interface specification, section 7.4).  It
               must be asserted only together with a reset of every cache
               that the filter tracks (the local cores, the data banks, and
               the lines that remote dies hold from this die).  It also
               resets the link, and the link partner must drop its credits
               and outstanding messages.
``rst_axi_n``  AXI reset, asynchronous, active low, held for at least five
               ``clk`` cycles (the interface specification, section 7.4).  It
               can be asserted alone at any time, and resets only the
               AXI4-Lite interface.  It must be asserted at power-on with
               ``rst_n``, because the AXI interface's handshake and response
               registers are reset by it alone.  With ``rst_n`` alone the
               port can start by answering a write that was never sent, or
               refuse its first access.
``scan_en``    scan shift enable, 0 in functional operation
``test_mode``  1 in test, 0 in functional operation
=============  ================================================================

A core reset clears the directory, which is correct only because every
cache that the filter tracks is reset with it.  It runs in the order
below.

1. From the first ``clk`` edge after the synchronized reset asserts,
   every valid and ready of the core domain's ports is low.
2. The AXI interface stops accepting at its next ``axi_clk`` edge, and a
   transaction that it holds is answered with SLVERR.
3. The core logic, the PHY and each slice are held in reset.
4. After release each slice writes every set as invalid, which takes 256
   cycles, and only then do its readies rise.

The core reset enters five two-flop synchronizers on ``clk``, one for the
top's own logic and one beside each slice's reset pin, and the AXI reset
enters one more.  The port is bounded at one ``clk`` period to the first
stage of each.  The synchronizers have no asynchronous reset, so each one
can miss the first ``clk`` edge of a reset, and a slice can enter or leave
reset one cycle after another.  The minimum of five cycles still gives
every synchronizer four edges of a core reset, and lets an AXI reset reach
the interface's registers by the first ``axi_clk`` edge after it ends.
The STATUS register shows each slice ready as it comes up.  An AXI reset
alone keeps the configuration, status and counters, and core traffic goes
on.

6 Port budgets
==============

The external budgets of the block are listed below.  They are those of
the specification, section 9.1, and the minimum delays are 0 ps.

===========================  ===========  ===========  ============  ==============
Ports                        Clock        Input delay  Output delay  Shift mode
===========================  ===========  ===========  ============  ==============
``mesh*``                    ``clk``      430 ps       430 ps        5,000 ps
``bank*``                    ``clk``      380 ps       380 ps        5,000 ps
``axi_*``                    ``axi_clk``  950 ps       950 ps        5,000 ps, clk
``aclken``                   ``clk``      500 ps                     5,000 ps
``scan_en``, ``test_mode``   ``clk``      500 ps                     1, static
``scan_in``, ``scan_out``    ``clk``      100 ps       100 ps        5,000 ps
``irq_error``                ``clk``                   500 ps        5,000 ps
``rst_n``, ``rst_axi_n``     none         952 ps max                 5,000 ps
===========================  ===========  ===========  ============  ==============

A budget counts from the mean clock arrival at the block's registers of
its clock (section 4), not from the edge at the ``clk`` pin.  The die
must deliver an input at most the input delay after the edge reaches
that mean, and hold it until that edge.  The block leaves the output
delay of the period, before the next edge reaches that mean, for the
die's path from an output, and holds the output until that edge.  The
die's registers at these ports must therefore be clocked with the
block's, and the die's tree must lead the block's ``clk`` pin by the
block's insertion delay.

The constraints of each mode name one register of each clock as the
reference for its budgets.  In ``func`` these are
``u_agent.u_probe_table.stage_data[14]`` for ``clk`` and
``u_axi_slave.axi_rdata[16]`` for ``axi_clk`` (run R35), whose arrivals
lie nearest the mean of their clock's registers on the routed tree.  The
resets are asynchronous.  Their delay to the first synchronizer stage is
bounded at one ``clk`` period, with no hold check.  ``scan_en`` and
``test_mode`` change only between tests, under the shift clock.

The slice's own budgets are derived in the specification, section 9.2,
and compared with the top of R35 in section 9.7.

7 PHY
=====

The PHY belongs to another team and is a black box in the block.  Its
views are written by the project (the specification, section 9.3), and
the PHY's own views must be checked against them when they arrive.  Its
placement and supply are listed below.

==========================  ====================================================
Figure                      Value
==========================  ====================================================
Outline                     140 x 70 um, orientation N, lower left corner at
                            (240.204, 1.080) um, 0.4 um west of the block's
                            centre line (run R35)
Signal pins                 520 on M5 along its north side, facing the block
Supply pins                 8 VDD and 8 VSS straps on M8, fed from the block's
                            M9 straps above them
Keep-out                    8 um on every side, free of cells and of wires
                            below M8
Bumps over it               21 (11 VDD, 10 VSS) in three rows of seven at
                            20 um, the nets alternating, so each net's bumps
                            are 40 um apart (an assumption of the project)
Current                     150 mA
Reset                       ``rx_valid`` and ``tx_credit`` low while in reset
==========================  ====================================================

The PHY stands 1.08 um above the block's south edge, so its keep-out
reaches 6.92 um beyond that edge, from x = 232.204 to 388.204 um.  The
die must keep that strip free of cells and of wires below M8, unless the
block's south edge lies on the die's edge.  Inside the block the keep-out
is kept clear, and no wire of the block below M8 passes over the PHY.

8 Power
=======

The block has one supply pair, VDD and VSS, at 0.7 V nominal (0.63 V at
the SS corner).  Its grid runs up to M9 and is fed from bumps on the M9
straps, 509 of them at a pitch of 40 um (VDD and VSS alternating 20 um
apart along a row) and the 21 over the PHY, 266 VDD and 264 VSS bumps in
all.  The bumps are assumptions of the project that the die's bump plan
must meet or better.

The loads that the analyses used at 0.7 V are listed below.  VDD and VSS
each carry the whole current.

============================  =====  ====================  =======================  ===============
Load                          Count  Each                  Total                    Source
============================  =====  ====================  =======================  ===============
Slice, on the workload        4      164.9 mW (235.6 mA)   659.6 mW                 slice sign-off,
                                                                                    S31
PHY                           1      150 mA (105 mW)       105.0 mW                 requirements
Top's own cells and SRAMs     --     --                    28.4 mW                  top sign-off,
                                                                                    R35
Block                         --     --                    793.0 mW, 1.13 A         top sign-off,
                                                                                    R35
============================  =====  ====================  =======================  ===============

Each 256x128 SRAM adds 3.0 mA and each 256x64 SRAM 1.8 mA to its Liberty
power, 96 and 20 of them in the block.  The static IR drop within the
block is held to 2% per rail, shared as 0.5% in the slice and 1.5% in
the top because their drops add.  The drop in the package and the bumps
is outside that figure.  The measured drops are listed below.

=====================  =====  ===================  ===================  ===========
Where                  Limit  VDD                  VSS                  Run
=====================  =====  ===================  ===================  ===========
Within a slice         0.5%   0.44% (3.1 mV)       0.49% (3.4 mV)       S31
Within the top         1.5%   1.40% (9.8 mV)       1.09% (7.6 mV)       R35
At the slices' pins    1.5%   1.20%                1.09%                R35
At the PHY's pins      1.5%   1.40%                0.85%                R35
Through a slice        2%     1.69%                1.58%                R35 on S31
=====================  =====  ===================  ===================  ===========

The top's figures at the pins come from the project's own IR check.  It
runs in OpenROAD, the solver that sign-off uses, from sign-off's feed
points on the M9 straps under each bump, and draws each slice's and the
PHY's current at their supply pins as sign-off does.  It leaves out the
top's own cells, about 4% of the block's power.  Sign-off's own drop
check, in the whole sign-off run of R35, reads 1.40% (9.81 mV at the
PHY) on VDD and 1.09% (7.63 mV at slice 3) on VSS.  On VDD the drop is
worst at the PHY's supply pins, which only the bumps over the PHY feed.
All of these figures rest on the assumed bumps and are estimates.

9 Scan
======

The block has 20 scan chains on ``scan_in[19:0]`` and ``scan_out[19:0]``,
listed below.  Shift runs at 100 MHz with ``scan_en`` and ``test_mode``
at 1.  In test mode ``tx_valid`` is held low, the PHY is held in reset,
and the AXI clock gate passes every ``clk`` edge.

==========  =============================================  =========================
Chains      Registers                                      Length
==========  =============================================  =========================
0 to 15     slice N holds chains 4N to 4N+3                3,674, 3,674, 3,674 and
                                                           3,675 in each slice (S31)
16 to 19    the top's own registers                        1,588, 1,588, 1,588 and
                                                           1,589 (R35)
==========  =============================================  =========================

In functional mode the scan pins carry no data, and their small budget
leaves the block's route to a lower slice's scan pins its time.
``scan_en`` and ``test_mode`` are held constant in both sign-off modes,
and the block's own flow times their paths over ten ``clk`` periods.

10 Estimates
============

The figures below rest on assumptions or on views that are not the
final ones, and are estimates.

* Every timing figure of a path through an SRAM, whose Liberty is a
  typical view only and is derated by 10%.
* Every timing figure of a PHY path, including its +7.8 ps of flat setup
  at SS and +19.3 ps of hold at FF in R35, because the PHY's views are
  the project's.
* The IR drops and the current at each bump, which rest on the assumed
  bumps, on the currents of the requirements for the SRAMs and the PHY,
  and on the workload's activity for the logic.
* The power of the block, whose activity comes from a run without cell
  delays.

11 Open points
==============

The points below are open at hand-off.

* The data-bank commands and the mesh probes of a remote requester (agent
  8 to 11) carry the index of the agent's remote request table entry as
  their txn, as the interface specification (section 9.3) states.  The
  die's data path must map such an index back to the remote die's
  transaction through the agent before it returns data, and the block has
  no port for that yet.
* The flow's own timing report of the top does not agree with
  sign-off's.  On R35 it reads -76.2 ps at SS on
  ``mesh3_probe_data[28]``, where it times the path against the slice's
  budget and sign-off reads +78.0 ps, and at ``u_phy/tx_data[36]`` it
  reads 3.0 ps more setup slack than sign-off, against the 2 ps that
  ``make signoff`` allows.  Both items are listed in ``signoff/pending``.
  The layout is judged by sign-off's figures, which are those given
  above.
