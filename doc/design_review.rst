==========================
Cairngorm-PV design review
==========================

1 Findings
==========

The plan was reviewed before design work from the requirements and the plan
alone, by working concrete cases through it. Each finding below has a failing
case, and the fix is in the Design plan and the Interface specification. The
following table keeps the result, with the bench run (``+test=NAME``) or flow
run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 18 36 8 26 12

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1 record waits for the segment outcome
     - A 9,216-byte segment of 64-byte chunks. Chunk 0's record waited for the
       segment's S2 after beat 287, and 143 waiting records overfilled the
       queue, whose full flag stalled the input before the last beat.
     - high
     - Each chunk is classified against the state its segment read, so no
       record waits for the segment's end (plan section 5, interface 6.3).
     - ``long``
   * - DR-2 unchecked stamp offset moves the state
     - A single-chunk segment with offset bit 20 flipped recorded a 1 MB gap
       and misjudged every later segment.
     - high
     - Positions come from ``tuser`` and a wrong stamp offset is only an
       OFFSET error (interface 6.2).
     - ``corruption``
   * - DR-3 finished chunk waits for a later beat
     - A chunk ending in beat k followed by five idle cycles left its verdict
       at 17 cycles.
     - medium
     - The window issues an output once its chunk's bytes are present, and the
       tail path needs only beat k (plan section 4).
     - ``boundaries``
   * - DR-4 registered event ready
     - With a registered ``evt_ready`` a record taken at cycle t is shown again
       at t+1, or lost when ready falls.
     - medium
     - ``evt_ready`` drives the output buffer's load and pop directly (plan
       section 7).
     - ``backpressure``
   * - DR-5 counter port fully booked by one connection
     - Back-to-back erroneous 64-byte segments of one connection used every
       port cycle, so AXI counter reads throttled the input.
     - medium
     - The counter write-back register keeps gathering a repeating
       connection's increments and answers its reads (plan section 6).
     - ``backpressure``, ``full_queues``, Murphi pipeline model
   * - DR-6 segments shorter than 64 bytes
     - One-beat segments every cycle, all in bank 0, needed two counter port
       cycles per cycle and a state update with no position.
     - medium
     - Short segments make no state update, and their counter updates queue
       behind a throttle (plan section 6).
     - ``framing``, ``model_cases``
   * - DR-7 clear during traffic and the first segment after it
     - A sweep started with write-backs in flight kept some increments, and a
       connection at offset 0x90000000 was a duplicate for 2 GB after it.
     - medium
     - A clear waits for a segment boundary and a drained pipeline, and writes
       a not-seen marker (interface 11 and 6.4).
     - ``registers``, Murphi stream-order model
   * - DR-8 port handshakes at the first reset edge
     - A registered ready accepted a beat at the edge where the logic behind it
       was reset, and an AXI read in flight at a core reset never got a
       response.
     - medium
     - Ready and valid outputs clear from a two-stage synchronizer ahead of the
       logic's three-stage one, and outstanding requests get SLVERR (plan
       section 8.2).
     - ``resets``
   * - DR-9 cell ceiling and buffer allowance
     - The unit estimates left out 3,700 to 8,300 buffers that the approved list
       forces, and the size ceiling was stated as the ``cells`` setting.
     - medium
     - The plan carries about 8,000 buffers and room for five buffers per SRAM
       input (plan section 12).
     - first synthesis run record
   * - DR-10 input path budget overstated
     - 1000 - 650 ps leaves about 175 ps after the driver, skew, uncertainty,
       setup and derate, not 290.
     - low
     - The input register is at the west edge and ungated, and registers
       before the rotator's select fan-out (plan section 12).
     - placement run record

2 Second review
===============

A second reading of the plan and the requirements gave the cases in the
following table. Each was worked against the design as built.

.. list-table::
   :header-rows: 1
   :widths: 18 36 8 26 12

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1 corrupted first stamp sets the base
     - After a clear, connection 5's first segment had its offset bit 22
       flipped. The state took the base from that stamp at S2, before the CRC
       result, and every later chunk failed its offset check.
     - high
     - A not-seen connection is initialized only from a chunk 0 with no flag,
       after its CRC is known (plan section 5.2, interface 6.4).
     - ``corruption``
   * - SR-2 core reset in mid-segment
     - After a core reset after beat 10 of a 640-byte segment, the rest of the
       segment was taken as a new segment with the old ``tuser`` and set the
       state 320 bytes off.
     - medium
     - After a core reset, segments are discarded until chunk 0 is framed with
       matching connection and sequence number (plan section 5.3, interface
       6.5).
     - ``resets``
   * - SR-3 no pin skew between the clocks
     - The two clocks come from separate chip branches. Hold repair left paths
       between them near zero slack, so 30 ps of skew at the chip broke hold in
       both modes.
     - medium
     - 50 ps of pin skew is added to the uncertainty between the clocks in both
       modes and allowed in the Integration notes (plan section 8.1).
     - sign-off timing, both modes

