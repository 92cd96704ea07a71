..
   ==========================================================================
   04_final.rst
   Layout to GDS and the whole sign-off run
   ==========================================================================

==================================
Run 04: GDS and whole sign-off run
==================================

1. Changes
==========

The run took the fixes of run 03 (event queue banks 2.16 um off the SRAM
bands, hold kept from the reset pins in the layout constraints). The first
whole sign-off run on it then failed ``parasitics`` and could not run
``power`` and ``ir``.

::

    fail SS: 32 of 37937 loaded nets have no or partial parasitics (unrouted or open?): scan_out_net[0], ...
    error run: the parasitics do not fit the layout (instance scan_out_buffer\[0\]:Y not found)

The scan stitch named its sixteen output buffers and their nets with a bus
index (``scan_out_buffer[0]``). The DEF carries such a name unescaped and
the SPEF escaped, so the extracted parasitics named instances and nets that
the layout did not have. They are now named ``scan_out_buffer_0`` and
``scan_out_net_0``. That first run was stopped at 20 minutes, because the
RTL changed meanwhile and a make call rebuilt the layout under it. Its other
results are not counted here.

2. Result
=========

The rebuilt layout reached GDS with no router marker, and the ECO found
nothing to mend on sign-off's parasitics of the routed DEF (setup +14.0 ps
and hold +7.6 ps under the layout constraints, no slew or capacitance
fault). The following table gives the main figures.

========================================  ================
Figure                                    Value
========================================  ================
Global route overflow                     0
Router markers                            0
Setup slack, func, SS                     +51.4 ps
Hold slack, all modes and corners         +7.9 ps
``clk`` insertion delay, SS               226 ps
``clk`` register skew, SS and FF          17.2 ps, 12.3 ps
``axil_clk`` insertion delay, SS          107 ps
SRAM clock pins off the register mean     27 ps
Cell area                                 14,907 um2
Utilization                               50%
SLVT share                                4.5%
========================================  ================

3. Sign-off
===========

The whole sign-off run on the final DEF and GDS took 39 minutes at four
cores. Of 34 checks, 25 passed, 5 had nothing to judge and 4 failed, as
the following table gives. Each failure is a row of ``signoff/pending``.

=============  ======================================================  ================
Check          Result                                                  Owner of the fix
=============  ======================================================  ================
ir             2.25% on VDD and 2.33% on VSS (limit 2%), at the high   power grid
               event queue bank
structure      38 unread inputs not listed under ``[[allow]]``         RTL, sign-off
                                                                       configuration
gatesim        the testbench did not compile on one netlist run        testbench
               (it was being edited); 10 of 11 runs passed
record         no row in ``runs/signoff.csv`` yet                      a ``--record`` run
=============  ======================================================  ================

Timing passed in both modes at SS, TT and FF (slack, clocks, electrical,
sdc, constrained, exceptions), as did placement, routing, grid, power, drc,
lvs, equiv and rtl. The run gave 60.0 mW at the workload and a core of
29,880 um2.

::

    FAIL  ir           0 of 2 items passed, 1622 s
            fail drop/VDD: 2.2477 % (at most 2), 15.7 mV at u_events.u_bank_hi.u_macro (139.136, 153.024)
            fail drop/VSS: 2.3344 % (at most 2), 16.3 mV at u_events.u_bank_hi.u_macro (139.136, 152.64)

The average drop is 1.4 mV (0.2%), so the miss is local to the bank's
supply pins. Each event queue bank is 8.36 um wide and takes its 1.0 mW
through the one or two core M5 straps that cross its M4 rails. A macro
grid with closer M5 straps over the two banks is the next change.

4. Not checked
==============

The ECO's repair branch did not run, since the routed layout had nothing
to mend. The views were written after the run, from a rebuild whose only
change was in comments of the clock tree hook.
