=====================
Dendera-TAP interface
=====================

Dendera-TAP has one group of ports on each edge. The three lanes of the link
enter on the west edge, each with its own recovered clock and reset. The record
stream to the logger's record DMA and the core clock are on the east edge, the
register port on the north edge and the scan ports on the south edge. The line
format of the lanes and the retransmission rules are given in *Dendera-TAP
specification*.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 9 6 40

   * - Name
     - Width
     - Dir.
     - Clock
     - Edge
     - Timing
   * - ``fck0``
     - 1
     - in
     - fck0
     - west
     - 500 MHz, lane 0 recovered clock
   * - ``fwd0_data``
     - 32
     - in
     - fck0
     - west
     - valid from 80 ps (min) to 900 ps (max) after the rising edge of ``fck0``
       at its pin
   * - ``fck0_rst_n``
     - 1
     - in
     - fck0
     - west
     - active low, asserts at once, released through a two-stage synchronizer
   * - ``fck1``
     - 1
     - in
     - fck1
     - west
     - 500 MHz, lane 1 recovered clock
   * - ``fwd1_data``
     - 32
     - in
     - fck1
     - west
     - as ``fwd0_data``, against ``fck1``
   * - ``fck1_rst_n``
     - 1
     - in
     - fck1
     - west
     - as ``fck0_rst_n``
   * - ``rck``
     - 1
     - in
     - rck
     - west
     - 250 MHz, reverse lane recovered clock
   * - ``rev_data``
     - 32
     - in
     - rck
     - west
     - valid from 100 ps (min) to 1.8 ns (max) after the rising edge of ``rck``
       at its pin
   * - ``rck_rst_n``
     - 1
     - in
     - rck
     - west
     - as ``fck0_rst_n``
   * - ``cclk``
     - 1
     - in
     - cclk
     - east
     - 1.125 GHz core clock
   * - ``cclk_rst_n``
     - 1
     - in
     - cclk
     - east
     - as ``fck0_rst_n``
   * - ``rec_valid``
     - 1
     - out
     - cclk
     - east
     - output delay 400 ps
   * - ``rec_ready``
     - 1
     - in
     - cclk
     - east
     - input delay 400 ps
   * - ``rec_data``
     - 64
     - out
     - cclk
     - east
     - output delay 400 ps
   * - ``rec_tag``
     - 16
     - out
     - cclk
     - east
     - output delay 400 ps
   * - ``pclk``
     - 1
     - in
     - pclk
     - north
     - 200 MHz register port clock
   * - ``pclk_rst_n``
     - 1
     - in
     - pclk
     - north
     - as ``fck0_rst_n``
   * - ``reg_req``
     - 1
     - in
     - pclk
     - north
     - input delay 2.5 ns
   * - ``reg_we``
     - 1
     - in
     - pclk
     - north
     - input delay 2.5 ns
   * - ``reg_addr``
     - 8
     - in
     - pclk
     - north
     - input delay 2.5 ns
   * - ``reg_wdata``
     - 32
     - in
     - pclk
     - north
     - input delay 2.5 ns
   * - ``reg_ack``
     - 1
     - out
     - pclk
     - north
     - output delay 2.5 ns
   * - ``reg_rdata``
     - 32
     - out
     - pclk
     - north
     - output delay 2.5 ns
   * - ``test_clk``
     - 1
     - in
     - test_clk
     - south
     - 100 MHz in mode ``shift``, replaces every clock
   * - ``test_mode``
     - 1
     - in
     - static
     - south
     - 0 in mode ``func``, 1 in mode ``shift``
   * - ``scan_en``
     - 1
     - in
     - static
     - south
     - 0 in mode ``func``, 1 in mode ``shift``
   * - ``scan_in``
     - 16
     - in
     - test_clk
     - south
     - chain inputs, timed on the chain's clock with no outside budget
   * - ``scan_out``
     - 16
     - out
     - test_clk
     - south
     - chain outputs, timed as ``scan_in``

The lane inputs are timed against their clock at the pin, because the
deserializer times its data to it. The record and register ports are timed
against the mean arrival of their clock at the block's flops, which the
neighbours match. Each reset pin is bounded to one period of its domain, with
no hold check. Scan chains 0 to 11 run on cclk, and chains 12 to 15 on fck0,
fck1, rck and pclk.


Lane inputs
===========

Every rising edge of a lane clock brings one 32-bit word. The word carries 32
consecutive line bits, the earliest in bit 0, at a fixed but unknown bit offset.
Nothing is acknowledged, and the block never holds back a lane. While either end
of a lane's elastic buffer is in reset, the lane's words are ignored.


