==================================================
Cairngorm-PV surviving mutants: equivalence proofs
==================================================

1 CRC engine mutant
===================

The CRC-32C engine (``rtl/crc32c_engine.sv``) keeps one expected remainder
per chunk context. The stamp CRC enters a three-stage pipeline that carries
it through the trailing zero bytes of the last word, and a chunk without
trailing zeros is written directly from stage 0. The enable of the context 1
register is ``direct | shifted``, with::

    direct  = stage0_valid & (stage0_shift == 5'd0) & (stage0_ctx == 1)
    shifted = stage2_valid & (stage2_ctx == 1)

The surviving mutant holds ``stage0_valid`` at 1 in ``direct`` of context 1
only (line 312, ``tests/cases/crc_stage0_valid_stuck.patch``). It differs
from the design only while stage 0 holds a shift of zero and context 1 with
``stage0_valid`` low, in two ways:

* A shifted write of context 1 is replaced by the stage 0 value. With reset
  low this needs two context 1 requests in consecutive cycles.
* The stage 0 value is written again. This changes the register only where
  stage 0 was loaded without ``stage0_valid``: at power-up, and when a
  request meets the first cycle of a reset.

The alternation of contexts excludes the first case. The second case is
left to the order of writes and reads: from a reset to the first write of
context 1 the two registers may differ, so no context 1 compare may be read
in that interval.

2 Method
========

2.1 Scope and model
-------------------

The mutant changes only ``chunk_datapath``, and its outputs are the only path
from the CRC engine to the rest of the block. The design and the mutant are
therefore compared at the ports of ``chunk_datapath``, with its inputs free
except for the assumptions of section 2.3. The rest of the block is the same
in both and sees the same outputs, so equal outputs give equal ports of
``payload_verifier``. Both copies are built for ``XBAR_BYTES = 32``, the
built configuration.

``formal/mutant_miter.py`` builds the models in Yosys. Its treatment of the
design is given in the following table.

==============  ==============================================================
Step            Treatment
==============  ==============================================================
Clock gates     each gated flop gets ENA or SE of its gate as enable on
                ``clk``; a flop on any other clock stops the build
Cut points      ``u_crc.remainder``, ``pattern_bad``, ``first_bad``,
                ``pattern_busy`` and ``stamp_data`` lose their drivers and
                become inputs shared by both copies
Start state     one arbitrary state for both copies, twin flops matched by
                name
x values        unreachable branches of full cases take the other input;
                bits of variable part selects beyond their range are 0 in
                both copies
==============  ==============================================================

The cuts in the table are those of the CRC engine proof, and section 5.2
gives those of the pattern checker proof. A cut point gives both copies the
same free value in every cycle, which allows more behaviour than the design
has, so a proof with the cuts holds without them. The cuts remove the CRC tree, the pattern checker and the
payload data from the model.

2.2 Lemmas and miter
--------------------

The proof has two steps. The lemmas are properties of the design alone,
bound into ``chunk_datapath`` by ``formal/crc_context_props.sv`` and proved
together by k-induction. The miter compares the design with the mutant at
the ports of ``chunk_datapath`` and assumes the lemmas in the design copy.
Ghost registers of the property module follow the design: ``written`` (a
context 1 write since reset), ``loaded`` and ``issued`` (a beat loaded, a
word issued since reset), and the beat index and lane of the window slot and
of the main word.

The lemmas are listed in groups in the following table.

==========================  ==================================================
Group                       Statement
==========================  ==================================================
Alternation (2)             two requests in consecutive cycles have different
                            contexts, and so have an issued start word and a
                            pending start slot
Beat indices (7)            indices stay below 288, a first beat has index 0,
                            the input beat follows the window slot
Window and tracking (8)     an empty window after reset, a first beat is a
                            start at lane 0, a known next start is never lost
                            or at distance 0, the slot context is that of the
                            last issued word
Positions (3)               the stamp checker's next chunk position equals
                            the position that the window tracks, at a known
                            next start, a pending start slot and a start word
Context 1 idle (4)          without a context 1 request since reset no
                            context 1 chunk is active, known or has a tail
``read_after_write``        a record of context 1 that reads the compare
                            (valid, kind CHUNK, not truncated) comes only
                            after a write of the context 1 register since
                            the last reset
``spare_overflow``          the design's own assertion
==========================  ==================================================

Two covers show that the lemmas do not hold vacuously: two requests in
consecutive cycles (``back_to_back``) and a context 1 compare read
(``context1_read``).

2.3 Assumptions
---------------

Every result holds under the following assumptions and no others.

* Both designs are in one common, arbitrary state in the first cycle, and
  ``rst`` (the core reset from the synchronizer) is high in it. Note that
  the start value is shown in the first cycle only: a flop with an enable
  that is not enabled in that cycle holds zero from the second cycle on. After that
  ``rst`` is free, so resets may come at any time. The cycles before the
  first core reset are not covered, because there the mutant may already
  change the context 1 register and, through it, the records that the
  verdict builder takes.
* ``scan_en`` is low in every cycle.
* Segments keep the rules of the interface specification, section 4.1:
  every beat but the last is full, the last beat's ``tkeep`` is contiguous
  from lane 0 and not zero, and a segment has at most 9,216 bytes.

Without the segment length the 14-bit chunk positions wrap. A chunk can
then end two words after its start with a position that does not exceed the
segment length, and the induction step of ``read_after_write`` fails.

3 Commands
==========

The commands are given in the following table. Each writes its files under
``build/formal/NAME``, where NAME is the patch file without its extension.

==================================  ==========================================
Command                             Result
==================================  ==========================================
``make prove-crc-mutant``           lemmas, then miter, for ``CRC_MUTANT``
                                    (the surviving mutant by default); fails
                                    if either fails
``make crc-lemmas``                 lemmas by k-induction at ``LEMMA_DEPTH``
                                    (10) and the covers
``make crc-miter``                  miter: signal correspondence, bounded
                                    search (24 cycles or 60 s), PDR for
                                    ``MITER_PDR_S`` (420 s)
``make prove-crc-mutant-bad``       the miter for
                                    ``tests/cases/crc_direct_any_context.patch``,
                                    which drops the context compare from
                                    ``direct``; passes only if the miter
                                    finds a difference
``make prove-pattern-mutant``       lemmas, then miter, for
                                    ``PATTERN_MUTANT`` (the pattern checker
                                    survivor by default)
``make pattern-lemmas``,            the two steps of the pattern checker
``make pattern-miter``              proof, with the same engines and budgets
``make prove-pattern-mutant-bad``   the miter for ``PATTERN_BAD_MUTANT``
                                    (section 5.4); passes only if the miter
                                    finds a difference
==================================  ==========================================

An undecided proof fails its step.

4 Results of the CRC engine proof
=================================

The surviving mutant is equivalent to the design at the ports of
``chunk_datapath``, and so at the ports of ``payload_verifier``, under the
assumptions of section 2.3. ``make prove-crc-mutant`` passed in 58 s on
three threads or fewer, at commit 38b9b65 with its output folders removed
first, with the figures in the following table.

=================  ===========================  ================================
Step               Engine                       Result
=================  ===========================  ================================
Lemmas             SymbiYosys, smtbmc with      25 properties and
                   Yices, k-induction at        ``spare_overflow`` proved (base
                   depth 10                     case and induction step), 299
                                                flops in their cone, 1 s
Covers             SymbiYosys, smtbmc with      ``back_to_back`` reached in step
                   Yices, depth 30              6, ``context1_read`` in step 8,
                                                3 s
Miter, reduction   ABC ``scorr``                2,656 latches to 501
Miter, bounded     ABC ``bmc3``                 no difference in 24 cycles after
                                                reset, 18.3 s
Miter, proof       ABC ``pdr``                  property proved, 13.3 s
=================  ===========================  ================================

``make prove-crc-mutant-bad`` passed in 19 s: for
``crc_direct_any_context.patch`` the bounded search found a difference at
the ports in cycle 10 after reset (ABC writes the trace to ``cex.txt``), and
the miter step failed as it must.

The following were tried first and did not decide the mutant.

* The equivalence checker of ``tools/`` (``tools/README.rst``, section 4):
  with registers paired it ran out of budget, and with free registers after
  reset it reported a difference in the first cycle from unreset event-queue
  registers that the mutant cannot reach.
* PDR on the miter without lemmas: undecided after 800 s. A bounded search
  of that miter found no difference in 21 cycles after reset.
* The lemmas without the position properties and the segment rules:
  ``read_after_write`` was undecided, its induction step failing on
  states whose chunk positions disagree with the beat count.

The proof does not cover ``XBAR_BYTES = 16``, scan shifting, or segments
that break the rules of the interface specification.

5 Pattern checker mutant
========================

5.1 Mutant
----------

The pattern checker (``rtl/pattern_checker.sv``) keeps a 31-bit PRBS state
per chunk context. A seed load, a main word and a tail word of the context
clock the state, and a load wins over the advance at the same edge. The
compare of a word reads the state before the edge. The survivor of release
1.1 holds ``end_ctx`` at 1 in ``end_here`` of context 0 (line 360,
``tests/cases/pattern_end_ctx_stuck.patch``), which makes ``end_here`` of
context 0 zero. The state of context 0 then no longer advances at its own
tail word. A tail word is the last word of its chunk, and the next read of
that state is a word of the next context 0 chunk, whose seed is loaded at
the tail word's edge or later. The pattern checker is the same in releases
1.0 and 1.1, so the proof serves both.

5.2 Cuts
--------

The two copies are compared at the ports of ``chunk_datapath``, as in
section 2.1, with the cuts in the following table. None of the cut wires is
in the fan-out of the pattern checker, whose outputs reach only the report
and ``idle`` through the stamp checker. Each therefore carries the same
value in both copies, and a proof for every value holds for the real one.

===================  ========================================================
Cut                  Removed from the model
===================  ========================================================
``u_crc.remainder``  the CRC-32C tree of the main and tail words
``main_data``        the rotator's main word data, and with it the stamp
                     data, which is its low 128 bits at ``XBAR_BYTES = 32``
``tail_data``        the rotator's tail word data
===================  ========================================================

The state registers, their clock gates, the seed path and the compare of
both contexts stay in the model, so the payload data reaches the compare
as a free value.

5.3 Lemmas and assumptions
--------------------------

The assumptions are those of section 2.3, bound in by
``formal/crc_context_props.sv``, whose lemmas are proved again with these
cuts and help the induction. ``formal/pattern_context_props.sv`` adds the
lemmas in the following table. Its ghost register ``stale`` is set from
power-up and by a tail word of context 0 that comes without a main word of
context 0, and cleared by a load of context 0. A reset leaves it, because
the state has no reset. The ghost ``shadow`` updates as the mutant's state
register does, from the design's own load and word signals.

========================  ===================================================
Lemma                     Statement
========================  ===================================================
``shadow_state``          the shadow equals the state of context 0 unless
                          ``stale`` is set
``stale_word``,           no main or tail word of context 0 while ``stale``
``stale_end``             is set
``stale_tail_pending``    no tail of context 0 pending while ``stale`` is set
``stale_slot``            while ``stale`` is set the window slot is of
                          context 1, a pending start of context 0, or of
                          context 0 and issued with a first beat to come
========================  ===================================================

The covers ``stale_waits`` (a start of context 0 pending after a tail word
of context 0) and ``stale_reloaded`` (a word of context 0 read after such a
tail word and the next load) show that the lemmas do not hold vacuously.

In the miter the shadow shows the state in the first cycle and holds zero
until its first update, as the miter's own flops do, so it equals the
mutant's register in every cycle. With the lemmas the miter needs no
invariant over the state pair, only the equality of the other flop pairs.

5.4 Results
-----------

The survivor is equivalent to the design at the ports of
``chunk_datapath``, and so at the ports of ``payload_verifier``, under the
assumptions of section 2.3. ``make prove-pattern-mutant`` passed in 234 s
on two threads or fewer, at commit b72b8ac with its output folder removed
first, with the figures in the following table. An earlier run of the same
sources took 205 s, 84.6 s of it in PDR.

=================  ===========================  ================================
Step               Engine                       Result
=================  ===========================  ================================
Lemmas             SymbiYosys, smtbmc with      25 properties,
                   Yices, k-induction at        ``spare_overflow`` and the 5
                   depth 10                     lemmas of section 5.3 proved,
                                                7 s
Covers             SymbiYosys, smtbmc with      all 4 reached, the pattern
                   Yices, depth 30              covers in steps 9 and 10, 12 s
Miter, reduction   ABC ``scorr``                3,212 latches to 850
Miter, bounded     ABC ``bmc3``                 no difference in 10 cycles
                                                after reset, 60 s (time limit)
Miter, proof       ABC ``pdr``                  property proved, 106.9 s
=================  ===========================  ================================

The bad case is ``tests/cases/pattern_end_valid_stuck.patch``, which holds
``end_valid`` at 1 in ``end_here`` of context 0, so that the state advances
in every cycle in which the last tail word was of context 0.
``make prove-pattern-mutant-bad`` passed in 457 s: the bounded search found
no difference in 10 cycles within its 60 s, PDR found one at the ports in
cycle 15 after reset after 365 s, and the miter step failed as it must.
That leaves less margin to the PDR budget than the CRC case has, so on a
loaded machine the bad case can end undecided, which fails the target.
The same stuck-at in both contexts was not taken as the bad case, because
it is expected to be equivalent too: context 1 then also advances at a tail
word of context 0, which comes before the load of the next context 1 chunk
or with its first word. That variant was not run. The survivor together
with ``end_valid`` stuck at 1 in context 1 also failed the miter as it
must (difference in cycle 34, 317 s of PDR).

The following were tried first and did not decide the survivor.

* The lemmas without ``shadow_state``: PDR was undecided after 420 s, with
  the state pair equal only where ``stale`` is clear.
* A shadow that holds its start value, unlike the miter's flops: undecided
  after 240 s. A bounded search showed it apart from the mutant's register
  in the second cycle.

The proof does not cover ``XBAR_BYTES = 16``, where the words reach the
compare two cycles later through their own delay registers, nor scan
shifting.
