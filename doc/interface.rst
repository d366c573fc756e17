.. ======================================================================
.. interface.rst    Ports, messages, registers and ordering rules
.. ======================================================================

====================================
Probe filter interface specification
====================================

1 Overview
==========

The probe filter keeps the last-level cache tags and the coherence
directory for its share of the die's physical address space.  It has two
levels.  ``pf_slice`` is placed four times and serves one quarter of the
filter's lines.  ``pf_top`` holds the four slices, the die-to-die agent,
the AXI4-Lite register block and the die-to-die PHY.  This document gives
what is seen at the ports and registers of both levels, in enough detail
to verify the design from it.

Every interface is valid/ready.  A transfer takes place on a rising edge
of its clock on which both valid and ready are high.  A valid, once high,
stays high with its data unchanged until the transfer.  Every output
channel keeps to this rule, and every input channel expects it.

Unless a field is named, reserved bits are driven as zero and ignored on
input.  Bit 0 is the least significant bit.

2 Addresses and agents
======================

2.1 Line address
----------------

Messages carry the 42-bit line address ``A = addr[47:6]``.

The fields of the line address are shown below.

============  =========  ================================================
Field         Bits of A  Use
============  =========  ================================================
slice         A[4:0]     one of the 32 slices of a die; A[1:0] picks the
                         slice of this filter, decoded outside the slice
set           A[13:5]    one of 512 sets
bank          A[5]       lookup bank, when ``LOOKUP_BANKS`` is 2
tag           A[41:14]   28-bit tag
============  =========  ================================================

A slice accepts any line address and does not check A[4:0].

2.2 Agents
----------

Every requester and every probe target is an agent, numbered 0 to 11.
Agents 0 to 7 are the local cores, reached over the mesh ports.  Agents 8
to 11 are the four remote dies, reached over the die-to-die link.  The
presence vector of a directory entry has one bit for each agent, bit N
for agent N.

3 Message formats
=================

3.1 Request (96 bits)
---------------------

``mesh_req_data`` and ``d2d_req_data`` carry one request.

========  =======  ====================================================
Bits      Field    Meaning
========  =======  ====================================================
41:0      addr     line address A
44:42     op       0 read shared, 1 read unique, 2 evict clean,
                   3 evict dirty, 4 to 7 reserved
48:45     agent    requesting agent (0 to 7 on mesh, 8 to 11 on d2d)
56:49     txn      requester's transaction number, returned in the
                   response
95:57     --       reserved
========  =======  ====================================================

A request with a reserved opcode, or with an agent number outside the
range of its port, is accepted and answered with an evict-done response
carrying the error flag.  It changes no state and sends no other message.

3.2 Probe (96 bits)
-------------------

``mesh_probe_data`` and ``d2d_probe_data`` carry one probe.

========  =======  ====================================================
Bits      Field    Meaning
========  =======  ====================================================
41:0      addr     line address A
43:42     kind     0 invalidate, 1 downgrade to shared
55:44     targets  agents that must answer; a mesh probe has only bits
                   7:0 of the vector set (field bits 51:44), a d2d
                   probe only bits 11:8 (field bits 55:52)
61:56     entry    conflict buffer entry, returned in every answer
62        bcast    1 for a broadcast probe (section 5.6)
66:63     agent    requesting agent of the lookup that sent the probe
74:67     txn      that requester's transaction number
75        victim   1 for the invalidation of a directory victim
95:76     --       reserved
========  =======  ====================================================

One probe message reaches every agent named in its targets.  Every target
answers once with a probe acknowledgement.  A target that holds the line
unique sends its data to the requester named in the probe, except when
the victim bit is set; its data then go to the data bank, which the
lookup's data command tells (section 3.5).

3.3 Response into the slice (64 bits)
-------------------------------------

``mesh_rsp_in_data`` and ``d2d_rsp_in_data`` carry one acknowledgement.

========  =======  ====================================================
Bits      Field    Meaning
========  =======  ====================================================
1:0       kind     0 probe acknowledgement, 1 completion
                   acknowledgement, 2 and 3 reserved
7:2       entry    conflict buffer entry from the probe or the grant
11:8      agent    answering agent
53:12     addr     line address A
63:54     --       reserved
========  =======  ====================================================

An acknowledgement whose entry is not waiting for that kind of
acknowledgement from that agent is dropped and counted as stray
(section 8).  Every dropped acknowledgement gives one pulse on
``status_stray``, at most one a cycle.  Up to 15 pulses wait, and strays
beyond those are not counted.

3.4 Response out of the slice (64 bits)
---------------------------------------

