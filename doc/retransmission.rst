Retransmission and release
==========================

The retransmission tracker (``tap_retx_tracker``) decides which forward copies reach the record
port. It watches every forward copy that the packet writer completes and every ACK or NAK verdict
that the frame parser decodes, keeps at most one copy for each sequence number, and releases the
numbers in sequence order from its release pointer ``rp``. A released number leaves as a packet
record, or as a missing record when the tap has no copy worth logging. The tap never acts on the
link, so these rules only decide what you see at the record port.

Link assumptions
----------------

The tracker relies on the far end behaving as below. If the link breaks one of these, the tap
still never logs one packet under another packet's number, but it can log a number as missing.

.. list-table::
   :header-rows: 1

   * - assumption
     - value
   * - sequence numbers
     - 8 bits, counted modulo 256
   * - send window
     - the far end sends a number only while it is less than 64 past its oldest number without a final verdict
   * - retransmission
     - only after a NAK for that copy, with the next attempt number and the same length
   * - attempts
     - at most four copies of a number (attempt 0 to 3). A number whose fourth copy is NAKed is given up by the far end.
   * - verdicts
     - one verdict for every copy, in the order of the copies
   * - far-end turnaround
     - at least 30 ns from a verdict passing the tap to the far end's reply passing the tap
   * - release timeout
     - ``TIMEOUT`` must be longer than the far end's longest time from a copy to its retransmission or final verdict

The turnaround follows from the tap's own latencies. A verdict takes about 74 ns from the reverse
pins to the tracker, and a forward header about 52 ns from the forward pins. A reply that the far
end sends less than 22 ns after the verdict passed the tap can therefore reach the tracker first.
The remaining 8 ns are margin for the spread of both latencies and the tracker's cycle. With a
shorter turnaround the rules below stay correct, but the released packet can carry ``inferred``
instead of being a plain packet record, and a burst of such replies can overflow the pending
register (see Limits).

A copy always reaches the tracker before its own verdict, because the receiver answers only after
the whole copy has passed the tap and the verdict path is the longer one.

Distance and entry states
-------------------------

Every copy and verdict is read against the release pointer as ``d = (s - rp) mod 256``.

.. list-table::
   :header-rows: 1

   * - d
     - range
     - meaning
   * - 0 to 63
     - window
     - applied to the entry of ``s mod 64``
   * - 64 to 127
     - overrun
     - proves that the far end has settled every number up to ``s - 64``
   * - 128 to 255
     - stale
     - behind the pointer, dropped and counted in ``STALE``

Each of the 64 entries is in one of five states. The state, the attempt it refers to and the slot
of the held copy are kept in flops. Length, FEC status and attempt of the held copy are kept in
the sequence table (``u_seq_table``).

.. list-table::
   :header-rows: 1

   * - state
     - meaning
     - released as
   * - EMPTY
     - nothing known
     - missing, only when forced
   * - HELD
     - a copy is held, no verdict for it yet
     - packet record with ``inferred`` set, only when forced
   * - NAKED
     - the attempt named was NAKed, its copy discarded
     - missing, only when forced
   * - DELIVERED
     - the held copy was ACKed
     - packet record
   * - ACKED_MISSING
     - an attempt that the tap does not hold was ACKed
     - missing record

Copies
------

A copy ``(s, a)`` in the window is applied to its entry as follows. A newer attempt always
replaces the older one without waiting for the older one's NAK, because the NAK can arrive after
the retransmission.

.. list-table::
   :header-rows: 1

   * - entry
     - copy with a newer attempt
     - copy with the same or an older attempt
   * - EMPTY
     - HELD
     - HELD
   * - HELD
     - HELD with the new copy, older slot freed
     - dropped, ``STALE``
   * - NAKED
     - HELD
     - dropped, ``STALE``
   * - DELIVERED, ACKED_MISSING
     - dropped, ``STALE``
     - dropped, ``STALE``

On a link that keeps to the assumptions, the last two rows and the older-attempt column never
occur. They are defined so that a faulty far end can never displace an accepted copy.

Verdicts
--------

A verdict ``(s, a)`` in the window is applied to its entry as follows.

.. list-table::
   :header-rows: 1

   * - entry
     - ACK, same attempt
     - NAK, same attempt
     - verdict for a newer attempt
     - verdict for an older attempt
   * - EMPTY
     - ACKED_MISSING
     - NAKED
     - as same attempt
     - as same attempt
   * - HELD
     - DELIVERED
     - NAKED, slot freed
     - slot freed, then ACKED_MISSING or NAKED
     - ignored, ``STALE``
   * - NAKED
     - ignored
     - ignored
     - ACKED_MISSING or NAKED
     - ignored, ``STALE``
   * - DELIVERED, ACKED_MISSING
     - ignored, ``STALE``
     - ignored, ``STALE``
     - ignored, ``STALE``
     - ignored, ``STALE``

A verdict for a newer attempt than the one held means that the tap lost that newer copy. The held
older attempt is then discarded, and an ACK gives a missing record. The tap logs an older attempt
only when it has no verdict at all (``inferred``).

