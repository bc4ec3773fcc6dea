=========================
Dendera-TAP specification
=========================

Dendera-TAP is one tap of the data-logger interface chip. It listens to both
directions of one serial camera link and never drives it. It decodes both
directions and hands the logger's record DMA every forward packet that the far
end accepted, in sequence order, and every reverse frame, in arrival order. The
block is one flat level, ``dendera_tap``, built in ASAP7 for a 1.125 GHz core
clock at SS, 0.63 V and 100 C. The chip places it four times, once for each
camera link.

The deserializers and clock recovery sit outside the block, to the west. The
forward direction arrives on two 32-bit lanes at 500 MHz (4 GB/s together) and
the reverse direction on one 32-bit lane at 250 MHz (1 GB/s). Every port and
register, and the record format, is specified in *Dendera-TAP interface*.


Line format
===========

Lanes and markers
-----------------

Each lane carries 32-bit words, bit 0 first on the line. The deserializer packs
32 consecutive line bits into one input word, the earliest bit in bit 0, at a
bit offset k (0 to 31) that is unknown but fixed. For consecutive line words
a[j] the input word is ``({a[j+1], a[j]} >> k)[31:0]``. The lane receiver finds
k by searching all 32 offsets for the alignment marker.

Every block is preceded on each lane by one alignment marker, which is not
scrambled.

======  ======================================================
Bits    Marker field
======  ======================================================
31:8    fixed pattern ``24'hD2A73C``
7:0     block count, modulo 256
======  ======================================================

Both forward lanes carry the same count for the same block, and deskew pairs
markers of equal count. Markers repeat every 33 words on a forward lane, so
without the count a skew of 16 words could be paired with the wrong block.

Blocks and codewords
--------------------

==========================  ================================  ==============================
                            Forward                           Reverse
==========================  ================================  ==============================
Block                       32 words W[0..31] of 64 bits      64 words R[0..63] of 32 bits
Lane words a block          33 on each lane                   65
Lane split                  lane 0 W[i][31:0],                one lane
                            lane 1 W[i][63:32]
Byte b                      byte b mod 8 of W[b/8]            byte b mod 4 of R[b/4]
Block header                W[0]                              R[0]
Payload words               W[1] to W[29]                     R[1] to R[59]
Parity words                W[30], W[31]                      R[60] to R[63]
Decoder symbols a cycle     ``FWD_RS_SYMBOLS`` (4 to 8)       4
==========================  ================================  ==============================

Within a word the byte of lowest number lies in bits 7:0, and the words of a
block are sent in order, W[0] first.

Byte 0 is a fill byte outside the code. It is zero before scrambling and the
receiver ignores it. Bytes 1 to 255 form one systematic RS(255,239) codeword
over GF(2^8) with the primitive polynomial x^8+x^4+x^3+x^2+1 (``0x11D``) and
alpha = 2. Byte b is the coefficient of x^(255-b). Bytes 1 to 239 carry the
message and bytes 240 to 255 the parity. The generator polynomial is the
product of (x - alpha^i) for i = 0 to 15, so a codeword corrects up to t = 8
symbol errors.

The block header word carries the fill byte in bits 7:0 and, in bits 15:8, the
word index of the first packet or frame header that starts in this block (1 to
29 forward, 1 to 59 reverse), or 0 if none starts there. All other bits are 0. The parser restarts at this
offset after a bad header or a block that was lost or could not be corrected.

Scrambling
----------

The far end scrambles each direction after RS encoding with the
self-synchronous polynomial x^58+x^39+1. The scrambled stream is the block
words in order across blocks, markers excluded, with bit 0 of each word first.
The far end sends s[n] = d[n] xor s[n-39] xor s[n-58], and the descrambler
recovers d[n] = s[n] xor s[n-39] xor s[n-58] from the received bits, so you
descramble before you decode. The descrambler state runs on across blocks and
is not reset at lock. Its first 58 bits after a reset or a gap are wrong, and
the first block after a lock can be uncorrectable.

Note that one bit error on the line becomes three bit errors after the
descrambler, 39 and 58 bits apart, which can fall in three different symbols.
Two line bit errors in one codeword are therefore always corrected, and a third
only when errors share symbols.

Forward packets
---------------

A forward packet is one header word and 0 to 29 payload words of 64 bits. Packets
are packed back to back into the payload words of consecutive blocks and cross
block boundaries. Packets of type 0 are idle and are never logged. The usual
idle is one all-zero word, which is a good header of type 0 and length 0.

======  =====================================================
Bits    Forward header field
======  =====================================================
7:0     CRC-8 over bits 63:8
15:8    sequence number
17:16   attempt
22:18   length in payload words (0 to 29)
23      reserved, 0
27:24   type (0 idle, 1 data)
31:28   reserved, 0
63:32   application word, logged unchanged
======  =====================================================

A header is good when its CRC matches, its type is 0 or 1, its length is at
most 29 and its reserved bits are 0.

Reverse frames
--------------

A reverse frame is one header word and 0 to 58 payload words of 32 bits.

======  =====================================================
Bits    Reverse header field
======  =====================================================
7:0     CRC-8 over bits 31:8
11:8    reserved, 0
17:12   length in payload words (0 to 58, 0 for a verdict)
19:18   attempt
27:20   sequence number
31:28   type (0 idle, 1 ACK, 2 NAK, 3 data frame)
======  =====================================================

A reverse header is good when its CRC matches, its type is 0 to 3, its length
is at most 58, or 0 for an ACK or NAK, and its reserved bits are 0.

A verdict (ACK or NAK) is a header of length 0 that names one forward copy by
its sequence number and attempt. Frames of type 0 are idle and are not logged,
and every frame of type 1 to 3 is logged. A verdict is passed to the retransmission tracker only when its
header is good and its block was clean or corrected.

Both headers use CRC-8 with the polynomial x^8+x^2+x+1 (``0x07``) and an
initial value of 0. It is computed MSB first, from bit 63 (bit 31 in a reverse
header) down to bit 8, with no reflection and no final XOR.


Data flow and units
===================

In the forward direction the two lane receivers write into their elastic
buffers, deskew pairs the lanes and merges them to 64 bits, and the descrambler
and RS decoder follow. The packet writer parses the decoded words, checks the
headers and writes each packet into a slot of the reorder buffer. The
retransmission tracker keeps the state of every sequence number and releases
delivered packets in sequence order to the record output.

In the reverse direction the lane receiver, its elastic buffer, the reverse
framer, the 32-bit descrambler and the reverse decoder lead to the frame parser.
The parser passes verdicts to the tracker and writes every frame into the
reverse record buffer, from which it goes to the record output.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Clock
   * - ``tap_lane_rx`` and ``tap_elastic_buffer``
     - ``u_fwd0_rx``, ``u_fwd1_rx``, ``u_rev_rx``, ``u_fwd0_eb``, ``u_fwd1_eb``, ``u_rev_eb``
     - lane and cclk
   * - ``tap_deskew``
     - ``u_deskew``
     - cclk
   * - ``tap_rev_framer``
     - ``u_rev_framer``
     - cclk
   * - ``tap_descrambler``
     - ``u_fwd_descrambler``, ``u_rev_descrambler``
     - cclk
   * - ``tap_rs_decoder_fwd``
     - ``u_fwd_decoder``
     - cclk
   * - ``tap_rs_decoder_rev``
     - ``u_rev_decoder``
     - cclk
   * - ``tap_packet_writer``
     - ``u_packet_writer``
     - cclk
   * - ``tap_retx_tracker``
     - ``u_tracker``
     - cclk
   * - ``tap_reorder_buffer``
     - ``u_reorder_buffer``
     - cclk
   * - ``tap_frame_parser`` and ``tap_rev_record_buffer``
     - ``u_frame_parser``, ``u_rev_record_buffer``
     - cclk
   * - ``tap_record_out``
     - ``u_record_out``
     - cclk
   * - ``tap_regs``
     - ``u_regs``
     - pclk

The cell count of every unit is given under Sizing and cell budget.

Lane receivers
--------------

Each lane receiver registers the lane word at the pin and keeps the previous
one, so that it sees 64 consecutive line bits. It compares the marker pattern at
all 32 bit offsets in every cycle. While it hunts, it takes the lowest matching
offset and then expects the next marker exactly one block later (33 words
forward, 65 reverse). It locks when the number of good markers in a row reaches
the threshold in ``LANE_CFG``, and writes from the marker that completes the
lock. While it is locked, a missed marker is replaced by the expected one, with
the previous block count plus one, so that deskew keeps its pairing through a
single corrupted marker. After the number of missed markers in a row given in
``LANE_CFG`` the lock is lost, the loss is counted and the receiver hunts again.

Elastic buffers
---------------

Each elastic buffer holds 8 entries of 33 bits in flops, a word and its marker
flag. The write and read pointers are 4-bit Gray codes, each brought to the
other side through a two-flop synchronizer. The read side pops a word in every
cycle in which the synchronized write pointer is ahead of its read pointer and
presents it one cycle later, without backpressure. It runs more than twice as
fast as a forward lane, so the buffer holds one or two words in normal
operation.

At each marker the receiver looks at the buffer level seen from the write side,
plus the word still on its way in. The level seen runs up to four words above
the true fill in steady traffic, because the read pointer comes back through a
synchronizer, so 6 or more words mean that the lane is running ahead of cclk.
The receiver then drops the marker and its block if the block count is odd, and
writes even blocks as usual. Both forward lanes come from one source and run
ahead together, so they drop the same blocks and deskew still finds pairs. A
threshold of 6 drops no block while the read side keeps up. If the buffer fills
in the middle of a block, the rest of that block is dropped, whatever its count.
Every dropped block is counted once by each unit that drops it, so a forward
block that both lanes drop counts twice. Nothing is written, and no drop is
counted, while the buffer's write side is down. The buffer also carries
the lane's block drops and lock losses into cclk as toggles for the counters.

The crossing limits the lane rate. The 8 entries, less the synchronizer lag,
leave room for only a few words of growth inside a block, so a lane must write
fewer words than cclk reads (1.125 G words a second). A lane that runs slightly
ahead of cclk loses its odd blocks. A lane far ahead, at 1.25 G words a second
for example, overfills the buffer inside most blocks, and few blocks pass. The
specified lanes run at less than half the core's word rate, and the forward
path's capacity is measured with both forward lanes at 1 GHz (8 GB/s), below
the limit of the crossing.

Deskew and reverse framer
-------------------------

Deskew holds each forward lane in a 20-entry FIFO. It pairs markers of equal
block count and then emits the 32 words of the block as 64-bit words, lane 1 in
bits 63:32, one whenever both FIFOs hold a data word. At 16 words of skew the
leading FIFO holds 17 words when the partner marker arrives, three below its
depth. Between blocks these rules apply:

* A data word at the head of a FIFO belongs to a discarded block and is
  dropped.
* Of two head markers with different counts, the older one (by distance modulo
  256) is discarded.
* A head marker whose partner has not arrived when its FIFO is full is
  discarded. A partner up to 18 words late is therefore always paired, one 19
  or 20 words late only at some lane phases, and one 21 or more words late
  never.
* A marker that reaches the head while a block is being emitted cuts that block
  short.

Each discarded or cut block is counted and clears the aligned status, which is
set again at the next pair. When either forward lane's elastic buffer is down,
both FIFOs are flushed and the block being emitted is abandoned without a count.

The reverse framer turns the reverse lane's words into blocks of 64 words with
their block count. A marker that arrives before the 64th word cuts the block
short and is counted. Words outside a block are dropped, and a reverse lane
reset closes the open block without a count.

Descramblers
------------

The descramblers take 64 bits a cycle forward and 32 bits reverse. Each keeps
the last 58 received bits as its history, updates only on a valid word and adds
one register stage. A cclk reset clears the history.

RS decoders
-----------

Both decoders share one core. The forward decoder takes one 64-bit word a cycle
and is never stalled. Its syndromes are computed at the word rate, eight symbols
a cycle, and the correction works on whole words read back from the delay
memory, so only the Chien search depends on N (``FWD_RS_SYMBOLS``) and no data
is regrouped. The key equation is solved by RiBM in 16 iterations, one a cycle.
The Chien search and the Forney evaluation run at N positions a cycle, with N
tower-field inverters and N multipliers. A codeword counts as corrected when the
number of roots found equals the degree that RiBM reports. Each delay slot keeps
its own table of up to eight error positions and values, so the search never
waits for the output.

Blocks leave in arrival order. Every output word carries its index in the block
and the block's FEC status, which is known from the first word, and the counter
pulses of a block come with its first output word. Parity words are not passed
on. A block that finds every delay slot taken is dropped whole and counted, and
a start of block while a block is still arriving drops the cut block and
restarts its slot. The constant-multiplier XOR trees in the syndrome and Chien
units are registered after at most six XOR levels.

The reverse decoder is the same core at 4 symbols a cycle over 64-word blocks.
Every reverse codeword leaves at the latency of one that needs correction. A
codeword whose syndromes are all zero waits 86 cycles after they are known, as
long as RiBM and the Chien search take, before its slot is read. Its first word
then leaves 93 cycles after its last word came in, as a corrected one's does.
The forward decoder's corrected blocks leave 93, 81, 72, 66 and 61 cycles after
their last word at N = 4 to 8, and its clean blocks after 7, so the reverse
decoder never passes a block on sooner after its end than the forward decoder
does. This keeps a verdict behind the copy that it answers (see Link
assumptions).

Parsing
-------

The packet writer and the frame parser follow the same rules, at 64 and 32
bits. Each registers the decoded word together with its header checks and then
steps its parse state on the registered word.

=========  ====================================================================
State      Meaning
=========  ====================================================================
LOST       not synchronized, waits for the next block header
SEEK       waits for the word index that the block header names
HEADER     the next payload word is a header or an idle word
PAYLOAD    counts the payload words of the packet or frame in progress
=========  ====================================================================

A block continues the stream when its block count is one more than the last
block's and the last block ended with its final payload word (index 29 forward,
59 reverse). If a block does not continue the stream, or it is uncorrectable,
the packet or frame in progress is cut. The parser then restarts at the block's
first-header offset when the block is usable and the offset is in range, and
otherwise waits for the next block. An uncorrectable block is never parsed. A
bad header sends the parser to LOST, and the next block's offset restarts it.

A good header of type 0 that is not all zero is taken as an idle packet of its
length, and its words are skipped. A reverse ACK or NAK header with a length
other than 0 is a bad header.

Packet writer and reorder buffer
--------------------------------

The packet writer takes the slot that the tracker offers at each good data
header and writes the header at word 30s of slot s, then the payload words
after it. The short slot (see Memories) is taken only for a packet of up to 7
payload words. If no slot is offered, or only the short slot for a longer packet,
the packet is skipped and counted as dropped.
The FEC status of a copy is the worst status of the blocks that carried it. At
the last word the writer hands the copy (sequence, attempt, length, slot and
status) to the tracker, in the cycle in which that word's write is presented to
the banks. A cut packet gives its slot back at once and is counted.

A packet write goes straight to its bank. A release enters the release address
register, which drives the bank in the next cycle. In the cycle of the read a
one-hot bank select is registered, so that the select has settled long before
the read data arrives. The eight 64-bit read outputs then pass a two-level AND-OR
gather into the gather register in the channel. A missing record uses the same
pipeline without a bank read, and its count enters the gather as a ninth input.
A write has priority over a release read on the same bank, because the decoder
cannot be stalled.

Retransmission tracker
----------------------

The tracker keeps the state of every sequence number in the window in flops,
indexed by the number modulo 64, so that a verdict needs no table access. The
sequence table holds only what a release needs.

====================  ====================  ==============================================
Item                  Size                  Contents
====================  ====================  ==============================================
entry flops           64 x 12 bits          state (3 bits), held attempt (2), slot (7)
``u_seq_table``       64 x 28, single port  length, FEC status and attempt of the held
                                            copy (9 bits), written when a copy enters its
                                            entry and read once at its release
pending queue         2 places              number and entry image (state, attempt, slot,
                                            length, FEC status)
forced count          7 bits                numbers from ``rp`` on to release whatever
                                            their state
missing run           9 bits                count of the missing record being summed
free map              69 bits               one bit a slot, the offered slot kept out
====================  ====================  ==============================================

Copies and verdicts pass one input register and are applied in the following
cycle. In the input register their distances from the value that ``rp`` takes
at that edge are computed, together with their matches against the pending
images, so that the cycle that applies them starts from registered decisions.
Both paths have the same latency, so a copy and a verdict that reach the tracker
in one cycle are applied in the same cycle, the copy first. Every entry applies
the copy rule and the verdict rule to its own state.

The release engine decides from a registered view of the entry at ``rp``, which
is read a cycle ahead together with the entry after it. A packet commit clears
the entry, moves ``rp`` on and reads the sequence table. The packet then passes
a read stage, a one-entry queue and the stream register, which issues one word
for each credit and takes the next packet in the cycle of its last word. A
missing commit adds the number to the missing run without a credit. The run is
issued as one missing record of up to 256 numbers before the next packet's first
word, or as soon as no missing number was committed in the previous cycle. A
commit waits in these cases:

* a copy or verdict for the number at ``rp`` is applied in this cycle,
* a pending image holds the number at ``rp``,
* the entry at ``rp`` was written in the previous cycle, or ``rp`` was loaded,
  because the view is a cycle old,
* the sequence table's write register holds a write (packet commits),
* a packet is in the engine (missing commits) or two are (packet commits).

A released slot is freed in the cycle in which the reorder buffer reads the
packet's last word from its bank. Slots freed by a cut packet, a dropped or
replaced copy, a NAK or a reload pass one register first. The lowest free slot
of every group of eight is kept as a registered one-hot, so that an offer only
picks the first group that has one. When the free map is empty, a slot freed by
a release or a copy is offered directly in the next cycle.

==========================================  ==========================================
Measured in the tracker unit test           Result
==========================================  ==========================================
30-word records after a stall               1,200 beats in 1,200 cycles (1.0 a cycle)
One-word records after a stall              60 records in 85 cycles (0.71 a cycle)
Timeout at ``TIMEOUT`` = 1 (256 cycles)     no record in 200 cycles, the record
                                            within 300
Three-word overrun copies back to back,     24 of 24 kept
a full window of HELD numbers
Overrun copies back to back, every second   12 of 12 kept, in both
held copy one word longer (copies of 3
words behind 3 and 4, of 4 behind 4 and 5)
==========================================  ==========================================

The engine therefore keeps up with the forward records at full lane rate (see
Record stream) for every packet length.

Frame parser and reverse record buffer
--------------------------------------

The frame parser passes an ACK or NAK to the tracker in the cycle after its
header is parsed. It writes every frame of type 1 to 3 word by word into the
reverse record buffer, and aborts the frame when it is cut.

A frame is admitted at its header when the ring has room for all its words, with
one word kept free so that equal pointers mean empty, and the descriptor FIFO
has a free entry. A frame that does not fit is dropped whole and counted, and
later frames that fit are still taken. A cut frame is removed by moving the
ring's write pointer back to the frame's start. Writes and descriptor pushes go
first. The read side fetches the next descriptor when no frame is being read,
and reads the frame's words in the free cycles into a two-entry queue that feeds
the record output. A read is issued whenever the queue has room after the
cycle's pop, so a frame leaves at one word a cycle while nothing is written.

Record output
-------------

Forward beats from the gather register enter a six-entry output FIFO. The FIFO
needs no ready, because the release engine holds one credit for each entry,
spends one for each beat, missing records included, and gets it back one cycle
after the beat leaves the FIFO. Reverse beats come from the reverse record
buffer with valid and ready. At a record boundary, when both directions have a
record ready, the direction that did not send the previous record goes first,
and a record is always sent whole. A reverse frame is ready once its first word
is in the two-entry queue of the reverse record buffer.

The port is a two-entry skid buffer, made of the port register that drives
``rec_data`` and one skid register. A beat moves into it whenever the skid
register is empty, and a beat that meets ``rec_ready`` low goes into the skid
register, so ``rec_ready`` loads only these two registers.

With ``CTRL.fwd_record_en`` or ``CTRL.rev_record_en`` at 0, the records of that
direction are still released and are discarded whole at the record output. The
enable is sampled at each record's first beat, and the forward credits return as
usual, so the release pointer keeps moving.


Memories
========

The block contains 13 SRAM macros, each behind a wrapper of the project's own.

.. list-table::
   :header-rows: 1

   * - Role
     - Macro
     - Count
     - Size, um
     - Ports
     - Area, um2
   * - Reorder buffer banks
     - ``fakeram_256x64``
     - 8
     - 16.72 x 42.0
     - single port, cclk
     - 5,618
   * - Reverse record buffer
     - ``fakeram7_256x32``
     - 1
     - 8.36 x 42.0
     - single port, cclk
     - 351
   * - Forward sequence table and reverse descriptor FIFO
     - ``fakeram7_64x28``
     - 2
     - 14.63 x 6.0
     - single port, cclk
     - 176
   * - Forward FEC delay
     - ``fakeregfile_128x64``
     - 1
     - 8.36 x 33.6
     - 1R1W, cclk
     - 281
   * - Reverse FEC delay
     - ``fakeregfile_64x64``
     - 1
     - 8.36 x 28.0
     - 1R1W, cclk
     - 234
   * - Total
     -
     - 13
     -
     -
     - 6,660

