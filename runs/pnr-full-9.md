# Router weights and the resets on primary clock lines

The runs of `runs/pnr-full-8.md` levelled out at 3,200 to 4,200 overused wires after about 200
iterations. This round changed two things: the congestion weights of router2, and the way the core
and datapath resets reach their loads. Every run placed with the flags of `make pnr` (`--placer
static --pre-place flow/floorplan.py --no-tmdriv`, the real LPF, no allow-fail or
allow-unconstrained option) and routed the written placement in a second nextpnr run with
`--router2-alt-weights` and a search box margin of 16 tiles, with the weights below set in the
design's settings. Runs that were not `make pnr` were started by hand with the same commands.

## Router weights

Seven runs with six weight settings were routed from the same placement (seed 1 of `1185475`, 617,442 of placed wire).
The alternate weights alone are the flow of `f73be09`. The other runs set
`router2/currCongWeightMult` to 1, and some also lowered `router2/histCongWeight`. The effect of
the multiplier was read from the runs; the nextpnr source of the installed version was not
checked.

| Weights | Overused wires at iteration 10 | 20 | 30 | 40 | 60 | Lowest | Then |
|---|---|---|---|---|---|---|---|
| alternate weights (`f73be09`) | 15,844 | 11,034 | 9,044 | 7,807 | 6,097 | 2,777 at 253 | 3,378 at 297, stopped |
| multiplier 1 | 6,599 | 1,931 | 1,031 | 869 | | 857 at 39 | 2,446 at 57, stopped |
| multiplier 1, again | 6,574 | 2,004 | 1,067 | 1,092 | | 990 at 34 | rising, stopped |
| multiplier 1.05 | 6,353 | 1,878 | 1,048 | 903 | | 829 at 35 | 2,251 at 56, stopped |
| multiplier 1, history 0.1 | 8,943 | 3,135 | 1,304 | 728 | 609 | 577 at 57 | 1,351 at 85, stopped |
| multiplier 1, history 0.02 | 10,694 | 4,477 | 2,187 | 1,191 | 545 | 163 at 163 | 707 at 230, stopped |
| multiplier 1, history 0 | 11,521 | 5,750 | 3,544 | 2,417 | 1,466 | 314 at 953 | 314 at 1,402, stopped |

With the multiplier at 1 the overuse fell about ten times faster than with the alternate weights
alone, to a lowest point, and then rose again. The total of wires in use grew by about 1,000 per
iteration during the rise (1,324,391 at the lowest point of the first run, 1,343,268 eighteen
iterations later), so we read the rise as the history cost pushing nets onto ever longer detours.
The lower the history weight, the lower and later the lowest point. With no history cost the
count fell without rising again and held at 314 to 315 overused wires from about iteration 700
until the run was stopped at iteration 1,402:

    Info:     iter=40 wires=1285404 overused=2417 overuse=2436 archfail=NA
    Info:     iter=953 wires=1299410 overused=314 overuse=317 archfail=NA
    Info:     iter=1402 wires=1299408 overused=314 overuse=317 archfail=NA

Seed 4 behaved the same (lowest 1,011 with the multiplier at 1, then rising, and 420 at iteration
289 with no history). `make pnr` now routes
with the multiplier at 1 and no history cost (`ROUTE_SETTINGS` in the Makefile). No setting was
found with which router2 finishes.

The remaining overuse was read from a heatmap run with no history cost (`tools/heat_by_unit.py`,
iteration 234, 406 overused wires). It lies mostly on the short wires (H00 117, H01 84, tile
inputs 80) of a few regions next to block RAM rows: around (48 to 55, 68 to 71), where the band 1
transform unit's history banks sit, around (88 to 103, 80 to 83) beside the port 1 reassembly block
RAMs, and around (96 to 103, 20 to 23) beside those of port 2. By net names, 29 % is in the edge
filter front ends, 18 % in the output queues, 14 % in the transform engines and 15 % in the
reassembly histories. The hot regions of an earlier heatmap (multiplier 1, iteration 36) were not
fuller than the rest of the die (10.7 and 10.1 placed cells per tile with logic, against 10.4
over the die), so we take the cause to be the wiring of the block RAM outputs and the units'
control nets rather than cell density. Rows 22, 46 and 70 had every block RAM site taken, and
only row 82 had free sites.

## Resets on primary clock lines

The core reset had one flip-flop for about 3,000 loads and the datapath reset was a LUT behind it
with about 800 loads, both over the whole die, and the reset was the worst core path in the one
image that routed (41.8 MHz, `runs/pnr-full-6.md`). Both are now sent through a DCCA on a primary
clock line (`rtl/top/das_top.sv`, `rtl/core/das_core.sv`). nextpnr routes every load of a DCCA
output from the global line. With the LUT inputs of the resets on that line, router2 stopped on
its first iteration on seed 2 (`Failed to route arc 0.0 of net 'host.toggle_seen'`), in a tile
where two LUT inputs took the reset from the global line. `tools/global_loads.py` therefore moves
the 98 logic inputs (LUT inputs and one flip-flop data input) back to the DCCA input, after
synthesis, so that only reset, enable and clock pins load the line. It stops with an error on a
netlist without such a DCCA, which it was seen to do on the netlist of `1185475`.

