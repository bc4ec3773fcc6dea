===================
Mutants of the RTL
===================

Sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic, and runs the eleven bench runs on each. The run of the RTL at
commit 1c1d1de (``signoff run signoff/dendera_tap.toml --only
lock,design,bench,mutants -j 6``) passed::

    PASS  bench        19 of 19 items passed, 28 s
    PASS  mutants      2 of 2 items passed, 317 s

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Proved equivalent
     - Survived
     - Bar
   * - all
     - 27 of 30 (90%)
     - 1
     - 3
     - 85%
   * - control
     - 18 of 20 (90%)
     - 0
     - 2
     - 70%

A first run of the same draw, made while the verdicts run still failed and so
without it, caught 25 of 30. One of its survivors tied bit 12 of the release
timeout to 0, which no case could see, because no case wrote a timeout above
255 units. The verdicts run now holds its lone lost ACK under a timeout of
0x1008 to the end of the run, and it catches that mutant.

Survivors
=========

Each survivor below was read against the RTL and the specification. None was
proved equivalent by a tool, and each stays listed.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no bench run sees it
   * - 11: ``tap_rev_framer``, the marker flag tied to 0 in the word qualifier
     - The qualifier matters only when a marker reaches the framer inside a
       block, which needs a reverse block cut short at the lane's write side.
       The reverse lane runs at 250 MHz against a 1.125 GHz reader, so its
       buffer never fills, and a lost lock or a reset ends the block through
       ``er_link_up`` first. No input within the specification reaches it.
   * - 16: ``tap_regs``, a lane's configuration kept marked as changed
     - The lane configuration is then sent again after every handshake. The
       lane loads the same value each time, so only the handshake traffic
       changes; a new write still arrives within one more round.
   * - 27: ``tap_snapshot_link``, the request load enable tied to 1
     - The core side then copies the held request every cycle instead of once
       per toggle. The held request only changes while a toggle is on its way,
       so in simulation the copied value is the same when it is used. In
       silicon this would sample a changing bus, which the crossing check
       guards against.
   * - 90: ``tap_retx_tracker``, ``copy_active`` without its reset
     - The register takes its value from inputs that the packet writer holds
       low while cclk is in reset, so it is 0 one cycle into any reset.
   * - 97: ``tap_retx_tracker``, an entry's attempt during reset
     - The entry is EMPTY after reset, and no rule reads the attempt of an
       EMPTY entry before a copy writes a new one.
