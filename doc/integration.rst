================================
Cairngorm-PV integration notes
================================

1 Block
=======

``payload_verifier`` is a flat hard block, placed once per port. Its outline is
a rectangle of 145.476 um by 216.000 um (31,423 um2), about 1.5 times as tall
as it is wide. Signals use M1 to M7 and every pin is on M4 to M7 at the edge
given below. M8 and M9 carry only power, and the block's supply pins are its
M9 straps (``VDD`` and ``VSS``). Chip integration takes the block from the
views of section 8 alone. These notes describe release 1.0 (commit
``b68353d``), and section 10 gives what changes for the chip in release
1.1. Every figure in them comes from run 11, the release run of
that commit (``runs/11_release.rst``): sign-off's figures from its release
bars, the model check's from its ``make signoff``. The figures that rest on
the SRAMs' typical-only views are estimates (section 9).

2 Pins
======

The pins are grouped by edge as the following table shows. Every signal pin
is placed on its layer's routing track.

==========  ======  ===============================================================
Edge        Layer   Pins
==========  ======  ===============================================================
west        M4      ``s_axis_*``, centred on the middle band
east        M4      ``evt_*``
north       M5      ``s_axil_*``, ``axil_clk``, ``axil_rst_n``
south       M5      ``clk``, ``rst_n``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
==========  ======  ===============================================================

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
the released layout. The two trees differ by about 90 ps inside the block,
and its timing already allows for that, so the chip balances the two pins to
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

Both resets are asynchronous at the pins, active low and synchronized inside
the block by three stages, with both clocks running. The following table
gives their lengths and behaviour, as the Interface specification (section
3.2) states them.

==================  ==========================  ==============================================
Reset               Minimum low time            Behaviour
==================  ==========================  ==============================================
``rst_n``           8 ``clk`` cycles            resets the ``clk`` domain; state and counters
                                                are swept for 256 cycles after it rises, and
                                                ``s_axis_tready`` stays low until the sweep
                                                ends, at most 300 ``clk`` cycles
``axil_rst_n``      5 ``axil_clk`` cycles       resets the AXI4-Lite slave only; verification
                                                keeps running
==================  ==========================  ==============================================

Either reset can be asserted alone. The reset pins carry a maximum delay
inside the block, not a clocked budget, so the chip must bound their arrival
itself. The timing models show the reset setup arcs but do not judge them.

6 Power
=======

The supply pins are the ``VDD`` and ``VSS`` straps on M9, 13 shapes each. The
static drop inside the block, with every strap held at the supply, was 1.68%
of the supply on the worse rail at the workload's power (an estimate,
section 9). The product allows 2% per rail in all, and the drops of the block
and of the chip grid add, so the chip's grid may drop at most 0.32% of the
supply from the bumps to the block's straps. The SRAM powers used in the drop
analysis are 2.0 mW per 256x128, 1.2 mW per 256x64 and 1.0 mW per 128x64 at
full activity. The block draws 60.1 mW on sign-off's workload at 1.0 GHz, of
which 48.4 mW is the SRAMs' (an estimate).

7 Scan
======

Full scan has 16 chains from ``scan_in[i]`` to ``scan_out[i]``, stitched by
location and balanced to within one flop (430 or 431 flops). Each flop inverts
the shifted data. Shift mode holds ``scan_en`` high and runs both clocks at
10 ns, with the 5.0 ns budgets of section 4 on every port. The reset
synchronizers are not on the chains. The chain order of a build is in its
scan report (``build/checks/scan``).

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
reads the shift models with the shift budgets of section 4.

The views are built by ``make views``, and ``make check-lef`` and ``make
check-model`` check them against the GDS, the pin table above and the block's
own flat timing. ``make signoff`` runs all three.

9 Caveats
=========

The following points limit what the views and figures promise.

- The SRAMs have typical-only timing and power views. Their paths are timed
  with 10% cell derates at SS and FF, and the power, the drop and the slack of
  every path through an SRAM are estimates.
- The timing models give each input's routed net as one lumped load. Against
  the block's flat timing, their input setup and hold checks differ by up to
  7.1 ps at SS and 5.3 ps at FF, and their hold checks accept arrivals up to
  6.1 ps earlier, so the chip should keep 7 ps of hold margin at the block's
  inputs.
- The clock-to-output arcs carry no derate, so the chip applies its own 5%
  to them. The chip's clocks must be propagated for the models' arrivals to
  hold.
- The SDC views are written from the SS session. Their reference registers
  can differ from those that sign-off picks at FF.
- The abstract obstructs M1 to M9 over the whole block apart from its pins,
  so no chip signal can cross the block.

10 Release 1.1
==============

Release 1.1 adds the FILTER register and the record filter (Interface
specification, section 7.3) and reads ID ``0x43505602``. It is an ECO on the
routed 1.0 layout: the outline, the pins, their order and shapes, and the
place of every 1.0 cell are those of 1.0, and sign-off's ``frozen`` check
compares them. The changes that the chip sees are given in the following
table. The figures come from sign-off of the ECO configuration
(``signoff/payload_verifier_eco1.toml``) and from the 1.1 views, as
recorded in ``runs/12_eco1.rst``. Release 1.1 is commit ``2bc7c76``, whose
release run passed sign-off of both configurations with the release bars
(``runs/12_eco1.rst``, section 5.3).

