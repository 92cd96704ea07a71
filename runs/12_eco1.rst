..
   ==========================================================================
   12_eco1.rst
   Release 1.1: functional ECO on the routed 1.0 layout
   ==========================================================================

=========================================================
Run 12: release 1.1, functional ECO on the 1.0 layout
=========================================================

1. Purpose
==========

Release 1.1 adds the FILTER register, the record filter and ID revision 2
(Interface specification, section 7.3). Release 1.0 is handed over, so the
change is made as an ECO on its routed database: the 1.0 RTL, constraints
and layout scripts are unchanged, ``make`` still rebuilds 1.0 exactly, and
the 1.1 RTL, model and bench are the patches of ``eco/`` applied to a copy
(``make eco1-source``).

2. The ECO
==========

``flow/eco1.tcl`` runs on the final 1.0 database (``6_final.odb``) with the
parasitics that sign-off extracted from it, and ``make eco1`` then writes the
final report, the DEF, the netlist and the GDS from its result. It finds
every object by name: the held write and read address registers, the write
data and strobe registers, ``write_acked``, the slave's and the core's read
steps, the reset synchronizers, ``record_valid`` and record bits 99:88. The
logic it adds is that of the patched RTL, as corrections at the points where
1.1 differs:

- word 5 decoders on the held write and read addresses;
- at the 1.0 sinks of write address bit 2, a gate that makes word 5 look like
  word 4 (SEGMENTS, read-only, OKAY) to the slave, the core and the clear
  decode, and at those of read address bit 4 (not the counter address) one
  that makes it look like word 1 (CONTROL, bits 31:1 zero);
- read data bit 0 of the core takes ENABLE for word 5 outside the counter
  step, gated by the enable of the core's read clock gate, and the slave's
  response bits 1:0 give revision 2 for ID;
- the ENABLE flop (``u_regs.u_core.filter_enable``), on ``write_acked``'s
  clock leaf and scan enable, loaded from the held write data under the
  core's write take, word 5 and ``wstrb[0]``, and cleared by the core reset;
- at the event queue's two sinks of ``record_valid``, a gate that drops a
  clean record while ENABLE is set. RECORDS, the clear controller and the
  scan path keep ``record_valid``.

Every 1.0 cell is locked and set dont_touch before the new cells are placed,
so legalization moves only new cells and repair can only add buffers. The
fill is taken out for the edits, and each 1.0 filler goes back under its own
name where no new cell landed; the gaps left are filled anew. Hold repair
aims only at the ends that miss (``-hold_missed_only``, 10 ps beyond zero),
because a margin would pad 1.0 ends that meet hold by a few ps: a first run
with an 8 ps margin added 1,248 buffers. The new flop joins the scan chain
between ``write_acked`` and the slave's ``write_request``. Only the nets that
lost or gained a pin are routed again, incrementally. ``clk`` and
``axil_clk`` become ``USE CLOCK`` pins.

The gate on read data bit 0 came after the first ECO of this run. Without
it the bit's D took ENABLE for word 5 also while the read clock gate was
shut, where the patched RTL's D is 0. The two registers load the same
values, but the equivalence check could not settle that one compare point
and ended undecided. Tapped straight from the clock gate's enable logic, the
new pin slowed that crossing enable path to +1.7 ps of setup at SS, so the
tap takes a buffer of its own (``eco1_read_load``), and setup at SS is back
to +34.0 ps.

The 1.0 layout has no spare cells, so a metal-only ECO is not possible on it:
every gate of the patch needs base layers. A base respin that is to allow
metal-only ECOs needs spare cells placed after global placement, spread over
the core with their inputs tied and dont_touch set (a few of each of
AND2, OR2, NAND2, NOR2, INV, AO22, AOI22, BUFx2 and SDFH flops, left free for
the tree builder), and the fill plan changed to leave them in place.

3. Results
==========

The ECO stage takes about 35 s on 8 threads, and gives the same DEF on 4. Its own figures, and those of
sign-off's ``frozen`` check, are the following.

