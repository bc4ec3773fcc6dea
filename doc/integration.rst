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
flops is at most 350 ps. In release 1.1 (run L, ``make clock-tree``, counted
from the pin with the slew that the constraints' driving cell gives there), it
is 203 to 283 ps at SS and 144 to 199 ps at FF, and skew inside the domain is
43 ps at SS and 29 ps at FF. Counted from the input of that driving cell it is
285 and 200 ps. Release 1.0 gave 221 to 341 ps at SS and 142 to 223 ps at FF
(368 and 233 ps from the driving cell's input), so a chip built around release
1.0 must move its record DMA's ``cclk`` taps about 80 ps earlier at SS and
20 ps earlier at FF. The cclk mux stands fixed beside the east pin, so the
pin's net is a few microns long and loads your driver with about 1.0 fF (the
pin's load at SS in sign-off's setup report of run L). The record port is timed against
the mean arrival of ``cclk`` at the block's flops, so the chip must deliver
``cclk`` to the record DMA's flops with the same insertion delay, measured from
the point where it branches to the block's pin. The routed block's insertion
delay is given in its timing model.

The lane clocks ``fck0``, ``fck1`` (500 MHz) and ``rck`` (250 MHz) come from the
link's clock recovery, and the lane data must reach the pins within the windows
given in *Dendera-TAP interface*, section Ports, measured at the pins. Inside the
block the lane clock trees reach their latest registers after 196 ps
(``fck0``), 187 ps (``fck1``) and 202 ps (``rck``) at SS, and 111, 107 and
116 ps at FF, counted from the pin in run L (release 1.1). ``pclk`` (200 MHz)
drives the register port, timed against its mean arrival in the same way as
``cclk``; its latest register is 232 ps from the pin at SS and 140 ps at FF.
All functional clocks are asynchronous to each other, and you must not relate them
in the chip's constraints.

Every domain has its own active-low reset, which you can assert and release at
any time and in any order. Assertion acts at once and release is synchronized
inside the block. A lane clock must keep running while its reset is asserted.
A lane clock that stops resets nothing. The lane keeps its lock and resumes
when the clock returns, and only a reset asserted while the clock is stopped
waits for it. The configuration is restored by the block itself after any
reset, so the chip's software needs to write it again only after a pclk reset.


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

=========================================  =======================================
File                                       Content
=========================================  =======================================
``dendera_tap.gds``                        routed layout with fill, as the flow
                                           wrote it
``dendera_tap.lef``                        abstract: outline, pins, supply pins,
                                           blockages
``dendera_tap.v``                          gate netlist without physical-only cells
``dendera_tap_ss.spef``,                   routed parasitics; the kit has one
``dendera_tap_ff.spef``                    extraction rule set, so both files hold
                                           the same values
``dendera_tap_MODE_CORNER.sdc``            the block's constraints of ``func`` and
                                           ``shift`` at ``ss`` and ``ff``, with
                                           their reference pins
``dendera_tap_MODE_CORNER.context.sdc``    the models' context: the same budgets
                                           resolved at the pins, ideal ports
``dendera_tap_MODE_CORNER.lib``            timing models of each mode at SS
                                           (0.63 V, 100 C) and FF (0.77 V, 0 C)
=========================================  =======================================

Each file serves one use.

=============================  ===============================================
Use                            Files
=============================  ===============================================
flat timing of the block       ``dendera_tap.v``, the corner's SPEF and
                               ``dendera_tap_MODE_CORNER.sdc``
timing the block as a model    ``dendera_tap_MODE_CORNER.lib``, written in the
                               context of ``dendera_tap_MODE_CORNER.context.sdc``
the chip's port budgets        ``dendera_tap_MODE_CORNER.context.sdc``, each
                               budget against the clock at the block's pin
=============================  ===============================================

The abstract starts from OpenROAD's ``write_abstract_lef``. That command blocks
M1 to M7 over the whole outline, the pins and the supply straps included, and
also blocks the implant layers. The views keep its pins and block M1 to M7
everywhere except on each pin and 72 nm around it, the kit's spacing for wide
metal, and drop the implant blockages. Signal pins are on M4 (west and east)
and M5 (north and south), and ``VDD`` and ``VSS`` are the M7 straps, so you can
reach a pin from outside the edge and land vias from M8 on every strap. Route
over the block on M8 and above only.

Constraints
-----------

Both SDC files of a mode and corner are written from the routed database in a
session of that one corner with the mode's own constraints loaded, so neither
needs a script of the project. The lane inputs count from the lane clock at the
pin. The record port, the register port and the scan ports count from the
clock's arrival at one register inside the block, the one nearest the clock's
mean arrival at that corner. The register is chosen at each corner, so the
files of the two corners differ.

``dendera_tap_MODE_CORNER.sdc`` keeps those delays as OpenSTA's
``write_sdc`` gives them, with ``-reference_pin`` at the register's clock pin,
together with the 5% OCV, the macros' 10% derates, the BUFx4 driver on every
input and 10 fF on every output, as the block was signed off. Time the block
flat with it, the netlist and the SPEF. Each reference arrival is then taken
under your derates and drivers, as in the mode's own constraints.

``dendera_tap_MODE_CORNER.context.sdc`` has each reference arrival resolved
into a number at the pin. Each ``-max`` delay counts from the register's late
arrival and each ``-min`` delay from its early arrival, measured from the
block's clock pin with an ideal clock there and without derates, as the models
are written. That arrival is added to each input delay and taken off each
output delay, and the header lists the register and both arrivals for each
clock. The file has no port drivers. It is exact only with ideal ports and no
derates. With 5% OCV and the BUFx4 driver on the clock pin, the mode's own
constraints move the register's arrival with the derates and the driver, which
a delay at the pin cannot follow. On the ECO result of closure run I that moves
port slacks by up to 49.4 ps (see Reading the views back), so keep such margins
on the record, register and reset ports when you apply OCV to the resolved
budgets.

Clock gates in shift mode
-------------------------

The block has 201 clock gates (``ICGx1_ASAP7_75t_R``), each with its SE pin on
the ``scan_en`` tree and its ENA pin on the functional enable. OpenSTA disables
a gate's unconditional ``CLK`` to ``GCLK`` arc, the only one with a rising
edge, as soon as SE or ENA is held at 1, and keeps only the falling arc of the
``(ENA) + (!ENA * SE)`` condition. Shift mode holds ``scan_en`` at 1, so in
that mode every gate passes only the falling edge of ``test_clk``, and the
rising-edge flops behind it launch and capture nothing. On the ECO result of
closure run I, the gate ``_138552_`` in front of the flop behind
``scan_out[1]`` has no rising arrival at ``GCLK`` in shift mode (falling at
5,330 ps at SS), and its unconditional arc is enabled again in functional mode,
where SE is 0. A gate whose ENA is held at 1 behaves the same way. No gate has
a constant on ENA in either mode, and every gate has SE at 1 in shift mode and
at 0 in functional mode.

Without a remedy, the shift models had no arc for ``scan_in[1, 2, 6 to 11]``
and ``scan_out[1, 2, 5 to 10, 14, 15]``, whose chains start or end behind such
gates, and flat timing in OpenSTA did not time them either. Every views session
of shift mode therefore moves the constant of ``scan_en`` from the port onto the
loads of its buffer tree, except the gates' SE pins, each with the value that
constant propagation gave it before. On run I those are the SE pins of the
11,693 scan flops, all at 1. The session then checks that every other pin of
the block keeps its constant value, and that no gate pin is held at 1, and it
stops otherwise. The block's shift SDC carries the constant at the scan flops'
select in the same way, and says so in its header, so that OpenSTA times the
chains behind the gates when you time the block flat. The chip holds
``scan_en`` at 1 while it shifts, and the models' shift context holds the port
at 1. The shift models carry no arc for ``scan_en``, as for ``test_mode``. The
free SE pins would give ``scan_en`` the gates' enable checks against
``test_clk``, which belong to the change into capture and not to shifting, so
the views take those arcs off.

Timing models
-------------

Each model is written in a session of its one corner from the models' context,
with every port ideal. ``write_timing_model`` counts a port's driving cell into
every arc from that port, so your own driver would otherwise be counted twice.
The clock pins carry the insertion delay as ``min_clock_tree_path`` and
``max_clock_tree_path``, and ``VDD`` and ``VSS`` are power and ground pins.

``write_timing_model`` times each output with no load on its pin and adds your
load through the table of the cell that drives the pin, as if the load sat at
that cell. The wire from the output buffer to the pin is not in that table, so
on the long scan output wires the arcs came out up to 12 ps early. The views
therefore time every output arc again in the flat block with its SPEF, once for
each of the seven loads of the arc's table, and write the arrival and the slew
at the pin. The first load is none and the others are the driving cell's own
load axis, so each table starts at the pin's own capacitance. On run I this
moved ``scan_out[15]`` by 10.3 ps at SS and 11.8 ps at FF.

A model leaves out the following, which you must cover at the chip.

=============================  ===============================================
Left out                       What to do at the chip
=============================  ===============================================
derates                        ``write_timing_model`` drops
                               ``set_timing_derate``, so every arc is nominal.
                               Apply 5% OCV to the block's ports yourself.
early clock-to-output          each output has the late arc only. Time hold
                               into the flops that the block's outputs feed
                               with the netlist and SPEF.
your driver's slew             the arcs start at ideal pins and do not follow
                               the slew of your driver
reset bounds                   the functional mode bounds each reset by
                               ``set_max_delay -ignore_clock_latency``, which
                               the model gives as a setup arc on the domain's
                               clock without the clock latency
``scan_en``, ``test_mode``     no arcs; hold both at the mode's value
=============================  ===============================================

The clock insertion delay in the models of release 1.1, run L (rising edge,
ideal clock pin, no OCV) is:

=============  =====================  =====================
Clock          SS, min to max         FF, min to max
=============  =====================  =====================
``cclk``       212 to 268 ps          151 to 189 ps
``fck0``       147 to 181 ps          87 to 104 ps
``fck1``       134 to 172 ps          81 to 100 ps
``rck``        142 to 183 ps          87 to 108 ps
``pclk``       151 to 208 ps          99 to 130 ps
``test_clk``   246 to 370 ps          162 to 263 ps
=============  =====================  =====================

Release 1.0's models (run I) gave ``cclk`` 229 to 320 ps at SS and 148 to
211 ps at FF, and ``test_clk`` 238 to 394 ps and 155 to 265 ps.


Reading the views back
======================

``make views-check`` reads the abstract into OpenROAD with the kit's technology
LEF and checks its outline, pins, supply pins and blockages. It then times each
mode at each corner in sessions of one corner, three at a time.

=============  =============================================================
Side           Session
=============  =============================================================
flat           the routed database that the manifest names, its SPEF and the
               mode's own constraints in OpenROAD, with the clock gates freed
               as in the views sessions
model          the model in a wrapper with its context SDC in OpenSTA
block          the hand-off netlist, SPEF and block SDC in OpenSTA
=============  =============================================================

The check fails in any of these cases.

- A port that has a timed path in flat timing has no arc in the model. A port
  has a timed path when it carries no constant and has a finite setup, hold or
  clock-to-output slack. No port is excused. The clock ports and the reset
  ports that the functional mode bounds by ``set_max_delay`` need their arcs,
  although their values are not compared, since a clock port's slack is that of
  every path that it clocks and a bound ignores clock latency.
- The setup, hold or late clock-to-output slack of any other timed port differs
  between the model and flat timing by more than 3 ps, or is timed on one side
  only. Both sides are timed with ideal ports and without derates, as the
  models are written.
- The context SDC names another reference register than the mode's own
  constraints choose.
- The slack at any port of the block timed with its SDC differs from flat
  timing with the mode's own constraints by more than 0.5 ps, both with 5% OCV,
  the macro derates, the BUFx4 drivers, 10 fF loads and the SPEF.

The check is seen to fail three ways. ``make views-check-fault`` runs it at
func SS with ``--inject tests/cases/checks/views_output_sign.tcl``, which adds
the reference arrival to the output delays of the context, and passes only when
the check fails on the record outputs. ``make views-check-missing-arc`` removes
the ``test_clk`` arc of ``scan_out[1]`` from the shift SS model in a copy of
the views and passes only when the check names that port.
``make views-check-sdc-fault`` runs it at func SS with
``--inject-sdc tests/cases/checks/views_sdc_resolved_pin.tcl``, which replaces
the ``-reference_pin`` of the late output delay of ``rec_valid`` in the block
SDC by its resolved number, and passes only when the check names that port.

On the views of closure run I, ECO result, built at commit 6fe605a and again for release 1.0.1 at commit 149a1f8 with the same figures, the check
passes. Every port that flat timing times has its arcs in both modes, and the
shift models now time the chains behind the clock gates. The figures below are
model slack minus flat slack at the worst port with ideal ports and no
derates, and the block SDC's slack minus the mode's own under sign-off
conditions.

=========================  ==========  ==========  ==========  ==========
Figure                     func SS     shift SS    func FF     shift FF
=========================  ==========  ==========  ==========  ==========
ports timed flat           293         289         293         289
arcs in the model          451         449         451         449
model slacks compared      436         446         436         446
setup, hold                0.0 ps      0.0 ps      0.0 ps      0.0 ps
clock-to-output, late      0.2 ps      0.2 ps      0.1 ps      0.1 ps
                           ``[14]``    ``[14]``    ``[15]``    ``[15]``
block SDC slacks compared  585         582         585         582
block SDC, worst           0.0 ps      0.0 ps      0.0 ps      0.0 ps
context SDC, not judged    46.1 ps     49.4 ps     20.4 ps     23.3 ps
=========================  ==========  ==========  ==========  ==========

The late clock-to-output figures are at ``scan_out[14]`` and ``scan_out[15]``.
The block SDC matches the mode's own constraints within 0.001 ps at every port.
The models' context, timed flat under the same conditions, is 46.1 ps off at
``rec_data[53]`` (func SS), 49.4 ps at ``cclk_rst_n`` (shift SS), 20.4 ps at
``rec_valid`` (func FF) and 23.3 ps at ``rec_ready`` (shift FF), which is why
you time the block flat with the block SDC. In functional mode the clock ports
and the five resets carry arcs whose values are not compared, and in shift mode
``test_clk``. No port has a timed path without a model arc. ``scan_en``,
``test_mode``, the unread ``reg_addr[1:0]`` and the clocks that a mode leaves
unused have no timed path and no arc.

What the models leave out shows in the same run. Against the early
clock-to-output, which the model does not carry, the model's hold slack is up
to 68.4 ps optimistic at ``reg_ack`` (func SS). With the mode's 5% OCV applied
on both sides, the models are up to 44.0 ps optimistic in setup at ``reg_req`` (func SS) and 72.5 ps at ``cclk_rst_n`` (shift SS), and
with the BUFx4 drivers up to 39.5 ps at ``scan_in[15]`` (shift SS). Keep those
margins when you time the block as a model.

All three bad inputs fail the check. With the reference arrival added to the
output delays, ``rec_data[13]`` is 561.2 ps off at func SS. Without the arc of
``scan_out[1]``, the check names that port as timed flat and without an arc.
With the reference pin of ``rec_valid`` resolved, its late slack moves by
46.1 ps and its early slack by 280.0 ps under sign-off conditions.

Before this, the read-back compared only the slacks that both sides had and
left out the clock, case-analysis and reset ports. The shift models of run I's
release 1.0 lacked the 26 arcs of those 18 scan ports, and the check passed. On closure run H before its
ECO stage, timing the output arcs again in the flat block had brought the late
clock-to-output from 12.0 ps to within 0.2 ps. Views built with the reference
arrival added to the output delays were off by up to 604.1 ps.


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
