Tap path
========

The tap path (``rtl/tap/``) turns the window that the read path presents into
the ten receiver words. Each of the ``LANES`` tap lanes serves six slots, one
per window cycle. In every cycle a lane multiplies its sample by the gain of
that cycle's slot, shifts the product into the sum format and puts it on the
left or right bus of its DSP row, with its rounding bit still attached. Each
bus is a pipelined adder tree over the lanes of the row, and its adders take
the rounding bits as carries. A receiver adds the buses tagged with its
number from all three rows over the six window cycles, adds its own noise,
rounds and saturates. The keyframe engine holds the staged gains and the queue, takes
the decision for every boundary 256 samples ahead, and writes each slot's
next ramp into the lanes before the boundary arrives.

.. list-table:: Modules
   :header-rows: 1

   * - Module
     - Contents
   * - ``tap_path``
     - window state, slot entries and bus tags, receiver masks, noise
       settings, register reads
   * - ``tap_lane``
     - accumulator ring, ramp RAMs, gain select, four multipliers, combine,
       shift, bus select
   * - ``registered_multiplier`` (in ``tap_lane.v``)
     - MULT18X18D at a fixed site with its output register, and its input
       registers in the lanes
   * - ``register_copy`` (in ``tap_lane.v``)
     - register copy that synthesis keeps, for LUT RAM read addresses, the
       copies per DSP row and the receivers' restart
   * - ``row_bus``
     - pipelined adder tree, one level a cycle, rounding bits as carries, a
       ninth input in the top adder
   * - ``receiver_sum``
     - bus selection, accumulation, rounding, saturation and its counter
   * - ``select_adder`` (in ``receiver_sum.v``)
     - accumulator adder with the restart multiplexer inside its carry cells
   * - ``noise_generator``
     - xorshift64, byte sums, one multiplier for I then Q
   * - ``keyframe_engine``
     - gain ring, queue, decision, ramp precompute, counters

Slot state
----------

Each slot has an accumulator ``acc`` (2 x 34 bits) and a ramp. The ramp has
two banks of six entries in LUT RAM, each holding the ramp start ``a``
(2 x 18 bits), the slope (2 x 25 bits) and the shift (4 bits), in three RAMs
of their own. One bank plays the current ramp while the keyframe engine
writes the other. In the boundary window the lane reads the new bank, uses
the start as the gain and keeps ``start << 16 + slope`` as the accumulator,
so the boundary sample gets ``acc(0) >> 16`` and the next one
``acc(1) >> 16``, exactly as the specification's ramp. Every boundary stages
every slot, whether it applies a keyframe, holds or commits, so the banks
simply alternate.

The accumulators are not addressed at all. The gain stage registers the
accumulator of the slot in hand (or the staged start in a boundary window),
and the input registers of the multipliers take its top 18 bits in
parallel. One cycle later the adder adds the slope, and the sum moves
through five more registers, one a cycle. It reaches the end of that ring
six cycles after its own read, which is exactly when the lane reads the same
slot again. For example, the sum for window cycle 2 of sample ``n`` is at
the ring's output in window cycle 2 of sample ``n + 1``. The ring therefore
needs no read multiplexer and no address, and it takes 340 flip-flops where
the accumulator RAM took 17 DPR16X4.

This holds only while ``lane_cycle`` runs 0 to 5 without a gap. The sample
timer's phase restarts at a core reset and jumps once when the reference
sets it after the reset, and ``lane_cycle`` follows the phase six cycles
later. The same reset clears ``window_live``, and the first boundary window
is that of sample 2,000, more than 2,000 samples after the phase was set.
The boundary window takes every slot from the staged start and never reads
the ring, so whatever the ring held before is gone when it is next read. An
accumulator RAM and the ring therefore give the same outputs in every case
that can occur. A restart while the gains are live would pair each slot with
another slot's accumulator until the next boundary, but the sample timer
only sets its phase once after a reset. A random co-simulation of the two
lanes outside the project, with core resets of 1 to 40 cycles each followed
by a phase jump, found every output equal over 15 million cycles, and one
restart planted while the gains were live made it fail.

