Reassembly protocol and tracker pipeline
========================================

The fragment tracker keeps 256 message contexts in the two context macros
(``u_context_low``, ``u_context_high``, one 128-bit context per address) and
their 2-bit states (free, filling, complete) in flops. The macros have one port
between them, so every cycle carries either one context read or one context
write, and read data is registered one cycle after the access. A lookup reads
the live slots of its pair (``{h[7:1],0}`` and ``{h[7:1],1}``), decides, and
holds the updated context in the open-context register until the fragment ends
and the end write has reached the macro. Release by the emitter and free by
the scrubber change only the state flops, and free the context's pages with
one ``page_release``.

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
     - ``frag_key``, ``frag_subseq``, ``frag_last`` and ``frag_head_page`` are
       registered with the hash ``h``. The walker takes the head page in the
       same cycle.
   * - T+1
     - The state flops of both slots of the pair are sampled. A slot that is
       not free is marked for reading. A one-fragment message (subsequence 0
       with E set) is decided here from ``page_free_count``.
   * - T+2
     - The lower marked slot is read when the port is granted to the lookup.
   * - T+3
     - Read data of the first slot is registered. The second marked slot is
       read.
   * - D
     - The decision is made in the cycle after the last read, from the read
       keys and the state flops as they are in cycle D.
   * - D+1
     - ``frag_decision_valid`` is high with ``frag_admit`` and
       ``frag_drop_reason``. The open-context register holds the admitted
       context from this cycle.

Without port conflicts ``frag_decision_valid`` is high in cycle T+3 when no
slot of the pair is live, T+4 with one live slot and T+5 with two, and in T+2
for a one-fragment message. Each of the following delays the decision by one
cycle:

* the end write of the previous fragment, which wins the port once,
* the scrubber's reserved cycle, when it reads,
* the scrubber's age compare on a slot of the pair in cycle D (see below).

The end write delays a lookup only when the scrubber has taken T+1, and the
scrubber's compare stalls only a lookup without reads. A lookup's reads end by
T+4, so with one reserved cycle in 16 at most one reserved cycle falls inside
it, and ``frag_decision_valid`` is never later than T+6. The contract's limit
is T+8. The pipeline model, with one reserved cycle in 4, reaches T+7 and
never T+8.

The decision follows these rules in order:

#. A slot is live if its state flop is not free in cycle D. A slot that was
   sampled live at T+1 and has been freed since (release or scrubber) counts
   as free. The slot of an open context whose late drop is waiting for the
   page release port also counts as free.
#. A live slot whose key equals ``frag_key`` is a hit. A complete hit drops
   the fragment (context complete). A hit whose bitmap bit is already set
   drops it (duplicate). Otherwise the fragment is admitted to that slot.
#. Without a hit, the lower free slot is allocated if ``page_free_count`` is
   above 16 in cycle D. The head page is already taken at that point, so it
   is not counted. Without a free slot the fragment is dropped (slot pair
   full), and without enough pages it is dropped (page reserve).

Port order
----------

Each cycle the context port goes to the first of:

#. the scrubber, in its reserved cycle, and only if the slot at its index is
   filling and is not the open context,
#. a pending end write,
#. the lookup, lower slot first.

A reserved cycle in which the scrubber does not read is used by the end write
or the lookup. Because the end write is ahead of lookup reads and the next
``frag_start`` never precedes the previous ``frag_end``, a lookup never reads
a slot whose end write is still pending.

Fragment end
------------

Cycle E is the cycle in which ``frag_end`` is high. ``frag_end`` can be high
in the same cycle as ``frag_decision_valid`` and later, and the next
``frag_start`` can be in cycle E or later.

.. list-table::
   :header-rows: 1

   * - Outcome at E
     - Cycle E
     - After E
   * - admitted, ``frag_end_ok``, context still filling
     - ``page_commit`` with the context as owner. The open register takes the
       updated context. An allocated slot's state flop becomes filling in
       E+1.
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

The scrubber has a slot index and a cycle counter, both 0 after core reset.
Its reserved cycle is every cycle in which the counter is 15, and the index
advances by one in every reserved cycle, whether or not it reads.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Scrubber action
   * - S (reserved)
     - Reads the slot at its index if the slot is filling and is not the open
       context.
   * - S+1
     - Compares the age stamp. If it has expired, the slot is still filling
       and not the open context, and neither the emitter nor a late drop uses
       ``page_release`` in S+1, it issues ``page_release`` and the state flop
       becomes free in S+2. Otherwise the slot is left for the next sweep.

The ``page_release`` port is therefore shared in the order emitter, late drop,
scrubber.

Bypasses and compares
---------------------

.. list-table::
   :header-rows: 1

   * - Compare
     - Where
     - Action
   * - decision slot against the scrubber's slot in its age compare cycle
     - decision, cycle D
     - the decision waits one cycle, then reads the state flops again
   * - scrubber slot against the open register
     - scrubber, cycles S and S+1
     - the scrubber skips the slot
   * - decision slot against the open register in a late drop
     - decision, cycle D
     - the slot counts as free
   * - decision against the state flops in cycle D
     - decision
     - a slot freed since T+1 counts as free

The open register is valid from D+1 until its end write is done, its late drop
has released its pages, or the fragment is aborted or completes at E. The
scrubber must skip the slot for that whole time, not only until ``frag_end``.

