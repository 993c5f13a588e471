Interface
=========

``mataura_fhp`` receives the eCPRI payload of each Ethernet frame from the MAC
over four lanes, parses the eCPRI U-plane messages in it, reassembles messages
that arrive in fragments and sends each section to the radio datapath as one
descriptor on the ``sd_`` port and its PRB data on the ``eg_`` port.
Configuration and event counters are reached over the chip's register ring.
This document specifies what is seen at the ports and registers. Sizes, budgets
and their derivations are in the specification, and the units behind the ports
in the microarchitecture document.

Ports
-----

N is the lane number, 0 to 3. Inputs on a clock are sampled on its rising
edge, and outputs on a clock change only after its rising edge.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz (1.2 GHz on the ``mataura_fhp_1200`` grade)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``rx_fclkN``
     - in
     - 1
     -
     - lane N forwarded clock, 425 MHz
   * - ``rx_rstN_n``
     - in
     - 1
     - async
     - lane N reset, active low
   * - ``rx_dataN``
     - in
     - 64
     - ``rx_fclkN``
     - lane N payload bytes
   * - ``rx_ctrlN``
     - in
     - 8
     - ``rx_fclkN``
     - lane N control (valid, start and end of frame, error, byte count)
   * - ``eg_valid``
     - out
     - 1
     - ``core_clk``
     - a beat of PRB data is offered
   * - ``eg_ready``
     - in
     - 1
     - ``core_clk``
     - the receiver takes the beat
   * - ``eg_data``
     - out
     - 256
     - ``core_clk``
     - PRB data, byte i in bits 8i+7 to 8i
   * - ``eg_first``
     - out
     - 1
     - ``core_clk``
     - first beat of a section
   * - ``eg_last``
     - out
     - 1
     - ``core_clk``
     - last beat of a section
   * - ``eg_bytes``
     - out
     - 6
     - ``core_clk``
     - valid bytes in the beat, 1 to 32
   * - ``eg_section``
     - out
     - 12
     - ``core_clk``
     - section ID of the beat
   * - ``sd_valid``
     - out
     - 1
     - ``core_clk``
     - a section descriptor is offered
   * - ``sd_ready``
     - in
     - 1
     - ``core_clk``
     - the receiver takes the descriptor
   * - ``sd_*`` fields
     - out
     - 114
     - ``core_clk``
     - descriptor fields, listed under Section descriptor
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 50 MHz
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring node reset, active low
   * - ``ring_in_valid``, ``ring_in_write``, ``ring_in_done``, ``ring_in_error``
     - in
     - 1 each
     - ``ring_clk``
     - packet from the previous ring node
   * - ``ring_in_addr``
     - in
     - 16
     - ``ring_clk``
     - node ID in bits 15:10, register word index in bits 9:0
   * - ``ring_in_data``
     - in
     - 32
     - ``ring_clk``
     - write data, or read data of a packet already answered
   * - ``ring_out_valid``, ``ring_out_write``, ``ring_out_done``, ``ring_out_error``
     - out
     - 1 each
     - ``ring_clk``
     - packet to the next ring node
   * - ``ring_out_addr``
     - out
     - 16
     - ``ring_clk``
     -
   * - ``ring_out_data``
     - out
     - 32
     - ``ring_clk``
     -
   * - ``ring_node_id``
     - in
     - 6
     - static
     - this node's ring address, tied at the SoC top level
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - ``SCAN_CHAINS``
     - chain clock
     - scan chain inputs
   * - ``scan_out``
     - out
     - ``SCAN_CHAINS``
     - chain clock
     - scan chain outputs

``SCAN_CHAINS`` is 26, so that the core's flops fit in chains of at most 600.
Chains 0 to 3 are
clocked by ``rx_fclk0`` to ``rx_fclk3``, chain 4 by ``ring_clk`` and the others
by ``core_clk``. The chains are stitched in the layout, so the RTL leaves
``scan_in`` unread and drives ``scan_out`` low.

Ingress lanes
-------------

Lane words
~~~~~~~~~~

A frame is striped across the four lanes, 32 bytes per lane clock. Byte ``b``
of lane ``N`` in word ``w`` of a frame is byte ``32 w + 8 N + b`` of the frame
and is carried on ``rx_dataN[8b+7:8b]``. The four lanes run at one frequency
from one source, and the words of one frame position must be presented within
half a lane period of each other at the pins. The MAC never stalls, so a frame
is normally sent on consecutive lane clocks.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - ``rx_ctrlN`` bits
     - Name
     - Meaning
   * - 0
     - valid
     - the word belongs to a frame
   * - 1
     - sof
     - first word of a frame
   * - 2
     - eof
     - last word of a frame
   * - 3
     - error
     - the MAC found an error in this word
   * - 7:4
     - count
     - payload bytes in this lane word, 0 to 8

