Microarchitecture
=================

This document fixes the units of ``mataura_fhp``, the signals between them and
the formats that they share. The behaviour seen at the ports is specified in
the interface document, and the sizes and budgets in the specification. Signal
names below are the names used in the RTL.

Clocks, resets and memories
---------------------------

.. list-table::
   :header-rows: 1

   * - Domain
     - Clock
     - External reset
     - Internal reset (active high, synchronous release)
   * - core
     - ``core_clk``
     - ``core_rst_n``
     - ``core_reset``
   * - lane N (0 to 3)
     - ``rx_fclkN``
     - ``rx_rstN_n``
     - ``lane_reset[N]`` (lane side), ``lane_core_reset[N]`` (core side of the lane FIFO)
   * - ring
     - ``ring_clk``
     - ``ring_rst_n``
     - ``ring_reset``

Every reset input enters a ``reset_sync`` of its domain. The input clears a
chain of ``HOLD_CYCLES`` + 1 flops asynchronously, each feeding only the next,
and the domain's reset is a register behind the chain, so it is asserted on the
first clock edge after the input falls and released on the 11th or 12th after
it rises. All other registers use a synchronous reset or none. Crossing resets are combined as
follows.

* ``lane_reset[N]`` is asserted while ``rx_rstN_n`` is low or while
  ``core_reset`` is asserted (the core reset reaches the lane domain through
  that lane's ``reset_sync``).
* ``lane_core_reset[N]`` is asserted while ``core_reset`` is asserted, or while
  the lane side is not accepting words, as seen through a ``sync_2ff`` of the
  lane-side "active" flag. The flag falls with the lane reset and rises on the
  edge that clears the lane's pointers, which happens only while the lane sees
  the core side in reset. The
  core side therefore stays in reset while the lane clock is stopped during or
  after a lane reset, and a lane reset that begins and ends while ``core_clk``
  is stopped still puts the core side into reset when that clock restarts.
  After a core reset the core side also stays in reset until it has seen the
  flag low (``lane_reset_seen``, cleared by ``core_reset``). A lane clock that
  stops before the lane sees the core reset leaves the flag high and the write
  pointer as it was, and the core side must not read that lane's old words
  before the lane has cleared its pointers after the restart. The ``sync_2ff``
  of the flag has no reset, so that a low output is a sample of the lane and
  not the reset value of the synchronizer.
* The ring side of the ring handshake is reset by ``ring_reset``. The ring
  node also takes ``core_rst_n`` through ``u_node_core_reset``, a
  ``reset_sync`` on ``ring_clk`` with ``HOLD_CYCLES`` = 1, whose output
  (``node_core_reset``) sets the node's ``core_reset_seen``. That flag falls
  only once the node has seen ``core_side_ready`` low through its
  ``sync_2ff``. The core side drops ``core_side_ready`` while it sees
  ``ring_side_ready`` low or ``core_reset_seen`` high, and raises it when
  both have returned and ``core_reset`` is released. ``core_reset`` alone
  only sets ``reset_pending``, which stops the core side from taking requests
  until ``core_side_ready`` has fallen and risen again, so the core side never
  leaves a reset that the node has not seen. Because the node's flag needs
  ``core_side_ready`` low to fall, a ``core_side_ready`` left high by a stopped
  ``core_clk`` is never taken as ready. The synchronizers of
  ``ring_side_ready``, ``core_reset_seen`` and ``core_side_ready`` have no
  reset, so that each output is a sample of the other side.

The lane side clears its write pointer, overflow flag and idle count only
while it sees the core side of its FIFO in reset, through a ``sync_2ff``, and
accepts words only after that and while ``lane_reset`` is low. Any lane in
``lane_core_reset`` also resets the lane merge into resynchronization.

The ten macros are used through two wrappers. Each wrapper has one port, a
chip enable, a write enable and a registered read that appears one cycle after
the access. The read data holds its value while the macro is not enabled.

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Macro
     - Ports
     - Instances
   * - ``sram_256x128``
     - ``fakeram_256x128``
     - ``clk``, ``enable``, ``write``, ``address[7:0]``, ``write_data[127:0]``, ``read_data[127:0]``
     - ``u_buffer.u_bank[B].u_low``, ``u_buffer.u_bank[B].u_high`` (bits 127:0 and 255:128 of bank B's row)
   * - ``sram_256x64``
     - ``fakeram_256x64``
     - ``clk``, ``enable``, ``write``, ``address[7:0]``, ``write_data[63:0]``, ``read_data[63:0]``
     - ``u_tracker.u_context_low``, ``u_tracker.u_context_high``
   * - ``sram_256x256`` (derivative only)
     - ``fakeram7_256x256``
     - ``clk``, ``enable``, ``write``, ``address[7:0]``, ``write_data[255:0]``, ``read_data[255:0]``
     - ``u_buffer.u_bank[B].u_sram`` (bank B's whole row)

The derivative with 256x256 buffer macros replaces each bank's two
``sram_256x128`` with one ``sram_256x256`` and has six macros. The kit's
behavioural fakeram model ORs a write into the old word. Simulation uses
``sim/fakeram_256x128.v``, ``sim/fakeram7_256x256.v`` and
``sim/fakeram_256x64.v`` instead, which overwrite on a write and keep the old
read data while not enabled.

Other wrappers: ``clock_gate`` (``clk``, ``enable``, ``test_enable``, ``gated_clk``;
one ``ICGx1_ASAP7_75t_L`` with ``SE`` on ``scan_en``), ``sync_2ff``
(``clk``, ``reset``, ``d``, ``q``; parameter ``WIDTH``) and ``reset_sync``
(``clk``, ``reset_in_n``, ``reset_out``; parameter ``HOLD_CYCLES``).

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     -
   * - ``rx_fclkN``, ``rx_rstN_n`` (N = 0 to 3)
     - in
     - 1
     -
   * - ``rx_dataN``
     - in
     - 64
     - ``rx_fclkN``
   * - ``rx_ctrlN``
     - in
     - 8
     - ``rx_fclkN``
   * - ``eg_valid``, ``eg_first``, ``eg_last``
     - out
     - 1
     - ``core_clk``
   * - ``eg_data``
     - out
     - 256
     - ``core_clk``
   * - ``eg_bytes``
     - out
     - 6
     - ``core_clk``
   * - ``eg_section``
     - out
     - 12
     - ``core_clk``
   * - ``eg_ready``
     - in
     - 1
     - ``core_clk``
   * - ``sd_valid``, ``sd_dir``, ``sd_rb``, ``sd_sym_inc``, ``sd_comp_present``
     - out
     - 1
     - ``core_clk``
   * - ``sd_pc_id`` 16, ``sd_seq_id`` 8, ``sd_payload_version`` 3, ``sd_filter_index`` 4, ``sd_frame_id`` 8, ``sd_subframe_id`` 4, ``sd_slot_id`` 6, ``sd_symbol_id`` 6, ``sd_section_id`` 12, ``sd_start_prb`` 10, ``sd_num_prb`` 9, ``sd_comp_hdr`` 8, ``sd_bytes`` 16
     - out
     - as listed
     - ``core_clk``
   * - ``sd_ready``
     - in
     - 1
     - ``core_clk``
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1
     -
   * - ``ring_in_valid``, ``ring_in_write``, ``ring_in_done``, ``ring_in_error``
     - in
     - 1
     - ``ring_clk``
   * - ``ring_in_addr`` 16, ``ring_in_data`` 32
     - in
     - as listed
     - ``ring_clk``
   * - ``ring_out_valid``, ``ring_out_write``, ``ring_out_done``, ``ring_out_error``, ``ring_out_addr`` 16, ``ring_out_data`` 32
     - out
     - as listed
     - ``ring_clk``
   * - ``ring_node_id``
     - in
     - 6
     - static strap
   * - ``scan_en``
     - in
     - 1
     - scan mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``SCAN_CHAINS`` (26)
     - each chain's clock

``scan_out`` is tied low in the RTL and ``scan_in`` is unread there. Chains are
stitched in the layout: chain 0 to 3 on ``rx_fclk0`` to ``rx_fclk3``, chain 4 on
``ring_clk``, chains 5 and up on ``core_clk``.

Lane word format
----------------

Each lane word carries 8 payload bytes. Byte ``b`` of lane ``N`` in core word
``w`` is byte ``32 w + 8 N + b`` of the frame, on ``rx_dataN[8b+7:8b]``.

.. list-table::
   :header-rows: 1

   * - ``rx_ctrlN`` bits
     - Name
     - Meaning
   * - 0
     - valid
     - the lane word belongs to a frame; idle words have it low on every lane
   * - 1
     - sof
     - first word of a frame
   * - 2
     - eof
     - last word of a frame
   * - 3
     - error
     - the MAC saw an error in this word; the frame is dropped
   * - 7:4
     - count
     - valid bytes in this lane word, 0 to 8; 8 except in the last word, where the lanes fill in order (lane 0 first) and lanes past the end carry 0

Within a frame, the four lanes carry the same valid, sof and eof in each word.

Unit interfaces
---------------

Lanes to merge
~~~~~~~~~~~~~~

Each ``lane_fifo`` entry holds 74 bits, the lane word in bits 71:0 and the
lane's idle count in bits 73:72. The write side counts, modulo 4, the lane
cycles with valid low since the last sof word that arrived while the lane
accepts words. A sof word carries 0 and restarts the count, and every other
word carries the count as it stands. The count is cleared with the write
pointer. Four heads with different idle counts are a lane disagreement, so a
lane that presents valid low where the others present a word, or the reverse,
disagrees at its next word. A difference of four idle cycles leaves the counts
equal but puts that lane four words away from the others, which the spread
check finds.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``lane_nonempty``
     - 1 per lane
     - the FIFO holds a word
   * - ``lane_head``
     - 74 per lane
     - the word at the read pointer, valid while ``lane_nonempty`` is high
   * - ``lane_level``
     - 5 per lane (``FIFO_DEPTH`` 12)
     - words between the synchronized write pointer and the read pointer
   * - ``lane_draining``
     - 1 per lane
     - the write side drops words after an overflow, through a ``sync_2ff``
   * - ``lane_core_reset``
     - 1 per lane
     - the core side of the FIFO is in reset
   * - ``lane_pop``
     - 1 per lane
     - from the merge, advances the read pointer

While resynchronizing, the merge pairs the lanes only at heads that are four
agreeing sof words of a frame of two words or more, with the fill levels within
one word, no lane draining or in reset, and these conditions held for four
successive cycles (``hunt_count``) in which every lane held the same head as in
the cycle before (``fresh``). The discard decision for four sof heads
(``mismatch_drop``) is registered and applied in the next cycle, while every
lane is still fresh. Four one-word heads are discarded on all lanes, ready or
not, so they never reach the fourth sample. Of sof heads that disagree on eof,
the one-word frames are discarded, and otherwise disagreeing sof heads are
discarded on all four lanes.

Paired lanes pop all four heads only when each lane's ``judged`` flag is set.
The flag is registered from ``lane_level`` on the same edge as ``spread_ok``,
and is set when the level, less a pop in that cycle, is at least one. A head
is therefore popped only while ``spread_ok`` holds the result for fill levels
that include it, two cycles after ``lane_nonempty`` first shows it, and the
merge still pops one word per cycle while words wait. While hunting, the
merge discards heads as soon as ``lane_nonempty`` shows them.

Merge to walker
~~~~~~~~~~~~~~~

``lane_merge`` pops all four FIFOs together and presents one core word. The
walker accepts a word with ``merge_ready`` high.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``merge_valid``
     - 1
     - a word is offered
   * - ``merge_data``
     - 256
     - frame bytes, byte 0 in bits 7:0
   * - ``merge_sof``, ``merge_eof``
     - 1
     - first and last word of the frame
   * - ``merge_bytes``
     - 6
     - valid bytes in the word, 1 to 32
   * - ``merge_bad``
     - 1
     - the frame is bad from this word on (lane error, lane disagreement, overflow, resynchronization); the word also has ``merge_eof`` set, no further word of the frame follows, and ``merge_bytes`` is undefined; the walker drops the fragment in progress
   * - ``merge_ready``
     - 1
     - from the walker

Walker to page table
~~~~~~~~~~~~~~~~~~~~

The page table always holds one free page ready to hand out. A page is taken
in one cycle. All pages taken since the last commit or abort form the open
fragment.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``page_take``
     - 1
     - walker takes ``page_free_id``; the page becomes open
   * - ``page_take_first``
     - 1
     - with ``page_take``: first page of its fragment
   * - ``page_free_valid``
     - 1
     - a free page is available
   * - ``page_free_id``
     - 6
     - the page handed out by ``page_take``
   * - ``page_free_count``
     - 7
     - free pages of the previous cycle, less a page taken in this cycle (0 to 64)
   * - ``page_close``
     - 1
     - the walker has finished writing page ``page_close_id``; links it to ``page_close_next`` and records ``page_close_rows`` (1 to 16)
   * - ``page_close_id``, ``page_close_next``
     - 6
     -
   * - ``page_close_rows``
     - 5
     -
   * - ``page_close_last``
     - 1
     - with ``page_close``: the page is the last of its fragment (``page_close_next`` is then unused)

The head page is taken with ``frag_start``. A further page is requested only
after the tracker's decision, and the walker stalls the fragment until then.
When the decision has ``frag_reserve_limited`` set, the walker takes a further
page only if ``page_free_count`` is above 17 in the request cycle, so that more
than 16 pages stay free after the take. Otherwise the fragment fails with the
no-page reason, as when ``page_free_valid`` is low. No take is in flight in the
request cycle, so the count is exact except for pages freed in the previous
cycle.

Walker to tracker
~~~~~~~~~~~~~~~~~

``frag_start`` is a one-cycle pulse when the walker has parsed a message's
common header and transport header. The tracker answers with
``frag_decision_valid`` within a bounded number of cycles (at most 8). The
walker does not issue ``frag_end`` before the decision, and stalls if the
fragment ends first. ``frag_end`` may fall in the same cycle as
``frag_decision_valid``. ``frag_head_page`` is valid in the ``frag_start``
cycle, in which the walker also takes that page. A one-fragment message is
decided two cycles after ``frag_start``, which the walker needs for 44-byte
messages at line rate. Any other fragment is decided three cycles after
``frag_start`` when its key misses and four when it hits, which the walker
needs for 68-byte fragments at line rate. A hit is decided one cycle later
when the scrubber's port cycle delays its context read. The walker writes a fragment's rows into
its own open pages ahead of the decision, and writes nothing more after a
drop. The next fragment's first ``page_take`` and its ``frag_start`` may come
in the cycle after ``frag_end`` and never earlier, so commit and abort act in
the ``frag_end`` cycle. The tracker compares ``frag_key`` with its key table
in the ``frag_start`` cycle itself, which therefore already holds the key
inserted by the previous fragment's commit. ``frag_key``, ``frag_subseq`` and
``frag_last`` hold their values until the next ``frag_start``.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``frag_start``
     - 1
     - pulse
   * - ``frag_key``
     - 24
     - ``{pc_id[15:0], seq_id[7:0]}``
   * - ``frag_subseq``
     - 5
     - subsequence ID (the walker drops IDs above 31 itself and issues no ``frag_start``)
   * - ``frag_last``
     - 1
     - E bit
   * - ``frag_head_page``
     - 6
     - first page of the fragment
   * - ``frag_decision_valid``
     - 1
     - pulse
   * - ``frag_admit``
     - 1
     - with the decision: 1 admits, 0 drops the fragment
   * - ``frag_reserve_limited``
     - 1
     - with an admission: the fragment opens a new context or is a one-fragment message, and its further pages are subject to the page reserve
   * - ``frag_drop_reason``
     - 3
     - with a drop: 1 duplicate, 3 page reserve, 4 context complete
   * - ``frag_end``
     - 1
     - pulse, after the decision
   * - ``frag_end_ok``
     - 1
     - with ``frag_end``: the fragment parsed cleanly; 0 drops it

On ``frag_end`` with ``frag_end_ok`` and ``frag_admit`` the tracker commits
the open pages (``page_commit``, owner and subsequence) and updates the
context. In every other case it aborts them (``page_abort``).

Tracker and emitter to page table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An owner is 9 bits: ``{0, context}`` for a context in the store, and
``{1, 2'b00, head_page}`` for a one-fragment message, which bypasses the store.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``page_commit``
     - 1
     - every open page becomes filled, with ``page_commit_owner`` (9) and ``page_commit_subseq`` (5)
   * - ``page_abort``
     - 1
     - every open page becomes free
   * - ``page_release``
     - 1
     - every filled page whose owner equals ``page_release_owner`` (9) becomes free
   * - ``page_match_valid``
     - 1
     - query: the first page of subsequence ``page_match_subseq`` (5) of ``page_match_owner`` (9)
   * - ``page_match_done``, ``page_match_found``, ``page_match_page``
     - 1, 1, 6
     - answer, two cycles after the query
   * - ``page_read_id``
     - 6
     - page whose link is read, combinationally
   * - ``page_read_next``, ``page_read_rows``, ``page_read_last``
     - 6, 5, 1
     -

Release (emitter), late drop (tracker) and free (scrubber) share one
``page_release`` port, in that order of priority. ``release_valid`` pulses are
at least two cycles apart, and a scrubber free that loses the port waits for
the next sweep.

Tracker to emitter
~~~~~~~~~~~~~~~~~~

The completion queue (64 entries) holds ``{owner[8:0], head_page[5:0],
last_subseq[4:0]}``.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``complete_valid``, ``complete_ready``
     - 1
     - handshake
   * - ``complete_owner``, ``complete_head_page``, ``complete_last_subseq``
     - 9, 6, 5
     -
   * - ``release_valid``
     - 1
     - pulse: the last beat and the last descriptor of the message of ``release_owner`` (9) have been taken at ``eg_`` and ``sd_``; the tracker frees the context state and the page table frees its pages

Buffer ports
~~~~~~~~~~~~

Buffer row ``r`` (0 to 1023) is row ``r[3:0]`` of page ``r[9:4]``, and lives in
bank ``r[1:0]`` at macro address ``r[9:2]``.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``row_write``, ``row_write_addr``, ``row_write_data``
     - 1, 10, 256
     - write from the walker; always granted
   * - ``row_read``, ``row_read_addr``
     - 1, 10
     - read request from the emitter
   * - ``row_read_grant``
     - 1
     - combinational: 0 when the walker writes the same bank in this cycle; the emitter then holds the request
   * - ``row_read_valid``, ``row_read_data``
     - 1, 256
     - read data, two cycles after a granted request (macro, then bank read register)

Buffer layout of a fragment
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fragment occupies consecutive row positions across its linked pages, starting
at row 0 of its head page. The rows are, in order: a descriptor row, the data
rows of up to four sections (for the first descriptor row of the fragment, up
to three), the next descriptor row, and so on. Each section's data starts at
byte 0 of a fresh row and takes ``ceil(bytes / 32)`` rows.

A descriptor row holds four 64-bit slots, slot ``s`` in bits ``64 s + 63 : 64 s``.

Fragment header slot (slot 0 of the first descriptor row):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:48
     - pc_id
   * - 47:40
     - seq_id
   * - 39
     - dir
   * - 38:36
     - payload_version
   * - 35:32
     - filter_index
   * - 31:24
     - frame_id
   * - 23:20
     - subframe_id
   * - 19:14
     - slot_id
   * - 13:8
     - symbol_id
   * - 7:0
     - number of sections in the fragment (1 to 255)

The application header fields are zero in a fragment other than subsequence 0.

Section slot:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - slot valid
   * - 62
     - last section of the fragment
   * - 61:50
     - section_id
   * - 49
     - rb
   * - 48
     - sym_inc
   * - 47:38
     - start_prb
   * - 37:29
     - num_prb (decoded, 1 to 273 or the carrier count)
   * - 28
     - comp_present
   * - 27:20
     - comp_hdr
   * - 19:4
     - bytes (PRB data bytes of the section)
   * - 3:0
     - zero

Events and configuration
~~~~~~~~~~~~~~~~~~~~~~~~

``reg_file`` counts one-cycle event pulses from the units and drives the
configuration. The register map and each counter's meaning are in the interface
document. Configuration outputs: ``cfg_enable``, ``cfg_carrier_prbs[8:0]``,
``cfg_comp_hdr_present``, ``cfg_iq_width[3:0]``, ``cfg_comp_method[3:0]``,
``cfg_timeout[9:0]``, ``cfg_age_prescale[15:0]``.

.. list-table::
   :header-rows: 1

   * - Event or status
     - Source
     - Counter or field
   * - ``evt_frame``, ``evt_frame_dropped``, ``evt_lane_overflow``, ``evt_resync``
     - ``lane_merge``
     - FRAMES, FRAMES_DROPPED, LANE_OVERFLOWS, RESYNCS
   * - ``evt_drop_format``, ``evt_drop_bad_frame``, ``evt_drop_no_page_walker``
     - ``header_walker``
     - DROP_FORMAT, DROP_BAD_FRAME, DROP_NO_PAGE (no page, or the page reserve, while writing)
   * - ``evt_fragment``, ``evt_drop_duplicate``, ``evt_drop_no_page_reserve``, ``evt_drop_timeout``, ``evt_drop_late``, ``evt_message``
     - ``frag_tracker``
     - FRAGMENTS, DROP_DUPLICATE, DROP_NO_PAGE (admission reserve), DROP_TIMEOUT, DROP_LATE, MESSAGES
   * - ``evt_section``
     - ``section_emitter``
     - SECTIONS
   * - ``status_free_pages[6:0]``
     - ``page_table``
     - STATUS[6:0]
   * - ``status_queue_entries[6:0]``, ``status_live_contexts[8:0]``
     - ``frag_tracker``
     - STATUS[14:8], STATUS[24:16]

DROP_NO_PAGE adds both of its events, which can fall in one cycle.

Every core unit has the ports ``clk`` and ``reset`` (``core_clk`` and
``core_reset``), and a unit with clock gates has ``scan_en``. Unit ports carry
the signal names above.

The ring node and the register file exchange one request at a time over a
four-phase handshake: ``reg_request`` (ring to core, through ``sync_2ff``),
``reg_acknowledge`` (core to ring, through ``sync_2ff``), with ``reg_write``,
``reg_address[9:0]``, ``reg_write_data[31:0]`` held by the ring side and
``reg_read_data[31:0]``, ``reg_error`` held by the core side. The core side
loads the answer fields only when it takes a request, and it takes one only
while ``core_side_ready`` is high and no core reset is pending. The node
accepts a request only while it sees the core side ready, with
``core_reset_seen`` and ``node_core_reset`` low, and it aborts a held request
with done and error when that ends before it has seen the acknowledge. The
answer fields therefore stay still while the node's synchronized acknowledge
is high, across a core reset as well.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Meaning when high
   * - ``ring_side_ready``
     - ring node
     - the node is out of ``ring_reset``
   * - ``core_reset_seen``
     - ring node (register)
     - the node has seen a core reset and has not yet seen ``core_side_ready``
       low after it
   * - ``core_side_ready``
     - register file (register)
     - the core side takes requests, unless ``reset_pending`` is set