Record stream
=============

The record port is a valid/ready port on cclk. A beat is transferred in every
cycle in which ``rec_valid`` and ``rec_ready`` are both 1. While ``rec_valid``
is 1 and ``rec_ready`` is 0, ``rec_data`` and ``rec_tag`` hold their values.
``rec_valid`` is 0 from the first cclk edge after ``cclk_rst_n`` falls until
the reset has ended. ``rec_ready`` may change in any cycle and is ignored while
``rec_valid`` is 0.

========  =========  =====================================================
Tag bits  Field      Meaning
========  =========  =====================================================
15        direction  0 forward, 1 reverse
14:7      sequence   sequence number of the packet, frame or first missing
                     number
6         first      first beat of a record
5         last       last beat of a record
4:3       status     0 clean, 1 corrected, 2 uncorrectable, 3 missing
2:1       attempt    attempt of the packet or frame
0         inferred   released without an ACK, by an overrun or the timeout
========  =========  =====================================================

Forward record
   The packet's header word, then its payload words, one a beat. ``first`` is
   set on the header and ``last`` on the final word, both on a packet without
   payload. The status is the worst of the blocks that carried the packet.
   ``inferred`` is set when the packet was released by an overrun or by the
   release timeout without an ACK.

Missing record
   One beat with ``first`` and ``last`` set, status 3, attempt 0 and
   ``inferred`` 0. The sequence field is the first number that the record
   covers, and ``rec_data[8:0]`` is how many consecutive numbers it covers (1 to
   256). All other data bits are 0. Consecutive missing numbers that are
   released back to back are summed into one record.

Reverse record
   The frame's header word, then its payload words, each in ``rec_data[31:0]``
   with ``rec_data[63:32]`` at 0. The direction bit is 1, the sequence and
   attempt fields are copied from the frame header (bits 27:20 and 19:18), the
   status comes from the blocks that carried the frame, and ``inferred`` is 0.

Status 2 never appears in a record, because a packet or frame that touches an
uncorrectable block is dropped.

Forward records leave in sequence order, from the release pointer on. Reverse
records leave in the order their frames arrived. The two directions interleave
only at record boundaries. A reverse record is ready once its first word is in
the output queue of the reverse record buffer. When both have a record ready at
a boundary, the direction that did not send the previous record goes first. A
discarded record counts as sent, and after a cclk reset the reverse direction
goes first.


Register port
=============

The register port is a request/acknowledge port on pclk with 8-bit byte
addresses and 32-bit data.

* You raise ``reg_req`` and hold it, with ``reg_we``, ``reg_addr`` and
  ``reg_wdata``, until ``reg_ack``.
* The block answers with a one-cycle ``reg_ack``, never in the first cycle of a
  request, and for a read with ``reg_rdata`` in the same cycle. A write is
  answered with ``reg_rdata`` at 0.
* The transfer ends in the cycle in which ``reg_req`` and ``reg_ack`` are both
  1. In the next cycle you lower ``reg_req`` or present the next request, so an
  access takes at least two cycles.
* ``reg_ack`` is withheld while pclk is in reset. A request that is held
  through a pclk reset is served after the reset as a new request. A counter
  read also waits while cclk is stopped without being in reset, and is
  answered once cclk runs again.

Address bits 1:0 are ignored. A read of an address that is not in the map
returns 0, and a write to it, or to a read-only register, completes without
effect. A counter read is answered within 12 pclk cycles while cclk runs, or
within 16 when it starts in the first pclk cycle after a pclk reset or after
``cclk_rst_n`` rises, because the links to cclk must come up again first. Every other access is answered in the
second cycle of its request, or in the third when it starts in the first pclk cycle after
``pclk_rst_n`` rises.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 7 18 6 13 10 46

   * - Address
     - Name
     - Access
     - Reset value
     - Domain
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x7A90_0001
     - pclk
     - [31:0] block identifier
   * - 0x04
     - ``CTRL``
     - RW
     - 0x0000_0003
     - to cclk
     - [0] ``fwd_record_en``, [1] ``rev_record_en``
   * - 0x08
     - ``TIMEOUT``
     - RW
     - 0x0000_0020
     - to cclk
     - [15:0] release timeout in units of 256 cclk cycles, 0 turns it off
   * - 0x0C
     - ``LANE_CFG``
     - RW
     - 0x0000_0042
     - to fck0, fck1, rck
     - [3:0] markers to lock, [7:4] missed markers to lose lock
   * - 0x10
     - ``STATUS``
     - RO
     - 0x0000_01E0
     - from all
     - see below
   * - 0x14
     - ``SCRATCH``
     - RW
     - 0x0000_0000
     - pclk
     - [31:0] free for software
   * - 0x18
     - ``CLEAR``
     - WO
     - reads 0
     - to cclk
     - [15:0] bit i clears the counter at 0x20 + 4i
   * - 0x20 to 0x5C
     - counters
     - RO
     - 0x0000_0000
     - from cclk
     - [31:0] count, saturating at 0xFFFF_FFFF