Words with valid low are discarded at the lane and take no FIFO entry, so idle
cycles between frames, or inside one, have no effect. In each word of a frame
the four lanes carry the same valid, sof and eof. The count is 8 on all lanes
except in the last word, where the lanes fill in order from lane 0, a partly
filled lane is followed only by lanes with count 0, and lane 0 carries at least
one byte. The frame length is therefore 32 times the number of full words plus
the four counts of the last word. The frame length has no upper limit.

Merge and resynchronization
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane writes its words into its own FIFO, and the merge pops one word from
all four FIFOs together. While the lanes are paired, each popped set of words
is checked. Lanes that disagree on valid, sof or eof, a count outside the rule
above, or four FIFO fill levels that spread by two or more words are a lane
disagreement. A disagreement marks the frame in progress bad and starts
resynchronization. An error bit on any lane marks the frame bad without
resynchronization.

During resynchronization the merge pairs no lanes until a frame of two words or
more stands at the head of all four FIFOs. In every core cycle each lane
discards its head word when any of these holds:

* the lane drops words after an overflow (see below), whatever the word,
* the word is not a sof word,
* the lane's fill level is two or more words above that of another lane, an
  empty lane counting as zero,
* any lane's fill level is 8 words or more,
* all four heads are sof words and the rule for start words below discards it.

When all four heads are sof words of one-word frames, all four are discarded,
because the fill levels cannot tell aligned lanes from lanes one such frame
apart. When only some of the four sof heads are one-word frames, those lanes
discard their heads, and when the four sof heads are frames of two words or
more that disagree as above, all four discard. The lanes are paired from the
frame at their heads when, at four consecutive core edges with the same heads,
all four heads are sof words without eof that agree as above, the fill levels
are within one word of each other, and no lane is in reset or drops words after
an overflow. Lanes that are one frame of two or more words apart differ by two
words or more in fill level at least once in every lane period, so four edges
tell them from aligned lanes. The merge discards up to one word per core cycle
on each lane, faster than the lanes fill, so no FIFO overflows during
resynchronization while the walker accepts words.

Frames discarded during resynchronization are not counted in FRAMES,
FRAMES_DROPPED or RESYNCS. This includes a frame whose start word the lanes
disagree on while they resynchronize, in control bits or fill levels, so that
some lanes discard their start word and the others discard it or the words
after it. Such a frame is lost whole. A start word that paired lanes disagree
on also loses its frame whole. It starts resynchronization, which RESYNCS
counts, but the frame is counted neither in FRAMES nor in FRAMES_DROPPED.

No word of one frame is ever delivered together with a word of another frame on
another lane, after a reset as after a disagreement or an overflow, unless a
lane clock stops outside a reset (see below). What the
pairing costs in lost frames is bounded as follows, where a frame counts as
presented correctly when it is presented whole on all four lanes by the rules
under Lane words, with its words no more than half a lane period apart.

* After a core reset or a reset of any lane, every frame that starts before the
  lanes are paired is lost, one-word frames among them. The lanes are paired
  at the first or the second frame of two words or more that is presented
  correctly and whose start word is presented on each lane after that lane
  accepts words again (see Resets), provided that every frame from that one
  on is presented correctly until the lanes are paired and that the walker
  accepts words meanwhile.
* Without a reset, after any sequence of disagreeing words, missing or extra
  sof words and overflows, the lanes are paired again at the first or the
  second frame of two words or more that is presented correctly after the last
  such word and after every lane that overflowed has drained, under the same
  proviso.
* While only one-word frames are presented, lanes that are resynchronizing are
  not paired, and every such frame is lost.

A lane that finds its FIFO full drops that word and every later word of the
lane until its FIFO has drained empty, so no gap is ever stored. The frame in
progress is marked bad, and resynchronization starts. While a lane drops words,
the merge discards every word stored on that lane, start words included, and
pairs no lanes, so the lanes are paired again only at a frame that starts on
all four lanes after the overflowing lanes take words again. The frames in
between are dropped whole. The merge also resynchronizes after a core reset and
after any lane reset.

Frames that are in progress when resynchronization starts, or that start before
the lanes are paired again, may be lost, within the bounds above. A frame is
received when the lanes are paired at its start word or before it, and no
disagreement, overflow or reset occurs before its last word.

A lane clock may stop only while its lane or the core is in reset. The block
cannot detect a lane that misses lane edges while it receives words. A missed
word inside a frame shifts the later words of that frame on that lane by one
position, and the fill levels allow the paired lanes one word of skew, so the
merge cannot tell the shift from the skew. After a lane clock stops outside a
reset, the MAC must therefore reset that lane.