=======================  ========================================================
Item                     Change from 1.0 to 1.1
=======================  ========================================================
Register map             ``0x0014`` is FILTER (RW, bit 0 ENABLE, 0 after a core
                         reset); in 1.0 it is unmapped and answers DECERR. ID
                         reads ``0x43505602`` against ``0x43505601``.
Verdict records          with ENABLE set, clean records are dropped from
                         ``evt_data``; with ENABLE at 0 (after every core reset)
                         the port behaves as in 1.0
Abstract                 ``views/release_1.1/payload_verifier.lef``. The same
                         outline and pins, with ``clk`` and ``axil_clk`` as
                         ``USE CLOCK``; the 1.0 abstract gives them ``USE
                         SIGNAL``.
Timing models            ``views/release_1.1/payload_verifier_*.lib``, with the
                         cell name and pins of 1.0. Data-pin tables differ
                         from 1.0's by at most 12.9 ps at SS and 6.9 ps at FF
                         (``scan_out[5]`` from ``axil_clk``, a shift-mode
                         path with a 5.0 ns budget); the minimum period of
                         ``axil_clk`` rises from 820 ps to 867 ps at SS and
                         from 431 ps to 444 ps at FF, against its 2,000 ps
                         period. That of ``clk`` is unchanged.
Port timing              budgets, clock insertion (``clk`` 258 ps, ``axil_clk``
                         166 ps at SS) and the 50 ps pin skew allowance are
                         unchanged
Other views              ``make views`` writes the 1.1 views into
                         ``build/views_eco1`` under the names of section 8
=======================  ========================================================

A driver can tell the releases apart by ID, which answers OKAY at any time.
The chip's LVS and timing must take the 1.1 netlist and models together with
the 1.1 GDS, since the ECO adds cells and wires that the 1.0 views lack.


11 Release 1.2
==============

Release 1.2 is a new layout of the 1.1 function under the 1.1 abstract. Its
ports, pin shapes, pin order and outline equal those of 1.1, which sign-off's
``frozen`` check compares against the 1.1 final DEF and ``make
check-lef-pins`` against the committed 1.1 LEF, so the 1.2 views replace the
1.1 views without a new floorplan. The function, the register map and the
port budgets of section 4 are unchanged. The clock trees are new, so the
clock insertion at both clock pins and the port timing of the models
change, as the following table gives. The insertions are the mean register
arrivals from the layout's clock report (``make check-clocks`` of 1.1 and
``make check-clocks-release12``), midway between early and late.

===============================  ==========  ==========  ==========  ==========
Figure                           1.1 SS      1.2 SS      1.1 FF      1.2 FF
===============================  ==========  ==========  ==========  ==========
``clk`` insertion                256.5 ps    222.5 ps    157.2 ps    137.5 ps
``axil_clk`` insertion           166.6 ps    214.2 ps    98.3 ps     125.9 ps
``axil_clk`` less ``clk``        -89.9 ps    -8.3 ps     -58.9 ps    -11.6 ps
===============================  ==========  ==========  ==========  ==========

The port timing of the models follows from the insertions. The following
table gives, per interface, how far the windows of the 1.2 functional
models lie from those of 1.1, from the flat port timing that ``make
check-model`` compares the models with (positive is later).

======================  =====================  =====================
Interface               SS                     FF
======================  =====================  =====================
``s_axis_`` inputs      -64 to +48 ps          -29 to +15 ps
``s_axis_tready``       -37 to -30 ps          -24 to -16 ps
``evt_`` outputs        -89 to +9 ps           -40 to +4 ps
``evt_ready``           -41 to -30 ps          -17 to -3 ps
``s_axil_`` inputs      -7 to +126 ps          +7 to +75 ps
``s_axil_`` outputs     -3 to +138 ps          -1 to +62 ps
scan ports              -210 to +22 ps         -84 to +7 ps
======================  =====================  =====================

The ``s_axil_`` windows move most, because ``axil_clk`` now reaches its
registers within 20 ps of ``clk``'s mean, where 1.1 clocked them about 90
ps earlier at SS. The ``clk`` tree is about 34 ps shorter at SS than in
1.1. The chip must therefore do the following when it
takes the 1.2 views.

- Read the 1.2 timing models and time the chip again with propagated
  clocks. The block's budgets still count from its mean register arrival,
  so the AXI4-Lite side keeps its 800 ps budgets. Its signals now arrive
  at and leave the block's registers up to 138 ps later at SS against the
  ``axil_clk`` pin, and the chip's hold margin at ``s_axil_`` inputs moves
  by the same amount.
- Balance the chip's ``axil_clk`` branch to the block for the new
  insertion, which now matches that of ``clk`` within 20 ps at SS. The 50
  ps allowed between the two branches (section 4) is unchanged.
- Time hold at FF inside the block flat with the chip, from the 1.2
  netlist and SPEF. The block closes hold at FF with 2.5 ps to spare, and
  flat timing can read hold inside a block a few picoseconds worse than
  the block timed alone.
- Nothing else: the pins, the LEF, the power pins and the scan chain ports
  are those of 1.1, and the scan chains keep their ports and lengths (430
  and 431 flops) in a new order.

The 1.2 models were checked against flat timing with ``make
release12-check-model``. They lie within 6.3 ps of it at SS and 5.0 ps at
FF, in both modes, against the tolerance of 10 ps.