3 Review of the revised plan
============================

The revisions above (first-segment initialization, resync, the update table)
were reviewed again in the same way, from the requirements, the plan and the
Interface specification. The following table gives the findings and their
fixes, all of which are in the current documents.

.. list-table::
   :header-rows: 1
   :widths: 18 36 8 26 12

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RR-1 late initialization behind the stream
     - Back-to-back 64-byte segments of a new connection. The first
       initialization, queued until chunk 0's CRC, landed after later
       segments had read, so they were gaps, and the queue dropped the rest.
       E never caught up.
     - high
     - The first eligible segment initializes in S2, in acceptance order,
       through the write-back register and bypass. The base stays unconfirmed
       until a second stamp agrees (interface 6.4).
     - ``ordering``, ``corruption``, ``model_cases``
   * - RR-2 initialization never written
     - A busy bank left no free cycle for a queued initialization, against a
       32-cycle promise.
     - medium
     - The queue and the promise are gone with RR-1.
     - ``ordering``
   * - RR-3 stale bypass across a clear
     - After a clear, a counter read of the connection in the counter
       write-back register returned its old count, and the next segment took
       its pre-clear state from the state write-back register.
     - medium
     - A sweep clears the valid bits of both write-back registers (plan 5.2).
     - ``registers``
   * - RR-4 counter queue overflow before the throttle acts
     - One-beat segments cycling over three connections of one counter bank
       put about twelve updates in flight when the queue reached its threshold
       of six in eight.
     - high
     - The throttle reserves an entry for every segment in flight between the
       input register and the record stage.
     - ``framing``
   * - RR-5 counter bound against increments applied per segment
     - A read during a long segment was required to include the record of its
       chunk 0, which is applied only after the segment's last record.
     - medium
     - The bounds count whole segments and records built (interface 8).
     - ``workload``, ``backpressure``
   * - RR-6 range beyond 2^31 bytes
     - A hole never filled let H grow until Q - E reached 2^31, after which
       every segment was a duplicate.
     - low
     - A segment 2^30 or more beyond E gives up the hole (interface 6.2, first
       row).
     - ``ordering``
   * - RR-7 table rows overlap at 2^31
     - At a distance of exactly 2^31 both orders held and two rows applied.
     - low
     - Distances are signed, from -2^31, and the first row that applies wins.
     - ``ordering``
   * - RR-8 ready released with the logic still in reset
     - The two synchronizer chains can resolve one edge apart at release, so
       a ready derived from logic state could rise while the logic was still
       reset.
     - low
     - Ready and valid flops are also held by the logic reset, and the
       two-stage chain only forces them low.
     - ``resets``
   * - RR-9 AXI reset length
     - Three stages, one ``axil_clk`` transfer and a cycle of margin make five
       cycles, not four.
     - low
     - The minimum is 5 ``axil_clk`` cycles (interface 3.2).
     - ``resets``
   * - RR-10 outcomes not specified
     - A counter read against a CLEAR write, a CLEAR at an AXI reset, the core
       reset cut-off, response valids at an AXI reset, and SEGMENTS and CLEAR
       during resync had no stated outcome.
     - low
     - Each is stated (interface 3.2, 6.5 and 9.2).
     - ``registers``, ``resets``

4 Review of release 1.1
=======================

The record filter and ID revision 2 were reviewed from the Interface
specification and the Design plan alone, before the RTL patch, by working
concrete cases through them: FILTER writes at and around a record boundary,
ENABLE changes with ``evt_ready`` low and the queue near its threshold, a
clear and each reset with ENABLE set, and the throughput claim with each of
its conditions broken in turn. The following table keeps the findings that
changed a document, with the bench run that covers each. The timing of the
filter against both bounds, the clear and both resets with ENABLE set,
every broken throughput condition but the two in FR-6, the clean-record
definition and the DECERR of ``0x0014`` in 1.0 were found decided by the
text and needed no change.