``mesh_rsp_out_data`` and ``d2d_rsp_out_data`` carry one response to a
requester.

========  =======  ====================================================
Bits      Field    Meaning
========  =======  ====================================================
1:0       kind     0 grant shared, 1 grant unique, 2 evict done,
                   3 reserved
7:2       entry    conflict buffer entry; the requester returns it in
                   its completion acknowledgement (grants only)
11:8      agent    requesting agent
19:12     txn      requester's transaction number
61:20     addr     line address A
62        error    the directory word of this set was uncorrectable,
                   or the request was malformed
63        --       reserved
========  =======  ====================================================

A response to a mesh request leaves on ``mesh_rsp_out``, and a response
to a d2d request on ``d2d_rsp_out``.

3.5 Data-bank command (32 bits)
-------------------------------

``bank_cmd_data`` carries one beat of a command to the slice's data-bank
partition.  The data bank executes commands in the order of the channel.
The beats of one command follow each other on the channel with no other
beat between them.

========  ======================================  ======================
op[2:0]   Beat                                    Fields
========  ======================================  ======================
0         read: a cache hit                       set, way, agent, txn
1         write: dirty data into a hit way        set, way, agent, txn
2         fill: a miss, line from memory          set, way, agent, txn,
                                                  victim
3         write-allocate: a dirty eviction that   set, way, agent, txn,
          misses                                  victim
4         tag: second beat of a fill,             tag
          write-allocate or memory write
5         victim tag: third beat, present when    tag
          the victim flag is set
6         memory write: a modified line leaves    set, agent, txn
          its owner as a directory victim and
          has no cache way
========  ======================================  ======================

The fields of the first beat of every command are shown below.

========  =======  ====================================================
Bits      Field    Meaning
========  =======  ====================================================
2:0       op       0 to 3 or 6, as above
11:3      set      set index A[13:5]
15:12     way      cache way, 0 to 13 (0 for a memory write)
19:16     agent    the agent that receives the data of a read or fill,
                   or supplies the data of a write, write-allocate or
                   memory write
27:20     txn      transaction number of the request whose lookup sent
                   the command
28        victim   1 when the chosen way held a valid dirty line, whose
                   tag follows as a third beat
31:29     --       reserved
========  =======  ====================================================

The tag and victim tag beats carry the tag in bits 30:3 and the op in
bits 2:0.  Bit 31 is reserved.  The data bank writes the victim's data
back to memory before it fetches or takes the new line, so a later fill
of the victim's line on the same channel always reads the written-back
data.  A memory write passes the owner's data to memory without
allocating a way.  One lookup sends at most two commands, the directory
victim's first.

4 Slice ports (``pf_slice``)
============================

The ports of the slice are listed below.  Each channel has ``_valid``,
``_ready`` and ``_data`` signals; the table gives the direction of valid
and data.

=====================  =====  =====  =====================================
Port                   Dir    Bits   Use
=====================  =====  =====  =====================================
clk                    in     1      core clock, 952 ps
rst_n                  in     1      synchronous reset, active low,
                                     synchronized in ``pf_top``
scan_en                in     1      scan shift enable
scan_in                in     4      scan chain inputs
scan_out               out    4      scan chain outputs
mesh_req               in     96     requests from local cores
mesh_probe             out    96     probes to local cores
mesh_rsp_in            in     64     acknowledgements from local cores
mesh_rsp_out           out    64     responses to local cores
d2d_req                in     96     remote requests, from the agent
d2d_probe              out    96     probes to remote dies, to the agent
d2d_rsp_in             in     64     acknowledgements from remote dies
d2d_rsp_out            out    64     responses to remote requesters
bank_cmd               out    32     data-bank commands
config_broadcast       in     1      send every read's probes to every
                                     agent
status_ready           out    1      clearing done, ports open
status_ce              out    1      one-cycle pulse: correctable error
status_ue              out    1      one-cycle pulse: uncorrectable error
status_stray           out    1      one-cycle pulse: stray
                                     acknowledgement dropped
=====================  =====  =====  =====================================

``config_broadcast`` is static while traffic runs; software changes it
only while the filter is idle.  The directory names exactly the holders
in either setting, so a change takes effect with no other action.

5 Slice operation
=================

5.1 State
---------

Each of the 512 sets holds 14 cache ways, 24 directory entries and a
replacement word.

A cache way holds a 28-bit tag and a valid and a dirty bit.

A directory entry holds a 28-bit tag, a 2-bit state and a 12-bit presence
vector.  The states are shown below.

