.. ----------------------------------------------------------------------
.. spec.rst    Probe filter structure, floorplan, clocking and budgets
.. ----------------------------------------------------------------------

==========================
Probe filter specification
==========================

1 Design
========

The probe filter keeps the last-level cache tags and the coherence
directory for one share of a compute die's physical address space.  Eight
filters are placed on each die.  A filter has four slices, and each slice
homes a quarter of the filter's lines, with 64-byte lines in 512 sets of 16
ways.

Ways 0 to 13 are cache ways.  Their data are held in the neighbouring
data-bank partitions, and the slice stores only their tags.  Ways 14 and 15
are stored beside the tags and hold the directory.  Each directory line
packs twelve 42-bit entries, protected by 64 check bits, and each entry
records a line's tag, its state and which of the eight local cores and four
remote dies hold it.  One lookup reads the tags and both directory lines of
a set together.  The slice then issues a data-bank command, or probes
directed at the recorded holders in place of a broadcast.

The die-to-die link of the filter carries coherence messages only.  These
are remote requests for lines homed on this die and their completions, and
probes to remote holders and their acknowledgements.  Line data between
dies, and probes from other dies' homes to local cores, use other paths of
the die.

The design is built in the ASAP7 PDK for a core clock of 1.05 GHz.  Every
figure below is at the SS corner (0.63 V, 100 C) with 5% OCV unless
another corner is named, and hold is also met at FF.  Ports, messages and
registers are defined in the interface specification, and the rules of the
coherence protocol in the protocol model section.

2 Levels and size
=================

2.1 Levels
----------

The design has two levels.  Their module names are also used for the
sign-off configurations and the build folders.

=========  ==========  ======  ===================  ==================  ============
Level      Module      Placed  Cells as placed,     Cells, measured     Cell ceiling
                               estimate
=========  ==========  ======  ===================  ==================  ============
Slice      pf_slice    4       68,000               69,710 placed       136,000
                                                    (run S2), 75,684
                                                    routed (run S17)
Top        pf_top      1       28,000 of its own    25,368 placed       56,000
                                                    (run T3)
=========  ==========  ======  ===================  ==================  ============

The filter comes to about 300,000 cells as placed.  The ceilings are twice
the estimates and stand in the sign-off limits.  The routed count of the
slice includes the clock tree and its hold cells, and leaves out the taps
and fill.
The sign-off run fits about 110,000 synthesized cells in one level, which
bounds the slice more tightly than its ceiling.

2.2 Macros
----------

The macros are listed below.  SRAMs are instantiated only inside wrapper
modules.

===============  ==============  ========================================  =====
Macro            Size (um)       Use                                       Count
===============  ==============  ========================================  =====
fakeram_256x128  16.72 x 84.0    24 per slice, 12 for each half of the     96
                                 sets (4 tag, 8 directory)
fakeram_256x64   16.72 x 42.0    4 per slice, 2 for each half of the       20
                                 sets (check codes), 4 at the top
d2d_phy          140 x 70        die-to-die PHY, a black box whose         1
                                 views the project writes
===============  ==============  ========================================  =====

Both SRAMs have all their pins on one edge, on M4.  Their Liberty is a
typical view only, so sign-off derates them by 10%, and every input needs
50 ps of hold at every corner (55 ps derated).  The shipped simulation
model ORs each write into the old word, so the wrappers are simulated with
the project's own models (the interface specification, section 10.2).

2.3 Sizing parameter
--------------------

``LOOKUP_BANKS`` of ``pf_slice`` sets the number of lookup banks per slice.
It is planned at 2 and accepted at 1 or 2.  The value is the parameter's
default in the RTL, because a hardened block is instantiated with no
parameter override.  Capacity and macro count do not depend on it.  With
one bank, set bit 0 (A[5]) selects one macro of each pair, and one decision
pipeline serves all 512 sets.  The requirements expect one bank to take a
third off the slice's cells, and runs S1 and S2 show 22% as placed.

The first synthesis counts cells for both values.  Each synthesized count
is scaled to a count as placed by the growth seen at the trial placement.
The value whose count as placed comes nearer 68,000 is kept, provided its
synthesized count fits the sign-off run.  Note that one bank is the floor
of the range, so a count above the sign-off capacity at one bank would
need a change of the plan.

The counts of the trial synthesis and placement (runs S1 and S2 of the run
table) are shown below.

=============  ===========  =========  ======  ======================
LOOKUP_BANKS   Synthesized  As placed  Growth  Distance from 68,000
=============  ===========  =========  ======  ======================
2              73,994       89,715     1.21    +21,715
1              56,065       69,710     1.24    +1,710
=============  ===========  =========  ======  ======================

Both counts fit the sign-off capacity of about 110,000 synthesized cells,
and one bank comes nearer the estimate, so ``LOOKUP_BANKS`` is 1, its
default in the RTL.  The one bank holds all 28 SRAMs as two halves of 14,
``_h0`` for even sets and ``_h1`` for odd sets, and both request ports
feed it.  The instance names are those of the interface specification,
section 10.1, and do not change with the parameter.

3 Addresses and storage
=======================

The line address ``A = addr[47:6]`` is divided as the interface
specification, section 2.1, gives.  A[4:0] selects the slice of the die and
is decoded outside the slice, A[13:5] is the set and A[41:14] the 28-bit
tag.  A[5], set bit 0, selects the half of the macros, and A[13:6] the
word in each macro of that half.  With two banks, A[5] also selects the
bank.

A lookup reads the 14 macros of its half.  Four 256x128 macros hold the 14
cache ways of 32 bits and the 64-bit replacement word.  Each directory way
occupies four 256x128 macros, each word holding three entries and two
unused bits, and one 256x64 macro with the check codes of its eight SECDED
groups.  The bit layouts are given in the interface specification, section
10.1.  Every entry lies within one macro, so its compare is placed beside
that macro.  Only the hit bits, the valid bits and two selected entries
(the hit and the victim) travel on to the decision logic.  The directory
read of 1,152 bits from ten macros into 24 entry compares is the widest
path of the lookup.

4 Slice
=======

4.1 Units
---------

The slice contains the units below.

======================  ====================================================
Unit                    Function
======================  ====================================================
Port registers          a skid buffer on every channel, so that no port path
                        passes through logic
Request queue           mesh and remote requests waiting for selection
Acknowledgement path    probe and completion acknowledgements, always
                        accepted, straight to the conflict buffer
Conflict buffer         addresses in flight with their acknowledgement
                        counts, and victim addresses during evictions
Lookup bank             28 SRAMs in two halves of 14, compares, decision
                        and update, in one decision pipeline
Probe generator         directed probes on ``mesh_probe`` and
                        ``d2d_probe``, and the broadcast fallback
Response unit           responses on ``mesh_rsp_out`` and ``d2d_rsp_out``
======================  ====================================================

4.2 Lookup pipeline
-------------------

The lookup pipeline is listed below.  In cycle 0, valid and
ready are both high at the slice's mesh request port, and each row names
what is registered at the end of its cycle.

=====  ===============================================  ======================
Cycle  Registered at the end of the cycle               Placed
=====  ===============================================  ======================
0      request in the port register                     north end of the inner
                                                        edge
1      queue entry chosen, conflict check passed,       inner edge
       half of the macros selected by set bit 0
2      address, chip enable and write enable, taken     macro pins
       by the 14 macros of that half
3      read data                                        channels, beside each
                                                        macro
4      14 tag and 24 entry compares, ECC syndromes,     channels
       victim choice
5      hits, victim, probe targets, command and new     decision logic
       words
6      command or first probe in the output port        port edges
       register
=====  ===============================================  ======================

The data-bank command or first probe is valid at the slice outputs in
cycle 7, one cycle inside the requirement of 8 cycles.  A response that
needs no probe leaves in the same cycle.  The first beat of the lookup's
first data-bank command counts for the latency (section 4.9).

Each output channel has a queue behind a skid buffer and its port
register.  A request is selected in cycle 1 only while every queue that it
can write has room for it, so the pipeline never stalls once a lookup has
started.

4.3 Update slot
---------------