The kit provides only typical views of these macros. Every figure in this
specification that rests on them (read times, hold requirements, macro power)
is an estimate.

Reorder buffer
--------------

The eight banks hold 2,048 words of 64 bits, 16 KB, which is about 4.1 us of
forward traffic at 4 GB/s and covers the retransmission round trip. A word
address a selects bank a[2:0] and row a[10:3], so consecutive words of a packet
fall in consecutive banks.

The buffer is divided into 68 slots of 30 words, slot s starting at word 30s,
because a packet is at most 30 words. This is the largest number of full slots
that fits (68 x 30 = 2,040 words). The last 8 words (2,040 to 2,047) form a short
slot 68 for packets of up to 7 payload words. The tracker offers the lowest free
slot, so the short slot is offered only when every full slot is taken, and it is
put back as soon as a full slot is free again. The slots needed at the worst
moment are:

* 64 for one held copy of each sequence number in the window,
* 1 for the copy that the packet writer is filling, which takes its slot at the
  header, before the tracker sees it,
* 4, the short slot among them, shared by the copies in the pending queue and by
  released copies whose last word has not yet been read from its bank.

A commit moves a slot from the window to the release side and never needs a
slot of its own. While the window is full of HELD numbers whose ACKs were lost,
every new copy is an overrun that forces one release. The force is raised from
the copy's header, so the released slot comes back about seven cycles plus the
forced packet's length after the header is written. Overrun copies of three words
or more that arrive back to back are therefore all kept, also when every second
forced packet is one word longer than the arriving copies. The cases in which a
copy can still find no slot are given under Retransmission and release.

A 69-bit free-slot map in flops replaces an arrival-order ring, so that a packet
cut short, dropped or replaced frees its slot at once and never blocks the slots
behind it.

Forward sequence table
----------------------

Because the tracker keeps the state, the held attempt and the slot of each
number in flops, a replacement, a NAK or a drop frees the older slot without a
table access, and a verdict needs none either. The sequence table
(``u_tracker.u_seq_table``) holds only what the release needs, 9 of its 28 bits.

A forward block takes 74.25 core cycles at the lane rate (33 lane words at
500 MHz) and can bring at most 29 copies, so arrivals and releases together need
at most 58 table accesses in 74 cycles. A copy write has priority because the
decoder cannot be stalled, and a release waits a cycle for the port.

Reverse record buffer and descriptor FIFO
-----------------------------------------

The reverse record buffer is a ring of 256 words of 32 bits, about 1 us of
reverse traffic at one word every 4.5 core cycles, and room for four frames of
the longest kind (59 words). The descriptor FIFO (``u_rev_record_buffer.u_desc``)
holds 64 frames in flight, enough for 64 one-word verdicts, each with its start
(8 bits), length (6), FEC status (2), sequence number (8) and attempt (2), 26 of
its 28 bits.

FEC delay memories
------------------

Each delay memory is divided into codeword slots. The forward memory (128
entries of one 64-bit word) holds four slots of 32 words, and the reverse memory
(64 entries of two 32-bit words) two slots of 64 words. A codeword takes a slot
at its first word and frees it when its last word has been read back, and a
block that finds every slot taken is dropped whole and counted. At the lane rate
a forward block arrives every 74.25 cycles and a reverse block every 292.5
cycles, so a codeword can stay about 297 cycles in the forward memory and 585
cycles in the reverse memory before a block is dropped. These are the latency
budgets of the two decoders.

Every reverse block holds its slot for a corrected block's latency (see RS
decoders), about 64 + 93 + 60 = 217 cycles from its first word to its last read
when its words come one a cycle. The two slots therefore take at most two
blocks in about 217 cycles, clean or corrected. *Dendera-TAP requirements*,
section Throughput, give the reverse path 4 bytes a core cycle, one block every
64 cycles, and the block does not meet that capacity. With the reverse lane at
1 GHz (4 GB/s) and a correctable error in every block it carries
2,002.2 MB/s and drops 88 of 174 blocks (``make rev-capacity``), and in the
decoder unit test it takes every second block of a back-to-back stream. The
rated lane (``rck`` at 250 MHz, 1 GB/s) brings a reverse block every 292.5
cycles, which the two slots carry without a drop.

With the decode latencies that the decoder unit test measures (see
Verification and sign-off), a forward codeword at N = 4 stays about
74 + 93 + 30 = 197 cycles at the lane rate (arrival, decoding, output), and a
reverse codeword about 288 + 93 + 60 = 441 cycles, both within their budgets.


Retransmission and release
==========================

The far end numbers its forward packets modulo 256 and resends a packet only
after a NAK for it. The tracker decides from the copies and verdicts it sees
which packets the far end accepted, and releases them in sequence order.

.. include:: retransmission.rst


Record stream
=============

Every record leaves on the 64-bit valid/ready port on the east edge, one word a
beat, with a 16-bit tag. A forward record is the packet's header word followed by
its payload words. A reverse record is the frame's header and payload words in
the low 32 bits. A missing record is a single beat that stands for one or more
sequence numbers that are released without a copy. The tag and data formats are
specified in *Dendera-TAP interface*, section Record stream.

Each direction keeps its own order, sequence order for forward records and
arrival order for reverse records, and the two directions share the port at
record boundaries.

At full lane rates the forward direction needs at most 0.40 beats a cycle (0.44
words a cycle, 29 of 32 of them payload) and the reverse direction 0.20 (one
word every 4.5 cycles, 59 of 64 of them payload). That is 0.61 beats a cycle, so
the record DMA can withhold ``rec_ready`` for about a third of the cycles on
average without losing records. Longer backpressure stops the release pointer,
and the retransmission rules then decide what is dropped.


Clocks, resets and modes
========================

Clocks
------

==========  ==========  =========  ===============  ==============================  ============
Clock       Period      Frequency  Setup/hold unc.  Logic                           Pin
==========  ==========  =========  ===============  ==============================  ============
cclk        0.8889 ns   1.125 GHz  27 / 10 ps       about 85% of flops, 13 macros   east, middle
fck0        2.0 ns      500 MHz    60 / 10 ps       lane 0 receiver                 west, north
fck1        2.0 ns      500 MHz    60 / 10 ps       lane 1 receiver                 west, middle
rck         4.0 ns      250 MHz    120 / 10 ps      reverse receiver                west, south
pclk        5.0 ns      200 MHz    150 / 10 ps      register file                   north
test_clk    10.0 ns     100 MHz    300 / 10 ps      every flop in mode ``shift``    south
==========  ==========  =========  ===============  ==============================  ============

The functional clocks are asynchronous to each other. The setup uncertainty is
3% of each period. ``fck0`` and ``fck1`` come from the same far-end source but
wander independently.

Crossings
---------

Data crosses between domains only through these structures:

* three elastic buffers (lane to cclk), with Gray pointers and data read under
  the synchronized write pointer, which also carry the lanes' block drops and
  lock losses as toggles,
* four configuration links from pclk (to cclk and to each lane), with held data
  and a toggle handshake,
* one counter snapshot link between pclk and cclk, with held data and a toggle
  handshake,
* status bits into pclk, through two-flop synchronizers,
* the resets, through the reset synchronizers and the reset handshakes below.

Every synchronizer is a two-flop wrapper driven straight from a register.

Resets
------

Each domain has its own active-low reset pin (``cclk_rst_n``, ``fck0_rst_n``,
``fck1_rst_n``, ``rck_rst_n``, ``pclk_rst_n``). Each pin enters a two-stage
reset synchronizer that asserts at once and releases on its clock. The logic
behind it resets synchronously, which keeps every other flop scannable. A lane
clock must run while its reset is asserted.

No port accepts or presents a transfer while the logic behind it is in reset,
and the register port never hangs on a domain in reset. What each port does is
given in *Dendera-TAP interface*.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Reset alone
     - What happens
   * - cclk
     - Deskew, the reverse framer, the descramblers, the decoders, the back end
       (release pointer unset, every number empty, every slot free), the record
       output and the counters are reset. The read sides of the three elastic
       buffers are reset and their write sides go down with them, so every lane
       stops writing until the handshake completes. The core settings return to
       their reset values during the reset, and the values in pclk are sent again
       when cclk leaves reset. ``STATUS[5]`` reads 1 until the core's
       configuration link is up again.
   * - fck0, fck1 or rck
     - The lane receiver is reset and hunts again. Its elastic buffer goes down at
       both ends, and the words in it are lost. A forward lane reset flushes
       deskew for both forward lanes, and a reverse lane reset closes the
       framer's open block. The lane's settings return to their reset value
       during the reset, and the value in pclk is sent again when the lane leaves
       reset. The lane's ``STATUS`` bit (6, 7 or 8) reads 1 until its
       configuration link is up again.
   * - pclk
     - The register port gives no ``reg_ack`` and the registers return to their
       reset values. The configuration and snapshot links are reset at both ends,
       so cclk and every lane receive the reset settings once pclk leaves reset.
       A counter read that was waiting is abandoned. The counters keep counting.

The SRAM contents are not cleared by a reset. After a cclk reset nothing refers
to them, and every slot is written before it is read again. Copies and verdicts
that a reset destroys are recovered by the retransmission rules, through an
overrun or the release timeout.

Reset handshake
---------------

Every crossing structure (the three elastic buffers, the four configuration
links and the counter snapshot link) has a four-phase reset handshake of its own
between its two ends. Each end has a request flag and an acknowledge flag and
sees the other end's flags through a synchronizer.

1. An end whose domain is reset raises its request and holds its acknowledge
   high.
2. The other end sees the request, takes its own end down and acknowledges.
3. The first end sees the acknowledge and lowers its request.
4. The other end sees the request low and lowers its acknowledge. Each end is up
   again once all four flags are low.

While an end is down, no pointer or toggle moves and no transfer is accepted or
presented. The registers that the other end can see (Gray pointers, toggles) are
cleared only while the other end is known to be down, so a reset of one end
never shows the other end a pointer that jumps or a toggle that flips. The flags
are separate from the pointers and toggles, so the exit never depends on how
many transfers went before the reset.