=====  =========  =====================================================
Code   State      Presence
=====  =========  =====================================================
0      invalid    ignored
1      shared     every agent that holds a read-only copy
2      unique     exactly one agent, which may hold the line modified
3      --         reserved; never written
=====  =========  =====================================================

The replacement word holds one not-recently-used bit for each cache way
(14 bits) and for each directory entry (24 bits).

5.2 Lookup
----------

A lookup of line A reads the set's 14 cache tags and 24 directory
entries.  It hits a cache way whose tag equals A's tag and whose valid bit
is 1.  It hits a directory entry whose tag equals A's tag and whose state
is shared or unique.  At most one way and one entry can hit.

Every lookup then marks the hit or newly allocated way and the hit or
newly written directory entry as recently used.  When this would leave every bit of
that group (cache or directory) set, the other bits of the group are
cleared.

5.3 Outcome of a request
------------------------

R is the requester's agent number and P the presence vector of the hit
entry.  The outcomes are shown below.  "Data" says which data-bank
command the request sends; "probes" which agents it probes.

=====================  ======================  ============  =============  ================
Request, entry         New entry               Probes        Data command   Response
=====================  ======================  ============  =============  ================
read shared, miss      shared, {R}             none          read or fill   grant shared
read shared, shared    shared, P + {R}         none          read or fill   grant shared
read shared, unique    shared, P + {R}         downgrade to  write or       grant shared
by O other than R                              O             write-alloc    after the ack
                                                             from O
read shared, unique    unchanged               none          read or fill   grant unique
by R
read unique, miss      unique, {R}             none          read or fill   grant unique
read unique, shared    unique, {R}             invalidate    read or fill   grant unique
                                               P - {R}                      after the acks
read unique, unique    unique, {R}             invalidate O  none           grant unique
by O other than R                                                           after the ack
read unique, unique    unchanged               none          read or fill   grant unique
by R
evict clean or dirty,  P - {R}; invalid when   none          dirty only:    evict done
hit with R in P        P - {R} is empty                      write or
                                                             write-alloc
evict, miss or R       unchanged               none          none           evict done
not in P
=====================  ======================  ============  =============  ================

"Read or fill" is a read of the hit way on a cache hit.  On a cache miss
the slice chooses a way (section 5.5), writes A's tag into it as valid
and clean, and sends a fill.  "Write or write-alloc" is a write of the hit
way, which becomes dirty, or on a miss a write-allocate into a chosen way,
which becomes valid and dirty.

A directory miss that must allocate (every read) takes the first invalid
entry in entry order 0 to 23 if one exists, else evicts one (section 5.4).

A mesh probe carries the targets among agents 0 to 7 and a d2d probe
those among agents 8 to 11.  A request whose probes reach both sides
sends one probe on each.

A unique owner that is probed by another agent's read sends its data to
that requester.  On a downgrade the owner's data are also written into
the cache, so that later readers served by the data bank see them.  An
eviction whose requester is no longer in the presence vector lost the
line to another agent before it was looked up, and its data are stale,
so it sends no data command.

The response of a request that sends no probe leaves without waiting.  A
request that sends probes is answered once all their acknowledgements
have arrived.

5.4 Directory eviction
----------------------

When a read misses in the directory and all 24 entries are valid, the
slice chooses a victim entry among those that are eligible.  An entry is
eligible when its line address is not held (section 5.7) and its word had
no uncorrectable error in this lookup.  An entry whose previous line is
still held as a victim is eligible when the line that it holds now is not
held.  A read served for an uncorrectable error (section 5.6) holds its
line without a directory entry, so while that line is held no entry of its
set is eligible.  Among the eligible entries the
first one, in entry order 0 to 23, whose not-recently-used bit is 0 is
chosen; if none has a 0 bit, the first eligible entry is chosen.  If no
entry is eligible, the request waits for a victim (section 5.8) and is
then looked up again.

The new entry replaces the victim in place.  The slice sends an
invalidate probe for the victim's line, with the victim bit set, to every
agent in the victim's presence vector, with a conflict buffer entry of
its own.  The probe's address is the victim's tag and set with A[4:0] of
the request that evicted it.  No response is sent for the victim.  The
victim's line address stays held until all its acknowledgements have
arrived.

A unique victim's owner may hold the line modified, so its data are
saved.  If the victim's tag hits a cache way of the set, the slice sends
a write of that way from the owner, and the way becomes dirty.  Otherwise
it sends a memory write from the owner (a first beat and a tag beat).
This command goes ahead of the request's own data command.  When the
request's fill then takes the way that the victim's write made dirty, the
fill carries the victim flag and the victim's tag.

