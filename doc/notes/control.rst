Control block
=============

The control block owns the register bus in ``clk_ctrl`` and carries every
access to a core register into ``clk_core`` and back. The host port (see
``host.rst``) and the testbench both drive this bus. Local registers at
0x0000 to 0x00FF are answered in ``clk_ctrl``. Every other address is queued
as ``{write, address, data}`` into a dual-clock FIFO, replayed on the core
bus as one command, and for a read the data returns through a second FIFO.

The RTL is in ``rtl/control/``:

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``control_regs``
     - local registers, command and response FIFOs, core bus master
   * - ``async_fifo``
     - dual-clock FIFO with a registered first-word output
   * - ``packet_fifo``
     - dual-clock FIFO that passes only committed packets
   * - ``fifo_pointers``
     - pointer synchronizers, read side and flush handshake of both FIFOs
   * - ``fifo_flush``
     - one side of the FIFO reset handshake
   * - ``board_control``
     - DOMAIN_RESET and its reset sequence, MDIO registers, bus split at
       the top level
   * - ``mdio_master``
     - clause 22 management frames on ``eth_mdc`` and ``eth_mdio``
   * - ``host_port``, ``host_engine``, ``rgmii_rx``, ``rgmii_tx``,
       ``crc32_byte``
     - Ethernet host port (see ``host.rst``)

Register bus
------------

.. list-table:: ``control_regs`` ports
   :header-rows: 1

   * - Port
     - Width
     - Clock
     - Meaning
   * - ``reg_valid``
     - 1
     - ``clk_ctrl``
     - an access is offered
   * - ``reg_write``
     - 1
     - ``clk_ctrl``
     - write when set
   * - ``reg_address``
     - 16
     - ``clk_ctrl``
     - word address
   * - ``reg_write_data``
     - 32
     - ``clk_ctrl``
     - write data
   * - ``reg_ready``
     - 1
     - ``clk_ctrl``
     - the access is taken in a cycle with ``reg_valid`` and ``reg_ready``
   * - ``reg_read_valid``
     - 1
     - ``clk_ctrl``
     - one pulse per read, carrying ``reg_read_data``
   * - ``reg_read_data``
     - 32
     - ``clk_ctrl``
     - read data
   * - ``host_status``
     - 256
     - ``clk_ctrl``
     - eight status words of the host port, read at 0x0010 to 0x0017
   * - ``bus_valid``, ``bus_write``, ``bus_address``, ``bus_write_data``
     - 1, 1, 16, 32
     - ``clk_core``
     - core bus command, all registered
   * - ``bus_read_data``
     - 32
     - ``clk_core``
     - the core top's registered OR of the blocks' read data

The handshake, ordering and latency of the register bus as the host and
testbench see them are in the interface. The testbench measures a core read
at 7.8 ``clk_ctrl`` cycles on average with 60 and 120 MHz clocks.

The local registers are listed in the interface. CAPABILITY is built from
the ``LANES`` parameter, VERSION carries the ``BUILD`` parameter, and
addresses 0x0010 to 0x0017 return the ``host_status`` words.

Core bus timing
---------------

Every core bus signal leaves a register in ``control_regs``, and the core
blocks see one command per cycle at most. For a read issued in cycle ``t``
the registers are placed as follows.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register
     - Owner
   * - ``t``
     - ``bus_valid``, ``bus_address`` (command on the bus)
     - ``control_regs``
   * - ``t + 1``
     - each block's ``bus_read_data`` register, zero if the address is not
       the block's
     - each core block
   * - ``t + 2``
     - OR of all blocks' read data, registered
     - ``emulator_top``
   * - end of ``t + 2``
     - sampled into the response FIFO
     - ``control_regs``

So ``emulator_top`` must add exactly one register after the OR, and no block
may add a second stage of its own. The bus is not tied to ``phase``: a
command can arrive in any core cycle, and a block that needs a particular
phase must hold the write itself.

Clock-domain crossings
----------------------

Every crossing of the control block and the host port goes through a FIFO,
apart from the host port's counters and the domain reset requests. Each FIFO
crosses only gray-coded pointers and the handshake bits. Both FIFO types
keep their memory and write pointer and share ``fifo_pointers`` for the
rest: the two synchronizers, the read pointer and output-valid flag, and the
two ``fifo_flush`` sides. ``async_fifo`` hands it its write pointer, and
``packet_fifo`` its published commit pointer. The data words sit in RAM
written in the source clock and read in the destination clock, LUT RAM
(TRELLIS_DPR16X4) for the register FIFOs and block RAM for the host FIFOs.

Every crossing, with its synchronizer and the bound that the routed-delay
check holds it to, is listed in the specification. The command FIFO holds
16 entries and the response FIFO 4, and both also keep one entry in their
output register.

Top-level registers
-------------------

``board_control`` sits in ``emulator_top`` between the host port and
``emulator_system``. It answers 0x0020 to 0x0027 in the next cycle and
passes every other access through, so the host sees one register bus. It
keeps the one-read rule of the bus by refusing its own accesses while a read
of ``emulator_system`` is outstanding. The registers and the sequence are
in the interface.