| Netlist | Logic cells | Placed wire, seeds 1 to 4 | Core clock placement estimate, seeds 1 to 4 |
|---|---|---|---|
| `1185475` (`runs/pnr-full-8.md`) | 56,832 | 617,442, 617,697, 616,776, 620,876 | 44.83, 44.58, 45.08, 43.61 MHz |
| resets on DCCA, all loads on the line (seeds 1, 2) | 56,802 | 617,312, 613,490 | 63.78, 65.86 MHz |
| resets on DCCA, logic loads moved (`make pnr-seeds`) | 56,802 | 620,000, 619,507, 616,670, 621,561 | 55.48, 52.61, 54.38, 53.84 MHz |

`make -j4 pnr-seeds` on `a308b45`, with the new weights, reached a lowest 350, 459, 488 and 399
overused wires on seeds 1 to 4 by iterations 529, 311, 262 and 491 and was stopped. The placement estimate of
the ADC 1 word clock on seed 1 is 113.99 MHz against 120. The global lines are taken in this order:
core reset 0, datapath reset 1, then the seven clocks on 2 to 8.

A global line adds its insertion delay to the reset path, and nextpnr gives global nets no delay,
so the estimate and a routed report leave that delay out (`doc/clocks_resets.rst`).

## Block RAM rows with free sites

The floorplan of `30800b0` leaves x = 44 to 62 of row 70 free, moving those band 1 history banks
to row 82, and gives port 1's 13 reassembly RAMs every other site of row 82 from x = 62, where
they took every site from x = 87 before. The other rows had no free sites to give. With no
history cost, on the netlist of `736791b` (seeds 1 and 2 started by hand with the commands of
`make pnr`, seeds 3 and 4 by `make -j2 pnr-seeds SEEDS="3 4"` on `30800b0`):

| Floorplan, seed | Placed wire | Core clock estimate | Overused at iteration 50 | 70 | 90 | Lowest |
|---|---|---|---|---|---|---|
| every site, 1 | 620,000 | 55.48 MHz | 1,836 | 1,258 | 926 | 350 at 529 |
| free sites, 1 | 605,517 | 52.44 MHz | 1,759 | 1,131 | 785 | 261 at 285 |
| every site, 2 | 619,507 | 52.61 MHz | 2,020 | 1,347 | 1,016 | 459 at 311 |
| free sites, 2 | 605,067 | 52.10 MHz | 1,847 | 1,231 | 863 | 389 at 201 |
| every site, 3 | 616,670 | 54.38 MHz | | | | 488 at 262 |
| free sites, 3 | 608,960 | 53.14 MHz | 1,751 | 1,113 | 812 | 354 at 204 |
| every site, 4 | 621,561 | 53.84 MHz | | | | 399 at 491 |
| free sites, 4 | 607,415 | 55.50 MHz | 1,893 | 1,301 | 960 | 501 at 169 |

The free sites took 1.3 to 2.3 % of the placed wire out and left 15 to 24 % fewer overused wires
at the same iteration. All four runs with free sites were still falling when they were stopped,
after 169 to 285 iterations. The figures at iterations 50 to 90 with every site
come from hand-started runs of the same placements for seeds 1 and 2, and were not kept for
seeds 3 and 4. A heatmap of seed 1 with free sites (iteration 107,
650 overused wires) no longer shows a hot region of its own: the largest shares are the edge
filter front ends (24 %), the band 0 channelizer filter beside DSP row 10 (17 %) and the engines
(14 %).

`runs/pnr-floorplan.png` is now the placement of seed 1 with free sites (605,517 of placed wire),
drawn by `tools/floorplan_png.py` as `make floorplan` does, from the hand-started run.

## Transform units' block RAMs and multipliers left to the placer

Seeds 1 and 2 of `1185475` were placed with the two transform units' block RAMs and multipliers
left to the placer (as E5 of `runs/pnr-full-6.md`). The placed wire was 629,892 and 612,117 and
the core clock estimate 39.42 and 39.91 MHz. With the alternate weights alone seed 2 was at 7,012
at iteration 39 (seed 1 of the fixed floorplan: 7,807 at 40), and with the multiplier at 1.05 it
reached a lowest 1,937 at iteration 25 and then rose to 8,297 at 43. The floorplan was kept.

## Not done

No run finished routing, so there is still no routed Fmax, hold figure, routed crossing skew,
QSPI budget from routed delays or bitstream. The weights were compared on one placement, mostly
with one run each (router2 does not repeat a run exactly: two runs with the same weights reached
857 and 990). The critical path behind the placement estimate of 52.1 to 55.5 MHz was not read,
because nextpnr writes no path for an unrouted placement. Rows 22 and 46 (band 0 and ports 2 and
3) were not spread, because they have no free block RAM sites.
