Specification
=============

``mataura_fhp`` is the eCPRI section parser and fragment reassembly block of
the radio-unit SoC, one instance per 100GbE fronthaul port. It takes each
frame's eCPRI payload from the MAC over four 72-bit lanes at 425 MHz, parses
the U-plane messages, reassembles fragmented messages in a 32 KB buffer and
sends each section as a descriptor and its PRB data on two 256-bit ports at
1.0 GHz. The block is one flat level on ASAP7 with about 50,000 cells and ten
SRAM macros. The behaviour at the ports and registers is specified in the
interface document, and the signals between units in the microarchitecture
document.

Data flow
---------

Each lane registers its data at the pins on its own forwarded clock and writes
it into a dual-clock FIFO. The merge pops the four FIFOs together and forms one
256-bit word per core cycle. The walker finds the messages and sections in the
frame, realigns the PRB data of each section to byte 0 of a buffer row and
writes the rows into pages handed out by the page table. The tracker looks up
the message context at each fragment start and updates it at the fragment end.
Complete messages enter the completion queue, and the emitter reads them back
fragment by fragment, sending descriptors on ``sd_`` and data on ``eg_``. The
data flows west to east along the south edge of the die, from the lane pins to
the egress pins.

.. list-table::
   :header-rows: 1
   :widths: 18 8 52 22

   * - Unit
     - Count
     - Function
     - Storage
   * - ``lane_capture``
     - 4
     - registers ``rx_dataN`` and ``rx_ctrlN`` at the pins on ``rx_fclkN``
     - 72 flops
   * - ``lane_fifo``
     - 4
     - dual-clock FIFO with Gray pointers through two-flop synchronizers,
       overflow detection and a count of idle lane cycles stored with each
       word
     - ``FIFO_DEPTH`` x 74 flops, one clock gate per entry
   * - ``lane_merge``
     - 1
     - pops the four FIFOs together, checks lane agreement and fill spread,
       resynchronizes by fill level at frames of two words or more
     -
   * - ``header_walker``
     - 1
     - parses headers and sections, two 32-byte rotators over a two-word
       window, row writes, fragment events
     - pipeline and descriptor row registers
   * - ``frag_tracker``
     - 1
     - 256 contexts, lookup, allocation, completion, scrubber, completion queue
     - 2 ``fakeram_256x64``, 512 state flops, 64-entry queue
   * - ``page_table``
     - 1
     - 64 pages of 512 bytes, links, owners, free-page allocator, parallel match
     - about 64 x 30 flops
   * - ``reasm_buffer``
     - 1
     - 32 KB in four banks of 256-bit rows, write-first arbitration per bank
     - 8 ``fakeram_256x128``
   * - ``section_emitter``
     - 1
     - reads completed messages in subsequence order, drives ``eg_`` and
       ``sd_``, releases pages and contexts
     - skid buffers, output registers at the pins
   * - ``ring_node``
     - 1
     - register ring node on ``ring_clk``, four-phase handshake to the core
     -
   * - ``reg_file``
     - 1
     - configuration registers and 32-bit event counters
     -

SRAMs, clock gates and synchronizers are used only through the wrappers
``sram_256x128``, ``sram_256x64``, ``clock_gate``, ``sync_2ff`` and
``reset_sync``.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 14 22 42

   * - Clock
     - Period
     - Source
     - Drives
   * - ``core_clk``
     - 1.000 ns
     - chip PLL
     - merge, walker, tracker, page table, buffer, emitter, register file,
       the ten macros
   * - ``rx_fclk0`` to ``rx_fclk3``
     - 2.352 ns
     - MAC, one per lane, one source
     - lane capture and the write side of the lane FIFO
   * - ``ring_clk``
     - 20.0 ns
     - chip register ring
     - ring node

The lane clocks and ``ring_clk`` are asynchronous to ``core_clk`` and to each
other. In the scan mode (shift only, ``scan_en`` high) all six clock inputs run
at 10 ns. Each scan chain stays within one clock domain, so no lockup latch is
needed. Reset synchronizer and CDC synchronizer flops are not scanned.

A signal that crosses between domains goes through a ``sync_2ff``, or is
held stable by a handshake that does:

.. list-table::
   :header-rows: 1
   :widths: 38 22 40

   * - Crossing
     - Direction
     - Form
   * - lane FIFO write pointer
     - lane to core
     - Gray code, ``sync_2ff``
   * - lane FIFO read pointer
     - core to lane
     - Gray code, ``sync_2ff``
   * - lane out-of-reset flag
     - lane to core
     - ``sync_2ff``
   * - core reset into each lane
     - core to lane
     - ``reset_sync`` input
   * - ``reg_request``, ``reg_acknowledge``
     - ring to core, core to ring
     - four-phase handshake, ``sync_2ff`` each way
   * - register address, write and read data
     - both ways
     - held stable by the handshake
   * - ring ready, the node's view of a core reset, core-side ready
     - both ways
     - ``sync_2ff``

All crossings are constrained by ``set_max_delay 0.8 -ignore_clock_latency``
with ``set_false_path -hold`` and no clock groups. The read pointer is launched
on ``core_clk`` and can change every 1.0 ns. A bound of 0.8 ns leaves 200 ps
for the 80 ps of core clock skew, so two successive pointer values are never in
flight at one sampling edge.

Resets
------

Each reset input enters a ``reset_sync`` in each domain that it clears. The
input clears a chain of nine flops asynchronously, and the domain's reset is
a tenth register behind the last of them (two synchronizer stages and eight of
hold-off in all). The domain therefore enters reset on the first edge of its own clock
after the input falls and leaves it on the 11th or 12th edge after the input rises, so
no register outside the chain sees the raw input and every register of the
domain sees its reset change on a clock edge. All other registers use a
synchronous reset or none, because ASAP7 has no scan flop with an asynchronous
reset. A reset that clears one side of a crossing clears the
other side too, and neither side leaves reset before the other side has
confirmed its own reset through a ``sync_2ff``. A lane clock that stops during
a reset therefore holds the core side of its FIFO in reset until the clock
returns. If it stops within two edges of the reset's fall, before the lane
has cleared its running flag, the core side enters reset only after the clock
returns, which is not seen at the ports. The lane reports itself running only
after it has seen the core side in reset, and the core side takes a lane reset
through that running flag and not through a ``reset_sync`` of its own.

The same confirmation is needed on the ring handshake. The ring node takes
``core_rst_n`` through a ``reset_sync`` of its own on ``ring_clk`` with one
hold-off stage. It clears no register, so ``ring_clk`` does not count toward
the minimum length of ``core_rst_n``, but from the first ``ring_clk`` edge
after the fall the node takes the core as in reset, whether or not
``core_clk`` runs. The node then refuses requests for itself, aborts a held
request whose acknowledge it has not seen, and holds the core side as not
ready until it has seen ``core_side_ready`` low. The core side of the
handshake leaves a core reset only after the ring node has seen that reset
through its synchronizer. A core reset leaves ``core_side_ready`` high and
only stops the core side from taking requests. The flag falls once the
node's hold is seen through a ``sync_2ff``, and it rises again when the core
is out of reset and the node has let go. A request that was already raised
when the core entered reset is therefore answered or aborted by the node
before the core side can take it, and no access is performed for it. The
core side loads the answer fields only when it takes a request, so they are
stable while the node's synchronized acknowledge is high. Without this, a
core reset shorter than one ``ring_clk`` cycle could pass unseen by the ring
node, and a ready flag that a stopped ``core_clk`` leaves high would be taken
as ready.

A domain's reset register is undefined until the first edge of its
clock after power-up, so the first edges of a lane clock that starts while its
reset input is low act on the lane's power-up state. The lane therefore takes
no word while its reset is asserted, and raises its running flag only on the
edge that clears its write pointer and overflow flag. Nothing left from
power-up then reaches the core side.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

