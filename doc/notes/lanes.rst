Lanes
=====

The lanes block sits between the I/O cells and the read path. It has 18
receive lanes (nodes 0 to 9, mesh A imports 10 to 13, mesh B imports 14 to
17) and 18 transmit lanes (nodes 0 to 9, mesh A exports 0 to 3 on lanes 10
to 13, mesh B exports 4 to 7 on lanes 14 to 17). Every lane moves four bits a
``clk_core`` cycle, ``rx_bits[3]`` and ``tx_bits[3]`` first on the line, and
a 24-bit word takes six cycles. The files are ``lanes.v`` (top, registers,
counters, forwarding, latency measurement), ``lane_receive.v`` and
``lane_transmit.v``.

Receive lane
------------

We keep the last 23 bits and append the four new ones, which gives a 27-bit
window. Four of the 24 possible word offsets end in each cycle, one at each
of the new bits, so after six cycles every offset has produced a word. An
offset is named by the cycle of our own modulo-6 counter in which its word
ends and by the bit of ``rx_bits`` that holds its last bit.

Training runs are tracked at all 24 offsets all the time. Each offset keeps
a run length (3 bits) and the last sequence number (4 bits). The four
offsets that end in one cycle share a 28-bit entry, and six entries rotate
through a shift register, so the entry at the head always belongs to the
current cycle. A run is eight SEARCH or READY words with consecutive
sequence numbers. What a run does depends on where it is found:

* at another offset, or at any offset while the lane is not aligned: the
  lane aligns there, and if it was aligned that is also a loss;
* at the current offset of an aligned lane, after at least one data word
  since the last run: a one-cycle ``restarted`` pulse, which reaches
  ``stream_loss`` like a loss, while the lane stays aligned.

When the run that aligns the lane ends in a READY word, the far end is known
to be up, so ``far_seen`` is set at once. Our transmitter then goes straight
to data and sends no READY word in place of data after the relock.

The bits at the current offset leave the window as a 4-bit group with a
group index (0 for ``I[11:8]``, 5 for ``Q[3:0]``). Groups feed mesh
forwarding and a 20-bit shift register, so a whole word is available from
registers in the cycle after its last group. The word is decoded there and
the flags are registered for the word rules, which run one cycle later.
I and ``Q[11:4]`` already sit in the shift register one cycle before that,
so their classes (control, flagged, reserved, the training and MUTE codes)
are registered from the bits on their way in, and only ``Q[3:0]`` is decoded
in the cycle of the word. The training-run check uses the same trick: the
upper 20 bits of every candidate offset are in the history a cycle early, so
their training decode is registered and only the sequence number is compared
in the cycle itself. Both registers hold exactly what the combined decode
would give, so no rule moves by a cycle.
After any change of offset the next six cycles of groups still hold old bits,
so word ends are ignored until six cycles have passed, and the one word
already decoded at the old offset is dropped.

Lane states
~~~~~~~~~~~

A lane is unaligned, provisional or aligned. A provisional lane has found an
offset through requests alone and waits for a training run there or
elsewhere. Quiet data with a small offset in Q can look clean at a wrong
offset for any length of time, so a provisional lane does not capture:
``stream_data`` stays clear, the lane is no forwarding source for the
exports and it takes no part in the latency measurement. Its transmitter
sends SEARCH in place of every word. The far end aligns on that SEARCH run
(if it is unaligned) or notes a request after four SEARCH words (if it is
aligned), and either way answers READY, so we align on a READY run at the
far end's true offset within a few words. A SEARCH run also ends the
provisional state, because two provisional ends both send SEARCH and would
otherwise wait for each other.

Word rules
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - State
     - Word
     - Action
   * - aligned
     - code violation
     - loss, lane unaligned
   * - aligned
     - 64th consecutive word that is all zeros or all ones
     - loss, lane unaligned
   * - aligned
     - training run at another offset
     - loss, aligned at the new offset
   * - aligned
     - flagged data or SEARCH
     - counted, and at the fourth a request is noted. The request is kept
       for 2,048 words counted from the last such word
   * - aligned
     - flagged data
     - counted in FLAG_COUNT
   * - aligned
     - READY, MUTE or data
     - far end known to be up (``far_seen``)
   * - unaligned or provisional
     - violation
     - next offset, counts cleared, provisional state dropped
   * - unaligned or provisional
     - 4,096th clean word at the offset under test
     - provisional if at least four were flagged, otherwise next offset

A loss clears the request count and any noted request. The count also
clears when a noted request expires, and a partial count clears after
4,095 words without a flagged or SEARCH word. That window is wider than the
2,048-word spacing of the search words (below), so a far end whose data
never carries flags still reaches four. A lost lane keeps its offset and
tests it first, so a lane whose cable did not change relocks there. The
word counter (12 bits) is shared: while aligned it counts the words since
the last flagged or SEARCH word, and otherwise the clean words at the offset
under test.

