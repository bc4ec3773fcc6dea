==============
Closure runs
==============

These runs follow clean build C of :doc:`full_pass`. All of them use the
outline fixed at RTL freeze (a 148.176 x 222.48 um core, 152.496 x 226.8 um
die), set by ``TAP_CORE_WIDTH`` and ``TAP_CORE_HEIGHT`` in the flow settings.

Run D: the old RTL on the fixed outline
=======================================

Run D took the RTL of clean build C through the flow on 12 threads, to give a
routed database for the ECO stage and for the global-route to routed
comparison. Placement and global route finished. Global route's repair started
from -65.1 ps at ``u_fwd_decoder.u_core.fix_mask[60]`` (255 endpoints) and
ended at +10.1 ps, its margin. Detailed routing ran beside run E, the bench
runs and a CI run, with a load of 13 to 16 on 15 cores. Its first pass took
52 minutes and ended with 18,481 violations, and after 11 minutes the second
pass was 30% through. At that pace it would still have been routing when run F
reached detailed routing, and two routers at 29 GB each do not fit in 48 GB.
Run D was stopped there, so it gave no routed figures.

Run E: the new read side, through global route
==============================================

Run E took commit 9ad9c80 (the read side's own error table, see
:doc:`read_slot`) through global route on 4 threads. Its figures are in
:doc:`read_slot`. Global route's repair started from -37.5 ps at
``u_tracker.copy_freed`` (47 endpoints) and ended at +10.4 ps.

Its clock tree, measured by ``scripts/clock_tree.py`` with parasitics estimated
from placement, put cclk's registers 166 to 246 ps from the pin at SS, and 1,143
of the 9,936 registers lie within 10 ps of the latest. The latest arrival is
therefore set by the bulk of the tree, not by a few far sinks. The tree builder
put 32 delay buffers on cclk to balance the gated branches (``CTS-0036``), and
the latest path runs through two of them (76 ps) ahead of its clock gate::

     1   16.0   74.2   41.8   41.8 ^ cclk (in)
     2    3.9   36.5   34.9   76.7 ^ u_cclk_mux.u_mux/Y (AO22x2_ASAP7_75t_SL)
     2   15.1   24.1   32.6  109.3 ^ clkbuf_0_cclk_root/Y (BUFx12_ASAP7_75t_SL)
     2   12.1   20.7   32.7  142.0 ^ clkbuf_1_0_0_cclk_root/Y (BUFx12_ASAP7_75t_SL)
     4   19.4   28.1   32.7  174.7 ^ clkbuf_2_1_0_cclk_root/Y (BUFx12_ASAP7_75t_SL)
     6   29.9   38.1   38.9  213.6 ^ delaybuf_19_cclk/Y (BUFx12_ASAP7_75t_SL)
     4   20.5   29.8   38.0  251.6 ^ delaybuf_18_cclk/Y (BUFx12_ASAP7_75t_SL)
     4   14.2   22.8   35.7  287.4 ^ clkbuf_leaf_19_cclk_root/Y (BUFx12_ASAP7_75t_SL)
     1    1.5   26.7   33.0  320.4 ^ _138585_/GCLK (ICGx1_ASAP7_75t_R)

(global-route parasitics, flow constraints, slow corner).

Every domain of run E's tree, from ``scripts/clock_tree.py`` on 4_cts.odb with
parasitics estimated from placement (rising-edge arrival from the clock port):

======  ======  =========  ======  ========  ======  ======
Corner  Clock   Registers  Macros  Earliest  Latest  Skew
======  ======  =========  ======  ========  ======  ======
SS      cclk    9,936      15      166       246     47
SS      fck0    507        0       116       166     28
SS      fck1    507        0       134       166     8
SS      rck     507        0       134       166     8
SS      pclk    246        0       134       178     18
FF      cclk    9,936      15      104       154     33
FF      fck0    507        0       70        95      14
FF      fck1    507        0       81        97      2
FF      rck     507        0       81        96      2
FF      pclk    246        0       79        108     16
======  ======  =========  ======  ========  ======  ======

