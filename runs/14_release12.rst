..
   ==========================================================================
   14_release12.rst
   Release 1.2 layout: clock trees, scan order and hold repair
   ==========================================================================

======================================================
Run 14: release 1.2, a new layout of the 1.1 function
======================================================

1. Purpose
==========

Release 1.2 lays out the 1.1 netlist again, under the 1.1 abstract, with
the clock structure, scan order and hold repair of the plan (section 15).
Run 13 gave the causes of the 3,072 hold buffers of 1.1. This run records
how each change was judged at the clock tree, the figures of the layout
that was kept, and its release run.

2. Trials at the clock tree
===========================

Each trial ran the tree step (``do-cts``) on the same placement, in a flow
variant of its own, at 4 threads, and then, where noted, global routing.
The following table gives the hold buffers that the repairs added, before
the ECO on the routed layout. The SRAM aims of trials 1 to 12 were 30 ps
early for every bank. Trial 0 is the 1.0 tree scripts on the 1.1 netlist.

=====  ===============================================================  ===========  ==========
Trial  Change against the trial before                                  After tree   Global rte
=====  ===============================================================  ===========  ==========
0      1.0 scripts, margin 10 ps                                        1,879        --
1      SRAM aims, ``axil_clk`` balanced, scan order by leaf             1,298        --
2      margin 4 ps, ends that miss only                                 1,192        --
3      margin 0                                                         1,167        --
4      input registers on own leaves, 15 ps ahead at SS                 893          --
5      input aim 22 ps, ``axil_clk`` aim +15 ps (not reached)           879          --
6      input aim 25 ps, ``axil_clk`` aim -15 ps                         875          --
8      input lead as a pin latency built by the tree builder            1,811        --
9      levels and delay buffers for each input group, ``BUFx4_R``       927          15
10     as 9 with ``BUFx2_R`` as the hold cell                           1,119        14
11     input aim 8 ps ahead at FF, on early arrivals                    832          23
12     input aim 14 ps ahead at FF                                      804          17
=====  ===============================================================  ===========  ==========

Trial 2's buffers were classified at the tree: 4 on SRAM inputs, 164 on
crossings, 28 on scan paths and 994 others, nearly all behind the
``s_axis_`` inputs. Scan order and the SRAM aims had done their part, and
the input registers were left. Trial 7 repeated trial 6 with a lead of 32
ps and gave the same count, because the tree's levels are about 20 ps apart
and each group stayed on the same level. Trial 8 set a latency on the input
registers' clock pins for the tree builder to build as skew. The builder
spread the whole tree (32 ps of skew against 15) and the count rose, so
the leaves of the project's own were kept. Trials 9 and 10 compare the hold
cell. ``BUFx4_ASAP7_75t_R`` gave 192 fewer buffers than ``BUFx2``, as run 13
foresaw from its delay per cell.

3. Routed layouts
=================

Each layout below was built by ``make release12`` from the committed
scripts of its step, routed, timed by sign-off's ``slack`` and
``electrical`` checks before and after the ECO, and measured by the 1.2 own
checks. The following table gives them in order.

======  =====================================================  ==========  ==========  ==========  ========
Layout  Change                                                 Setup, SS   Hold bufs   Spread SS   Frozen
======  =====================================================  ==========  ==========  ==========  ========
A       trial 12 settings, state and counter banks at 0,       +20.6 ps    1,103       --          --
        ECO of 1.0 (hold margin 2 ps)
B       setup margin 15 ps before routing, ECO of 1.2          +38.2 ps    713         63.8 ps     fail
C       pins placed from the 1.1 abstract                      +58.8 ps    839         46.8 ps     pass
D       input aim 6 ps at SS on the estimate                   +58.2 ps    827         27.3 ps     pass
E       ECO hold margin 3 ps, clock ports USE CLOCK            +58.2 ps    831         27.3 ps     pass
F       setup margin 0 before routing                          +33.0 ps    883         33.9 ps     pass
G       as F without the input register leaves, 4 threads      +12.1 ps    885         --          --
======  =====================================================  ==========  ==========  ==========  ========