The request count stops a random line from cutting the healthy direction.
At the aligned offset a random word decodes as flagged data or SEARCH with
probability 0.003876 and as a violation with probability 0.012172, so four
requests arrive before the first violation in
``(0.003876 / 0.016048)^4 = 0.34%`` of such events, against 24% with a
single flagged word.

Capture
~~~~~~~

An aligned data word is stored with a flagged I restored (I + 2032 becomes
I). ``stream_word`` is that register, and ``stream_data`` is set while the
lane is aligned and its last word was data. MUTE, training and violations
clear it. ``stream_loss`` collects loss and ``restarted`` pulses from one
strobe to the next.

The arrival cycle is the value of ``phase`` in the cycle where the last bit
of a word is on ``rx_bits``. ``LANE_STATUS`` reports it in [14:12], and the
bit offset in [8:4] is ``4 * arrival + n``, where ``n`` is the position of the
last bit in its group counted from ``rx_bits[3]``.

Pipeline
~~~~~~~~

Cycles are counted from cycle ``t``, where the last bit of a word is on
``rx_bits`` with ``phase = p``.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - t
     - window, training-run update, group selection, classes of I and
       ``Q[11:4]``
   * - t + 1
     - group register (index 5), word decode, found run registered
   * - t + 2
     - ``stream_word`` and ``stream_data`` valid, word flags registered, run
       compared with the current offset
   * - t + 3
     - loss pulse, request count and alignment change from the word rules,
       ``flagged`` pulse
   * - t + 4
     - offset change, loss or ``restarted`` pulse from a training run

The strobe takes the word in the first cycle with ``phase = 0`` at or after
``t + 2``, so the word waits ``(4 - p) mod 6`` cycles.

Transmit lane
-------------

Each transmit lane decides at the first group of every word what to send.
The first three rows apply to exports only. A node lane always has a source.

.. list-table::
   :header-rows: 1

   * - Condition, first match wins
     - Word
   * - export whose source is not aligned (or none is chosen), our receiver not aligned
     - SEARCH
   * - export whose source is not aligned, a request noted and the word phase already set by a source
     - READY
   * - export whose source is not aligned, otherwise
     - MUTE
   * - outputs disabled (CORE_CONTROL bit 0), or one of 16 words after a restart
     - READY if our receiver on the lane is aligned, otherwise SEARCH
   * - receiver aligned, and a request noted or no READY, MUTE or data seen since alignment
     - READY
   * - receiver provisional, or a search word due
     - SEARCH
   * - source has a data word
     - the data word, flagged if our receiver is not aligned and I is 0 to 15
   * - receiver not aligned
     - SEARCH
   * - otherwise
     - MUTE

The choice from the lane state is planned a cycle ahead, so at the first
group only the source word itself decides between data and the fallback.
The other five groups are set up in the cycle before they leave: one
register says whether the source group passes, and a 4-bit register holds
the group that goes out otherwise (the flags of a flagged I, the control
type, the sequence number or zero). A SEARCH word sent at the first group is
taken off the count of search words still due in the next cycle, so the
count never waits for the source word. Every output bit is the same as with
the decision taken in the cycle of each group.
SEARCH and READY carry a 4-bit sequence number that advances with every
training word the lane sends. A restart happens when the word phase of the
source moves, when an export changes source, or when its source realigns.
The 16-word restart count is kept outside the transmit lane, one counter
for all node lanes (they restart together) and one per export.

The export rows keep the far end from training on a word phase that the
source will move. A far receiver aligned at the old phase would decode the
first seven READY words at the new phase, rotated, as data before their run
completes, and a neighbour would play those words. So an export sends no
READY until a source has set its word phase once since configuration, and
from then on it answers requests at that phase. Note that SEARCH is still
sent while our receiver is unaligned, because the far end may need it to
align our import. A far end that aligned on that SEARCH before the source
came up still sees one move, but only at the first bring-up after
configuration.

Search words and runs
~~~~~~~~~~~~~~~~~~~~~

A search word is due when the receiver is not aligned and the lane has sent
no flagged word during a whole period of ``search_tick``. The tick is one
counter for the block that pulses every 2,048 words, so the first search
word follows the last flag by 2,048 to 4,095 words and later ones come every
2,048 words until the receiver aligns. Each lane keeps its own copy of the
tick, which counts alike, so that one register does not reach every lane.
A counter per lane started at the last flag would have given exactly 2,048
for the first one at about 25 LUT a lane. While the
return direction is down and our data avoids 0 to 15, the far end therefore
loses one sample in 2,048 of that output.

One search word does not help when both ends are unaligned and neither
flags, for example with a noise-free tone at both ends. An unaligned
receiver counts only flagged words towards a request lock, and single SEARCH
words never make a training run, so both ends would wait for ever. The lane
therefore counts ticks while its receiver is unaligned, and at every fourth
tick the search word of a quiet period becomes a run of eight SEARCH words
with consecutive sequence numbers. The first run comes 8,192 to 10,239 words
after the receiver lost alignment and then every 8,192 words. An unaligned
far end aligns on the run, and an aligned one notes a request after four of
its words and answers READY. In ``two_tone_relock`` both ends were aligned
again 8,528 words after the cables came back.

