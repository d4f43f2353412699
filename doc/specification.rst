Channel emulator specification
==============================

The emulator connects ten radios and up to two neighbouring emulators. Each
source stream (ten node inputs and eight imports from the neighbours) is
written into delay lines, and every sample 144 complex taps read a delayed
copy of some stream, scale it by an interpolated complex gain and add it into
the sum of one of ten receivers. Each receiver sum gets its own noise, is
rounded and saturated once, and leaves on that receiver's node port. The
channel model is the tapped delay line of the "FPGA wireless network channel
simulator" paper (Section III.A), and the gain arithmetic follows its
mantissa-and-shift scheme (Section III.B.1).

This document fixes every format, rule and figure that the RTL, the
bit-exact model, the packer and the testbenches share. Where it departs from
the original plan it says why. What the host and the far ends see (register
map, slot and keyframe formats, host frames, packer files and the figures we
assume about the equipment around us) is in ``interface.rst``. The block
notes in ``notes/`` describe how each block meets these rules.

Device and sizes
----------------

The part is the LFE5U-85F-8BG554C (83,640 LUT4, 208 DP16KD in four rows,
156 MULT18X18D in three rows). The design is parameterised by the number of
tap lanes ``LANES``. Release 1.0 has 24 lanes and the field upgrade 26.

.. list-table::
   :header-rows: 1

   * - Quantity
     - 24 lanes
     - 26 lanes
   * - Tap slots a sample (``SLOTS = 6 * LANES``)
     - 144
     - 156
   * - Tap multipliers (four per lane)
     - 96
     - 104
   * - Noise multipliers (one per receiver)
     - 10
     - 10
   * - Lanes per DSP row (rows 0, 1, 2)
     - 8, 8, 8
     - 9, 9, 8
   * - Lanes on read port A, port B
     - 0 to 11, 12 to 23
     - 0 to 12, 13 to 25

Lane ``l`` sits in DSP row ``(3 * l) / LANES`` (integer division) and reads
port A when ``l < LANES / 2`` (rounded up), port B otherwise.

The DSP rows of the bus rule are logical rows of lanes. On the device the
lanes that read port A take one group of four MULT18X18D each on the DSP
row at tile row 34, left to right from the first group, and the others
take tile row 58 from right to left, so the three lanes of a crossbar
triple are neighbours and every EBR row of the delay lines is within 36
tile rows of every lane. Logical row 1 (lanes 8 to 15 at 24 lanes) then
has half its lanes on each of the two tile rows, in the same columns. The
noise multipliers take the outer groups of the DSP row at tile row 10.

Clocks and sample timing
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Use
   * - ``refclk``
     - 20 MHz
     - chassis reference on the main PLL's dedicated input pair
     - PLL reference, sample grid
   * - ``clk_edge``
     - 240 MHz
     - main PLL CLKOP, through the edge-clock bridge to both sides
     - IDDRX2F and ODDRX2F edge clock
   * - ``clk_core``
     - 120 MHz
     - CLKDIVF (divide by 2) of the bridged edge clock
     - lane gearing, whole datapath
   * - ``clk_ctrl``
     - 60 MHz
     - main PLL CLKOS2
     - registers, table and keyframe loading, host request engine
   * - ``clk_eth_tx``, ``clk_eth_tx_90``
     - 125 MHz, the second 2 ns later
     - Ethernet PLL CLKOP and CLKOS
     - RGMII transmit
   * - ``clk_eth_rx``
     - 125 MHz
     - PHY receive clock on a top-side PCLK pin (``eth_rxc``)
     - RGMII receive

Clock plan
~~~~~~~~~~

Everything that touches a lane runs from the main PLL (the upper left one),
which runs its VCO at 480 MHz from the reference. CLKOP goes through the
edge-clock bridge to edge clock 1 of all four lane banks, and one CLKDIVF
divides the bridged clock by two to make ``clk_core``. Every IDDRX2F and
ODDRX2F on both sides therefore sees the same edge clock and the same
divided clock, and the lane gearing needs no word FIFO. The bridge exists
only on the left side (``ECLKBRIDGECS1``) and feeds its own sync
(``BRGECLKSYNC1``), which drives edge clock 1 of banks 2, 3, 6 and 7, so
the RTL holds one ECLKBRIDGECS and one ECLKSYNCB. The unused CLK1 input of
the bridge must stay open, because nextpnr cannot route a constant to it.

.. list-table:: PLL settings
   :header-rows: 1

   * - Output
     - Divider
     - Coarse phase
     - Frequency
     - Net
   * - main CLKOP (feedback)
     - 2, CLKFB_DIV 12, CLKI_DIV 1
     - 1
     - 240 MHz
     - ``clk_edge`` after the bridge
   * - main CLKOS2
     - 8
     - 7
     - 60 MHz
     - ``clk_ctrl``
   * - main CLKOS3
     - 24
     - 24
     - 20 MHz, 2.08 ns late
     - strobe reference
   * - Ethernet CLKOP (feedback)
     - 4, CLKFB_DIV 25, CLKI_DIV 4
     - 3
     - 125 MHz
     - ``clk_eth_tx``
   * - Ethernet CLKOS
     - 4
     - 4
     - 125 MHz, 90 degrees
     - ``clk_eth_tx_90``

A coarse phase step delays an output by one VCO period, and DIV - 1 is the
unshifted setting in our simulation models. CLKOS3 sits one step
(2.08 ns) after CLKOP, so its edges fall between edges of the edge clock.
The Ethernet PLL has a 5 MHz phase detector and a 500 MHz VCO, so
one step is the 2 ns (90 degrees) that the RGMII transmit clock needs. Only
the main PLL can use the dedicated reference pair, so the Ethernet PLL gets
the reference through general routing.

The gearboxes and the CLKDIVF must leave reset together, or lanes on one
side would close their groups on the other edge-clock cycle. A sequencer in
``clk_ctrl`` starts them after the main PLL locks. It holds the edge clock
stopped (ECLKSYNCB ``STOP``) and the gearing in reset for 16 cycles,
releases the reset while the clock is still stopped, starts the clock 16
cycles later and reports the gearing ready 16 cycles after that.

Sample timing
~~~~~~~~~~~~~

A sample period is six ``clk_core`` cycles. A counter ``phase`` runs 0 to 5
and ``sample_index`` (32 bits, zero after a core reset) advances when
``phase`` returns to 0. The cycle with ``phase = 0`` is the strobe: each
stream's last complete word is latched there as sample ``n`` of that stream,
where ``n`` is the new ``sample_index``. A boundary counter runs from 0 to
1,999 beside ``sample_index``, so keyframe boundaries stay 2,000 samples
apart when ``sample_index`` wraps after 2^32 samples.

The strobe must sit at a fixed place relative to the chassis reference after
every restart. The CLKDIVF can start on either edge of ``clk_edge``, so the
core clock has one of two phases relative to ``refclk``, 4.17 ns apart. We do
not sample ``refclk`` with ``clk_core``, because its edges can coincide with
the core clock. Instead CLKOS3 gives a 20 MHz clock one VCO period (2.08 ns)
late against the reference, so its edges are 2.08 ns away from every
possible core clock edge. Three ``clk_core`` registers sample it, and
``strobe_reference`` is high for one cycle after each rising edge. The place
of the first of them is not fixed yet (see the strobe sampler budget).
Note that nextpnr does not model the insertion delay of the edge, divider
and global clock trees, so the 2.08 ns margin less the difference of those
delays is checked by no tool.

After a core reset there is no strobe and ``sample_index`` stays at 0 until
the first ``strobe_reference`` pulse. That pulse sets ``phase`` once, so that
the strobe falls ``STROBE_TRIM + 1`` cycles after the pulse cycle, and the
first strobe after it is the strobe of sample 0. With trim 2, for example,
a pulse in cycle 100 puts the strobe of sample 0 in cycle 103 and that of
sample 1 in cycle 109. Every sample, sample 0 included, has six cycles.
Later pulses do not move the phase, and one that would have put the strobe
elsewhere sets a sticky status bit. A trim change takes effect at the next
lock, which is after a core reset. After every lock the arrival phase of
each import is measured (see latency matching) before the outputs are
enabled, so a one-cycle change of strobe position cannot break the latency
match.

Lane word and link protocol
---------------------------

Word format
~~~~~~~~~~~

Every lane carries one 24-bit word a sample at 480 Mb/s: I[11:0] then
Q[11:0], most significant bit first, two's complement. The line has no room
for framing bits, so framing comes from reserved codes. Data components run
from -2031 to +2031. The converter boards clip to that range (an assumed
figure) and our own outputs saturate there. Codes of magnitude 2,032 and
above are reserved and have these uses:

.. list-table::
   :header-rows: 1

   * - Field value
     - Meaning
   * - I = -2048 (0x800), Q = a control code below
     - control word
   * - I = 2032 to 2047 (0x7F0 to 0x7FF)
     - data word with I = 0 to 15, flagged as a training request
   * - I = -2047 to -2032 (0x801 to 0x810)
     - code violation
   * - Q magnitude 2,032 or more
     - code violation
   * - I = -2048 with any other Q
     - code violation

