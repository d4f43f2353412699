Channel emulator interfaces
===========================

The host sees the emulator as a set of 32-bit registers behind an Ethernet
port, and the converter boards and neighbours see it as 36 LVDS lanes that
carry one word a sample. The rules behind what is seen here, and the figures
derived from them, are in ``specification.rst``.

Register bus
------------

Registers are 32-bit words at 16-bit word addresses. The host reaches them
through the host port frames, and a testbench reaches the same bus through
the ``reg_*`` ports of ``emulator_system`` in the ``clk_ctrl`` domain. An
access is taken in a cycle where ``reg_valid`` and ``reg_ready`` are both
high, and the master must hold the address stable while ``reg_valid`` is
high, because ``reg_ready`` depends on it.

Addresses below 0x0100 are answered in ``clk_ctrl``, and a read returns in
the next cycle. Every other address is a core register. The access crosses
into ``clk_core`` and back, so a read returns after about eight ``clk_ctrl``
cycles (9 at most in the testbenches). Only one read is outstanding at a
time, so read data always comes back in order. Writes are posted, stream at
one a cycle and reach the core in the order they were taken, and a core read
sees every core write taken before it. ``reg_ready`` is low during a control
reset, while a read is outstanding, and for core addresses while the
command FIFO is full or flushing.

DOMAIN_RESET and the two MDIO registers (0x0020 to 0x0022) are answered by
``board_control`` in ``emulator_top``, which sits on the bus between the
host port and ``emulator_system``. A testbench that drives the ``reg_*``
ports of ``emulator_system`` does not reach them and reads zero there, as
for any unmapped address below 0x0100.

Reserved bits read as zero and must be written as zero. An access to an
unmapped address reads zero and is ignored. A core read that a core reset
loses completes with data zero, because the bus has no error signal. A
register write made while SAMPLE_INDEX is ``m`` takes effect for output
sample ``m + 1`` wherever the sample matters, except CORE_CONTROL [0] (see
its row).

Control-domain registers
~~~~~~~~~~~~~~~~~~~~~~~~

The host counters are 16 bits wide, wrap around and are never cleared by a
write. The receive and transmit counters restart at zero with their
domain's reset and HOST_REPEATS with a control reset. SCRATCH,
DOMAIN_RESET and the two MDIO registers read zero after a control reset.

A receive or transmit counter reads a value that it held at most six
``clk_ctrl`` cycles before the read, never a value that it did not hold.
Around a reset of its domain it therefore reads the count from before the
reset until the zero arrives, then zero and the counts after the reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x0000
     - ID
     - R
     - 0x43454D55
   * - 0x0001
     - CAPABILITY
     - R
     - [7:0] tap lanes, [15:8] slots, [19:16] receivers (10), [24:20]
       delay-line units (18). 0x012A9018 with 24 lanes, 0x012A9C1A with 26
   * - 0x0002
     - VERSION
     - R
     - [15:0] register map version (1), [31:16] image build number
   * - 0x0003
     - SCRATCH
     - RW
     - any value, zero after a control reset
   * - 0x0010
     - HOST_MAC_LOW
     - R
     - MAC address bits 31:0
   * - 0x0011
     - HOST_MAC_HIGH
     - R
     - [15:0] MAC address bits 47:32
   * - 0x0012
     - HOST_RX_FRAMES
     - R
     - [15:0] frames committed to the request FIFO
   * - 0x0013
     - HOST_RX_ERRORS
     - R
     - [15:0] frames dropped for FCS, length, RX_ER, preamble or a missing
       SFD
   * - 0x0014
     - HOST_RX_IGNORED
     - R
     - [15:0] good frames for another address or EtherType
   * - 0x0015
     - HOST_RX_OVERFLOWS
     - R
     - [15:0] good frames dropped because the request FIFO was full or
       flushing
   * - 0x0016
     - HOST_REPEATS
     - R
     - [15:0] requests answered from the response cache
   * - 0x0017
     - HOST_TX_FRAMES
     - R
     - [15:0] frames sent, [31:16] frames cut short for want of data
   * - 0x0020
     - DOMAIN_RESET
     - RW
     - Write [31:16] = 0x5245 with 1 in [0] to reset the core domain, in
       [1] the control domain, in [2] the Ethernet transmit domain, after
       the answer to the write (see domain resets below). A write with any
       other value in [31:16] is ignored. Read [2:0] requests not yet
       carried out
   * - 0x0021
     - MDIO_COMMAND
     - RW
     - Write: [15:0] data to write, [20:16] PHY register, [25:21] PHY
       address, [26] read when 1, write when 0. Starts one management frame
       unless MDIO_STATUS [16] is set, in which case it is ignored. Read: the
       last command that started a frame
   * - 0x0022
     - MDIO_STATUS
     - R
     - [15:0] data of the last read, [16] busy, [17] the last MDIO_COMMAND
       write was ignored because a frame was running, [18] no PHY drove the
       turnaround bit of the last read (its data then reads 0xFFFF)

