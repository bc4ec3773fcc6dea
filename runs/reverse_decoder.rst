=====================================
Reverse decoder latency and capacity
=====================================

Two faults of release 1.1 lay in the reverse decoder. A verdict could overtake
the copy it answers, and the reverse path took corrected blocks at less than
the requirements' 4 bytes a core cycle. Commit d34eb3f mended both, the second
with four codeword slots in a ``fakeregfile_128x64``, and the block was laid
out for it (run M, then run N from the clock tree). Sign-off could not run its
power and drop checks on that block, and the requirements give the reverse FEC
delay as a 1R1W 64x64, so commit afb2efe returned the reverse decoder to two
slots in the 64x64 and kept the first repair. The reverse capacity is now a
listed miss, and the block was laid out again from synthesis (run O).

Faults
======

A copy in a forward block that needs correction could reach the tracker after
its own ACK. The forward decoder reads a corrected block out of its delay
memory only after RiBM and the Chien search, 93 cycles after the block's last
word at N = 4, while a clean reverse block left 7 cycles after its last word.
An ACK in a clean reverse block that ended 29 to 51 ns after the copy's block
therefore overtook the copy, the entry became ACKED_MISSING, and the accepted
packet left as a missing record while the copy counted in ``STALE``. The new
testbench run ``verdict_order`` sweeps these placements. On commit 461d42f at
N = 4 it failed::

    [1904.099 ns] ERROR missing record for sequence 3 (count 1) covers 1 packets expected delivered, ...
    (the same for 16 more numbers, the ACK in R[52] to R[59], the reverse block
    ending 17.8 to 47.8 ns after the forward block)
    [20317.700 ns] ERROR register 40 read 00000011, expected 0 to 0   (STALE)
    [20377.700 ns] ERROR register 48 read 00000011, expected 0 to 0   (MISSING)

At N = 8 the same run passed on 461d42f, with the verdict at least 3.6 ns after
its copy.

The reverse path took blocks that need correction at about 1.8 bytes a core
cycle, against the requirements' 4 bytes. Its two delay slots of 64 words each
held a corrected block for RiBM, 64 cycles of search and 60 output words, longer
than two block times at one word a cycle. The new run ``rev_capacity`` offers
4 GB/s on the reverse lane (1 GHz) with 1 to 7 symbol errors in each of 160
blocks. On 461d42f, ``make rev-capacity`` counted 2,141.9 MB/s, with 80 of the
160 blocks dropped.

Fix
===

Commit d34eb3f:

- ``tap_rs_decoder_core`` takes ``CLEAN_WAIT``. The reverse decoder sets it to
  86, so a clean block's slot becomes ready 86 cycles after its syndromes, and
  every reverse block leaves 93 cycles after its last word, the forward
  decoder's longest (93, 81, 72, 66 and 61 cycles at N = 4 to 8). The forward
  decoder keeps ``CLEAN_WAIT`` at 0.
- The reverse decoder has four slots in a ``fakeregfile_128x64``, in place of
  two in a ``fakeregfile_64x64``.

A version with the wait and two slots was also tried, since it kept the
memory. Its decoder unit test failed, 208 of 311 reverse blocks: clean blocks
back to back at one word a cycle were dropped, which release 1.1 had carried.
It was not laid out then. It is the design of commit afb2efe (see Return to
the 64x64).