5.5 Cache way choice
--------------------

On a cache miss that allocates, the slice takes the first invalid way in
way order 0 to 13.  If every way is valid it takes the first way whose
not-recently-used bit is 0, and if none is 0, way 0.  When the chosen way
held a valid dirty line, the command's victim flag is set and a victim
tag beat follows the tag beat.

5.6 Errors and broadcast
------------------------

Each directory way of a set is stored as four words of three entries,
and each word as two SECDED groups of 63 data bits with 8 check bits.

A correctable error (one bit in a group) is corrected.  The request
proceeds with the corrected entries, exactly as if no error had occurred.
The request's update writes back one corrected word, the first in the
order way 14 words 0 to 3, then way 15 words 0 to 3, that has a
correctable group.  A later correctable word of the same lookup stays as
stored and is corrected again, and written back, by a later lookup of the
set.  The way's check word holds the codes of all four words of the way,
and it is written with the codes of the corrected data, so one write-back
also corrects a check-bit error of any word of that way.  ``status_ce`` pulses once for each lookup that found one or more
correctable groups.

An uncorrectable error (two bits in a group) leaves the whole directory
set unusable for that request.  A read is then served by broadcast: it
sends an invalidate probe to every agent but the requester, with the bcast
bit set, on both probe ports, sends a read or fill (section 5.5), and is
granted unique with the error flag once every acknowledgement has arrived.
The invalidations move a modified line to the requester, which then holds
the only copy, so no owner is left holding data that the cache lacks.  An
eviction sends no probe and is answered with the error flag.  A dirty
eviction writes its data as in section 5.3, because without the directory
the slice cannot tell a stale eviction, and the error flag marks its
response.  The directory is not updated, and a word with an uncorrectable
group is never rewritten.  ``status_ue`` pulses once for each such lookup.

With ``config_broadcast`` at 1 the directory is looked up, checked and
updated exactly as with 0 (sections 5.3 to 5.5), and only a read's probes
change.  Every read sends a probe of its kind (downgrade for read shared,
invalidate for read unique) to every agent but the requester, with the
bcast bit set, on both probe ports, and its response is sent once every
acknowledgement has arrived.  The new entry, the data command and the
response's kind are those of section 5.3.  A read that evicts a directory
victim sends the victim's probe of section 5.4 first and then its own, so
a probe port can carry two probes of one lookup.  Evictions are as in
section 5.3.

5.7 Conflict buffer and holds
-----------------------------

The conflict buffer has 64 entries.  Each read and each directory victim
takes an entry, which holds its line address.  A read's entry is freed
when all its probe acknowledgements and the requester's completion
acknowledgement have arrived.  A victim's entry is freed when all its
probe acknowledgements have arrived.  An address is held while an entry
holds it.

5.8 Order and waiting
---------------------

Requests are looked up in the order below.

* A request whose line address is held waits until it is released.
* A request waits while an older request to the same set waits, so
  requests to one set are looked up in arrival order.
* A request waits while an update to its set is pending.
* A read waits while the conflict buffer has fewer than two entries that
  are neither taken nor reserved.  A chosen read reserves two entries
  until its lookup has decided, and then keeps the ones it uses.
* A read whose set is full with no eligible victim waits for a victim,
  as below.
* Requests to other sets pass a waiting request.
* A mesh request and a d2d request that arrive in the same cycle are
  ordered mesh first.

A directory entry can become an eligible victim only when a conflict
buffer entry that holds it is freed, and such entries are freed by
acknowledgements alone (section 5.7).  A read that finds no eligible
victim therefore waits until an acknowledgement frees a conflict buffer
entry, in any set.  While it waits it holds no conflict buffer entry and
no reservation and is never chosen, so reads and evictions to other sets
pass it.  The entries that it reserved are given back when its lookup
decides to wait, and that return does not end the wait.  When an
acknowledgement frees an entry after the lookup has read the holds and
before it decides, the decision cannot see the release, so the read does
not wait and is looked up again at once.  The slice may count such an
acknowledgement up to two cycles before the holds are read as well,
which costs at most one more lookup.

The acknowledgement that frees the entry is transferred in cycle a.
A waiting read can be chosen again from cycle a + 3, and it is chosen in
that cycle when it is the oldest request that may be chosen and a lookup
slot, a place in every output queue and two conflict buffer entries are
free.  Entries given back by a lookup's decision count as free two cycles
after that decision.

A waiting read is woken by a freed entry of any set, so while other sets'
entries are freed often it is looked up about once for each freeing.
Each such lookup finds its set as before and waits again.

