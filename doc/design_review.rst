.. ----------------------------------------------------------------------
.. design_review.rst    Design review findings, fixes and coverage
.. ----------------------------------------------------------------------

====================
Design review record
====================

1 Review of the plan
====================

The plan of the probe filter was reviewed before design work, against the
requirements and the plan alone.  Each finding was shown by a failing case
worked through the plan, and the plan was changed before the RTL was
written.  The specification describes the design as changed.

The findings are listed below.  Severity is high where the case loses
coherence, deadlocks or misses a requirement by a wide margin.  The last
column says whether the covering test or run is in the repository now
(now) or comes with the first full pass of the flow and sign-off (full
pass).  Where a row has both, the part in parentheses names which is
which.  Testbench runs are named as in the specification, section 10.1,
the project's checks as in section 10.3, and implementation runs by their
number in the run table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 28 20 8

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - A full directory set evicts V to insert N.  Requests to V and N fill
       the request queue, the acknowledgements that would release them are
       refused behind those requests, and the slice stops.
     - high
     - Acknowledgements take their own path into the conflict buffer, which
       always accepts them.  Responses never wait for requests at the top.
     - message model with two-entry queues, slice ``directed`` (flood of a
       held address) and ``backpressure``
     - now
   * - R2
     - The AXI clock's phase depended on the ``clk`` edge that released the
       divider's reset.  With the wrong parity an AXI input missed its
       capture by 28 ps, and no reset of the divider was safe.
     - high
     - ``aclken`` carries the phase from the die's clock controller and
       enables the ``axi_clk`` gate, which has no state to reset.
     - top ``resets``, four-state check, sign-off ``sdc`` and ``slack``
     - now (run), full pass (checks)
   * - R3
     - An ownership request released its address when its update was
       written.  A read of the same line was then forwarded to a core with
       no grant yet, and read a stale copy.
     - high
     - An address stays held until every acknowledgement and the
       requester's completion acknowledgement have arrived.  Cores answer
       every probe at once and report every eviction.
     - message model, slice ``directed`` (two sharers, an ownership
       request and a reader)
     - now
   * - R4
     - Misses to one set pointed the replacement state at an entry still
       waiting for a remote acknowledgement.  It was evicted, and its new
       owner invalidated before the fill.
     - high
     - Victim choice skips entries whose address is held, and the request
       waits while all 24 are held.
     - pipeline model, slice ``directed`` (hot set with slow remote
       acknowledgements) and ``hotset``
     - now
   * - R5
     - A stuck bit gave the same correctable syndrome on every read, and
       the correction, write-back and replay repeated without end.
     - high
     - The request continues from the corrected words held in registers,
       and its own update writes one corrected word back.
     - slice ``directed`` and ``errors`` (stuck bit)
     - now
   * - R6
     - An update in one group rewrote a word whose other group held a
       double error with fresh check codes, so the corrupted entry became
       valid.
     - medium
     - A word with an uncorrectable group is never rewritten, and its
       entries are never victims.  The request is served by broadcast.
     - slice ``directed`` and ``errors`` (double error beside an updated
       entry)
     - now
   * - R7
     - After a core reset alone, receive credits were never returned, and
       the transmit count restarted full while the partner still held
       flits, so the link overran.
     - high
     - A core reset is a link reset.  Transmit credits restart at zero,
       receive credits are returned only after reset, and stray
       acknowledgements are dropped and counted.
     - top ``link_reset``
     - now
   * - R8
     - The upper slices faced each other across 12 um.  Their 666
       inner-edge nets needed more vertical tracks than the 577 that the
       channel offered.
     - high
     - A vertical spine between the west and east slices, and a PHY band
       along the south edge.  The 12 um channels separate upper and lower
       slices.
     - run T3, the top's placement and trial global route (7 gcell edges
       over capacity), floorplan check (channels)
     - now
   * - R9
     - The slices' clock pins were 168.5 um and 240.5 um from the root,
       about 35 ps apart on every path between slice and top.
     - medium
     - With the spine, the pins at mid-height of the inner edges are
       symmetric about the root.
     - cross-level skew
     - full pass
   * - R10
     - The PHY receive budget assumed a 5% derate.  Sign-off derates a view
       that is equal at every corner by 10%, which leaves 240 ps, not
       271 ps.
     - medium
     - Views for SS, TT and FF, the receive side budgeted at 240 ps, and
       the earliest receive change and the transmit hold stated.
     - flat timing (every PHY path at SS and FF)
     - full pass
   * - R11
     - Read as loaded in cycle 7, the output register made the command
       visible in cycle 8, with no margin.
     - medium
     - The pipeline table names what is registered at the end of each
       cycle, and the command or first probe is valid in cycle 7.
     - latency assertion in every slice run
     - now
   * - R12
     - The sizing rule compared a synthesized count with an estimate as
       placed, and would have kept one bank where two fit.
     - medium
     - Counts are compared as placed, scaled by the trial placement's
       growth, within the sign-off capacity of about 110,000 synthesized
       cells.
     - runs S1 and S2 (trial synthesis and placement)
     - now
   * - R13
     - ``axi_clk`` was not defined in shift mode, so the AXI constraints
       matched nothing.  With ``scan_en`` held at 1 the flow passed no edge
       through the clock gates, and shift hold went unrepaired.
     - medium
     - In shift every port is constrained against ``clk``, and the flow
       times with ``scan_en`` and ``test_mode`` free.
     - sign-off ``--early`` in both modes, sign-off ``slack`` of run S15
       (shift hold at FF met), the top's sign-off ``slack``
     - now (slice), full pass (top)
   * - R14
     - A port register behind a gate whose enable was low during reset kept
       its valid at 1 and presented a stale probe after the reset.
     - medium
     - The enable of every gate includes the reset of its registers.
     - four-state check, sign-off ``gatesim``
     - full pass
   * - R15
     - A ready still high before the reset edge accepted a request that
       the same edge wiped.  AXI readies fell up to two ``clk`` cycles late.
     - medium
     - Readies and valids fall first, the AXI interface stops at its next
       edge, and the logic resets after.  A held AXI transaction is
       answered with SLVERR.
     - slice ``reset``, top ``resets`` (request on the reset edge)
     - now
   * - R16
     - A write strobe from an ``axi_clk`` register lasted two ``clk``
       cycles and was acted on twice.  A one-cycle core event was missed
       half the time.
     - medium
     - The core samples the AXI domain only in cycles that end on an
       ``axi_clk`` edge, and holds signals to it until such an edge.
     - top ``registers``
     - now
   * - R17
     - In shift the flops driving ``tx_valid`` and the PHY's reset carried
       scan data, so the PHY sent random flits.
     - medium
     - ``test_mode`` holds ``tx_valid`` low and the PHY in reset, and the
       PHY model drives its outputs low in reset.
     - top ``test_mode``, scan shift simulation
     - now (run), full pass (scan)
   * - R18
     - A 42-bit line address did not fit the 32-bit data-bank command, so
       a missed line could not be fetched.
     - medium
     - A miss sends a fill whose second beat carries the tag.
     - slice ``directed`` and ``random``, every command checked against
       the reference model
     - now
   * - R19
     - About 3,900 SRAM inputs per slice needed 55 ps of derated hold, some
       19,000 delay cells per slice.
     - medium
     - The SRAMs are clocked ahead of their input registers by useful
       skew.
     - runs S12 to S17 (hold cells 7,250 in run S13 and 1,664 in run S17,
       SRAMs 18 ps ahead at FF)
     - now
   * - R20
     - The PHY's 150 mA on 140 by 70 um gave 2.6% to 4.6% of drop with one
       feed point per bump at 50 um.  No voltage was given for converting
       currents, and no feed for each level.
     - high
     - Bump pairs over the PHY at 40 um or finer, modelled as feed points.
       IR at 0.7 V, the slice fed at its M6 pins and the top at its bumps.
     - sign-off ``ir``, IR at the PHY (estimated at 0.43% and 0.62% in run
       T3)
     - full pass
   * - R21
     - With about 300 ps of insertion in the slice and its clock pins level
       with the top's registers, a lower slice's mesh output needed
       1,140 ps against 952 ps.
     - high
     - The top delivers the slices' clock pins early by the slice's
       latency from its timing views, and the slice keeps 10 ps of hold
       margin.  The latency was planned at about 250 ps, and run S17
       measured 283 ps at SS.
     - flat timing, cross-level skew
     - full pass
   * - R22
     - A path between an AXI port and a ``clk`` register had about 2 ps,
       and a ``clk`` flop driving an AXI ready missed by about 127 ps.
     - medium
     - Every AXI port connects only to ``axi_clk`` registers.
     - sign-off ``slack``, top ``resets`` (first cycle after reset)
     - now (run), full pass (sign-off)
   * - R23
     - Where only some lookups wrote, a saturated bank gave 500 x (1 + f)
       operations per 1000 cycles.  An 8-entry conflict buffer with a
       23-cycle round trip capped the bank near 350.
     - medium
     - The replacement word is updated on every lookup, and the conflict
       buffer is sized from the workload's round trip at 64 entries.
     - slice and top ``workload``, sign-off ``goals``
     - now
   * - R24
     - Three of the four gaps between slices exceeded 12 um and had no
       stated role.
     - medium
     - The channels are the two 12 um gaps.  The spine holds logic and is
       not a channel.
     - floorplan check (channels and spine)
     - now
   * - R25
     - Error counters lost counts when two slices erred together.
     - low
     - Saturating counters per slice, and an event wins over a clear.
     - slice ``errors``, top ``errors``
     - now
   * - R26
     - Clearing could write check codes that do not match the cleared
       words.
     - low
     - Clearing writes computed codes.  With the chosen code an all-zero
       group has a zero code.
     - slice ``directed`` and ``reset`` (access in the first cycle after
       clearing)
     - now
   * - R27
     - A mesh and a remote request to one address in one cycle had no
       stated order.
     - low
     - The mesh request goes first (the interface specification, section
       5.8).
     - slice ``directed`` and ``protocol``, top ``same_addr``
     - now
   * - R28
     - Two single-port SRAMs per top table cap remote requests and remote
       probes at one every two cycles each.
     - low
     - None.  No requirement binds the rate, and the specification states
       it.
     - top ``remote`` and ``workload``
     - now
   * - R29
     - The clock trunk's buffers in a 12 um channel got no taps, because
       rows that short beside a macro get none by default.
     - low
     - Taps are placed in the channels by the floorplan script.
     - sign-off ``--early`` (tap rule) in CI
     - now

