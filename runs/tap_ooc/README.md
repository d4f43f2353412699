# Tap path, out-of-context runs

Each block was synthesized alone with `synth_ecp5 -nowidelut` and placed and
routed with `nextpnr-ecp5 --85k --package CABGA554 --speed 8
--out-of-context --freq 160 --placer static` (target 160 MHz for the 120 MHz
clk_core). The commands are the `ooc` target of `tb/tap/Makefile`, for
example `make -C tb/tap ooc TOP=tap_lane PARAMS="-set LANE 3" NAME=tap_lane`.
Runs from v8 on set the seed explicitly (`SEED=1`, `SEED=2`, two runs side by
side), and the target also writes the routed netlist and SDF.

## One tap lane and one row bus

The first lane closed with 12% margin. Its worst path was the combinational
MULT18X18D from the gain register to the product register.

```
tap_lane   TRELLIS_COMB 771  TRELLIS_FF 561  TRELLIS_RAMW 40  MULT18X18D 4
Info: Max frequency for clock 'clk_core': 178.06 MHz (PASS at 160.00 MHz)
Info:   clk-to-q  0.40  0.40 Source gain_real_TRELLIS_FF_Q_10.Q
Info:      logic  3.07  4.62 Source gain_real_MULT18X18D_A9.P18
Info:    routing  1.00  5.62 Net gain_real_MULT18X18D_A9_P9[18] (63,58) -> (63,61)

row_bus, 9 inputs, 4 levels   TRELLIS_COMB 220  TRELLIS_FF 246
Info: Max frequency for clock 'clk_core': 373.83 MHz (PASS at 160.00 MHz)
```

Yosys maps every multiply to a MULT18X18D with all REG_* parameters at
NONE, so the product always crossed the fabric to a flip-flop. The lane now
places the block by hand (`registered_multiplier`) with REG_OUTPUT on CLK0,
and the multiply ends inside the DSP. A trial lane with only the output
register reached 231 MHz, its worst path being the 22-bit shifter in front
of the bus registers.

```
tap_lane, final   TRELLIS_COMB 600  TRELLIS_FF 350  TRELLIS_RAMW 40  MULT18X18D 4
Info: Max frequency for clock 'clk_core': 213.13 MHz (PASS at 160.00 MHz)
Info:   clk-to-q  0.40  0.40 Source ramp_bank_TRELLIS_FF_Q.Q
Info:      logic  0.18  1.86 Source ramp.0.0$DPRAM_COMB0.F
Info:      logic  0.18  3.02 Source multiply_ri.sample_LUT4_Z_5_C_LUT4_Z.F
Info:      logic  0.18  3.66 Source multiply_ri.sample_LUT4_Z_7.F
Info:      setup  0.04  4.69 Source multiply_rr.multiplier.A11
Info: 0.98 ns logic, 3.71 ns routing
```

With the input registers also on, the worst lane path runs from the ramp
bank through the LUT RAM and the sample pre-shift into the DSP input.

## Whole tap path, 24 lanes

The first place and route of the whole tap path failed at 81.3 MHz.

```
TRELLIS_COMB 35291  TRELLIS_FF 21711  TRELLIS_RAMW 973  MULT18X18D 107  DP16KD 7
ERROR: Max frequency for clock 'clk_core': 81.30 MHz (FAIL at 160.00 MHz)
Info:   clk-to-q  0.40  0.40 Source tap[0].lane_unit.window_cycle_TRELLIS_FF_Q.Q
Info:    routing  5.41  5.81 Net noise_step_LUT4_Z_D[2] (44,14) -> (120,59)
Info:    routing  2.49  8.48 Net noise_step (120,59) -> (121,12)
Info:      ... six LUTs through the seed-load condition and xorshift ...
Info:      setup  0.00  12.30 Source port[0].noise.state_TRELLIS_FF_Q_24.DI
Info: 1.48 ns logic, 10.82 ns routing
```