Release
-------

The release engine looks at the entry of ``rp``. A DELIVERED entry is released as a packet record
and an ACKED_MISSING entry as a missing record. Any other state waits, unless the number is
forced by an overrun, a timeout or a reload. Each release moves ``rp`` on by one. Consecutive
missing numbers are summed into one missing record that names the first number and the count. The
count is kept while the record port is stalled, so the pointer passes missing numbers without
credits.

A packet record is read from its slot one word per credit. Its slot returns to the free map when
the address of the last word has been issued. The engine streams one packet at a time and commits
the next number only when it is idle.

Overrun and the pending register
--------------------------------

A copy or verdict at ``d`` in 64 to 127 forces the release of every number up to ``s - 64``, so the
tracker raises its force count to ``d - 63``. The copy or verdict itself is kept in the pending
register, which acts as a 65th entry for that one number:

* If the register is empty, it takes the number, with the entry state that the tables above give
  for an EMPTY entry.
* If it already holds the same number, the copy or verdict is applied to it as to an entry. This
  holds while the number is in the overrun range and after it has entered the window, until the
  register has been written into its entry.
* If it holds another number, the copy is dropped (``DROPPED``) and the verdict ignored. The force
  count is raised all the same.

The register is written into its entry when the entry is free and the sequence table port is not
used by a copy. When the pointer reaches the register's number first, the engine releases the
number straight from the register, which holds the slot, length and status.

Timeout
-------

The timer restarts whenever ``rp`` moves and whenever a copy or verdict for the number at ``rp``
arrives. When it reaches ``TIMEOUT`` (units of 256 cycles, 0 disables it), the number at ``rp`` is
forced if its entry is HELD or NAKED, or if any later entry in the window is not EMPTY. A HELD
number leaves as a packet record with ``inferred``, the others as missing. This releases a packet
whose ACK was lost when the far end then sends nothing more.

Reset and reload
----------------

After a ``cclk`` reset every entry is EMPTY, the free map is full and the pointer is unset
(``STATUS.rp_set`` = 0). Copies with an attempt other than 0 and all verdicts are then dropped. The
first attempt-0 copy loads ``rp`` with its number and is held. Numbers before it are stale. No
missing record marks a reset, because the tap does not know where it stood.

Four attempt-0 copies in a row that read as stale show that the tap has fallen more than 128
numbers behind (a long record-port stall, or a long loss on both directions). The tracker then
drops the pending register, forces the whole window, and drops every copy and verdict until the
window has been released. It then unsets the pointer but keeps its value. The next attempt-0 copy
loads ``rp``, and a missing record for the numbers in between, ``(s - rp) mod 256`` of them, is
released first. That count is exact when fewer than 256 numbers went by.

Same-cycle outcomes
-------------------

A copy and a verdict can reach the tracker in the same cycle, and either can meet the release
engine. The outcome is fixed as follows.

.. list-table::
   :header-rows: 1

   * - event in one cycle
     - outcome
   * - copy and verdict, any numbers
     - the copy is applied first, the verdict sees its result
   * - retransmission ``(s, a+1)`` and NAK ``(s, a)``
     - the retransmission replaces the older copy, the NAK is then stale
   * - copy or verdict for the number at ``rp`` while the engine could commit it
     - the engine waits one cycle, so an ACK that arrives with a forced release gives a plain packet record
   * - ACK for a number whose packet is being streamed
     - stale, the number is behind ``rp``
   * - copy write and a release read of the sequence table
     - the copy is written, the release waits one cycle
   * - copy write and a pending register write
     - the copy is written, the register waits
   * - slot freed (release, replacement, NAK, drop, cut) and a new slot taken
     - all applied in the same cycle, a freed slot can be offered in the next cycle

Tables and pipeline
-------------------

.. list-table::
   :header-rows: 1

   * - structure
     - size
     - contents
   * - entry flops
     - 64 x 12 bits
     - state (3), attempt (2), slot (7)
   * - ``u_seq_table``
     - 64 x 28, single port
     - length, FEC status, attempt, written when a copy enters its entry, read once at its release
   * - pending register
     - 1
     - number, entry image, length, FEC status
   * - free map
     - 68 bits
     - one bit a slot of 30 words
   * - force count
     - 7 bits
     - numbers from ``rp`` on that must be released
   * - missing run
     - 9 bits
     - count of the missing record being summed

Each cycle the tracker classifies the copy and then the verdict against ``rp`` as it stood at the
start of the cycle, and writes the entry flops at the end of the cycle. The release engine uses
the same cycle's start state, commits at most one number, and issues the sequence table read in
that cycle. Its data is used in the next cycle, and the first word address follows. The pending
register is written into its entry last, and never before the entry is free.

The reorder buffer holds 68 slots. A copy takes a slot at its header. At any time a slot belongs to
exactly one of: the packet writer, an entry, the pending register, the release engine, or the free
map. At most 64 entries hold a slot, so 64 + 1 (writer) + 1 (pending) + 1 (release) = 67 slots are
ever in use when nothing is being freed.

