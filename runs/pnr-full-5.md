# Full-size place and route without timing drive

The floorplanned image of `b01c4df` placed legally but router2 held at 18,000 to 20,000 overused
wires (`runs/pnr-full-4.md`). This record covers the next round on the same RTL. Every run used
`nextpnr-ecp5 --85k --package CABGA756 --speed 8 --lpf constr/das.lpf --pre-place
flow/floorplan.py --router router2 --router2-alt-weights`, with no allow-fail or
allow-unconstrained option.

## Where the overuse is

A heatmap run (`--router2-heatmap`, seed 1, as in `runs/pnr-full-4.md`) was read with
`tools/heat_by_unit.py`, which sorts the overuse of one iteration by wire type, by the unit that
names the net and by the number of logic cells in the tile. Iteration 10:

| Wire type | Used | Overused |
|---|---|---|
| V02 | 120,597 | 6,255 |
| tile input wires (NONE) | 412,203 | 5,812 |
| H06 | 54,748 | 5,620 |
| H02 | 120,793 | 2,470 |
| H01 | 33,153 | 2,229 |
| V06 | 46,366 | 900 |

| Unit (net names) | Share of the overuse |
|---|---|
| transform front (history, edge filter, interior store) | 26.1 % |
| transform engine | 21.2 % |
| channelizer filter and FFT | 13.9 % |
| transform output queue | 5.9 % |

The overuse lies in 8,483 tiles and is spread over the whole die. Full tiles (8 logic cells)
carry 5.6 overused wires each and empty tiles 2.5. One horizontal hex wire in ten (H06) was
overused against one vertical in fifty. The two transform units hold 85,000 of the 148,000 nets.

The single net with the most overuse was nextpnr's constant 0. It ran from one LUT at X7/Y59 to
9,016 pins, 7,440 of them the D inputs of carry cells. The hand-built adders of the transform
unit (`xfs_chain`) tie their unused inputs to 0, and yosys turns an open input into a 0 as well.

## Fixes

Two changes went into `make pnr`, on the same RTL.

* `tools/open_carry_pins.py` runs after synthesis and leaves open every constant carry cell
  input that the cell's 16-bit LUT function ignores. Such an input is ignored by the carry logic
  too, which reads INIT[3:0] with A and B, so the cell computes the same value. It opened 18,368
  inputs on 12,264 carry cells, and the constant 0 net fell from 9,016 to 1,038 pins. The
  script stops on an INIT value it cannot read, which a netlist with an `x` in an INIT showed.
* `--no-tmdriv`. The placement estimate of the core clock was 51 to 58 MHz against 120, so the
  timing-driven placement traded wire for paths that fail anyway. Without it the placed wire
  length of seed 1 fell from 669,979 to 639,989 and then 638,306 with the open inputs.

| Run (seed 1) | Placed wire | Overused wires at iteration 1, 10, 20, 30 | Lowest |
|---|---|---|---|
| timing-driven, as `runs/pnr-full-4.md` | 669,979 | 57,320, 25,835, 22,717, 19,790 | 20,014 at 34 (stopped) |
| `--no-tmdriv` | 639,989 | 53,260, 19,790, 15,385, 13,550 | 11,670 at 59 (stopped) |
| `--no-tmdriv`, open carry inputs (`make pnr`) | 638,306 | 52,251, 18,659, 14,275, 12,694 | 9,867 at 94 (stopped at 96) |

Tried and not kept:

| Setting | Result |
|---|---|
| `--placer heap`, beta 0.75 and 0.8, placement timeout raised | no legal site for a leaf flip-flop of the engine after 10,001 attempts, the option did not change the count |
| `--placer static --parallel-refine` | the same placement as without it |
| `--placer sa --no-tmdriv` | wire length 12.1 million after 10 annealing iterations, stopped |

## Result

`make -j4 pnr-seeds` on the open-input netlist of `b01c4df`:

| Seed | Placed wire | Placement estimate of the core clock | Overused wires at iteration 10, 30, 60, 90 | Lowest | Last (stopped) |
|---|---|---|---|---|---|
| 1 | 638,306 | 39.3 MHz | 18,659, 12,694, 10,622, 10,186 | 9,867 at 94 | 10,022 at 96 |
| 2 | 639,084 | 39.2 MHz | 19,322, 12,411, 11,054, 10,539 | 10,142 at 98 | 10,142 at 98 |
| 3 | 634,816 | 38.6 MHz | 18,813, 12,565, 10,781, 9,833 | 9,801 at 76 | 10,138 at 101 |
| 4 | 638,113 | 37.4 MHz | 18,386, 12,472, 10,967, 9,963 | 9,425 at 101 | 9,587 at 107 |

The runs took about three hours each and were stopped. One run of seed 1 on the RTL of
`7f1efa8`, with the registered fold of the transform unit (`runs/ooc-xfs.md`), placed 641,325
(estimate 36.4 MHz) and followed the same course: 52,875, 19,920 and 13,559 overused wires at
iterations 1, 10 and 30, lowest 11,940 at 49, stopped at 51.

The lowest overuse is about half that of `runs/pnr-full-4.md` (9,425 against 17,798), but no
seed converged. After iteration 60 it falls by about 15 wires per iteration and goes up and down
by a few hundred, so it is not on a course to zero. There is still no routed Fmax, hold figure,
routed skew of the clock crossings, routed QSPI budget or bitstream. The placement estimate of the
core clock fell to 37 to 39 MHz without timing drive. Timing drive should come back once the
image routes.

## What this means

Overuse has tracked the logic cells of the image through every round, about 2,700 wires per
percent of the device without a floorplan, and it lies two thirds over the transform units. The
image still lacks the allocator, the band monitors and the snapshot unit, about 10,000 LUTs of the
plan. The transform units are the cause: 18,429 logic cells and 42,500 nets each against a plan
budget of 4,500 LUTs. A transform unit near its budget is therefore the next step, and it is a
change of architecture that needs its own design review.