A lane clock that stops resets nothing. The read side reads the words already
written, waits, and resumes when the clock returns. Note that the lane receiver
writes a block into its elastic buffer only three lane clock edges after the
block's last word is sampled at the pins, or four at bit offset 0. If the clock
stops sooner, the end of the block waits in the receiver until the clock
returns. If the read side is reset while the lane clock is stopped, its
handshake cannot complete and it stays in reset until the clock returns. In the
same way a configuration link to a stopped lane stays down after a pclk reset,
while the register port keeps working. The lane's ``STATUS`` bit reads 1
meanwhile, and the lane receives the value in ``LANE_CFG`` once its clock
returns. No clock detector is needed. How soon a re-sent value arrives is given
in *Dendera-TAP interface*, section Configuration delivery.

Modes
-----

=======  ==============  ===========  ========================================
Mode     ``test_mode``   ``scan_en``  Clocks
=======  ==============  ===========  ========================================
func     0               0            functional clocks
shift    1               1            ``test_clk`` at 100 MHz replaces every
                                      clock
=======  ==============  ===========  ========================================

Every clock root passes a clock mux that selects ``test_clk`` while
``test_mode`` is 1. Clock gates carry ``scan_en`` on their test enable. In
``test_mode`` each reset synchronizer passes its reset pin straight through, so
the scan controls reset. The 16 scan chains are stitched in layout, each within
one domain (12 on cclk and one each on fck0, fck1, rck and pclk).


Floorplan
=========

The core size follows from the cell and macro areas at 54% utilization, with
the outline at 3:2 and its long edges west and east. It is taken from the
synthesized netlist of the whole block, measured after the scan flops have been
swapped in, in the run recorded as *Placement of the RTL with the rebuilt
tracker*.

==================================  ====================  =====================
Quantity                            Plan                  Synthesized netlist
==================================  ====================  =====================
Standard cell area                  6,700 um2             about 11,020 um2
Macros (table above)                6,660 um2             6,660 um2
Core, width x height                128.4 x 192.6 um      147.74 x 222.48 um
Utilization of the core             54%                   53.8%
Die, with a 2.16 um margin                                152.06 x 226.80 um
==================================  ====================  =====================

The width is the square root of the core area over 1.5, rounded to a multiple of
eight placement sites (0.432 um), and the height is 1.5 times the width, rounded
to a multiple of eight rows (2.16 um). The rounding leaves the core at 53.8%.
The cell area is what remains of that share of the core after the macros.

The core is divided into bands that follow the data flow from west to east.

* The west band, 25 um wide, holds the three lane receivers beside their pins
  (``fwd0`` north, ``fwd1`` in the middle, ``rev`` south), with both sides of
  each elastic buffer and its synchronizers, so that the Gray buses stay short.
  Deskew sits east of the forward receivers.
* The centre, about 74 um wide, holds the forward decoder in the north and
  middle, with its delay memory at 60% of the core height, and the reverse
  decoder, its delay memory (at 20% of the height) and the frame parser in the
  south. Both delay memories face east, toward their correction stages.
* The east band, 48.44 um wide, holds the eight banks in two columns of four
  (16.72 um each) that face each other across a channel of 15 um. The east
  column (R0, pins west) stands flush with the east edge, and the west column
  is its mirror image (MY, pins east). Each column is split two and two around a
  gap at mid-height. The banks of a pair stand 0.54 um apart, so that the router
  has room beside each bank's lowest output pin, and the four banks leave a gap
  of 53.40 um. The gap in the east column holds the output stage, the record port and
  ``cclk``. The gap in the west column holds the sequence table, with the
  tracker beside it. The bank mux, the write data and the address fan-out lie in
  the channel.
* The reverse record buffer and its descriptor FIFO stand at the south end, just
  west of the bank columns and close to the frame parser, with their pins west.
* The register file lies along the north edge with the ``reg_*`` pins, and the
  scan ports and the test input of the clock muxes along the south edge. Both
  groups of pins lie over the centre band.

=====  ====  ==============================================  =====================  =======
Edge   Pins  Ports                                           Span                   Pitch
=====  ====  ==============================================  =====================  =======
West   102   three lanes, each a clock, 32 data bits and a   each lane in its       1.9 um
             reset, ``fwd0`` north, ``fwd1`` middle,         third of the edge,
             ``rev`` south                                   66.2 um
East   84    ``cclk``, ``cclk_rst_n``, record port           the gap, 51.4 um       0.6 um
North  77    ``pclk``, ``pclk_rst_n``, register port         centre band, 72.3 um   0.94 um
South  35    ``test_clk``, ``test_mode``, ``scan_en``,       centre band, 72.3 um   2.1 um
             16 scan inputs, 16 scan outputs
=====  ====  ==============================================  =====================  =======

The span keeps 4 um clear at each end of a lane's third and 1 um at each end of
the east gap, and the centre band's span runs from 25 um to 2 um short of the
west bank column. The west and east pins are on M4 and the north and south pins
on M5. The tightest edge is the east gap, which still leaves about 12 M4 tracks
between neighbouring pins.


Clocking
========

``cclk`` enters beside its pin through its clock mux and is distributed by a
tree that the flow builds by script (``flow/clock_build.tcl``): a balanced
H-tree of fixed depth from the east pin to eight region buffers, four local
buffers in each region, branch buffers at the centres of the sink groups, and
leaf drivers that reach the registers. Clock gates are leaf drivers, so a gated
and an ungated register sit at the same depth and no delay buffer balances
them. The lane and register clocks keep the tree builder's trees. This is
release 1.1's structure: ``make signoff`` builds it, and ``make clock-trial``
builds it from a placed block in a flow variant of its own. Releases 1.0 and
1.0.1 used the tree builder's cclk tree, which *Closure runs*, run I,
describes.

=================================  =======  ==========
Target                             Planned  Limit
=================================  =======  ==========
cclk insertion, pin to flop        300 ps   350 ps
Skew within each domain            60 ps    80 ps
Lane clock insertion               150 ps   350 ps
Gray bus, each bit                          800 ps
Gray bus, bit to bit                        300 ps
=================================  =======  ==========

The Gray limits hold for each of the six pointer buses (4 bits each, one each
way for every elastic buffer) at both corners. The lane trees are kept under
150 ps because the lane data is timed to the clock at the pin. The data window
opens 80 ps after the clock on a forward lane, so with 150 ps of insertion and
10 ps of hold uncertainty the capture flop needs about 80 ps more on its data
path, which is one or two buffers.

Sinks
-----

The cclk sinks of the released block (release 1.0) are 9,936 registers and 15
macro clock pins. The core is divided into eight regions of 76.2 x 56.7 um,
two columns by four rows, and the sinks fall into them as follows:

======  =====================  ============================================  =========  =====
Region  Centre (um)            Sink groups                                   Registers  Gated
======  =====================  ============================================  =========  =====
W1      (38.1, 28.4)           reverse decoder, its delay memory             1,624      66%
W2      (38.1, 85.1)           reverse decoder, reverse framer, rev elastic  1,576      78%
                               buffer core side, frame parser
W3      (38.1, 141.8)          forward decoder, deskew, fwd0 and fwd1        1,757      70%
                               elastic buffers core side, delay memory
W4      (38.1, 198.5)          deskew, forward decoder                       1,592      82%
E1      (114.4, 28.4)          banks 2, 3, 6, 7, reverse record buffer       277        83%
E2      (114.4, 85.1)          tracker, record output, packet writer,        1,891      67%
                               sequence table
E3      (114.4, 141.8)         tracker, banks 1, 5                           906        18%
E4      (114.4, 198.5)         registers, banks 0, 4                         328        0%
======  =====================  ============================================  =========  =====

173 clock gates hold 65% of the cclk registers, 8 to 137 each (median 32), and
46 of them have registers in more than one region. The lane clocks have 507
registers each in the west band and 8 gates each, and pclk has 246 registers
over the north half of the centre band.

cclk tree
---------

======  ============================  ===================  =====  ============  ==========  ========
Level   Cells and placement           Cell                 Count  Drives        SS (ps)     FF (ps)
======  ============================  ===================  =====  ============  ==========  ========
mux     ``u_cclk_mux.u_mux`` beside   AO22x2 SLVT          1      root, 3 um    27          16
        the pin at (148, 121.5),
        fixed
root    beside the mux, fixed         BUFx24 SLVT          1      four centre   27 + 18     17 + 19
                                                                  buffers,
                                                                  70 um
centre  four at the core centre       BUFx24 SLVT          4      one tap,      33 + 20     22 + 20
        (76.2, 113.4), one for each                               about 105 um
        tap
tap     50 um west and east of the    BUFx16f SLVT         4      two region    29 + 5      18 + 5
        centre, at a quarter and                                  buffers,
        three quarters of height                                  28 um
region  region centres, the east      BUFx16f SLVT         8      four local    24 + 15     15 + 16
        ones in the channel between                               buffers
        the bank columns
local   centres of the region's       sized, SLVT          32     four          27 + 3      17 + 3
        quarters, by clock pin load                               branches
branch  centres of the branch's       sized, SLVT          128    leaves up to  39 + 6      22 + 7
        leaves                                                    30 fF
leaf    cluster centres, one per      sized ICG or BUF,    738    up to 24      25 + 4      15 + 4
        24 sinks of one gate, or a    SLVT                        sinks
        macro pin
======  ============================  ===================  =====  ============  ==========  ========

The delays are those of the latest sink's path in trial T7 at global route,
cell plus wire where both are given, read with the wire parasitics of the
global routes (*cclk tree trials*). Every region buffer drives four local
buffers at the centres of its quarters, so that no clock net spans a region,
and each local buffer drives four branches, 16 a region and 128 in all. The
region's leaves are split among them by clock pin capacitance (5.9 fF for a
gate, 2.3 fF for a buffer). A sizing pass then gives each leaf, branch, local
and region cell the size whose delay with its own load lies nearest its
level's median, in two passes so that the loads above settle. BUFx24, whose
delay hardly moves with load, is left out of the branch sizes, because with a
light load it matched the median and then took 100 ps once its wire was
routed.

The tree step's estimate carries the wire's load but no wire delay, and read
about 100 ps early against global route in every trial. The tree is therefore
judged at global route and on the routed block, never at the tree step. In
trial T7 cclk reached its registers 263 to 302 ps after the pin at SS (late
arrivals), with 39 ps of skew, and 28 ps of skew at FF. Global route chooses
the upper nets' layers anew in each run, and the same upper tree read up to
7 ps apart between trials.

Routed, in release 1.1 (run L, ``make clock-tree`` on the ECO result), cclk
reaches its registers and macros 203 to 283 ps after the pin at SS, with 43 ps
of skew, and 144 to 199 ps at FF, with 29 ps of skew: 19 ps earlier than
global route's estimate at the latest sink.

