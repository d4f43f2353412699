# Whole design with the three-stage read crossbar

The paired crossbar (`runs/pair_crossbar_pnr`) did not route: router2 got
down to about 18,000 overused wires and rose again, with the crossbar's
channels from the EBR rows to the lanes carrying much of the overuse. These
runs test the three-stage crossbar (region, row and pick stages, pair rule
on copies) and a floorplan that puts the lanes on the two middle DSP rows
with each pair on neighbouring DSP blocks (`flow/floorplan.py`). Every run
is one seed of `flow/pnr.sh` (nextpnr-ecp5 0.11, static placer, router2
with `--threads 2`, `--router2-heatmap`), run side by side on a machine
shared with other jobs.

## First version: region stage straight from the EBR

The first three-stage crossbar took the region stage straight from the
DP16KD's read data and dropped the fabric register behind the EBR, so that
the pick stage could keep its own register within the same latency. The
netlist with it, the tap accumulators in a register ring and the host-port
fixes synthesized to 51,762 LUT sites (61.9%) and 46,426 FF.

| Run | Netlist | Floorplan | clk_core estimate after placement (MHz) | Overused wires, router2 iterations 1 to last | Outcome |
|---|---|---|---|---|---|
| b2 | 6cb44ed (paired crossbar) | new | 45.66 | 100,908, 63,897, 45,770, 36,348, 31,656, 29,832, 29,529 | stopped |
| b3 | 6cb44ed | none | 48.42 | 97,298, 66,568, 50,111, 42,745, 40,755, 40,826, 42,289 | rising, stopped |
| r1 | first three-stage | new, seed 1 | 37.81 | 93,654, 57,891, 39,976, 30,294, 25,023, 22,251, 20,448, 20,165 | stalled, stopped |
| r2 | first three-stage | new, seed 2 | 41.51 | 94,635, 58,568, 40,594, 30,337, 25,612, 23,179, 21,630, 21,538 | stalled, stopped |
| r4 | first three-stage | new, seed 3 | 43.39 | 93,749, 57,758, 39,715, 30,670, 25,213, 22,752, 21,436, 21,246 | stalled, stopped |
| r3 | first three-stage | none | 58.39 | 95,434, 64,067, 48,183, 41,418, 39,244 | behind, stopped |
| r5 | first three-stage | region stage band of 14 rows | 41.83 | 94,855, 58,927, 41,428, 31,615, 26,872 | stopped |
| r6 | first three-stage | as r5, `--no-tmdriv` | 22.79 | 93,764, 56,104, 37,612, 28,122, 23,922, 22,283, 21,950 | stalled, stopped |

The first floorplan of this kind could not be legalised: it boxed the
write port of each delay table's LUT RAM (and, through the rule for the LUT
in front of a register, the RAM's read cells and the carry chain of the
address subtraction) apart from the rest of its slice group. The static
placer stayed in "Strict legalising" for over ten minutes, so the script
now leaves free every register that a carry chain or LUT RAM feeds.

The heat maps of r2 at iteration 5 show where the router fails. The general
routing is about as full as with the paired crossbar (H02 127,061 of about
191,000, V02 120,929, H06 53,084, V06 49,295 wires in use), and the
overused wires of the nets classed by name are:

    region stage (selects and region registers)   19.7%
    copy port outputs (EBR data to the region)    19.5%
    tap lanes                                     16.2%
    lanes block                                    6.6%
    delay-line copies                              6.1%
    lane select entries                            5.4%
    noise and receiver ports, row stage of the tap path   9.0%

Two fifths of the overuse sit on the nets from the EBR pins to the region
multiplexers. Each data pin fed six of them, and a single region with the
whole crossbar on an otherwise empty die did not route with router2 either
(review C35). The fix was to restore the fabric register behind the EBR and
to take the pick stage's register from the tap lane, whose first register
was a plain copy of `lane_sample`, so the latency stays the same.

## Register behind the EBR restored

The netlist of commit 657b492 has the fabric register behind the EBR again
and the pick stage in the tap lane's sample register. It synthesizes to
51,692 LUT sites (61.8%) and 48,366 FF and packs to 58,539 TRELLIS_COMB
(69%) and 1,099 RAMW. The floorplan of that commit puts the port A lanes on
tile row 34 and the port B lanes back on tile row 58.

| Run | Floorplan and options | clk_core estimate (MHz) | Overused wires, iterations 1 to last | Outcome |
|---|---|---|---|---|
| v1 | seed 1 | 47.22 | 97,663, 61,550, 43,999, 34,652, 29,484, 26,878 | behind r1, stopped |
| v2 | seed 2 | 48.34 | 97,721, 61,065, 43,483, 34,460, 29,360, 26,434 | behind r2, stopped |
| v3 | region stage band of 14 rows | 48.36 | 98,401, 62,124, 44,196, 34,331, 29,413 | stopped |
| v4 | band of 14 rows, `--no-tmdriv` | 26.39 | 94,778, 56,066, 37,866, 27,532, 22,524, 19,940, 18,499, 17,735, 17,819, 18,045, 19,608 | best of all runs, rising from iteration 9, stopped |
| v5 | none | 58.21 | 98,945, 69,873, 54,779 | behind, stopped |
| v7 | as v4, router1 | 26.39 | router1 counts arcs, not iterations: 276,477 arcs, 1,672 still queued after 6,654 s | routed in 7,077 s, clk_core 34.96 MHz |
| v8 | as v4, HeAP with `--placer-heap-beta 0.75` | 35.02 | 112,749, 85,114, 77,556 | far behind, stopped |