Control codes in Q are ``{type[3:0], 4'b0000, sequence[3:0]}``:

.. list-table::
   :header-rows: 1

   * - Word
     - type
     - Meaning
   * - SEARCH
     - 0x5
     - my receiver is not aligned and I have no data for you
   * - READY
     - 0xA
     - my receiver is aligned, this is training for you
   * - MUTE
     - 0x3
     - this stream has no source (sequence is always 0)

SEARCH and READY carry a 4-bit sequence number that increments by one,
modulo 16, from each training word of a run to the next. Where the count
starts after a reset or a break in training is free. A run of training
words therefore
changes from word to word, so constant data at another bit offset can never
look like a training run. Any single 24-bit word can be rotated into valid
data, which we checked for all 4,096 control codes, so the sequence is what
makes the run unique. Every rotation by 1 to 23 bits of SEARCH and READY
runs (all 16 start values) and of MUTE runs was decoded, and none decodes as
SEARCH or READY at a wrong offset.

Bring-up
~~~~~~~~

After a reset a transmitter sends SEARCH. The far end aligns on it and
answers READY. We align on READY, and having seen READY we know the far end
is aligned, so we send data. The far end sees data without flags and, once
2,048 words pass without a request, sends data too. Until CORE_CONTROL
bit 0 enables the outputs, every node transmitter, and every export with an
aligned source, sends READY if its receiver is aligned and SEARCH otherwise.

Every reset counts here: the board reset, a main PLL that loses lock and a
core reset. After one, a transmitter sends no data until its receiver has
aligned again or it has sent a run of 32 SEARCH words, whichever comes
first, so the far end always gets a training run to align on. The run limit
keeps data flowing to a far end that hears us while our own receive
direction is down. A node transmitter also has no word to send before the
output of sample 0 after the reset, so no word from before the reset goes
out again. The board reset and a loss of lock stop ``clk_core``, so the word
on the line and the transmit state are cleared without a clock edge and the
first whole word after the clock restarts is MUTE. The stop moves our word
phase against the line, so a far end that stayed aligned through a short
stop decodes those words at its old offset until our training run moves it
(review C49). A core reset keeps the
clock running, so the word on the line finishes (see core reset alone).

Alignment
~~~~~~~~~

A receiver finds bit phase with DELAYF, set by the host per lane (the
chassis timing fixes the bit phase of each cable), and the word boundary by
checking all 24 bit offsets. It aligns in one of two ways:

* Training: eight consecutive SEARCH or READY words at one bit offset with
  consecutive sequence numbers. The lane is then aligned.
* Requests: at one bit offset, 4,096 words without a code violation that
  contain at least four flagged words. The offsets are tried one after
  another. This lock is provisional. The lane's transmitter sends SEARCH in
  place of data until a training run arrives, and the receiver then takes
  the offset of that run and is aligned. A provisional lane captures no
  data, feeds no export and takes no part in the latency measurement.

Request alignment is how two ends that are both unaligned find each other
without either sending training in place of data for long. It is
provisional because quiet data with a small offset in Q can look clean at a
wrong offset for any number of words, and a lane locked there would play its
stream far too loud. Two ends that are both unaligned and both send data
find each other within 24 x 4,096 words (4.9 ms) in the worst case. A lost
lane keeps its offset and tests it first.

A receiver checks every one of the 24 bit offsets for a training run at all
times, also while it is aligned. A training run at an offset other than the
current one means the far end has moved (a replaced cable, a relocked
export), so the receiver declares loss and realigns at the new offset at
once. Quiet data at a wrong offset never reaches the reserved band, so
without this rule a receiver could stay locked at a wrong word phase. A
training run at the current offset that follows data means the far end has
restarted or changed its source, so the stream's units are muted on the read
side for 1,024 samples as after a loss, but the lane stays aligned and the
loss is not counted.

Training requests
~~~~~~~~~~~~~~~~~

A transmitter whose own receiver on the same lane is not aligned must tell
the far end, but must not stop sending data, because the far end may hear us
perfectly well. It does so by flagging data: every data word whose I lies in
0 to 15 is sent with I + 2032. The far end restores I and notes the request.
With full-scale random data about one word in 254 is flagged, and with quiet
data about half are. A transmitter with no data to send (after its own reset,
or while the outputs are disabled) sends SEARCH instead.

A receiver notes a request after four flagged words or SEARCH words with no
code violation between them, and keeps it for 2,048 words after the last
one. A partial count is dropped after 4,095 words without a flag or SEARCH,
and a loss clears both the count and the request. A line that turns random
decodes a flagged word now and then before the loss rule fires, and one such
word must not cut the healthy direction. At the aligned offset a random word
decodes as flagged data or SEARCH with probability 0.003876 and as a
violation with probability 0.012172, so four requests come before the first
violation in ``(0.003876 / 0.016048)^4 = 0.34%`` of such events. While a
request is noted and the receiver is aligned, the transmitter of the same
lane sends READY in place of data. That costs nothing, because the far end
cannot hear that lane anyway. The plan sent SEARCH in place of data after
1 ms of failed alignment, which cut off a healthy direction when only the
other direction had failed.

Data that never has I in 0 to 15 (a noise-free tone, for example) would
never carry a request. So a transmitter whose receiver is unaligned and that
has sent no flagged word for a whole period of 2,048 words sends one SEARCH
in place of a data word, and repeats that every 2,048 words until its
receiver aligns. The periods come from one counter shared by all lanes, so
the first SEARCH comes 2,048 to 4,095 words after the last flag, or at the
first period boundary after the loss for a lane that was aligned, and so
sent no flag, until its receiver was lost. That costs
one sample in 2,048 of that output, and only while its return direction is
down and its data avoids 0 to 15. Two ends that are both unaligned and both
send such data would still never align, because single SEARCH words make no
training run. At every fourth period of an unaligned lane the SEARCH word
therefore becomes a run of eight SEARCH words with consecutive sequence
numbers, 8,192 to 10,239 words after the loss and every 8,192 words after
that. A far end that is still aligned takes that run as a restart and mutes
our stream for 1,024 samples each time.

A transmitter replaces data because of its own receiver only in these
cases: a provisional lock, the SEARCH words of a quiet unaligned lane, READY
while a request is noted, and the run of up to 32 SEARCH words after a
reset.

Loss, mute and refill
~~~~~~~~~~~~~~~~~~~~~

An aligned receiver declares loss on any of:

* one code violation,
* 64 consecutive words with every bit 0 or every bit 1 (a stuck line),
* a training run at a new offset.

Data within plus or minus 2031 never violates, so the first rule never fires
on a clean line. A single bit error fires it only when it turns a word into
a reserved code. The converters' noise always toggles the low bits (an
assumed figure), so they never send 64 words of (0, 0) or (-1, -1). A
random-toggling line gives a violation with probability
204,206 / 2^24 = 0.012172 a word (counted over all 2^24 words with the
receiver's decode), so it is muted after 82 words (4.1 us) on average and
later than 1,000 words (50 us) with probability
``(1 - 0.012172)^1000 = 4.8 x 10^-6``. An earlier rule of two violations
within 256 words gave 4.6 x 10^-4, and two within 1,000 words
6.4 x 10^-5, so we take the first violation.

On loss the stream's delay-line units write zeros and are muted on the read
side at once, so every tap that reads them contributes zero. The read-side
mute of a unit lasts exactly 1,024 samples from the sample that declared the
loss (the windows of samples ``n`` to ``n + 1023``), and it restarts if
another loss occurs in that time. For a restart, ``n`` can be up to two
samples before the sample of the run's eighth word. By then every word
received before the
loss was detected has been overwritten, so nothing received around the loss
is played out later. The receiver stays unaligned and sends requests until
it aligns again.

A stream that delivers MUTE or training words instead of data writes zeros
but is not muted on the read side, because nothing wrong was written. A
stream sample with a loss writes zero even if it also carries data.

Mesh forwarding
~~~~~~~~~~~~~~~

An export lane forwards a local node input or an import of the other mesh
port (mesh A exports streams 0 to 9 and 14 to 17, mesh B streams 0 to 13),
cut through at the 4-bit gearing level through a fixed pipeline, or sends
MUTE when it has no source or its source is not aligned (SEARCH or READY
when its own receiver needs training). The forwarder holds
one 4-bit group so that it knows I[11:4] before it sends I[11:8], which is
enough to restore a flagged I, and it knows all of I before Q leaves. It
applies these rules to each word:

* A flagged I (``I[11:4] = 0x7F``) is restored. The word then leaves like
  any data word of the export lane, so its I is flagged (whether it came
  flagged or not) exactly when it lies in 0 to 15 and the export lane's own
  receiver (the import lane with the same index) is unaligned.
* A word with ``I[11:4] = 0x80`` (a control word or a violation) leaves as
  MUTE, or as SEARCH when the export's own receiver is unaligned, so SEARCH
  and READY never pass beyond their own lane.
* When the source changes or the source's receiver realigns, the export
  sends 16 READY words at the new word phase before data, and the far
  receiver realigns on them, or mutes the stream for 1,024 samples if the
  phase did not move.

An export sends no READY until a source has set its word phase once since
configuration, so a far end never trains on a phase that the source will
move. A word of a failing source is forwarded before the source lane has
judged it, so the far receiver sees the same fault and declares its own
loss at about the same word. Nothing else is affected, because that import
carries the lost stream anyway.

Streams and delay-line units
----------------------------

Streams are numbered 0 to 9 for node inputs, 10 to 13 for the imports of
mesh port A and 14 to 17 for mesh port B. There are 18 delay-line units.
Unit ``u`` holds stream ``u`` after configuration. Units 0 to 9 always hold
their own node stream. Each of units 10 to 17 holds either its own import or
any node stream, set by its ``UNIT_SOURCE`` register, so a unit whose mesh
lane is unused can hold a second instance of a busy local stream, which
doubles the reads available to that stream. Limiting the choice to the ten
node streams keeps the write-side selection to eight 11-to-1 multiplexers
instead of eighteen 18-to-1.

Each unit has three copies of its delay line, one in each of EBR rows 0, 1
and 2 (tile rows 22, 46 and 70). A copy is two DP16KD in 1024 x 18 mode
holding I and Q, both written at address ``n mod 1024`` for sample ``n``.
Every copy has two ports, A and B. Each copy is written once a sample,
through one port in phase 0 or 1, chosen by ``k = (u + r) mod 4`` for unit
``u`` and EBR row ``r``:

.. list-table:: Write port and phase of a copy
   :header-rows: 1

   * - ``(u + r) mod 4``
     - Write port
     - Write phase (window cycle)
   * - 0
     - A
     - 0 (4)
   * - 1
     - B
     - 0 (4)
   * - 2
     - A
     - 1 (5)
   * - 3
     - B
     - 1 (5)

The three copies of a unit take three different ports and phases, so every
unit keeps at least two readable copies on each port in every window cycle.
Each EBR row keeps 13 or 14 of its 18 units readable on each port in the
two write cycles. This matters for the crossbar rule below, in which the
three lanes of a triple must read three different rows in a window cycle: a
schedule that wrote a whole row through one port in one phase would leave
that port's triples two rows in that cycle and lose a third of their slots
there. The plan's schedule, in which every copy was written through port A
in phase 0, left the port A lanes no readable copy in that phase, so only
132 of the 144 slots could be used.

Read window and slots
~~~~~~~~~~~~~~~~~~~~~

The reads for output sample ``n`` happen in six cycles called window cycles
``j = 0 .. 5``, which fall in phases 2, 3, 4, 5 of period ``n`` and phases 0,
1 of period ``n + 1``. A tap slot is a lane and a window cycle, numbered
``slot = 6 * lane + j``. All writes of sample ``n`` are done before window
cycle 0, so a zero-delay read always sees the new sample, and the writes of
sample ``n + 1`` in window cycles 4 and 5 go to another address.

.. list-table:: Row of the copy that is being written, by unit, port and window cycle
   :header-rows: 1

   * - ``u mod 4``
     - Port A, cycle 4
     - Port B, cycle 4
     - Port A, cycle 5
     - Port B, cycle 5
   * - 0
     - 0
     - 1
     - 2
     - none
   * - 1
     - none
     - 0
     - 1
     - 2
   * - 2
     - 2
     - none
     - 0
     - 1
   * - 3
     - 1
     - 2
     - none
     - 0

Every other copy port is readable. Each copy port serves at most one read a
cycle. A slot reading unit ``u``, copy ``c`` (the EBR row) with delay ``d``
reads address ``(n - H(u) - d) mod 1024``, where ``H(u)`` is the latency
match of the unit's source (below). Delays run from 0 to 1,000 samples on
top of the latency match, and with ``H`` up to 3 the largest offset (1,003)
never meets the address that the next sample writes. Each stream has
3 x 12 - 3 = 33 reads a sample, so a table that needs more reads of one
stream than 33 times its number of units is rejected by the packer.

The read crossbar lets any lane read any copy of any unit through its own
port, a 54-to-1 choice per lane and window cycle. A read of a muted unit or a
disabled slot gives zero. The lanes of each port group form triples in
order: with ``F`` the first lane of the group, lanes ``F + 3m``, ``F + 3m +
1`` and ``F + 3m + 2`` form triple ``m``. A group of 13 lanes (26-lane
image) ends with a triple of one lane. The rule is:

* In each window cycle, the lanes of a triple read different copies (EBR
  rows).

The crossbar has three stages after the DP16KD's own output register, and
each stage covers one leg of the way from a copy to a lane:

.. list-table::
   :header-rows: 1

   * - Stage
     - Where
     - What it does
   * - region
     - beside the EBR, one per triple and region
     - registered 6-to-1 choice among the six copies of one EBR row and
       third of the units (units 0 to 5, 6 to 11, 12 to 17)
   * - row
     - in the EBR row's band, at the triple's columns
     - register holding the OR of the triple's three region registers of
       that row
   * - pick
     - beside each lane
     - 3-to-1 choice of the triple's row registers by the lane's copy,
       into the tap lane's sample register

Under the rule a triple uses each of its three row channels for exactly
one lane whenever all three lanes read, so 24 lanes need 24 row channels,
the least that can carry 24 reads. The region stage keeps the fan-out of
each copy port inside its third and the four triples of its port group,
the row stage carries data along the EBR row only, and the pick stage
carries one bus per triple and row to the DSP row. The rule makes the row
stage an OR, because at most one region of a row carries a read for the
triple in a window cycle.

The first crossbar of this kind shared its stages by lane pairs, with the
rule that the two lanes of a pair read different rows. A pair then had
three row channels of which it used two, 36 channels for 24 lanes, and
every copy port fed six region multiplexers. That design routed on the
whole die only with a placement made for wire length alone, at 35 MHz, and
every timing-driven placement of it stalled in the router, with the region
stage and the copy-port nets carrying two fifths of the overused wires. Triples cut the region stage,
its registers and each copy port's fan-out by a third. The packer's cost is
small, because the write schedule above leaves every row readable in every
window cycle and a DSP row's lanes can take its reads in any order. The
measured placement rate is in the packer section.

The DP16KD's output register (``REGMODE`` ``OUTREG``, 0.74 ns from clock to
data in the nextpnr-ecp5 timing model, against 4.1 ns without it) holds
each copy port's data, so the region stage reads the EBR pins directly. It
takes the place of a fabric register beside each copy port, so the latency
is that of the earlier crossbar and 2,592 registers go. The tap lane
registers its sample as the first thing it does, so the pick can use that
register.

