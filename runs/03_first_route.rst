..
   ==========================================================================
   03_first_route.rst
   First routed layout timed by sign-off
   ==========================================================================

========================
Run 03: first route
========================

1. Result
=========

The layout of run 02 was routed globally with no overflow, repaired again
on the routed estimates and routed in detail on M2 to M7. Sign-off then
timed the routed DEF with its own parasitics (``--only slack,electrical``).
The following table gives the figures.

=====================================  ==========
Figure                                 Value
=====================================  ==========
Global route overflow                  0
Worst setup slack, estimate            +31.3 ps
Worst hold slack, estimate             +10.5 ps
Router markers left                    1
Setup slack, func, SS                  +50.3 ps
Hold slack, func, FF                   +8.8 ps
Hold slack, shift, FF                  -6.2 ps
Electrical limits                      all met
Cell area                              14,981 um2
Utilization                            50%
=====================================  ==========

2. Causes
=========

The router left one M4 spacing marker at (135.0, 86.2), the lower west
corner of the low event queue bank. That bank stood flush on the state SRAM
below it, so its lowest pin had no room between the two obstructions.

Sign-off failed hold in the shift mode at every corner on the reset inputs.

::

    fail hold/shift/FF: -0.006176 ns (at least 0), axil_rst_n to u_rst_sync_axil_port.chain[0]$_DFF_P_/D; 2 of 14927 endpoints miss, by 0.01231 ns in all

The layout constraints carried the functional mode's false hold path from
``rst_n`` and ``axil_rst_n``, so the flow never repaired hold there, while
the shift mode times it against an input delay of 0.

3. Fix
======

Both event queue banks now stand 2.16 um (8 rows) off the SRAM band beside
them, and the layout constraints keep hold from the two reset pins. The
result is in run 04.
