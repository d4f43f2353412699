# Lanes block out of context

The `lanes` block alone, synthesized with `synth_ecp5 -nowidelut` and placed and routed with
`nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --freq 160`. Up to run 18
seeds 1 and 2 ran side by side, and from run 19 seeds 1 to 4 run two at a time. `make -C tb/lane ooc`
repeats the last run, with its logs in `build/lane/ooc`, and fails unless seeds 1 and 2 reach 160 MHz after
routing.

## First version

The first run failed at 70 MHz on the latency rule. It chose the local lane, looked up every import and
compared the results in one cycle, through adders built for the modulo-6 arithmetic. We replaced the
arithmetic with a 64-entry table built at elaboration and split the rule into three register stages. The rule
changes at most once a word, so the extra cycles cost nothing.

The next three runs failed inside the receive lane. The training decode fed the offset compare, which
cleared about 40 counter flip-flops through their reset inputs (120.8 MHz). We registered the found runs and
compared them with the offset a cycle later, and registered the counter compares (134.6 MHz, then 144.6 MHz).
Both changes are safe because words are six cycles apart and a training run keeps finding itself. The sixth
run was limited by the node transmit lanes, whose word choice looked at I[11:4] through the 6-to-1 group
multiplexer, and handing I[11:4] over directly gave 154.1 MHz with 8,602 TRELLIS_COMB.

| Run | Change | Fmax (MHz) | COMB | FF | Worst path |
|---|---|---|---|---|---|
| 1 | first version | 70.1 | 8,924 | 5,904 | latency rule across all lanes |
| 2 | latency rule as a table, three stages | 120.8 | 8,694 | 5,932 | training decode to counter clears |
| 3 | found run registered | 134.6 | 8,641 | 5,989 | offset compare to counter clears |
| 4 | counter compares registered | 144.6 | 8,685 | 6,025 | word flags to the word counter enable |
| 5 | one flag for the cycle after an offset change | 144.5 | 8,636 | 6,043 | training decode to the found compare |
| 6 | offset compare a cycle after the found run | 136.9 | 8,643 | 6,118 | node group multiplexer to the word choice |
| 7 | node lanes pass I[11:4] directly | 154.1 | 8,602 | 6,118 | lane status to the register read data |

## Review fixes, area and timing

Runs 8 to 16 carry the protocol changes from the review (loss on one violation, four requests, provisional
request locks, search words, mute on training after data, LATENCY_IMPORTS, FLAG_COUNT) and the work on area
and timing. From here both seeds were run, and the table gives seed 1 / seed 2.

Run 8 moved the loss counters into a LUT RAM with one sweep, which made room for FLAG_COUNT, and registered
every LANE_STATUS word. The sweep read, added and wrote in one cycle behind an 18-to-1 select of the pending
counts, and fell to 100 MHz. Run 9 reads in one cycle and writes in the next, with a bypass for the word being
written. The same run put the exports on a one-hot AND-OR with a shared decode, folded the realign pulse into
the alignment bit, shared one delay stepper between all lanes and tracked stuck words group by group, which
brought the block under 7,500 TRELLIS_COMB.

The worst path then moved from one shared structure to the next. The stepper's priority pick reached
`bus_read_data` through the RAM's address multiplexer (run 9), the shared restart count of the node lanes fanned
out into ten word choices (run 10), and the export word choice decoded I[11:4] from the groups (run 11). We
registered the pick, the restart flag and the group classes, and the transmit lane now plans its choice a
cycle ahead from the lane state. Run 13 gave the status words a second register near the read multiplexer and
reduced the latency agreement to a set of four bits. In run 13 the sweep and stepper addresses still reached
`bus_read_data` through the shared RAM ports, although the bus never reads in their cycles, so run 14 gave bus
reads their own RAM ports. Run 15 registered the node lane states ahead of the latency rule and a start flag for
every transmit lane. It came out at 7,501 TRELLIS_COMB, so run 16 dropped the node lanes' checks for I[11:4] of
0x80 and 0x7F, which saturated receiver words never have, and kept the delay settings through a core reset,
which removed their valid bits.

| Run | Change | Fmax seed 1 / 2 (MHz) | COMB | FF | Worst path |
|---|---|---|---|---|---|
| 8 | review fixes, counters in a LUT RAM, status registered | 100.7 / 99.0 | 8,266 | 6,158 | sweep lane, pending select, adder, RAM write |
| 9 | two-cycle sweep, one-hot exports, shared delay stepper | 115.9 / 117.7 | 7,469 | 6,050 | delay pick through the RAM into `bus_read_data` |
| 10 | pick registered, restart count outside the lanes | 113.3 / 123.6 | 7,488 | 6,088 | node restart count into ten word choices |
| 11 | restart flag registered, choice planned a cycle ahead | 126.9 / 130.0 | 7,303 | 6,089 | export group, I[11:4] compare, word choice |
| 12 | group classes registered | 137.7 / 144.7 | 7,321 | 6,165 | status word into `bus_read_data` / latency agreement |
| 13 | second status register, latency agreement as a bit set | 143.5 / 148.8 | 7,346 | 6,350 | sweep and stepper addresses into `bus_read_data` |
| 14 | bus read ports of their own | 153.6 / 150.6 | 7,482 | 6,350 | node index into the word choice / local lane pick |
| 15 | node states registered for the latency rule, start flags | 157.0 / 155.9 | 7,501 | 6,369 | delay valid bits into `bus_read_data` |
| 16 | node lanes check I[11:4] = 0 only, delay settings kept | 153.1 / 157.9 | 7,349 | 6,327 | export and node word choice into `tx_bits` |