Release 1.0 of the slice ends the wait with the return of the read's own
reservation as well, so its waiting read is looked up about every seven
cycles.  With exactly two conflict buffer entries free, each of those
lookups reserves both, and reads to other sets wait until some entry is
freed.  Release 1.1 keeps to the rule above.

Acknowledgements never wait behind requests.  ``mesh_rsp_in_ready`` and
``d2d_rsp_in_ready`` are high whenever ``status_ready`` is high.

5.9 Latency
-----------

In the cycle of the request's transfer (cycle 0), with no other request
or update in the slice, the request's data-bank command, first probe or,
for an eviction, its response is valid at the slice outputs in cycle 7.

5.10 Reset and clearing
-----------------------

While ``rst_n`` is low, every valid and every ready of the slice's
channels is low, from the cycle in which it falls.  ``status_ready`` is a
register and falls on the first ``clk`` edge that samples ``rst_n`` low.
After ``rst_n`` rises, each lookup bank writes every set as invalid, with
correct check codes and a cleared replacement word, in 256 cycles.
``status_ready`` and the readies rise on the 256th ``clk`` edge that
samples ``rst_n`` high, and the slice accepts a request in the first cycle
that they are high.

6 Top ports (``pf_top``)
========================

The top's ports are listed below.  Each slice's mesh and data-bank ports
appear with the slice number after the interface name.  For a channel, the
table gives the direction of valid and data, and ready runs the other way.

=====================  =====  =====  =====================================
Port                   Dir    Bits   Use
=====================  =====  =====  =====================================
clk                    in     1      core clock, 952 ps
aclken                 in     1      AXI clock phase (section 7.1)
rst_n                  in     1      core reset, asynchronous, active low
rst_axi_n              in     1      AXI reset, asynchronous, active low
scan_en                in     1      scan shift enable
test_mode              in     1      test mode
scan_in                in     20     scan chain inputs
scan_out               out    20     scan chain outputs
irq_error              out    1      error interrupt, level
meshN_req              in     96     slice N mesh requests (N = 0 to 3)
meshN_probe            out    96     slice N mesh probes
meshN_rsp_in           in     64     slice N acknowledgements
meshN_rsp_out          out    64     slice N responses
bankN_cmd              out    32     slice N data-bank commands
axi_awvalid/ready      in     --     write address handshake
axi_awaddr             in     12     write address
axi_wvalid/ready       in     --     write data handshake
axi_wdata              in     32     write data
axi_wstrb              in     4      write byte strobes
axi_bvalid/ready       out    --     write response handshake
axi_bresp              out    2      write response
axi_arvalid/ready      in     --     read address handshake
axi_araddr             in     12     read address
axi_rvalid/ready       out    --     read data handshake
axi_rdata              out    32     read data
axi_rresp              out    2      read response
=====================  =====  =====  =====================================

Scan chains 0 to 15 run through the slices (slice N has chains 4N to
4N+3), and chains 16 to 19 through the top's own registers.

7 Clocks and resets
===================

7.1 AXI clock
-------------

``axi_clk`` is ``clk`` gated by a clock gate whose enable is ``aclken``
registered on ``clk``.  The die's clock controller drives ``aclken`` high
in every second ``clk`` cycle.  The AXI clock of the die rises on the
``clk`` edge that follows the edge on which ``aclken`` is sampled high.
The filter's ``axi_clk`` rises on that same edge, so the AXI4-Lite ports
are in phase with the master.  In test mode the gate passes every edge
for scan shift, and register accesses are not defined.

The AXI4-Lite ports are driven and sampled only by registers on
``axi_clk``.

7.2 Core reset
--------------

``rst_n`` resets the core domain: the slices, the die-to-die agent, the
register block and the PHY.  It is asynchronous at the port and is
synchronized to ``clk``.

A core reset is only asserted together with a reset of every cache that
the filter tracks: the local cores, the data banks and the lines that the
remote dies hold from this die.  The filter does not invalidate them.

On the first ``clk`` edge after the synchronized reset asserts, every
valid and ready of the core ports is low.  The AXI interface's readies
fall at its next ``axi_clk`` edge, and a transaction that it holds then,
one accepted on that edge included, is answered with SLVERR.  After
release the slices clear their arrays (section 5.10), and the top's mesh
readies rise with the slices', on the 258th ``clk`` edge that samples the
top's ``rst_n`` high, or the 259th where a synchronizer misses the first
edge.  The AXI4-Lite readies rise on the first ``axi_clk`` edge after the
synchronized core reset ends, while the slices still clear, and STATUS
bits 3:0 show each slice ready as it comes up.

