=========================
Full pass from a clean build
=========================

The whole flow ran three times from an empty build folder, with the fixes that
the :doc:`first_route` called for. *Clean build A* showed what those fixes
gained and left new misses. *Clean build B* carried the fixes for them and was
routed to GDS, but its machine was replaced before its sign-off ran, and its
results were lost. *Clean build C* is ``make signoff THREADS=12`` on a fresh
clone of commit b089ccf with an empty build folder: the flow to GDS, the full
sign-off and the project's own target scripts in one command. It is the
block's current result.

Fixes carried into clean build A
================================

* Shift mode's hold side. The flow's constraints time shift mode's port budgets
  and the reset pins on ``test_clk``, so repair sees removal and output hold in
  that mode (3,792 hold buffers after the tree, against about 100 before).
* Slew and load are repaired with a fifth in hand (``SLEW_MARGIN``,
  ``CAP_MARGIN``), the chain reordering keeps the port buffers, and the banks of
  a column stand 0.54 um apart.
* Register names. Synthesis called Tcl's own ``rename`` where it meant the Yosys
  pass, so no flop was named, and the memory pass merged the words of shifting
  arrays into wider ones. Arrays are now mapped to flops word by word and every
  flop is named after the wire that it drives.
* Power grid. Straps every 2.7 um on M5, M6 and M7 and M5 straps every 0.54 um
  over the macros. The deck allows no M6 or M7 strap wider than 0.64 um, so the
  grid was made denser, not wider. Trials on the placement of the first routed
  block, with its cell power and the chip's landing points, gave:

  ============================================  ========  ========
  Grid                                          VDD       VSS
  ============================================  ========  ========
  M5, M6 every 5.4 um, M7 every 10.8 um         2.56%     2.44%
  and M5 every 1.08 um over the macros          1.92%     n.m.
  and M6 every 2.7 um, M7 every 5.4 um          1.03%     1.09%
  and M5 every 0.54 um over the macros          0.95%     0.97%
  and M7 every 2.7 um (as built)                0.73%     0.70%
  ============================================  ========  ========

  The feed points are generated from the M7 straps by
  ``scripts/power_sources.py``, which CI runs against the floorplan.

Clean build A
=============

Synthesis gave 76,640 cells. Placement met cclk setup by +19.7 ps with ideal
clocks. Global routing had no overflow (M3 44%, M2 33%) and detailed routing
took 62 minutes on 12 threads (peak 32 GB), ending with no violation. The
sign-off run ended with::

    SIGNOFF FAIL dendera_tap (not signed off): 21 passed; failed: rtl, crossings,
    routing, ir, slack, clocks, electrical, record

Five of those eight fail only because a pending row had nothing left under it:
shift-mode removal and hold, the port buffers, the static drop (VDD 0.949%,
VSS 0.720% against 1%), the M4 spacing markers and the record. Timing passed in
both modes at every corner, setup by +6.8 ps at SS (``u_tracker.copy_load`` to
``u_tracker.entry_slot[62][1]``) and hold by +4.3 ps at FF (``scan_in[13]`` to
``u_fwd1_rx.match_found[31]``, functional mode). The new misses were:

* Clock slew. Eight clock pins reached 77.6 ps at TT against 60 ps::

      fail slew/func/TT: 77.648 ps (at most 60), u_pclk_rst_sync.stage1$_DFF_PN0_/CLK; 8 of 11403 pins over

  The pclk reset synchronizer sits at the north edge beside its reset pin, and
  the tree hung it on a leaf whose other loads lie 50 um south (84 um of
  half-perimeter). The tree step now gives each reset synchronizer a copy of
  its leaf buffer beside it, fed from the same input.
* Crossings. The synchronized registers now carry the names of the ports and
  top-level nets that they drive (``dk_aligned``,
  ``u_fwd0_eb.u_write_pointer_sync.d``), so the entries, written against the old
  names, matched nothing. They were renamed, with unchanged schemes, and the
  check passes on clean build B's placed netlist.
* Slew. Six pins of one net behind a BUFx10 reach 321 ps at FF against 320 ps,
  although repair ran with a 20% margin on the global routes.
* Routing. One M2 corner-spacing marker between a clock leaf and a signal net.
* RTL match. 138 of 11,387 registers differ or have no partner. The causes,
  found on trial netlists: synthesis merged equal registers of different units
  (``ew_valid`` and ``writing`` of each lane receiver, a Gray top bit and the
  binary one) and moved the GF inverse's norm register behind its table
  (``memory_dff``). Synthesis now keeps every register until it is mapped and
  merges none into a table's read port. A trial netlist with both changes left
  2 differing registers and 3 without a partner, all bit 15 of a reverse tag,
  which is constant.

