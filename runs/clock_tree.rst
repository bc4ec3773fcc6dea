=====================
Clock tree of cclk
=====================

The first tree was built with the flow's stock settings on the placed design,
at a point when the tracker's RTL was not yet written and a stand-in of about
200 cells with the sequence table took its place. Figures here are from that
netlist (64,900 cells at synthesis, 10,032 flops, 177 clock gates).

Cause
=====

The tree builder treats the clock gates' clock pins like macro pins and gives
them a tree of their own. It then pads the ungated registers' tree with delay
buffers to meet the gated branches, which run through the gate and two more
levels. With the stock BUFx24 buffers, cclk reached its registers between 260
and 510 ps after the pin, against the specification's 350 ps. The SRAMs' clock
pins, hung on the nearest leaf net after the tree (the macros are taken off
before it, so that they do not get a third tree), sat up to 76 um from that
leaf's buffer, with 221 ps of slew at the pin.

The spread cost hold buffers. Repair after the tree inserted 11,673 of them
(+5% area), 5,694 on scan inputs::

    [INFO RSZ-0046] Found 6079 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 11673 hold buffers.

Fix
===

The tree is now built of BUFx12 only, with its levels balanced across the
clock gates (``-balance_levels``). Each macro clock pin gets a BUFx12 of its
own beside the pin, driven by the net that feeds the nearest leaf buffer, so
that the macro sits at the registers' depth without the long leaf wire. Clock
wires are estimated on M5 (``set_wire_rc -clock -layer M5``).

Latencies are the mean of early and late arrival at the slow corner, from the
pin to each register. Hold counts are cclk endpoints below zero at the fast
corner before any repair, and test_clk endpoints on D pins (shift paths
between domains).

.. list-table::
   :header-rows: 1

   * - Tree
     - cclk latency (ps)
     - cclk hold, scan input / D / other
     - test_clk hold on D
   * - Stock, BUFx24
     - 260 to 511, a bank at 613
     - 1,728 / 431 / 851
     - 582
   * - Levels balanced, BUFx24
     - 394 to 489, median 436
     - 1,316 / 242 / 854
     - 392
   * - Levels balanced, BUFx12
     - 371 to 459, median 407
     - 852 / 92 / 777
     - 243
   * - The same with macro clock buffers
     - 371 to 455, median 407
     - 850 / 81 / 626
     - 232

The lane clocks reach their registers at 180 to 226 ps with BUFx12, pclk at 202
to 218 ps.

What stays open
===============

The median cclk register is still 57 ps over the 350 ps limit, and the
registers spread over 84 ps against the 80 ps skew limit. The port pin and the
clock mux take 110 ps before the first buffer. Scan inputs remain the largest
group of hold misses. Ordering each chain by clock leaf after the tree has not
been tried yet.
