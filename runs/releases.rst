========
Releases
========

Release 1.0 is the block that closure run I signed off (see :doc:`closure`),
at commit 27bbd890d9ea5dc5a6baf217a4b08a5c0611f989. Release 1.0.1 keeps its
layout, RTL, constraints, flow up to the ECO result and testbench, and changes
the hand-off views and the records.
Release 1.1 rebuilds the cclk tree by script and keeps the RTL, outline and
macro placement; run L, below, signed it off.

Release 1.1
===========

Release 1.1 is commit 87e788392c3f2d128302714ab0a095bdf33f7650.

Run L: the clean make signoff
-----------------------------

Run L is ``make signoff THREADS=12`` in a fresh clone of commit 6775350, the
commit that switched the flow to ``flow/clock_build.tcl`` (trial T7 of
:doc:`clock_trials`) and the port hold margin, with ``build/`` an empty folder
of its own. It ran alone on the machine and took 136 minutes, with the exit
status 0:

====================================  ==========  ===========================
Stage                                 Time        Result
====================================  ==========  ===========================
synthesis                             5 min       76,843 cells
floorplan and placement               9 min       3_place.odb
clock tree (``clock_build.tcl``)      9 min       917 cclk tree cells, 50
                                                  upper nets at double
                                                  spacing
global route with repair              10 min      no overflow
detailed route                        49 min      0 violations after 7 passes,
                                                  peak 32.5 GB
fill, final report and GDS            4 min       6_final.odb
ECO stage with its report             6 min       4 swaps for slew, 84 for
                                                  hold, no cell added
``signoff run``                       828 s       SIGNOFF PASS, 29 passed
target scripts, views, read-back      about 28    every one PASS
                                      min
====================================  ==========  ===========================

Detailed routing left 21,121, 2,833, 2,052, 41, 1, 1 and 0 violations after
its passes, as in run K, and the routed DEF is byte for byte run K's (512,011
um of wire). Sign-off ended::

    SIGNOFF PASS dendera_tap: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the record check passing against release 1.0's figures. The target
scripts (``make targets``) all passed: xprop on RTL and netlist, release
latency 4 cycles on both, utilization 54.3%, Gray buses (165 to 263 ps a bit,
49 ps of skew at SS), clock trees, scan flush (16 chains, 11,693 flops), SLVT
1.5%, the floorplan checks and the power sources. ``make views`` wrote 17 files
and the manifest (commit 6775350), and ``make views-check`` passed::

    func  ss        293   451     436  585 slacks, worst +0.00 ps at scan_in[12] early; the models' context +42.7 ps at reg_wdata[27] late
    shift ss        289   449     446  582 slacks, worst -0.00 ps at fwd0_data[3] early; the models' context -41.1 ps at rec_data[63] late
    func  ff        293   451     436  585 slacks, worst -0.00 ps at rec_tag[10] late; the models' context +16.4 ps at reg_addr[1] late
    shift ff        289   449     446  582 slacks, worst -0.00 ps at fwd0_data[15] late; the models' context +20.6 ps at cclk_rst_n late
    PASS views read-back (models within 3.0 ps of flat timing, block's constraints within 0.5 ps of the mode's own, func ss, shift ss, func ff, shift ff)

The models differ from flat timing by at most 0.2 ps (late clock-to-output of
``scan_out[12]``, SS) with ideal ports.

The clock trees, from ``make clock-tree`` in the same run (flow SPEF), in ps:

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

After run L, at commit 87e7883
------------------------------

The clone was brought forward to commit 87e7883 (``make port-hold`` among the
target scripts, and ``runs/signoff.csv`` renewed); no input of the flow
changed. On run L's ECO result:

=========================================  ==========================  =======  ========
Command                                    Result                      Time     Verdict
=========================================  ==========================  =======  ========
``signoff run ... --record -j 8``          wrote ``runs/signoff.csv``  1,158 s  PASS
                                           (committed as 87e7883)
``signoff run ... --release -j 8``         29 passed                   1,152 s  PASS
``make port-hold``                         +13.8 ps functional at      about    PASS
                                           ``scan_in[13]``, +11.8 ps   150 s
                                           shift at ``pclk_rst_n``
``make port-hold-fault``                   41 ports under the margin   70 s     PASS
                                           with 20 ps more hold
                                           uncertainty
``make views-check-fault``                 the check fails at          140 s    PASS
                                           ``rec_data[39]``,
                                           -489.9 ps
``make views-check-missing-arc``           the check names             143 s    PASS
                                           ``scan_out[1]``
``make views-check-sdc-fault``             the check names             141 s    PASS
                                           ``rec_valid``, -16.1 and
                                           +220.2 ps
``make clock-power``                       clock network 63.015 mW of  n.m.     PASS
                                           87.140 mW
=========================================  ==========================  =======  ========

The release run ended::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS dendera_tap: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make port-hold`` reads the ECO result with sign-off's FF parasitics and the
FF cell views that sign-off read, its own copies of the sequential views in
place of the kit's, since OpenSTA passes no edge through a clock gate whose
test enable is held high. With the kit's views the shift session left seven
scan inputs without a hold path. It found 153 timed input ports in functional
mode and 158 in shift mode, the same counts and worst slacks as sign-off's own
FF sessions gave on run K with a per-port path search added.