Synthesis had merged the 24 lanes' copies of the window registers into one,
and the noise step was decoded from it in front of the xorshift. The fix put
`(* keep *)` on the always blocks of the copies, registered the noise step
and both apply conditions one cycle ahead, and registered `boundary_start`.
It also removed a multiplier (`query_lane * 6`) and a 28-bit adder per
receiver.

The rerun of that version finished at 93.4 MHz. About 4,500 endpoints had
negative slack. The worst path ran from a saturation counter through its
all-ones detect to the counter's clock enable, with one LUT of the detect
placed 67 rows away from the rest.

```
TRELLIS_COMB 35013  TRELLIS_FF 21959  TRELLIS_RAMW 973  MULT18X18D 106  DP16KD 7
ERROR: Max frequency for clock 'clk_core': 93.41 MHz (FAIL at 160.00 MHz)
Info:   clk-to-q  0.40  0.40 Source port[3].sum.saturation_count_TRELLIS_FF_Q_10.Q
Info:    routing  3.72  6.90 Net port[3].sum.word_TRELLIS_FF_Q_LSR[0] (101,4) -> (104,71)
Info:    routing  3.63  10.70 Net port[3].sum.word_TRELLIS_FF_Q_LSR_LUT4_D_Z (104,71) -> (107,5)
Info:      setup  0.00  10.70 Source port[3].sum.saturation_count_TRELLIS_FF_Q_31.CE
Info: 1.29 ns logic, 9.41 ns routing
```

## Area and timing work

The tap path had to shrink by at least 20% without changing a result bit.
These changes were kept, each measured with yosys and checked with the
testbench at 24 and 26 lanes and with the planted faults.

- Rounding moved into the buses. A lane only shifts by `9 + s` and sends
  the bit below, and every bus adder takes one such bit as its carry in.
  This removed two 22-bit adders and one pipeline stage per lane, and the
  stage went to the receivers for their masks, so the latency is unchanged.
- The receivers register their masked rows with a synchronous reset, add at
  25 and 26 bits, decode the output limits from the bits and fold the
  restart multiplexer into the accumulator's CCU2C (`select_adder`, proved
  equal to its expression by `make -C tb/tap equiv`). 527 to 264 LUT4
  equivalents each.
- The lane gain is the top of the accumulator register, and the slot bits
  are single flip-flops with clear and write on their reset and enable.
- The noise generator loads a seed one cycle before the step, so the reset
  and the load share one multiplexer, and the level register of the tap path
  that duplicated the generator's own was removed.
- The keyframe engine marks slots written since a push with a parity stamp
  in LUT RAM instead of 144 x 2 dirty flip-flops with a clear. This removed
  two 144-way multiplexers and a 144-way decoder.
- The bus tags keep the receiver number in LUT RAM, the noise settings have
  a LUT RAM read copy, and the slot's lane and window cycle come from a
  table instead of a multiply by 171.

For timing, the tag lookup was split over two cycles with forwarding, the
staging into the lanes and `boundary_start` got one register copy per DSP
row, and the new-flag query takes two cycles. After the run of the area
version (v5 below), which failed in the keyframe scan, the ramp stage after
the block RAMs, the noise rounding, the receiver masks and the lanes, these
were changed too:

- The keyframe scan compares every queue entry in the cycle before it reads
  the result, and waits one cycle after the snapshot for it.
- The block RAM outputs of the ramp precompute get a register of their own
  (clock to output is 4.3 ns without it).
- The noise step request moved from window cycle 3 to window cycle 2,
  and the shifted noise is registered before the rounding adder, so the
  word lands in the same cycle as before.
- The receiver masks read the tags one cycle ahead, and the saturation
  counter keeps a full flag.
- The lane multipliers also use their input registers, and they take the
  sample shifted left by `3 - s mod 4`, so the fabric shifter after the
  combine has two levels instead of four.

## Results, 24 lanes

