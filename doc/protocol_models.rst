Reassembly protocol and tracker pipeline
========================================

The fragment tracker keeps 256 message contexts in the two context macros
(``u_context_low``, ``u_context_high``, one 128-bit context per address) and
their 2-bit states (free, filling, complete) in flops. The macros have one port
between them, so every cycle carries either one context read or one context
write, and read data is registered one cycle after the access.

The key and context index of every live context are held in a key table of 64
entries in flops (``table_valid``, ``table_key``, ``table_context``). Every live
context holds at least one of the 64 pages, so 64 entries are always enough.
A lookup compares its key with all entries at once, reads the matching
context, decides, and holds the updated context in the open-context register
until the fragment ends and the end write has reached the macro. A fragment
that allocates takes the lowest-numbered free context and the lowest free
entry, and its entry is written at the commit. Release by the emitter, late
drop and free by the scrubber change only the state flops and the table, and
free the context's pages with one ``page_release``, which also clears the
table entry that holds the context.

This section fixes the tracker's schedule cycle by cycle. The schedule was
checked with two Murphi models in ``models/``, run by ``make -C models``.

Lookup and decision
-------------------

Cycle T is the cycle in which ``frag_start`` is high. Cycles below are core
cycles.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Action
   * - T
     - ``frag_key`` is compared with the 64 table entries and the match
       vector is registered. ``frag_key``, ``frag_subseq``, ``frag_last`` and
       ``frag_head_page`` are registered. The walker takes the head page in
       the same cycle.
   * - T+1
     - The match vector is masked with the entries still valid and encoded
       into a hit flag and a context index. A one-fragment message
       (subsequence 0 with E set) is decided here from ``page_free_count``.
   * - T+2
     - A miss is decided. A hit reads its context when the port is granted
       to the lookup.
   * - D
     - A hit is decided in the cycle after its read, from the read bitmap and
       the state flop of the context.
   * - D+1
     - ``frag_decision_valid`` is high with ``frag_admit``,
       ``frag_reserve_limited`` and ``frag_drop_reason``. The open-context
       register holds the admitted context from this cycle.

Without port conflicts ``frag_decision_valid`` is high in cycle T+3 for a
miss, T+4 for a hit and T+2 for a one-fragment message. The previous
fragment's end write is done by E+2, and the next ``frag_start`` is at E+1 or
later, so the end write never meets a lookup read. Only the scrubber's
reserved cycle, when it reads, can delay the read of a hit, by one cycle, and
``frag_decision_valid`` is never later than T+5. The contract's limit is T+8.
The pipeline model reaches T+5 and never T+6.

The decision follows these rules in order:

#. A hit stays live until its context is freed. The hit is taken from the
   table as it is at T+1, and the lookup then compares its context with the
   context freed by ``page_release`` in each later cycle, one cycle late. A
   hit on the context of an open late drop also counts as a miss.
#. A complete hit drops the fragment (context complete). A hit whose bitmap
   bit is already set drops it (duplicate). Otherwise the fragment is
   admitted to that context.
#. A miss allocates a context if ``page_free_count`` is above 16 in cycle D.
   The head page is already taken at that point, so it is not counted.
   Without enough pages the fragment is dropped (page reserve). There is no
   other drop at the decision.

A miss and a one-fragment message are reserve-limited, and
``frag_reserve_limited`` tells the walker to keep the reserve for their
further pages too.

Key table and allocation
------------------------

.. list-table::
   :header-rows: 1

   * - Event
     - Table
   * - commit of an allocating fragment (cycle E)
     - the lowest free entry takes ``{key, context}``, valid from E+1
   * - ``page_release`` of a context (emitter, late drop or scrubber)
     - the entry holding the context is cleared in the same cycle as the
       state flop
   * - completion
     - no change, the entry stays until the emitter's release

The lowest free entry is registered one cycle behind the table. The lowest
free context is searched in two registered steps (16 groups of 16, then the
group), so it is two cycles behind the state flops. The earliest decision
after an allocating commit in cycle E is a miss in E+3, which already sees the
context as filling, so the lag never hands out a context twice. A context
freed in the last two cycles is not yet offered, which is allowed because the
context index is not visible at any port.