The bank takes one lookup or one update in each cycle, in either half.  A
lookup reads the macros in cycle 2 and reserves the bank's slot four cycles
later, in cycle 6, for its update.  The SRAMs have no write mask, so the
update writes whole words built in cycle 5 from the held read data, and
only macros whose words change are enabled.  A lookup whose words are all
unchanged releases its slot to another lookup.

The replacement word is updated on every lookup, so nearly every lookup
has its update.  A saturated bank then alternates four lookups and four
updates and reaches 1000 operations per 1000 cycles.  With one bank a
slice therefore serves at most 500 requests per 1000 cycles, shared by
its two request ports.

A request to a set with a pending update waits.  It is selected in cycle 6
of that update's lookup at the earliest, and reads the macros in cycle 7,
after the write.  The lookup's own address and its victim's are in the
conflict buffer by the end of cycle 5, before that wait ends.

4.4 Holds and order
-------------------

Every request that sends probes or grants a line holds its address in the
conflict buffer until all its acknowledgements and the requester's
completion acknowledgement have arrived.  A request whose address is held,
or whose set has an update pending, waits, and requests to other sets pass
it.  Requests to one address are looked up in arrival order.  The complete
order rules, including a mesh and a remote request in the same cycle, are
given in the interface specification, section 5.8.

Acknowledgements never wait behind requests.  The conflict buffer takes an
acknowledgement from each of the two response inputs in every cycle.  Cores
and remote dies answer every probe at once, from their writeback buffers
too, and report every eviction, clean or dirty.

4.5 Conflict buffer
-------------------

The conflict buffer has 64 entries.  A read and a directory victim take one
entry each, and an eviction request takes none.  A read is selected only
while two entries are neither taken nor reserved, one for itself and one
for a possible victim.  It reserves both from its selection until its
decision in cycle 5, and then keeps those that it uses.  The reservations
of reads still in the pipeline count as taken, so two reads selected in
consecutive cycles never share the same free entries (the interface
specification, section 5.8).

The buffer is sized from the acknowledgement round trip of the workload
(section 4.8), in which every responder answers 12 cycles after it takes a
message.  The hold times of an entry are derived below, counted from the
selection in cycle 1.

==================  =====================================================  =====
Holder              Events (cycle)                                         Held
==================  =====================================================  =====
Read, no probe      response out (7), completion acknowledgement in        20
                    (19), entry freed (20)
Read with probes    probes out (7), acknowledgements in (19), response     37
                    out (24), completion acknowledgement in (36), entry
                    freed (37)
Directory victim    invalidations out (7), acknowledgements in (19),       20
                    entry freed (20)
==================  =====================================================  =====

The acknowledgement takes one cycle into the port register and one into
the buffer.  The buffer registers the entries that are complete before it
chooses one, so a grant is valid five cycles after the last
acknowledgement's transfer.  The entries in use are the lookup rate times
the hold time, plus the reservations.  One bank at full rate gives one
lookup every two cycles (section 4.3), and at most four reads lie between
selection and decision, which reserve 8 entries.  If every lookup were a
read that probes and also evicts a victim, 0.5 x (37 + 20) + 8 = 36.5
entries would be in use.  In the workload, reads make up at least 75% of
lookups and seldom probe, because the addresses are random, but most of
them evict a victim once the directory is full.  That gives about 0.5 x
(0.75 x 20 + 0.75 x 20) + 8 = 23 entries.  The 64 entries therefore cover
one bank at full rate with margin.  Two banks at full rate come to 37 +
20 + 8 = 65, one more than the 64 entries, so in that case reads wait for
entries.  On the workload, ``bank_cmd`` holds each of two banks to about
667 operations per 1000 cycles (section 4.8).  Probes to remote dies add
the agent's and the PHY's latency (about 10 cycles, an estimate), but the
agent carries at most one probe every two cycles for all four slices
(section 5).  The entry number in the messages is 6 bits wide, so 64 is
also the largest buffer that the message formats allow.

4.6 Directory eviction
----------------------

A read that misses in a set whose 24 directory entries are valid evicts one
entry among those whose address is not held, chosen as the interface
specification, section 5.4, gives.  The new entry replaces the victim in
place, and the victim's holders are sent invalidations.  The victim and the
new address both stay held until every acknowledgement has arrived, and
requests to either address wait.  If all 24 entries are held, the request
waits and is looked up again later.

A unique victim's owner may hold the line modified.  Its invalidation
carries the victim bit, so the owner sends its data to the data bank, and
the lookup sends a write of the victim's cache way, or a memory write when
the victim has no way, ahead of its own command (section 4.9).

4.7 Errors
----------

Compares use the read data as read.  A correctable error is corrected in
the held read data, and the request continues from the corrected words.
Its own update writes back one corrected word, the first in word order
that has a correctable group.  A later correctable word of the same lookup
stays as stored and is corrected again, and written back, by a later
lookup of the set (the interface specification, section 5.6).  A bit
stuck at a fixed value therefore causes no replay.

An uncorrectable error is counted and raised on ``irq_error``, and a
read is served by a broadcast invalidation and granted unique, with no
directory update.  A word
with an uncorrectable group is never rewritten with fresh check codes, and
its entries are never chosen as victims.  The error counters are kept per
slice and saturate, and an event wins over a clear in the same cycle.  The
outcomes at the ports are given in the interface specification, section
5.6, and the registers in section 8.

4.8 Throughput
--------------

The throughput goal is 900 lookups and updates per 1000 cycles in each
lookup bank, against the bank's ceiling of 1000, and applies at
``LOOKUP_BANKS`` = 1.  Only operations that serve requests are counted.
Clearing and looking up a waiting request again are not.  Each request
served counts as one lookup and one update, so with one bank the figure is
twice the requests that the slice serves per 1000 cycles, and 900 means
450 requests.  With two banks, ``bank_cmd`` carries one beat a cycle and
the fill of every read takes two, so on the workload below it bounds the
slice at about 1,330 operations per 1000 cycles.

The workload run of each testbench measures the figure under the
conditions below.

* Every request source offers a request in every cycle.  In the slice
  testbench these are ``mesh_req`` and ``d2d_req``.  In the top testbench
  they are the four mesh ports and the remote dies, which send as fast as
  the link's credits allow.
* Line addresses are uniform random over all sets of the slice, with
  random tags.
* At least 75% of requests are reads (read shared and read unique), and the
  rest are evictions.
* Every responder (core, remote die and data bank) takes each message at
  once and answers 12 cycles later.
* The figure is counted over at least 10,000 cycles after clearing ends,
  for the bank with the fewest operations, and printed as
  ``FIGURE bank_ops_per_kcycle N``.

The sign-off goal ``bench_bank_ops_per_kcycle`` of at least 900 applies to
both levels.  Note that 10,000 cycles of uniform addresses bring about ten
requests to each set of a slice, too few to fill its 24 directory entries,
so the workload has no directory victims and its conflict buffer stays in
the lighter case of section 4.5.

4.9 Data-bank commands
----------------------

A lookup sends at most two commands on ``bank_cmd``, each as beats that
follow each other with no other beat between them.  The commands are the
ones below.

* A read of the hit way, or a fill of a newly allocated way on a cache
  miss, for a read request.
* A write of the hit way, or a write-allocate on a miss, with the owner's
  data, for a dirty eviction by a holder of the line and for a read shared
  that downgrades a unique owner.
* A write of the victim's way, or a memory write when the victim's line
  has no way in the set, for a unique directory victim.  This command goes
  ahead of the request's own command.

A fill, a write-allocate and a memory write carry the tag in a second beat.
A fill or write-allocate into a way that holds a dirty line sets the victim
flag, and the victim's tag follows as a third beat, so that the data bank
writes the victim back before it takes the new line.  The outcome of each
request, the opcodes and the fields are given in the interface
specification, sections 3.5, 5.3 and 5.4.  The command channel is in
order, and the latency of section 4.2 counts to the first beat of the
lookup's first command.

5 Top
=====

The top contains the units below, besides the four slices.