Until the lane accepts words again after that reset, frames can be lost, cut,
or delivered with words of other frames on that lane. The word presented just
before the first missed edge waits in the capture register for the lane's next
edge, so its write is late too. Messages that end before that word are
delivered as usual, and no FIFO overflows because of the stop. When the missed words lie after the start word of a frame and no word
with valid set follows them on any lane until the lane reset, that frame is
cut, by a lane disagreement or by the reset (see Frames at the merge). A stop
that misses only idle lane edges (valid low, which take no FIFO entry) between
frames has no effect. This is a limit of the block. Beyond these statements, the outcome of
a stop outside a reset is not specified and is not verified in general.

A word with sof while a frame is in progress ends that frame as bad and starts
a new frame. The first bad word of the ended frame is the word after its last
one, so its fragment in progress, and a message that the last C bit places at
that word, are counted in DROP_BAD_FRAME. A word outside a frame without sof is
discarded. While CONTROL bit 0 is 0 the merge discards every frame whose sof it
pops, and a frame in progress when the bit is cleared is finished normally.

Message format
--------------

A frame holds one eCPRI message at byte 0, and further messages when the C bit
is set. Multi-byte fields are big-endian. Offsets below are from the message
start.

Common and transport header
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 12 30 46

   * - Byte
     - Bits
     - Field
     - Rule
   * - 0
     - 7:4
     - revision
     - must be 1
   * - 0
     - 3:1
     - reserved
     - ignored
   * - 0
     - 0
     - C
     - another message follows in the frame
   * - 1
     - 7:0
     - message type
     - must be 0 (IQ data)
   * - 2, 3
     -
     - payload size
     - bytes after the 4-byte common header, padding excluded
   * - 4, 5
     -
     - PC_ID
     -
   * - 6
     -
     - SEQ_ID
     -
   * - 7
     - 7
     - E
     - last fragment of the message
   * - 7
     - 6:0
     - subsequence ID
     - must be 31 or less

The message occupies bytes 0 to 3 + payload size. The key of a message is
{PC_ID, SEQ_ID}. Each message in a frame is one fragment of its message.

Application header
~~~~~~~~~~~~~~~~~~

Only a fragment with subsequence ID 0 carries the U-plane application header,
in bytes 8 to 11. In other fragments the first section header is at byte 8.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Byte
     - Bits
     - Field
   * - 8
     - 7
     - dataDirection
   * - 8
     - 6:4
     - payloadVersion
   * - 8
     - 3:0
     - filterIndex
   * - 9
     - 7:0
     - frameId
   * - 10
     - 7:4
     - subframeId
   * - 10, 11
     - 3:0, 7:6
     - slotId (bits 5:2 in byte 10, bits 1:0 in byte 11)
   * - 11
     - 5:0
     - symbolId

Sections
~~~~~~~~

Sections follow the headers back to back until the end of the message. Each
has a header of 4 bytes, or 6 bytes when COMPRESSION bit 8 (comp_hdr_present)
is 1, followed directly by its PRB data.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Byte
     - Bits
     - Field
   * - 0, 1
     - 7:0, 7:4
     - sectionId (bits 11:4 in byte 0, bits 3:0 in byte 1)
   * - 1
     - 3
     - rb
   * - 1
     - 2
     - symInc
   * - 1, 2
     - 1:0, 7:0
     - startPrbu (bits 9:8 in byte 1, bits 7:0 in byte 2)
   * - 3
     - 7:0
     - numPrbu
   * - 4
     - 7:0
     - udCompHdr, with udIqWidth in bits 7:4 and udCompMeth in bits 3:0
       (present only with comp_hdr_present)
   * - 5
     -
     - reserved, ignored (present only with comp_hdr_present)

The PRB count is numPrbu, or CARRIER_PRBS minus startPrbu when numPrbu is 0.
The I/Q width and compression method are taken from the section's udCompHdr
when comp_hdr_present is 1 and from COMPRESSION bits 3:0 and 7:4 otherwise. A
width of 0 means 16. The PRB size in bytes is three times the width, plus one
when the method is 1, 2 or 3. The section's data bytes are the PRB count times
the PRB size. For example, a section of 4 PRBs at 14-bit block floating point
with the compression header has 172 data bytes and takes 178 bytes of the
message, and an uncompressed PRB (width 16, method 0) is 48 bytes.

The walker samples CARRIER_PRBS and COMPRESSION at the start of each fragment
and uses those values for the whole fragment. Which fragments see a write that
arrives while they are received is given under Configuration writes.

Concatenation and padding
~~~~~~~~~~~~~~~~~~~~~~~~~

When C is 1, the next message starts at the end of this one rounded up to a
multiple of 4 bytes from frame byte 0. The padding bytes are ignored. If that
position is at or past the end of the frame, the frame simply ends. When C is
0, the rest of the frame is ignored. After a dropped message, parsing
continues at the next one unless that one starts inside the frame's first bad
word, other than at its first byte, or after that word (see Drops and
counters). Nothing after a message dropped for a bad word is therefore parsed.

Format errors
~~~~~~~~~~~~~

A fragment is dropped and counted in DROP_FORMAT when any of these holds:

