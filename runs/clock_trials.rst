==================
cclk tree trials
==================

The trials build the planned cclk tree (specification, section Clocking) with
``flow/clock_build.tcl`` as the tree step's pre-tree hook, in flow variants
that ``make signoff`` does not take. T1 and T2 start from the placed database of
closure run I (``3_place.odb``, release 1.0's placement). T3 and T4 start from
the same stages rebuilt by ``make place THREADS=12`` at commit b2c8df1, whose
inputs up to placement are release 1.0's, on a new machine. Each runs the tree
step and global route on 4 threads. The tree builder still builds the lane,
register and test clock trees, without dummy loads. ``make clock-trial TRIAL=name`` runs one from the base variant's placement,
and ``flow/clock_build.tcl`` as it stood at each trial's commit gives its tree.
The figures come from ``scripts/clock_tree.py``, rising edge from the clock pin, with parasitics
estimated from placement after the tree step and from the global routes after
global route (``estimate_parasitics -global_routing``).

Trial T1: the first script
==========================

The first script, before the review's faults were fixed, put each region
buffer at its region's centre and gave it one branch for every eight leaves,
so the east region holding the tracker (E2) had 31 branches and the south-east
one 4. It cloned the 173 clock gates into 738 leaf drivers with ICGx8DC and
BUFx12f cells, all LVT, and kept every macro clock pin on a leaf of its own.

=====================  ====================  ====================  ==================
Figure                 T1, tree step         T1, global route      run I, routed
=====================  ====================  ====================  ==================
cclk, SS               130 to 206 ps         213 to 335 ps         221 to 341 ps
cclk skew, SS          48 ps                 89 ps                 80 ps
cclk, FF               84 to 125 ps          146 to 234 ps         142 to 223 ps
lanes and pclk, SS     112 to 165 ps         146 to 237 ps         185 to 247 ps
hold buffers           3,300                 116 more              4,067 and 118
=====================  ====================  ====================  ==================

The latest cclk sink at global route is ``u_rev_record_buffer.queue_tag[0][1]``
behind a gate in the tracker's region. Its clock path, timed with the flow's
constraints at global route without the 5% derates of the clock tree check,
shows where T1 lost (SS, ps)::

    Fanout   Cap   Slew  Delay   Time   Description
         2  29.6   20.2   46.2  103.4 ^ clkcentre_0/Y (BUFx24_ASAP7_75t_SL)
         2  16.5   23.6   57.9  161.2 ^ clktap_1_0/Y (BUFx16f_ASAP7_75t_SL)
        31 121.5  104.5   48.5  209.7 ^ clkregion_1_1/Y (BUFx16f_ASAP7_75t_SL)
         8  41.2   55.1   87.3  296.9 ^ clkbranch_70/Y (BUFx12f_ASAP7_75t_L)
        14  11.0   22.8   34.1  331.0 ^ clkgate_348/GCLK (ICGx8DC_ASAP7_75t_L)

The region buffer with 31 branches drove 121.5 fF with a slew of 104.5 ps, and
the branch behind it took 87.3 ps. The earliest sinks hung on a region buffer
with 8 branches and 38 fF. That is the fault of rows 23 and 24 of the design
review: the region level had no single load, and nothing sized the branches.
Global route added 80 to 130 ps to the estimate, against about 90 ps between
run I's tree step and its routed block.

Trial T2: equal regions and sizing
==================================

T2 takes the fixes of the review into the script. The east taps and region
buffers stand in the 15 um channel between the bank columns (x 126.1 um), the
west taps 50 um west of the centre, so both arms are equal. Every region buffer
drives 16 branches that split its leaves by clock pin capacitance (5.9 fF for a
gate, 2.3 fF for a buffer). A sizing pass then gives each leaf, branch and
region buffer the size whose delay lies nearest its level's median, with
estimated parasitics, in two passes.

=====================  ====================  ====================
Figure                 T2, tree step         T2, global route
=====================  ====================  ====================
cclk, SS               144 to 202 ps         225 to 340 ps
cclk skew, SS          27 ps                 79 ps
cclk, FF               92 to 123 ps          156 to 253 ps
hold buffers           3,943                 126 more
=====================  ====================  ====================

The sizing pass reported these spreads of each level's own delay (second pass,
tree step)::

    clock: pass 2, leaf level: target 25.2 ps, 738 cells from 20.9 to 36.6 ps
    clock: pass 2, branch level: target 37.3 ps, 128 cells from 29.6 to 42.4 ps
    clock: pass 2, region level: target 28.5 ps, 8 cells from 27.8 to 29.1 ps

