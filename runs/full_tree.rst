===================================
Clock tree and repair, full RTL
===================================

The RTL revised after the first placement (73,714 cells, 11,374 registers, 260
clock gates) was placed again and taken through the clock tree with the
settings of :doc:`clock_tree`, then through setup and hold repair on the tree.
The core came to 146.88 x 220.32 um at 54.1%, and ``scripts/flow_check.py``
passed all eight checks.

Before the tree, 423 cclk endpoints failed setup, all inside the tracker, the
worst by 29.3 ps. Repair on the tree closed them with resizing and 140 swaps to
SLVT::

    [INFO RSZ-0051] Resized 161 instances: 21 up, 0 up match, 0 down, 140 VT
    [INFO RSZ-0046] Found 5665 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 8753 hold buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed (ideal clocks)
     - After the tree and repair
   * - cclk setup WNS / TNS (ps, slow)
     - -29.3 / -5,388
     - +9.4 / 0
   * - Other clocks, setup WNS (ps, slow)
     - +985 or more
     - +893 or more
   * - cclk hold WNS / TNS (ps, fast)
     - n.m.
     - -6.4 / -110 (56 endpoints, after legalization)
   * - test_clk hold WNS / TNS (ps, fast)
     - n.m.
     - -9.5 / -301
   * - cclk latency, registers (ps, slow)
     - ideal
     - 349 to 427, median 387
   * - Lane clocks and pclk latency (ps, slow)
     - ideal
     - 180 to 224
   * - Cells and macros (um2)
     - 17,540
     - 18,705 (57.8% of the core)

Followed to the pins they serve, 5,398 of the hold buffers end at scan inputs.
The hold misses left after legalization were not repaired in this run, and
routing, IR drop and sign-off were not run. cclk's latency stays over the
specification's 350 ps.