The grouping into triples and this rule are part of what host software
relies on from release 1.0 on. The 26-lane image forms its triples the same
way, so it accepts every table that a 1.0 packer writes for 26 lanes.

Changing a unit's source
~~~~~~~~~~~~~~~~~~~~~~~~

A unit's source can only be changed while the active table does not read
it, and while no commit of a shadow table that reads it has been decided
(see the decision point below). The write is refused otherwise, and also
when the unit cannot hold that stream. A write of the unit's current source
is accepted and changes nothing. The new source is written from the next
sample on, and a fill counter counts 1,024 writes. A commit whose table
reads a unit that is not yet filled is blocked. Without this rule a unit
handed over to a second instance of a stream would play the old stream's
history for up to 1,000 samples.

Latency matching
~~~~~~~~~~~~~~~~

Every local stream's reads are delayed by ``H`` extra samples (``H`` is 1
or 2) so that a zero-delay tap from a local source and one from a source
one mesh hop away reach the output on the same sample. Imports have
``H = 0``, and a unit holding a node stream uses the ``H`` of node streams.
``H`` is measured from the arrival cycles of the local words and of the
imports named in LATENCY_IMPORTS (a transit stream arrives a hop later and
must be left out). The value in use is latched when a write sets the
outputs-enabled bit while it was clear, or when the host writes
LATENCY_MATCH, and it then holds while imports come and go. After a core
reset that ends with the outputs enabled, one more latch comes at the first
valid measurement. A value that followed the measurement would make every
local link skip or repeat a sample whenever a neighbour was lost or came
back. After configuration ``H`` is 1.

A word that arrives with ``phase = p`` waits ``W(p) = (4 - p) mod 6``
cycles for its strobe. Let ``Δ`` be the number of cycles between a local
word and the import that left its converter at the same chassis instant
(below, 8 to 10). The import is taken ``Δ + W(p_I) - W(p_L)`` cycles after
the local word, always a multiple of six, so::

    H = (Δ + W(p_I) - W(p_L)) / 6,   Δ = 8 + ((p_I - p_L - 8) mod 6)

``p_L`` is the arrival cycle of the lowest node lane that is aligned and
carrying data, and ``p_I`` that of every such import in the mask. The
measurement is valid when a local lane and at least one import qualify and
every import gives the same ``H``. Imports that straddle a strobe clear it,
and the host must then move STROBE_TRIM. For example, local words arriving
at ``p_L = 1`` wait 3 cycles and imports at ``p_I = 4`` wait none, so
``Δ = 9`` and ``H = 1``.

Latency
-------

The latency of a zero-delay tap is counted from the first bit of the input
word at our pin to the first bit of the output word at our output pin. The
table gives the stages in core cycles (8.33 ns). ``W`` is the wait for the
strobe, ``T`` the tap path from window cycle 5 to the receiver word (12
cycles with 24 or 26 lanes), and the one-hop column starts at the
neighbour's node pin.

.. list-table::
   :header-rows: 1

   * - Stage
     - Local
     - One hop
   * - neighbour: pin to its receive register, word complete
     -
     - 6.75
   * - neighbour forward (20 to 23 bit times), its export pin, mesh cable,
       our pin to the receive register (``Δ``)
     -
     - 9
   * - our pin to the receive register, word complete
     - 6.75
     -
   * - alignment and capture
     - 2
     - 2
   * - wait for the strobe
     - ``W_L``
     - ``W_I``
   * - latency match
     - ``6 H``
     - 0
   * - delay-line write and read window, the three crossbar stages
     - 11
     - 11
   * - multiply, row bus, receiver sum, noise, rounding and saturation
     - ``T``
     - ``T``
   * - transmit gearing and the first bit at the pin
     - 3.5
     - 3.5
   * - total
     - ``23.25 + T + W_L + 6 H``
     - ``32.25 + T + W_I``

The two columns are equal when ``6 H = 9 + W_I - W_L``, which is the rule
above. ``Δ`` is 9 cycles plus the difference of the two converters, which
lie within plus or minus 2 ns of the chassis reference (an assumed figure),
so it is 8 to 10 cycles. A cable of 9 to 11 ns does not move it. The window
is less than six cycles wide, so the arrival cycles taken modulo 6 fix it,
and the lanes block accepts ``Δ`` from 8 to 13 to leave margin for cell
figures that differ from the models.

With STROBE_TRIM set so that the latest import arrives at ``p_I = 4``, the
other imports of that neighbour wait at most one cycle and the two possible
core clock phases add one more, so ``W_I`` is at most 2. The
specification's limit is 400 ns (48 cycles).

.. list-table:: One-hop latency
   :header-rows: 1

   * - ``W_I``
     - 24 lanes, cycles (ns)
     - 26 lanes, cycles (ns)
   * - 0
     - 44.25 (368.8)
     - 44.25 (368.8)
   * - 2
     - 46.25 (385.4)
     - 46.25 (385.4)
   * - 3
     - 47.25 (393.8)
     - 47.25 (393.8)
   * - 4
     - 48.25 (402.1), over the limit
     - 48.25 (402.1), over the limit

The top-level testbench measured 388.0 ns pin to pin, local and one hop
alike, with ``H = 2`` and the CLKDIVF started on one edge, and 392.2 ns with
it started on the other. The 26-lane tap path takes the same 12 cycles as
the 24-lane one, because a row of nine lanes adds its ninth product in the
top adder of its bus instead of in a fourth bus level. The upgrade should
therefore give the same two figures, which follows from the tap path's
cycle count and was not measured, because the top-level testbench runs at
24 lanes only. Every cycle added to the read or tap path comes out of the
7.8 ns left on the second edge.

Tap lanes, gain and sums
------------------------

Gain format
~~~~~~~~~~~

A gain is a complex mantissa ``(mr, mi)`` and a coarse shift ``s``. Each
mantissa component is 18-bit two's complement with 16 fraction bits, so it
lies in [-2, 2). The shift is 4 bits, 0 to 15, and the gain is
``(mr + j mi) * 2^-16 * 2^-s``.

Step size and range follow the paper's equations (3) to (7). A mantissa of
magnitude ``A`` LSB changes by at most ``20 log10((A + 1) / A)`` dB for a
one-LSB step, which is 0.1 dB or finer once ``A >= 87``. One shift setting
therefore spans 87 to 131,071 LSB, or 63.6 dB, with 0.1 dB steps, and each
shift step moves the window by 6.02 dB, so the windows overlap and the whole
range from just under +6 dB down to ``87 * 2^-31`` (-147.8 dB) has steps of
0.1 dB or finer. That is the paper's equation (7) with 17 magnitude bits and
a 15-bit maximum shift.

The sum keeps six fraction bits below the output LSB (next section), so the
output resolves a single full-scale tap to 0.1 dB down to the gain where the
product is 87 internal LSB, ``2031 * g = 87 / 64``, which is -63.5 dB. The
useful range is therefore from +6 dB to -63.5 dB, 69.5 dB, against the
specification's 57 dB.

Example: a tap at -37.3 dB and 30 degrees. The shift is the largest that
keeps the mantissa below 2, ``s = floor(log2(2 / 0.013646)) = 7``, giving a
magnitude of 1.74667 and ``mr = 99134``, ``mi = 57235``, which is -37.30 dB.

Product and sum format
~~~~~~~~~~~~~~~~~~~~~~

A slot multiplies its 12-bit sample ``(xr, xi)`` by its mantissa in four
MULT18X18D and combines the real parts::

    re = xr * mr - xi * mi        (31 bits, 16 fraction bits)
    im = xr * mi + xi * mr

The sum format is 28-bit two's complement with 6 fraction bits (22 integer
bits). Each product is shifted and rounded half up into it::

    p = (re + 2^(9 + s)) >> (10 + s)      arithmetic shift

With data limited to +-2031 and a mantissa of at most 2 per component a
product is at most 8,124 output LSB, or 519,936 (below 2^19) in sum format. A
receiver sums at most 156 of them plus noise of at most 2^16, 81,175,552 in
all, which stays under 2^27, so no partial sum can wrap and the only
saturation is at the output. The RTL may add the rounding bit of each
product anywhere in the sum, as long as every product is rounded exactly
once as above.

Summation
~~~~~~~~~

Receivers 0 to 4 leave on the left side and 5 to 9 on the right. Each DSP
row has two destination buses in each window cycle, one for a left receiver
and one for a right receiver. A lane puts its product on the bus of its
slot's receiver or on neither, and each bus is a masked adder tree over the
lanes of its row. A receiver's accumulator adds the buses tagged with its
number from all three rows and accumulates over the six window cycles. A
full crossbar from 24 products to ten receivers would have needed ten
24-input adder trees.

The packer therefore keeps to at most one left and one right receiver per
DSP row and window cycle, and the table loader flags a table that breaks
this rule. Note that a bench with receivers on one side only has half the
buses: each row and window cycle then serves one receiver on up to eight
lanes, and a full table of 144 taps is rarely placeable. The packer names
the bus rule when it rejects such a table, and the lab should spread its
radios over both sides.

Noise
~~~~~

Each receiver has its own generator, a 64-bit xorshift register that must
never be zero. Once a sample, before use, the state ``x`` is updated as::

    x ^= x << 13;  x ^= x >> 7;  x ^= x << 17      (64-bit unsigned)

The noise of that sample is the sum of four signed bytes of the new state
plus 2 for each component: bytes 0 to 3 for I and bytes 4 to 7 for Q, each
read as int8, giving ``z`` in -510 to 510 with mean zero and variance
``4 * (2^16 - 1) / 12`` (standard deviation 147.8). The offset of 2 cancels
the mean of -0.5 of each byte, which would otherwise put a DC term on every
receiver's noise. It is scaled by the receiver's real noise level
``(nm, ns)`` in the gain format::

    noise = (z * nm + 2^(9 + ns)) >> (10 + ns)      in sum format

The generator steps every sample from sample 0 after a core reset, whether
or not the receiver is in use, so the noise of sample ``n`` comes from the
seed stepped ``n + 1`` times. After a core reset the state is the seed, and
a seed write loads the state before the step of the next sample, so the
sequence after a seed write is the same as after a reset. The default seed
of receiver ``k`` is ``0x9E3779B97F4A7C15 + k``. For receiver 0 the first
state is ``0xDC1B77AE0BF34DAD``, whose bytes sum to (-8, 28), so
``z = (-6, 30)`` and at level ``(65536, 0)`` the noise is (-384, 1920) in
sum format. A zero state stays zero and gives ``z = 2``, so a zero seed
gives ``noise = (2 nm + 2^(9 + ns)) >> (10 + ns)`` in sum format for as long
as it stays loaded (4 output LSB at ``nm`` = 131,071, ``ns`` = 0).
The noise level after configuration is ``nm = 443``, ``ns = 0`` (1.0 output
LSB rms), so an idle output still toggles its low bits and never looks like
a stuck line to the far end.