| Run | COMB | FF | RAMW | MULT | EBR | Fmax (MHz) | Worst path |
|---|---|---|---|---|---|---|---|
| first version | 35,291 | 21,711 | 973 | 107 | 7 | 81.3 | noise step decoded from lane 0's window register |
| before the area work | 35,013 | 21,959 | 973 | 106 | 7 | 93.4 | saturation counter enable, one LUT placed 67 rows off |
| area work, slope in two MULT18X18D | 26,621 | 18,442 | 1,025 | 108 | 7 | 105.6 | keyframe scan, queue entry to compare to issue |
| area work (v5) | 26,825 | 18,482 | 1,025 | 106 | 7 | 95.8 | keyframe scan, queue entry to compare to issue |
| scan, RAM output, noise, masks (v6) | 26,980 | 18,983 | 1,015 | 106 | 7 | 117.7 | decision compare of `sample_index` to the snapshot enables |
| lane multipliers and pre-shift (v7) | 26,245 | 18,263 | 1,015 | 106 | 7 | not routed yet | see below |

The run with the slope in two MULT18X18D saved about 200 COMB, but the
specification implements the slope with shifts and adds, so that change was
taken back before v5. Every run in the table used the default router. A
trial of router2 on an intermediate version had not converged after 19
iterations (1,740 overused wires) and was stopped.

The RTL as it stands is v7, 25% below the 35,013 COMB of the run before the
area work. Its router1 run was still clearing its last congested arcs when
this record was written (build/tap/ooc_v7/nextpnr.log), so v6 is the latest
routed figure. After placement nextpnr estimated 85.0 MHz for v7 against
95.0 MHz for v6, and v6 then routed at 117.7 MHz.

```
v6  TRELLIS_COMB 26980  TRELLIS_FF 18983  TRELLIS_RAMW 1015  MULT18X18D 106  DP16KD 7
ERROR: Max frequency for clock 'clk_core': 117.74 MHz (FAIL at 160.00 MHz)
Info:   clk-to-q  0.40  0.40 Source engine.decide_sample_TRELLIS_FF_Q_11.Q
Info:      logic  0.18  2.23 Source engine.scan_ready_LUT4_C_1_Z_LUT4_C_D_LUT4_Z_D_LUT4_Z_2_D_LUT4_Z_D_LUT4_Z_3_D_LUT4_Z.F
Info:      logic  0.18  5.02 Source engine.scan_ready_LUT4_C_1_Z_LUT4_C_D_LUT4_Z.F
Info:      logic  0.18  7.78 Source engine.scan_ready_LUT4_C_1_Z_LUT4_C_D_LUT4_D.F
Info:      setup  0.00  8.49 Source engine.decided_shadow_TRELLIS_FF_Q_5.CE
Info: 1.48 ns logic, 7.02 ns routing
```

The v6 report names only the worst path. The other failing endpoints were
grouped from the routed SDF (the grouping script is not part of the
project). Between registers the worst groups of v6 were the decision
compare into the snapshot enables (-2.2 ns), the queue head through the
scan into the precompute issue (-1.8 ns), the tag write in the last lookup
cycle (-1.6 ns), the lane gain into the MULT18X18D (-1.3 ns, removed in v7
by the input registers), the noise product into its shifter (-1.0 ns) and
the lane shifter (-0.9 ns, two levels shorter in v7).

## Floorplan, read addresses and retiming (v8 to v14)

The RTL at the start of this work (v7) routed for the first time at 109.1
and 118.9 MHz on seeds 1 and 2. Grouping the failing endpoints from the
routed SDF (with a script outside the project, built on `tools/sta`) showed
two causes that no register retiming could fix.

```
v7 seed 1  TRELLIS_COMB 26190  TRELLIS_FF 18260  TRELLIS_RAMW 1015  MULT18X18D 106  DP16KD 7
ERROR: Max frequency for clock 'clk_core': 109.08 MHz (FAIL at 160.00 MHz)
Info:   clk-to-q  0.40  0.40 Source tap[6].lane_unit.window_cycle_TRELLIS_FF_Q.Q
Info:      logic  0.18  4.28 Source tap[18].lane_unit.accumulator.0.8$DPRAM_COMB0.F
Info:      logic  0.18  4.99 Source tap[18].lane_unit.multiply_ii.gain_LUT4_Z_9.F
Info:      setup  0.04  9.17 Source tap[18].lane_unit.multiply_ii.multiplier.B16
Info: 0.80 ns logic, 8.37 ns routing
```

