=========================
Cairngorm-PV design plan
=========================

1 Design
========

Cairngorm-PV (``payload_verifier``) is the receive payload verifier of one
200GbE port. It is a flat ASAP7 block closed at 1.0 GHz at the SS corner
(0.63 V, 100 C) on the approved cell list, with about 46,000 instances and ten
SRAM macros. Its behaviour at the ports and registers is given in the
Interface specification. This plan gives the units, the pipeline, the
memories, the clocks, the floorplan and the budgets that the implementation
follows.

2 Units
=======

The block contains the units listed in the following table. The chunk
datapath groups the six units that handle payload bytes, so that the boundary
between the payload path and the state and record logic is one port list.
Cell counts are the first synthesis figures (section 12).

=====================  =====================  ================================================
Instance               Module                 Function
=====================  =====================  ================================================
``u_datapath``         ``chunk_datapath``     payload path, the six units below
``  u_ingress``        ``payload_ingress``    input register, segment framing, ``tready``
``  u_window``         ``beat_window``        two-beat window, chunk phase, output issue
``  u_rotator``        ``byte_rotator``       crossbar of ``XBAR_BYTES`` lanes, tail path
``  u_stamp``          ``stamp_checker``      stamp fields, framing, chunk boundaries
``  u_crc``            ``crc32c_engine``      256-bit CRC-32C, two contexts, partial beats
``  u_pattern``        ``pattern_checker``    two PRBS-31 contexts, first bad byte
``u_state``            ``connection_state``   four 256x128 banks, S2 update, write-back,
                                              bypass, initialization, sweep and clear
``u_counters``         ``counter_bank``       four 256x64 banks, read-modify-write, reads
``u_verdict``          ``verdict_builder``    class, OFFSET check, record, increments
``u_events``           ``event_queue``        two 128x64 1R1W banks, output buffer
``u_regs``             ``axil_registers``     AXI4-Lite slave, registers, transfers to ``clk``
=====================  =====================  ================================================

SRAMs, clock gates and reset synchronizers are used only through the wrappers
``sram_256x128``, ``sram_256x64``, ``regfile_128x64``, ``clock_gate`` and
``reset_sync``. The macros are ``fakeram_256x128`` (16.72 x 84 um),
``fakeram_256x64`` (16.72 x 42 um) and ``fakeregfile_128x64`` (8.36 x 33.6
um). They have typical Liberty only and all pins on one vertical edge on M4.
Their shipped Verilog models are unusable, so the project's own models are in
``rtl/sim``.

3 Pipeline and verdict latency
==============================

The following table gives the stages of a record from the cycle in which its
last beat is accepted (cycle 0), with the capture block ready and the queue
empty. The interface limit is 16 cycles.

=========  ==============================================================
Cycle      Stage
=========  ==============================================================
1          input register
2          window
3          rotator output register, stamp fields
4 to 5     CRC tree and pattern compare, two stages each
6 to 7     partial-beat CRC correction, CRC compare, first bad byte
8 to 10    report to the control side (at most cycle 10)
11         record built (class, OFFSET, number)
12         queue write, or bypass when the queue is empty
13 to 14   output buffer, ``evt_valid`` at the port
=========  ==============================================================

The datapath owns cycles 1 to 10 and the control side cycles 11 to 16, so
either side can add a stage without crossing the limit.

4 Chunk datapath
================

Every chunk is at least two beats long, so one beat holds at most one chunk end
and one chunk start. The window holds beats k and k+1, so a stamp that
straddles two beats is whole. It issues an output as soon as the bytes that its
chunk needs are present, so a chunk whose last bytes lie in beat k never waits
for beat k+1.

With ``XBAR_BYTES = 32`` the rotator outputs stream bytes [32k + p, 32k + p +
32) for the current chunk's phase p, so the stamp lands in lanes 0 to 15 and
pattern bytes compare aligned. When a new chunk starts at lane b of beat k
while the old chunk of phase a < b still owns lanes [a, b), both need window k
in the same cycle, so the old chunk's tail takes a tail path (at most 31 bytes
of beat k, rotated by a). The CRC engine and the pattern checker each keep two
contexts, one for the ending chunk and one for the starting chunk, used by
chunk parity, and each context handles a partial last beat.