The domain's reset is asserted on the first edge of its clock after the input
falls, and each register with a reset clears on the second. The hold-off keeps
each domain in reset for at least 10 cycles of its own clock after the input
rises, longer than any synchronizer chain in the block (two or three flops), so
each handshake has settled on both sides before either side leaves reset. The
input itself only needs to be seen by the asynchronous clear of the chain, and
4 cycles of the slowest clock that the reset clears is a wide margin for that.
A clock that is stopped when its reset input falls puts its domain into reset
at its first edge after it restarts.

.. list-table::
   :header-rows: 1
   :widths: 16 34 25 25

   * - Input
     - Clocks it clears
     - Minimum length
     - At 1.0 GHz
   * - ``core_rst_n``
     - ``core_clk``, ``rx_fclk0`` to ``rx_fclk3``
     - 4 lane cycles, 9.41 ns
     - 10 ``core_clk``
   * - ``rx_rstN_n``
     - ``rx_fclkN``, ``core_clk``
     - 4 lane cycles, 9.41 ns
     - 10 ``core_clk``
   * - ``ring_rst_n``
     - ``ring_clk``, ``core_clk``
     - 4 ring cycles, 80 ns
     - 80 ``core_clk``

Release
~~~~~~~

A domain leaves reset on the 11th or 12th edge of its clock after its reset
input rises (two synchronizer edges, of which the first may resolve one edge
late, and 8 hold-off edges). The port timing that follows from this is stated in
the interface document (Resets). It is derived as follows.

* Lane reset. The lane leaves reset on the 11th or 12th ``rx_fclkN`` edge
  after ``rx_rstN_n`` rises, and the core side of its FIFO 2 to 3 core cycles
  later, when the lane's out-of-reset flag has crossed. The merge is then in
  resynchronization and pairs the lanes at the next frame that starts on all
  four.
* Core reset. The core leaves reset 11 to 12 ns after ``core_rst_n`` rises.
  The reset input of each lane synchronizer follows the core's domain reset
  register, which falls one edge before the core leaves reset, on the 10th or
  11th ``core_clk`` edge. From there each lane counts as for a lane reset, so
  the first word it takes is the one on its 11th or 12th edge, and the core
  side of its FIFO follows 2 to 3 core cycles later. The words on the first 10
  lane edges after the 10th ``core_clk`` edge are therefore discarded, and
  every word from the 12th lane edge after the 11th ``core_clk`` edge is taken.
  Counted from the 10th ``core_clk`` edge the first word taken is the 11th to
  the 13th, because one lane edge can fall between the 10th and the 11th core
  edge. No word is taken before 9 + 10 x 2.353 = 32.5 ns after the rise, and
  every word is taken from 11 + 12 x 2.353 = 39.24 ns. The ring node takes
  the core as in reset on the first ``ring_clk`` edge after the fall and
  raises its hold on the next. The core side answers within 4 ns by dropping
  ``core_side_ready``, and the node sees that two edges later and lets go on
  the edge after, once its own view of the reset has been released on the 3rd
  or 4th ``ring_clk`` edge after the rise. Out of reset, the core side raises
  ``core_side_ready`` within 4 ns, and the node sees it two edges later. With
  the shortest reset this chain takes the 1st to the 7th edge after the fall,
  so the first request served arrives on the 8th edge after the fall and at
  the latest on the 8th after the rise. With a longer reset the hold is
  answered during the reset, the node lets go on the 4th or 5th edge after
  the rise and serves from the 7th or 8th. The interface states 8 cycles.
* Ring reset. The node leaves reset on the 11th or 12th ``ring_clk`` edge and
  forwards from the 12th. The core side of the handshake leaves reset 2 to 3
  core cycles after the node does, and the node sees it within three more ring
  edges, so requests for this node are served from the 15th edge.

Line rate
---------

The MAC delivers 425 M words of 32 bytes per second, one word every
1000 / 425 = 2.353 core cycles, or 13.6 bytes per core cycle. The walker takes
one word per core cycle while at most one header starts in it. It spends one
cycle on the 12 fixed bytes of a message and two on each section, one to
extract the header and register the PRB count and size, and one to update the
next-section offset.

* A section of S bytes (header included) arrives every S / 13.6 cycles and
  needs two, so line rate holds for S >= 27.2 bytes, that is for sections of
  28 bytes or more.
* A one-section message of M bytes (padding included) needs three cycles and
  arrives every M / 13.6 cycles, so line rate holds for M >= 40.8 bytes. M is
  a multiple of 4 after padding, which gives 44 bytes.
* A fragment that goes through the context store costs the tracker at most two
  port cycles (one lookup read for a fragment that continues a message, one
  end write), and the scrubber takes one port cycle in 16. The port keeps up
  when M / 13.6 x 15 / 16 >= 2, that is for M >= 29 bytes. The walker cannot end such a fragment before the tracker's
  decision, which comes 4 cycles after ``frag_start`` for a fragment that
  continues a message and 3 cycles after it for one that opens a context (at
  most 8 by contract). A fragment of three walker cycles then waits two more,
  so these fragments need five cycles, 5 x 13.6 = 68 bytes, to hold line
  rate.
  One-fragment messages bypass the store and are limited only by the walker.
* The emitter reads one row per cycle. A one-section message needs a
  descriptor row and ``ceil(d / 32)`` data rows for d data bytes. The worst
  case is a section just over one row, d = 33 (M = 52 after padding), which
  needs 3 rows in 52 / 13.6 = 3.82 cycles, 79 percent of the read port. The
  walker writes the same rows, and each of the four banks sees about 0.4
  accesses per cycle, so bank conflicts cost the emitter throughput but do not
  stall the walker.

The stated envelope is therefore sections of 28 bytes or more, one-fragment
messages of 44 bytes or more and other fragments of 68 bytes or more.

Lane FIFO depth
---------------

Each FIFO entry holds one lane word, 2.353 ns of traffic. With no stall, a word
occupies its entry from its write until the write side sees the read pointer
move past it. The write pointer needs up to 3 core cycles to cross, the
spread check judges the fill level that includes the word 2 core cycles later,
and the merge pops it in the next cycle. The read pointer then needs two
``rx_fclk`` edges to cross back, plus one when the first synchronizer flop
resolves late. An entry is freed 4 to 5 lane cycles after its write, plus one
for a late synchronizer, so five to six entries are occupied with no core stall
at all.
The merge also waits for the latest lane, which is covered by the same count
because the lane skew stays under one lane period (see Lane skew).

The core stalls the merge only when the walker falls behind. The emitter does
not stall the walker, since row writes always win the bank and the walker does
not wait for free pages (it drops instead). Within the line-rate envelope the
walker's stalls are these:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Cause
     - Worst stall
     - Note
   * - two section starts in one word (4 cycles for 2.353)
     - 1.65 cycles
     - recovered over the next words
   * - a short fragment that ends before the tracker's decision
     - 5 cycles
     - decision bound of 8 less 3 walker cycles
   * - tracker port busy with an end write or the scrubber
     - 0
     - inside the decision bound
   * - bank conflict between a row write and a row read
     - 0
     - the read is retried, the write goes first
   * - emitter backpressure
     - 0
     - fragments are dropped, the walker does not wait

The worst single stall is about 7 core cycles (5 plus 1.65, rounded up), or
7 ns. The lanes deliver ``ceil(7 / 2.353)`` = 3 words in that time. With six
entries occupied by the pointer round trip, the minimum depth is 6 + 3 = 9
entries. The tracker itself decides within 5 cycles of ``frag_start`` (4 for
a hit whose context read the scrubber does not delay), which keeps the stall
to about 4 ns and would allow a minimum of 8. A depth of 8 absorbs 2 to 3
entries, 5 to 7 ns of core stall, and a depth of 6 at most one entry. Each
entry beyond 8 costs 4 x 74 = 296 flops (the cell counts below were measured
with entries of 72 bits).

