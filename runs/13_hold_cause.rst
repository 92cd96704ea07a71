..
   ==========================================================================
   13_hold_cause.rst
   Causes of the hold buffers in the 1.1 layout
   ==========================================================================

=======================================================
Run 13: why the 1.1 layout carries 3,072 hold buffers
=======================================================

1. Purpose
==========

The 1.1 layout holds 3,072 hold buffers (1,945 ``BUFx2_ASAP7_75t_R`` and
1,127 ``BUFx4_ASAP7_75t_R``), 3,061 from the repair after the clock tree and
11 from the ECO stage. This run changes nothing in the design. It takes the
buffers out of a copy of the final layout, times hold at FF as the repair
saw it, and splits the hold need of every endpoint that had buffers into its
causes, so that the plan can weigh a balanced tree, ordered scan chains,
earlier SRAM clocks, a lower repair margin and another delay cell.

2. Method
=========

``make hold-cause`` runs ``scripts/hold_cause.tcl`` in OpenROAD. The script
reads the final DEF with the FF Liberty of the three Vt flavours and the
macros, the sign-off SPEF of the unmodified layout and the layout
constraints (``constraints/flow.sdc``, ``scan_en`` free), with the clocks
propagated before the port budgets are taken. It then proceeds as follows.

* Every ``hold*`` buffer is classified by the rules of ``make margins`` and
  tied to the endpoint that it serves: the SRAM pin, ``SI`` pin or
  ``scan_out`` port past its chain, or else the endpoint of the worst hold
  path through it.
* Clock arrivals of every register and macro clock pin are taken at FF from
  the SPEF. A second process of the same script does the same at SS and
  times setup into and out of each macro there.
* The buffers are taken out in the database, the parasitics are estimated
  from placement (platform layer RC, clock wires on M5, as in the flow) and
  each endpoint is timed for hold at FF, once with the 0.95 early derate and
  once without derates.
* The need of an endpoint is the 10 ps repair margin less its slack. It is
  split in this order: skew without derates (capture later than launch,
  with pessimism removal), the derate effect, and the rest. The rest is the
  pin's own need (hold time, uncertainty and margin beyond clock-to-Q and
  data) or, on a path from an input port, the effect of the zero minimum
  input delay. Each buffer takes the split of its endpoint.

The script fails when an input is missing, when the DEF has no hold buffer,
or when an endpoint cannot be found after the buffers are removed.

The following table lists the inputs, all from the main build at commit
``fcfb436``.

=================================  ==================================================================
Input                              File
=================================  ==================================================================
1.1 final layout                   ``layout/payload_verifier_eco1.def``
Sign-off parasitics (FF, SS)       ``signoff/extracted_eco1/parasitics/{FF,SS}.spef``
Approved cells                     ``cells/approved.txt``
Constraints                        ``constraints/flow.sdc`` with ``clocks.sdc`` and ``ports.sdc``
=================================  ==================================================================

The command was the following, at 4 threads, and took about 5 minutes.

::

    make -f Makefile -f scripts/hold_cause.mk hold-cause THREADS=4 \
        HOLD_CAUSE_DEF=<main build>/layout/payload_verifier_eco1.def \
        HOLD_CAUSE_SPEF_DIR=<main build>/signoff/extracted_eco1/parasitics \
        APPROVED_LIST=<main build>/cells/approved.txt

It writes ``build/layout/hold_cause.rpt`` and one row per endpoint in
``build/layout/hold_cause_endpoints.tsv``. The classification gives the
counts of run 08 for the SRAM and scan kinds. Crossings and other paths
differ, because run 08 timed the functional mode and this run the layout
constraints, and because the ECO added 11 buffers (five of them on the
crossing into FILTER.ENABLE).

=====================  ======  ======  =====
Kind                   1.0     1.1     Share
=====================  ======  ======  =====
SRAM inputs            255     255     8.3%
Crossings              211     243     7.9%
Scan paths             1,251   1,251   40.7%
Other paths            1,339   1,323   43.1%
No timed hold path     5       0
Total                  3,061   3,072
=====================  ======  ======  =====

3. Clock arrivals, estimate against SPEF
========================================

The repair timed the tree with estimated parasitics. The following table
compares the mean register arrival at FF (midway between early and late)
from that estimate with the one from the sign-off SPEF of the same layout.

