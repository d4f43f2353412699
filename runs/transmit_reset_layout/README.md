# Whole design after the lane reset and LANE_DELAY mends

These runs lay out the whole design again after three changes: every
transmit lane sends a SEARCH run after any reset and the node lanes send no
stale receiver word (`lane_transmit.v`, `lanes.v`, `line_hold` from
`clock_reset.v`), a LANE_DELAY write moves the DELAYF from its present tap
instead of reloading tap 0, and the flow counts a DPR16X4 as six LUT sites.
The final netlists are `make synth` and `make synth26` of commit 41b7376
(a snapshot of the tree with the same `rtl/`, `flow/`, `constraints/` and
`tools/`). Two earlier snapshots on the way there were laid out as well.

| Netlist | RTL | 24 lanes | 26 lanes |
|---|---|---|---|
| A | first transmit mend (`line_hold` also cleared `tx_bits` and `prepared`), stepper that reloads every lane at a core reset | 54,251 LUT sites, 56,900 TRELLIS_COMB | 57,773 LUT sites, 60,480 TRELLIS_COMB |
| B | `tx_bits` and `prepared` kept through `line_hold` (commit 5ad52f1) | 54,251, 56,904 | 57,732, 60,439 |
| C | a core reset keeps the DELAYF taps (commit 41b7376) | 54,319, 56,968 (68.1%) | 57,767, 60,474 (72.3%) |

Netlist C in full, from `flow/utilization.py` and `flow/pack_check.sh`:

    24 lanes: LUT4 35,931, CCU2C 5,888, DPR16X4 1,102: 54,319 LUT sites (64.9%), TRELLIS_FF 47,083
              packed TRELLIS_COMB 56,968 (68%), TRELLIS_RAMW 1,102, DP16KD 138, MULT18X18D 106
    26 lanes: LUT4 38,759, CCU2C 6,042, DPR16X4 1,154: 57,767 LUT sites (69.1%), TRELLIS_FF 49,892
              packed TRELLIS_COMB 60,474 (72%), TRELLIS_RAMW 1,154, DP16KD 138, MULT18X18D 114

With a DPR16X4 counted as two LUT sites, as the flow did before, netlist C
would read 49,911 and 53,151.

The lanes block alone, out of context at 160 MHz (`make -C tb/lane ooc`):

| RTL | Seeds 1 to 4 (MHz) | TRELLIS_COMB |
|---|---|---|
| commit 852cc50, before the mends | 183.08 and 183.92 on seeds 3 and 4 | 8,017 |
| A, first stepper | 163.64, 167.34, 169.72, 152.21 | 8,571 |
| A, reload bit from the registered pick | 169.66, 166.20, 180.67, 164.99 | 8,516 |
| B | 172.77, 171.76, 177.59, 170.62 | 8,498 |
| C | 169.35, 175.16, 167.06, 170.94 | 8,606 |

The first stepper registered the reload bit of the lowest waiting lane
straight from the priority chain, which gave 152.21 MHz on seed 4 (6.57 ns,
five LUT levels after the carry chain). The bit is now taken from the
registered pick in the start cycle and the distance one cycle later.

## Runs

Each run is one seed of `flow/pnr.sh` with router1, run side by side (one
core each) with testbenches on the same machine. w runs place for wire
length only (`PNR_OPTIONS="--no-tmdriv"`), as run v7 did, and t runs
place timing-driven. Runs on A and B stopped before the bitstream when
nextpnr failed the clk_core constraint, and their bitstream and hold and
crossing check were run by hand with the commands of the script, which
since commit 41b7376 runs them itself on any routed design. The command for
a C run is, for example, `ROUTER=router1 PNR_OPTIONS=--no-tmdriv SEED=2
OUT=build/pnr_24/w2 flow/pnr.sh`.