=====================  ==================================================  =====================
Unit                   Function                                            Placed
=====================  ==================================================  =====================
Die-to-die agent       probe arbitration, remote-request distribution,     spine, lower half
                       256-bit flits, per-class queues and credits
Agent tables           remote request table and outstanding probe          beside the PHY
                       table, 256 entries each, two 256x64 SRAMs each      keep-out
PHY port registers     receive and transmit registers of the PHY           just north of the
                                                                           keep-out
Pipeline stages        a skid buffer on each ``d2d`` channel of each       spine
                       slice
Register block         AXI4-Lite registers, error counters, interrupt      spine, north end
Clock and reset unit   core and AXI reset synchronizers, ``axi_clk``       spine, north end
                       gate, AXI reset stretch
Slice resets           one core-reset synchronizer for each slice          beside each slice's
                                                                           ``rst_n`` pin
=====================  ==================================================  =====================

The agent packs probes, remote requests and responses into 256-bit flits,
with a transmit queue and credits for each message class, so that
responses never wait for probes.  It arbitrates the four slices' probes
round-robin and sends each received remote request to its home slice by
A[1:0].  The tables' valid bits are flops.  An acknowledgement that matches
no valid entry is dropped and counted.  Because each table is two
single-port SRAMs, the agent takes at most one remote request and one probe
every two cycles for the whole filter.  No requirement binds that rate.

A remote request reaches its slice with the index of its remote request
table entry in place of the die's txn.  A probe flit carries the die's own
txn, which the agent reads from the table.  The slice's data-bank commands
and mesh probes for that request keep the index (section 11.4).

The register block and its map are given in the interface specification,
section 8.  Its configuration, status and counters are registers of the
core domain.

6 Clocks, modes and resets
==========================

6.1 Clocks
----------

The clocks below are named in every SDC as shown.

=========  ================================  ===========  ==========  ===================
Clock      Source                            Period,      Period,     Uncertainty,
                                             func         shift       setup / hold
=========  ================================  ===========  ==========  ===================
clk        port ``clk``                      952 ps       10 ns       30 ps / 8 ps
axi_clk    clock gate on ``clk`` in          1904 ps      not         30 ps / 8 ps
           ``pf_top``, edges 1, 2 and 5                   defined
=========  ================================  ===========  ==========  ===================

The die's clock controller marks the phase of its AXI clock with the input
``aclken``, which is high in every second ``clk`` cycle.  The AXI clock of
the die rises on the ``clk`` edge that follows the edge on which
``aclken`` is sampled high.  In the filter, ``aclken`` is registered on
``clk``, and the register enables a clock gate on the core tree whose
output is ``axi_clk``.  The gate passes the next ``clk`` edge, so
``axi_clk`` rises on the same edge as the die's AXI clock.  Both clocks
share one tree, and every path between them is timed as synchronous.

The generated clock is defined on the gate's output with edges 1, 2 and 5
of ``clk``, which gives a period of 1904 ps and a high time of 476 ps.  The
sign-off limits state the AXI clock at 1.905 ns, which is 525 MHz rounded.
Sign-off reads that figure as the longest allowed period, and the SDC's
1904 ps meets it.

Every AXI4-Lite port connects only to ``axi_clk`` registers, because a
950 ps budget leaves no time for a ``clk`` register on a port path.  Core
logic samples a signal from the AXI domain only in a cycle that ends on an
``axi_clk`` edge, and holds a signal to the AXI domain until such an edge.

6.2 Modes
---------

The two modes are listed below.

=====  ======  =======  =========  ==============================================
Mode   clk     scan_en  test_mode  axi_clk gate
=====  ======  =======  =========  ==============================================
func   952 ps  0        0          enabled by the registered ``aclken``
shift  10 ns   1        1          passes every ``clk`` edge by its test enable
=====  ======  =======  =========  ==============================================

In shift mode ``axi_clk`` is not defined, and every port is timed against
``clk`` at half the period.  The implementation flow times with ``scan_en``
and ``test_mode`` left free, so that shift paths through the clock gates
are timed and get hold repair.  While ``test_mode`` is 1, ``tx_valid`` is
held low and the PHY is held in reset.

6.3 Resets
----------

The core reset ``rst_n`` and the AXI reset ``rst_axi_n`` are asynchronous
at the ports.  Each is synchronized on ``clk`` in ``pf_top`` by two-flop
synchronizers behind a wrapper.  The core reset has five of them, one for
the top's own logic and one beside each slice's ``rst_n`` pin
(``u_slice_reset0`` to ``u_slice_reset3``), because a slice forces its
readies and valids low through one gate in the cycle that its ``rst_n``
falls and leaves only 150 ps for that pin (section 9.2).  All five assert
on the same edge in simulation, and each slice waits for its own clearing
before its readies rise, so a difference of one cycle between them in
silicon only moves that slice's window.  All flops have synchronous reset,
because no ASAP7 scan flop has an asynchronous one.

A core reset runs in the order below.

1. From the first ``clk`` edge after the synchronized reset asserts, every
   valid and ready of the core domain's ports is low.
2. The AXI interface stops accepting at its next ``axi_clk`` edge.  A
   transaction that it holds is answered with SLVERR.
3. The core logic, the PHY and each slice's ``rst_n`` are held in reset.
4. After release, each lookup bank writes every set as invalid with correct
   check codes, which takes 256 cycles.
5. The slices' readies then rise, and the top's with them.

A core reset is also a link reset.  The PHY's ``rst_n`` follows it, the
transmit credits restart at zero and are granted again by the partner, and
receive credits are returned only once the top is out of reset.  The link
partner is expected to drop its credits and outstanding messages with the
link.  A core reset is asserted only together with a reset of every cache
that the filter tracks (section 11.1).

An AXI reset alone resets only the AXI4-Lite interface.  The configuration,
status and counters keep their values, and core traffic goes on.  The
synchronized AXI reset asserts on any ``clk`` edge but is released only
after an ``axi_clk`` edge has sampled it, so a short pulse still resets the
interface and the interface leaves reset in phase.  The port behaviour of
both resets is given in the interface specification, section 7.

6.4 Clock gating
----------------

Clock gates are used at both levels, each inside a wrapper.  The enable of
every gate includes the reset of the registers behind it, so that those
registers see their reset.  Its test enable is high in shift mode.

The ``axi_clk`` gate is the one exception.  Its enable is the registered
``aclken`` and its test enable only, with no reset term.  A reset term
would run ``axi_clk`` at the full ``clk`` rate during the AXI reset.  The
stretched AXI reset of section 6.3 reaches the ``axi_clk`` registers in its
place.

6.5 Scan
--------

Every flop is a scan flop.  The chains are listed below.

===========  ======================================  ====================
Chains       Registers                               Top ports
===========  ======================================  ====================
0 to 15      slices, four chains each (slice N has   ``scan_in[15:0]``,
             chains 4N to 4N+3)                      ``scan_out[15:0]``
16 to 19     the top's own registers                 ``scan_in[19:16]``,
                                                     ``scan_out[19:16]``
===========  ======================================  ====================

The chains of one level are balanced in length and are stitched by
placement.  No chain ends on the first stage of a synchronizer.  Shift runs
at 100 MHz.

7 Floorplan
===========

7.1 Slice
---------

The slice is square, at a utilization of 62%, counted as standard-cell and
macro area over the core area after placement.  Its first outline is
derived below.

==========================================  ==========
Item                                        Area (um2)
==========================================  ==========
24 x 256x128 macros (16.72 x 84.0 um)       33,708
4 x 256x64 macros (16.72 x 42.0 um)         2,809
Standard cells (estimate)                   10,000
Cells and macros                            46,516
Core at 62% utilization                     75,027
==========================================  ==========

A square core of 75,027 um2 is 274 um on a side, so the first outline is
about 275 um square.

The first synthesis replaced the cell estimate.  The flow's core of
283.014 by 282.960 um was set from the two-bank count of run S1, where it
gave 62.2%.  With one bank, run S2 placed 10,473 um2 of cells and reached
58.7% in the same core, and the routed one-bank slice of run S17 60.8%.
The floorplan check holds the utilization to 62% within one point, so the
core must shrink to about 280 um, which gives 62% with the cell area of
run S17.