Core registers
~~~~~~~~~~~~~~

The last column gives the value after configuration and what a core reset
does. "Kept" means that a core reset leaves the register as it was.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
     - Reset
   * - 0x0100
     - CORE_CONTROL
     - RW
     - [0] outputs enabled (until set, every node transmitter and every
       export with an aligned source sends SEARCH or READY), [1] automatic latency match. A write that sets [0] while it
       was clear latches the measured ``H`` if [1] is set and the
       measurement is valid, and otherwise keeps ``H``. [0] acts at each
       transmitter's next word, so up to five output samples made with the
       ``H`` in use before an enable can go out after it
     - 0x2, kept
   * - 0x0101
     - LATENCY_MATCH
     - RW
     - Write [1:0]: loads the measured ``H`` if [1] of CORE_CONTROL is set
       and the measurement is valid, the written value (0 to 3) otherwise.
       Read [1:0] ``H`` in use, [9:8] measured ``H`` (any value while [10]
       is 0), [10] measurement valid
     - ``H`` = 1, kept
   * - 0x0102
     - SAMPLE_INDEX
     - R
     - current ``sample_index``
     - 0
   * - 0x0103
     - BOUNDARY_INDEX
     - R
     - number of the last keyframe boundary passed
     - 0
   * - 0x0104
     - GENERATION
     - RW
     - [7:0] active generation (read only), [15:8] shadow generation
     - 0, kept
   * - 0x0105
     - COMMIT
     - RW
     - Write [0] = 1 arms, [1] = 1 disarms (and wins over [0]). Read [0]
       armed, [1] every unit read by the shadow table filled, [2] shadow
       table free of loader errors
     - disarmed
   * - 0x0106
     - TABLE_CLEAR
     - RW
     - Write any value to clear the shadow bank and its error bits. Read [0]
       reads 1 in the 6 core cycles after the write and 0 from the 7th core
       cycle after the last TABLE_CLEAR or SHADOW_SLOT write. In between it
       can read either, while the loader writes lane selects
     - 0, a clear in progress goes on
   * - 0x0107
     - TABLE_ERROR
     - R
     - shadow table: [0] copy port used twice in a window cycle, [1] copy
       port read in its write cycle, [2] two receivers on one bus, [3]
       field out of range or slot written twice, [4] two lanes of a
       crossbar triple read one copy in a window cycle. Sticky, cleared
       only by TABLE_CLEAR, a write is ignored
     - 0, kept
   * - 0x0108
     - KEYFRAME_STATUS
     - RW
     - [2:0] keyframes queued, [8] a push was refused (sticky, cleared by
       writing 1 to [8])
     - 0
   * - 0x0109
     - LATE_COUNT
     - RW
     - boundaries without a keyframe plus stale keyframes removed, stops at
       2^32 - 1, a write clears
     - 0
   * - 0x010A
     - MISMATCH_COUNT
     - RW
     - keyframes removed for their generation, as above
     - 0
   * - 0x010B
     - BLOCKED_COUNT
     - RW
     - commits blocked by unfilled units or a flagged table, as above
     - 0
   * - 0x010C
     - KEYFRAME_PUSH
     - W
     - [7:0] generation, [15:8] slot count. Pushes the staged gains with
       the boundary in KEYFRAME_BOUNDARY
     -
   * - 0x010D
     - KEYFRAME_BOUNDARY
     - RW
     - boundary number for the next push
     - 0, kept
   * - 0x010E
     - STROBE_TRIM
     - RW
     - Write [2:0] strobe offset in core cycles, 0 to 5 (6 and 7 leave it
       unchanged), used from the next lock. Any write clears [9]. Read
       [2:0] trim, [8] phase set from the reference, [9] a later reference
       pulse disagreed
     - 0, kept
   * - 0x0110 + u
     - UNIT_SOURCE[u]
     - RW
     - [4:0] stream held by unit ``u`` (0 to 17). Read [8] filled, [9] last
       write refused
     - ``u``, kept, fill restarts
   * - 0x0140 + 4k
     - NOISE_LEVEL[k]
     - RW
     - [17:0] noise mantissa ``nm``, [21:18] noise shift ``ns``
     - ``nm`` = 443, ``ns`` = 0, kept
   * - 0x0141 + 4k
     - SEED_LOW[k]
     - RW
     - low half of the seed of receiver ``k``
     - 0x7F4A7C15 + ``k``, kept
   * - 0x0142 + 4k
     - SEED_HIGH[k]
     - RW
     - high half. A write loads the whole seed into the generator for the
       next sample
     - 0x9E3779B9, kept
   * - 0x0143 + 4k
     - SATURATION_COUNT[k]
     - RW
     - saturation events of receiver ``k``, stops at 2^32 - 1, a write
       clears
     - 0
   * - 0x0180 + i
     - LANE_STATUS[i]
     - R
     - receive lane ``i`` (0 to 9 node, 10 to 13 mesh A, 14 to 17 mesh B):
       [0] aligned, [1] request noted, [2] last word training, [3] last word
       MUTE, [8:4] bit offset, [9] provisional, [14:12] word arrival cycle.
       Shows the lane two cycles late
     -
   * - 0x01A0 + i
     - LOSS_COUNT[i]
     - RW
     - losses declared on receive lane ``i``, 16 bits, stops at 65,535, a
       write clears. Can lag the lane by three words
     - 0
   * - 0x01C0 + e
     - EXPORT_SOURCE[e]
     - RW
     - export lane ``e`` (0 to 3 mesh A, 4 to 7 mesh B): [4:0] stream, 31
       for none. Mesh A may export streams 0 to 9 and 14 to 17, mesh B
       streams 0 to 13. Another value reads back as written and sends MUTE
     - 31, kept
   * - 0x01F0
     - LATENCY_IMPORTS
     - RW
     - [7:0] imports 0 to 7 (receive lanes 10 to 17) that take part in the
       latency measurement
     - 0xFF, kept
   * - 0x0200 + i
     - FLAG_COUNT[i]
     - RW
     - flagged data words received on lane ``i`` while aligned, 16 bits,
       stops at 65,535, a write clears
     - 0
   * - 0x0220 + i
     - LANE_DELAY[i]
     - RW
     - [6:0] DELAYF taps of receive lane ``i``. A write moves the DELAYF
       one tap at a time from its present tap to the new one
     - 0, kept through a core reset
   * - 0x1000 + s
     - SHADOW_SLOT[s]
     - W
     - slot entry of the shadow table (reads zero)
     -
   * - 0x2000 + 2s
     - KEYFRAME_GAIN_REAL[s]
     - W
     - [17:0] ``mr``, [21:18] ``s`` of slot ``s`` in the staged keyframe
     - kept
   * - 0x2001 + 2s
     - KEYFRAME_GAIN_IMAG[s]
     - W
     - [17:0] ``mi`` of slot ``s`` in the staged keyframe
     - kept