The tree step's estimate improved (skew 27 ps against 48 ps), but at global
route T2 was no better than T1: 340 ps at SS with 79 ps of skew. Its latest
sink is ``u_regs.u_counters.count[427]`` in the north-east region. Its clock
path, timed with the flow's constraints at global route as the capture side of
its worst path, without the 5% derates of the clock tree check, shows why::

    Fanout   Cap   Slew  Delay   Time   Description
        16  66.2   46.3   28.1 1048.2 ^ clkregion_1_3/Y (BUFx16f_ASAP7_75t_SL)
         2   2.4   19.9  100.9 1149.1 ^ clkbranch_118/Y (BUFx24_ASAP7_75t_L)
        14   8.8   31.5   29.1 1178.3 ^ clkleaf_221/Y (BUFx4f_ASAP7_75t_L)

(capture edge, one period later, SS). The sizing pass gave that branch a BUFx24,
whose delay is nearly flat at 35 ps from 5 to 20 fF and so matched the level's
target with only two leaves. At global route the stage took 100.9 ps: most of
it is the wire from the region buffer, which drives 16 branches over its whole
region, 66 fF of net with the branch at its far end. The earliest sinks hang on
branches close to their region buffer. Global route added 80 to 140 ps to the
tree step's estimate in both trials, so a figure judged at the tree step says
little about the routed tree.

Two faults follow for the next trial. No clock net may span a region: each
region buffer drives four local buffers at the centres of its quarters, each
with four branches. And the sizing pass must not choose a cell whose delay is
flat in load, such as BUFx24, for a branch. T3 makes both changes.

Trial T3: a local level in each region
======================================

T3 (commit 8613681) gives each region buffer four local buffers at the centres
of its quarters, each with four branches, so that no clock net spans a region,
and takes BUFx24 out of the branch sizes.

=====================  ====================  ====================
Figure                 T3, tree step         T3, global route
=====================  ====================  ====================
cclk, SS               147 to 208 ps         236 to 316 ps
cclk skew, SS          31 ps                 36 ps
cclk, FF               93 to 128 ps          164 to 221 ps
lanes and pclk, SS     112 to 165 ps         146 to 231 ps
hold buffers           3,419                 100 more
=====================  ====================  ====================

The local level held the skew at global route (36 ps, against 79 ps in T2),
but the tree still lost about 100 ps between the two estimates. Reading the
latest sink's clock path in both shows why: the tree step's figures carry the
wires' load but no wire delay (0.0 ps at every stage of the two paths read),
and the wire delay at global route lies mostly in the H-tree's arms (SS, ps)::

                          tree step          global route
    Stage                 wire   cell        wire   slew   cell
    mux, root             0.0    53.6        0.6    23.4   53.0
    root to centre        0.0    22.9        14.6   48.0   31.5
    centre to tap         0.0    18.3        28.6   90.3   31.2
    tap to region         0.0    19.4        5.5    27.5   26.3
    region to local       0.0    20.0        7.8    35.5   25.9
    local to branch       0.0    35.3        4.2    24.4   37.5
    branch to gate        0.0    24.6        6.0    53.2   41.2
    gate to register      0.0                1.6    49.2
    arrival               195.2              319.0

The centre buffer drives both taps of its half, 50 um east and west of the
centre and 55 um south of it: about 155 um of wire, which arrives with 90 ps of
slew and slows the tap behind it by 13 ps as well. The branch and gate cells
that the sizing pass chose for the median delay (BUFx16f LVT, ICGx2 LVT) are
the slowest stages.

Trial T4: SLVT leaves and a wide upper tree
===========================================

T4 (commit 709e96c) puts the 48 nets from the mux to the local buffers on a
non-default rule of double width and double spacing on M4 to M7, and makes the
branch and leaf cells SLVT. It also sets the flow's port hold margin
(``TAP_PORT_HOLD_MARGIN=10``, 10 ps above the hold margin at every port input).