The noise statistics are judged against these definitions, on the noise
word before the output rounding (which would add 1/12 LSB squared). Over
2^20 samples the measured power of each component must be within 0.05 dB of
``(147.8 * nm * 2^-16 * 2^-ns)^2``, its mean within 0.01 standard deviations
of zero, and the histogram of ``z`` must match the exact distribution of a
sum of four int8 values (chi-square test at the 0.1% level, bins merged from
the tails until each expects at least five counts).

Output rounding and saturation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each component the receiver computes
``y = (sum + noise + 32) >> 6`` and limits it to [-2031, 2031]. A sample in
which I or Q or both were limited is one saturation event, and each
receiver counts its events in a 32-bit counter that stops at its maximum.

Keyframes, tables and commits
-----------------------------

Boundaries
~~~~~~~~~~

Keyframe boundaries fall every 2,000 samples (100 us), boundary ``b`` at
``sample_index = 2000 * b``. A keyframe carries a generation (8 bits), the
boundary number ``b`` at which it takes effect, a slot count and a target
gain ``(mr, mi, s)`` for each slot. Slots beyond the count get the gain
``(0, 0, 0)`` and so ramp towards zero at shift 0. Gains for slot numbers
at or beyond ``SLOTS`` are ignored.

Ramps
~~~~~

At a boundary each slot has an exact value ``(m0, s0)``, the target it has
just reached. When a keyframe with target ``(m1, s1)`` is applied there, the
slot ramps over the next 2,000 samples::

    sr = min(s0, s1)
    a  = m0 >> (s0 - sr)                       per component, arithmetic
    b  = m1 >> (s1 - sr)
    slope = sign(b - a) * ((|b - a| * 33554) >> 10)
    acc(0) = a << 16,  acc(t + 1) = acc(t) + slope
    gain at boundary + t = (acc(t) >> 16, sr)  for t = 0 .. 1999

At the next boundary the value is reloaded to exactly ``(m1, s1)``, which
removes the drift of the truncated slope. The constant 33,554 is 2^22 / 125
rounded down, so ``slope`` is close to ``(b - a) * 2^16 / 2000`` but up to
111 smaller in magnitude. The formula above, not that quotient, is exact.
The product is a shift-and-add multiplier (33,554 =
2^15 + 2^9 + 2^8 + 2^4 + 2^1). Because the slope is truncated towards zero
the ramp never overshoots ``b``. Holding the smaller shift during a ramp
keeps both ends representable, at the cost of the low bits of the weaker
end.

If no keyframe is applied at a boundary, every slot holds its exact value
for the next 2,000 samples. After a core reset every gain is zero until the
first keyframe is applied.

Queue and decision point
~~~~~~~~~~~~~~~~~~~~~~~~

Keyframes wait in a queue of four. What happens at boundary ``b`` is decided
once, at the strobe of sample ``2000 b - 256``, from the queue, the
generations, the armed flag, the table errors and the fill state seen there.
A keyframe is therefore eligible if it was pushed at least 256 samples
before the boundary, and a write that lands in the decision sample or later
counts for the next boundary. The decision is final. Disarming, clearing the
table or writing the shadow bank after it does not change what happens at
the boundary. Queue removal and all counting happen at the boundary sample
itself.

Boundary 0 (sample 0) has no decision point. It is neither examined nor
counted as late, and the first boundary that can apply or commit a keyframe
is boundary 1 at sample 2,000. A keyframe for boundary 0 is removed as stale
at boundary 1. For example, a keyframe for boundary 1 pushed while
SAMPLE_INDEX reads 1,743 or less applies at sample 2,000. Pushed while it
reads 1,744 or more, it is not seen at boundary 1, which holds and counts
late, and it is removed as stale at boundary 2, which counts late again.

At the decision the queue is walked from its head and the walk stops at the
first keyframe numbered ``b`` or above:

* Numbered below ``b``: stale. It is removed and counted as late.
* Numbered ``b``, commit armed and the keyframe carries the shadow
  generation: the commit happens if every unit that the shadow table reads
  is filled and the table has no loader error, and is blocked otherwise.
* Numbered ``b`` and carrying the active generation: it is applied.
* Numbered ``b`` otherwise: removed and counted as a generation mismatch.
* Numbered above ``b``, or queue empty: the gains hold, nothing is removed
  and the boundary is counted as late.

The commit check comes first, so it also applies when the shadow and active
generations are equal. Each boundary adds one late count for every stale
keyframe and then exactly one count to late, mismatch or blocked, or none
when the keyframe is applied or commits. The late, mismatch, blocked and
saturation counters stop at ``2^32 - 1``.

A push is refused when four keyframes are queued, and also for
``3 * SLOTS`` core cycles after an accepted push (3.6 us with 144 slots),
while the staged gains are copied forward. The host therefore leaves at
least 4 us between pushes.

Tables and commits
~~~~~~~~~~~~~~~~~~

The link table lives in two banks, active and shadow. The host clears the
shadow bank, writes the slot entries of the complete new table and its
generation, and arms the commit. The commit takes effect at the first
boundary whose keyframe carries the shadow generation. At that boundary the
banks swap for every slot on the same sample, in the read path and the tap
path, and the keyframe is applied with one exception: a slot whose entry
has the new flag set loads the keyframe's target exactly, with zero slope,
and ramps normally from the next keyframe. The new flag is honoured on a
disabled slot too, which keeps a slot's gain state defined for a later table
that enables it.

A blocked commit (a unit not filled, or a table error) removes its
keyframe, counts it in BLOCKED_COUNT, holds the gains and stays armed. A
blocked keyframe also holds the links that the new table keeps, which is
why the host pushes the first keyframe of a new generation only after
COMMIT reads filled and error-free.

A commit disarms, copies the shadow generation into the active generation
and leaves the shadow generation register as written. The banks swap
together with the loader's records (written flags, port use, bus tags and
error bits), so the shadow bank then holds the previous table and must be
cleared before the next load.

Slots that carry the same link in both tables keep their gain state, slope,
delay and destination, so their contribution to every output is
bit-identical across the commit. Such a slot may read another copy of the
same unit in the new table, because every copy holds the same samples at
the same addresses, and the packer moves a kept tap to another copy only
when the new links cannot be placed otherwise. The packer sets the new flag
on every slot whose link is new or changed. Without that rule a slot reused by another
link would start its ramp from the old link's gain, which can be 60 dB off.

Table loader
~~~~~~~~~~~~

The loader derives the port schedule (which lane each copy port serves in
each window cycle, with its address offset) and the bus tags from the slot
entries, so no address crossbar is needed and the host writes only slots.
It checks each SHADOW_SLOT write in this order, and the first condition that
applies decides:

.. list-table::
   :header-rows: 1

   * - Condition
     - Result
   * - slot already written since the last clear
     - TABLE_ERROR bit 3, entry ignored
   * - enable bit clear
     - slot marked written, takes no port and no bus
   * - receiver above 9, unit above 17, copy above 2, delay above 1,000 or
       any of bits 31 to 23 set
     - bit 3
   * - read in the copy port's write cycle
     - bit 1
   * - copy port already used in that window cycle
     - bit 0
   * - another lane of the triple reads the same copy in that window cycle
     - bit 4
   * - none of the above
     - port taken, unit marked as read by the table

A flagged entry takes no port. The bus check is made separately, in the tap
path. It takes every enabled write whose fields are in range, a repeated
write of a slot included, so a repeated write can set bit 2 beside bit 3.
Such a write takes a bus, and one whose receiver differs from the receiver
already on its bus sets bit 2 and leaves the bus to the first receiver.
Writes to slot numbers at or above ``SLOTS``
are ignored. The error bits are sticky and cleared only by TABLE_CLEAR, so a
table with an error can never be made to look clean, and a flagged table
cannot be committed.

Protocol model checks
---------------------

The lane link protocol and the host-frame retry rules are checked with two
small Murphi models (``model/murphi/``, run by ``make model-check`` with
rumur, outside CI). The lane model has both ends of one lane and both cable
directions at word level, three bit offsets instead of 24, and at most one
fault a run (a cut that may move the offset, or a core reset). It checks
that both ends settle with data flowing, that no end stays aligned at a
wrong offset, and that a healthy direction carries training in place of
data only for the request hold. The host model checks that a write runs
once per host request unless a reset intervenes, and that every retried
request is answered. The host model found that a host must retry after
BUSY with the same sequence number, which the interface now states.
Exports, MUTE, two faults at once and a cable swapped without a gap are
left out; ``doc/notes/murphi.rst`` lists every cut and its reason. Note
that these models were written after the RTL, not before it.

Reset plan
----------

The domain resets are asserted asynchronously and released through a
three-flop synchronizer in their own clock. Besides the board reset and a
PLL losing lock, the host can reset the core, control or Ethernet transmit
domain alone by writing DOMAIN_RESET. ``board_control`` in ``emulator_top``
turns the write into the request inputs of ``emulator_system``, but only
once the host engine and the MDIO master have been idle and the response
FIFO empty for 1,024 ``clk_ctrl`` cycles, so the answer to the write has
left the line and no management frame is cut. A full response FIFO drains
within 3,024 cycles, so the resets start after at most 8,192 cycles in
any case (the derivation is in the control notes), which bounds the wait
when the transmit clock has stopped. The core and transmit requests are then high
together for 64 ``clk_ctrl`` cycles, and the control request comes last,
because it resets ``board_control`` as well. The interface gives the
sequence as the host sees it. Testbenches of ``emulator_system`` drive the
request inputs directly.

.. list-table::
   :header-rows: 1

   * - Reset
     - Asserted by
   * - ``reset_core``
     - gearing not ready, ``core_reset_request`` (DOMAIN_RESET bit 0)
   * - ``reset_ctrl``
     - board reset, main PLL unlocked, ``ctrl_reset_request`` (DOMAIN_RESET
       bit 1)
   * - ``reset_eth_rx``
     - ``reset_ctrl``, synchronized to ``clk_eth_rx``
   * - ``reset_eth_tx``
     - board reset, Ethernet PLL unlocked, ``eth_tx_reset_request``
       (DOMAIN_RESET bit 2)
   * - PHY reset (``eth_reset_n``)
     - board reset only
   * - gear reset (both sides), edge clock stop
     - board reset, main PLL unlocked, released by the start sequencer
   * - ``line_hold`` (transmit state of every lane)
     - board reset, main PLL unlocked, released on the third ``clk_core``
       edge after the sequencer leaves reset

A control reset does not restart the sequencer, so the lanes keep running.
A request input must come from a register, because it reaches the
asynchronous reset of the synchronizer directly. The control request flop
is itself cleared by the control reset, so a control reset that the host
asks for lasts one ``clk_ctrl`` cycle plus the synchronizer's release,
about four cycles. The core and transmit resets that the host asks for
last 64 ``clk_ctrl`` cycles plus two or three cycles of their own clock.

The core reset has about 4,500 loads spread over the whole die, more than
one net can reach in a core cycle, so it is distributed through two levels
of registers behind the synchronizer. The three-flop chain asserts it
asynchronously, so the core synchronizer has a fourth flop (``SAMPLED`` in
``reset_sync``) that samples the chain for the whole core, and its output
is ``reset_core``. Copies that each sampled the chain could take the rise
a cycle apart. ``reset_core`` drives only the second-level copies in the
table, one per lane, receiver or small block, and every register that
takes the core reset is driven by one of them. Each copy is its own
register with ``keep`` on its always block, because synthesis would
otherwise merge the copies into one. ``lanes`` and ``tap_path`` make their
copies when their ``RESET_COPIES`` parameter is 1, as ``emulator_core``
sets it. Their unit testbenches leave it at 0, where every register takes
the port directly, so that the port timing they check stays as it was.