A clearing write to a counter wins over an event in the same cycle. A
keyframe counter then loses that boundary's count. LOSS_COUNT and FLAG_COUNT
add pending events after the clear, so an event just before the clear can
show in the cleared counter. A converter that clips at +2047 shows as a
FLAG_COUNT that keeps rising on a lane whose far end is aligned.

Capture buffer
~~~~~~~~~~~~~~

Core registers in ``clk_core``. The reset column gives the value after
configuration and what a core reset does ("kept" means the reset leaves it as
it was). Every other address from 0x0305 to 0x03FF reads zero and ignores
writes, like any unmapped address.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
     - Reset
   * - 0x0300
     - CAPTURE_SOURCE
     - RW
     - [4:0] source: 0 to 17 stream ``s``, 18 to 27 receiver ``source - 18``,
       28 to 31 records zero words with the gap bit set. [8] start at
       CAPTURE_START when set, at once when clear
     - 0, kept
   * - 0x0301
     - CAPTURE_START
     - RW
     - sample number at which a capture with [8] of CAPTURE_SOURCE set
       starts. Takes the number of the first recorded sample when a capture
       starts
     - 0, kept
   * - 0x0302
     - CAPTURE_LENGTH
     - RW
     - [13:0] samples to record, 1 to 12,287 as written, 0 and 12,288 to
       16,383 until the buffer is full
     - 0, kept
   * - 0x0303
     - CAPTURE_CONTROL
     - RW
     - Write [0] = 1 arms, [1] = 1 stops (and wins over [0]). Read [0] armed,
       [1] running, [2] done, [3] gap (a stream sample recorded as zero for
       a loss or missing data), [29:16] count of recorded samples
     - 0, a capture in progress ends without done
   * - 0x0304
     - CAPTURE_POINTER
     - RW
     - [13:0] read pointer. A written value of 12,288 to 16,383 loads 0,
       and bits 31 to 14 of a write are ignored. Read [29:16] depth, 12,288
       (0x3000), read only
     - 0, kept
   * - 0x0400 to 0x04FF
     - CAPTURE_DATA
     - R
     - [23:0] recorded word at the pointer (I in [23:12], Q in [11:0], as on
       the lanes), then the pointer advances, from 12,287 to 0. Every
       address of the window does the same. Writes are ignored
     - memory kept

The rules follow. They hold for accesses on the core bus, one command a
cycle, and with the register response two cycles after the command.

#. An arm (write of CAPTURE_CONTROL with [0] = 1 and [1] = 0) while not
   armed and not running clears done, gap and the count and sets armed. While
   armed or running it is ignored and the capture goes on.
#. The capture records the samples of its source that are taken after the
   cycle of the arm write, one word a sample with consecutive sample
   numbers. With CAPTURE_SOURCE [8] clear the first such sample starts the
   capture. With [8] set the first such sample whose number ``n`` has
   ``(n - CAPTURE_START) mod 2^32 < 2^31`` starts it, so a start that has
   passed starts at once. Word ``k`` of the capture is
   sample CAPTURE_START + ``k``, with CAPTURE_START read after the start.
