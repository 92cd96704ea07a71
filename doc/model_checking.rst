====================================
Cairngorm-PV protocol model checking
====================================

1 Models
========

The connection-state protocol is checked in two Murphi models before its RTL.
``model/stream_order.m`` holds the stream-order rules of one connection at
the level of whole segments (Interface specification, sections 6.2 to 6.4).
``model/state_pipeline.m`` holds the state and counter pipeline cycle by cycle
(Design plan, sections 5 and 6) at the smallest size at which requests
collide. Both start from the state after a clear. Each model also keeps the
rule as it was first written, selected by one constant, and ``make model``
checks that this variant still fails, which shows that the checks can fail.

The sizes are given in the following table.

==================  ==========================================================
Model               Size
==================  ==========================================================
``stream_order``    one connection, offsets modulo 32, segments of 1 to 3
                    units (a unit stands for a 64-byte chunk) in any order and
                    with duplicates, starting 3 units before E to 9 after it,
                    any split into chunks, first segment at any offset
``state_pipeline``  connections 0 and 1 in bank 0 and connection 2 in bank 1,
                    segments of 1, 2 and 3 beats with idle cycles anywhere,
                    chunk 0 eligible or not, one AXI counter read at a time
==================  ==========================================================

The pipeline model does not carry offsets or counts. Every copy of a
connection's state (bank word, write-back register, state register, bypass)
carries a version, and a copy is current when it holds the state that the
sequential rules give after every earlier segment. Every copy of a
connection's counters (bank word, write-back register, read data register) is
marked current or stale in the same way, and every increment is added to the
current copy exactly once, so a current copy holds the sum of the increments.
The state half and the counter half share only the input, so each is run with
the other idle.

2 Properties
============

The properties checked are given in the following table. A segment or state
that the rules leave undefined is an error, and a state from which no rule
leads anywhere else is a deadlock.

==================  ==========================================================
Model               Property
==================  ==========================================================
``stream_order``    E never moves backwards (serially).
``stream_order``    Every byte below E and in [R, H) was received, except the
                    hole that a segment 2^30 or more ahead gives up.
``stream_order``    A segment that starts at or before E and ends after it
                    advances E, to exactly the end of the bytes that it and
                    the range cover from E.
``stream_order``    Bytes below E or in the range are only given up by a
                    segment below the range (which replaces it) or far ahead.
``stream_order``    No update of a seen connection writes the not-seen marker,
                    a range keeps E < R < H, and S - E stays constant.
``stream_order``    The chunk classes of every split agree with the update
                    (duplicate only when Q <= E, gap only when P > E).
``state_pipeline``  Each segment's classification and S2 see the current
                    state, and a first segment reads the marker only while it
                    is current.
``state_pipeline``  No write to a state bank replaces a newer state, and the
                    write-back register is written before it is reused.
``state_pipeline``  At quiescence every bank word is current and every counter
                    found by a register read is current (equals the sum of its
                    increments).
``state_pipeline``  A register read returns a copy that holds every update
                    made before its request, and waits at most two cycles for
                    the port.
``state_pipeline``  The update queue never overflows, and no counter copy that
                    the updater reads or writes back is stale.
==================  ==========================================================

An update made after the request and before the response may or may not be
in the value read, which matches the bound of the Interface specification,
section 8. The updaters are never held off the port, so the head of the
queue leaves within three cycles (four as first written) and the throttle
always drains.

3 Runs
======

``make model`` runs every case below with rumur 2025.02.02 (the Debian
package ``rumur``), compiles the verifier with ``cc -O2 -mcx16`` and runs it
on 8 threads. It writes into ``$(BUILD)/model`` and fails unless a checked
run reports no error and a run of a rule as first written reports the error
named. The whole target took 2 minutes 27 seconds. A failing run stops at its
first error, so its state count changes from run to run. The results are
given in the following table.

==============================  ==========  ======  ==================================
Run                             States      Time    Result
==============================  ==========  ======  ==================================
``stream_order``                108,448     37 s    no error
``stream_order_written``        1,820,254   2 s     E covers a byte never received
``pipeline_state``              148,522     2 s     no error
``pipeline_state_written``      729         0 s     classified against a stale state
``pipeline_counters``           4,050,060   63 s    no error
``pipeline_counters_stress``    58          0 s     no error
``pipeline_counters_written``   19          0 s     counter update queue overflow
==============================  ==========  ======  ==================================

