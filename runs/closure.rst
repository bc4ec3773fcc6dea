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
