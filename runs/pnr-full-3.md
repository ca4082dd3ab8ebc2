# Full-size place and route after the area cuts

The image of `runs/pnr-full-2.md` placed legally but did not route at 87 % of the logic cells.
This record covers the cuts that followed and the place and route of the smaller image. Every
run used `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --lpf constr/das.lpf --placer static
--router router2` with no allow-fail or allow-unconstrained option. `make -j4 pnr-seeds` runs
the four seeds of the final netlist.

## Where the congestion was

Runs with `--router2-heatmap` showed the overuse spread over the whole die rather than in a few
hot spots, on the `d4825a2` netlist and again on `e90ed7e`. By unit, in iteration 4 of
`e90ed7e` seed 1, the two transform units held 51 % of the overuse, the channelizers 20 %, the
reassembly units 17 %, the framers 5 % and the rest 7 %. The nets with the most overuse were high-fanout ones (the frame grid, the constant nets,
the filter phase and the list select of the transform unit), but the twenty worst nets held
2.8 % of the total. So the image needed fewer cells and nets everywhere, above all in the transform
units, rather than a local fix.

## Cuts

| Commit | Change | Logic cells of the image | Flip-flops | EBRs |
|---|---|---|---|---|
| `d4825a2` | before | 71,334 (85.3 %) | 58,269 | 152 |
| `e90ed7e` | transform fold through one gated carry chain per pair, sub-band list by block parity | 66,787 (79.8 %) | 58,494 | 152 |
| `608e21d` | engine tables in block RAM, narrower engine adders (and the output queue of `208a058`) | 64,478 (77.1 %) | 56,466 | 166 |
| `f85fa17` | edge filter with shared digit pairs, framer slot values in LUT RAM | 59,518 (71.2 %) | 51,734 | 166 |

Figures are nextpnr's packed counts (`make fit`). The image holds 148 of 156 multipliers
throughout, and 938 LUT RAM write cells at `f85fa17`. The part figures are in
`runs/ooc-xfs.md` and `runs/ooc-reasm.md`.

## Routing

| Netlist | Seed | Placement estimate of the core clock | Overused wires by router2 iteration |
|---|---|---|---|
| `d4825a2` (87 %) | 1 | 55.8 MHz | 141,525, 110,342, 97,951, 98,156 |
| `e90ed7e` (80 %) | 1 | 47.4 MHz | 121,790, 91,015, 76,989, 72,907, 74,315, 78,055 |
| `e90ed7e` (80 %) | 2 | 50.4 MHz | 127,782, 100,390, 92,244 |
| `f85fa17` (71 %) | 1 | 53.6 MHz | 112,534, 82,247, 71,668, 69,856, 71,409 (stopped) |
| `f85fa17` (71 %) | 2 | 51.4 MHz | 104,890, 74,865, 61,495, 56,739, 57,043, 59,161, 63,109 (stopped) |
| `f85fa17` (71 %) | 3 | 51.8 MHz | 105,877, 72,548, 59,787, 54,445, 53,712, 55,913, 59,763 (stopped) |
| `f85fa17` (71 %) | 4 | 53.1 MHz | 106,145, 73,802, 60,070, 54,973, 54,124, 55,297, 57,428, 61,495 (stopped) |
| `f85fa17` (71 %), `--router2-alt-weights` | 4 | 53.1 MHz | 65,161, 60,427, 57,249, 55,277, 53,962, 52,992, 51,259, 50,932, 50,281, 48,768, 48,573, 48,735 (stopped at landing) |
| `f85fa17` (71 %), `--router2-alt-weights` | 3 | 51.8 MHz | 65,092, 59,822, 56,709, 54,319, 53,504 (stopped at landing) |

Each cut lowered the overuse, but router2 still bottoms out after four or five iterations, at
53,712 to 69,856 overused wires of about 1.4 million at 71 %, and then rises again. It bottomed
out at about 73,000 at 80 % and 98,000 at 87 %. The default seeds were stopped once
their overuse had risen for two or three iterations. Three runs of the final netlist tried the
other settings that nextpnr offers. Router1 on seed 1 still had 198,161 of its 284,959 arcs to
route after 68 minutes, with about a quarter of its routes ripping others up. Router2 with
`--router2-alt-weights` started lower (65,161 on seed 4, 65,092 on seed 3) and kept falling
for eleven iterations, by about 1,000 overused wires per iteration of 8 to 10 minutes, to
48,573 on seed 4, and then held there. At that rate it would not have converged within several
hours, but it is the setting to try first with a smaller image.

The heap placer was tried once on each of the two smaller netlists as a check on the placer. It
stopped both times with no legal site for a flip-flop of the engine's leaf registers
(`Unable to find legal placement ... after 10001 attempts`).

## Not done

No run finished routing, so there is still no routed Fmax, no hold figure, no routed skew of the
clock crossings, no routed QSPI budget and no bitstream. The placement estimate of the core clock,
51 to 54 MHz, is also far below 120 MHz, and nextpnr gives no critical path before routing, so
the paths behind that estimate are not known. The whole transform unit reaches 140.6 to 145.6
MHz out of context on its own (`runs/ooc-xfs.md`), so the estimate points at paths between units
spread over the die by the placement, as the picture shows for the channelizers, whose
multipliers occupy DSP sites in every row.

We read the cause as the demand for routing of the whole image rather than one structure: at
71 % of the logic cells, 95 % of the multipliers and 80 % of the EBRs, the image still needs more
wire than the fabric offers where the placer puts it. The next steps are fewer cells in the
transform units (the staging store and the output banks in LUT RAM take about 1,900 LUT sites
per band), fewer multipliers, and a floorplan that keeps each band's channelizer and transform
unit together.

The placement of seed 1 is drawn by unit in `runs/pnr-floorplan.png` (`make floorplan`).