Clean build C's tree was estimated at 165 to 256 ps for cclk at SS and measured
at 247 to 345 ps once routed, so routing added about 90 ps to every sink. That
gap, not a far sink, is what leaves 5 ps in hand. The clock wires are estimated
on M5 (``set_wire_rc -clock -layer M5``). Which layers the routed clock nets
use, and so where the 90 ps come from, has not been measured yet. Nothing of this was taken back in these
runs. A trial of the tree
builder's ``-delay_buffer_derate 0.5`` on run E's placement still inserted the
same 32 delay buffers, since that setting scales only the balancing between
macros and registers, and was stopped.

Run F: make signoff from a clean checkout (stopped in detailed routing)
======================================================================

Run F is ``make signoff THREADS=12`` in a fresh clone of commit c1d7583 with an
empty build folder, alone on the machine from detailed routing on. It gave the
same global route as run E (the flow repeats exactly at a fixed thread count):
repair from -37.5 ps to +10.4 ps of setup, 98 hold buffers, and no overflow.

Detailed routing was slow. Its first pass took 41 minutes and ended with
26,784 violations, and the second pass needed about 6 minutes for each tenth.
The router's own table shows where the violations lie::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    266      0    280      0     21      0     10      0
    EOL                  0   1201      0    415      0    147      0     14      0      0      0      0
    Metal Spacing      180    606      0   2913      0    241      0    131      0      9      0      2
    Recheck             22   4337      0   2680      0    581      0     93      0     11      0      4
    Short                0   2280     83    888     28    237     17    214      4     29      0      7
    eolKeepOut           0   6825      0   1250      0    677      0     81      0      0      0      0

About 22,000 of the 26,784 are on M2 and M3, which also carry 357 of the
515 mm of wire after the first pass. Global route had filled M2 to 33% and M3 to
44% of their capacity and left M6 and M7 under 7%, because the platform's flat
adjustment of 0.25 makes the lowest layers the cheapest.

Fix, judged at global route
---------------------------

``flow/pre_global_route.tcl`` (``PRE_GLOBAL_ROUTE_TCL``) sets the adjustment to
0.6 on M2, 0.5 on M3 and 0.15 on M4 to M7 just before global routing, so that
placement still sees the platform's figure. The trial routed run F's clock tree
database (4_cts.odb) globally with each setting, in an openroad session of its
own, and timed it on the global routes with the flow's constraints, before any
repair:

.. list-table::
   :header-rows: 1

   * - Figure
     - Platform (0.25)
     - M2 0.6, M3 0.5, M4 to M7 0.15
   * - M2 demand (usage)
     - 233,853 (33.2%)
     - 155,236 (45.0% of the reduced capacity)
   * - M3 demand (usage)
     - 404,001 (43.9%)
     - 318,515 (51.9%)
   * - M4 and M5 demand
     - 82,693 and 118,621
     - 154,363 and 194,512
   * - Overflow
     - 0
     - 0
   * - Worst setup, SS, before repair
     - -38.1 ps
     - -33.7 ps
   * - Setup TNS
     - -368.5 ps
     - -296.6 ps
   * - Worst hold, FF, before repair
     - -2.8 ps
     - -4.2 ps

The change moves a third of M2's demand and a fifth of M3's to M4 and M5 with no
overflow, and shortens the worst paths. It has not yet been taken through
detailed routing.

Run F was stopped in the second pass of detailed routing, at 30% of it with
20,521 violations, to route the same clock tree again with the new adjustment
(run G). It gave no routed database, and the ECO stage, the sign-off and the
target scripts did not run on it.

Run G: run F's clock tree routed with the new adjustment (stopped)
==================================================================