#. Recording ends when the count reaches CAPTURE_LENGTH, or 12,288 if the
   length is 0 or above 12,288. Running then clears and done sets in the
   same cycle.
#. A stop (write with [1] = 1) while armed or running ends the capture at
   once and sets done. The count keeps the samples already written, and a
   sample taken up to two cycles before the stop is not written. A stop
   while idle or done changes nothing.
#. Writes to CAPTURE_SOURCE, CAPTURE_START and CAPTURE_LENGTH while armed or
   running are ignored. CAPTURE_CONTROL, CAPTURE_POINTER and CAPTURE_DATA
   act at any time.
#. A stream word is the word that the delay-line unit of that stream writes,
   zero when the stream has no data or a loss in that strobe, and such a
   zero sets the gap bit. A receiver word is ``receiver_word`` exactly and
   never sets the gap bit.
#. A read of CAPTURE_DATA returns the word at the pointer and advances it,
   also in the cycle right after a pointer write. The host reads a block by
   writing CAPTURE_POINTER once and sending READ frames at 0x0400 with a
   count of up to 256.
#. Reads may go on while a capture runs. Words below a count read earlier
   are final. A word at or above the count holds what the memory held
   before (a previous capture, or zero after configuration) until the
   capture writes it, so the order of such a read and the write is not
   defined.
#. A core reset clears armed, running, done, gap and the count and ends a
   capture in progress, which records nothing more. CAPTURE_SOURCE,
   CAPTURE_START, CAPTURE_LENGTH, CAPTURE_POINTER and the memory are kept.
   Because ``sample_index`` restarts at 0, a capture at an index must be
   armed again with a new start after the reset. Core accesses wait for the
   end of the reset, and one in the first cycle after it is handled normally.
#. The read data of the block is zero in every cycle that does not follow a
   read of one of its addresses.

The depth is not in the CAPABILITY register (0x0001). That register is
answered in ``clk_ctrl`` by the control registers, and adding a field there
is a change in that block. Host software reads the depth from
CAPTURE_POINTER instead.

Tables and keyframes
--------------------

Slot entry
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - enable
   * - 1
     - new (load the keyframe target exactly at the commit)
   * - 5:2
     - receiver, 0 to 9
   * - 10:6
     - unit, 0 to 17
   * - 12:11
     - copy (EBR row), 0 to 2
   * - 22:13
     - delay, 0 to 1,000
   * - 31:23
     - zero

Slot ``s`` is lane ``s / 6`` in window cycle ``s mod 6``. Each slot may be
written once after a clear. The loader's checks and the TABLE_ERROR bit
each one sets are in the specification.

Keyframe staging
~~~~~~~~~~~~~~~~

The staged keyframe behaves like a set of ordinary registers. A push takes a
copy of every staged gain with the generation, slot count and
KEYFRAME_BOUNDARY, and the staged values stay as they were, so the host
writes only the slots that change between keyframes. The copy takes the
gains staged when the push lands, and a gain written after that goes to the
next push. Gains for slots at or
above the slot count of the push are taken as zero, and writes to slot
numbers at or above ``SLOTS`` are ignored.

Loading a table
~~~~~~~~~~~~~~~

The packer writes the first four steps, and the host does the rest.

#. Write TABLE_CLEAR. Slot writes may follow at once.
#. Write UNIT_SOURCE for each unit whose source changes.
#. Write SHADOW_SLOT for every enabled slot.
#. Write GENERATION with the table's generation in [15:8].
#. Wait until UNIT_SOURCE reads filled ([8]) for every unit that changed,
   and check that TABLE_ERROR reads zero.
#. Write 1 to COMMIT and read COMMIT until bits 1 and 2 both read 1.
#. Stage the gains of the new table and push the first keyframe of the new
   generation for boundary ``b``, at least 256 samples before it (while
   SAMPLE_INDEX reads ``2000 b - 257`` or less).
#. After boundary ``b``, COMMIT bit 0 reads 0 and GENERATION [7:0] reads the
   new generation. The shadow bank now holds the previous table.