Setup is sign-off's worst in ``func`` at SS on the routed layout, before
the ECO (after it for F). Layout A failed three ways. Its ECO ran the 1.0
script, whose session had the delay cells freed by the hold repair's own
bars, and so added 424 ``HB1xp67`` and ``HB2xp67`` cells, which are off the
approved list. Its worst setup path ran from ``evt_ready`` to
``u_events.store_count``, 14 ps worse at sign-off than on the repair's
estimate. Its pins moved, because the pin placer placed them afresh for the
1.1 netlist, which showed in layout B as 529 changed pins in sign-off's
``frozen`` check. Layout B repairs setup to 15 ps before routing and runs
an ECO of its own (``flow/release12/eco.tcl``) that keeps the approved list,
pads hold with one cell and repairs setup to +32 ps. Layout C places every
pin fixed on its 1.1 rectangle from the committed 1.1 LEF. Its input
registers led the mean by 23 ps at SS, which spread the ``clk`` register
arrivals over 46.8 ps against the bound of 40. Layout D halves the input
aim, and ended with one scan input 0.4 ps short of hold at FF after an ECO
hold margin of 1 ps. Layout E passed every timing and clock bound but
drew 60.328 mW, over the 60.12 mW of 1.1. Its clock tree drew 0.385 mW
more than that of 1.1: 0.245 mW in the input register leaves and their
delay buffers, and 0.127 mW in the trunk, whose buffers the setup repair
before routing had sized up. A power recovery in its ECO (``repair_timing
-recover_power``) changed no cell. Layout F drops the setup margin before
routing, since the fixed pins had given E 58 ps of setup, and is the
release layout.

Layout G leaves the input register leaves out (an empty
``INPUT_CLOCK_OFFSET_PS``) and was built at 4 threads in a build folder of
its own. It ended with 885 hold buffers, against 883 for F, and drew
59.946 mW, with 2.267 mW in its clock tree. So at the routed layout the
input leaves saved few buffers, where the tree trials had shown about 250
fewer after the tree. Its setup of +12.1 ps misses the goal, so it was not
taken further. Whether
the leaves pay for their 0.08 mW is open.

4. Release layout
=================

The figures of this section are those of layout F, built by ``make
release12 release12-views`` at 12 threads (``THREADS=12``) from commit
``b1661dc``. The scripts of commit ``11e330f``, which differ only in a
comment of ``flow/release12/config.mk``, rebuilt it in an empty build
folder at 8 threads to the same final DEF and netlist, byte for byte, and
a build of layout E in an empty build folder had given the same routed
DEF as well. The release run of section 6 rebuilt layout F from a fresh
clone of commit ``4d4b118``, again to the same final DEF and netlist.

4.1 Hold buffers
----------------

The following table gives the hold buffers of the final layout by the
classification of ``make margins`` (``make margins-release12``), beside
those of 1.1 (``runs/hold_buffers_1.1.txt``).

==================================  =====  =====
Kind                                1.1    1.2
==================================  =====  =====
SRAM inputs                         255    34
``clk``/``axil_clk`` crossings      222    135
Scan paths                          1,251  30
Other paths                         1,339  679
No timed hold path in func          5      5
Total                               3,072  883
==================================  =====  =====

Of the 883, 835 came from the repair after the tree, 23 from the repair on
global routes and 25 from the ECO. The other paths are still mostly the
payload inputs.

4.2 Clocks
----------

The following excerpt is the layout's clock report
(``make check-clocks-release12``) on the flow's extraction of the final
layout. Mean insertions are midway between early and late arrival.

::

    clock     corner    sinks   min_ps  mean_ps   max_ps  skew_ps macro_ps
    clk       slow      6814    207.8    222.5    241.7     33.9     28.1
    clk       fast      6814    129.5    137.5    154.0     24.5     11.6
    axil_clk  slow        84    213.1    214.2    215.6      2.5      0.0
    axil_clk  fast        84    124.0    125.9    127.0      3.0      0.0
    insertion axil_clk - clk at slow: -8.3 ps, stated 0.0, within 20
    clock_report: PASS

The following table gives each SRAM clock pin against the ``clk`` register
mean, stated and measured (ps). The macro views are typical only, so these
are estimates.

=========================  ======  =======  =======
Macro                      Stated  SS       FF
=========================  ======  =======  =======
``u_state`` bank 0         0       +12.4    +6.2
``u_state`` bank 1         0       +14.1    +8.0
``u_state`` bank 2         0       +5.8     +0.2
``u_state`` bank 3         0       +5.9     +0.3
``u_counters`` bank 0      0       -1.5     +0.9
``u_counters`` bank 1      0       -1.9     +0.4
``u_counters`` bank 2      0       -3.5     -1.4
``u_counters`` bank 3      0       -3.7     -1.4
``u_events`` high bank     -30     -13.7    -11.6
``u_events`` low bank      -30     -28.1    -11.0
=========================  ======  =======  =======

The report loads both corners in one session. With several corners
loaded, a divided clock can take the slow corner's latency up to its
divider at the fast corner too, and ``axil_clk`` is divided from ``clk``.
The fast rows were therefore read again in a session with only the fast
corner loaded, from a scratch copy of the script (not committed) and the
SDC's driving cell taken from the FF library. Both fast rows and the SRAM
offsets at FF were equal to the last decimal.

``doc/clock_tree_1.2.png`` (``make release12-clock-picture``) draws both
trees from the final DEF: the ``clk`` trunk and leaves, the input register
leaves at the west edge, the SRAM copies and the ``axil_clk`` tree with the
four delay buffers at its root. ``doc/layout_1.2.png`` is the layout.