==================================  ===========================================
Figure                              ECO
==================================  ===========================================
Cells added                         51: 40 of the patch, 11 hold buffers
1.0 cells resized, moved, removed   0, 0, 0
Nets routed again                   112
Router violations                   0 after the second pass
Fill                                71,873 fillers back in place, 60 under new
                                    cells, gaps refilled
Scan chains                         16 of 430 or 431 flops, 6,888 in all; the
                                    chain holding ``write_acked`` grew by one
==================================  ===========================================

The following table gives sign-off's slack before the ECO (run 11, release
1.0) and after it, at each mode and corner.

===========  ======  ==============  ==============  ==============  ==============
Mode         Corner  Setup, 1.0      Setup, 1.1      Hold, 1.0       Hold, 1.1
===========  ======  ==============  ==============  ==============  ==============
func         SS      +35.50 ps       +33.97 ps       +19.79 ps       +17.06 ps
func         TT      +138.38 ps      +137.08 ps      +12.06 ps       +10.71 ps
func         FF      +180.23 ps      +180.78 ps      +4.63 ps        +3.59 ps
shift        SS      +4.492 ns       +4.489 ns       +19.79 ps       +17.06 ps
shift        TT      +4.627 ns       +4.626 ns       +12.06 ps       +10.71 ps
shift        FF      +4.699 ns       +4.700 ns       +4.63 ps        +3.59 ps
===========  ======  ==============  ==============  ==============  ==============

The worst setup path at SS is now a new one, from the held read address
(``axil_clk``) to core read data bit 0, at +33.97 ps; the worst 1.0 path,
which the ECO does not touch, keeps its +35.50 ps. The worst hold end at FF
is also new: the held write data bit 0 to the ENABLE flop, at +3.59 ps,
against +4.63 ps on a 1.0 input path before the ECO. Both are crossings from
``axil_clk`` to ``clk``, whose tree is about 90 ps later, and carry the 50 ps
pin skew allowance on top of the clock uncertainty. Before repair, on
placement estimates for the new nets, two new ends missed hold, the worse by
54 ps, and the 11 hold buffers mend both.

4. Checks of release 1.1
========================

The 1.1 bench is the 1.0 bench with the patch of ``eco/``. The three filter
tests (``filter_toggle``, ``filter_stall``, ``filter_registers``) run after
``clear_time``, ``full_queues`` and ``registers`` in the same simulations,
each from a core and register reset, because sign-off allows at most 12
bench runs. Every 1.0 test runs first, with its 1.0 random sequence; the
changes to 1.0 checks are listed at the head of the bench patch. The six
planted hazards of the filter and ID are patches of the 1.1 copy, each
caught by a bench run named in the ECO configuration, and a scan fault takes
the ENABLE flop off its chain.

The project's own checks ran on the ECO layout with the following results.

=========================================  ===========================================
Check                                      Result
=========================================  ===========================================
Approved cells                             PASS, all 112,365 instances
SLVT share                                 PASS, 4.1%
Floorplan check on the final DEF           PASS, 16 chains of 430 to 431 flops hold
                                           all 6,888 scan flops
Clock report at SS                         PASS, ``clk`` skew 27.7 ps, SRAM clock
                                           offset 9.1 ps, as in 1.0
Scan shift simulation, 16 chains           PASS
Four-state reset check                     PASS
Equivalence with the 1.1 RTL               PASS, EQUIVALENT in 17 s with the 1.1
                                           synthesis stages as hints
LEF check of the 1.1 abstract              PASS, 0 faults
Timing models against flat timing          PASS in both modes, worst 7.1 ps at SS
                                           and 5.3 ps at FF (as in 1.0)
=========================================  ===========================================

On the first ECO netlist, without the gate on read data bit 0, the
equivalence check ended undecided (exit 2) in every form that was tried: the
1.1 stages as hints, the 1.0 stages added, the resets named, and the clock
gates taken as enables. Its report left one compare point open, the core's
read data bit 0 (section 2). The check ends NOT-EQUIVALENT (exit 1) on a
copy of the final ECO netlist in which the ID bit 1 correction is an AND in
place of an OR. ``tools/README.rst`` gives the tool's own terms.

