=====================================
Cairngorm-PV interface specification
=====================================

1 Design
========

Cairngorm-PV (``payload_verifier``) verifies the received TCP payload of one
200GbE port. It takes the header parser's payload stream at one 256-bit beat
per ``clk`` cycle, checks every chunk that the traffic generator wrote (stamp,
CRC-32C and PRBS-31 pattern), tracks the stream position of each of 1,024
connections, keeps four error counters per connection and sends one 128-bit
verdict record per chunk to the capture block. Counters and status are read
over AXI4-Lite.

This document specifies what is seen at the ports and registers, fully enough
to verify the block from it. The implementation plan is in the Design plan.

It describes release 1.1. Release 1.1 adds the record filter (section 7.3,
register FILTER) and reads revision 2 in ID. Section 14 lists where release
1.0 differs; the ports are the same in both.

2 Ports
=======

The ports are listed in the following table. Every input is sampled and every
output is launched on the rising edge of the clock given.

========================  =====  =============  ===========================================
Port                      Dir    Clock          Description
========================  =====  =============  ===========================================
``clk``                   in                    core clock, 1.0 GHz
``rst_n``                 in     async          core reset, active low
``axil_clk``              in                    register clock, 500 MHz, divided from ``clk``
``axil_rst_n``            in     async          register reset, active low
``s_axis_tdata[255:0]``   in     ``clk``        payload data, lane i in bits 8i+7:8i
``s_axis_tkeep[31:0]``    in     ``clk``        byte enables, read on the last beat only
``s_axis_tlast``          in     ``clk``        last beat of a segment
``s_axis_tuser[41:0]``    in     ``clk``        connection index (41:32), sequence number (31:0)
``s_axis_tvalid``         in     ``clk``        beat valid
``s_axis_tready``         out    ``clk``        beat accepted when high with ``tvalid``
``evt_data[127:0]``       out    ``clk``        verdict record (section 7)
``evt_valid``             out    ``clk``        record valid
``evt_ready``             in     ``clk``        capture block ready
``s_axil_aw*``            in     ``axil_clk``   ``awaddr[15:0]``, ``awvalid``; ``awready`` out
``s_axil_w*``             in     ``axil_clk``   ``wdata[31:0]``, ``wstrb[3:0]``, ``wvalid``; ``wready`` out
``s_axil_b*``             out    ``axil_clk``   ``bresp[1:0]``, ``bvalid``; ``bready`` in
``s_axil_ar*``            in     ``axil_clk``   ``araddr[15:0]``, ``arvalid``; ``arready`` out
``s_axil_r*``             out    ``axil_clk``   ``rdata[31:0]``, ``rresp[1:0]``, ``rvalid``; ``rready`` in
``scan_en``               in     static         scan shift enable, low in functional mode
``scan_in[15:0]``         in     ``clk``        scan chain inputs
``scan_out[15:0]``        out    ``clk``        scan chain outputs
========================  =====  =============  ===========================================

Both stream interfaces follow the AXI4-Stream valid and ready rules. A beat
(or record) is transferred at a rising edge where valid and ready are both
high. ``s_axis_tready`` never depends on ``s_axis_tvalid`` in the same cycle.
``evt_data`` never changes while ``evt_valid`` is high and ``evt_ready`` is
low.

3 Clocks and resets
===================

3.1 Clocks
----------

``clk`` has a period of 1.0 ns. ``axil_clk`` has a period of 2.0 ns and is
divided by two from ``clk`` in the chip's clock controller, so that every
rising edge of ``axil_clk`` coincides with a rising edge of ``clk``. Transfers
between the two domains are synchronous and need no synchronizer. The skew
allowed between the two clock pins is given in the Integration notes.

3.2 Resets
----------

Both resets are asynchronous at the pins and are synchronized inside the
block. Their effects are listed in the following table.

==============  ============================================================
Reset           Effect
==============  ============================================================
``rst_n``       The ``clk`` domain is reset. Beats, records and counter
                updates in flight are lost. After reset, state and counters
                are swept (section 11), the block enters resync (section 6.5),
                the record number restarts at 0 and FILTER.ENABLE is cleared.
                AXI accesses of core registers during the reset and the sweep
                are answered with SLVERR. One accepted in the 3 ``clk`` cycles
                before ``s_axis_tready`` rises may be answered OKAY, and is
                then carried out.
