# Full-size routing after the transform unit's timing round

This round changed the transform unit three times and placed and routed the full image after each
change, to see whether fewer logic cells also mean less routing demand. Every run used the flow of
`make pnr-seeds` (`--placer static --pre-place flow/floorplan.py --no-tmdriv --router router2
--router2-alt-weights`, the real LPF, no allow-fail or allow-unconstrained option), on the
committed RTL of the commit named, and every run was stopped while router2 was still iterating.

## Runs

| RTL | Change to the transform unit | Logic cells | Placed wire, seeds 1 to 4 | Overused wires at iteration 10, seeds 1 to 4 | At iteration 20 |
|---|---|---|---|---|---|
| `6536835` (`runs/pnr-full-6.md`) | none | 57,246 | 640,339, 630,455, 633,106, 628,815 | 19,017, 17,741, 18,336, 17,917 | not recorded |
| `ea42727` (present) | control decisions a cycle ahead (`runs/ooc-xfs.md`) | 57,665 | 632,578, 634,976, 626,897, 629,350 | 18,155, 18,373, 18,381, 17,909 | 13,741, 14,109, 13,556, 13,467 |
| `4173e22` | and the zero-channel history reads | 57,021 | 695,247, 648,410, 655,544, 711,115 | 25,658, 21,146, 21,232, 24,941 | 22,077, 16,655, 17,556, 22,296 |
| scratch merge of `ea42727` and `3f319c5` | and the merged Q and O tree | 55,850 | 644,343, 645,557 (seeds 3 and 4 not run) | 29,355, 29,078 | 27,476 and 27,066 at 17 and 16, stopped |

The present RTL routes like the RTL before it, with 419 logic cells more. The zero-channel history
took 644 cells out of the image and put 2 to 13 % more wire and, at iteration 20, 18 to 66 % more
overuse into it.
The merged tree took out 1,815 cells and gave the worst overuse of the round. Both were taken out
of main again, and the transform unit keeps the clears of its history and separate Q and O trees.
Out of context both had shown the same sign: the merged tree routed alone in 18 times the time of
the unit without it, and only one of four seeds finished (`runs/ooc-xfs.md`).

The present RTL was then left to run, and stopped after 69 to 78 iterations (about 115 minutes of
router2):

| `ea42727`, seed | Overused wires at iteration 10, 20, 30, 60 | Lowest | Last | Placement estimate of the core clock |
|---|---|---|---|---|
| 1 | 18,155, 13,741, 11,761, 9,446 | 8,404 at 78 | 8,404 at 78 | 38.06 MHz |
| 2 | 18,373, 14,109, 11,981, 10,350 | 9,603 at 53 | 9,848 at 69 | 35.15 MHz |
| 3 | 18,381, 13,556, 11,235, 8,803 | 8,524 at 62 | 8,881 at 75 | 35.00 MHz |
| 4 | 17,909, 13,467, 11,785, 9,009 | 9,009 at 60 | 9,475 at 72 | 35.94 MHz |

Against the 7,416 to 9,617 of `6536835` after 64 to 90 iterations (`runs/pnr-full-6.md`) this is
the same course within the spread of the seeds, and no seed converged. Seed 2 rose again from
iteration 53 on.

## One signed digit less in the edge filters

To put a figure on the filter decision that `doc/design_review.rst` (row 22) asks for, a copy of
the present RTL had the least significant signed digit of every edge filter coefficient removed
(EL and EO, 172 digits down to 128, in `das_coef_pkg`). This changes the filter, so the copy is
not bit-exact with the model, the 70 dB analysis was not run on it, and it is not committed. It
only shows what the routing gains.

| Run | Logic cells | Placed wire, seeds 1 and 2 | Overused wires at iteration 10, 20 | At iteration 40 or 41 |
|---|---|---|---|---|
| present RTL (`ea42727`) | 57,665 | 632,578, 634,976 | 18,155 and 18,373, 13,741 and 14,109 | 10,767 and 11,130 |
| one digit less per coefficient | 56,124 | 603,689, 603,624 | 16,894 and 16,641, 12,374 and 12,641 | 9,063 and 9,069, stopped |

One digit less took 1,541 logic cells and 5 % of the wire out of the image and lowered the
overuse by 7 to 19 % at the same iteration, which is far from the third less wire of the
image that routed. A coefficient set with a quarter fewer digits would also have to meet 70 dB,
and the present set meets it with 0.38 dB to spare (README, known issue 16).