The slice is drawn with its inner edge, which faces the spine, on the east.
The 14 macros of the even sets (``_h0``) stand along the north edge, and
those of the odd sets (``_h1``) along the south edge.  Each row has 13
columns from the outer edge inwards: the four tag macros, the two
check-code macros stacked 0.96 um apart, and the eight directory macros.
Columns are mirrored in pairs, so that the pin edges of each pair face a
shared logic channel of 7.02 um, where the read registers and compares are
placed, and the last column's pins face the logic along the inner edge.
The floorplan script finds each macro by its wrapper's name and half.  With
two banks the rows are the banks'.  The decision logic, request queue,
conflict buffer, probe generator and response unit lie between the rows
and along the inner edge, between the mesh pins at its north end and the
``d2d`` pins in its south half.

The pin sides of the slice, as drawn, are listed below.

=========================  ================================================  ====
Edge                       Ports                                             Pins
=========================  ================================================  ====
North, at the inner end    ``mesh_req``, ``mesh_probe``, ``mesh_rsp_in``,    328
                           ``mesh_rsp_out``
West (outer)               ``bank_cmd``                                      34
East (inner), south half   ``d2d_req``, ``d2d_probe``, ``d2d_rsp_in``,       328
                           ``d2d_rsp_out``
East (inner), mid-height   ``clk``                                           1
East (inner), just north   ``rst_n``, ``scan_en``, ``scan_in``,              15
of ``clk``                 ``scan_out``, ``config_broadcast``, ``status_*``
=========================  ================================================  ====

The mesh pins are on M5 over the last 74 um of the north edge, above the
innermost SRAM columns, whose obstructions end at M4.  Their valids and
readies take the inner corner, nearest ``rst_n``, because they pass the
reset gating within the cycle.  The slice's signals, grid and supply pins
stay on M1 to M6, with its supply pins on M6.

Every input port drives one buffer of its own, which the placement fixes
at the nearest legal site to its pin and no repair resizes or removes.
The top then drives a pin load of about 2 fF.  Left to repair, such a
buffer was upsized and drawn towards its loads, and a mesh data pin
loaded the top's route with 15.5 fF.

7.2 Top
-------

The top is about 630 um wide and 700 um tall.  A vertical spine about 50 um
wide runs up the middle, with slices 0 and 2 (R0) to its west and slices 1
and 3 (MY) to its east, so that the inner edge of every slice borders the
spine.  Slices 0 and 1 are the upper pair.  The upper and lower slice of
each side are at most 12 um apart, and these two gaps are the only channels
between slices.  The spine holds logic and is not a channel.

The heights of the top are derived below, from south to north, first as
planned and then as run T3 built them on the abstract of the placed slice.

======================================================  ===========  ==========
Band                                                    Planned      Run T3
                                                        (um)         (um)
======================================================  ===========  ==========
PHY (70 um), its keep-out (8 um), port registers and    about 110    110.16
flit logic
Lower slices                                            275          285.12
Channel                                                 12           10.80
Upper slices                                            275          285.12
Margin at the north edge                                about 8      21.60
Total                                                   about 680    712.80
======================================================  ===========  ==========

The margin at the north edge is 8 um when the slice's mesh pins are on its
north edge, as they are now (run S5).  Run T3 used an abstract with those
pins on the inner edge, whose nets came down the spine and needed 20 um
for their jogs.  The width is two slices, the spine and about 5 um of
margin at each side, which came to 630.72 um in run T3.

The PHY is centered on the south edge with an 8 um keep-out around it.  Its
port registers and the flit logic lie just north of the keep-out, and the
four top SRAMs stand beside the keep-out, two on each side, with their pin
edges facing it.  No wire of the top below M8 passes over the PHY.  The
spine holds the agent and the remote-request distribution in its lower
half, the register block at its north end, and the pipeline stages on
the slices' ``d2d`` channels.  The upper slices' probes and remote traffic
cross in the spine.  The lower slices' mesh pins face the channel, and the
top's mesh ports of a lower slice stand on the north edge above them, so
each of those nets runs about 295 um on M7 over the upper slice, from a
cell in the channel to a buffer beside the top's port.  Such a wire has
3.8 kOhm, and a neighbour on the next track couples about 0.12 fF/um to
it, which sign-off's extraction places at the wire's far end.  Each of
these ports therefore stands on an M7 track of its own, at least four
tracks from the next and clear of the M7 straps, and the cells at both
ends of its net are fixed with the net's pin under that track (run R17).
Taps
in the 12 um channels are placed by the floorplan script, because automatic
tap placement leaves rows that short beside a macro without them.

The top's ports are on the edges below.

==============================================  =====================================
Ports                                           Top edge
==============================================  =====================================
``mesh*``                                       north
``bank0``, ``bank2``                            west
``bank1``, ``bank3``                            east
``axi_*``, ``clk``, ``aclken``, resets,         north, center
``scan_*``, ``test_mode``, ``irq_error``
==============================================  =====================================

7.3 Layers
----------

The layers of each level are listed below.

=====  ===============  ===================  ===========
Level  Signals          Fed at               Power only
=====  ===============  ===================  ===========
Slice  M1 to M6         supply pins on M6    none
Top    M1 to M7         bumps, on M9         M8, M9
=====  ===============  ===================  ===========

The top crosses the slices on M7, and M8 and M9 carry only power.

8 Clock tree
============

The clock enters at the center of the top's north edge, and a trunk runs
down the spine to a root midway between the upper and lower slices' clock
pins, about 401 um above the south edge.  Each slice's clock pin lies at
mid-height of its inner edge, about 148 um above or below the root and
25 um to its side, so all four are about 150 um from the root (from the
outline of run T3).  The PHY's clock pin and its port
registers hang from one branch, which keeps the skew between them small.

The slice's own insertion delay was planned at about 250 ps at SS.  The
one-bank slice of run S17 measured 283 ps at SS and 192 ps at FF.  The
SRAM tree alone takes 220 to 228 ps at SS to reach the macros at the outer
edge, so the planned insertion and the SRAMs' lead can't both be had, and
the slice keeps the lead.  The top's tree delivers the slices' clock pins early
by the latency that the slices' timing views give, so that the registers of
both levels are clocked together.  The delay cells that hold the top's
registers back are SLVT buffers like those of the slices' trees, so that
the lag scales alike from SS to FF (run R20).  The top's own registers are then
clocked about 280 ps later than the slice pins, and the 5% OCV on that
extra latency costs about 28 ps of the top's paths to and from the slices
(an estimate).

After routing, an ECO stage clocks the two lower slices about 30 ps
earlier than the upper ones.  Their mesh ports cross the upper slices on
M7, and their outputs had less slack than their inputs.  The stage drives
their branch buffers from the input of the slices' root buffer through one
delay cell each (run R10).  It then routes again, with twice the M7
spacing, any crossing net that the router put beside another on the next
track, and takes hold buffers off
paths that have less than 20 ps of setup slack at SS, where the FF hold
slack keeps at least 15 ps without them.  Hold is repaired ahead of
routing, on estimated wires, and in run R17 port paths into the slices
with up to four hold buffers missed setup by up to 27 ps in sign-off,
while the flow read about 60 ps of hold slack at FF on them (run R19).

The slice repairs hold to a margin of 10 ps, because flat timing reads hold
inside a block a few picoseconds worse than the block alone.  The SRAMs are
clocked ahead of their input registers by useful skew, so that their 55 ps
of derated hold is met with few delay cells.  Cycle 2 of the pipeline gives
up that time and cycle 3 gains it.  The SRAMs hang on a tree of their own
from the clock port, because the trials of run S12 that tapped the
register tree made them late or loaded its nets.  The flow aims for a lead
of 40 ps within 8 ps at SS, and adds delay cells after the root of
whichever tree is early.  Run S17 measured 42 ps at SS and 18 ps at FF,
with 1,664 hold cells in the slice.

9 Budgets
=========

9.1 Top ports
-------------