The run has a cost when only our direction is down. The far end is still
aligned at our word phase and takes a run after data as a restart, so it
mutes our stream for 1,024 samples every 8,192 words while our receiver
stays unaligned and our data carries no flags.

Node lanes send ``receiver_word`` of their receiver. The tap path saturates
it to plus or minus 2031, so ``I[11:4]`` is never 0x80 or 0x7F there, and the
node lanes only check for 0x00 when the word is loaded. The word is loaded from
``receiver_word`` in the cycle after ``receiver_strobe`` and leaves from
``tx_bits`` one cycle later, so the first group is on ``tx_bits`` two cycles
after ``receiver_strobe``. If ``receiver_strobe`` moves (STROBE_TRIM), the
node lanes restart and send 16 training words at the new phase.

Mesh forwarding
---------------

An export takes the 4-bit groups of its source receive lane through a fixed
pipeline. Every receive lane registers its group, a word-start bit and its
alignment once more (the die crossing stage). A realignment clears that
alignment bit for one cycle, and the export takes the rising edge as a new
source. Each export picks one of its 14 candidates with a one-hot AND-OR
into a register, and holds one group so that it knows ``I[11:4]`` when
``I[11:8]`` leaves. The one-hot select comes from a decode of the written
stream number that all exports share, and a stream that an export may not
carry leaves the select clear.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - t
     - bits on the source ``rx_bits``
   * - t + 1
     - aligned group
   * - t + 2
     - crossing register
   * - t + 3
     - source selection
   * - t + 4
     - held group, word decision
   * - t + 5
     - ``tx_bits``

A bit therefore leaves ``20 + n`` bit times after it arrived, with ``n`` the
bit offset within the group (0 to 3), and an export word ends five cycles
after its source word. Exports keep the source word phase, and while the
source is unaligned they keep counting at the last phase.

When the first two groups show ``I[11:4] = 0x80`` the word is a control word
or a violation, and the export sends MUTE in its place (SEARCH if its own
receiver is not aligned). That way SEARCH and READY never leave their own
lane. A forwarded word is treated like any data word of the export lane:
its I is flagged exactly when it lies in 0 to 15 after a flagged I
(``I[11:4] = 0x7F``) is restored, and the export's own receiver (the import
lane with the same index) is not aligned. The classes of the held group
(0x0, 0x7 and 0x8) are registered, and those of the selected group (0x0 and
0xF) are decoded from its register, so the 14-candidate selection ends in a
register and the word choice sees ``I[11:4]`` through one LUT. The valid
bits of the selected and held groups are also combined a cycle early.

Note that the words of a failing source are forwarded before the source lane
has judged them, because the export cuts through. A stuck or random line at
the source therefore reaches the far receiver as well, which declares its
own loss at about the same word and retrains on the export. Nothing else is
affected, because that import carries the lost stream anyway. When the
source relocks the export sends its 16 READY words and the far receiver
aligns on them. When the new source has the same word phase, the far
receiver stays aligned and the READY run after data mutes that stream for
1,024 samples on the read side.

Registers and counters
----------------------

The host settings start from their configuration values and are kept
through a core reset. The counters clear on a core reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Contents
     - After configuration
   * - 0x0100
     - CORE_CONTROL
     - [0] outputs enabled, [1] automatic latency match
     - 0x2, kept through a core reset
   * - 0x0180 + i
     - LANE_STATUS
     - [0] aligned, [1] request noted, [2] last word training, [3] last word
       MUTE, [8:4] bit offset, [9] provisional, [14:12] arrival cycle
     - read only
   * - 0x01A0 + i
     - LOSS_COUNT
     - losses declared, 16 bits, stops at 65,535, a write clears
     - 0, cleared by a core reset
   * - 0x01C0 + e
     - EXPORT_SOURCE
     - [4:0] stream. A stream the export may not carry reads back as written
       and sends MUTE
     - 31 (none), kept through a core reset
   * - 0x01F0
     - LATENCY_IMPORTS
     - [7:0] imports 0 to 7 (receive lanes 10 to 17) that take part in the
       latency measurement
     - 0xFF, kept through a core reset
   * - 0x0200 + i
     - FLAG_COUNT
     - flagged data words received while aligned, 16 bits, stops at 65,535,
       a write clears
     - 0, cleared by a core reset
   * - 0x0220 + i
     - LANE_DELAY
     - [6:0] DELAYF taps
     - 0, kept through a core reset

LANE_DELAY used to sit at 0x01E0 + i, where its lane 16 would have shared
0x01F0 with LATENCY_IMPORTS, so it moved up behind FLAG_COUNT.

