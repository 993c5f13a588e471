Verification
============

The block is verified at its ports by one self-checking testbench,
``mataura_fhp_tb``, written from the interface document and not from the RTL.
It drives the four lanes, the egress readies and the register ring, and a
reference model written in SystemVerilog classes predicts every section,
descriptor, counter and status value. Each run is selected by a plusarg and
ends with ``BENCH PASS`` or ``BENCH FAIL``.

The bench in ``tb/`` is the bench of release 1.0. ECO 1 changes it by its
test patch (``eco/eco1_tests.patch``), which make applies to a copy with the
RTL patch, and the ECO's sign-off runs that copy (see ECO 1: lane pairing).

A run holds one or more scenarios, which it executes in order. Every scenario
after the first starts with a core reset at its minimum length, so that it
finds the same reset state as in a run of its own. Before that reset, whatever
the previous scenario leaves unexplained (an expected section or descriptor, or
a ring packet) is counted as its failure. Each mismatch line names the scenario
that was running (``mismatch in reserve: ...``), the first 20 lines of each
scenario are printed, and the ``BENCH FAIL`` line of a run with several
scenarios gives the count for each of them. A scenario can also be run alone
with ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Scenarios, in order
   * - ``workload``
     - ``workload``
   * - ``latency``
     - ``latency``, ``fragment_rate``
   * - ``reorder``
     - ``power_up``, ``reorder``, ``hash_pair``
   * - ``format``
     - ``format``, ``config_write``, ``valid_gap``
   * - ``resync``
     - ``resync``, ``lane_slip``, ``lane_clock_slip``, ``overflow_pairing``
   * - ``pages``
     - ``pages``, ``reserve``, ``bypass_owner``, ``held_contexts``
   * - ``short``
     - ``power_up``, ``short``, ``late_lane_frame``
   * - ``resets``
     - ``resets``, ``lane_reset_phase``, ``core_clock_stop``,
       ``lane_clock_stop``, ``clock_stop_resets``, ``lane_stop_core_reset``,
       ``core_reset_pairing``, ``lane_reset_pairing``, ``pairing_trace``, and
       last ``core_release_phase``
   * - ``ring``
     - ``ring``, ``ring_core_reset``, ``ring_clock_stop``, ``ring_short_reset``
   * - ``backpressure``
     - ``power_up``, ``backpressure``, ``status_hold``
   * - ``scrubber``
     - ``scrubber``
   * - ``timeout``
     - on the 1.2 GHz grade only: ``timeout``, ``prescale_reset``

The ``timeout`` run belongs to the grade's test patch, so it runs only on the
grade (level ``mataura_fhp_1200``). Its ``timeout`` scenario
opens four contexts a quarter of an age count apart at the reset values
(TIMEOUT 256, AGE_PRESCALE 1,200) and reads DROP_TIMEOUT until all four are
freed. Each read is judged in nanoseconds: a context times out more than
256 x 1,200 core cycles after its first word and at most (257 x 1,200 + 4,096)
core cycles plus 24 ns after its last word (interface document, Timeout), which
is 255.9 to 260.3 us at 0.833 ns. The 24 ns for the allocation after the last
word is taken from the interface's latency bound. ``prescale_reset`` runs 12
core resets from random states (TIMEOUT and AGE_PRESCALE written with values
other than the reset values, contexts open, traffic under random egress
backpressure, and in every second round a write of AGE_PRESCALE held across the
reset), reads AGE_PRESCALE on the first ring edge after each reset and expects
1,200. Frames that have not started when the reset asserts are left out of the
expected stream. The run simulates 281 us, the longest of the twelve.

Testbench
---------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Contents
   * - ``tb/fhp_frame_pkg.sv``
     - register map, counter indices, a seeded xorshift generator, and builders
       for sections, messages and frames (headers, padding, truncation, bad
       words, control bits flipped on one lane)
   * - ``tb/fhp_model_pkg.sv``
     - the reference model and scoreboard
   * - ``tb/mataura_fhp_tb.sv``
     - clocks, resets, lane drivers, egress monitor, ring agent, the runs
   * - ``tb/model_check.sv``
     - a self-check of the model against hand-computed cases (section sizes of
       the interface examples, row and page counts, the page reserve at the
       decision and while a fragment is written, three keys of one hash pair,
       padding offsets, bad-word rules, the 255-section limit, timeouts by bound
       and by schedule, a corrupted beat that the scoreboard must catch, a
       fragment that may use either carrier size, expected both ways, and the
       counts of a lost frame, lost whole or cut); it is its own top,
       ``model_check``, and prints ``MODEL CHECK PASS``

The bench does not override parameters, look inside the design, use DPI or
write files. Steps that run side by side, such as a reset during a ring
access, are started without a blocking join and counted out. The simulator
with line coverage splits long processes and loses the state of a blocking
join, so the bench uses none.

Clocks and lanes
~~~~~~~~~~~~~~~~

``core_clk`` runs at the period given by ``+period_ns`` (1.0 ns, or 0.833 ns
for the 1.2 GHz grade, see Core clock period), the lane clocks at 2.352 ns and
``ring_clk`` at 20 ns. Each lane clock has its own phase, drawn from the seed
between 0.02 and 1.12 ns, so the lanes stay within half a lane period of each
other. The ``lane_slip`` scenario sets the phases to 1.19, 1.19, 0.02 and 1.19
ns instead, so lane 2 leads the others by 1.17 ns, just under half a lane
period. In the ``resync`` run the lane clocks move to these phases inside the
20 ns core reset that starts ``lane_slip``, each by stretching one low phase,
and the run's first scenario keeps the phases drawn from the seed. Lane data
change on the falling edge of their own clock, half a period from the capturing
edge, which centres the data on that edge as the lane capture window requires.

The ``core_clock_stop`` scenario holds ``core_clk`` low from one of its falling
edges and restarts it with a full high phase on the same grid of edges, so the
edge times that the bench computes stay valid. The model counts core cycles
without the stopped periods, because the age counter and the scrubber do not
advance while the clock is stopped.

The ``lane_clock_stop`` scenario holds ``rx_fclk1`` low in the same way, from
a falling edge of the lane clock, and lets it run again from a later falling
edge, so the restarted clock keeps its own grid of edges. The lane data keep
changing while the clock is stopped. The ``lane_clock_slip`` and
``lane_stop_core_reset`` scenarios stop a lane clock in the same way, over a
chosen number of its edges.

One process steps through the frame stream once per lane period, just before
the earliest lane's falling edge, and places the next word of every lane. A
frame is striped over the lanes as the interface document states, one word per
lane clock with no gap inside a frame. Frames follow each other with no idle
word unless a run asks for a gap. A frame can carry an error bit on one lane in
one word, or have control bits of one lane word inverted (a count of 9 or 12,
or eof on one lane only). The reference model sees each frame when its first
word is placed.

Core clock period
~~~~~~~~~~~~~~~~~

The same bench runs release 1.0 and release 1.1 at a ``core_clk`` period of
1.0 ns and the 1.2 GHz grade at 0.833 ns. The lane clocks, the lane phases and
``ring_clk`` keep their periods at both, because the MAC and the register ring
set them. At 1.0 ns every scenario drives exactly the stimulus that it drove
before the grade was added, so the bench figures of the two releases do not
move.

The edges of ``core_clk`` lie on a grid of half periods counted from time 0,
which is where the bench computes them, and each delay of the clock process
runs to the next point of that grid. A fixed half period of 0.4165 ns would be
rounded to whole picoseconds at every edge. The clock then runs at 0.834 ns
and falls one core cycle behind the computed edges every 833 cycles.

A delay or count that stands for work of the core is taken in core cycles:

* the model's cycle count, the scrubber's schedule, age counts and the assumed
  admission and context write latencies (20 and 40 cycles), with a lane word
  taken as 2.352 / T cycles at a period of T ns,
* the core and lane resets swept over 9 core cycles of a lane word's crossing,
  and the lane reset points of ``lane_reset_phase`` counted by tenths of the
  core period,
* a configuration write that lands inside a fragment (more than 4 cycles
  before its end), and the last beat 3.4 to 4.4 cycles before the ring edge
  of a STATUS read in ``status_hold`` (3.5 at 1.0 ns),
* the scrubber races, timed from the visit in cycles, with the three lane
  words before a fragment's end in nanoseconds,
* the stall length and optional window of ``lane_slip``, and the tail of
  one-word frames after an overflow in ``overflow_pairing`` (300 ns and three
  walker cycles per stall section).

What belongs to the lanes, the ring or the interface's own figures stays in
nanoseconds:

* lane clocks, phases and data timing, the frame stream, and lane resets and
  lane clock stops placed against lane edges,
* ring accesses and resets, the 40 ns window of a configuration write, and the
  resets stepped across a held ring request in 4 ns and 2.7 ns steps,
* the interface's bounds in nanoseconds: lanes accept words within 19 ns of
  a ``core_clk`` restart after a lane reset, the ring is served 8 ring cycles
  after a core reset, and the latency is at most 24 ns,
* settling and give-up times, traffic durations, the 30 ns after which a lane
  reset no longer cuts a frame, and the watchdog.

The lane window after a core reset is counted in edges of both clocks. Each
lane discards the words on its first 10 edges after the 10th ``core_clk`` edge
after the rise and must take every word from its 12th edge after the 11th
``core_clk`` edge, and a frame that starts on an edge between is optional. The window therefore follows the core
period at 1.0 and 0.833 ns alike. Where ``core_clk`` is stopped at the rise,
the 10th edge counts from its restart.

The minimum reset is the longer of 4 lane cycles and 10 core cycles, 10 ns at
1.0 ns and 9.41 ns at 0.833 ns.

The interface's bounds in nanoseconds are stated for 1.0 GHz and still hold at
0.833 ns, where the core's share of each is shorter. At 0.833 ns the bench
therefore takes a frame that starts in the last few nanoseconds before such a
bound as optional, where a bound for the grade would make it certain. The
settling times and the watchdog are upper bounds on work of the core, which a
faster clock only shortens.

The stalls of ``lane_slip`` must overflow every lane at either period. A stall
frame of s nine-byte sections takes the walker two core cycles per section and
arrives in 9 s / 32 lane words, so it puts the lanes s (2 T / 2.352 - 9 / 32)
words ahead of the walker, 0.57 words per section at 1.0 ns and 0.43 at
0.833 ns. Every lane FIFO of 12 entries overflowed from about 11 words ahead
at both periods (19 sections or 10.8 words at 1.0 ns, 26 sections or 11.1
words at 0.833 ns), while 25 sections at 0.833 ns (10.7 words) left some
stalls without an overflow on every lane. The shortest stall gives 11.3
words, which is 20 sections at 1.0 ns and 27 at 0.833 ns, and the stalls are
that length plus 0 to 41 sections. The frames that arrive within 200 ns plus
two walker cycles per stall section are optional.

Egress and ring
~~~~~~~~~~~~~~~

