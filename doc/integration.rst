================================
Cairngorm-PV integration notes
================================

1 Block
=======

``payload_verifier`` is a flat hard block, placed once per port. Its outline is
a rectangle about 1.5 times as tall as it is wide. Signals use M1 to M7 and
every pin is on M4 to M7 at the edge given below. M8 and M9 carry only power,
and the block's supply pins are its M9 straps (``VDD`` and ``VSS``). The
hand-off views are the GDS, the abstract LEF, Liberty at the slow (SS) and fast
(FF) corners, the netlist, SPEF and the SDC of each mode, built by ``make
views``.

2 Pins
======

The pins are grouped by edge as the following table shows.

==========  ===================================================================
Edge        Pins
==========  ===================================================================
west        ``s_axis_*``, centred on the middle band
east        ``evt_*``
north       ``s_axil_*``, ``axil_clk``, ``axil_rst_n``
south       ``clk``, ``rst_n``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
==========  ===================================================================

3 Clocks
========

``clk`` runs at 1.0 GHz. ``axil_clk`` runs at 500 MHz and must be divided by
two from the same source, with every rising edge of ``axil_clk`` on a rising
edge of ``clk``. The block times the paths between the two clocks as
synchronous paths. The skew between the ``clk`` and ``axil_clk`` pins must stay
within 50 ps either way, at every corner and in both modes. The block's
constraints carry that 50 ps as extra uncertainty between the clocks, so the
chip's clock tree is free to use it.

The block's own trees add the insertion delays in the following table, the
mean arrival at the registers from the clock pin in sign-off's extraction of
the run 06 layout. The two trees differ by about 90 ps inside the block, and
its timing already allows for that, so the chip balances the two pins to
each other and not to the registers.

============  ==========  ==========  ==========
Clock         SS          TT          FF
============  ==========  ==========  ==========
``clk``       258 ps      194 ps      159 ps
``axil_clk``  165 ps      122 ps      98 ps
============  ==========  ==========  ==========

4 Port timing
=============

The block was closed with the external delays in the following table, counted
from the mean clock arrival at the block's port registers. Every input is
assumed to be driven by ``BUFx4_ASAP7_75t_R`` and every output to see 5 fF.

==============  ============  ==========  ============================================
Ports           Clock         Delay       Note
==============  ============  ==========  ============================================
``s_axis_*``    ``clk``       650 ps      in and out; no pipeline flop allowed outside
``evt_*``       ``clk``       450 ps      in and out
``s_axil_*``    ``axil_clk``  800 ps      in and out
scan ports      shift         5.0 ns      in and out, both clocks at 10 ns
==============  ============  ==========  ============================================

``evt_ready`` drives the output buffer's enables directly and must meet its
450 ps budget. ``scan_en`` is static in functional mode and must be low there.

5 Resets
========

Both resets are asynchronous and active low. ``rst_n`` must be low for at
least 8 ``clk`` cycles and ``axil_rst_n`` for at least 4 ``axil_clk`` cycles,
with both clocks running. After ``rst_n`` rises the block sweeps its state and
counters for 256 cycles and keeps ``s_axis_tready`` low until the sweep ends.
Either reset can be asserted alone. An AXI reset alone leaves verification
running.

6 Power
=======

The static drop inside the block stays within 2% of the supply per rail, with
the block fed at its M9 straps. The chip grid's own drop to those straps adds
to it, so the chip's budget for the path to the block must leave the block its
2%. The SRAM powers used in the drop analysis are 2.0 mW per 256x128, 1.2 mW
per 256x64 and 1.0 mW per 128x64 at full activity. Figures that rest on the
SRAMs' typical-only views are estimates.

7 Scan
======

Full scan has 16 chains from ``scan_in[i]`` to ``scan_out[i]``, stitched by
location and balanced to within one flop. Each flop inverts the shifted data.
Shift runs at 100 MHz with ``scan_en`` high. The reset synchronizers are not on
the chains. The chain order of a build is in its scan report.

8 Hand-off views
================

``make views`` writes every view from the routed database that sign-off
passed, into ``build/views`` under the names in the following table. The
abstract and the four timing models are also committed under ``views/``, and
sign-off checks that a rebuild equals them.

====================================  ==============================================================
File                                  Contents
====================================  ==============================================================
``payload_verifier.odb``              routed database, and the same layout as ``payload_verifier.def``
``payload_verifier.gds``              layout
``payload_verifier.lef``              abstract, with M1 to M9 obstructed over the whole block
``payload_verifier.v``                netlist without physical cells
``payload_verifier_power.v``          netlist with ``VDD`` and ``VSS`` on every cell, for chip LVS
``payload_verifier_SS.spef``          sign-off's extraction at SS, also ``_TT`` and ``_FF``
``payload_verifier_func.sdc``         ``constraints/func.sdc`` written for the final netlist
``payload_verifier_shift.sdc``        ``constraints/shift.sdc`` written for the final netlist
``payload_verifier_SS.lib``           functional model from the SS extraction, also ``_FF``
``payload_verifier_shift_SS.lib``     shift model from the SS extraction, also ``_shift_FF``
``payload_verifier_cells.rpt``        cell masters and counts of the final layout
====================================  ==============================================================

Each model is written in a session with only its own corner loaded. Its
setup and hold checks include the block's 5% derates, and its clock-to-output
arcs take the chip's derate like any other cell. The clock pins carry the
block's tree latency, so the chip's clocks must be propagated to the block.

The scan ports' shift timing comes in separate shift-mode models, which keep
the cell name and pins of the functional ones. The two modes give the same
arcs at ``scan_in`` and ``scan_out``, but shift mode also checks hold at
``rst_n`` and ``axil_rst_n``, which functional mode waives because the
synchronizers absorb any arrival. One model for both would put those checks
into functional timing, where they are false, so the chip's shift-mode timing
reads the shift models with the shift budgets of Section 4.
