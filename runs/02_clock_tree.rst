..
   ==========================================================================
   02_clock_tree.rst
   First clock trees and the SRAM clock pins
   ==========================================================================

==========================
Run 02: first clock trees
==========================

1. Setting
==========

The trees were built on the placement of run 01 from the approved
buffers (LVT BUFx4 to BUFx16f), with clock wires priced from M5, a skew
limit of 20 ps and a slew aim of 60 ps. The twelve SRAM clock pins were
taken off the net before the tree and hung on the register tree after it.
Setup and hold were then repaired at SS and FF with a hold margin of 10 ps.

2. Cause
========

In the first try each SRAM clock pin was joined to the nearest leaf net of
the ungated tree. The counter SRAMs in the north band have no ungated
registers near them, so their leaf driver stood 66 to 82 um away, and the
long wire made their clock late. The following lines are from the clock
latency report after the tree (the tool log is in ``tools/logs``).

::

    142.91         network latency u_counters.g_queue[11].increments[15]$_DFF_P_/CLK
            407.30 network latency u_counters.g_bank[0].u_bank.u_macro/clk

A late SRAM clock adds to the 50 to 60 ps of hold that every SRAM input
needs, and the repair inserted 4,342 hold buffers.

3. Fix
======

Each SRAM clock pin now gets its own copy of the nearest leaf buffer,
placed at the pin and driven from that buffer's parent net, so the pin sees
one buffer stage and a short wire like the registers do. The following
table gives the figures before and after.

============================  ==========  ==========
Figure                        Leaf net    Own copy
============================  ==========  ==========
Latest SRAM clock latency     407 ps      338 ps
Hold buffers after the tree   4,342       2,313
Worst setup slack             +14.3 ps    +9.1 ps
Worst hold slack              +10.0 ps    +10.0 ps
============================  ==========  ==========

The register tree of ``clk`` had 262 to 276 ps of latency with 14.6 ps of
skew, and ``axil_clk`` 131 to 134 ps. The root buffer of ``clk`` stands by
the south pin in the channel of the east SRAM pair, and its first branch
point at the centre of the middle band.

4. Not checked
==============

The counter SRAMs still see about 60 ps more latency than the register
mean, which is measured on the routed layout by ``make check-clocks``.
