====================
Derivative placement
====================

This is the first placement of the derivative, the block with the forward
decoder at ``FWD_RS_SYMBOLS`` = 8 (specification, section Derivative at 8
symbols a cycle). It was made with ``make synth``, ``make floorplan`` and
``make place``, each with ``VARIANT=n8 THREADS=12``, on commit e546c17 and the
flow inputs that it holds, into ``build/flow/results/asap7/dendera_tap/n8``.
Synthesis took 6.6 minutes, the floorplan 1.4 and placement 9.1, beside other
runs on the machine. Timing comes from ``make place-report VARIANT=n8`` at the
slow corner with placement parasitics and ideal clocks, with 5% OCV, the
specification's uncertainty, the scan flops and the clock gates in. The
block's figures come from the same commands without ``VARIANT`` on the same
commit, whose placed database equals run L's byte for byte.

The placement ran while the plan in the specification was under review. None
of the review's findings (design review, rows 33 to 38) changed an input of
synthesis, the floorplan or placement, so this run stands as the first
placement.

.. image:: n8_placement.png
   :width: 300

Registers are coloured by unit as in :doc:`placement`: the forward decoder is
cyan, around its delay memory in the north and middle of the centre band, with
the reverse decoder (blue) south of it. Other cells are grey.

Synthesis and outline
=====================

Synthesis gave 80,614 cells (``synth_stat.txt``), 3,758 more than the block's
76,856, all of them in the forward decoder. The floorplan sized the core at
54% and 3:2, and the outline was then fixed in ``flow/config.mk``::

    floorplan: cells 11775 um2, macros 6660 um2, core 150.768 x 226.800 um, utilization 53.9%

The block's floorplan, for comparison::

    floorplan: cells 11240 um2, macros 6660 um2, core 148.176 x 222.480 um, utilization 54.3%

Checks
======

``scripts/flow_check.py`` passed 8 of 8 with the block's targets, and
``scripts/utilization.py`` and ``scripts/slvt_share.py`` passed::

    PASS utilization: 53.9% at the floorplan (150.77 x 226.80 um core)
    PASS outline: height over width 1.504
    PASS keep-outs: 13 macros fixed in the core, no cell within 2 x 2 um of one
    PASS orientation: banks R0 east and MY west, tables and memories facing their logic
    PASS pins: 298 signal pins on their planned edges, lanes north to south
    PASS layers: signals M2 to M7, supply pins on M7
    PASS scan flops: 12016 scan flops, 10 reset synchronizer flops without scan
    PASS scan chains: 16 chains hold all 12016 scan flops
    slvt: 77723 cells, LVT 18916, RVT 58804, SLVT 3

The twelve cclk chains hold 854 or 855 flops each, the lane chains 505 and the
pclk chain 244. ``make power-sources VARIANT=n8`` passed on the derivative's
feed points (605 VDD, 560 VSS).

Sign-off's early run on the placed database (``make early VARIANT=n8``) passed
every check that it makes::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  placement    2 of 2 items passed, 9 s
    PASS  constrained  19 of 19 items passed, 108 s
    PASS  exceptions   3 of 3 items passed, 108 s
    PASS  sdc          25 of 25 items passed, 108 s
    SIGNOFF PARTIAL dendera_tap_n8 (not signed off): 5 passed; not run: ...

``signoff run signoff/dendera_tap_n8.toml --only lock,design,bench`` passed
lock, design and the bench's 11 runs, ``capacity_corrected`` among them.

Timing
======

::

    slow  max  cclk      worst     21.0 ps  total        0.0 ps  failing 0
    slow  max  fck0      worst    839.4 ps  total        0.0 ps  failing 0
    slow  max  fck1      worst    918.4 ps  total        0.0 ps  failing 0
    slow  max  pclk      worst   1769.1 ps  total        0.0 ps  failing 0
    slow  max  rck       worst   2008.2 ps  total        0.0 ps  failing 0
    slow  max  test_clk  worst   8866.1 ps  total        0.0 ps  failing 0
    fast  min  cclk      worst    -13.6 ps  total     -690.6 ps  failing 83