The path from the read address through a LUT RAM and the sample pre-shift
into a multiplier input is the longest of the lane, so every ramp RAM has
its own copy of the window cycle as read address, and the shift and start
RAMs their own bank bit. Each copy is a ``register_copy``, a module whose
hierarchy is kept. Yosys otherwise moves a plain address register into the
LUT RAM's read port, builds it anew behind the port and merges the new
registers of all lanes. Before this, one flip-flop per address bit drove
431 LUT RAMs in all 24 lanes.

Before the first boundary after a core reset the gains are zero. The ramp
RAMs and the ring are not cleared, and ``window_live`` resets the gain
register and the multipliers' gain registers until the first boundary
window.

The ramp RAMs stay in LUT RAM, because the keyframe engine writes them one
slot at a time, at any point of the rotation. In flip-flops each of the 90
bits of a ramp entry would need a read multiplexer of 12 inputs, about eight
LUT4, where the 23 DPR16X4 of a lane take 138 LUT places. A ring that takes
such writes needs a load multiplexer on every bit instead.

The exact value that a slot reaches at the next boundary (its target) is kept
centrally in an EBR table, because the lanes only need it when the next ramp
is computed. A flag marks the table as zero after a reset.

Products and sums
-----------------

The four products ``xr * mr``, ``xi * mi``, ``xr * mi`` and ``xi * mr`` are
multiplies in MULT18X18D with their input and output registers on. The
rounding ``(re + 2^(9+s)) >> (10+s)`` equals ``(re >> (10+s)) + b``, where
``b`` is bit ``9 + s`` of ``re``. The lane therefore only shifts by ``9 + s``
and sends the 22-bit result, whose lowest bit is ``b``. For example
``re = -32768`` (sample -1, gain 0.5) at ``s = 0`` gives ``-64``, so the
product is ``-32`` with ``b = 0``, the same as ``(-32768 + 512) >> 10``.

The multipliers take the sample shifted left by ``3 - (s mod 4)`` (15 bits),
which is exact, so the combined parts are 34 bits and the shift after them is
``12 + 4 floor(s / 4)``. The fabric shifter then has two levels instead of
four. For ``s = 6`` the sample is doubled and bits 33:12 of the combined part
are shifted right by 4, which gives ``re >> 15`` with its rounding bit (bit
15 of ``re``) at the bottom.

Every adder of a row bus adds its first operand's rounding bit as carry in
and passes the second operand's bit up beside its sum, so the top of each bus
carries one bit that is still owed. The receiver adds the three bits of its
rows as the carries of its own three adders. No product is rounded twice and
no rounding adder is left in the lanes. A product fits 21 bits (at most 2^19
in magnitude), an 8-lane and a 9-lane bus 24 bits (9 x 2^19 is below 2^23),
and the receiver accumulator is 28 bits.

A row of nine lanes (rows 0 and 1 at 26 lanes) has one input more than the
three-level tree has leaves. The ninth product is delayed by two registers
and added in the top adder, so the bus still has three levels and the tap
path takes as many cycles as with 24 lanes. The top adder first forms the
parity and majority words of its three operands, then adds them in one carry
chain. The free lowest place of the shifted majority word takes the first
operand's rounding bit and the chain's carry in takes the ninth product's,
so that adder absorbs two bits and passes the second operand's bit up as
usual.

The noise generator adds the output rounding constant in its own rounding
step, ``((zn >> (9 + ns)) + 65) >> 1``, which equals the noise plus 32. The
receiver accumulator starts each sample at that word, so after the last
window cycle it holds ``sum + noise + 32`` and the output is bits 27:6,
limited to plus or minus 2031. The noise stays within plus or minus 65,280
(``|z| <= 510``, ``|nm| <= 2^17``), so the 19-bit noise word has room to
spare.

Noise
-----

