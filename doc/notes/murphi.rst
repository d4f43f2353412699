Protocol models
===============

Two protocols in the design have ordering and replay rules that are the main
job of their block, so we check them with small Murphi models in
``model/murphi/``. ``lane_link.m`` models the lane link protocol of one node
lane (bring-up, alignment, requests and loss). ``host_retry.m`` models the
retry rules of the host frames (sequence numbers and the response cache).
``make model-check`` builds both with rumur, compiles the C with
``-O2 -mcx16``, runs them with two threads and then runs planted copies that
must fail. It runs outside CI and installs nothing. The build and the logs go
to ``build/murphi/``.

Lane link model
---------------

The model has the two ends of one node lane, each with a receiver and a
transmitter, and the two directions of the cable. One rule moves one word in
each direction, because both ends run from the chassis reference. The
transmitter picks its word from the table in the lanes notes (outputs
disabled, READY while a request is noted or before the far end is seen,
SEARCH for a provisional lock or a due search word, data flagged while our
receiver is unaligned). The receiver follows the word rules of
``lane_receive.v``: a training run found at the cable's offset, the request
count and hold, the 4,096-word window of request alignment, the provisional
lock and loss on a violation. A run is applied after the word rules of the
same word, as in the RTL pipeline.

Word counts are scaled down, with their order kept:

.. list-table::
   :header-rows: 1

   * - Figure
     - Design
     - Model
   * - Words of a request
     - 4
     - 2
   * - Words of a training run
     - 8
     - 3
   * - Search tick and request hold
     - 2,048
     - 4
   * - Partial count dropped, request-lock window
     - 4,095 and 4,096
     - 7 and 8
   * - Ticks between search runs
     - 4
     - 4
   * - Stuck line declared lost
     - 64
     - 4 (from the cut)
   * - Bit offsets
     - 24
     - 3

The words themselves are not free choices. In our first version every word
decoded nondeterministically at a wrong offset or on a cut line, and the two
ends' counters combined so freely that the run had 16 million states done
and 5 million queued after ten minutes. So the content is chosen once and
each word then follows from the state:

* Each end's data is a tone (never I in 0 to 15), quiet (always) or sparse
  (once a tick period).
* Data and training at a wrong offset look like violations (random data),
  clean data (quiet data) or flagged data (quiet data with a small offset),
  one choice for the run.
* A cut line gives violations (a random line), zeros (a stuck line, lost
  after the stuck count) or two request words and then violations (the
  0.34% case where a dying line notes a request first).

A run starts from configuration with any cable offsets, both receivers at
offset 0 and both outputs disabled. Each end enables its outputs at any
time. The run then has at most one fault (``FAULTS``): a cut of one
direction, which may also move its offset by any amount, or a core reset of
one end. A cut cable comes back at any time, but a cable whose offset moved
comes back only after its receiver has lost alignment. That stands for a
cable that is pulled and replaced. A cable swapped without a gap breaks the
protocol, which ``tb/lane`` already shows with its broken inputs.

The model checks these properties:

.. list-table::
   :header-rows: 1

   * - Property
     - Form
   * - No end is aligned at a wrong offset on a working cable
     - invariant
   * - SEARCH only comes from an end whose receiver is unaligned, READY only
       from an aligned one, and each receiver state takes only the words its
       table lists
     - assertions
   * - With both cables in, both outputs on and no faults left, both ends
       are aligned at the right offset and both send data within
       ``SETTLE_LIMIT`` words (40), and then stay so
     - invariants
   * - While both directions are healthy, training in place of data lasts
       fewer than ``STARVE_LIMIT`` words (5, one more than the request hold)
     - invariant

Note that "both send data" means that neither transmitter replaces data,
so a provisional lock, a due SEARCH and a noted request have all ended.
The lane model does not use rumur's ``liveness`` property. Its proof pass made
fewer than 6,000 states a second, so the check would have run for hours.
Because the model is deterministic once the faults are over, the bounded
settle time says the same thing. Healthy here means that the cable works,
the far receiver is aligned at the cable's offset and both outputs are on.

The model leaves these parts out:

* exports and mesh forwarding, MUTE, and the 16-word READY restart after a
  strobe move,
* more than one fault in a run (a second fault took the run well past five
  minutes even with two offsets), so both directions failing together is
  covered only by the bring-up from configuration,
* a separate search tick phase at each end (one phase is shared, and a core
  reset does not move it),
