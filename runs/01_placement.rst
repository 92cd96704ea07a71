..
   ==========================================================================
   01_placement.rst
   First placement of the full netlist
   ==========================================================================

=======================
Run 01: first placement
=======================

1. Result
=========

The flow ran from synthesis through the floorplan, scan swap and stitch, and
global and detailed placement (``make place``), with ideal clocks and no
hold repair. The following table gives its figures at the SS corner.

====================================  ==================
Figure                                Value
====================================  ==================
Synthesized cells, XBAR_BYTES = 32    29,895
Synthesized cells, XBAR_BYTES = 16    29,572
Worst setup slack                     +38.9 ps
Total negative slack                  0
Worst hold slack, FF, before repair   -25.8 ps
Cell area                             14,499 um2
Utilization                           48%
====================================  ==================

2. Decision
===========

The worst setup path ends at the event queue's store count, and the margin
was taken as enough to build the clock trees on this placement. The worst
hold misses are at the scan inputs of the AXI read data register and at the
counter bank's held connection number, which the hold repair after the tree
mends. XBAR_BYTES is 32, the planned width, since 16 would save only 323
cells (1%).

3. Not checked
==============

Routing, extracted timing and the clock trees were not reached in this run.