Run G took run F's clock tree database through global and detailed routing on
12 threads, alone, with commit 983c8ef's ``PRE_GLOBAL_ROUTE_TCL``. Global
route's repair started from -35.3 ps at ``_138512_/ENA`` (53 endpoints) and
ended at +10.4 ps, with 118 hold buffers and no overflow.

The first detailed-route pass again took 41 minutes, and ended with fewer
violations, about 15,400 of them on M2 and M3::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0    256      0    529      0     44      0     11      0
    EOL                  0      0    690      0    155      0    176      0     17      0      1      0      0
    Metal Spacing      179      0    395      0   1785      0    371      0    245      0     23      0     19
    Recheck             11      0   3955      0   2533      0    741      0    167      0     28      0      5
    Short                0      1    998     26    355     31    425     59    496     10     92      4     10
    eolKeepOut           0      0   5004      0    508      0    896      0    165      0     12      0      0

.. list-table::
   :header-rows: 1

   * - After the first pass
     - Run F (platform 0.25)
     - Run G (M2 0.6, M3 0.5, above 0.15)
   * - Violations
     - 26,784
     - 21,429
   * - Wire on M2 and M3
     - 357 mm of 515 mm
     - 278 mm of 517 mm
   * - Wire on M4 to M7
     - 158 mm
     - 239 mm
   * - Time of the first pass
     - 41 minutes
     - 41 minutes

The adjustment took a fifth of the violations away but not the time of the
first pass. Most of what is left is end-of-line keep-out and rechecks on M2,
next to the cells' pins, which the adjustment does not reach. Run G was stopped
at the start of its second pass, so it gave no routed database either.

Run H: make signoff from a clean checkout
=========================================

Run H is ``make signoff THREADS=12`` in a fresh clone of commit 225e9bf with an
empty build folder, alone on the machine apart from light checks. Up to the
clock tree it repeated run F exactly, and its global route repeated run G's
(118 hold buffers, no overflow).

Detailed routing finished, the first time for the current design. It took
9,254 s (peak 32 GB) and converged in seven passes::

    pass   0      1      2      3      4      5      6
    left   21,429 2,900  2,098  57     2      2      0

The first two passes, over the whole block, took 41 and 54 minutes; the later
ones took minutes. Clean build C, on the RTL before the read-side change, had
needed 3,156 s.

The routed block, timed by the ECO stage on its extracted parasitics at both
corners with the flow's constraints, had setup +5.5 ps at SS
(``u_tracker.entry_state[53][0]``), hold +0.2 ps at FF (``scan_in[13]`` to
``u_fwd1_rx.match_found[21]`` SI) and 13 slew misses, the worst 362 ps against
320 ps at the select inverters of the clock muxes, on the ``test_mode`` net.

The ECO stage then stopped in its first report::

    [ERROR STA-2204] get_property _90aa31ff49560000_p_Port ... is not an object.
    Error: eco.tcl, 46 STA-2204

``get_full_name`` was given the whole list of ``scan_in`` ports as one object.
Commit 02f22e5 names the ports one at a time, and ``make signoff`` was started
again in the same folder, so that it took the routed database as it stood and
went on with the ECO stage.

The ECO stage's second start
----------------------------

Before repair the stage reported setup +5.5 ps, hold +0.2 ps and the 13 slew
misses. It added 6 buffers on 5 slew nets, swapped one cell's Vt for setup and
inserted 117 hold buffers for the 119 endpoints under its 10 ps hold margin at
either corner, 124 changed cells in all. It then stripped the wires of 249 nets
on changed cells and of 2,447 more on the cells beside them, 2,696 nets. The
incremental detailed route's first pass took 37 minutes over the whole block,
as long as the full route's first pass, and left 6,835 violations::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    Metal Spacing      473    748      0    338      0     61      0     20
    Recheck              3    917      0    608      0    135      0     19
    Short                0    493     35    773     10    335      7    151
    eolKeepOut           0    522      0    345      0    291      0     51