Each generator steps once a sample, requested in window cycle 2 of the tap
path's own pipeline, from the window of sample 0 on, so noise for sample
``n`` comes from ``n + 1`` steps after the reset. A seed is loaded in the
cycle of the request and the step follows one cycle later. The load and the
reset then share one multiplexer behind the XOR network instead of one in
front of it and one behind it. The one multiplier scales I in one cycle and
Q in the next. Its input register loads every cycle, the I sum after a step
and the Q sum otherwise, because an enable from the control did not reach
the fixed multiplier site in time. The shift by ``ns`` is split around the
register behind the product: whole nibbles before it, the rest in front of
the rounding adder. The level loads only with a step, so it cannot change
between the two.

``z`` is the sum of the four int8 bytes plus 2, and the 2 goes in as 1 in
each half of the byte-sum tree. Each generator's level in use, the NOISE_LEVEL
register and its read copy start at ``nm = 443``, ``ns = 0`` (1.0 output LSB
rms) and are kept over a core reset. For example, after a reload of receiver
0's default seed at level ``(65536, 0)`` the next output word is
``z = (-6, 30)``, the byte sums ``(-8, 28)`` of the first state plus 2.

The noise word is held from the cycle after its rounding until the next
sample's rounding. Q is ready in exactly the cycle in which the receiver
starts its accumulator with it (``T2 + 8``, where ``T2`` is window cycle 2),
with 24 and with 26 lanes. A request in window cycle 3 fails the testbench,
so a stage added to the noise path must move the request earlier still.

Register timing
---------------

A register write made while ``sample_index`` is ``m`` corresponds to a model
call before sample ``m + 1``. NOISE_LEVEL and a seed load (SEED_HIGH) take
effect from output sample ``m + 1``. The tap path compares the low four bits
of the window's sample number with those of ``m``, so the rule holds for any
read path latency below eight samples.

A SHADOW_SLOT write reaches the bus tags and TABLE_ERROR bit 2 four cycles
after the write. A read of TABLE_ERROR or COMMIT issued in the three cycles
after a SHADOW_SLOT write does not see that write yet. The lanes take the
slot's bus and new flag one cycle after the tags, each from its own register
copy of the entry.

A saturation event reaches SATURATION_COUNT one cycle after the word that
saturated. The event is registered beside the word, and a count clear in
the cycle of the event drops it, as it did before the register.

Keyframes
---------

Staging and queue
~~~~~~~~~~~~~~~~~

The gains live in a ring of eight buffers of 256 slots in EBR (real part with
the shift, 22 bits, and imaginary part, 18 bits). The staging buffer is the
buffer after the newest pushed one. A push freezes the staging buffer as the
queue tail and moves staging to the next buffer, and a copy engine then
carries every slot of the pushed buffer into the new staging buffer at three
cycles a slot, skipping slots that the host has written since the push. The
staged gains therefore behave like ordinary registers that keep their value
across a push.

A slot counts as written since the push when its stamp (one bit per slot and
part, in LUT RAM) equals the parity of the accepted pushes. Host writes and
the copy both set the stamp to the current parity, and the copy visits every
slot after each push. A stamp is thus never more than one push old and the
stamps never need a clear. For example a slot written before push 3 holds
parity 0, the copy after push 3 finds it different from 1 and copies it,
while a write after push 3 sets 1 and makes the copy skip the slot.

A push is refused (and KEYFRAME_STATUS bit 8 set) when four keyframes are
queued or while the copy of the previous push is still running, which is
``3 x SLOTS`` cycles (3.6 us for 144 slots). The model has no such window,
so the host must leave 4 us between pushes. The queue length counts an
accepted push at once, and the entry itself is written one cycle later, so
the 200 queue flip-flops do not hang on the acceptance.

Decision
~~~~~~~~

The decision for boundary ``B = 2000 b`` is taken from a snapshot at the
strobe of sample ``B - 256``. The snapshot holds the queue length, the armed
flag, both generations and the commit condition (``shadow_filled``, not
``shadow_error`` and TABLE_ERROR bit 2 of the shadow bank clear). A write
landing in that cycle or later counts for the next boundary. The compare of
``sample_index`` with the decision sample is registered, so the snapshot is
loaded one cycle after the strobe, from copies of those values that every
cycle takes. It holds exactly what it held in the strobe cycle.

