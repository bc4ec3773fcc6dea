=========================
Dendera-TAP design review
=========================

The plan of Dendera-TAP was reviewed before any design work by reviewers who had
no part in it and had only the requirements and the plan. They worked concrete
cases through it, recomputed its budgets and reported only faults that they
could show with a failing case. A second reading of the revised plan found five
more faults (rows 11 to 15). The clock distribution of release 1.1 was
reviewed in the same way (rows 22 to 32), and so was the plan of the derivative
at 8 symbols a cycle (rows 33 to 38), while its first placement ran. No finding
changed an input of that placement.
Those faults are fixed in the plan,
and a run that has not been made yet is marked as planned. Row 39 was not found
by a review but by the decoder unit test and ``make rev-capacity``, after the
reverse decoder was made to hold every block for a corrected block's latency
(row 2). Every fault in this table held. All but row 39 are fixed, and no
requirement was eased. The last column names the test or run that covers each
fault.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 26 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - The far-end rule was a count of 64 unacknowledged packets, not a window.
       After NAK(0,0) and ACKs of 1 to 63 the far end may send (0,1) and 64 to
       126. That is 127 live sequence numbers and 4,064 words against 2,048, and
       the rule of 64 ahead releases 0 wrongly and logs it twice.
     - high
     - A send window of 64 from the oldest unacknowledged number. A number reads
       as window (0 to 63 ahead), overrun (64 to 127) or stale (128 to 255), and
       stale copies and verdicts are dropped and counted.
     - Protocol model ``formal/messages.m``, and testbench run ``verdicts`` (a
       NAK, ACKs of the rest of the window, the retransmission after them).
   * - 2
     - Verdicts can reach the tracker after the far end's reply to them. The
       verdict path is about 74 ns and the forward header path about 52 ns, so
       with less than 22 ns of far-end turnaround (s,1) arrives before NAK(s,0),
       or packet rp+64 before ACK(rp). The retransmission is dropped and the
       packet logged missing, or a late ACK makes a second record.
     - high
     - A newer attempt replaces the held copy without waiting for its NAK. Late
       verdicts behind the pointer are stale. Every reverse codeword leaves its
       decoder at the latency of a corrected one, so a verdict never overtakes
       its own copy. The specification states the shortest far-end turnaround
       tolerated, 140 ns, from the longest verdict path and the shortest copy
       path.
     - Testbench runs ``verdicts`` (shortest far-end turnaround, a retransmission
       before its NAK, window-limited streaming) and ``verdict_order`` (a copy
       and its ACK at every position in their blocks, either FEC status).
   * - 3
     - After a lost ACK(P) the table is full (P to P+63), so the packet P+64 that
       proves the loss is dropped and later logged missing. A lost NAK drops the
       retransmission the same way.
     - high
     - Retransmissions replace the held copy. Spare slots and a pending
       queue hold the arriving copy while the overrun releases P.
     - Testbench runs ``verdicts`` (a lost block of ACKs and a lost NAK at a full
       window), ``fec_errors`` (an uncorrectable reverse block) and ``outage``
       (the lost ACK of a long packet proved by the copy 64 ahead).
   * - 4
     - One-domain resets left the toggle handshakes dependent on history. After
       two configuration writes (toggle 0) a cclk reset alone did not reload the
       core's copy, a counter read right after a pclk reset could return the old
       snapshot, and ``reg_ack`` was given while cclk was in reset.
     - high
     - Both ends of every handshake are reset by either domain's reset, the
       configuration is sent again when a domain leaves reset, ``reg_ack`` is
       withheld during a pclk reset (and a counter read waits while cclk is
       stopped without being in reset), and reads of a domain in reset return
       reset values.
     - Testbench runs ``resets`` (each domain's reset alone in mid-traffic after
       an even number of ``TIMEOUT`` writes and an odd number of ``LANE_CFG``
       writes), ``reset_parity`` (the other parity for every domain), both with
       an access right after each reset, and ``regs``.
   * - 5
     - Deskew paired the wrong markers near 16 words of skew. Markers repeat
       every 33 words, and with bit offsets of 0.05 and 0.95 words a skew of 16
       words and the wrong pairing at 17 look alike. Every block is then
       uncorrectable and deskew never realigns.
     - high
     - Markers carry an 8-bit block count, and deskew pairs equal counts.
     - Testbench run ``skew`` (16 words, bit offsets at both extremes, both lane
       orders).
   * - 6
     - Under long record-port backpressure the release pointer stops while small
       packets run on. 256 sequence numbers pass in 0.58 us, so a new packet
       aliases a held one and losses leave no gap in the records.
     - medium
     - Sequence numbers are read against the release pointer, stale ones are
       dropped, and skipped numbers are summed into one missing record.
     - Testbench run ``backpressure`` (``rec_ready`` low for 2 us under packets
       of one and two words).
   * - 7
     - An elastic buffer's read side could leave reset before its write side had
       reset. With the lane clock stopped the write pointer stays at 5, the read
       side restarts at 0 and reads stale entries, and the pointer later jumps
       by more than one Gray step.
     - medium
     - Each side leaves reset only after seeing the other side reset. Lane
       clocks run during reset, and a stopped lane clock holds the read side in
       reset.
     - Testbench run ``resets`` (``fck0`` stopped during a cclk reset), and the
       elastic buffer unit test (read side reset with the write clock stopped).
   * - 8
     - ``FWD_RS_SYMBOLS`` of 5, 6 or 7 did not fit the 64-bit delay memory,
       deskew and writer. At 6, cycle 5 needs bytes 30 to 35 from two memory
       entries.
     - medium
     - The syndromes run at the word rate and the correction works on whole
       words, so only the Chien search depends on N and no data is regrouped.
       Every value from 4 to 8 builds.
     - Decoder unit test at every value from 4 to 8 against the reference
       model.
   * - 9
     - The whole 2% static drop was given to the block, although the chip's grid
       drop adds to it.
     - medium
     - 1% for the block from its M7 pins and 1% for the chip. The block's limit
       is 1%.
     - Sign-off static drop check with the chip's landing points as sources. Its
       first run on the routed block fails (VDD 2.56%, VSS 2.44% against 1%,
       run *First routed block*).
   * - 10
     - The cell budget left out about 5,000 to 8,000 cells of hold buffers at the
       992 macro inputs and in mode ``shift``, and the clock buffers. RiBM (about
       7,000 cells) does not scale with N, so the forward decoder at N = 4 is
       about 12,000 cells, not 9,000, and the reverse decoder about 12,000. The
       outline at 54% is 128 x 193 um, not 126 x 190 um.
     - medium
     - The budget is corrected, the layout cells are listed apart from the
       synthesized count, and the outline is recomputed.
     - Synthesis of the whole block (75,288 cells), with the units synthesized
       alone, and the floorplan check on the placed design, which passed (run
       *Placement of the RTL with the rebuilt tracker*).
   * - 11
     - One lost header leaves a hole in the reorder ring, which is allocated in
       arrival order, so a full window needs more than the 64 allocation
       entries and the copies behind the hole have no space.
     - high
     - 68 slots of 30 words and a 68-bit free-slot map in place of the ring and
       its allocation table. A cut, dropped or replaced copy frees its slot at
       once.
     - Testbench runs ``fec_errors`` (packets cut by uncorrectable blocks) and
       ``outage`` (a forward block lost at a full window), and the packet writer
       unit test (lost and uncorrectable blocks).
   * - 12
     - After a reset, or an outage longer than the window, the release pointer
       no longer matches the far end, and the tracker drops every accepted
       packet as stale.
     - high
     - The pointer is unset after a cclk reset and loaded from the first good
       copy of attempt 0. The fourth stale copy of attempt 0 in a row releases
       the old window and unsets the pointer, and the next copy of attempt 0
       loads it after one missing record for the numbers in between.
     - Testbench runs ``resets`` (cclk held in reset while the link runs, the
       pointer loaded from the first copy after it) and ``outage`` (all lanes
       stopped while the far end moves 180 numbers on, the reload after four
       stale copies), and ``formal/messages.m``.
   * - 13
     - One missed ACK holds the accepted packets behind it forever when forward
       traffic stops, because no overrun comes to release them.
     - high
     - The ``TIMEOUT`` register forces out the number at the pointer once it has
       waited that long, if it is held or NAKed or any later number in the
       window has a copy or verdict.
     - Testbench runs ``verdicts``, ``resets`` and ``reset_parity`` (a lost ACK
       released by the timeout), and ``formal/messages.m``.
   * - 14
     - The single-port sequence table cannot keep up with short packets, because
       every arrival, verdict and release reads and writes it.
     - medium
     - The state, attempt and slot of each number are kept in flops, and only
       the length, status and attempt in the SRAM. An arrival takes one access,
       a release one and a verdict none, at most 58 accesses in the 74 cycles of
       a forward block.
     - Tracker pipeline model ``formal/tracker_pipeline.m`` and testbench run
       ``backpressure`` (packets of one and two words from a fast far end).
   * - 15
     - The reset exit rule deadlocks a configuration crossing after a lane clock
       stops. The pclk end waits to see the lane end reset, which can never
       happen without its clock, and after the clock returns the lane end has no
       reason to reset.
     - high
     - A four-phase reset handshake on every crossing, with a request and an
       acknowledge flag at each end, apart from the data toggles. A stopped lane
       clock holds only its own crossings, and the configuration is delivered
       when the clock returns.
     - Testbench run ``reset_parity`` (``rck`` stopped with a pclk reset inside
       the stop, ``STATUS[8]`` at 1 until the clock returns, ``LANE_CFG``
       delivered after it), and the register file unit test.

