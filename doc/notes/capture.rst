Capture buffer
==============

The capture buffer records one source of the core, one word a sample, so the
host can read it out later. A source is any of the 18 stream words as the
delay lines write them or any of the ten receiver words. The host picks the
source, a length and a start (at once, or at a given sample number so that a
capture lines up with a keyframe or a commit), arms the buffer and reads the
result through a pointer on the core register bus. Everything runs in
``clk_core``, in one module, ``capture_buffer`` (``rtl/capture/``), placed in
``emulator_core`` beside the lanes, the read path and the tap path.

Design
------

Memory and depth
~~~~~~~~~~~~~~~~

The buffer has a budget of 20 DP16KD. A DP16KD holds 16,384 bits in its
x1, x2 and x4 modes and 18,432 bits in its x9, x18 and x36 modes, where the
ninth bits are only useful if a word fills them. A 24-bit sample fits these
modes as follows.

.. list-table::
   :header-rows: 1

   * - Mode
     - EBR per group
     - Samples per group
     - Samples in 20 EBR
   * - 512 x 36 or 1024 x 18
     - 2 (24 of 36 bits used)
     - 1,024
     - 10,240
   * - 2048 x 9
     - 3 (24 of 27 bits used)
     - 2,048
     - 12,288 (18 EBR)
   * - 4096 x 4
     - 6
     - 4,096
     - 12,288 (18 EBR)
   * - 8192 x 2
     - 12
     - 8,192
     - 8,192 (12 EBR)
   * - 16384 x 1
     - 24
     - 16,384
     - none, over the budget

Even a perfect packing without the ninth bits gives only
``20 * 16384 / 24 = 13,653`` samples. We use two memories, 8192 x 24 in
12 DP16KD (8192 x 2 mode) and 4096 x 24 in 6 DP16KD (4096 x 4 mode), so the
depth is 12,288 samples (614.4 us at 20 Msps, a little over six keyframe
intervals) in 18 EBR. Yosys maps both without collision logic, because
the memories carry ``no_rw_check`` (the host reads only what the count says
is written). The last two EBR could hold 1,024 samples more in 1024 x 18
mode, but a third memory would put a second LUT between the EBR output and
the read register, and that path is already the block's slowest (below). So
two of the 20 EBR stay unused.

Words 0 to 8,191 of a capture live in the first memory and words 8,192 to
12,287 in the second.

Taking a sample
~~~~~~~~~~~~~~~

The source select is a 28-to-1 AND-OR of 24-bit words with a one-hot select
that is decoded once when CAPTURE_SOURCE is written. A stream source is
taken in the strobe cycle, where ``stream_word``, ``stream_data`` and
``stream_loss`` are valid, and a receiver source in the ``receiver_strobe``
cycle. A stream word is recorded as the delay line writes it, which is zero
when ``stream_data`` is low or ``stream_loss`` is high, and such a sample sets
the gap bit. The data and loss bits are applied after the select rather than
in it, which keeps the select near the LUT4 floor of about 20 LUTs a bit.

Each word gets the number of its sample. For a stream that is
``sample_index`` in the strobe cycle. A receiver word carries the output
sample number used everywhere in the specification (the number ``n`` whose
noise comes from the seed stepped ``n + 1`` times, and the sample on which a
keyframe for boundary ``b`` takes effect is ``n = 2000 b``). Window cycle 5 of
sample ``n`` reaches the tap path in phase 5 of period ``n + 1``, and the
receiver word follows ``T`` cycles later, so it arrives in phase 5 of period
``n + 3`` when ``T = 12`` and in phases 0 to 4 of period ``n + 4`` when ``T`` is 13
to 17. The buffer therefore subtracts 3 from ``sample_index`` for a receiver
word taken in phase 5 and 4 for one taken in any other phase. This needs no
lane count and holds for any tap path latency from 12 to 17 cycles, but it
must be checked again (``make -C tb/capture core``) whenever the tap path
latency changes.

The word, its number and its gap bit are registered in the take cycle. The
next cycle compares the number with CAPTURE_START, and the cycle after that
decides and writes the memory, so a sample is written two cycles after it
was taken. Samples come at most once every six cycles, so one write port
per memory is enough and the buffer can never overrun.

Read-out
~~~~~~~~