2 Review of the changed plan
============================

The changes to the message rules and the clocking were reviewed in the
same way.  The cases are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 35 17 8

   * - No.
     - Failing case
     - Outcome
     - Covered by
     - Status
   * - S1
     - A fill into a way that held a dirty line lost the victim's address,
       because the two-beat command had room for one tag only.
     - Fixed.  A third beat carries the victim's tag, and the data bank
       writes the victim back before it fetches the new line, in the
       order of the command channel.
     - slice ``directed`` (dirty victim), reference model's command
       checks
     - now
   * - S2
     - A core reset erased the directory while caches still owned lines.
     - Settled in the specification.  A core reset is asserted only
       together with a reset of every tracked cache.  No design change.
     - the specification, section 11.1, the integration notes, top
       ``resets``
     - now
   * - S3
     - The phase marked by ``aclken`` was not defined, and could be one
       ``clk`` cycle wrong.
     - Settled.  The die's AXI clock rises on the ``clk`` edge after the
       edge that samples ``aclken`` high, which the design's gate
       produces.
     - top testbench, whose master clock is generated from the definition
       independently of the design
     - now
   * - S4
     - The reset term that the clock-gate rule requires made ``axi_clk``
       run at the full ``clk`` rate during the AXI reset.
     - Fixed.  The ``axi_clk`` gate's enable has no reset term, and the
       synchronized AXI reset is stretched until an ``axi_clk`` edge
       samples it.
     - top ``resets``
     - now