Simulation assertions in ``frag_tracker`` check at every insert that the
chosen entry is free and that no valid entry holds the key, at every
allocation that the context is free, and in every cycle that ``frag_start``
and ``frag_end`` are not both high.

Port order
----------

Each cycle the context port goes to the first of:

#. the scrubber, in its reserved cycle, and only if the context at its index
   is filling and is not the open context,
#. a pending end write,
#. the read of a live hit.

A reserved cycle in which the scrubber does not read is used by the end write
or the lookup. A lookup never reads a context whose end write is still
pending, since the end write is ahead of lookup reads and is done before a
lookup can read.

Fragment end
------------

Cycle E is the cycle in which ``frag_end`` is high. ``frag_end`` can be high
in the same cycle as ``frag_decision_valid`` and later, and the next
``frag_start`` can be in cycle E+1 or later. The key compare in cycle T then
sees the entry that a commit in E inserts.

.. list-table::
   :header-rows: 1

   * - Outcome at E
     - Cycle E
     - After E
   * - admitted, ``frag_end_ok``, context still filling
     - ``page_commit`` with the context as owner. The open register takes the
       updated context. An allocated context's state flop becomes filling,
       and its table entry valid, in E+1.
     - End write in E+1, or in E+2 when E+1 is the scrubber's. The open
       register is cleared when the write is done.
   * - admitted, ``frag_end_ok``, context complete
     - ``page_commit``. The state flop becomes complete in E+1. The entry
       ``{context, head page, last subsequence}`` is pushed and visible at
       E+1. The open register is cleared.
     - No end write.
   * - admitted, ``frag_end_ok``, complete with a bit above the last
       subsequence
     - ``page_commit``. The open register keeps the context until its pages
       are released.
     - ``page_release`` of the context in E+1, or in E+2 when the emitter
       releases in E+1. The state flop becomes free in the cycle after the
       release. Counted as DROP_LATE.
   * - one-fragment message, ``frag_end_ok``
     - ``page_commit`` with owner ``{1, 2'b00, head page}`` and a completion
       queue push.
     -
   * - dropped at the decision, or ``frag_end_ok`` low
     - ``page_abort``. The open register is cleared. No context changes.
     -

The end write is the only write to the context macros. A completing or late
message writes no context, because neither the emitter nor the scrubber reads
it again.

Release and scrubber
--------------------

The emitter's ``release_valid`` in cycle R frees the context's state flop (free
from R+1) and issues ``page_release`` in R. Pulses of ``release_valid`` must be
at least two cycles apart. A message needs at least one descriptor row read
and one data row read, so the emitter meets this without a stall, and it bounds
the wait of a late drop for the release port to one cycle.

Every ``page_release`` with an owner below 256 also clears the table entry of
that context, in the same cycle as the state flop.

The scrubber has a context index and a cycle counter, both 0 after core reset.
Its reserved cycle is every cycle in which the counter is 15, and the index
advances by one in every reserved cycle, whether or not it reads.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Scrubber action
   * - S (reserved)
     - Reads the context at its index if it is filling and is not the open
       context.
   * - S+1
     - Compares the age stamp. If it has expired, the context is still
       filling and not the open context, and neither the emitter nor a late
       drop uses ``page_release`` in S+1, it issues ``page_release``, and the
       state flop and the table entry are free in S+2. Otherwise the context
       is left for the next sweep.

The ``page_release`` port is therefore shared in the order emitter, late drop,
scrubber.

Bypasses and compares
---------------------

.. list-table::
   :header-rows: 1

   * - Compare
     - Where
     - Action
   * - hit context against the context freed in the previous cycle (the
       scrubber's context in flight, a release or a late drop)
     - from T+2 to D
     - the hit becomes a miss
   * - match vector against the valid entries
     - encode, T+1
     - an entry cleared since T does not hit
   * - scrubber context against the open register
     - scrubber, cycles S and S+1
     - the scrubber skips the context
   * - hit context against the open register in a late drop
     - from T+2 to D
     - the hit becomes a miss

The open register is valid from D+1 until its end write is done, its late drop
has released its pages, or the fragment is aborted or completes at E. The
scrubber must skip the context for that whole time, not only until
``frag_end``. A late drop releases its pages by E+2, before any lookup reads,
so the last compare never acts in the present schedule.

Models
------

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Time (1 thread)
     - Result
   * - ``messages.m``
     - 3 keys, 4 contexts, subsequences 0 to 2, 4 pages, up to 2 pages per
       fragment, reserve 1 page, queue of 4
     - 27,028
     - 2 s
     - no error, drain property proved
   * - ``tracker_pipeline.m``
     - 3 keys, 3 contexts, key table of 2 entries, subsequences 0 to 2, 2
       pages, 1 page per fragment, reserve 0 pages, scrubber one cycle in 4,
       queue of 2
     - 108,816
     - 18 s
     - no error, drain property proved

In both models key 2 is a one-fragment message, and the other keys send their
subsequence 2 late, above the last one (``messages.m`` lets key 0 end at
subsequence 2). Fragments are sent in any order and any number of times.
Timeouts can fire in any cycle in which the scrubber compares.

``messages.m`` treats a fragment's start, pages, bad word and end, the
scrubber, and the emitter's steps as atomic events. A fragment takes its head
page at its start and is decided on the pages left free. A fragment that finds
no page for its head changes nothing and is not modelled. The lookup searches
the live contexts for the fragment's key, as the key table does, and a miss
opens the lowest-numbered free context. A miss and a one-fragment message are
admitted only while more than the reserve is free, and take a further page
only while more than the reserve stays free after the take. A fragment of a
filling context takes any free page.

The model checks that every page is free, open to the fragment in progress, or
filled and owned by a live context or a queued one-fragment message of the
same allocation, that a filling context's bitmap equals the subsequences of its
pages, that every fragment has one head page, that every complete context is
queued exactly once, and that the emitter finds each subsequence from 0 to the
last exactly once, of the current allocation, in order. A page of an earlier
allocation of the context is an error. It also checks that every live context
holds a page, which bounds the live contexts and the key table by the pages,
that more than the reserve is free whenever a reserve-limited fragment holds
pages, and that a miss always finds a free context.

The sizes of ``messages.m`` are the smallest at which requests meet. Four
contexts for four pages let a miss find a free context without help from the
reserve, as 256 contexts do for 64 pages. Fragments of up to 2 pages make the
rule on further pages act. A reserve of 1 page then leaves at least 2 pages
free behind a reserve-limited fragment, enough for one fragment of a message
in progress, as the 17 pages left in the design cover the 15 of the largest
continuing fragment. With 4 pages a miss is admitted only while at most one
page is held elsewhere, so at most two contexts are live and contexts 2 and 3
stay free (with 2 contexts the model explores the same 27,028 states).
Three keys are one more than the live contexts, so a third message meets two
live ones and is dropped by the reserve, never for lack of a context.

``tracker_pipeline.m`` advances one core cycle per rule, with the walker's
``frag_start`` and ``frag_end``, the scrubber's age result and the emitter's
release as inputs. It checks the same ownership and bitmap properties against
the macro, the open register and the state flops, checks that the key table
holds exactly the live contexts with their keys, and fails on a decision later
than T+8, an open register still busy at a decision, a decision on a hit whose
context is free, an allocation of a live context, a table insert without a
free entry or with a key already present, a context freed under its fragment,
a scrubber compare on stale data and an emitter that would wait for a page
that is not there. Its table is smaller than its set of contexts, as in the
design, and as in the design the pages bound the live contexts to the table
size, so the lowest free context and the lowest free entry differ after
contexts have been freed out of order.

In both models, the property that all pages and contexts return to free is a
liveness property: from every reachable state such a state must be reachable.

Limits of the models
--------------------

* ``messages.m`` has no timing. The port, the open register and the release
  port are covered only by ``tracker_pipeline.m``.
* ``tracker_pipeline.m`` gives every fragment one page, has 2 pages and no
  page reserve. Multi-page fragments and the reserve, at the decision and on
  further pages, are covered only by ``messages.m``.
* ``messages.m`` has no key table. Its search of the live contexts stands for
  the table, whose entries, insert and clearing are checked only by
  ``tracker_pipeline.m``.
* In ``messages.m`` a reserve-limited fragment is not admitted beside two
  live contexts, and takes a second page only from an empty buffer, so a
  further page granted while another message holds pages is not reached. With
  5 pages and 5 contexts it is reached, and that model explores 3,588,464
  states in 223 s on 2 threads without an error, too close to the five-minute
  limit to be kept.
* ``messages.m`` counts free pages exactly at each decision and take. The
  design's ``page_free_count`` can miss pages freed in the previous cycle,
  which only refuses more fragments.
* Neither model has the age counter. A timeout can fire at any compare, so
  the wrap of the 10-bit stamp and the sweep bound are not checked, and the
  drain property holds partly because timeouts always free contexts. Progress
  without timeouts (the purpose of the page reserve) is not checked.
* The key table has 2 entries and the model 3 contexts and 2 pages, so a
  full table is reached but never overflows unless the page bound fails.
  Table sizes that the pages do not bound are not checked.
* The scrubber's period is 4 in the model, not 16. A hit's read still meets at
  most one reserved cycle, so the T+5 bound holds for both periods. With the
  model's limit set to T+5 it passes, and with T+4 it fails.
* The lookup never reaches a context with a pending write or a late drop that
  waits for the release port, so the open register compare and the port
  order of end write before lookup are not exercised. With either removed
  the model explores the same 108,816 states without an error.
* The emitter is abstracted to taking a queue entry and releasing it one or
  more cycles later. Row reads, the page match and the skid buffers are not
  modelled.
* The walker's page allocation, row writes and ``page_close`` are not
  modelled. A fragment that finds no free page is a fragment with
  ``frag_end_ok`` low.

Decisions
---------

The following points are not fixed by the microarchitecture and were decided
for the model and the RTL.

#. The context port order is scrubber (when it reads), end write, lookup.
#. The decision uses the state flops of cycle D, not a sample taken with the
   key compare.
#. The hit is taken from the table of cycle T+1, and the lookup compares its
   context with the context freed in each later cycle, which covers the
   scrubber's context in flight. The table entry is cleared with the state
   flop, not later.
#. A new context takes the lowest free context and the lowest free entry as
   registered two and one cycles earlier.
#. The open register stays valid until its end write is done, and the
   scrubber skips it at both its read and its compare.
#. A completing or late message writes no context.
#. A late drop is decided only at completion, and releases the context's pages
   through ``page_release`` after the emitter.
#. The scrubber yields the release port to the emitter and to a late drop and
   retries in its next sweep.
#. ``release_valid`` pulses are at least two cycles apart.
#. The scrubber's index and cycle counter are 0 after core reset.

Counterexamples
---------------

.. list-table::
   :header-rows: 1

   * - Model and change
     - Failure
   * - ``tracker_pipeline.m`` without the compare of the hit against the
       context freed in the previous cycle
     - a lookup encodes a hit on a filling context, the scrubber frees that
       context in its compare cycle after the encode, and the decision takes
       a hit on a free context
   * - ``tracker_pipeline.m`` with the scrubber not skipping the open context
     - a fragment allocates a context, and the scrubber's reserved cycle falls
       in E+1 before the end write, so the scrubber compares the age stamp of
       the context's previous occupant
   * - ``messages.m`` with the scrubber not skipping the open context
     - the context is freed while its fragment is being written, and the end
       commits pages to a free context
   * - ``messages.m`` with a late drop that frees the context without
       ``page_release``
     - pages of a freed context remain filled
   * - ``messages.m`` with no late drop and a release that frees only pages of
       subsequences 0 to the last
     - the late page leaks, owned by a context that is free
   * - ``messages.m`` without the reserve on further pages
     - key 0 opens a context on one page, then a fragment of key 1 is
       admitted with 2 pages free after its head page and takes a second,
       which leaves 1 page, too few for the next two-page fragment of key 0

``make -C models`` runs the models, then the two pipeline changes above and
``messages.m`` without the reserve on further pages, each of which must fail
with its own message. Without the late drop but with release by
owner match, ``messages.m`` finds no error, because the late page is freed
with the message. The late drop decides only whether the message is emitted.

On two threads the ``scrubber_skips_open`` variant stops at whichever error a
thread reaches first. In 1 of 6 reruns it stopped with ``key table holds the
live contexts`` instead of its own message, and ``make model`` then fails
although the variant did fail. A rerun passed.

Bench tests
-----------

The keys below are A (PC_ID 0x0000, SEQ_ID 0x10), B (PC_ID 0x0001, SEQ_ID
0x10) and C (PC_ID 0x0000, SEQ_ID 0x11). The first context allocated after a
drain is context 0, which the scrubber visits in its reserved cycles with index
0. A fragment is written A.s for subsequence s,
and A.sE when E is set. Each test runs with ``eg_ready`` and ``sd_ready`` high
and ends when STATUS shows 64 free pages, 0 queue entries and 0 live contexts,
which must happen within two scrubber sweeps (8,192 cycles) after the timeout.

.. list-table::
   :header-rows: 1

   * - Test
     - Stimulus
     - Expected at the ports
   * - scrubber against lookup
     - TIMEOUT 2, AGE_PRESCALE 16. A.0 alone, then A.1E timed so that its
       ``frag_start`` falls at each offset from 16 cycles before to 16 cycles
       after the reserved cycle that visits context 0 once A has expired, one
       run per offset.
     - Either A is sent whole (both fragments in subsequence order) with
       DROP_TIMEOUT 0, or DROP_TIMEOUT counts A, nothing of A is sent, and
       A.1E opens a new context that also times out. Every run drains.
   * - scrubber against a pending end write
     - TIMEOUT 4, AGE_PRESCALE 16. B.0 at context 0 is left to time out. Then
       A.0 allocates context 0 with its ``frag_end`` at each offset from 0 to
       16 cycles before the reserved cycle of context 0, one run per offset,
       and A.1E follows 100 cycles later.
     - A is sent whole, DROP_TIMEOUT is 1 (B only), and every run drains.
   * - scrubber against an open fragment
     - TIMEOUT 2, AGE_PRESCALE 16. A.0, then a long A.1E of several pages
       whose ``frag_start`` precedes the reserved cycle that would time out A,
       at each offset from 3 to 32 cycles (at offsets 1 and 2 the scrubber
       reads A before the decision, which is the lookup race, where either
       outcome is allowed).
     - A is sent whole with DROP_TIMEOUT 0, and every run drains.
   * - late fragment
     - A.0, A.2, A.1E, then after the drain A.0 and A.1E with new section
       data.
     - DROP_LATE 1 and nothing of the first A is sent. The second A is sent
       whole, with its own data only. Every run drains.
   * - three keys of one former slot pair
     - A.0, B.0, C.0, then A.1E, B.1E and C.1E.
     - No fragment is dropped. A, B and C are sent whole, in completion
       order.

The counterexample of the reserve on further pages is the testbench's
``reserve`` run (Verification, Runs). Three 15-page fragments that open
contexts leave 19 pages free, the fourth is dropped at its third page, and the
continuing fragment of the first message then finds its 15 pages.

Lane pairing
------------

The lane merge pairs the lane FIFOs by the rule in the interface document
(Merge and resynchronization). ``lane_pairing.m`` checks that rule, and with
``long_frame_pairing`` cleared it checks the rule of release 1.0, with frame
counts and recorded differences.

The model has two lanes with FIFOs of 3 words. Frames are one or two whole
words long and follow in any order, so the byte counts of the last word always
agree. Both lanes take the words of one stream, and a lane takes the next word
only when every lane has taken the current one, so the lanes are at most one
word apart. Each stored word carries the number of frames that the source has
started since its own frame, which tells the frames apart across the lanes.

The merge discards faster than the lanes fill, so in the model it acts before
the next lane word is taken. It discards heads that are not sof words and the
heads of a draining lane, applies the rule to sof heads, pairs, and pops paired
lanes. A spread of two or more is always acted on where every lane has taken
the same word, because the four fresh samples of a pairing cover a lane period
(specification, Lane skew). Between the writes of one word on the two lanes it
can be seen or missed.

After a reset a lane accepts words before the merge sees it. Its running flag
and then its write pointer cross to the core side through synchronizers, so
the merge sees the first words six to eight core cycles later, and meanwhile
the lane shows an empty FIFO. A lane writes at most three words in that time,
and the model lets it write up to three.

Disturbances occur at any word and any number of times:

* a core reset, or a reset of one lane, after which each lane accepts again
  from any later word,
* a word whose sof bit is inverted on one lane (a missing or an extra sof),
* an overflow, after which the lane drops every word until its FIFO is empty.
  It can start at any word, not only at a full FIFO.

The model fails on:

* a word popped from paired lanes that agree on sof and eof but belong to
  different frames (``mixed-frame word delivered``),
* paired lanes that resynchronize without a reset, an overflow or an inverted
  sof since the pairing, or one still stored at the pairing,
* a lane word that finds its FIFO full,
* lanes that are still not paired when a third frame of two words starts,
  counting only frames that start after the last disturbance while every lane
  accepts words.

The lanes are therefore paired at the first or the second frame of two words,
as the interface document states. A bound of one frame fails even with two
hidden words. After a core reset lane 0 is seen with both words of a two-word
frame while lane 1 still shows an empty FIFO, so lane 0 discards the start word
as the fuller lane, and lane 1 discards its copy in the same way once it is
seen. With four hidden words two such frames are lost and the bound of two
fails, so the bound holds only while the merge sees a lane within three lane
words of the lane accepting again.

.. list-table::
   :header-rows: 1

   * - Rule
     - Size
     - States
     - Time (2 threads)
     - Result
   * - interface document
     - 2 lanes, FIFOs of 3 words, up to 3 words hidden after a reset, frames
       of 1 and 2 words
     - 14,348
     - 0.2 s
     - no error, pairing by the second frame of two words
   * - release 1.0, frame counts modulo 8
     - as above
     - 7,174 to 9,775, and 13,516 on one thread
     - 0.1 s
     - mixed-frame word delivered

The shortest release 1.0 counterexample (one thread) follows a core reset.
Lane 0 accepts again one word before lane 1, and every frame is one word long.
Lane 0 holds frames A and B and lane 1 holds B, so the fill levels of 2 and 1
agree within one word, and both frame counts are 1. The lanes are paired, the
recorded difference is 0, and A on lane 0 is delivered with B on lane 1. A run
on two threads stops at the same error after other paths, which differ from run
to run. With frames of two words only, the release 1.0 rule fails the bound
instead. An extra sof on lane 0 of paired lanes advances its frame count. An
overflow on lane 1 then resynchronizes the lanes before the disagreeing word is
popped, so the recorded differences are kept. Lane 0 stays one frame ahead by
its count, and the lanes are never paired again.

``make model`` runs this model with the other two, and its release 1.0
variant with the other variants. That variant must fail with ``mixed-frame
word delivered``.

The model leaves out the following:

* It has two lanes. With three lanes it explores 720,935 states in 10 s on 2
  threads without an error, and with four 31,998,950 states in 622 s without
  an error, which is over the five-minute limit.
* Frames are whole words, so the check of byte counts never acts. Frames
  longer than two words, valid-low words inside a frame and the lanes' idle
  counts, the error bit, CONTROL bit 0 and the close of a frame in progress at
  a resynchronization are not modelled.
* The walker always accepts words. The merge has no decision latency, and the
  discard of every head at a fill mark while hunting is not modelled, since the
  merge always keeps up. A FIFO of 3 words holds the three hidden words, and with
  2 words the model fails on a full FIFO.
* Pointer synchronizer delays appear only as the sample of the spread after
  every lane has taken a word and as the hidden words after a reset.
* A lane clock that stops outside a reset, which the rule cannot detect, is not
  modelled.
* The release 1.0 frame counts are taken modulo 8 instead of 32, and the
  window in which a lane counts as behind is scaled to match. The heads of the
  lanes stay within 3 frames of each other in the model.
* The spread check of paired lanes never acts under the present rule. Without
  it the model explores the same 14,348 states without an error. The lanes
  that discard on start words that differ in eof do not change the result
  either. With the two-word lanes discarding instead, the model finds no
  error, because the spread check then aligns the lanes within the bound. With
  one hidden word and a bound of one frame, that change fails the bound.