==========  ========  ========  ==========================  ================
Clock       SPEF      Estimate  Difference (min to max)     SS SPEF
==========  ========  ========  ==========================  ================
``clk``     158.5 ps  197.5 ps  +39.0 ps (+34.2 to +49.3)   258.1 ps
axil_clk    98.1 ps   104.9 ps  +6.8 ps (+6.2 to +10.4)     165.8 ps
==========  ========  ========  ==========================  ================

The estimate makes the ``clk`` tree 39 ps slower at FF than extraction
does, and the ``axil_clk`` tree only 7 ps slower. The insertion difference
between the clocks is 60.4 ps at FF from the SPEF and 92.5 ps from the
estimate, which is about what the SPEF gives at SS (92.2 ps). Within
``clk`` the spread of register arrivals is 16.0 ps from the SPEF and 22.8
ps from the estimate.

4. Need by kind
===============

The following table gives, per kind, the mean need per buffer at the FF
estimate and its split. The shares are of the summed need of all buffers
whose endpoint still needs repair. The last column counts buffers whose
endpoint has more than the margin without them at this estimate.

=========  =======  =========  =====  ======  =====  =====  =======
Kind       Buffers  Need/buf.  Skew   Derate  Own    Port   No need
=========  =======  =========  =====  ======  =====  =====  =======
SRAM       255      9.6 ps     31.4%  64.4%   4.3%   0.0%   81
Crossing   243      110.6 ps   86.0%  8.1%    5.8%   0.0%   2
Scan       1,251    5.0 ps     79.3%  14.7%   0.0%   6.0%   416
Other      1,323    28.8 ps    28.0%  58.0%   0.0%   14.0%  194
=========  =======  =========  =====  ======  =====  =====  =======

The derate share is large wherever the launch and capture clock paths
share little of the tree. On a path from an input port the launch is the
reference register's early arrival, with no pessimism removal, so the 5%
derate of about 200 ps of insertion alone costs about 20 ps.

The following table gives the start of the worst hold path through each
"other" buffer, as classified before the removal. Four fifths of them sit
behind the ``s_axis_*`` inputs.

============================  =======
Start                         Buffers
============================  =======
``s_axis_*``                  1,064
``s_axil_*``                  52
``evt_ready``                 0
``rst_n``, ``axil_rst_n``     2
``scan_en``                   3
A register                    202
============================  =======

Port paths time the capture register against the mean arrival. Its own
offset from that mean is small, as the following excerpt shows (means per
endpoint, ps).

::

    clock    ends buffers  reg-mean      need      skew    derate
    clk       345    1114      +1.6      31.5      +8.6     +20.9
    axil_clk     31      54      -0.5      19.9      +5.9     +11.4

5. SRAM macros
==============

The following table gives, per macro, the buffers on its inputs, the worst
pin need at FF, setup slack at SS from the SPEF into its pins and of its
read paths, and its clock pin against the ``clk`` register mean. The macro
views are typical only, so every figure here is an estimate.

==========================  ====  =======  ===========  ==========  =======  =======  ==============
Macro                       Buf.  Need FF  Setup in SS  Read SS     Off. FF  Off. SS  Target FF
==========================  ====  =======  ===========  ==========  =======  =======  ==============
``u_counters`` bank 0       0     none     88.1 ps      666.4 ps    +1.9     +3.6     as is
``u_counters`` bank 1       0     none     95.9 ps      668.8 ps    +1.6     +3.3     as is
``u_counters`` bank 2       3     -9.6     63.6 ps      674.1 ps    +1.5     +3.1     as is
``u_counters`` bank 3       7     -8.5     94.4 ps      662.3 ps    +1.6     +3.3     as is
``u_events`` high bank      151   18.6     102.6 ps     596.8 ps    -6.6     -8.7     -25.2 ps
``u_events`` low bank       92    20.8     114.7 ps     529.0 ps    -3.7     -4.2     -24.5 ps
``u_state`` bank 0          0     none     84.9 ps      663.5 ps    -4.5     +0.4     as is
``u_state`` bank 1          0     none     64.7 ps      675.2 ps    -5.0     -0.1     as is
``u_state`` bank 2          0     none     82.7 ps      670.8 ps    -0.9     +1.8     as is
``u_state`` bank 3          2     -27.7    55.2 ps      671.0 ps    -3.0     -3.4     as is
==========================  ====  =======  ===========  ==========  =======  =======  ==============