* the revision is not 1, or the message type is not 0
* the subsequence ID is above 31
* the message holds no section, or fewer bytes remain than a section header
* the PRB count is 0 or negative (numPrbu is 0 and startPrbu is CARRIER_PRBS
  or more)
* the compression method is above 3
* a section header or its data runs past the end of the message
* the fragment has more than 255 sections
* the frame ends before the message ends

Reassembly
----------

Buffer pages
~~~~~~~~~~~~

Fragments are stored in 64 pages of 512 bytes, held as rows of 32 bytes. Each
fragment starts on a fresh page. Its rows are, in order, a descriptor row, the
data rows of up to three sections, then for each further group of up to four
sections another descriptor row and their data rows. A section takes
``ceil(bytes / 32)`` data rows. For a fragment of ``n`` sections the row count
is ``1 + ceil(max(0, n - 3) / 4)`` plus the data rows, and it takes
``ceil(rows / 16)`` pages. The buffer therefore holds at most 64 fragments.

A fragment that opens a new context, and a one-fragment message, are
reserve-limited. A reserve-limited fragment is admitted only while more than 16
pages are free at the admission decision, and it takes each further page only
if more than 16 pages stay free after the take. At the decision the fragment
already holds its first page, so from an empty buffer the 48th single-page
fragment that opens a context is dropped. A fragment of a context already in
progress can take any free page. A fragment that needs a page that it may not
take, or that finds no free page, is dropped. All these cases are counted in
DROP_NO_PAGE, and a dropped fragment returns all pages that it took. They
count as free for fragments whose first byte is captured 40 ns or more after
the dropped fragment's last byte, and the same holds for the pages of a
message dropped as late, while the traffic keeps within the limits under
Throughput and latency.

Contexts
~~~~~~~~

A message in one fragment (subsequence ID 0 with E set) bypasses the context
store. It is not looked up, so it is never a duplicate and
leaves any context with the same key unchanged.

All other fragments are looked up by key among the live contexts (filling or
complete). A fragment whose key belongs to a live context uses that context.
Otherwise it opens a new context, subject to the page reserve above. No
fragment is dropped for lack of a context, since at most 64 contexts can be
live. The context index is not visible at any port.

A context records the arrival bitmap of subsequence IDs 0 to 31, whether E has
been seen, the last subsequence ID (that of the most recent fragment with E
set), the first page of subsequence 0 and the age stamp. A fragment changes its
context only when it ends without error, so a dropped fragment changes no
context.

A fragment whose context is complete and waiting for emission, or whose bitmap
bit is already set, is a duplicate. It is dropped and counted in
DROP_DUPLICATE. Duplicate detection lasts only while the context lives, so a
copy that arrives after the message has been sent opens a new context, which
normally ends by timeout.

Completion and late fragments
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The context is checked each time a fragment has been added. When E has been
seen and bits 0 to the last subsequence ID are all set, the message is
complete and is queued for emission. If a bit above the last subsequence ID is
also set at that point, the whole message is dropped as late instead, its
context is freed and all its pages are released (DROP_LATE counts messages).
A message that never gets all its bits up to the last subsequence ID ends by
timeout, whatever lies above it. A one-fragment message is complete when it
ends.

Timeout
~~~~~~~

An age counter of 10 bits advances once every AGE_PRESCALE core cycles, where
values below 16 act as 16. A context is stamped with the counter value when it
is allocated. A filling context whose age ``(now - stamp) mod 1024`` exceeds
TIMEOUT is freed with all its pages and counted in DROP_TIMEOUT. The scrubber
visits each context at least once every 4,096 core cycles. It skips a context
that a fragment is using at the time, and that context waits for the next
visit. A context is therefore freed after its age first exceeds TIMEOUT, and
within 4,096 core cycles of that unless a visit meets one of its fragments.
TIMEOUT must be 512 or less, since the age comparison wraps at 1,024. Complete
contexts never time out.

With the reset values an age count lasts 1 us, so a context times out after
about 256 us. This holds at 1.0 GHz (256 x 1,000 core cycles of 1.0 ns) and on
the 1.2 GHz grade from release 2.2 (256 x 1,200 core cycles of 0.833 ns).
Releases 2.0 and 2.1 of the grade reset AGE_PRESCALE to 1,000, which gives
about 213 us.

Drops and counters
------------------

A dropped fragment returns its pages and is counted once, under the first
reason that applies as its bytes are parsed in order. The checks on bytes 0 to
7 come first, then the admission decision, which is taken on the transport
header, then the errors found later in the fragment.