The east bank columns cover x 101.5 to 118.2 um and 133.6 to 150.3 um, so the
east taps and region buffers stand in the 15 um channel between them (x about
126 um), and the H-tree's arms are kept equal: the west taps stand 50 um west
of the centre (x about 26 um) and the east ones 50 um east of it. Every net of
the tree is held to the 60 ps clock slew limit of sign-off at both corners.

Clock gates
-----------

Every clock gate of the netlist is cloned by location. A cluster holds either
the registers of one gate or ungated registers only, never both, and each
cluster of up to 24 registers of a gate gets its own copy of that gate with the
original's ``ENA`` and ``SE``. The copies start as ICGx8DC and the ungated
leaves as BUFx12f, which have the same delay within 3 ps from 10 to 25 fF at
both corners, and the sizing pass then fits each to its load (ICGx2 to ICGx8DC,
BUFx4f to BUFx16f). Sign-off's equivalence check proves each register's clock
and enable in the final netlist against the synthesized one.

The enable net fans out to every copy of its gate and is repaired as a data
net. A gate checks its enable at the arrival of its own clock pin, one leaf
delay (about 30 ps) before its registers, and with a setup of about 87 ps at
SS (LVT, less for SLVT) the enable logic has about 660 ps of the 889 ps cycle. In release 1.0
a gate stood two or three levels ahead of its registers, so the window does not
shrink. Of the 173 gates, 46 have registers in more than one region, and their
copies lie in each of those regions. The enable paths are timed at SS after
the tree is built.

Each macro clock pin gets a leaf driver of its own beside the pin, fed from the
branch of its sink group, so that the macros are clocked at the registers'
depth.

Threshold flavour
-----------------

Every cell of the cclk tree is SLVT. At a leaf the SLVT gate took 32 ps against
41 ps for the LVT one at global route, and the 915 cells are 1.2% of the
block's cells.

Layers and rules
----------------

The nets from the mux to the local buffers run at double spacing under a
non-default rule on M4 to M7. Double width made the trunk about 30 ps faster
at global route, but left 123 faults of the kit's rectangle-only rule at bends
and vias on M4 and M5, which detailed routing could not clear, so the width
stays at the default. Global route keeps every non-leaf clock net on M4 to M7
(the platform's clock layer range). Restricting them to M6 and M7 left global
route congested, with one local net using 200 of 15 tracks at a gcell. Nets
that reach registers are routed as signal nets, mostly on M2 and M3, within
their clusters of at most 30 um.

Lane and register clocks
------------------------

The lane clocks and ``pclk`` keep the trees of the tree builder, without its
dummy loads. In release 1.0 they reached their latest registers after 185 to
197 ps (lanes) and 247 ps (``pclk``) at SS from the pin, with 8 to 38 ps of
skew, inside their limits, and the lane input hold is repaired by the flow at
both corners. Their muxes stay AO22x2 RVT, as placed.

Shift mode
----------

``test_clk`` enters at the south edge (28, 0) and reaches the test input of
every clock mux through the tree builder's buffers: about 250 um to the cclk
mux at the east pin, 180 um to fck0's and 230 um to pclk's. Every flop except
the ten reset synchronizer stages is a scan flop, and shift mode holds
``scan_en`` at 1, so every scan flop takes its scan input and no functional
path between domains is captured. In ``test_mode`` the reset synchronizers pass
their reset pins through. The scan chains stay within one domain, so the
difference in ``test_clk`` arrival between the muxes enters only the scan
ports, which have 4 ns each way.

Ports
-----

The record port, the register port and the scan ports count from their clock's
mean arrival at the block's registers (``at_mean_arrival``), so they move with
the new insertion delay. In functional mode each scan port has 40% of its
chain clock's period as its maximum delay and 0 as its minimum, and in shift
mode 4 ns and 0 against ``test_clk``. The flow constrains every port input with
a minimum delay 10 ps below sign-off's, so that hold repair leaves each input
at least 10 ps above a hold miss at FF once routed.
In release 1.1 (run L, ``make port-hold`` on sign-off's FF parasitics) the
worst input is ``scan_in[13]`` at +13.8 ps in functional mode and
``pclk_rst_n`` at +11.8 ps (removal) in shift mode.


Power
=====

The grid uses the M1 and M2 rails of every row, with a VDD and a VSS strap every
2.7 um on each of M5, M6 and M7. Over the macros, extra M5 straps every 0.54 um
meet the macros' M4 rails, because a macro draws its whole current through the
vias on its own rails. The M7 straps are the block's power pins and feed the
chip's grid. The chip's static drop limit of 2% is shared between the
levels, because their drops add. The block takes 1% from its M7 pins down and the
chip's grid the other 1% down to them. The block's drop is judged with the
chip's landing points on M7 as the sources, one on every M7 strap at each of the
chip's M8 straps, which cross the block every 21.6 um for each rail.

==============================  =====  ==========  ========================================
Source                          Count  Power each  Total
==============================  =====  ==========  ========================================
``fakeram_256x64`` bank         8      1.5 mW      12.0 mW
Other macros                    5      0.8 mW      4.0 mW
Standard cells                                     from the sustained workload's activity
==============================  =====  ==========  ========================================

The macro figures are estimates. Twelve of the 16 mW of macro power is drawn in
the east band, so the straps there carry the most current.


Timing and latency budgets
==========================

Bank read path
--------------

The read from a bank to the gather register in the channel sets the core clock.

==============================================  ===========
Step                                            Delay
==============================================  ===========
Bank read, typical view                         218 ps
10% derate for a typical-only view              22 ps
Wire of up to 110 um, 8-to-1 AND-OR mux, setup  about 213 ps
Setup uncertainty                               27 ps
Clock skew between bank and register            80 ps
Total                                           about 560 ps
Period                                          889 ps
==============================================  ===========

This leaves about 330 ps of margin. The figures rest on the typical-only macro
views and are estimates.

Decoder
-------

RiBM does one iteration a cycle, 16 cycles for a codeword, with a loop of about
730 ps at RVT against 862 ps (the period less the setup uncertainty). The forward
decoder at N = 8, synthesized alone and repaired before placement without wires,
has no violation, and its worst path is 659 ps of 889 in the Chien root count. A
forward codeword takes 32 cycles to arrive at full rate, whatever N, so the key
equation is done in half that time.

Back-end units before layout
----------------------------

Each back-end unit was timed alone after synthesis, at SS with RVT cells, an
ideal 889 ps clock, and no wires or uncertainty.

============================  ==========================================
Unit                          Setup slack
============================  ==========================================
Packet writer                 +337 ps
Reorder buffer                +400 ps (bank read to gather register,
                              323 ps)
Frame parser                  +406 ps
Reverse record buffer         +127 ps
Record output                 +278 ps
Retransmission tracker        +121 ps
============================  ==========================================

The tracker's figure is for its restructured pipeline, in which the input
register carries each copy's and verdict's distance and pending matches, and the
release decides from a registered view of the entry at ``rp``.

Release latency
---------------

The release latency is counted from the edge that loads the release address
register to the edge that puts the beat on ``rec_data``. The release engine's
own stream and output registers come before that register and are not counted.
It holds when the beat
meets no bank write, the port is not sending a reverse record and ``rec_ready``
is high.

=================================  =======  ==========================================
Stage                              Cycles   Register at its end
=================================  =======  ==========================================
Address to bank                    1        bank macro input (read edge)
Bank read to gather                1        gather register
Output FIFO                        1        FIFO entry
FIFO to port                       1        port register (``rec_data``)
Total                              4        limit 5, without bank conflicts
=================================  =======  ==========================================

Two assertions in the RTL check the two halves in every simulation. The reorder
buffer checks that every read without a conflict reaches the gather register two
cycles after the release address register (``release_to_gather``), and the
record output checks that a forward beat that finds the FIFO empty and the port
free is on ``rec_data`` two cycles after the gather register
(``gather_to_port``).

Decode latency
--------------

The time from the end of a block on the line to the tracker sets the shortest
far-end turnaround (see Link assumptions). The table gives it at the rated
clocks, from the lane edge that samples the block's last word at the pins to
the cclk edge at which the tracker's input register loads, as a probe on the
tracker's inputs read it in testbench run ``verdict_order`` at N = 4 and 8.
Each figure spans under one cclk cycle (0.8 ns) with the lane clocks' phase.
The run has no clean copy in the last payload word behind a clean block and
none in the first payload word behind a corrected one, so those three figures
(marked *) are the run's other word of the same kind of block moved by the
28 cycles between the two words. These figures are not limits.

============================================  ===============  ===============
Path                                          First payload    Last payload
                                              word             word
============================================  ===============  ===============
copy, clean forward block                     20 ns            46 ns *
copy, clean, behind a corrected one, N = 4    57 ns *          83 ns
copy, clean, behind a corrected one, N = 8    29 ns *          54 ns
copy, corrected forward block, N = 4          97 ns            122 ns
copy, corrected forward block, N = 8          68 ns            94 ns
verdict, clean or corrected reverse block     102 ns           154 ns
============================================  ===============  ===============

A reverse block leaves the decoder at one latency whatever its FEC status, and
the verdict latency is the same at N = 4 and 8. At the rated ``rck`` a reverse
block's last payload word reaches the tracker about 172 cycles after the
block's end, and the next block ends 292.5 cycles later, so no verdict waits
behind an older block.
In ``verdict_order`` a verdict reached the tracker at least 51.6 ns after its
own copy at N = 4 and 80.0 ns at N = 8. The testbench's expected results hold
for any latency from 20 to 160 ns forward and from 10 to 200 ns reverse, as long
as no verdict overtakes its own copy.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget at the pin
     - Margin inside the block
   * - Forward lanes (fck0, fck1)
     - data valid from 80 to 900 ps after the clock
     - 1,040 ps of the 2 ns period for setup, and one or two buffers for hold
   * - Reverse lane (rck)
     - data valid from 100 ps to 1.8 ns after the clock
     - 2,080 ps of the 4 ns period for setup
   * - Record port (cclk)
     - 400 ps in and out
     - 462 ps of the 889 ps period
   * - Register port (pclk)
     - 2.5 ns in and out
     - 2.35 ns of the 5 ns period

The lane margins are taken against the clock at the pin, because the
deserializer times its data to it. The record and register port delays are taken
against the mean arrival of the clock at the block's flops, because the
neighbours match the insertion delay. The margin is the period less the port
delay and the setup uncertainty, before clock-to-output, wire and setup. The
exact port timing is given in *Dendera-TAP interface*, section Ports.


Sizing and cell budget
======================

The forward decoder's parallelism is set by ``FWD_RS_SYMBOLS`` (N), from 4 to 8,
and every value builds and decodes. A clean forward block leaves the decoder at
the word rate, 9 GB/s at any N. A block with errors needs 256/N cycles of Chien
search, so the decoder takes such blocks at N bytes a core cycle, 4.5 GB/s at
N = 4 and 9 GB/s at N = 8. Every value exceeds the 4 GB/s of the lanes. The block
is built with N = 4, the value that comes nearest the planned 50,000 cells. The
choice saves little, because RiBM alone is 8,700 cells whatever N.

The whole block comes to 75,288 cells at synthesis (*Placement of the RTL with
the rebuilt tracker*), far above the planned 50,000. The units that were synthesized alone
(Yosys and ABC onto ASAP7 RVT cells, the decoders without their delay memories)
show where the excess lies.

==========================================  ==================  ====================
Unit                                        Planned             Synthesized alone
==========================================  ==================  ====================
Forward decoder, N = 4                      12,000              20,000
Forward decoder, N = 8                      18,000              22,700
Reverse decoder                             12,000              17,200
Retransmission tracker                      2,000               12,900
Record output                               800                 3,200
Reverse record buffer                       1,000 with the      1,200
                                            frame parser
Frame parser                                                    700
Packet writer                               1,000               1,100
Reorder buffer                              1,500               1,000
Lane receivers, deskew, reverse framer,     14,400              about 18,000, the
descramblers, register file and wrappers                        rest of the netlist
==========================================  ==================  ====================

The derivative at N = 8 (see Derivative at 8 symbols a cycle) takes 80,614
cells at its first synthesis of the whole block, against 76,856 for the block in
the same count. That figure is the derivative's planned size, as 75,288 is the
block's.

The two RS decoders take about 37,000 cells against 24,000 planned. Besides
RiBM, each keeps an error table for every delay slot and runs N tower-field
inverters and multipliers in its search. The tracker takes about 12,900 cells
against 2,000, because it keeps the state, attempt and slot of all 64 entries in
flops, with three 64-way reads and a pending queue, so that a copy can arrive in
every cycle and a verdict needs no table access. The record output adds 2,400
cells for its six 80-bit FIFO entries and two skid registers. No function was cut
to meet the plan, and none was padded. The core grows to match (see Floorplan).

Layout adds cells that the synthesized count does not contain. The plan allowed
2,000 to 5,000 hold cells at the 992 macro inputs, about 1,700 hold buffers for
mode ``shift`` and a few hundred clock buffers. With the scan chains reordered
along the clock tree, repair after the tree inserted 3,681 hold buffers, 809 of
them at scan inputs (*Scan order along the tree*).


Derivative at 8 symbols a cycle
===============================

The derivative is the block with the forward decoder at ``FWD_RS_SYMBOLS`` = 8.
It takes a block that needs correction at 8 bytes a core cycle (9 GB/s), so
the forward path takes one 64-bit word every core cycle whether or not a block
has errors. Everything else is the block's: the RTL (the design file
``designs/dendera_tap_n8.json`` defines ``TAP_FWD_RS_SYMBOLS`` = 8, which sets
the parameter), the clocks, modes, ports, register map, constraints and flow
scripts. It is built as flow variant ``n8`` (``make place VARIANT=n8``) into
its own results folder, with its ECO stage in the variant ``n8_eco`` and its
views in ``build/views_n8``, and signed off with
``signoff/dendera_tap_n8.toml``. For the chip its outline is 2.59 x 4.32 um
larger than the block's and every pin moves with its edge (see Outline and
floorplan). Its views and integration notes come with its release.