Only the two event queue banks need repair at the estimate. Their clock
pins would have to arrive about 19 and 21 ps earlier at FF (about 25 ps
ahead of the register mean). At SS that move grows with the insertion
delay to about 31 and 34 ps, against 73 and 85 ps of setup slack above
+30 ps, and the read paths gain it. The
hold slack of the read paths at FF is 189 ps or more, so the earlier clock
costs them nothing. The 12 buffers on the counter and state banks sit on
pins that need none at this estimate. The plan (section 8.3) counts about
58 ps of hold at each SRAM input. That is the macro's 50 ps hold time and
the 8 ps uncertainty, and the 38 to 40 ps clock-to-Q and 26 to 30 ps of
wire of the write data flops cover nearly all of it.

6. Crossings
============

All 243 crossing buffers are on ``axil_clk`` to ``clk`` paths, and none on
the other direction, where the capture clock arrives 92.5 ps earlier. The
mean need is 110.6 ps per buffer, of which the skew without derates is 95.2
ps and the mean insertion difference of the two clocks 86.3 ps (77.4% of
the need). The difference is 92.5 ps at the FF estimate and 60.4 ps from
the FF SPEF, so the repair met about 32 ps of crossing skew at FF that
extraction does not show. The 58 ps uncertainty between the clocks is
covered by the clock-to-Q and data of these paths, so the own share is
small.

::

    axil_clk->clk          243     111.5      95.9      86.3
      insertion of clk less axil_clk (FF estimate): +92.5 ps, share of the need 77.4%

7. Scan paths
=============

The chains join 6,705 flop pairs. The following table splits them by
whether both flops hang on the same clock leaf net (the net on the ``CLK``
pin). Skew is without derates, and the need is with them.

=============  =====  ========  =======  ================  ===========  =======  =======  ========
Leaf           Links  Buffered  Buffers  Skew p10/p50/p90  Clock-to-QN  QN-SI    SI hold  Need p50
=============  =====  ========  =======  ================  ===========  =======  =======  ========
Same leaf      2,601  0         0        -0.1/+0.1/+0.4    43.9 ps      0.2 ps   4.8 ps   -19.4 ps
Other leaf     4,104  1,088     1,157    +0.6/+3.9/+10.6   42.5 ps      0.4 ps   4.9 ps   -7.0 ps
=============  =====  ========  =======  ================  ===========  =======  =======  ========

A same-leaf link meets hold by about 19 ps with no buffer, because the 44 ps
clock-to-QN of ``SDFH`` exceeds the SI hold time, the 8 ps uncertainty and
the margin. Every link buffer sits between flops on different leaves. Of
the 1,251 scan buffers, 1,157 are on such links, 45 before ``scan_out``
ports (``axil_clk`` flops timed against the ``clk`` port budget), 47 behind
``scan_in`` ports and 2 elsewhere.

8. Delay cells
==============

The following table ranks the approved buffers and inverters by delay at
FF, for a chain of like cells with 0.5 fF of wire per stage. ``HB*`` cells
are off the approved list.

========================  ============  =========  ===========
Cell                      Delay         Area       Delay/area
========================  ============  =========  ===========
``BUFx24_ASAP7_75t_R``    17.0 ps       0.437 um2  39 ps/um2
``BUFx4_ASAP7_75t_R``     16.7 ps       0.102 um2  164 ps/um2
``BUFx2_ASAP7_75t_R``     11.6 ps       0.073 um2  159 ps/um2
``BUFx4_ASAP7_75t_L``     14.2 ps       0.102 um2  139 ps/um2
``INVx1_ASAP7_75t_R``     4.3 ps        0.044 um2  98 ps/um2
========================  ============  =========  ===========

``BUFx4_ASAP7_75t_R`` gives the most delay per instance short of the
six-times larger ``BUFx24`` and the most per area, with ``BUFx2`` close
behind. The repair already uses these two. An inverter pair gives 8.6 ps
for 0.087 um2 and is worse on both counts.

9. Samples
==========

The report gives the four most buffered endpoints of each kind that still
need repair, with every term. Two of them follow (ps).