With ``XBAR_BYTES = 16`` the rotator brings only the stamp to lane 0, and both
contexts work in input lane order with the pattern state rewound and the CRC
masked by the lane phase. Both values elaborate and were counted at the first
synthesis.

The next chunk's start follows from the current stamp's length. The stamp is in
the rotator output register two beats before the next chunk can start, which
leaves a cycle for the position adder ahead of the select register.

5 Connection state loop
=======================

5.1 Schedule
------------

Bank ``conn[1:0]`` at address ``conn[9:2]`` holds a connection's 128-bit
state. A segment whose first beat is in the input register in cycle c0 issues
its read in c0. The read data is registered in c0+1, before any logic, because
the macro gives it 218 ps after the clock at the typical corner (240 ps with
the 10% derate of a typical-only view). S2 runs in cLast+1, at least c0+2, with
one whole cycle of update logic, and its result goes to a write-back register
that is written in the bank's next free cycle.

A segment that reads is at least two beats long, so reads of one bank come at
most every other cycle and a write waits at most one cycle. The next segment
of the same connection can read before that write lands. Its S2 then takes the
state from the write-back register, or from the previous S2 output, when the
connection matches. The loop closes in two beats and never stalls.

5.2 Connections not seen
------------------------

A connection not seen since a clear has no offset base, because ``tuser``
carries only the sequence number. Its first segment with an eligible chunk 0
initializes the state in S2, through the same write-back register and bypass
as any update, so back-to-back segments of a new connection see it at once.
The base is taken from chunk 0's stamp, which is in lanes 0 to 15 of the
segment's first beat, and is marked unconfirmed. The next eligible chunk 0
confirms it or replaces it. Because only the OFFSET check uses the base, and
positions and classes work on sequence numbers, a corrupted first stamp costs
only its own CRC flag.

The bank word holds S, the base (E - S), R - E and H - E in 31 bits with the
unconfirmed bit, so S2 compares distances from E rather than two offsets. The
first update row gives up a hole after 2^30 bytes, so H - E stays below 2^31.
A sweep also clears the valid bits of both write-back registers, so no bypass
carries data across a clear.

5.3 Resync
----------

After a core reset the parser beyond the block may be in mid-segment, so its
next beat can be taken as a first beat with the old ``tuser``. Until a segment
arrives whose chunk 0 is framed with matching connection and sequence number,
segments are discarded with no record, count or state access.

6 Counters and register readout
===============================

Each connection has four 16-bit saturating counters in one 64-bit word of
bank ``conn[1:0]``. A segment's increments are gathered until its last record
and sent as one update. Each bank has a counter write-back register that holds
the latest updated connection's counters and keeps adding its increments while
its segments repeat, so sustained errors on one connection take no port
cycles. The register is written back on a change of connection or in a free
cycle, and AXI reads of that connection are answered from it.

A miss on the write-back register costs two port cycles (write back, read) and
three cycles in all, so a bank's port is free at least every third cycle and a
register read waits at most two cycles. No preemption is needed. Updates wait
in a queue of 16. The throttle lowers ``s_axis_tready`` when the queued updates
plus the segments still in flight between the input register and the record
stage reach 14, so no update is ever lost. It acts only under sustained errors
on several connections of one bank or sustained short segments, never under
sustained errors on one connection at the minimum segment size.

7 Event queue and flow control
==============================

Records go into a 128-entry queue of two 1R1W banks (low and high halves) and
then a two-entry output buffer that drives ``evt_data`` and ``evt_valid`` from
registers. ``evt_ready`` enables the output buffer's load and pop directly,
because a registered copy would be a cycle late and repeat or lose a record.
Its 450 ps input budget leaves about 500 ps for that fan-out. The queue is
bypassed when empty. ``s_axis_tready`` is lowered when the free entries fall to
the number of records that the pipeline can still deliver. Two records per
beat over the 14 stages from the input register to the queue, plus the two
beats taken after the stop, give 32, so the input stops at 96 stored records.

8 Clocks and resets
===================

8.1 Clocks
----------