``FIFO_DEPTH`` is 12. The first synthesis gave 44,154, 45,388, 46,327 and
47,976 cells at depths 6, 8, 10 and 12, and the depth is the one that comes
nearest the planned 50,000 cells at or above the minimum of 9. It absorbs 6 to
7 entries, about 14 to 16 ns of core stall.

Lane skew
---------

The lanes come from one source, and the MAC presents the words of one frame
position within half a lane period (1.176 ns) of each other at the pins. The
lane clock insertion is at most 150 ps, so the write pointers of the four lanes
change within 1.326 ns of each other. The merge samples all four synchronized
pointers on the same core edge. A pointer change is seen on the first core edge
after it, or one edge later when the synchronizer resolves late, so its delay
is between 0 and 1.0 ns plus the synchronizer aperture (about 20 ps).

* Two matching changes on different lanes are seen at most 1.326 + 1.0 + 0.02 =
  2.35 ns apart, less than three core cycles, so at most two core edges apart.
* Two successive changes on one lane are 2.353 ns apart at the pins and at
  least 2.353 - 1.02 = 1.33 ns apart when seen, so at least two core edges
  apart.

A lane's k-th write is therefore never seen after another lane's (k+1)-th, and
the fill levels of aligned lanes differ by at most one word at all core edges.
This bound holds for an internal skew below 2.0 - 0.02 = 1.98 ns.

A lane that is one frame of two or more words ahead or behind shows a spread
of two or more for 2.353 ns less the internal skew s in every lane period. The
spread check compares the fill levels of each core edge in the next cycle, and
paired lanes pop a set of heads only in a cycle in which the levels that it
compares include all four heads. Take a lane one frame ahead that writes its
second extra word at time t. Another lane writes the word that would be paired
with the first extra word no earlier than t + 2.353 - s. While 2.353 - s >
1.0 + 0.02 ns, some core edge sees both extra words but not yet the other
lane's word, with a spread of two, and its levels are compared at least one
cycle before any levels that include that word. The disagreement is therefore taken before an
extra word is paired, and the same holds for a lane one frame behind. The four
core edges of a pairing (below), taken modulo a lane period, leave no gap
longer than one core cycle, so they see that spread under the same condition.
Both hold for an internal skew s below 1.333 ns. The skew at the pins takes
1.176 ns of it. The remaining 157 ps must hold the lanes' clock insertion differences at
their write pointers, the spread of the write pointer crossing delays and the
core clock's spread at their synchronizers. Release 1.1 reads 3, 43 and 5 ps
there in its sign-off timing at SS, 52 ps in all.

The lane clock insertion limit of 150 ps is thus also a condition of
resynchronization, not only of capture timing.

The fill levels cannot separate an aligned lane from one that is a one-word
frame ahead. The merge therefore pairs the lanes only at a frame of two words
or more, and only after four successive core edges at which the heads stay the
same and the spread is at most one, so that a lane one such frame away shows
its spread of two before the pairing. An overflow inside the skew can leave a
lane a two-word frame ahead with a spread of one at some edges, which the same
four edges find. Four one-word start words at the heads are discarded
together, and while only one-word frames arrive the lanes stay unpaired.
After a reset a lane's first words reach the merge's fill levels six to eight
core cycles after the lane accepts them, through its running flag and its
write pointer synchronizers, so at most three lane words are hidden from the
merge. The interface's bound of the first or second frame of two words or more
rests on that: the lane pairing model loses two such frames when four words
are hidden.

The lanes keep no frame count. Release 1.0 paired them by a count of start
words, which could pair words of two frames or stop pairing until the next
reset (release notes, Release 1.1).

Reassembly sizes
----------------

The buffer holds 32 KB as 64 pages of 16 rows of 32 bytes. Each fragment starts
on a fresh page, so at most 64 fragments are held, and the completion queue has
64 entries, one per page, which cannot overflow. At most 64 contexts are live
at once, because each holds at least one page, so the tracker keeps their keys
in a table of 64 entries that is searched in parallel. Any key can therefore
open a context while a page is free, and most of the 256 contexts are free at
any one time.

A fragment that opens a context, and a one-fragment message, are admitted only
while more than 16 pages are free, and take each further page only if more
than 16 pages stay free after the take. The reserve is kept whole while such a
fragment is written, so a fragment that opens a context cannot use up the pages
that messages already in progress need. The largest section, 273 PRBs at 9 bits
with its parameter byte (7,644 bytes in 239 data rows and one descriptor row),
needs 15 pages, so a continuing fragment of one such section finds its pages
while no other continuing fragment takes from the reserve. A continuing
fragment longer than the reserve (a 9,000-byte fragment of several sections
needs 18 pages or more) can still be dropped when the buffer is nearly full,
and its message then waits for the timeout.

The age counter has 10 bits and advances at most once every 16 core cycles. The
scrubber has one tracker port cycle in 16, so it visits all 256 contexts within
256 x 16 = 4,096 core cycles, 256 counts at the fastest prescale. TIMEOUT is at
most 512, so a context stays above its timeout for at least 1,023 - 512 = 511
counts before the comparison wraps, twice the sweep. A visit that meets an
open fragment of the context is skipped, which adds a second sweep. Two sweeps
take 512 counts at the fastest prescale, one more than the window when TIMEOUT
is 512, so such a context can be freed one wrap late in that one setting.

Latency
-------

The limit is 24 ns from the last word of a message's completing fragment at
the pins to its first PRB beat at ``eg_data``, without contention. The planned
budget, stage by stage:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Stage
     - Budget (ns)
   * - capture and FIFO write (one lane cycle)
     - 2.4
   * - pointer synchronizer, spread check and FIFO read
     - 5.0
   * - merge
     - 1.0
   * - walker, last section to fragment end
     - 4.0
   * - descriptor row write and tracker update
     - 3.0
   * - completion queue
     - 1.0
   * - descriptor row and first data row reads
     - 3.0
   * - output register
     - 1.0
   * - total
     - 20.4

The plan leaves 3.6 ns of margin. The latency run of the testbench measures
18.2, 19.3 and 20.2 ns with seeds 1, 2 and 3 at 1.0 GHz, and 15.6, 16.3 and
17.0 ns at the grade.

Timing budgets
--------------

The block has one level, so flat timing across a hierarchy does not apply.
Each figure that rests on the SRAM macros is an estimate, because the
``fakeram`` views have only one typical corner (0.7 V, 25 C) with a flat 218 ps
access time, and timing at SS and FF uses that view with a 10 percent derate.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Path
     - Budget
   * - offset update loop
     - one core cycle for the sum of the offset, the header length (4 or 6)
       and the product of the registered PRB count and PRB size
   * - macro read to bank register
     - 218 ps access plus 10 percent, then the 4:1 bank mux, about 0.5 ns
       (estimate)
   * - key table
     - 24-bit compare of 64 entries in one cycle, one-hot encode in the next
   * - tracker read to decision
     - macro read and bitmap bit select in one cycle (estimate)
   * - lane capture
     - data valid 520 ps either side of the edge at the pins, so 450 ps remain
       on the setup side after 70 ps of uncertainty and 512 ps on the hold side
       after 8 ps, for setup or hold time and the data-minus-clock arrival
   * - crossings
     - 0.8 ns, latency ignored
   * - ``eg_`` and ``sd_`` outputs
     - 1.0 - 0.45 - 0.03 = 0.52 ns from the mean clock arrival over the core
       clock's registers, which the constraints take as the reference, for the
       port register's offset from that mean, its clock-to-output, the port
       buffer and the wire, so the output registers are placed at their pins.
       The insertion itself is the top level's to balance.
   * - ``eg_ready`` and ``sd_ready``
     - 0.45 ns input delay from the same mean arrival, so 0.52 ns remain for
       the fanout to the output register enables
   * - ring ports
     - 9 ns input and output delay in a 20 ns period
   * - scan shift
     - 10 ns period, 3 ns input and output delay on ``scan_in`` and ``scan_out``

