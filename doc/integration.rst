=============================
Dendera-TAP integration notes
=============================

Dendera-TAP is hardened once as the flat block ``dendera_tap`` and placed four
times on the data-logger interface chip, once for each camera link. Each
instance takes its three lanes from the deserializers to its west, sends its
records to the record DMA to its east, and has its own register port. The four
instances share ``cclk`` and the test signals.


Placement and pins
==================

The block is a rectangle with a 3:2 outline and its long edges west and east.
The core is 147.74 x 222.48 um at 54% utilization, inside a margin of 2.16 um on
every side, so the block is 152.06 x 226.80 um. The LEF abstract gives the
outline of each release. Place every instance with its west edge facing its
deserializers, in orientation R0 or MX, because the lane data is timed to the
lane clock at the block's pin and the wires from the deserializers must stay
short.

=====  ====  ==============================================  ==================================
Edge   Pins  Ports                                           Connects to
=====  ====  ==============================================  ==================================
West   102   ``fck0``, ``fwd0_data``, ``fck0_rst_n``,        the link's deserializers and clock
             ``fck1``, ``fwd1_data``, ``fck1_rst_n``,        recovery, ``fwd0`` north, ``fwd1``
             ``rck``, ``rev_data``, ``rck_rst_n``            in the middle, ``rev`` south
East   84    ``cclk``, ``cclk_rst_n``, ``rec_valid``,        the record DMA and the core clock,
             ``rec_ready``, ``rec_data``, ``rec_tag``        at mid-height
North  77    ``pclk``, ``pclk_rst_n``, ``reg_req``,          the chip's register bus
             ``reg_we``, ``reg_addr``, ``reg_wdata``,
             ``reg_ack``, ``reg_rdata``
South  35    ``test_clk``, ``test_mode``, ``scan_en``,       the chip's scan controller
             ``scan_in``, ``scan_out``
=====  ====  ==============================================  ==================================

The west and east pins are on M4 and the north and south pins on M5. The 84 east
pins sit in a gap of about 53 um at mid-height between the reorder buffer
banks, so the record DMA's wires should approach the middle of the east edge.


Clocks and resets
=================

``cclk`` (1.125 GHz) comes from the chip PLL and is shared with the record DMA
and the other taps. Inside the block its insertion delay from the pin to the
flops is at most 350 ps, and 300 ps is planned. The record port is timed against
the mean arrival of ``cclk`` at the block's flops, so the chip must deliver
``cclk`` to the record DMA's flops with the same insertion delay, measured from
the point where it branches to the block's pin. The routed block's insertion
delay is given in its timing model.

The lane clocks ``fck0``, ``fck1`` (500 MHz) and ``rck`` (250 MHz) come from the
link's clock recovery, and the lane data must reach the pins within the windows
given in *Dendera-TAP interface*, section Ports, measured at the pins. Inside the
block the lane clock trees are under 150 ps. ``pclk`` (200 MHz) drives the
register port, timed against its mean arrival in the same way as ``cclk``. All
functional clocks are asynchronous to each other, and you must not relate them
in the chip's constraints.

Every domain has its own active-low reset, which you can assert and release at
any time and in any order. Assertion acts at once and release is synchronized
inside the block. A lane clock must keep running while its reset is asserted,
and a lane whose clock stops is held in reset inside the block until the clock
returns. The configuration is restored by the block itself after any reset, so
the chip's software needs to write it again only after a pclk reset.


Timing models and abstract
==========================

The hand-off contains the routed GDS, the LEF abstract, the gate netlist, the
SPEF, the constraints of each mode (``func`` and ``shift``) and Liberty timing
models at SS (0.63 V, 100 C) and FF. The models give the timing of every port
against its clock pin. The SRAM
macros have typical views only, so the macro part of every figure in the models
is an estimate.

The abstract gives the outline, the pins and the power pins. The block routes
on M1 to M7, so the chip can route over it only above M7.


Power
=====

The block's grid has rails on M1 and M2 and straps up to M7, and its power pins
(``VDD``, ``VSS``) are the M7 straps, a pair every 2.7 um. The chip's grid must
land on every M7 strap, with its M8 straps of each rail no more than 21.6 um
apart, as in the block's own analysis. The static drop limit of 2% per rail is shared between the levels, because
their drops add. The block is designed for 1% from its M7 pins down, and the
chip's grid must keep its own drop to the block's M7 pins within the other 1%. For the chip's
analysis the macros of one block draw about 16 mW (8 banks at 1.5 mW and five
other macros at 0.8 mW each), 12 mW of it under the east band. The cell power
comes from the sustained workload's activity in the block's power report.


Scan
====

The block has 16 scan chains, stitched in layout, each within one clock domain.

=========  ==========  ========
Chains     Domain      Ports
=========  ==========  ========
0 to 11    ``cclk``    ``scan_in[11:0]``, ``scan_out[11:0]``
12         ``fck0``    ``scan_in[12]``, ``scan_out[12]``
13         ``fck1``    ``scan_in[13]``, ``scan_out[13]``
14         ``rck``     ``scan_in[14]``, ``scan_out[14]``
15         ``pclk``    ``scan_in[15]``, ``scan_out[15]``
=========  ==========  ========

For a shift, drive ``test_mode`` and ``scan_en`` to 1 and ``test_clk`` at up
to 100 MHz. ``test_clk`` then replaces every clock at its root, and the reset
pins reach the flops directly, without their synchronizers. In functional mode
hold ``test_mode`` and ``scan_en`` at 0. The RTL ties ``scan_out`` to 0, so a
chip simulation sees the chains only with the gate netlist.
