Host port
=========

The host port is a gigabit Ethernet MAC on RGMII and a request engine that
turns host frames into accesses on the control register bus.

Frames travel through three clock domains:

#. ``rgmii_rx`` (``clk_eth_rx``, the PHY's receive clock) checks each frame
   and writes it as 32-bit words into a packet FIFO. Only frames that pass
   every check are committed, so ``clk_ctrl`` never sees a bad one.
#. ``host_engine`` (``clk_ctrl``) copies a whole request into its own RAM,
   runs it on the register bus, builds the response in a second RAM that
   also serves as the cache of the last response, and streams the response
   into a FIFO towards the transmitter.
#. ``rgmii_tx`` (``clk_eth_tx``) sends the response with preamble, padding
   and FCS.

``host_port`` ties these together and drives the register bus as its
master. In ``emulator_top`` the bus passes ``board_control`` (see
``control.rst``) on its way to ``control_regs``.

Frames, requests and counters
-----------------------------

The frame format, the opcodes and statuses, the request rules (order,
sequence numbers, the response cache and BUSY), the receive checks and the
counters at 0x0010 to 0x0017 are in the interface. The engine checks a
request for a repeated sequence number first and caches every response
except BUSY. The counters reach ``control_regs`` on its ``host_status``
input.

Crossings and reset
-------------------

Requests cross from ``clk_eth_rx`` to ``clk_ctrl`` in a packet FIFO of
1,024 words (2 EBR), responses cross from ``clk_ctrl`` to ``clk_eth_tx`` in
an ``async_fifo`` of 512 words (1 EBR), and the six counters cross as gray
codes. The bounds of every crossing are listed with the others in the
specification. The engine writes one response word per ``clk_ctrl`` cycle
(60 M words/s) and the transmitter takes one per four ``clk_eth_tx`` cycles
(31.25 M words/s).

The transmitter starts a frame as soon as its first word is in the FIFO. The
preamble takes eight cycles, by which time the engine is several words
ahead, and it stays ahead because it writes faster than the line drains.

What each reset does to the host port is in the specification's reset
plan.

Two signals serve the host's own domain resets. ``idle`` is high while the
engine waits for a request, and while ``request_pause`` is high the engine
finishes the request it has and then stays idle, so frames that arrive wait
in the request FIFO. ``board_control`` raises the pause with a DOMAIN_RESET
write and holds it until the resets have ended.

The PHY's reset pin follows the board reset alone. We do not tie it to the
control reset, because that would drop the link for every reset the host
asks for, and a PHY wants a reset pulse of milliseconds, far longer than
ours. The host can reset the PHY through MDIO instead.

A frame that starts in the first cycle after a receive reset is received
normally when the reset lasted long enough for the FIFO handshake to finish
during it. After a short reset the first words can meet the end of the flush,
and the frame is then dropped and counted as an overflow.

RGMII timing
------------

On receive we assume the PHY delays RXC by about 2 ns (RGMII-ID mode), so
the IDDRX1F cells sample RXD and RX_CTL in the middle of the data eye with
RXC used directly as ``clk_eth_rx`` (an assumed figure listed in the
interface). On transmit, TXC is driven by an ODDRX1F
from ``clk_eth_tx90``, which lags ``clk_eth_tx`` by 2 ns, so the PHY must
not add its own transmit delay. The pin-level timing budget belongs with the
top-level constraints.

Verification
------------

``make -C tb/control host`` runs ``host_port_tb`` with three receive clock
periods (8.00, 7.96 and 8.04 ns) against free-running 60 and 125 MHz clocks.
The testbench acts as the PHY on both sides. It drives RXD and RX_CTL on
both edges of RXC and samples TXD and TX_CTL on both edges of TXC, checks
every response's preamble, FCS, minimum length and gap, and compares its
header and data. Behind ``control_regs`` a model of the core blocks answers
with registered read data behind a registered OR.

The sequence covers local and core reads, WRITE and READ bursts of 256
words, WRITE_LIST, a repeated push that must run once, each error status,
frames with a bad FCS, a runt, another address and another EtherType (all
unanswered and counted), a broadcast request, BUSY while the core is held in
reset and the retry after it, a receive reset in mid-frame, a transmit reset
in mid-response, a control reset in mid-request, and a request in the first
cycle after each of these resets.

``board_control`` sits between the host port and ``control_regs`` in this
testbench as in ``emulator_top``, and every domain reset passes a
``reset_sync`` as at the top, with the receive side following the control
domain. A PHY model answers MDIO frames at address 3, checks the MDC and
MDIO timing at the pins and flags contention. The sequence adds an MDIO
write and read back, a command while busy, a read of an absent PHY, a write
burst across the local registers (which must reset nothing), a core, a
transmit and a control reset requested through DOMAIN_RESET (each with a
request sent as soon as the answer arrives), all three at once, a control
reset requested while an MDIO frame runs, and retries of a DOMAIN_RESET
write sent every 5 us as if its answer were lost (transmit, core and
transmit, and control: each requested domain is reset once, twice for the
control reset, which clears the cache).

.. list-table:: Results
   :header-rows: 1

   * - Run
     - Result
   * - ``host_port_tb``, three receive clock periods
     - 777 checks each, 0 failed
   * - Reset from the host, after the end of the answer on the line
     - core reset 16.4 to 16.5 us later and 1,042 to 1,046 ns long, the
       next request answered 20.8 us after the answer, with ``clk_ctrl``
       drifting by 6%
   * - MDIO at the pins, with ``clk_ctrl`` up to 6% fast
     - MDC period 470 ns, high and low 235 ns, MDIO setup and hold 235 ns
   * - Planted faults (FCS check forced good, cache disabled, padding
       broken, pause ignored, quiet time of 4 cycles, control reset
       skipped, DOMAIN_RESET key ignored, MDIO bits shifted, MDC high after
       3 cycles, cache cleared by a transmit or core reset, cache kept by a
       control reset, request FIFO flushed by a transmit reset)
     - each caught

Resources
---------

.. list-table::
   :header-rows: 1

   * - Part
     - EBR
     - Estimate
   * - Request FIFO, 1,024 x 35
     - 2
     - 11-bit pointers, handshake
   * - Response FIFO, 512 x 35
     - 1
     - 10-bit pointers, handshake
   * - Request RAM and response cache, 512 x 32 each
     - 2
     - 
   * - Receiver: CRC, FCS delay, word packing, counters
     - 0
     - about 200 FF
   * - Engine: header fields, addresses, state
     - 0
     - about 250 FF
   * - Counter synchronisers and status words
     - 0
     - 192 FF

The EBR count is 5 against the 20 that the specification's budget gives the
host port, registers and capture together. The out-of-context result is in
``runs/control_ooc/README.md``.