4.3 Timing
----------

The following table gives sign-off's worst slack per mode and corner on
the final layout, from ``signoff run signoff/payload_verifier_release12.toml
--only slack,electrical,clocks,placement,frozen,power,goals,routing,sdc,constrained,rebuilt``.

=====  ======  ==========  =========
Mode   Corner  Setup       Hold
=====  ======  ==========  =========
func   SS      +33.0 ps    +15.1 ps
func   TT      +176.7 ps   +7.4 ps
func   FF      +210.9 ps   +2.5 ps
shift  SS      +4.485 ns   +15.1 ps
shift  TT      +4.627 ns   +7.4 ps
shift  FF      +4.700 ns   +2.5 ps
=====  ======  ==========  =========

1.1 had +34.0 ps of setup at SS and +3.6 ps of hold at FF. The release run
of section 6 gave the same slacks in every mode and corner, and the same
power, area and wire length.

The closing lines of that run follow, cut at 120 characters. ``rebuilt``
failed there because the committed views were still those of layout E when
it started, and the bench figures that ``goals`` also names are not measured
with ``--only``. With the layout F views committed, ``--only rebuilt,frozen``
then passed both (5 of 5 and 4 of 4).

::

    FAIL  rebuilt      0 of 5 items passed, 2 s
    PASS  placement    4 of 4 items passed, 37 s
    PASS  frozen       4 of 4 items passed, 107 s
    PASS  electrical   13 of 13 items passed, 115 s
    PASS  slack        36 of 36 items passed, 116 s
    PASS  routing      6 of 6 items passed, 329 s
    PASS  constrained  19 of 19 items passed, 430 s
    PASS  clocks       16 of 16 items passed, 430 s
    PASS  sdc          21 of 21 items passed, 431 s
    PASS  power        4 of 4 items passed, 2157 s
    ERROR goals        4 of 6 items passed, 0 s
    figures: die_area_um2=31423 core_area_um2=29880 cell_area_um2=5568.2 wire_length_um=2.9476e+05 power_mw=60.015 period_ns
    SIGNOFF FAIL payload_verifier_release12 (not signed off): 9 passed; failed: rebuilt, goals; not run: lock, design, bench

4.4 Area and power
------------------

The following table gives sign-off's power figure, which adds the
SRAMs' stated powers of the limits (14.8 mW) to the timer's power of every
instance at TT on the bench workload, split by ``scripts/power_groups.py``
from sign-off's ``power/instances.tsv``. The 1.1 figures come from a run of
``signoff run signoff/payload_verifier_eco1.toml --only power`` on the 1.1
layout. The SRAM figures rest on typical-only views and are estimates.

==================  ==========  ==========
Group               1.1         1.2
==================  ==========  ==========
Clock tree          2.215 mW    2.348 mW
Clock gates         0.229 mW    0.195 mW
Registers           4.328 mW    4.318 mW
Logic               4.426 mW    4.432 mW
Hold buffers        0.550 mW    0.348 mW
SRAMs (timer)       33.574 mW   33.574 mW
SRAMs (stated)      14.800 mW   14.800 mW
Total               60.122 mW   60.015 mW
==================  ==========  ==========

The cell area is 5,568.2 um2 against 5,756.9 um2 for 1.1, and the wire
length 294,760 um against 299,250 um. Both goals of 1.2 on area and power
pass in that run (``goals``: ``cell_area_um2`` and ``power_mw``), as does
the setup goal (+33.0 ps). Its two bench figures were not measured with
``--only``. Layout E drew 60.328 mW, with 2.599 mW in its clock tree.

4.5 Own checks
--------------

Every own check of ``make signoff`` for 1.2 was run on layout F, each by
its make target, and passed.

* Clock report with the 1.2 bounds: PASS (section 4.2).
* Hold buffers: PASS, 883 of at most 1,500.
* Pins, pin order and outline of the 1.2 LEF against the committed 1.1 LEF
  (``make check-lef-pins``): PASS, 616 pins.
* Abstract against the GDS (``make release12-check-lef``): PASS.
* Timing models against flat timing (``make release12-check-model``): PASS
  in both modes, within 6.3 ps at SS and 5.0 ps at FF. On layout E the
  shift models had given ``evt_ready`` a setup 30.0 ps earlier than flat
  timing. That difference is gone on layout F, and its cause was not
  found.
* Floorplan and scan targets: PASS, 16 chains of 430 and 431 flops.
* Equivalence of the final netlist with the 1.1 RTL: EQUIVALENT.
* Scan shift simulation through the 16 chains: SCAN PASS.
* Four-state reset check: XCHECK PASS.
* Approved cells: PASS, 109,509 instances. SLVT share 4.3%.
* Release checksums of 1.0 and 1.1: PASS, 4 files as released.