Before the depth of its repeater search was raised from 8 to 32, the
floorplan check failed four chains on the final DEF of 1.0 and of the ECO
alike, because routed hold repair strings more than eight buffers on some
scan links; it had only run on the placed DEF before.

The 1.1 bench gained three checks of the record filter (section 7.3 of the
Interface specification), all made at the end of each test:

- each FILTER write switches the clean records once, in stream order, and no
  clean record keeps the old value from the write's B handshake on;
- a FILTER read returns the new value when its AR handshake comes at or after
  the B handshake and the old one when its R handshake comes before the later
  of the AW and W handshakes (the bench had allowed either at an AR handshake
  on the B handshake, and from the earlier of AW and W);
- a FILTER write cut by ``axil_rst_n`` after both handshakes is either carried
  out, and then holds for every record and read from the end of the AXI
  reset, or not carried out at all. ``filter_registers`` cuts six such writes
  with ``bready`` held low.
- a FILTER write cut by ``axil_rst_n`` before both handshakes is dropped and
  changes nothing, for records and reads alike, and a write after the AXI
  reset finds no half of it held. ``filter_registers`` cuts six such writes,
  two each with only the AW, only the W and neither handshake done (see
  below).

``filter_registers`` also sends one record of each flag with ENABLE set,
since the longer test moved the random sequence and ``eco1_drops_flagged``
was no longer caught by it. Two of the seven 1.0-style checks could not fail
as written. With ENABLE left set after a core reset the bench waited for
clean records that never came and counted no drop, so the checks after a
core reset and after a refused write now also count records never delivered.
A second clear started as the first ended kept CONTROL.CLEAR at 1, so the
polling loop waited through both; the clear with the write-back must now end
within 322 cycles of its B handshake.

Every check was seen to fail once on a bad input, as the following table
shows. The bad inputs are temporary changes to a copy of
``build/eco1/src/rtl``, each selected by a plusarg (``+fault_...``), and each
run is one test of the simulator as the tool include calls it. Six of them
are kept as ``tests/faults/eco1_bench_split_switch.patch``,
``eco1_bench_read_late.patch``, ``eco1_bench_cut_late.patch``,
``eco1_bench_read_early.patch``, ``eco1_bench_cut_aw_only.patch`` and
``eco1_bench_cut_w_only.patch``, and fail the folded runs that hold their
tests. Without a fault, ``filter_toggle``,
``filter_stall`` and ``filter_registers`` pass, and each of the six planted
faults of the filter and ID still fails the run named for it.