The external budgets of the top are listed below.  The minimum delays are
0 ps.  The budgets of ``mesh*``, ``bank*`` and ``axi_*`` are those of the
requirements, and the rest are set here.

===========================  ==========  ===========  ============
Ports                        Clock       Input delay  Output delay
===========================  ==========  ===========  ============
``mesh*``                    clk         430 ps       430 ps
``bank*``                    clk         380 ps       380 ps
``axi_*``                    axi_clk     950 ps       950 ps
``aclken``                   clk         500 ps
``scan_en``, ``test_mode``   clk         500 ps
``scan_in``, ``scan_out``    clk         100 ps       100 ps
``irq_error``                clk                      500 ps
``rst_n``, ``rst_axi_n``     none        952 ps max
===========================  ==========  ===========  ============

The resets are asynchronous.  Their delay from the port to the first stage
of the synchronizer is bounded by a maximum delay of one ``clk`` period,
with no hold check.

Scan data move only in shift mode, where every budget is half of 10 ns.
The functional budget of the scan pins is set to 100 ps, so that the
top's route to a lower slice's scan pins keeps its time.  ``scan_en`` and
``test_mode`` are held constant by case analysis in both sign-off modes.
The implementation flow leaves them free and gives their paths ten ``clk``
periods, the shift period, so that the scan enable tree and the clock
gates' test enables stay timed.

In shift mode every port is timed against ``clk`` at half the 10 ns
period.

Every port budget of a level counts from the mean clock arrival over the
registers of the design under analysis, as sign-off defines it.  For the
top alone these are its own registers.  Flat timing of both levels counts
the top's ports from the mean over every register of the top and the four
slices, which came 8 ps later than the top's own at FF in run R25 and
16.6 ps later in run R28.  The
implementation flow therefore holds ``irq_error`` and the AXI4-Lite
outputs to a hold requirement of 40 ps outside the top, which their
setup room of over 700 ps allows, so that their hold is met against
either reference.

9.2 Slice ports
---------------

The slice's port budgets cover the time that the top uses outside each
slice, as flat timing measures it (section 9.7), with a margin for the
next layout of the top.  Each input has a buffer of its own fixed beside
its pin (section 7), so the top drives a pin load of about 2 fF whatever
the slice's logic behind it, and its routes stay close from one layout to
the next.  Each budget is the figure of run R30, the top laid out on the
slice of run S29 with those buffers, plus at least 10 ps, rounded up to
10 ps.  The data-bank inputs' budget comes from run R33 in the same way,
since the top timed against the budgets there used 524.4 ps.  A group
whose budget of release 1.1 already left that margin keeps it.  The minimum delays are 0 ps.  Budgets count from the mean clock
arrival at the slice's registers, which the clock tree of section 8
aligns with the top's.

The budgets are listed below with the time used outside that each
covers in R30, or R33 for the data-bank inputs, the worst of the four
copies.

==============================  ======  ======  =============================================
Ports                           Input   Output  Derivation
==============================  ======  ======  =============================================
``mesh_req_valid``              620 ps          430 ps outside the top and the top's
                                                route, 603.8 ps
``mesh_*``, the other ports     630 ps  620 ps  430 ps outside the top and the top's route
                                                over the upper slice to a lower slice's
                                                pins, 611.5 ps in and 604.2 ps out
``bank_*``                      540 ps  480 ps  380 ps outside the top and the top's route
                                                to the slice's outer edge, 524.4 ps in and
                                                449.9 ps out
``d2d_*``                       500 ps  500 ps  from and to a pipeline register in the
                                                spine, 480.3 ps in and 439.2 ps out
``config_broadcast``            510 ps          from registers in the spine, 495.2 ps
``status_*``                            500 ps  to registers in the spine, 310.5 ps
``rst_n``                       150 ps          from a synchronizer of the slice's own
                                                beside the pin, 132.6 ps
``scan_en``                     500 ps          from the top's scan port, and held
                                                constant in both sign-off modes
``scan_in``                     560 ps          100 ps outside the top and the top's route,
                                                546.9 ps
``scan_out``                            400 ps  100 ps outside the top and the top's route,
                                                383.1 ps
==============================  ======  ======  =============================================

After the 30 ps of uncertainty, the slice keeps 292 ps behind a mesh
input, 302 ps behind ``mesh_req_valid`` and 302 ps before a mesh output.
It keeps 382 and 442 ps at the data-bank inputs and outputs, 422 ps at
the ``d2d`` ports, 412 and 422 ps at the configuration and status ports,
and 362 and 522 ps at the scan ports.

``mesh_req_valid`` is the one mesh input that is not registered at the
pin.  It reaches only the request queue's entry valid bits, through
three cells, and it is a group of its own so that flat timing measures
its use apart.  The mesh data inputs each load a request register in
every entry of the queue, and their fan-out takes most of what the
budget leaves.

The path from ``rst_n`` through the reset gating to a mesh ready or valid
keeps 952 - 150 - 620 - 30 = 152 ps, and to a ``d2d`` ready or valid
952 - 150 - 500 - 30 = 272 ps.  The derates of the clock latency at
launch and capture take about 47 ps of that for a mesh output (run S16),
so the mesh valids and readies stand at the inner corner of the mesh pin
row, nearest ``rst_n``.

In shift mode every slice port has half the 10 ns period, except
``rst_n``.  It has 1,500 ps, its functional budget scaled with the period,
which leaves its path through the reset gating to an output 3,500 ps.  Run
S15 failed shift setup by 212.9 ps at SS when ``rst_n`` had 5,000 ps.

9.3 PHY views and paths
-----------------------

The PHY belongs to another team, which keeps its layout.  The project
writes the three views that the flow, sign-off and the testbenches read,
and keeps them as sources: the abstract ``views/d2d_phy.lef``, the timing
views ``views/d2d_phy_ss.lib``, ``d2d_phy_tt.lib`` and ``d2d_phy_ff.lib``,
and the behavioural model ``models/d2d_phy.sv``.  The requirements fix the
outline, the pin side, the 620 ps in each direction, the 150 mA, the M8
supply and the keep-out.  Every other figure below is an assumption of
the project, and each must be compared with the PHY team's own views when
they arrive.

The figures of the abstract are derived below.

=====================  ==========================  ==============================================
Figure                 Value                       Derivation
=====================  ==========================  ==============================================
Outline                140 x 70 um, class BLOCK    the requirements
Signal pins            520 on M5 on the north      24 nm is the M5 width, and the pitch is five
                       edge, 24 nm wide and        of its 48 nm tracks; 520 pins take 124.6 um,
                       0.24 um deep, every         centred on the 140 um edge from x = 7.716 um;
                       0.24 um                     the depth is an assumption of the project
Pin order, west to     ``tx_data``, ``tx_valid``,  assumption of the project: inputs west of
east                   ``rx_credit``, ``rst_n``,   ``clk`` and outputs east of it, ``clk`` at
                       ``clk``, ``tx_credit``,     the centre
                       ``rx_valid``, ``rx_data``
Supply pins            8 VDD and 8 VSS straps on   the top's M8 strap width of section 9.5; VDD at
                       M8, 1.6 um wide across the  y = 4.2 + 8k um and VSS 4 um above, so that
                       full width, 4 um apart      each VDD strap carries about 150 / 8 =
                                                   18.75 mA
Obstructions           M1 to M7 over the outline   nothing of the top below M8 over the PHY
=====================  ==========================  ==============================================

The top's M9 straps cross the PHY's M8 straps and feed them through M8 to
M9 vias.  The top draws no M8 of its own over the PHY.

The figures of the timing views are derived below.  The three views
differ only in their operating conditions (0.63 V and 100 C, 0.7 V and
25 C, 0.77 V and 0 C).  Their tables use the kit's indices of 5 to 320 ps
and 0.72 to 46.08 fF.

=========================  ===============  =========================================
Figure                     Value            Derivation
=========================  ===============  =========================================
Receive data valid         620 ps after     the requirements, 65% of the 952 ps
                           ``clk``          period
Receive earliest change    100 ps           assumption of the project
Output load slope          0.6 ps/fF, 12.9  assumption of the project; at the
                           ps transition    largest load the arcs grow by 27.2 ps
                           at 0.72 fF, 1.3
                           ps/fF
