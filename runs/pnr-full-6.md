# Where the routing demand comes from

`make pnr` stalls at about 9,400 overused wires (`runs/pnr-full-5.md`). This round asked how much
smaller the image has to be before router2 converges, and which part has to shrink. Every run used
the flow of `make pnr` (`--placer static --pre-place flow/floorplan.py --no-tmdriv --router router2
--router2-alt-weights`, the real LPF, no allow-fail or allow-unconstrained option) on a netlist of
the RTL of `468b094`, changed by hand as the table says. The changed netlists were experiments and
are not committed.

## Runs

| Run | Change to the image | Logic cells | Placed wire | Overused wires at iteration 10, 30, 60 | Lowest, or result |
|---|---|---|---|---|---|
| baseline, seed 1 (`runs/pnr-full-5.md`) | none | 59,092 (70.7 %) | 638,306 | 18,659, 12,694, 10,622 | 9,867 at 94 |
| heap placer, seed 1 | `--placer heap --placer-heap-no-ctrl-set` in place of the static placer | 59,092 | 706,336 | 36,167 | 34,934 at 14, stopped |
| threads, seed 1 | `--threads 8` beside the same run with one thread | 59,092 | | 15 iterations in the time one thread took for 13 | stopped at 15 |
| E4, seeds 1 and 2 | multiplier result registered in the DSP block (pipeline register) instead of the fabric, 3,888 flip-flops fewer | 59,071 | 636,076, 639,028 | 18,638 | stopped at 10, same course as the baseline |
| E5, seeds 1 and 2 | transform units' multipliers and block RAMs left to the placer | 59,092 | 645,967, 633,455 | 17,898, 19,227 | 10,006 at 70, stopped |
| E1, seeds 1 and 2 | both edge filters replaced by a plain sum of the 15 taps, same latency | 52,231 (62.4 %) | 552,769, 551,863 | 14,962, 14,716 | 5,489 at 110, 6,538 at 72 |
| E2, seeds 1 and 2 | band 1 transform unit removed, its stream taken from band 0 | 40,831 (48.8 %) | 442,713, 438,910 | 9,012, 8,627 | 2,081 at 119, 1,251 at 316 |
| E2 free, seed 2 | E2 with the remaining transform unit's multipliers and block RAMs left to the placer | 40,831 | 422,660 | 6,387, 2,737, 1,373 | **routed** after 1,178 iterations (23 min of router2) |

With the heap placer, `--placer-heap-no-ctrl-set` let it legalize the engine's leaf flip-flops for
the first time, but the placement had 11 % more wire and twice the overuse. In E2 band 1's stream
was a register copy of band 0's with band 1's channel values folded in, so that band 1's
channelizer stayed in the image.

## What the runs show

The heap placer and the DSP pipeline register (E4) leave the overuse where it was, and more threads
barely shorten an iteration of router2, so none of them went into `make pnr`. The overuse falls with the logic of the transform units and with nothing else that
was tried. Removing the edge filters' constant sums (7,000 cells) took it down by about 40 %, but it
still stalled. With one transform unit left (E2) router2 still did not converge while that unit
was pinned to its floorplan sites, and 63 % of the overuse that remained at iteration 110 lay in
that one unit's nets, although half the die was free:

| Unit in E2, iteration 110 (net names) | Overuse | Share |
|---|---|---|
| transform unit, band 0 | 2,857 | 62.6 % |
| channelizer FFTs | 556 | 12.2 % |
| channelizer filters | 277 | 6.1 % |
| reassembly units | about 450 | about 10 % |

Only when that unit could also choose its own block RAM and multiplier sites did the image route.
Its core clock then reached 41.8 MHz, and the worst path was the datapath reset, which crosses the
die three times through logic:

    routing  4.94   5.34 Net core_rst (119,14) -> (92,71)
    routing  5.67  11.18 Net core.grid_step_LUT4_C_Z (92,71) -> (39,19)
    routing 10.00  21.36 Net core.datapath_rst (39,19) -> (120,18)

The full image has the same reset path. nextpnr names no path for its placement estimate, so it was
not checked whether that path also set the estimates of 37 to 58 MHz in the earlier records. Every
other clock of that run met its target.

`tools/heat_by_unit.py` now also sorts the overuse by the number of nets that enter a logic tile
from other tiles. In E2 at iteration 110 a tile that takes 24 or more nets carries almost four
times the overuse of one that takes fewer than 16, and most such tiles belong to the transform
unit: the gather of the sub-band list (`ordered`, 26 entering nets per tile, 6.6 overused wires per
tile), the output queue lanes and the fold.

