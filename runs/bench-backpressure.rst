Backpressure run and message release
====================================

The first sign-off of the bench on the complete RTL passed ten of the eleven
runs. The backpressure run, which holds both egress readies low while fifty
four-section messages arrive, admitted one fragment too many:

::

  sd_ sent a descriptor that no message explains: pc_id 2000 seq_id 7b
  expected 47 admitted and 3 dropped, FRAGMENTS 169 vs 168, DROP_NO_PAGE 2 vs 3

The emitter released a message's pages when it issued the last row read,
while the data still sat in its output queue. The admission reserve then saw
pages that a complete message still held. The emitter now records the beat
and descriptor counts at the end of each message and releases the message
once ``eg_`` and ``sd_`` have taken both, with at most three messages waiting.
STATUS bits 14:8 count complete messages that still hold pages.

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - backpressure, seeds 1 to 3
     - fail
     - pass
   * - other ten runs, seeds 1 to 3
     - pass
     - pass

The sign-off run of lock, design and bench then passed 3 of 3 checks, with
``bench_line_rate_pct`` 100 and ``bench_latency_ns`` 16.213 ns in 1.9 s of
simulation.