The project's own scripts on clean build A passed, except the netlist run of
the release latency, which finds no net for the ready and conflict probes
(synthesis does not keep those combinational nets). The RTL run passes.

Clean build C
=============

``make signoff`` took 4,674 s to GDS on 12 threads (detailed routing 3,156 s,
peak 32 GB) and 786 s of sign-off. Synthesis gave 76,447 cells. Detailed
routing ended with no violation. The run ended with::

    SIGNOFF FAIL dendera_tap (not signed off): 25 passed; failed: slack, record;
    open: rtl

``record`` failed only because the clone held no recorded figures. Clock slew
(42.9 ps at TT against 60), electrical slew (299 ps at SS against 320), routing
(0 violations), crossings, static drop (VDD 0.68%, VSS 0.72%), DRC and LVS all
passed: the fixes listed for clean build A closed their misses. With the two
timing misses added to ``signoff/pending``, a second full run of the same
database with ``--record`` ended::

    SIGNOFF OPEN dendera_tap (not signed off): 25 passed; open: rtl, slack

Worst paths, from sign-off's timing of clean build C (slack in ps):

======  ======  ========  ===========================================================
Mode    Corner  Check     Worst path
======  ======  ========  ===========================================================
func    SS      setup     -26.1, ``u_fwd_decoder.mem_read_slot[1]`` to ``u_fwd_decoder.u_core.fix_mask[60]``
func    TT      setup     +174.5, ``rec_ready`` to ``rec_data[20]``
func    FF      setup     +242.6, ``rec_ready`` to ``rec_data[20]``
func    SS      hold      +4.4, ``scan_in[14]`` to ``u_rev_rx.pin_data[28]`` SI
func    TT      hold      +1.1, same path
func    FF      hold      -4.6, same path
shift   SS      setup     +4,850, ``cclk_rst_n`` to ``u_tracker.group_first[7][7]``
shift   SS      hold      +23.4, ``release_timeout[10]`` to ``u_regs.snapshot_response[12]`` SI
shift   TT      hold      +13.9, same path
shift   FF      hold      +5.4, ``u_regs.u_core_config.u_request_sync.sync_stage1`` to ``fwd0_er_block_drop`` SI
shift   FF      removal   +22.7, ``cclk_rst_n`` to ``u_cclk_rst_sync.stage2``
======  ======  ========  ===========================================================

The misses, each a row of ``signoff/pending``:

* Setup at SS::

      fail setup/func/SS: -0.026061 ns (at least 0), u_fwd_decoder.mem_read_slot[1]$_SDFFE_PN0P_/QN
      to u_fwd_decoder.u_core.fix_mask[60]$_DFF_P_/D; 40 of 23956 endpoints miss, by 0.3483 ns in all

  The read-slot register drives 165 loads through a BUFx10, a BUFx16f and a
  BUFx6f: 246 ps from its clock pin to the first gate of the correction logic.
  The flow met setup on global routes; the routed wires took it back.
* Hold at FF, -4.6 ps on ``scan_in[14]`` to ``u_rev_rx.pin_data[28]`` SI, one
  endpoint, against the flow's 10 ps margin on global routes.
* RTL match, 2 registers, as in ``signoff/pending``.

The project's own scripts passed on clean build C, except the netlist run of
the release latency (no net for its probes): Gray buses (44 ps worst skew,
334 ps worst delay, SS), clock trees (cclk 247 to 345 ps, skew 57 ps at SS),
scan flush (16 chains, 11,421 flops), SLVT share 2.8%, utilization 53.9%,
floorplan checks, feed points and the four-state simulations.

ECO stage
=========

``make eco`` (``flow/eco.tcl``) reads the routed database with its SPEF for
each corner, repairs slew, setup and hold, legalises only new and resized
cells, and takes the wires off each net whose pins changed. On clean build C
its own timing read -26.1 ps setup and -3.2 ps hold before, and +12.7 ps and
+7.2 ps after repair (10 resized cells, 1 clone, 12 hold buffers, 181 nets to
route again). Its detailed route has not finished: the first run, on 12
threads beside a sign-off run, was killed for memory at 33 GB; the second, on
8 threads, stopped in its second pass with::

    [ERROR DRT-1231] Pin reg_rdata\[4\]$_SDFF_PN0_/SI does not have access point

The next step is to take the wires off the nets at such pins as well, and to
route again; no ECO result has been signed off.