* the settle cycles after an offset change and the word pipeline delays,
* the sequence numbers of training words, which are always consecutive on
  a working cable (a core reset breaks the far end's run),
* capture, stream muting and the latency measurement.

Host retry model
----------------

The host sends one write request at a time and repeats the same frame with
the same sequence number whenever it likes, so every timeout is covered.
A request wire and an answer wire each hold two frames (the FIFOs
included), and either can lose its oldest frame. The engine takes a request,
answers it from the cache when the sequence number matches a valid entry,
and otherwise answers BUSY (nothing done, nothing cached) or runs the write
and caches its answer. The three resets act as the reset plan says: a
control reset stops the engine without an answer and flushes both wires, a
receive reset flushes the request wire, a transmit reset drops the answer on
the line and one being streamed. Each clears the cache. Sequence numbers
are the request index (three requests) and never wrap.

A reset drops every frame on its wire, including frames that in the design
would still be arriving after the reset ends. That is harsher than the
design, and the host's free retries make up for the frames that would have
survived. The engine steps (take, run, cache, send) are atomic, so a reset
falls between them. A control reset between the write and its answer is
the case in which the interface lets a write run twice.

.. list-table::
   :header-rows: 1

   * - Property
     - Form
   * - A write runs a second time only after a reset since its first run
     - assertion
   * - An OK answer that the host takes carries the result of its own
       request, and that write did run
     - assertions
   * - The cache holds the answer of the sequence number it is keyed by
     - invariant
   * - A write runs twice after a reset (reached)
     - cover
   * - Every request is answered, from every state
     - liveness

We had to decide what the host does with BUSY. The interface says only that
BUSY means nothing was done. A host that retried before the BUSY answer came
can have a second copy queued, and that copy runs when the core is free. So
the host must treat BUSY like a missing answer and retry with the same
sequence number. The model does so, and with ``BUSY_IS_FINAL`` set it fails
as shown below.

Note that a receive or transmit reset clears the cache only for a moment. A
request that is in the engine at the time still runs, and its answer is
cached again (``host_engine.v`` sets ``cache_valid`` in ``RESPOND``), so a
retry of that request is answered from the cache.

Results
-------

``make model-check`` with two threads (3 min 20 s in all):

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - States
     - Rules fired
     - Time
   * - ``lane_link``
     - pass
     - 17,956,377
     - 34,710,045
     - 175 s
   * - ``host_retry``
     - pass, and the cover is reached
     - 8,644
     - 58,497
     - under 1 s
   * - ``host_busy_final``, BUSY taken as final
     - fails, write runs after the host took BUSY as final
     - 72
     - 253
     - under 1 s
   * - ``host_no_repeat``, no repeat check in the engine
     - fails, write runs twice with no reset in between
     - 69
     - 255
     - under 1 s
   * - ``lane_single_search``, one SEARCH word in place of the run, no faults
     - fails, settle limit
     - 66,903
     - 90,753
     - 1 s
   * - ``lane_no_provisional``, request lock taken as aligned, no faults
     - fails, aligned at a wrong offset
     - 32,783
     - 40,578
     - under 1 s

Both limits of the lane model are tight enough to mean something. With
``STARVE_LIMIT`` at 4 the model fails in a bring-up without faults: one end
notes a request from the other end's SEARCH words, the other end aligns on
its READY run, and the first end goes on sending READY until the hold of 4
words (2,048 in the design) has passed. That is the bring-up the
specification describes, so the limit is the hold plus one. ``SETTLE_LIMIT``
is 40 words, and every run with both cables in and both outputs on settled
within it. We did not search for the smallest limit that passes.

No run found a fault in the specification or the RTL of the lanes. The host
model found one gap in the interface, which is the BUSY rule above.

Counterexamples
---------------

Each counterexample about the design is kept in ``tests/cases/murphi/`` as
a step list that the block testbench can replay:

.. list-table::
   :header-rows: 1

   * - Case
     - Trace
     - Testbench coverage
   * - ``host_busy_queued_retry.txt``
     - The host sends write 7 twice while the core is held in reset. The
       first copy is answered BUSY, the core comes out of reset, and the
       second copy runs and is answered OK
     - top-level case ``busy_retry``, which replays the steps through the
       RGMII pins and passes

The first version of the lane model also stopped with "SEARCH from an end
whose receiver is aligned". Both receivers had been updated before the check
read the sender's state, so the fault was in the model, and the check now
runs before the words are delivered. It has no case file.