Bits that the table does not list read as 0 and ignore writes.

``CTRL.fwd_record_en`` and ``CTRL.rev_record_en`` turn the records of one
direction on and off. A record of a direction that is off is released as usual
and discarded whole at the record output.

``LANE_CFG[3:0]`` is the number of good markers in a row, one block apart, before
a lane locks. The first marker found only sets the bit offset, so 0, 1 and 2 all
lock at the second marker. ``LANE_CFG[7:4]`` is the number of missed markers in a
row that lose the lock, and 0 and 1 both lose it at the first miss.

=============  ======================================================================
STATUS bits    Meaning
=============  ======================================================================
0, 1, 2        forward lane 0, forward lane 1, reverse lane locked
3              deskew aligned
4              release pointer set
5              the configuration link to cclk is not up
6, 7, 8        the configuration link to fck0, fck1 or rck is not up
31:9           0
=============  ======================================================================

A configuration link goes down a few pclk cycles after either of its domains
enters reset, and is up again once its reset handshake has completed. Every link
is down while pclk is in reset, so ``STATUS`` reads 0x0000_01E0 at first and
bits 5 to 8 clear as the links come up. After a pclk reset, the link to a lane
whose clock has stopped stays down until the clock returns. Bits 0 to 4 pass a
two-flop synchronizer into pclk, so a change appears a few cycles late.

Counters
--------

Every counter is 32 bits wide, counts in cclk and saturates. A saturated counter
stays at 0xFFFF_FFFF until it is cleared. ``BLOCK_DROPS`` adds the drops of all
its sources in a cycle and ``MISSING`` the numbers that a missing record covers,
while ``HEADER_ERRORS``, ``STALE`` and ``DROPPED`` count the cycles in which at
least one of their causes occurs. A counter is cleared by writing its bit in ``CLEAR`` or by a
cclk reset, and a pclk reset leaves it as it is.

A counter read fetches one counter from cclk through the snapshot link. It
starts only once every earlier setting and clear has reached cclk, so a read
that follows a ``CLEAR`` write sees the cleared counter. The value is the
counter's value in one cclk cycle between the request and the answer. While
cclk is seen in reset, a counter read is answered with 0 in the third cycle of
its request. Note that pclk sees the core's reset through a synchronizer, so a
read answered within four pclk cycles after ``cclk_rst_n`` rises can still
return 0.

=======  =========================  ==============================================  ===
Address  Name                       Counts                                          Bit
=======  =========================  ==============================================  ===
0x20     ``FWD_BLOCKS``             forward blocks decoded                          0
0x24     ``FWD_CORRECTED``          forward blocks corrected                        1
0x28     ``FWD_UNCORRECTABLE``      forward blocks that could not be corrected      2
0x2C     ``FWD_SYMBOLS_CORRECTED``  forward symbols corrected                       3
0x30     ``REV_BLOCKS``             reverse blocks decoded                          4
0x34     ``REV_CORRECTED``          reverse blocks corrected                        5
0x38     ``REV_UNCORRECTABLE``      reverse blocks that could not be corrected      6
0x3C     ``HEADER_ERRORS``          cycles with a bad forward or reverse header     7
                                    met while synchronized
0x40     ``STALE``                  cycles with a stale copy or verdict, with a     8
                                    verdict or a copy of attempt 1 to 3 while
                                    the release pointer is unset, or with a
                                    verdict during a flush
0x44     ``DROPPED``                cycles in which a copy is dropped (no slot,     9
                                    packet cut, pending queue full, during a
                                    flush) or an overrun verdict finds the
                                    pending queue full
0x48     ``MISSING``                sequence numbers released as missing            10
0x4C     ``INFERRED``               held copies released without an ACK             11
0x50     ``RETRANSMISSIONS``        copies with an attempt above 0 that reach the   12
                                    tracker
0x54     ``BLOCK_DROPS``            blocks dropped by a lane write side, deskew,    13
                                    the reverse framer or a decoder