## Why fewer cells routed worse

Both rejected changes did the same thing. The zero-channel reads moved the OR of the two history
lanes from a LUT in front of each fold chain into the chain's own carry cells, which then compute
`(a | b) + (c | d)`, and the merged tree did the same with a Q digit and an O digit in each
first-level operand. A carry cell then takes four inputs per bit instead of two, and a slice of
such a chain uses all eight of its LUT inputs. The LUTs saved were cheap for the router, because
each fed one net into the neighbouring chain, while the extra pins of the chains all enter the
tiles of the chains. `runs/pnr-full-6.md` found that the overuse of a tile grows with the nets
that enter it, and this round fits that. It was not isolated further (for example by counting the
entering nets of these tiles on a placement).

## Where the demand is

On the placement of seed 1 of `6536835` (`make floorplan`, `tools/wire_length.py`), 2 % of the
nets carry 27 % of the placed wire:

| Net length (tiles) | Wire length | Share | Nets |
|---|---|---|---|
| 0 to 9 | 228,721 | 35.7 % | 126,378 |
| 10 to 19 | 118,113 | 18.4 % | 8,895 |
| 20 to 29 | 62,989 | 9.8 % | 2,642 |
| 30 to 39 | 55,955 | 8.7 % | 1,660 |
| 40 and more | 175,034 | 27.3 % | 2,986 |

The long nets are spread over many buses: the fold sums of each edge filter into its three trees
(its 28 history banks sit on two block RAM rows over 50 columns, so the filter is stretched as
wide), the channel stream into those banks, the transform outputs to the four reassembly units,
the beat table's control fields across the engine's trees, and the channelizer's products out of
the DSP rows. No single net or unit stands out.

A heatmap run of seed 2 of `6536835` (`--router2-heatmap`, stopped at iteration 31, read with
`tools/heat_by_unit.py`) shows how full the fabric is at that point, counted over the whole die:

| Wire type | Used | Of | Use | Overused |
|---|---|---|---|---|
| V02 | 123,076 | 192,000 | 64.1 % | 2,717 |
| H02 | 124,934 | 191,008 | 65.4 % | 1,281 |
| H06 | 54,556 | 95,504 | 57.1 % | 2,413 |
| V06 | 48,069 | 96,000 | 50.1 % | 403 |
| H01 | 33,376 | 68,604 | 48.7 % | 828 |
| V01 | 26,818 | 47,500 | 56.5 % | 456 |
| H00, V00 | 52,028 | 94,000 | 55.4 % | 591 |
| tile input wires (NONE) | 397,219 | 1,349,704 | 29.4 % | 2,146 |

The two transform units' nets carried 70 % of the overuse at that iteration, the channelizers
16 % and the reassembly units 11 %. Every span wire type is at half to two thirds of its supply
averaged over the die, the I/O ring and the block RAM and DSP rows included, so the shortage is
in the fabric as a whole and not in a few hot spots.

Synthesis without `-nowidelut` was also tried on `6536835`. It gave 24,080 LUT4 (1,023 more),
2,196 PFUMX and 400 L6MUX21 with the same carry cells, so the wide multiplexers do not pay for
themselves in this design and the flow keeps `-nowidelut`.

## What it means for the image

The only image that routed so far had one transform unit (40,831 logic cells, 422,660 units of
placed wire, `runs/pnr-full-6.md`), and it needed 1,178 iterations. The present image has 57,665
cells and 632,578 of wire on seed 1. The units that are not yet built (allocator, band monitors,
snapshot unit) add about 10,000 LUTs in the plan, which would put everything but the two transform
units at about 32,000 cells. For the whole product to stay near the one image that routed, the two
transform units together would have to fit in about 9,000 cells, 4,500 each, which is the
architecture's own budget for the unit. The smallest unit that computes the specified values at
the specified rate was costed at about 16,300 cells (`doc/transform_plan.rst`), and this round
showed that moving logic into the carry cells lowers the cell count but raises the demand. The
image as specified therefore cannot be routed on the LFE5U-85F with this flow, and closing the
gap needs less work per block than the specification asks (`doc/design_review.rst`, row 22).

## Not done

No run routed, so there is still no routed Fmax, hold figure, routed skew of the clock
crossings, routed QSPI budget or bitstream. The merged tree was run on two seeds only and to
iteration 17, and the heatmap only to iteration 31. Whether the extra pins of the carry cells
cause the worse routing was inferred and not isolated.