The walk over the queue then runs as a pipeline of five cycles. The first
two compare every queue place with the boundary and the snapshot, with the
boundary equality split into bytes, the third puts the places in queue
order from the head, marking those beyond the snapshot's length as the end,
and the fourth picks the first entry that is not stale. The fifth registers
the outcome: the entry numbered ``b`` commits (armed, shadow generation,
condition met), is blocked (armed, shadow generation, condition not met),
applies (active generation) or is a mismatch, and any other stop of the
walk is a hold. The outcome is registered in the sixth cycle after the
strobe. The ramp precompute starts right after and takes ``SLOTS + 10``
cycles. Removal from the queue and all counting wait for the boundary
itself, and a commit then swaps the banks, copies the shadow generation
into the active one and disarms. ``commit_next`` is set with the decision
and cleared one cycle after ``boundary_ahead``.

Boundary 0 has no decision. The first boundary after a core reset is
boundary 1 at sample 2,000.

Ramp precompute
~~~~~~~~~~~~~~~

One slot a cycle goes through ten stages: read the target and the keyframe
gain, register them (the block RAM outputs arrive late in their cycle), mask
them, drops to the shared shift ``sr = min(s0, s1)``, both ends at ``sr``,
difference and choice of the start, magnitude, ``|d| * 33554`` as
``(|d| << 15) + (|d| << 9)`` plus ``(|d| << 8) + (|d| << 4) + (|d| << 1)``,
their sum, and the slope with its sign. The precompute has hundreds of
samples to spare, so every stage is kept short. The result goes to the
lane's idle ramp bank as (start, slope, shift), through one register copy
per DSP row, and each lane writes it with its own write enable and address
registers, loaded a cycle ahead from the row copy:

.. list-table::
   :header-rows: 1

   * - Outcome
     - Start, slope, shift
     - Target afterwards
   * - hold, mismatch, blocked
     - target, 0, target shift
     - unchanged
   * - apply, or commit of a slot without the new flag
     - ``a``, slope, ``sr``
     - keyframe gain
   * - commit of a slot with the new flag
     - keyframe gain, 0, keyframe shift
     - keyframe gain

Slots at or beyond the keyframe's count get the gain (0, 0, 0). The new flag
is taken from the shadow bank even on a disabled slot. Its query takes three
cycles: the window cycle in every lane, the lane within its group of eight,
then the group.

Tables and bus tags
-------------------

SHADOW_SLOT and TABLE_CLEAR writes are snooped. For each bank the tap path
keeps, per slot, whether the product goes left, right or nowhere and the new
flag (in the lanes), and per DSP row, side and window cycle the receiver
tag. An entry takes a bus only when it is enabled and every field is in
range. An entry whose receiver differs from the tag already on its bus sets
TABLE_ERROR bit 2 of the shadow bank.