The worst cclk path starts at the ``rec_ready`` port, whose budget leaves 489 ps
of the period, and ends at ``rec_data[18]`` through the record output's
enable (+21.0 ps). The worst paths inside the forward decoder were read from
the same database with the same constraints:

=====================================================  =========  ==========
Worst placed path at SS                                Block      Derivative
=====================================================  =========  ==========
Whole block, cclk                                      +27.0 ps   +21.0 ps
Forward decoder, RiBM and its result registers         +84.1 ps   +121.8 ps
Forward decoder, Chien search (inverse to Forney)      +112.8 ps  +124.0 ps
Hold, cclk, fast corner (ideal clocks)                 -14.4 ps   -13.6 ps
Cells placed, with repair buffers                      74,250     77,723
=====================================================  =========  ==========

The derivative meets the period with ideal clocks and more than the flow's
10 ps setup margin, and its decoder keeps over 120 ps, so the added Chien lanes
and the longer root count did not reach the worst paths. The decoder's worst
paths are the RiBM result registers in both builds. As in the block, the hold
misses come before the clock tree, at the macro inputs with ideal clocks, and
are left to the repair after the tree.

Clock tree trial at global route
================================

``make clock-trial VARIANT=n8 TRIAL=n8_tree THREADS=12`` took this placement
through the tree step (``flow/clock_build.tcl``, unchanged) and global route
with repair, in the flow variant ``n8_tree``, in 29 minutes. It judges the
tree in the new outline and is not the derivative's flow result. The figures
are from ``scripts/clock_tree.py`` on the global routes, beside trial T7 of
:doc:`clock_trials`, the same tree on the block's placement:

.. list-table::
   :header-rows: 1

   * - Figure
     - T7, global route
     - Derivative, global route
   * - cclk, SS
     - 223 to 302 ps
     - 234 to 321 ps
   * - cclk late arrivals, median and 99th percentile, SS
     - 284 and 295 ps
     - 300 and 317 ps
   * - cclk skew, SS
     - 39 ps
     - 44 ps
   * - cclk, FF
     - 160 to 214 ps
     - 169 to 235 ps
   * - cclk skew, FF
     - 28 ps
     - 36 ps
   * - lane clocks, SS
     - not read
     - latest 206 to 214 ps, skew 34 to 38 ps
   * - pclk, SS
     - not read
     - latest 197 ps, skew 50 ps
   * - hold buffers
     - 3,185 and 79 more
     - 2,991 and 281 more
   * - setup, hold
     - +10.7 and +10.0 ps
     - +10.2 and +10.0 ps
   * - overflow
     - 0
     - 0

Every sink arrives 15 to 20 ps later than in T7, and the shift comes from the
root net. The root buffer stands beside the cclk pin, which the pin placer put
at y = 106.4 um in the derivative's east gap (121.5 um in the block's), and its
net to the four centre buffers is 2 um longer. Global route kept that net on M5
and below, where T7's reached M6, and the centre buffers' inputs arrive at
82.3 ps with 86 ps of slew, against 72.4 ps and 59 ps in T7. From the centre
buffers down, each level takes the same time as in T7 within 2 ps. Run L's
routed tree came out 19 ps earlier than T7 at global route (283 against
302 ps), so the derivative's routed tree may land near the 300 ps target, but
that is not measured. Holding the tree's upper nets (root, centre and tap
nets) to M5 to M7 in global route should fix the layer choice, which was not
tried. That change
belongs to the derivative's routing, in a setting of its flow variant, since
the block's routed result must stay that of run L.

Not run
=======

The derivative was not taken through detailed routing, the ECO stage or
sign-off. Its routed clock tree, static drop and timing remain to be measured.