It could not have finished, with sign-off, targets and views after it, in the
time that the run had left, so it was stopped at the start of its second pass, and
sign-off, the target scripts and the views were run on the routed block without
it. Two causes are visible. The neighbours' nets, stripped against a DRT-1231
stop seen once before, are nine tenths of what was routed again, and the hold
buffers lie at scan inputs all over the block, so every region has work. The
hold margin of 10 ps added 117 buffers where sign-off found one endpoint under
0 ps, by 0.8 ps. The next attempt strips only the nets of changed cells, leaves
the neighbours to the retry on DRT-1231, and repairs hold with a margin taken
from sign-off's hold against the flow's on this block (+0.2 ps in the flow and
-0.8 ps in sign-off at FF, on the same endpoint).

Sign-off of the routed block
----------------------------

``signoff run signoff/dendera_tap.toml -j 12 -D results=.../base`` on run H's
routed block, before the ECO stage (1,700 s). The clone had no lock folder
beside it, so ``lock`` was not applicable there; ``signoff lock`` passes in the
repository. The run ended::

    SIGNOFF FAIL dendera_tap (not signed off): 25 passed; failed: slack, electrical, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``rtl`` passes now, with the reverse tag's constant bits driven where the tag is
built, and so do routing (0 violations, 0 opens of 81,097 nets), DRC, LVS,
clocks, crossings, the static drop (VDD 0.677%, VSS 0.718%) and power
(87.72 mW, workload at TT). The misses:

* ``fail hold/func/FF: -0.000764 ns (at least 0), scan_in[13] to u_fwd1_rx.match_found[21]$_DFF_P_/SI``,
  one endpoint of 24,497.
* ``fail slew/func/SS: 13 pins over; worst u_fck0_mux.u_select_inv/A 0.3622 ns (at most 0.32)``,
  the ``test_mode`` net, in both modes.
* ``record``: the figures moved from clean build C (setup slack now +5.5 ps,
  recorded -26.1 ps; 49,279 timed endpoints against 48,187).

Both timing misses are what the ECO stage repairs. Worst paths (slack in ps):

======  ======  ========  ==================================================================
Mode    Corner  Check     Worst path
======  ======  ========  ==================================================================
func    SS      setup     +5.5, ``u_tracker.copy_active`` to ``u_tracker.entry_state[53][0]``
func    TT      setup     +137.8, ``rec_ready`` to ``rec_data[13]``
func    FF      setup     +201.3, ``rec_ready`` to ``rec_data[13]``
func    SS      hold      +5.9, ``scan_in[13]`` to ``u_fwd1_rx.match_found[21]`` SI
func    TT      hold      +4.1, same path
func    FF      hold      -0.8, same path
shift   SS      setup     +4,818.5, ``cclk_rst_n`` to ``u_regs.core_config[24]``
shift   FF      hold      +1.1, ``u_rev_eb.u_write_pointer_sync.q[2]`` to ``u_fwd_decoder.u_core.u_chien.base_3[3]`` SI
shift   FF      removal   +10.2, ``pclk_rst_n`` to ``u_pclk_rst_sync.stage2``
======  ======  ========  ==================================================================

The project's target scripts on the same block (``make -k targets``) passed,
except the clock trees (cclk 368 ps, above). The views built from it
(``make views VIEWS_RESULTS=.../base``) read back with the scan outputs'
clock-to-output up to 10.6 ps (SS) and 12.0 ps (FF) later in the models than in
flat timing (``scan_out[15]``), against 3 ps, so ``make views-check`` still
fails; on the global-route database it had been 20.4 and 22.1 ps.

Setup margin at global route
----------------------------