.. list-table::
   :header-rows: 1
   :widths: 22 30 14 34

   * - Check
     - Bad input
     - Test run
     - Failing message
   * - write switches records once, in stream order
     - records of odd connections take ENABLE 6 cycles late
     - ``filter_toggle``
     - record 3328 dropped (last beat at 19576) with the value before FILTER
       write 419 of 0 (AW 19571, W 19575, B 19587), after record 3327 (last
       beat at 19572) took its new value
   * - switch no later than the B handshake
     - records take ENABLE 12 cycles late
     - ``filter_toggle``
     - record 235 sent (last beat at 1505), but FILTER write 22 of 1 (AW
       1495, W 1499, B 1505) was in force
   * - FILTER read by the exact rule
     - a FILTER read returns ENABLE as it was 6 cycles before; the previous
       bench passes it
     - ``filter_toggle``
     - read of 0014: ENABLE reads 1, expected 0 (AR 2357, R 2363; FILTER
       write 43 of 0 (AW 2351, W 2351, B 2357))
   * - write cut by ``axil_rst_n`` after both handshakes
     - the record path holds ENABLE from the fall of ``axil_rst_n`` to 40
       cycles after its rise
     - ``filter_registers``
     - record 240 dropped (last beat at 3742), but FILTER write 7 of 0 (AW
       3713, W 3715, cut by the AXI reset ending 3728) was in force
   * - write cut with one handshake done
     - the AXI reset issues a write with its AW handshake only, with the
       held data of an earlier write
     - ``filter_registers``
     - read of 0014: 00000000 resp 0, expected 00000001 resp 0 (cycle 7230)
   * - write cut with only the AW handshake done, on the bench with six
       cuts before both handshakes
     - ``tests/faults/eco1_bench_cut_aw_only.patch``
     - ``registers,filter_registers``
     - [section 3.2/7.3] read of 0014: 00000001 resp 0, expected 00000000
       resp 0 (cycle 26692)
   * - write cut with only the W handshake done, on the same bench
     - ``tests/faults/eco1_bench_cut_w_only.patch``; the bench before this
       change passes it
     - ``registers,filter_registers``
     - [section 3.2/7.3] read of 0014: 00000001 resp 0, expected 00000000
       resp 0 (cycle 27322)
   * - FILTER read with its R handshake before the later of the AW and W
       handshakes returns the old value
     - ``tests/faults/eco1_bench_read_early.patch``; the bench before this
       change passes it
     - ``registers,filter_registers``
     - [section 7.3/9.1] read of 0014: ENABLE reads 0, expected 1 (AR 21979,
       R 21991; FILTER write 6 of 1 (AW 21429, W 21429, B 21435); R before
       the later handshake of FILTER write 7 of 0 (AW 22035, W 21975, B
       22041))
   * - ready low at the queue threshold
     - the queue stop is ignored while ENABLE is set
     - ``filter_stall``
     - s_axis_tready rose with the event queue at its threshold and
       evt_ready low
   * - ready high with 95 stored
     - stop threshold 95 records instead of 96
     - ``filter_stall``
     - s_axis_tready low with 95 records in the event queue store
   * - clean records dropped after a core reset
     - ENABLE not cleared by the core reset
     - ``filter_registers``
     - clean records dropped after a core reset: 0 dropped, 72 not delivered
   * - clean records dropped after a refused write
     - a FILTER write in the sweep still raises the request, and ENABLE
       takes it
     - ``filter_registers``
     - clean records dropped after FILTER writes refused with SLVERR: 0
       dropped, 71 not delivered
   * - second clear by a read-modify-write
     - a CLEAR written while a clear runs starts another at its end
     - ``filter_registers``
     - CLEAR written back while a clear ran was carried out: the clear ended
       520 cycles after its B handshake, limit 322
   * - FILTER write response
     - the core answers a FILTER write with DECERR
     - ``filter_registers``
     - FILTER write of ffffffff strobe 1110: resp 3, expected 0
   * - clear that does not end
     - the clear waits for a drain that never comes while ENABLE is set
     - ``filter_registers``
     - clear with ENABLE set did not end
   * - dropped branch of the end-of-run audit
     - every 64th record is dropped if clean, whatever ENABLE is
     - ``filter_toggle``
     - record #64 conn 906 ... class 0 ... flags: dropped, last beat at
       edge 626
   * - flagged record sent with ENABLE set
     - ``tests/faults/eco1_drops_flagged.patch``
     - ``registers,filter_registers``
     - 1 flagged records not delivered with ENABLE 1, first #92 conn 30 ...
       flags: PATTERN

Sign-off's own bench run of the changed bench (``signoff run
signoff/payload_verifier_eco1.toml --only lock,design,bench -j 4``, at commit
``7acb480``) passed all 12 runs::

    PASS  bench        16 of 16 items passed, 2286 s
    figures: bench_throughput_gbps=256 bench_verdict_latency_cycles=9

In every run the six writes cut after both handshakes were carried out, so
for such writes the outcome in which a cut write is not carried out has not
been seen on the design. The slave sends the request to the core at the
``axil_clk`` edge after the later handshake, and its synchronized reset acts
three edges after ``axil_rst_n`` falls, so a cut that keeps to the AXI rules
is not expected to reach that outcome on this design.

