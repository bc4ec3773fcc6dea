=======================
First routed block
=======================

The revised tracker RTL was synthesized (75,288 cells, 11,400 scan flops) and
taken through the whole flow to GDS for the first time, with the clock tree of
:doc:`cclk_insertion` and the chain order of :doc:`scan_order`. The core is
147.74 x 222.48 um at 53.8%. Signals route on M2 to M7, the grid's straps end
on M7, and the regfiles stream as empty cells (``GDS_ALLOW_EMPTY``). The full
sign-off then ran on the routed GDS in both modes at both corners.

Stages
======

Placement with ideal clocks met cclk setup by +13.4 ps. After the tree and its
repair, cclk setup was +4.8 ps at the slow corner. Hold after legalization was
repaired in a second pass (7 endpoints, 7 buffers).

Global routing had no overflow. Use was highest on M3 (42%) and M2 (32%), the
congestion report held no entry, and the placed picture shows no crowding in
the channel between the bank columns. Repair on the global routes closed setup
to its 10 ps margin and hold with 103 buffers::

    [INFO RSZ-0094] Found 100 endpoints with setup violations.
        final | ... |   10.251 | ... |      0 | _135489_/ENA
    [INFO RSZ-0032] Inserted 103 hold buffers.

Detailed routing took 91 minutes on 8 threads (peak 30 GB) and converged from
22,860 violations to 4 at the fourth pass. The last 4 stayed through pass 64::

    violation type: Metal Spacing
        srcs: inst:u_reorder_buffer.g_bank\[7\].u_bank.u_macro net:u_reorder_buffer.g_bank\[6\].u_bank.rdata\[0\]
        bbox = (118.1600, 44.1600) - (118.1840, 44.2080) on Layer M4

Each lies where two banks of a column abut. The lowest output pin
(``rd_out[0]``) sits 48 nm above a bank's edge, and its wire comes too close to
the bank below. ``flow/macros.tcl`` now stacks the banks of a pair 0.54 um
apart. That change has not been run yet.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Clock tree and repair
     - Routed
   * - cclk setup WNS (ps, slow)
     - +4.8
     - +1.3
   * - cclk insertion, slow (ps)
     - 165 to 256
     - 249 to 346
   * - cclk skew, slow / fast (ps)
     - 60 / 39
     - 55 / 42
   * - Lane clocks and pclk, slow (ps)
     - 120 to 166
     - 137 to 210
   * - Gray buses
     - pass
     - pass
   * - Standard cells (no taps or fill)
     - 79,213
     - 79,333
   * - SLVT share
     - n.m.
     - 2.8%
   * - Cells and macros (um2)
     - 18,296
     - 18,307 (55.7% of the core)

The routed insertion comes from ``scripts/clock_tree.py`` with the SPEF of the
final report. It is 85 ps later than the estimate on M5 at the tree step, so the
latest register (a bank's clock pin) stands 4 ps inside the 350 ps limit.

The project's own checks on the final database all passed: Gray buses, clock
trees, scan flush of all 16 chains, utilization (53.8% at the floorplan, 56.1%
placed), SLVT share (2.8%) and the eight floorplan and scan checks.

Sign-off
========

Setup passed in both modes at both corners, the worst by +1.3 ps at SS from
``u_tracker.copy_attempt[0]`` to ``u_tracker.entry_state[1][68]``. Functional
hold passed, the worst by +0.8 ps at FF. Lock, design, bench, coverage, size,
structure, equiv, placement, grid, macros, lvs, parasitics, corners, power,
clocks, sdc, constrained, exceptions, gatesim and drc (74 windows) passed.
What failed:

* Shift mode, hold side. The flow's SDC takes the functional port budgets and
  the functional false paths from the reset pins, so repair never saw shift
  mode's budgets on test_clk. Removal at ``u_cclk_rst_sync.stage1`` misses by
  52 ps at SS, output hold on ``reg_rdata`` by up to 12 ps at FF, and three scan
  inputs miss hold by up to 5 ps at FF. The flow's SDC now adds shift mode's
  hold side on test_clk, and the functional mode ends each reset pin's false
  path at its own clock. A timing session on the tree's database with the new
  SDC shows the removal (-47 ps) and ``reg_rdata[3]`` (-3.8 ps) misses that
  repair did not see, and sign-off's early run still passes sdc, constrained
  and exceptions. The flow has not run with it yet, and whether repair mends a
  removal check is still to be seen.
* Crossings. Synthesis kept the name ``write_pointer[3]`` for the merged Gray
  top bit of one buffer and ``write_gray[3]`` for the others, so a list of
  exact names failed. The entry now names both forms, and crossings passes on
  this netlist (run with ``--only crossings``).
* Slew. Eleven pins of one net (47 loads behind a BUFx6f) reach 327 ps against
  the 320 ps limit after routing. ``flow/config.mk`` now repairs slew and load
  with a margin of 20%, not yet run.
* Port buffers. The chain reordering connected 12 scan ports straight to their
  flops and removed the flow's port buffers. ``flow/scan_reorder.tcl`` now keeps
  them, which a trial on the placed database showed (all 32 scan ports
  buffered, chains flushed), but the flow has not run with it yet.
* Static drop. With the chip's straps landing on the M7 straps every 21.6 um,
  VDD drops 2.56% and VSS 2.44% against the block's 1%. The worst points are
  the 0.8 mW regfile and table macros in the centre band, whose M4 rails reach
  the grid only through the M5 straps that cross them, 5.4 um apart.

* Routing. The router's checker found the 4 M4 spacing markers above, and no
  open or short.
* RTL match. 1,188 of 9,838 registers differ from the RTL in next state, and
  1,606 RTL registers have no partner in the netlist, among them tracker
  entries. The final netlist is proved equal to the synthesized one, so the
  difference lies between the RTL and synthesis or in how names pair up. It has
  not been diagnosed yet.

The sign-off rows that stay open are in ``signoff/pending``.