``eg_ready`` and ``sd_ready`` change on the falling edge of ``core_clk``. Each
is high, low, or high with a given probability in each cycle, and a run can
couple them as the interface allows (``eg_ready`` only after the matching
descriptor, or ``sd_ready`` only after the section's last beat). A scenario can
also give each ready a budget, which lets exactly that many more transfers
through and then holds the ready low. The monitor samples both ports on every
rising edge.

The ring agent drives one packet per ring cycle on the falling edge of
``ring_clk`` and records every packet that leaves. Register accesses use node
ID 21. Packets for other node IDs, and answers already marked done, are used to
check forwarding.

Reference model
---------------

The model walks each frame in byte order with the message, section, admission,
reassembly, completion and counting rules of the interface document, and keeps
the 256 contexts, the 64 pages and the completion queue. A fragment's pages
follow the buffer layout: a descriptor row, the data rows of up to three
sections, a further descriptor row for every group of up to four sections, each
section starting on a fresh row, and 16 rows to a page. Pages are taken in row
order, so the model knows at which byte a fragment runs out of pages, and the
first failure in byte order decides the counter. A one-fragment message and a
fragment that opens a context never take a page that leaves 16 or fewer free,
while a fragment of a filling context may take the last free page.

A fragment other than a one-fragment message uses the live context that holds
its key, or else opens the lowest-numbered free context, so no fragment is
dropped for its key. The context number is not seen at the ports, but the
scrubber visits contexts by number. Where a lower context may already have
been freed by a timeout or a release, or the chosen one may not have been
freed yet, the model marks the new context's number as uncertain and times it
out by the interface bound instead of the scrubber's schedule. A lane word whose control bits
the lanes disagree on is the frame's first bad word, as a word with the error
bit is. A message that starts inside the first bad word, other than at its
first byte, or after that word is ignored. Complete messages are queued in completion order and are expected on
``sd_`` and ``eg_`` as two independent streams.

The model releases a message's pages and context when the monitor has seen its
last descriptor and last beat. A few outcomes depend on timing that the ports
do not fix: an admission or a page shortage while queued messages may be
released, a lookup against a complete context that may be released, a lookup of a
context inside its timeout window, and a bad word too close to another failure to order them. The model
reports each of these as a mismatch, so the runs are built to avoid them and a
run that meets one fails. Counters are read only when no timeout is pending.

A context is taken as timed out once its age is certainly past TIMEOUT and the
scrubber has certainly visited it since. The model uses the scrubber's schedule
(slot ``k`` read in the reserved cycle ``15 + 16 (k + 256 n)`` after core reset,
with three cycles of margin for the release edge), skips a visit while one of
the context's fragments may be open or while the emitter or a late drop may
hold the release port, and otherwise falls back on two sweeps of 4,096 cycles.
Two latencies that the ports do not fix are assumed, both with margin over the
latency budget of the specification: the admission decision falls within 20
core cycles of the fragment's first word at the pins, and the context write
within 40 cycles of its last word.

Frames that a reset may cut are marked optional. A frame whose first word is
captured while a lane is certain to discard words must not appear at all, and
the model is not told of it. A lane reset holds the lane from the third edge
of its clock after the input falls, so a frame that ends on the first or
second edge is optional, and one with a word on the third edge or later must
not appear. A lane whose clock is stopped takes no word from the first edge
that it misses, and when the clock is stopped at the rise of the lane's
reset, the edges of the release are counted from the restart. After a core
reset falls, the bench takes every lane word as discarded at once. The same holds for a frame that the lanes must
discard whole while they resynchronize. A frame whose first word falls where
the interface leaves acceptance open, or whose words may still sit in a lane
FIFO when that lane is reset, is optional: its messages may be missing, but
only whole, and only such messages may be missing. For a lane clock stopped
outside a reset, the messages of the frame that reach its first missed word
are optional, and the messages before them are not. Optional frames hold
one-fragment messages only, so that a lost one changes no context.

Around a configuration write the bench tells the model, for each fragment,
whether it uses the old value, the new one or either. The bench decides this
from the lane clock edge that captures the fragment's first byte (byte 0 of the
frame for CONTROL) and the ring edge that samples the write, by the table under
Configuration writes in the interface document. A fragment that may use either
value is expected twice, parsed with each, as two optional messages. The
scoreboard keeps the one whose first descriptor arrives, and the bench checks
that exactly one of the two arrived. A frame that CONTROL may discard holds one
message, which counts as a frame discarded while disabled when it never
arrives.

The model records each optional frame that lost a message. From the counters
read, it derives the number of frames cut after their start word, as the
growth of FRAMES_DROPPED over its own count, and checks the bounds that the
interface document gives for frames at the merge: DROP_BAD_FRAME grows by the
same number, FRAMES by that number less the lost optional frames, and the
number lies between 0 and the count of optional and absent frames and is at
most RESYNCS.

Checks
~~~~~~

* Every descriptor equals the model's, field by field.
* Every beat has the expected section ID, ``eg_first``, ``eg_last`` and
  ``eg_bytes``, the expected data bytes and zeros past ``eg_bytes``.
* Once valid is high on either port, valid and the payload hold until ready,
  except across a core reset.
* ``eg_first`` and ``eg_last`` are low at every ``core_clk`` edge at which
  ``eg_valid`` is low, and from the third edge of a core reset.
* ``eg_valid`` and ``sd_valid`` are low at the third ``core_clk`` edge after
  ``core_rst_n`` falls and at every later edge of the reset, and
  ``ring_out_valid`` likewise from the third ``ring_clk`` edge of a ring
  reset. After a core reset nothing from before it is sent.
* Ring answers carry done, the address and write flag of the request, the read
  or write data, error where the map says so, and 0 data on a read error. They
  leave at most 8 cycles after the request, also when a 300 ns core reset
  starts while the request is held. Forwarded packets leave unchanged exactly
  one cycle after they arrived.
* At the end of a run, and at points inside some runs, all 13 counters and
  STATUS are read over the ring and compared with the model. Address 0x017,
  which held the collision counter, is an unknown address and is read only by
  the ``ring`` and ``hash_pair`` scenarios. After a reset,
  FRAMES, FRAMES_DROPPED and DROP_BAD_FRAME may differ from the model by the
  number of optional and absent frames, and the frames cut after their start
  word must fit the counts as the model derives them (see Reference model).
  RESYNCS must count at least every lane reset, disagreement and overflow that
  meets paired lanes, which the bench takes to be the case once a frame
  certain to be received has started at least 20 ns before. LANE_OVERFLOWS
  must reach a minimum that the run states, and in the ``resets`` run, where
  no lane can overflow, it must stay at 0.
* In the ``status_hold`` scenario STATUS is also read while messages are held
  part way through either port, and each of its three fields is compared with
  the model and with the count that the scenario states.
* A reset of one lane while the lanes are paired and idle adds exactly one to
  RESYNCS, and so does a reset of lane 2 while ``core_clk`` is stopped, and a
  reset of lane 1 that falls before or during a stop of its clock and rises
  while it is stopped. LANE_OVERFLOWS stays the same across each such stop.
* A write to each counter clears it, checked at the end of the ``reorder``,
  ``resync`` and ``pages`` runs, which between them make every counter count.
* Nothing is left expected when the run ends, and no ring packet is left
  unexplained.
* Around the events in the table below, the bench reads FRAMES,
  FRAMES_DROPPED, LANE_OVERFLOWS, RESYNCS and DROP_BAD_FRAME before and after
  and checks the growth of each. FRAMES_DROPPED must grow by the model's count
  plus a number of cut frames within the stated range, DROP_BAD_FRAME by the
  model's count plus the same number, and FRAMES by the model's count plus
  that number less the optional frames lost. RESYNCS and LANE_OVERFLOWS must
  grow by exactly the stated amount.

.. list-table::
   :header-rows: 1
   :widths: 22 42 12 12 12

   * - Scenario
     - Events
     - Cut frames
     - RESYNCS
     - LANE_OVERFLOWS
   * - ``resets``
     - each lane reset alone while paired and idle
     - 0
     - 1
     - 0
   * - ``resync``
     - the two rounds of a disagreement in mid-frame followed by two start
       words that the lanes disagree on while resynchronizing
     - 0
     - 2
     - 0
   * - ``resync``
     - four start words that paired lanes disagree on
     - 0
     - 4
     - 0
   * - ``lane_slip``
     - the 252 stalls
     - 0 to 252
     - 252
     - 1008, and 4 in each stall
   * - ``lane_reset_phase``
     - the 48 resets of lane 2 in mid-frame
     - 48
     - 48
     - 0
   * - ``clock_stop_resets``
     - each lane clock stop across a lane reset, and each stop of
       ``core_clk`` across a lane reset
     - 0 to 1
     - 1
     - 0
   * - ``clock_stop_resets``
     - each stop of ``core_clk`` across a core reset, from the reset values
       and again over the traffic after it
     - 0
     - 0
     - 0
   * - ``lane_clock_slip``
     - each lane clock stop outside a reset that misses words of a frame after
       its start word, with the reset of that lane that follows
     - 1
     - 1
     - 0
   * - ``lane_clock_slip``
     - each lane clock stop over idle edges only
     - 0
     - 0
     - 0
   * - ``lane_stop_core_reset``
     - each core reset with a lane clock stopped across it, from the reset
       values over the traffic after it
     - 0
     - 0
     - 0