``axil_rst_n``  The AXI4-Lite slave is reset. Outstanding AXI transactions
                are dropped with no response. Verification, records, state,
                counters and the configuration in the ``clk`` domain are not
                affected.
==============  ============================================================

The following table gives the minimum reset lengths and the port timing
around each reset. The minimum length covers the three synchronizer stages of
the domain and the longest transfer between the clocks (one ``axil_clk``
cycle, two ``clk`` cycles), with one cycle of margin. An edge count starts at
the first rising edge after the reset pin falls, which the synchronizer may
miss when the fall is close to it.

==============================================  ===========================
Item                                            Value
==============================================  ===========================
``rst_n`` low, minimum                          8 ``clk`` cycles
``axil_rst_n`` low, minimum                     5 ``axil_clk`` cycles
``s_axis_tready`` low, from                     3rd ``clk`` edge after ``rst_n`` falls
``evt_valid`` low, from                         3rd ``clk`` edge after ``rst_n`` falls
``s_axis_tready`` high again, at most           300 ``clk`` cycles after ``rst_n`` rises
AXI ready and valid outputs low, from           3rd ``axil_clk`` edge after ``axil_rst_n`` falls
AXI ready outputs able to rise, at most         5 ``axil_clk`` cycles after ``axil_rst_n`` rises
==============================================  ===========================

No port accepts a transfer at an edge where the logic behind it is in reset. A
beat accepted before ``s_axis_tready`` falls may be lost without a record. An
AXI request that is outstanding in the ``clk`` domain when ``rst_n`` falls is
answered with SLVERR, unless its ``rvalid`` or ``bvalid`` rises by the 4th
``clk`` edge after the fall, when it may be answered OKAY. A core register read
or write accepted within 3 ``clk`` cycles after ``rst_n`` falls may be answered
with OKAY or SLVERR. An AXI request accepted in the first cycle after either
reset ends gets exactly one response.

4 Payload stream
================

4.1 Segments
------------

A segment is the run of beats up to and including the beat with
``s_axis_tlast``. It starts in lane 0 of a fresh beat. Every beat but the last
is full, and the last beat's ``tkeep`` is contiguous from lane 0 and not zero.
``tkeep`` is read on the last beat only. ``tuser`` is sampled on the first
beat only. The segment length L is 32 times the number of beats before the
last, plus the number of ones in the last beat's ``tkeep``. Segments are at
most 9,216 bytes long.

4.2 Chunks and stamps
---------------------

A segment carries whole chunks of 64 to 512 bytes. Chunk 0 starts at segment
byte 0, and each following chunk starts where the previous one ends. Segment
byte q of a chunk is called its position. Each chunk opens with a 16-byte
stamp of four little-endian 32-bit words, as the following table shows.

=========  =========================================================================
Bytes      Field
=========  =========================================================================
0 to 3     magic ``0xA5C`` in bits 31:20, chunk length in bytes in bits 19:10,
           connection ID in bits 9:0
4 to 7     stream offset of the chunk's first byte
8 to 11    sequence number of the chunk's first byte
12 to 15   CRC-32C of the chunk
=========  =========================================================================

The CRC is CRC-32C (Castagnoli, reflected polynomial ``0x82F63B78``, initial
value and final exclusive-OR ``0xFFFFFFFF``, each byte taken least significant
bit first, as in iSCSI) over the whole chunk in stream order, with bytes 12 to
15 taken as zero. The check value of the ASCII string ``123456789`` is
``0xE3069283``.

4.3 Pattern
-----------

Chunk bytes 16 onwards carry a PRBS-31 pattern (x^31 + x^28 + 1). Its bit
sequence b(n) starts with the 31 seed bits, b(n) = seed bit n for n = 0 to
30, and continues with b(n) = b(n-31) XOR b(n-28). Pattern byte k, which is
chunk byte 16 + k, holds b(8k + i) in bit i. The seed is bits 30:0 of the
chunk's sequence number. A seed of zero is replaced by ``0x7FFFFFFF``.

The block seeds its pattern check from the expected sequence number of the
chunk (the segment's ``tuser`` sequence number plus the chunk's position), not
from the stamp, so a corrupted stamp does not hide the pattern's state.