Both memories are read through their second port with the pointer's next
value as address, and with no output register. Their outputs therefore
always hold the word at the pointer, and a data read in the cycle right
after a pointer write already finds its word. This matters because core
commands can come in consecutive cycles. The memory that does not hold the
pointer keeps its output latch in reset (the DP16KD ``RSTB`` with
``RESETMODE = SYNC``, which yosys maps from the RTL), so the two outputs are
simply ORed and one LUT stands between the EBR clock-to-output (4.26 ns) and
the read register. The value after the pointer, wrap included, is kept in a
register so that the increment stays out of the address path.

Operation
---------

A capture runs through these states, shown in CAPTURE_CONTROL.

.. list-table::
   :header-rows: 1

   * - State
     - Bits [2:0]
     - Left by
   * - idle (after configuration or a core reset)
     - 000
     - arm
   * - armed
     - 001
     - the start, or a stop (done)
   * - running
     - 010
     - the last sample, or a stop (done)
   * - done
     - 100
     - arm

An arm considers only samples taken after the cycle of its own write, so a
capture never holds a word from before the arm. With an immediate start the
first such sample starts the capture. With a start at an index the capture
starts with the first such sample whose number ``n`` is at or past
CAPTURE_START, that is ``(n - CAPTURE_START) mod 2^32 < 2^31``. If the index
has already passed when the buffer is armed, the capture therefore starts
at once. CAPTURE_START then reads the number of the first recorded sample,
so the host sees where a late or immediate capture began. A start more than
2^31 samples (107 s) ahead counts as passed.

For example, to record receiver 7 from the keyframe at boundary 1,000 (output
sample 2,000,000) for 4,000 samples, with SAMPLE_INDEX below 2,000,000:

.. list-table::
   :header-rows: 1

   * - Access
     - Address
     - Value
   * - write CAPTURE_SOURCE
     - 0x0300
     - 0x00000119 (source 25, start at the index)
   * - write CAPTURE_START
     - 0x0301
     - 0x001E8480 (2,000,000)
   * - write CAPTURE_LENGTH
     - 0x0302
     - 0x00000FA0 (4,000)
   * - write CAPTURE_CONTROL
     - 0x0303
     - 0x00000001 (arm)
   * - read CAPTURE_CONTROL until bit 2 is set
     - 0x0303
     - 0x0FA00004 (4,000 recorded, done, no gap)
   * - read CAPTURE_START
     - 0x0301
     - 0x001E8480, the first sample recorded
   * - write CAPTURE_POINTER
     - 0x0304
     - 0x00000000
   * - READ frames of 256 words
     - 0x0400
     - 16 frames, the last of 160 words

The same receiver sample 2,000,000 is the first one that uses the gains of
that keyframe, or of the new table when the keyframe commits it. A stream
capture at the same index starts with input sample 2,000,000 of the stream.

Registers
---------

The registers and the rules for the host are in the interface document
(section "Capture buffer").

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Use
   * - ``clk_core``, ``reset``
     - 1
     - in
     - core clock, synchronous reset
   * - ``sample_index``, ``phase``, ``strobe``
     - 32, 3, 1
     - in
     - sample timing from the read path
   * - ``stream_word``, ``stream_data``, ``stream_loss``
     - 18 x 24, 18, 18
     - in
     - stream capture from the lanes, valid in the strobe cycle
   * - ``receiver_word``, ``receiver_strobe``
     - 10 x 24, 1
     - in
     - receiver words from the tap path
   * - ``bus_valid``, ``bus_write``, ``bus_address``, ``bus_write_data``
     - 1, 1, 16, 32
     - in
     - core bus command
   * - ``bus_read_data``
     - 32
     - out
     - registered, zero when the address is not ours

Resources and timing
--------------------

Out of context (``make -C tb/capture ooc``, yosys ``synth_ecp5 -nowidelut``,
then nextpnr-ecp5 ``--85k --package CABGA554 --speed 8 --out-of-context
--placer static --freq 160`` with seeds 1 and 2) the block takes the figures
below. The source select accounts for about 500 of the LUT4, the register
reads for 66 and the control, pointer and source decode for the rest
(measured by synthesizing with each part removed). The carry cells are the
sample number, the start compare, the count and the pointer.