A watchdog ends a run that is still going after the sum of the simulated
times set for its scenarios, which range from 40 us (most scenarios) to 500 us
(``lane_slip``).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Scenario
     - Stimulus
     - Checks beyond the scoreboard
   * - ``workload``
     - 12 us at one word per lane clock with no idle word: one-fragment
       messages, messages in two to four fragments interleaved with others,
       up to five concatenated messages per frame, one to four sections of 1 to
       24 PRBs at 9, 12, 14 and 16 bits, readies high
     - offered load at least 99 percent of line rate; prints
       ``line_rate_pct``; exact counters. It is also the activity run for
       power.
   * - ``latency``
     - 48 messages one at a time, every third completed by a second fragment,
       with random gaps so that ends fall on every lane and clock phase
     - prints ``latency_ns`` (worst); fails above 24 ns
   * - ``reorder``
     - with the default timeout, both slots of each of the 128 slot pairs
       opened, with one-fragment messages between the openers, dropped as late
       and opened again with egress held, each completing fragment sent twice;
       for every last subsequence ID from 1 to 31 a message in shuffled
       order, and for 1 to 30 one with a further fragment above the last that
       does not arrive last. Then, with TIMEOUT 40 and AGE_PRESCALE 16:
       fragments out of order, duplicates before completion, a duplicate of a
       complete message held at egress, a copy after emission, a late
       fragment, messages that never complete, three keys on one hash pair, a
       one-fragment message beside a context of its key, and the late-fragment
       and collision cases of the protocol models on keys of hash pair 0x08
     - exact counters after the sweeps and after every open context has timed
       out; counters cleared. Keys that share a hash pair each open their own
       context, so no fragment is expected to be dropped for its key.
   * - ``format``
     - every format error of the interface document, each followed by a good
       message in its frame where the error leaves the next offset intact; the
       section errors also behind a message of 1 to 4 PRBs, and errors in the
       first section of a message right behind the last fragment of a context
       in the same frame; 255 and 256
       sections; numPrbu = 0 with the default and a changed CARRIER_PRBS;
       14-bit BFP, uncompressed and method 2 in one message; COMPRESSION
       without the header at widths 16, 11 and 4; concatenated messages of
       every payload size modulo 4; trailing bytes; frames one or two bytes
       short of their message, ending on each lane and on a full word; last
       beats of every length from 1 to 32 bytes; bad words on every lane, and
       at the headers of a second message that starts at frame byte 56, 60 or
       64; on each lane, a bad word that a message reaches into, or that lies
       under a message dropped for a format error in its header or its first
       section, with the next message starting at byte 4, 8, 16, 20, 24 or 28
       of that word, wholly inside it or reaching past it
     - exact counters; the messages that start inside the bad word counted
       nowhere
   * - ``resync``
     - two-word frames back to back with lane 2 reset at its minimum length in
       the middle of a frame (design review R1); each lane reset at eight
       points of its clock period under back-to-back two-word frames; a count
       of 9 in one lane word mid-frame, followed while the lanes
       resynchronize by a start word with a count of 12 on one lane and one
       with eof on one lane only; four frames whose start word the paired
       lanes disagree on (eof, a count of 12 or no sof on one lane, each
       lane once), each behind a received frame; then a frame of 255
       nine-byte sections that stalls the walker until the FIFOs overflow,
       followed by 212 optional and 40 certain frames
     - no merged frame; the frames with a disagreeing start word lost whole
       and the frame after them received; exact lane counters over the
       disagreements (none of the lost frames counted in FRAMES or
       FRAMES_DROPPED); DROP_FORMAT exact, RESYNCS at least the count due,
       LANE_OVERFLOWS at least 1; counters cleared
   * - ``pages``
     - first fragments of 64 messages before any second (R3), an 18-page
       continuing fragment with 17 pages free, a one-fragment message at the
       reserve, second fragments one by one, then subsequences 1 and 2 of
       eight four-page messages before any subsequence 0. Then four times,
       with egress held: one to three contexts opened, and messages of 3 to 8
       fragments sent round robin in shuffled subsequence order until the
       buffer is full or one page short of it, first twice with one-page
       fragments short enough to end before their decision and then twice
       with two-page fragments; egress released and the open contexts
       completed on pages handed out again
     - exact counters and STATUS after each step and while egress is held;
       counters cleared
   * - ``short``
     - line rate with 38-byte sections (R6), 44-byte messages alone and up to
       40 to a frame (R7), 68-byte fragments and 28-byte sections; then lane
       2 reset at a random lane phase in each of four bursts of 38-byte
       sections, while its FIFO holds words that the core has not read,
       followed by eight frames
     - every PRB byte offered is delivered; exact counters; after the lane
       resets, nothing from a cut frame is delivered in part, the frames
       certain to be accepted arrive whole, and loose counters
   * - ``resets``
     - traffic under random readies, then the core reset, each lane reset and
       the ring reset alone in mid-traffic, each lane reset alone with the
       lanes idle, then all together, each at its minimum length; the core
       reset swept in 4 ns steps over a held ring write; the ring reset swept
       over the same write in ring cycles and half cycles; the core reset and
       lane 1's reset swept over 9 core cycles of a lane word's crossing
     - ports idle in reset; the first ring access that the interface says is
       served is served (8 ``ring_clk`` cycles after a core reset, the 15th
       edge after a ring reset), and forwarding from the 12th edge; the first
       frame certain to be accepted after each lane or core reset is
       delivered; registers hold reset values; one resynchronization for each
       idle lane reset; no lane overflow; loose counters otherwise
   * - ``ring``
     - reads of every address from 0x000 to 0x021 and 0x100 and 0x3FF, four
       patterns into every writable register, writes to ID, STATUS and unknown
       addresses, counter clearing, CONTROL bit 0 low, forwarding of single
       packets and of a burst, packets passing a held request, a second request
       while one is held, requests during a core reset (R2), and reads and
       writes held when a 300 ns core reset starts 0.3 to 4.8 ns after they
       arrived
     - register values and errors against the model; the held requests
       answered within 8 cycles and not performed after the reset; exact
       counters
   * - ``backpressure``
     - random readies, readies coupled both ways, then both readies low
       while 50 four-section messages arrive
     - STATUS while held (47 complete, 17 pages free); exact counters
   * - ``scrubber``
     - the three scrubber races of the protocol models, each over 16 offsets,
       one slot pair per offset so that one sweep covers them: a last fragment
       whose lookup meets the visit that times out its context; a fragment that
       takes a slot freed by a timeout just before the slot's next visit; a
       three-page last fragment open across the visit that would time out its
       context. TIMEOUT 4, AGE_PRESCALE 16. Before the races, two scrubber
       sweeps with no traffic after the core reset.
     - the first race either sends the message whole or times it out whole
       (DROP_TIMEOUT then counts the context and the one its last fragment
       opened); the other two send every message whole; exact counters and
       STATUS once all contexts are free. After the quiet sweeps STATUS
       shows 64 free pages and no live context, and DROP_TIMEOUT is 0.
   * - ``reserve``
     - with egress held, four messages of two 15-page fragments (273 PRBs at 9
       bits) in the order A0 B0 C0 D0 A1 B1 C1 D1, then egress opened and a
       further message sent, with TIMEOUT 200 and AGE_PRESCALE 64
     - D0 dropped at its third page, A delivered whole, B1 and C1 dropped
       short of pages and D1 by the reserve (DROP_NO_PAGE 4); STATUS shows 4
       free pages while held and 34 after A; the further message delivered;
       64 free pages once B and C have timed out
   * - ``bypass_owner``
     - with egress held, a context of one page (key 0000/00) and four
       one-fragment messages M1, M2, F1 and F2 that leave 17 pages free; egress
       opened until M1 has left and held again; two 15-page fragments complete
       the context on the pages that M1 freed, behind M2
     - STATUS shows 17, 32 and 2 free pages at the three points; M2 and every
       later section exact byte for byte
   * - ``held_contexts``
     - TIMEOUT 120 and AGE_PRESCALE 16. Three rounds, for contexts 32 to 46,
       16 to 31 and 0 to 15. Contexts 0 to the round's last are opened in
       order by two-fragment messages, each opening followed by a
       one-fragment message (none after the 47th opening, where the page
       reserve would refuse it). Then, with egress held, the round's
       messages are completed, each is sent a fragment above its last
       subsequence, and egress stays held until every context of the round
       is past its timeout and has been visited by the scrubber.
     - STATUS with the contexts open (17 free pages and 47 live contexts in
       the first round) and while held (only the complete messages live);
       each fragment above the last counted in DROP_DUPLICATE; the contexts
       below the round time out and the complete ones do not; the complete
       messages and every one-fragment message delivered whole; exact
       counters
   * - ``lane_slip``
     - lane 2's clock 1.17 ns ahead of the other three; 126 stalls, each a
       frame of 20 to 61 nine-byte sections at 1.0 ns (27 to 68 at 0.833 ns,
       see Core clock period) behind zero, one or two idle
       words, followed by back-to-back two-word frames; then, with the lanes
       paired, 126 more stalls followed by one-word frames (30-byte
       messages), back to back for the window below, then 16 optional and 24
       certain frames each behind one idle word
     - every stall overflows a lane FIFO (LANE_OVERFLOWS read after each);
       the stall frame and the frames that arrive within 200 ns plus two
       cycles per stall section are optional, so they may be lost only whole
       and in order; the 24 frames after that window are delivered, and no
       frame is delivered with words of another
   * - ``hash_pair``
     - six three-fragment messages on keys of hash pair 0x10 and 40
       two-fragment messages on random keys, all opened before any completes;
       last fragments in shuffled order, then the middle fragments
     - STATUS shows 46 live contexts and 18 free pages while all are open;
       all 46 messages delivered; a read and a write of 0x017 answered with
       error
   * - ``ring_core_reset``
     - a write and a read of TIMEOUT, each held while a core reset starts
       from 4 ns before to one cycle after the request's normal answer, in
       steps of 2.7 ns, first with a 300 ns reset and packets for other nodes
       on every second ring cycle, then with a reset of the minimum length;
       then a read or a write of CONTROL sampled on the first to seventh ring
       edge after the rise of a minimum core reset, and on the first to
       seventh ring edge after the fall of a 130 ns core reset, each at four
       phases of the ring clock
     - every held request answered with done within 8 cycles, plus one for
       each passing packet, either with error and the write data (0 for a
       read) or with its normal answer; passing packets leave one cycle after
       they arrived; a request sampled after the third ring edge after the
       fall and before the 11th ``core_clk`` edge after the rise refused with
       error on the next cycle (at least one such request in the scenario),
       and every other request served or refused within 8 cycles; CONTROL and
       TIMEOUT served on the 8th edge with their reset values
   * - ``lane_reset_phase``
     - 48 resets of lane 2 at the minimum length under two-word frames, each
       falling after the fourth word of a seven-word frame on lane 2, so that
       the frame is still in progress on the third edge, and stepped by 1/48
       of a lane period, with a frame whose first word lane 2 samples on its
       first edge after the release
     - the cut frame and the frame on the first edge never delivered; every
       frame from the 12th lane edge delivered; the reset points cover every
       tenth of the core clock period; no lane overflow; exactly 48 frames
       cut and 48 resynchronizations
   * - ``core_clock_stop``
     - seven rounds of one-fragment traffic on all lanes, each followed by a
       reset of lane 2 of 9.41 ns that falls 5 to 7.4 ns after ``core_clk``
       has stopped. The clock restarts 24, 40 and 100 ns after the reset
       ends, twice at a random 24 to 100 ns and twice at a random 5 to 20 ns,
       and the traffic resumes at once. With a restart less than 40 ns after
       the reset, the last frame still sits in the lane FIFOs when the clock
       stops. With a later restart the FIFOs have drained, and a two-word
       frame is presented on all lanes from lane 2's 13th edge after the
       rise, while the clock is still stopped.
     - the frame presented under the stopped clock never delivered; every
       frame from the later of lane 2's 12th edge and 19 ns after the restart
       delivered; RESYNCS one higher after each round; no lane overflow;
       loose counters
   * - ``lane_clock_stop``
     - ten rounds of one-fragment traffic on all lanes, which keeps running
       while ``rx_fclk1`` is stopped. Four rounds of case (a): a reset of lane
       1 of 9.41 ns, with the clock stopped at its first falling edge 0.3 to
       4.9 ns after the fall, so that lane 1 has seen up to three edges of
       the reset, and the reset rises while the clock is stopped. Four
       rounds of case (b): the clock stopped first, and the same reset
       falling 1 to 20 ns later and rising while the clock is stopped. In both the clock restarts 20 and 200 ns
       after the rise, then twice at a random 20 to 200 ns. Two rounds of
       case (c): the clock stopped in mid-traffic with no reset and restarted
       20 to 200 ns later, then a reset of lane 1 of 9.41 ns 200 to 400 ns
       after the restart.
     - no frame cut by the stop or the reset delivered in part, and no frame
       with a word presented while lane 1 is stopped or certain to discard
       delivered; every frame from lane 1's 12th edge after the restart, or
       after the rise in case (c), delivered, with at least one such frame
       in every round; RESYNCS one higher after each round of (a) and (b),
       and one or two higher after each round of (c); LANE_OVERFLOWS
       unchanged by every round; loose counters. In case (c) the frames
       between the restart and the reset are optional.
   * - ``config_write``
     - eight rounds each of CARRIER_PRBS (100 and 99) and of COMPRESSION
       without the header (widths 9 and 7), and four of CONTROL bit 0, each
       written while frames arrive back to back: eight frames of one or two
       one-fragment messages of 3 to 11 sections, or sixteen short frames
       for CONTROL. Each message parses whole with either value and shows in
       its first descriptor which one was used: a zero-count section whose
       last PRB reads as a section of its own at the lower carrier size, or
       8-PRB sections whose last 48 bytes read as a 2-PRB section at 7 bits.
       The write's request is sampled on a ring edge set against the middle
       message, whose first byte is captured within one lane period after the
       edge, within one lane period before the 40 ns bound, within one lane
       period before the edge or about 20 ns before it, by round. Then
       TIMEOUT lowered from 512 to 8 (AGE_PRESCALE 16) under four open
       contexts.
     - every fragment and frame with the value that the interface gives,
       either value only inside the window, the same value for all sections
       of a fragment, and exactly one of the two expected copies delivered;
       at least one fragment with the old value that the write lands inside;
       exact counters; no context freed before the TIMEOUT write, and all
       four within a scrubber sweep after it
   * - ``status_hold``
     - three messages (two of two fragments) completed with both readies
       held by budgets, then let through a few transfers at a time: the
       first beat, all descriptors and all beats but the last, and the last
       beat of the first message; every beat and all descriptors but the last
       of the second, then its last descriptor. Then the last beat of the
       third message on the first ``core_clk`` edge after the ring edge that
       samples a STATUS read, and the last beat of a one-beat message 3.5
       core cycles before that edge (3.4 to 4.4 at 0.833 ns).
     - STATUS exact after each step, against the model and against the
       stated counts of complete messages, free pages and live contexts: all
       three unchanged until the later of the last beat and the last
       descriptor, then all three changed; the first timed read still counts
       the third message, and the second no longer counts the one-beat
       message
   * - ``clock_stop_resets``
     - one-fragment traffic on all lanes. Four rounds of ``lane_clock_stop``
       cases (a) and (b), alternately, on the other three lanes in turn from
       the seed (lanes 2, 3, 0 and 2 with seed 1), restarting 20 ns after the
       rise twice and then at a random 20 to 200 ns. Three rounds of
       ``core_clock_stop`` with the reset on lanes 0, 1 and 3 in turn from the
       seed, restarting at a random 5 to 20 ns, 40 to 100 ns and 24 to 100 ns
       after the rise. Two rounds of a core reset of 10 ns that falls 1 to
       3 ns after ``core_clk`` stops with egress idle and rises while it is
       stopped, with two frames presented meanwhile, and ``core_clk`` back
       5 to 20 ns and 40 to 100 ns after the rise.
     - the checks of ``lane_clock_stop`` (a) and (b) and of
       ``core_clock_stop`` for their rounds; after a core reset under the
       stopped clock, the frames presented during the stop never delivered,
       every lane accepting from its 12th edge after the 11th ``core_clk``
       edge of the restart, and the lane counters
       at their reset values and then exact over the following traffic, with
       no resynchronization counted
   * - ``lane_clock_slip``
     - lane clocks stopped outside a reset, on the lane from the seed in turn
       (lanes 1, 2, 3, 0 and so on with seed 1, so that each kind of stop
       meets every lane once), four times each: a stop
       over 1 to 6 idle edges (40 the last time) between two-word frames,
       from the first or the second idle edge after a frame; a stop of 1 to
       4 edges from the last word of a six-word frame that holds a 74-byte
       message ending in word 2 and a 102-byte message; and a stop of one
       edge over word 3 or 4 of such a frame. The six-word frame is the last
       of three, no frame follows until a minimum reset of the stopped lane,
       and frames of two to six words are sent once the lane accepts words
       again. In the ``resync`` run the lanes keep the phases of
       ``lane_slip``.
     - after an idle stop, every frame delivered and the lane counters
       unchanged beyond the model. After a stop that misses words, the
       74-byte message delivered, the 102-byte message not delivered, the
       frame cut (FRAMES_DROPPED and DROP_BAD_FRAME one higher than the
       model), RESYNCS one higher, and every frame after the reset
       delivered. LANE_OVERFLOWS unchanged; loose counters at the end
   * - ``lane_stop_core_reset``
     - eight rounds on the lane from the seed in turn, alternately after
       one-word frames of 30 bytes each behind one idle word and after
       back-to-back frames of two to four words: a core reset of 10 ns that
       falls 0.05 to 1.05 ns after a rising edge of that lane's clock, with
       the clock held low from its next falling edge, so that the lane has no
       rising edge in the reset, and restarted 100 ns, 20 ns and then a
       random 40 to 100 ns after the rise. The traffic goes on during the
       stop, with frames of two to four words from the restart and one-word
       frames again 300 to 500 ns later.
     - no word that the lane took before the reset delivered, and no frame
       with a word that it captures while stopped or on its first 10 edges
       after the restart; every frame delivered from the stopped lane's 12th
       edge after the restart where its first edge comes after the 11th
       ``core_clk`` edge after the rise, and otherwise from its 12th edge
       after the 11th ``core_clk`` edge, as on the other lanes; the lane
       counters exact from their reset values, with no cut frame,
       resynchronization or overflow; loose counters at the end
   * - ``core_release_phase``
     - 48 core resets at the minimum length with readies high. Each is placed
       so that the 10th ``core_clk`` edge after the rise, from which the
       lanes count their release, lies 1/48 of a lane period (49 ps) later
       against every lane clock than at the reset before, and no lane edge
       falls within 1.5 ps of that core edge. After each rise a frame starts
       on the last edge on which some lane must still discard (its 10th) and
       carries words on the two edges that may go either way, and three
       two-word frames follow back to back from the first edge on which every
       lane must accept (its 12th after the 11th ``core_clk`` edge).
     - the frame on the last discarding edge never delivered; the three
       frames from the first accepting edge delivered; each 1/48 of the lane
       period met once; the phase steps with a misjudged frame listed; loose
       counters