.. list-table::
   :header-rows: 1
   :widths: 48 30 22

   * - Case
     - Effect
     - Counter
   * - start word popped by the paired lanes
     - counted, also when discarded while CONTROL bit 0 is 0
     - FRAMES
   * - frame marked bad, or discarded while CONTROL bit 0 is 0
     - rest of the frame ignored
     - FRAMES_DROPPED
   * - lane FIFO full when a word arrives
     - word dropped, frame bad, resynchronization
     - LANE_OVERFLOWS
   * - resynchronization starts while the lanes are paired
     - frame in progress bad
     - RESYNCS
   * - first bad word lies within a fragment
     - fragment dropped
     - DROP_BAD_FRAME
   * - format error
     - fragment dropped
     - DROP_FORMAT
   * - duplicate
     - fragment dropped
     - DROP_DUPLICATE
   * - page reserve, or no free page
     - fragment dropped
     - DROP_NO_PAGE
   * - filling context older than TIMEOUT
     - context and pages freed
     - DROP_TIMEOUT
   * - bit above the last subsequence
     - message dropped
     - DROP_LATE
   * - fragment ended without error and admitted
     - stored
     - FRAGMENTS
   * - message complete
     - queued for emission
     - MESSAGES
   * - descriptor taken on ``sd_``
     - section sent
     - SECTIONS

A message lies within the first bad word of its frame when its first byte is
in an earlier word or is the first byte of that word, and its last byte is in
that word or a later one. A message that starts at any other byte of the first
bad word, or after that word, is ignored and counted nowhere, whatever became
of the message before it. A frame therefore adds at most one to
DROP_BAD_FRAME.

LANE_OVERFLOWS counts once for a run of words dropped on one lane without a
word written in between. RESYNCS counts each change from paired to
resynchronization, whatever the cause (disagreement, overflow or lane reset),
but not the resynchronization that follows a core reset. FRAGMENTS also counts
fragments of messages that are later dropped as late or by timeout.

Frames at the merge
~~~~~~~~~~~~~~~~~~~

FRAMES counts a frame when the paired lanes pop its start word and agree on
it. A frame is therefore counted once if the merge pops its start word, and not
at all if it is lost whole. A frame that is cut after its start word, by a lane
disagreement, an overflow or a lane reset, is counted in FRAMES and
FRAMES_DROPPED. Its first bad word is the first word that the merge did not
pass on, so its fragment in progress is counted in DROP_BAD_FRAME unless it
was already dropped for another reason.

Which frames a reset, an overflow or a disagreement cuts, and which it loses
whole, depends on timing inside the block that the ports do not fix. Over any
interval in which CONTROL bit 0 stays 1 and the counters are not cleared, the
following holds:

* FRAMES less FRAMES_DROPPED grows by exactly the number of frames that reach
  the walker whole and without an error bit.
* The growth of FRAMES_DROPPED beyond the frames with an error bit and those
  ended by a start word, which is the number of cut frames, equals the growth
  of DROP_BAD_FRAME beyond the fragments that contain a word with the error
  bit and those of frames ended by a start word, for frames whose messages are
  all admitted and well formed.
* Every cut starts a resynchronization of paired lanes, so the number of cut
  frames is at most the growth of RESYNCS.

RESYNCS counts one for each lane reset, lane disagreement or overflow that
finds the lanes paired, and nothing for one that finds them resynchronizing.
The lanes are paired from the start word of the first frame that they pop after
a reset or a resynchronization, which FRAMES counts, until the next of these
events or a core reset. A reset of one lane therefore adds exactly one when a
frame has been received since the last of these events, whether or not a frame
is in progress, and resets of several lanes add one together unless the lanes
are paired again between them.

The FIFOs of paired lanes fill together while the walker stalls, because every
lane receives the same words, so an overflow of paired lanes overflows all four
lanes when they present each word together. Within the skew of the lanes, some
lanes can take one word more before the merge discards, so an overflow adds one
to four to LANE_OVERFLOWS, and one to RESYNCS. A stall that lasts past the next
pairing can overflow the lanes again.

A core reset clears every counter, and nothing that it cuts is counted after
it. The resynchronization that follows it is not counted.

Emission
--------

Order and beats
~~~~~~~~~~~~~~~

Complete messages are sent in the order in which they completed, which is the
order in which their completing fragments ended at ingress. Within a message,
fragments are sent in subsequence order and sections in their order in the
fragment.

Each section gives one descriptor on ``sd_`` and ``ceil(bytes / 32)`` beats on
``eg_``. ``eg_first`` is set on the first beat and ``eg_last`` on the last
(both on a one-beat section). ``eg_bytes`` is 32 except on the last beat, where
it is the remainder, 1 to 32. Byte ``i`` of the section data is byte ``i mod
32`` of beat ``floor(i / 32)``. Bytes past ``eg_bytes`` are 0. ``eg_section``
is the section ID on all beats. While ``eg_valid`` is low, ``eg_first`` and
``eg_last`` are low and the other ``eg_`` outputs have no meaning. The ``sd_``
fields have no meaning while ``sd_valid`` is low.

On both ports a transfer takes place in a cycle in which valid and ready are
both high. Once valid is high it stays high, with its payload unchanged, until
ready is sampled high, except at a core reset. Valid may be low between any two
transfers, also within a section.