Maximum output load        46.08 fF         the last index of the tables
Transmit data due          620 ps before    the requirements, 65% of the period
                           the next edge
Transmit hold              50 ps            assumption of the project
``rst_n``                  620 ps setup,    timed as a transmit input
                           50 ps hold
Input capacitance          0.6 fF, 2.0 fF   assumption of the project
                           at ``clk``
Area                       9,800 um2        140 x 70 um
=========================  ===============  =========================================

Every output has two arcs from ``clk``, the latest change for setup and
the earliest for hold.  The earliest carries the condition ``rst_n``,
because the timer keeps only one of two unconditioned arcs between the
same pins, and the outputs do not change while the PHY is in reset.  The
views carry no power, so the PHY's 105 mW of section 9.5 is its whole
figure.

The model registers ``rx_valid``, ``rx_data`` and ``tx_credit`` on
``clk`` and drives all three low whenever ``rst_n`` is not 1.  It takes
each flit with ``tx_valid`` and returns the partner's credits one pulse a
cycle, through a package with which a testbench acts as the link
partner.  It has no delays, so it checks the protocol of the pins and
not their timing.

Sign-off derates a view that is equal at every corner by 10%, as for a
typical-only view, and the top's constraints name the PHY with the SRAMs
for that.  The derate applies to the clock-to-output arcs and not to the
setup and hold checks.  The library setup time of ``u_phy`` reads 620 ps
in sign-off's setup report of run R28, and its hold time 50 ps in the
flat hold report of R28, since sign-off's hold report of R28 lists no
PHY path.  The PHY paths are budgeted below.

=============  ==========  =======  =======================================
Path           PHY view    As read  Left for the top
=============  ==========  =======  =======================================
Receive        620 ps      682 ps   952 - 682 - 30 = 240 ps for the wire,
                                    the capture flop's setup and the skew
                                    to the PHY's clock pin
Transmit       620 ps      620 ps   952 - 620 - 30 = 302 ps for the skew,
                                    the launch flop and the wire
Receive hold   100 ps      90 ps    the capture flop's hold and the skew
                                    at FF
Transmit hold  50 ps       50 ps    the launch flop and the wire at FF
=============  ==========  =======  =======================================

Run R28 meets every timed PHY pin, in flat timing by +14.0 ps of setup
at SS (``tx_data[185]``) and +19.5 ps of hold at FF (``tx_data[60]``),
and in the top's own sign-off by +19.5 ps of setup (``tx_data[17]``)
and +18.0 ps of hold (``tx_data[60]``).  These slacks rest on the views
above and are estimates.  So are all timing figures of paths through an
SRAM, whose view is a typical one only (section 9.4), and the IR drop at
the PHY's supply pins, which rests on the 150 mA and the assumed bumps.

9.4 SRAM paths
--------------

The SRAM read takes 218 ps in the typical view and 240 ps after the 10%
derate, and is registered beside the macro in cycle 3.  The address and
enables are registered by the macro itself at the end of cycle 2.

9.5 Power and IR drop
---------------------

The static IR drop limit of 2% per rail is shared between the levels,
because their drops add.  It is analyzed at the typical corner (0.7 V).

=====  ======  ===========
Level  Share   At 0.7 V
=====  ======  ===========
Slice  0.5%    3.5 mV
Top    1.5%    10.5 mV
=====  ======  ===========

The currents of the requirements are converted to power at 0.7 V, as
listed below.

=============  ========  ===========  =========  =============
Instance       Current   Power        Per slice  At the top
=============  ========  ===========  =========  =============
256x128 SRAM   3.0 mA    2.1 mW       24         none
256x64 SRAM    1.8 mA    1.26 mW      4          4
PHY            150 mA    105 mW       none       1
Sum                                   55.4 mW    110.0 mW
=============  ========  ===========  =========  =============

The SRAM figures are added to the Liberty power of each SRAM instance
rather than replacing it.  The fakeram views carry only a clock energy and
a leakage, and adding the stated figures to them is the conservative
choice.  The PHY's views carry no power, so its 105 mW is its whole
figure.  The logic's power comes from the workload run's activity.

The slice's grid has M5 straps every 2.7 um under its M6 supply pins,
which are 5.4 um apart.  The top's M8 and M9 straps are 1.6 um wide every
5.2 um for each net, the densest pattern that the kit's spacing rules
allow for wires wider than 1 um.  The top's M7 straps are 0.544 um wide
every 10.8 um for each net, and a VSS and a VDD strap run over each
slice's centre line as well, one each side of it, 0.096 um apart.  The
slice is fed at its M6 supply pins.

Sign-off's drop analysis draws a macro's whole current at the point of
each supply pin shape nearest the shapes' centre, so a slice's current
reaches its cells, in that model, through its M6 straps from the top
strap nearest the slice's centre line.  The straps over the centre line
keep that stretch to 0.32 um (*Runs R25 to R28: static IR drop, reset synchronizers and output hold*).

The top is fed from bumps, modelled as feed points on M9 under each bump
(an assumption of the project).  VDD and VSS bumps alternate 20 um apart
in rows 40 um apart over the whole die, with 16 um pads.  At an 80 um
pitch the slices' supply pins dropped up to 3.4% in the top.  The PHY
draws 150 mA on 140 by 70 um, about 10 W/mm2, and is supplied from the
bump pairs directly over it, 21 bumps in rows 20 um apart, so that each
of its 11 VDD bumps carries about 13.6 mA (an estimate).  The drop at the
PHY's M8 supply pins is held to the top's 1.5% at 150 mA.

9.6 Threshold voltage
---------------------

SLVT cells are at most 28% of the cells of each level.

9.7 Slice budgets at hand-off
-----------------------------

The slice is signed off against the port budgets of section 9.2, which
its own constraints hold, and each budget covers the time that the top
uses outside the slice.  Flat timing of the top with its four slices
(section 10.3) measures that time for every port group at SS in
functional mode, and fails where a group uses more than its budget, which
it reads from the slice's constraints.  Every budget counts against
``clk``, from the mean clock arrival at the slice's own registers.

The time used outside a slice is the worst over its four copies.  For an
input it is the arrival at the first cell inside, less the copy's mean
register clock arrival, and for an output it is what the cycle leaves
after the last cell inside.  The top's share is what remains of it after
the top's own port budget of section 9.1 (430 ps for ``mesh*``, 380 ps
for ``bank*`` and 100 ps for ``scan_*``), or all of it where the path
ends at a register of the top.  No path across a slice edge passes
through an SRAM or the PHY, so none of these figures rests on their
views.

The top's flow times each path across a slice edge at SS against the
budget, not against the slice's own timing.  It reads a copy of the
slice's SS view in which the setup constraint of every budgeted input is
raised to at least T - U - I - B and the clock-to-output delay of every
budgeted output to at least I + T - U - B, with T the period, U the
uncertainty, I the slice's register clock insertion and B the budget.
Timed against the slice's own views, the top spent whatever slack the
slice left behind a pin, and used 649.5 ps on the mesh inputs and
571.5 ps on the data-bank inputs (run R31).  Sign-off and flat timing read
the slice's own views.

The port groups of the slice are listed below with their budgets, in ps.
The other figures are those of run R35, the top laid out against the
budgets on the slice of run S31, read flat with the four slices'
extracted parasitics, with hold at FF.

======================  ===  ======  =======  ==========  ==========  =========
Ports                   Dir  Budget  Outside  Worst copy  Setup, SS   Hold, FF
======================  ===  ======  =======  ==========  ==========  =========
``mesh_req_valid``      in   620     609.9    2           +117.9      +38.8
``mesh_*``              in   630     610.7    2           +53.7       +27.4
``mesh_*``              out  620     573.2    3           +62.3       +60.5
``bank_*``              in   540     508.2    1           +107.1      +23.4
``bank_*``              out  480     430.8    0           +177.6      +24.6
``d2d_*``               in   500     358.7    0           +233.9      +53.1
``d2d_*``               out  500     364.3    1           +190.3      +34.7
``config_broadcast``    in   510     372.8    3           +356.7      +70.3
``status_*``            out  500     323.2    2           +348.5      +96.9
``rst_n``               in   150     133.1    0           +131.9      +35.6
``scan_in``             in   560     428.6    2           +263.1      +22.0
``scan_out``            out  400     302.1    2           +237.7      +95.1
======================  ===  ======  =======  ==========  ==========  =========