The slot's window cycle comes from a table in LUTs, its row from two
compares of the slot number a cycle later, and its lane from a second table
in that cycle. The tag's receiver number sits in LUT RAM, one 16-entry RAM
per row and side read at ``{bank, window cycle}`` (a second copy serves the
receivers' masks). Its valid bit is a flip-flop, so that TABLE_CLEAR still
takes one cycle. In its first cycle the lookup compares the entry's receiver
with the tag of its place in all six groups, reading the valid bits of the
shadow bank from a register copy that is one cycle behind. In the second it
decodes the tag write of each group from that group's compare and writes the
tag, and the pick among the groups only sets the error bit. An entry that
follows its predecessor directly has read the tags one cycle too early, so a
tag written or cleared by the predecessor is forwarded from compares made
while the predecessor was in its second cycle. A write or clear two entries
back is already in the copy. The copy also lags a commit by one cycle, which
the rule that the host must not write the shadow table around a commit
covers.
TABLE_ERROR bit 2 is cleared only by TABLE_CLEAR, and a TABLE_ERROR write
leaves it as it is. It swaps with its bank at a commit. The bank pointer,
slot bits and tags are kept over a core reset, like the read path's banks.

Reset
-----

.. list-table::
   :header-rows: 1

   * - Kept over a core reset
     - Restarted
   * - bank pointer, slot bits, tags, TABLE_ERROR bit 2 per bank, active
       and shadow generations, KEYFRAME_BOUNDARY, staged gains, noise levels
       and seeds
     - gains (zero until boundary 1), queue, decision, commit armed,
       push-refused flag, late, mismatch, blocked and saturation counts,
       noise states (the seeds)

The copy engine finishes a copy started before a reset, since the staged
gains are kept.

Pipeline
--------

Cycle ``T`` is the one in which the read path presents window cycle ``j``
(``lane_cycle``) of sample ``n``. The read path puts window cycle ``j`` at
its copy ports in phase ``(j + 2) mod 6`` and adds its own latency before
``T``. ``L`` is the number of bus levels, 3 for 24 and for 26 lanes.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - T + 1
     - lane input registers, ramp RAM read, accumulator at the ring's end
   * - T + 2
     - gain, shift and bus choice registered (gain and shifted sample also in
       the MULT18X18D input registers), slope added and the sum taken into
       the accumulator ring
   * - T + 3
     - four products, in the MULT18X18D output registers
   * - T + 4
     - real and imaginary parts combined
   * - T + 5
     - shifted by ``9 + s`` and put on the left or right bus
   * - T + 5 + L
     - bus sum of the row and its rounding bit
   * - T + 6 + L
     - receiver takes the rows tagged with its number (masks one cycle
       earlier)
   * - T + 7 + L
     - receiver row sum
   * - T + 8 + L
     - receiver accumulator
   * - T + 9 + L
     - word and ``receiver_strobe``, for ``j = 5``

The receiver word of sample ``n`` is therefore ready 12 cycles after window
cycle 5 reaches the tap path, with 24 and with 26 lanes. The boundary window
is recognised in window cycle 5 of the sample before it, from a sample
compare made in window cycle 2, and the noise steps in window cycle 2, so
``lane_sample_index`` must hold its sample at least in window cycles 2 and
5.

After a core reset the read path presents windows before the reference
sets the phase, with ``lane_sample_index`` all ones, and the window before
sample 0 can be shorter or longer than six cycles. Only the windows from
sample 0 on end a sum. The noise's start flag, set in window cycle 2 of
sample 0, travels beside the window cycle to the mask stage and gates the
last-cycle flag, so the first ``receiver_strobe`` after a core reset is that
of sample 0 at its usual place, and no earlier window makes a saturation
count. A strobe given to an earlier window would restart the node lanes'
word counters in the middle of a word.

Resources
---------

Per lane, from the widths: the ramp RAMs need 9 + 13 + 1 DPR16X4 (start 36,
slope 50 and shift 4 bits wide), the carry chains (accumulator 2 x 34,
combine 2 x 34) 68 CCU2C, the two 22-bit shifters 2 x 22 x 2 = 88 LUT4, the
sample pre-shift 2 x 15 x 2 = 60, the gain select 36 and the bus bits and
their decode about 30. That is about 350 LUT4 equivalents (a CCU2C counted
as two) besides the LUT RAM, 4 MULT18X18D and about 700 flip-flops, 340 of
them the accumulator ring and 9 the address copies. Note that nextpnr
counts a DPR16X4 as six TRELLIS_COMB (four RAM LUTs and the two of its
write slice), so the 23 of a lane take 138 LUT places. The ring's
flip-flops need no LUT, so TRELLIS_COMB falls by six for every DPR16X4 that
the ring replaced.

The accumulator ring changed the 24-lane tap path as follows (yosys counts
with ``synth_ecp5 -nowidelut``, and the out-of-context run at 160 MHz on
seeds 1 and 2):

.. list-table:: Accumulator in LUT RAM and in a ring
   :header-rows: 1

   * - Accumulator
     - LUT4
     - CCU2C
     - DPR16X4
     - FF
     - TRELLIS_COMB
     - TRELLIS_FF
     - RAMW
     - Fmax (MHz)
   * - LUT RAM (v14)
     - 10,058
     - 4,297
     - 1,015
     - 19,004
     - 26,144
     - 19,004
     - 1,015
     - 174.8 and 168.9
   * - ring
     - 10,056
     - 4,297
     - 607
     - 26,996
     - 23,694
     - 26,996
     - 607
     - 176.8 and 172.4

The worst path of both seeds is still the gain ring's block RAM output into
the copy register of the keyframe engine.

A receiver needs the row adders (25 and 26 bits) and the accumulator (28
bits) for each part, 66 CCU2C, plus the limit decode, the word multiplexer
and the 32-bit counter. The row masks are synchronous resets of the picked
rows, and the restart is folded into the accumulator's carry cells. The
counter keeps a full flag, so that its enable does not wait for a 32-bit
all-ones decode.

A row bus (one part of one side) of eight lanes has seven adders, 80 CCU2C
and 165 flip-flops. With nine lanes the top adder takes three operands,
which costs 46 LUT4 for the parity and majority words, so such a bus needs
80 CCU2C, 46 LUT4 and 209 flip-flops against 93 CCU2C and 257 flip-flops
for the four-level tree it replaces (yosys counts). The 26-lane design has
eight such buses.

The table below compares yosys counts per unit (``synth_ecp5 -nowidelut``,
LUT4 plus two per CCU2C) before and after the area work, with 24 lanes.

.. list-table:: Yosys counts per unit
   :header-rows: 1

   * - Unit
     - Count
     - LUT4 equivalents before
     - LUT4 equivalents after
     - LUT RAM after (DPR16X4)
   * - ``tap_lane``
     - 24
     - 505
     - 342
     - 40
   * - ``receiver_sum``
     - 10
     - 527
     - 264
     - 0
   * - ``noise_generator``
     - 10
     - 396
     - 323
     - 0
   * - ``keyframe_engine``
     - 1
     - 2,304
     - 1,748
     - 31
   * - ``tap_path`` own logic
     - 1
     - 2,633
     - 1,286
     - 34
   * - ``row_bus``
     - 12
     - 160
     - 160
     - 0

The accumulator ring later took each lane to 23 DPR16X4 and about 700 FF
(208 LUT4 and 68 CCU2C unchanged), as given under Slot state.

The offset of 2 in the byte sums made yosys build them as carry chains.
Measured the same way, the generator went from 319 to 295 LUT4 equivalents,
and alone out of context it routes at 184.5 MHz instead of 215.9 MHz, its
worst path now running from the state through both byte-sum chains into
``factor``.

The out-of-context runs are recorded in
``runs/tap_ooc/README.md``.

.. list-table:: Out-of-context results, 160 MHz requested
   :header-rows: 1

   * - Block
     - TRELLIS_COMB
     - TRELLIS_FF
     - RAMW
     - MULT18X18D
     - DP16KD
     - Fmax (MHz)
   * - ``tap_lane``, first version
     - 771
     - 561
     - 40
     - 4
     - 0
     - 178.1
   * - ``tap_lane``, before the accumulator ring
     - 600
     - 350
     - 40
     - 4
     - 0
     - 213.1
   * - ``tap_path``, 24 lanes, first version
     - 35,291
     - 21,711
     - 973
     - 107
     - 7
     - 81.3 (fail)
   * - ``tap_path``, 24 lanes, before the area work
     - 35,013
     - 21,959
     - 973
     - 106
     - 7
     - 93.4 (fail)
   * - ``tap_path``, 24 lanes, timing fixes (v6)
     - 26,980
     - 18,983
     - 1,015
     - 106
     - 7
     - 117.7 (fail)
   * - ``tap_path``, 24 lanes, v7, seeds 1 and 2
     - 26,190
     - 18,260
     - 1,015
     - 106
     - 7
     - 109.1 and 118.9 (fail)
   * - ``tap_path``, 24 lanes, v14, seeds 1 and 2
     - 26,144
     - 19,004
     - 1,015
     - 106
     - 7
     - 174.8 and 168.9
   * - ``tap_path``, 24 lanes, accumulator ring (v15), seeds 1 and 2
     - 23,694
     - 26,996
     - 607
     - 106
     - 7
     - 176.8 and 172.4
   * - ``tap_path``, 26 lanes, v14, seed 1
     - 27,804
     - 20,077
     - 1,097
     - 114
     - 7
     - 169.1

Decisions and open points
-------------------------

The decisions where the specification is silent follow the model's notes,
with these additions of the tap path's own:

* The push refusal during the copy (about 4 us after a push) is not in the
  model.
* Two primitives are placed by hand because yosys does not produce them.
  ``registered_multiplier`` sets REG_OUTPUT on MULT18X18D, and in the lanes
  REG_INPUTA and REG_INPUTB with a synchronous reset of the gain register
  (yosys leaves every DSP register unused), and ``select_adder`` programs its CCU2C LUTs
  as ``addend ^ (restart ? start : total)`` with the addend as generate
  term. Simulation runs their plain branch (without ``SYNTHESIS``).
  ``make -C tb/tap equiv`` proves ``select_adder`` equal to its expression
  with the yosys CCU2C model. The MULT18X18D branch has no simulation model
  here, so only a netlist simulation with such a model would check it.
* A commit that lands between the two lookup cycles of a table entry writes
  that entry into the bank it was looked up in. The host must not write the
  shadow table around a commit in any case.
* The multipliers have fixed sites, a BEL attribute on each MULT18X18D.
  Each DSP row of the device (Y 10, 34 and 58) has 13 groups of four sites,
  starting at columns 4, 13, 22, 31, 40, 49, 58, 69, 78, 87, 96, 105 and 114.
  A group starting at column X has MULT18_0 at X, MULT18_1 at X + 1,
  MULT18_4 at X + 4 and MULT18_5 at X + 5. Lane ``l`` takes group ``2 + k``
  of the DSP row that the specification gives it, where ``k`` is its place
  in that row, with ``rr`` and ``ii`` on the first two sites and ``ri`` and
  ``ir`` on the other two. The noise multipliers of receivers 0 to 3 take
  group 0 of the middle row and receiver 4 the first site of group 1, and
  receivers 5 to 8 take group 12 and receiver 9 the first site of group 11.
  Left to the placer, the four multipliers of one lane ended up as much as
  50 columns apart, and in the first routed run of the whole tap path the
  paths into them failed by up to 2.9 ns. The sites hold for the whole
  design too, whose synthesis reads the same RTL.

Verification
------------

``make -C tb/tap test`` builds the Verilator testbench into ``build/tap`` and
runs it. The testbench plays the read path (window with a latency of three
cycles, ``sample_index``, ``phase``, ``boundary_ahead``) and compares every
receiver word of about 43,000 samples with its own reference in
``tb/tap/tap_model.cpp``, which follows the specification and the model's
documented decisions, and a set of words computed by hand from the
specification's formulas with the noise at zero. The run covers noise with
several levels and a seed reload, single taps at shifts 0 to 15 including
the specification's example gain, a pass-through at gain 1.0, a commit with
new slots, ramps and the reload, slots beyond the count, a stale and a late
keyframe, a generation mismatch, commits blocked by unfilled units and by a
bus clash that a TABLE_ERROR write must not clear, the power-up noise level,
a full 144-slot table with every bus in use, two entries on one bus in
consecutive cycles (both forwarding cases), a gain staged while the copy
after a push is still running, saturation counts and their clear, the queue
limit and the register reads.

Every ``receiver_strobe`` must come exactly 12 cycles after window cycle 5 of
its sample reaches the tap path, and every window of a sample must get one.
A window that the read path presents before sample 0 must give none. After
each core reset the first strobe must be that of sample 0. The bench's read
path presents window cycle 5 five cycles after the timer leaves phase 5, so
there the strobe of sample 0 comes 22 cycles after the timer's strobe of
sample 0. The design's read path takes six cycles, and in ``emulator_core``
it comes 23 cycles after. The windows before sample 0 carry
full-scale samples. Note that they cannot make a saturation count in any
case, because the gains are zero until boundary 1, so the SATURATION_COUNT
reads after sample 0 would only catch one if the gains survived the reset.

Three cases cover special conditions. A core reset comes in mid-run (sample
25,854) with ramps running, a decided commit, three keyframes queued and
non-zero counts. The bench then checks what the reset clears (counts, queue,
the armed commit), what it keeps (generations, noise settings, staged gains,
both table banks), the noise restart from the seed at sample 0, and a
KEYFRAME_BOUNDARY write in the first cycle after the reset ends. Boundary 11
meets an empty queue, where every slot must hold its gain and one late
boundary is counted, and boundary 12 ramps on from the held gains. Finally
clashing entries are written after a commit was decided, on both forwarding
paths and against a stored tag, and the bus must keep its first receiver
when the table becomes active. ``commit_next`` is compared at every
``boundary_ahead`` cycle.

Six more core resets come in mid-run, each about 100 samples after a commit
with new flags has put lanes 0 and 1 on receivers 6 and 2 (gains 0.5 and
0.76, in force from the boundary), so both receivers saturate now and
then. The reference sets phase 4, and the release falls at each of the six
cycles against it. The offset is how far
the reference's phase is ahead of the free-running one when it is set.

.. list-table:: Timer phases between the release and sample 0
   :header-rows: 1

   * - Offset
     - Phases
     - Window before sample 0
   * - 0
     - 012345
     - six cycles
   * - 1
     - 01245
     - five, cycle 3 skipped
   * - 2
     - 0145
     - four
   * - 3
     - 045
     - three
   * - 4
     - 012345 45
     - two, without cycle 0, after a whole window
   * - 5
     - 0123445
     - seven, cycle 4 twice

After each of them the bench compares the words from sample 0 on and reads
every SATURATION_COUNT at sample 40. Thirty short resets then repeat the six
offsets for reference phases 0, 1, 2, 3 and 5. With phase 0 the lock cycle
starts sample 0, so a release less than six cycles earlier leaves no window
cycle 5 before it.

``make -C tb/tap faults`` plants 20 faults in the reference and passes only
if each run fails: rounding without the half, a wrong xorshift shift, no
offset of 2 in ``z``, a power-up noise level of zero, slope constant 33,555,
stale keyframes not counted, new flag ignored, limit 2047, a wrong hand
value, a TABLE_ERROR write that clears bit 2, noise not restarted by a core
reset, generations cleared by it, counts and queue kept over it, a decision
kept over it, the first write after it dropped, a slope that runs on at an
empty boundary, a clash that takes the bus, every new hand value off by
one, a strobe expected from every window before sample 0, and every strobe
expected a cycle late. A fault run stops at its first failure
(``+keep_going`` shows the whole tally). ``LANES=26`` runs the same test
with 26 lanes. ``make -C tb/tap equiv`` runs the ``select_adder`` proof and
checks that a copy with one wrong LUT value fails it.

The run passes 85,975 checks at 24 and at 26 lanes, where the buses have
three levels either way.

``make faults`` passes at both lane counts, and a run takes about 2 s after
the build. The decision pipeline was also compared with the previous
keyframe engine in a random co-simulation outside the project
(``runs/tap_ooc/README.md``). Still untested here: error bits kept over a
core reset (the shadow table is clean when the reset comes), a new flag
written after the decision (the clash case uses equal gains), and a
saturation count from a window before sample 0.

The testbench does not yet link ``libemulator_model.a``, because that model
takes stream samples through delay lines while this test drives
``lane_sample`` directly. The top-level testbench compares the tap path with
that model.