Section descriptor
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - Port
     - Width
     - Value
   * - ``sd_pc_id``
     - 16
     - PC_ID
   * - ``sd_seq_id``
     - 8
     - SEQ_ID
   * - ``sd_dir``
     - 1
     - dataDirection of subsequence 0
   * - ``sd_payload_version``
     - 3
     - payloadVersion of subsequence 0
   * - ``sd_filter_index``
     - 4
     - filterIndex of subsequence 0
   * - ``sd_frame_id``
     - 8
     - frameId of subsequence 0
   * - ``sd_subframe_id``
     - 4
     - subframeId of subsequence 0
   * - ``sd_slot_id``
     - 6
     - slotId of subsequence 0
   * - ``sd_symbol_id``
     - 6
     - symbolId of subsequence 0
   * - ``sd_section_id``
     - 12
     - sectionId
   * - ``sd_rb``
     - 1
     - rb
   * - ``sd_sym_inc``
     - 1
     - symInc
   * - ``sd_start_prb``
     - 10
     - startPrbu
   * - ``sd_num_prb``
     - 9
     - PRB count as decoded, never 0
   * - ``sd_comp_present``
     - 1
     - comp_hdr_present as sampled at the start of the section's fragment
   * - ``sd_comp_hdr``
     - 8
     - the section's udCompHdr byte, 0 without the compression header
   * - ``sd_bytes``
     - 16
     - section data bytes

The application header fields come from subsequence 0 and are repeated with
each section of the message, in all its fragments.

Order between the ports
~~~~~~~~~~~~~~~~~~~~~~~

``sd_`` and ``eg_`` are two independent in-order streams. The n-th descriptor
describes the n-th section on ``eg_``, and the order between the two ports is
free. The receiver may hold ``eg_ready`` low until it has taken the matching
descriptor, or hold ``sd_ready`` low until it has taken the section's last
beat. It must not make either ready wait for a later section on the other port.

Backpressure
~~~~~~~~~~~~

Ingress never waits for egress. While ``eg_ready`` or ``sd_ready`` is held low,
complete messages keep their pages, and new fragments are dropped by the page
rules (DROP_NO_PAGE) once the pages run out. Egress backpressure does not cause a
lane overflow.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

With ``eg_ready`` and ``sd_ready`` high, the block takes one word per lane clock
on every lane (425 M words of 32 bytes per second) with no overflow and no
drop, as long as each section takes 28 bytes or more of the message (header
included), each one-fragment message 44 bytes or more of the frame (common
header and padding included) and each other fragment 68 bytes or more.

Latency is measured from the lane clock edge that samples the last word of the
fragment completing a message, on the latest of the four lanes, to the
``core_clk`` edge after which ``eg_valid`` is first high with the message's
first beat. With no other message waiting or in flight and both readies high,
it is at most 24 ns.

Register ring
-------------

Packets
~~~~~~~

A ring packet is one cycle of ``ring_in_valid`` with write, done, error, addr
and data. A request leaves its master with done and error low. A node answers a
request by setting done, and for a read it places the read data in data.

A packet with done low and ``addr[15:10]`` equal to ``ring_node_id`` is held by
this node. Nothing leaves the node for it until the register access has been
performed in the core domain. The packet then leaves with done set, data equal
to the read data of a read (0 when error is set) or to the write data of a
write, and error set for an unknown address or a write to a read-only register.
The node ignores ``ring_in_error`` and, on a read, ``ring_in_data`` of a packet
that it answers. All other packets leave unchanged one ``ring_clk`` cycle
after it arrived. The other ``ring_out_`` signals have no meaning while
``ring_out_valid`` is low.

An answer normally leaves 5 ``ring_clk`` cycles after the request arrived,
and at most 8 cycles after it, plus one cycle for each passing packet that
takes the output first. The ring carries one transaction at a time.
``ring_node_id`` must be stable while ``ring_rst_n`` is high.

Contention on the ring
~~~~~~~~~~~~~~~~~~~~~~

A packet that passes while the node holds a request leaves first, one cycle
after it arrived, and the answer waits for the next cycle with no passing
packet. A second request for this node that arrives while one is held leaves one
``ring_clk`` cycle after it arrived, as a passing packet does, with done and
error set, and is not performed.

Registers
---------