5 Chunk checks
==============

5.1 Framing
-----------

Chunks are found in order from position 0. At each chunk start q, the
following rules apply in this order.

1. A segment shorter than 64 bytes is a framing error as a whole. It gives one
   record with the SHORT flag, covering the segment, and no chunk is parsed.
2. If fewer than 16 bytes remain (L - q < 16), the rest of the segment gives
   one unframed record with the FIT flag.
3. If the stamp's magic is not ``0xA5C`` or its length is outside 64 to 512,
   framing is lost. The rest of the segment (bytes q to L - 1) gives one
   unframed record with the MAGIC or LENGTH flag, or both.
4. Otherwise the chunk has the stamp's length. If it does not fit (q + length >
   L) it is truncated at the segment's end, gets the FIT flag and is the last
   chunk. Otherwise the next chunk starts at q + length.

5.2 Checks on a framed chunk
----------------------------

The following table lists the checks on a framed chunk and the flag that each
sets in its record.

==========  ==================================================================
Flag        Set when
==========  ==================================================================
CONN        the stamp's connection ID differs from ``tuser`` bits 41:32
SEQ         the stamp's sequence number differs from ``tuser`` bits 31:0 plus q
OFFSET      the stamp's offset differs from the expected offset (section 6.3)
CRC         the CRC over the chunk differs from the stamp's CRC; not checked
            (clear) on a truncated chunk
PATTERN     any pattern byte present differs from the expected pattern
==========  ==================================================================

All arithmetic on offsets and sequence numbers is modulo 2^32. The first bad
byte is the chunk byte index (16 to 511) of the lowest pattern byte that
differs. It is reported when PATTERN is set and is 0 otherwise. Unframed and
SHORT records have no CONN, SEQ, OFFSET, CRC or PATTERN check.

6 Connection state
==================

6.1 State
---------

Each connection has four 32-bit fields: E, the stream offset of the next
expected byte; H, the highest end offset received; R, the start of one
out-of-order range; and S, the sequence number of byte E. R = E means that no
range is held, and a range always lies beyond E (E < R < H). H = E with R
different from E marks a connection that has not been seen since the last
clear. A clear writes E = 0, H = 0, R = 1, S = 0 into every connection.

All comparisons are serial-number comparisons: a < b when (a - b) modulo 2^32
is at least 2^31.

6.2 Segment position
--------------------

Positions come from ``tuser``, which payload corruption cannot reach. A segment
of a seen connection starts at P = E + d and ends at Q = P + L, where d =
(sequence number - S) modulo 2^32 is taken as a signed distance (-2^31 to
2^31 - 1). Each segment of a seen connection of 64 bytes or more updates the
state by the first row of the following table that applies, in the order in
which the segments were accepted.

=====================================  ==========================================
Case                                   Update
=====================================  ==========================================
d >= 2^30 (far ahead)                  E = Q, S = sequence number + L, R = H = Q
d + L <= 0 (Q <= E)                    none (duplicate)
d <= 0, no range                       E = Q, S = sequence number + L, R = H = Q
d <= 0, range, R > Q                   E = Q, S = sequence number + L
d <= 0, range, R <= Q                  E = max(Q, H), S = sequence number + L +
                                       (E - Q), R = H = E
d > 0, no range                        R = P, H = Q
d > 0, range, P <= H and Q >= R        R = min(R, P), H = max(H, Q)
d > 0, range, Q < R                    R = P, H = Q
d > 0, range, P > H                    none (only one range is held)
=====================================  ==========================================

Within a range every offset lies less than 2^31 beyond E, so the comparisons
of R, H, P and Q in the table are taken as distances from E. The first row
gives up a hole that has not been filled after 2^30 bytes, so a range never
reaches 2^31 bytes. A segment shorter than 64 bytes makes no update. A
segment of a connection that was not seen is handled by section 6.4.

6.3 Chunk classification
------------------------

Every framed chunk is classified when its stamp is parsed, against the state
that its segment saw. For a seen connection the chunk covers c = P + q to e =
c + length, where length is the stamp's length, and its class is the first of
the following that applies, with the distances d + q and d + q + length from
E taken as signed.