4.6 SRAM figures raised by 20%
------------------------------

The SRAM views are typical only, and the constraints give their delays a
10% derate (design review RR-10). ``make macro-derate-release12`` times
the final layout on sign-off's parasitics, one corner a session, first as
constrained and then with the SRAM delays derated to 0.70 early and 1.30
late and their setup and hold needs raised by 20%. Its worst slacks as
constrained equal sign-off's. It was run on the final DEF and sign-off
parasitics of the release run (section 6) for 1.2, and on those of the 1.1
ECO layout for 1.1. The following table gives the slack of the paths into
and out of the SRAMs with the raised figures (ps).

=====  =========  ================  ===============  ===============
Check  Corner     Paths             1.1 raised       1.2 raised
=====  =========  ================  ===============  ===============
setup  SS         into SRAMs        +128.0           +157.7
setup  SS         out of SRAMs      +485.4           +517.7
hold   SS         into SRAMs        +74.6            +50.8
hold   SS         out of SRAMs      +110.7           +111.1
hold   FF         into SRAMs        +2.9             -5.9
hold   FF         out of SRAMs      +118.4           +124.3
=====  =========  ================  ===============  ===============

With the raised figures, 45 SRAM input pins of 1.2 miss hold at FF, in
``u_counters`` bank 1, ``u_state`` bank 1 and both event queue banks. Their
hold slack as constrained is +4.1 ps, against +12.9 ps in 1.1, because
the 1.2 hold repair aims at 0 ps after the tree and 3 ps in the ECO,
where 1.1 aimed at 10 ps. The hold need of
those pins grows by 10 ps with the raise. This is listed as open and the
layout is unchanged. The script was seen to fail, with "no path found" in
every group, on constraints without clocks (``tests/cases/no_clocks.sdc``).

5. Run times
============

The following table gives the times read from the logs of layout F at 12
threads, and of the sign-off runs with ``--only`` at 8 to 10 threads.

=================================================  ==========
Step                                               Minutes
=================================================  ==========
Floorplan, placement, tree, global route, route    4
Sign-off timing of the routed layout (``slack``)   3
ECO and GDS                                        1
Views (extraction and models)                      6
Sign-off ``--only`` with ``power``                 about 50
Own checks of 1.2                                  about 25
=================================================  ==========

The times of the release run are given in section 6. A tree trial took about 35 seconds at 4 threads. Most of the power check's
time is the single-threaded build of the simulation model for the
activity.

6. Release run
==============

Commit ``4d4b118`` was cloned beside the locked limits, with an empty build
folder and an empty home folder, and ran ``make signoff RELEASE=1
SIGNOFF_CORES=12 THREADS=8`` alone on the machine. It took 167 minutes and
ended with ``signoff steps passed``. The following table gives its steps in
order, with the times read from the files that each wrote.

=====================================================  ========  ==========
Step                                                   Ended at  Minutes
=====================================================  ========  ==========
1.0 synthesis to GDS                                   22:21     4
1.1 ECO and GDS                                        22:24     3
1.0 and 1.1 checksums, 1.2 layout to GDS               22:28     4
1.2 extraction and views                               22:30     2
1.2 LEF, pin and model checks                          22:37     7
1.2 sign-off with the release bars                     01:01     144
1.2 own checks                                         01:04     3
=====================================================  ========  ==========

Its final DEF and netlist of 1.2 equal those of layout F, byte for byte,
and the 1.0 and 1.1 rebuilds equal their release checksums. Every own
check passed with the figures of section 4. The sign-off run passed all 32
checks that apply, among them the crossing and reset checks, DRC, LVS, IR
drop (1.46% on VDD and 1.68% on VSS, estimates), coverage (99.79% of lines,
99.11% of branches), mutants (29 of 30 and 19 of 20) and the 13 planted
faults. Its closing lines were these::

    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       13 of 13 items passed, 4225 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_throughput_gbps=256 bench_verdict_latency_cycles=9 synth_cells=29833 die_area_um2=31423
      core_area_um2=29880 cell_area_um2=5568.2 wire_length_um=2.9476e+05 power_mw=60.015 period_ns=1
      setup_slack_ns=0.032977 hold_slack_ns=0.002541 timed_endpoints=30102 exceptions=5 excepted_endpoints=8 max_delays_ns=3
    SIGNOFF PASS payload_verifier_release12: 32 passed; not applicable: antenna, levels

The routed layout's timing before the ECO (``slack`` and ``electrical`` on
``release12_route``) fails hold by 4.0 ps at FF, and the flow goes on to
the ECO, which repairs it. Make runs that step for its report and ignores
its result.

7. What was not run
===================

* Layout G was not taken through the ECO, so the value of the input
  register leaves rests on the comparison of section 3.