Cell count
----------

The flow's synthesis of the whole derivative gives 80,614 cells, against
76,856 for the block in the same count (the flow's ``synth_stat.txt``), so N = 8
adds 3,758 cells where the estimate under Sizing and cell budget was about
2,700. All of them are in the forward decoder. Every other unit has the same
registers in both netlists, and the decoder has 2,592 against 2,269.

=================================  ===========  ===========  ==========
Cells at the first synthesis       N = 4        N = 8        Difference
=================================  ===========  ===========  ==========
Whole block (flow netlist)         76,856       80,614       +3,758
Registers and clock gates          11,904       12,227       +323
Forward decoder registers          2,269        2,592        +323
Area, cells and macros             16,891 um2   17,401 um2   +510 um2
Forward decoder alone (estimate)   23,702       27,330       +3,628
=================================  ===========  ===========  ==========

The decoder alone was synthesized with the flow's ABC script onto RVT cells
and without wires, so its count is an estimate. It puts the growth where the
RTL does: the Chien search and the Forney stages run N lanes, each with its
own evaluator, inverter and multiplier, while the syndrome unit folds a whole
64-bit word a cycle at any N and RiBM does not depend on N. The growth of about
4.9% is above the 3.5% that the estimate gave, because each added lane carries
its pipeline registers as well as its logic.

Outline and floorplan
---------------------

The outline is sized as the block's was, from the first synthesis with the
scan flops swapped in, at 54% and 3:2 with the long edges west and east. It is
fixed in ``flow/config.mk`` for the variant.

==================================  ====================  ====================
Quantity                            Block, release 1.1    Derivative
==================================  ====================  ====================
Standard cell area at floorplan     11,240 um2            11,775 um2
Macros                              6,660 um2             6,660 um2
Core, width x height                148.176 x 222.48 um   150.768 x 226.80 um
Utilization at the floorplan        54.3%                 53.9%
Die, with a 2.16 um margin          152.496 x 226.80 um   155.088 x 231.12 um
==================================  ====================  ====================

The table gives the derivative's sizing against release 1.1. The reverse
decoder's wait for a corrected block's latency (commit d34eb3f) changes neither
outline. On the RTL of commit afb2efe the block's cells (11,270 um2) and macros
fill 54.4% of its core at the floorplan (run O), and the derivative's cells
(11,817 um2) and macros 54.0% of its own.

The floorplan scripts find every macro and pin by query and place them from the
core's edges, so the derivative keeps the block's bands and only their sizes
change. The core is 2.59 um wider and 4.32 um taller. The bank columns stay
flush with the east edge and move 2.59 um east with it, and the north bank
pairs, the sequence table and the forward delay memory (at 60% of the height)
move 2.2 to 4.3 um north. The south pairs, the reverse record buffer and its
descriptor table stay on the south edge. The gap between the bank pairs grows
from 53.4 to 57.7 um.

The larger decoder stays in the centre band, north and middle, around its
delay memory. The core grows by 1,228 um2, and about 910 um2 of that is in the
centre band, which takes all of the added width and about half of the added
height. The added cells (535 um2) need 990 um2 of core at 54%, so the decoder's
neighbours (deskew in the west band, the reverse decoder in the south) keep
their places and the band's density stays close to the block's.

=====  ====  ==================================  ==================  =======
Edge   Pins  Ports                               Span                Pitch
=====  ====  ==================================  ==================  =======
West   102   three lanes, as in the block        each lane's third,  2.0 um
                                                 67.6 um
East   84    ``cclk``, ``cclk_rst_n``, record    the gap, 55.7 um    0.66 um
             port
North  77    ``pclk``, ``pclk_rst_n``, register  centre band,        0.98 um
             port                                75.3 um
South  35    test and scan ports                 centre band,        2.2 um
                                                 75.3 um
=====  ====  ==================================  ==================  =======

The power grid is the block's: M1 and M2 rails, M5 to M7 straps every 2.7 um and
the macro grids on M5. The chip's M8 straps land every 21.6 um as before, which
gives the derivative 605 VDD and 560 VSS feed points on 55 and 56 M7 straps
(generated into its configuration by ``scripts/power_sources.py``). The block
drops 0.72% on VSS (run L). Its worst points are not logic but the two
64 x 28 tables, the descriptor table and the sequence table, which draw their
current through their own rails. The derivative moves the sequence table
2.16 um north, further from the nearest VSS landing row (y = 108.0 um). An
estimate on the placed derivative, with sign-off's feed points and the block's
macro and cell power, gives 0.78% on VSS, with the sequence table worst, and
0.68% on VDD. That leaves 0.22% to the 1% limit, less than the spread that the
block's clean builds have shown on this grid, so the derivative's sign-off
must measure it. The landing rows follow the chip's M8 pitch from the die's
south edge, and the die's height (231.12 um) is not a multiple of 10.8 um, so
the rows fall differently on the north edge than in the block.

The cclk tree script divides the core into the same eight regions, two columns
by four rows, 75.4 x 56.7 um each against the block's 74.1 x 55.6 um. The
H-tree grows by about 1.3 um across and 1.6 um along the height, about 5 um of
upper wire and 1 ps, so the tree's insertion and skew targets under Clocking
stand unchanged. The 323 added registers make about 14 more leaves in W3 and W4. The scan flops go
into the same 16 chains, one clock domain each, which grow by the decoder's
323 registers.

Decoder timing at N = 8
-----------------------

The widths of the stages set their depth. The syndrome term and the Forney
evaluator are the deepest constant-multiplier trees at 6 levels of XOR2, and
the Chien lanes take 5, at either N. No XOR tree gets deeper from 4 to 8. Three
stages grow with N:

* The root count adds the N lanes' root flags to the running count, a chain of
  N one-bit additions in the RTL (``tap_rs_chien``), about 5 gate levels at
  N = 4 and 9 at N = 8.
* The error table's write gathers each entry from N lanes, an OR of 2 levels at
  N = 4 and 3 at N = 8.
* Each bit of the search registers feeds N lanes, 30 XOR inputs (locator) or
  36 (evaluator) at N = 8, which costs one buffer level.

One stage's budget is the 888.9 ps period less 5% OCV on the data path
(44.4 ps), the 27 ps setup uncertainty, the flow's 10 ps setup margin, the
planned 60 ps of skew (see Clocking), the scan flop's setup (23.7 ps at SS) and
the clock-to-output (95.3 ps at RVT). That leaves about 628 ps of logic at RVT,
13 XOR2 levels at 47.9 ps each (SS). The derate also applies to the part of
the clock paths that launch and capture do not share, which the skew target
bounds.

=============================  =========  =========  ==================
Stage, decoder alone (SS)      N = 4      N = 8      Slack at N = 8
=============================  =========  =========  ==================
Syndrome term                  593 ps     559 ps     +274 ps
Chien lane                     481 ps     511 ps     +322 ps
Root count                     392 ps     621 ps     +213 ps
Inverse, second stage          615 ps     619 ps     +213 ps
RiBM iteration                 597 ps     606 ps     +226 ps
=============================  =========  =========  ==================

The arrivals come from the decoder synthesized alone with RVT cells only,
timed at SS with the 5% derate and 27 ps of uncertainty, with ideal clocks and
no wires, and are estimates. The slack is before the flow's margin and the
skew. The root count is the only stage that grows by more than a buffer level
(229 ps), and its slack at N = 8 is still about +137 ps after the margin, the
skew and the scan flop's setup. The 659 ps under Decoder (section Timing and
latency budgets) is the same path in an earlier synthesis of the decoder alone,
repaired without wires. In the review's timing of the derivative's placement
it arrives at 647 ps with +191 ps (ideal clocks). With LVT and RVT cells, as the flow maps them, the worst stage at N = 8
arrives at 482 ps. Wires are what remains. The root count and the lane trees
spread further at N = 8 and take their share of that margin first. The placed
derivative's timing is in the run records, *Derivative placement*.