| Netlist | Run | Lanes | Router1 time | clk_core placed / routed (MHz) | clk_eth_tx | eth_rxc | clk_ctrl | Hold and crossings |
|---|---|---|---|---|---|---|---|---|
| A | w1, seed 1 | 24 | 1,672 s | 46.90 / 61.35 | 147.82 | 137.25 | 81.29 | pass |
| A | w2, seed 2 | 24 | 1,517 s | 48.32 / 62.02 | 138.20 | 149.95 | 79.43 | pass (failed before rows 10 and 11) |
| A | t1, seed 1 | 24 | 5,372 s | 57.42 / 65.07 | 140.19 | 170.82 | 102.55 | not run |
| A | w1, seed 1 | 26 | 2,629 s | 38.34 / 43.47 | 143.45 | 158.15 | 71.67 | pass |
| B | w1, seed 1 | 24 | 1,800 s | 31.72 / 40.52 | 126.69 | 132.96 | 80.83 | not run |
| B | w2, seed 2 | 24 | 1,771 s | 31.29 / 40.52 | 125.63 | 124.13 (fails) | 77.83 | not run |
| B | w1, seed 1 | 26 | 2,749 s | 40.15 / 48.83 | 137.95 | 150.74 | 71.39 | not run |
| C | w1, seed 1 | 24 | 1,871 s | 42.28 / 57.85 | 134.03 | 134.73 | 80.55 | pass |
| C | w2, seed 2 | 24 | 1,732 s | 49.49 / 59.79 | 142.57 | 135.78 | 77.56 | pass |
| C | t1, seed 1 | 24 | 5,279 s | 52.06 / 65.85 | 151.10 | 163.35 | 95.57 | pass |
| C | t2, seed 2 | 24 | 5,042 s | 51.73 / 68.19 | 146.07 | 146.41 | 106.63 | pass |
| C | w1, seed 1 | 26 | 3,187 s | 33.09 / 42.61 | 138.20 | 157.88 | 77.87 | pass |

Every run routes. The triple design of `runs/triple_crossbar_pnr` did not
finish in 7,498 s of router1 on a timing-driven placement, and v7 of the
pair design took 7,077 s for 34.96 MHz. A timing-driven placement now
routes with router1 in about 90 minutes and gives the best clk_core, 68.19
MHz on C t2.
clk_core still misses its 120 MHz constraint by far. The worst paths are
the ones named before, and which one leads depends on the placement: the
slot loader's command cycle from the read path's bus copy (C t1 and t2,
3.69 and 11.49 ns and 3.71 and 10.95 ns of logic and routing; A w2:
`bus_copy[1].address` to `read.loader.copy_word_copy`, 3.91 ns logic and
12.22 ns routing, and A t1, 3.99 and 11.38 ns), the delay-line write data
(C w2: `lanes.receive[5].receiver.word_data` to the DIA port of a unit 16
EBR, 1.65 and 15.07 ns; A w1, 1.47 and 14.82 ns), and on both B runs the lanes' counter sweep, which a wire-length
placement spreads from row 11 to row 84 (`bus_copy[0].address` through the
register decode and `count_access` to `flag_pending[11]`, eight LUT levels,
1.6 and 23.1 ns). The B runs show how far a wire-length placement alone can
move the figure on the same logic (62 against 40.5 MHz), so they decide
nothing about the RTL change between A and B.

## Sign-off

The first hold and crossing check, on A w2, failed:

```
FAIL unlisted crossing: system.clocks.line_sync.reset_in_TRELLIS_FF_Q (clk_ctrl) to system.clocks.line_hold_TRELLIS_FF_Q.LSR (clk_core)
FAIL unlisted crossing: system.clocks.line_sync.reset_in_TRELLIS_FF_Q (clk_ctrl) to system.clocks.line_sync.chain_TRELLIS_FF_Q.LSR (clk_core)
sta: FAIL, 3 failures
```

`line_sync`, the new synchronizer of `line_hold`, had no row in
`doc/crossings.tsv`. Rows 10 and 11 were added, and the check passed on
every routed run it was run on after that. On all five C runs hold passes
in every clock, with a worst slack of 0.163 ns in clk_core and 0.259 ns
elsewhere, every crossing is within its bound, and the bitstream packs.
From C t2:

```
Hold (global clock network at zero delay as in the SDF, uncertainty 0.100 ns)
  clock          endpoints  worst slack ns  longest ns
  clk_core       102006     0.163           14.665
  clk_ctrl       2917       0.259           9.378
  clk_eth_tx     612        0.263           6.846
  eth_rxc        835        0.259           6.830
Crossings
  row  clocks               kind    paths  worst ns  bound ns  slack ns
  9    clk_ctrl>clk_core    reset   6      2.521     8.333     5.812     core_sync
  10   clk_ctrl>clk_core    reset   2      4.179     8.333     4.154     line_sync
  11   clk_ctrl>clk_core    reset   1      4.179     8.333     4.154     line_hold
  17   clk_ctrl>clk_core    static  18     2.056     8.333     6.277     gear_reset_left
  18   clk_ctrl>clk_core    static  18     2.057     8.333     6.276     gear_reset_right
sta: PASS, 0 failures
```

The gearbox reset of each side, one register a side since the pair design,
is measured on a routed design for the first time: 1.96 to 2.23 ns against
the 8.33 ns bound over the A and C runs, where row 15 of v7 took 8.84 ns.

`placement.png` is C w2: tap path red, read path green, lanes blue, host
port orange at the top right.

## Not checked

Setup timing closure (clk_core fails on every run), the strobe sampler's
margin and place, the crossings of the A t1 and B runs, and a second seed of
the 26-lane design.
