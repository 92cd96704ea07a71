..
   ==========================================================================
   11_release.rst
   Release 1.0: sign-off and the release bars in a fresh clone
   ==========================================================================

=======================================================
Run 11: release 1.0, sign-off and release bars
=======================================================

1. Purpose
==========

This run is the release run of version 1.0. Run 10 signed off commit
``a1b8787``, but its release bars (``signoff run --release``) were started
beside ``make signoff`` and stopped unfinished. Commit ``b68353d`` changes
only documents after ``a1b8787``: the RTL, constraints, layout scripts,
checks and committed views are the same.

2. Method
=========

A fresh clone of ``b68353d`` was placed beside the locked limits, so that
sign-off's ``lock`` check applied. Its ``build`` folder was a link to a new,
empty folder, and the home folder was empty. Two commands ran, one after
the other and with nothing else running on the machine:

1. ``make signoff SIGNOFF_CORES=8 THREADS=8``: every stage from the approved
   cell list to the GDS, the views, the whole sign-off run with the planted
   faults, and the project's own checks. It took 103 min 38 s and ended with
   exit status 0.
2. ``signoff run signoff/payload_verifier.toml --release -j 8 --out
   build/signoff/release``: the release bars, in which nothing may be open.
   It took 72 min 19 s and ended with exit status 0.

3. Results
==========

Closing lines of ``make signoff``'s sign-off run::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       20 of 20 items passed, 1092 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS payload_verifier: 31 passed; not applicable: frozen, antenna, levels

Closing lines of the release run::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       20 of 20 items passed, 1052 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_throughput_gbps=256 bench_verdict_latency_cycles=9 synth_cells=29830
      die_area_um2=31423 core_area_um2=29880 cell_area_um2=5752.2 wire_length_um=2.9844e+05
      power_mw=60.118 period_ns=1 setup_slack_ns=0.035504 hold_slack_ns=0.004632
      timed_endpoints=30098 exceptions=5 excepted_endpoints=8 max_delays_ns=3
    SIGNOFF PASS payload_verifier: 31 passed; not applicable: frozen, antenna, levels

The release report's ``release`` flag is set and its list of checks not
run is empty. The three checks not applicable are ``frozen`` (the
configuration freezes nothing), ``antenna`` (the kit has no antenna rules)
and ``levels`` (no macro is a hardened block).

The layout is the one of runs 06, 07 and 10: the final DEF and the four
Liberty models are byte for byte those of run 10, and every figure of the
sign-off report is the same as run 10's, except the RTL simulation time.
The figures of the release run are the following.

==================================  ==========================================
Figure                              Release run
==================================  ==========================================
Setup slack, SS, func and shift     +35.5 ps, +4.49 ns
Hold slack, FF and SS               +4.6 ps, +19.8 ps
Die                                 145.476 x 216.000 um, 31,423 um2
Placed cells, synthesized cells     35,858, 29,830
Static IR drop                      1.68% (11.76 mV), estimate
Power on the workload               60.1 mW, 48.4 mW in SRAMs, estimate
``clk`` insertion, SS, TT, FF       258 ps, 194 ps, 159 ps
``axil_clk`` insertion, SS, TT, FF  165 ps, 122 ps, 98 ps
Clock skew, port skew (sign-off)    26.5 ps, 14.2 ps
Mutants caught                      29 of 30, 19 of 20
Coverage, lines and branches        99.78%, 99.10%
Planted faults caught               20 of 20
Committed views equal to a rebuild  5 of 5
==================================  ==========================================

The project's own checks in ``make signoff`` passed, with the following
figures:

- approved cells: all 112,291 instances of the final DEF; SLVT share 4.1%
  (1,456 of 35,858 cells);
- clock report at SS: ``clk`` skew 27.7 ps, SRAM clock offset 9.1 ps;
- LEF check: 145.476 x 216.0 um against the GDS boundary, 614 signal and
  2 supply pins, M1 to M7 obstructed over the whole block;
- model check, worst differences against flat timing (tolerance 10 ps):
  setup -7.1 ps and hold -6.1 ps at SS, setup -5.3 ps and hold -4.9 ps at FF;
- equivalence of the routed netlist with the RTL (``scan_en`` low), scan
  shift simulation of the 16 chains, four-state reset check, ECO trial and
  CRC mutant proof: passed;
- margins: 0 of 15,059 endpoints within 20 ps of setup at SS, 49 of 15,055
  within 10 ps of hold at FF.

4. Not done
===========

The SRAM timing and power views are typical only, so the power, the drop
and the slack of every SRAM path are estimates. The three corners' SPEFs
come from one set of RC rules. Sign-off's DRC ran on 66 of the die's 330
windows in both runs, as it does by default. The ``rtl`` check rests 254
of its 22,010 compare points on 20,000 random cycles, not on a proof. The
surviving mutants are those of the README's Open list.