Delay memory at 8 GB/s
----------------------

The forward delay memory keeps four slots of 32 words (see FEC delay memories).
A block with errors leaves its first word 29 + 256/N cycles after its last input
word, and its slot is freed 28 cycles after that, so it stays 57 + 256/N
cycles plus the time its words take to arrive. At 8 GB/s both forward lanes
run at 1 GHz, and a block arrives every 33 ns (37.125 core cycles), 0.862
words a cycle, with one lane word in 33 a marker.

==============  ===  ==================  ===================  ==============  =============
Offered         N    First word in to    Peak occupancy       Headroom        Drops
                     first word out
==============  ===  ==================  ===================  ==============  =============
4 GB/s          4    163 cycles          3 slots, 69 words    one slot        none
4 GB/s          8    131 cycles          3 slots, 56 words    one slot        none
8 GB/s          8    96 cycles           4 slots, 81 words    25 cycles       none
8 GB/s          4    128 to 229 cycles   4 slots, 126 words   none            42%
==============  ===  ==================  ===================  ==============  =============

Every block carries 8 symbol errors in these figures, which come from a
simulation of the forward decoder alone with the memory's model, 200 blocks at
8 GB/s and 100 at 4 GB/s. At N = 8 and 8 GB/s the memory never overflows, but
all four slots are taken for part of every block interval. The block that takes
the last slot arrives 25 cycles after the oldest slot is freed, so a change
that lengthens the correction path by more than 25 cycles (for example register
stages added for timing) would start to drop blocks at this rate. At N = 4 the
search takes 64 cycles a block against one every 37.125 cycles. The decoder
carries 17.6 million of the 30.3 million blocks a second (4.5 GB/s of codeword
bytes) and drops the other 12.7 million.

The bench's ``capacity_corrected`` run (see Testbench) offers that load with
errors in 229 of its 350 forward blocks. At N = 8 it drops no block, and at
N = 4 it drops 94 of 274 in its window.

Record port at 8 GB/s
---------------------

At 8 GB/s the record port, not the decoder, limits the derivative. The port
carries one beat a cycle for both directions (see Record stream). The forward
records need 29 payload beats every 37.125 cycles, 0.78 beats a cycle, and the
reverse lane at its 1 GB/s adds 0.20, so the port is 98% busy. The two
directions take turns at record boundaries, the reverse record buffer fills,
and a reverse frame that does not fit it is dropped whole and counted in
``REV_FRAMES_DROPPED``. In ``capacity_corrected`` at N = 8 the bench reads
43 of 401 reverse frames dropped, against none at N = 4, where the decoder
drops 94 forward blocks instead. At this rate the logger can withhold
``rec_ready`` for about 2% of the cycles, against about a third at the
specified lane rates. At a word every core cycle (9 GB/s) the forward records
alone need 0.91 beats a cycle, so reverse traffic at 1 GB/s cannot be logged in
full. Logging every reverse frame at 8 GB/s would take a wider record port,
which the requirements do not give.

The derivative's sign-off has no figure for its goal ``bench_fwd_peak_mbps``
yet, since the testbench prints it only in the run ``capacity``.
``make capacity-carry`` stands in: it builds the bench at 4 and 8 as sign-off
does, runs ``capacity_corrected`` and counts ``FWD_BLOCKS`` from the run's
``CLEAR`` write to its end, 7,995.0 MB/s at N = 8.

Verification and sign-off
=========================

Testbench
---------

The self-checking top-level testbench (``dendera_tap_tb``) drives the block only
at its ports. Each run plays one case that the Python reference model writes from
this specification: the words of the three lanes, a timeline of resets, register
accesses, ``rec_ready`` changes and stopped lane clocks, the expected records of
each direction and the register values expected at the end. You select a run
with ``+test=NAME``. A run prints its progress and ends with ``BENCH PASS`` or
``BENCH FAIL``.

Records are matched for each direction on its own. Forward records must follow
the model's release order, missing records must cover exactly the numbers that
the model allows to be missing, and reverse records must follow the arrival
order. Data is compared exactly and the tag under a mask that clears only the
outcomes this specification leaves open, such as ``inferred`` in a race. Every
run also checks the port rules of *Dendera-TAP interface*, every counter against
the model's range at the end, and that beats inside a forward record come at
most five cycles apart while ``rec_ready`` is high, which stands in for the
release latency at the ports.

Every beat's tag is also held to the fixed bits of the record format. A reverse
beat has ``inferred`` at 0 and a status of clean or corrected, and every beat
of a record carries the direction, sequence, status, attempt and ``inferred`` of
its first beat. A record that the expected order of its direction does not hold
is compared with the other direction's next expected records with its direction
bit inverted, so a wrong direction bit is reported as such. ``make
bench-faults`` runs ``workload`` once as it is and once for each of five bad
inputs, in which ``+inject_tag=HEX`` flips tag bits of one record as the bench
takes it (``+inject_from=BEAT`` from a later beat, ``+inject_direction=0`` in a
forward record), and each must fail with its own error.

Each run lasts 10 to 24 us. Every clock runs at its specified period unless the
table says otherwise, ``rec_ready`` is high unless it says otherwise, and every
domain leaves reset at about 100 ns.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Run
     - Stimulus
     - Shows
   * - ``workload``
     - traffic in both directions at the full lane rate, packets of 0 to 29
       words, a few correctable line errors
     - every record, tag and counter as expected, no block dropped, throughput
       and the activity for power
   * - ``capacity``
     - forward lanes at 1 GHz (8 GB/s offered), packets of 20 to 29 words
     - blocks that the decoder cannot take are dropped whole and counted,
       records stay in sequence order with the gaps covered, peak throughput
   * - ``capacity_corrected``
       (derivative only)
     - as ``capacity``, with one or two line bit errors (3 to 6 symbol errors)
       in 229 of the 256 forward blocks from 1.2 to 9.7 us and clean blocks
       among them, and a ``CLEAR`` of ``FWD_BLOCKS`` and ``BLOCK_DROPS`` at 1 us
     - no forward block dropped, every forward record and correction counter
       exact, reverse frames that the record port cannot take dropped and
       counted
   * - ``skew``
     - 16 words of skew with ``fwd1`` late (bit offsets 0 and 31), then with
       ``fwd0`` late, ``rec_ready`` random (208 in 256 cycles) from 1 us
     - both lanes relock, and deskew pairs markers of equal count in either order
   * - ``fec_errors``
     - uncorrectable forward blocks under long packets, corrected blocks, bad
       packet headers, an uncorrectable reverse block of ACKs
     - corrected data, cut packets, missing records, FEC and header counters
   * - ``verdicts``
     - a NAK and ACKs of the rest of the window before the retransmission, the
       shortest far-end turnaround, retransmissions that reach the tracker before
       their NAK, a lost block of ACKs and a lost NAK at a full window, a lone
       lost ACK released by the timeout
     - release order, inferred and missing records, stale, dropped and
       retransmission counts
   * - ``backpressure``
     - ``rec_ready`` low for 2 us under packets of one or two words from a fast
       far end
     - stalled records held, skipped numbers summed into missing records instead
       of aliasing, drop counts
   * - ``resets``
     - cclk held in reset while the link runs, then each domain reset alone in
       mid-traffic after an even number of ``TIMEOUT`` writes and an odd number
       of ``LANE_CFG`` writes, ``fck0`` stopped during a cclk reset, a register
       access right after each reset
     - settings kept or returned to their reset values, nothing presented or
       acknowledged in reset, traffic resumes, the timeout setting in force after
       the cclk reset
   * - ``regs``
     - counters cleared while they count, ``TIMEOUT`` written three times back
       to back, ``STATUS`` read while ``fck1`` is in reset, reverse records off
       for 1.5 us, ``SCRATCH`` written and read back to back, ``LANE_CFG``
       written while ``fck0`` is stopped 24 words into a block
     - register port outcomes of *Dendera-TAP interface*, the written
       ``LANE_CFG`` in force within 10 ``fck0`` cycles of the clock's return, so
       that the first missed marker (about 12 cycles later) loses the lock
   * - ``alignment``
     - ``fwd1`` slips one bit, the reverse lane carries five blocks of garbage,
       ``fwd0`` carries two blocks of garbage without losing lock, ``rec_ready``
       random at times
     - lock loss, relock and their counts, records around the loss
   * - ``reset_parity``
     - each domain reset alone after the other parity of configuration writes
       than in ``resets``, each release followed at once by a register access,
       the lanes released just after a marker, ``rck`` stopped with a pclk reset
       inside the stop
     - the timeout and lock counts that each domain uses afterwards, ``STATUS[8]``
       at 1 while the ``rck`` link is down, relock at the new count
   * - ``outage``
     - a forward block lost at a full window, a lost ACK of a long packet proved by
       the copy 64 ahead, all three lanes stopped for 1.5 us while a fast far end
       moves 180 numbers on, a delivered window of 29-word copies followed by 29
       empty packets at once
     - a cut packet at a full window, the pending number's ACK from the line, the
       reload after four stale copies with one missing record for the gap, the
       capacity limit under Retransmission and release

In ``workload`` and ``capacity`` the testbench reads ``FWD_BLOCKS``,
``REV_BLOCKS`` and ``BLOCK_DROPS`` twice, a whole number of blocks apart. A
forward block carries 264 lane bytes (33 words on each of two lanes) and a
reverse block 260, and the figures are these bytes over the window.

=========================  ========  ============================================
Figure                     Minimum   Meaning
=========================  ========  ============================================
``bench_fwd_mbps``         3,960     forward blocks taken at the lane rate, MB/s
``bench_rev_mbps``         990       reverse blocks taken at the lane rate, MB/s
``bench_fwd_peak_mbps``    4,500     forward blocks taken with the forward lanes
                                     at 1 GHz, MB/s
=========================  ========  ============================================

The ``workload`` run also fails if any block is dropped in its window.

