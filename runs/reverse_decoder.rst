=====================================
Reverse decoder latency and capacity
=====================================

Two faults of release 1.1 lay in the reverse decoder, and one RTL change mends
both, so the block was laid out once more for it (run M).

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
It was not laid out.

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

Open
====

- The ECO stage's incremental route was still running when this record was
  committed (676 violations after its first pass over the block), so run M
  has no ECO result, sign-off run, target scripts or views.
- ``flow/clock_build.tcl`` should turn the cclk mux to its row itself.