## Core reset and search runs

Run 17 carries the export and core reset rules (no READY before the word phase is set, word counters, receive
offsets and host settings kept through a core reset) and the run of eight SEARCH words every 8,192 unaligned
words. The run adds a tick count and a 4-bit search count to every transmit lane, about 290 TRELLIS_COMB for
the block. Seed 1 now passes 160 MHz, and seed 2 fails on the export word choice, where the source-valid AND now
also feeds the planned choice. Run 18 registered that AND one cycle early, which costs no latency, but the
worst paths moved to the node word choice and to the counter read into `bus_read_data`, so we kept run 17.

| Run | Change | Fmax seed 1 / 2 (MHz) | COMB | FF | Worst path |
|---|---|---|---|---|---|
| 17 | export and core reset rules, search runs | 167.2 / 155.6 | 7,638 | 6,444 | flag decode (seed 1) / export `select_valid` to `tx_bits` (seed 2) |
| 18 | export source-valid registered a cycle early, not kept | 160.3 / 152.6 | 7,620 | | node word choice / counter RAM read into `bus_read_data` |

Run 17 stayed the state of the RTL until run 19.

```
Info:           TRELLIS_FF:    6444/  83640     7%
Info:         TRELLIS_COMB:    7638/  83640     9%
Info:         TRELLIS_RAMW:      40/  10455     0%
Info: Max frequency for clock 'clk_core': 167.20 MHz (PASS at 160.00 MHz)      (seed 1)
Info:   clk-to-q  0.40  0.40 Source receive[6].receiver.word_shift_TRELLIS_FF_Q_2.Q
Info:      setup  0.00  5.98 Source receive[6].receiver.w_flagged_TRELLIS_FF_Q.DI
ERROR: Max frequency for clock 'clk_core': 155.62 MHz (FAIL at 160.00 MHz)      (seed 2)
Info:   clk-to-q  0.40  0.40 Source export_lane[5].select_valid_TRELLIS_FF_Q.Q
Info:      setup  0.00  6.43 Source export_lane[5].transmitter.tx_bits_TRELLIS_FF_Q_2.DI
Info: 1.84 ns logic, 4.59 ns routing
```

## Word choice and decode a cycle ahead

Run 17's RTL, placed again with the current tools, gave 164.5 / 159.7 MHz on seeds 1 and 2 with 7,642
TRELLIS_COMB, close to the recorded figures. Seed 2 failed on the export word choice (`select_valid` to
`tx_bits`, seven LUT levels) and seed 1 on the receive word decode (`word_shift` to `w_flagged`, eight
levels). Listing every endpoint over 5 ns from the routed netlist and the SDF showed about 200 of them, and
the same pattern behind most: a decision formed from several registers in the cycle where its result is
needed, while the inputs are known a cycle earlier.

Run 19 took those decisions a cycle ahead without moving any output by a cycle. In the transmit lane only the
first group of a word still looks at the source word, and the other five groups come from a pass bit and a
prepared group set up in the cycle before. The export ANDs its two valid bits a cycle early. The receive lane
registers the classes of I and `Q[11:4]` while they move into the word shift register, so only `Q[3:0]` is
decoded in the word's cycle, and the training decode of every candidate offset is taken from the history a
cycle early. The run also stored the next expected sequence number in the run state and shifted the node
words out group by group. Both cost area and bought nothing: yosys had been merging the sequence bits of the
run state with the history (972 flip-flops came back), so we reverted them in run 20. Run 19 also shared a loop
variable between a clocked and a combinational block, which yosys flagged, and run 20 gave it its own.

Runs 20 to 22 worked down the next paths: the export group classes now come from the selected group's
register, the bus read data is an AND-OR of the exclusive selects, the sweep forward compare is taken in the
bus cycle, the export restart count and the node restart count give registered flags, the word rules clear
the counts through one term, and the sweep picks the pending counts with a one-hot copy of its lane. In run
22 a search word is taken off the count a cycle after it went out, which keeps the source word out of the
count's update. The worst paths then went through the choice's `search_remaining != 0`, written out bit by
bit in run 23.

Run 23 also gave the sweep its own RAM port and took the word of a clearing write from the bus port, which
cost 192 TRELLIS_COMB, and run 24 without it was as fast, so we kept run 24's counter path. Run 25 derived
the delay stepper's index from the one-hot first lane, which put it behind the carry chain (seed 2 at 162.9
MHz, seed 4 at 158.9 MHz), so we reverted it. Run 26 drops the 18-to-1 selection of valid bits from the sweep
read: a word the sweep reaches for the first time after a reset reads as zero either way, so one flag set at
the end of the first pass does the job. Run 27 is the state of the RTL. It differs from run 26 only in the
order of two declarations, and the 23.6 MHz between them on seed 2 shows how far placement alone moves these
figures.

