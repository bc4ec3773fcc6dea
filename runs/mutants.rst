===================
Mutants of the RTL
===================

Sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic, and runs the eleven bench runs on each, from an all-ones start.
The run on the RTL at commit 9ad9c80 with the bench and cases of commit c3e216a
was made with this command::

    signoff run signoff/dendera_tap.toml --only lock,design,bench,mutants,coverage --out build/signoff/tb -j 3

Its verdict lines::

    PASS  bench        19 of 19 items passed, 220 s
    PASS  coverage     3 of 3 items passed, 231 s
    PASS  mutants      2 of 2 items passed, 825 s

The bench time includes its build, which shared three cores with the coverage
build. The eleven runs themselves took 12.8 s together.

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Proved equivalent
     - Survived
     - Bar
   * - all
     - 28 of 30 (93.3%)
     - 1 (21)
     - 2 (11, 27)
     - 85%
   * - control
     - 18 of 20 (90%)
     - 0
     - 2 (90, 97)
     - 70%

Coverage over the same runs is 1,653 of 1,674 lines (98.7%) and 695 of 715
branches (97.2%).

Changes since the last run
==========================

The run before these changes, on the same RTL (``--out build/signoff/base``),
caught 27 of 30 and 18 of 20 and left survivors 11, 16, 27, 90 and 97.

Mutant 16 keeps a lane's configuration marked as changed, so the register file
sends ``LANE_CFG`` to the lane again after every handshake. A new value written
while a resend is in flight then waits one round trip. The ``regs`` case now
stops ``fck0`` 24 words into a block, writes ``LANE_CFG`` = 0x12 (lose the lock
at one miss) while the clock stands and restarts it 400 ns later. The
specification gives a re-sent value 10 cycles of the lane's clock to arrive
(*Dendera-TAP interface*, section Configuration delivery), and the marker that
the lane expects next comes about 12 cycles after the return. The lane must
therefore lose its lock at that first missed marker, and ``STATUS[0]`` reads 0
70 ns after the return. The RTL captures the value in the third lane cycle after
the return (two synchronizer flops, then the capture register) and passes. Mutant 16 still holds the old value (four misses) at that marker and
fails on the ``STATUS`` read. With the stop from 22 to 30 words into the block
the RTL passes and the mutant fails. The stop widens the forward counter ranges
of ``regs`` (``FWD_UNCORRECTABLE`` 0 to 4, ``BLOCK_DROPS`` 0 to 30), and the
four mutants that ``regs`` caught in the earlier run (8, 12, 30, 99) still fail
in it.

The bench now also holds every record beat to the fixed tag bits of *Dendera-TAP
interface*, section Record stream (``make bench-faults`` shows each check fail
on a flipped tag bit). No drawn mutant reaches those bits, because the reverse
record buffer drives bit 15 and bit 0 of a reverse tag as constants.

Survivors
=========

Each survivor was read against the RTL and the specification, and each was run
again with the mutant bench from random starts (``+verilator+rand+reset+2`` with
seeds 7 and 23) besides the check's own all-ones start. All eleven runs passed
for every survivor in every start. None was proved equivalent by a tool, and
each stays listed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why no input within the specification reaches it
   * - 11: ``tap_rev_framer``, the marker flag tied to 0 in the word qualifier
     - A marker then also counts as a data word when it reaches the framer
       inside a block. The receiver writes only whole blocks of 65 words while
       it is locked: a missed marker is written at its expected place, a lock
       is lost only at a marker place after a whole block, and after a slip or
       damaged blocks it writes again only from the marker that completes the
       new lock. A block is therefore cut only when the elastic buffer fills
       inside it, which needs a reverse lane faster than the core's word rate
       (the lane runs at 250 MHz against 1.125 GHz), or when a reset ends it,
       and a reset takes ``er_link_up`` down and clears the framer first. Even
       in a cut block the extra word only changes the descrambler history that
       the next block's first 58 bits see, and those bits are wrong after the
       cut in either case. They fall in bytes 0 to 7, of which byte 0 lies
       outside the code, so the block is corrected either way.
   * - 27: ``tap_snapshot_link``, the request load enable tied to 1
     - The core side then copies the held request every cycle instead of at
       the toggle. The held request changes only at the start of a counter
       read, which needs the previous read answered, or after a pclk reset,
       which first takes the link down at both ends. The copy that the response
       is taken from is therefore the same in both designs. In silicon the
       mutant would sample a changing bus, which the crossing check guards.
   * - 90: ``tap_retx_tracker``, ``copy_active`` without its reset
     - The register then loads ``cp_valid`` and the gate during reset. The
       packet writer clears ``cp_valid`` on the same reset, and a reset lasts at
       least two cycles behind its synchronizer, so ``copy_active`` is 0 from
       the second reset cycle. In the first one every register that it steers
       is held by its own reset.
   * - 97: ``tap_retx_tracker``, an entry's attempt inverted during reset
     - The attempt has no reset in the RTL either. Every entry is EMPTY after
       reset, and the attempt of an EMPTY entry is never read: the copy rule
       takes any copy and writes the copy's attempt, the verdict rule writes
       the verdict's attempt, and a replacement is tested only on a HELD entry.