Clock tree buffers are LVT. Synthesis and repair choose SLVT cells where they
gain time, flops and clock gates among them, at most 25 percent of the cells.
Release 1.0 has 640 SLVT cells (0.9 percent), 8 of them flops and 10 clock
gates.

1.2 GHz speed grade
-------------------

The speed grade ``mataura_fhp_1200`` is the block's function with
``core_clk`` at 1.2 GHz, a period of 833 ps, for chips whose core PLL runs at
that rate. Its RTL is the block's, with AGE_PRESCALE resetting to 1,200
(Figures in core cycles). Every other target stays as above, and so do the
outline, the pins and their order. The lane clocks, ``ring_clk`` and the scan
shift mode are unchanged.

The figures below come from release 1.1's sign-off timing at 1.0 GHz (the
release 1.1 run) and from the grade's trial run, in which the release's
scripts synthesized, placed and built the clock trees at 833 ps (run record
Trial of the 1.2 GHz speed grade). The trial stops after the repair that
follows the clock tree, with estimated wires. Figures that rest on the macros
are estimates, as above. The grade's first layout, release 2.0 (run record
Layout of the 1.2 GHz grade, layout grade1200-3 and its sign-off
g1200-record), then measured each plan below; its figures close each
subsection.

Clock plan
~~~~~~~~~~

``core_clk`` keeps its uncertainty (30 ps setup, 8 ps hold), its 80 ps skew
and 350 ps insertion limits, and the tree of the release. The project's clock
report, which reads the arrivals with the derates, gave 215 to 277 ps of
insertion at SS in the trial against 231 to 291 ps in the release's clock
tree stage. The skew limit is 9.6 percent of the period at the grade. The 833
ps period is far above the ``fakeram`` minimum period of 157 ps, and the 417
ps high phase leaves the flops' minimum pulse width with wide room.

Core clock paths
~~~~~~~~~~~~~~~~

A register-to-register path at SS has 833 - 30 = 803 ps. The scan flop's
clock-to-output (about 94 ps for ``SDFHx2``) and setup (about 23 ps) leave 686
ps. Launch and capture clocks differ by 20 to 30 ps once the 5 percent derate
is applied to the part of the tree that they do not share (19 ps on the
release's offset update path, 27 and 29 ps on the two worst paths of the first
trial), so about 656 ps remain for logic and wire, read with the late derate.
That is 625 ps before the derate, against 784 ps at 1.0 GHz, 20 percent less.

A clock gate drives its flops directly, so its clock pin sits about 100 ps
earlier in the tree than the registers that feed its enable (108 ps from the
walker's ``base_word`` to the op queue's gate in the first trial). An enable
path therefore has about 580 ps for its logic. The trial had +44.7 ps there
(``job_start`` to a walker window gate).

In the trial, 193 core clock endpoints had less than 50 ps of setup slack, 174
of them in the emitter, and 2 less than 25 ps. The worst was +22.1 ps (page
table free count). In the grade's layout sign-off read +56.7 ps at SS, and
the flow timer +56.3 ps on extracted wires with no endpoint under 50 ps; the
enables had +60.6 ps.

Egress and descriptor ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The constraints count the port delays from the mean clock arrival over the
core clock's registers, which they take as a reference pin, so the insertion
itself is the top level's to balance. The 450 ps output delay leaves 833 - 450
= 383 ps, and 353 ps after the uncertainty, for the port register's offset
from that mean, its clock-to-output, the port buffer and the wire to the pin.
The output registers stand at their pins, and the release's worst output used
197 ps of that (``eg_valid``, slack +322.8 ps at 1.0 GHz), which leaves 156 ps
at the grade. The trial had +99.1 ps (``eg_valid``).

``eg_ready`` and ``sd_ready`` arrive 450 ps after the same mean arrival, so
353 ps remain for the input buffer, the fan-out to the emitter's enables and
the capture register's setup. This is the tightest port budget of the grade.
The release's worst ready path took 385 ps of that budget at 1.0 GHz
(``eg_ready`` to ``beats_sent``, slack +135.1 ps), so it would miss by 32 ps
at 833 ps. The trial, synthesized for the grade, had +27.8 ps on the same
path. In the grade's layout the ready fan-out had +58.0 ps (``sd_ready`` to
``sd_seq_id``), using 295.0 ps of the 353 ps, and the outputs +162.3 ps
(``eg_valid``), with the port registers at most 0.89 um from their pins.

Offset update
~~~~~~~~~~~~~

The architecture fixes the walker's next-section offset update to one core
cycle: the sum of the current offset, the header length and the product of the
registered PRB count and PRB size, with the compression flag. In releases 1.0
and 1.1 its worst path (``base_word`` to ``prb_size``) used 896 ps of the
1,000 ps with the uncertainty, so it needs 63 ps less at the grade, 7 percent
of that path. Of those 896 ps, 53 ps were two hold buffers on the ``prb_size``
input, which repair put on the data pin because another path into it was
short. The grade's repair must therefore put hold delay on the short branch
alone where a register's input is also critical for setup. In the trial the
update had +46.9 ps (``prb_size`` to ``section_start``), and the walker
window +67.5 ps, so the one-cycle update holds at 833 ps without a change of
architecture. In the grade's layout the ``prb_size`` inputs carry no hold
buffer on their worst setup paths (+87.4 ps and more), and the update has
+63.9 ps. The repair keeps its hold buffers off a path where they would cost
setup its margin, but it does not move them from a shared input onto the short
branch: 61 of the 1,377 worst paths under 100 ps of setup slack carry 63 hold
buffers, at most 68.4 ps on one path, and the least slack among them is +58.0
ps.

Macro paths
~~~~~~~~~~~

The ``fakeram`` views give a flat 218 ps access at their one typical corner,
240 ps with the 10 percent derate. Out of a buffer macro the read data passes
the 4:1 bank mux into the bank register, and out of a context macro it feeds
the tracker's decision. Into the macros the address, enable and write data
come from the walker's row writer, the emitter's read sequencer and the
tracker. Release 1.1 had +195.0 ps out of the macros and +166.7 ps into them
at 1.0 GHz, which leave +28 ps and -0.3 ps at 833 ps. The trial had +66.8 ps
out of them and +58.2 ps into them, and the grade's layout +106.3 ps and
+77.8 ps. These figures are estimates on the typical view.

Crossings and synchronizers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The crossings keep the specification's 0.8 ns maximum delay, and the lane
FIFO words keep their bound, since they stay still for at least two core
cycles (1.67 ns) after their pointer crosses. The core's Gray read pointer can
change every 833 ps, so a bound of 0.8 ns leaves 33 ps for the difference of
the launch clock arrivals of its bits before two successive values could be in
flight at one sampling edge. The pointer's flops are neighbours, so their
launch clocks differ by a few picoseconds, but the margin is a sixth of the
release's. The grade's layout is therefore to bound the crossings launched by
``core_clk`` at 0.7 ns, which leaves 133 ps. The grade's constraints set that
bound before they read the block's, which keep 0.8 ns for the block and the
derivative. The longest crossing into a synchronizer in release 1.1 took
157 ps, so the tighter bound leaves room; in the grade's layout the worst
crossing launched by ``core_clk`` has +523.2 ps against 0.7 ns.

A synchronizer's first stage has one core cycle less its path to the second
stage to resolve. Release 1.1's 30 core-side first stages had 828 to 880 ps
of setup slack into their second stage at SS, and the grade leaves 661 to 713
ps. The mean time between failures falls by a factor of exp(167 ps / tau),
and by 1.2 for the higher rate of samples, and the kit gives no resolution time
constant tau. The grade puts the two stages of each pair side by side and
clocks them from one leaf, so that at least 650 ps remain at SS and no skew
between them calls for hold buffers on the first stage's output. The grade's
layout has at least 676.5 ps into ``core_clk``, with the stages at most 2.21
um apart.

Lane skew and pairing
~~~~~~~~~~~~~~~~~~~~~

