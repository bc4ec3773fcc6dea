===============================
First placement of the full RTL
===============================

The full RTL was synthesized, floorplanned and placed for the first time with
the flow as it stands in flow/. Timing is at the slow corner with placement
parasitics and ideal clocks, from ``flow/report.tcl``.

Netlist and floorplan
=====================

Synthesis gave 77,268 cells, 11,697 registers and 259 clock gates, and no SLVT
cell, since SLVT is kept for timing repair. The planned size was about 50,000
cells. After the scan flops were swapped in, the standard cells took
11,367 um2 and the macros 6,660 um2, which sized the core at 54% to
149.04 x 224.64 um (die 153.36 x 228.96 um). ``scripts/flow_check.py`` passed all
eight of its checks on the placed database, with 53.9% at the floorplan.

Timing
======

Every failing cclk endpoint lies inside the retransmission tracker::

    slow  max  cclk      worst    -52.3 ps  total    -8039.4 ps  failing 556
    slow  max  fck0      worst    965.4 ps  total        0.0 ps  failing 0
    slow  max  fck1      worst    983.8 ps  total        0.0 ps  failing 0
    slow  max  pclk      worst   1783.5 ps  total        0.0 ps  failing 0
    slow  max  rck       worst   2009.2 ps  total        0.0 ps  failing 0
    slow  max  test_clk  worst   8785.8 ps  total        0.0 ps  failing 0

The worst path runs from ``u_tracker.copy_attempt[0]`` to
``u_tracker.pend_distance[5]`` through 17 cells, OR chains after an inverter
with a fanout of nine. The bank read path, the plan's critical path, has
+404 ps, and the paths into the banks +217 ps. Reset and crossing bounds hold
with +152 ps. Hold before the tree is at most 14 ps short at the fast corner.

What follows
============

The tracker's path goes back to its RTL. The clock tree, its repair and
routing were not part of this run, and neither were the IR drop and the
sign-off checks.