The window cycle of lane 6 addresses the accumulator RAM of lane 18. Yosys
had folded each lane's address register into the LUT RAM read ports,
rebuilt it behind them and merged the rebuilt registers of all lanes, so
three flip-flops drove the read addresses of 431 LUT RAMs each, across the
device, in spite of the keep attribute on the lanes' window registers. The
lanes' read addresses are now `register_copy` instances, a module whose
hierarchy is kept, one per RAM. The same module now holds the copies per
DSP row and the receivers' restart, which yosys had also merged (one
`rows_first` flip-flop fed the carry cells of all ten receivers).

The placer also put the four multipliers of a lane up to 50 columns apart
along a DSP row, and in seed 2 lanes 1 to 3 in another row than lane 0.
Every MULT18X18D now has a fixed site from the lane's DSP row and place in
it (`doc/notes/tap.rst` gives the rule). That also cut the wire length after
placement on seed 1 from 260,554 (v7) to 161,336 (v8).

The remaining groups were fixed with registers that leave every result bit
and the cycle of every output word unchanged:

- Decision: the `sample_index` compare is registered and the snapshot taken
  a cycle later from copies of the values in the strobe cycle. The queue
  walk is a pipeline of five fixed steps instead of a loop over the queue
  head plus the scan count.
- Queue: the entry of an accepted push is written one cycle later, and the
  copy's slot counter returns to zero at the end of a copy instead of on the
  push.
- Tag lookup: the first cycle compares the entry with its place in all six
  groups, against a one-cycle-old copy of the shadow bank's valid bits, and
  the second decodes each group's write from its own compare. The slot's
  row and lane come a cycle later than its window cycle.
- New-flag query: three cycles instead of two, the lane within its group of
  eight and then the group.
- Ramp precompute: ten stages instead of seven, and the boundary compares
  of the queue places over two cycles, split into bytes (yosys otherwise
  derives the equality from the carry chain of the less-than compare).
- Noise: the shift by `ns` is split around the register behind the product,
  and the multiplier input loads every cycle instead of through an enable.
- Receiver: the saturation event is registered, so the count follows the
  word by one cycle.
- Lanes: the ramp RAM is split into start, slope and shift RAMs, each with
  its own read address. The boundary window's sample compare is made in
  window cycle 2.

| Run | COMB | FF | Seed 1 (MHz) | Seed 2 (MHz) | Worst group left |
|---|---|---|---|---|---|
| v7, start | 26,190 | 18,260 | 109.1 | 118.9 | lane read address into the multipliers, saturation counter enable, queue scan |
| v8, multiplier sites, decision, tag lookup, precompute stages, noise shift, saturation | 26,238 | 18,483 | 129.8 | 121.2 | lane read address into the multipliers |
| v9, queue entry after the push, entry copies per row, ramp RAM split with plain address copies | 26,272 | 18,848 | 148.0 | 142.3 | the same, the copies were merged again |
| v10, address copies kept, query in three cycles | 26,226 | 18,922 | 159.5 | 155.3 | tag valid bits into the lookup compare |
| v11, valid bit copy, boundary compare, noise input | 26,287 | 18,941 | 158.1 | 159.0 | slot table, tag write |
| v13, slot table split, tag write per group, kept copies | 26,152 | 18,971 | 174.1 | 159.0 | queue boundary equality |
| v14, equality in bytes | 26,144 | 19,004 | 174.8 | 168.9 | block RAM output of the gain ring into the copy register |

Every run has RAMW 1,015, 106 MULT18X18D and 7 DP16KD. v12 was stopped in
synthesis, because the copy counter change came after its start. v14 is the
RTL as it stands, and passes 160 MHz on both seeds:

