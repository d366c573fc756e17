.. ======================================================================
.. pf_top_placement.rst    Top placement on the routed slice's views
.. ======================================================================

=======================================
Runs T1 to T6: top placement on views
=======================================

1 Runs
======

The top was placed on the views that the slice's flow writes from its
routed database (one lookup bank, 285.174 x 285.120 um, Liberty at SS, TT
and FF), with ``make pf_top.place pf_top.timing`` on four threads.  Runs
T1 to T5 used the views of the slice RTL at commit ``73038fd``, and runs
T6 and T7 those of ``55fb91e``.  The views were copied out of the
slice's build folder and given to make as ``SLICE_VIEWS``, so that the
top's stages did not rebuild the slice.  Timing is in functional mode at
SS, with an ideal clock and a 40 ps clock slew, on the placement estimate
in run T1 and on the stage's global route from run T2 on.

Before the tree the timer reads the least and greatest clock tree path of
the slice's view as the latency of its clock pin, negative, so that the
slice's own registers are clocked with the top's (about -292 ps at launch
and -223 ps at capture).  The slice's insertion delay is therefore
accounted without a ``set_clock_latency``, and none is set.

2 Cause
=======

Every failing endpoint of run T1 was a mesh port of a lower slice.

.. code-block:: text

   mesh2_probe_data[17]   -73.7 ps   u_slice2 at 262.1, 8 repeaters, port at 565.7
   u_slice3/mesh_req_data -38.9 ps   port at 430, 8 repeaters, pin at 716.5

A lower slice's mesh pins face the channel and its ports stand straight
above them on the north edge, 300 um away across the upper slice.  The
placement estimate prices every wire at the kit's mix of layers, so
repair cut each net into 40 um pieces, and the placer could put those
pieces only in the spine.  The nets then ran 470 um with eight BUFx6f,
270 ps, where the budget leaves 230 ps for outputs and 247 ps for inputs.

3 Fixes
=======

* The global placement stage finds, by query, the mesh nets of every
  slice with another slice above it.  Each switching net gets a cell of
  its own in the channel beside the pin (a BUFx12f driver for an output,
  a BUFx4f receiver for an input), its port buffer stands in the north
  margin over the pin, and the wire between the two is marked as not to
  be touched, so that it runs whole on M7 over the upper slice.  The
  placer may spread these cells, so each goes back over its pin after
  global placement, for detailed placement to make legal.
* The top's placement stage repairs setup on a global route, which it
  keeps, since the M7 wires are a third faster than the estimate says.
* The receivers were added in run T4: an input's slice pin loads 10 to
  21 fF, and the whole wire gave edges of 350 to 440 ps at those pins.
* The synchronizer that drives each slice's ``rst_n`` is held in a
  box 5 um deep beside the pin, found by walking back from the pin to the
  second register (the pin's budget is 150 ps).
* Twice the width for those wires (run T5 on M5 to M7, run T7 on M7
  alone) made the router take M3 and M4 down the spine instead, and was
  dropped.

4 Before and after
==================

The runs are listed below.

===  ==========================================  ===========  ==========
Run  Change                                      WNS (ps)     TNS (ps)
===  ==========================================  ===========  ==========
T1   real views, stock placement stage           -77.7        -5,540
T2   whole M7 wires, repair on a global route    -155.8       -2,415
T3   channel cells and port buffers over pins    +3.0         0
T4   receivers in the channels                   +35.1        0
T5   M5 to M7 at twice the width                 -232.3       -4,899
T6   T4, north margin 14 um, views of 55fb91e    +18.9        0
T7   T6 with M7 alone at twice the width         -162.1       -3,599
===  ==========================================  ===========  ==========

In run T2 the channel driver and the port buffer of the worst net stood
3 um from the spine, and the router took M3 and M4 down the spine rather
than M7.  Run T6 is the placement of the routed run R2 (*Runs R1 and R2: first top routes*).
Hold before the tree is -5.2 ps at SS and -8.0 ps at FF, and is judged
after the tree.

5 Budgets between the levels
============================

The figures of the slice's mesh ports, as timed at the top, are shown
below, from run T4.

==================================  ========  ===================================
Figure                              Value     Note
==================================  ========  ===================================
Slice output valid after its clock  262 ps    budget 322 ps (600 ps output delay)
Top's time for a lower slice's      230 ps    after the 430 ps outside and 30 ps
output route                                  of uncertainty
Top's time for a lower slice's      247 ps    the slice's setup arc gives back
input route                                   21 ps of its 322 ps
Slice input pin load                10-21 fF  ``mesh_rsp_in_data``, no buffer
                                              beside the pin
==================================  ========  ===================================

6 Open
======

* The slice's outline is still 285 um, with the single lookup bank at
  61% utilization.