``pipeline_counters`` runs the per-bank write-back registers and updaters of
the Design plan, section 6, with any one-beat segments, any register reads, a
queue of 6 with the throttle at 3 and two cycles from a segment's last beat to
the queue, because the full queue of 16 does not finish. The throttle stops
the input three beats after the count is reached, as the port registers do.
``pipeline_counters_stress`` takes the real sizes (queue of 16, throttle at
14, nine cycles to the queue) with the DR-6 traffic: a one-beat segment with
an error in every cycle that ``s_axis_tready`` allows, alternating between
connections 0 and 1, so that every update misses the write-back register and
the queue empties at its slowest (one entry per three cycles). The queue then
holds 13 entries at most.

4 Counterexamples
=================

4.1 Init queue overwrites a newer state
---------------------------------------

As first written, a segment of a connection not seen made no S2 update, and
its init request was written several cycles later from an init queue, without
bypass. A second segment that read the bank before the first init was written
was also first and queued its own init. Both models fail on this rule:

* ``stream_order``: segment A (one unit at offset 30) and segment B (one unit
  at offset 0) both read the marker. A's init set E = 31, B's init then set
  E = 1, so E passed byte 31, which was never received and later counted as a
  duplicate. Swapping the order (A two units at 29, B one unit at 29) moves E
  backwards from 31 to 30.
* ``state_pipeline``: segments A and C of connection 1 read the marker in
  cycles 1 and 6, A's init was written in cycle 7, and segment D read it in
  cycle 8. D was classified against A's init, which misses C, so in-order
  traffic counts a gap, and C's init, still queued, would later replace D's
  update.

The directed tests are ``tests/cases/model_init_overwrite.txt`` and
``tests/cases/model_init_race.txt``. The rule was changed: the first segment
with an eligible chunk 0 now initialises the state in S2, through the same
write-back register and bypass as any update, with the offset base marked
unconfirmed (Interface specification, section 6.4, and Design plan, section
5.2). Both models check this rule and pass.

4.2 Counter update queue overflows
----------------------------------

As first written, one write-back register served all four counter banks, the
update queue held 8 entries, and ``s_axis_tready`` fell when 6 were queued.
A one-beat segment can end in every cycle and its update reaches the queue
about eight cycles later, so the segments already accepted when the throttle
acts bring up to nine more updates. With one-beat segments alternating
between two connections of one bank, the queue reached 6 in cycle 15, no beat
was taken after cycle 16, and the ninth entry arrived at a full queue in
cycle 20. The directed test is ``tests/cases/model_counter_overflow.txt``.
The rule was changed: each bank has its own write-back register and updater,
the queue holds 16, and the throttle counts the queued updates plus the
segments in flight and acts at 14 (Design plan, section 6).

5 Decisions
===========

The following had to be decided to write the models.

* The stream-order model keeps every segment within 3 units before E and 9
  after it, so that every pair of positions it compares lies less than half
  the offset span apart, and a segment 8 or more units ahead (2^30 bytes in
  the block) takes the far-ahead row. The rules need this window, and the
  far-ahead row keeps a range below 2^31 bytes.
* First segments only initialise or stay not seen. Whether a chunk 0 is
  eligible is chosen freely, and the offset base is left out because no
  position rule reads it.
* The state bank gives a read the port, then the write-back register, then
  (as first written) an init. The bypass is taken when the write-back
  register holds the segment's connection and its write had not landed when
  the segment read, as the Design plan, section 5.1, states.
* In the first-written counter design the register read took the first free
  port cycle and would preempt the updater after 4 cycles. The updater leaves
  the port free in two of every four cycles, so a read never waited more than
  two cycles and the preemption was never used. The per-bank design of the
  Design plan, section 6, has no preemption, and the model shows the same
  two-cycle wait.
* The throttle is taken as a count of queued updates plus segments in
  flight, and ``s_axis_tready`` is taken to stop the input three beats after
  the count is reached (one beat as first written).

6 Left out
==========

The models leave out offset values in the pipeline, counter values and their
saturation, the offset base, the clear sweep, segments shorter than 64 bytes
in the stream-order model (they make no update), and in the counter half all
segments longer than one beat, which differ for the counters only by idle
cycles before the last beat. As first written, at most two first segments
awaiting their chunk-0 verdict are followed. The full counter run uses a queue
of 6 rather than 16, and its queue sizing is checked only with the stress
traffic, which is the slowest to drain. The RTL has not been checked against
the models. The directed tests above carry that check.