The bench before this change also cut two FILTER writes with only the AW or
only the W handshake done, but it did not record which handshakes the slave
had taken, and in the W-only cut the held address was that of ID, so a write
completed from the held halves would have left ENABLE as it was. The test
``filter_registers`` now cuts six FILTER writes before both handshakes, two
each with only the AW, only the W and neither handshake done, once with
ENABLE at 0 and once at 1. The write before each cut leaves FILTER in the
held address (W only, neither) or the other value in the held data (AW
only). The edges of these AXI resets come 0.05 ns after an ``axil_clk``
edge, ahead of the master's drive, so that no valid is held into the edge
after the fall and the handshakes that the bench records are the ones the
slave took. The write with neither handshake is offered as one AXI reset
ends, while the ready outputs are still low, and the next AXI reset falls
three ``axil_clk`` edges later, before they rise.

The Interface specification decides each of these outcomes. With neither
handshake no transfer was accepted. With one handshake the transaction is
outstanding, and an AXI reset drops it (section 3.2). Section 7.3 gives the
outcome of complete writes only, and the bench takes a dropped write as not
carried out, which is the only outcome in which the missing address or data
has a value. After each cut, ENABLE must read as before, every record is
judged against the old value by the scoreboard, which also checks the
number and stream order of every record, and RECORDS must equal the records
sent and dropped. A write then offers the missing half first (an ID write
with W first after an AW-only cut, otherwise a FILTER write of the old value
with AW first), so that a half kept through the reset would complete it,
and ENABLE is read again. The run prints the count of each kind::

    BENCH FILTER writes cut by an AXI reset before both handshakes: 2 with AW only, 2 with W only, 2 with neither

The same test reads FILTER while a FILTER write has only its W or only its
AW handshake done, the other coming 30 ``axil_clk`` cycles later, for the
half of the read rule that requires the old value. A failing read now also
names the write whose later handshake came after its R handshake. The run
prints the reads that fell in that window::

    BENCH FILTER reads with the R handshake between the AW and W handshakes of a FILTER write: 12 after AW, 12 after W

The three new bad inputs of the table above are patches of the 1.1 copy of
``axil_slave.sv``. ``eco1_bench_read_early.patch`` answers a FILTER read
with the held write data while a write holds its W handshake and not its
AW, which returns a value before it is written. ``eco1_bench_cut_aw_only``
and ``eco1_bench_cut_w_only`` make the AXI reset issue a write that holds
only one handshake, with the other half held from an earlier write. The
bench before this change failed the AW-only fault and passed the other two.
The write cut with neither handshake has no bad input of its own, since it
shares its checks with the other cuts and no fault was found that lets the
slave act on a write it never accepted.

Each kept bench fault and each planted fault of the ECO was applied with
``patch -p1`` to a copy of ``build/eco1/src`` and run in the four-state
simulator on the run named for it. All twelve failed, the six planted
faults on the runs that ``signoff/payload_verifier_eco1.toml`` names. The
reads placed ahead of the cuts after both handshakes move the traffic, so
``eco1_bench_cut_late.patch`` now first fails on another record::

    BENCH ERROR 65357 cycle 32678 [section 7.3] record 253 dropped (last beat at 22640), but FILTER write 15 of 0 (AW 22623, W 22625, cut by the AXI reset ending 22638) was in force

The
whole 1.1 bench ran on the unmodified 1.1 sources before and after the
change, and passed 12 of 12 runs both times::

    make bench-four-state BUILD=build/after11 DESIGN_JSON=build/eco1/design.json THREADS=2

Only ``registers,filter_registers`` changed its log, and the figures that
sign-off records did not change, as the following table shows.

===================================  ================================  ========  ========
Run                                  Figure                            Before    After
===================================  ================================  ========  ========
``workload``                         ``throughput_gbps``               256.0     256.0
``workload``                         ``verdict_latency_cycles``        9         9
``registers,filter_registers``       ``verdict_latency_cycles``        9         9
===================================  ================================  ========  ========