The clock power (``make clock-power`` on run L's ECO result and sign-off
folder): cclk's tree buffers 4.04 mW, its clock gates 1.32 mW, its clock nets
4.66 mW, the registers' clock pins 6.54 mW and the macro clock pins 45.39 mW.
cclk's 21,263 um of routed wire lie 22% on M2, 40% on M3, 22% on M4, 13% on M5
and 2% on M6; the leaf nets take 15,641 um of it, 83% of those on M2 and M3.
The picture of the clock nets in :doc:`clock_trials` (run K) stands for run L,
whose routed DEF is the same. The layout picture ``runs/final.png`` was drawn
from run L's ECO result (``scripts/flow_image.py``) for this release; it now
shows run O (see :doc:`reverse_decoder`).

Not done: the early clock-to-output, derates and driver slew stay out of the
models, as in release 1.0.1.

Release 1.0.1
=============

Release 1.0.1 is commit 149a1f801eb2aae4f99adcea943df86ab944bf01. Its views
were built from release 1.0's routed block, the ECO result of
closure run I, in a clean clone of commit 149a1f8 with an empty ``build/``.
The ECO result was that of run I's own build folder, whose database and SPEF
the views' manifest gives by checksum.

====================================  ====================  =========  ========
Command                               Result                Time       Verdict
====================================  ====================  =========  ========
``make views``                        17 files and a        1,084 s    PASS
                                      manifest
``make views-check``                  every port checked,   521 s      PASS
                                      four mode and corner
                                      sessions
``make views-check-fault``            the check fails at    256 s      PASS
                                      ``rec_data[13]``,
                                      -561.2 ps
``make views-check-missing-arc``      the check names       302 s      PASS
                                      ``scan_out[1]``
``make views-check-sdc-fault``        the check names       254 s      PASS
                                      ``rec_valid``,
                                      -46.1 and +280.0 ps
====================================  ====================  =========  ========

The read-back's last lines::

    mode  corner  timed  arcs  slacks  block's constraints against the mode's own
    func  ss        293   451     436  585 slacks, worst -0.00 ps at scan_out[13] early; the models' context -46.1 ps at rec_data[53] late
    shift ss        289   449     446  582 slacks, worst +0.00 ps at test_clk early; the models' context +49.4 ps at cclk_rst_n late
    func  ff        293   451     436  585 slacks, worst -0.00 ps at scan_in[11] late; the models' context -20.4 ps at rec_valid late
    shift ff        289   449     446  582 slacks, worst +0.00 ps at scan_out[6] early; the models' context +23.3 ps at rec_ready late
    PASS views read-back (models within 3.0 ps of flat timing, block's constraints within 0.5 ps of the mode's own, func ss, shift ss, func ff, shift ff)

Every port that flat timing times has its arcs in both modes at SS and FF. The
shift models gained the 26 arcs of ``scan_in[1, 2, 6 to 11]`` and
``scan_out[1, 2, 5 to 10, 14, 15]``, whose chains start or end behind clock
gates. The largest difference between a model and flat timing is 0.2 ps
(``scan_out[14]``, late clock-to-output, SS), and the block SDC with its
reference pins gives every port's slack within 0.001 ps of the mode's own
constraints with 5% OCV, the BUFx4 drivers and the SPEF. The models' context,
resolved at the pins, is up to 49.4 ps off in the same conditions, which is why
the block is timed flat with the block SDC.

The release run, ``signoff run signoff/dendera_tap.toml --release`` on the
same ECO result in the same clone (``-j 6``), ended:

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS dendera_tap: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The clone stood beside the locked limits, so ``lock`` was compared and passed,
where run I's release run, in a clone without them, had it as not applicable.
Setup slack was +5.5 ps and hold slack +2.7 ps, as in run I.

Its figures equal those of run I's ``--record`` run, which ``runs/signoff.csv``
holds.

CI of release 1.0.1
-------------------

A cold run of ``.ci/run`` at commit 7c0b477, in a fresh clone with an empty
``HOME``, passed all fourteen steps in 1,402 s, against 1,813 s for release
1.0's commit. The early sign-off now reads the global placement beside
detailed placement, and floorplan and placement run at 12 threads once the
function lanes beside synthesis are done.
Commit 149a1f8 changes only the README after it.

What is open
------------

- The models carry no derates, no early clock-to-output and no driver slew:
  up to 72.5 ps in setup with 5% OCV, 68.4 ps in hold against the early
  clock-to-output and 39.5 ps with the BUFx4 drivers, in the read-back above.
- The shift views hold ``scan_en`` at the scan flops' select, not at the port,
  because OpenSTA passes no rising edge through a clock gate whose SE or ENA is
  held at 1. A chip that times the block flat in OpenSTA must do the same, as
  the block SDC does.
- CI's aim of 20 minutes is not met. Synthesis, the floorplan and global
  placement set the length.
- Release 1.0's own open items stand, since the layout is the same: cclk
  skew at its limit of 80 ps, 9 ps of cclk insertion in hand, and the hold of
  ``scan_in[13]`` at +2.7 ps at FF.