The wait lengthens the verdict path for a clean reverse block to that of a
corrected one, so the far-end turnaround that the block tolerates is now set
by the longest verdict path (154 ns, the last payload word) and the shortest
copy path (20 ns, a clean block's first payload word): 140 ns with 6 ns of
margin, where the specification gave 30 ns, a figure that held only for clean
reverse blocks. With the model's far end at 30 ns the runs ``verdicts`` and
``backpressure`` failed on d34eb3f (a retransmission applied before its NAK);
they and ``outage`` were generated again at 140 ns (commit 2819d05).

Outline
=======

Synthesis gave 78,874 cells against run L's 76,843, and 11,511 um2 of cells
with the scan flops swapped in against 11,240, with 6,707 um2 of macros. In
the core fixed at RTL freeze (148.176 x 222.48 um) that is 55.3%, outside the
54% target with one point of tolerance, and the die area is locked at
34,600 um2 at most, against 34,586 used. The core margin therefore went from
eight rows (2.16 um) to four (1.08 um), and the core to 150.336 x 224.64 um in
the same die of 152.496 x 226.80 um: 54.0% at the floorplan
(``make utilization``).

The first placement with that core failed ``make flow-check``::

    FAIL keep-outs: u_reorder_buffer.g_bank\[0\].u_bank.u_macro outside the core; u_reorder_buffer.g_bank\[4\].u_bank.u_macro outside the core

``place_macro`` had moved the north banks from y = 183.720 to 183.744 um, onto
the M4 track grid, which counts from the die's origin: 2.16 um is a multiple
of the 48 nm track pitch, and 1.08 um is not. The macro placement now takes
the north row down onto the grid (183.696 um), and the check passed.

Run M
=====

Run M is ``make signoff THREADS=12`` in the project's checkout. Synthesis ran on
the RTL of d34eb3f, the floorplan to detailed routing on the inputs of
a205824, and the final report and ECO stage on those of the commit that
follows them (the ECO stage's orientation step). No stage was started twice on
the same inputs, but the run is not a clean build of one commit in a fresh
clone.

======================================  ===========  ===================================
Stage                                   Time         Result
======================================  ===========  ===================================
synthesis                               about 9 min  78,874 cells
floorplan and placement                 about 14     cclk setup +47.2 ps at SS with
                                        min          ideal clocks (run L: +27.0);
                                                     ``make flow-check`` 8 of 8,
                                                     ``make early`` PASS
clock tree and its repair               about 20     setup +11.7 ps against the flow's
                                        min          10 ps margin, 3,303 hold buffers
global route with repair                about 12     no overflow, 660,664 um of wire,
                                        min          setup +11.0 ps
detailed route                          96 min       21,635, 2,600, 1,733, 62, ..., 9, 0
                                                     violations, peak 30.7 GB
final report                            3 min        stopped: PSM-0069, VDD of
                                                     ``u_cclk_mux.u_mux`` unconnected
======================================  ===========  ===================================

Detailed routing took twice run L's 49 minutes, with about as many violations
after its first pass (21,121 in run L).

The final report stopped on the power grid::

    [WARNING PSM-0038] Unconnected shape on net VDD at (148.122um, 118.791um) - (148.662um, 118.809um), layer: M1.
    [WARNING PSM-0039] Unconnected instance u_cclk_mux.u_mux/VDD at location (148.392um, 118.800um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

``flow/clock_build.tcl`` fixes the cclk mux beside its pin with ``setLocation``
and leaves its orientation as placement gave it. The pin's row in this
floorplan has the other orientation, so the mux's supply pins lay on the wrong
rails, and detailed placement never moves a FIRM cell. In run L the
orientations happened to agree. The ECO stage now turns a FIRM cell to its
row's orientation and routes its nets again, and the report before the ECO
stage leaves the drop analysis out; sign-off's ``ir`` check and the ECO stage's
report analyse the grid.

The ECO stage's first try stopped at ``setOrient`` (ODB-0360: a FIRM instance
cannot be turned); the stage now sets the cell PLACED around the turn. On the
routed block it read::

    eco: before
    worst slack max -11.3
    worst slack min -3.8
    tns max -31.5
    _106753_/A                            320.0  348.9  -28.9 (VIOLATED)
    eco: 1 flavour swaps for slew, 40 pins still over 304.0 ps, 34 over 320 ps
    eco: 69 flavour swaps for hold, 5 endpoints still under 10 ps
    eco: 1 fixed cells in a row of the other orientation
    eco: u_cclk_mux.u_mux turned to MX
    eco: 5 new or resized cells
    eco: 17 nets to route again

Setup at SS was -11.3 ps and slew 348.9 ps (limit 320) on the routed block
before the ECO stage, where run L's routed block met both.

The worst setup paths of the routed block, read from its final SPEF at SS with
the flow's constraints (an ``openroad`` session outside the flow), all end at
one tracker entry's slot register and start at the pending queue's valid bit::

    u_tracker.pend_valid[0] -> u_tracker.entry_slot[6][3]   -11.28 ps
    u_tracker.pend_valid[0] -> u_tracker.entry_slot[6][0]   -10.87 ps
    u_tracker.pend_valid[0] -> u_tracker.entry_slot[6][6]    -8.46 ps
    u_tracker.pend_valid[0] -> u_tracker.entry_slot[6][5]    -0.93 ps

The path is launched 270 ps after the pin and captured 229 ps after it, and
two one-drive gates on loaded nets take most of it (``NAND2x1`` at 186 ps of
slew, ``AND3x1`` at 197 ps and 159 ps of delay). Upsizing those two drivers is
the first fix to try in the ECO stage; the stage's own ``repair_timing`` had
made five changes when this record was written.

Run N
=====

Run N lays out the same RTL (d34eb3f) again from the clock tree, in the same
checkout, with three changes to the flow:

- ``flow/clock_build.tcl`` places each cell that it creates or moves in the
  orientation of its row. The cclk mux now stands MX, its row's orientation,
  where run M left it R0 (commit 94fca08).
- The global-route repair splits nets with more than 100 loads
  (``set_max_fanout 100`` in ``flow/pre_global_route.tcl``). Run M's slew
  misses were all on one net, the lane 1 elastic buffer's read select
  (``net8445``, a ``BUFx10`` from ``u_fwd1_eb.read_pointer[1]`` with 112
  loads): its far loads saw 349 ps extracted, where the placement estimate of
  the same net gave 160 ps, so no slew margin at global route reaches it. Three
  nets had more than 100 loads, and the repair split them (3 fanout
  violations, 73 buffers in 29 nets against 51 in 26 in run M).
- The ECO stage repairs setup by flavour swaps on the worst paths
  (``swap_for_setup`` in ``flow/eco_swap.tcl``), and adds cells only for a
  hold miss of more than 1 ps in the flow's view (``ECO_HOLD_FLOOR`` = -1,
  commit e79db37).

Synthesis, the floorplan and placement are run M's (the same files). Each
stage from the clock tree on ran once on these inputs at 12 threads:

======================================  ===========  ===================================
Stage                                   Time         Result
======================================  ===========  ===================================
clock tree and its repair               18 min       as run M: setup +11.7 ps against
                                                     the flow's 10 ps margin, 3,303 hold
                                                     buffers
global route with repair                17 min       no overflow, setup +11.0 ps,
                                                     134 hold buffers
detailed route                          88 min       21,663, 2,510, 1,795, 57, 13, 13, 0
                                                     violations, peak 32.6 GB (pin
                                                     access 9 min)
fill, final report, GDS                 about 5 min  6_final.odb
ECO stage with its report and GDS       about 17     1 swap for setup, 64 for hold, no
                                        min          cell added, no wire changed
======================================  ===========  ===================================

Detailed routing ran beside a CI run of commit 94fca08 (at nice 10).

The ECO stage read the routed block with its SPEF at both corners::

    eco: before
    worst slack max -9.9
    worst slack min -2.7
    tns max -25.5
    eco: _124509_ AND3x1_ASAP7_75t_R to AND3x1_ASAP7_75t_L, setup at u_tracker.entry_slot[6][3]$_DFFE_PP_/D -9.9 to 31.6 ps
    eco: 0 flavour swaps for slew, 0 pins still over 304.0 ps, 0 over 320 ps
    eco: 64 flavour swaps for hold, 5 endpoints still under 10 ps
    eco: after flavour swaps
    worst slack max 14.8
    worst slack min 0.0
    tns max 0.0
    eco: 0 pins over 320 ps, 0 endpoints under -1 ps of hold, setup met
    eco: no cell added or moved, the routed wires stand

The setup misses were run M's: ``u_tracker.pend_valid[0]`` to
``u_tracker.entry_slot[6][*]``, and the one swap is the ``AND3x1`` on that path
that run M's reading had named. The line printed after the setup swaps in the
log (``worst setup -2309.7 ps``) came from ``sta::worst_slack_cmd`` read between
swaps and is wrong; the stage's report after the swaps, above, gives +14.8 ps,
and the script now prints the worst path's slack there. The five endpoints
under the 10 ps hold margin are port paths, whose flow view carries the 10 ps
port margin: ``u_frame_parser.vd_seq[2]`` SI at 0.0 ps, ``u_fwd1_rx.position[4]``
SI at +1.8 ps (``scan_in[13]``), ``rb_data[31]`` SI at +7.8 ps, and
``u_regs.scratch[8]`` and ``u_regs.timeout[8]`` at +9.4 and +9.8 ps. The final
report's drop analysis, now run on the ECO result, read 0.33% on VDD and on VSS
with every shape connected.

The ECO stage took five tries on run N's routed block, each from the same
database:

1. The resizer's flavour swaps for setup crash outside an incremental global
   route (``GlobalRouter::addDirtyNet``, seen first on run M's block), so the
   stage opened one for them: they met setup with one swap. With the floor of
   3 ps it then wanted hold buffers at the two scan inputs, and
   ``repair_design`` in the branch that adds cells stopped on the swapped
   cell's partial global route (RSZ-0074). The floor became -1 ps.
2. With the swaps moved into that branch, ahead of ``repair_design``: the same
   stop.
3. With ``repair_design`` ahead of the swaps, the stage met setup, added no
   cell and stopped on its own check: ``design_is_routed`` failed, since the
   end of the incremental global route had taken the wires off the swapped
   cell's nets.
4. ``swap_for_setup`` (``replace_cell``, as the slew and hold swaps do) read a
   timing path after a swap had invalidated it, and ``openroad`` aborted.
5. With the path's pins read out first, the stage ran to the end as above.

Sign-off of run N
-----------------

``signoff run signoff/dendera_tap.toml -D results=<eco> --record -j 8`` on
run N's ECO result, in the same checkout, beside the target scripts and the
views (3,112 s). It ended::

    ERROR power        0 of 1 items passed, 1740 s
            error run: power.macro_mw: fakeregfile_64x64 must be a macro of the layout, with a power above zero
    ERROR ir           0 of 1 items passed, 1740 s
            error run: power.macro_mw: fakeregfile_64x64 must be a macro of the layout, with a power above zero
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL dendera_tap (not signed off): 26 passed; failed: power, ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed: lock, placement, size, structure, design, grid,
equiv, crossings, bench, electrical, parasitics, slack, corners, coverage,
lvs, macros, rtl, exceptions, constrained, clocks, sdc, routing (0 of 81,237
nets open, 0 violations), gatesim, drc, mutants and goals. The locked limits
give macro power per macro name for the drop analysis, and they name the
``fakeregfile_64x64`` of the requirements' reverse FEC delay, which the RTL of
d34eb3f replaced by a ``fakeregfile_128x64`` for the reverse capacity. Both
checks stand in ``signoff/pending``. ``runs/signoff.csv`` now holds run N's
figures, and no power figure, since the power check did not run.

Worst paths (slack in ps, sign-off):

======  ======  ========  ==================================================================
Mode    Corner  Check     Worst path
======  ======  ========  ==================================================================
func    SS      setup     +14.8, ``u_tracker.rp_view_state[2]`` to ``u_tracker.rp_view_slot[6]``
func    TT      setup     +142.7, ``rec_ready`` to ``rec_data[14]``
func    FF      setup     +206.2, ``rec_ready`` to ``rec_data[14]``
func    SS      hold      +28.8, ``scan_in[13]`` to ``u_fwd1_rx.position[4]`` SI
func    TT      hold      +17.5, ``u_record_out.fifo_entry[0][65]`` to ``fifo_entry[2][65]`` SI
func    FF      hold      +9.9, ``u_rev_decoder.u_core.fill_slot[1]`` to the delay memory's ``waddr_in[6]``
shift   SS      setup     +4,793.9, ``cclk_rst_n`` to ``u_tracker.entry_slot[21][3]``
shift   SS      removal   +19.5, ``pclk_rst_n`` to ``u_pclk_rst_sync.stage1``
shift   FF      hold      +9.9, as func FF
======  ======  ========  ==================================================================

Slew was at most 270.2 ps at SS (limit 320), clock slew 55.8 ps at TT (limit
60) and capacitance 14.7 fF at FF (limit 23.0). Sign-off counted 78,861 cells
in the synthesized netlist, 80,341 placed cells, 12,046.9 um2 of cells and
510,436 um of wire.

The target scripts on the ECO result (``make -k`` of every target but
``port-hold``, which reads the sign-off folder and ran after it) all passed:

- ``xprop`` and ``xprop-netlist``: no unknown output after reset;
- ``latency`` and ``latency-netlist``: 4 cycles over 1,996 free releases;
- ``utilization``: 54.0% at the floorplan;
- ``gray-bus``: 105 to 390 ps a bit at SS (launch clock pin to D), 60 ps of skew at most
  (``u_fwd0_eb.u_read_pointer_sync``);
- ``clock-tree``: cclk 207 to 282 ps at SS and 149 to 203 ps at FF, skew 39
  and 28 ps; fck0 199, fck1 187, rck 204 and pclk 218 ps latest at SS;
- ``scan-flush``: 16 chains, 12,031 flops;
- ``slvt``: 1.5% (1,216 of 80,341 cells);
- ``flow-check``: 8 of 8;
- ``power-sources``: 550 VDD and 560 VSS feed points.

``make port-hold`` (sign-off's FF parasitics, after the sign-off run) passed:
153 input ports with hold paths in functional mode, worst +11.8 ps at
``scan_in[13]``, and 158 in shift mode, worst +10.3 ps at ``scan_in[10]`` (to
``u_frame_parser.vd_seq[2]`` SI), against the port margin of 10 ps. These are
the two paths that the ECO stage's old floor of 3 ps would have buffered.

``make views`` wrote 17 files and the manifest from the ECO result (its
manifest names the commit as e79db37 with uncommitted changes, which were this
record, the README and ``signoff/pending``), and ``make views-check`` passed::

    func  ss        293   451     436  585 slacks, worst +0.00 ps at reg_wdata[8] late; the models' context +37.5 ps at reg_wdata[8] late
    shift ss        289   449     446  582 slacks, worst -0.00 ps at scan_out[8] early; the models' context +43.0 ps at fwd0_data[17] late
    func  ff        293   451     436  585 slacks, worst +0.00 ps at fwd0_data[31] late; the models' context +15.1 ps at reg_wdata[7] late
    shift ff        289   449     446  582 slacks, worst -0.00 ps at reg_wdata[24] early; the models' context -21.3 ps at rec_data[57] late
    PASS views read-back (models within 3.0 ps of flat timing, block's constraints within 0.5 ps of the mode's own, func ss, shift ss, func ff, shift ff)

The models differ from flat timing by at most 0.3 ps (late clock-to-output of
``scan_out[7]``, FF) with ideal ports.

``make clock-power`` was not run: it reads sign-off's power run, which did not
run.

The layout picture ``runs/final.png`` is now drawn from run N's ECO result
(``scripts/flow_image.py build/flow/results/asap7/dendera_tap/eco/6_final.odb``).

Return to the 64x64
===================

Commit afb2efe sets the reverse decoder back to ``SLOT_BITS`` 1 in
``tap_regfile_64x64`` and keeps ``CLEAN_WAIT`` 86, so every reverse block still
leaves 93 cycles after its last word. The flow settings, constraints, macro
placement, flow check, design files and sign-off configurations name
``fakeregfile_64x64`` again. Commit 46f8a77 returns the core to the one fixed
at RTL freeze (148.176 x 222.48 um, margin 2.16 um), since the four-row margin
served only the four slots. The cells (11,270 um2) and macros (6,660 um2) fill
54.4% of it at the floorplan.

Commit 0962297 lets the decoder unit test drop clean reverse blocks sent back
to back at full rate, as it already let it drop corrected ones, because two
slots cannot hold clean blocks for a corrected block's latency at that rate.
``make unit`` then passed 6 of 6 configurations. The reverse decoder passed 311
checks, took 12 of 24 clean blocks (122 cycles a block) and 20 of 40 corrected
blocks (125 cycles a block) sent back to back, and dropped none at the lane
rate or with random gaps. Every block that left was correct.

``make rev-capacity`` on afb2efe::

    rev capacity: 86 blocks taken (80 corrected) and 88 dropped from 1000.0 to 12167.7 ns, 0 reverse frames dropped, bench FAIL (run 1.4 s)
    FAIL rev capacity: 2002.2 MB/s carried, under 3960, of 4000.0 offered, 88 blocks dropped, bench FAIL

A slot is held from a block's first word to its last read, about
64 + 93 + 60 = 217 cycles at one word a cycle, and at 4 bytes a core cycle a
block comes every 64 cycles, so the two slots take every second block. The
miss stands in ``signoff/pending`` under ``rev-capacity``, and CI counts the
check as a listed miss when it fails on its carried rate. ``make
rev-capacity-fault``, which ran the check on a two-slot copy of the RTL, is
gone, since the design itself is now that case. A verdict held for the
corrected latency outside the delay memory, or a decoder that lets the next
codeword write behind the read, might carry the capacity in the 64x64; neither
was tried.

On commit 0962297 ``make test`` (lock, design, bench with 20 of 20 runs,
mutants and coverage), ``make test-n8`` (lock, design and bench), ``make
xprop``, ``make latency`` (4 cycles) and ``make interface-check`` passed. A
temporary probe on the tracker's inputs in bench run ``verdict_order`` (not
committed) read the copy and verdict latencies of the specification's Decode
latency table again at N = 4 and 8. Every figure agreed to the rounded
nanosecond, and a verdict reached the tracker at least 51.562 ns after its own
copy at N = 4 and 80.010 ns at N = 8, as on d34eb3f. The longest verdict path
read 154.037 ns and the shortest copy path 20.288 ns, so the margin against
the 140 ns turnaround is 6.25 ns. Three cells of that table have no copy in
``verdict_order`` and are the run's other word of the same kind of block moved
by 28 cycles, which the table now marks.

Sign-off and CI build the bench at N = 4 and 8 only. The bench was also built
as sign-off builds it with ``TAP_FWD_RS_SYMBOLS`` at 5, 6 and 7 (not committed)
and ran ``verdict_order`` on 6545135. All three ended ``BENCH PASS`` with
``STALE`` and ``MISSING`` at 0, and a verdict reached the tracker at least
62.2, 70.2 and 75.6 ns after its own copy. The gap grows with N because the
verdicts stay where they are and a corrected forward copy moves earlier by the
shorter Chien search (ceil(256/N) cycles).

Run O
=====

Run O is ``make final THREADS=12`` and then ``make eco THREADS=12`` in a fresh
clone of commit 0962297 with an empty ``build/``, alone on the machine but for
a CI run at nice 10 (commit 6545135) during the clock tree, global route and
the first half of detailed routing. Every stage ran once:

======================================  ===========  ===================================
Stage                                   Time         Result
======================================  ===========  ===================================
synthesis                               8 min        77,158 cells
floorplan and placement                 14 min       54.4% at the floorplan;
                                                     ``make flow-check`` 8 of 8
clock tree and its repair               10 min       setup +11.1 ps against the flow's
                                                     10 ps margin, 2,974 hold buffers
global route with repair                13 min       no overflow, 644,817 um of wire,
                                                     setup +12.3 ps, 187 hold buffers
detailed route                          82 min       12,955, 2,407, 1,663, 34, 7, 7, 0
                                                     violations, peak 31.8 GB
fill, final report, GDS                 4 min        6_final.odb
ECO stage with its report and GDS       12 min       2 swaps for setup, 46 for hold, no
                                                     cell added, no wire changed
======================================  ===========  ===================================

The ECO stage read::

    eco: before
    worst slack max -8.1
    worst slack min 3.8
    tns max -9.9
    eco: _097938_ INVx1_ASAP7_75t_R to INVx1_ASAP7_75t_L, setup at u_tracker.forced$_SDFF_PN0_/D -8.1 to 24.4 ps
    eco: _133456_ AO22x1_ASAP7_75t_R to AO22x1_ASAP7_75t_L, setup at u_tracker.target_copy$_DFF_P_/D -0.6 to 16.9 ps
    eco: 2 flavour swaps for setup, worst setup 11.7 ps
    eco: 0 flavour swaps for slew, 0 pins still over 304.0 ps, 0 over 320 ps
    eco: 92 endpoints under 10 ps of hold
    eco: 46 flavour swaps for hold, 2 endpoints still under 10 ps
    eco: hold at u_regs.u_rev_config.request_data[6]$_DFF_P_/SI stays at 6.2 ps
    eco: hold at u_rev_rx.pin_data[26]$_DFF_P_/SI stays at 7.6 ps
    eco: after flavour swaps
    worst slack max 11.7
    worst slack min 6.2
    tns max 0.0
    eco: no cell added or moved, the routed wires stand

The two endpoints under 10 ps are scan-input paths (``scan_in[15]`` and
``scan_in[14]``), whose flow view carries the 10 ps port margin. The final
report's drop analysis read 0.38%.

Sign-off of run O
-----------------

``signoff run signoff/dendera_tap.toml -D results=<eco> --record -j 8`` on
run O's ECO result, in the project's checkout at commit 6545135 with this
record's changes, ended::

    FAIL  power        8 of 9 items passed, 1009 s
            fail pending/run: nothing fails under the pending row dendera_tap:power:run: remove the row
    FAIL  ir           2 of 3 items passed, 1392 s
            fail pending/run: nothing fails under the pending row dendera_tap:ir:run: remove the row
    SIGNOFF FAIL dendera_tap (not signed off): 26 passed; failed: power, ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

Both checks ran and passed every item of their own (87.05 mW on the workload
at TT; drop 0.676% on VDD and 0.719% on VSS against 1%, worst at the reverse
descriptor FIFO's macro), and failed only on their rows in
``signoff/pending``, which named run N's stop. The rows were removed, and the
second run, ``--record -j 12`` on the same result, ended::

    PASS  power        8 of 8 items passed, 1027 s
    PASS  ir           2 of 2 items passed, 1232 s
    SIGNOFF PASS dendera_tap: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are the same as the first run's, and ``runs/signoff.csv`` holds
them (power 87.049 mW).

Worst paths (slack in ps, sign-off):

======  ======  ========  ==================================================================
Mode    Corner  Check     Worst path
======  ======  ========  ==================================================================
func    SS      setup     +10.3, ``rec_ready`` to ``rec_data[19]``
func    TT      setup     +107.8, ``rec_ready`` to ``rec_data[19]``
func    FF      setup     +156.1, ``rec_ready`` to ``rec_data[16]``
func    SS      hold      +30.3, ``rev_ew_data[20]`` to ``u_rev_eb.entry[3][20]``
func    TT      hold      +18.1, ``u_frame_parser.word_data[4]`` to ``word_data[23]`` SI
func    FF      hold      +10.0, ``rds_data[31]`` to ``u_rev_decoder.mem_write_data[31]``
shift   SS      setup     +4,783.2, ``cclk_rst_n`` to ``u_tracker.entry_slot[10][1]``
shift   FF      removal   +17.5, ``cclk_rst_n`` to ``u_cclk_rst_sync.stage1``
shift   FF      hold      +10.0, as func FF
======  ======  ========  ==================================================================

Slew was at most 285.1 ps at SS (limit 320), clock slew 27.0 ps at TT (limit
60) and capacitance 15.5 fF at FF (limit 23.0). Routing had 0 of 79,368 signal
nets open and 0 violations. The mutants caught 28 of 30 (control 19 of 20).

The target scripts on the ECO result, in the clone, all passed:

- ``xprop`` and ``xprop-netlist``: no unknown output after reset;
- ``latency`` and ``latency-netlist``: 4 cycles over 1,996 free releases;
- ``utilization``: 54.4% at the floorplan;
- ``gray-bus``: 106 to 362 ps a bit at SS, 38 ps of skew at most
  (``u_rev_eb.u_read_pointer_sync``);
- ``clock-tree``: cclk 202 to 277 ps at SS and 143 to 202 ps at FF, skew 37
  and 33 ps; fck0 192, fck1 195, rck 196 and pclk 223 ps latest at SS;
- ``scan-flush``: 16 chains, 11,709 flops;
- ``slvt``: 1.5% (1,170 of 78,472 cells);
- ``flow-check``: 8 of 8;
- ``power-sources``: the feed points match the floorplan's M7 straps.

``make port-hold`` on the first sign-off run's folder passed: 153 input ports
with hold paths in functional mode, worst +15.7 ps at ``scan_in[15]`` (to
``u_regs.u_rev_config.request_data[6]`` SI), and 158 in shift mode, worst
+17.5 ps at ``cclk_rst_n``, against the port margin of 10 ps.

``make views`` and ``make views-check`` passed in the clone; the models are
within 0.2 ps of flat timing (late clock-to-output of ``scan_out[15]``, shift
SS) with ideal ports, and the block SDC agrees with each mode's own
constraints within 0.5 ps.

``make clock-power`` on the second run's power run passed::

    PASS clock power: clock network 62.973 mW of 87.049 mW (72.3%)

The layout picture ``runs/final.png`` is now drawn from run O's ECO result.

Open
====

- The reverse capacity is a listed miss (see Return to the 64x64).
- Run M's ECO stage, whose incremental route did not converge, was stopped and
  replaced by run N; run M has no ECO result. Run N's block, with the four
  slots, is superseded by run O.
