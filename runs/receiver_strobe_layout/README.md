# Whole design after the receiver-strobe mend

After a core reset the sample timer lets its phase count from 0 until the
first `strobe_reference` pulse sets it. When the count was off the locked
phase, the read path's window before sample 0 was shorter or longer than six
cycles, and `tap_path` still gave it a receiver strobe, because `sum_last`
looked at the window cycle alone. That strobe fell one or more cycles off
the strobe's place and restarted the word counters of every node lane in
the middle of a word. A far end that kept its offset then decoded a
training word out of sequence and a data word that nobody sent, before the
output of sample 0. The capture buffer also took a sample on it.

The mend (commit ce3ec5a) gates `sum_last` with the noise's start flag,
which is set in window cycle 2 of sample 0 and now travels beside the
window cycle, so only windows from sample 0 on end a sum. Every consumer of
`receiver_strobe` (node lanes, capture buffer) is mended by it. These runs
lay the whole design out again on that RTL. The netlists are `make synth`
and `make synth26` of a snapshot whose `rtl/`, `flow/`, `constraints/`,
`tools/` and `doc/crossings.tsv` equal those of commit ce3ec5a.

## Tests before and after

| Test | Commit 67a7984 `tap_path.v` | Commit ce3ec5a |
|---|---|---|
| `make -C tb/tap test`, 24 and 26 lanes | 85,905 passed, 70 failed (38 "no strobe before sample 0", 32 "first strobe after reset") | 85,975 passed, 0 failed |
| `make -C tb/tap faults`, 24 and 26 lanes | | 20 of 20 caught |
| top-level `reset_release` | fail: reset 2, released in cycle 0, on every node lane | pass, all six release cycles |
| top-level `reset_core`, `domain_reset` | pass (no release in cycle 0) | pass |
| CI `top-test` (15 cases and the corrupted-model check) | | 16 of 16 in 6 min 21 s with the build, on the loaded machine |
| `make netlist-smoke` | | pass, 388.0 ns pin to pin, 0 of 4,130 receiver words wrong |

The tap testbench's first failure on the old file:

```
FAIL no strobe before sample 0 at cycle 12 strobe in cycle 13 for a window before sample 0
```

and `reset_release` on the old file, the same on each of the ten node lanes:

```
core reset 2 (release in cycle 0): lane 0 sent 1 data words before the output of sample 0 in chassis 7299, the first (5, 56) in chassis 7298
core reset 2 (release in cycle 0): lane 0 broke 1 training runs at bit offset 0, the first with SEARCH 8 after SEARCH 2 in chassis 7297
```

## Netlists

    24 lanes: LUT4 35,907, CCU2C 5,888, DPR16X4 1,102: 54,295 LUT sites (64.9%), TRELLIS_FF 47,089
              packed TRELLIS_COMB 56,944 (68.1%), TRELLIS_RAMW 1,102, DP16KD 138, MULT18X18D 106
    26 lanes: LUT4 38,743, CCU2C 6,042, DPR16X4 1,154: 57,751 LUT sites (69.0%), TRELLIS_FF 49,898
              packed TRELLIS_COMB 60,458 (72.3%), TRELLIS_RAMW 1,154, DP16KD 138, MULT18X18D 114

Against netlist C of `runs/transmit_reset_layout` that is 24 fewer LUT
sites and 6 more flip-flops at 24 lanes. The tap path alone out of context
at 160 MHz gives 175.72 and 172.29 MHz (`runs/tap_ooc`, v16).

## Runs

Six runs of `flow/pnr.sh` with router1, side by side, one core each. w runs
place for wire length only (`PNR_OPTIONS=--no-tmdriv`), t runs place
timing-driven, for example `ROUTER=router1 SEED=2 OUT=build/pnr_24/t2
flow/pnr.sh` and `LANES=26 ROUTER=router1 PNR_OPTIONS=--no-tmdriv SEED=1
OUT=build/pnr_26/w1 flow/pnr.sh`. The last column is the same seed on
netlist C of commit 41b7376.

