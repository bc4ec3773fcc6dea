==========================
Scan order along the tree
==========================

The chains are stitched after global placement, by location, before any clock
tree exists. Once the tree was built, 7,973 of the 11,374 links ran from a flop
on one leaf buffer to a flop on another. In shift mode such a link sees the
skew between the two leaves, and hold repair put 5,686 of its 8,753 buffers on
scan inputs (:doc:`full_tree`).

Fix
===

``flow/scan_reorder.tcl`` runs in the clock tree step, after the macro clock
buffers and before timing repair. It reads each chain back from its scan
output, groups each domain's flops by the leaf net that clocks them, and
stitches the chains again so that a leaf's flops follow one another. A link
between leaves is left only where a chain passes from one leaf to the next.

The first version ordered the leaves in bands from south to north and cut the
cclk domain into twelve chains along that path. It left 1,240 links between
leaves, but the chains in the north ended far from their scan pins on the south
edge, and repair could not close the scan port budget::

    [INFO RSZ-0094] Found 349 endpoints with setup violations.
          6* | ... |  -53.431 | ... | scan_out[10]
    [WARNING RSZ-0062] Unable to repair all setup violations.

The version in the flow cuts each domain into strips of equal count from west to
east, one chain a strip, as the stitching after placement does. Each chain runs
north through the west half of its strip and back south through the east half,
so both ends lie near the south edge.

.. list-table::
   :header-rows: 1

   * - Figure
     - Stitched by location
     - Reordered by leaf
   * - Links between leaves
     - 7,973 of 11,374
     - 1,230 of 11,384
   * - Hold buffers after the tree
     - 8,753
     - 3,681
   * - of which on scan inputs
     - 5,686
     - 809
   * - cclk setup WNS after repair (ps, slow)
     - +9.4
     - +4.8

The left column is the tree of :doc:`full_tree`, the right one the tree of
:doc:`first_route` on the revised tracker. The counts of buffers are read from
the databases, following each hold buffer to the pins that it serves.
``scripts/scan_flush.py`` and ``scripts/flow_check.py`` check the chains on the
final database.