0x58     ``REV_FRAMES_DROPPED``     reverse frames that did not fit                 14
0x5C     ``LOCK_LOSSES``            losses of lock on any lane, not counting a      15
                                    lane reset
=======  =========================  ==============================================  ===

Configuration delivery
----------------------

``CTRL``, ``TIMEOUT`` and ``LANE_CFG`` are held in pclk, and a read returns the
pclk value whatever the state of the destination. A write is sent to its domain
through a toggle handshake with held data, and the destination takes all bits
of the value in one cycle. The settings of a domain are sent again whenever its
link comes up, after a reset of pclk, of cclk or of the lane, so a domain always
ends with the value in the register. ``CLEAR`` bits collect in pclk until they
are sent, and each is sent once.

When cclk or a lane leaves reset, the value in pclk reaches it within 10 cycles
of its own clock and 6 pclk cycles after its reset pin is released. Until then
the domain uses the reset value. That is at most 50 ns for a forward lane and
70 ns for the reverse lane, less than one block (66 ns and 260 ns), so a lane
that leaves reset locks with the value in ``LANE_CFG``.


Requests that meet
==================

The block carries at most one copy and one verdict to the tracker in a cycle,
one register access at a time and one beat at the record port. The tables give
the outcome wherever two of these, a reset or a release meet on one address or
resource.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - ``CLEAR`` and an event for the same counter in the same cclk cycle.
     - The counter is cleared and then counts the event. A saturated counter
       restarts from the event's count in the same way.
   * - A counter read and events in the same cclk cycle.
     - The read returns the value before that cycle's events.
   * - A write to ``CTRL``, ``TIMEOUT`` or ``LANE_CFG`` while the transfer of an
       earlier write is in flight.
     - The register takes the new value at once, and a read returns it. The value
       is sent after the transfer in flight, and only the last value written is
       sure to arrive.
   * - A ``CLEAR`` write while a transfer to cclk is in flight.
     - The bits are kept and sent with the next transfer.
   * - A counter read after a ``CLEAR`` write.
     - The read waits until the clear has reached cclk, and returns the count
       since the clear.
   * - A ``CLEAR`` write while cclk is in reset.
     - The clear is applied when cclk leaves reset.
   * - A counter read while cclk is in reset.
     - The read is answered with 0 in the third cycle of its request.
   * - A write to ``CTRL`` or ``TIMEOUT`` while cclk is in reset.
     - The write completes in pclk, and the value is sent when cclk leaves reset.
   * - A write to ``LANE_CFG`` while a lane is in reset or its clock is stopped.
     - The write completes in pclk, and the value is sent to that lane when it
       leaves reset or its clock returns.
   * - A lane or cclk enters reset while a setting is on its way to it.
     - The transfer is abandoned, and the value in pclk is sent again once the
       link is up. ``CLEAR`` bits that were on their way are not sent again,
       because the cclk reset has cleared the counters.
   * - A pclk reset during an access.
     - No ``reg_ack`` is given during the reset. A request that is still held is
       served after the reset as a new request, so a write takes effect and a
       read returns the value after the reset. A counter read that was waiting
       is abandoned, and a pending ``CLEAR`` is lost.
   * - A pclk reset while ``CTRL``, ``TIMEOUT`` or ``LANE_CFG`` differs from its
       reset value.
     - The register returns to its reset value, and cclk and every lane receive
       the reset values once their links are up again. The counters keep their
       counts.
   * - An access that starts in the first pclk cycle after ``pclk_rst_n``
       rises.
     - It is answered in the third cycle of its request, or within 16 cycles
       for a counter read. Later accesses are served normally.
   * - A counter read just after cclk leaves reset.
     - It can return 0 up to four pclk cycles after ``cclk_rst_n`` rises, and
       then returns the count since the reset ended.
   * - A configuration register read or written just after its destination leaves
       reset.
     - It is served normally. The destination uses its reset value until its link
       is up and the value has arrived.
   * - ``TIMEOUT`` changes while a sequence number waits.
     - The wait is compared with the new value from the cycle after it arrives
       in cclk, so a value at or below the time already waited expires at once.
       Writing 0 stops the timeout at once.
   * - ``LANE_CFG`` changes while a lane is locked.
     - The new thresholds apply from the next marker.
   * - A record enable in ``CTRL`` is cleared in the middle of a record.
     - The record in progress is sent whole, and the next record of that
       direction is discarded.
   * - A record enable in ``CTRL`` is set in the middle of a discarded record.
     - The rest of that record is discarded, and the next record of that
       direction is sent.

