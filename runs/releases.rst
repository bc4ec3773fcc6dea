========
Releases
========

Release 1.0 is the block that closure run I signed off (see :doc:`closure`),
at commit 27bbd890d9ea5dc5a6baf217a4b08a5c0611f989. Release 1.0.1 keeps its
layout, RTL, constraints, flow up to the ECO result and testbench, and changes
the hand-off views and the records.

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
