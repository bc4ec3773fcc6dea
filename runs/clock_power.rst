=============================
Clock power of release 1.0
=============================

Release 1.0 is the ECO stage's result of closure run I (see :doc:`closure`).
Sign-off's power session timed it at TT with the sustained workload's activity
at 87.716 mW. These figures split out the clock network's share of that power
and describe the trees that carry it. They are the reference for a rework of
the clock network.

You get them with ``make clock-power``, which reads the ECO result and
``build/signoff/dendera_tap`` by default. For run I the folders were named
explicitly::

    make clock-power CLOCK_RESULTS=<run I>/build/flow/results/asap7/dendera_tap/eco \
        CLOCK_SIGNOFF=<run I>/build/signoff/dendera_tap

The run takes about two minutes on two threads.

Method
======

``scripts/clock_power.py`` loads the block as sign-off's power session does:
the kit's typical views, sign-off's macro views, its TT parasitics, the port
drivers and loads, and the workload's activity on every pin. It times every
instance and adds the macro power of the limits (8 x 1.5 mW and 5 x 0.8 mW).
On run I the 193,384 instances give 71.716 mW, so the block adds up to
87.716 mW, exactly sign-off's total. The script fails if its sum or that of
sign-off's instance table is more than 0.1% away from the total.

Each clock is traced from its pin through the clock mux, the buffers and
inverters, the clock gates and the tree loads to the register and macro clock
pins. ``test_clk`` ends at the test inputs of the five muxes, so each mux
belongs to the tree of the clock it drives. Tree loads are the inverters and
buffers that the tree builder hangs on a branch to balance it. They drive
nothing.

OpenSTA books the switching power of a net on the cell that drives it. The
clock nets' line is therefore the switching column of every tree cell, and
each tree cell's own line is its internal and leakage power. The nets'
switching is split into wire and pins by their extracted and pin capacitance.

A flop's internal power covers its clock, data and output pins. The clock pin's
part is taken from a second timing in the same session. There, every other pin
of each register and macro is held at its workload duty with no toggling,
while the clock keeps its rate, and the internal power that remains is the
clock pin's part. The Liberty tables are not read directly. A few input tables
of the kit hold negative energies, so holding the data raised 6 of the
11,703 flops by up to 0.02%. The script allows 0.1%.

Results
=======

Power at TT under the workload, in mW, with the share of the block's
87.716 mW:

.. list-table::
   :header-rows: 1

   * - Part
     - cclk
     - fck0
     - fck1
     - rck
     - pclk
     - test_clk
     - All
     - Share
   * - Tree buffers and inverters (1,703)
     - 6.045
     - 0.141
     - 0.135
     - 0.072
     - 0.043
     - 0.003
     - 6.438
     - 7.34%
   * - Delay buffers (36)
     - 0.288
     - 0.000
     - 0.005
     - 0.002
     - 0.004
     - 0.000
     - 0.298
     - 0.34%
   * - Tree loads (934)
     - 0.326
     - 0.008
     - 0.007
     - 0.004
     - 0.002
     - 0.000
     - 0.348
     - 0.40%
   * - Clock gates (201 ICGx1)
     - 0.122
     - 0.002
     - 0.002
     - 0.001
     - 0.000
     - 0.000
     - 0.128
     - 0.15%
   * - Clock muxes (5)
     - 0.002
     - 0.001
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.004
     - 0.00%
   * - Clock nets, switching
     - 3.754
     - 0.080
     - 0.075
     - 0.036
     - 0.033
     - 0.002
     - 3.980
     - 4.54%
   * - Register clock pins (11,703)
     - 6.541
     - 0.162
     - 0.162
     - 0.081
     - 0.047
     - 0.000
     - 6.994
     - 7.97%
   * - Macro clock pins (13 macros)
     - 45.387
     - 
     - 
     - 
     - 
     - 
     - 45.387
     - 51.74%
   * - Clock network
     - 62.465
     - 0.395
     - 0.387
     - 0.197
     - 0.129
     - 0.005
     - 63.577
     - 72.48%

The clock nets carry 4,701 fF of wire and 10,593 fF of pins, so 1.223 mW of
their 3.980 mW is spent on the wire. The clock pins take 86% of the registers'
internal power (6.994 of 8.166 mW). The tree cells and nets add up to
11.196 mW, against the 11.192 mW that sign-off's report gives for OpenSTA's
clock group.