Every LANE_STATUS word is registered twice, once near its lane and once
near the read multiplexer, so a read is an 18-to-1 multiplexer of nearby
registers into ``bus_read_data``. Status therefore shows a lane two cycles
late. A ``restarted`` pulse is not
counted in LOSS_COUNT, because the lane stayed aligned.

A converter that clips at +2047 instead of +2031 sends I of 2032 to 2047 as
data, which we take as flagged words. It shows up as a FLAG_COUNT that keeps
rising on an aligned lane whose far end is aligned too.

The loss and flag counts of a lane share a 32-bit word of a 32 x 32 LUT RAM.
Each lane keeps a pending loss bit and a two-bit pending flag count. A sweep
visits one lane a cycle, reads its word in one cycle, adds the pending counts
with saturation in the next and writes the word back, and a sweep read of the
word being written takes the new value. A lane is visited every 18 cycles
(three words), so two pending bits are enough. A bus write to either register
takes the sweep's cycle to clear its half of the word, and the sweep waits,
so a count can lag by up to three words plus the writes in between. Bus
reads have a read port of their own (a second copy of the RAM), which keeps
the sweep address out of the read timing, and a read in the cycle after a
clearing write already sees the cleared half. A valid bit per lane, cleared
by the core reset, makes a word read as zero until it is first written,
because the RAM itself is not reset.

The sweep keeps its lane twice, as a number for the RAM address and one-hot
for picking the pending counts with an AND-OR. It needs no valid bit of the
lane it reads. A word that the sweep reaches for the first time after a
reset reads as zero either way, because a clearing write before that stores
zeros in both halves (its other half comes from a word that reads as zero).
One flag, set when the first pass ends, therefore replaces an 18-to-1
selection of the valid bits. When the sweep reads the lane that the bus
wrote in the cycle before, its forward compare is taken in the bus cycle.

LANE_DELAY settings are kept in a LUT RAM as well, and one stepper serves all
lanes. A write marks its lane. The stepper takes the lowest marked lane and
moves its DELAYF from the tap it was last sent to (kept in a second LUT RAM)
to the new setting, one tap every fourth cycle with ``delay_direction`` set
for the sign of the difference, so a lane waits at most 17 x 515 cycles
(73 us) behind the others as long as no lane is written again meanwhile.
The lowest marked lane goes first, so a host that keeps writing low lanes
can hold a higher one back. The distance is taken in the cycle after the
start and the first move comes a cycle later, so the direction is steady
before it. A lane written twice before its turn moves once, to the last
value. A host that steps LANE_DELAY across the eye therefore never moves
the sampling point across a bit edge it did not ask for. The chassis timing
fixes the bit phase of each cable, so the host sets the delay once per
installation. We therefore keep the settings through a core reset, like the
unit sources, and the DELAYF taps with them: a reset that swept every DELAYF
up from tap 0 would cross the bit edges below each setting and lose the lane
again after it had relocked. Only a lane that the reset caught in a move has
an unknown tap, so the reset marks it for a reload, which pulses LOADN (the
cell returns to ``DEL_VALUE``, 0) and steps the DELAYF up to its setting. No
start is made during the reset. Both RAMs start at zero from the
configuration, as the DELAYF does, because they have no reset.

``latency_latch`` is a one-cycle pulse in the cycle after a write sets
CORE_CONTROL bit 0 while it was clear. The read path latches the measured H
there when the match is automatic and the measurement valid, or when the host
writes LATENCY_MATCH, and holds it otherwise. After a core reset that ends
with bit 0 set, one more pulse comes in the first cycle in which the
measurement is valid again, so H is measured afresh once the lanes carry
data. A write to CORE_CONTROL before then, or bit 0 clear, cancels that
pulse. Rewriting the value that is already there gives no pulse.

Core reset
----------

