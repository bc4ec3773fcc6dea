=============
Flow runs
=============

Each row is one run of the flow on the design as it stood. Setup is at the slow
corner and hold at the fast one, in ps, from the flow's own timing at the stage
reached, or from sign-off for a routed block. Area is cells and macros in um2,
and cells are the standard cells at synthesis.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
     - Cells
   * - :doc:`clock_tree`
     - clock tree (tracker stand-in)
     - n.r.
     - n.r.
     - n.r.
     - n.r.
     - n.r.
     - 16,300
     - 64,900
   * - :doc:`first_placement`
     - placement
     - -52.3
     - -8,039
     - -14.4 (ideal clocks)
     - n.r.
     - n.r.
     - 18,100
     - 77,268
   * - :doc:`full_tree`
     - clock tree and repair
     - +9.4
     - 0
     - -6.4
     - n.r.
     - n.r.
     - 18,705
     - 73,714
   * - :doc:`scan_order` (bands)
     - clock tree and repair, stopped
     - -53.4 (``scan_out[10]``)
     - -5,425
     - n.m.
     - n.r.
     - n.r.
     - n.m.
     - 74,878
   * - :doc:`first_route`
     - GDS and full sign-off
     - +1.3
     - 0
     - +0.8 func, -51.8 shift
     - 0
     - 4 router markers
     - 18,307
     - 75,288
   * - :doc:`full_pass` (clean build C)
     - GDS and full sign-off
     - -26.1
     - -348
     - -4.6
     - 0
     - 0 router markers
     - 18,391
     - 76,447
   * - :doc:`closure` run D (old RTL, fixed outline)
     - detailed routing, stopped in its second pass
     - +10.1 (global route)
     - 0
     - +10.0 (global route)
     - 0
     - 18,481 after the first pass
     - n.m.
     - 76,460
   * - :doc:`closure` run E (read-side table copy)
     - global route
     - +10.4 (global route)
     - 0
     - +10.0 (global route)
     - 0
     - n.r.
     - n.m.
     - 76,856
   * - :doc:`closure` run F (``make signoff``, c1d7583)
     - detailed routing, stopped in its second pass
     - +10.4 (global route)
     - 0
     - +10.0 (global route)
     - 0
     - 26,784 after the first pass
     - n.m.
     - 76,856
   * - :doc:`closure` run G (run F's tree, new layer adjustment)
     - detailed routing, stopped after its first pass
     - +10.4 (global route)
     - 0
     - +10.0 (global route)
     - 0
     - 21,429 after the first pass
     - n.m.
     - 76,856
   * - :doc:`closure` run H (make signoff, clean checkout of 225e9bf)
     - detailed routing, then the ECO stage
     - +5.5 (routed, flow's view)
     - 0
     - +0.2 (routed, flow's view)
     - 0
     - 0 routing violations
     - n.m.
     - 76,856
   * - :doc:`closure` run I (make signoff, clean checkout of b3162b7)
     - GDS, ECO stage by flavour swaps, full sign-off (SIGNOFF PASS)
     - +5.5 (sign-off)
     - 0
     - +2.7 (sign-off)
     - 0
     - pass
     - 18,571
     - 76,843
   * - :doc:`clock_trials` T1 (planned cclk tree, first script)
     - global route (from run I's placement)
     - +10.2 (flow's view)
     - 0
     - +10.0 (flow's view)
     - 0
     - n.r.
     - n.m.
     - 76,843
   * - :doc:`clock_trials` T2 (equal regions, sized levels)
     - global route (from run I's placement)
     - +10.1 (flow's view)
     - 0
     - +10.0 (flow's view)
     - 0
     - n.r.
     - n.m.
     - 76,843
   * - :doc:`clock_trials` T3 (local level in each region)
     - global route (rebuilt placement)
     - +10.4 (flow's view)
     - 0
     - +10.0 (flow's view)
     - 0
     - n.r.
     - n.m.
     - 76,856
   * - :doc:`clock_trials` T4 (SLVT leaves, wide upper tree, port hold margin)
     - global route (rebuilt placement)
     - +10.5 (flow's view)
     - 0
     - +10.0 (flow's view)
     - 0
     - n.r.
     - n.m.
     - 76,856
   * - :doc:`clock_trials` run J (make signoff with T4, clean checkout of 8cb27b0)
     - detailed routing, stopped in pass 16 (123 rectangle-only faults on double-width clock nets)
     - +10.5 (global route, flow's view)
     - 0
     - +10.0 (global route, flow's view)
     - 0
     - 123 after pass 15
     - n.m.
     - 76,856
   * - :doc:`clock_trials` T5 (upper tree at double spacing only)
     - global route (rebuilt placement)
     - +10.1 (flow's view)
     - 0
     - +10.0 (flow's view)
     - 0
     - n.r.
     - n.m.
     - 76,856
   * - :doc:`clock_trials` T6 (T5, clock nets on M6 and M7)
     - global route, stopped (12 congested gcells after 25 iterations)
     - n.r.
     - n.r.
     - n.r.
     - not converged
     - n.r.
     - n.m.
     - 76,856
   * - :doc:`clock_trials` T7 (a centre buffer for each tap)
     - global route (rebuilt placement)
     - +10.7 (flow's view)
     - 0
     - +10.0 (flow's view)
     - 0
     - n.r.
     - n.m.
     - 76,856
   * - :doc:`clock_trials` T8 (T7 without the smallest leaf and branch cells)
     - global route (rebuilt placement)
     - +10.1 (flow's view)
     - 0
     - +10.0 (flow's view)
     - 0
     - n.r.
     - n.m.
     - 76,856
   * - :doc:`clock_trials` run K (T7 routed, ECO stage, sign-off)
     - GDS, ECO stage, full sign-off of a variant (SIGNOFF PASS)
     - +1.6 (sign-off)
     - 0
     - +6.3 (sign-off)
     - 0
     - pass
     - 18,453
     - 76,843
   * - :doc:`releases` run L (release 1.1, clean ``make signoff`` of 6775350)
     - GDS, ECO stage, full sign-off, targets, views (SIGNOFF PASS; release run PASS)
     - +1.6 (sign-off)
     - 0
     - +6.3 (sign-off)
     - 0
     - pass
     - 18,453
     - 76,843
   * - :doc:`n8_placement` (derivative, ``FWD_RS_SYMBOLS`` = 8)
     - placement
     - +21.0
     - 0
     - -13.6 (ideal clocks)
     - n.r.
     - n.r.
     - 18,430
     - 80,614
   * - :doc:`n8_placement`, clock tree trial ``n8_tree``
     - global route with repair
     - +10.2
     - 0
     - +10.0
     - 0
     - n.r.
     - n.m.
     - 80,614
   * - :doc:`reverse_decoder` (run M)
     - detailed route to 0 violations; ECO stage stopped in its incremental route
     - -11.3 (routed, before the ECO stage)
     - -31.5
     - -3.8
     - 0
     - 0
     - 18,218 (floorplan)
     - 78,874
   * - :doc:`reverse_decoder` (run N, from the clock tree)
     - ECO result, sign-off FAIL on power and ir only (locked macro power names a fakeregfile_64x64)
     - +14.8 (sign-off)
     - 0
     - +9.9 (sign-off, FF)
     - 0
     - 0
     - 18,753 (sign-off)
     - 78,861 (sign-off)
   * - :doc:`reverse_decoder` (run O, two slots in the 64x64, fresh clone of 0962297)
     - ECO result, sign-off PASS (second run, after the stale pending rows of run N were removed)
     - +10.3 (sign-off)
     - 0
     - +10.0 (sign-off, FF)
     - 0
     - 0
     - 18,446 (sign-off)
     - 77,145 (sign-off)

(n.r.: not reached in that run. n.m.: not measured.) For :doc:`first_route`
the slack is sign-off's, with extracted parasitics: setup in both modes, and
hold with removal, whose worst miss is in shift mode at the reset synchronizer
of cclk.

Releases
========

:doc:`releases` records each release after 1.0: what it was built from, the
read-back of its views and its release run.

RTL freeze
==========

The RTL is frozen at commit 1c1d1de, on which the bench, mutant and coverage
checks passed and the first routed block was built. A later RTL change names
the report line, review finding or failing test that asks for it.
Commit 9ad9c80 changed the RTL for two sign-off lines of clean build C, as
:doc:`read_slot` records for the forward decoder.
Commit e546c17 lets a design file set ``FWD_RS_SYMBOLS`` by the define
``TAP_FWD_RS_SYMBOLS`` for the derivative. The block's synthesized netlist is
the same with and without that change, apart from the source line attributes.
Commit d34eb3f changed the reverse decoder for two failing runs, as
:doc:`reverse_decoder` records: a copy reached the tracker after its own ACK
(``verdict_order``), and the reverse path dropped corrected blocks at 4 bytes a
core cycle (``rev_capacity``).