``clk`` is 1.0 ns. ``axil_clk`` is 2.0 ns, divided from ``clk`` by two in the
chip's clock controller, with its rising edges on alternate rising edges of
``clk``. The constraints relate the two clocks, so transfers between them are
timed synchronous paths with no synchronizer, and each transfer holds its
signals for a whole ``axil_clk`` cycle.

The two clocks reach the block on separate chip-level branches, one of them
through the divider. The constraints add 50 ps of pin skew to the setup and
hold uncertainty between the two clocks, in both modes, and the Integration
notes allow 50 ps either way. Without it, hold repair leaves some paths
between the clocks near zero slack, and any skew at the chip would break them.

8.2 Resets
----------

``rst_n`` resets the ``clk`` domain and ``axil_rst_n`` the ``axil_clk``
domain. Both are asynchronous at the pins. The logic uses synchronous reset,
because no ASAP7 scan flop has an asynchronous one. Each reset has two
``reset_sync`` chains. The two-stage chain forces the port ready and valid
outputs low, and the three-stage chain resets the logic and also holds the
ready and valid flops at 0. The two chains resolve independently and can be
one edge apart, so the force covers assertion and the logic reset covers
release, and no port accepts a transfer at an edge where the logic behind it
is in reset.

The minimum reset length is three synchronizer stages, plus the longest
transfer between the clocks (one ``axil_clk`` cycle, two ``clk`` cycles), plus
one cycle of margin: 6 ``clk`` cycles, rounded up to 8, for ``rst_n``, and 5
``axil_clk`` cycles for ``axil_rst_n``.

8.3 Clock trees
---------------

Both trees are built from LVT buffers of the approved list (``BUFx4`` to
``BUFx16f``, ``BUFx16f`` at the root) with a skew bound of 20 ps and a slew
aim of 60 ps, and are priced on M5, where they are routed. ``clk`` enters at
the south edge and ``axil_clk`` at the north edge, by the AXI4-Lite block
that holds all of its 84 registers. The tree step is set up as follows.

* Each clock gate is moved to the centroid of the registers that it clocks
  before the tree is built, so that its branch is short and its enable
  carries the distance.
* The tree builder places the root buffer at the clock pin and the first
  branch near the centroid of the clock's first-level sinks (the clock gates
  and the ungated registers). In run 06 the ``clk`` root stood about 20 um
  from the pin and the first branch about 7 um from that centroid. A root
  and trunk placed there by script were rebuffered and moved by the builder
  with no gain, so the builder's placement is kept.
* The SRAM clock pins are taken off the clock before the tree, which would
  otherwise give them a tree of their own that reaches them well ahead of the
  registers. Each pin then gets a copy of the nearest leaf buffer of the
  register tree, placed at the pin, and the copy is raised one level towards
  the root where that brings its arrival at SS nearer the register mean.

The layout's own clock report bounds the mean insertion of each clock at
SS to 350 ps, the spread of register arrivals to 60 ps, and the offset of
each SRAM clock pin from the register mean to 40 ps. Each SRAM input already
needs about 58 ps of hold, and 40 ps more is about what the five buffers
that the pin channels leave room for can add.

The ``axil_clk`` tree is about 90 ps shorter than the ``clk`` tree at SS.
Transfers between the clocks are timed with both trees as built, so this
difference is met by hold repair on the paths from ``axil_clk`` into
``clk`` and appears as setup margin on them.

9 Modes and scan
================

The modes are ``func`` (both clocks at their functional periods) and ``shift``
(both clocks at 10 ns, ``scan_en`` high). Full scan uses 16 chains. Flops are
swapped to ``SDFH`` cells after the floorplan and stitched by location after
the first global placement, with chains balanced to within one flop. ``SDFH``
has only QN, so chains invert. Stand-alone latches are off the approved list,
so there are no lockup latches, and a chain that changes clock domain is
closed for hold in shift mode. The SRAM wrappers block chip enables while
``scan_en`` is high, and the reset synchronizer flops stay off the chains.
Clock gating uses ``ICG`` cells behind ``clock_gate``, with ``scan_en`` on the
test enable, on every register group that has a load enable, except the input
register.

10 Floorplan
============

The data flows from west to east through a middle band, with the state SRAMs
below it and the counter SRAMs above it, as the following table shows.

