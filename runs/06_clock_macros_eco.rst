..
   ==========================================================================
   06_clock_macros_eco.rst
   SRAM clock level, ECO trial and a fresh-clone sign-off
   ==========================================================================

=================================================
Run 06: SRAM clock level, ECO trial, fresh clone
=================================================

1. Cause
========

Run 05 passed sign-off, but the layout's own clock report put the ``clk``
SRAM clock pins up to 43.6 ps after the register mean at SS, over its 40 ps
bound. Every SRAM pin was late, by 21 to 44 ps in the routed layout. Each pin
hung on a copy of the nearest leaf buffer, on that leaf's parent net. The
copy drives a 25 fF clock pin, several times a leaf's load, and the parent
net grew by the wire out to the copy, up to 78 um. Timed at the tree step, the
copies were 20 to 54 ps late.

2. Fixes
========

``flow/clock_repair.tcl`` now measures each copy at the slow corner after it
is placed, moves its input one buffer level towards the root, and keeps
whichever level lies nearer the register mean of its clock. All twelve
copies were raised, as the tree step's log shows.

::

    [INFO FLW-0945] u_counters.g_bank\[0\].u_bank.u_macro/clk: +51.7 ps, raised to clknet_leaf_19_clk: +2.8 ps
    [INFO FLW-0945] u_events.u_bank_lo.u_macro/wclk: +37.8 ps, raised to clknet_leaf_15_clk: -9.3 ps
    [INFO FLW-0945] u_state.g_bank\[3\].u_bank.u_macro/clk: +36.7 ps, raised to clknet_leaf_15_clk: -1.1 ps

A root buffer at the ``clk`` pin and a trunk buffer at the centroid of the
clock's first-level sinks were also tried ahead of the tree. The tree builder
put its own root in front of them, moved them and cloned the trunk, and the
repair after the tree ended 1 ps short of setup, so the trial was dropped
(Design plan, section 8.3).

The ECO stage had never met a violation. ``make eco-trial`` now plants misses
in a copy of the routed layout by Vt swaps (``tests/cases/eco_plant_violations.tcl``),
runs the ECO stage on it and has sign-off time the result. The first trial
showed that the flow's 10 ps hold margin, which the ECO stage used, padded
74 endpoints with 1,523 buffers for one 5 ps hold miss and left setup 18 ps
short. The stage now keeps 2 ps for setup and hold, since it times with
sign-off's own parasitics.

===============================  ==============  ==================
Trial                            Setup           Hold
===============================  ==============  ==================
Planted (flow corners)           -36.9 ps        -5.1 ps
ECO repairs                      9 cells sized   131 buffers added
Sign-off ``slack`` afterwards    +3.6 ps         +4.5 ps
===============================  ==============  ==================

3. Result
=========

``make signoff`` was run in a fresh clone of commit 7755c77 with an empty
home folder. It rebuilt every stage from synthesis, ran the whole sign-off
command and the project's own checks, and took 54 minutes at 8 threads and
``-j 4``.

::

    SIGNOFF PASS payload_verifier: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    figures: ... cell_area_um2=5752.2 wire_length_um=2.9844e+05 power_mw=60.118 period_ns=1 setup_slack_ns=0.035504 hold_slack_ns=0.004632 ...
    clock_report: PASS
    signoff steps passed

The ``lock`` check was not applicable there because the clone has no locked
folder beside it. Run alone in the project's own checkout
(``--only lock``), it passes. The following table compares the run with run 05.

===============================  ===============  ===============
Figure                           Run 05           Run 06
===============================  ===============  ===============
Setup slack, SS                  +44.8 ps         +35.5 ps
Hold slack, all corners          +2.2 ps          +4.6 ps
``clk`` mean insertion, SS       255.8 ps         256.5 ps
``clk`` register skew, SS, FF    37.4, 19.7 ps    27.7, 15.8 ps
SRAM clock offset, SS, FF        43.6, 22.8 ps    9.1, 6.7 ps
Placed cells                     --               35,858
Power (workload, TT)             60.1 mW          60.1 mW
IR drop VDD, VSS                 1.46%, 1.68%     1.46%, 1.68%
Sign-off verdict                 FAIL (record)    PASS
Own checks                       clocks failed    all passed
===============================  ===============  ===============

The worst setup path is now inside the state updater
(``u_state.stage2_conn[0]`` to ``u_state.wb_word[123]``), no longer the
crossing from ``axil_clk`` into ``u_regs`` of run 05. The raised SRAM copies
left the leaf parent nets lighter and moved register arrivals by a few
picoseconds, and the loss of 9 ps on this path was not traced further. The IR drop and
power figures rest on the typical-only SRAM models and are estimates. The
mutant and coverage figures of this run come from the bench before the
testbench commit that followed it. The ``record`` band held. The
layout figures of ``runs/signoff.csv`` were then renewed from this layout
with ``--only placement,routing,power,slack --record``.