v8's first attempt found no legal place for a window-base register of a
delay-line copy ("Unable to find legal placement for ... base_TRELLIS_FF_Q_7"):
its carry chain feeds it through the M input, which the floorplan's rule for
registers behind carry chains did not look at. The script now checks DI
and M.

The register helps the region stage's timing and makes no difference to
the congestion: with the placer's timing weights on, the runs fall more
slowly than r1 to r4. Placing for wire length alone (v4) gives the lowest
overuse seen in any run of the whole design, 17,735 wires, but its
estimate of 26 MHz shows how far timing then drifts. At v4's best
iteration the overuse lies on the region stage (25%), the tap lanes (19%),
the copy port registers' nets into the region stage (13%), the rest of the
tap path (11%), the delay-line copies (9%) and the lane select entries
(8%). The general wires are about two thirds in use (H02 132,659 and V02
129,140 of about 191,000 each, H06 57,066 and V06 51,473 of about 95,000).

`placement.png` is the placement of v1's floorplan (seed 1, placement only,
`--no-route`): tap path red, read path green, lanes blue, the rest orange
and other colours. The read path holds the three EBR row bands, the tap
path fills everything between them, and the lanes block the bottom rows.

Placed wire length by net class (half-perimeter of each net over its
cells, after placement of v1's floorplan, `--no-route`, 691,705 in all):

    tap lanes                  16.6%
    crossbar region stage      13.5%
    lanes block                10.9%
    other                       9.6%
    delay-line copies           9.3%
    tap ports (noise, sums)     6.9%
    lane select entries         4.7%
    copy port outputs           4.5%

## Routed: v7

v7 is the first whole-design run that routes. It is the netlist and
floorplan of commit 657b492, with the region stage in a band of 14 rows,
placement for wire length only (`--no-tmdriv`) and router1 in place of
router2, run as `ROUTER=router1 FIRST_STAGE_BAND=14 PNR_OPTIONS="--no-tmdriv"
flow/pnr.sh`. Router1 took 7,077 s. Timing fails, as the placement
estimate said it would, and `ecppack` packs the routed design into a
bitstream (1,667,039 bytes). `routed_v7.png` shows the routed placement,
coloured as `placement.png`.

    clock                           constraint MHz  achieved MHz  slack ns  verdict
    clk_core                        120.00          34.96         -20.274   FAIL
    clk_ctrl                         60.00          87.82          +5.279   PASS
    clk_eth_tx                      125.00         111.43          -0.974   FAIL
    eth_rxc                         125.00         153.44          +1.483   PASS

    TRELLIS_COMB  58,539 of 83,640 (70%)   TRELLIS_FF  48,366 (58%)
    TRELLIS_RAMW   1,099                    DP16KD 138, MULT18X18D 106

The worst clk_core path is the slot loader of that commit (before its
check was split over two cycles), placed without regard to timing over the
whole die: from `active_bank` at (68,77) to (13,8), through the loader's
checks to (70,86), (71,13) and back to its LUT RAM at (64,93), 28.6 ns of
which 26.6 ns is routing:

```
Info:   clk-to-q  0.40  0.40 Source system.core.read.active_bank_TRELLIS_FF_Q.Q
Info:    routing  6.35  6.75 Net system.core.read.active_bank (68,77) -> (13,8)
Info:    routing  5.93  16.47 Net system.core.read.loader.check_write_cycle_LUT4_A_Z[1] (27,12) -> (70,86)
Info:    routing  4.34  21.00 Net system.core.read.error_next_LUT4_Z_2_D[0] (70,86) -> (71,13)
Info:    routing  5.57  26.75 Net system.core.read.error_next_LUT4_Z_2_D_LUT4_D_Z[2] (71,13) -> (66,90)
Info:      setup  0.00  28.61 Source system.core.read.loader.port_use.0.17$DPRAM_COMB2.WD
Info: 2.02 ns logic, 26.59 ns routing
```

The worst clk_eth_tx path runs from the transmit reset through the
response FIFO's flush logic at the right edge (x 121) to a DP16KD of that
FIFO that the placer put at (64,22), in the delay lines' EBR row: 3.11 ns
of its 8.97 ns is that one net. Placing the host port's FIFO memories near
the RGMII pins would remove it.

So the design can route, but only with a placement that ignores timing,
which then spreads small blocks such as the loader over the die. The
timing-driven placements (r1 to r4, v1 to v3) did not route with router2
and were not tried with router1.

## What follows

With router2 no floorplan, seed or placer setting tried here gets below
about 17,700 overused wires, and the overuse is spread over the die.
Router1 routes the wire-length placement, but that placement is far from
timing. The design needs less routing in general, so that a timing-driven
placement routes. The region stage with its
six-way fan-out of every copy port register is the densest part and
carries a quarter of the overuse, so it comes first: its input fan-out
must fall, for example by giving each pair only the copies of its own
port group's half of a third, or by fewer, wider first-stage channels per
region. The tap lanes (about 600 TRELLIS_COMB each, a third of it LUT RAM)
and the lanes block come next.

The hold and crossing check (`tools/sta/check.py` on v7's routed netlist and
SDF, as `flow/pnr.sh` runs it) finds hold met on every clock, worst slack
0.217 ns on clk_core, and every crossing row within its bound except row 15:

    15   clk_ctrl>clk_core    static  36     8.838     7.236      8.333     -0.505    system.clocks.gear_reset_TRELLIS_FF_Q to mesh_a_rx[3]$tr_io$IOL
    sta: FAIL, 9 failures

One `gear_reset` register drives the resets of all 36 lane I/O cells on
both sides of the die, and 9 of those nets take longer than one core
cycle. A copy of the register near each side would shorten them.

Not checked in these runs: a second seed of v7, the strobe sampler's
margin, the 26-lane build.