Limits
------

The engine frees an entry only when it commits the number, and it streams one packet at a time.
After a window of full-length packets is delivered at once (for example when the oldest number's
retransmission is ACKed last), the far end may send 64 new numbers at once. If those are short,
they arrive as overruns faster than the engine frees entries (one per 31 cycles), and every
overrun beyond the pending register is dropped and logged missing. The same happens when a lost
reverse block hides many ACKs, and under record-port backpressure. Every such number is still
logged exactly once, in order. Holding those copies would need more entries and more slots than
the 68 slots of 30 words provide.

Model checking
--------------

The rules were model-checked with Rumur before the tracker's RTL was written, in two models under
``formal/``. Both are scaled to a window of 2, sequence numbers modulo 8 (overrun 2 to 3, stale 4
to 7) and 2 attempts, which keeps the ratios of the design and is the smallest size at which two
numbers share an entry and copies, verdicts and releases collide. ``make model`` runs them with
``formal/run.sh``, which fails on any error and on a model that does not finish in 5 minutes.

``formal/messages.m`` models the far-end sender, the line, the receiver's verdicts and the
tracker's rules as atomic steps. The tap may lose any copy or verdict, the far end may act on one
verdict before the tap reads it (a turnaround under 22 ns), the record port may stall, and the tap
may be reset. A checker follows every packet by its true number and checks that each number is
released once, in order, as the copy the far end accepted or as inferred or missing only after
the far end has settled it, that no copy is taken for another number's, that an accepted copy is
never discarded, and that once the far end stops sending nothing is left behind. On a link
without stalls, resets or the loss of a whole window of copies, an accepted copy that reaches the
tap is never dropped.

``formal/tracker_pipeline.m`` models the tracker cycle by cycle: the packet writer's slot, the entry
flops, the single-port sequence table with its read data one cycle later, the free map, the pending
register, and the release engine with its credits and missing run. Inputs are free (any copy or
verdict in the window and overrun ranges, cut packets, any credit return). It checks that every
slot has exactly one holder, that the free map agrees, that a released slot holds the released
copy and its table entry describes it, and that the tracker reaches an idle state once the inputs
stop.

What the models leave out:

* ``messages.m`` releases atomically and lets the release engine finish before the next line event
  unless the record port is stalled, so it does not measure the rates in Limits. It allows at most
  one lost message between quiet points and far-end progress of at most 6 numbers past the oldest
  unreleased one.
* ``tracker_pipeline.m`` leaves out reset, reload and the timeout (checked in ``messages.m``),
  stale copies and verdicts, and copy lengths beyond one payload word. The words of one copy
  arrive in consecutive cycles, a verdict shares a cycle with a writer word only when that word
  completes a copy of the same number, there is one credit, and the missing run is capped at one.
  Without these cuts the model did not finish in 5 minutes. It has 5 slots, the window plus
  three, so the check that a slot is always free when a copy starts shows that 67 of the 68 slots
  suffice at full size.

The two other ``messages.m`` rows were run once with ``LAG`` set to 0 and to 2 (a whole window).
Neither is part of ``make model``, to keep it within its time.

.. list-table:: Results
   :header-rows: 1

   * - model
     - states
     - time (4 threads)
     - result
   * - ``messages.m``, far end one verdict ahead
     - 44,655,954
     - 119 s
     - no error
   * - ``messages.m``, far end never ahead
     - 21,517,026
     - 99 s (2 threads)
     - no error
   * - ``messages.m``, far end a whole window ahead
     - 75,689,762
     - 381 s (2 threads)
     - no error
   * - ``tracker_pipeline.m``
     - 1,866,972
     - 181 s
     - no error

Counterexamples and decisions
-----------------------------

.. list-table::
   :header-rows: 1

   * - model
     - failing case
     - decision
   * - ``messages.m``
     - The far end sends one packet, the tap loses its ACK, and the far end sends nothing more.
       The timeout needed a later number in the window, so the packet was never released.
     - The timeout also forces a HELD or NAKED number at ``rp``.
   * - ``tracker_pipeline.m``
     - An overrun copy waits in the pending register. The forced release of the number before it
       reads the sequence table, so the register cannot be written back in that cycle. In the
       next cycle the ACK for the register's number reads as in the window and goes to the empty
       entry. The number is released as missing while its ACKed copy stays in the register, whose
       slot is never freed.
     - Copies and verdicts for the register's number go to the register until it has been
       written back.
   * - ``tracker_pipeline.m``
     - An overrun copy waits in the pending register while copies keep the sequence table port
       busy. A later overrun forces the release up to the register's number, which is passed as
       missing, and the register is left behind the pointer.
     - The engine releases a number straight from the pending register when the pointer reaches
       it.

The model also showed that the following cases are unreachable on a link that keeps to the
assumptions: a copy for a DELIVERED or ACKED_MISSING entry, a copy older than the held one, an ACK
for an older attempt, and a verdict for a DELIVERED or ACKED_MISSING entry. The tracker drops or
ignores them rather than replacing an accepted copy. Each failing case above is a testbench case.