Keyframes of the active generation follow every 100 us in the same way:
stage the gains that change, write KEYFRAME_BOUNDARY and push, at least
4 us after the previous push and with at most four queued. Pushing the
first keyframe of a new generation before COMMIT bits 1 and 2 are set risks
a blocked commit, which removes that keyframe and holds every active link
for 100 us.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Register writes to the shadow bank, GENERATION or COMMIT while a
       commit is armed
     - The decision at sample ``2000 b - 256`` is final, and later writes
       do not change what happens at boundary ``b``. The host must not
       write SHADOW_SLOT, TABLE_CLEAR or GENERATION while COMMIT bit 0
       reads 1, because such a write lands in whichever bank is the shadow
       bank when it is handled, and the order is not defined
   * - A push for boundary ``b`` after its decision sample
     - Not seen at ``b`` (the boundary holds and counts late), removed as
       stale at ``b + 1`` (late again)
   * - Two keyframes for the same boundary
     - The first is used. The second is removed as stale at the next
       boundary and counted late
   * - A push within ``3 * SLOTS`` core cycles of the last accepted push
     - Refused, KEYFRAME_STATUS bit 8 set. Gain writes during that time are
       kept and are not overwritten by the copy
   * - A push to a full queue (four keyframes)
     - Refused, queue unchanged, KEYFRAME_STATUS bit 8 set until 1 is
       written to it
   * - UNIT_SOURCE write between the decision of a commit and its boundary
     - Refused (bit 9 set, source unchanged) if the shadow table reads the
       unit. Otherwise handled as at any other time
   * - UNIT_SOURCE write of another stream to a unit that the active table
       reads, or of a stream the unit cannot hold
     - Refused, bit 9 set. A write of the current source is accepted and
       changes nothing. Any accepted write clears bit 9
   * - TABLE_CLEAR followed at once by SHADOW_SLOT writes, and further
       TABLE_CLEAR writes among them
     - Exactly the result of the same writes spaced apart: each TABLE_CLEAR
       empties the shadow bank and its error bits, and every slot write is
       checked against the writes made since the last clear, in bus order.
       No access waits. A read of TABLE_CLEAR can show bit 0 set, as stated
       in the register map
   * - TABLE_ERROR or COMMIT read right after a SHADOW_SLOT write
     - Bits 0, 1, 3 and 4 include the write. Bit 2 (and COMMIT bit 2 through
       it) includes only writes made at least four core cycles before the
       read
   * - LATENCY_MATCH write and an enable of the outputs in the same cycle
     - Both load the same value
   * - SEED_LOW written without SEED_HIGH
     - Held until SEED_HIGH is written, then the whole seed loads for the
       next sample
   * - Register access during a core reset
     - Core accesses are not taken until the reset and the FIFO flush have
       ended. Control-domain registers are answered
   * - DOMAIN_RESET write and other accesses
     - Every access taken before the write, and every access later in the
       same request, reaches its register before any reset starts. The
       request is answered first. No later request starts until the resets
       have ended, see domain resets. Only requests of the host port are
       held back, so accesses that a testbench drives onto the bus inside
       ``emulator_top`` meet the resets as the specification's reset plan
       states
   * - MDIO_COMMAND written while a frame runs
     - Ignored, MDIO_STATUS [17] set, the running frame and MDIO_COMMAND
       unchanged. The next write taken while MDIO_STATUS [16] reads 0 starts
       a frame and clears [17]
   * - MDIO_STATUS read while a frame runs
     - [16] reads 1 from the cycle after the MDIO_COMMAND write. [15:0] and
       [18] keep the last completed read until the frame ends, and a read
       frame updates them when [16] falls
   * - Request frame with the sequence number of the last answered request
     - Answered from the response cache whatever its other fields, nothing
       executed, HOST_REPEATS counts it. Not after a BUSY answer, which is
       never cached, and not after a control or receive reset, which clear
       the cache, so a write with side effects (KEYFRAME_PUSH) can then run
       twice. A transmit reset keeps the cache. A request already in the engine when the reset
       comes caches its answer again, so its own retry does not run twice
   * - Two request frames back to back
     - Handled one at a time in arrival order. The second waits in the
       4 KB request FIFO, and a frame that does not fit is dropped without
       an answer and counted in HOST_RX_OVERFLOWS

Domain resets
-------------

The host resets the core, control or Ethernet transmit domain, or several of
them, by writing DOMAIN_RESET. The write only records the request, and from
then on the host port starts no new request. The request that carried the
write runs to its end and is answered as usual, and the resets follow in
this order:

#. ``board_control`` waits until the host port's engine is idle, the
   response FIFO reads empty in ``clk_ctrl`` and the MDIO master is idle,
   all three for 1,024 ``clk_ctrl`` cycles (17.1 us) in a row. When the
   FIFO reads empty, at most 48 bytes of the last answer are left to send
   (0.4 us), so the answer has left the line before any reset starts,
   however many answers were queued. No management frame is ever cut.
   If the resets have not started 8,192 ``clk_ctrl`` cycles (136.5 us)
   after the write, they start then, or when a running management frame
   ends if that is later. A running transmitter drains even a full FIFO
   well within this limit, so only a stopped transmitter, or a request
   held up that long on the register bus, meets it. When a stopped
   transmitter meets it, the transmit reset flushes the response FIFO, so
   the answer to the write and every queued answer are lost. The host
   retries as for any missing answer, and the retry is answered from the
   response cache without running the write again.
#. The core and Ethernet transmit requests that were asked for rise
   together and stay high for 64 ``clk_ctrl`` cycles (1.07 us). The
   transmit domain is in reset from the rising edge of its request until
   its synchronizer releases it, two or three ``clk_eth_tx`` cycles after
   the request falls. The core logic, the core side of the register bus
   included, enters reset on the second ``clk_core`` edge after the
   request rises and leaves it on the fifth edge after the request falls
   (four or five ``clk_core`` cycles later, 42 ns at most).