Release path
------------

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - A packet write and a release read on one reorder buffer bank in one cycle.
     - The write goes first and the read waits one cycle. On one address the read
       returns the new word. A missing record reads no bank, so a write never
       holds it.
   * - Several writes in a row on the bank of a waiting read.
     - The read waits until its bank has a cycle without a write, and the release
       latency grows by the same number of cycles.
   * - A write and a read of the reverse record buffer, or a descriptor push and
       fetch, in one cycle.
     - The write or push goes first, and the read is issued in the next free
       cycle.
   * - A reverse frame that does not fit the record buffer.
     - It is dropped whole at its header and counted in ``REV_FRAMES_DROPPED``.
       Later frames that fit are taken.
   * - Both directions have a record ready at a record boundary.
     - The direction that did not send the previous record goes first, counting
       a discarded record as sent. At the first such boundary after a cclk reset
       the reverse record goes first. Because reads of the reverse record buffer
       wait for its writes, a one-beat forward record can be followed by another
       forward record while reverse frames wait in the buffer.
   * - ``rec_ready`` is low during a release.
     - The beat holds at the port and the skid register takes the next one. The
       output FIFO fills, the credits run out and the release stops between two
       beats. It resumes the same record when credits return. No beat is lost and
       no record is cut.
   * - ``rec_ready`` stays low until the window overruns.
     - The arriving copy waits in the pending queue. Numbers without a copy
       join one missing record, which needs no credit until it is sent, so the
       pointer keeps moving over them, while a held copy waits for credits. Around
       such a stall an overrun copy that finds the pending queue full or no free
       slot is dropped and counted in ``DROPPED``. The time within which this may
       happen is given in *Dendera-TAP specification*, section Overrun and the
       pending queue.
   * - cclk is reset in the middle of a record.
     - The rest of the record is lost, and the first record after the reset
       starts with a first beat.

Tracker
-------

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - A copy and a verdict for one sequence number reach the tracker in the same
       cycle.
     - The copy is applied first, and the verdict sees its result. An ACK of
       attempt 0 that comes with the retransmission of attempt 1 is then stale
       and counted in ``STALE``, and the retransmission is held.
   * - A copy or verdict arrives for the number at the release pointer in the
       cycle in which the release engine would release it.
     - The engine does not release the number in the cycle in which the copy or
       verdict is applied, nor in the next, because its view of the entry is a
       cycle old. It then decides from the new state. An ACK that meets a forced
       release of the same number therefore gives a normal record, not an
       inferred one.
   * - A copy or verdict arrives for a number that the engine has already
       released.
     - The pointer has moved past it, so it is stale, dropped and counted in
       ``STALE``. The record is not changed. The fourth stale copy of attempt 0
       in a row also starts a reload, given in *Dendera-TAP specification*,
       section Reset and reload.
   * - A stale copy and a stale verdict arrive in one cycle.
     - ``STALE`` counts the cycle once.
   * - An overrun copy finds both places of the pending queue holding other
       numbers.
     - It is dropped and counted in ``DROPPED``. The forced count is still
       raised, so the pointer moves past its number.
   * - An overrun verdict finds no empty place in the pending queue.
     - It is ignored and counted in ``DROPPED``. The forced count is still
       raised.
   * - A copy or verdict arrives for a number held in the pending queue.
     - It is applied to that number's image, whatever its distance from the
       pointer, until the image has been written to its entry.
   * - A copy in the window and the write of a pending image to its entry in
       one cycle.
     - The copy is written first. The image is written in the next cycle without
       a copy in the window.
   * - A copy or a pending image is written to the sequence table in the cycle
       in which a packet release would read it.
     - The write goes first. The packet release waits for a cycle without a
       table write. The release of a missing number reads no table, so a write
       never holds it.
   * - Only the short slot is free when a header of more than 7 payload words
       arrives.
     - The packet is skipped and counted in ``DROPPED``. The short slot is
       swapped for a full slot once one is free.
   * - Slots are freed (a cut packet, a replaced, NAKed or dropped copy, the last
       word of a release) and one is taken in the same cycle.
     - All are applied. The slot of a release enters the free map in the cycle
       in which its last word is read from its bank. It can be offered to the
       packet writer from the second cycle after that read, or from the next
       cycle when no other slot was free. Any other freed slot passes a register
       first and can be offered from the third cycle after the free, a slot freed
       by a copy from the second when no other slot was free.
   * - The release timeout expires in the cycle in which a copy or verdict for
       the number at the pointer arrives.
     - The copy or verdict restarts the timer, and the number is not forced out.
