# Image with five steps of the transform area plan

This record places and routes the image with every unit as the steps of `doc/transform_area.rst`
were built: first with the engine without its held copy, the derived one-channel filter and the
sixteen-channel fold (`f7ab468`), then with the tree fields in block RAM, the plan compiler and
16-bit values as well (`3c6a6d8`). The flow is that of `make -j4 pnr-seeds` (`--placer static
--pre-place flow/floorplan.py --no-tmdriv`, router2 with the settings of `runs/pnr-full-10.md`,
the real LPF, no allow-fail or allow-unconstrained option).

| Netlist | Logic cells | Transform hard blocks | Lowest overuse, seeds 1 to 4 |
|---|---|---|---|
| run 3 of `runs/pnr-full-11.md` (`d05e47a`), seed 1 | 69,100 (82.6 %) | bound | 53,034 |
| three steps (`f7ab468`) | 65,992 (78.9 %) | bound | 26,585 to 28,788 |
| trial, edge filter sums removed, seeds 1 and 2 | 59,939 (71.7 %) | bound | 5,840 and 6,162 |
| the same trial, seeds 1 and 2 | 59,939 (71.7 %) | free | 814 and 860 |
| five steps (`3c6a6d8`) | 62,528 (74.8 %) | free | 7,857 to 14,285 |

No netlist routed. The sections below give each run.

## The merged unit

| Transform unit | LUT4 | CCU2C | FF | TRELLIS_COMB | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|---|
| before (`efd92c3`) | 5,342 | 4,060 | 12,385 | 17,274 | 170.77 | 167.81 | 152.53 | 155.71 |
| derived filter, fold of 16, no held copy (`f7ab468`) | 5,170 | 3,433 | 11,262 | 15,720 | 157.06 | 167.73 | 172.44 | 134.46 |

The unit is 1,554 logic cells and 1,123 flip-flops smaller than before this work. Two seeds miss
160 MHz out of context, each on a route across the unit, which the unit spreads over at will when
it is placed alone:

    seed 4  routing 3.74  6.52 Net front.filter.diff_..._B1 (64,45) -> (104,44)    history bank to the fold's difference chain
    seed 1  routing 4.32  6.32 Net engine.slot[2].operand[30] (48,81) -> (114,58)   saturated row to a multiplier 66 columns away

Both paths existed before the merge (`runs/ooc-xfs.md`), so they read as placement spread, but no
change was made for them. `make test-xfs` (0 errors, the check counts of `a7a75c4`), `make
test-xfs-sweep` (201 seeds, 0 errors), `make test-xfs-pairs` (2,704 logs byte for byte those of
the fold alone, latest delivery 16m + 126), `make test-xfs-gate` (4,376 and 4,315 checks, 0
errors), `make lint` and `make test-short` (17 passed, 0 failed) pass on the merge. A copy that
drops the centre tap from the one-channel mask fails the first whole-unit run of `make test-xfs`
(331 errors in 11,800 checks).

## Place and route

The image synthesizes to 57,281 LUT4 (68.5 %), 59,757 flip-flops (71.4 %), 179 EBRs and 152
multipliers, and packs into 65,992 logic cells (78.9 %) against 69,100 for run 3 of
`runs/pnr-full-11.md`.

| Seed | Placed wire (HPWL after legalisation) | Overused wires at iteration 1 | 5 | 9 | Lowest |
|---|---|---|---|---|---|
| 1 | 823,199 | 69,633 | 37,089 | 29,987 | 27,930 at 14 |
| 2 | 811,764 | 69,100 | 36,951 | 29,993 | 27,172 at 13 |
| 3 | 821,277 | 69,345 | 37,777 | 30,437 | 28,788 at 13 |
| 4 | 809,605 | 68,785 | 35,774 | 28,950 | 26,585 at 14 |
| run 3, seed 1 (`d05e47a`) | 924,641 | 79,327 | 55,841 | 53,799 | 53,034 at 8 |

Every seed turned and rose after iteration 13 or 14, and the runs were stopped at iteration 17.
The lowest overuse fell by about 30 % for 3,100 logic cells, but the image is still far from
routing. Between the image with every unit at 82.6 % (38,600 at best) and this one at 78.9 % the
lowest overuse falls by about 3,300 wires per percent of the logic cells, which reaches zero near
71 %, or about 59,500 logic cells. That is a straight line through two points and a guide, not a
figure the router has shown.

The placement estimate of seed 1 (`make placed-paths`) is 35.4 MHz on the allocator. Its state
and pending map were placed at x = 16, 22, 94, 101 and 105 of the die:

    0.45  core.plan_allocator.step flip-flop (16,45) -> switch_end logic (105,49)
    8.68  switch_end logic (105,49) -> logic (22,59)
   16.99  logic (22,59) -> logic (94,57)
   23.62  logic (94,57) -> core.plan_allocator.pending_map flip-flop (100,85)

The allocator has no block RAM or multiplier, so nothing in the floorplan holds it together, and
at 79 % the static placer puts its cells wherever room is left.

## How full the image may be, and the transform units' hard blocks

To learn how far the area has to come down, a trial netlist of `804fb68` had the constant sums
of both edge filters replaced by one of their inputs passed through the same registers (an
experiment, not committed). It packs into 59,939 logic cells (71.7 %), 7.2 points below the image above,
and was placed and routed with the flags of `make pnr-seeds`:

| Trial image, 71.7 % | Placed wire | Overused at iteration 10 | 20 | 40 | Lowest |
|---|---|---|---|---|---|
| floorplan of `make pnr`, seed 1 | 670,456 | 12,240 | 6,777 | 7,166 | 5,840 at 28 |
| floorplan of `make pnr`, seed 2 | 692,167 | 12,580 | 7,036 | 7,461 | 6,162 at 32 |
| transform units' multipliers and block RAMs left to the placer, seed 1 | 710,824 | 10,786 | 4,880 | 1,776 | 814 at 75 |
| the same, seed 2 | 697,731 | 10,934 | 4,730 | 1,816 | 860 at 75 |
| every multiplier and block RAM left to the placer, seeds 1 and 2 | 885,369, 871,746 | 29,348 and 26,269 at 7 | | | stopped at 7 |

With the floorplan of `make pnr` the trial image turns at about 6,000 overused wires, as the
image without the allocator and snapshot unit did at 73 % (`runs/pnr-full-11.md`), so the
straight line above was too hopeful. With the transform units' hard blocks left to the placer
the same netlist fell to 814 and 860 and then rose again after iteration 80, to 2,962 at 115,
when it was stopped. Their history banks are bound to block RAM rows 22 and 46 (band 0) and 70
and 82 (band 1) over about 50 columns, and the bank outputs meet at the edge filter. The placer
packs the 28 banks of a unit closer together and next to the filter. Left free, every other
unit's hard blocks scatter, as in `runs/pnr-full-4.md`, and the wire grows by 30 %.
`flow/floorplan.py` now binds every unit's hard blocks except the transform units'.

The allocator was also held to its region (84, 30 to 125, 70) with `ctx.constrainCellToRegion`
on the netlist of `f7ab468`. The static placer did not finish strict legalisation in 30 minutes,
as with all regions before (`runs/pnr-full-11.md`), and was stopped.

## Steps 3, 4 and 7, with the transform units' hard blocks free (`3c6a6d8`)

Three more steps of the area plan were built and merged: the engine's tree fields in block RAM
with `T_V` = 160 and `L_LINK` = 7 (step 3), the plan compiler of the sub-band list (step 4 in
part, without the channel table) and 16-bit channel and transform values (step 7). Out of context
the transform unit packs into 14,152 logic cells, 10,518 flip-flops and 47 EBRs and reaches
172.53, 149.68, 167.39 and 172.38 MHz on seeds 1 to 4 (`runs/ooc-xfs.md`). The image synthesizes
to 54,265 LUT4 (64.9 %), 57,723 flip-flops (69.0 %), 187 EBRs and 152 multipliers, and packs into
62,528 logic cells (74.8 %). It was placed with the new floorplan, the transform units' hard
blocks left to the placer.

| Seed | Placed wire | Overused at iteration 1 | 5 | 10 | 20 | Lowest |
|---|---|---|---|---|---|---|
| 1 | 801,106 | 62,490 | 26,810 | 17,106 | 9,828 | 7,857 at 31 |
| 2 | 802,904 | 63,580 | 29,513 | 19,996 | 14,254 | 13,931 at 24 |
| 3 | 813,981 | 63,596 | 29,137 | 19,625 | 14,323 | 14,285 at 19 |
| 4 | 795,628 | 63,068 | 27,997 | 18,854 | 13,263 | 12,786 at 25 |

Each seed rose again after its lowest point, and the runs were stopped at iterations 28 to 40.
The image is 3,464 logic cells (4.1 points) smaller than the first netlist of this record, and its
lowest overuse is a third to a half of that netlist's, but it is still far from routing. The trial image at 71.7 % with
the same floorplan left about 850 wires, so the image must come down by at least another 2,600
logic cells, and most likely more, because the trial image had lost the edge filters' sums, which
are dense nets of their own.

The placement estimate of seed 1 is 43.6 MHz, again on the allocator, now spread from y = 5 to
y = 79 on the right side:

    0.45  core.plan_allocator.step flip-flop (124,79) -> read_entry logic (110,30)
    6.48  read_entry logic (110,30) -> logic (116,79)
   11.89  logic (116,79) -> logic (113,56)
   14.96  logic (113,56) -> core.plan_allocator.pending_map flip-flop (74,5)
   22.93  end of path

A router2 heat map of seed 1 at iteration 10 (17,037 overused wires, `--router2-heatmap`, sorted
by `tools/heat_by_unit.py`) still puts most of the overuse on the transform units, with the
channelizers and the reassembly units next:

| Nets of | Overuse | Share |
|---|---|---|
| transform units, front (history outputs, edge filter) | 6,443 | 18.3 % |
| transform units, engine | 4,352 | 12.3 % |
| transform units, output queue | 2,690 | 7.6 % |
| transform units, all | 16,450 | 46.6 % |
| channelizers (filter 2,821, FFT 2,751) | 5,757 | 16.3 % |
| reassembly units | 5,299 | 15.0 % |
| everything else | 7,800 | 22.1 % |

`runs/pnr-floorplan.png` is this placement, with each unit's region drawn. The transform units
now reach from x = 5 to about x = 85.

## Not done

No seed routed, so there is no timing, hold or skew figure. The heat map was made for seed 1
of the last netlist only. The allocator's spread was not fixed: a region for it did not legalise, and no other
anchor was tried. The trial images were not committed.
