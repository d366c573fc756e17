.. ----------------------------------------------------------------------
.. integration.rst    Notes for placing the filter in the die
.. ----------------------------------------------------------------------

========================
Probe filter integration
========================

1 Design
========

The probe filter is handed to chip integration as one hardened block,
``pf_top``, which contains its four slices and the die-to-die PHY.  It is
placed eight times on a compute die.  The block has one supply, a core
clock at 1.05 GHz, an AXI4-Lite register port on a divided clock, and its
own scan chains.  Its ports and registers are given in the interface
specification, and its structure, floorplan and budgets in the
specification.

2 Hand-off views
================

The views below are built by the Makefile from the routed databases of
both levels.

==================  ==========================================================
View                Contents
==================  ==========================================================
GDS                 the top with the four slices merged in, the PHY left as
                    a black box
LEF                 abstract of the top, with its pins, its obstructions on
                    M1 to M7 and its supply pins
Liberty             timing of the top at SS, TT and FF, each written in a
                    session of its own corner
Netlist             the final netlists of the top and of the slice
SPEF                parasitics of the top and of the slice, at each corner
SDC                 the top's constraints for the ``func`` and ``shift``
                    modes
PHY views           the LEF and the Liberty of the PHY (section 6)
Slice budgets       the port budgets of the slice, in the specification,
                    section 9.2
==================  ==========================================================

3 Placement in the die
======================

The top's first placement (run T3 of the run table) is 630.720 um wide
and 712.800 um tall, on an abstract of the placed slice.  The outline
follows the slice's and is final only with the routed slices.  The edges
of the top face the die as listed below.

=======  ==================================================================
Edge     Faces
=======  ==================================================================
North    the mesh, with the ``mesh*`` ports, and at its center ``clk``,
         ``aclken``, the AXI4-Lite ports, the resets, scan and
         ``irq_error``
West     the data-bank partitions of slices 0 and 2 (``bank0``,
         ``bank2``)
East     the data-bank partitions of slices 1 and 3 (``bank1``,
         ``bank3``)
South    the PHY, centered, whose link side the PHY's own views describe
=======  ==================================================================

The top uses M1 to M7 for signals and M8 and M9 for power, so the die
routes no signal over it.  The PHY needs an 8 um keep-out on every side.
Inside the top that keep-out is kept clear.  Along the south edge the die
must keep 8 um beyond the PHY free of cells and of wires below M8, unless
that edge of the top lies on the die's edge.

4 Supplies and bumps
====================

The block has one supply pair, VDD and VSS, at 0.7 V nominal (0.63 V at the
SS corner).  The top's grid runs up to M9 and is fed from bumps placed
over it, at the pitches below, which are assumptions of the project that
the die's bump plan must meet or better.

================  ===========  ===================================================
Area              Bump pitch   Arrangement
================  ===========  ===================================================
Over the PHY      40 um        two rows of four, VDD and VSS alternating, about
                               37.5 mA per VDD bump (estimate)
Rest of the top   80 um        VDD and VSS alternating
================  ===========  ===================================================

The static IR drop within the block is held to 2% per rail, 0.5% in the
slice and 1.5% at the top, counted from the bumps.  The drop in the
package and the bumps themselves is outside that figure.  The PHY draws
150 mA through M8 straps, and the SRAMs draw 3.0 mA for each 256x128 and
1.8 mA for each 256x64 macro.

5 Clocks and resets
===================

The die must provide the clocks, resets and test controls below.

=============  ================================================================
Input          Requirement
=============  ================================================================
``clk``        1.05 GHz (952 ps), into the center of the north edge.  The
               block builds its own tree, and its PHY's clock pin hangs
               from that tree.
``aclken``     high in every second ``clk`` cycle, within 500 ps of the
               ``clk`` edge.  The die's AXI clock rises on the ``clk`` edge
               after the edge on which ``aclken`` is sampled high, and the
               block's AXI4-Lite ports are in phase with that clock.
``rst_n``      core reset, asynchronous, active low, held for at least
               three ``clk`` cycles.  It must be asserted only together
               with a reset of every cache that the filter tracks (the
               local cores, the data banks, and the lines that remote dies
               hold from this die).  It also resets the link, and the link
               partner must drop its credits and outstanding messages.
