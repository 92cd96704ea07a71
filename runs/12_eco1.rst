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
  step, and the slave's response bits 1:0 give revision 2 for ID;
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

The 1.0 layout has no spare cells, so a metal-only ECO is not possible on it:
every gate of the patch needs base layers. A base respin that is to allow
metal-only ECOs needs spare cells placed after global placement, spread over
the core with their inputs tied and dont_touch set (a few of each of
AND2, OR2, NAND2, NOR2, INV, AO22, AOI22, BUFx2 and SDFH flops, left free for
the tree builder), and the fill plan changed to leave them in place.

3. Results
==========

The ECO stage takes about 45 s on 8 threads. Its own figures, and those of
sign-off's ``frozen`` check, are the following.

==================================  ===========================================
Figure                              ECO
==================================  ===========================================
Cells added                         48: 39 of the patch, 9 hold buffers
1.0 cells resized, moved, removed   0, 0, 0
Nets routed again                   108
Router violations                   0 after the fourth pass
Fill                                71,875 fillers back in place, 58 under new
                                    cells, gaps refilled
Scan chains                         16 of 430 or 431 flops, 6,888 in all; the
                                    chain holding ``write_acked`` grew by one
==================================  ===========================================

The following table gives sign-off's slack before the ECO (run 11, release
1.0) and after it, at each mode and corner.

===========  ======  ==============  ==============  ==============  ==============
Mode         Corner  Setup, 1.0      Setup, 1.1      Hold, 1.0       Hold, 1.1
===========  ======  ==============  ==============  ==============  ==============
func         SS      +35.50 ps       +35.50 ps       +19.79 ps       +19.25 ps
func         TT      +138.38 ps      +136.99 ps      +12.06 ps       +10.71 ps
func         FF      +180.23 ps      +180.56 ps      +4.63 ps        +4.96 ps
shift        SS      +4.492 ns       +4.491 ns       +19.79 ps       +19.25 ps
shift        TT      +4.627 ns       +4.626 ns       +12.06 ps       +10.71 ps
shift        FF      +4.699 ns       +4.700 ns       +4.63 ps        +4.96 ps
===========  ======  ==============  ==============  ==============  ==============

The worst setup path is a 1.0 path that the ECO does not touch. Before
repair, on placement estimates for the new nets, the new ends missed hold by
52 ps (core read data bit 0, from the read address) and 45 ps (ENABLE),
since they cross from ``axil_clk`` to ``clk``, whose tree is about 90 ps
later; the 9 hold buffers mend both.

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
Approved cells                             PASS, all 112,358 instances
SLVT share                                 PASS
Floorplan check on the final DEF           PASS, 16 chains of 430 to 431 flops hold
                                           all 6,888 scan flops
Clock report at SS                         PASS, ``clk`` skew 27.7 ps, SRAM clock
                                           offset 9.1 ps, as in 1.0
Scan shift simulation, 16 chains           PASS
Four-state reset check                     PASS
Equivalence with the 1.1 RTL               FAIL: undecided (no relation between the
                                           registers found), also with the resets
                                           named and after 2,372 s
=========================================  ===========================================

Before the depth of its repeater search was raised from 8 to 32, the
floorplan check failed four chains on the final DEF of 1.0 and of the ECO
alike, because routed hold repair strings more than eight buffers on some
scan links; it had only run on the placed DEF before.

The ECO configuration's whole sign-off run with the folded bench
(``signoff run signoff/payload_verifier_eco1.toml --record``, started at
commit ``c8b6b06``) had passed these checks when the session ended it,
unfinished, after 100 minutes on a loaded machine::

    PASS  lock, placement, size, structure, grid, parasitics, electrical,
          slack, corners, design, frozen, crossings, lvs, rtl, exceptions,
          clocks, constrained, sdc, macros

Its bench, coverage, mutants, gatesim, power, ir, drc, goals, faults and
record checks did not finish, and ``runs/signoff.csv`` has no row of the
ECO configuration yet. An earlier whole run on the 15-run bench (stopped
after its power check) passed ``rebuilt`` (5 of 5), ``equiv``, ``bench``
(19 of 19), ``coverage`` and ``power``, and failed ``design`` on the
sign-off limit of 12 bench runs, which the folded bench mends.

The following were not done or not seen to fail:

- the release runs of 1.1: ``make signoff`` in a fresh clone and the release
  bars on the ECO configuration, and a finished whole sign-off run of the
  ECO configuration with ``--record``;
- ``make check-lef`` and ``make check-model`` on the 1.1 views;
- in the 1.1 bench: no check that each write switches records once in stream
  order (section 7.3), FILTER reads are judged by a rule looser than that of
  section 7.3, and no run cuts a FILTER write with ``axil_rst_n``;
- seven bench checks have not been seen to fail on a bad input: ready low at
  the queue threshold, ready high with 95 stored, clean records dropped after
  a core reset or a refused write, a second clear started by a
  read-modify-write, the FILTER write response, a clear that does not end, and
  the dropped-record branch of the end-of-run audit;
- the four-state bench (``make bench-four-state``) on the 1.1 sources.
