..
   ==========================================================================
   00_first_synthesis.rst
   First synthesis at both crossbar widths
   ==========================================================================

=============================
Run 00: first synthesis
=============================

1. Result
=========

The whole RTL was synthesized at both values of ``XBAR_BYTES`` with the SS
libraries, the approved cell list, the 1.0 GHz clock, 30 ps of uncertainty and
5% derate (``make synth XBAR_BYTES=32`` and ``=16``, commit ed2dd33 with the
control RTL of the same hour). The following table gives the counts.

==================  ==============  ==============
Figure              XBAR_BYTES=32   XBAR_BYTES=16
==================  ==============  ==============
Synthesized cells   29,895          29,572
Registers           6,934           8,093
SLVT share          1.8%            1.9%
==================  ==============  ==============

The cells by unit at 32 lanes are given in the following table, with the 16
lane figure in brackets where it differs.

=======================  ===================
Unit                     Cells
=======================  ===================
``u_crc``                5,776 (6,352)
``u_rotator``            5,680 (1,638)
``u_stamp``              2,285 (3,306)
``u_pattern``            2,189 (3,894)
``u_window``             1,048
``u_ingress``            373
``u_counters``           4,072
``u_state``              2,820
``u_verdict``            2,500
``u_events``             910
``u_regs``               669
``u_clear``              94
top level glue           1,161
reset synchronizers      16
=======================  ===================

2. Decision
===========

Neither width is near the planned 46,000 instances. The narrower crossbar
saves 4,000 cells in the rotator but spends them again on lane-order pattern
rewinding, a wider stamp checker and 1,159 more registers, and it adds two
cycles to the record latency. ``XBAR_BYTES`` is therefore 32, the planned
width and the one nearer the plan. The design was neither padded nor cut: the
plan's unit estimates (41,500 before buffers) were high for every unit but
the CRC engine, and the planned size in the Design plan was corrected to the
synthesized count plus the buffers that the approved list forces (run 03
gives the routed instance count).

3. Not checked
==============

Timing in this run is the synthesis estimate only. Placement is run 01.