.. list-table::
   :header-rows: 1
   :widths: 18 36 8 26 12

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - FR-1 rules of several writes disagree
     - Writes of 1 and then 0 close together: each write's own bullets gave
       a record before both of them a different old value, and the first
       write's new value held for ever.
     - high
     - The rule is stated per record, from the last B handshake at or before
       its last beat, and each write switches once in stream order
       (interface 7.3).
     - ``filter_toggle``
   * - FR-2 throughput claim with records in flight
     - With 95 records stored and clean traffic already running, records
       decided under the old value entered the queue after ENABLE was set and
       took it to the threshold.
     - high
     - The queue must hold fewer than 96 records 16 cycles after the B
       handshake (interface 7.3).
     - ``filter_stall``
   * - FR-3 exact drop count from RECORDS
     - With ``evt_ready`` low and no drop, 100 queued records counted as
       dropped by the stated difference of RECORDS.
     - high
     - RECORDS has a timing bound against the read, and the exact count is
       stated for quiet reads with ``evt_valid`` low (interface 7.3).
     - ``filter_toggle``
   * - FR-4 a clear breaks the throughput claim
     - A CLEAR written under clean traffic lowered ``s_axis_tready`` for up to
       322 cycles, and a backlog of counter updates from earlier errors for up
       to 50.
     - medium
     - No clear may be pending or running, and the claim starts 64 cycles
       after the B handshake (interface 7.3).
     - ``filter_stall``
   * - FR-5 records lost in a core reset
     - The new sentences of sections 7.1 and 7.2 left the filter as the only
       cause of a missing record, against the core reset's loss.
     - medium
     - Both sentences name the core reset (interface 7.1, 7.2).
     - ``resets``
   * - FR-6 read of FILTER during a write
     - "During" was not defined, so no wrong read value could be told from
       an allowed one.
     - medium
     - A read whose AR handshake comes at or after the B handshake returns
       the new value, one whose R handshake comes before the later of the AW
       and W handshakes the old one (interface 7.3).
     - ``filter_registers``
   * - FR-7 read-modify-write of CONTROL
     - A read-modify-write whose write came after the clear had ended started
       a second clear, and one during the pending phase had no stated outcome.
     - medium
     - A CLEAR is ignored while a clear is pending or running, and the text
       warns of the second clear (interface 9.1, 11).
     - ``filter_registers``
   * - FR-8 FILTER write at a reset
     - A FILTER write outstanding at a core reset could already have acted on
       records, against "not carried out", and one complete at a register
       reset had no outcome.
     - medium
     - Both outcomes are stated (interface 7.3), and the plan keeps the
       held data and request of the crossing together (plan 13).
     - ``filter_registers``
   * - FR-9 stop threshold not in port terms
     - "96 records in its store" left the two-record output buffer out, so
       the threshold could not be set up from the ports.
     - low
     - The threshold is given as 98 unsent records with ``evt_ready`` low
       (interface 10).
     - ``filter_stall``
   * - FR-10 number gap wording
     - "The gap" could be read as n2 - n1 rather than n2 - n1 - 1, and held
       across a core reset.
     - low
     - The count is (n2 - n1 - 1) modulo 2^16 between records sent one after
       the other with no core reset between them (interface 7.3).
     - ``filter_toggle``
   * - FR-11 plan silent on load qualifiers
     - The plan loaded ENABLE from the held data with no word, strobe or sweep
       qualifier, and gave no read path or stop count.
     - low
     - The plan gives them (plan 13). The RTL patch takes the write only out
       of the sweep, to word 5, with ``wstrb[0]``, as for CLEAR.
     - ``filter_registers``

5 Review of release 1.2
=======================

The clock tree, SRAM clock, input register, scan order and hold sections of
the plan (section 15) were reviewed from the plan and the Interface
specification alone, by working a transfer in each direction between the
clocks, the chain that changes clock domain in shift mode, an SRAM read and
write at FF and SS, and an input register at the west edge through them.
The following table keeps the findings, with the run or check that covers
each. Run 14 is the release 1.2 layout.

