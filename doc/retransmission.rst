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
     - at least 140 ns from the end of the reverse block that carries a verdict passing the tap to
       the far end's reply passing the tap
   * - release timeout
     - ``TIMEOUT`` must be longer than the far end's longest time from a copy to its retransmission or final verdict

The far end can act on a verdict only once it has received and decoded the whole reverse block
that carries it, so the turnaround is counted from the end of that block. It ends when the forward
block that carries the reply's header has passed the tap, because a reply can span blocks and the
overrun force is raised at its header. Its bound follows from
the tap's own latencies (see Decode latency). A verdict reaches the tracker at most about 154 ns
(154.04 ns measured) after the end of its reverse block passes the tap, in the block's last payload word, whether the block
needs correction or not. A copy in the first payload word of a clean forward block reaches it
20 ns after the end of its block (20.29 ns measured), which is the shortest copy path. A reply
that passes the tap less than 134 ns after the verdict's block can therefore reach the tracker
first. The remaining 6 ns are margin for the spread of both latencies and the tracker's cycle. With a
shorter turnaround the rules below stay correct, but the released packet can carry ``inferred``
instead of being a plain packet record, and a burst of such replies can fill the pending
queue (see Overrun and the pending queue).

A copy reaches the tracker before its own verdict, because the receiver answers only after the
whole copy has passed the tap and every reverse block leaves its decoder at the latency of one
that needs correction, which is never shorter than the forward decoder's. The exception is a copy whose
forward lane clocks stop just after its block, which then waits in the lane receivers until the
clocks return (see Reset handshake). If its ACK arrives first, the number is released as a missing
record. A reverse lane clock that stops just after the block that carries an ACK holds the ACK in
the same way, and the number can then be released with ``inferred``.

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
     - ignored, ``STALE``
     - ignored, ``STALE``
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
count needs no credit until its record is sent, so the pointer passes missing numbers while the
record port is stalled.

A packet record is read from its slot one word per credit. Its slot returns to the free map once
the reorder buffer has read the last word from its bank.

Overrun and the pending queue
-----------------------------

A copy or verdict at ``d`` in 64 to 127 forces the release of every number up to ``s - 64``, so the
tracker raises its force count to ``d - 63``. For a copy this happens twice, two cycles after the
packet writer has taken a slot for its header and again when the copy is complete. A good header
proves that the far end sent the number, so a packet cut after its header has still raised the
count, and the forced release starts a packet's length earlier. The copy or verdict itself waits
in the pending queue. The queue has two places, and each acts as a 65th entry for one number.

* A copy takes an empty place, or the place whose image is written to its entry in the same
  cycle. A verdict takes an empty place. The new image has the state that the tables above give
  for an EMPTY entry.
* A copy or verdict for a number held in the queue is applied to its image as to an entry,
  whatever its distance from ``rp``, until the image has been written to its entry.
* When both places hold other numbers, the copy is dropped or the verdict ignored, and either is
  counted in ``DROPPED``. The force count is raised all the same, so ``rp`` moves past the number.

One image a cycle is written to its entry, once its number is in the window and the entry is
EMPTY. The write yields to every copy in the window, because the sequence table has one port. The
engine never commits the number at ``rp`` while an image holds it, so the image is written first.

Both places fill only around a stall of the record port, when the forced releases wait for
credits, and in the case given under Limits. Apart from that case, a copy of a link that keeps to
the assumptions may be dropped, for a full queue or for want of a slot, only from the cycle in
which ``rec_ready`` falls until 1 us after it rises again, which covers the stall and the drain of
its backlog. At any other time every copy is kept, including the copy 64 ahead of a lost ACK that
proves the loss.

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
empties the pending queue, forces the whole window, and drops every copy and verdict until the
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
     - the engine does not commit in that cycle, so an ACK that arrives with a forced release gives a
       plain packet record
   * - ACK for a number whose packet is being streamed
     - stale, the number is behind ``rp``

Where the tracker's own resources meet (the sequence table port, the pending queue, the free map),
the outcomes are given in *Dendera-TAP interface*, section Requests that meet.