.. list-table::
   :header-rows: 1

   * - Block
     - Second-level copies
   * - ``lanes``
     - one for the shared logic and one in each of the 18 receive lanes,
       10 node transmit lanes and 8 export lanes
   * - ``tap_path``
     - one for the shared logic and the keyframe engine, one in each tap
       lane and one in each of the 10 receivers
   * - ``emulator_core``
     - ``read_reset`` (the whole read path), ``capture_reset`` and
       ``data_reset`` (the core's read data register)
   * - ``emulator_system``
     - ``bus_reset``, for the bus master and the core sides of both
       register FIFOs in ``control_regs``, and ``led[0]``
   * - ``clock_reset``
     - ``strobe_reset``, for the strobe reference sampler

Every block, the bus master and the strobe sampler therefore enter and
leave the core reset on the same ``clk_core`` edge. A request for a core
reset reaches the core logic on the second ``clk_core`` edge after it
rises, and the core logic leaves the reset on the fifth edge after the
request falls (four or five cycles after it). Both are two edges later than
with the three-flop chain alone, and the length of the reset is unchanged. The
read path takes one copy for all of its units, so that copy drives about
1,000 loads.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset restarts what depends on sample history and keeps every host
setting and both tables, so the outputs come back without the host.

.. list-table::
   :header-rows: 1

   * - Kept
     - Restarted
   * - both table banks with their loader records and error bits, the
       active bank, active and shadow generations, KEYFRAME_BOUNDARY, staged
       keyframe gains, UNIT_SOURCE and its refused bits, ``H`` in use,
       STROBE_TRIM, noise levels and seeds, CORE_CONTROL, EXPORT_SOURCE,
       LATENCY_IMPORTS, LANE_DELAY, the receive offsets and the transmit
       word counters
     - ``sample_index``, boundary index and phase (set again by the
       reference), delay-line contents, fill counts (units filled from
       sample 1,024), a mute of every unit for samples 0 to 1,023, gains
       (zero until boundary 1), keyframe queue and pending decision, commit
       armed (cleared), push-refused flag, late, mismatch, blocked and
       saturation counts, LOSS_COUNT and FLAG_COUNT, noise states (the
       seeds), lane alignment

During the reset every transmit lane finishes the word on the line and then
sends MUTE at its own word phase. A lane that sent zeros would give the far
end data words (0, 0) that nobody sent. After it the receivers are
unaligned, test their old offset first and send SEARCH, the far ends answer
READY at the same word phase as before, and every DELAYF keeps its tap. One
that the reset caught in a move is loaded with tap 0 and stepped to its
LANE_DELAY setting again, within 77 us. The strobe returns to its old place
against the reference, so the input offsets keep their place against the
outputs, and the first receiver strobe (that of sample 0) falls where the
receiver strobe fell before the reset. A STROBE_TRIM written since the last
lock moves both at the lock after the reset, and the node lanes then
restart at the first receiver strobe. On the core bus, a command in flight
is dropped, an outstanding read completes with data zero, and core
accesses are refused from at most six ``clk_ctrl`` cycles after the core
logic enters reset (seven after the request rises) until the command FIFO
has been flushed. A command that
reaches the bus in the two ``clk_core`` cycles between the request and the
reset of the core logic is carried out normally, because the bus master
and every block leave and enter the reset together.

Other resets alone
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - What it does alone
   * - ``reset_ctrl``
     - The datapath runs on with the active table and gains. SCRATCH
       returns to zero, an outstanding read is dropped, and commands not yet
       on the core bus are dropped. ``reg_ready`` is low during the reset,
       local accesses are taken from the first cycle after it and core
       accesses once both register FIFOs have flushed (under 20 ``clk_ctrl``
       cycles). The host request being run stops without an answer, both
       host FIFOs flush, and the response cache and HOST_REPEATS are
       cleared. It also resets the receive side of the host port,
       DOMAIN_RESET and the MDIO master, whose frame in progress is cut. The
       PHY stays out of reset, so its link stays up.
   * - ``reset_eth_rx``
     - The frame being received and every frame waiting in the request FIFO
       are dropped and the response cache is cleared. A request already in
       the engine still runs and is answered. The receive counters restart.
   * - ``reset_eth_tx``
     - The frame on the line is cut short (the PHY sees TX_EN fall, so the
       far end sees a bad FCS) and the rest of the response is dropped. The
       response cache is kept, so a retry of the cut answer is answered
       from it. The transmit counters restart.

No port accepts a transfer while the logic behind it is in reset. A reset on
either side of a dual-clock FIFO flushes it: the side in reset raises a
``hold`` bit that stays up until the other side echoes it, the other side
stalls and clears its pointer, and only then does the side in reset clear
its own. Both sides stay stalled until the four-phase handshake has ended,
so even a one-cycle reset is seen on both sides and neither sees a pointer
jump. Every entry stored at the time is dropped, including transfers taken
by the other side before it saw ``hold``.

Clock-domain crossings
----------------------

Every crossing of data between clock domains goes through a dual-clock FIFO
that crosses only gray-coded pointers and handshake bits through two-flop
synchronizers. The data words sit in memory written in the source clock and
read in the destination clock. For every FIFO instance two bounds must hold
in the routed design. The skew between the bits of one gray pointer, from
source flop to first synchronizer flop, must stay below the period of the
faster of the two clocks. The delay from a memory write to the output
register on the read side must stay below one read clock period, since the
pointer that releases an entry passes two flops. ``tools/sta/check.py``
checks the pointer skew and every other listed crossing against the
crossing list ``doc/crossings.tsv`` on the routed netlist and SDF. The
memory path cannot be checked that way, because nextpnr's LUT RAM and
DP16KD models have no arc from the write clock to the read data, so it
rests on the two synchronizer flops of the pointer that releases the entry.

.. list-table::
   :header-rows: 1

   * - Crossing
     - From, to
     - Bits
     - Synchronizer
     - Bound (ns)
   * - register command FIFO pointers (16 entries)
     - ``clk_ctrl`` and ``clk_core``, both ways
     - 5 each way
     - two flops, gray
     - 8.33 skew
   * - register command data (LUT RAM)
     - ``clk_ctrl`` to ``clk_core``
     - 49
     - released by the write pointer
     - 8.33
   * - register response FIFO pointers (4 entries)
     - ``clk_core`` and ``clk_ctrl``, both ways
     - 3 each way
     - two flops, gray
     - 8.33 skew
   * - register response data (LUT RAM)
     - ``clk_core`` to ``clk_ctrl``
     - 32
     - released by the write pointer
     - 16.67
   * - host request FIFO pointers (1,024 x 35)
     - ``clk_eth_rx`` and ``clk_ctrl``, both ways
     - 11 each way
     - two flops, gray
     - 8.0 skew
   * - host request data (EBR)
     - ``clk_eth_rx`` to ``clk_ctrl``
     - 35
     - released by the write pointer
     - 16.67
   * - host response FIFO pointers (512 x 35)
     - ``clk_ctrl`` and ``clk_eth_tx``, both ways
     - 10 each way
     - two flops, gray
     - 8.0 skew
   * - host response data (EBR)
     - ``clk_ctrl`` to ``clk_eth_tx``
     - 35
     - released by the write pointer
     - 8.0
   * - flush handshakes ``hold`` and echo, every FIFO
     - both ways
     - 2 each way
     - two flops, level
     - one destination period
   * - MAC counters (6 x 16 bits)
     - ``clk_eth_rx``, ``clk_eth_tx`` to ``clk_ctrl``
     - 96
     - two flops, gray, one step per frame at most, then a copy loaded
       only when two successive samples agree, so the one-step clear at a
       reset of the source domain never shows a torn value
     - 8.0 skew
   * - gearing ready, domain reset requests, the sequencer reset for
       ``line_hold``
     - ``clk_ctrl`` to ``clk_core`` and the other domains
     - 1 each
     - three-flop reset synchronizer, asynchronous assertion
     - one destination period
   * - ``reset_ctrl`` to the receive reset
     - ``clk_ctrl`` to ``clk_eth_rx``
     - 1
     - three-flop reset synchronizer
     - 8.0
   * - gear reset of each side (the right one also resets the CLKDIVF),
       edge clock stop
     - ``clk_ctrl`` to the IOLOGIC and clock cells
     - 3
     - none, released while the edge clock is stopped
     - 8.33, only to keep the route in check
   * - strobe reference (CLKOS3 as data)
     - main PLL to ``clk_core``
     - 1
     - three flops, edges 2.08 ns from every core edge
     - not timed by any tool
   * - RGMII transmit clock
     - ``clk_eth_tx_90`` drives only the TXC output cell, whose data are
       constants, so no data path crosses
     - 0
     - none
     - none
   * - lane gearing
     - ``clk_edge`` and ``clk_core`` inside IDDRX2F and ODDRX2F
     - 4 per lane
     - device gearbox, clocks from one bridge and divider
     - not timed by nextpnr (rated to 400 MHz edge clock)

The board reset pin and the PLL lock outputs reach the reset synchronizers
asynchronously and are not timed. The simulations do not model
metastability, so a synchronizer never resolves late. The flush handshake
has at least one full round trip of margin wherever a late resolution could
matter, which is argued here and not simulated.

Implementation partition
------------------------

The top level ``emulator_top`` holds the pins and the host port, and
``emulator_system`` holds clocking, resets, the lane cells, the register
file and the core. The core (``clk_core``) is split into these blocks, which
meet at the buses below.

.. list-table::
   :header-rows: 1

   * - Block
     - Files
     - Contents
   * - clocking and I/O
     - ``rtl/io/``
     - PLLs, edge-clock bridge, CLKDIVF, start sequencer, reset
       synchronizers, strobe reference, IDDRX2F, ODDRX2F and DELAYF lane
       cells
   * - lanes
     - ``rtl/lane/``
     - receive alignment, loss detection, transmit protocol, mesh
       forwarding, stream capture, arrival-phase measurement
   * - read path
     - ``rtl/read/``
     - sample timer, delay-line units, port schedule and loader, read
       crossbar, read-side mute and fill counters
   * - tap path
     - ``rtl/tap/``
     - tap lanes, keyframe queue and ramps, commit decision, row buses,
       receiver sums, noise generators, saturation
   * - control
     - ``rtl/control/``
     - register file, command crossing into the core, host port

Core bus
~~~~~~~~

Register accesses reach the core blocks on one bus in ``clk_core``. Every
block sees every command and decodes its own addresses. The bus is not tied
to ``phase``, so a block that needs a particular phase holds the write
itself. ``control_regs`` drives four copies of the bus registers
(``BUS_COPIES``), one each for the lanes, the read path, the tap path and
the capture buffer. The copies are loaded alike in the same cycle, so the
timing below holds for every block, and they keep each block's address
decodes within the block.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``bus_valid``
     - 1
     - a command this cycle
   * - ``bus_write``
     - 1
     - write when set, read otherwise
   * - ``bus_address``
     - 16
     - word address
   * - ``bus_write_data``
     - 32
     - write data
   * - ``bus_read_data``
     - 32
     - from each block, registered, valid the cycle after the command, zero
       when the address is not the block's

The core top ORs the blocks' read data and registers it once, so read data
reaches the response FIFO two cycles after the command, and no block may add
a stage of its own. Two blocks may answer one address on different bits
(TABLE_ERROR is built this way). Writes to SHADOW_SLOT and TABLE_CLEAR go to
both the read path and the tap path.

Stream capture to read path
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the strobe cycle (``phase = 0``) the lanes present, for each of the 18
streams, ``stream_word`` (24 bits, I in [23:12]), ``stream_data`` (the word
is data, otherwise the unit writes zero) and ``stream_loss`` (a loss or a
restart was declared since the last strobe). The read path also reads
``stream_loss`` in phase 2, where it holds the losses declared in phases 0
and 1. Those belong to the sample just latched, because the word that
declared the loss arrived before the strobe, so its window is muted too.

Read path to tap path
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``lane_sample``
     - 24 per lane
     - the sample read for the lane's slot in window cycle ``lane_cycle``,
       zero for a disabled slot or a muted unit. It comes from the pick
       stage without a register, and the tap lane registers it at once
   * - ``lane_cycle``
     - 3
     - window cycle of ``lane_sample``, the same for every lane
   * - ``lane_sample_index``
     - 32
     - output sample ``n`` whose window ``lane_sample`` belongs to, all
       ones until the window of sample 0
   * - ``boundary_ahead``
     - 1
     - pulse in the strobe cycle of a boundary sample, two cycles before
       that sample's window starts at the read ports
   * - ``commit_next``
     - 1, from the tap path
     - set at the decision and cleared one cycle after ``boundary_ahead``:
       the banks swap at that boundary
   * - ``shadow_filled``
     - 1, to the tap path
     - every unit read by the shadow table is filled
   * - ``shadow_error``
     - 1, to the tap path
     - the read path's loader flagged the shadow table (TABLE_ERROR bits
       0, 1, 3 or 4)

