# Where the image with every unit congests

`runs/pnr-full-11.md` left the image with every unit unrouted and reported that the netlist of
run 3 (`d05e47a`) routed much worse than that of run 2 (`a39e2d3`). This round asked two
questions before any change: which nets the router cannot place, and what made run 3 worse.

## Congestion by unit

The placement of seed 1 of run 3 (`build/pnr/seed1/placed.json` of `make pnr` on `d05e47a`) was
routed again with `--router2-heatmap` and the routing settings of `make pnr`, and the map of
iteration 2 was sorted with `tools/heat_by_unit.py heat 2 placed.json 3`:

| Unit (net names) | Overuse | Share |
|---|---|---|
| core.band[].xform_unit | 81,780 | 51.7 % |
| core.port[].reasm_unit | 19,946 | 12.6 % |
| core.band[].chan_unit | 19,819 | 12.5 % |
| core.port[].framer_unit | 4,547 | 2.9 % |
| core.plan_switch[] and the plan stages' inputs | 4,571 | 2.9 % |
| everything else | 27,455 | 17.4 % |

The transform units hold 48 % of the image's logic cells and more than half of its congestion.
Within them the engine's nets take 32,468 (the held copy of the folded inputs, the leaves, the
accumulator inputs and the product nets), the front's 23,623 (history bank outputs into the edge
filter and the filter's sums) and the output queue's 14,330. Of the overuse, 85,145 lies in tiles
with all 8 logic cells used and 19,470 in tiles with 24 or more nets entering.

## Run 2 against run 3

Four netlists were placed on seed 1 with the flags of `make pnr` and routed for 11 to 15
iterations with the same settings, each with the strobe's FREQUENCY line of `97ba6df` in its LPF.
At `a39e2d3` the floorplan did not yet list the snapshot unit's block RAMs and stopped, so that
copy left them to the placer.

| Netlist, seed 1 | Placed wire | Overused at iteration 1 | 5 | 9 | Lowest |
|---|---|---|---|---|---|
| `a39e2d3`, run 2, snapshot RAMs left to the placer | 850,186 | 75,000 | 45,267 | 39,416 | 38,618 at 11, then rising |
| `3d695b9`, run 2 with the snapshot RAMs bound | 842,889 | 74,729 | 46,148 | 41,260 | 40,695 at 11, then rising |
| `97ba6df`, with one plan switch copy per unit | 905,007 | 78,225 | 51,010 | 46,603 | 46,603 at 9, then rising |
| `bb58a3e` with the floorplan of `3d695b9`, allocator and framer changes, copies merged | 882,243 | 77,644 | 50,864 | 46,625 | 46,625 at 9, then rising |
| `d05e47a`, run 3 (`runs/pnr-full-11.md`) | 924,641 | 79,327 | 55,841 | 53,799 | 53,034 at 8, stopped at 9 |

The second row places with 842,889 of wire, the figure that run 2 reported, so it is run 2's
placement. Its routing does not reproduce the run 2 row of `runs/pnr-full-11.md` (58,967 overused
wires at iteration 1 and 15,733 at iteration 9). The log behind those figures reports 61,065
logic cells and no snapshot unit, so it was a routing of the run 1 netlist. The image with every
unit has never come below about 38,600 overused wires, and every placement of it turns and rises
after 9 to 11 iterations.

The per-unit maps of iteration 2 separate the two later changes. The separate plan switch copies
add 3,660 at iteration 2 to the plan nets themselves (`core.plan_switch` and the inputs of the
reassembly, transform and snapshot plan stages), and the rest of their step is a different placement of the transform
units. The allocator and framer changes alter their own nets by under 1,000, while the
transform's nets moved by 4,500 at iteration 2 and 6,500 at iteration 9. A step of that size
between two placements of almost the same netlist is placement variation, so no change of run 3
except the plan copies is a cause that a fix could remove.

## Cause and what follows

The image with every unit does not route because it is too full where the transform units are.
No routing setting or small change has brought it near convergence, and the previous round's
reading that run 3 had regressed was based on a mislabelled log. The area must come out of the
transform unit, which needs a change of its architecture. `doc/transform_area.rst` is that plan:
about 5,600 logic cells fewer per unit, reviewed as `doc/design_review.rst` describes, built in
steps that are each tested alone.

## The engine without its held copy

The netlist of `f1af4a8` (the engine's held copy of the folded inputs removed, 610 flip-flops
fewer per band) packs into 69,092 logic cells and 60,783 flip-flops and placed on seed 1 with
883,566 of wire. It routed with 42,887 overused wires at iteration 9 and 42,939 at 10, against
53,799 at 9 for run 3, and was stopped at iteration 10. The difference is within the placement
variation above.

## Not done

No routing finished, so this round adds no timing or hold figure. Seeds 2 to 4 were not rerun.