| Run | Change | Fmax seed 1 / 2 / 3 / 4 (MHz) | COMB | FF | Worst path |
|---|---|---|---|---|---|
| 17 again | run 17's RTL, current tools | 164.5 / 159.7 / - / - | 7,642 | 6,444 | receive decode / export `select_valid` to `tx_bits` |
| 19 | first group only, decode and training heads a cycle early | 162.5 / 170.7 / - / - | 8,037 | 7,658 | counter read into `bus_read_data` |
| 20 | run-state and node-word changes reverted, read AND-OR, select classes from the register | 168.6 / 178.2 / - / - | 7,779 | 6,641 | choice behind the export restart count |
| 21 | restart flags, one clear term, one-hot sweep | 170.8 / 168.9 / 177.5 / 173.9 | 7,808 | 6,685 | search count enable behind the source word |
| 22 | search word counted a cycle later | 172.3 / 167.7 / 161.2 / 162.0 | 7,750 | 6,703 | choice behind `search_remaining` |
| 23 | search due written out, sweep read port of its own | 186.1 / 184.5 / 181.5 / 187.8 | 7,942 | 6,703 | sweep valid bits into `held_value` |
| 24 | run 23 with run 22's counter path | 186.9 / 184.4 / 172.3 / 171.7 | 7,810 | 6,703 | counter read / export `tx_bits` |
| 25 | delay index from the one-hot first lane, not kept | 178.4 / 162.9 / 172.0 / 158.9 | 7,797 | | delay carry chain into the index |
| 26 | run 24 with the first-pass flag for the sweep | 180.3 / 168.2 / 174.1 / 178.7 | 7,815 | 6,704 | `count_written` into `held_value` (seeds 1, 2, 4) |
| 27 | run 26 with two declarations swapped | 177.7 / 191.8 / 180.4 / 173.2 | 7,815 | 6,704 | export `tx_bits` (seed 1) / `count_written` into `held_value` |

```
Info:           TRELLIS_FF:    6704/  83640     8%
Info:         TRELLIS_COMB:    7815/  83640     9%
Info:         TRELLIS_RAMW:      40/  10455     0%
seed 1: 177.68 MHz (PASS at 160.00 MHz)
seed 2: 191.79 MHz (PASS at 160.00 MHz)
seed 3: 180.41 MHz (PASS at 160.00 MHz)
seed 4: 173.19 MHz (PASS at 160.00 MHz)
Info:   clk-to-q  0.40  0.40 Source export_lane[5].select_group_TRELLIS_FF_Q.Q   (seed 1)
Info:      setup  0.00  5.63 Source export_lane[5].transmitter.tx_bits_TRELLIS_FF_Q_2.DI
Info: 1.48 ns logic, 4.15 ns routing
Info:   clk-to-q  0.40  0.40 Source count_written_TRELLIS_FF_Q_6.Q          (seed 4)
Info:      setup  0.00  5.77 Source held_value_TRELLIS_FF_Q_15.DI
Info: 1.48 ns logic, 4.30 ns routing
```

Every change keeps the block's outputs identical cycle for cycle. We checked that by running the RTL of runs
19 to 23, 26 and 27 in lock step with run 17's (a wrapper around both, outside the tree) under the 17 cases of
`make -C tb/lane`, and runs 26 and 27 also under their broken variants and under 1.6 million cycles of random
resets, counter reads and clearing writes with the lanes looped back. Every output matched in every cycle. A
planted fault in the prepared sequence group and one in the first-pass flag were both caught. A yosys
induction (`equiv_make`, `equiv_induct -seq 6`) against run 17 proved on run 20 every output and all but 64
internal signals equal. The 64 are the counter read and store words at bus addresses above lane 17, where the
old 32-bit valid vector and the new 18-bit one differ only in unreachable states. On run 26 it proved 9,679
of 9,891 matched signals, every output among them, with the other 212 taken as assumptions: the search count
(now kept with a pending decrement), the pending counts picked through the one-hot sweep and the same counter
words. The lock-step runs assert the two relations behind them (one-hot sweep against its lane number, and
the search count against run 17's) in every cycle.

## Still open

Out of context the block meets the 160 MHz aim on all four seeds of runs 26 and 27, with 5% margin on the
worst (seed 2 of run 26). The worst paths are the counter valid bits of the bus port into `held_value` and the
export word choice at the first group, six LUT levels with about 4.5 ns of routing. The block uses 7,815 TRELLIS_COMB, 315 over
the requirements' 7,500 for node lanes and mesh ports. Out of context `rx_bits` and the register bus are
inputs without a clock, so the training sequence compare behind `rx_bits` and the bus decode are not timed
here, and neither is the path across the die between the two sides.