=========  =====  ===========================
Class      Code   Condition
=========  =====  ===========================
duplicate  2      e <= E
overlap    3      c < E
gap        1      P > E
in order   0      otherwise
=========  =====  ===========================

The expected offset of the chunk is c, and the OFFSET flag is set when the
stamp's offset differs from it, unless the connection's base is unconfirmed
(section 6.4). Unframed and SHORT records have class 7.

6.4 Connections not seen since a clear
--------------------------------------

``tuser`` carries no stream offset, so the offset base of a connection (the
difference between a byte's offset and its sequence number) can only come
from stamps. A chunk 0 is called eligible when it is framed and has no MAGIC,
LENGTH, CONN or SEQ flag.

A segment of a connection that was not seen has every framed chunk in class
first (code 4), which counts no gap or duplicate, and no OFFSET check. If its
chunk 0 is eligible and the segment is 64 bytes or more, the segment
initializes the state in the same order as any other update: E = chunk 0's
offset + L, S = sequence number + L, H = R = E, with the base unconfirmed.
Otherwise the connection stays not seen.

The OFFSET flag is only set on chunks of a connection whose base is
confirmed, and it is checked against the base that the segment read. The
update of a segment of an unconfirmed connection with an eligible chunk 0
confirms the base when chunk 0's offset equals its expected offset (P), and
otherwise replaces the base with chunk 0's (E, H and R move with it), which
stays unconfirmed. This happens on every such segment, whichever row of
the update table applies, and a truncated chunk 0 (FIT) is eligible. A
corrupted stamp offset in a connection's first segment
therefore gives only that chunk's CRC flag, and the base is set right by the
next segment and confirmed by the one after. Positions and classes do not
depend on the base.

6.5 Resync after a core reset
-----------------------------

The parser beyond the block may still be in mid-segment when the core reset
ends. After the sweep that follows a core reset, the block is in resync until
it accepts a segment of 64 bytes or more whose chunk 0 is eligible (section
6.4). Every segment that fails this test while in resync is discarded: it
gives no record, counts nothing and makes no state update. Discarded segments
count in SEGMENTS. STATUS.RESYNC shows the mode. It reads 0 for a read whose
AR handshake comes 16 or more ``clk`` cycles after the block accepts the last
beat of chunk 0 of the segment that ends resync. A clear neither enters nor
ends resync.

7 Verdict records
=================

7.1 Format
----------

Every chunk, unframed remainder and short segment gives one 128-bit record,
with the fields given in the following table. Each record is sent on
``evt_data`` unless the record filter drops it (section 7.3) or a core reset
loses it (section 3.2).

=========  ============  ========================================================
Bits       Field         Contents
=========  ============  ========================================================
31:0       sequence      ``tuser`` sequence number plus q, the sequence number of
                         the record's first byte
63:32      offset        the stamp's offset as received; 0 in unframed and SHORT
                         records
73:64      connection    ``tuser`` bits 41:32
87:74      length        the stamp's length for a framed chunk; the bytes covered
                         (L - q) for an unframed or SHORT record
90:88      class         section 6.3
91         MAGIC         magic differs from ``0xA5C``
92         LENGTH        length field outside 64 to 512
93         FIT           chunk or stamp not whole in the segment
94         SHORT         segment shorter than 64 bytes
95         CONN          section 5.2
96         SEQ           section 5.2
97         OFFSET        section 5.2
98         CRC           section 5.2
99         PATTERN       section 5.2
109:100    first bad     section 5.2
111:110    reserved      0
127:112    number        record number, 0 for the first record after a core reset,
                         counting by one and wrapping at 2^16
=========  ============  ========================================================

7.2 Order and latency
---------------------

Records leave in stream order and none is repeated. Apart from the records
that a core reset loses (section 3.2), a record that the filter drops
(section 7.3) is the only one that does not leave. A record's last
beat is the beat holding its last byte (for unframed and SHORT records, the
segment's last beat). With the event queue empty and ``evt_ready`` high, the
record is on ``evt_data`` with ``evt_valid`` high at most 16 ``clk`` cycles
after the rising edge at which its last beat was accepted, counting that edge
as cycle 0. This holds whatever follows the last beat, whether the next beat
of the segment, a new segment, or idle cycles, and whatever the filter drops
before or after it.

7.3 Record filter
-----------------

A clean record is the record of a framed chunk in class in order (code 0)
with none of the flags MAGIC to PATTERN set (bits 99:91 all 0). With
FILTER.ENABLE at 1, a clean record is dropped: it is not sent on ``evt_data``
and takes no event-queue entry. Every other record is sent as with ENABLE at
0, including records of class first (4) and class 7, and the records that
are sent keep the order, loss and latency rules of section 7.2.

A dropped record is still built. It takes its record number and counts in
RECORDS, and like every clean record it adds to no counter (section 8). For
two records sent one after the other with no core reset between them, numbers
n1 and n2 give the count of records dropped between them as (n2 - n1 - 1)
modulo 2^16. The modulo is reached in normal use, since 65,536 clean 64-byte
chunks pass in about 131 us, so exact counts come from RECORDS. A read of
RECORDS counts every record whose last beat was accepted 16 or more ``clk``
cycles before its AR handshake, and no record whose last beat was accepted
after ``rvalid`` rose. A read of SEGMENTS follows the same rule for the last
beats of segments. Where the stream has been idle for 16 cycles and
``evt_valid`` is low at two reads of RECORDS, the difference of the two reads
(modulo 2^32), less the records sent between them, is the number of records
dropped between them.

ENABLE is 0 after a core reset (``rst_n``). A register reset
(``axil_rst_n``) does not change it, and neither does a clear: a write to
CONTROL never touches FILTER, whatever its data. A write to FILTER with
``wstrb[0]`` low leaves ENABLE as it is. A FILTER write answered with SLVERR
during a core reset or its sweep is not carried out. One that is outstanding
when ``rst_n`` falls may have been applied to records whose last beat was
accepted before the reset, and from the reset on ENABLE is 0. A FILTER write
whose handshakes were complete when ``axil_rst_n`` fell may or may not be
carried out. If it is, it writes the value written, and every record whose
last beat is accepted after ``axil_rst_n`` rises is filtered by it.

The filter acts when a record is built, so records already in the event
queue are sent whatever ENABLE becomes. Each record is filtered by the value
of ENABLE at one point of its path, which gives the following rule. Times are
``clk`` rising edges, and a record's time is the edge at which its last beat
(section 7.2) is accepted.

- A record is filtered by the value of the last FILTER write whose B
  handshake came at or before the record's time, or by 0 if a core reset came
  later or no write came.
- It may instead be filtered by the value of a later FILTER write whose later
  AW and W handshake came less than 16 ``clk`` cycles after the record's time.
- For each write, every record filtered by the new value comes after every
  record filtered by the old value, in stream order.

So a change of ENABLE never splits, repeats or reorders a record, a record that
is sent is sent whole, and the records sent keep the order and latency rules
of section 7.2. A read of FILTER whose AR handshake comes at or after a
write's B handshake returns the written value, one whose R handshake comes
before the later of the write's AW and W handshakes returns the old value,
and any other read may return either.

Because a dropped record takes no event-queue entry, the event queue does not
fill with clean records. Consider traffic in which every segment is 64 bytes
or more and is framed to its end, and every chunk is clean, on connections
that have each been seen (section 6.4) since the last clear or core reset.
Let ENABLE be set by a FILTER write with B handshake at edge b, let every
segment accepted from b on be such traffic, let no clear be pending or
running, and let the event queue hold fewer than 96 records in its store
(section 10) at edge b + 16. From edge b + 64 on, the block then accepts one
beat per cycle with ``s_axis_tready`` high, as in section 10, even while
``evt_ready`` is held low. The 64 cycles let the counter update queue drain
any backlog of earlier errors. Each condition is needed. A connection's first
segment after a clear or core reset gives records of class first, which are
sent and take queue entries. An unframed remainder gives a class 7 record and
a segment shorter than 64 bytes a SHORT record. A clear lowers
``s_axis_tready`` until it has finished, and a queue already at its threshold
keeps ``s_axis_tready`` low until ``evt_ready`` drains it, whatever ENABLE is.

8 Counters
==========

Each connection has four 16-bit counters that saturate at ``0xFFFF``. Each
record adds to them as the following table shows, and a core reset or a clear
sets them to 0.

==========  ===========  ===================================================
Counter     Register     Adds one for each record with
==========  ===========  ===================================================
gap         word 0 low   class gap
duplicate   word 0 high  class duplicate or overlap
corruption  word 1 low   CRC or PATTERN
stamp       word 1 high  MAGIC, LENGTH, FIT, SHORT, CONN, SEQ or OFFSET
==========  ===========  ===================================================

A segment's increments are applied together after its last record is built.
After the stream has been idle for 64 cycles, a counter read returns exactly
the count of every record built since the last clear or core reset,
saturated, whether or not the records have left the event port. During
traffic a read returns a count that includes every record of each segment
whose last beat was accepted 64 or more cycles before the read's AR handshake,
and no record of a segment whose first beat was accepted after ``rvalid``
rose.

9 Registers
===========

9.1 Map
-------

The registers are 32 bits wide at word-aligned byte addresses, as the
following table shows. Address bits 1:0 are ignored.

=================  ==========  ======  ==================================================
Address            Name        Access  Contents
=================  ==========  ======  ==================================================
``0x0000``         ID          RO      ``0x43505602`` (revision 2, release 1.1)
``0x0004``         CONTROL     RW      bit 0 CLEAR: write 1 to clear state and counters;
                                       reads 1 until the clear has finished
``0x0008``         STATUS      RO      bit 0 CLEARING (a clear is pending or running),
                                       bit 1 RESYNC (section 6.5)
``0x000C``         RECORDS     RO      records built since the core reset, wrapping
``0x0010``         SEGMENTS    RO      segments whose last beat was accepted since the
                                       core reset, discarded ones included, wrapping
``0x0014``         FILTER      RW      bit 0 ENABLE: 1 drops clean records from the
                                       event port (section 7.3); 0 after a core reset
``0x1000 + 8n``    COUNT0(n)   RO      connection n: duplicate (31:16), gap (15:0)
``0x1004 + 8n``    COUNT1(n)   RO      connection n: stamp (31:16), corruption (15:0)
=================  ==========  ======  ==================================================

Connection n runs from 0 to 1,023, so the counters fill ``0x1000`` to
``0x2FFF``. Unused bits read 0. Writes to read-only registers are ignored
with OKAY. A read of an unmapped address returns 0 with DECERR, and a write to
one is ignored with DECERR. A write to CONTROL or FILTER takes bit 0 only when
``wstrb[0]`` is high. CONTROL and FILTER are separate registers, and a write
to one never changes the other. A read-modify-write of CONTROL writes back the
CLEAR bit that it read. While the clear is pending or running that write is
ignored (section 11), but once CONTROL.CLEAR reads 0 it starts another clear.

9.2 Responses
-------------

The slave accepts one read and one write at a time. The address and data of a
write may arrive in either order. A read and a write in progress together are
independent. A read of CONTROL or STATUS during a write to CONTROL may return
either value, and section 7.3 gives the value that a read of FILTER returns
around a write. The following table lists the responses.

=========================================================  =================
Access                                                     Response
=========================================================  =================
ID, at any time                                            OKAY
core register, in core reset or its sweep                  SLVERR
counter read or write, accepted after a CLEAR write's
response, until CONTROL.CLEAR reads 0                      SLVERR
core register, outstanding when ``rst_n`` falls            SLVERR
any other mapped access                                    OKAY
=========================================================  =================

``rdata`` is 0 with SLVERR and DECERR. A CLEAR write's response is its B
handshake. A counter read or write accepted before a CLEAR write's response may
be answered with SLVERR, and a read answered OKAY returns its count, counted
from the clear once the clear has ended. A CLEAR written during a core reset or
its sweep gets SLVERR and is not carried out. A CLEAR write whose handshakes
were complete when ``axil_rst_n`` fell may or may not be carried out.

10 Flow control and throughput
==============================

``s_axis_tready`` is low in core reset, during a sweep, and from the segment
boundary at which a clear is taken until the clear has finished. It is also
lowered, ahead of any loss, when the event queue (128 records) is nearly full,
and when the counter update queue is nearly full. The second case can only
arise from sustained errors on several connections of one counter bank
(connection index bits 1:0 equal) in segments that come faster than one
every four cycles, or from sustained segments shorter than 64 bytes. Under
every other traffic, with ``evt_ready`` high, ``s_axis_tready`` stays high and
the block accepts one beat per cycle (256 Gb/s at 1.0 GHz), including
back-to-back segments of one connection at the minimum size. The event queue
is a store of 128 records behind a two-record output buffer, and its stop
threshold is 96 records in the store. With ``evt_ready`` held low, the output
buffer is full, so ``s_axis_tready`` falls once 98 records that are built and
not dropped have not been sent. Section 7.3 gives the traffic that is accepted
at one beat per cycle with ``evt_ready`` low while the filter is on.

11 Clear and sweep
==================

A sweep writes the not-seen marker into the state of every connection and 0
into every counter. It takes 256 cycles and follows every core reset.

Writing 1 to CONTROL.CLEAR starts a clear. The clear is taken at the next
segment boundary: ``s_axis_tready`` falls after the current segment's last beat
(at once if no segment is in progress), and no beat of a new segment is
accepted more than 8 ``clk`` cycles after the CLEAR write's response. The clear
can end before its B handshake when ``bready`` is held low. The block then
waits until every record, state update and counter update of the segments
already accepted has been completed, sweeps, and raises ``s_axis_tready``
again. Every record of a segment accepted before the clear is delivered, unless
the filter drops it (section 7.3). A clear leaves FILTER.ENABLE as it is. A
CLEAR written while a clear is pending or running (while CONTROL.CLEAR reads 1)
is ignored.

The clear ends at most 322 ``clk`` cycles after the later of the CLEAR write's
B handshake and the acceptance of the last beat before the clear is taken. At
that edge ``s_axis_tready`` is high again unless the event queue holds it low.
An AXI request whose AR handshake, or later AW and W handshake, comes in the 3
``clk`` cycles before that edge already sees the clear finished: CONTROL.CLEAR
and STATUS.CLEARING read 0, a counter access is answered OKAY, and a CLEAR
write starts another clear. A read of CONTROL whose AR handshake comes at or
after that edge returns 0, and its response is valid two ``axil_clk`` cycles
after the AR handshake. The bound is made up as the following table shows.

=================================================================  ==============
Step                                                               ``clk`` cycles
=================================================================  ==============
last beat to its segment's update in the counter queue             14
update in progress, then 16 queued updates of 3 cycles each        50
sweep start                                                        1
sweep                                                              256
``s_axis_tready`` register                                         1
total                                                              322
=================================================================  ==============

With no segment to finish, the clear ends within 260 cycles of the B handshake.
The write reaches the ``clk`` domain 3 cycles before that handshake, the input
is given 5 cycles to stop, the sweep takes 256 and the ready register 1. A
counter read accepted before the CLEAR write can still be in flight and hold
the sweep back by 1 cycle. Only one read is outstanding at a time, and no
counter read starts once the clear is pending.

12 Requests that meet
=====================

The outcome where two requests meet on one resource is given in the following
table.

==============================================  ===============================================
Requests                                        Outcome
==============================================  ===============================================
back-to-back segments of one connection         each sees the state after all earlier segments
                                                (section 6.2), with no stall
counter read and updates of its connection      section 8 bounds the value; the read always
                                                completes
clear and traffic                               section 11
core reset and an AXI request in flight         SLVERR (section 9.2)
AXI reset and a counter read in flight          the read is dropped, the counters are not changed
first segments of a connection not seen         in acceptance order (section 6.4)
counter read and a CLEAR write                  section 9.2
read and write of CONTROL together              either order
FILTER write and records in flight              section 7.3
==============================================  ===============================================

13 Scan
=======

``scan_en`` is low in functional mode. With ``scan_en`` high, every flip-flop
but the reset synchronizers shifts along one of 16 chains from ``scan_in[i]``
to ``scan_out[i]``, clock gates pass the clock, and the SRAMs are disabled.
Chains are stitched by location after placement, so their order is given by
the layout's scan report, not here. Each chain inverts the data at every
flip-flop.

14 Release 1.0
==============

Release 1.0 (ID ``0x43505601``) differs from this document as follows, and
in nothing else:

- it has no FILTER register: ``0x0014`` is unmapped, so a read returns 0
  with DECERR and a write is ignored with DECERR;
- every record is sent on ``evt_data`` (section 7.3 does not apply);
- ID reads ``0x43505601``.
