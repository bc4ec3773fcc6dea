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

(global-route parasitics, flow constraints, slow corner). A trial of the tree
builder's ``-delay_buffer_derate 0.5`` on run E's placement still inserted the
same 32 delay buffers, since that setting scales only the balancing between
macros and registers, and was stopped.