A core reset is a link reset.  The PHY is held in reset with the core.
The transmit credits restart at zero and are granted again by the link
partner.  Receive credits are returned only after the top leaves reset.

7.3 AXI reset
-------------

``rst_axi_n`` resets only the AXI4-Lite interface, and can be asserted
alone at any time.  Both resets are asserted at power-on.  The AXI
interface's handshake and response registers are reset by ``rst_axi_n``
alone, so with ``rst_n`` alone the port can start by answering a write
that was never sent, or refuse its first access.  The configuration,
status and counters are in the core domain and keep their values, and core
traffic continues.  While the AXI reset is active every AXI valid and
ready is low.  The first AXI transfer can take place on the first
``axi_clk`` edge after ``axi_*ready`` rises.

7.4 Reset width
---------------

Each reset is held low for at least five ``clk`` cycles.  Both enter
two-flop synchronizers that have no asynchronous reset, so a synchronizer
can miss the first ``clk`` edge of a reset.

The core reset must hold for four ``clk`` edges once it has acted.  The
AXI interface samples it only on ``axi_clk`` edges and can accept one more
transaction on its first such edge (section 7.2).  It answers that
transaction with SLVERR at its next ``axi_clk`` edge only if the core is
still in reset then, and that edge can be the fourth ``clk`` edge of the
reset.
Five cycles give every synchronizer four edges, even when it misses the
first.  The link needs two of those edges, because the PHY's reset is
registered once more than the core's, and a flit or credit that the PHY
passed on before its own reset must reach the agent while the agent is
still in reset.

The AXI reset reaches the interface's registers on an ``axi_clk`` edge up
to four ``clk`` edges after its synchronizer first samples it, through the
two stages, a register that holds it until an ``axi_clk`` edge, and that
edge.  It must reach them no later than the first ``axi_clk`` edge after
``rst_axi_n`` rises, because a master may raise a valid from that edge on.
A transfer on the next edge would otherwise meet a ready left from before
the reset, and be dropped when the reset acts.  The wire from the port to
the synchronizer is bounded at one ``clk`` period, so the synchronizer
samples the reset by the third ``clk`` edge after its fall, and the reset
reaches the registers by the seventh.  The first ``axi_clk`` edge after a
reset of five cycles is the sixth or the seventh, and the reset reaches
the registers on an ``axi_clk`` edge, so it has done so by then.

8 Registers
===========

The registers are 32 bits wide at word addresses.  Writes honour
``axi_wstrb``.  An access to an address not listed is answered with
SLVERR; a read of such an address returns 0.

The register map is shown below.

========  ===============  ======  =========================================
Address   Name             Access  Fields
========  ===============  ======  =========================================
0x000     ID               RO      0x5046_0001
0x004     CONTROL          RW      bit 0 broadcast (to every slice's
                                   ``config_broadcast``), bit 1 interrupt
                                   enable; reset 0
0x008     STATUS           RO      bits 3:0 slice ready; bit 4 link up
                                   (any transmit credit received)
0x00C     ERROR            W1C     bits 3:0 correctable error seen, slice
                                   0 to 3; bits 7:4 uncorrectable error
                                   seen; bit 8 stray acknowledgement at the
                                   top
0x010+4N  SLICE_ERRORS_N   RC      slice N: bits 15:0 correctable count,
                                   bits 31:16 uncorrectable count
0x020     STRAY            RC      bits 15:0 stray acknowledgements
                                   dropped by the slices, bits 31:16 by the
                                   top's tables
========  ===============  ======  =========================================

W1C bits are cleared by writing 1.  Writes to RO and RC registers are
answered OKAY and have no effect.  An RC register is cleared on the
``axi_clk`` edge that loads its read data, so an AXI reset before the read
data are transferred loses that count.  Counters saturate at all ones.
An event in the same cycle as a clear wins: a W1C bit that is set and
cleared together stays set, and a counter cleared by a read in the cycle
of an event reads its old value and then holds 1.

ERROR bit 8 is set by a probe acknowledgement that the top's outstanding
probe table drops, the event that STRAY bits 31:16 count.  Strays dropped
by the slices set no ERROR bit.

``irq_error`` is high while the interrupt enable is 1 and any bit of
ERROR is 1.

9 Die-to-die agent and PHY
==========================

9.1 PHY pins
------------

The PHY's pins, as seen from the top, are shown below.

=============  =====  =====  ===========================================
Pin            Dir    Bits   Use
=============  =====  =====  ===========================================
tx_data        in     256    flit to send
tx_valid       in     1      a flit is sent this cycle
tx_credit      out    2      credit returned by the partner; bit 0 probe
                             class, bit 1 response class
