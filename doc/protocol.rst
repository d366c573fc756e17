.. ----------------------------------------------------------------------
.. protocol.rst    Model checking of the protocol and the pipeline
.. ----------------------------------------------------------------------

===============
Protocol models
===============

1 Models
========

The coherence protocol of a slice and the pipeline of its one lookup bank
are each checked by a small Murphi model, at the smallest size at which
requests collide.  The message model (``protocol/pf_messages.m``) contains
one home slice and its agents, which exchange the messages of the
interface specification, sections 3 and 5.  The pipeline model
(``protocol/pf_pipeline.m``) steps that lookup bank cycle by cycle through
the stages of the specification, section 4.2.  In both, a message or a
state that the model does not expect is an error.

``make model`` generates each verifier with rumur, compiles it with
``cc -O2 -mcx16`` and runs it on four threads with a limit of five minutes.
It fails on an error, a deadlock, a liveness property that does not hold,
a cover statement that is never reached, or the time limit.  For the
pipeline model a deadlock is a state with no rule enabled (section 3.2).
Each model also holds rule switches, one for every rule that a
counterexample showed to be needed.  ``make model-faults`` sets each switch to false in turn, with
the smaller conflict buffer for P3 (section 5), and fails unless the model
then stops with that counterexample.  Neither target
runs in CI, and neither installs rumur (Debian package ``rumur``).

2 Message model
===============

2.1 Contents
------------

The model contains one directory set with a single entry, two line
addresses and three agents, which stand for two cores and one remote die.
A read of one line therefore evicts the entry of the other.  The request
queue has two entries.  Both lines fall in the one set, so the queue is
looked up in arrival order.  The conflict buffer has three entries, which
at this size never holds a request back.  A lookup, with its directory
update and the messages it sends, is one step.

A read that misses while every directory entry is valid and held finds
no eligible victim.  Its lookup then marks it waiting at the head of the
queue, and it is not looked up again until a conflict buffer entry is
freed.  Every entry of the model holds a directory entry, a victim's or
that of a read, which always hits or allocates one, so every freed entry
ends the wait.

Probes, responses, probe acknowledgements and completion acknowledgements
each travel on channels of their own, delivered after any delay and in any
order.  The acknowledgement channels always accept.  Every agent answers a
probe in one step, from its cache or from its writeback buffer, and
reports every eviction.

An agent has at most one request outstanding.  It holds each line invalid,
shared, unique and clean, or unique and modified, and may write a line that
it holds unique at any time.  An eviction moves the line into the agent's
writeback buffer, which answers probes until the evict-done response
arrives.

Data are modelled by one bit for every copy of a line, in an agent, a
writeback buffer, a message or the data bank.  The bit says whether the
copy holds the last value written.  A write clears the bit of every other
copy.  The protocol never looks at the data, so the bit finds every stale
read that a version number would, for any number of writes.

2.2 Checks
----------

The properties of the message model are listed below.

==================  ========================================================
Property            Check
==================  ========================================================
single writer       an agent that holds a line unique is its only holder
data                every grant carries a current copy, and every copy that
                    an agent holds is current
directory           a unique entry names exactly one agent
messages            a probe to an agent that holds neither the line nor its
                    writeback, a downgrade to a sharer, a response with no
                    request, and an acknowledgement that no entry waits for
                    are errors
order               the queue is served in arrival order by construction,
                    so order is checked in the pipeline model
waiting             a read waits only at the head of the queue, and only
                    while it misses and every directory entry is valid and
                    held
progress            from every state, a state with no request outstanding
                    can be reached, and no state is without a way out
coverage            every row of the outcome table in the interface
                    specification, section 5.3, but the two of section 2.4,
                    item 3, a directory eviction of a shared and of a
                    unique entry, a probe answered from a writeback
                    buffer, and a read's wait for a victim and its end by a
                    freed entry are reached
==================  ========================================================

2.3 Left out
------------

The model leaves out the broadcast, the error handling of the interface
specification, section 5.6, and malformed requests.  It has no cache ways
and no data-bank commands beyond their effect on the data bit.  Any
eligible entry may be chosen as a victim, which covers every replacement
order.  The remote die behaves as a core, since only its port differs.
The top's die-to-die agent and its tables are not modelled.