3 Review of later changes
=========================

The changes to the architecture made after the plan are listed below in
the same form, each with the failing case that a run, a model or a count
showed.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 28 20 8

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - C1
     - A slice forces its readies and valids low through one gate in the
       cycle that its ``rst_n`` falls, so the pin has a budget of 150 ps.
       A single core-reset synchronizer at the north end of the spine is
       far from the lower slices' pins, and a 450 um route from a lower
       slice to the north edge took 265 ps in run T3.
     - high
     - The core reset has five synchronizers, one for the top's own logic
       and one beside each slice's ``rst_n`` pin, all sampling the
       ``rst_n`` port.
     - top ``resets`` and ``link_reset``, runs S16 and S17 (the slice's
       side), the reset paths of the top's placement
     - now
   * - C2
     - The protocol models lost modified data on a downgrade (M5), on a
       unique directory victim (M4) and on a dirty eviction whose
       requester had already lost the line (M6).  Two reads chosen in
       consecutive cycles could together take more conflict buffer entries
       than were free (P3).
     - high
     - Probes name the requester and mark a victim, a downgrade and a
       unique victim write the owner's data to the cache or to memory, a
       stale eviction sends no command, and a chosen read reserves two
       entries until its decision (the interface specification, sections
       3.2, 3.5, 5.3, 5.4 and 5.8).
     - slice ``protocol``, message and pipeline models
     - now
   * - C3
     - With two lookup banks the slice came to 89,715 cells as placed,
       21,715 over its estimate of 68,000.
     - medium
     - One lookup bank, which came to 69,710.  It holds the 28 macros as
       halves ``_h0`` and ``_h1`` of set bit 0, and a slice then serves
       at most one request every two cycles.
     - runs S1 and S2, slice and top ``workload``
     - now
   * - C4
     - A lookup can find correctable groups in several of its eight
       directory words, and the rule that the corrected word is written
       back once did not say which.  The testbench and the RTL could read
       it differently.
     - low
     - The update writes back one corrected word, the first in word order.
       A later word is corrected again, and written back, by a later lookup
       of the set (the interface specification, section 5.6).
     - slice ``directed`` and ``errors``
     - now