``rst_axi_n``  AXI reset, asynchronous, active low, held for at least three
               ``clk`` cycles.  It can be asserted alone, and resets only
               the AXI4-Lite interface.
``scan_en``    scan shift enable, 0 in functional operation
``test_mode``  1 in test, 0 in functional operation
=============  ================================================================

The core reset enters five two-flop synchronizers on ``clk``, one for the
top's own logic and one beside each slice's reset pin, and the AXI reset
enters one more.  The port is bounded at one ``clk`` period to the first
stage of each.  Because each synchronizer resolves the asynchronous edge
on its own, a slice can leave reset one cycle after another.  Each slice
clears its arrays for 256 cycles after its own release before its readies
rise, and the STATUS register shows each slice ready as it comes up.

The AXI4-Lite budgets of 950 ps count against the AXI clock, and the other
budgets against ``clk``, as the specification, section 9.1, lists.

6 PHY
=====

The PHY belongs to another team and is a black box in the block.  Its
views are written by the project from the figures below, and the PHY's own
views must be checked against them when they arrive.

==========================  ====================================================
Figure                      Value
==========================  ====================================================
Outline                     140 x 70 um, centered on the block's south edge
Signal pins                 on M5 along its north side (the interface
                            specification, section 9.1)
Supply pins                 on M8
Obstruction                 M1 to M7 over the whole outline
Keep-out                    8 um on every side
Receive data                valid 620 ps after the PHY's clock edge, earliest
                            change 100 ps after it
Transmit data               due 620 ps before the next edge, held 50 ps after
                            it
Timing corners              SS, TT and FF, with equal figures
Current                     150 mA
Reset                       ``rx_valid`` and ``tx_credit`` low while in reset
==========================  ====================================================

The earliest receive change and the transmit hold are assumptions of the
project.  Equal figures at every corner are derated by 10% in sign-off, as
for a typical-only view.

7 Scan
======

The block has 20 scan chains on ``scan_in[19:0]`` and ``scan_out[19:0]``.
Chains 0 to 15 run through the slices, four in each, and chains 16 to 19
through the top's own registers.  Shift runs at 100 MHz with ``scan_en``
and ``test_mode`` at 1.  In test mode ``tx_valid`` is held low, the PHY is
held in reset, and the AXI clock gate passes every ``clk`` edge.  The
chain lengths are given by the scan report of each level's clock tree
stage.

The scan budgets at the block's ports are listed below.  In functional
mode the scan pins carry no data, and their small budget leaves the top's
route to a lower slice's scan pins its time.

===========================  ====================  ====================
Ports                        Functional mode       Shift mode
===========================  ====================  ====================
``scan_in``, ``scan_out``    100 ps                5,000 ps
``scan_en``, ``test_mode``   0, static             1, static
===========================  ====================  ====================

``scan_en`` and ``test_mode`` change only between tests, under the shift
clock.  The block's own flow times their paths over ten ``clk`` periods.

The slices' own scan pins are budgeted at 400 ps inside the block (the
specification, section 9.2).

8 Open points
=============

The point below is open at hand-off.

* The data-bank commands and the mesh probes of a remote requester (agent
  8 to 11) carry in their txn field the index of the agent's remote
  request table entry, not the die's own txn.  Only the probe flits that
  the agent sends over the link carry the die's txn.  The die's data path
  must map such an index back to the remote die's transaction through the
  agent before it returns data, and the block has no port for that yet.

9 Estimates
===========

The outline, cell counts, insertion delay, power and IR drop of the first
full pass are in the run records.  The block is not signed off yet, as
the pending list of the sign-off configuration says.  The top's timing
meets in its whole sign-off run (run R25: setup +5.8 ps at SS, hold
+10.5 ps at FF), and its views are those of that layout.  Its static IR
drop rests on the project's own check (1.22% in the top), because the
sign-off command models each slice's current at one node.  The SRAM
timing rests on a typical-only view, and the PHY's timing on views that
the project wrote.