A core reset must not disturb the far ends more than a restart of our
receivers needs. Three things are therefore kept through it, starting from
their configuration values: the host settings above, the word counters of
the transmit lanes (``node_index`` and each export's ``export_index``) and
the receive offsets together with the counter ``cycle`` that they refer to.

During the reset every transmit lane finishes the word on the line and then
sends MUTE at its own word phase. A lane that sent zeros instead would give
the far end data words (0, 0) that nobody sent, and one cut short would give
it a stray data word or a violation. The groups that an export forwards keep
coming from the kept offset, so a forwarded word is finished intact.

After the reset the receivers are unaligned, test their old offset first and
send SEARCH, and the far ends answer READY at the same word phase as before.
The first receiver strobe after the reset is that of sample 0, at the old
place of the receiver strobe, so the node lanes need no restart. Only a
STROBE_TRIM written since the last lock moves it, and the node lanes then
restart as for any move of the strobe. The tap
path gives no strobe to the windows before sample 0 (see the tap path
notes). A node lane holds the last receiver word of the old datapath, so
it takes no source (``source_ready`` clear) until that first receiver
strobe, and no word from before the reset goes out again. Each
export sends SEARCH or MUTE until its source aligns, at the phase it had
before, and then 16 READY without a move. The outputs come back by
themselves because CORE_CONTROL and EXPORT_SOURCE are kept. The
``core_reset`` case of the testbench checks this from the far side: no word
that was not sent, no loss and no realignment, one latch pulse, and every
stream bit-exact afterwards.

Every transmit lane leaves a reset with ``fresh`` set. While it is set the
lane sends SEARCH in place of data, also with the outputs enabled, so the far
end gets a training run at once even if it lost us during the reset and
now sends flagged data. ``fresh`` clears when our receiver aligns or after
32 SEARCH words, whichever comes first, so a far end that hears us while our
own receive direction is down gets data again after 1.6 us.

The board reset and a main PLL that loses lock stop ``clk_core`` before the
core reset can reach the lanes, which take it on ``clk_core`` edges two or
three edges after the clock runs again. ``line_hold`` comes from a
synchronizer of its own in ``clock_reset``, asserted by the start sequencer's
reset without a clock edge and released on the third ``clk_core`` edge after
the sequencer leaves reset, which is before the core reset falls. It sets
every transmitter's mode to MUTE, clears its plan, its ``fresh`` state and
the node lanes' ``source_ready``. The two groups already registered in
``tx_bits`` and ``prepared`` can still go out after the restart, and every
group after them comes from a MUTE word (the tail of the word that the stop
cut, then whole MUTE words), never from the old state. The stop itself
moves our word phase against the line by the number of cycles lost, so a
far end that stayed aligned through a short stop decodes our MUTE and
SEARCH words at its old offset until our training run realigns it (review
C49, open).

Loss detection on a random line
-------------------------------

A random-toggling line (every bit independent and fair) gives a code
violation at any offset with probability 204,206 / 2^24 = 0.012172 a word,
counted over all 2^24 words with the lane's own decode. The stuck rule and a
training run at another offset are negligible on such a line (2^-23 and about
2^-20 a word, with 64 and 8 words in a row needed). The lane loses on the
first violation, so the number of words to loss is geometric.
``tb/lane/loss_chain.py`` computes the figures and checks them against
400,000 simulated lines of random words through the same decode.

.. list-table::
   :header-rows: 1

   * - Words after the line goes random
     - Probability of no loss yet
   * - 100 (5 us)
     - 0.294
   * - 200 (10 us)
     - 0.0864
   * - 500 (25 us)
     - 0.0022
   * - 1,000 (50 us)
     - 4.8 x 10^-6

The mean time to loss is 1 / 0.012172 = 82.2 words (4.1 us). Note that
``(1 - 0.012172)^1000`` is 4.80 x 10^-6 (its natural logarithm is -12.246), so the
specification's 4.9 x 10^-6 is slightly high. The earlier rule of two
violations within 256 words gave 4.55 x 10^-4 and a mean of 168 words. The
loss pulse reaches ``stream_loss`` three cycles after the word is decoded,
and the read path mutes from the window of that word's own sample, which
adds less than one word.

Data within plus or minus 2031 at the aligned offset never gives a violation,
because every reserved code has a magnitude of 2,032 or more. It never counts
as stuck unless the converter sends 64 words of (0, 0) or (-1, -1), which its
noise rules out. A false training run would need eight words at one other
offset that each decode as training with consecutive sequence numbers, which
the specification shows constant data cannot produce. In the testbench
40,000 samples of full-scale data on 28 streams gave no loss.

Latency
-------

Cell and cable figures
~~~~~~~~~~~~~~~~~~~~~~

From the cell models in ``tb/ecp5``: a bit is on ``rx_bits`` in the cycle
after the one in which it was sampled at the pin (4 bit times), and the first
bit on ``tx_bits`` leaves the pin 1.5 cycles after that cycle starts (6 bit
times). The mesh cable is 2 m, about 10 ns or 1.2 cycles (assumed), and every
converter starts its words within plus or minus 2 ns of the chassis reference
(assumed), so two converters differ by at most 4 ns, less than one cycle.

Forward pipeline of the neighbour
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the neighbour's input pin to its export pin a bit takes 4 + 20 + n + 6 =
30 to 33 bit times (7.5 to 8.25 cycles). An export word ends 5 cycles after
its source word on ``rx_bits``.

Arrival window of imports
~~~~~~~~~~~~~~~~~~~~~~~~~

Take a local word and the import word that left a converter at the same
chassis instant. Let ``t_L`` and ``t_I`` be the cycles where their last bits
are on our ``rx_bits``. The neighbour's source word ends on its ``rx_bits``
within one cycle of ``t_L``. Its export word ends on the neighbour's
``tx_bits`` 5 cycles later, with the last bit leaving the pin 2.25 cycles
after that cycle starts. The cable adds 1.2 cycles, so the last bit is
sampled 3.45 cycles after that cycle start and reaches our ``rx_bits`` in
the cycle after the sampling cycle. Hence

    Δ = t_I - t_L = 9 + (difference of the two converters, -1 to +1) = 8 to 10 cycles.

A cable between 9 and 11 ns keeps the 3.45 between 3.33 and 3.57, so it does
not move Δ. The window is less than six cycles wide, so the arrival cycles of
the two words, taken modulo 6, fix Δ. The RTL takes Δ in 8 to 13 (parameter
``ARRIVAL_SPREAD_START = 8``), which leaves three cycles of margin for cell
figures that differ from the models.

Rule for H
~~~~~~~~~~

A word that arrives with ``phase = p`` waits ``W(p) = (4 - p) mod 6`` cycles
for its strobe. The import is taken ``Δ + W(p_I) - W(p_L)`` cycles after the
local word, which is always a multiple of six, so

    H = (Δ + W(p_I) - W(p_L)) / 6,   Δ = 8 + ((p_I - p_L - 8) mod 6).

``p_L`` is the arrival cycle of the lowest node lane that is aligned and
carrying data, and ``p_I`` that of every aligned import carrying data whose
bit in LATENCY_IMPORTS is set. With Δ from 8 to 10 the sum lies between 3 and
15, so H is always 1 or 2.
``latency_measured_valid`` is set when a local lane and at least one import
qualify and all imports give the same H. Imports that straddle a strobe
(some need H = 1, some H = 2) clear it, and the host must move STROBE_TRIM.
A transit stream forwarded by the neighbour arrives a hop later (16 to 20
cycles after the local words) and folds into the window as a wrong H, so the
host leaves such imports out of LATENCY_IMPORTS.

Example: local words arrive with ``p_L = 1`` (wait 3) and imports with
``p_I = 4`` (wait 0). Then Δ = 8 + ((3 - 8) mod 6) = 9 and H = (9 + 0 - 3) / 6
= 1. The import is captured one sample after the local word.

Pin-to-pin latency
~~~~~~~~~~~~~~~~~~

The read path reads window cycle ``j`` of sample ``n`` at the EBR in phase
``2 + j`` and presents ``lane_sample`` in phase ``j`` of the next period, and
the tap path has the receiver word ready 12 cycles after window cycle 5
reaches it with 24 lanes and 13 with 26 (one more bus level), both from
their own notes. Cycles run from the first bit of a zero-delay tap's input
word at the pin to the first bit of the output word at our output pin.

.. list-table::
   :header-rows: 1

   * - Stage
     - Local (cycles)
     - One hop (cycles)
   * - Neighbour: pin to ``rx_bits``, word complete (6 to 6.75)
     -
     - 6.75
   * - Neighbour forward, export pin, cable, our ``rx_bits`` (Δ = 9 on the local word)
     -
     - 9
   * - Our pin to ``rx_bits``, word complete (6 to 6.75)
     - 6.75
     -
   * - Alignment and capture to ``stream_word``
     - 2
     - 2
   * - Wait for the strobe, W
     - W_L
     - W_I
   * - Latency match
     - 6H
     - 0
   * - Delay-line write (phase 0 or 1) and read, window cycles 0 to 5 at phases 2 to 7
     - 11
     - 11
   * - Read crossbar (two stages, included above in the read path's figure)
     - 0
     - 0
   * - Tap path to ``receiver_strobe``, ``T`` (12 with 24 lanes, 13 with 26)
     - T
     - T
   * - Node transmit gearing to ``tx_bits``
     - 2
     - 2
   * - ``tx_bits`` to the first bit at the pin
     - 1.5
     - 1.5
   * - Total
     - 23.25 + T + W_L + 6H
     - 32.25 + T + W_I

The two columns are equal because 6H = 9 + W_I - W_L. With STROBE_TRIM set
so that the latest import arrives at ``p_I = 4`` (no wait), the other imports
of that neighbour wait at most one cycle (converter spread), and the core
clock's two possible phases after a restart add one more. So W_I is at most
2. The specification's limit is 400 ns, 48 cycles.

.. list-table::
   :header-rows: 1

   * - W_I
     - 24 lanes, cycles (ns)
     - 26 lanes, cycles (ns)
   * - 0
     - 44.25 (368.8)
     - 45.25 (377.1)
   * - 2
     - 46.25 (385.4)
     - 47.25 (393.8)
   * - 3
     - 47.25 (393.8)
     - 48.25 (402.1), over the limit
   * - 4
     - 48.25 (402.1), over the limit
     - 49.25 (410.4), over the limit

The trim must therefore be set from the measured arrival cycles after
installation, and the 26-lane upgrade leaves 6 ns at W_I = 2. Every cycle
added to the read or tap path comes out of this margin.

Resources
---------

Estimates from the widths, against the out-of-context synthesis
(``synth_ecp5 -nowidelut`` with the hierarchy kept, a CCU2C counted as two
LUTs). A DPR16X4 takes six LUT sites once packed, four LUTs in DPRAM mode
and two for the write port.

.. list-table::
   :header-rows: 1

   * - Part
     - Estimate, LUT
     - Measured, LUT
     - FF
   * - Receive lane: four training decoders (20 each), found run handling (20), group and word selection (20), word decode (25), counters and word rules (60), capture (8)
     - 213
     - 252
     - 272
   * - Transmit lane: word plan and choice (10), group multiplexers and rewrite (25), sequence (6), search word (4)
     - 45
     - 68
     - 29
   * - Exports: 8 x 6 bits x 14-input AND-OR (10 LUT a bit), shared one-hot decode (27), group classes (32)
     - 540
     -
     -
   * - Register reads: LANE_STATUS 10 bits x 18-to-1 (17 LUT a bit), the rest 60
     - 230
     -
     -
   * - Loss and flag counters: LUT RAM with a sweep port and a bus port (32 DPR16X4), two 17-bit adders, saturation and clear (70), pending counts (72), pending select (51)
     - 200 and 32 DPR16X4
     -
     -
   * - Delay stepper: LUT RAM with two read ports (8 DPR16X4), priority pick (45), pulses (36), count (20)
     - 100 and 8 DPR16X4
     -
     -
   * - Node lanes: 10 x 4 bits x 6-to-1 (5 LUT a bit), shared restart count, I[11:4] = 0 flags
     - 230
     -
     -
   * - Latency rule, search tick, control
     - 150
     -
     -
   * - Top level together
     - 1,470 and 40 DPR16X4
     - 1,950 and 40 DPR16X4
     - 1,490
   * - Whole block (18 of each lane)
     - 5,130 and 40 DPR16X4
     - 7,710 and 40 DPR16X4
     - 6,908

The measured column is the RTL of run 26 in ``runs/lane_ooc``. The block
uses no EBR and no multiplier. After placement it takes 7,815 TRELLIS_COMB
(the LUT RAM included), 315 over the requirements' 7,500 for node lanes and
mesh ports together. The run after a reset and the DELAYF position RAM bring
it to 8,606 at commit 41b7376 (``runs/transmit_reset_layout``). The search runs added about 16 LUT to each transmit
lane (a 3-bit tick count and a 4-bit search count). Taking the word
decisions a cycle ahead (runs 19 to 27) added 173 TRELLIS_COMB to the 7,642
of run 17. With the hierarchy kept the block grew by only 48 LUT (7,662 to
7,710). The transmit lanes gained 4 LUT each for the prepared groups and the
delayed search count, the receive lanes 3 each, and the top level lost 78
with the one-hot sweep and the plain read multiplexer. The rest is the price
of shallower logic in the flattened synthesis, which maps for the depth of
the deepest path and recovers area below it, so removing the deep word
choices leaves it less room. The top level is about 500 LUT over its
estimate, which we have not broken down further. The savings came from the
exports (one-hot select, one bit fewer a candidate), the counters (a LUT RAM
and a sweep in place of 18 16-bit counters, which also let FLAG_COUNT in),
the delay stepper (one for all lanes) and the transmit lane (word classes
computed where the word is loaded). The receive lane is now the bulk, 4,536 LUT for
18 lanes, and most of it is the training decoders that watch all 24 offsets.

Testbench
---------

``make -C tb/lane`` builds a Verilator model into ``build/lane`` and runs
``lanes_tb.cpp``. Two ``lanes`` instances face each other: node lane ``k`` of
one side feeds node lane ``k`` of the other, and mesh A of each side faces
mesh B of the other. The links are bit queues whose length stands for the
cells and the cable (10 bits of cells plus 5 bits of mesh cable), and each
side's receiver words are a per-sample hash, so every captured word can be
checked against the word that was sent and the sample it belongs to. A link
can also carry the raw receiver words of its side without the lane
protocol, as a converter that ignores our requests would. Every case starts
from two fresh models, which stands for a new configuration, because the
host settings now survive the reset.

.. list-table::
   :header-rows: 1

   * - Case
     - What it shows
   * - bring_up
     - both ends together, each end first while the other is held in reset
   * - one_direction
     - our receiver lost, our node and export data reach the far end
       bit-exact for 6,000 samples with flags restored, then relock
   * - shorter_cable
     - the cable into the far node is pulled for 2,500 words and replaced by
       one 4 bits shorter, with quiet data. The import retrains on the
       export's READY run and every stream is bit-exact at the new phase
   * - search_to_mute
     - a node's SEARCH forwarded on an export reaches us as MUTE
   * - loss
     - five random lines and a stuck line muted (random within 1,000 words,
       stuck within 70), then relock
   * - full_scale
     - plus or minus 2031 data on every stream for 40,000 samples, no loss
   * - latency
     - 16 cable and strobe settings. The measured H equals the sample offset
       seen by the testbench, or the measurement is invalid when the
       imports straddle a strobe
   * - request_bring_up
     - both directions of a node lane lost and restored on shorter cables
       while the outputs are on, found again through requests alone
   * - tone_relock
     - our output is an fs/4 tone that never has I in 0 to 15 and the far
       end sends full-scale data. Our receive cable is replaced, and only
       the search words bring the lane back. The far end loses one word in
       2,048 of our output and nothing else
   * - quiet_request
     - request_bring_up with I noise of 1 LSB and Q at -3 LSB at both ends.
       No data word from a wrong offset is played, and random data
       afterwards shows both ends at the right offset
   * - random_other_direction
     - 300 events (30 seeds on 10 node lanes) in which our input turns
       random. The other direction must stay bit-exact in 98% of events
       (0.34% are expected to lose words to READY), and every line is lost
       within 1,000 words
   * - equal_phase_reroute
     - an export moves between two sources whose words arrive in the same
       cycle. The far import stays aligned and its stream is muted exactly
       once, then carries the new source bit-exact
   * - latency_mask
     - imports that disagree are left out through LATENCY_IMPORTS until the
       measurement is valid, no import gives no measurement, and
       ``latency_latch`` pulses once per enable
   * - clip_2047
     - a converter that clips at +2047. FLAG_COUNT of that lane matches the
       clipped words sent (within three), other lanes read zero, and writes
       clear FLAG_COUNT and LOSS_COUNT
   * - delay_steps
     - LANE_DELAY writes to two lanes back to back, then single writes up
       and down. Each DELAYF moves by the difference of the settings in its
       direction without a load, and the values read back. A core reset with
       the stepper idle loads and moves no DELAYF. A core reset 200 cycles
       into a move of lane 3 from tap 20 to 120 loads lane 3 and steps it up
       from tap 0 to 120, and no other lane sees a load or a move
   * - core_reset
     - one side takes a core reset of 60 cycles in mid-traffic. CORE_CONTROL
       and EXPORT_SOURCE read back unchanged, the far side sees no data word
       that was not sent and counts no loss, H is latched once, and every
       stream is bit-exact afterwards without a register write
   * - two_tone_relock
     - both directions of a node lane come back on shorter cables while both
       ends send a tone, so neither end flags. Both ends must align again
       and every stream must be bit-exact afterwards
   * - delay_walk
     - each link places its DELAYF tap against the far end's bit edges, half
       a bit (42 taps) from the sampling edge at tap 0, with 4 taps either
       side of an edge taking a random bit. LANE_DELAY of node lane 4 and
       import 12 walks from 50 to 60 and back to 50 one tap every 200 samples
       of full-scale data, then goes to 55. LOSS_COUNT stays 0 and both
       streams stay bit-exact and unmuted
   * - delay_reset
     - the delay_walk geometry with LANE_DELAY at 50 and full-scale data,
       and a core reset of 60 cycles in mid-traffic. Node lane 4 and import
       12 relock with LOSS_COUNT 0 and no wrong data word, no DELAYF is
       loaded or moved, and every stream is bit-exact afterwards

The loss case saw detection after 7 to 52 words and the stuck line after
66 words. The tone_relock lane relocked 6,510 words after its cable came
back. In random_other_direction 2 events of 300 disturbed the healthy
direction, as expected from the 0.34% above: one lost a single word to READY,
and in the other 22 READY words went out before the first violation, so the
far end also saw a READY run after data and muted that stream.

``make -C tb/lane broken`` runs every case with one input broken (an
inverted link, a cable swapped without a gap, the outputs left on, a line
left normal, reserved codes, an out-of-range cable, a link left stuck, an
unmasked import set, a lane that does not clip, a wrong delay, zeros on the
mesh links during the core reset, a bit edge inside the delay walk, a DELAYF
stepped up from tap 0 after a core reset) and requires
each to fail. ``make -C tb/lane`` also runs ``lanes_xcheck.v`` in Icarus,
which checks for 200 cycles after reset that no control output is unknown
while the lines and receiver words are unknown, and ``loss_chain.py``.

``make -C tb/lane mutants`` builds twelve copies of the RTL with one planted
fault each and requires the named case to catch it.

.. list-table::
   :header-rows: 1

   * - Fault
     - Caught by
   * - no READY run after an export restart
     - equal_phase_reroute
   * - flagged I not restored at capture
     - one_direction
   * - control words forwarded as data
     - search_to_mute
   * - no search word when data carries no flags
     - tone_relock
   * - request lock taken as aligned, not provisional
     - quiet_request
   * - request noted at the first flagged word
     - random_other_direction
   * - no mute on training after data at the current offset
     - equal_phase_reroute
   * - LATENCY_IMPORTS ignored
     - latency_mask
   * - flagged words not counted
     - clip_2047
   * - a single SEARCH word in place of the run of eight
     - two_tone_relock
   * - transmit lanes send zeros during a core reset
     - core_reset
   * - no latch pulse after a core reset
     - core_reset