A lookup is one step, so the model has no interval between the reading of
the holds and the decision, and no reservations.  The wait rule's race and
the reservations of a waiting read (the interface specification, section
5.8) are therefore checked in the pipeline model only.  With one set, a
wait that ends early, as release 1.0 ended it with the read's own
reservation, only repeats a lookup that finds no victim, so the model
can't tell that wake from the rule.

A larger set, with three lines, two entries and four conflict buffer
entries, was cut at the limit of five minutes after 10.9 million states,
and its state count was still growing.  The model therefore keeps two lines
and one entry.

2.4 Decisions
-------------

The model's writer had to decide the points below, where the interface
specification was then silent or, for the last three, wrong (section 5).
Items 1 and 4 to 6 have since become rules of the interface
specification (section 6).

1. A probed owner's data reach the requester with the owner's
   acknowledgement.  The probe message carried no requester, so the data
   path had either to add the requester's agent and txn to the probe, or
   to write the owner's data into the data bank and read it back for the
   requester behind that write.  Both give the requester the data that the
   model gives, and the probe now carries the requester.
2. An owner that is invalidated for a read unique passes its modified state
   with the data, so that the new owner writes the line back.
3. An agent never requests a line that it owns or is evicting, because it
   reports every eviction and has one request outstanding.  The two
   outcomes of a read of a line unique by R, in the interface
   specification, section 5.3, are therefore never reached, and the model
   treats them as an error.
4. An owner that is downgraded writes its data into the data bank
   (counterexample M5).
5. A unique directory victim writes its owner's data into the data bank
   (counterexample M4).
6. A dirty eviction whose requester is no longer in the presence vector
   sends no data-bank command (counterexample M6).

3 Pipeline model
================

3.1 Contents
------------

The model contains the slice's lookup bank with two sets, two tags in each
set and one directory entry in each set, so a read miss in a valid set
evicts.  The request queue has two entries.  Each step is one clock cycle,
in which the mesh port, the remote port, both or neither deliver a read or
an eviction of any of the four lines.  Acknowledgements release held
addresses between clock edges, at any time.  The conflict buffer is kept as
a held bit for each line and a count, with six entries in the main run and
three in the second.

The stages of a request are listed below, with the cycles of the
specification, section 4.2.

=====  =====  ==============================================================
Stage  Cycle  Action in the model
=====  =====  ==============================================================
queue  0      written into the queue, the mesh request ahead of a remote one
s1     1      chosen, the oldest eligible request
s2     2      address taken by the macros, the lookup, and the holds read
s3     3      read data held
s4     4      compares and victim choice, or return to the queue and its
              reservations returned
s5     5      decision, conflict buffer entries written, reservations
              returned
s6     6      write address taken by the macros, the update
=====  =====  ==============================================================

A read whose victim was held when its lookup read the holds has no
eligible victim.  In s4 it gives back its reservations and returns to the
head of the queue, where it waits with no reservation and no conflict
buffer entry.  Each acknowledgement that frees an entry ends every wait.
An entry freed while the lookup is in s3, after it read the holds and
before its victim choice, can't be seen by that choice: the read then
returns without waiting and is chosen again as any other request.  The
reservations are counted in the model's state, two for each chosen request
until its decision or its return.  From any state on, the acknowledgements
may stop for good, which a state bit records, so that the liveness
properties also ask what can still be looked up when no entry is freed
any more.

A queued request is chosen only while each condition below holds.

* It is not a waiting read.
* Its line address is not held.
* No older request to its set is in the queue.
* No request to its set is in s1 to s4, so that the set's update is not
  pending.
* s4 is empty, since a lookup chosen now falls in the update slot of the
  request in s4.
* The free conflict buffer entries number at least two plus the reserved
  ones.

3.2 Checks
----------

The properties of the pipeline model are listed below.

==================  ========================================================
Property            Check
==================  ========================================================
pending update      no request to the set of a lookup is in s3 to s6 while
                    the lookup reads
bank slot           no lookup and update in one cycle
update data         when an update is written, its set still holds what its
                    request read
victim              a victim is never held and never in a stage
conflict buffer     no entry taken beyond its size, and no address held
                    twice
order               no request passes an older one to its line, and a remote
                    request never passes a mesh request to its line that
                    arrived in the same cycle