4 Review of the release 1.1 ECO
===============================

The waiting rule of release 1.1 (the interface specification, section
5.8) and its RTL change were reviewed against the requirements, the
changed sections and the patch, by cases worked through the patched RTL
and short simulations of it.  The first row is the fault of release 1.0
that the ECO corrects.  The findings are listed below in the same form.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 28 20 8

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - E1
     - A read with no eligible victim was woken by the return of its own
       reservation, and was looked up about every seven cycles.  With
       exactly two conflict buffer entries free, each of its lookups
       reserved both, and reads to other sets waited until an entry was
       freed.
     - high
     - Release 1.1 wakes a waiting read only when an acknowledgement
       frees an entry, and the read holds no reservation while it waits.
     - slice ``waiting`` (fails on 1.0), pipeline model fault run P6
     - now
   * - E2
     - The wake is not tied to the waiting read's set.  While entries of
       other sets are freed often, the read is looked up once for each
       freeing, and each lookup takes an issue cycle and two reserved
       entries until it decides.
     - medium
     - None in 1.1.  A wake by set needs the set number of every freed
       entry, selected from the 64 entries, and a compare in each of the
       16 queue entries, which is beyond a metal-and-cell change.  Each
       freeing also frees an entry, so other sets are not held off.  The
       rate is stated in section 5.8.
     - review simulation only (39 lookups beside 120 reads to other
       sets)
     - open
   * - E3
     - No run of the slice testbench told release 1.1 from 1.0.  The
       random runs never fill a set, so no read waited.
     - medium
     - Directed cases of the waiting rule in the ECO's testbench change.
     - slice ``waiting``
     - now
   * - E4
     - The pipeline model replayed a read with no eligible victim at once,
       and had no waiting state.
     - medium
     - The model's read waits with no reservation, wakes on a freed entry
       and does not wait after a freeing inside its lookup.
     - pipeline model, fault runs P6 to P8
     - now
   * - E5
     - The slice counts a freeing up to two cycles before the lookup reads
       the holds, which section 5.8 did not allow.
     - low
     - Section 5.8 says so.  It costs at most one more lookup.
     - reasoning only
     - now
   * - E6
     - With an acknowledgement in the cycle before the read decides to
       wait, the read was chosen in cycle a + 4, not a + 3, because
       entries given back by a decision count as free two cycles late.
     - low
     - Section 5.8 says when returned entries count.
     - slice ``waiting`` (the bound with entries free)
     - now
   * - E7
     - Victim eligibility in the RTL ignores line addresses held by reads
       served by broadcast, whose entries hold no directory entry, while
       section 5.4 speaks of held line addresses.  It matters only after a
       transient uncorrectable error.  It was so in release 1.0.
     - low
     - Closed by F4 below.
     - slice ``broadcast`` and ``waiting``
     - now
   * - E8
     - A lookup that decides to wait keeps its update slot although it
       writes nothing, where the specification, section 4.3, says that a
       lookup whose words are unchanged releases its slot.  It was so in
       release 1.0.
     - low
     - None in 1.1.  The slot is lost once for each lookup of a waiting
       read.
     - reasoning only
     - open