| Run | Lanes | Router1 time | clk_core placed / routed (MHz) | clk_eth_tx | eth_rxc | clk_ctrl | Hold and crossings | clk_core on C |
|---|---|---|---|---|---|---|---|---|
| w1, seed 1 | 24 | 992 s | 42.05 / 55.04 | 120.88 (fails, -0.273 ns) | 137.17 | 81.43 | pass | 57.85 |
| w2, seed 2 | 24 | 1,143 s | 43.76 / 54.40 | 133.64 | 134.77 | 74.75 | pass | 59.79 |
| w3, seed 3 | 24 | 1,203 s | 43.07 / 58.05 | 118.78 (fails, -0.419 ns) | 143.78 | 86.37 | pass | not run |
| t1, seed 1 | 24 | 2,066 s | 52.90 / 63.87 | 161.86 | 160.67 | 100.06 | pass | 65.85 |
| t2, seed 2 | 24 | 2,951 s | 54.17 / 67.70 | 134.28 | 164.12 | 96.88 | pass | 68.19 |
| w1, seed 1 | 26 | 1,978 s | 37.38 / 45.16 | 142.55 | 135.83 | 66.56 | pass | 42.61 |

Every run routes and its bitstream packs. clk_core misses its 120 MHz
constraint by as far as before, and the worst paths are the ones named in
`runs/transmit_reset_layout`: on t1 and t2 the slot loader's command cycle
from the read path's bus copy (`bus_copy[1].address` to
`read.loader.copy_word_copy`, 3.55 ns of logic and 12.11 ns of routing on
t1, 3.64 and 11.13 ns on t2), and on every w run the lanes' counter sweep
(`bus_copy[0].address` to `lanes.flag_pending`, 1.80 and 16.19 ns on w2,
2.02 and 20.13 ns at 26 lanes). The new flag is on none of them.

clk_eth_tx fails on w1 and w3, where it passed on all five C runs. The
host transmitter is the same RTL in both netlists. The failing path runs
from `host.transmitter.count` through seven LUT levels, placed near the
transmit pins at the top right, to the clock enable of `host.transmitter.shift`,
one flip-flop of which the placer put 34 columns away on w1 (2.30 ns in
that last net, 1.65 ns of logic and 6.62 ns of routing in all) and 24 on w3
(2.15 ns). It passes with 0.52 ns on w2 and by far on both timing-driven
runs, so it depends on how a wire-length placement falls. It is listed in
the README's known issues.

## Sign-off

`tools/sta/check.py`, run by `flow/pnr.sh` on every routed run, passes on
all six. Hold passes in every clock with a worst slack of 0.163 ns in
clk_core (0.217 ns on t2) and 0.259 ns elsewhere, every crossing is within
its bound, and the gearbox resets take 1.96 to 2.24 ns against 8.33 ns.
From t2:

```
Hold (global clock network at zero delay as in the SDF, uncertainty 0.100 ns)
  clock          endpoints  worst slack ns  longest ns
  clk_core       102018     0.217           14.770
  clk_ctrl       2917       0.259           10.322
  clk_eth_tx     612        0.259           7.447
  eth_rxc        835        0.259           6.093
Crossings
  row  clocks               kind    paths  worst ns  spread ns  bound ns  slack ns
  9    clk_ctrl>clk_core    reset   6      2.965     1.413      8.333     5.368
  10   clk_ctrl>clk_core    reset   2      3.738     0.585      8.333     4.595
  11   clk_ctrl>clk_core    reset   1      4.022     0.623      8.333     4.311
  17   clk_ctrl>clk_core    static  18     1.958     1.027      8.333     6.375
  18   clk_ctrl>clk_core    static  18     2.118     1.187      8.333     6.215
sta: PASS, 0 failures
```

`placement.png` is t2: tap path red, read path green, lanes blue, host port
orange at the top right.

## Not checked

Setup timing closure (clk_core fails on every run, clk_eth_tx on two), the
strobe sampler's margin and place, a second seed of the 26-lane design, and
the top-level testbench at 26 lanes. A saturation count from a window before
sample 0 cannot be provoked in the tap testbench, because the gains are zero
until boundary 1.