Two matching pointer changes on different lanes are seen at most 1.326 + 0.833
+ 0.02 = 2.18 ns apart, less than three core cycles (2.50 ns), and successive
changes on one lane at least 2.353 - 0.853 = 1.50 ns apart, more than one. The
fill levels of aligned lanes therefore still differ by at most one word, for
an internal skew below 2.50 - 0.853 = 1.65 ns. The pairing's four core edges,
taken modulo a lane period, leave no gap longer than one core cycle, and a
paired pop waits for the comparison of the fill levels that include its heads,
so both act on the spread of a lane one two-word frame away while
2.353 - s > 0.833 + 0.02 ns, that is for an internal skew s below 1.50 ns. Beyond the 1.176 ns at
the pins, the lanes' clock insertion differences at their write pointers, the
spread of the write pointer crossing delays and the core clock's spread at
their synchronizers then have 324 ps at the grade, against 157 ps at 1.0 GHz,
and took 52 ps in release 1.1. A lane's first words after a reset reach the
merge within six to eight core cycles, 5.0 to 6.7 ns, so still at most three
lane words are hidden from the merge.

Hold
~~~~

Hold does not depend on the period, but faster cells shorten the paths
through them. Release 1.1 had +12.4 ps at FF (scan data into a lane FIFO's
read index, from ``offsets_known``). The trial's repair met its 15 ps margin
at FF on every core clock endpoint, with 11,068 of them below 25 ps, as in
the release's clock tree stage (11,067). The grade repairs to 9 ps at every
stage and in both modes, derived from each stage's gap to sign-off (Power and
area recovery). Release 2.0, with the release's margins of 15 ps (5 ps in the
shift mode), read +14.6 ps at FF at sign-off.

IR drop
~~~~~~~

Static drop is linear in the currents on the same grid. In release 1.1 the
analysis saw 79.4 mW at TT: 22.4 mW of cell dynamic power, 1.4 mW of leakage,
28.4 mW of the macros' own switching and the limits' 27.2 mW added for the ten
macros. At the grade the limits add 32.6 mW, and the dynamic power of the
cells and macros grows with the clock by at most 1.2 times at the same
activity per cycle. Leakage grows with the SLVT share, and doubling it is a
safe allowance for the trial's 2.1 percent, since an SLVT cell leaks about 10
times as much as an LVT one. The total rises to about 26.9 + 2.8 + 34.1 +
32.6 = 96.4 mW, 1.21 times, and release 1.1's drop of 1.98 percent (VDD) and
2.02 percent (VSS) becomes about 2.40 and 2.45 percent, 15.4 mV, within the 3
percent limit (18.9 mV). This was an estimate. The grade's own analysis, with
the macros' power scaled by its limits, read 93.7 mW and 2.38 percent on VDD (16.6 mV) and 2.42 percent on VSS (17.0 mV), still an estimate as far
as the macros' power is.

Threshold voltages
~~~~~~~~~~~~~~~~~~

LVT is the default. Synthesis and repair take SLVT cells only where they gain
time, flops and clock gates among them, and at most 25 percent of the cells
may be SLVT, which the cell check of the own checks fails above. The trial had
1,263 SLVT cells after synthesis, 2.9 percent after placement and 1,442 of
69,679 (2.1 percent) after the clock tree and its repair, against 0.9 percent
in release 1.1. Of those, 407 were flops (393 of them the emitter's port and
ready registers) and 10 were clock gates of the walker and the merge, the
rest logic of the emitter, walker, page table, tracker and register file. The
clock tree buffers, the lane capture rows and their trees, the synchronizers
and the hold buffers that repair inserts stay LVT. An SLVT clock gate changes
its branch's insertion between SS and FF differently from the LVT tree, which
the clock checks of both corners read. The grade's layout has 1,284 SLVT cells
of 72,306 (1.8 percent): 402 flops, 10 clock gates and 872 logic cells, and
none among the 493 clock tree buffers, 288 lane capture flops, 166
synchronizer flops and 9,486 hold buffers. Release 2.1 has 3,287 of 59,709
(5.5 percent): 192 flops, 193 of its 533 clock gates and 2,902 logic cells,
and again none among the 709 clock tree buffers, the lane capture flops, the
synchronizer flops and the 1,951 hold buffers.

Figures in core cycles
~~~~~~~~~~~~~~~~~~~~~~

The function counts core cycles, so its times shrink at the grade.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.0 GHz
     - 1.2 GHz
   * - lane bytes per core cycle
     - 13.6
     - 11.3
   * - shortest section, one-fragment message and other fragment at line
       rate (bytes)
     - 28, 44, 68
     - 23, 36, 60 (the interface keeps 28, 44, 68)
   * - planned latency (stages above)
     - 20.4 ns
     - 17.4 ns
   * - latency measured by the bench's latency run, default seed
     - 18.2 ns
     - 15.6 ns
   * - core stall absorbed by 12 FIFO entries
     - 14 to 16 core cycles
     - about 17 to 20 core cycles
   * - scrubber sweep (4,096 core cycles)
     - 4.10 us
     - 3.41 us
   * - context timeout with the reset values
     - about 256 us
     - about 256 us
   * - minimum length of ``core_rst_n`` and ``rx_rstN_n``
     - 9.41 ns, 10 ``core_clk``
     - 9.41 ns, 12 ``core_clk``
   * - minimum length of ``ring_rst_n``
     - 80 ns, 80 ``core_clk``
     - 80 ns, 97 ``core_clk``

The context timeout counts AGE_PRESCALE core cycles for each age count, so
the same register values free a context after 0.83 times the time at the
grade. To keep a timeout in microseconds, software writes AGE_PRESCALE 1.2
times larger. The grade's RTL therefore resets AGE_PRESCALE to 1,200 (0x04B0)
instead of 1,000 (0x03E8), so that with the reset values an age count lasts
1 us at either clock rate (interface document, Timeout).

Power and area recovery
-----------------------

Release 2.1 re-implements the 1.2 GHz grade with the function, outline, pins,
pin order and targets of release 2.0, and with less cell power and area. It
also carries spare cells for later metal-only changes. The base is release
2.0's sign-off in its release run (run record Release 2.0), at the bench's
workload activity at TT. The grade is laid out with the measures adopted
here.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Release 2.0
     - Release 2.1 target
   * - cell power (``power_mw`` less ``macro_power_mw``)
     - 27.27 mW
     - at most 25.91 mW, 95 percent
   * - cell area (``cell_area_um2``)
     - 10,498.2 um2
     - at most 10,183 um2, 97 percent
   * - hold buffers (own cell check)
     - 9,486
     - at most 4,743, half
   * - every other target of the grade
     - met
     - met, none traded for power

Spare cells count in all three. The first two are goals of the grade's sign-off
configuration, and the own cell check fails above the third.

Where release 2.0 spends
~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's power analysis gives each instance's internal, switching and
leakage power. ``grade1200/power_groups.py`` sums them by group, and takes the
cells that drive the DEF's clock nets as the clock tree.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 14 14 16

   * - Group (release 2.0)
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
     - Cells
   * - clock tree buffers
     - 2.109
     - 4.760
     - 0.002
     - 6.871
     - 493
   * - clock gates
     - 0.051
     - 0.031
     - 0.001
     - 0.084
     - 60
   * - registers
     - 16.923
     - 0.520
     - 0.054
     - 17.497
     - 16,246
   * - hold buffers
     - 0.099
     - 0.086
     - 0.003
     - 0.188
     - 9,486
   * - other logic
     - 0.559
     - 2.040
     - 0.036
     - 2.635
     - 46,021
   * - cells
     - 19.741
     - 7.437
     - 0.096
     - 27.274
     - 72,306

The registers take 64 percent of the cells' power, nearly all of it internal
power of their clock pins, which toggle in every cycle whether or not the
register loads. Only the lane FIFO entries and a few walker and merge
registers sit behind clock gates. Leakage is 0.4 percent at TT, so threshold
swaps save little at the power corner.