=========================  ======================================================
Region                     Contents
=========================  ======================================================
west edge, middle band     ``s_axis_`` pins and the input register
middle band                window, rotator, stamp checker, CRC engine, pattern
                           checker, verdict builder, west to east
south band                 the four 256x128 state SRAMs in a row as two facing
                           pairs (MY beside R0), the state updater between them
north band                 the four 256x64 counter SRAMs as two facing pairs,
                           counter updater and AXI4-Lite block by the north pins
east edge, middle band     the two 128x64 event queue banks with pins facing
                           west, output buffer beside the ``evt_`` pins
=========================  ======================================================

The core is about 1.5 times as tall as it is wide and is sized from the first
synthesis for 48% utilization, counting cells, taps and macros. Macros sit
flush with the core edge or at least 14 um from it, so that no short row loses
its taps. Signals use M1 to M7, and M8 and M9 carry only power.

11 Power grid
=============

The grid has followpins on M1 and M2, straps on M5 and M6 as the platform has
them, and M7, M8 and M9 straps up to the block's power pins, which are the M9
straps. Macro grids reach each SRAM's M4 supply pins. The SRAM powers for the
drop analysis are 2.0 mW per 256x128, 1.2 mW per 256x64 and 1.0 mW per
128x64. The static drop must stay within 2% per rail.

12 Budgets
==========

An input arrives 650 ps after the clock, which leaves 350 ps for the input
buffer, hold buffers, the wire to the first flop, skew, uncertainty (30 ps),
setup and derate, about 175 ps of it for wire and buffers. So the input
register stands at the west edge, is not clock gated (its enable would arrive
with the data), and drives the rotator's selects only through a second
register.

The plan's first estimate was 46,000 instances. The first synthesis gave
29,895 cells at ``XBAR_BYTES = 32`` and 29,572 at 16 (run 00), so the planned
size is the synthesized count plus the buffers that the approved list
forces. They are hold buffers on the 1,136 SRAM inputs (each needs about 58
ps of hold, and BUFx2 is the smallest delay cell left), port buffers, scan
shift hold buffers and the clock trees. The SRAM pin channels leave room for
about five buffers per input. The limits keep ``cells`` at 92,000, twice the
first estimate, and the sign-off size check allows 1.5 times that, so the
design is well inside it. SLVT cells stay at or below 25% of
instances.

13 Release 1.1
==============

Release 1.1 adds the record filter and revision 2 of ID (Interface
specification, section 7.3) as an ECO on the routed 1.0 layout. The 1.0 RTL
stays as it is, and the change is a patch in ``eco/`` that the build applies
to a copy.

FILTER.ENABLE is one flop in ``core_registers``, in the ``clk`` domain and
cleared by the core reset only. It loads the held write data bit 0 in the
cycle that the core side takes the write, which is at least two ``clk``
cycles before the acknowledge reaches the slave and so before the B
handshake. The load is qualified like CLEAR's: the write is taken only out of
the sweep, to word 5, with the held ``wstrb[0]`` high. The held address, data
and strobe registers load only at their handshakes, so a register reset
that drops the request can never load a value that was not written. Bits 31:1
of the write data have no flops in 1.0 and need none. A read of word 5 returns
ENABLE in bit 0 and 0 in bits 31:1, sampled when the core side takes the read.
The slave's decode and the core's response decode take word 5 as a core
register.

The filter sits between the record stage (cycle 11 of section 3) and the
queue write. A clean record is one whose class field is 0 and whose flag bits
99:91 are all 0, and with ENABLE set it gives no queue write and no bypass. The
record number and RECORDS count at the record stage, ahead of the filter, so
they are unchanged. Because the choice is made in one cycle from one ENABLE
value, a record is never split or repeated, and the queue keeps its order. The store count
behind the stop counts queue writes after the filter, so dropped records
never count towards it.

The 1.0 layout has no spare cells, so the change adds new cells in free sites
and routes them incrementally. The ENABLE flop joins a scan chain, and the
path from the ``axil_clk`` write data register to it is a crossing like that
of CLEAR, with its own hold buffers.

14 Status
=========

The RTL is frozen at commit ``e358180``. A later change to ``rtl/`` needs a
reason from a sign-off report, a review finding or a failing test, named in
its commit message. The crossbar width is ``XBAR_BYTES = 32`` (run 00).

