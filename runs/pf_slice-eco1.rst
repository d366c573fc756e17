.. ======================================================================
.. pf_slice-eco1.rst    Release 1.1: functional ECO of the slice
.. ======================================================================

==========================================
Release 1.1: functional ECO of the slice
==========================================

1 Change
========

In release 1.0 a read whose directory set is full with no eligible
victim sets its queue entry's wait, and any release of a conflict buffer
entry clears it.  The return of the read's own two reserved entries, when
its lookup decides to wait, is such a release, so the read is looked up
again about every seven cycles.  With exactly two entries free each of
those lookups reserves both, and reads to other sets wait until some entry
is freed.  The interface specification, section 5.8, now states the
waiting rule of release 1.1: the wait ends when an acknowledgement frees
an entry, in any set, and the read holds no reservation while it waits.

The RTL change, ``eco/pf_slice-eco1.rtl.patch``, touches three files.
The conflict buffer gives the request queue ``freed``, the OR of its two
acknowledgement ports' releases of last cycle, which it already formed
for its count of free entries.  The queue's wait flags and its release
history take ``freed`` in place of the OR of all 64 released entries.
The frozen RTL of release 1.0 stays in ``rtl/``, and make applies the
patch to a copy in ``build/pf_slice_eco1/src``.

2 ECO stage
===========

The copy is synthesized with the slice's own script and settings.
``eco/netlist_patch.py`` then simulates the routed 1.0 netlist and the new
one on 6,144 patterns, in six blocks with different chances of a 1 on
each register and input, and compares every register's next state.  In
run S24 it found the 17 changed registers expected: the 16 wait flags and
the first bit of the release history.  It then searched their fan-in in
the 1.0 netlist for one net whose new function gives all 17 their new
next state, and found ``_043222_``, the inverse of the OR of all
releases, which feeds only those registers.  Its loads move to the
inverse of ``freed``, built from 17 cells of the new netlist whose inputs
are nets that the 1.0 layout already has.  The 20 gates of the old OR are
left without a load and removed.

The stage ``eco/pf_slice-eco1.tcl`` works on the 1.0 slice's routed
database.  It places each new cell at the mean of its neighbours, and
legalizes the new cells alone, with every other cell locked.  It routes
the nets whose pins changed, 132 in the stage's count, by incremental
global and detailed routing, and adds fill.  A first try that copied the
changed registers' whole cones from the new netlist added 73 cells and
missed setup by 39 ps at SS on ``mesh_req_valid`` to the wait flags,
because the new netlist placed the request's write term earlier in the
cone.  The single rectified net keeps the 1.0 structure of those paths.

The stage repeats exactly: CI's build of commit ``d98f376``, from a clean
checkout, gave the same final DEF of the ECO slice (SHA-256 beginning
``afb3332d``) as the build of S24, and the 1.0 DEFs of both levels as
release 1.0 (``3d8321ac`` and ``2a69ea4a``).  That CI run passed every
step in 23 minutes.

The ECO netlist is proved equal to the patched RTL
(``make equivalence-pf_slice_eco1``): the RTL against the new synthesized
netlist in 11 s, and that netlist against the ECO netlist, register by
register, in 3 s.

3 Sign-off of the ECO slice
===========================

Sign-off of ``signoff/pf_slice-eco1.toml``, whose ``[frozen]`` table holds
ports, clock tree, placement, pins, pin order and outline to the 1.0
final database with the 20 removed gates listed, passed every check of
run S24 but ``record``, which needs the configuration's first run with
``--record``.  The figures of release 1.0 (run S23) and of the ECO are
shown below, both from whole sign-off runs.

==============================  ==================  ==================
Figure                          1.0 (S23)           1.1 (S24)
==============================  ==================  ==================
Setup slack, SS                 +12.8 ps            +12.8 ps
Hold slack, FF                  +10.5 ps            +10.5 ps
Power at TT, workload           161.36 mW           161.36 mW
IR drop, VDD and VSS            0.46%, 0.45%        0.46%, 0.45%
Cells placed, with taps         75,854              75,851
Cells added, removed            --                  17, 20
Cells resized, moved            --                  0, 0
Nets rerouted                   --                  158
DRC and LVS                     pass                pass
Mutants, all and control        96.7%, 90.0%        96.7%, 90.0%
Coverage, lines and branches    99.4%, 99.1%        99.4%, 99.1%
==============================  ==================  ==================

The goals of the ECO's configuration bound the change: at most 20 cells
added, 24 removed, none resized or moved, and 190 nets rerouted.  The
slice's abstract is unchanged, and its Liberty views differ from those of
1.0 by less than 0.2 ps in a few table entries.

The project's own checks of release 1.1 pass, each run on its own with
the targets of ``eco/eco.mk``.  Their results are listed below.

===========================  =================================================
Check                        Result
===========================  =================================================
Floorplan and keep-out       20 of 20 at the slice, 27 of 27 at the top with
                             the ECO slice's abstract
Scan shift                   the slice's 4 chains and the top's 20, lengths as
                             in 1.0, since the ECO leaves every register alone
Four-state                   no unknown control output after reset at either
                             level
Flat timing                  +14.0 ps setup at SS, +9.3 ps hold at FF, every
                             PHY path met, skew across the levels 22.5 ps at
                             FF, as with the 1.0 slice
IR at the PHY and through    1.40% VDD and 0.85% VSS at the PHY, 1.64% and
the slices                   1.53% through a slice, with the ECO slice's power
Flow against sign-off,       setup -1.5 ps and hold +1.3 ps at worst over
slice                        sign-off's 50 worst endpoints (at most 2 ps)
===========================  =================================================