``grade1200/hold_buffers.py`` follows each hold buffer to the pins at the end
of its chain of hold buffers, and takes its stage from the first stage
database that holds it.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Endpoints (release 2.0)
     - Clock tree stage
     - Global route
     - Routed
     - Total
   * - scan inputs
     - 6,282
     - 526
     - 1,752
     - 8,560
   * - lane FIFO entries
     - 18
     - 110
     - 4
     - 132
   * - synchronizers
     - 2
     - 1
     - 6
     - 9
   * - macro pins
     - 74
     - 6
     - 43
     - 123
   * - other registers
     - 95
     - 74
     - 127
     - 296
   * - through logic
     - 36
     - 221
     - 109
     - 366
   * - all
     - 6,507
     - 938
     - 2,041
     - 9,486

The routed column holds both the functional repair and the shift repair (22
buffers). After the clock tree stage only 209 endpoints missed hold at FF, but
the 15 ps margin padded thousands more. Nine in ten hold buffers serve a scan
input, on a path from one flop's output to the next flop of its chain with no
logic between. The chains are stitched by place before the clock trees exist,
so neighbours in a chain hang on different leaves and the path sees the skew
between them.

Measures
~~~~~~~~

Each measure was judged on the layout through routing (the trial runs of the
run record Power and area recovery) before it was adopted. The figures of each
come from those runs.

Scan chains in leaf order. Once the trees are built, each chain keeps its
flops but takes them leaf by leaf (``SCAN_ORDER_BY_LEAF``), the leaves in the
order in which the chain first meets them, with the chain's first and last
flop in place at the port buffers. The leaf changes along the chains fell from
10,556 to 1,403, and the hold buffers on scan inputs from 4,981 to 266 with
4 ps margins. Only scan input wires move, and the shift mode has a 10 ns
period, so shift setup keeps nanoseconds of slack. A leaf's flops are gathered
wherever the chain meets the leaf, so some hops of a chain grow longer, on the
flops' functional output nets. The chains keep their members, lengths and end
flops, which the scan shift check reads.

Hold margin from the stages' gap to sign-off. On release 2.0's layout each
endpoint's FF hold slack in the functional mode was read by the clock tree
stage's placement estimate, by the routed repair's extraction and by sign-off's
parasitics with the same timer (``make grade1200-hold-gap``, 32,130 endpoints
under 60 ps).

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Endpoints
     - Clock tree estimate less sign-off, worst near the margin (release 2.0)
     - Routed extraction less sign-off, worst near the margin (release 2.0)
     - Routed extraction less sign-off, worst of all (release 2.0)
     - Routed extraction less sign-off, worst of all (grade21-3)
   * - scan inputs
     - 16.9 ps
     - 2.5 ps
     - 3.0 ps
     - 4.6 ps
   * - other registers
     - 9.3 ps
     - 2.4 ps
     - 4.5 ps
     - 6.1 ps
   * - synchronizers
     - 2.0 ps
     - 1.3 ps
     - 1.8 ps
     - 1.5 ps
   * - macro pins
     - 36.0 ps
     - 2.9 ps
     - 6.9 ps
     - 8.7 ps

Near the margin means within 25 ps at sign-off (11,738, 1,675, 70 and 76
endpoints on release 2.0). The gap belongs to an endpoint's wires and not to
its slack: a buffer macro's write data pin read 39.6 ps in the routed repair
and 32.8 ps at sign-off, and had it been repaired to a margin of 4 ps it would
have failed by 2.9 ps. An endpoint that the routed repair leaves alone ends at
its routed slack less its gap, so the routed repair's margin must cover the
largest gap of any endpoint. That was 6.9 ps on release 2.0's layout, and a
layout with 7 ps margins (grade21-3, the same measurement on its own sign-off)
read 8.7 ps, again at a buffer macro's write data pin, with 64 endpoints over 6
ps. The margin is therefore 9 ps. The earlier estimates err by far more at
some endpoints, but by 0.4 ps at the median near the margin, so the clock tree
and global route repairs aim at the same 9 ps, and what their estimates miss
is mended after routing, where the clocks and wires are real. The shift repair
reads the same wires and takes 9 ps too. The clock tree stage's table holds
only endpoints under 60 ps at that stage, so 17 macro pins that it read higher
are not in its column. The repair tool itself pads, within a small area
allowance, endpoints that meet hold narrowly, and the hold uncertainty of 8 ps
stays in the constraints. The release keeps 15 ps (5 ps in shift). With 9 ps
the layout has 1,951 hold buffers, against 1,835 with 4 ps.

Clock gates from synthesis. Synthesis turns the enables of register sets of
16 bits or more into ICG gates (``SYNTH_CLOCK_GATE_BITS``): 473 gates for
6,576 bits, among them the tracker's key table and queue, the emitter's egress
queue and descriptor fields and the page table's owners. The enable
multiplexers go, and the synthesized cells fall from 57,252 to 50,769. The
registers' power fell from 17.5 to 9.3 mW. The gate's enable is timed at the
gate, and the tree builder balances the gated branches. A synthesized gate has
its test enable tied low, so the floorplan stage joins it to ``scan_en``, as
the design's own gates are, and every flop shifts. Equivalence with the
grade's RTL is proved with ``scan_en`` held at 0.

Synthesis judges an enable late on ideal clocks, so it kept no multiplexer.
Two budgets change with the gates. ``eg_ready`` now reaches 72 gate enables
and ``sd_ready`` 16, and a gate's clock pin sees the clock about 100 ps before
its registers do, so of the 353 ps that the ready fan-out has to a register,
about 250 ps less the gate's setup remain to a gate. The offset update's
``prb_count`` and ``prb_size`` registers sit behind gates too, so the update
loop's enable reaches a gate within the same cycle. Both are timed at the
gate's enable pin in both modes and corners.

The gated branches end later than the free ones, so the core clock's spread
at SS grows from 55.7 ps to about 70 ps of the 80 ps allowed, and its insertion
stays under 300 ps of the 350 ps allowed.

Spare cells. They are described below. They add 630 cells of 56.4 um2 and
about 0.07 mW, the flops' clock pins.

The recovery leaves the utilisation in the frozen outline at 52.4 percent,
taps included, and the own cell check holds it within two points of 54
percent, so about 170 um2 less cell area would fail that check.

The measures change no RTL. Of the banks that still take the clock in every
cycle, the page table's fields fall under the 16 bit rule, while the register file's
event counters and the reassembly buffer's read data register load in every
cycle without an enable, which only an RTL change would give them (run record
Power and area recovery, RTL findings).

Not adopted. Two measures were tried and failed, and are kept out:

* Power recovery on paths with slack (``repair_timing -recover_power`` after
  the global route repair). With a 25 ps margin it changed no cell, since the
  worst path had 16 ps. With 10 ps it resized 2,785 cells and rebuilt 106
  cones of logic, for 0.08 mW (0.4 percent) and 23 um2, and took 18 ps of the
  routed setup slack.
* LVT clock gates in the tree. The tree builder sizes the gates by their loads
  and chose SLVT for 84 of the 533, which draw two to five times the power of
  LVT gates of the same size. Barred from SLVT, it built a tree whose buffers
  drew 0.50 mW more, so the cells drew 19.37 mW against 18.95 mW.

The clock tree's buffers stay as the builder sizes them for their loads; their
power fell from 6.87 to 5.82 mW as the gates stop the branches below them.