=====================  ====================
Figure                 T4, global route
=====================  ====================
cclk, SS               210 to 281 ps (late arrivals 246 to 281 ps)
cclk skew, SS          35 ps
cclk, FF               145 to 191 ps
cclk skew, FF          23 ps
lanes, SS              146 to 220 ps, skew 30 to 38 ps
pclk, SS               160 to 236 ps, skew 49 ps
hold buffers           3,243 and 50 more
setup, hold            +10.5 and +10.0 ps (flow's view, margins 10 ps)
overflow               0
=====================  ====================

The same latest path at global route (``cp_length[2]``, now 277.5 ps) shows
the gain: root to centre 10.8 ps of wire against 14.6 ps, centre to tap 16.3
ps against 28.6 ps with 57 ps of slew against 90 ps, and 32.3 ps in the SLVT
gate against 41.2 ps. The latest sink is now the sequence table's macro clock
pin at 284 ps, behind a BUFx4f branch cell with a 36 ps stage.

Global route's guides put the non-leaf clock nets on M4 and above, as the
platform's clock layer range asks, and the register and gate nets on M2 and M3
(guide length in um, each gcell of a via counted once)::

    Level    Nets    M2      M3      M4      M5      M6      M7
    region      8      23      23     338     340     129      23
    local      32      91      91     732     670     120       0
    branch    128     489     488   2,467   1,827      58       4
    gate      446   8,630   9,395   2,501     144      44      42
    leaf      292   4,800   4,069     820      50      35       7

Against the same T4 netlist, sign-off's equivalence, structure and crossing
checks passed (``signoff run --only equiv,structure,crossings`` on the global
route database), so the cloned clock gates keep every register's clock and
enable.

T4 met the insertion and skew targets at global route with 19 ps to spare on
insertion.

Run J: T4 in the flow, stopped in detailed routing
==================================================

Run J is ``make signoff THREADS=12`` in a fresh clone of commit 8cb27b0, which
takes T4's script, the port hold margin and the ECO's guard for clock cells
into the flow. Up to global route it repeated T4 exactly (3,243 and 50 hold
buffers, +10.5 and +10.0 ps, the same clock figures). Detailed routing then
did not converge::

    pass        0       1      2     3     4   ...   14    15
    left   21,939   3,272  2,475   348   253   ...  123   123

All 123 faults left after pass 14 were of the kind ``Rect Only`` on M4 and M5
(pass 15's report), each a few nm across at a bend or a via of a double-width
net: ``clkcentre_0_net`` and ``clkcentre_1_net`` 9 each, the region and local
nets the rest. The kit's M4 to M7 carry a rectangle-only rule and a width
table (0.024, 0.12, 0.216 um on M4), so a wire of twice the default width
leaves shapes that no pass can make rectangles. The run was stopped in pass 16
and its routed block was not written.

The next trials keep the double spacing and drop the double width: T5 with the
platform's clock layers (M4 to M7), T6 with the clock trees' upper nets on M6
and M7 only (``set_routing_layers -clock M6-M7`` before global route), whose
resistance is 12 ohm/um against 19 to 20 ohm/um on M4 and M5.

Trials T5 and T6: double spacing only
=====================================

T5 keeps T4's tree with the non-default rule at double spacing only, on the
platform's clock layers. It gives back what the width had gained at global
route, so the width, not the spacing, made T4's trunk fast:

=====================  ====================  ====================
Figure                 T5, global route      T4, global route
=====================  ====================  ====================
cclk, SS               236 to 312 ps         210 to 281 ps
cclk skew, SS          36 ps                 35 ps
cclk, FF               171 to 223 ps         145 to 191 ps
cclk skew, FF          24 ps                 23 ps
hold buffers           3,243 and 139 more    3,243 and 50 more
setup, hold            +10.1 and +10.0 ps    +10.5 and +10.0 ps
overflow               0                     0
=====================  ====================  ====================

On T5's latest path (the sequence table's clock pin, 315.8 ps) the wire from
the root to the centre buffer takes 17.8 ps, the shared centre net to its
taps 29.4 ps with 93 ps of slew at the tap, and the region net to a local
buffer 16.0 ps. The BUFx4f branch cell (36.3 ps) and the BUFx12f leaf behind
its 54 ps slew (29.0 ps) are the slowest cells.

T6 adds ``set_routing_layers -clock M6-M7`` before global route. Global route
did not converge: after 25 congestion iterations its report still held 12
congested gcells, among them one where ``clklocal_1_3_0_net`` alone used 200
of 15 tracks. T6 was stopped in its first global route, so moving the whole
upper tree to M6 and M7 is not pursued.

Trials T7 and T8: a centre buffer for each tap
==============================================

T7 (commit 8d616f1) gives each of the four taps a centre buffer of its own at
the core centre, so that each arm from the centre to a tap is a net with one
load, and the root drives four centre buffers. T8 tried T7 with the smallest
branch and leaf cells (BUFx4f, ICGx2) left out of the sizes.

=====================  ====================  ====================
Figure                 T7, global route      T8, global route
=====================  ====================  ====================
cclk, SS               223 to 302 ps         230 to 305 ps
cclk late arrivals     263 to 302 ps         not read
cclk skew, SS          39 ps                 34 ps
cclk, FF               160 to 214 ps         168 to 222 ps
cclk skew, FF          28 ps                 25 ps
hold buffers           3,185 and 79 more     3,174 and 175 more
setup, hold            +10.7 and +10.0 ps    +10.1 and +10.0 ps
overflow               0                     0
=====================  ====================  ====================

T7's arm from the centre to a tap took 19.9 ps of wire with 64 ps of slew at
the tap, against 29.4 ps and 93 ps in T5, and the late arrivals moved 10 ps
earlier at every percentile (median 284 against 296 ps, 99th percentile 295
against 308 ps). Its latest sink still sits behind a BUFx4f branch cell
(39.3 ps, 64 ps of slew).

T8 gained nothing: the same branch now took 32.4 ps in BUFx16f, but its latest
path lost 7 ps on the root net, whose wire to the centre buffers took 25.4 ps
with 79 ps of slew, against 18.0 ps and 59 ps in T7 with the same cells in the
same places. Global route chooses the upper nets' layers anew in each run, so
the arrivals at the top of the tree move by several ps between runs that
differ only below it. T8's change is not kept.

Run K: T7 routed, ECO stage and sign-off
========================================

Run K routes T7's variant (``do-5_2_route`` through ``do-finish`` and
``do-gds``, 12 threads), runs the ECO stage on it (``make eco
FLOW_RESULTS=`` the variant, ``TAP_PORT_HOLD_MARGIN=10``) and signs off the
ECO result (``signoff run -D results=`` the ECO folder, ``-j 6``). It is a
variant run, not a clean ``make signoff``: the tree step and global route ran
at 6 threads. Detailed routing converged in seven passes and 52 minutes (peak
32.7 GB)::

    pass        0      1      2    3    4    5    6
    left   21,121  2,833  2,052   41    1    1    0