``make route-correlation`` compared the setup slack of every endpoint at global
route (5_1_grt.odb, routed again globally with the flow's adjustments) with the
routed block (6_final.odb with its SPEF), at SS with the flow's constraints.
Its first reading was wrong: 3,091 endpoints are reached by more than one clock,
and the script kept the last path group it read for each. It now keeps the
worst one. The figures, in ps (loss is global-route slack minus routed slack):

=========================  ======  ======  ===============  =======  ========
Endpoints                  Mean    Median  90th percentile  Largest  Smallest
=========================  ======  ======  ===============  =======  ========
Worst 100 routed           +3.5    +5.6    +26.7            +45.0    -22.4
Worst 100 at global route  -24.2   -25.4   -9.3             +20.1    -59.2
Worst 1,000 routed         -12.1   -13.6   +8.5             +45.0    -59.2
=========================  ======  ======  ===============  =======  ========

The worst routed endpoint kept +5.5 ps, against +10.4 ps at the end of global
route's repair, and the worst endpoints at global route gained 24 ps on
average once routed. The endpoints that lost most had started with more than
the margin in hand. The setup margin at global route therefore stays at 10 ps:
with it the routed block met setup at the flow's view by 5.5 ps, and the ECO
stage repairs what extraction shows. Both sides were timed without the
clock-tree setting of the port budgets (``::clock_tree_built``), so the port
endpoints compare ideal budgets; the worst 100 routed endpoints are all
register to register.

The cclk tree once routed
-------------------------

``scripts/clock_tree.py`` on the routed block (before the ECO stage), rising
edge counted from the input of the port's driving cell, as the script counted
until this run, in ps:

======  ======  =========  ======  ========  ======  ======
Corner  Clock   Registers  Macros  Earliest  Latest  Skew
======  ======  =========  ======  ========  ======  ======
SS      cclk    9,936      15      246       368     80
SS      fck0    507        0       152       203     26
SS      fck1    507        0       155       191     8
SS      rck     507        0       169       209     12
SS      pclk    246        0       194       265     38
FF      cclk    9,936      15      151       233     58
FF      fck0    507        0       89        115     12
FF      fck1    507        0       90        113     7
FF      rck     507        0       98        120     6
FF      pclk    246        0       113       167     36
======  ======  =========  ======  ========  ======  ======

cclk misses the 350 ps limit by 18 ps at SS. The latest sinks are the clock
pins of reorder-buffer banks 1 and 5 (368.5 and 368.1 ps), then banks 3 and 7
(356 and 357 ps) and the tracker's ``queued_slot`` registers (357.6 ps); 1,810
sinks arrive after 340 ps. The whole tree is late, not one branch: run E's
estimate on the same tree was 166 to 246 ps. ``scripts/clock_wires.py`` on the
routed DEF shows where the delay comes from. Of the 9,986 um of cclk clock
wire, 17.8% lies on M2 and 27.4% on M3, whose resistance per um is 2.4 and 1.9
times that of M5, on which the tree step estimates its wires:

=====  =======  =====
Layer  um       Share
=====  =======  =====
M2     1,774    17.8%
M3     2,733    27.4%
M4     2,457    24.6%
M5     2,579    25.8%
M6     331      3.3%
M7     113      1.1%
=====  =======  =====

Global route did have a clock layer range. The platform's global-route
settings, which the floorplan step sources, give clock nets M4 to M7
(``MIN_CLK_ROUTING_LAYER``), and the range is stored in the database. A trial on
run H's tree with ``set_routing_layers -clock M4-M7`` added before global route
gave the same layer usage and the same latest propagated cclk arrival on global
routes (380.8 ps at SS, reorder-buffer bank 1) as the flow without it. The M2
and M3 share is laid by detailed routing, where the leaf nets reach their pins.

The tree step also moves the cclk mux. The pre-tree hook places
``u_cclk_mux.u_mux`` beside the cclk pin at (147.64, 121.50) um, and the tree
builder moves it to the centre of its fanout at (72.68, 116.10) um. The pin's
net is then about 80 um long (15.4 fF), and the driving cell of the constraints
takes 37.5 ps at SS to reach the pin.

The specification counts insertion delay from the pin to the flop. The clock
tree script counted from the driving cell's input until run H, so its cclk
figure held the cell's delay. It now keeps the cell's slew at the pin as an
input transition and counts from the pin. On run H's routed block the latest
cclk sink is then at 341 ps at SS (368 ps from the driving cell's input), and
the check passes with 9 ps in hand.

The ECO stage by flavour swaps
------------------------------

The R, L and SL flavours of an ASAP7 cell share one layout and one set of pin
shapes, so a cell can change flavour on a routed block without a new wire. The
ECO stage now repairs by swaps first (``flow/eco_swap.tcl``):

* For slew, it speeds up the driver of each net over 304 ps (5% under the
  320 ps limit), one flavour at a time, as long as hold at the driver stays at
  its slack before or above the 10 ps margin.
* For hold, it walks each path under the 10 ps margin at FF back from its
  endpoint and slows one cell at a time by one flavour, where that cell's worst
  setup slack keeps the 10 ps setup margin with 20 ps to spare. A swap that gains
  no hold, or takes setup below the margin or slew over 304 ps, is undone.

New cells, and the incremental route after them, come only for a pin still over
320 ps, an endpoint still under 3 ps of hold, or a setup miss. Sign-off read
run H's worst hold endpoint 1.0 ps below the flow's view of it (-0.8 against
+0.2 ps), which sets that floor.

``make eco THREADS=4`` on run H's routed block (36 minutes with the final report
and GDS) gave, on the flow's constraints with extracted parasitics at both
corners:

=========================  ===================  ===================
Figure                     Before               After the swaps
=========================  ===================  ===================
Setup, SS                  +5.5 ps              +5.5 ps
Hold, FF                   +0.2 ps              +3.7 ps
Hold endpoints under 10 ps 273                  3 (9.8, 9.0, 3.7 ps)
Slew over 320 ps           13 pins (362 ps)     none (312.9 ps worst)
Swaps                      none                 6 for slew, 144 for hold
=========================  ===================  ===================

The slew swaps took the ``test_mode`` input buffer from BUFx3 R to SL
(362.2 to 312.9 ps at ``u_fck0_mux.u_select_inv/A``) and four AO22x1 drivers
from R to L. The hold swaps were 116 scan flops, 24 buffers, three inverters and
one NAND, each from L to R. The endpoint left at 3.7 ps is ``scan_in[13]`` to
``u_fwd1_rx.match_found[21]`` SI, whose only cell, the input buffer, is now R.
No cell was added or moved, and no net lost its wires.

Sign-off's timing checks on that result (``signoff run ... --only
slack,electrical,constrained,clocks --record -j 2``) passed every item but the
pending rows of the misses that the swaps removed: setup +5.5 ps at SS, hold
+2.7 ps at FF (sign-off again 1.0 ps under the flow's +3.7 ps), and no slew
over the limit. That run renewed the slack figures of ``runs/signoff.csv``
(setup and hold slack, timed endpoints); the other recorded figures are still
clean build C's, each within its 2% of run H's.

Run I: make signoff from a clean checkout, signed off
=====================================================

Run I is ``make signoff THREADS=12`` in a fresh clone of commit b3162b7 with an
empty build folder, started at 07:00 and alone on the machine during detailed
routing apart from light checks. While it routed, the clone was brought forward
three times, to commit 0d4647e before its ECO stage began. Those commits
changed the ECO stage, the clock tree check, the views scripts and records, and
no input of the stages up to the routed block (``git diff --stat b3162b7
0d4647e`` lists ``Makefile`` and ``flow/config.mk`` only for the ECO and views
targets and the ECO settings). The stages ran from the new Makefile targets,
since ``make signoff`` starts each of them as a make of its own.

The flow repeated run H to the routed block: detailed routing left 21,429,
2,900, 2,098, 57, 2, 2 and 0 violations in its seven passes (6,838 s, peak
33 GB), and the routed DEF and netlist are byte for byte run H's. The ECO stage
took 11 minutes with its final report and GDS and made the same 150 swaps as its
trial on run H (6 for slew, 144 for hold); its DEF and netlist equal the
trial's. Sign-off of the ECO result (``signoff run`` inside ``make signoff``,
1,429 s) ended::

    SIGNOFF PASS dendera_tap: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` is not applicable in a clone with no lock folder beside it;
``signoff lock`` passes in the repository. Worst paths, slack in ps:

======  ======  ==========  =========================================================================
Mode    Corner  Check       Worst path
======  ======  ==========  =========================================================================
func    SS      setup       +5.5, ``u_tracker.copy_active`` to ``u_tracker.entry_state[53][0]``
func    TT      setup       +138.3, ``rec_ready`` to ``rec_data[13]``
func    FF      setup       +201.3, ``rec_ready`` to ``rec_data[13]``
func    SS      hold        +17.6, ``scan_in[13]`` to ``u_fwd1_rx.match_found[21]`` SI
func    TT      hold        +10.3, same path
func    FF      hold        +2.7, same path
func    FF      output hold +48.3, ``u_rev_record_buffer.queue_tag[1][1]`` to ``scan_out[9]``
shift   SS      setup       +4,819.0, ``cclk_rst_n`` to ``u_regs.core_config[24]``
shift   FF      hold        +9.8, ``u_rev_eb.u_write_pointer_sync.q[2]`` to ``u_fwd_decoder.u_core.u_chien.base_3[3]`` SI
shift   FF      removal     +10.2, ``pclk_rst_n`` to ``u_pclk_rst_sync.stage2``
======  ======  ==========  =========================================================================

The worst slew is 312.9 ps at SS against 320 ps, at ``u_fck0_mux.u_select_inv/A``
on the ``test_mode`` net, and the worst clock slew 50.0 ps at TT against 60 ps.
The static drop is 0.677% on VDD and 0.718% on VSS, and power with the workload
at TT is 87.72 mW (leakage 1.82 mW). The record check passed on the figures
renewed from the ECO trial on run H.

Every target script then passed in the same ``make signoff``: unknown outputs
after reset on RTL and netlist, release latency on RTL and netlist (4 cycles at
most over 2,201 free releases), utilization (54.3% at the floorplan), the Gray
pointer buses (182 to 330 ps a bit, 50 ps skew at SS), the clock trees, the scan
flush (16 chains, 11,693 flops), the SLVT share (2.8%), the flow check and the
feed points. The clock trees, counted from the pin, in ps:

======  ======  =========  ======  ========  ======  ===============  ======
Corner  Clock   Registers  Macros  Earliest  Latest  From the driver  Skew
======  ======  =========  ======  ========  ======  ===============  ======
SS      cclk    9,936      15      221       341     368              80
SS      fck0    507        0       147       197     203              26
SS      fck1    507        0       150       185     191              8
SS      rck     507        0       159       197     208              12
SS      pclk    246        0       177       247     265              38
FF      cclk    9,936      15      142       223     233              58
FF      fck0    507        0       86        112     115              12
FF      fck1    507        0       88        111     113              7
FF      rck     507        0       94        115     120              6
FF      pclk    246        0       107       160     167              36
======  ======  =========  ======  ========  ======  ===============  ======

The views built from the ECO result read back within 0.2 ps on every judged
slack (``make views-check``, flat side on the mode's own constraints), and
``make signoff`` ended with exit 0 after 4 hours 21 minutes.

Two sign-off runs of their own followed on the same result. ``--record -j 5``
wrote run I's figures to ``runs/signoff.csv`` (cell area 11,911.5 um2, power
87.716 mW, 76,843 cells, 514,538 um of wire) and ended ``SIGNOFF PASS``, and
``--release -j 6`` ended::

    SIGNOFF PASS dendera_tap: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The layout picture ``runs/final.png`` was drawn from run H's routed block, whose
DEF run I repeated byte for byte; the ECO stage changed cell flavours only.