Figures
-------

``line_rate_pct`` is the PRB bytes delivered on ``eg_`` divided by the PRB
bytes in the frames offered, in percent, for the ``workload`` run.

``latency_ns`` is the worst, over the ``latency`` run, of the time from the
lane clock edge that samples the last word of the fragment completing a
message, on the latest of the four lanes, to the ``core_clk`` edge after which
``eg_valid`` is first high with that message's first beat. The last word is the
32-byte word that holds the message's last byte.

Results
-------

The first eleven runs passed on the RTL before the key table, the page
reserve for messages in progress, the lane frame count and the synchronized
lane reset were added, with the model of that time, and together they took
3.6 s of simulation in the bench check. They were also run with seeds 2 to 5 and from a
random initial state, and with the default seed in the four-state simulator,
each time with the same outcome (``latency_ns`` 16.581 in the four-state
simulator). The model's self-check passes.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Run
     - Outcome
     - Figures and notes
   * - ``workload``
     - pass
     - ``line_rate_pct`` 100.00 (168,910 of 168,910 PRB bytes, 119 messages,
       ingress busy 100 percent of 5,444 lane cycles)
   * - ``latency``
     - pass
     - ``latency_ns`` 16.213, worst of 48; 17.301 and 17.997 with seeds 2 and
       3, whose lane phases differ
   * - ``reorder``
     - pass
     - 556 messages, 512 of them from the slot sweep and 31 from the
       subsequence sweep
   * - ``format``, ``pages``, ``short``, ``ring``, ``backpressure``
     - pass
     -
   * - ``resync``
     - pass
     - 82 optional messages lost of 469 optional frames, 218 frames absent, 36
       resynchronizations due
   * - ``resets``
     - pass
     - some optional messages lost around resets, no frame that must be
       discarded delivered, no lane overflow
   * - ``scrubber``
     - pass
     - 5 messages of the lookup race timed out whole

Key table, page reserve and reset rules
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model was then changed to the key table (no collision drops, 0x017
unknown), to the page reserve that also applies while a fragment is written,
and to count SECTIONS when a descriptor is taken. All seventeen runs were
built with Verilator and run with seed 1, on the RTL before these changes and
on the RTL with them (the tracker, lane FIFO, merge, register file and reset
synchronizer changes). The model's self-check passes, and it fails on the old
reserve rule (five mismatches in the interleaved 15-page case).

.. list-table::
   :header-rows: 1
   :widths: 18 14 14 54

   * - Run
     - Before
     - With changes
     - Notes
   * - ``reserve``
     - fail
     - pass
     - before: STATUS ``4 free pages and 4 live contexts, expected 4 and 3``
       while held (D0 kept its pages), ``MESSAGES is 0, expected 1``, and A
       never delivered
   * - ``bypass_owner``
     - pass
     - pass
     -
   * - ``lane_slip``
     - pass
     - pass
     - every one of the 126 stalls overflowed a lane; 1,199 optional
       messages lost, no frame delivered mixed or out of order; 2.0 s
   * - ``hash_pair``
     - fail
     - pass
     - before: STATUS ``23 free pages and 41 live contexts, expected 18 and
       46``, and the messages of the dropped keys never delivered
   * - ``ring_core_reset``
     - fail
     - fail
     - a read of TIMEOUT held when a core reset starts about 18 to 58 ns
       after it arrived is answered with done, error 0 and data 0, where the
       interface allows only an error answer or the read data (256);
       29 and 28 mismatches, the 20 printed all of this kind; worst answer 6
       and 7 ring cycles after the reset fell; the read is answered after 5
       cycles without a reset
   * - ``lane_reset_phase``
     - pass
     - pass
     - 48 resets, 288 frames that must be discarded none delivered, no
       optional message lost
   * - ``reorder``
     - fail
     - pass
     - before: the keys of one hash pair are dropped as collisions
   * - ``ring``
     - fail
     - pass
     - before: ``read of 0x017: error 0, expected 1``
   * - ``scrubber``
     - fail
     - pass
     - before: contexts are placed by hash, not at the lowest free number,
       so the model's visit times do not hold
   * - ``resets``
     - pass
     - fail
     - with changes: ``eg_valid 1, sd_valid 1 during core reset`` on the
       second ``core_clk`` edge of a core reset, and ``ring_out_valid 1
       during ring reset`` on the second ``ring_clk`` edge of a ring reset
   * - other seven runs
     - pass
     - pass
     -

Three faults put into copies of the RTL were each caught: the page reserve
threshold at 15 instead of 16 (``pages``), no error for an unknown address
(``ring``), and one data bit inverted in beats whose first byte is 0x5A
(``workload`` and ``latency``).

Reset entry and one-word frames
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reset synchronizer now enters reset on a clock edge, and the register
file no longer clears its answer fields in a core reset. The bench checks the
ports from the third edge of their own clock after a reset input falls, as
the interface states, and a lane word on the first or second edge after a
lane reset falls may be kept. The ``lane_reset_phase`` scenario cuts a seven-word
frame instead of a five-word one, so that the frame is still in progress on
the third edge. The ``lane_slip`` scenario gained its one-word phase, and
``ring_core_reset`` refuses on the next cycle only a request that arrives
before the core can leave reset.

The bench was built with Verilator and every run in the bench list was run
with seeds 1 and 2 on the working-tree RTL. The new runs were also run on
the committed RTL and on two copies of the working-tree RTL with one
protection removed each: every one-fragment message given the same page
owner (``{3'b100, 6'd0}`` in the tracker), and the merge never closing the
frame in progress when a lane's core side enters reset.

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 40

   * - Run
     - Committed RTL
     - Working tree
     - Protection removed
   * - ``reserve``
     - fail, as before (38 mismatches)
     - pass
     -
   * - ``bypass_owner``
     - pass
     - pass
     - fail with the same owner, seeds 1 and 2: ``STATUS after M1 has left
       shows 63 free pages and 1 live contexts, expected 32 and 1``, then
       ``expected 2 and 1`` behind M2, and the beats of the completing
       message differ (237 mismatches)
   * - ``lane_slip``
     - fail, seeds 1 and 2 (149 mismatches), from 105.5 us, in the one-word
       phase: ``eg_ beat differs in message 15459 section 3181: byte 0 of beat
       0 is e6, expected 8f``, and each following message carries the byte
       of the one before (the two-word phase ends near 80 us)
     - pass; 3,431 optional messages lost of 17,718 optional frames (seed 1)
     -
   * - ``hash_pair``
     - fail, as before (144 mismatches)
     - pass
     -
   * - ``ring_core_reset``
     - fail (25 mismatches): ``normal answer at a reset 20.3 ns into a held
       read carries 0x00000000``
     - fail, 2 mismatches with each seed
     -
   * - ``lane_reset_phase``
     - pass
     - pass; 288 frames that must be discarded, none delivered
     - fail without the close, seeds 1 and 2: ``DROP_FORMAT is 48, expected
       0``, the cut frames reaching the walker short instead of bad
   * - ``resets``
     - pass
     - pass
     -
   * - other ten runs
     -
     - pass
     -

The figures are unchanged: ``line_rate_pct`` 100.00 with both seeds, and
``latency_ns`` 16.213 (seed 1) and 17.301 (seed 2). The model's self-check
(``model_check``) passes.

The ``ring_core_reset`` run still fails. A request that the node samples
3.8 or 9.1 ns after ``core_rst_n`` rises, before the 11th ``core_clk`` edge,
is refused with error after 4 ring cycles instead of on the next cycle. The
held read answered with done, no error and data 0, which the run found
before, is gone. The requests sampled 14.4 and 19.7 ns after the rise, and
every request on the second to seventh edge, pass.

Line rate, lane merge, ring handshake and power-up
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Six scenarios check rules of the interface document on continuing fragments at
line rate, the lane merge, the ring handshake across a core reset and the
power-up state of the lanes. Each judges the outcome with the scoreboard, the
counters and, where words of two frames could meet, the tagged sections of the
pairing scenarios.

.. list-table::
   :header-rows: 1
   :widths: 20 44 36

   * - Scenario (run)
     - Stimulus
     - Checks
   * - ``fragment_rate`` (``latency``)
     - 90 messages of four fragments (subsequence IDs 0 to 3 in order, E on
       the last) for each fragment size of 68, 72 and 76 bytes, then 90 of 68
       bytes with three messages interleaved, in frames back to back at one word
       per lane clock on paired lanes. A frame holds five messages, or two
       groups of three, because the model takes a frame whole when its first
       word is placed and cannot know which pages are released meanwhile.
     - every message delivered, LANE_OVERFLOWS and RESYNCS 0 (interface
       document, Throughput and latency)
   * - ``valid_gap`` (``format``)
     - an 11-word frame of one-fragment messages of 21 to 50 bytes with valid
       low in word 2 on one lane, each lane in turn, the later words in the
       same lane cycles on all four lanes
     - a lane disagreement at word 2: the messages that end before it
       delivered, the fragment in progress in DROP_BAD_FRAME, nothing after it
       parsed, RESYNCS one per frame
   * - ``late_lane_frame`` (``short``)
     - lane clocks moved inside a core reset so that one lane is 1.15 ns after
       the earliest and the other two 0.1 to 0.6 ns after it. On paired, idle
       lanes the late lane alone gets a two-word frame (sof, then eof, count
       8), and a frame of a 27-byte message and three longer ones follows on
       all four lanes in the next lane cycle. The idle words before it are
       chosen so that the core clock phase at the late lane's eof write takes
       each of 20 steps over a core period.
     - nothing of the extra frame delivered, no frame cut (the disagreement is
       taken before any word of the extra frame is paired), RESYNCS 20
   * - ``ring_clock_stop`` (``ring``)
     - twice, ``core_rst_n`` falls 0.1 ns after a ``core_clk`` rising edge
       and ``core_clk`` stops in its next low phase, and a read of ID arrives
       four ring cycles later. The reset rises 40 or 60 ns later and the clock
       restarts 60 or 80 ns after that.
     - the read leaves with done and error within 8 ring cycles, and ID reads
       normally after the restart
   * - ``ring_short_reset`` (``ring``)
     - a read of ID held across a core reset of the minimum length that starts
       15 to 45 ns after the request arrives, in 21 steps, which covers 18 to
       38 ns after the core's acknowledge
     - the answer is error with data 0, or 0x4D464850 with error 0, within 8
       ring cycles
   * - ``power_up`` (first in ``short``, ``reorder`` and ``backpressure``)
     - every reset low and every clock but ``ring_clk`` stopped from time 0.
       ``ring_rst_n`` rises, and a read of ID arrives while ``core_clk`` is
       still idle. ``core_clk`` starts, ``core_rst_n`` rises after 14 core
       cycles, each lane clock starts 20 to 200 ns later with its reset low,
       and the lane resets rise 20 ns after the last lane clock starts. Two
       pairing frames and ten messages follow.
     - the read at power-up leaves with done and error within 8 ring cycles,
       every message delivered, LANE_OVERFLOWS 0