Why timing still holds. The recovery changes no path's logic but the enables
behind the new gates and the scan inputs. Setup is repaired as before, the
clock gate enables have their own budget (about 580 ps, above), port paths and
synchronizers keep their constraints, and no cell is downsized for power. The
expected result, from the trial with all adopted measures and 4 ps margins
(recovery-7), was 18.95 mW of cell power (69 percent), 9,737 um2 of cell area
(93 percent) and 1,835 hold buffers (19 percent), with the routed repair's
setup at +34.9 ps at SS and hold at +8.4 ps at FF, and the core clock's
insertion at 192 to 260 ps at SS. Release 2.1's layout with 9 ps margins
(grade21-4) read at sign-off (g21-record-2) 18.93 mW of cell power (69
percent), 9,677.9 um2 (92 percent) and 1,951 hold buffers (21 percent), setup
+42.1 ps at SS on the ready fan-out (``sd_ready``), hold +9.3 ps at FF into a
buffer macro's write data, 224 to 294 ps of insertion and 70.1 ps of spread at
SS, and 1.60 percent of IR drop.

Spare cells
~~~~~~~~~~~

Spare cells stand in groups for later metal-only changes (``SPARE_CELLS``,
``flow/spares.tcl``). Groups stand on a grid of 36 by 30 um over the core,
except within 4 um of a macro (its 2 um halo and 2 um more), in the 6 um pin
escape band, and where fewer than 50 registers stand in the 30 um square
around the point after the first placement, as in the banks' pin channels.
That gives 21 groups. Six more stand among the cells of each of the walker,
tracker, merge and emitter, where changes are most likely: the unit's cells
are sorted west to east, cut into six slices of equal count, and a group
stands at the median of each slice, which gives 24. Each of the 45 groups
holds 14 cells of 1.25 um2 in all, put in as one row:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Cell
     - Count
     - Inputs
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - none; they tie the group's inputs
   * - ``INVx2``
     - 2
     - low
   * - ``NAND2xp5``, ``NOR2xp33``
     - 2 each
     - low
   * - ``AO21x1`` (and-or), ``OA21x2`` (or-and)
     - 1 each
     - low
   * - ``AO22x1`` and ``INVx1`` (multiplexer)
     - 1 each
     - low
   * - ``BUFx2``
     - 1
     - low
   * - ``DFFASRHQNx1``
     - 1
     - data low, set and reset high, clock ``core_clk``

The kit has no multiplexer cell, so a group's multiplexer is the and-or gate
with its own inverter for the select. Outputs stay open. The gates and ties
are dont_touch. The flop is left free, so the tree builder clocks it like any
register, and it is not in a scan chain, since no scan flop of the kit has a
reset. The groups are put in after the first global placement and held while
the second one places the logic around them, since put in before legalisation
they pushed the walker's logic aside and took 17 ps of setup slack.
Legalisation then spreads a group over up to five rows. Their supply pins join
the rails like any cell's. A spare flop far from other registers can take a
clock leaf buffer of its own, which is why grid points without registers
around them get no group.

Metal-only changes
------------------

A metal-only change alters the function of a released layout through its spare
cells (Spare cells, above) and keeps its base layers. Release 2.2 is such a
change, ECO 2 on release 2.1, after which AGE_PRESCALE resets to 1,200 as it
does in the grade's RTL. The release notes describe it (Release 2.2), and this
section at the commit of release 3.0 (ed49a31) gives the rules that it
followed for spares, function, masks and checks.

Floorplan
---------

Outline
~~~~~~~

The cell area is estimated at 50,000 cells of about 0.16 um2 after scan, clock
tree and repair, 8,000 um2. The macros take 8 x 16.72 x 84.0 + 2 x 16.72 x
42.0 = 12,640 um2. At 54 percent utilization the core is (8,000 + 12,640) /
0.54 = 38,200 um2, and at 2.2 to 1 that is about 290 x 132 um, long side
south. The outline is recomputed from the cell area of the first placement.

Macros
~~~~~~

The eight buffer macros stand in one row against the north edge, flush with
the east edge of the core. Their pins are all on the west face on M4, so the
two macros of a bank are mirrored to face one common pin channel, and
neighbouring banks abut on their pinless faces. With channels of 14 um, the
row is 8 x 16.72 + 4 x 14 = 189.8 um long and spans x = 100 to 290 um. A
channel of 14 um holds 311 rows of 10 um between the halos, each with a tap at
both ends (narrower rows beside a macro get none), and a narrower channel must
hold no cells. The macros are 84 um tall,
so with a 2 um halo the logic band below them is about 46 um high. Signals
cross the macros on M5 to M7, above their M4 obstructions.

The two context macros are stacked at the north-west corner (16.72 x 84 um),
mirrored so that their pins face east toward the tracker and page table,
which sit between them and the buffer row. The register file and ring node
are placed there too, near the ring pins.

Logic and pins
~~~~~~~~~~~~~~

The south edge holds all wide ports, 690 pins in all, with 4 x 74 for the
lanes (72 bits, clock and reset), 278 for ``eg_`` and 116 for ``sd_``. Over 290 um
that is a pitch of 0.42 um on M5, about nine tracks of 0.048 um per pin. The order is
given in the integration notes. All other ports are on the north edge.

Each lane's 72 capture flops are placed by script in a row within a few
microns of their pins. The lane clock pin sits in the middle of its 31 um
group, so no capture flop is more than 36 pins (15 um) from it. The lane FIFOs
sit directly north of their pins, the merge and walker between the lanes and
the bank channels, and the emitter between the channels and the ``eg_`` and
``sd_`` pins, whose output registers are placed at the pins. A band along the
south edge is kept at low placement density so that the port wires can escape,
the macros get halos and the bank channels soft blockages.

Clock trees
-----------

``core_clk`` enters at the middle of the north edge. Its trunk runs south
across the macro row on M7 and branches in the logic band, and the macro clock
pins hang on the register tree. The farthest sink is about 145 + 132 = 277 um
from the pin. The targets at the slow corner are an insertion delay of at most
350 ps and a skew of at most 80 ps, macro clock pins included. The planned
split is 90 ps for the trunk, 130 ps for the branches in the band and 100 ps
for the leaf buffers and clock gates, 320 ps in all, and it is checked on the
first placement. Clock gates drive their flops directly.

Each ``rx_fclkN`` tree is local to its lane, with an insertion delay of at most
150 ps at each lane register. At the capture flops the data-minus-clock
arrival spreads by at most 60 ps within a lane at each corner, so the capture
row gets a balanced tree of one or two levels and the data inputs get the same
input buffering as the clock. ``ring_clk`` drives a small local tree at the
north-west.

Clock gates (ICG behind ``clock_gate``) gate wide registers that load in less
than half of the cycles, first the FIFO entries and the walker stage registers.

Power grid
----------

Signals route on M1 to M7, and M8 and M9 carry power. The grid has M1 and M2
rails, sparse M5 and M6 straps for the rail vias (10.8 and 21.6 um pitch), M7
straps every 25 um, and the main mesh of 1.6 um straps on M8 every 6.25 um and
on M9 every 12.5 um. Each macro has its own M5 straps every 2.4 um and M6 straps
every 4.8 um over its M4 supply stripes, joined to the M7 straps, because the
core's M5 straps alone reached a macro through one or two thin straps, and the
drop there was the largest of the block. The supplies enter through assumed
flip-chip bumps 50 um apart per rail, the two rails alternating every 25 um,
which puts 6 x 3 = 18 bumps on each rail over the die. Sign-off takes them as
source points along the M9 straps under each 16 um pad. ``flow/bump_sources.tcl``
writes the points from the floorplan, and ``make check-bumps`` fails when the
list in the sign-off configuration differs from them.

Static IR drop is limited to 3 percent per rail, 18.9 mV at 0.63 V. The block
has one level, so the whole limit is its own. The IR analysis assumes 3.0 mW
for each ``fakeram_256x128`` and 1.6 mW for each ``fakeram_256x64``, 27.2 mW
for the ten macros (43 mA at 0.63 V). The cell power comes from the activity of
the testbench's workload run (79.3 mW in all at TT in whole sign-off 4, of
which 55.6 mW in the macros, an estimate). The drop read 2.33 percent, 16.3 mV,
in that run. The budget is split evenly
between the M8 and M9 mesh, the straps and vias down to M2, and the rails, 6.3
mV each.

Derivative with 256x256 buffer macros
-------------------------------------