The ECO stage made 4 swaps for slew and 84 for hold, added no cell and left no
endpoint under 3 ps of hold in the flow's view. Sign-off ended::

    SIGNOFF PASS dendera_tap: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the record check passing against release 1.0's figures (all within 2%).
The clock trees from the routed block (``scripts/clock_tree.py`` on the
variant's ``6_final.odb`` with its SPEF, before the ECO stage, which moved no
clock cell), in ps:

======  ======  ========  ======  ===============  ======
Corner  Clock   Earliest  Latest  From the driver  Skew
======  ======  ========  ======  ===============  ======
SS      cclk    203       283     285              43
SS      fck0    144       196     201              28
SS      fck1    133       187     193              31
SS      rck     144       202     214              35
SS      pclk    156       232     252              50
FF      cclk    144       199     200              29
FF      fck0    84        111     114              15
FF      fck1    79        107     110              16
FF      rck     85        116     120              18
FF      pclk    97        140     148              28
======  ======  ========  ======  ===============  ======

The routed tree is 19 ps earlier than global route's estimate of the same tree
(302 ps), at both corners. Against release 1.0 (closure run I), in sign-off
or the scripts named:

============================================  ==================  ==================
Figure                                        release 1.0, run I  run K
============================================  ==================  ==================
cclk insertion from the pin, SS               341 ps              283 ps
cclk insertion from the driver's input, SS    368 ps              285 ps
cclk skew, SS and FF                          80 and 58 ps        43 and 29 ps
worst port input hold, FF (functional)        +2.7 ps             +13.8 ps (``scan_in[13]``)
worst port input hold, FF (shift)             not read            +11.8 ps (``pclk_rst_n``)
setup, SS                                     +5.5 ps             +1.6 ps
hold, all modes and corners                   +2.7 ps             +6.3 ps (shift, SS)
power, workload at TT                         87.72 mW            87.14 mW
clock network power (``make clock-power``)    63.6 mW             63.0 mW
cclk tree cells                               2,284               917
cclk wire                                     25,332 um           21,263 um
cell area                                     11,911.5 um2        11,793.1 um2
wire                                          514,538 um          512,012 um
============================================  ==================  ==================

The port input hold was read in sign-off's own FF sessions of run K (its
``sta.tcl`` for each mode, with one ``find_timing_paths -from`` for each input
port added): 153 ports in functional mode and 158 in shift mode. Setup lost
3.9 ps against release 1.0 and stays positive. The clock network's power
(``make clock-power`` on run K's ECO result and sign-off folder) falls by 0.6
mW: the tree's buffers take 4.0 mW for cclk and the clock gates 1.3 mW, while
45.4 mW stays at the macro clock pins. cclk's routed wire lies 22% on M2, 40%
on M3, 22% on M4, 13% on M5 and 3% on M6 and M7; 15,641 um of it are the
leaf nets, 83% of those on M2 and M3.

.. image:: clock_nets_t7.png
   :width: 400

The picture is ``make clock-image`` on run K's routed variant: every clock
net, coloured by layer (M2 blue, M3 green, M4 orange, M5 red, M6 purple, M7
black), over the macros.

Not done in run K: the views, their read-back and the release run, which
belong to the clean ``make signoff`` of release 1.1.

Run L, the clean ``make signoff`` of release 1.1 with T7 in the flow, repeated
run K's routed block byte for byte and made the views, their read-back and the
release run; its record is in :doc:`releases`.