Limits
------

The reorder buffer has 68 fixed slots of 30 words and one short slot of 8 words, which hold the
window and five more copies. Suppose that a whole window of long copies is delivered at once, for
example when the oldest number's retransmission is ACKed last, and that the far end then sends
short new packets at once. The engine drains the window at one beat a cycle, about 31 cycles a
packet, and frees one entry and one slot for each packet. The new copies arrive as overruns faster
than that, and those beyond the free slots and the pending queue are dropped and counted in
``DROPPED``. The ``outage`` run shows this with 64 delivered copies of 29 words followed by 29 empty
packets sent at once. The same happens when a window of HELD copies is forced out by a longer run
of overrun copies that are shorter than the copies they force, and it happens sooner while the
record port also carries long reverse records. The limit is
kept, because holding such copies needs word-granular allocation and room for 128 live numbers,
which would bring back the arrival-order buffer whose faults are rows 11 and 17 of *Dendera-TAP
design review*.

A dropped number is released as missing when its ACK arrives in the window, or when a later
overrun or the timeout forces it. Its ACK can also arrive as an overrun while the pending queue is
full, and is then ignored too. If no later number in the window has a copy or verdict, such a
number stays EMPTY and ``rp`` waits at it until later traffic forces it out, that is, a copy or
verdict 64 or more ahead of it, or a later copy or verdict in the window followed by the timeout.
In the ``outage`` run 16 numbers wait in this way after the far end stops. No number is ever
logged twice or out of order.

Model checking
--------------

The rules and the tracker's pipeline are model-checked with Rumur in two models under ``formal/``.
Both are scaled to a window of 2, sequence numbers modulo 8 (overrun 2 to 3, stale 4 to 7) and a
pending queue of two places. This keeps the ratios of the design and is the smallest size at which
two numbers share an entry, both places of the queue can be taken, and copies, verdicts, drains and
releases collide. ``make model`` runs both with ``formal/run.sh`` at 4 threads. The script fails
on any error and on a model that does not finish in 5 minutes.

.. list-table::
   :header-rows: 1

   * - model
     - size
     - states
     - time
     - result
   * - ``messages.m``
     - window 2, 2 attempts, far end one verdict ahead
     - 45,859,888
     - 147 s
     - no error
   * - ``tracker_pipeline.m``
     - window 2, 1 attempt, 5 full slots and the short slot
     - 2,421,226
     - 162 s
     - no error

``formal/messages.m`` models the far-end sender, the line, the receiver's verdicts and the
tracker's rules as atomic steps. The tap may lose any copy or verdict, or see only the header of a
copy, which raises the force count as a cut packet does. The far end may act on one verdict before
the tap reads it (a turnaround under 134 ns), the record port may stall, and the tap may be reset. A
checker follows every packet by its true number and checks that each number is released once, in
order, as the copy the far end accepted or as inferred or missing only after the far end has
settled it, that no copy is taken for another number's, that an accepted copy is never discarded,
and that once the far end stops sending nothing is left behind. On a link without stalls, resets or
the loss of a whole window of copies, an accepted copy that reaches the tap is never dropped.

``formal/tracker_pipeline.m`` models the tracker as built, cycle by cycle, from the cycle in which
a copy or verdict leaves the input register. It contains the following:

* the packet writer, which takes the offered slot at a header, and the short slot, which is
  offered only while every full slot is taken and is swapped back as soon as one is free,
* the entry flops and the single-port sequence table with its write register,
* the two places of the pending queue and the drain of one image a cycle, which yields to every
  copy in the window,
* the force count, raised from a copy's header and again at the copy, and seen by the release
  engine one cycle later,
* the release engine with its read stage, one-entry queue and stream register, which commits only
  when no image holds ``rp`` and not in the cycle after a write to the entry at ``rp``,
* the beat that waits for its bank read, and the released slot freed at that read.