A ``power_up`` scenario is selected by ``+power_up`` and must be the first
thing in its run, because it judges the design's power-up state. Its runs start
every register and memory from a random value (``+verilator+rand+reset+2``);
the other runs start from zeros. The ``short`` run takes the sign-off command's
seed, and ``backpressure`` and ``reorder`` set seeds 3 and 5, so the three
runs start from three different states. Each start gives every lane its own
state, so the scenario covers twelve lane states and three states of the core
side of the ring handshake. An explicit seed also fixes the start of those two
runs in the gate-level check, which then repeats one random start there in
place of three. A random start that leaves a reset input low from time 0 gives
its synchronizer no falling edge, so the scenario drives every reset high and
then low just after time 0.

The simulator resolves a clock domain crossing in a fixed order, so a read
answer whose fields change at the ring edge that loads them is still taken
either whole before or whole after the change, and the ports show only the two
legal answers. The rule itself, that the answer fields do not change while the
node's request and synchronized acknowledge are high, is an assertion in the
ring node, active in simulation from the node's first reset on and absent from
a netlist. It fails ``ring_short_reset`` and ``ring_core_reset`` on a
handshake that lets the core side leave a core reset before the node has seen
it.

Scenarios grouped into eleven runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The six scenarios added last now run inside the run that they belong with
(see the first table), and ``ring_core_reset`` follows the interface's rule
for a request that arrives before the node has seen a core reset. The bench
was built with Verilator and each of the eleven runs was run with seeds 1 and
2 on the working-tree RTL, with ``+period_ns=1.0`` last. Every run passed.
Times are wall time of the simulation alone.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 48

   * - Run
     - Seed 1
     - Seed 2
     - Notes
   * - ``workload``
     - pass, 0.37 s
     - pass, 0.22 s
     - ``line_rate_pct`` 100.00 with both seeds
   * - ``latency``
     - pass, 0.16 s
     - pass, 0.11 s
     - ``latency_ns`` 16.213 and 17.301
   * - ``reorder``
     - pass, 0.90 s
     - pass, 0.57 s
     -
   * - ``format``
     - pass, 0.24 s
     - pass, 0.14 s
     -
   * - ``resync``
     - pass, 3.59 s
     - pass, 3.40 s
     - lane phases of ``lane_slip`` throughout
   * - ``pages``
     - pass, 0.81 s
     - pass, 1.34 s
     -
   * - ``short``
     - pass, 0.19 s
     - pass, 0.30 s
     -
   * - ``resets``
     - pass, 0.49 s
     - pass, 0.79 s
     -
   * - ``ring``
     - pass, 2.25 s
     - pass, 2.69 s
     - 16 requests refused at once after the node must have seen the reset
       (seed 1), 22 other early requests refused within 8 cycles, worst
       held answer 7 cycles after the reset fell; 140 us simulated
   * - ``backpressure``
     - pass, 0.19 s
     - pass, 0.30 s
     -
   * - ``scrubber``
     - pass, 0.33 s
     - pass, 0.38 s
     -

The eleven runs took 9.5 s together with seed 1 and 10.2 s with seed 2. The
model's self-check (``model_check``) passes. The request on the first ring
edge after a minimum core reset, refused after 4 cycles, which failed
``ring_core_reset`` before, is now within the rule. The new checks (the
one-cycle refusal after the third edge, and the scenario name in each
mismatch line) have not yet been seen to fail on a faulty input.

Mutation and coverage
~~~~~~~~~~~~~~~~~~~~~

The sign-off command's mutation check was run on the default draw and on a
second draw (seed 2), and its coverage check once. The bars are 26 of 30
mutants, 14 of 20 control mutants and 90 percent of lines and of branches.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Default draw
     - Seed 2
   * - mutants caught
     - 29 of 30
     - 28 of 30
   * - control mutants caught
     - 19 of 20
     - 18 of 20
   * - line coverage
     - 1,470 of 1,474 (99.7 percent)
     -
   * - branch coverage
     - 709 of 715 (99.2 percent)
     -

The draw of whole sign-off 3 left the four survivors in the table below, and
an inverted ``!fragment_bypass`` in the tracker's completion write, which is
taken up under Stopped core clock and held contexts. Each of the four was applied by hand to
a copy of the RTL, and the bench was built on each copy and on the working
tree and run with seed 1.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Mutant
     - Test
     - Result on the mutant copy
   * - ``section_emitter`` keeps ``eg_first`` and ``eg_last`` after the last
       beat, once the output queue is empty
     - the monitor's check of ``eg_first`` and ``eg_last`` while ``eg_valid``
       is low, in every run
     - caught: nine runs fail (all but ``latency`` and ``scrubber``), for
       example ``eg_first 1, eg_last 0 while eg_valid is low``
   * - ``frag_tracker`` frees context 184 in every cycle out of reset
     - none can see it
     - survives all eleven runs
   * - ``frag_tracker`` frees context 170 instead of 174 on a late drop
     - none can see it
     - survives all eleven runs
   * - ``lane_fifo`` of lane 2 clears its write pointer without waiting to
       see the core side in reset
     - four lane 2 resets under 38-byte sections in the ``short`` run
     - survives all eleven runs, and ``short`` and ``resets`` with seeds 2
       to 5

The two tracker mutants change the state of one context each, and no input
reaches either context. A fragment opens a context only while more than 16
pages are free and it already holds its first page, so at most 46 other
contexts are live at that moment, and contexts are opened lowest-numbered
first. A copy of the tracker that reported every new highest context saw
46 over all eleven runs. The quiet scrubber sweeps added to the ``scrubber``
run check what a core reset guarantees for contexts. They fail on a copy
whose core reset leaves every context filling (STATUS shows live contexts
and DROP_TIMEOUT counts 256).

With these tests every one of the eleven runs passes on the working-tree RTL
with seeds 1 and 2, in 11.3 s together with seed 1 and 10.5 s with seed 2
(simulation wall time, bench built by Verilator at its default optimization).
``line_rate_pct`` stays 100.00 and ``latency_ns`` 16.213 with seed 1.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - Seed 1
     - Seed 2
   * - ``workload``
     - pass, 0.38 s
     - pass, 0.34 s
   * - ``latency``
     - pass, 0.18 s
     - pass, 0.20 s
   * - ``reorder``
     - pass, 0.99 s
     - pass, 0.83 s
   * - ``format``
     - pass, 0.22 s
     - pass, 0.14 s
   * - ``resync``
     - pass, 4.15 s
     - pass, 3.11 s
   * - ``pages``
     - pass, 0.84 s
     - pass, 1.36 s
   * - ``short``
     - pass, 0.43 s
     - pass, 0.46 s
   * - ``resets``
     - pass, 0.82 s
     - pass, 0.87 s
   * - ``ring``
     - pass, 2.42 s
     - pass, 2.69 s
   * - ``backpressure``
     - pass, 0.28 s
     - pass, 0.19 s
   * - ``scrubber``
     - pass, 0.62 s
     - pass, 0.34 s

The remaining survivors, of this and the earlier draws, change nothing that
the bench can see at the ports:

* ``section_emitter`` zeroes one byte fewer or one more past ``eg_bytes``. The
  walker already writes zeros past the end of a section in its last row, so
  that zeroing is redundant.
* ``page_table`` answers a head-page query once just after a core reset. The
  emitter is then waiting for a new message and ignores it.
* ``header_walker`` holds a window word one cycle longer after the data mover
  fails, which costs one core cycle and is not seen at the ports within the
  line-rate envelope.

The lines and branches that no run reaches are these:

* ``header_walker`` waiting to issue a section error (too few bytes left for
  a section header, a frame that ends in the section header, a bad PRB count
  or method, or data past the message end), four branches. The wait
  needs the error while the parser's previous operation is still held back
  by the data mover. An error in a later section always finds that operation
  passed on, and a first section that is too short is already refused by the
  payload-size check on the transport header. The errors in a first section
  right behind another message in the same frame, which the ``format`` run
  sends, did not meet the mover busy, except for a bad word in the section
  header.
* ``section_emitter`` resolving a speculative row read when the first section
  of a descriptor group takes one row, is not the fragment's last and has no
  second section in its group (one branch, two lines). The walker starts a
  new group only after a full one, so such a group never occurs.

Stopped core clock and held contexts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane FIFO now reports itself running only once it is active again, as the
specification states under Resets. A lane reset that starts and ends while
``core_clk`` is stopped therefore still resets the core side of that FIFO when
the clock returns. Before this change the lane reported itself running as soon
as its own reset ended, so the core side never saw the reset and the lane
stayed inactive until its next reset. The ``core_clock_stop`` scenario, added
to the ``resets`` run, checks this case, and the ``held_contexts`` scenario,
added to the ``pages`` run, checks the tracker's completion write (see Runs).

The tracker's state update is unrolled over the 256 contexts, and a mutant
there acts on one context, as the survivors at contexts 184 and 170 above did.
With ``!fragment_bypass`` inverted in the completion write of one context, a
complete message is left filling, so a fragment above its last subsequence is
taken as late and frees the context and its pages while the message waits at
egress, and the scrubber times the context out. A one-fragment message that
ends right after an opening also marks the newly opened context complete, so
its next fragment is dropped as a duplicate and the context never leaves. The
mutant was applied by hand to a copy of the RTL, for one context chosen by a
plusarg or for every context. With seed 1, the bench without ``held_contexts``
catches it at contexts 0 to 15 (``backpressure`` for contexts 1 and 2 and
``reorder`` for the others, taking the runs in a fixed order), and all eleven
runs pass with it at any context from 16 to 46. The ``held_contexts`` scenario
fails with it at every context from 0 to 46. Contexts 47 to 255 are never
used, for the reason given above for the two tracker survivors, so the mutant
there changes nothing at the ports, and the scenario passes with it at
contexts 47 to 50, 100 and 255.

The mutant that clears the lane's write pointer without waiting to see the
core side in reset was applied to copies of the RTL with and without the
change above. With ``core_clk`` stopped, the write pointer returns to zero
under a read side that is still running, so the two pointers no longer agree.
``core_clock_stop`` fails on both copies with seeds 1 to 3: the frames after
the first round's reset are not delivered. A copy of the bench whose seven
rounds all restart the clock 5 to 20 ns after the reset also fails on the
mutant with seeds 1 to 3, by a lane overflow after the restart
(``LANE_OVERFLOWS is 1, expected 0 to 0``), and passes on the changed RTL.
Where the FIFO happens to be empty at pointer zero, nothing is mixed and the
merge stays paired, so the check of RESYNCS after each round fails instead. No
run has shown that case.

The bench was built with Verilator (C++ at -O0) on the RTL before and after
the change and on each mutant copy.

In whole sign-off 4 the default draw caught 28 of 30 mutants and 19 of 20
control mutants. The drawn mutant of the completion write acts on context
198 (its netlist compares the open slot with 198), and the other two
survivors on contexts 184 and 174, so none of the three can be caught at the
ports. The egress flag and lane write pointer mutants of the earlier draw are
caught.