15 Release 1.2
==============

Release 1.2 lays out the 1.1 netlist afresh, with the floorplan, pins,
placement settings and scan flop swap of 1.0, so that its abstract (ports,
pins, pin order and outline) equals that of 1.1. It changes the clock trees,
the scan order and the hold repair, which gave the 1.1 layout 3,072 hold
buffers, 8.5% of its placed cells. Run 13 gives the causes. Scan links
between flops on different clock leaves took 1,157 buffers, the payload
inputs 1,064, the transfers from ``axil_clk`` to ``clk`` 243 and the inputs
of the two event queue banks 243.

15.1 Clock trees
----------------

The tree builder keeps the 1.0 settings (LVT ``BUFx4`` to ``BUFx16f``, a skew
bound of 20 ps, a slew aim of 60 ps, wires priced on M5) and places the root
and trunk itself. Run 13 puts the spread of ``clk`` register arrivals at 16
ps at FF, and no buffer kind traces back to the trunk, so a trunk of the
project's own would not remove buffers. The steps after the tree are the
following, in this order.

* SRAM clock pins are hung on the register tree as in 1.0, and each copy
  then moves up the tree to the level nearest the arrival stated for its
  macro in ``flow/release12/macro_clocks.tsv`` (section 15.2).
* The payload input registers (the 331 flops of ``u_ingress`` whose D input
  comes from an ``s_axis_`` port through buffers only) get leaf buffers of
  their own, one per leaf that held them, placed at each group's centroid.
  Each is hung on the level of the tree, with up to two delay buffers
  ahead of it, that brings the group's mean arrival at SS nearest 6 ps
  ahead of the mean of all ``clk`` registers on the repair's estimate
  (section 15.3).
* ``axil_clk`` gets ``BUFx4`` delay buffers at its root until its mean
  register arrival at SS, on the same estimate, lies just short of 15 ps
  ahead of that of ``clk``. One more buffer is then tried in each size from
  ``BUFx2`` to ``BUFx16f``, and the chain ends with whichever lies nearest
  that aim.