#. A control request comes last. It is high for one cycle, and the control
   domain, DOMAIN_RESET included, is then in reset for about four
   ``clk_ctrl`` cycles.
#. After a core or transmit reset alone, the port waits 128 more
   ``clk_ctrl`` cycles (2.1 us), by which time both FIFO flushes have ended,
   and then takes the next request.

The next request therefore starts at most 1,216 ``clk_ctrl`` cycles
(20.3 us) after the answer to the write has left the line, or that long
after a running management frame ends if that is later. A READ of one
register sent as soon as the answer arrives is answered within 22 us of
the answer.

For example, a WRITE_LIST that writes a core register, then 0x52450001 to
DOMAIN_RESET, then another core register gets its OK answer with both
writes done. About 17 us after the answer the core domain is reset for
1.07 us, and a READ that the host sent as soon as the answer came in is
run after that and sees the state after the reset.

What each reset does inside the emulator is in the specification's reset
plan. The host sees this:

.. list-table::
   :header-rows: 1

   * - Bit
     - Seen by the host
   * - [0] core
     - The answer arrives. Requests that arrive meanwhile wait in the
       request FIFO and run after the reset. The core registers change as
       the specification's core reset plan states
   * - [1] control
     - The answer arrives. A request that arrives before the control reset
       ends is dropped without an answer, because the reset flushes the
       request FIFO and resets the receiver, and the host retries it as for
       any missing answer. The retry runs once, because the reset clears the
       response cache. SCRATCH, HOST_REPEATS and the MDIO registers read
       zero, the receive counters restart, and the PHY stays out of reset,
       so the link stays up
   * - [2] Ethernet transmit
     - The answer arrives and no frame is cut, unless the transmitter
       has stopped (step 1). Requests that arrive meanwhile run after the
       reset. HOST_TX_FRAMES restarts at zero
   * - several
     - As each alone, in the order of the steps above

The key in [31:16] keeps a write burst across the local registers from
resetting anything. A write of the key with zero in [2:0] does nothing.
Further DOMAIN_RESET writes made before the resets start add their bits. A
read of DOMAIN_RESET through the host port always reads zero, because the
port runs no request while one is waiting. After a control reset the
response cache is empty, so a retry of the request that carried the write,
sent because its answer was lost on the line, runs again and resets the
domains a second time. A core or transmit reset keeps the cache, so such a
retry is answered from it and runs nothing. A board reset or a loss of lock of the main PLL
before the resets start drops the request with the rest of the control
domain.

Host frames
-----------

The host port is a gigabit Ethernet MAC on RGMII. It runs at 1000 Mb/s
only, with no 10 or 100 Mb/s mode and no auto-negotiation logic. Requests
and responses are Ethernet II frames with EtherType 0x88B5 (IEEE local
experimental), all fields big-endian. The header is 24 bytes long so that
data words start on a 32-bit boundary. The port's MAC address is the
``MAC_ADDRESS`` parameter of ``host_port`` (02:00:00:00:00:01 by default,
locally administered).

.. list-table:: Request
   :header-rows: 1

   * - Offset
     - Bytes
     - Field
   * - 0
     - 6
     - destination, the port's MAC address or broadcast
   * - 6
     - 6
     - source, the host's address, used as the response destination
   * - 12
     - 2
     - EtherType 0x88B5
   * - 14
     - 1
     - version, 1
   * - 15
     - 1
     - opcode
   * - 16
     - 2
     - sequence number
   * - 18
     - 2
     - count
   * - 20
     - 2
     - first register address (READ and WRITE), zero for WRITE_LIST
   * - 22
     - 2
     - zero
   * - 24
     - 4 or 8 per item
     - WRITE: ``count`` data words. WRITE_LIST: ``count`` entries of
       address (2 bytes), zero (2 bytes) and data (4 bytes)

.. list-table:: Opcodes
   :header-rows: 1

   * - Opcode
     - Name
     - Count
     - Action
   * - 0x01
     - READ
     - 1 to 256
     - read ``count`` registers from ``address`` upwards
   * - 0x02
     - WRITE
     - 1 to 256
     - write the data words to ``address`` upwards
   * - 0x03
     - WRITE_LIST
     - 1 to 186
     - write each entry's data to its address, in frame order

The WRITE_LIST limit is what fits in a 1,500-byte payload (10 header bytes
plus 186 entries of 8 bytes is 1,498).

The response has the same 24-byte header with these differences: source and
destination are swapped, the opcode has bit 7 set, byte 18 is the status and
byte 19 is zero, and the count at offset 20 is the number of data words that
follow (``count`` for a READ with status OK, zero otherwise). The address is
echoed at offset 22. A READ response carries the register values from offset
24. Short responses are padded to the 64-byte minimum.