Models
------

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Time (2 threads)
     - Result
   * - ``messages.m``
     - 3 keys in one slot pair, subsequences 0 to 2, 4 pages, up to 2 pages
       per fragment, reserve 1 page, queue of 4
     - 199,108
     - 12 s
     - no error, drain property proved
   * - ``tracker_pipeline.m``
     - 3 keys in one slot pair, subsequences 0 to 2, 3 pages, 1 page per
       fragment, reserve 0 pages, scrubber one cycle in 4, queue of 3
     - 1,071,088
     - 143 s
     - no error, drain property proved

In both models key 2 is a one-fragment message, and the other keys send their
subsequence 2 late, above the last one (``messages.m`` lets key 0 end at
subsequence 2). Fragments are sent in any order and any number of times.
Timeouts can fire in any cycle in which the scrubber compares.

``messages.m`` treats a fragment's start, pages, bad word and end, the
scrubber, and the emitter's steps as atomic events. It checks that every page
is free, open to the fragment in progress, or filled and owned by a live
context or a queued one-fragment message of the same allocation, that a filling
context's bitmap equals the subsequences of its pages, that every fragment has
one head page, that every complete context is queued exactly once, and that the
emitter finds each subsequence from 0 to the last exactly once, of the current
allocation, in order. A page of an earlier allocation of the slot is an error.

``tracker_pipeline.m`` advances one core cycle per rule, with the walker's
``frag_start`` and ``frag_end``, the scrubber's age result and the emitter's
release as inputs. It checks the same ownership and bitmap properties against
the macro, the open register and the state flops, and fails on a decision later
than T+8, an open register still busy at a decision, a context freed under its
fragment, a scrubber compare on stale data and an emitter that would wait for a
page that is not there.

In both models, the property that all pages and contexts return to free is a
liveness property: from every reachable state such a state must be reachable.

Limits of the models
--------------------

* ``messages.m`` has no timing. The port, the open register and the release
  port are covered only by ``tracker_pipeline.m``.
* ``tracker_pipeline.m`` gives every fragment one page, has 3 pages and no
  page reserve, because 4 pages ran past five minutes. Multi-page fragments
  and the reserve are covered only by ``messages.m``.
* Neither model has the age counter. A timeout can fire at any compare, so
  the wrap of the 10-bit stamp and the sweep bound are not checked, and the
  drain property holds partly because timeouts always free contexts. Progress
  without timeouts (the purpose of the page reserve) is not checked.
* The pipeline model has one slot pair, so the pair compares cover every slot.
* The scrubber's period is 4 in the model, not 16. The T+6 bound for a period
  of 16 is derived above, not checked. With the model's limit set to T+6 it
  fails, and with T+7 it passes.
* At this size the lookup never reaches a slot with a pending write or a late
  drop that waits for the release port, so the two open register compares are
  not exercised. With lookup reads placed ahead of the end write and the
  compare removed, the model explored about the same 1.07 million states
  without a safety error (that run was stopped before its liveness check
  ended). The RTL has no read-data bypass for a pending write, since the end
  write always wins the port ahead of a lookup read.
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
#. The decision uses the state flops of cycle D, not the sample of T+1.
#. The lookup's compare against the scrubber's context in flight stalls the
   decision while the scrubber compares the age of a slot of its pair.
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
   * - ``tracker_pipeline.m`` without the scrubber compare at the decision
     - a filling context is read by the scrubber in its reserved cycle while a
       lookup for the same key reads it, the decision admits a hit, and the
       scrubber frees the slot in its compare cycle; the fragment end then
       finds its context freed (R13)
   * - ``tracker_pipeline.m`` with the scrubber not skipping the open context
     - a fragment allocates a slot, and the scrubber's reserved cycle falls in
       E+1 before the end write, so the scrubber compares the age stamp of the
       slot's previous occupant
   * - ``messages.m`` with the scrubber not skipping the open context
     - the context is freed while its fragment is being written, and the end
       commits pages to a free context
   * - ``messages.m`` with a late drop that frees the context without
       ``page_release``
     - pages of a freed context remain filled
   * - ``messages.m`` with no late drop and a release that frees only pages of
       subsequences 0 to the last
     - the late page leaks, owned by a context that is free

``make -C models`` runs both models and then the two pipeline changes above,
which must fail with their messages. Without the late drop but with release by
owner match, ``messages.m`` finds no error, because the late page is freed
with the message. The late drop decides only whether the message is emitted.

Bench tests
-----------

The keys below share the slot pair ``0x10`` and ``0x11``: A is PC_ID 0x0000,
SEQ_ID 0x10 (h = 0x10), B is PC_ID 0x0001, SEQ_ID 0x10 (h = 0x11), C is PC_ID
0x0000, SEQ_ID 0x11 (h = 0x11). A fragment is written A.s for subsequence s,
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
       after the reserved cycle that visits slot 0x10 once A has expired, one
       run per offset.
     - Either A is sent whole (both fragments in subsequence order) with
       DROP_TIMEOUT 0, or DROP_TIMEOUT counts A, nothing of A is sent, and
       A.1E opens a new context that also times out. Every run drains.
   * - scrubber against a pending end write
     - TIMEOUT 4, AGE_PRESCALE 16. B.0 at slot 0x10 is left to time out. Then
       A.0 allocates slot 0x10 with its ``frag_end`` at each offset from 0 to
       16 cycles before the reserved cycle of slot 0x10, one run per offset,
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
   * - collision
     - A.0, B.0, C.0, then A.1E and B.1E.
     - DROP_COLLISION 1. A and B are sent whole, in completion order.