``addr[9:0]`` is a word index, and all registers are 32 bits wide. Unused bits
read as 0 and ignore writes. Any address not listed, and a write to ID or
STATUS, is answered with error and has no effect.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 14 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4D464850
     - block identifier
   * - 0x001
     - CONTROL
     - RW
     - 0x00000001
     - bit 0 enable (0 discards whole frames from the next sof)
   * - 0x002
     - CARRIER_PRBS
     - RW
     - 273
     - bits 8:0 carrier PRB count, used when numPrbu is 0
   * - 0x003
     - COMPRESSION
     - RW
     - 0x00000119
     - bits 3:0 iq_width (9), bits 7:4 comp_method (1), bit 8 comp_hdr_present (1)
   * - 0x004
     - TIMEOUT
     - RW
     - 256
     - bits 9:0 context timeout in age counts, at most 512
   * - 0x005
     - AGE_PRESCALE
     - RW
     - 1000, or 1200 on the 1.2 GHz grade from release 2.2
     - bits 15:0 core cycles per age count, values below 16 act as 16
   * - 0x006
     - STATUS
     - RO
     - 0x00000040
     - bits 6:0 free pages, bits 14:8 complete messages that still hold
       their pages (queued or being sent), bits 24:16 live contexts (filling
       or complete)
   * - 0x010 to 0x01D
     - counters
     - RW
     - 0
     - see below

The counters are 32 bits wide and wrap. A write of any value clears a counter
and is not an error. An event in the same core cycle as the clearing write is
counted after the clear, so the counter then reads 1. A clear acts on the third
or fourth ``core_clk`` edge after the ``ring_clk`` edge that samples its
request. SECTIONS counts a descriptor two cycles after it is taken, so a
descriptor taken before that ``ring_clk`` edge is cleared and one taken from
the second ``core_clk`` edge after it is counted after the clear. A read
returns the count in the core cycle of the access.

.. list-table::
   :header-rows: 1
   :widths: 12 26 62

   * - Address
     - Counter
     - Counts
   * - 0x010
     - FRAMES
     - frames started at the merge
   * - 0x011
     - FRAMES_DROPPED
     - frames marked bad or discarded while disabled
   * - 0x012
     - LANE_OVERFLOWS
     - lane FIFO overflows
   * - 0x013
     - RESYNCS
     - starts of lane resynchronization
   * - 0x014
     - FRAGMENTS
     - fragments stored
   * - 0x015
     - DROP_FORMAT
     - fragments with a format error
   * - 0x016
     - DROP_DUPLICATE
     - duplicate fragments
   * - 0x018
     - DROP_NO_PAGE
     - fragments refused by the page reserve or short of pages
   * - 0x019
     - DROP_TIMEOUT
     - contexts freed by timeout
   * - 0x01A
     - DROP_LATE
     - messages dropped for a bit above the last subsequence
   * - 0x01B
     - MESSAGES
     - messages completed
   * - 0x01C
     - SECTIONS
     - sections sent on ``sd_``
   * - 0x01D
     - DROP_BAD_FRAME
     - fragments dropped by a bad word

Address 0x017 holds no counter and is answered with error, as any unknown
address.

Configuration writes
~~~~~~~~~~~~~~~~~~~~

A write to a configuration register takes effect in the core on the third or
fourth ``core_clk`` edge after the ``ring_clk`` edge that samples its request,
before its answer leaves. TIMEOUT and AGE_PRESCALE act from then on for every
context, whatever its age. An age count under way ends once it has lasted the
new AGE_PRESCALE, or at once if it already has. The walker takes CARRIER_PRBS
and COMPRESSION once for each fragment, when it reads the fragment's transport
header, and uses them for all the fragment's sections, also when the write
takes effect while those are parsed. The merge takes CONTROL bit 0 once for
each frame, when it pops the frame's start word.

Which value a fragment uses is fixed by the rising lane clock edge that
captures its first byte, taken against the ``ring_clk`` edge that samples the
write's request. For CONTROL the byte is byte 0 of the frame.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - First byte captured
     - Value used
   * - after the ``ring_clk`` edge
     - the new value
   * - 40 ns (two ``ring_clk`` cycles) or more before it
     - the old value
   * - in between
     - either value, the same for all sections of the fragment

The old value is certain only while the traffic ahead of the fragment keeps
within the limits under Throughput and latency. Behind a frame that holds the
walker back, such as one of many short sections, a transport header can be read
later than 40 ns after its first byte is captured, and the fragment may then
use either value.

Status
~~~~~~

From its completion until both its last beat on ``eg_`` and its last
descriptor on ``sd_`` have been taken, a complete message is counted in STATUS
bits 14:8, its pages are missing from the free pages in bits 6:0, and its
context is counted as live in bits 24:16 (a one-fragment message has none).
Beats and descriptors taken before the later of these two transfers change
none of the three fields. A STATUS read whose request the node samples before
that transfer shows the message in all three fields, and one sampled three
``core_clk`` cycles or more after it shows it in none. In between, each field
may show the message or not.

Resets
------

The reset inputs are active low and may be asserted at any time. Each domain
takes its reset from a chain of two synchronizer flops and 8 of hold-off, which
the input clears asynchronously, and a register behind it. A domain therefore
enters reset on the first rising edge of its clock after the input falls, its
registers are cleared on the second, and it leaves reset on the 11th or 12th
rising edge of its clock after the input rises. A port is held as the table
states when sampled at the third rising edge of its own clock after the input
falls and at every later edge of the reset. A
reset input must stay low for at least the minimum length in the table. The
clock of a domain need not run during reset, but the domain does not leave
reset until its clock has run for those edges. ``core_clk`` may stop only
while ``core_rst_n`` is low.