Inputs are free: any copy in the window and overrun ranges, cut packets, verdicts within the cuts
below, and a record port that holds the last beat of a packet for any number of cycles. The model
checks that every slot has exactly one holder (free map, offer, packet writer, entry, pending image
or release engine), that the short slot holds only a packet that fits it, that an image is written
only into an EMPTY entry, that a slot still holds the released copy when each of its words is read,
that the sequence table describes the held copy, that records leave in sequence order, and that
the tracker reaches an idle state once the inputs stop. A variant that frees the released slot when
its last word is issued, not read, fails within 2 s at the bank read.

What the models leave out:

* ``messages.m`` releases atomically and lets the release engine finish before the next line event
  unless the record port is stalled, so it does not measure the rates in Limits. It allows at most
  one lost message between quiet points and far-end progress of at most 6 numbers past the oldest
  unreleased one.
* ``tracker_pipeline.m`` leaves out reset, reload and the timeout, stale verdicts and
  retransmissions (checked in ``messages.m``), and copy lengths beyond one payload word, so the
  short slot fits only a packet without payload. A verdict names at most the first overrun number,
  a NAK only a number in the window, and a verdict shares a cycle with a writer word only when that
  word completes a copy of the same number. The pending queue and the released packets share two
  full slots, one fewer than in the design, the missing run is capped at one, and the record
  output's credits are folded into the stall of the beat. With the third shared slot the run did
  not finish in 5 minutes (2.4 million states in 330 s, no error up to then).
* Under these cuts an overrun never raises the force count in a cycle in which a copy for the
  window holds off the drain, so an image never stands at ``rp`` when a commit is possible. The
  model therefore does not exercise the wait for the drain of an image at ``rp``, and a variant
  without that wait passes too. The case is covered by the tracker unit test of the last row of the
  table below.
* In ``tracker_pipeline.m`` the packet writer takes its slot in the cycle in which the tracker sees
  the header, two cycles later than in the RTL, and slots freed by a cut, a drop, a replacement or
  a NAK return to the free map in the cycle of the free, one or two cycles earlier than in the RTL.
  The model therefore checks the ownership of slots but does not measure the slot budget of
  Limits. The engine decides from the entry at ``rp`` itself and waits a cycle after every write to
  it. The registered view of that entry is checked by the assertion ``rp_view`` in every
  simulation of the RTL.

Counterexamples and decisions
-----------------------------

Each failing case that the models found is a test.

.. list-table::
   :header-rows: 1
   :widths: 14 40 26 20

   * - model
     - failing case
     - decision
     - test or run
   * - ``messages.m``
     - The far end sends one packet, the tap loses its ACK, and the far end sends nothing more.
       The timeout needed a later number in the window, so the packet was never released.
     - The timeout also forces a HELD or NAKED number at ``rp``.
     - Tracker unit test (timeout, traffic stops), testbench runs ``resets`` and
       ``reset_parity`` (a lone lost ACK released by the timeout).
   * - ``tracker_pipeline.m``
     - An overrun copy waits in the pending register. The forced release of the number before it
       reads the sequence table, so the register cannot be written back in that cycle. In the
       next cycle the ACK for the register's number reads as in the window and goes to the empty
       entry. The number is released as missing while its ACKed copy stays in the register, whose
       slot is never freed.
     - Copies and verdicts for a pending number go to its image until the image has been
       written to its entry.
     - Tracker unit test (the ACK 0 to 7 cycles after the copy), testbench run ``outage``
       (from the line, the ACK 160 ns or more after the copy).
   * - ``tracker_pipeline.m``
     - An overrun copy waits in the pending register while copies keep the sequence table port
       busy. A later overrun forces the release up to the register's number, which is passed as
       missing, and the register is left behind the pointer.
     - The pointer never passes a pending number. While an image holds the number at ``rp``,
       commits wait until the image has been written to its entry.
     - Tracker unit test (forced release at the pending number).

The model also showed that the following cases are unreachable on a link that keeps to the
assumptions: a copy for a DELIVERED or ACKED_MISSING entry, a copy older than the held one, an ACK
for an older attempt, and a verdict for a DELIVERED or ACKED_MISSING entry. The tracker drops or
ignores them rather than replacing an accepted copy.