Sign-off's bench check (``signoff run signoff/payload_verifier_eco1.toml
--only lock,design,bench -j 2``, in the main build at commit ``5d7463e``)
passed the changed bench, 16 of 16 items in 41 minutes, with the same
figures (256 Gb/s, 9 cycles). Its ``registers,filter_registers`` log gives
the counts above.

The survivor of the 1.1 mutation run, ``pattern_checker.sv:360`` (``end_ctx``
stuck at 1 in ``end_ctx == ctx`` of ``g_context[0].end_here``), takes the
tail word out of the state clock enable of context 0. A tail word is the
last word of a chunk that ends in the beat where the next chunk starts. Its
compare reads the state as it was before the edge, so the mutant changes
only the state that context 0 keeps after the chunk, and that state is never
read. Contexts alternate at every chunk start, and each start loads its
context from the seed at the edge before its first word. The next start of
the same context is at least one beat after the tail word's beat, so its
load comes at the tail word's edge or later, and at the same edge the load
wins over the advance. The block's ports therefore do not change, and no
test written from the Interface specification can catch the mutant, so no
bench change was made for it.

The mutant was applied by hand to copies of the 1.0 and 1.1 sources, as
``tests/cases/pattern_end_ctx_stuck.patch`` gives it for ``rtl/``
(``end_here = end_valid & (((ctx == 0) ? 1'b1 : end_ctx) == ctx)``). The
following table gives the runs with the mutant.

===============================  ===========================  ================================
Bench and sources                Simulator                    Result with the mutant
===============================  ===========================  ================================
1.1 bench, 1.1 sources           four-state                   11 of 12 pass, ``model_cases``
                                                              fails on its case files as
                                                              without the mutant
1.0 bench, 1.0 sources           four-state                   the same
1.0 bench, 1.0 sources           Verilator, as sign-off       12 of 12 pass
                                 builds the bench
===============================  ===========================  ================================

The 1.0 bench therefore does not catch the hand-made mutant either. The
1.0 mutation run never ran it: its list (``mutants.csv`` of the 1.0 half of
``make signoff``) gives mutant 104 as set aside by sign-off's rule for
changes that touch only RAM idle pins, unused reads, word order or scan
mode, and redrawn. The 1.1 run did not set it aside. Without the mutant, the
four-state runs of the 1.1 bench give the same result, 11 of 12 with
``model_cases`` failing. A probe in a copy of the
pattern checker reported any word or tail word of a context whose state had
advanced on a tail word without a load since. It reported none in the twelve
1.1 runs in the four-state simulator, which gave 4,805 tail words of context
0, 1,319 of them at the edge of a load of the same context, nor in 48 more
runs of six tests (``boundaries``, ``framing``, ``resets``,
``backpressure``, ``ordering``, ``corruption``) with seeds 2 to 9, which gave
12,638 and 3,316. Since ``model_cases`` stops at its case files in the
four-state simulator, the probe also ran in the twelve 1.0 runs built with
Verilator, where it reported none in 2,624 tail words of context 0, 718 of
them at a load. The probe was not kept.

``model_cases`` stopped at its case files in the four-state simulator, on
the 1.0 and 1.1 sources alike, with ``unknown command clea`` at line 18 of
``model_init_race.txt`` and like errors on every case file. The words of a
case line are split on space, tab, newline and carriage return, and the
bench wrote the carriage return as ``"\r"``. IEEE 1800 has no such escape:
Table 5-1 (section 5.9.1) lists ``\n``, ``\t``, ``\\``, ``\"``, ``\v``,
``\f``, ``\a`` and the octal and hex forms, and an escaped character not in
the table is the character itself. The four-state simulator follows that
and split ``clear`` into ``clea``, ``record`` into ``eco`` and ``d``, and so
on, while Verilator takes ``"\r"`` as a carriage return as C does. A
two-line probe printed 114 for ``"\r"`` in the four-state simulator and 13
in Verilator. The fault is the bench's, and the bench now compares with the
byte code ``8'h0D``, which means the same in both. The bench patch of
``eco/`` still applies (three hunks move by two lines), so the 1.1 bench
takes the fix unchanged.

The following table gives the four-state runs before and after the fix.
The runs before it used a copy of each bench with the old comparison.

===========================================  ====================  ====================
Run                                          Before the fix        After the fix
===========================================  ====================  ====================
``make bench-four-state``, 1.0 sources       11 of 12 pass         12 of 12 pass
``make bench-four-state``, 1.1 sources       11 of 12 pass         12 of 12 pass
``model_cases``, case files with CRLF ends   FAIL, 1.0             PASS, 1.0 and 1.1
``model_cases``, S1 expected as in_order     not run               FAIL, 1.0 and 1.1
===========================================  ====================  ====================

The last two rows ran on copies of the case files in the build folder,
given with ``+case_folder``. On the bad copy the run failed as it should::

    BENCH ERROR 6299 cycle 3149 [section 6.3] model_init_race.txt:61: segment S1 record #431 conn 4 seq 2f000000 off 90000000 len 64 class 4 bad 0 rsv 0 flags:, expected class 0
    BENCH FAIL

With the hand-made mutant ``pattern_checker.sv:360``, ``model_cases`` now
passes in the four-state simulator on both sources, as the 1.0 bench did in
Verilator. Sign-off's bench check passed the changed 1.0 bench (``signoff
run signoff/payload_verifier.toml --only lock,design,bench -j 2`` at commit
``d9c47e0``, 16 of 16 items) and the 1.1 bench that also holds the cuts
above (commit ``5d7463e``, 16 of 16).

5. Release runs
===============

5.1 First attempt at ``e139c33``
--------------------------------

Commit ``e139c33`` was cloned twice beside the locked limits, each clone
with an empty build folder (a link to its own folder under ``/var/cache``)
and an empty home folder, and the two runs went side by side, the first
with 8 cores and the second with 6. The first ran ``make signoff
SIGNOFF_CORES=8 THREADS=8``. The second built the ECO (``make eco1
eco1-synth eco1-views THREADS=8``) and ran ``signoff run
signoff/payload_verifier_eco1.toml --release -j 6``, which took 189 minutes
and ended as follows::

    PASS  faults       7 of 7 items passed, 2233 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for payload_verifier_eco1: run once with --record, and commit it
    SIGNOFF FAIL payload_verifier_eco1 (not signed off): 31 passed; failed: record; not applicable: antenna, levels

Every other check passed. The record check keys its rows by configuration,
so the ECO configuration needed rows of its own.

The 1.0 half of ``make signoff`` ended with SIGNOFF PASS, but one of its own
steps failed. The ``check-lef`` step ran ``make views``, which also builds
the 1.1 views, and their extraction needs ``build/eco1/design.json``, which
the 1.1 sources step had not written yet in the fresh clone::

    ERROR parasitics   0 of 1 items passed, 0 s
            error run: design: there is no file .../build/eco1/design.json

The 1.0 LEF check therefore did not run there. Commit ``8e6e4b9`` gives the
1.0 half its own target for the 1.0 views (``base-views``) and makes the
1.1 extraction wait for the 1.1 sources. The 1.1 half had not finished when
the session ended.

5.2 Record rows
---------------

The ECO configuration's rows were written in the second clone of
``e139c33``, whose build held the ECO, by ``signoff run
signoff/payload_verifier_eco1.toml --only
bench,size,placement,routing,power,slack,exceptions,record --record -j 8``
(47 minutes) and ``--only constrained,record --record`` (13 minutes) for
``timed_endpoints``. The ECO's sources did not change between that commit
and ``2bc7c76``, which holds the 15 rows. The 1.0 rows were left as they
were.

5.3 Release run at ``2bc7c76``
------------------------------

A release run of both configurations now takes one ``make signoff`` in a
fresh clone: with ``RELEASE=1`` (commit ``0543365``) both sign-off runs hold
the release bars. Commit ``2bc7c76`` was cloned beside the locked limits,
with an empty build folder and an empty home folder, and ran ``make signoff
RELEASE=1 SIGNOFF_CORES=12 THREADS=8`` alone on the machine.
It took 224 minutes and ended with ``signoff steps passed``. The
following table gives its steps in order, with the times read from the
files that each wrote.

=====================================================  ============  ==========
Step                                                   Ended at      Minutes
=====================================================  ============  ==========
1.0 synthesis to GDS                                   11:24         7
1.0 ECO trial, views, LEF and model checks             about 11:45   21
1.0 sign-off with the release bars                     12:34         49
1.0 own checks                                         12:40         6
ECO, 1.1 synthesis and 1.1 views                       12:46         6
1.1 LEF and model checks                               about 12:57   11
1.1 sign-off with the release bars                     14:59         122
1.1 own checks                                         15:01         2
=====================================================  ============  ==========

Both sign-off runs passed with the release bars, and their closing lines
were these::

    PASS  faults       20 of 20 items passed, 930 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_throughput_gbps=256 bench_verdict_latency_cycles=9 synth_cells=29830 die_area_um2=31423
      core_area_um2=29880 cell_area_um2=5752.2 wire_length_um=2.9844e+05 power_mw=60.118 period_ns=1
      setup_slack_ns=0.035504 hold_slack_ns=0.004632 timed_endpoints=30098 exceptions=5 excepted_endpoints=8 max_delays_ns=3
    SIGNOFF PASS payload_verifier: 31 passed; not applicable: frozen, antenna, levels

    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       7 of 7 items passed, 2268 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_throughput_gbps=256 bench_verdict_latency_cycles=9 synth_cells=29833 die_area_um2=31423
      core_area_um2=29880 cell_area_um2=5756.9 wire_length_um=2.9925e+05 power_mw=60.122 period_ns=1
      setup_slack_ns=0.033972 hold_slack_ns=0.003591 timed_endpoints=30102 exceptions=5 excepted_endpoints=8 max_delays_ns=3
    SIGNOFF PASS payload_verifier_eco1: 32 passed; not applicable: antenna, levels

In the 1.1 run, ``frozen`` passed 5 of 5, ``goals`` 7 of 7 (0 moved, 0
removed, 51 added, 112 nets routed again, die area, throughput and
latency), ``rebuilt`` 5 of 5, ``ir`` 1.46% on VDD and 1.68% on VSS
(estimates), ``mutants`` 29 of 30 and 19 of 20, and ``coverage`` 99.785%
of lines and 99.11% of branches. That mutation run set the pattern checker
mutant (mutant 104) aside by rule, as the 1.0 run does, where the run at
``e139c33`` had counted it as a survivor, so the control set's one survivor
is ``counter_bank.sv:298``. The slack per mode and corner equals that of
section 3.

Every own check of both halves passed: the ECO trial, the LEF and model
checks of both releases' views (models within 7.1 ps at SS and 5.3 ps at
FF), approved cells (112,291 and 112,365 instances), the SLVT share, the
floorplan, the clock report (``clk`` skew 27.7 ps and SRAM offset 9.1 ps at
SS in both), equivalence (EQUIVALENT for both netlists), the scan shift
simulation through 16 chains of 430 and 431 flops, the four-state reset
check, the CRC mutant proof and the margins. The final DEFs and netlists of
1.0 and of the ECO equal those of the main build, byte for byte.

Release 1.1 is commit ``2bc7c76``.

5.4 What was not done
---------------------

The following were not done or not seen to fail:

- the bench faults were seen to fail in the four-state simulator only, and
  the six kept ones are not entries of sign-off's ``faults`` check;
- a FILTER write cut by ``axil_rst_n`` after both handshakes and not carried
  out, which the design has not been seen to do, and a bad input for the
  write cut with neither handshake done;
- the later commits with the carriage return fix, the cuts before both
  handshakes, the reads before a write's later handshake and the pattern
  checker proof (``make prove-pattern-mutant``) were not part of the
  release run. Sign-off's bench check passed the changed benches on both
  configurations, and the proof passes, but no whole sign-off run has been
  made on them.