5 Slice repairs after release 1.1
=================================

The faults below were found in release 1.1 by cases at the slice's
ports, each checked against the interface specification.  Each is covered
by a case of the slice testbench that fails on the RTL of release 1.1 and
passes on the repaired RTL, with one and with two lookup banks, as
*Slice repairs: broadcast mode, victim eligibility and port budgets*
records.  The findings are listed below in the same form.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 28 20 8

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - F1
     - With ``config_broadcast`` at 1 a read shared of a line that a
       modified owner holds sent only a read of the line's way, so the
       owner's data never reached the cache, and a later reader served by
       the data bank got the old data.
     - high
     - The directory is looked up and updated in broadcast mode as in
       directed mode, and only a read's own probes change (the interface
       specification, section 5.6).  The downgrade writes the owner's data.
     - slice ``broadcast`` (downgrade of a modified owner)
     - now
   * - F2
     - Broadcast mode left the directory unchanged, so after software
       turned it off on an idle filter, a holder from broadcast mode was
       never invalidated, and an eviction in broadcast mode left its entry
       naming an agent that held nothing.
     - high
     - As F1, so the directory names exactly the holders in either
       setting (section 4).
     - slice ``broadcast`` (both mode changes)
     - now
   * - F3
     - A dirty eviction in broadcast mode always wrote its data, so an
       eviction that had lost its line to another agent overwrote the
       newer data (the race of counterexample M6).
     - high
     - As F1.  The eviction finds the requester out of the presence vector
       and sends no data command.
     - slice ``broadcast`` (stale dirty eviction)
     - now
   * - F4
     - A directory entry counted as held while its previous line's victim
       invalidations were out, whatever line it held, so a read waited
       that section 5.4 lets evict, and a later eligible entry could be
       chosen over the first.  Lines held by reads in broadcast mode were
       not seen at all (E7).
     - medium
     - A victim's conflict buffer entry marks no directory entry, reads in
       broadcast mode mark theirs, and a read served for an uncorrectable
       error makes its set's entries ineligible while it is held (section
       5.4).
     - slice ``waiting`` (victim entry, first eligible entry, error read's
       set) and ``broadcast`` (a broadcast read's held line)
     - now
   * - F5
     - A read served for an uncorrectable error of a line that a modified
       owner held sent downgrades and was granted shared, so the owner's
       data were never written back.
     - medium
     - Such a read invalidates every other agent and is granted unique
       (section 5.6).  A dirty eviction in such a set still writes its
       data, since the slice cannot tell a stale one without the directory.
     - slice ``directed``, ``errors`` and ``waiting``
     - now
   * - F6
     - The slice was signed off against port budgets that the top's layout
       exceeded on five groups, and every path met only because the slice
       left slack behind those pins.
     - high
     - The budgets cover the top's use of a layout whose slice inputs have
       fixed buffers at their pins, and the top's flow times the paths
       into a slice against them (the specification, sections 9.2 and
       9.7).
     - flat timing, which fails a group over its budget
     - now: every group within its budget (run R35, data-bank inputs
       508.2 of 540 ps)
