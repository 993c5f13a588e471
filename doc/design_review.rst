Design review
=============

The architecture of ``mataura_fhp`` was reviewed before design work by working
concrete cases through it: traffic, limits and errors, resets, and the area,
timing, clock and power budgets. Findings R19 to R24 come from a second review of
the plan, made after the trial netlist. Each finding below gives the failing case,
its severity, the change made and the run that covers it. Findings R25 to R31
come from a review of the lane pairing rule of ECO 1 (interface document,
Merge and resynchronization), worked by hand on the interface alone, and R32
from the protocol model of that rule. Findings R33 to R41 come from a review of
the 1.2 GHz speed grade's budgets and clock plan (specification, 1.2 GHz speed
grade), worked on that section, the requirements, the grade's trial and
release 1.1's sign-off timing. Where their last column names the grade's
layout or sign-off, the run is grade1200-3 with its path report and own
checks, or its sign-off g1200-record (run record Layout of the 1.2 GHz
grade). Findings R42 to R49 come from a review of the power and area recovery
of release 2.1 (specification, Power and area recovery), worked on that
section, the requirements and the trial layouts' logs and hold slack tables;
their runs are in the run record Power and area recovery, and g21-record-2 is
the whole sign-off of release 2.1's layout. Findings R50 to R64 come from a
review of ECO 2's first plan (specification, Metal-only changes, and the run
record ECO 2), worked on that section, the requirements, the stage's scripts
and logs and the two netlists; eco2-1 is the whole sign-off of the first
layout, eco2-3 the adopted layout and eco2-record its whole sign-off.
Findings R65 to R69 come from a review of the derivative with 256x256 buffer
macros (specification, Derivative with 256x256 buffer macros), worked on that
section, the requirements, the floorplan and grid scripts, the buffer patch,
the memory model and the kit's views, without layout results; their runs are
in the run record Derivative with 256x256 buffer macros, where d256-3 is the
adopted layout and d256-record its whole sign-off. A run named in the
last column is a testbench run (``+test=NAME``), the protocol models
(``make model``), the placement run or sign-off timing, followed by its outcome
on the current design. The testbench runs pass with seeds 1, 2 and 3. For each
serious finding the fix was also taken out of a copy of the RTL, by the
smallest edit that brings back the failing case where one exists, and the
named runs were made on that copy with seeds 1 and 2. The last column gives
what they showed. An architecture change made later gets the same review.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Frames of two words back to back. Lane 2 is reset for four lane cycles
       and restarts on frame D while lanes 0, 1 and 3 hold frame B. All heads
       are start of frame, so {B1, B1, D1, B1} is merged and passes the
       boundary check. A core reset or a one-lane overflow reaches the same
       state.
     - serious
     - The merge pairs start-of-frame heads only when the four fill levels
       agree within one word, discards on the fuller lanes otherwise and checks
       the spread continuously. An overflow also starts resynchronization. The
       lane skew bound is derived in the specification.
     - resync, passes. With the fill levels left out of the merge it fails,
       because frames merged from words of different frames are emitted after
       the lane 2 reset.
   * - R2
     - A ring request for an instance held in core reset waits for an
       acknowledge that never comes, and the idle output drops packets for
       other nodes, so the chip's ring stops.
     - serious
     - The node forwards whenever the ring domain is out of reset. A request
       for this node while the core is in reset returns at once with done and
       error.
     - ring and resets, both pass. With the node always taking the core as
       ready, ring fails, because a request during a core reset is answered
       only after the reset ends. Resets still passes, because each of its core
       resets lasts only the minimum length and a request held across one is
       answered soon after it ends.
   * - R3
     - With one page per fragment, 64 messages send their first fragments
       before any second one (25.6 KB), every second fragment is dropped and
       nothing completes before the timeout. Subsequences 1 and 2 of eight
       messages, out of order, lock out every subsequence 0.
     - serious
     - A fragment that opens a context is admitted only while more than 16
       pages are free. One-fragment messages bypass the context store. The
       limit of 64 fragments in flight is stated.
     - pages, passes. Without the reserve it fails. All 64 first fragments
       open a context and no message completes.
   * - R4
     - A late fragment above the last subsequence, or a subsequence ID above
       31 folded onto the bitmap, leaks its page, and a later message in the
       same slot emits the stale data as its own.
     - serious
     - A bit above the last subsequence drops the message. The walker drops
       subsequence IDs above 31. Release and timeout free all pages owned by
       the context by one parallel match.
     - reorder and format, both pass. Without the late drop, reorder fails
       because the message with a fragment above its last subsequence is
       emitted. Without the walker's check of subsequence IDs above 31, format
       fails because such fragments open contexts that keep their pages. The
       release by owner match has no small edit that undoes it, so the page
       leak and the stale data were not reproduced.
   * - R5
     - numPrbu = 0 (all 273 PRBs of a 100 MHz carrier) adds 0 bytes to the
       offset. With the compression header, each section's own I/Q width
       applies (4 PRBs at 14-bit BFP take 178 bytes, not 118). Uncompressed
       data has no parameter byte (48 bytes per PRB, not 49).
     - serious
     - The extract cycle registers a 9-bit PRB count (CARRIER_PRBS less
       startPrbu when numPrbu is 0) and the PRB size from udCompHdr or
       configuration. ``sd_num_prb`` is 9 bits. The offset update stays one
       cycle.
     - format, passes. It fails with each of the three parts of the fix
       taken out alone, and the messages that hold the affected sections are
       not delivered.
   * - R6
     - With a descriptor row per section, 1-PRB sections at 11-bit BFP (38
       bytes) need three row writes and three row reads every 2.79 cycles,
       107 percent of one port, and the buffer fills in about 13 us.
     - serious
     - Up to four section descriptors share one descriptor row, reserved
       before the group and written when it closes. Slot 0 of a fragment's
       first descriptor row holds the fragment header.
     - short, passes. With one section per descriptor row, the first shared
       with the fragment header, it fails because the lanes overflow under
       38-byte sections.
   * - R7
     - Back-to-back 44-byte messages, one every 3.24 cycles, each need two
       lookup reads, an end write and a release write, 124 percent of the
       tracker's port, and the scrubber never runs. The walker needs four
       cycles per message.
     - serious
     - Context states are held in flops, so release and free write no macro
       and lookups read only live slots. One-fragment messages bypass the
       context store. The walker takes the 12 fixed header bytes in one cycle.
       Line rate is stated for sections of 28 bytes and one-fragment messages
       of 44 bytes or more.
     - short, passes. Without the one-fragment bypass it fails because the
       lanes overflow under 44-byte messages. The state flops were not taken
       out, since that is not a small edit.
   * - R8
     - Concatenated messages are padded to a 4-byte boundary, which the
       payload size excludes. After a 46-byte message the next header is at
       byte 48, not 46, and the rest of the frame is lost.
     - moderate
     - The next message offset is rounded up to a multiple of 4.
     - format, passes
   * - R9
     - The pointer round trip keeps four to five FIFO entries occupied with no
       stall, so depth 8 absorbs 7 to 9 ns of core stall, not 18.8, and depth
       6 only one or two entries.
     - moderate
     - The specification derives the minimum depth from the worst core stall
       plus the round trip, and the depth is set within 6 to 12 from that and
       the cell count.
     - workload and short, both pass
   * - R10
     - With the clock pin at the west end of the macro row, the farthest sinks
       are about 315 um away, about 400 ps of insertion with 5 percent OCV,
       against 350 ps.
     - moderate
     - The pin moves to the middle of the north edge, the trunk crosses the
       macro row on M7, clock gates drive their flops directly, and the tree
       is tried on the first placement.
     - placement run, passes, with the core clock pin at the middle of the
       north edge. The clock tree trial on the first placement gave a
       ``core_clk`` insertion of 216 to 274 ps with 58 ps of spread at SS.
   * - R11
     - The macro row does not fit with halos, since 8 x 16.72 + 4 x 12 =
       181.8 um plus 2 um halos ends past the 290 um outline. Channels of 12 um get no
       taps.
     - moderate
     - Neighbouring banks abut on their pinless faces, the row is flush with
       the east edge, and a channel is at least 14 um wide or holds no cells.
     - placement run, passes, with the macro row flush with the north-east
       corner and 14 um channels.
   * - R12
     - A lane clock stops during a core reset. The core side of the FIFO
       clears its read pointer while the write side keeps its pointer, and
       stale or unwritten entries are read when the clock returns.
     - moderate
     - Neither side of a crossing leaves reset until the other side has
       confirmed its own reset through a synchronizer.
     - resets, passes. No lane clock is stopped in it.
   * - R13
     - The scrubber frees a context whose lookup is in flight. The fragment's
       end write then restores a context whose pages are gone, and the
       emitter waits for a page forever.
     - moderate
     - Lookups compare against the scrubber's context in flight, and the
       scrubber skips the open context.
     - protocol models and reorder, both pass
   * - R14
     - A 10-bit age stamp compared modulo its wrap can hide an old context
       when the sweep is slow, since the scrubber ran only in idle port
       cycles.
     - moderate
     - One tracker port cycle in 16 is reserved for the scrubber, which bounds
       the sweep well inside the stamp's wrap.
     - reorder, passes
   * - R15
     - A crossing bound of 1.0 ns with clock latency ignored equals the core
       period, so 80 ps of launch skew can put two Gray pointer bits in
       flight.
     - minor
     - The locked bound is 0.8 ns.
     - sign-off timing (sdc and constrained checks hold every crossing at 0.8 ns; slack passes at SS and FF in both modes in the first whole sign-off)
   * - R16
     - The ``fakeram`` views have one typical corner (0.7 V, 25 C) with a
       flat 218 ps access, so macro timing at SS and FF rests on a 10 percent
       derate.
     - minor
     - None is possible with the kit's views. Macro timing figures are marked
       as estimates in the documents.
     - no run
   * - R17
     - The egress outputs leave little time from register to pin if the
       output registers sit inside the emitter.
     - minor
     - The ``eg_`` and ``sd_`` output registers are placed at their pins.
     - placement run, passes, with the port registers at their pins.
   * - R18
     - A configuration write in the middle of a message changes the offsets of
       its remaining sections.
     - minor
     - The walker samples its configuration at each fragment start.
     - format, passes. It writes the configuration only between messages.
   * - R19
     - Four streams interleave two-fragment messages of 273 PRBs at 9 bits,
       15 pages a fragment. After A0, B0 and C0, 19 pages are free, so D0 is
       admitted and takes 15. All four second fragments are then dropped, no
       message completes, and 60 pages stay held until the timeout.
     - serious
     - A fragment that opens a context, and a one-fragment message, take each
       further page only while more than 16 pages stay free after it, so the
       reserve stays whole for fragments of messages in progress. D0 is
       dropped at its fourth page and A completes.
     - pages (reserve scenario), passes. It failed on the design before the
       change (A never delivered). The messages model fails with the further-page rule
       taken out.
   * - R20
     - Two one-fragment messages wait behind a stalled egress with no
       context. If both carried one fixed page owner, the release of the
       first would free the pages of the second and of a real context.
     - serious
     - None needed. A bypassed message's pages carry the owner
       {1, head page}, which no context and no other held message shares.
     - pages (bypass_owner scenario), passes. With one constant owner for
       every bypassed message it fails, with freed pages and wrong PRB bytes.
   * - R21
     - Lane 2 runs half a lane period early. In an overflow it drops a start
       word that the other lanes store, and while it leads the fill levels
       differ by one, so the merge can pair lane 2's next frame with the
       others' frame. One-word frames one frame apart are never told apart
       by fill level.
     - serious
     - Each lane counts the start words that arrive, stored or dropped, and
       stores the count with each word. After the first pairing that follows
       a reset, the merge pairs only equal counts, less the offsets taken at
       that pairing, and discards the heads of the lanes that are behind. A
       disagreement of paired lanes makes it take the offsets again. The
       first pairing after a reset still rests on fill levels, and the
       interface states that limit.
     - resync (lane_slip scenario), passes. Its one-word phase fails on the
       design before the change, with beats that carry the bytes of the
       frame before. The two-word case of the review did not
       occur on the design before the change, whose merge needs four
       successive spread samples before it pairs.
   * - R22
     - A key may live only in slot i or i xor 1. A third message in flight
       whose key shares a pair is dropped while 254 contexts are free. With
       40 live contexts a new key finds its pair full about 4 percent of the
       time.
     - serious
     - The tracker keeps the key and context of every live context in a
       64-entry table in flops, searched in parallel. At most 64 contexts are
       live, since each holds a page. A miss opens the lowest free context,
       and the collision drop and its counter are gone.
     - reorder (hash_pair scenario), passes. It failed on the design before
       the change. The
       tracker pipeline model checks the table (overflow, duplicate keys,
       hits on freed contexts).
   * - R23
     - A core reset while the ring node holds an accepted packet either loses
       the packet or holds it for the whole reset, and the ring master waits.
     - serious
     - The node already returned a held packet with done and error once it
       saw the core side in reset. The run for this case found a second
       fault: a read whose acknowledge was still crossing when the reset
       started was answered with no error and data 0, because the reset
       cleared the answer fields. Those fields are no longer reset.
     - ring (ring_core_reset scenario), passes. Before the change it failed,
       with held reads answered with data 0.
   * - R24
     - A lane reset falls mid-frame while the core runs. With asynchronous
       assertion some core pointer and state flops clear and others do not,
       and a synchronized pointer clear can reach the core before its reset.
     - serious
     - None needed in the lane path. The lane reset reaches core_clk only
       through a synchronizer, the merge closes the open frame as bad, and
       the lane's pointers clear only after the core side confirms its
       reset. The crossing check of the first whole sign-off then showed
       that the raw resets also cleared the hold-off counters of every reset
       synchronizer. Each domain's reset now comes from a register behind a
       chain of nine flops that only the raw input clears, so every domain
       enters reset on a clock edge. A bench trial with ``core_clk`` stopped
       across a whole lane reset then left the lane inactive, because the
       lane waited for a core-side reset that its flag no longer asked for.
       The lane now reports itself running only once it accepts words again.
     - resets (lane_reset_phase scenario), passes. With the merge never
       closing the cut frame as bad it fails, because the cut frames reach the
       walker short and are counted as format drops. The crossing check passes
       in whole sign-off 2. resets (core_clock_stop scenario) passes, and
       failed before the last change with no frame delivered after the
       first stopped-clock reset.
   * - R25
     - Overflow inside the skew on paired lanes under back-to-back two-word
       frames. A lane that drops words after an overflow writes nothing, so
       its fill level stands still, the fuller-lane discard moves the other
       lanes a frame ahead, and the rule pairs them one frame apart with up
       to five mixed frames delivered as good.
     - serious (as the interface read)
     - None needed in the design. While a lane drops words after an
       overflow, the merge discards every word stored on it and pairs no
       lanes, and the lane takes words again only once its FIFO is empty, so
       no word from before the gap can be paired. The interface now states
       both.
     - resync (overflow_pairing scenario of ECO 1, with one lane just under
       half a lane period ahead in rounds 5 to 8, and lane_slip), passes with
       no frame carrying words of two frames. The case was not rebuilt word
       for word as the review wrote it.
   * - R26
     - All four lanes overflow at one word. The rule pairs at a start word
       stored before the gap and continues that frame with the first words
       written after the drain.
     - serious (as the interface read)
     - As R25: the stored start word is discarded while the lane drops, and
       pairing waits for every overflowing lane to take words again.
     - resync (overflow_pairing, lane_slip), passes; every delivered word
       carries the tag of one frame on all lanes.
   * - R27
     - The rule said what four sof heads do, but not what a sof head does
       while another lane is empty or holds a non-sof word, so one reading
       overflowed the other lanes during a lane reset.
     - serious (wording)
     - The interface now lists each discard of resynchronization: a dropping
       lane, a non-sof head, a sof head two or more words above another
       lane (an empty lane counting as zero), any fill level of 8 words or
       more, and the rule for four sof heads.
     - resets (lane_reset_pairing scenario of ECO 1), passes with no
       overflow and the pairing inside the bound.
   * - R28
     - A pairing taken on one core edge can pair lanes one two-word frame
       apart, since their spread shows two only once in a lane period.
     - serious (wording)
     - None needed in the design: the merge pairs only after four
       consecutive core edges with the same heads. The interface now states
       it.
     - resets (pairing_trace scenario of ECO 1, lane 1 skewed by +1.17,
       +0.6, -0.6 and -1.17 ns), passes.
   * - R29
     - "A frame is received when its first word is presented after each lane
       accepts words" no longer holds once one-word frames after a reset are
       lost, and with it the exact RESYNCS count of a lane reset.
     - minor
     - A frame is now received when the lanes are paired at its start word
       or before it.
     - resets (lane_reset_pairing), which checks RESYNCS exactly per round,
       passes.
   * - R30
     - An overflow of paired lanes need not overflow all four lanes: within
       the skew the merge can start discarding before the later lanes fill.
     - minor
     - The interface now gives one to four overflows, four when the lanes
       present each word together.
     - resync (overflow_pairing), which checks LANE_OVERFLOWS per round,
       passes.
   * - R31
     - The FRAMES row of the drops table counted every frame popped with
       sof, which would count one-word frames discarded while resynchronizing.
     - minor
     - The row now counts start words popped by the paired lanes.
     - resets (core_reset_pairing), which checks FRAMES exactly, passes.
   * - R32
     - The bound of the first or second frame of two words or more rests on
       the merge seeing a lane within three lane words of its accepting
       words again. With four hidden words the model loses two such frames.
     - minor
     - The specification now gives that latency (six to eight core cycles,
       at most three lane words) as a condition of the bound.
     - make model (lane_pairing), passes with three hidden words and fails
       the bound with four.
   * - R33
     - The grade's trial synthesized without the crossing constraints, which it
       could not read (a warning only). The ring's request fields were timed
       against a 1 ps edge gap at 833 ps, so synthesis gave up its period
       target and took 2,102 SLVT cells.
     - serious
     - Synthesis stops on any SDC line that it cannot run, and the trial
       copies its constraints. The trial was run again and the budgets take
       its figures.
     - grade1200-trial: synthesis reads every line, 1,263 SLVT cells, +22.1 ps
       at the tree. The stop was seen on the first trial's folder.
   * - R34
     - The Vt plan kept flops and clock gates LVT, but the trial had SLVT
       flops and gates, and so does release 1.0 (8 flops, 10 gates), whose
       timing budgets said the same.
     - minor
     - Both plans now let synthesis and repair take SLVT flops and gates where
       they gain time, and keep the clock tree buffers, lane capture rows,
       lane trees, synchronizers and hold buffers LVT.
     - grade1200-trial cell list (407 SLVT flops, 10 gates, none in the lanes
       or synchronizers). grade1200-3: 1,284 of 72,306 cells SLVT (1.8
       percent) in the own cell check; none of the clock tree buffers, lane
       capture flops, synchronizer flops or hold buffers, and 10 of 60 clock
       gates.
   * - R35
     - The core path budget left out the clock gate enables, whose gate sits
       about 100 ps earlier in the tree (108 ps from ``base_word`` to an op
       queue gate).
     - minor
     - The budget gives an enable path about 580 ps of logic, and the trial's
       path report reads the enables as a group.
     - grade1200-trial (+44.7 ps on a window gate); grade1200-3 +60.6 ps
       (``job_start`` to a window gate), and sign-off setup met in every
       mode and corner.
   * - R36
     - The lane skew bound kept the fill levels within one word, but pairing
       also needs its four edges to see a lane one two-word frame away. That
       holds only for an internal skew below 1.50 ns at 833 ps and 1.333 ns
       at 1.0 GHz, 7 ps above the pins' 1.176 ns and the whole 150 ps
       insertion limit. At 1.60 ns four edges can miss the spread.
     - minor
     - The specification restates the bound at both periods, and gives the
       lanes' insertion differences, the write pointer crossing spread and
       the core clock spread at the synchronizers 157 ps at 1.0 GHz and 324
       ps at the grade.
     - release 1.1 sign-off timing (52 ps, read). The pairing scenarios skew a
       lane by up to 1.17 ns at both periods. grade1200-3: the write pointer
       bits reach their core-side first stages 15.1 to 39.6 ps before the
       core clock, a spread of 24.5 ps over all lanes, against 324 ps.
   * - R37
     - The grade kept "10 core_clk" and "80 core_clk" as reset lengths, which
       at 833 ps are 8.33 ns and 66.6 ns, shorter than the 9.41 ns and 80 ns
       that the lane and ring clocks need.
     - minor
     - The grade's figures give 12 and 97 ``core_clk``.
     - resets run at 833 ps, whose minimum reset is the longer of 4 lane
       cycles and 10 core cycles, 9.41 ns.
   * - R38
     - The IR estimate's base of 51.0 mW left out the macros' own switching
       power that the analysis also sees.
     - minor (wording)
     - Recomputed on release 1.1's 79.4 mW: about 2.45 percent, 15.4 mV.
     - g1200-record: VDD 2.38 percent (16.6 mV), VSS 2.42 percent (17.0
       mV) at 93.7 mW, against the estimate of 2.40 and 2.45 percent.
   * - R39
     - The timing budgets counted the port delays from the clock edge at the
       pin, with the insertion inside the budget, while the constraints count
       them from the mean arrival over the core clock's registers. Under the
       first reading the grade's outputs have 66 ps.
     - minor
     - The specification's port rows and the grade's budgets count from the
       mean arrival and leave the insertion to the top level.
     - sign-off port timing of each level; grade1200-3 +58.0 ps on the ready
       inputs and +162.3 ps on the outputs.
   * - R40
     - The grade left out the synchronizers' resolution time, which loses
       167 ps: 661 to 713 ps remain between the stages at SS.
     - minor
     - The grade's budgets state the loss and keep at least 650 ps.
     - grade1200-3: at least 676.5 ps into ``core_clk`` at SS with the two
       stages of each pair at most 2.21 um apart on one clock leaf. With
       the stages side by side on different leaves (grade1200-2) hold repair
       put 47 ps of buffers between them and left 630.3 ps.
   * - R41
     - "A fifth" for 33 of 200 ps, "release 1.0" for a figure also of release
       1.1, and an insertion quoted without saying that the clock report
       reads it with the derates.
     - wording
     - Corrected.
     - none needed
   * - R42
     - The hold margin was taken from the endpoints that ended within 25 ps
       at sign-off, where the routed repair read at most 2.9 ps above
       sign-off. The gap belongs to each endpoint's wires: a buffer macro's
       write data pin read 39.6 ps routed and 32.8 ps at sign-off, so
       repaired to the 4 ps planned it would have failed by 2.9 ps; 24
       endpoints had gaps over 4 ps.
     - serious
     - The margin covers the largest gap of any endpoint. 6.9 ps on release
       2.0's layout gave 7 ps; the same measurement on the 7 ps layout
       (grade21-3) read 8.7 ps at another write data pin, so the margin is
       9 ps at every repair and in shift.
     - grade21-4 with 9 ps margins; g21-record-2 reads hold +9.3 ps at FF
       (into a buffer macro's write data) and +28.7 ps at SS, in both modes.
       The gap tables of both layouts are in the run record Power and area
       recovery.
   * - R43
     - The own checks had not run on the adopted layout, so neither the
       4,743 hold buffer bar nor the scan shift through the reordered chains
       and the 473 joined gates had been seen; 406 HB cells named by the
       setup repair are not counted as hold buffers.
     - major
     - The own checks run on every grade layout (``make
       grade1200-own-checks``). The count stays by the hold repair's names,
       as in release 2.0, whose 307 such cells were not counted either; the
       run record gives both.
     - g21-own-4: every own check passes on grade21-4, 1,951 hold buffers
       against the bar of 4,743, and the 26 chains shift.
   * - R44
     - Synthesis judged the enables on ideal clocks and kept no multiplexer,
       so ``eg_ready`` (72 gate enables) and ``sd_ready`` (16) now end at
       gates whose clock comes about 100 ps early, and the offset update's
       ``prb_count`` and ``prb_size`` sit behind gates. The specification
       budgeted neither.
     - major
     - The specification's measures give both budgets; both are timed at the
       gate's enable pin in both modes and corners.
     - g21-record-2: setup +42.1 ps at SS, worst of the design, on
       ``sd_ready`` into ``u_emitter.descriptors_sent[5]``; grade21-4's path
       report reads the clock gate enables at +52.2 ps and the offset update
       at +51.4 ps at SS (flow timer).
   * - R45
     - The core clock's spread at SS grew from 55.7 ps to 68.0 ps of the 80
       ps allowed, at FF from 35.9 ps to 46.7 ps.
     - minor
     - The specification states the margin.
     - g21-own-4: 70.1 ps at SS and 42.5 ps at FF, insertion 224.2 to
       294.3 ps at SS; g21-record-2's clocks check passes 40 of 40.
   * - R46
     - The spare groups were said to stand in one row of 72 um2; after
       legalisation 23 of 49 spanned three rows, the area was 61.4 um2, and
       the three groups in the banks' pin channels each took a clock leaf
       buffer of their own.
     - minor
     - Text corrected; a grid point now needs 50 registers around it, which
       drops the groups in the pin channels (45 groups, 630 cells, 56.4 um2).
     - grade21-4: 45 groups of 630 cells, 56.4 um2 (own cell check).
   * - R47
     - The leaf order lengthens scan hops, on the flops' functional output
       nets (flop to flop distance up to 37.6 um).
     - minor
     - Stated in the specification; timing and power include the wires.
     - g21-record-2: 547,372 um of wire against release 2.0's 552,829 um;
       its timing and power pass.
   * - R48
     - Release 2.1 uses cell masters that release 2.0 did not, some with one
       instance, and sign-off's DRC deck reads 93 of 465 windows.
     - minor
     - None in the flow; sign-off's deck is the project's DRC. Listed as a
       known limit.
     - g21-record-2: the DRC deck passes on its windows; listed under the
       README's known limits.
   * - R49
     - With less cell area the utilisation in the frozen outline nears the
       own check's floor of 52 percent.
     - minor
     - The specification states the margin (about 170 um2).
     - g21-own-4: 52.4 percent, against the bar of 54 percent within two
       points.
   * - R50
     - The slack table of the changed paths took the first path group's
       slack, not the worst: bit 8 read 253.6 ps after the change where its
       worst path, from the core reset, had 100.8 ps. A negative slack could
       hide behind a positive crossing's.
     - serious
     - ``flow/eco2_slack.tcl`` takes the worst over every group
       (``-sort_by_slack``); the table was made again.
     - ``make eco2-slack`` on eco2-3: every changed path's worst slack,
       79.3 ps and more at SS, 53.9 ps and more at FF; eco2-record's timing
       over the whole block.
   * - R51
     - The DRC deck reads 93 of 465 windows, and on the first layout's draw
       only 3 of the 10 windows that the rerouted nets touch, not the one that
       holds spare group 17.
     - serious
     - Runs of the deck alone with other draws (``--only drc --seed N``),
       chosen so that together they read every window the change touches.
     - eco2-record (seed 0) with eco2-drc-4 (seed 4) read every wire point
       of the 19 changed nets, and both pass (run record ECO 2); sign-off's
       routing check runs the router's checker on the whole die.
   * - R52
     - Ripping up the two reset copies whole slowed their other sinks (slew
       36 to 53 ps and 88 to 97 ps at SS, 4 to 12 ps of setup lost).
     - minor
     - The adopted plan takes one delay cell's output with one load into the
       group's buffer and leaves both copies untouched.
     - eco2-3: through net9601 79.3 ps at SS (to bit 10 through the present
       enable); the grade's worst setup 43.0 ps as before.
   * - R53
     - M4 and V3 changed on 15 of 18 nets, although the data nets ran on M1
       to M3 and copies of reset_n run on M1 to M3 nearby.
     - minor
     - Reset copies on M1 to M3 only, routing on M2 and M3, M4 and V3 in the
       frozen layers; the OR takes NOR2 and an inverter of the group's own
       asserted reset.
     - eco2-record: frozen layers V0, V3 to V9, M4 to M9 and Pad unchanged;
       5 masks changed (run record ECO 2).
   * - R54
     - The frozen layers left out V0 and Pad.
     - minor
     - Both added.
     - eco2-record, frozen check.
   * - R55
     - The stage's "antenna violations 0" proves nothing: the kit has no
       antenna rules.
     - minor
     - The stage no longer prints it as a result; the record lists antennas
       on the rerouted nets as unchecked.
     - Not covered; listed in the run record ECO 2.
   * - R56
     - In the router's copy a clash of a new wire with a held special wire
       would be counted among the markers it leaves out.
     - minor
     - The record cites sign-off's routing check on the final layout, where
       the changed nets are regular nets again.
     - eco2-record, routing check (router's checker on the whole die, opens
       and shorts).
   * - R57
     - The copy turned clock wires under the double-spacing rule into plain
       special shapes, so a new wire could stand at default spacing beside a
       trunk.
     - minor
     - The copy widens those wires by the rule's extra spacing (611 shapes).
     - eco2-3 route log; eco2-record, routing check.
   * - R58
     - The splice would write a net named twice twice, and would carry a via
       that only the router's copy defines.
     - minor
     - The splice stops on both; it was seen to stop on a renamed via.
     - The stage in eco2-3; the failing case in the run record ECO 2.
   * - R59
     - The stage's own check tested only the asserted reset, so a spare
       input on the wrong tie or a crossed data net passed it.
     - minor
     - A second check holds each present data net at 0 and 1 with the reset
       released; ``make eco2-check-fails`` plants a spare input on the high
       tie.
     - eco2-3: both checks pass; the planted fault fails the second (bit 3
       reads 1 with its data at 0).
   * - R60
     - The bench never read AGE_PRESCALE right after a core reset, so the
       forcing of bits 4 and 10 to 1 was not tested on its own.
     - minor
     - ``+test=timeout``, scenario ``prescale_reset``: 12 core resets from
       random values other than 1,200, each followed by a read on the first
       ring edge.
     - Fails on release 2.1's RTL and both netlists, passes on ECO 2's
       (eco2-record, bench and gate-level runs).
   * - R61
     - The specification said that hold on the changed paths can only grow,
       which does not hold for the new reset paths, and that both modes time
       them, while scan shift never selects the D pins.
     - minor
     - Text corrected.
     - eco2-3: hold at FF 53.9 ps and more on the changed paths.
   * - R62
     - Nothing held the ECO's base to release 2.1's final DEF; a rebuild that
       drifted would still pass the frozen check.
     - minor
     - The stage stops unless the base DEF has release 2.1's hash.
     - eco2-3 and the release run.
   * - R63
     - The present gates' own reset inputs no longer decide the six bits, so
       a stuck-at fault on them cannot be seen there.
     - minor
     - Stated in the specification; the project has no fault coverage bar.
     - Not covered.
   * - R64
     - Small mismatches between the documents and the scripts (group order,
       layers of the reset copies, a broken error message).
     - minor
     - Corrected.
     - Read again after the change.
   * - R65
     - The equivalence check's netlist copy read the 256x128 macro's LEF only,
       so the derivative's synthesized netlist did not link (ORD-2013) and
       neither proof ran.
     - moderate
     - The copy reads the buffer macro's LEF from ``BUFFER_MACRO``.
     - ``make derivative-equivalence`` on d256-1 and d256-3: both verdicts
       EQUIVALENT; sign-off's equiv on d256-record.
   * - R66
     - The loop that applies the patches returned only the last patch's
       status, so a failed ECO 1 test patch went unseen while the buffer
       patch applied (3 of 14 hunks failed on a changed bench, status 0).
     - moderate
     - Each patch stops the loop on failure, in the derivative's and both
       ECOs' copies.
     - A copy of the project with one context line of ECO 1's test patch
       changed in the bench: ``make derivative-source`` stops (1 of 15 hunks
       failed); ``make derivative-source eco1-source eco2-source`` pass on
       the bench of release 3.0.
   * - R67
     - The plan said that the row fills the release's row; it runs 18.7 um
       further west, and the logic between the context macros and the row
       loses 17 percent of its width (placeable area 24,900 to 23,300 um2).
     - minor
     - Text corrected with the placeable area.
     - d256-3: placement with no overflow and setup +93.6 ps at global
       route.
   * - R68
     - The plan said that each macro strap carries the release's current, but
       the kit gives a 256x256 macro a 256x128's clock energy, so the analysis
       counts four clocked buffer macros, about 11 mW less and 24 percent
       less current a strap than the release.
     - minor
     - Stated in the specification with a scaled estimate of 2.65 percent.
     - d256-record's IR drop beside release 1.1's; an estimate either way.
   * - R69
     - Smaller errors in the plan: rows in a channel, write data pin range,
       where the read data goes, straps in channel 3, a stale comment in the
       floorplan script.
     - minor
     - Corrected.
     - Read again after the change.