Both paths swap banks for the boundary sample, each at its own pipeline
stage. The read path does so at the end of the strobe cycle of the boundary
sample.

Tap path to lanes
~~~~~~~~~~~~~~~~~

Once a sample the tap path presents ``receiver_word`` (24 bits for each of
the ten receivers) with a one-cycle ``receiver_strobe``. Words hold until
the next strobe. After a core reset the first strobe is that of sample 0,
at the same place against the sample strobe as every later one. The windows
that the read path presents before the reference sets the phase give no
strobe and no saturation count, because a strobe among them would restart
the word counters of the node lanes and cut the word on the line.

Pins and banks
--------------

Each lane port gets one I/O row of its side. The transmit pair takes the A/B
sites, which are the only true LVDS outputs, and the receive pair takes the
C/D sites of the same row with the 100 ohm on-chip termination. The rows
nearest the middle of each side are used, node ports above and mesh lanes
below. The refclk pair is the dedicated input of the main PLL, and its row
is not used by a lane. The PHY receive clock is on a top-side primary clock
pin, and the rest of the host port follows it in bank 1.

.. list-table:: Banks
   :header-rows: 1

   * - Bank
     - Side
     - VCCIO
     - Contents
   * - 7, 6
     - left
     - 2.5 V
     - refclk, node ports 0 to 4, mesh port A
   * - 2, 3
     - right
     - 2.5 V
     - node ports 5 to 9, mesh port B
   * - 0, 1
     - top
     - 2.5 V
     - RGMII, MDC, MDIO, PHY reset (bank 1 only)
   * - 4
     - bottom
     - 3.3 V
     - board reset, four status LEDs

``tools/pinplan/pinplan.py`` assigns the balls from the Trellis I/O
database and writes ``constraints/emulator.lpf`` and the table below, and
``--check`` compares both with a fresh run. The LPF names the two input
clocks by port and the PLL and divider outputs by net, so ``emulator_top``
names its clock wires ``clk_edge``, ``clk_core``, ``clk_ctrl``,
``clk_eth_tx`` and ``clk_eth_tx_90``.

.. pin table begin, written by tools/pinplan/pinplan.py

.. list-table::
   :header-rows: 1

   * - Port
     - Ball
     - Bank
     - Site
     - Pair
     - IO type
   * - refclk
     - C2
     - 7
     - PL11A
     - C2/C1
     - LVDS DIFFRESISTOR=100
   * - node_tx[0]
     - F2
     - 7
     - PL20A
     - F2/F1
     - LVDS
   * - node_rx[0]
     - E4
     - 7
     - PL20C
     - E4/F3
     - LVDS DIFFRESISTOR=100
   * - node_tx[1]
     - F5
     - 7
     - PL35A
     - F5/F4
     - LVDS
   * - node_rx[1]
     - H5
     - 7
     - PL35C
     - H5/H6
     - LVDS DIFFRESISTOR=100
   * - node_tx[2]
     - J6
     - 7
     - PL38A
     - J6/K6
     - LVDS
   * - node_rx[2]
     - H4
     - 7
     - PL38C
     - H4/L5
     - LVDS DIFFRESISTOR=100
   * - node_tx[3]
     - K5
     - 7
     - PL41A
     - K5/J4
     - LVDS
   * - node_rx[3]
     - M6
     - 7
     - PL41C
     - M6/M4
     - LVDS DIFFRESISTOR=100
   * - node_tx[4]
     - K4
     - 7
     - PL44A
     - K4/L4
     - LVDS
   * - node_rx[4]
     - N6
     - 7
     - PL44C
     - N6/N5
     - LVDS DIFFRESISTOR=100
   * - mesh_a_tx[0]
     - H3
     - 6
     - PL47A
     - H3/J3
     - LVDS
   * - mesh_a_rx[0]
     - H2
     - 6
     - PL47C
     - H2/H1
     - LVDS DIFFRESISTOR=100
   * - mesh_a_tx[1]
     - K2
     - 6
     - PL50A
     - K2/J1
     - LVDS
   * - mesh_a_rx[1]
     - K3
     - 6
     - PL50C
     - K3/L3
     - LVDS DIFFRESISTOR=100
   * - mesh_a_tx[2]
     - L2
     - 6
     - PL53A
     - L2/M1
     - LVDS
   * - mesh_a_rx[2]
     - K1
     - 6
     - PL53C
     - K1/L1
     - LVDS DIFFRESISTOR=100
   * - mesh_a_tx[3]
     - N1
     - 6
     - PL56A
     - N1/N2
     - LVDS
   * - mesh_a_rx[3]
     - N3
     - 6
     - PL56C
     - N3/M3
     - LVDS DIFFRESISTOR=100
   * - node_tx[5]
     - F25
     - 2
     - PR20A
     - F25/F26
     - LVDS
   * - node_rx[5]
     - E23
     - 2
     - PR20C
     - E23/F24
     - LVDS DIFFRESISTOR=100
   * - node_tx[6]
     - F22
     - 2
     - PR35A
     - F22/F23
     - LVDS
   * - node_rx[6]
     - H22
     - 2
     - PR35C
     - H22/H21
     - LVDS DIFFRESISTOR=100
   * - node_tx[7]
     - J21
     - 2
     - PR38A
     - J21/K21
     - LVDS
   * - node_rx[7]
     - H23
     - 2
     - PR38C
     - H23/L22
     - LVDS DIFFRESISTOR=100
   * - node_tx[8]
     - K22
     - 2
     - PR41A
     - K22/J23
     - LVDS
   * - node_rx[8]
     - M21
     - 2
     - PR41C
     - M21/M23
     - LVDS DIFFRESISTOR=100
   * - node_tx[9]
     - K23
     - 2
     - PR44A
     - K23/L23
     - LVDS
   * - node_rx[9]
     - N21
     - 2
     - PR44C
     - N21/N22
     - LVDS DIFFRESISTOR=100
   * - mesh_b_tx[0]
     - H24
     - 3
     - PR47A
     - H24/J24
     - LVDS
   * - mesh_b_rx[0]
     - H25
     - 3
     - PR47C
     - H25/H26
     - LVDS DIFFRESISTOR=100
   * - mesh_b_tx[1]
     - K25
     - 3
     - PR50A
     - K25/J26
     - LVDS
   * - mesh_b_rx[1]
     - K24
     - 3
     - PR50C
     - K24/L24
     - LVDS DIFFRESISTOR=100
   * - mesh_b_tx[2]
     - L25
     - 3
     - PR53A
     - L25/M26
     - LVDS
   * - mesh_b_rx[2]
     - K26
     - 3
     - PR53C
     - K26/L26
     - LVDS DIFFRESISTOR=100
   * - mesh_b_tx[3]
     - N26
     - 3
     - PR56A
     - N26/N25
     - LVDS
   * - mesh_b_rx[3]
     - N24
     - 3
     - PR56C
     - N24/M24
     - LVDS DIFFRESISTOR=100
   * - eth_rxc
     - D13
     - 1
     - PT71A
     -
     - LVCMOS25
   * - eth_rx_ctl
     - B13
     - 1
     - PT76A
     -
     - LVCMOS25
   * - eth_rxd[0]
     - B14
     - 1
     - PT76B
     -
     - LVCMOS25
   * - eth_rxd[1]
     - A14
     - 1
     - PT78A
     -
     - LVCMOS25
   * - eth_rxd[2]
     - A15
     - 1
     - PT78B
     -
     - LVCMOS25
   * - eth_rxd[3]
     - D16
     - 1
     - PT80A
     -
     - LVCMOS25
   * - eth_txc
     - E16
     - 1
     - PT80B
     -
     - LVCMOS25 SLEWRATE=FAST
   * - eth_tx_ctl
     - B16
     - 1
     - PT83A
     -
     - LVCMOS25 SLEWRATE=FAST
   * - eth_txd[0]
     - C16
     - 1
     - PT83B
     -
     - LVCMOS25 SLEWRATE=FAST
   * - eth_txd[1]
     - A16
     - 1
     - PT85A
     -
     - LVCMOS25 SLEWRATE=FAST
   * - eth_txd[2]
     - A17
     - 1
     - PT85B
     -
     - LVCMOS25 SLEWRATE=FAST
   * - eth_txd[3]
     - B17
     - 1
     - PT96A
     -
     - LVCMOS25 SLEWRATE=FAST
   * - eth_mdc
     - C17
     - 1
     - PT96B
     -
     - LVCMOS25
   * - eth_mdio
     - D17
     - 1
     - PT98A
     -
     - LVCMOS25 PULLMODE=UP
   * - eth_reset_n
     - E17
     - 1
     - PT98B
     -
     - LVCMOS25
   * - board_reset_n
     - AA22
     - 4
     - PB107A
     -
     - LVCMOS33 PULLMODE=UP
   * - led[0]
     - AA23
     - 4
     - PB107B
     -
     - LVCMOS33
   * - led[1]
     - AB24
     - 4
     - PB110A
     -
     - LVCMOS33
   * - led[2]
     - AA24
     - 4
     - PB110B
     -
     - LVCMOS33
   * - led[3]
     - AB25
     - 4
     - PB112A
     -
     - LVCMOS33

.. pin table end

The four LEDs show, from ``led[0]``, the core out of reset, the main PLL
locked, the Ethernet PLL locked and a heartbeat of ``clk_ctrl``.

Interface timing budgets
------------------------

nextpnr times only paths that start and end on registers inside the die,
and it does not time I/O pins against external clocks. Its SDF gives the I/O
buffers no delay, has no arc on the pad side of an I/O cell (the pad reaches
``PADDI`` through a fixed 50 ps and no setup or hold check follows), and gives
every global and edge clock network zero delay. The routed SDF of the closed
run will therefore supply only the fabric routes to and from the I/O cells
and the routes of the strobe sampler, and every pin relation below rests on
device figures, figures of the standard that governs the interface and
assumed figures of the equipment around us. Routed figures are taken from
run v7 in ``runs/row_crossbar_pnr``, the newest run that routed, and the
closed run must replace them. The source column of every table says which
kind a figure is. The assumed figures belong with those of the interface
document, where the lab must confirm them.

Device figures come from the ECP5 and ECP5-5G High-Speed I/O Interface
technical note, sections Receive Aligned Interface, Receive Centered
Interface and Transmit Aligned Interfaces, which quote the family data sheet
at the 400 MHz edge clock of the GDDRX2 interfaces. The data sheet's own
GDDRX1 and DELAYF figures were not available to us, so where an X1 figure
is needed the X2 figure stands in for it and is marked so.