The derivative is the block for chips that take it in the block's place, with
each bank of the reassembly buffer one ``fakeram7_256x256`` (33.25 x 84.0 um)
in place of two ``fakeram_256x128`` (16.72 x 84.0 um), so that it has six
macros. The function, the 1.0 GHz targets, the outline and the pins are the
block's, and AGE_PRESCALE resets to 1,000. Its sign-off level is
``mataura_fhp_256x256``, with the locked limits of the specification's targets,
the outline as a goal and 6.0 mW for each 256x256 macro in the IR analysis.
Its RTL is the block's with a patch for the buffer banks. It uses the
practice of release 2.1: synthesis clock gates on enables of 16 bits or more,
scan chains in clock leaf order, and spare cell groups.

Buffer bank
~~~~~~~~~~~

Each bank stands behind its own wrapper, ``sram_256x256``, with a 256-bit write
and read word, in place of the release's two ``sram_256x128`` wrappers, which
took bits 127:0 and 255:128 of the same word at the same address and enable.
The bank's address, enable, write and data registers, the read register, the
4:1 bank mux and the rotators are unchanged, so the buffer's pipeline and every
port are the block's. One access of a bank enables one macro instead of two.
The typical view gives the 256x256 macro the 256x128's clock-to-output, setup
and energy per access, so the macro paths keep their budgets (Macro paths). The
make variable ``BUFFER_MACRO`` selects the macro for the libraries and the
layout scripts. It defaults to the block's macro, and the derivative's RTL is a
copy of the block's with a patch for the bank, so the block's netlist and
layout do not depend on the derivative.

Derivative floorplan
~~~~~~~~~~~~~~~~~~~~

The four buffer macros keep the release's row against the north edge, flush
with the east edge of the core, with bank 3 at the east end and bank 0 at the
west. A 256x256 macro has all 523 signal pins on its west face, on M4 every
0.144 um from y = 0.048 to 83.74 um: the read data at the bottom (0.05 to 36.8
um), the write data above it (39.7 to 76.5 um) and the address, enables and
clock at the top. Two banks mirrored onto one channel, as in the release,
would put 1,046 pins on one channel. Each macro therefore stands unmirrored
(R0) with a pin channel of its own to its west, and neighbouring banks face
each other's pinless east face across that channel. The read data leaves at
the bottom of the channel toward the bank mux and the emitter, which lie in the
logic band below the row, and the write data comes up the channel from the
walker's row writer behind the rotators in the same band.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - Macro
     - x (um)
     - Orientation
     - Pin channel to the west
   * - bank 3
     - 274.77
     - R0
     - 255.85 to 274.77 um
   * - bank 2
     - 222.60
     - R0
     - 203.69 to 222.60 um
   * - bank 1
     - 170.44
     - R0
     - 151.52 to 170.44 um
   * - bank 0
     - 118.27
     - R0
     - 99.36 to 118.27 um, open to the logic band
   * - context macros
     - 1.08
     - MY
     - stacked at the north-west corner as in the release

Every net of a macro pin leaves on M4, on the pin's own track (one M4 track in
three carries a pin), and turns south on M3 or M5 in the channel, or on M5 and
M7 over the macros, above their M4 obstructions. Each of the 523 nets crosses
the bottom edge of the row, so a bank needs 523 vertical tracks between its
pins and the logic band. An 18.90 um channel (350 sites) offers 525 M3 tracks
at 0.036 um, 393 on M5 at 0.048 um and 295 on M7 at 0.064 um, about 1,180
after the core's M5 and M7 straps (one or two M5 pairs and one M7 pair in a
channel), so its own pins take 44 percent, or 60 percent of what the global
router offers after its 0.25 adjustment on M3, M5 and M7. The
release's 14.04 um channels carried 534 pins on about 880 tracks, 61 percent.
Over each macro there are about 560 free M5 tracks and 425 free M7 tracks
after the macro straps (Power grid, below), which the nets of both
neighbouring channels share. Across the whole row, 2,092 buffer nets meet
about 8,400 vertical tracks, as in the release, since the macro area (133.0
against 133.8 um wide) and the pin count are the same. With channels of 18.90
um the row runs from 99.4 to 308.0 um, 18.7 um further west than the release's
(118.1 um), so the logic between the context macros and the row is 79.6 um
wide instead of 96.3 um. The placeable area falls from about 24,900 to 23,300
um2, 6.5 percent, which release 2.1's 9,811 um2 of cells would fill to 42
percent against a placement density of 0.50.

The macros keep the 2 um halo. A channel holds 311 rows of 14.9 um (276
sites), and each row segment gets an end tap on both sides, within the 25 um
tap distance.
Soft blockages over the channels keep the global placer out and leave them to
the hold buffers at the macro inputs, the clock drivers and repair. Each macro
clock pin gets a driver at the top of its channel (Clock trees).

The power grid is the release's. The macro grid's M5 straps every 2.4 um, M6
every 4.8 um and M7 every 8.0 um cover each 256x256 macro with four M7 pairs,
where a 256x128 macro had two, so the limits' 6.0 mW a macro puts on each strap
the current that 3.0 mW put there in the release, and the limits' macro power
stays at 4 x 6.0 + 2 x 1.6 = 27.2 mW. The kit's typical view gives the 256x256
macro the 256x128's energy per clock edge and per access (1.345 pJ a clock
edge, 2.69 mW at 1.0 GHz), so the analysis counts four clocked buffer macros
instead of eight, about 11 mW less than release 1.1, and each macro strap sees
about 24 percent less current than in the release. The derivative's drop is
therefore optimistic for a real 256x256 macro. Adding the 11 mW back to release
1.1's analysis on the same grid scales its 2.33 percent to about 2.65 percent,
within the 3 percent limit.

Derivative margins
~~~~~~~~~~~~~~~~~~

The derivative's margins are set on its own layout. The hold margin covers the
largest gap between the routed repair's slack and sign-off's at any endpoint
(Power and area recovery). With the release's 15 ps the first layout showed
5.3 ps, and the grade's gap grew by 1.8 ps when its margins were lowered, so
every repair of the derivative takes 8 ps. On the adopted layout the gap was
5.7 ps and sign-off read +9.8 ps at FF, with 1,867 hold buffers against 5,710
at 15 ps. The other margins stay the release's and were read on the same
layout: a setup margin of 0 left +113.5 ps at SS, the tree builder's skew of
40 ps gave a core clock spread of 66.8 ps against the 80 ps target, and a
placement density of 0.50 left no gcell above what detailed routing can fill
(98 percent at the tightest). Each figure is from the run record Derivative
with 256x256 buffer macros.

Protocol models
---------------

The message protocol (fragments, contexts, pages and release) and the
tracker's read-modify-write pipeline are modelled in Murphi at the smallest
size at which requests collide, and ``make model`` runs them. Both pass with
the drain property proved (27,028 and 108,816 states with the key table and
the reserve on every page). ``make model`` also runs the lane pairing model of
the merge, which passes with 14,348 states. The tracker's pipeline schedule,
the bypasses and compares it needs, the decisions the models required, what
each model leaves out and the counterexamples written as bench tests are given
in the protocol model document.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Figure
     - Target
     - Measured
   * - line rate (workload run)
     - 100 percent
     - 100.00 percent (bench workload run, seeds 1 to 3)
   * - latency (latency run)
     - 24 ns
     - 18.2 to 20.2 ns (bench latency run, seeds 1 to 3)
   * - lane FIFO depth
     - 6 to 12
     - 12
   * - cell count
     - about 50,000
     - 57,139 synthesised, 74,323 routed with taps, scan, trees and repair
       (release 1.0, after the key table, the lane frame count, the lane's
       running flag and the lane's reset check after a core reset; 47,966
       before)
   * - outline at RTL freeze
     - 54 percent utilisation
     - die 309.096 x 141.750 um, 43,814 um2 (routed-3), held in release 1.0
       at 54.8 percent