rx_data        out    256    received flit
rx_valid       out    1      a flit is received this cycle
rx_credit      in     2      credit returned to the partner; bit 0
                             request class, bit 1 response class
clk            in     1      core clock
rst_n          in     1      PHY reset, active low
=============  =====  =====  ===========================================

A credit pulse lasts one cycle and grants one flit of its class.  A flit
is sent only against a credit of its class.  In reset the PHY drives
``rx_valid`` and ``tx_credit`` low.  In test mode ``tx_valid`` is low and
the PHY is held in reset.

9.2 Flit
--------

A flit has two 128-bit slots, slot 0 in bits 127:0 and slot 1 in bits
255:128.  Both slots of one flit carry messages of one class.  The slot
format is shown below.

========  =======  ====================================================
Bits      Field    Meaning
========  =======  ====================================================
0         valid    the slot holds a message
2:1       class    0 request, 1 probe, 2 response
4:3       slice    home slice of the line
127:5     message  as below
========  =======  ====================================================

The messages in a slot, starting at slot bit 5, are shown below.

============================  ==============================================
Message                       Fields, from slot bit 5 upwards
============================  ==============================================
remote request, received      addr 42, op 3, die 2, txn 8
probe, sent                   addr 42, kind 2, die mask 4, probe 8, bcast 1,
                              agent 4, txn 8, victim 1
grant or evict done, sent     addr 42, kind 2, entry 6, die 2, txn 8,
                              error 1
probe ack, received           addr 42, kind 2 (0), die 2, probe 8
completion ack, received      addr 42, kind 2 (1), die 2, entry 6
============================  ==============================================

9.3 Agent
---------

The agent sends each received remote request to slice A[1:0] on its
``d2d_req`` port, with agent 8 plus the die number, and with the index of
a free remote request table entry in place of the txn.  The entry holds
the die and the die's own txn.  A remote request that finds the table
full waits, and the agent stops returning request credits until it is
placed.

The slice knows a remote request by that index alone, so every message
that it sends for the request carries the index as txn: the data-bank
commands on ``bankN_cmd``, the probes on ``meshN_probe`` and
``d2d_probe``, and the response.  The agent puts the die's own txn, read
from the entry, back into the probe and response flits that it sends over
the link, and only those carry it.  The index is used because the
response, and any victim probe that follows it, then names its entry
directly, so the agent frees the entry and finds the die and its txn with
one read of the table's SRAM and no search.

A directory victim's probe carries the index of the entry whose lookup
evicted it, and can reach the agent after that lookup's response.  An
entry is therefore freed only after its response has been sent and every
slice has since shown no waiting ``d2d_probe``, or the agent has since
taken 12 of that slice's probes.  That count covers the two probes that
the top's pipeline stage behind each slice holds, and a slice that queues
at most nine probes for ``d2d_probe`` in directed mode.  In broadcast mode
ten can wait, because a read that evicts an entry held by a die writes the
victim's probe and its own into that queue in one cycle, and the slice
reserves two places for each lookup in flight but none for the one that it
issues.  The release stays safe in that mode, because a read's own probe
goes to every other die behind its victim's probe, and its response waits
for that probe's acknowledgements, so no victim probe can follow its
read's response.  The agent gathers returned entries in two groups that
alternate, and frees the older group once every slice has met that
condition since the group closed, so an entry is held for one to two such
periods after its response.

The agent arbitrates the four slices' ``d2d_probe`` round-robin.  Each
probe takes an outstanding probe table entry, which holds the slice, the
conflict buffer entry and the count of acknowledgements still due.  A
probe acknowledgement is sent to its slice's ``d2d_rsp_in`` with the
original entry, and the table entry is freed with its last
acknowledgement.  A probe acknowledgement that names an entry that is not
valid is dropped and counted.  A completion acknowledgement goes straight
to its slice.

Each class has its own transmit queue and credits, so responses never
wait behind probes.  A response is sent ahead of a probe when both are
ready.  Each table is two 256x64 SRAMs, so the agent takes at most one
remote request and one probe every two cycles.  The port of the remote
request table serves a placement first, then a response, then the read
for a probe of a remote requester, so such a probe waits while responses
are returned.