.. list-table::
   :header-rows: 1

   * - LUT4
     - CCU2C
     - FF
     - DP16KD
     - TRELLIS_COMB after packing
   * - 785
     - 48
     - 219
     - 18
     - 903 (1.1% of the device)

.. list-table::
   :header-rows: 1

   * - Run
     - Seed 1 (MHz)
     - Seed 2 (MHz)
     - Worst path
   * - register reads and EBR output through one cone
     - 154.2
     - 153.9
     - EBR output, two LUTs, read register
   * - other memory held in output reset, outputs ORed
     - 179.8
     - 171.6
     - EBR output, one LUT, read register (5.83 ns)
   * - receiver number from the phase, pointer wrap in the address path
     - 164.5
     - 156.8
     - pointer, increment and wrap, bank bit, EBR ``RSTB`` (6.38 ns)
   * - next pointer value registered
     - 171.9
     - 166.4
     - seed 1 EBR output to read register (5.82 ns), seed 2 count to done
   * - final, depth read from CAPTURE_POINTER
     - 172.3
     - 172.0
     - EBR output to read register (5.80 and 5.81 ns)

The EBR clock-to-output alone is 4.26 ns, so the read register path has
about 0.4 ns of margin at 160 MHz and no more logic may go into it. In the
full design the block runs at 120 MHz. Its inputs come from the lanes and
the tap path across the die, which no out-of-context run sees, and the
whole source select lies between them and the first register.

Verification
------------

The acceptance testbench ``tb/capture/capture_spec_tb.sv`` was written from
the interface document alone and checks each of its numbered rules with a
cycle-by-cycle model (``make -C tb/capture spec``, part of ``test``). It
passes 87,536 checks with the receiver strobe in phase 5 and 24,496 in
phase 0, and each of its 58 named checks fails when its expectation is
inverted. It found that a core reset two cycles after a sample was taken
still wrote that sample, against the rule that a reset ends the capture
with nothing more recorded. The record enable now includes the reset.

``make -C tb/capture test`` runs the smoke testbench
(``tb/capture/capture_buffer_tb.sv``, Icarus) with the receiver strobe in
phase 5 and in phase 0, which stand for tap path latencies of 12 and 13. The
bench drives random words outside the strobes, streams with periodic losses
and missing data, and checks every rule above: the values after
configuration, accesses in the first cycle after each reset, settings locked
while armed, immediate, indexed and late starts, a one-sample capture, a stop
while running and while armed, an arm while running, arm and stop in one
write, source 28, a whole-depth capture read in part while it runs, a length
above the depth, pointer writes with a read in the next cycle in both
memories, the pointer wrap, a core reset in the middle of a capture, and
zero read data on every cycle without a read of ours. ``make -C tb/capture
core`` builds ``emulator_core`` with Verilator at 24 and 26 lanes, captures
receiver 3 with a raised noise level and no table, and compares the words
with the specification's noise at the recorded sample numbers, which checks
the receiver numbering against the real tap path.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make -C tb/capture sim``
     - 98 passed, 0 failed at receiver phase 5 and at phase 0
   * - ``make -C tb/capture broken``
     - all 8 planted faults caught (``lag``, ``gating``, ``first``, ``stop``,
       ``kept``, ``wrap``, ``busy``, ``depth``)
   * - ``make -C tb/capture core``
     - 11 passed, 0 failed at 24 and at 26 lanes, and the run with the model
       moved by one sample (``+break``) fails 2 checks
   * - ``make lint`` (whole design, 24 and 26 lanes)
     - clean

Each planted fault corrupts one expectation of the bench, and the run stops
at the first failing check. Three faults planted in the RTL by hand were
also caught: a fixed receiver lag of 3 (phase 0 run), the memories addressed
with the pointer instead of its next value, and samples counted without the
armed test. The tap path that the 26-lane core run used puts a row of nine
lanes on three bus levels, so the receiver word came in phase 5 there as
well, and the phase-0 case (a 13-cycle tap path) is covered only by the
smoke bench.

The top-level testbench does not use the buffer, so its read-out through
the host port is not exercised end to end. That bench reads 0x0300 to
0x0303 in its check of unmapped addresses, which still passes because those
registers read zero until the host writes them, and it must move to another
address once the buffer is tested there. The smoke and core checks are not
yet part of ``make test``.
