===============================================
Placement of the RTL with the rebuilt tracker
===============================================

This is the placement that ``make place`` gives from a clean checkout of
commit d808c28 (the RTL of 1c1d1de), run as continuous integration runs it:
six threads, synthesis at the slow corner, the floorplan of flow/, scan flops
swapped in, and global and detailed placement. Timing comes from
``make place-report`` at the slow corner with placement parasitics and ideal
clocks, with 5% OCV, the specification's uncertainty, the scan flops and the
clock gates in.

.. image:: placement.png
   :width: 300

Registers are coloured by unit: lane 0 red, lane 1 orange, reverse lane yellow
(each with its elastic buffer), deskew light green, forward descrambler green,
forward decoder cyan, reverse descrambler teal, reverse decoder blue, packet
writer purple, tracker magenta, reorder buffer lavender, frame parser brown,
reverse record buffer cream, record output maroon, register file mint. Other
cells are grey.

Synthesis gave 75,288 cells (``synth_stat.txt``), and the core came to
147.74 x 222.48 um at 53.8% at the floorplan (``scripts/utilization.py``).
The flow's own checks passed: ``scripts/flow_check.py`` (8 of 8),
``scripts/slvt_share.py`` (2 SLVT cells of 72,978) and ``signoff --early``
(lock, placement, constrained, exceptions and sdc)::

    slow  max  cclk      worst     13.4 ps  total        0.0 ps  failing 0
    slow  max  fck0      worst    854.9 ps  total        0.0 ps  failing 0
    slow  max  fck1      worst    942.6 ps  total        0.0 ps  failing 0
    slow  max  pclk      worst   1812.1 ps  total        0.0 ps  failing 0
    slow  max  rck       worst   2000.5 ps  total        0.0 ps  failing 0
    slow  max  test_clk  worst   8851.5 ps  total        0.0 ps  failing 0
    fast  min  cclk      worst    -13.9 ps  total     -725.7 ps  failing 96

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement
     - This run
   * - cclk setup WNS / TNS (ps)
     - -52.3 / -8,039
     - +13.4 / 0
   * - Failing cclk endpoints
     - 556, all in the tracker
     - 0
   * - Cells at synthesis
     - 77,268 (FWD_RS_SYMBOLS 8)
     - 75,288 (FWD_RS_SYMBOLS 4)

Between the two runs the tracker was restructured (its worst path in its own
synthesis went from -4 ps to +121 ps, and its cells from about 11,700 to about
12,900), and the forward decoder went to four symbols a cycle (about 20,000
cells in its own synthesis, against about 22,700 at eight). The hold misses are before the clock
tree, with ideal clocks, and are left to repair after the tree.