waiting read        a waiting read is a read in the queue, no lookup of its
                    line is in a stage and its line is not held, and the
                    reserved entries number two for each request in s1 to
                    s4, so a waiting read holds none
end of a wait       a read waits only while its set's entry is valid, of
                    another line and held, so no freed entry leaves a read
                    waiting with an eligible victim
passing             from every state, also once the acknowledgements have
                    stopped, a state can be reached in which every queued
                    request is held back by its line's hold, an older
                    request of its set, fewer than two free entries or, for
                    a read, a set with no eligible victim; a waiting read
                    of another set is not among them
progress            from every state in which acknowledgements still
                    arrive, the queue can drain, and no state is without a
                    rule enabled
coverage            a wait for a pending update, a request that passes a
                    waiting one, a choice while another request is in the
                    pipeline, a directory eviction, a return to the queue,
                    a same-cycle mesh and remote request to one line, a
                    read's wait for a victim, an entry freed between the
                    read of the holds and the victim choice, a request
                    chosen while a read waits, and a wait ended by a freed
                    entry are reached
==================  ========================================================

The clock rule is always enabled.  Once acknowledgements have stopped, a
state whose every rule leads back to itself is expected, so the verifier
is run with ``--deadlock-detection stuck`` and reports only a state with
no rule enabled.  While acknowledgements arrive, the rule that stops them
leads out of every state, and a state from which nothing else leads out
is one from which the queue can't drain, which the progress property
reports.

3.3 Left out
------------

A slice has one lookup bank, so the model's bank, queue and conflict buffer
are the whole slice's, at the sizes of section 3.1, and every request that
the slice has chosen counts in the reservations.  The cache ways, the
replacement word and the entries' state and presence are not modelled, and
every lookup that reaches s4 writes.  A lookup whose words are all
unchanged releases its slot in the specification, section 4.3, but the
model keeps every slot.  The output queues always have room, because the
specification, section 4.2, chooses a request only while they do.  Error
correction, clearing and the choice among 24 entries are left out.

For the wait of a read with no eligible victim, the model leaves out the
timing of the interface specification, section 5.8.  A freed entry ends a
wait before the next clock edge, where the slice can choose the read again
from cycle a + 3 of the acknowledgement.  The read decides to wait at its
victim choice in s4 and gives its reservations back there, where the slice
decides in cycle 5 and counts the returned entries two cycles later.  The
window of the race is therefore the one interval between clock edges in
which the lookup is in s3.  Reads served for an uncorrectable error, whose entries hold no
directory entry, are not modelled.  In the slice their freeing also ends
a wait, and the woken read is only looked up once more.  A returning read goes to the head of the
queue, ahead of older requests of other sets that it passed when it was
chosen.  The model reserves two entries for evictions too, so the request
that release 1.0's waiting read holds back in P6 (section 5) may be an
eviction, where in the slice it is a read.  The wake of release 1.0 holds
back other sets only while exactly two entries are free, so only the run
with three entries finds P6; with six, other sets still pass.

3.4 Decisions
-------------

The model's writer had to decide the points below.

1. A lookup reads while its request is in s2 and writes while it is in
   s6.  An update is pending from the choice of its request until the
   request leaves s4, so a request to the same set is chosen in cycle 6 of
   that lookup at the earliest, as the specification, section 4.3, gives.
2. A chosen request keeps its queue entry reserved until its victim
   choice.  A read that finds no eligible victim returns to the head of
   the queue with its age, gives back its conflict buffer reservations,
   frees its update slot and waits, as the interface specification,
   section 5.8, gives.  The reserved entry gives it room, and the queue's
   ready counts those reservations.
3. Every chosen request reserves two conflict buffer entries until its
   decision, as the specification, section 4.5, gives.
4. The mesh request is written into the queue ahead of a remote request
   that arrives in the same cycle.
5. A lookup reads the holds with the macros, in s2, and its victim choice
   in s4 sees only that reading, as the slice's decision does.  An entry
   freed in between ends no wait, since the read has none yet; the read
   instead does not wait (the interface specification, section 5.8).

The oldest-first choice alone keeps requests to one address in order.  A
run without the rule on older requests to the same set also passes every
check, so that rule is kept for its simple compare, not for order.