::

    u_events.u_bank_hi.u_macro/wdata_in[0]  <-  u_verdict.record[64]$_DFF_P_/QN (clk -> clk)
      launch 183.3  capture 208.8  skew +25.5  crpr -10.6  clock-to-Q 39.9  data 26.3  hold 50.0  uncertainty 8  margin 10
      slack -6.6  need 16.6 = skew 4.0 + derate 12.6 + own 0.0 + port 0.0  buffers 3
    u_datapath.u_ingress.data_q[100]$_DFF_P_/D  <-  s_axis_tdata[100] (clk -> clk)
      launch 184.6  capture 213.5  skew +28.9  crpr -0.0  clock-to-Q 0.0  data 16.1  hold 7.1  uncertainty 8  margin 10
      slack -27.9  need 37.9 = skew 9.0 + derate 20.7 + own 0.0 + port 8.2  buffers 4

10. Failures and what was not done
==================================

The target was seen to fail twice. With the 1.0 placed DEF, which has no
hold buffer, it stopped after reading the layout::

    hold_cause: no hold buffer found in /var/cache/cairngorm/s5/build/layout/3_place.def
    make: *** [scripts/hold_cause.mk:13: hold-cause] Error 1

With a missing SPEF folder the script stopped at once with ``missing or
empty input .../FF.spef`` and exit code 1.

The following was not done or not checked.

* Hold was timed at FF only. The repair also timed the slow corner, which
  may explain part of the 693 buffers whose endpoints need nothing at the
  FF estimate (81 SRAM, 2 crossing, 416 scan, 194 other).
* Setup repair and the placement moves that followed the hold repair are
  not undone, so the copy is the final layout less its buffers, not the
  database that the repair saw.
* A buffer is tied to one endpoint, the worst at classification. Where one
  chain serves several endpoints, the others are not counted.
* The shift and functional sign-off modes were not timed. The layout
  constraints leave ``scan_en`` free, as the repair did.
* No buffer was removed from the real layout and no change was tried.

11. Causes in figures
=====================

The following table gives the buffers of each kind and the share of their
need that comes from skew, from the derates, from the pin's own need and
from the zero minimum delay at the input ports.

=========  =======  =====  ======  ========  ===========
Kind       Buffers  Skew   Derate  Own need  Port minimum
=========  =======  =====  ======  ========  ===========
SRAM       255      31%    64%     4%        0%
Crossing   243      86%    8%      6%        0%
Scan       1,251    79%    15%     0%        6%
Other      1,323    28%    58%     0%        14%
=========  =======  =====  ======  ========  ===========

The following estimates for the plan rest on these figures and on a
``BUFx2`` giving about 11 ps at FF.

* A balanced tree. Matching the ``axil_clk`` insertion to ``clk`` removes
  the 86 ps insertion difference behind 77% of the crossing need, about 190
  of the 243 crossing buffers and most of the 45 before ``scan_out``. The
  repair saw 32 ps more of that difference than extraction gives, so a
  tree judged on extracted parasitics may already need fewer.
* Leaf-ordered scan chains. No same-leaf link needs a buffer, so chains
  ordered by clock leaf would remove up to the 1,157 buffers on links across
  leaves, less those on the one crossing left at each leaf boundary.
* Earlier SRAM clocks. Moving the two event queue bank clocks about 20 ps
  earlier at FF (25 ps ahead of the register mean) removes their 243
  buffers with SS setup above +30 ps. The other banks need no move. These
  are estimates on the typical-only macro models.
* A lower repair margin. With no margin, the 686 buffers on endpoints that
  need 10 ps or less would go, and about one buffer on each of the 528
  endpoints that need more, about 1,200 in all (mostly scan and
  ``s_axis_*`` paths). The margin also covers the gap between the estimate
  and extraction, so this is an upper bound.
* A different delay cell. No approved cell gives more delay per area than
  ``BUFx4_ASAP7_75t_R``. Using it for the 1,945 ``BUFx2`` would save about
  590 instances at the same area, and inverter pairs would add area.

The port minimum delay and the derates together make up 72% of the need
of the other buffers, 1,064 of which sit behind the ``s_axis_*`` inputs. A minimum input delay that
credits the driving flop's clock-to-Q, or pessimism removal between the
port reference register and the capture register, would remove most of
them. Neither is a layout change, so neither is counted above.