```
v14 seed 1  TRELLIS_COMB 26144  TRELLIS_FF 19004  TRELLIS_RAMW 1015  MULT18X18D 106  DP16KD 7
Info: Max frequency for clock 'clk_core': 174.83 MHz (PASS at 160.00 MHz)
Info:   clk-to-q  4.26  4.26 Source engine.ring_imag.0.1.DOB8
Info:      setup  0.00  5.72 Source engine.copy_imag_TRELLIS_FF_Q_17.M
Info: 4.44 ns logic, 1.28 ns routing

v14 seed 2
Info: Max frequency for clock 'clk_core': 168.92 MHz (PASS at 160.00 MHz)
Info:   clk-to-q  4.26  4.26 Source engine.ring_real.0.0.DOB2
Info:      setup  0.00  5.92 Source engine.copy_real_TRELLIS_FF_Q_2.M
Info: 4.44 ns logic, 1.48 ns routing
```

TRELLIS_COMB went from 26,190 to 26,144 (46 fewer) and TRELLIS_FF from
18,260 to 19,004 (744 more, mostly pipeline registers of the precompute and
the decision and the copies). The worst path is now the DP16KD output of
the gain ring without its output register. In v14 the groups within 0.55 ns
of the period are that path and the copy state machine.

## 26 lanes

The 26-lane tap path now takes as many cycles as the 24-lane one: a row of
nine lanes adds the ninth product in the top adder of its bus, after a
carry-save step, instead of in a fourth level. A simulation of the tap path
alone counts 12 cycles from window cycle 5 to `receiver_strobe` for both lane
counts, where the previous RTL took 13 at 26 lanes.

The 26-lane build of v14 was placed and routed once, on seed 1, and also
passes:

```
v14, 26 lanes, seed 1  TRELLIS_COMB 27804  TRELLIS_FF 20077  TRELLIS_RAMW 1097  MULT18X18D 114  DP16KD 7
Info: Max frequency for clock 'clk_core': 169.09 MHz (PASS at 160.00 MHz)
Info:   clk-to-q  0.40  0.40 Source engine.copy_state_TRELLIS_FF_Q.Q
Info:      logic  0.18  3.33 Source engine.push_accepted_LUT4_Z.F
Info:      logic  0.18  5.57 Source engine.copy_state_TRELLIS_FF_Q_CE_LUT4_Z.F
```

The 26-lane tap path had not been placed before, so there is no routed
figure to compare with. In yosys counts (`synth_ecp5 -nowidelut`) it went
from 10,572 LUT4 and 4,566 CCU2C to 10,882 LUT4 and 4,445 CCU2C, 68 LUT4
equivalents more, because the carry-save step of the eight nine-lane buses
costs more LUTs than the fourth adder level it replaces saves in carry
cells. At 24 lanes the counts went from 10,094 LUT4 and 4,300 CCU2C to
10,058 and 4,297, 42 fewer.

## Not met or unchecked

- The top-level testbench runs at 24 lanes only, so the 26-lane pin-to-pin
  latency (388.0 and 392.2 ns expected, as at 24 lanes) is derived from the
  cycle count, not measured.
- Paths that start at the core bus inputs and at `lane_sample_index` are not
  timed out of context. The whole design will see them behind their source
  registers.
- The multiplier sites are chosen for the tap path alone. The whole design
  has not been placed with them.
- The MULT18X18D register settings and sites of `registered_multiplier` are
  not simulated, because no model of the block is in the project.
- The decision pipeline, the queue and the ramp precompute of v14 were also
  compared with the v7 keyframe engine in a random co-simulation outside the
  project (Icarus, four seeds of 100,000 samples with commits, applies,
  stale and late entries, empty queues and core resets). Every staged ramp
  and every register read was equal, apart from the ramps still in flight
  when a run stopped. The tap testbench never meets a boundary with an empty
  queue, so that case rests on this comparison.

## Noise generator with the offset of 2

Adding 2 to each byte sum (one in each half of the tree) made yosys map the
byte sums to CCU2C chains instead of plain LUTs. We routed the generator
alone, before and after, with the same `ooc` settings
(`make -C tb/tap ooc TOP=noise_generator PARAMS="-list" NAME=noise_generator`).