A DOMAIN_RESET write only sets bits in ``waiting`` and raises
``host_pause``, which keeps the host engine from leaving its idle state.
The sequencer then counts quiet cycles, in which the host port's ``idle``
is high and the MDIO master is not busy, and starts again from zero
whenever either is not. ``idle`` is high only while the engine is idle and
the response FIFO reads empty in ``clk_ctrl``, that is, while the read
pointer seen through its synchronizer equals the write pointer. The quiet
time therefore starts only once every queued answer has left the FIFO,
however many there were.

When the FIFO reads empty, the last answer still has words in the FIFO's
output register and in the transmitter's holding and shift registers. The
shortest answer (seven stream words, 24 bytes padded to 60) then has its
last 8 data bytes, 36 bytes of padding and the FCS to send, 48 bytes or
384 ns, and the read pointer takes under 50 ns to reach ``clk_ctrl``. The
1,024 quiet cycles (17.1 us) are far more than that. We keep them because
the reset timing that the interface gives the host rests on them.

A transmitter that has stopped (``clk_eth_tx`` lost, for example) never
drains the FIFO, and it must not block a reset that may be the host's way
out. The sequencer therefore also counts every cycle from the write, and
after 8,192 of them it starts the resets in any case, once no management
frame runs. The limit must never cut a normal drain, and the worst one is
a full FIFO of the shortest answers:

* The FIFO holds 512 words, and its output register and the transmitter's
  two registers hold three more, 515 in all.
* A seven-word answer takes 84 byte times on the line with preamble,
  padding, FCS and gap (672 ns), or 96 ns a word. A READ of 256 words
  takes 1,072 byte times for 263 words, only 33 ns a word.
* 515 words span at most 75 answers (73 whole ones and a part at each
  end), so a full FIFO drains within 75 x 672 ns = 50.4 us, or 3,024
  ``clk_ctrl`` cycles. The answer to the reset write follows it in 41 more.
* Meanwhile the request that carried the write may still run up to 255
  register writes at five cycles each (1,275 cycles). A management frame
  that one of them starts ends 1,950 cycles later, at cycle 3,225.

The resets thus start at most max(3,065, 3,225) + 1,024 = 4,249 cycles
(70.8 us) after the write while the transmitter runs. The limit of 8,192
cycles (136.5 us, a 13-bit counter) is nearly twice that, so it is met only
when the transmitter has stopped or a request is held up on the register
bus. A ``clk_ctrl`` 6% fast, as in the testbench, stretches the drain to
3,205 cycles and leaves the margin nearly as large.

The core and transmit requests then stay high for 64 cycles, and the
control request is set last. It clears in our own reset one cycle later, so
the reset is short but seen everywhere, and the same reset clears the
sequencer. Without a control reset we hold ``host_pause`` for 128 more
cycles, which covers the register FIFO flush after a core reset and the
response FIFO flush after a transmit reset (each under 20 cycles).

DOMAIN_RESET takes a write only with 0x5245 in bits 31 to 16. Without the
key a host that writes a burst from SCRATCH upwards, as a quick way to fill
a frame, would reset the emulator.

``mdio_master`` runs a 30-cycle bit: MDC is low for cycles 0 to 14 and
high for 15 to 29, and MDIO changes at the start of the bit. A frame is 32
counted preamble bits, the 32 shifted frame bits and one idle bit. In a
read it samples the second turnaround bit (zero from a PHY, one from the
pull-up when none answers) and the 16 data bits at the rising edges, and
copies them into MDIO_STATUS when the frame ends.

Reset of one domain
-------------------

A reset on either side of a FIFO flushes it. The side in reset raises
``hold``, which stays up until the other side echoes it, so even a one-cycle
reset is seen on both sides. The other side stalls as soon as it sees
``hold``, clears its own pointer and answers. Only then does the side in
reset clear its pointer, so neither side ever sees a pointer jump while it
is running. Both sides stay stalled until the four-phase handshake has
completed, and the side that did not reset also waits until the other
pointer reads zero through its synchroniser. Every entry stored at the time
is dropped.

Here is an example with the read side reset for one cycle. Its ``hold``
rises at the next ``clk_core`` edge and the write side sees it two
``clk_ctrl`` edges later, stops taking writes and clears its write pointer.
The write side's echo reaches the read side after two more ``clk_core``
edges, the read side clears its own pointer and drops ``hold``, and both
sides go back to work once ``hold`` and the echo have fallen again.

We do not give the pointers a reset value on purpose. Clearing a pointer at
the reset edge would show the other side a multi-bit jump before it knows
about the reset, and it could read a stale entry for one cycle. The handshake
clears both pointers instead, and it always does so before either side runs.

What each reset does to the register bus is in the specification's reset
plan.

The bounds used by the testbenches are:

* A side in reset raises ``hold`` within three cycles of each clock. It can
  take that long only when the reset arrives while the echo of an earlier
  flush is still high.
