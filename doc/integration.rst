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
The core is 148.176 x 222.48 um, inside a margin of 2.16 um on every side, so
the block is 152.496 x 226.80 um (34,586 um2). This outline was fixed at RTL
freeze from clean build C, where the cells and macros filled 54% of the core at
the floorplan, and the flow settings now hold it whatever the RTL gives. The LEF abstract gives the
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
flops is at most 350 ps. In closure run I, the released block (``make
clock-tree``, counted from the pin with the slew that the constraints' driving
cell gives there), it is 221 to 341 ps at SS and 142 to 223 ps at FF, and skew
inside the domain is 80 ps at SS. Counted from the input of that driving cell
it is 368 and 233 ps. The tree builder places the cclk mux at the centre of its
fanout, so the pin's net is about 80 um long and loads your driver with about
15.4 fF. The record port is timed against
the mean arrival of ``cclk`` at the block's flops, so the chip must deliver
``cclk`` to the record DMA's flops with the same insertion delay, measured from
the point where it branches to the block's pin. The routed block's insertion
delay is given in its timing model.

The lane clocks ``fck0``, ``fck1`` (500 MHz) and ``rck`` (250 MHz) come from the
link's clock recovery, and the lane data must reach the pins within the windows
given in *Dendera-TAP interface*, section Ports, measured at the pins. Inside the
block the lane clock trees reach their latest registers after 197 ps
(``fck0``), 185 ps (``fck1``) and 197 ps (``rck``) at SS, and 112, 111 and
115 ps at FF, counted from the pin in closure run I. ``pclk`` (200 MHz) drives the
register port, timed against its mean arrival in the same way as ``cclk``. All
functional clocks are asynchronous to each other, and you must not relate them
in the chip's constraints.

Every domain has its own active-low reset, which you can assert and release at
any time and in any order. Assertion acts at once and release is synchronized
inside the block. A lane clock must keep running while its reset is asserted,
and a lane whose clock stops is held in reset inside the block until the clock
returns. The configuration is restored by the block itself after any reset, so
the chip's software needs to write it again only after a pclk reset.


Hand-off views
==============

You build the views of a routed result with ``make views``. It reads
``6_final.odb``, ``6_final.spef``, ``6_final.gds`` and ``6_final.v`` of the
flow's final result, or of the folder that you name, for example
``make views VIEWS_RESULTS=build/flow/results/asap7/dendera_tap/eco`` for the
ECO result, and writes every view into ``build/views``. ``manifest.json`` there
lists each file with its checksum, the commit that built it and the database it
came from. The SRAM macros have typical views only, so the macro part of every
figure in the models is an estimate.

=============================  ===============================================
File                           Content
=============================  ===============================================
``dendera_tap.gds``            routed layout with fill, as the flow wrote it
``dendera_tap.lef``            abstract: outline, pins, supply pins, blockages
``dendera_tap.v``              gate netlist without physical-only cells
``dendera_tap_ss.spef``,       routed parasitics; the kit has one extraction
``dendera_tap_ff.spef``        rule set, so both files hold the same values
``dendera_tap_MODE_ss.sdc``,   constraints of ``func`` and ``shift`` at each
``dendera_tap_MODE_ff.sdc``    corner, plain SDC commands only
``dendera_tap_MODE_ss.lib``,   timing models of each mode at SS (0.63 V,
``dendera_tap_MODE_ff.lib``    100 C) and FF (0.77 V, 0 C)
=============================  ===============================================

The abstract starts from OpenROAD's ``write_abstract_lef``. That command blocks
M1 to M7 over the whole outline, the pins and the supply straps included, and
also blocks the implant layers. The views keep its pins and block M1 to M7
everywhere except on each pin and 72 nm around it, the kit's spacing for wide
metal, and drop the implant blockages. Signal pins are on M4 (west and east)
and M5 (north and south), and ``VDD`` and ``VSS`` are the M7 straps, so you can
reach a pin from outside the edge and land vias from M8 on every strap. Route
over the block on M8 and above only.

Each SDC is written from the routed database in a session of one corner with
the mode's own constraints loaded, so it needs no script of the project. The
lane inputs count from the lane clock at the pin. The record port, the register
port and the scan ports count from the clock's arrival at one register inside
the block, the one nearest the clock's mean arrival at that corner. Each
``-max`` delay counts from that register's late arrival and each ``-min`` delay
from its early arrival, measured from the block's clock pin with an ideal clock
there and without derates, as the models are written. The SDC gives every delay
against the clock at the pin, so that arrival is added to each input delay and
taken off each output delay. Its header lists the register and both arrivals
for each clock. The SDC keeps the BUFx4 driver on every input and 10 fF on every
output, as the block was signed off.

With 5% OCV and the BUFx4 driver on the clock pin, the mode's own constraints
move the register's arrival with the derates and the driver, which a delay at
the pin cannot follow, so the standalone SDC is exact with ideal ports and no
derates only. In the functional mode at SS on closure run H's routed block, the
``cclk`` register is reached 281.9 ps early and 325.3 ps late that way,
against 266.7 and 279.2 ps in the SDC. Timed flat with the SDC's derates and
drivers, ``rec_ready`` then has 46.1 ps more setup slack and 15.2 ps less hold
slack than with the mode's own constraints, and ``rec_valid`` 46.1 ps less
setup slack and 15.2 ps more hold slack. Keep those margins on the record and register ports when you
time the block with its SDC and OCV.