.. list-table::
   :header-rows: 1
   :widths: 18 36 8 26 12

   * - Finding
     - Case
     - Severity
     - Fix
     - Covered by
   * - RR-1 input registers miss by more than the derate
     - An input register clocked 8 ps ahead of the mean still missed by
       about 7 ps at FF, and 1,064 buffers in run 13 meant 40 to 50 ps per
       input, which the stated miss did not explain.
     - high
     - The miss was traced to the reference register's early and the input
       register's late arrival, with 16 ps of derate between them (plan
       15.3). The lead is set from the placed tree and bounded by the spread
       of register arrivals at SS.
     - run 14, hold buffers behind ``s_axis_`` inputs; ``margins-release12``
   * - RR-2 clock lead set at SS only
     - The ``axil_clk`` lead was set at SS while hold is signed off at FF,
       and one delay buffer is about 26 ps at SS.
     - medium
     - The chain ends with one buffer of the size nearest the aim (plan
       15.1). The clock report gives both clocks' means at SS and FF.
     - ``check-clocks-release12``; sign-off hold per corner
   * - RR-3 two figures for the ``axil_clk`` lead
     - Section 8.3 gave 90 ps and section 15.1 155 ps.
     - low
     - The plan names the source of each (extraction against the repair's
       estimate).
     - run 13 section 3
   * - RR-4 domain change in shift mode
     - The one link from a ``clk`` flop to an ``axil_clk`` flop carries the
       58 ps uncertainty between the clocks.
     - low
     - None needed. The hold repair pads it like any crossing.
     - sign-off ``hold/shift/FF``
   * - RR-5 ``scan_out`` of the changing chain
     - Chain 14 ends on an ``axil_clk`` flop while its port is timed against
       ``clk``.
     - low
     - None needed. The constraints time that port path as a transfer from
       ``axil_clk`` to ``clk``, with the 80 and 58 ps uncertainty, as 1.0
       and 1.1 did.
     - sign-off ``setup`` and ``hold`` in both modes
   * - RR-6 order rule circular
     - The chain for the ``axil_clk`` flops was chosen by the ``clk`` flops
       that it would hold.
     - low
     - The chain is chosen first from the strips with room left for the
       ``axil_clk`` flops, after the SRAM copies, input leaves and root
       delay stand (plan 15.4).
     - ``scan_order.rpt``; ``make scan-sim``
   * - RR-7 event queue banks at FF
     - The -30 ps aim at SS is about -17 ps at FF, and the 40 ps tolerance
       is wider than the lead.
     - medium
     - The tolerance is the release's own bound and stays. The SRAM hold
       buffers are counted per kind.
     - run 14, SRAM hold buffers; ``check-clocks-release12``
   * - RR-8 event queue write setup
     - The lead costs write setup at SS.
     - low
     - None needed above the +30 ps goal.
     - sign-off ``goals``
   * - RR-9 state bank tolerance
     - A state bank pin 40 ps early would leave bank 3 below the setup goal.
     - medium
     - The setup goal of sign-off holds every pin, whatever the tolerance
       allows.
     - sign-off ``goals``
   * - RR-10 typical-only macro views
     - Macro hold and setup are typical values with a 10% derate.
     - low
     - Figures that touch the macros are marked as estimates. With the
       macro figures raised by 20%, 1.2 misses hold at FF by 5.9 ps on 45
       pins of four macros, where 1.1 keeps 2.9 ps. This stays open.
     - run 14, section 4.6; ``make macro-derate-release12``
   * - RR-11 trim by group mean
     - The latest register of a group can lie up to 16 ps after its mean.
     - medium
     - The spread bound at SS and sign-off's bound on port registers at
       every corner hold each register.
     - ``check-clocks-release12``; sign-off ``clocks``
   * - RR-12 input setup figure
     - "Over 350 ps of slack" on the input paths could not be right with a
       650 ps budget.
     - low
     - The plan gives the budget's share of the cycle instead.
     - sign-off ``setup/func/SS``
   * - RR-13 spread bound of two values
     - Section 8.3 bounds the spread to 60 ps and 15.3 to 40 ps.
     - low
     - The plan says that 40 ps is the bound of 1.2 and 60 ps that of 1.0.
     - ``check-clocks-release12``
   * - RR-14 repair on estimates
     - A margin of 0 on estimated parasitics still pays for skew that
       extraction does not show.
     - medium
     - The last hold repair runs on sign-off's parasitics, and the buffers
       of each repair are counted in run 14.
     - run 14
   * - RR-15 port timing outside the specification
     - The input delays, the scan port timing and the pin skew between the
       clocks are given in the plan and the constraints only.
     - low
     - None. The port budgets are the chip's side of the interface and stay
       as they are.
     - sign-off ``sdc``