Note that the macro clock pins are an estimate. The kit's macro views book the
whole access energy on the clock pin, 1.345 pJ an edge for every SRAM and
twice that for each register file with its two clocks, whatever the enables
do. A macro clock pin toggled at the full cclk rate thus costs 3.026 mW. The
16 mW of the limits stand beside it and are not counted as clock power.

Trees
=====

.. list-table::
   :header-rows: 1

   * - Tree
     - Cells
     - Levels
     - Registers
     - Behind a gate
     - Clock gates
     - Sinks per gate
     - Routed wire (um)
   * - cclk
     - 2,458
     - 11
     - 9,936 and 15 macro pins
     - 65.4%
     - 173
     - 8 to 136, median 32
     - 25,332
   * - fck0
     - 120
     - 7
     - 507
     - 52.1%
     - 8
     - 33
     - 1,327
   * - fck1
     - 119
     - 7
     - 507
     - 52.1%
     - 8
     - 33
     - 1,154
   * - rck
     - 118
     - 7
     - 507
     - 52.1%
     - 8
     - 33
     - 1,218
   * - pclk
     - 60
     - 8
     - 246
     - 23.6%
     - 4
     - 8 to 34
     - 1,225
   * - test_clk
     - 4
     - 3
     - (5 mux inputs)
     - 
     - 
     - 
     - 327

Every tree buffer and delay buffer is BUFx12_ASAP7_75t_SL, every clock gate
is ICGx1_ASAP7_75t_R, and the cclk mux is AO22x2_ASAP7_75t_SL (the lane and
register muxes are the RVT AO22x2). The cclk tree has 1,454 buffers with a
fanout of 1 to 23 (8.4 on average), 32 delay buffers and 798 tree loads,
mostly INVx1 to INVx6 of all three flavours. None of the 15 macro clock pins
is gated. A gated register's clock toggles at 21.6% of the cclk rate on
average, and the 3,440 ungated registers at the full rate.

The cclk tree by level, counted from the pin, with the power of the cells and
the nets they drive:

=====  =====  =====================================  ======  ==========
Level  Cells  Kinds                                  Fanout  Power (mW)
=====  =====  =====================================  ======  ==========
1      1      mux                                    2       0.004
2      2      buffer, delay buffer                   3       0.026
3      3      2 buffers, delay buffer                5       0.039
4      5      4 buffers, delay buffer                15      0.077
5      15     10 buffers, 3 delay buffers, 2 loads   44      0.213
6      44     19 buffers, 12 delay buffers, 13 gates 103     0.453
7      103    35 buffers, 14 delay buffers, 54 gates 296     0.601
8      296    190 buffers, 106 gates                 1,187   0.628
9      614    556 buffers, 58 loads                  4,531   2.286
10     942    637 buffers, 305 loads                 6,222   6.041
11     433    loads                                  0       0.167
=====  =====  =====================================  ======  ==========

Routed cclk wire by layer, from the ECO result's DEF through
``scripts/clock_wires.py``:

=====  =====  =====  =====  =====  =====  ==========
M2     M3     M4     M5     M6     M7     Total (um)
=====  =====  =====  =====  =====  =====  ==========
19%    37%    21%    20%    2%     1%     25,332
=====  =====  =====  =====  =====  =====  ==========

The nets driven from levels 9 and 10 hold 18,317 um of it, and those from
level 10 lie 33% on M2 and 56% on M3. Of the 97 um from the cclk pin to the
mux, 70% is on M6.

Unchecked
=========

The wire from the cclk pin to its mux is driven from outside the block, so its
switching is in neither sign-off's total nor these figures. Glitches are not
counted, because the workload's activity comes from a run without cell delays.
The energy that a flop's output draws on a clock edge that changes it is
counted as data power, since it only arises with a data change. The macro
figures rest on the kit's abstract macro views.

``make clock-power-fault`` shows the check failing. It sources
``tests/cases/checks/clock_power_half_clock.tcl``, which annotates every CLK
pin at half its workload rate, and expects the sum against sign-off's total to
fail::

    clock power: inject: 11904 CLK pins at half rate, _138388_/CLK from 2.24969e+09 to 1.12485e+09
    clock power: this session adds up to 84.180 mW, sign-off's total is 87.716 mW (-4.03%)
    FAIL clock power
    PASS the clock power fails on half-rate clock pins