4 Results
=========

The runs of ``make model`` are listed below, with the verifier's own run
time on four threads.  Generating and compiling the three verifiers takes
about 15 s more, and the whole target about 65 s.

===============  ============================  ========  ===========  =====
Run              Size                          States    Rules fired  Time
===============  ============================  ========  ===========  =====
messages         3 agents, 2 lines, 1 entry    339,074   1,478,132    17 s
pipeline         2 sets of 2 tags, 6 entries   992,252   4,195,225    27 s
pipeline_cb3     2 sets of 2 tags, 3 entries   251,820   877,609      7 s
===============  ============================  ========  ===========  =====

Every run ends with no error, with its liveness properties proved and every
cover statement reached.  The state that records stopped acknowledgements
about doubles the pipeline's states, from 492,094 and 123,279 before the
wait rule.  ``make model-faults`` brings back each of the fourteen
counterexamples of section 5 in about 80 s.

5 Counterexamples
=================

The counterexamples found while the models were written are listed below,
each with the switch that brings it back and the directed case of the slice
testbench that covers it.

===  =====================  =====================================  ========================================
No.  Switch                 Error reported                         Directed case
===  =====================  =====================================  ========================================
M1   ACK_PATH_SEPARATE      deadlock                               flood of a held address (R1)
M2   HOLD_UNTIL_COMPLETION  probe to an agent that holds nothing   two sharers, an ownership request and a
                                                                   reader (R3)
M3   VICTIM_NOT_HELD        probe to an agent that holds nothing   hot set with slow acknowledgements (R4)
M4   VICTIM_WRITEBACK       reader sees a stale copy               modified line as a directory victim
M5   DOWNGRADE_WRITEBACK    reader sees a stale copy               downgrade of a modified owner
M6   STALE_EVICT_DROPPED    reader sees a stale copy               dirty eviction after a probe
P1   PENDING_UNTIL_WRITE    lookup reads a set whose update is     back-to-back lookups of one set
                            pending
P2   SLOT_RESERVED          lookup and update in one cycle         lookup in an update slot
P3   CB_COUNTS_CHOSEN       conflict buffer overflow               conflict buffer nearly full
P4   VICTIM_NOT_HELD        victim is an address in flight         hot set with slow acknowledgements (R4)
P5   MESH_FIRST             remote request served before the mesh  mesh and remote request to one address
                            request of its cycle                   in one cycle (R27)
P6   WAKE_ONLY_ON_FREEING   liveness: requests to other sets pass  waiting read passed by a read of another
                            a waiting read (three entries)         set, two entries free (not yet a case)
P7   WINDOW_RELEASE_WAKES   a read waits only while its set has    entry freed during the lookup of a read
                            no eligible victim                     with no victim (not yet a case)
P8   WAIT_GIVES_BACK        a waiting read holds no reservation    as for P6 (not yet a case)
                            and no entry
===  =====================  =====================================  ========================================

M1 (design review record, R1).  With acknowledgements in the request
queue, core 1's read shared is granted, and a read unique of the other line
and a remote read of core 1's line fill the queue.  Core 1 cannot send its
completion acknowledgement, its line stays held, and the head of the queue
waits for it.  Acknowledgements keep their own path.

M2 (R3).  With the hold freed at the grant, core 1's grant is still in
flight when core 0's read of the other line evicts core 1's entry, and the
invalidation reaches core 1 before its grant.  The hold lasts until the
completion acknowledgement.

M3 (R4).  The same trace, with the hold kept but the held entry taken as
the victim.  Victim choice skips held entries.

M4.  Core 0 holds a line unique and writes it, and a remote read of the
other line evicts its entry.  Core 0 answers the invalidation, but no
data-bank command takes its data, and the next read of the line is filled
with the old data.  The invalidation of a unique victim now comes with a
write of the owner's data into the data bank.

M5.  Core 1 holds a line unique and writes it.  Core 0's read shared
downgrades core 1, and both then hold the line shared, but the data bank
keeps the old data.  The remote die's read shared hits the shared entry and
is read from the data bank.  A downgrade now comes with a write of the
owner's data into the data bank.

