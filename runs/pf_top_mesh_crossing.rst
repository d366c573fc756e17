.. ======================================================================
.. pf_top_mesh_crossing.rst    Lower slices' mesh nets over the upper slices
.. ======================================================================

=======================================================
Runs R14 to R25: mesh nets of the lower slices on M7
=======================================================

1 Cause
=======

The whole sign-off run of R13 failed setup by 85 ps at SS on a lower
slice's mesh input and by 51 ps on a mesh output, with 83 pins over the
0.32 ns slew limit, all at the ends of the 604 nets that cross the upper
slices on about 295 um of M7.  The flow's own timing read -4.5 ps.

The sign-off run's parasitics of one such net (``net570``, from
``mesh3_req_data[38]``) hold the whole wire as one resistor of 3,687 Ohm,
with 7.4 fF to ground at each end and all of its coupling, 45 fF, at the
far end.  The flow's extraction splits the same wire into some 80
segments.  Timed in the layout tool on the sign-off parasitics, the wire
and the receiver took 236 ps, and the slew at the receiver was 473 ps.
The same net with its coupling cut to a quarter took 109 ps, with a slew
of 177 ps, so the coupling is the cause.

The coupling per micron of two parallel M7 wires longer than 50 um in the
sign-off parasitics of R13 depends on their distance as listed below.

==================  ===========  ===============
Distance (tracks)   Pairs        Coupling (fF/um)
==================  ===========  ===============
1                   55           0.119
2                   317          0.040
3                   233          0.019
4                   245          0.005
5                   243          0.000
==================  ===========  ===============

In R13 the ports stood at the slice pins' pitch of 0.192 um, three M7
tracks, but the router moved nets onto neighbouring tracks wherever an
M7 strap or a legalized end cell stood in the way: 83 nets had a neighbour
on the next track over more than 50 um.

2 Fix
=====

Each port of a lower slice now takes the M7 track nearest its slice pin,
but at least four tracks from the port before it and clear of the M7
straps, working outward from the spine (``flow/pf_top/pins.tcl``).  The
global placement stage places both end cells of each crossing net legally
with the net's pin under the port's track and fixes them there, staggered
over six rows (``flow/pf_top/global_place.tcl``).  The ports stand up to
23.5 um further from the spine than their slice pins, and the short nets
in the channel take up the difference.

The runs on the way are listed below.  Sign-off figures come from
``signoff run signoff/pf_top.toml --only slack,electrical`` on each layout,
functional mode at SS unless marked.  R14's sign-off run was stopped after
extraction, and its slews were read in the layout tool's timer on the
sign-off parasitics.

=====  ==========================================  ==========  ==========  ===========  ======
Run    Change                                      Flow WNS    Sign-off    Sign-off     Slews
                                                   (ps)        inputs      outputs      over
                                                               (ps)        (ps)
=====  ==========================================  ==========  ==========  ===========  ======
R13    (before)                                    -4.5        -85.0       -50.9        83
R14    ports three tracks apart, end cells left    -40.0       --          --           51
       to detailed placement
R15    R14 with a 0.16 um spacing rule on the      -209.9      --          --           --
       crossing nets
R16    R14 with the end cells fixed under the      -2.1        -55.2       +55.7        6
       tracks
R17    R16 with four tracks                        -12.9       -26.9       +47.1        0
R18    R17 without the clock ECO                   -31.8       -8.0        +11.8        0
R19    R17 with hold buffers taken off by the ECO  +1.1        +10.0       +47.1        0
R20    R19 with SLVT delay cells in the top's      +8.8        +10.7       +47.1        2
       register lag
R21    R20 with end cells kept on their tracks     +6.9        --          --           --
       before any shift
R22    R21 with twice the M7 spacing on every      -18.2       --          --           --
       crossing net
R23    R21 with five tracks between ports          -14.9       --          --           --
R24    R21 with the pairs on neighbouring tracks   +6.9        -3.2        --           0
       rerouted by the ECO