For example, reading four words from SAMPLE_INDEX onwards is the request
payload ``01 01 00 2A 00 04 01 02 00 00`` (version 1, READ, sequence 42,
count 4, address 0x0102), and the answer starts ``01 81 00 2A 00 00 00 04
01 02`` followed by 16 bytes of data.

.. list-table:: Status
   :header-rows: 1

   * - Value
     - Name
     - Meaning
   * - 0
     - OK
     - the request was carried out
   * - 1
     - BAD_VERSION
     - the version is not 1, nothing was done
   * - 2
     - BAD_OPCODE
     - the opcode is unknown, nothing was done
   * - 3
     - BAD_LENGTH
     - the count is zero or above its limit, or the frame is too short for
       its data, nothing was done
   * - 4
     - BUSY
     - the first access waited 1,024 ``clk_ctrl`` cycles (17 us) without
       being taken, nothing was done. The host must treat BUSY like a
       missing answer and retry with the same sequence number, because a
       copy of the request that it sent earlier may still be queued and
       run once the core is free

Requests are handled one at a time in arrival order. Each is checked in
this order: repeated sequence number, version, opcode, length. Accesses
then run in frame order, so writes reach the core in the order of the
frame, and a READ sees the writes of every earlier request. Once a frame is
in, the engine takes five ``clk_ctrl`` cycles a write, so a WRITE of 256
words is answered about 26 us after its frame ends, and a keyframe of
2 x ``SLOTS`` gain writes takes about 30 us of the 100 us between
keyframes. The host should
have one request outstanding and retry with the same sequence number when
no answer comes.

A frame is taken only if all of these hold: the preamble is 0x55 bytes ended
by 0xD5, RX_ER was never asserted with RX_DV, the length is 64 to 1,522
bytes including the FCS, the FCS is right, the destination is the port's
address or broadcast, the EtherType is 0x88B5, and the whole frame found
room in the request FIFO. Any other frame gets no answer and is counted.
A frame whose preamble holds another byte, or whose RX_DV falls before an
SFD, counts once in HOST_RX_ERRORS. A frame that was already arriving when
a receive or control reset ended is received if the reset ended in its
preamble, and is otherwise dropped without a count.

PHY management
--------------

``board_control`` drives the PHY's management interface (IEEE 802.3 clause
22) on ``eth_mdc`` and ``eth_mdio``. A write to MDIO_COMMAND starts one
frame, and the host reads MDIO_STATUS until bit 16 reads 0. Each frame is
the standard one (32 preamble ones, start, opcode, PHY address, register,
turnaround, 16 data bits, most significant bit first), followed by one idle
bit, so bit 16 stays set for 65 bit times (1,950 ``clk_ctrl`` cycles,
32.5 us). MDIO_COMMAND has no key, so a write burst across 0x0021 starts
a frame, and a host should not write the local registers in bulk. To write
0x1140 to register 0 of the PHY at address 3, for
example, the host writes 0x00601140 to MDIO_COMMAND. To read register 1,
it writes 0x04610000 and reads the data from MDIO_STATUS [15:0] once bit 16
is clear.

Both pins leave ``clk_ctrl`` flops, so their phase at the pins is set by
the divider below, and the routed delays change it only by the skew between
the two outputs, a few nanoseconds against 250 ns.

.. list-table::
   :header-rows: 1

   * - Item
     - Timing
   * - ``eth_mdc``
     - ``clk_ctrl`` divided by 30, 2.0 MHz (500 ns). Low for the first 15
       cycles of a bit and high for the last 15, low between frames
   * - ``eth_mdio`` driven by us
     - Changes with the falling edge of MDC, so it is stable for 250 ns
       before and after each rising edge. Driven from the first preamble bit
       to the register address of a read and to the last data bit of a
       write, released during the turnaround and data of a read and between
       frames
   * - ``eth_mdio`` driven by the PHY
     - Taken through two flops, so the pin is sampled two ``clk_ctrl``
       cycles (33 ns) before MDC rises. The PHY's output delay of at most
       300 ns after the previous rising edge leaves 167 ns
   * - ``eth_reset_n``
     - Follows ``board_reset_n`` alone. The host resets the PHY through its
       control register

A control reset from a loss of lock of the main PLL can cut a frame short,
and MDIO is then released. The PHY may take the next frame's preamble as
the rest of a cut write and write ones into its register, so the host
rewrites that register after such a reset. The board reset resets the PHY
as well, so it leaves no such case.

Lanes at the pins
-----------------

Each lane is one LVDS pair at 480 Mb/s carrying one 24-bit word a sample,
I[11:0] then Q[11:0], most significant bit first. Data lies in plus or minus
2031. A far end sees these words from us:

.. list-table::
   :header-rows: 1

   * - Word
     - When
   * - data, I of 0 to 15 sent as 2032 to 2047
     - normal operation, flagged while our receiver on the lane is not
       aligned
   * - SEARCH (I = 0x800, Q = 0x50s), ``s`` counting each training word
     - our receiver is not aligned and we have no data, or a provisional
       lock, or one word in 2,048 (a run of eight every 8,192) while our
       receiver is unaligned and our data carries no flags
   * - READY (Q = 0xA0s)
     - our receiver is aligned and the far end has requested training, or
       the outputs are disabled while our receiver is aligned, or for 16
       words after a restart (an export's source changing or realigning)
   * - MUTE (Q = 0x300)
     - an export with no source, or a core reset in progress

Every other code with a magnitude of 2,032 or more is a violation. A far
end must align on eight SEARCH or READY words with consecutive sequence
numbers, restore flagged I, note a request after four flagged or SEARCH
words, answer it with READY, and realign whenever a training run appears
at another bit offset. The rules and their timing are in the
specification's lane protocol section.

Packer files
------------

Link table
~~~~~~~~~~

A link table is a text file with one link a line: its id, source stream,
receiver and one delay per tap, in samples. One line gives the table's
generation (0 to 255), and ``#`` starts a comment::

    # two radios and an import from mesh port A
    generation 12
    # id source receiver delays
    1 3  7 0 14 230
    2 10 7 5
    3 7  3 0 2

.. list-table:: Table rules
   :header-rows: 1

   * - Rule
     - Why
   * - ids are unique and not negative
     - the id names the link in the placement and across loads
   * - at most 128 links
     - the specification's limit
   * - the source is a live stream (0 to 17), the receiver is 0 to 9
     - a stream that is not live has no data and may have lost its unit
   * - 1 to 8 taps, each delay 0 to 1,000
     - the specification's limits
   * - at most one link per source and receiver
     - a second link for the same pair would be one channel with more than
       eight taps

A node may hear itself (a link from node stream ``k`` to receiver ``k``).

Placement file
~~~~~~~~~~~~~~

A placement holds the lane count, the stream that each of the 18 units
holds once the load is done, and the register writes in the order the host
sends them. Each slot write carries the link id and the tap's position in
the link's delay list, so the file can be read back as the active table of
the next load (the packer's ``--current``). The table above gives::

    lanes 24
    units 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17
    write 0x0106 0x00000000                         # TABLE_CLEAR
    write 0x1031 0x000001cf link 3 tap 0            # SHADOW_SLOT[49]
    write 0x1037 0x000049cf link 3 tap 1            # SHADOW_SLOT[55]
    write 0x103d 0x000000df link 1 tap 0            # SHADOW_SLOT[61]
    write 0x1043 0x0001c8df link 1 tap 1            # SHADOW_SLOT[67]
    write 0x1049 0x001cc0df link 1 tap 2            # SHADOW_SLOT[73]
    write 0x104f 0x0000a29f link 2 tap 0            # SHADOW_SLOT[79]
    write 0x0104 0x00000c00                         # GENERATION

Slot 61 is lane 10 in window cycle 1, and its entry 0x0df has enable and
new set, receiver 7, unit 3, copy 0 and delay 0. A kept tap that the packer
moved to another copy of its unit carries the comment ``kept, copy N
before`` after the register name, with ``N`` its copy in the current
placement. The writes always come in
this order: TABLE_CLEAR, a UNIT_SOURCE write for each unit whose source
changes, the enabled slots in ascending order, and GENERATION. The packer
does not write COMMIT. Without ``--current`` the packer assumes the state
after configuration, in which unit ``u`` holds stream ``u`` and no table is
active. A core reset keeps the unit sources, so it does not restore that
state.

Assumed figures
---------------

These figures about the equipment around the emulator are assumed, not
measured, and the lab must confirm them.

.. list-table::
   :header-rows: 1

   * - Assumed figure
     - Value
     - Used for
   * - chassis reference
     - 20 MHz, one source for every board and neighbour
     - sample grid, PLL reference
   * - converter clip level
     - plus or minus 2031
     - reserved codes, loss rule
   * - converter noise
     - always toggles the low bits, never 64 words all 0 or all 1
     - stuck-line rule
   * - converter word timing
     - each word starts within plus or minus 2 ns of the chassis reference
     - import arrival window, latency match
   * - mesh cable
     - 2 m, 10 ns (9 to 11 ns gives the same result)
     - import arrival window, one-hop latency
   * - converter protocol
     - sends SEARCH while unaligned, aligns on training runs, answers
       requests with READY, flags I of 0 to 15 while unaligned and restores
       flagged I
     - bring-up and relock of node lanes
   * - PHY mode
     - 1000BASE-T full duplex by strapping, RGMII-ID with RXC delayed about
       2 ns by the PHY and no transmit delay added by the PHY (TXC leaves
       2 ns after the data)
     - RGMII receive sampling and transmit timing
   * - PHY management
     - MDIO pulled up on the board (about 1.5 kOhm to 2.5 V), PHY address
       set by strapping and known to the host
     - MDIO idle level, absent-PHY flag in MDIO_STATUS
   * - lane cell timing
     - a received bit reaches the fabric in the cycle after it is sampled,
       and a transmitted group starts one edge-clock cycle after the core
       edge that takes it (from the simulation models)
     - latency table