Changes to the plan
===================

Later work changed the plan in five places and found one limit, which is kept.
Each row gives the case against the plan, or the reason for the change, and the
test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 26 24

   * - No.
     - Case or reason
     - Severity
     - Change
     - Test or run
   * - 16
     - The gearboxes of finding 8 regroup symbols across memory entries at N = 5,
       6 and 7, with a read-ahead entry in the correction stage. Computing the
       syndromes at the word rate and correcting whole words needs no regrouping
       at any N.
     - low
     - The decoder has no gearboxes. Syndromes run at eight (reverse four)
       symbols a cycle, Chien search and Forney evaluation at N into an error
       table for each delay slot, and the correction works on whole words.
     - Decoder unit test at every value of N from 4 to 8.
   * - 17
     - The case of row 11: an arrival-order ring leaves the space of a cut packet
       behind live copies.
     - high
     - The reorder buffer is 68 slots of 30 words, and a short slot in its last
       8 words (row 21), with a free-slot map in place of the ring and its
       allocation table.
     - Packet writer and tracker unit tests, testbench run ``fec_errors``.
   * - 18
     - With the ring gone no allocation table is needed, and after row 14 the
       forward sequence state sits in flops.
     - low
     - The second 64x28 table holds the reverse frame descriptors, 64 frames in
       flight, as a FIFO.
     - Reverse path unit test, testbench run ``workload``.
   * - 19
     - With both forward lanes ahead of cclk, each lane dropped blocks on its own
       when its buffer ran high, so the lanes dropped different blocks and
       deskew found no pairs. With the lanes at 1.25 GHz no forward block was
       decoded (``FWD_BLOCKS`` 0, ``BLOCK_DROPS`` 1,254 after 10 us).
     - high
     - A lane whose buffer runs high drops only blocks with an odd count, so both
       forward lanes drop the same blocks. A full buffer still drops any block.
       At 1.25 GHz a lane still overfills its buffer inside most blocks, which
       the specification states as a limit of the crossing.
     - Lane receiver unit test (an odd block dropped and an even one kept on a
       busy buffer). The ``capacity`` run drives the lanes at 1 GHz, below that
       limit.
   * - 20
     - A window of 64 copies of 29 words is delivered at once, when the oldest
       number's retransmission is ACKed last, and the far end then sends 29
       empty packets at once. The engine frees a slot about every 31 cycles
       while it drains the window, so the new copies arrive as overruns faster
       than slots and pending places come free. The copies beyond them are
       dropped and logged as missing, although the far end accepted them. If
       their ACKs also arrive as overruns, those numbers are released only when
       later traffic forces them. The same happens when a window of HELD copies
       is forced out by a long run of shorter overrun copies.
     - medium
     - None. The fixed slots of 30 words, and the short slot of row 21, are kept
       and the specification states the limit. Keeping such copies needs word-granular allocation and
       room for 128 live numbers, which would bring back the arrival-order
       buffer of rows 11 and 17.
     - Testbench run ``outage`` (its last phase), in which these numbers are
       optional in the expected records.
   * - 21
     - After a lost block of ACKs at a full window, every new copy is an overrun
       that forces one release. The force was raised only at a copy's last word,
       so the forced packet's slot came back about 14 cycles after the overrun
       copy's header, while copies of 3 or 4 words arrived every 3.5 cycles. All 68
       slots were held and the copy was dropped (``verdicts``, sequence 226).
     - high
     - An overrun copy raises the forced release from its header. The buffer's
       last 8 words form a short slot for packets of up to 7 payload words,
       offered only when every full slot is taken.
     - Testbench run ``verdicts`` (a lost block of ACKs at a full window) and the
       tracker unit test (overrun copies behind held copies one word longer).
   * - 22
     - The plan's east taps and region buffers stood on SRAM banks: the west
       bank column covers x 101.46 to 118.18 um and the banks y 2.16 to 86.70
       and 140.10 to 224.64, so (114.4, 56.7), (114.4, 170.1) and the four east
       region centres lie inside banks. Moved to a free spot, the east tap wires
       are 98.9 or 81.9 um against 94.8 um in the west, and the H-tree is no
       longer balanced.
     - high
     - The east taps and region buffers stand in the 15 um channel between the
       bank columns, and the tap arms are 50 um both ways from the centre.
     - Clock tree trials T2 to T8 (tree step and global route); the tree script
       reports every upper cell's place.
   * - 23
     - The region buffers drove 2 to 10 branches at one branch per 200 sinks, so
       their loads were 15 to 100 fF, the region level alone 27 to 54 ps at SS
       (17 to 24 ps of skew), and the slew in the west regions and E2 58 to 81
       ps against 60 ps.
     - high
     - Every region buffer drives four local buffers at the centres of its
       quarters, each with four branches, so every region has one load and no
       net spans a region. Each net of the tree is held to the 60 ps clock slew
       limit.
     - Clock tree trials T3 to T8 (34 to 39 ps of skew at global route, SS) and
       sign-off's clock slew on the release 1.1 block, run L (56.7 ps at TT
       against 60 ps; 43 ps of cclk skew at SS routed).
   * - 24
     - The branch level counted buffer input capacitance for leaves that are
       mostly gates (ICGx8DC 5.94 fF against BUFx12f 2.34 fF), and 530 leaves
       over 50 branches is 10.6 a branch, not 8. An LVT branch with 8 gate
       leaves takes 47 ps with a 63 ps slew at SS, and 10.6 leaves 51 to 57 ps
       with 70 to 76 ps.
     - high
     - The leaves of a region are split among its 16 branches by clock pin
       capacitance (5.9 fF for a gate, 2.3 fF for a buffer), and every branch
       cell is sized for its load.
     - Clock tree trials T2 to T8 (branch level 30 to 39 ps at global route in
       T7).
   * - 25
     - At the real loads the sum from the pin is 245 to 298 ps at SS before
       routing, against the plan's 232 ps, and 338 ps with its 40 ps allowance.
       A clone of an 8-register gate (7.4 fF) or a macro leaf (about 1 fF) is 10
       to 15 ps faster than a full leaf, which gives 68 ps of skew between a
       gated W4 leaf and a macro leaf.
     - high
     - Branches and small leaves are sized for their loads (BUFx4f or ICGx2 for
       a leaf under 8 sinks), SLVT is used where a figure shows that it pays,
       and the routing allowance is set from the first trial's routed tree.
     - Clock tree trial T1 (estimate 130 to 206 ps at SS, skew 48 ps) and T2 at
       global route.
   * - 26
     - The pclk tree had no root buffer: the mux would drive four branches over
       74 x 111 um, 26 to 44 fF, with 84 to 135 ps and a slew of 138 to 227 ps
       at SS. The plan named no mux or root cell for the lane and register
       trees.
     - high
     - The lane and register clocks keep the tree builder's trees of release 1.0
       (185 to 247 ps, 8 to 38 ps of skew), without its dummy loads.
     - Clock tree trial T1 (lanes and pclk 112 to 165 ps at SS, estimate);
       ``make clock-tree`` on the release 1.1 block, run L (lanes 187 to 202
       ps and pclk 232 ps at SS from the pin, 28 to 50 ps of skew).
   * - 27
     - The lane trees summed to 141.5 ps at SS from Liberty before routing,
       about 181 ps with the allowance, against a 150 ps budget, and the lane
       inputs' hold binds at SS, so each data bit needs 97 to 131 ps of delay,
       four to six cells.
     - medium
     - The lane trees stay as in release 1.0, whose lane input hold the flow
       repairs at both corners and sign-off passes.
     - Sign-off hold on the release 1.1 block, run L (functional hold +9.9 ps
       at FF, +27.8 ps at SS; ``make port-hold``: every lane input at least
       +10 ps at FF).
   * - 28
     - A cloned gate checks its enable a leaf delay before its registers, with
       an 87 ps setup at SS (LVT), which leaves about 661 ps for the enable
       logic, and the enable now fans out to every copy, 46 gates over more than
       one region.
     - medium
     - The plan gives the enable window (about 660 ps, no shorter than release
       1.0's gates two or three levels ahead of their registers), keeps the
       copies of a gate in its registers' regions, and times the enable paths
       after the tree.
     - Clock tree trial T1 (setup repaired to +10.5 ps after the tree, flow
       view); sign-off setup on the release 1.1 block, run L (+1.6 ps at SS).
   * - 29
     - The sink table put the bank clock pins by the banks' corners, not by
       their pins 41.66 um up each bank, and left out the two 64x28 descriptor
       tables, and its registers added up to 9,951, not 9,936.
     - low
     - The tree script counts the sinks by their pins on the placed database and
       prints them by region.
     - Clock tree trial T1 (3,455 sinks on the root, 173 gates, 738 leaves).
   * - 30
     - The test clock's path to fck0's mux is at least 179.5 um, not 160 um.
       Unless every flop that captures a crossing is a scan flop under scan
       enable, a Gray bit into its cclk synchronizer would have about 69 ps of
       data path against about 150 ps of test clock difference.
     - medium
     - The plan states that every flop but the ten reset synchronizer stages is
       a scan flop and that shift holds scan_en at 1, so no path between domains
       is captured in shift mode, and gives the corrected lengths.
     - Sign-off's shift mode on the release 1.1 block, run L (setup +4,798 ps,
       hold +27.8 ps at SS and +9.9 ps at FF); ``make scan-flush``.
   * - 31
     - The plan gave the scan ports 4 ns each way without a minimum delay or a
       reference point, so its rule of a minimum 10 ps below sign-off's could
       not be applied.
     - low
     - The plan gives every scan port's maximum and minimum delay and its
       reference (the mean arrival of the chain's clock in functional mode, of
       ``test_clk`` in shift mode).
     - ``make port-hold`` on the release 1.1 block, run L, from sign-off's FF
       parasitics: every scan input at least +13.8 ps at FF in functional mode
       (``scan_in[13]``) and +18.0 ps in shift mode.
   * - 32
     - Gate cloning read as if ungated registers could share a cluster with
       gated ones, which would gate them.
     - low
     - A cluster holds the registers of one gate or ungated registers only,
       since the tree script clusters each gate's registers apart from the
       rest.
     - Sign-off equivalence on trial T4's netlist at global route (passed) and
       on the release 1.1 block, run L (passed).

   * - 33
     - At 8 GB/s the record port, not the decoder, limits the derivative. The
       forward records need 0.78 beats a cycle and the reverse lane 0.20 of the
       port's one beat, and 1.11 at a word every core cycle. In
       ``capacity_corrected`` at N = 8, 43 of 401 reverse frames are dropped
       (none at N = 4, which drops forward blocks instead), and the plan said
       only that the forward path takes a word every cycle.
     - medium
     - The specification's section Derivative at 8 symbols a cycle gives the
       port budget at 8 and 9 GB/s, says that reverse frames are dropped and
       counted and that ``rec_ready`` can then be withheld for about 2% of the
       cycles. Logging every frame would need a wider port, which the
       requirements do not give.
     - Testbench run ``capacity_corrected`` on the derivative (43 of 401 read
       in ``REV_FRAMES_DROPPED``). The run accepts any count; a bound and a
       run with ``rec_ready`` random at 8 GB/s are planned for the derivative's
       release.
   * - 34
     - The derivative's goal ``bench_fwd_peak_mbps`` comes from a figure that the
       testbench prints only in the run ``capacity``, which the derivative
       replaces with ``capacity_corrected``. Sign-off never gets the figure, and
       the run was not in the Testbench table.
     - medium
     - ``capacity_corrected`` is in the Testbench table. ``make
       capacity-carry`` stands in for the figure, and the goal stays in the
       pending list with that figure while the testbench is locked.
     - ``make capacity-carry`` (7,995.0 MB/s at N = 8, 5,252.2 MB/s at N = 4)
       and ``make capacity-carry-fault``; the derivative's sign-off bench and
       goals (goal open).
   * - 35
     - The derivative's ECO stage and hand-off views would have been written
       into the block's ECO folder and ``build/views``, replacing release 1.1's
       database and views, and the plan did not say what the chip sees (an
       outline 2.59 x 4.32 um larger, every pin moved).
     - medium
     - The ECO stage, its sign-off output, the views and the clock and port
       hold inputs follow the variant (``n8_eco``, ``build/views_n8``). The
       specification gives the derivative's outline and pin spans, and the
       integration notes take its views with its release.
     - ``make -n eco VARIANT=n8`` names only ``n8_eco``; the block's commands
       are unchanged. The derivative's ``make signoff`` and views are planned.
   * - 36
     - The drop estimate reasoned from the added logic in the centre band, but
       the block's worst points are the two 64 x 28 tables. The derivative
       moves the sequence table 2.16 um north, away from its VSS landing row,
       and an estimate on the placed derivative gives 0.78% against the
       block's 0.72%.
     - medium
     - The specification bases the estimate on the tables and the landing
       rows, gives 0.78% as an estimate and leaves the figure to sign-off.
     - The derivative's sign-off static drop (planned).
   * - 37
     - The stage budget left out the planned 60 ps of skew and used a plain
       flop's setup, where the flow's registers are scan flops (23.7 ps at SS).
       The logic budget was overstated by about 66 ps.
     - low
     - The budget counts the skew and the scan flop's setup, about 628 ps of
       logic at RVT, 13 XOR2 levels.
     - Placed timing of the derivative (*Derivative placement*): the whole
       block +21.0 ps and the forward decoder +121.8 ps at SS with ideal
       clocks; in the review's timing of that placement the root count arrives
       at 647 ps.
   * - 38
     - Several figures were wrong or disagreed with the rest of the
       specification: the synthesis area included the macros, the growth is
       4.9% and not 4.7%, the clock regions were compared with a stale size,
       the H-tree's growth along the height is 1.6 um and not 2.2 um, a
       search-register bit feeds 30 or 36 inputs and not 32, and the carried
       rate at N = 4 read as the dropped one.
     - low
     - Corrected in the section.
     - The flow's synthesis reports of both variants.
   * - 39
     - Every reverse block holds its delay slot for a corrected block's
       latency, about 64 + 93 + 60 = 217 cycles, so that a verdict never
       overtakes its copy (row 2). The requirements' 1R1W 64x64 holds two
       slots, and at 4 bytes a core cycle a reverse block arrives every 64
       cycles, so every second block is dropped, clean or corrected.
     - medium
     - None in the block. The reverse FEC delay stays the requirements' 64x64,
       and the reverse capacity is listed as a miss. The rated reverse lane
       (1 GB/s) brings a block every 292.5 cycles, which two slots carry.
     - ``make rev-capacity``, a listed miss (2,002.2 MB/s of 4,000 offered,
       88 of 174 blocks dropped), decoder unit test (12 of 24 clean and 20 of
       40 corrected reverse blocks taken back to back), testbench run
       ``workload`` (999.7 MB/s reverse, none dropped).

Checked budgets
===============

The reviewers also checked these budgets and found that they close: the bank
read path (about 560 ps of 889), the RiBM loop (about 730 ps at RVT), the
six-level syndrome and Chien XOR trees, lane input hold (one or two buffers),
the delay memory depths (60 of 128 words forward, 70 of 128 reverse), the deskew
depth of 20, the release latency of four cycles, and the pins on each edge (102
west, 84 east, 77 north, 35 south).

For the derivative, the review checked these and found that they close: 53.9%
at the floorplan and an aspect of 1.504, the pins on each edge at 2.0, 0.66,
0.98 and 2.2 um (the east gap's pins about 13 M4 tracks apart), the bank-pair
gap of 57.7 um, no XOR tree deeper at N = 8 (syndrome 35 inputs a bit, Chien
21 and 19, evaluator 46), the delay memory at 8 GB/s with every block
corrected (no drop in 200 blocks, 26 cycles of headroom, 24 with a cycle of
arrival jitter), the clock tree in the larger core (about 1 ps more upper
wire), and the cclk chains at 854 to 855 flops.