The built ``axil_clk`` tree serves 84 registers and reaches them about 155
ps before the ``clk`` registers at SS on the repair's placement estimate
(90 ps on sign-off's extraction of the 1.1 layout, run 13 section 3). Transfers between the clocks carry 58
ps of hold uncertainty and the 5% derates on both trees, which share no
cell. With the trees balanced on the estimate, 33 ``clk`` to ``axil_clk``
endpoints needed about three buffers each and 14 ``axil_clk`` to ``clk``
endpoints about five (run 14). Each picosecond by which ``axil_clk`` leads
lowers the first need and raises the second, so the aim is a lead of 15 ps
on the estimate. Extraction of the routed layout puts the delayed tree about
14 ps later than the estimate does (8.3 ps ahead of ``clk`` in run 14), so
the stated offset of the release is 0, and the layout's clock report holds the two means within 20 ps of each
other at SS. Transfers between the clocks have at least a 1 ns window for
setup.

15.2 SRAM clocks
----------------

The macros' inputs need 50 ps of hold and 8 ps of uncertainty, which the
clock-to-Q and wire of their driving flops cover on eight of the ten banks.
The two event queue banks are driven by flops nearer the macro, and run 13
needed about 20 ps more at FF there. The following table gives the stated
arrival of each macro clock pin at SS against the ``clk`` register mean,
with the setup slack at SS into its pins from run 13, which pays the lead.
The read paths gain the lead. The figures rest on the typical-only macro
views and are estimates.

============================  ==============  ====================  ===============
Macro                         Stated arrival  Setup into pins, 1.1  Read setup, 1.1
============================  ==============  ====================  ===============
``u_state`` banks 0 to 3      0 ps            55.2 to 84.9 ps       663.5 ps
``u_counters`` banks 0 to 3   0 ps            63.6 to 95.9 ps       662.3 ps
``u_events.u_bank_hi``        -30 ps          102.6 ps              596.8 ps
``u_events.u_bank_lo``        -30 ps          114.7 ps              529.0 ps
============================  ==============  ====================  ===============

The state and counter banks stay at the register mean, because state bank
3 has only 25 ps above the +30 ps setup goal and none of them needed
repair in run 13. The layout's clock report holds each pin within 40 ps of
its stated arrival.

15.3 Input registers
--------------------

The payload inputs have a minimum delay of 0 against the register whose
clock arrival lies nearest the mean of all ``clk`` registers. For hold at
FF, that reference's early arrival launches the data and the input
register's late arrival captures it, so the 5% derates on about 160 ps of
insertion add about 16 ps to the hold time, the 8 ps uncertainty and the
register's own hold need, against the input buffer and wire (about 18 ps).
An input register clocked at the mean therefore misses hold by about 12 ps
at FF, and each miss takes one or two buffers of about 17 ps. Run 13
counted 1,064 buffers behind these inputs with the 10 ps margin of 1.1.

The input registers are clocked ahead of the mean, as far as the 40 ps
bound on the spread of register arrivals at SS allows. The lead is set on
the repair's estimate at SS, 6 ps, which extraction of the routed layout
puts at up to 15 ps at SS and 8 ps at FF (run 14). A first layout with an
aim of 14 ps led by 23 ps at SS and spread the arrivals over 46.8 ps. This
skew is used on purpose, and the following paths pay for it.

* Setup of the input paths, whose capture clock comes earlier. These paths
  have the 350 ps of the cycle that the 650 ps budget leaves, less the
  input buffer, the wire, setup and uncertainty.
* Hold of the paths from the input registers to the window, stamp and
  rotator registers, whose launch comes earlier. Sign-off's hold check
  covers them, and the hold buffers that they take are counted with the
  other kinds in the run record.

Sign-off holds registers on port paths within 30 ps of the mean at every
corner. The layout's clock report of 1.2 holds the spread of ``clk``
register arrivals at SS within 40 ps, tighter than the 60 ps of 1.0
(section 8.3), so the lead is bounded by both.

15.4 Scan order
---------------

The 16 chains are stitched by place after the first global placement, as in
1.0, and ordered again after the tree, before any repair. Each chain keeps
its ports and its length (430 or 431 flops). The ``clk`` leaves are dealt to
the chains in order of their centroids from west to east, a leaf that
straddles the end of a chain being split there. Within a chain the leaves
follow from south to north, and the flops of a leaf follow by nearest
distance. The chain that takes the 84 ``axil_clk`` flops is chosen first, as the
one whose share of the ``clk`` leaves, with room left for those 84, lies
nearest them in x. The ``axil_clk`` flops close that chain (chain 14 in
the layout), which is the only chain that changes clock domain, once, from
``clk`` to ``axil_clk``. The order is made after the SRAM copies, the
input leaves and the ``axil_clk`` delay buffers stand, and before any
repair. The order is written to
``scan_order.rpt`` among the layout reports.

A link between two flops of one leaf meets hold by about 19 ps with no
buffer (run 13), because the 44 ps clock-to-QN of ``SDFH`` covers the SI hold
time and the uncertainty. The remaining buffers of the scan paths sit at the
leaf boundaries, at the ``scan_in`` and ``scan_out`` ports and on the one
link between the clocks, which in shift mode carries the 58 ps uncertainty
between them.

15.5 Hold repair
----------------

Hold is repaired three times, each time on the ends that miss only.

* After the tree, on estimated parasitics, to a margin of 0.
* On global routes, to a margin of 0, for the misses that the routed clock
  wires bring.
* In the ECO on the routed layout, on sign-off's own parasitics, to a margin
  of 3 ps, which covers the difference between the router's extraction and
  sign-off's (1.6 ps on a scan input of the second routed layout). The same ECO repairs setup to +32 ps, the +30 ps goal of 1.2 and
  2 ps for its new wires, because the repair's estimate of the port paths
  ran about 14 ps ahead of sign-off on the first routed layout.

The 1.0 margin of 10 ps padded ends that met hold, and on the clock
estimates of the repair it also paid for about 32 ps of crossing skew that
extraction does not show (run 13). The repair pads with
``BUFx4_ASAP7_75t_R``, which gives 16.7 ps at FF, the most delay per cell and
per area of the approved buffers (``BUFx2_ASAP7_75t_R`` gives 11.6 ps).
The layout's own checks bound the hold buffers of the final layout to
1,500, by the classification of ``make margins``.