.. list-table::
   :header-rows: 1
   :widths: 18 24 18 40

   * - Scenario
     - Before the change
     - After the change
     - Mutant copies
   * - ``core_clock_stop``
     - fail, seed 1 (876 mismatches): ``26 descriptors and 26 sections
       still expected after 20000 ns`` in the first round, with the restart
       25.2 ns after the reset, and each later round the same
     - pass, seeds 1 to 8
     - write pointer cleared early: fail, seeds 1 to 3, on both copies
       (``26 descriptors and 26 sections still expected`` with seed 1)
   * - ``held_contexts``
     - pass
     - pass, seeds 1 to 8
     - completion write inverted: fail at every context from 0 to 46, for
       example at context 46 ``STATUS with contexts 32 to 46 complete and
       held past their timeout shows 36 free pages and 14 live contexts,
       expected 34 and 15``, ``DROP_DUPLICATE is 14, expected 15`` and
       ``DROP_TIMEOUT is 33, expected 32``; pass at 47 to 50, 100 and 255
   * - other scenarios of the ``resets`` and ``pages`` runs
     - pass
     - pass, seeds 1 to 8
     - completion write inverted at every context or at context 0:
       ``bypass_owner`` fails
   * - other nine runs
     -
     - pass, seeds 1 and 2
     -

The sign-off command's bench check then passed every run on the changed RTL,
with ``line_rate_pct`` 100.00 and ``latency_ns`` 16.213. The ``resets`` run
simulates 51 us in 0.74 s, against 37 us in 0.50 s with the bench before
these scenarios, and the ``pages`` run 92 us in 1.38 s, against 62 us in
0.76 s. The eleven runs took 8.5 s of simulation together, against 7.0 s.

Stopped lane clock and seeded resync phases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``lane_clock_stop`` scenario, added to the ``resets`` run, stops
``rx_fclk1`` across a reset of lane 1 and in mid-traffic (see Runs). The
specification lets a reset that meets a stopped clock act only through the
asynchronous clear of the synchronizer chain, so the domain enters reset at
the first edge after the restart and the interface's release edges are
counted from there. The bench was built with Verilator (C++ at -O0) on the
committed RTL, and the ``resets`` run was run with seeds 1 to 4.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Case
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - (a) reset, then stop
     - pass; 1, 2, 2 and 2 lane 1 edges between the fall and the stop
     - pass; 1, 1, 2 and 2 edges
     - pass; 1, 2, 2 and 3 edges
     - pass; 1, 2, 2 and 3 edges
   * - (b) stop, then reset
     - pass
     - pass
     - pass
     - pass
   * - (c) stop alone, then reset
     - pass; 0 and 4 messages delivered between the restart and the reset
     - pass; none delivered
     - pass; none delivered
     - pass; none delivered
   * - ``resets`` run
     - pass, 8.72 s
     - pass, 9.21 s
     - pass, 8.65 s
     - pass, 9.74 s

The four seeds ran side by side. The run simulates 72 us, against 51 us and
5.11 s (seed 1, alone) before the scenario. Frames follow each other with no idle word, so the other three
lanes took a word on every edge while lane 1 wrote nothing (up to six frames
started within one stop), and none of their FIFOs overflowed. A copy of
the bench that expects lane 1 to accept words from its 9th edge after the
restart instead of the 12th fails with seed 1 (625 mismatches, the first
``eg_ beat differs in message 1093 section 3517: eg_section 619, expected
3517``), so the release is checked against the restarted clock.

The interface then allowed a lane clock to stop only in a reset, and for a
stop outside one promised only that nothing mixed is delivered, that no FIFO
overflows and that the lanes recover at the next reset. A lane that misses
start words while stopped falls behind the others in its
frame count, so by the rule of the frame count the lanes cannot be paired
again until the lane is reset, unless the count of missed start words is a
multiple of 32. In seven of the eight rounds of case (c) nothing was
delivered between the restart and the reset. In the eighth no start word fell
within the stop, and the lanes were paired again. Case (c) therefore checks
only that nothing mixed is delivered, that no FIFO overflows, and that the
lanes recover after the next reset of lane 1.

The ``resync`` scenario again runs at lane phases drawn from the seed, and
the lane clocks move to the phases of ``lane_slip`` inside the core reset
that starts it. A probe in a copy of the bench showed ``rx_fclk2`` rising
1.17 ns before ``rx_fclk0`` within 6 ns of the fall of that reset. The
``resync`` run passed with seeds 1 to 4 (19.4, 18.9, 19.8 and 18.9 s, 171 us
simulated), with first-scenario phases of 0.072, 0.411, 0.495 and 0.151 ns
(seed 1), 0.446, 0.879, 0.407 and 0.844 ns (seed 2), 0.713, 0.634, 0.828 and
0.855 ns (seed 3) and 0.914, 0.514, 0.129 and 0.600 ns (seed 4). The lane
clocks now take each rising edge from the phase in force. With unchanged
phases this gives the same edges, and the ``resets`` run printed the same log
with seeds 1 to 4 before and after that change.

The sign-off command's bench check then passed every run (19 of 19 items),
with ``line_rate_pct`` 100.00 and ``latency_ns`` 16.213. The ``resets`` run
simulates 72 us in 1.14 s and the ``resync`` run 171 us in 2.97 s, and the
eleven runs took 10.7 s of simulation together, against 8.5 s before.

Bad words, configuration writes and STATUS
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three outcomes that the interface left open were read from the RTL and from
runs, and are now rules of the interface: a message that starts inside the
first bad word, a configuration write while fragments arrive, and STATUS while
a message is sent.

The walker stops parsing a frame at the message that it drops for a bad word.
It counts a message whose header lies in the first bad word only when the
message starts at the word's first byte, so a message that starts later in the
word is ignored. This holds also where the message before it was dropped for a
format error in its header or its first section and parsing went on. The
definition of a message that lies within the bad word now follows the RTL, and
the rules under Concatenation and padding and under Drops and counters agree.
The model's self-check had expected the second message of its
format-then-bad-word frame to be counted, and now expects it to be ignored.

A configuration write took effect 2.5 ns after the ring edge that samples its
request, on the third ``core_clk`` edge, in every write of the ``format`` scenario.
The walker samples CARRIER_PRBS and COMPRESSION when it accepts a fragment's
transport header. A copy of the bench with probes at the walker and the merge
found a header accepted 6.4 to 12.6 ns after the lane edge that captures the
message's first byte, over the ``workload``, ``latency`` and ``short`` runs
(seed 1), and a start word popped by the merge 4.8 to 10.3 ns after byte 0 is
captured (``workload`` and ``latency``). A fragment whose first byte is captured
after the request's ring edge therefore meets the new value, and the 40 ns
bound for the old value keeps a margin of more than 25 ns within the limits
under Throughput and latency. In ``config_write`` 8 fragments fell inside the
window with seeds 1 and 2, and 4 of them used each value.

The emitter releases a message once its last beat and its last descriptor have
both been taken. The release reaches the count of complete messages and of live
contexts two ``core_clk`` edges after the later transfer and the free pages
three edges after it, and the register file adds one edge. A STATUS read is
taken on the third ``core_clk`` edge after its request's ring edge. A copy of
``status_hold`` moved the last beat of a one-beat message from 7.5 ns before to
3.5 ns after the read's ring edge. All three fields still counted the message
for a beat 0.5 ns before the edge or later, the complete messages were down but
the pages not yet free for 1.5 ns before it, and all three had changed for
2.5 ns before it or earlier.

Single runs used the four-state simulator: the ``format`` and ``backpressure``
runs with seeds 1 to 4 and every other run with seed 1, all passing, and the
model's self-check (``model_check``) passes. The sign-off command's bench check
then passed every run (19 of 19 items) with Verilator, with ``line_rate_pct``
100.00 and ``latency_ns`` 16.213.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Run
     - Before
     - With ``config_write`` and ``status_hold``
   * - ``format``
     - 10 us simulated in 0.17 s
     - 40 us in 0.89 s
   * - ``backpressure``
     - 11 us in 0.19 s
     - 15 us in 0.33 s

Each new check was seen to fail on a faulty input, in a copy of the RTL or of
the bench that was run and then discarded.

.. list-table::
   :header-rows: 1
   :widths: 30 34 36

   * - Check
     - Faulty input
     - Result
   * - messages inside the bad word ignored (``format``)
     - model that counts a message starting inside the bad word and parses on
       after a bad-word drop
     - ``DROP_BAD_FRAME is 15, expected 35``
   * - one value for the whole fragment (``config_write``)
     - RTL whose section decoder takes CARRIER_PRBS and the I/Q width as they
       are, not as sampled at the fragment's start
     - 734 mismatches, ``sd_ descriptor differs``; the ``format`` scenario
       passes
   * - new value after the ring edge
     - bench that expects the old value for a fragment or frame whose first
       byte is captured within one lane period after the edge
     - 1,152 mismatches; 45 with the change for CONTROL frames alone
   * - one of the two copies delivered
     - model that expects a third copy, parsed with the old value
     - ``2 copies lost for 1 fragments that may use either value, one each
       expected``, eight times; the model's self-check fails on the same
       model (``FRAGMENTS is 2, expected 1``)
   * - rounds reach both bounds
     - bench with one round for each register
     - ``the configuration rounds missed a bound of the window``
   * - TIMEOUT acts on open contexts
     - model that keeps TIMEOUT at 512 after the write
     - ``DROP_TIMEOUT is 4, expected 0``, and STATUS
   * - STATUS until both last transfers (``status_hold``)
     - RTL whose emitter releases a message at its last beat, without waiting
       for its last descriptor
     - ``STATUS with M2 short of its last descriptor shows 1 complete
       messages, 62 free pages and 1 live contexts, expected 2, 61 and 1``;
       the ``backpressure`` scenario passes
   * - STATUS read after the release
     - bench with the one-beat message's last beat 1.5 ns before the read's
       ring edge
     - ``STATUS read 1.5 ns after the last beat shows 0 complete messages, 63
       free pages and 0 live contexts, expected 0, 64 and 0``
   * - followers start inside the bad word
     - first build of the stimulus, whose third-kind leading message of three
       PRBs ends on a word boundary
     - ``bad-word follower of kind 3 does not start inside the word``

Lane counters and clock stops on other lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface document now gives the counts of frames at the merge, and the
bench checks them as the Checks section describes, with the
``clock_stop_resets`` scenario added to the ``resets`` run. The bench was built
with Verilator (C++ at -O0) on the committed RTL. The ``resets`` run passed
with seeds 1 to 5, the ``resync`` run with seeds 1 to 4 and the ``short`` run
with seed 1, and the model's self-check passes. The sign-off command's bench
check then passed every run (19 of 19 items), with ``line_rate_pct`` 100.00
and ``latency_ns`` 16.213.

Each new check was seen to fail on a copy of the RTL with one planted change,
built and run with seed 1.

.. list-table::
   :header-rows: 1
   :widths: 36 14 50

   * - Planted change
     - Run
     - Result
   * - a frame cut by a resynchronization not counted in FRAMES_DROPPED
     - ``resets``
     - fail, 8 mismatches: ``DROP_BAD_FRAME is 4 over the model and
       FRAMES_DROPPED 0`` and ``FRAMES_DROPPED grew by 0 over 48 resets of
       lane 2 in mid-frame``
   * - FRAMES counting every start word that the paired lanes pop, also one
       that they disagree on
     - ``resync``
     - fail: ``FRAMES grew by 12 over four start words that paired lanes
       disagree on, expected 8``
   * - LANE_OVERFLOWS counting each cycle of a draining lane
     - ``lane_slip``
     - fail: ``252 of 252 stalls did not overflow each of the four lanes
       once`` and ``LANE_OVERFLOWS grew by 5784 over 252 stalls, expected
       1008``
   * - RESYNCS counting each pairing too
     - ``resets``
     - fail, 35 mismatches, among them every idle lane reset, every round of
       ``clock_stop_resets`` and, after a core reset under a stopped
       ``core_clk``, ``RESYNCS grew by 1 ..., expected 0``
   * - the lane write pointer cleared without waiting for the core side, as
       in the mutant under Stopped core clock and held contexts
     - ``clock_stop_resets``
     - fail, 288 mismatches from the rounds with ``core_clk`` stopped across
       a lane reset, the first ``sd_ sent a descriptor that no message
       explains``

A wrong expectation in the model's self-check (a frame lost whole taken as
cut) fails it. The changed runs, run alone on the bench binary of the sign-off
check under the same machine load, take these times.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Run
     - Before
     - After
   * - ``resets``
     - 72 us simulated, 1.1 to 1.6 s
     - 104 us simulated, 1.6 to 1.8 s
   * - ``resync``
     - 171 us simulated, 2.8 s
     - 175 us simulated, 2.8 s