.. list-table:: Summary
   :header-rows: 1

   * - Interface
     - Margin
     - Closes
   * - node lanes (receive)
     - 0.05 ns each side after drift
     - yes, on assumed figures
   * - mesh lanes (receive from a neighbour)
     - 0.02 ns each side after drift
     - yes, on assumed figures
   * - RGMII receive, with the centred input delay
     - 0.78 ns each side
     - yes, with the stand-in device figure
   * - RGMII transmit
     - 0.44 ns each side
     - yes, on assumed figures
   * - strobe sampler
     - 0.17 ns (hold side) with nextpnr's clock model
     - open, the clock insertion delay is unknown
   * - MDIO write, read
     - 239 ns, 159 ns
     - yes
   * - board reset, LEDs
     - no timing relation
     - not applicable

Lanes
~~~~~

No clock travels with the lane data. The far end launches its bits from its
own PLL and we sample them with the IDDRX2F on ``clk_edge`` from ours, both
locked to the chassis reference, so the bit phase at our sampler is fixed
for a given cable and drifts only with temperature and voltage. The host
places the sampling point once per installation with LANE_DELAY (the DELAYF
of the lane), and the lanes block finds the word boundary in fabric. The
budget is an eye budget in the bit time of 2.083 ns.

.. list-table:: Lane budget (ns)
   :header-rows: 1

   * - Item
     - Node lane
     - Mesh lane
     - Source
   * - bit time at 480 Mb/s
     - 2.083
     - 2.083
     - specification
   * - converter transmitter, total jitter
     - 0.350
     -
     - assumed
   * - ODDRX2F data uncertainty, tDIA + tDIB
     -
     - 0.320
     - device, Transmit Aligned Interfaces
   * - PLL jitter of the far end
     -
     - 0.100
     - assumed
   * - cable and connector jitter (ISI, crosstalk)
     - 0.200
     - 0.200
     - assumed
   * - eye at our pin
     - 1.533
     - 1.463
     -
   * - IDDRX2F sampling window, tDVE - tDVA
     - 0.688
     - 0.688
     - device, Receive Aligned Interface
   * - our PLL jitter
     - 0.100
     - 0.100
     - assumed
   * - DELAYF step, one tap
     - 0.025
     - 0.025
     - assumed (the data sheet figure was not found)
   * - left for drift after installation
     - 0.720
     - 0.650
     -
   * - drift of the DELAYF delay, 10% of at most one bit time, both ways
     - 0.417
     - 0.417
     - assumed
   * - drift of both clock trees, reference distribution and cable, both ways
     - 0.200
     - 0.200
     - assumed
   * - margin (each side)
     - 0.104 (0.052)
     - 0.034 (0.017)
     -

The eye at our pin is the bit time less the transmitter's own uncertainty and
the jitter that the cable adds. The IDDRX2F needs its sampling window inside
that eye, and our PLL jitter and one DELAYF step come off as well. What is
left must cover the drift that the host does not follow, because LANE_DELAY
is set once. The largest part of that is the DELAYF itself, whose delay we
assume moves by 10% with temperature and voltage. We keep that term at one
bit time at most by choosing the smallest tap that centres the eye. Both
columns close, the mesh lane by 17 ps a side. Our own transmitters give the
far end a valid window of 2.083 - 0.32 - 0.10 = 1.66 ns at our pins, which
is the figure a converter's receiver must work with. Note that these margins
rest on assumed figures, so the installation must measure them, as below.

The DELAYF has 128 taps, 3.2 ns at 25 ps a tap, which is 1.54 bit times. With
a step 30% short (an assumed spread) the range is still 2.22 ns (1.07 bit
times), so every bit phase can be reached. A write to LANE_DELAY moves the
DELAYF from its present tap to the new one, one tap every fourth cycle in the
direction of the difference, so a step inside the eye never crosses a bit
edge. Only a DELAYF that a core reset caught in a move is loaded with tap 0
and stepped up to its setting. When the host steps LANE_DELAY over
the range and watches LOSS_COUNT, the error-free range is the eye less the
sampling window and our jitter, about 30 taps on a node lane and 27 on a mesh
lane by the table. A lane passes installation with at least 26 error-free taps
(the drift allowance of 0.617 ns plus one step), and LANE_DELAY is set to the
middle of that range.

The lanes block takes skew between lanes in three ways. Each lane has its
own DELAYF for the part below one bit. Each lane finds its own word boundary
among all 24 bit offsets, so a skew of any number of whole bits costs
nothing. The arrival cycle of each import is measured and folded into ``H``,
and the lanes notes show a 6-cycle arrival window with three cycles to
spare. Drift inside the margin moves nothing. A drift beyond it gives bit
errors and a code violation, the lane declares loss and relocks, and if the
phase has moved by a whole bit the training run appears at the neighbouring
offset and the lane realigns there, with its stream muted for 1,024
samples. ``H`` is latched and does not follow the measurement. With
STROBE_TRIM set so that the latest import arrives at ``p_I = 4``, a relock
one bit later can move that import's word end into the next cycle and its
capture to the next sample. The host must therefore compare the measured
``H`` (LATENCY_MATCH [9:8]) with the one in use after every loss of an
import.

Two parts of the lane path are not timed by any tool. The transfer between
``clk_edge`` and ``clk_core`` inside each IDDRX2F and ODDRX2F relies on both
clocks coming from one ECLKSYNCB and one CLKDIVF. In v7 the CLKDIVF sits on
the right side (CLKDIV1 at X126/Y46), so the left lanes see ``clk_edge``
through the bridge and ``clk_core`` from across the die. The device figures
are given at a 400 MHz edge clock and we run it at 240 MHz, but no device
figure for the bridged case was found. The main PLL also takes its feedback
from CLKOP through general routing (0.59 to 0.70 ns in v7), so every new
image can move the bit phase of every lane. LANE_DELAY must be measured again
after each new image.

RGMII receive
~~~~~~~~~~~~~

RXC enters on a top-side primary clock pin and drives the IDDRX1F cells of
RXD and RX_CTL through a global network. Each data pin passes a DELAYG with
``DEL_MODE`` ``SCLK_CENTERED`` on its way to the IDDRX1F, which nextpnr-ecp5
packs into the pin's I/O logic with 39 taps of delay to match the primary
clock's injection delay. The PHY is assumed to run in RGMII-ID mode, so it
centres RXC in the data at its own pins.

.. list-table:: RGMII receive figures (ns)
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - PHY data valid before RXC, TsetupT
     - 1.2
     - RGMII specification 2.0, timing table, internal delay. Assumed for
       the PHY
   * - PHY data valid after RXC, TholdT
     - 1.2
     - as above
   * - board skew between RXC and RXD
     - 0.1
     - assumed
   * - IDDRX1F setup and hold at the pin, centred
     - 0.32, 0.32
     - device, Receive Centered Interface (GDDRX2 figure standing in for
       GDDRX1)
   * - delay of the clock path less that of the data path, Δ
     - 0.20 in nextpnr's model, about 1.0 to 1.5 in silicon
     - routed v7 (0.25 clock latency, 0.05 pad to ``PADDI``), inferred

With Δ the amount by which RXC reaches the IDDRX1F later than RXD, the
margins at the pins are::

    setup = TsetupT - skew - tSU + Δ = 0.78 + Δ
    hold  = TholdT  - skew - tHO - Δ = 0.78 - Δ

Without the input delay, nextpnr's model gives Δ = 0.20 ns, but its global
network has zero delay, so that Δ is not the device's. nextpnr adds 39 taps
of input delay for ``SCLK_CENTERED`` and 59 for ``SCLK_ZEROHOLD``, which at
about 25 ps a tap suggests that the uncompensated primary clock path runs
1.0 to 1.5 ns behind the data path. Data taken straight from the pad would
then have a hold margin of -0.20 to -0.70 ns, which is why the DELAYG is
there. With it Δ is about zero and the margins are 0.78 ns on each side.
The data sheet's centred GDDRX1 setup and hold must replace the stand-in
figure. No routed SDF can give Δ, so the closed run adds nothing here.

RGMII transmit
~~~~~~~~~~~~~~

TXD and TX_CTL leave ODDRX1F cells on ``clk_eth_tx`` and TXC leaves an
ODDRX1F on ``clk_eth_tx_90``, one VCO step (2.0 ns) later. All six pins are
LVCMOS25 with fast slew in bank 1. The PHY is assumed to add no transmit
delay, so it sees TXC 2.0 ns into each 4 ns data half.

