=====================
cclk insertion delay
=====================

After :doc:`full_tree`, cclk reached its registers 349 to 427 ps after the pin,
against the specification's 350 ps. The pin and the clock mux took 110 ps of
that before the first buffer::

         1   13.4   57.1   47.2   47.2 ^ cclk (in)
         2    3.3   37.1   63.4  110.6 ^ u_cclk_mux.u_mux/Y (AO22x2_ASAP7_75t_R)

Cause
=====

Global placement put ``u_cclk_mux.u_mux`` at x = 33 um, 118 um west of the
cclk pin on the east edge, between the pin and the test clock's tree. The
13 fF of wire from the pin gave the mux a slow input edge. The tree itself was
built of LVT BUFx12.

Fix
===

``flow/pre_cts.tcl`` moves the mux beside the pin, swaps it for the SLVT
AO22x2, and legalizes before the tree is built. The tree is built of
BUFx12_ASAP7_75t_SL, with the levels balanced across the clock gates as
before. The structure is otherwise unchanged: one tree from the mux on the east
edge, clock wires estimated on M5.

Figures are from ``scripts/clock_tree.py`` on the clock tree database, with
parasitics estimated from placement. The first row is the measure of
:doc:`full_tree`, which counts the mean of early and late arrival.

.. list-table::
   :header-rows: 1

   * - Tree
     - cclk, slow (ps)
     - cclk skew, slow (ps)
     - cclk, fast (ps)
     - lane clocks and pclk, slow (ps)
   * - LVT BUFx12, mux where placed
     - 349 to 427
     - 78
     - n.m.
     - 180 to 224
   * - SLVT BUFx12, mux at the pin, tracker before revision
     - 167 to 264
     - 64
     - 105 to 168
     - 132 to 166
   * - The same on the revised tracker
     - 165 to 256
     - 60
     - 103 to 159
     - 120 to 166

The SLVT buffers add about 1,700 cells to the SLVT share (2,207 of 84,062
instances after the tree, 2.6%). The routed figures are in :doc:`first_route`.