The derivative at 8 symbols a cycle runs the same list with
``capacity_corrected`` in place of ``capacity``. That run prints no
throughput figure, so ``make capacity-carry`` measures it from the run's end
reads, ``FWD_BLOCKS`` over the time from the ``CLEAR`` write to the read, at
264 lane bytes a block. It fails unless the build at 8 passes the run and
carries at least 7,920 MB/s.

Testbench results
-----------------

The results below are from the sign-off bench check (``signoff run
signoff/dendera_tap.toml --only lock,design,bench``) on the RTL and vectors as
they stand, with ``FWD_RS_SYMBOLS`` at 4. All eleven runs pass.

==================  ===================================================================
Run                 Figures
==================  ===================================================================
``workload``        ``bench_fwd_mbps`` 3,999.4, ``bench_rev_mbps`` 999.7, no block
                    dropped, steady from 1,132 to 19,747 ns
``capacity``        ``bench_fwd_peak_mbps`` 7,996.3, all that the lanes offer
==================  ===================================================================

For the derivative, the same check on ``signoff/dendera_tap_n8.toml`` passes
all eleven runs. ``make capacity-carry`` measures ``capacity_corrected``
at both values of ``FWD_RS_SYMBOLS``.

======================  ==========  =================  ==============  ========================
``FWD_RS_SYMBOLS``      Bench run   Carried            Blocks dropped  Reverse frames dropped
======================  ==========  =================  ==============  ========================
8 (derivative)          passes      7,995.0 MB/s       0               43 of 401
4 (block)               fails       5,252.2 MB/s       94              0 of 401
======================  ==========  =================  ==============  ========================

At 4 the run fails on the missing records and on ``BLOCK_DROPS``,
``FWD_BLOCKS`` and ``FWD_CORRECTED``, as it must. The carried rate at 4 lies
above the 4.5 GB/s under Sizing and cell budget because 16% of the blocks in
its window are clean.

Protocol models
---------------

``make model`` runs ``formal/run.sh``, which turns each model into a verifier
with Rumur, compiles it and fails on any error or on a run longer than 5
minutes. What each model checks and leaves out, and the state count and time of
its last run, are given under Model checking. Both models last ran without an
error.

Unit tests
----------

``make unit`` runs the unit tests of the decoders, the front end and the back
end. The decoder test plays 346 blocks through every value of
``FWD_RS_SYMBOLS`` from 4 to 8 and through the reverse decoder, and checks every
output word against the reference decoder. Its sections cover clean blocks,
0 to 8 and 9 to 12 symbol errors, blocks that decode to another codeword, bursts
and line errors, parity and fill bytes, full rate and lane rate, random gaps and
cut blocks. Its last run on the current RTL passed at every value.

=========================================  ===========  ===========  ===========
Decoder unit test                          N = 8        N = 4        Reverse
=========================================  ===========  ===========  ===========
Checks passed, failed                      343, 0       325, 0       311, 0
Latency of a block with errors             61 cycles    93 cycles    93 cycles
Latency of a clean block                   7 cycles     7 cycles     93 cycles
24 clean blocks, back to back: blocks      24 at 32     24 at 32     12 at 122
decoded, cycles a block
40 blocks with 8 errors each, back to      40 at 32     22 at 64     20 at 125
back: blocks decoded, cycles a block
40 blocks with 8 errors each at the lane   none         none         none
rate: blocks dropped
=========================================  ===========  ===========  ===========

The latency runs from the last input word of a block to its first output word.

The front-end tests cover the lane receiver, the elastic buffer (with the read
side reset while the write clock is stopped), deskew, the reverse framer, the
descrambler and the register file. Their last run passed every check.
The back-end tests cover the packet writer, the reorder buffer, the tracker with
the three counterexamples of the protocol models, the reverse path and the record
output. Their last run passed all 17 items, among them the tracker from random
starts and every bad input seen to fail. The reorder buffer's test measures a
worst release latency of 4 cycles over 2,048 back-to-back releases.

The register file, deskew, record output and tracker tests also check the
outcomes that *Dendera-TAP interface* gives at the register port, for
``LOCK_LOSSES`` and at the record port. Each outcome is its own named check. A
run with ``+flip`` (register file and deskew) or ``+break=3`` (record output and
tracker) turns every expected outcome around, and ``make unit`` fails unless
each of these checks then fails. You can run the register file's phase sweeps
deeper with ``+sweep=N``, which repeats them N times at new phases. The last run
gave these results.

.. list-table::
   :header-rows: 1
   :widths: 48 52

   * - Outcome
     - Last run
   * - ``STATUS`` after a reset of every domain, pclk last
     - 0x0000_01E0 in the first access, 0 after 10 pclk cycles
   * - ``STATUS`` bits 5 to 8 as cclk, fck0, fck1 and rck leave reset in turn
     - each bit clears alone, 6 to 8 pclk cycles after its domain
   * - A write is answered with ``reg_rdata`` at 0
     - 11 of 11 addresses, each in the second cycle
   * - Counter read while cclk runs
     - worst 6 of 12 cycles over 240 reads at 8 phases of cclk
   * - Counter read in the cycle after a ``CLEAR`` or ``TIMEOUT`` write
     - worst 8 of 12 cycles over 48 reads
   * - Counter read in the first cycle after a pclk reset
     - worst 15 of 16 cycles over 96 reads at 8 phases
   * - Counter read while cclk is in reset
     - 0 in the third cycle, 32 of 32 reads
   * - Counter read across the end of a cclk reset
     - 0 returned at the latest in the fourth pclk cycle after the rise, over
       192 reads
   * - Counter read in the first pclk cycle after ``cclk_rst_n`` rises
     - worst 13 of 16 cycles over 256 reads, and over 2,048 with ``+sweep=8``
   * - Counter read while cclk is stopped outside reset
     - held in 8 of 8 reads, answered within 3 cycles once cclk runs
   * - Saturated counter cleared in the cycle of an event
     - restarts at the event's count (1 and 3)
   * - Settings cut by a cclk or lane reset
     - sent again after 24 cclk and 36 lane resets, 4 and 11 of them in flight
   * - ``CLEAR`` bits cut by a cclk reset
     - not sent again, 12 resets, 12 of them in flight
   * - ``LOCK_LOSSES`` and a lane reset while locked
     - 0 counted, against 1 for a real loss on each lane
   * - Order of the first records after a cclk reset
     - reverse first in 16 resets at rest and in mid-traffic
   * - A discarded record counts as sent
     - in both directions
   * - Record enable set in the middle of a discarded record
     - rest discarded and next record sent, at each of 6 beats, both directions
   * - ``TIMEOUT`` lowered to or below the time waited
     - released 9 cycles later in 4 of 4 cases. Raised from 1 to 3, it releases
       the number 779 cycles after its copy, and 0 holds the number.

Layout
------

Release 1.1 is the block that run L built: a clean ``make signoff THREADS=12``
of the flow from an empty build folder, to GDS and through the ECO stage, which
ended with SIGNOFF PASS (29 checks) and every target script passed. The run
records, *Releases*, section Release 1.1, give the whole run. The timing
figures rest on the typical-only macro views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 36 34 30

   * - Figure
     - Result
     - Run
   * - cclk setup at placement with ideal clocks (slow corner)
     - +27.0 ps worst, no failing endpoint (``make place-report``)
     - run L's placement
   * - Sign-off setup, both modes (SS, TT, FF)
     - +1.6 ps, +129.7 ps, +183.0 ps worst
     - run L
   * - Sign-off hold, mode ``func`` (FF, SS, TT), and removal in mode ``shift`` (SS)
     - +9.9 ps, +27.8 ps, +17.3 ps; +6.3 ps
     - run L
   * - Hold at the input ports (FF), ``make port-hold``
     - +13.8 ps in mode ``func`` (``scan_in[13]``), +11.8 ps in mode ``shift`` (``pclk_rst_n``)
     - run L
   * - Global routing overflow, detailed routing violations, DRC and LVS
     - none, 0, passed
     - run L
   * - cclk insertion delay from the pin, routed (slow, fast)
     - 203 to 283 ps, 144 to 199 ps (target 300 ps)
     - run L
   * - cclk skew, routed (slow, fast)
     - 43 ps, 29 ps (target 60 ps)
     - run L
   * - Lane clocks and pclk insertion delay, routed (slow corner)
     - fck0 196 ps, fck1 187 ps, rck 202 ps, pclk 232 ps
     - run L
   * - Gray buses, launch clock to D (slow corner)
     - 165 to 263 ps (limit 800 ps)
     - run L
   * - Utilization routed, SLVT share
     - 56.4%, 1.5%
     - run L
   * - Clock slew, slew, capacitance
     - 56.7 ps (TT), 297.9 ps (SS), 16.4 fF (FF), all within sign-off's limits
     - run L
   * - Static drop
     - VDD 0.68%, VSS 0.72% (limit 1%)
     - run L

The first routed block (*First routed block*) missed shift-mode hold, slew and
the static drop. The banks of a pair stacked apart, slew and load repaired with
a margin, the scan port buffers kept, shift mode's budgets in the flow's
constraints and the denser grid fixed those misses, and the closure runs and
release 1.1 rest on them.

Mutants and coverage
--------------------

The sign-off mutant check draws 30 mutants over all modules and 20 more in
control logic and runs the eleven bench runs on each. Its run on the RTL as it
stands, *Mutants of the RTL*, caught 28 of 30 (bar 85%) and 18 of 20 (bar 70%).
That record lists the four survivors and why no input within this
specification reaches them.

The sign-off coverage check over the eleven runs, on the RTL as it stands and
without any exclusion, covers 1,653 of 1,674 lines (98.7%, bar 90%) and 695 of
715 branches (97.2%, bar 90%).

Sign-off
--------

The block is signed off with ``signoff run signoff/dendera_tap.toml`` in both
modes, with extracted parasitics, 5% OCV, setup and hold at SS and hold also at
FF. It covers the testbench on RTL and netlists, coverage, mutants,
equivalence, clock-domain crossings, port budgets, layout checks and the static
drop. The project's own scripts measure the rest:

* insertion delay and skew for each domain,
* every Gray bus, each bit and bit to bit, at both corners,
* utilization, pin sides, macro orientation and routing layers,
* the SLVT share (at most 35% of cells),
* the release latency,
* a scan shift through every chain,
* a four-state simulation in which no control output is unknown after reset.

CI runs the lock, design and testbench checks, with mutants and later coverage,
the flow through global placement and the early sign-off on every change. A full
sign-off rebuilds the block from a clean checkout to GDS and runs the command and
these scripts. The block is signed off when one such run ends in SIGNOFF PASS
and every script passes.