.. list-table:: RGMII transmit budget (ns)
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - nominal data valid before and after each TXC edge
     - 2.00
     - PLL setting
   * - ODDRX1F output skew between pins, tDIA or tDIB
     - 0.16
     - device, Transmit Aligned Interfaces (GDDRX2 figure standing in for
       GDDRX1)
   * - phase error of CLKOS against CLKOP
     - 0.10
     - assumed
   * - insertion difference of the two global networks (LDCC3, LDCC6)
     - 0.10
     - assumed (zero in nextpnr's model)
   * - duty cycle error, for the falling-edge half
     - 0.10
     - assumed
   * - board skew between TXC and TXD
     - 0.10
     - assumed
   * - PHY setup and hold without delay, TsetupR and TholdR
     - 1.00
     - RGMII specification 2.0, timing table. Assumed for the PHY
   * - margin, setup and hold alike
     - 0.44
     -

The data and clock cells are built alike and sit in one bank, so their
clock-to-pad delays cancel except for the output skew. The margin is the
2.0 ns offset less the skew terms and the PHY's requirement, and it is the
same on both sides of each edge because the offset is a quarter period.
nextpnr does not time the outputs, so the skew terms stay as listed until
the data sheet's GDDRX1 transmit figures replace the stand-in.

Reference clock and strobe sampler
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``refclk`` is a 20 MHz LVDS input with 100 ohm termination on the main PLL's
dedicated pair. The family data sheet (sysCLOCK PLL Timing) allows 8 to
400 MHz at the input and a 400 to 800 MHz VCO, and the two PLLs run their
VCOs at 480 and 500 MHz. The Ethernet PLL takes the reference through
general routing (4.47 to 5.14 ns in v7), which adds fabric noise to its
input. Its 125 MHz is as accurate as the reference, which is assumed to be
within 100 ppm as Ethernet needs. The reference's jitter reaches the lanes
through both PLLs and is part of the assumed PLL jitter above.

The strobe sampler is the one place where a clock is sampled as data. Let
``d_data`` be the delay from the CLKOS3 output to the data pin of the first
sampler flop and ``d_clk`` the delay from the CLKOP output to its clock pin.
The CLKOS3 edge lies 2.083 ns after a CLKOP edge, modulo the 4.167 ns edge
period, and the core edges lie at ``d_clk`` modulo 4.167 ns whichever edge
the CLKDIVF started on. The CLKOS3 edge therefore reaches the flop

::

    s = (2.083 + d_data - d_clk) mod 4.167

after a possible core edge, and the sampler has these margins, with ``u``
for PLL jitter and output skew::

    hold side  = s_min - tH - u
    setup side = 4.167 - s_max - tSU - u

.. list-table:: Strobe sampler figures, run v7 (ns)
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - ``d_data``, CLKOS3 to the first flop
     - 3.138 to 3.420
     - routed v7, minimum and maximum corners
   * - ``d_clk`` as modelled (PLL to bridge 0.150, bridge to sync 0.050,
       sync to the edge buffers 0.200, edge tree 0, divider to DCCA 0.150,
       global network 0)
     - 0.550
     - routed v7
   * - flop setup and hold at ``M``
     - 0, 0.196 to 0.231
     - routed v7
   * - ``u``, PLL jitter and CLKOP to CLKOS3 skew
     - 0.100
     - assumed
   * - ``s``
     - 0.505 to 0.787
     -
   * - hold side, setup side
     - 0.174, 3.280
     -

With nextpnr's clock model the sampler closes, by 0.17 ns on the hold side.
That model leaves out the cell delays of the bridge, the sync, the divider
and the DCCA and the insertion of the edge and global trees. Call their sum
``X``. It adds to ``d_clk``, so with v7's data path the sampler closes only
for ``X`` up to 0.17 ns or from 0.89 to 4.34 ns, and it is centred at
``X = 2.73`` ns. ``X`` is the figure still to be taken. The closed run gives
``d_data`` and the modelled part of ``d_clk`` for its own placement, but not
``X``, because nextpnr models those delays as zero in every run. ``X`` must
come from the data sheet's clock tree figures or from the board, for
example by stepping the CLKOS3 phase with the PLL's dynamic phase inputs
and finding where ``strobe_reference`` moves by a cycle.

Note that in v7 the first flop sits at X71/Y5, 70 columns from the PLL at
X1/Y4, so ``d_data`` is a long general route that changes with every
placement. Its place must be fixed once ``X`` is known. A sampler that
resolves the wrong way moves the strobe by one core cycle against the
reference. ``H`` is measured again, so the latency match holds, but the
wait ``W_I`` grows by a cycle, which the latency table of the lanes notes
shows to cost 8.33 ns of the 400 ns limit and to exceed it with 26 lanes
at ``W_I = 3``.

PHY management
~~~~~~~~~~~~~~

MDC is ``clk_ctrl`` divided by 30 (2 MHz), and MDC and MDIO both leave
``clk_ctrl`` flops in fabric, as the interface describes. The MDIO input is
taken through two flops two ``clk_ctrl`` cycles before MDC rises.

.. list-table:: MDIO budget (ns)
   :header-rows: 1

   * - Item
     - Value
     - Required
     - Source
   * - MDC period, high and low
     - 500, 250, 250
     - 400, 160, 160
     - IEEE 802.3 clause 22.2.2.13
   * - routes from the flops to the MDC and MDIO buffers
     - 0.98 to 1.20, 1.06 to 1.33
     -
     - routed v7
   * - route from the MDIO buffer to the first flop
     - 0.76 to 0.91
     -
     - routed v7
   * - output and input buffers, board flight both ways
     - 2.0 each
     -
     - assumed
   * - MDIO written, setup and hold at the PHY
     - 239.4
     - 10
     - IEEE 802.3 clause 22.3.4
   * - MDIO read, PHY output delay after MDC rises
     - 300
     -
     - IEEE 802.3 clause 22.3.4
   * - MDIO read, setup and hold at our first flop
     - 158.6, 33.3
     - 0
     -

A written bit changes on the falling edge of MDC, 250 ns from each rising
edge, less the skew between the two outputs (0.35 ns of route in v7 and
0.2 ns assumed for the buffers). A read bit is sampled 466.7 ns after the
previous rising edge of MDC. The PHY has 300 ns, and our MDC output, MDIO
input and the board take about 8.1 ns, which leaves 158.6 ns. The bit
cannot change until MDC rises again, 33.3 ns after the sample. The routes of
a closed run differ from v7's by nanoseconds, so these margins stand.

Board reset and LEDs
~~~~~~~~~~~~~~~~~~~~

``board_reset_n`` (LVCMOS33, hysteresis on) reaches both PLL resets and the
reset synchronizers asynchronously, and ``eth_reset_n`` follows it through
general routing (5.3 ns in v7). No clock relation applies, so the budget is
the pulse width alone. The board must hold the reset for the PHY's reset
pulse, assumed to be 10 ms. The PLL's minimum reset pulse is assumed to be
shorter (the data sheet figure was not found). Any pulse that reaches a PLL
reset restarts every domain.

The LEDs show states that change on PLL lock, on a core reset and every
0.559 s (``heartbeat[25]``), so they need no budget. ``led[1]`` and
``led[2]`` are the PLL lock outputs through 9.6 and 4.7 ns of routing.

Table packer
------------

The packer (``tools/packer``) places a link table into slots or rejects it
and names every link it cannot place with the reason. Every placement keeps
the bus rule, the copy-port rules and the read-crossbar triple rule, and the
packer's own checker tests all three before a file is written. Its file
formats are in the interface and its method in its notes. The requirement is
that it places at least 95% of random tables that fit the slot count.

Random tables
~~~~~~~~~~~~~

Random table ``I`` of a family, a lane count and a live set is drawn from
Python's ``random.Random`` seeded with the string ``"FAMILY/LANES/LIVE/I"``
(``full/24/0-17/582``, for example), so ``python3 -m tools.packer random
--seed 582`` rebuilds any table that a measurement lists.

* ``full`` and ``uniform``: the (source, receiver) pairs of all live
  sources and all ten receivers are shuffled and taken in turn. Each link
  gets a tap count drawn from 1 to 8, cut down so that the total does not
  pass the target, and delays drawn from 0 to 1,000. Drawing stops when the
  total reaches the target or at 128 links. The target is ``SLOTS`` for
  ``full`` and is drawn from 1 to ``SLOTS`` for ``uniform``.
* ``per-stream``: one eight-tap link from every live stream, each to a
  receiver drawn from those that have fewer than two links.

Every table drawn this way fits the slot count: at most ``SLOTS`` taps and
128 links, every link legal and every source live. A table that reads one
stream more often than its units allow still counts, and counts as a
failure when it is rejected.

Measured placement rate
~~~~~~~~~~~~~~~~~~~~~~~

The figures below come from ``python3 -m tools.packer measure --count 10000
--jobs 4`` on commit d6e8c03, with the triple rule and the write schedule
above in the packer (``runs/packer_measure``), which placed 120,000 tables
in 1,366 s on four cores of a shared machine. Every placed table passed the
packer's independent checker, with the triple rule and the write cycles.
The pair rule with the row-based schedule (commit feb66d3) gave the same
figure in every case but full tables at 26 lanes with all streams live,
where the triple rule places one table more. Tables whose streams cannot
give a port group the four reads of one copy that its triples need in a
write cycle are rejected before the search, with the cause ``triples``.

.. list-table:: Placed tables out of 10,000 in each case
   :header-rows: 1

   * - Family
     - Lanes
     - Live streams
     - Placed
     - Rejected, by cause
   * - full
     - 24
     - 0 to 17
     - 99.14%
     - reads 83, search 3
   * - full
     - 24
     - 0 to 9
     - 99.99%
     - buses 1
   * - full
     - 26
     - 0 to 17
     - 98.74%
     - reads 123, search 2, triples 1
   * - full
     - 26
     - 0 to 9
     - 100%
     -
   * - uniform
     - 24
     - 0 to 17
     - 99.91%
     - reads 9
   * - uniform
     - 24
     - 0 to 9
     - 100%
     -
   * - uniform
     - 26
     - 0 to 17
     - 99.83%
     - reads 17
   * - uniform
     - 26
     - 0 to 9
     - 100%
     -
   * - per-stream
     - 24 and 26
     - 0 to 17 and 0 to 9
     - 100%
     -

With 18 live streams almost every loss is a table that reads one stream
more than 33 times, for which no placement exists. The five search failures
were each placed with ``--seed 2 --attempts 15000``, in 326 to 11,511
attempts, and the one loss with ten live streams (``full/24/0-9/8305``) has
no placement, because its left receivers need at least 19 row and cycle
pairs of eight lanes and only 18 exist. The table rejected with the cause
``triples`` (``full/26/0-17``) was also placed with the larger budget.

Resources
---------

The estimate below is derived from the widths in each block's notes, next
to the figure measured for that block. Estimates count a LUT4 as one and a
CCU2C as two, with LUT RAM (DPR16X4) listed apart. The out-of-context
figures are TRELLIS_COMB cells after nextpnr packing, which also hold the
LUT RAM (a DPR16X4 takes about four of them).

.. list-table::
   :header-rows: 1

   * - Block
     - Derivation
     - Estimate, LUT
     - Measured
     - Measured by
   * - Lanes (18 receive, 18 transmit, forwarding)
     - receive lane 213, transmit lane 45, top level 1,470
     - 5,130 and 40 DPR16X4
     - 7,638 TRELLIS_COMB
     - ``runs/lane_ooc``, run 17
   * - Read path
     - region stage 8 triples x 9 regions x 24 bits x 4 (6,912), row
       stage 8 triples x 3 rows x 24 bits (576), pick stage 24 lanes x 24
       bits x 2 (1,152), decode and region selects 1,790, delay-line
       addresses 2,160, write selects 2,350, loader and timer 900
     - 15,840 and 404 DPR16X4
     - 15,792 LUT4, 1,023 CCU2C, 430 DPR16X4, 10,024 FF
     - ``make -C tb/read synth`` (``runs/read_ooc``, it13)
   * - Tap path
     - 24 lanes of 350, 10 receivers of 264, 10 noise generators of 323,
       12 row buses of 160, keyframe engine and top level 3,030
     - 19,200 and 617 DPR16X4
     - 23,694 TRELLIS_COMB, 607 DPR16X4
     - ``runs/tap_ooc``, v15
   * - Control registers and host port
     - register file and FIFOs 250, the host port was not estimated
     - 250
     - 299 + 1,792 TRELLIS_COMB
     - ``runs/control_ooc``
   * - Whole design, 24 lanes
     - sum of the blocks
     - 43,874 and 1,061 DPR16X4, without the host port
     - 54,319 LUT sites (64.9%, a DPR16X4 counted as six), 47,083 FF, 138
       DP16KD, 106 MULT18X18D; packed 56,968 TRELLIS_COMB (68.1%)
     - ``make synth`` and ``make pack`` at commit 41b7376
   * - Whole design, 26 lanes
     -
     -
     - 57,767 LUT sites (69.1%), 49,892 FF, 138 DP16KD, 114 MULT18X18D;
       packed 60,474 TRELLIS_COMB (72.3%)
     - ``make pack26`` at commit 41b7376

The read crossbar's figures follow from its widths. Its wires are counted
as sinks of the nets from one stage to the next, which is what the router
has to carry between the EBR rows and the lanes.

.. list-table:: Read crossbar, 24 lanes
   :header-rows: 1

   * - Quantity
     - Pairs, fabric register behind the EBR
     - Triples, DP16KD output register
   * - row channels
     - 36
     - 24
   * - region multiplexers (6-to-1, 24 bits)
     - 108
     - 72
   * - region stage LUT4
     - 10,368
     - 6,912
   * - registers behind the EBR
     - 2,592
     - 0
   * - region registers and their selects
     - 2,592 and 1,296
     - 1,728 and 864
   * - row registers
     - 864
     - 576
   * - sinks of the copy-port nets (108 ports x 24 bits x fan-out)
     - 15,552 (fan-out 6)
     - 10,368 (fan-out 4)
   * - region-to-row nets
     - 2,592
     - 1,728
   * - sinks of the row-to-pick nets
     - 1,728 (two lanes each)
     - 1,728 (three lanes each)

At 26 lanes there are 10 triples, two of them with one lane, and the region
stage grows to 90 multiplexers (8,640 LUT4). Synthesis of the pair
crossbar module with one, two and three lanes (``synth_ecp5 -nowidelut``)
puts the whole triple crossbar at 10,848 LUT4 and 3,632 FF for 24 lanes,
against 14,304 LUT4 and 5,232 FF for pairs, and at 13,002 LUT4 for 26
lanes. The saving (3,456 LUT4) is a little below the region and row rows
of the table, because each region select now combines three lanes' unit and
row terms.

The whole-design figure counts LUT4, two sites per CCU2C and two per
DPR16X4 after synthesis, so it is lower than the sum of the packed
out-of-context figures. The 138 DP16KD are the 108 of the delay lines, 7
of the tap path, 5 of the host port and 18 of the capture buffer, and the
106 MULT18X18D are the 96 tap multipliers and the 10 noise multipliers.
The read path takes 17,799 LUT4, 1,029 CCU2C, 434 DPR16X4 and 11,072 FF at
26 lanes (``make -C tb/read synth LANES=26``). The requirements' table
gives 49,600 LUT (59%). Our design is larger, mainly because the read
crossbar is about 10,800 LUT4 even with its stages shared by lane triples
(about 14,300 with pairs and about 23,000 with a channel per lane), and the
table is not padded or cut to meet it.