Each model is written in a session of its one corner from the standalone SDC
with every port ideal. ``write_timing_model`` counts a port's driving cell into
every arc from that port, so your own driver would otherwise be counted twice.
The clock pins carry the insertion delay as ``min_clock_tree_path`` and
``max_clock_tree_path``, and ``VDD`` and ``VSS`` are power and ground pins. Note
that ``write_timing_model`` leaves ``set_timing_derate`` out, so the arcs are
nominal, and that each output has one clock-to-output arc, the late one.

``write_timing_model`` times each output with no load on its pin and adds your
load through the table of the cell that drives the pin, as if the load sat at
that cell. The wire from the output buffer to the pin is not in that table. On
long output wires, as on the scan outputs of closure run H, the arcs came out up
to 12 ps early, and the slew at ``scan_out[15]`` was 24 ps in the model against
78 ps at the pin at SS. The views therefore time every output arc again in the
flat block with its SPEF, once for each of the seven loads of the arc's table,
and write the arrival and the slew at the pin. The first load is none and the
others are the driving cell's own load axis, so each table starts at the pin's
own capacitance.


Reading the views back
======================

``make views-check`` reads the abstract into OpenROAD with the kit's technology
LEF and checks its outline, pins, supply pins and blockages. It then times each
mode at each corner twice. The flat side is the routed database that the
manifest names, with its SPEF and the mode's own constraints in OpenROAD, so
its budgets count from the register inside the block as at sign-off. The model
side is the model in a wrapper with the standalone SDC in OpenSTA. A reference
arrival resolved wrongly into the standalone SDC therefore shows as a
difference. The check compares the slack at every port and fails when setup,
hold or the late clock-to-output of a model differs from flat timing by more
than 3 ps, or when the SDC's header names another register than the mode's
constraints choose. Both sides are timed with ideal ports and without derates,
as the models are written. The reset inputs are bounded by
``set_max_delay -ignore_clock_latency``, which no model arc can carry, so they
are not compared, nor are the unread ``reg_addr[1:0]`` and the supply ports.
The check is seen to fail with
``--inject tests/cases/checks/views_model_missing_arc.tcl``.
``make views-check-fault`` runs it with
``--inject tests/cases/checks/views_output_sign.tcl``, which adds the reference
arrival to the output delays, and passes only when the check fails on the
record outputs.

On the views of closure run H before its ECO stage, with the output arcs timed
again in the flat block and the reference arrivals taken off the output delays,
the check passes. Every setup, hold and late clock-to-output of the models is
within 0.2 ps of the mode's own constraints on the flat block (``scan_out[14]``
at SS), where the arcs of ``write_timing_model`` alone were up to 12.0 ps early
at ``scan_out[15]`` at FF.

The views of run H that were built before, whose arrivals were read with
drivers and derates and added to the output delays, fail the check on every
budget that counts from a register. Their late clock-to-output is 604.1 ps off at SS
(``rec_valid``) and 383.1 ps at FF (``rec_tag[6]``), and the scan inputs' setup
46.1 ps at SS. Read back against their own SDC on both sides, as the check did
before, the same views showed only the scan outputs' 10.6 ps (SS) and 12.0 ps
(FF). ``make views-check-fault`` on the new views moves the record outputs by
558.4 ps at SS, and the check fails.

The first views were built at commit ef790b8 from the global-route database of
the current design, with parasitics estimated from the global routes, because
no routed database was available then, so their layout and parasitics are not
the hand-off ones. Their read-back gave these differences (model slack minus
flat slack, worst port):

=============================  ==========  ==========  ======================
Check                          SS          FF          Worst port
=============================  ==========  ==========  ======================
setup, hold (func)             0.0 ps      0.0 ps      any
setup, hold (shift)            0.8 ps      0.8 ps      ``pclk_rst_n``
clock-to-output, late,         2.4 ps      2.0 ps      ``rec_tag[3]``
record and register ports
clock-to-output, late,         20.4 ps     22.1 ps     ``scan_out[15]``
scan outputs
clock-to-output, early         34.6 ps     20.2 ps     ``reg_ack``
(not in the model)
setup with 5% OCV              39.3 ps     22.0 ps     ``reg_addr[5]``
hold with 5% OCV               24.7 ps     15.0 ps     ``scan_in[6]``, ``[0]``
setup, hold with BUFx4         -12.2 ps,   -4.3 ps,    ``scan_in[15]``
drivers                        +12.4 ps    +4.8 ps
=============================  ==========  ==========  ======================

The check fails on that database for the scan outputs. Their output buffers sit
far from the south pins, and the model's clock-to-output is 3 to 22 ps earlier
than the flat path for up to eleven of them. The models are therefore optimistic in
three ways that you must cover at the chip. They carry no OCV, so apply 5% OCV
to the block's ports yourself or keep margins of the sizes above. They give the
late clock-to-output only, so time hold into the flops that the block's outputs
feed with the netlist and SPEF. Their arcs do not follow the slew of your
driver, which moved input setup and hold by up to 12 ps where the block's input
wires are long. The clock insertion delay in the models (rising edge, ideal
clock pin, no OCV) was:

=========  =====================  =====================
Clock      SS, min to max         FF, min to max
=========  =====================  =====================
``cclk``   247 to 317 ps          160 to 206 ps
``fck0``   156 to 176 ps          93 to 107 ps
``fck1``   173 to 209 ps          105 to 122 ps
``rck``    164 to 185 ps          100 to 112 ps
``pclk``   178 to 208 ps          110 to 130 ps
=========  =====================  =====================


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