``scan_en`` is held by case analysis in both sign-off modes and has no
timed path.  The slacks are those of the whole path across the slice
edge, the least over the four copies.  Every group keeps its budget.

The slice's clock latency, and what the top's clock tree assumes of it,
are listed below, in ps.

=========================================  ===========  =====  ===========  ==================
Figure                                     SS           TT     FF           Source
=========================================  ===========  =====  ===========  ==================
Mean register clock arrival after the      282.7        223.2  193.6        slice sign-off,
slice's clock pin                                                           S31
Least and greatest clock tree path of the  210.5 and    174.0  155.3 and    slice views, S31
slice's view, at 0 ps slew                 291.4        and    202.1
                                                        230.8
Insertion that the top's tree takes, the   260.4        --     185.0        top clock tree
mean of the two at the pin's slew                                           stage, R35
Lag from the slices' clock pins to the     244.2        --     165.8        top clock tree
top's registers, as built                                                   stage, R35
Insertion of each copy in the top          271.3 to     --     187.3 to     flat timing, R35
                                           272.0               187.6
Slice port registers less the top's        -4.5 to      --     -7.1 to      flat timing, R35
registers on the same paths                +26.3               +24.2
=========================================  ===========  =====  ===========  ==================

The mean of the least and greatest tree path falls below the registers'
mean, because the least path is the SRAMs' branch, which leads by the
useful skew of section 8.  The top therefore delivers the slices' clock
pins later than the slices' own figure asks, and the slices' registers
are clocked 15.6 ps after the top's at SS and 10.5 ps after at FF (486.2
against 470.6 ps, and 342.4 against 331.9 ps).  The skew across the
levels stays within the 30 ps of section 10.3.

The slice's share of the static drop is 0.5% of the 2% per rail, and its
sign-off in run S31 read 0.44% on VDD and 0.49% on VSS (3.4 mV at
0.7 V).  The top's own IR check of run R35 runs in OpenROAD from
sign-off's feed points and draws each slice's current at its supply pins
as sign-off does.  At the slices' supply pins it reads 1.20% on VDD and
1.09% on VSS against the top's 1.5%, and 1.69% and 1.58% through a slice
with the slice's worst drop of 0.49% added, against the 2%.  The top's
check draws 164.9 mW in each slice, the power of the slice's own sign-off
run on the workload's activity.  Sign-off's own drop check of R35 reads
1.40% on VDD, at the PHY, and 1.09% on VSS, at slice 3, and passes.
These drops rest on the assumed bumps and on the currents of section
9.5, and are estimates.

10 Verification
===============

10.1 Testbenches
----------------

The slice has its own testbench, and the top testbench covers the
integrated filter.  Both check every output against the reference model,
which predicts each response, probe and command from the interface
specification, section 5, and checks order where that section fixes it.
The testbenches are written from the specifications, independently of the
RTL.

The runs of the slice testbench are listed below, in the order in which
the testbench's make fragment runs them, each with its seed.

==================  ==========================================================
Run (seed)          Content
==================  ==========================================================
directed (1)        every outcome of section 5.3 of the interface
                    specification, malformed requests, a dirty cache victim,
                    a mesh and a remote request to one address in one cycle,
                    two sharers with an ownership request and a reader, a
                    flood of a held address, a hot set with slow remote
                    acknowledgements, a full conflict buffer, stuck-bit and
                    double errors, every bit position of all 16 directory
                    groups corrected, stray acknowledgements, broadcast mode,
                    and an access in the first cycle after clearing
protocol (2)        the counterexamples M4 to M6 and P1 to P3 of the protocol
                    models (the protocol model section, section 5)
random (11, 12)     random requests over four sets and 28 tags, so that
                    requests collide, with malformed requests and stray
                    acknowledgements
hotset (13)         two hot sets with slow remote acknowledgements, which
                    must give at least 20 directory victims
backpressure (14)   random readies and long stalls on every output, and each
                    output refusing for 300 cycles while requests keep coming
reset (15)          resets in mid-traffic and during clearing, and requests
                    in the first cycle after each clearing
errors (16, 19)     correctable, check-bit, stuck-bit and uncorrectable
                    errors injected under traffic, each kind at least once
broadcast (17)      a modified owner downgraded by a broadcast read shared,
                    whose data a later reader must receive from the data
                    bank; the setting changed on an idle slice in both
                    directions, after a sharer and after a dirty eviction;
                    a dirty eviction that arrives after a remote read took
                    the line from the writeback buffer; a line held by a
                    broadcast read, which victim choice must pass; then
                    reads and evictions in broadcast mode over four sets of
                    32 tags, so that directory victims occur.  The lines of
                    the directed cases carry data versions, and every reader
                    must receive the last version written
workload (18)       the throughput figure of section 4.8
waiting (20)        victim choice by held line address (the interface
                    specification, section 5.4): an entry whose old line is
                    still held as a victim, evicted at once with its probe in
                    cycle 7, and chosen as the first eligible entry when
                    both eligible entries are marked as used; a read of a
                    full set that waits while a read served for an
                    uncorrectable error holds a line of the set; then a
                    read of a full directory set whose 24 entries are all
                    held (the interface specification, section 5.8), with
                    reads and an eviction of other sets beside it, the
                    completion of a read of another set and that of a read
                    of its own set; a freeing completion at every offset
                    from 6 cycles before to 12 after a read's transfer;
                    the completion of a read served for an uncorrectable
                    error, which holds no directory entry, and the
                    acknowledgement of a directory victim; a reset while a
                    read waits, with a read of its line in the first cycle
                    after clearing; and a read that waits in each of the
                    16 request queue entries in turn, placed there by
                    evictions that wait for a held line of another set
==================  ==========================================================

An assertion in every run of the slice testbench checks that the first
output of each uncontended request is valid in cycle 7.

The runs of the top testbench are listed below.

==================  ==========================================================
Run                 Content
==================  ==========================================================
registers           reset values, byte strobes, read-only and unmapped
                    addresses, the broadcast setting at every slice, strays
                    of all four slices in one cycle, one clear per read, and
                    an event against a clear in the same cycle
traffic             random traffic on every mesh port and from the remote
                    dies, with malformed requests
traffic, crowded    the same on four sets with 40 tags each, so that cache
sets                and directory victims occur
remote              remote requests from every die to every slice, cores
                    taking lines from the dies, and remote traffic alone and
                    with the mesh; a read of another set passing a held one,
                    256-deep remote and core tables with acknowledgements
                    600 to 900 cycles late, and every source reading in every
                    cycle with broadcast on and then on shared lines, which
                    reports the remote request table's occupancy; then remote
                    reads waiting for the cores' late answers hold the
                    table's lowest 184 entries while remote and mesh reads
                    of new lines evict the dies' lines from four full sets
                    of every slice, so that the entries above are reused
                    while victim probes wait for the link, each probe flit
                    naming the read that evicted its victim
probes              probes of all four slices through the agent with few
                    credits, round-robin order, and a stray probe
                    acknowledgement dropped and counted
same_addr           a mesh and a remote request to one line reaching their
                    slice in one cycle, and at each offset around it
errors              a correctable error counted once, two slices erring in
                    one cycle, uncorrectable errors in every slice, each
                    read back from its own counter, and counter clears swept
                    across events; with ``+saturate``, outside the sign-off
                    runs (``tb-top-saturate`` of the make fragment), over
                    65,535 correctable lookups in every slice from a stuck
                    check bit, each count reading all ones
