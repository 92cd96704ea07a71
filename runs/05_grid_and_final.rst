..
   ==========================================================================
   05_grid_and_final.rst
   Event queue supply and the final sign-off runs
   ==========================================================================

========================================
Run 05: event queue supply, final runs
========================================

1. Cause
========

Run 04 failed ``ir`` at the supply pins of ``u_events.u_bank_hi`` (2.25% on
VDD, 2.33% on VSS, against 2%), while the average drop was 0.2%. The bank is
8.36 um wide and sits at the east edge, where only one or two core M5 straps
(pitch 5.4 um) crossed it, and where it lies between two M9 pins at a pitch
of 21.6 um.

2. Fixes
========

The first rebuild (commit 09f11da, on the RTL of commit e358180) gave each
event queue bank a macro grid of its own with M5 straps at 1.08 um. The whole
sign-off run on it passed 26 checks. VDD came within the limit, and VSS fell
to 2.15%.

::

    fail drop/VSS: 2.1457 % (at most 2), 15 mV at u_events.u_bank_hi.u_macro (139.136, 152.64)
    note: static, with ideal supplies: VDD over its 7 pin shapes on M9; VSS over its 7 pin shapes on M9

M8 and M9 carry no signals, so the second rebuild (commit a85ac68) halved
their pitch to 10.8 um, which doubles the M9 pins.

3. Result
=========

The following table compares the two runs.

===============================  ===============  ===============
Figure                           09f11da          a85ac68
===============================  ===============  ===============
Setup slack, SS                  +11.3 ps         +44.8 ps
Hold slack, all corners          +8.5 ps          +2.2 ps
IR drop VDD, VSS                 < 2%, 2.15%      1.46%, 1.68%
Power (workload, TT)             60.0 mW          60.1 mW
Checks passed                    26 of 29         28 of 29
===============================  ===============  ===============

Setup slack fell from +51.4 ps in run 04 to +11.3 ps after the control RTL
changed between the two. The worst path now crosses from ``axil_clk`` to
``clk`` (``u_regs.u_slave.read_address[12]`` to ``u_regs.u_core.read_step[1]``),
where the 50 ps pin skew allowance adds to the 30 ps of setup uncertainty.
The next worst is ``evt_ready`` into ``u_events.store_count`` at +48.4 ps.

The second run (45 minutes with the project's own checks, ``make signoff``
in a fresh build folder) passed every sign-off check but ``record``, whose
setup slack had moved from the recorded +11.3 ps to +44.8 ps, beyond the 2%
(20 ps) band. The slack and record checks were then run again with
``--record`` on the same layout, and ``runs/signoff.csv`` now holds this
layout's figures. Both runs' drop figures rest on the SRAMs' typical-only
views and the stated macro powers, so they are estimates.

Of the project's own checks, the approved cells (113,060 instances), the SLVT
share (4.2%), the floorplan, the equivalence of the routed netlist, the scan
shift simulation (16 chains of 430 and 431 flops) and the four-state reset
check passed. The clock report failed its own bound on the SRAM clock pins,
as the following lines show, and stands in ``signoff/pending``.

::

    clock     corner    sinks   min_ps  mean_ps   max_ps  skew_ps macro_ps
    clk       slow      6813    244.5    255.8    281.9     37.4     43.6
    FAIL clk slow: a macro clock pin 43.6 ps from the register mean, over 40