M6.  Core 1 writes a line and evicts it dirty.  Before the eviction is
looked up, core 0's read unique takes the line from core 1's writeback
buffer and writes it, and the line's newest data later reach the data
bank.  Core 1's eviction, looked up last, misses and writes its older
writeback data over them.  A dirty eviction whose requester is no longer
in the presence vector now sends no data-bank command.

P1.  A mesh and a remote read of one line arrive in one cycle.  With the
wait ended when the read data return, the second is chosen in the first's
cycle 4 and reads the set before the first's update.  The update is pending
until its request leaves s4.

P2.  Two requests to different sets are chosen four cycles apart, and the
second's lookup falls in the first's update slot.  A request is not chosen
while s4 holds one.

P3.  With one of three entries in use, two reads are chosen in consecutive
cycles, and each sees two free entries.  The first takes one and the second
two, with its victim.  Every chosen request reserves two entries until its
decision.

P4 (R4).  A read allocates the only entry of a set.  Five cycles later a
read of the other tag of that set chooses that entry as its victim while
its address is still held.  A request with no eligible victim returns to
the queue.

P5 (R27).  A mesh and a remote read of one line arrive in one cycle, and
the remote one is written into the queue first.  The mesh request goes
ahead.

P6 to P8 check the waiting rule of the interface specification, section
5.8, which came with the slice's change for release 1.1
(``eco/pf_slice-eco1.rtl.patch``) rather than from a model.  P6 is release
1.0's wake.

P6 (release 1.0).  With three entries, a read of set 1 takes the entry of
set 1, and its own entry stays held, so two entries are free.  A read of
the other tag of set 1 finds no eligible victim, and a read of set 0 waits
behind it in the queue.  The return of the first read's own reservation
ends its wait, so it is chosen again every four cycles and each time
reserves both free entries, and while no entry is freed the read of set 0
is never chosen.  The trace of the fault run reaches such a state by a
longer way, with an eviction of set 0, which in the slice needs no entry,
in place of the read.  A wait now ends only when an acknowledgement frees an
entry.

P7.  A read of set 1 allocates its entry.  A read of the other tag of set 1
reads the holds while that entry is held, and the entry is freed before
the read's victim choice.  The read waits although nothing is held any
more, so no freed entry will end its wait.  A read for which an entry was
freed after it read the holds does not wait, and is looked up again at
once.

P8.  A read of set 1 allocates its entry, and a read of the other tag of
set 1 finds no eligible victim and waits with its two entries still
reserved.  With two free entries it would hold back other sets as in P6.
A read gives back its reservations when its lookup decides to wait.

6 Changes to the interface specification
========================================

Counterexamples M4 to M6 showed that the first outcome table of the
interface specification lost or overwrote modified data, and P3 that its
conflict buffer rule let two chosen reads take more entries than were free.
The rules that the models use were adopted by the interface specification,
the reference model and the RTL.  Each change is listed below with the
case of the slice testbench that now covers it.

=========================  ===================================  ========  ============================
Case                       Rule now                             Section   Bench case
=========================  ===================================  ========  ============================
read shared, unique by O   O's data are written into the        5.3       ``protocol``, downgrade of a
other than R (M5)          cache, at the hit way or a                     modified owner
                           write-allocated one
directory victim, unique   the owner's data are written to the  3.5, 5.4  ``protocol``, modified line
(M4)                       victim's cache way, or to memory               as a directory victim
                           by a memory write, ahead of the
                           request's own command
evict dirty, miss or R     no data command                      5.3       ``protocol``, dirty eviction
not in P (M6)                                                             after a probe
probe                      carries the requester's agent and    3.2       ``directed`` and ``protocol``,
                           txn, and a victim bit that sends               every probe checked against
                           the owner's data to the data bank              the reference model
chosen reads (P3)          a read waits for two entries that    5.8       ``protocol``, conflict buffer
                           are neither taken nor reserved, and            nearly full
                           reserves them until its decision
=========================  ===================================  ========  ============================

The section numbers are those of the interface specification.  The cases
of section 5 for M4 to M6 and P1 to P3 run in the slice testbench's
``protocol`` run, and those for M1 to M3, P4 and P5 in its ``directed``
run.  P6 to P8 have no case yet.  The pipeline model reserves two entries
for every chosen request, evictions included, which is stricter than the
rule for reads alone.
