# Image with the derived one-channel filter and the sixteen-channel fold

This round placed and routed the image with the first two built steps of `doc/transform_area.rst`
in both transform units: the one-channel filter derived from the lower-edge filter and the first
butterflies of k = 16 in the fold, on top of the engine without its held copy. The flow is that
of `make -j4 pnr-seeds` (`--placer static --pre-place flow/floorplan.py --no-tmdriv`, router2 with
the settings of `runs/pnr-full-10.md`, the real LPF, no allow-fail or allow-unconstrained option).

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

## Not done

No seed routed, so there is no timing, hold or skew figure. The heat map was not made for this
netlist.
