# Whole design with the paired read crossbar and a floorplan: placed, not routed

The first full place and route (`runs/first_full_pnr`) did not route: router2
settled at about 64,000 overused wires and then rose again. These runs test
two changes against it, a floorplan (`flow/floorplan.py`, a `--pre-place`
script) and a read crossbar whose first-stage channels are shared by the two
lanes of a pair (`rtl/read/crossbar_pair.v`), which halves the largest block
of the design. Every run is one seed of `flow/pnr.sh` (nextpnr-ecp5 0.11,
router2), with `--router2-heatmap` to see where the router fails. The
machine was shared with up to eight other jobs (load 10 to 40), so run times
are long and not comparable.

## Floorplan on the old crossbar

The old netlist is commit 58cc12f (60,709 LUT sites, 68,448 TRELLIS_COMB
after packing).

| Run | Placer | Floorplan | Outcome |
|---|---|---|---|
| old_fp_heap | HeAP | regions, each tap lane's logic in a box around its DSP block | no legal placement: `tap[17].lane_unit.shifted_real_LUT4_Z` after 10,001 attempts |
| old_fp_heap2 | HeAP | as above, boxes 17 rows high and 19 columns wide | no legal placement: `tap[17].lane_unit.ramp.0.20$DPRAM_COMB0` |
| old_fp_static | static | regions and lane boxes | still in "Strict legalising 65818 cells" after 25 minutes, stopped |

The tap-lane boxes share rows with the first-stage boxes and leave too few
LUT RAM slices for the lanes' ramp memories, so the floorplan now keeps only
each lane's multipliers on a fixed DSP block and its second crossbar stage
in the box (`TAP_BOX=0`, the default).

## Paired crossbar

The netlist is commit 58cc12f with `crossbar_pair` in place of
`crossbar_lane` (the loader's pair check was added later and is not in it):

    LUT sites in all                 52624  62.9% of 83,640   (yosys, was 60,709)
    TRELLIS_FF                       38585  46.1%             (was 42,041)
    Info:         TRELLIS_COMB:   60970/  83640    72%       (nextpnr, was 68,448)

| Run | Placer | Floorplan | clk_core estimate after placement (MHz) | Overused wires, router2 iterations 1 to last | Outcome |
|---|---|---|---|---|---|
| n1 | static | none | 67.65 | 94,261, 63,098, 46,083, 37,271, 33,029, 31,939 | stopped at iteration 6 |
| n2 | HeAP | regions, lanes spread along DSP rows 10, 34, 58 | 50.75 | 100,843, 68,459, 52,574, 46,224, 43,801, 44,396 | rising, stopped |
| n3 | static | as n2 | 52.15 | 92,163, 57,488, 39,152, 28,643, 23,023, 20,121, 18,423, 18,172, 17,939, 18,460 | rising from iteration 10, stopped |
| n4 | static | regions, lanes in DSP rows 34 and 58 only | 54.00 | 95,726, 61,198, 43,157, 33,816, 30,339 | behind n3, stopped |
| n5 | static, seed 2 | as n3 | 51.50 | 92,438, 57,198, 38,718, 29,094, 23,964, 21,026, 19,355, 18,410, 18,331, 19,191, 20,587 | rising from iteration 10, stopped |

The paired crossbar helps: with the same placer, the old design never went
below 64,278 overused wires, and n3 reaches 17,939. A run of n3 with the
first-stage boxes opened to the whole die (n7) did not start, because the
script built regions outside the die; the script now clamps them. The floorplan helps the
static placer (n3 against n1) but not HeAP (n2). Putting all lanes in two DSP
rows (n4) did worse than spreading each row bus along its own row. A second
seed of n3 (n5) stalled at the same level.

None of these runs routes. The heat maps of n3 show why. After ten
iterations the general routing is nearly full everywhere, not at a few hot
spots:

    wire type   in use   overused     of all wires of the type
    H02         135,397     3,471     71%
    V02         131,964     4,688     69%
    H06          61,183     3,527     64%
    V06          52,559     1,669     55%

`placement.png` is the placement of n3 (placement-only rerun, same seed and
script): tap path red, read path green, lanes blue, the rest orange. The read
path holds the middle of the die around the three EBR rows, the tap path the
top, the bottom and the gaps, and every tile is in use. The overused nets are
mostly the crossbar's (channels, their selects and the copy ports, about half
of the overuse at iteration 9) and the tap lanes' own nets (15%).

## Groups of four (trial, not committed)

A trial shared each channel between four lanes instead of two (the same RTL
with the group size changed in `read_path.v` and the floorplan script, on
commit 20d4b38, which also has the capture buffer). It synthesized to 49,596
LUT sites (59.3%) and 58,155 TRELLIS_COMB after packing, but routed no
better:

| Run | Placer | Floorplan | clk_core estimate (MHz) | Overused wires, iterations 1 to last | Outcome |
|---|---|---|---|---|---|
| q1 | static | as n3 | 54.00 | 85,327, 54,198, 37,298, 29,269, 25,045, 22,673, 21,137, 21,179, 21,361, 22,111 | rising from iteration 8, stopped |

The crossbar's channel and pick nets still carried a quarter of the overuse
at iteration 10, the tap lanes 13%, the delay-line copies 11%, the receiver
sums and noise 9% and the stream words to the write side 7%. Halving the
channels again moved little, so the crossbar's channel count is not what
holds the router back now.

## What follows

The design needs less wire or a placement that keeps each net short, not a
narrower crossbar alone. The next steps:

* Place the lanes of a channel group next to each other and next to the
  centre of their regions, so a channel net does not span a DSP row. The
  present floorplan spreads a row bus's lanes along the whole row, which
  puts the two lanes of a pair up to 18 columns apart and the lanes of a
  group of four up to 45.
* Reduce the tap path, which at about 26,000 TRELLIS_COMB is 1.4 times its
  derived estimate, and the write-side fan-out of the stream words to all
  54 copies.
* Then repeat n3 on four seeds.

Not checked in these runs: routed timing, hold, clock crossings on routed
delays, the 26-lane build.