R25    R24 with an RVT delay cell again in the     +6.9        +5.8        +66.7        0
       clock ECO
=====  ==========================================  ==========  ==========  ===========  ======

In R14 the end cells were placed over the tracks for detailed placement to
make legal, which moved and mirrored them, and the router again put 51
nets beside a neighbour.  A spacing rule (R15) made the global router
reserve about five tracks a net, and 357 of the 605 nets left the straight
run.  With the end cells fixed (R16) six nets still took a neighbouring track
near their end cells, and those six failed by up to 55 ps.  With four
tracks between ports (R17) no crossing net has a neighbour on the next
track, and in R19 55 pairs stand two tracks apart and the rest further.

The misses of R17 were no longer on the crossing nets but on port paths
into the slices that carried up to four hold buffers, such as
``bank3_cmd_ready`` (-26.9 ps) and ``mesh0_req_data[48]`` (-16.9 ps), while
the flow read some 60 ps of hold slack at FF on them.  Hold is repaired
ahead of routing, on estimated wires.  Without the clock ECO (R18) the
lower slices' inputs gain 30 ps and their outputs lose it, and the upper
slices' hold-buffered inputs still miss.  R19 keeps the clock ECO and
takes hold buffers off every path with less than 20 ps of setup slack at
SS in the flow's timing, where the FF hold slack keeps 15 ps without them
(``flow/pf_top/eco.tcl``).  Eleven buffers came off 28 such paths.

R19's flat timing (``make flat-timing``) found the upper slices' registers
42.8 ps behind the top's at FF, against 30 ps.  The top's register lag was
built of RVT delay cells, which ran about twice as fast at FF as at SS,
while the slices' SLVT clock buffers ran about 1.4 times as fast.  With
SLVT delay cells (R20) the skew at FF fell to 28.5 ps, and flat timing's
misses from nine to seven.  In R20 one pair of crossing nets again lay on
neighbouring tracks, and both nets broke the slew limit (0.43 and
0.41 ns).  R21 keeps a blocked end cell on its track in a lower row
before it shifts it sideways, which still left one pair.  A spacing rule
on all crossing nets (R22) and five tracks between ports (R23) made the
routes longer.  R24 finds such pairs in the routed DEF in the ECO stage
and routes those nets again with twice the M7 spacing, which left none.
Its whole sign-off run met every timing check but one: setup at SS on
``mesh3_req_valid`` by -3.2 ps (2 endpoints).  The clock ECO's delay cell
had become SLVT with the register lag, which clocked the lower slices
some 6 ps earlier, and R25 puts the RVT cell back there.

3 Result
========

R25 is the layout that stands (commit ``18ddd99``), and its whole sign-off
run is recorded in *Runs R13, R25 and R28: whole sign-off of the top*.

.. code-block:: text

   R25 flow      final  func  slow  setup WNS   6.9 ps  hold WNS 47.1 ps
                 final  func  fast  setup WNS 127.2 ps  hold WNS 12.2 ps
   R25 ECO       604 M7 runs over 200 um, 2 nets beside a neighbour, rerouted;
                 53 hold buffers taken off 75 paths under 20 ps
   R25 sign-off  setup +5.8 ps at SS (u_slice2/bank_cmd_ready), output setup
                 +66.7 ps, hold +10.5 ps at FF, no pin over the slew limit
   R25 flat      every PHY pin met; setup and skew met (17.4 ps at FF);
                 hold -3.6 ps at FF on irq_error, -9.7 ps at FF in shift
                 mode on 39 AXI outputs

4 Not checked
=============

* R14 to R23 were built in folders of their own and are not kept.  Their
  sign-off runs covered only slack and the electrical limits, and most
  were stopped once functional mode at SS was read.  R21 to R23 had no
  sign-off run.
* The coupling table counts pairs of crossing nets only, not other wires
  beside them.