| Version | TRELLIS_COMB | TRELLIS_FF | MULT18X18D | Fmax (MHz) |
|---|---|---|---|---|
| byte sums without the offset | 333 | 169 | 1 | 215.9 |
| byte sums plus 2 | 325 | 169 | 1 | 184.5 |

```
Info:   clk-to-q  0.40  0.40 Source state_TRELLIS_FF_Q_33.Q
Info:                          Sink factor_TRELLIS_FF_Q_8.DI
Info:      setup  0.00  5.42 Source factor_TRELLIS_FF_Q_8.DI
Info: Max frequency for clock 'clk_core': 184.54 MHz (PASS at 160.00 MHz)
```

The worst path now runs from the state through both carry chains into
`factor`, with 0.83 ns left at 160 MHz, so we kept the simple form. The
whole tap path was not rerouted for this change.

## Accumulators in a register ring

The whole design packs to about 75% TRELLIS_COMB, and LUT RAM is dear there:
a DPR16X4 takes two slices of RAM and the write port of a third. Each lane's
gain accumulator (68 bits, read in window cycle j and written back two
cycles later for the same slot) was 17 DPR16X4. It is now a ring of five
registers behind the adder, so the value of slot j comes round to the adder
exactly when slot j is processed, with no address and no read multiplexer.
`lane_cycle` only restarts together with a core reset, which clears
`window_live`, and the first boundary window after it loads every slot from
the staged start, so the ring and the RAM give the same outputs (the
reasoning is in `doc/notes/tap.rst`). Same `ooc` target, seeds 1 and 2 side
by side:

| Version | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW | Fmax seed 1, seed 2 (MHz) |
|---|---|---|---|---|
| v14 | 26,144 | 19,004 | 1,015 | 174.83, 168.92 |
| v15, accumulator ring | 23,694 | 26,996 | 607 | 176.80, 172.35 |

```
Info: Max frequency for clock 'clk_core': 176.80 MHz (PASS at 160.00 MHz)
Info:   clk-to-q  4.26  4.26 Source engine.ring_real.0.1.DOB7
Info:      setup  0.00  5.66 Source engine.copy_real_TRELLIS_FF_Q_15.M
```

The worst path is still the keyframe engine's EBR into its copy register.
`make -C tb/tap test faults` and `make -C tb/tap test LANES=26` pass 24,139
checks as before, with the ten planted faults caught. The tap testbench
applies no core reset in mid-run, so the reset argument rests on the
top-level `reset_core` case and on a side-by-side simulation of the two lane
versions kept outside the project (core resets of 1 to 40 cycles with phase
jumps, three seeds of 5 million cycles, no difference; a restart planted
while the gains were live was caught).

## Receiver strobe from sample 0 on

The last-cycle flag of the sum now also needs the noise's start flag, which
is set in window cycle 2 of sample 0 and travels beside the window cycle, so
no window before sample 0 ends a sum after a core reset
(`doc/notes/tap.rst`). That adds a shift register of `MASK_DELAY` bits and
one AND in front of `sum_last`. Same `ooc` target, seeds 1 and 2 side by
side, on the RTL of the layout in `runs/receiver_strobe_layout`:

| Version | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW | Fmax seed 1, seed 2 (MHz) |
|---|---|---|---|---|
| v15, accumulator ring | 23,694 | 26,996 | 607 | 176.80, 172.35 |
| v16, strobe from sample 0 on | 23,750 | 27,316 | 607 | 175.72, 172.29 |

```
Info: Max frequency for clock 'clk_core': 175.72 MHz (PASS at 160.00 MHz)
Info:      setup  0.00  5.69 Source engine.copy_imag_TRELLIS_FF_Q_14.M
```

The worst path is still the keyframe engine's EBR into its copy register,
on both seeds, and neither report's critical path passes through the new
flag. The tap RTL also changed in four commits between v15 and v16
(657b492 to a833e5c), so the difference in the counts is not the new flag
alone.