Trials of lane faults
~~~~~~~~~~~~~~~~~~~~~

Three cases were tried with a copy of the bench that holds a trial scenario,
on the committed RTL, with every frame optional so that only a frame that no
message explains, or a message with wrong bytes, fails. The first case is a
limit of the block, which the interface now states, and the
``lane_clock_slip`` scenario checks only the outcomes that the interface fixes
for it. The RTL has since been changed for the second case, which the
``lane_stop_core_reset`` scenario checks. The third is not a scenario of the
bench.

A lane clock stopped outside a reset was tried on lane 1 with two-word frames
back to back, with seeds 1 to 6. When the stop misses a number of start words
that is not a multiple of 32 and lasts two lane edges or more, no frame is
delivered until lane 1 is reset, RESYNCS grows by one, FRAMES_DROPPED and
DROP_BAD_FRAME grow by one when a frame was in progress, and no FIFO
overflows. A stop of 63 edges that missed 32 start words was paired again
13 ns after the restart, and every later frame arrived. A stop of one edge
that missed a start word was paired again at the next frame with seeds 2, 3
and 5, and not until the reset with seeds 1, 4 and 6. Two stops delivered
wrong data, against the interface's rule that no frame is delivered with words
of another frame:

* Seed 3 (lane phases 0.713, 0.634, 0.828 and 0.855 ns), one-word frames of
  30 bytes, each behind one idle word, and ``rx_fclk1`` held low for two edges
  from 1413.482 ns, so that lane 1 missed one start word. The lanes stayed
  paired one frame apart (RESYNCS did not grow), and every later frame was
  delivered with the bytes of lane 1 from the next frame, from ``sd_ sent a
  descriptor that no message explains: pc_id 2000 seq_id 59 ... section 907``
  at 1438.5 ns until lane 1 was reset.
* Seed 1 (0.072, 0.411, 0.495 and 0.151 ns), frames of 150 bytes holding a
  46-byte and a 102-byte message, back to back, and ``rx_fclk1`` missing the
  edge at 1415.611 ns that carried word 1 of a frame. The first message of that
  frame was delivered with frame bytes 40 to 47 from word 2 (``eg_ beat
  differs in message 72 section 1614: byte 22 of beat 0 is 6c, expected
  f8``), and the lane disagreement at the end of the frame then cut it.

No merge can find such a stop where it happens. The lanes cannot count
positions over words that a lane never stored, so a lane that misses one word
inside a frame stores the next word at the missed word's position, and the
slip shows only when its end of frame reaches the merge one set early. Frame
counts change only at start words, and a lane that misses one is behind by an
amount that the recorded differences cannot tell from the pairing after a
reset. The fill levels allow one word for the lane skew, and at the skew that
the interface allows, the words of aligned lanes can reach the core side
further apart than those of a lane that missed one word. The interface
therefore requires the MAC to reset a lane whose clock stopped outside a
reset, and leaves the frames until then unspecified.

A lane clock stopped across a core reset of 10 ns was tried on each lane, with
the clock held low from its first falling edge 1 to 8.4 ns after
``core_rst_n`` falls and restarted 100 ns after the rise, with seeds 1 to 3 and
frames of two to four words. In 8 of the 15 trials in which the lane had no
rising edge between the fall and the stop, it never saw the reset before the
core left it. The read side of its FIFO was cleared and the write
side was not, so the lanes were paired on that lane's words from before the
reset while its clock was still stopped. With frames of two to four words
this cut a frame, and FRAMES, FRAMES_DROPPED and RESYNCS each counted one
after the core reset. With one-word frames of 30 bytes behind one
idle word (seed 2, lane 2 missing its edges from 517.143 ns, core reset from
514.979 to 524.979 ns, restart at 627.687 ns), a frame was delivered at
583.5 ns with the bytes of lane 2 from before the reset (``eg_ beat differs in
message 73 section 1833: byte 0 of beat 0 is b0, expected 2e``). With one lane
edge or more between the fall and the stop, all 33 trials passed.

A start word without sof on lane 1 or lane 2 was sent right behind a frame of
255 nine-byte sections that overflows the FIFOs, followed by 40 two-word
frames. None of the 40 frames was delivered, and RESYNCS grew by one. With
eof or a count of 12 on one lane instead, the frame was lost whole and the
next 40 frames arrived.

Lane clock slips and a lane stopped across a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``lane_clock_slip`` scenario (``resync`` run) checks what the interface
fixes for a lane clock stopped outside a reset, and the
``lane_stop_core_reset`` scenario (``resets`` run) checks a lane clock stopped
across a core reset (see Runs). The RTL now has the core-reset change in its
lane FIFO, after which the read side takes no word until it has seen the
lane's write side inactive. The merge is unchanged. The bench was built with
Verilator (C++ at -O0).

Each new check must be seen to fail once. For ``lane_stop_core_reset`` the
bad input is the RTL before the core-reset change, on which the scenario
fails with seed 1 in 5 of its 8 rounds (20 mismatches), and in 4 or 5 rounds
with seeds 2 to 6.

* After one-word frames: ``sd_ sent a descriptor that no message explains:
  pc_id 2000 seq_id 5a ... section 210`` and ``RESYNCS grew by 1 over a core
  reset from 529.253 to 539.253 ns with lane 1 stopped ..., expected 0``.
* After longer frames: ``FRAMES_DROPPED grew by 1 ..., expected 0 and 0 to 0
  cut frames``.
* The round that restarts the lane 20 ns after the rise passes, because the
  lane is then in reset before the other lanes accept words.

``lane_clock_slip`` passes on that RTL as well, since it holds no core reset
under a stopped clock, so three copies were made for it. Each was run with
seed 1.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Copy
     - Result
   * - RTL whose merge does not count a frame cut by a resynchronization in
       FRAMES_DROPPED
     - fail, 9 mismatches, one in each of the eight rounds that miss words
       (``FRAMES_DROPPED grew by 0 over a stop of lane 2 over 3 edges from
       word 5 of a six-word frame at 2391.775 ns, expected 0 and 1 to 1 cut
       frames``) and ``DROP_BAD_FRAME is 8 over the model and FRAMES_DROPPED
       0`` at the end
   * - bench without the reset of the stopped lane
     - fail, 104 mismatches, from the round that stops lane 0 at its last
       word: the first frame sent after it is lost and the later ones shift
       (``sd_ descriptor differs``, ``1 descriptors and 0 sections still
       expected after 4000 ns``, ``FRAMES grew by 15 ..., expected 16 with 1
       cut and 1 optional lost``). The rounds on lanes 1 to 3 pass without
       the reset on this RTL.
   * - bench whose idle stops start two edges early, on a word of the frame
       before
     - fail, 155 mismatches, from ``stimulus: the stop of the idle-edge case
       missed a word`` and ``eg_ beat differs in message 2 section 3439:
       eg_section 3969, expected 3439``

The bench's checks of the other stimulus (the missed and first edges of each
stop, and a rising edge between a core reset and the stop) have not been seen
to fail.

On the current RTL ``lane_stop_core_reset`` and ``lane_clock_slip`` each pass
alone with seeds 1 to 4, and the ``resync`` and ``resets`` runs pass with
seeds 1 and 2. The sign-off command's bench and coverage checks then passed
on this tree: 19 of 19 bench items, with ``line_rate_pct`` 100.00 and
``latency_ns`` 16.213, and 1,546 of 1,550 lines (99.7 percent) and 737 of 744
branches (99.1 percent) covered. The command was run twice, the second time
after edits to the bench that change no stimulus or check, with the same
results, and took 3 min 20 s each time with four jobs.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Run
     - Before the two scenarios
     - Now, sign-off bench check
   * - ``resync``
     - 175 us simulated, 2.8 s
     - 198 us simulated, 4.1 and 5.2 s
   * - ``resets``
     - 104 us simulated, 1.6 to 1.8 s
     - 119 us simulated, 3.6 and 2.9 s

Alone at -O0, four side by side, ``lane_clock_slip`` simulates 23 us in 2.8
to 3.1 s and ``lane_stop_core_reset`` 15 to 16 us in 2.3 to 2.9 s. The
``resync`` run then takes 26 to 27 s and the ``resets`` run 16 s.

ECO 1: lane pairing
~~~~~~~~~~~~~~~~~~~

ECO 1 pairs the lanes only at frames of two words or more (interface document,
Merge and resynchronization). Its test patch adds four scenarios, written from
the interface, each with a tag of its frame in every lane word, so that a
delivered word made of two frames fails at once. Each scenario also requires
every frame before the pairing to be lost, the pairing at a frame of two words
or more with at most one such frame lost, every later frame to arrive intact,
and exact FRAMES, FRAMES_DROPPED, DROP_BAD_FRAME, RESYNCS and LANE_OVERFLOWS per
round.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Scenario (run)
     - Stimulus
   * - ``core_reset_pairing`` (``resets``)
     - 12 core resets timed so that the lanes start accepting one word apart,
       each followed by back-to-back one-word frames of one length and then 24
       frames of one to three words
   * - ``lane_reset_pairing`` (``resets``)
     - 8 lane resets, each lane in turn from the seed, at 8 points of the lane
       period, under one-word frames, then mixed lengths
   * - ``overflow_pairing`` (``resync``)
     - a walker stall until all four lanes overflow, with a two-word start word
       missing sof on one lane in the middle of the stall (each lane in turn),
       one-word frames past the stall, then mixed lengths; in rounds 5 to 8 one
       lane leads by just under half a lane period
   * - ``pairing_trace`` (``resets``)
     - the protocol model's counterexample on four lanes: lane 1 one word off,
       20 one-word frames, then two two-word frames among one-word frames, at
       lane 1 skews of +1.17, +0.6, -0.6 and -1.17 ns, with 2 core resets and
       8 resets of lane 1 over three words each

Each fails on the release 1.0 RTL and passes on the ECO's, at seeds 1, 7 and
23 (run record "ECO 1"). ``lane_slip`` and ``lane_stop_core_reset`` follow the
new rule in the patch, and ``lane_clock_slip`` the corrected statement on the
word before a missed lane edge. The runs of the patched bench take 14.5 s
together, one after another.

Bench time
~~~~~~~~~~

The design description gives the bench 40 s (key ``seconds``). This is also
the sign-off command's limit for all runs of a level together, because the
gate-level and mutant checks repeat every run many times. The command does not
stop a run at that figure. With ``seconds`` at 4, 1 and 0.01 in scratch copies
of ECO 2's description, the bench check passed with runs of up to 6.0 s and
27 s in all, and the mutant check's runs without a mutant passed with single
runs of up to 22 s of wall time (that mutant check was stopped after them). The
report records the sum of the processor time of the RTL runs as
``rtl_simulation_s``, the time of each check, and the wall and processor time
of every run in that run's log.

ECO 2's level is the slowest. Release 2.2's release run gave these times for
it at 0.833 ns:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Runs
     - Time of all runs
     - Longest run
   * - bench, RTL, 12 runs
     - 31.2 s (``rtl_simulation_s``)
     - 8.6 s (``timeout``)
   * - gate level, synthesized netlist, 48 runs
     - 571 s
     - 41.5 s (``timeout``)
   * - gate level, final netlist, 48 runs
     - 1,470 s
     - 95.5 s (``timeout``)
   * - mutant check
     - 2,242 s (the check)
     -

A run on the final netlist takes 10 to 22 times as long as the same run on
the RTL. The budget stays at 40 s at every level. With the scenarios of the
line rate, lane merge, ring handshake and power-up, release 4.0's sign-off
read 37.8 s at the block, 38.9 s at the derivative and 50.1 s at the grade,
each beside another level's sign-off on the same machine (run record "Release
4.0"). The command notes the grade's excess, ends no run on it, and passed its
gate-level and mutant checks. A larger
figure would pass the command's own limit and would change no time-out. No run
was shortened. The longest, ``timeout``, spends its 281 us of simulated time
waiting out 256 age counts at the reset values, which is what it judges.