| Nets entering a logic tile | Tiles | Overuse | Per tile |
|---|---|---|---|
| 0 to 15 | 4,708 | 2,128 | 0.45 |
| 16 to 23 | 2,109 | 1,364 | 0.65 |
| 24 to 31 | 227 | 386 | 1.70 |
| 32 and more | 5 | 16 | 3.20 |

## Reset tree

A registered reset copy per unit instance (18 copies as TRELLIS_FF cells, so that yosys keeps them
apart, with the datapath reset formed a cycle ahead from the frame timer) was built and merged in
`88b616b`. It kept every observable cycle and raised the placement estimate of the core clock on
seed 1 from 42.35 to 52.22 MHz, but it cost 827 logic cells, because units with their own reset no
longer shared logic that yosys had merged, and the image placed and routed worse on every seed. It
was taken out again in `765c8a3`.

| `make pnr-seeds`, RTL | Placed wire, seeds 1 to 4 | Overused wires at iteration 10 | At iteration 40 |
|---|---|---|---|
| `b66c2fd` (block RAM output register) | 640,468, 638,064, 638,692, 642,809 | 19,659, 18,933, 19,020, 19,749 | 11,594, 11,067, 11,909, 12,117 |
| `6536835` (and the list in LUT RAM) | 640,339, 630,455, 633,106, 628,815 | 19,017, 17,741, 18,336, 17,917 | not run that far |
| `88b616b` (and the reset tree) | 704,152, 653,128, 647,167, 665,618 | 24,553, 20,659, 20,007, 21,525 | 18,879 (at 30), 13,535, 12,514, 13,851 |

By unit the extra wire of seed 1 was spread over every unit, and the mean net of each transform
unit grew from 4.2 and 4.6 to 4.5 and 5.0 tiles (`tools/wire_length.py`). We read this as each
reset copy, with hundreds of loads in its unit and one net to the common synchronizer, pulling
its unit towards that point. The list change gave about 7 % less overuse at iteration 20.

## Present RTL

`make -j4 pnr-seeds` on the RTL of `6536835` (the head after the reset tree was taken out), stopped
after 76 to 90 iterations of about 80 minutes:

| Seed | Placed wire | Overused wires at iteration 10, 30, 60 | Lowest | Last |
|---|---|---|---|---|
| 1 | 640,339 | 19,017, 12,973, 10,431 | 9,617 at 71 | 9,943 at 76 |
| 2 | 630,455 | 17,741, 10,849, 8,375 | 7,416 at 90 | 7,416 at 90 |
| 3 | 633,106 | 18,336, 12,381, 9,278 | 8,974 at 64 | 9,390 at 79 |
| 4 | 628,815 | 17,917, 11,802, 8,871 | 8,079 at 71 | 8,455 at 79 |

The lowest overuse is 2 to 27 % below the 9,425 to 10,142 of `runs/pnr-full-5.md`, reached in
fewer iterations, but no seed converged. The placement estimate of the core clock on seed 1 is
35.5 MHz. `runs/pnr-floorplan.png` is the placement of seed 1 (`make floorplan`). The run of E2
with its transform unit on its floorplan sites was still iterating at 764 overused wires after
963 iterations when it was stopped.

## What follows

The image routes with one transform unit and not with two, so the two units together have to
lose about the routing demand of one of them, roughly 18,000 logic cells and 42,000 nets, before
the allocator, band monitors and snapshot unit add theirs. Two of the local hot spots found here
were then removed. The history banks and the interior store register their outputs inside the
block RAM (1,232 flip-flops fewer per unit), and the sub-band list is written one entry per cycle
into LUT RAM instead of being gathered by rank in one step (1,019 logic cells fewer per unit,
`runs/ooc-xfs.md`). Neither changes the size of the problem. A plan for a unit of about half the size
(`doc/transform_plan.rst`) found that the adders and memories alone take about 9,300 cells of
the 9,000 that would be needed, so closing the gap is a decision on the filters or the
requirements (`doc/design_review.rst`, row 22).

## Not done

No run of the full image routed, so there is still no routed Fmax, hold figure, routed skew of the
clock crossings, routed QSPI budget or bitstream. E2 free is not the product (one band has no
transform), and its figures only show where the limit lies. E1 seed 1, E2 seed 1 and both E5 runs
were stopped while still iterating, and so were the four seeds of the present RTL.