* The other side stalls within three of its own cycles after ``hold`` rises
  and stays stalled until the reset has ended and the handshake is done.
* A side never becomes ready after its own reset before the other side has
  been seen in flush.

Transfers that the other side takes in the first cycles of a reset, before
it has seen ``hold``, are dropped by the flush and never delivered.

Verification
------------

``make -C tb/control test`` builds the four testbenches with Icarus into
``build/control`` (or the folder given as ``BUILD``) and runs them with
several clock pairs (``host_port_tb`` is described in ``host.rst``). Both
clocks drift by 4% with 1% jitter, so the phase between them keeps moving.
Each run ends with ``N passed, M failed`` and exits non-zero on any failure.

``async_fifo_tb`` writes a counting sequence and checks that the reader gets
it in order without loss or duplicates, except that a flush drops the
entries stored at that time. It also checks full and empty behaviour, every
reset bound above, and that no transfer is taken by a side in reset. Resets
are of 1 to 12 cycles on either side, on both sides at once, and back to
back while the last flush is still ending. ``control_regs_tb`` drives random
local and core accesses against two model blocks with registered read data
behind a registered OR. It checks every command that reaches the core bus
against the accesses taken, in order, allowing only commands taken just
before a reset to be dropped. It checks every read value and the reset rules
above, including an access offered in the first cycle after each reset.

``slot_loader_tb`` tests the read path's table loader here, because the
loader's clear is what lets the register bus do without a hold after
TABLE_CLEAR. It sends 300 rounds of a TABLE_CLEAR followed at once by up to
40 SHADOW_SLOT writes (15% of them illegal, some to a slot already written,
some above ``SLOTS``), with occasional gaps, reads and a second clear in the
middle, and swaps the banks now and then while the loader is idle. An
instant model of the specified checks, the crossbar pair rule included,
gives the error bits, which are compared every cycle as a register read sees
them, and the unit maps, and once the loader is idle the lane selects and
delay tables of the shadow bank are compared with the model's entries. It
also checks that at most five lane selects wait, that TABLE_CLEAR bit 0
reads 1 for exactly six cycles after a lone clear, and that it never reads 1
more than six cycles after the last clear or slot write.

``make -C tb/control planted`` runs the planted faults in
``tb/control/planted.sh`` and fails unless each check it names fails.

.. list-table:: Results
   :header-rows: 1

   * - Run
     - Result
   * - ``async_fifo_tb``, 5 clock pairs, depth 8, and depth 4
     - 2,705 to 6,914 checks each, 0 failed
   * - ``control_regs_tb``, 3 clock pairs, 24 lanes, and 26 lanes
     - 2,967 to 3,236 checks each, 0 failed
   * - ``slot_loader_tb``, two seeds at 24 lanes, one at 26
     - 33,773 to 34,979 checks each, 0 failed, TABLE_CLEAR bit 0 at most
       6 cycles after the last write
   * - Random clock pairs (30 for the FIFO, 30 for the registers)
     - 0 failed, run before the FIFO pointer logic moved into
       ``fifo_pointers`` and not repeated since
   * - Planted faults, including the host port's and the loader's
     - 33 faults and their 47 expected messages, all caught

The simulations do not model metastability, so a synchroniser never resolves
late. The handshake has at least one full round trip of margin wherever a
late resolution could matter, but that margin is argued above and not
simulated.

Resources and timing
--------------------

.. list-table::
   :header-rows: 1

   * - Part
     - FF estimate
     - LUT RAM
   * - Command FIFO: 49-bit output register, two 5-bit pointers and two
       synchronisers per side, handshake
     - 105
     - 13 DPR16X4 (49 bits / 4)
   * - Response FIFO: 32-bit output register, 3-bit pointers, handshake
     - 72
     - 8 DPR16X4
   * - Control side: SCRATCH, read data, flags
     - 66
     -
   * - Core bus master: address, data, valid, read pipeline
     - 53
     -
   * - Total
     - 296
     - 21 DPR16X4

We expect about 250 LUTs: the local read multiplexer, the pointer increments
and comparisons, and the LUT RAM write decoding. No EBR or multiplier is
used. ``board_control`` with its MDIO master synthesizes (Yosys
``synth_ecp5``) to 284 LUT4, 23 carry cells and 177 FF. The out-of-context
run (``make -C tb/control ooc``, record in ``runs/control_ooc/``) gives 294
FF, 299 LUT and carry cells and 21 LUT RAM blocks, with 203 MHz on
``clk_ctrl`` and 248 MHz on ``clk_core`` against targets of 80 and 160 MHz.

Decisions left open by the specification
----------------------------------------

* A core read that a core reset loses completes with data zero, so that the
  host port is never left waiting. The register bus has no error signal.
* Only one read is outstanding, so ``reg_ready`` is low for every access
  while a core read is in flight. A local read answers in the next cycle.
* ``reg_ready`` depends on ``reg_address`` (local accesses go on while the
  core path is stalled).