The occupancy of the remote request table was measured in the top
testbench's remote run (``test=remote``), in two phases in which every
mesh port and the link partner offer a read in every cycle, every core
and die answers 12 cycles after a message, and every output is ready.  In
the first, broadcast is on, so every read sends a probe to the dies and
the probe path is saturated.  In the second, the reads go to lines that
cores and dies share, in sets with more lines than directory entries, so
directed probes and 38 probes of directory victims with a remote
requester load the agent.  The agent takes free entries from index 0 up,
so the highest index that a data-bank command or mesh probe carried gives
the number of entries held at once.  The results are listed below.

============  ======  =============  ===============  ===============  =======
Phase         Cycles  Probes to the  Remote requests  Remote requests  Highest
                      dies per 1000  served per 1000  open, mean and   index
                      cycles         cycles           peak
============  ======  =============  ===============  ===============  =======
Broadcast     3,000   180            57               48 and 59        77
Shared lines  2,500   263            362              22 and 35        136
============  ======  =============  ===============  ===============  =======

With the probe path saturated, the slices' lookups wait for room for
their probes, so remote requests are served at the rate of the probes and
about 80 entries are held.  The shared lines hold about 140, because
remote requests are served six times faster while each entry still waits
for the slices' probes.  No remote request waited for a free entry in
either phase.  The figures are those of the run as the sign-off command
makes it.  In the four-state simulator the traffic drifts from it by a few
cycles, and the highest indices are 75 and 159.

10 Memory layout and error injection
====================================

10.1 Macros of a lookup bank
----------------------------

The 28 macros of a slice are held by instance ``g_bank[0].u_bank`` of
``pf_slice``.  Set bit 0 (A[5]) selects one macro of each pair, and set
bits 8:1 (A[13:6]) the word in that macro.  Each wrapper listed below
therefore exists twice, with the suffix ``_h0`` for set bit 0 = 0 and
``_h1`` for set bit 0 = 1 (for example ``u_dir_ram_1_2_h1`` or
``u_tag_ram_3_h0``), and each macro is instance ``u_ram`` inside its
wrapper.  With ``LOOKUP_BANKS`` at 1, its default, one lookup bank serves
both halves.  At 2 the names are the same, and set bit 0 also selects the
bank.

The wrappers of one half, named without the suffix, are listed below.

=====================  ========  ==============================================
Wrapper instance       Macro     Word contents
=====================  ========  ==============================================
u_tag_ram_0 to _2      256x128   cache ways 4k to 4k+3, way 4k+i in bits
                                 32i+31:32i
u_tag_ram_3            256x128   ways 12 and 13 in bits 31:0 and 63:32,
                                 replacement word in bits 127:64
u_dir_ram_D_K          256x128   directory way D (0 is way 14, 1 is way 15),
                                 word K (0 to 3): entries 12D+3K+j, j = 0 to
                                 2, entry j in bits 42j+41:42j; bits 127:126
                                 are 0
u_dir_chk_D            256x64    check codes of way D: group G = 2K+H in bits
                                 8G+7:8G, where H = 0 covers bits 62:0 and
                                 H = 1 bits 125:63 of word K
=====================  ========  ==============================================

A cache way's 32 bits hold the tag in bits 27:0, valid in bit 28 and
dirty in bit 29.  A directory entry holds the tag in bits 27:0, the state
in bits 29:28 and the presence vector in bits 41:30.  The replacement
word holds the cache ways' bits in bits 13:0 and the directory entries'
in bits 37:14.

The SECDED code of a group is a Hamming code over the 63 data bits with
seven check bits in code bits 6:0 and an overall parity bit in code bit
7.  Data bit i of the group is code position p(i), the (i+1)-th integer
from 3 upwards that is not a power of two.  Check bit k is the parity of
the data bits whose position has bit k set.  Bit 7 is the parity of the
63 data bits and the seven check bits.  A group of all zeros has a code of
zero.

10.2 Error injection in simulation
----------------------------------

The project's models of the two SRAMs replace the shipped ones, which OR
each write into the old word.  A read returns the word as stored, one
cycle after the address is taken, and a write stores the whole word.
A cycle with chip enable low keeps the read data unchanged.

Errors are injected through the package ``pf_sram_fault_pkg``, which the
bench writes and every model instance reads.  An instance is selected by
a key: the instance's path, as ``%m`` gives it, with every character but
letters, digits and underscores removed, must contain the key with the
same characters removed.  A key such as ``g_bank1u_banku_dir_ram_0_2``
selects one macro in the RTL and in every netlist that keeps the
instance names.  The package provides two requests:

* ``flip(key, word, mask)`` inverts the bits of ``mask`` in the stored
  word once, at the next clock edge.
* ``stick(key, word, mask, value)`` holds the bits of ``mask`` at
  ``value`` from the next clock edge on, for writes and reads, until
  ``unstick(key)``.
