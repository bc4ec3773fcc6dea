=============
Flow runs
=============

Each row is one run of the flow on the design as it stood. Setup is at the slow
corner and hold at the fast one, in ps. Area is cells and macros in um2.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
   * - :doc:`clock_tree`
     - clock tree (tracker stand-in)
     - n.r.
     - n.r.
     - n.r.
     - n.r.
     - n.r.
     - 16,300
   * - :doc:`first_placement`
     - placement
     - -52.3
     - -8,039
     - -14.4 (ideal clocks)
     - n.r.
     - n.r.
     - 18,100
   * - :doc:`full_tree`
     - clock tree and repair
     - +9.4
     - 0
     - -6.4
     - n.r.
     - n.r.
     - 18,705

(n.r.: not reached in that run.)