Lane release after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lanes count their release after a core reset from the 10th ``core_clk``
edge after the rise, one edge before the core leaves reset (interface
document, Resets). The bench took them to count from the 11th. Its task
``core_reset`` discarded words until the 10th lane edge after the core's 11th
edge and took every word as certain from 41 ns after the rise. Where a lane
edge falls between the core's 10th and 11th edges, that edge is the lane's
first for the RTL but not for the bench, so the bench called a frame absent
that the lanes take. Now ``core_reset`` discards until the 10th lane edge after
the 10th core edge and takes every word from the 12th lane edge after the 11th
core edge, with the edges between optional. The core resets of ``clock_stop_resets`` and
``lane_stop_core_reset`` follow the same rule, from the restart of
``core_clk`` where it was stopped at the rise, and a lane whose clock restarts
after the 11th core edge counts from its first edge as for a lane reset. The
``core_release_phase`` scenario (see Runs) judges both ends of the window
over a whole lane period.

The scenario was run once against the old bound, in a scratch copy of release
1.1's sources with only ``core_reset`` changed back, in a bench check of level
``mataura_fhp_eco1``. It failed at 20 of 48 phase steps, and no other scenario
failed:

::

  [204566.500 ns] mismatch in core_release_phase: sd_ descriptor differs
    expected pc_id 200d seq_id 43 dir 1 version 3 filter 13 frame 10 subframe 4 slot 56 symbol 16 section 950 rb 1 sym_inc 1 start 34 num 1 comp 1 hdr 91 bytes 28
    actual   pc_id 200d seq_id 42 dir 1 version 0 filter 4 frame 207 subframe 10 slot 42 symbol 7 section 612 rb 0 sym_inc 0 start 84 num 2 comp 1 hdr 91 bytes 56
  [221080.500 ns] phase steps with a frame misjudged: 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24
  BENCH FAIL: 200 mismatches in test resets (resets 0, lane_reset_phase 0, core_clock_stop 0, lane_clock_stop 0, clock_stop_resets 0, lane_stop_core_reset 0, core_reset_pairing 0, lane_reset_pairing 0, pairing_trace 0, core_release_phase 200)

The delivered descriptor (key 200d/42, two PRBs) is the one of the frame on
the last discarding edge at step 5, which the lanes took, ahead of the frame
expected from the first accepting edge (200d/43). Run alone on release 1.0's
RTL with the old bound (``+test=core_release_phase``, the bench built as the
sign-off command builds it), the scenario failed at 21 of 48 steps at 1.0 ns
and 17 of 48 at 0.833 ns, always because the frame on the last discarding edge
was delivered. With the new bound it passes alone on both releases' RTL at
both periods, with every step placed and none left out.

With the new bound every run passes at all four levels (bench checks of
``mataura_fhp``, ``mataura_fhp_eco1``, ``mataura_fhp_1200`` and
``mataura_fhp_1200_eco2``). Frames that wait for the lanes after a core reset
now start up to 4 ns earlier, so ``latency_ns`` at 1.0 ns moves from 16.213 to
16.069 ns, and the ``workload`` run ends one ring cycle (20 ns) sooner with the
same frames. ``line_rate_pct`` stays 100.00 and ``latency_ns`` at 0.833 ns
14.003.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Level
     - ``resets`` simulated, before and after
     - all runs, processor time, before and after
   * - ``mataura_fhp``
     - 119 and 139 us
     - 13.0 and 12.5 s
   * - ``mataura_fhp_eco1``
     - 202 and 221 us
     - 14.5 and 13.6 s
   * - ``mataura_fhp_1200``
     - 201 and 211 us
     - 16.0 and 14.8 s
   * - ``mataura_fhp_1200_eco2``
     - 201 and 211 us
     - 21.5 and 19.9 s

The bench checks ran beside other jobs, whose load moves these times by more
than the scenario costs. Run three times each, alternately, the ``resets`` run
took 2.37 s of processor time without the scenario and 2.58 s with it on
release 1.0's RTL at 1.0 ns (medians), and 3.83 s and 4.09 s on ECO 2's RTL at
0.833 ns. Against the 31.2 s of release 2.2's release run at ECO 2's level
this gives about 31.5 s, inside the bench time of 40 s (see Bench time).

The coverage and mutation checks of the sign-off command (default draw) on
the new bench gave the figures of release 2.2's release run. At level
``mataura_fhp`` 28 of 30 mutants and 19 of 20 in control logic were caught,
and 1,546 of 1,550 lines and 737 of 744 branches were reached. At level
``mataura_fhp_eco1`` the figures were 28 of 30, 19 of 20, 1,526 of 1,530
lines and 727 of 733 branches. The survivors are the three known ones: a
context state forced free, an address bit of the state write, and
``!fragment_bypass`` inverted in the completion write. The grade's two levels
were run with the bench check only.

Continuous integration
----------------------

CI runs ``.ci/run`` on every landing. Its function checks are the test
command of the README, with the lock, design, bench, coverage and mutants
checks of ``signoff/mataura_fhp.toml``. Beside these function checks, CI runs
the flow through global placement (``make place``), which stops on an
unconstrained endpoint, a constraint that matches nothing, an unlisted
crossing, an illegal macro or an unconnected supply, proves the placed netlist
equal to the RTL (``make equivalence``), runs the early sign-off on the placed
design (``make ci-early``) and holds the placed design to the floorplan and
scan targets (``make check-floorplan``, and ``make check-floorplan-fails`` on a
copy with two pins swapped), and checks that the bump points in the sign-off
configuration match the floorplan (``make check-bumps``).

For the 1.2 GHz grade and the derivative with 256x256 buffer macros it first
makes their patched copies of the sources. For each it then runs the sign-off
checks of lock, design and bench, the flow through global placement (``make
grade1200-place``, ``make derivative-place``), the equivalence of the placed
netlist with its RTL, the early sign-off, the floorplan and scan targets and
the bump check. The grade's early sign-off holds its pins to the block's
routed layout, so the block's flow runs on to detailed routing (``make
route``). That makes 21 steps in all. The function checks and the flow steps
run as two branches side by side, and CI fails when any step fails.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Level
     - In CI
     - In ``make signoff`` only
   * - ``mataura_fhp`` (the block)
     - lock, design, bench, coverage, mutants; flow through detailed routing,
       equivalence of the placed netlist, early sign-off, floorplan targets
       and their failing case, bump points
     - the rest of the flow, the views, every other sign-off check, the own
       checks
   * - ``mataura_fhp_1200`` (the grade)
     - lock, design, bench; flow through global placement, equivalence, early
       sign-off, floorplan targets, bump points
     - the rest of the flow, the views, every other sign-off check (coverage
       and mutants among them), the own checks, the view comparison
   * - ``mataura_fhp_256x256`` (the derivative)
     - lock, design, bench; flow through global placement, equivalence, early
       sign-off, floorplan targets, bump points
     - the rest of the flow, the views, every other sign-off check (coverage
       and mutants among them), the own checks, the view comparison

The levels of ECO 1 (``mataura_fhp_eco1``) and ECO 2
(``mataura_fhp_1200_eco2``) are built and checked at commit ed49a31 and not
from later commits.

``make model`` runs the protocol models, outside CI. ``make signoff`` builds
the three levels from the sources to GDS and the hand-off views, runs the
whole sign-off of each and then the project's own checks on each layout (Own
checks document), and fails where any of them fails. ``SIGNOFF_PARALLEL``
levels are signed off side by side, with ``SIGNOFF_THREADS`` threads each.

Not checked
-----------

* Scan shift and ``scan_out`` (tied low in the RTL).
* Lane data launched off-centre, and lane skew beyond half a lane period.
* What the lanes deliver after a lane clock stop outside a reset that misses
  words, until that lane is reset, beyond what the interface fixes. The
  interface gives this as a limit of the block. ``lane_clock_slip`` sends no
  frame between the missed words and the reset, and misses only words 3 to 5
  of its six-word frames, after the 74-byte message has ended. A stop over
  word 1 or 2 is not run, because that message could then arrive with the
  stopped lane's bytes shifted by one word and unchanged descriptors. The
  scoreboard chooses between two optional copies of a message at the first
  descriptor or beat that differs, and so cannot accept a copy that differs
  only in its PRB bytes.
* Case (c) of ``lane_clock_stop`` checks more than the interface now
  promises. Its frames between the restart and the lane reset are optional,
  but a delivered one must carry the right bytes, and RESYNCS must grow by
  one or two, while the interface lets such frames arrive with words of
  other frames. The case passes on the RTL, and a failure of it needs to be
  read against the interface.
* A lane clock stopped across a core reset that restarts before the core
  leaves reset, or that has rising edges between the fall and the stop, and
  a lane clock stopped across a core reset while ``core_clk`` is stopped as
  well, other than the phase change of ``lane_slip``.
* A stopped ``core_clk`` across a ring reset, and across resets of several
  lanes at once. The ring node's handshake under a stopped core clock is not
  part of the lane scenarios.
* The ``eg_`` and ``sd_`` payload outputs other than ``eg_first`` and
  ``eg_last`` while their valid is low, to which the interface gives no
  meaning.
* A configuration write behind traffic outside the limits under Throughput and
  latency, where the interface gives no bound for the old value. The
  ``config_write`` frames keep within those limits.
* AGE_PRESCALE written while contexts are open, and TIMEOUT raised while they
  are. The model's timeout bounds take one AGE_PRESCALE over a context's life,
  and a raised TIMEOUT would have to land before the scrubber's next visit to
  be seen. A lowered TIMEOUT is checked only to the extent that the contexts
  time out within a sweep of the write.
* A STATUS read sampled less than three ``core_clk`` cycles after the later of
  a message's last beat and last descriptor, where the interface lets each
  field show either count.
* A format error and the first bad word within one word of each other. The
  walker finds some format errors from the payload size before it reads the
  bytes (too few bytes left for a section header), and the model does not place
  each such error at the byte where the walker finds it. The model reports the
  pair as a mismatch, so the runs avoid it.
* Behaviour whose outcome depends on timing the ports do not fix (see
  Reference model); the runs avoid it, except the scrubber race, where either
  outcome is accepted.
* In the release 1.0 bench, a start word without sof on some lanes while the
  lanes resynchronize after an overflow, which release 1.0 does not survive.
  ECO 1's ``overflow_pairing`` runs it.
* Protocol-model cases whose first fragment decision falls within about six
  cycles before the scrubber's visit are the lookup race, so the open-fragment
  race is run only with the last fragment starting 24 to 54 cycles before the
  visit.
* Which frames a reset, an overflow or a stopped clock cuts and which it loses
  whole, which the ports do not fix. The bench checks the bounds of the
  interface document, and exact counts only where the table under Checks gives
  them. In the ``resync`` scenario's 255-section stall and in the ``short``
  run's lane resets, RESYNCS and LANE_OVERFLOWS are checked only against their
  lower bounds.
* Which lane overflows first in the ``lane_slip`` scenario. The ports do not show
  it. The one-word phase is seen to reach the case where lane 2 drops a start
  word that the other lanes store, because it fails on the RTL without the
  lane frame count, but the two-word phase has not been seen to fail.
* In the release 1.0 bench, lanes paired one frame apart right after a reset
  while every frame is one word long, which release 1.0 allows. Its one-word
  phase of ``lane_slip`` starts only after the lanes have been paired on longer
  frames. ECO 1's ``core_reset_pairing``, ``lane_reset_pairing`` and
  ``pairing_trace`` reset the core and each lane under one-word frames.
* The second frame of two words or more that the pairing bound allows. In the
  ECO 1 scenarios every pairing came at the first such frame, so a pairing
  that needs the second has not been seen. ``core_release_phase`` requires
  the first frame from the first accepting lane edge after a core reset to
  arrive, which
  is more than the bound promises, and a loss of that frame alone needs to be
  read against the interface.
* The lane edges that may go either way after a core reset. A zero-delay
  simulation resolves every synchronizer on its first edge, so the lanes
  always take the word on their 11th edge, and a late resolution is not
  simulated. ``core_release_phase`` leaves out a core edge that falls within
  1.5 ps of a lane edge, where the order of events would decide.
* The drain after an overflow, which the ports do not show. ``overflow_pairing``
  checks the pairing bound only after a tail of one-word frames that outlasts
  the drain.
* About half of the core resets of ``core_reset_pairing`` release the lanes on
  one lane edge and so do not split them. Frames that start between a lane
  reset's fall and its third edge are optional.
* Which frames an overflow loses. The ``lane_slip`` scenario only requires that
  frames inside the overflow window be lost whole and that the others arrive.
* The point in the ring handshake at which a core reset meets a held request.
  The ``ring_core_reset`` scenario steps the reset over the whole hold in 2.7 ns
  steps, but it cannot tell from the ports which steps fell before the core
  saw the request and which after it answered.