resets              each reset alone in mid-traffic, a read in flight when
                    the AXI reset comes, and an access in the first cycle
                    after each reset; AXI resets of the minimum width of five
                    cycles and of three; errors left unread across a core
                    reset, and a core reset of the minimum width with a
                    request on every mesh port and an AXI read in the first
                    cycle after it; STATUS reads and CONTROL writes swept
                    across core resets of five and four cycles in both AXI
                    clock phases, held ones answered SLVERR, and no slice
                    ready while the arrays clear
link_reset          core resets in mid-traffic while the link partner is not
                    reset, a read placed at every distance from the fall of
                    ``rst_n``, and credits held back after the reset
test_mode           traffic while ``test_mode`` is high, with nothing sent on
                    the link and the PHY in reset, and a return through a
                    core reset; core resets in test mode in both ``aclken``
                    phases, the AXI readies low from the edge at which the
                    core ports go quiet, since the AXI clock then has every
                    edge
stalls              outputs refused for long stretches and probe credits
                    held back, directory victims filling half of each
                    conflict buffer while reads wait for free entries, and
                    full request queues, in which reads of other sets must
                    pass and reads of the same sets must wait; a held remote
                    read in every slice while the cores send requests to
                    other sets in every cycle, each slice serving at least
                    450 per 1000 cycles, since a waiting request takes no
                    lookups
workload            the throughput figure of section 4.8 across the four
                    slices, which must reach 900
eligibility         one set of a slice filled by 24 reads whose completions
                    are held back, one line freed and evicted by a new read
                    whose victim invalidation stays unanswered, and a read
                    of a third new line, whose victim probe must follow its
                    transfer as soon as the probe of an uncontended read
                    (the interface specification, sections 5.4 and 5.9)
broadcast           with CONTROL bit 0 set, a modified owner downgraded by a
                    reader and then a third reader, a holder from broadcast
                    mode invalidated by a read unique once the mode is off,
                    a dirty eviction in broadcast mode before a directed
                    read, and a dirty eviction that a die made stale.  The
                    data version that each reader receives is followed from
                    the mesh probes and data-bank commands, because the
                    filter carries no data.
==================  ==========================================================

The top testbench generates its AXI master's clock from ``aclken`` by the
definition of section 6.1, independently of the design's gate.

10.2 Protocol models
--------------------

The message model and the pipeline model are described in the protocol
model section, with what each leaves out.  Each counterexample that they
found is a case of the slice testbench, M4 to M6 and P1 to P3 in its
``protocol`` run and the others in its ``directed`` run.

10.3 The project's own checks
-----------------------------

The checks that the sign-off command does not make are covered by the
project's own scripts, listed below with their limits.  Those marked CI
run on every landing on the flow's results.  The others need a whole
build and the slice's sign-off run, and ``make signoff`` runs them.

========================  ====================================================  ==========================  ================
Check                     Content                                               Limit                       Run by
========================  ====================================================  ==========================  ================
floorplan and scan        slice utilization, outline and macro count, SRAM      62% within one point,       CI
                          pin edges, pin sides of every interface, top          square within 1%,
                          outline, slices, channels and spine, PHY place,       channels at most 12 um,
                          keep-out and blockages, routing layers in the         keep-out 8 um, layers of
                          settings and in the layout, supply pins, scan         section 7.3, SLVT at most
                          chains and their ends, the scan enable, SLVT share    28%
flow results              unconstrained endpoints, constraints that match       none, or listed in          CI
                          nothing, illegal macros, unconnected supply pins,     ``signoff/pending`` with
                          unrouted nets, router violations and negative         a figure no better than
                          slack at the last stage reached                       the one measured
equivalence               the last netlist of each level's flow against its     proved equal                CI
                          RTL, through the synthesized netlist
scan shift simulation     a walking one and a random word shifted through       every chain at its          CI
                          every chain of the final netlists at once, at         reported length and
                          100 MHz, against the chain reports                    parity, ``tx_valid`` and
                                                                                the PHY's reset low
four-state check          the final netlists from unknown state through a       no control output unknown   CI
                          16-cycle reset and 400 cycles after it                after reset; valids and
                                                                                readies low in reset
flat timing               both levels read flat with extracted parasitics, at   no negative setup or hold   ``make signoff``
                          SS and FF in both modes, every PHY path included,     slack; every PHY pin that
                          and the time used outside each slice port group       is not constant timed; no
                                                                                group over its budget of
                                                                                section 9.2
cross-level skew          mean clock arrival at the slices' port registers      30 ps at SS and FF          ``make signoff``
                          against the top's registers, in the flat runs
IR at the PHY             static drop at the PHY's supply pins at 150 mA, in    1.5% at the PHY and in the  ``make signoff``
                          the top and at the slices' pins, and through the      top, 2% through a slice
                          slices with their own sign-off figure
========================  ====================================================  ==========================  ================

Each check has a self-test of inputs that it must judge correctly: 61
failure cases for the floorplan and scan check, 27 failure and pass cases
for the flow results, a changed gate for the equivalence check, 15 cases
and a moved scan input in each final netlist for the scan shift, 4 cases
for the four-state check, 19 for flat timing and 10 for the IR check.
CI runs the self-tests of every check but the flow results and
equivalence.  Of the flat timing cases it runs the 15 that judge a
summary, and the 4 that time the whole design run by ``make
flat-timing-selftest-runs`` on the hand-off views.

10.4 Sign-off
-------------

Each level has its own sign-off configuration, ``signoff/pf_slice.toml``
and ``signoff/pf_top.toml``, with the locked limits.  The slice is signed
off first, and the top reads the slice's views.  The design is signed off
when one run of ``make signoff`` gives a pass at both levels and the
checks of section 10.3 pass.  The release run of commit ``9e67431``
(release 1.0) gave a pass at both levels under the release bars (slice
S23, top R28), and every check of section 10.3 passed but the comparison
of the flow's final timing with sign-off's, which reads one endpoint of
the top 2.4 ps optimistic.  The open items
are listed in ``signoff/pending``, and the runs that measured them in
``runs/``.

11 Settled cases
================

11.1 Core reset and tracked caches
----------------------------------

A core reset clears the directory.  That is correct only because a core
reset is asserted together with a reset of every cache that the filter
tracks, which covers the local cores, the data banks and the lines that
remote dies hold from this die.  The filter does not invalidate those
caches itself.

11.2 Dirty cache victim
-----------------------

When a fill or write-allocate takes a way that holds a dirty line, the
victim's tag goes out as a third beat of the command.  The data bank writes
the victim back before it fetches or takes the new line.  The command
channel is in order, so a later fill of the victim's line reads the
written-back data.

11.3 Phase of the AXI clock
---------------------------

The die's AXI clock rises on the ``clk`` edge after the edge that samples
``aclken`` high, and the filter's ``axi_clk`` gate produces exactly that
edge (section 6.1).

11.4 Transaction number of a remote requester
---------------------------------------------

A slice knows a remote request only by the index of its remote request
table entry, which arrives in the txn field.  The probe flits that the
agent sends carry the die's own txn in its place.  The data-bank commands
and the mesh probes of such a request carry the index, because they leave
the filter without passing the agent.  The die's data path must therefore
map the index through the agent before it returns data to the remote die,
and the filter has no port for that yet.  This is listed as an open point
in the integration notes.

12 Estimates
============

The figures below rest on estimates.  Where a run has measured one, the
run is named, and the figure is still provisional until the first full
pass of the flow.

* The cell counts and the standard-cell area, measured for the slice
  through routing (run S17) and for the top at placement on a slice
  abstract (run T3).
* The outlines, which follow the cell area (section 7).
* The route delays behind the slice's mesh and data-bank budgets.
* The insertion delays, measured only in the slice (run S17, 283 ps at SS
  against 250 planned), and the distances to the root, taken from the
  outline of run T3.
* Every timing figure of the SRAMs, whose Liberty is a typical view only.
* The IR drop and power, which rest on the SRAM and PHY currents of the
  requirements, on an estimate of 120 mW for each slice and on the assumed
  bump pitch.  Run T3 estimated 0.43% (VDD) and 0.62% (VSS) at the PHY's
  supply pins, within the top's 1.5%.
* The PHY's timing views, which the project writes from the requirements'
  figures and its own assumptions on hold.