.. list-table::
   :header-rows: 1
   :widths: 14 20 33 33

   * - Input
     - Minimum length
     - Clears
     - Ports during reset
   * - ``core_rst_n``
     - 4 ``rx_fclk`` cycles (9.41 ns)
     - every core register, context, page, queue, counter and configuration
       register, the write side of all lane FIFOs and the core side of the
       ring handshake
     - ``eg_valid`` and ``sd_valid`` low from the third ``core_clk`` edge
       after assertion, lane words discarded, ring requests for this node
       answered with error
   * - ``rx_rstN_n``
     - 4 ``rx_fclk`` cycles (9.41 ns)
     - lane N capture and FIFO, both sides, and the merge into
       resynchronization
     - lane N words discarded, the frame in progress dropped as bad, other
       ports unaffected
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles (80 ns)
     - ring node and the core side of the ring handshake
     - ``ring_out_valid`` low, arriving packets lost, other ports unaffected

A core reset abandons a section part way through its beats. After the reset,
nothing that arrived before it is sent, and no lane word presented after
``core_rst_n`` falls is delivered. No word that a lane took before the fall is
delivered either, whether or not the lane clock runs during the reset, because
the core side takes no word from a lane until it has seen that lane's write
side in reset after the core reset began.

After a reset input rises, the ports accept again as follows.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Input
     - Ports after release
   * - ``rx_rstN_n``
     - Lane N discards the words on the first 10 ``rx_fclkN`` edges after the
       rise and accepts every word from the 12th edge. The 11th may go either
       way.
   * - ``core_rst_n``
     - The core leaves reset on the 11th or 12th ``core_clk`` edge, and the
       lanes are released one edge earlier. Lane N discards the words on the
       first 10 ``rx_fclkN`` edges after the 10th ``core_clk`` edge and
       accepts every word from the 12th ``rx_fclkN`` edge after the 11th
       ``core_clk`` edge. The edges between may go either way. All lanes
       therefore accept words at most 39.3 ns after the rise. A lane whose
       clock is stopped at the rise enters reset on its first edge after the
       restart. When that edge comes after the 11th ``core_clk`` edge, the
       lane discards the words on its first 10 edges after the restart and
       accepts every word from the 12th, and the 11th may go either way. In both cases the lane accepts words at
       most 39.3 ns after the later of the rise and that edge. Requests for
       this node may be answered with error until the ring node has seen the
       core leave reset, and are served from 8 ``ring_clk`` cycles after the
       rise.
   * - ``ring_rst_n``
     - The node forwards packets from the 12th ``ring_clk`` edge. Requests for
       this node may be answered with error until the node has seen the core
       side of the handshake leave reset, and are served from the 15th edge.

The node sees a core reset through a synchronizer, within three ``ring_clk``
cycles of the fall. A request for this node that arrives after that, while the
core is in reset, leaves one ``ring_clk`` cycle later with done and error set.
A request that arrives before the node has seen the reset is held as any
other. A request held when a core reset starts, or taken before the node has
seen it, leaves with done and error set, or with its normal answer if the
access finished first. In both cases it leaves at most 8 ``ring_clk`` cycles
after it arrived, plus one cycle for each passing packet that takes the output
first, and a normal answer to a read carries the data read. Either way the
registers hold their reset values after the reset, and no request that arrived
before or during the reset is performed after it. A request held when a ring reset starts is lost, and a write in it
may or may not have been performed.

Contention and order
--------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests that meet
     - Outcome
   * - buffer row write and row read on one bank in one cycle
     - the write goes first and the read is retried in the next cycle, seen at
       the ports only as throughput
   * - two fragments with one key
     - decided in the order in which they arrive, and a fragment sees the
       result of all earlier ones, including a fragment that is still being
       written
   * - a fragment and the scrubber on one context
     - Order free. The fragment either joins the context, which the scrubber
       then skips, or finds it freed and opens a new context.
   * - a fragment and the emitter's release of its context
     - Order free. The fragment is either a duplicate or opens a new context.
   * - an admission decision and a page release in one cycle
     - Order free. The released pages may or may not count as free.
   * - a ring request and a reset
     - given under Resets
   * - a passing ring packet and a held request
     - given under Contention on the ring
   * - ``eg_`` against ``sd_``
     - order free, given under Order between the ports
   * - a counter event and a clearing write
     - the event is counted after the clear
   * - a configuration write and a fragment or frame that arrives
     - given under Configuration writes
   * - a STATUS read and the release of a message
     - given under Status
   * - a reset, overflow or lane disagreement and a frame in progress
     - Order free. The frame is cut or lost whole, and the counters follow
       the bounds under Frames at the merge.