Only the slice budgets changed, as the specification's section 9.7
describes.  The comparison of the top's flow with its sign-off on the ECO
slice was not run.

The top with the ECO slice, run R29, is the routed top of release 1.0
with the ECO slice's views, GDS and RTL (``signoff/pf_top-eco1.toml``).
Its sign-off passed 29 checks, among them levels on the slice's run S24,
slack (+19.2 ps setup at SS, +9.5 ps hold at FF, as in 1.0), DRC, LVS,
IR and the top's bench and mutants.  It failed two checks of its first
configuration, whose ``[frozen]`` table named the 1.0 final DEF as start:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 67 s
           error run: frozen.start is the final layout itself
   ERROR goals        1 of 4 items passed

The top's DEF is the 1.0 one itself, so the table was removed.

Both configurations were then signed off under the release bars in the
release run of commit ``c73b9cc``, from a clean checkout, with the ECO's
testbench in the slice's bench, mutant and gate-level checks.  The ECO
slice passed 30 checks and the top with it 31, with every recorded
figure as above (*Release 1.1: sign-off of commit c73b9cc*).

4 The failing case
==================

The slice testbench's run ``waiting`` (seed 20) sets up the case of
section 5.8.  The completions of 24 reads of one set and of 38 reads of
other sets are withheld, which leaves exactly two conflict buffer entries
free, and a read of the full set then waits while reads and an eviction
of other sets arrive.  The run's checks that release 1.0 also meets are
in ``tb/``, and all 12 slice runs pass with them on the 1.0 RTL.  The
checks of the 1.1 rule are in ``eco/pf_slice-eco1.bench.patch``, which
make applies with the RTL patch.  The outcomes below are from Verilator
runs of the bench with and without that patch.

==========================  ==================================  ===========
Bench, RTL                  Result                              Runs passed
==========================  ==================================  ===========
1.0 bench, 1.0 RTL          pass                                12 of 12
1.1 bench, 1.0 RTL          fail                                10 of 12
1.1 bench, 1.1 RTL          pass                                12 of 12
==========================  ==================================  ===========

The first failure of each failing run on the 1.0 RTL is shown below.

.. code-block:: text

   FAIL  waiting seed 20: BENCH FAIL read waiting beside exactly two free
         entries, read of another set: not answered in cycle 7 after its
         transfer beside a read that waits for a victim (first output -1,
         response -1) (cycle 484, test waiting)
   FAIL  protocol seed 2: BENCH FAIL 61 conflict buffer entries in use
         beside the waiting read, expected 63 (cycle 6583, test protocol)

With the failure limit raised, the waiting run finds 32 failures on 1.0:
the starved read of another set, the woken read's output in a + 8 or
a + 10 instead of a + 9, and up to 52 lookups of the waiting read where
three are expected.  On 1.1 the reads and the eviction of other sets
answer in cycle 7, the woken read in a + 9, and the waiting read is looked
up once for each freeing acknowledgement.

The protocol models find the same fault (*Protocol models*, fault run
P6): with three conflict buffer entries and the 1.0 wake, a read of
another set is never chosen once acknowledgements stop.

5 Mutant survivors
==================

The sign-off command's mutant check of the ECO slice, run alone with the
ECO's testbench change on commit ``d98f376`` (``--only bench,mutants``),
catches 30 of 30 mutants and 19 of 20 in control logic.  Survivors 2 and
99 of the 1.0 bench, in the request queue's wait flag and eligibility of
one queue entry, are caught once the run ``waiting`` places the waiting
read in each of the 16 queue entries in turn, behind evictions that wait
on a held line.  Each makes the read that should wait be looked up again
at once, and the lookup count finds it.

Survivor 103 inverts a write term of the age matrix's diagonal bit
``older[i][i]``, and no test can see it.  A request port is ready only
while at least two queue entries are free, so the mesh and the remote
request written in one cycle never take the same entry, and the entry
written is free, so each write of entry i clears the bit.  The bit is
read only through the choice of entry i, which needs the entry valid,
which needs such a write since reset, and the same-set order skips it.

The top's mutant check, run alone on the 1.0 RTL with the testbench of
commit ``11db5e3``, catches 28 of 30 and 17 of 20.  In the release run the
top with the ECO slice catches the same numbers, and its survivors are the
same five.  They are listed below with the reason why no test of the
specification catches them.

====  ==================================  ===========================================
No.   Mutant                              Reason
====  ==================================  ===========================================
7     the slice's ``open`` loses its      it is high one cycle more only while both
      reset                               of its readers are still held in reset,
                                          which a core reset of the minimum width
                                          of section 7.4 always covers
17    the transmit data gate is always    the data differ only while ``tx_valid``
      enabled                             is low, when the PHY does not take them
90    a release leaves one pending        every reader of the bit also needs
      acknowledgement bit of an entry     ``configured``, which is cleared with it
                                          and set again only with a new value
96    a waiting read's flag clears only   on 1.0 only the timing of a repeated
      in cycles without a release (1.0)   lookup moves, which release 1.0 does not
      or without a freeing (1.1)          specify; on 1.1 the read is looked up
                                          again in cycles without a freeing, which
                                          the top's ports show only as lookup slots
                                          lost to other sets, and the top bench
                                          counts no lookups, where the slice
                                          bench's run ``waiting`` does
109   an error counter's saturation flag  it needs 131,072 cycles, beyond the
      stuck at 0                          sign-off runs' time; the opt-in run
                                          ``tb-top-saturate`` catches it
====  ==================================  ===========================================

6 Not run or open
=================

* The recorded run S24 used the bench of release 1.0 on the patched RTL.
  The release run used the ECO's bench.
* The stage's timing repair, limited to the new cells and the nets that
  they drive, changed none of them.
