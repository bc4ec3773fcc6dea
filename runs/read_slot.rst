=========================
Forward decoder read slot
=========================

Clean build C missed setup at SS by 26.1 ps on 40 endpoints, all from
``u_fwd_decoder.mem_read_slot[1]`` to ``u_fwd_decoder.u_core.fix_mask[*]``::

    u_fwd_decoder.mem_read_slot[1]  ->  u_fwd_decoder.u_core.fix_mask[60]
    slack -26.1 ps (setup, func, SS), 40 endpoints, -348 ps in all

Cause
=====

The read side built each word's correction mask from a 4:1 choice of whole slot
error tables (eight positions, eight values and eight enables per slot),
selected by the read slot register. That register drove 165 loads through
three buffers (about 246 ps of the 889 ps period) every cycle, although it
changes only once a block.

Fix
===

The read side now keeps its own copy of the chosen slot's error table. The copy
is loaded from the next slot whenever a read may begin, and the per-word compare
reads these local registers. A slot's table is final once the slot is marked
ready, and a read starts only then, so the copy never misses a late write. The
RS decoder unit tests pass at every ``FWD_RS_SYMBOLS`` from 4 to 8 and on the
reverse decoder, with latencies unchanged (7 cycles for a clean block and 93 for
one with errors).

Before and after
================

Both runs use the outline fixed at RTL freeze. Run D is the RTL before the
change, run E the RTL after it (commit 9ad9c80), each taken through placement
and global route. Placed figures are from ``make place-report`` with parasitics
estimated from placement; global-route figures are the flow's own repair log
before repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run D
     - Run E
   * - Placed setup slack at ``fix_mask[*]`` (SS)
     - +55.4 ps
     - +235.1 ps
   * - Placed worst setup, cclk (SS)
     - +19.5 ps
     - +27.0 ps
   * - Global route, before repair: worst setup
     - -65.1 ps at ``fix_mask[60]``
     - -37.5 ps at ``u_tracker.copy_freed``
   * - Global route, before repair: failing endpoints
     - 255
     - 47

The new registers' own load path (slot select to the table copy) had +284.6 ps
placed, at ``u_fwd_decoder.u_core.read_position[3][2]``.
