# Full-size place and route with a floorplan

The image of `b01c4df` (59,031 logic cells, 148 multipliers, 166 EBRs) placed legally but did
not route (`runs/pnr-full-3.md`). This record covers the floorplan that followed. Every run used
`nextpnr-ecp5 --85k --package CABGA756 --speed 8 --lpf constr/das.lpf --placer static --router
router2` on the `b01c4df` netlist, with no allow-fail or allow-unconstrained option.

## Cause

The half-perimeter wire length of the seed 1 placement (`tools/wire_length.py`, nets above 2,000
sinks left out) showed long nets in the channelizers and reassembly units, with a mean of 6.5 to
9.1 tiles per net against 4.7 for the transform units. The static placer had spread the 148
multipliers over all three DSP rows across the whole width, so each channelizer and each
reassembly unit was pulled towards DSP and EBR sites all over the die, and its logic with them.

## Fix

`flow/floorplan.py` runs as the `--pre-place` script. It binds every multiplier and block RAM of
a unit to fixed sites near the unit's I/O, and the placer then treats them as anchors. A DSP
block takes at most four reset signals, so the lanes of one filter tap are put side by side. The
script stops on a unit with more cells than sites, a cell outside its table, a site given twice or
an illegal DSP block. With the port 2 multiplier range cut to six sites it stopped as intended:
`RuntimeError: floorplan: core.port[2]. has 10 MULT18X18D cells for 6 sites`.

| Unit | Multiplier sites (row y, columns x) | EBR sites (row y, columns x) |
|---|---|---|
| channelizer, band 0 | 10: 0 to 59, 34: 0 to 45 | 22: 0 to 33 |
| channelizer, band 1 | 58: 0 to 59, 34: 49 to 92 | 46: 0 to 33 |
| transform, band 0 | 10: 62 to 79 | 22 and 46: 35 to 84 |
| transform, band 1 | 58: 62 to 79 | 70: 0 to 84, 82: 0 to 19 |
| port 2 | 10: 100 to 119 | 22: 87 to 120 |
| port 3 | 10: 82 to 97, 34: 96 to 97 | 46: 87 to 120 |
| port 0 | 58: 100 to 119 | 70: 87 to 120 |
| port 1 | 58: 82 to 97, 34: 100 to 101 | 82: 87 to 120 |

## Result

Wire length of seed 1 after the annealer, by driving unit:

| Unit | Without floorplan | With floorplan |
|---|---|---|
| transform, band 0 | 202,067 | 180,816 |
| transform, band 1 | 208,591 | 196,120 |
| channelizer, band 0 | 119,864 | 77,900 |
| channelizer, band 1 | 92,374 | 71,385 |
| reassembly, four ports | 170,613 | 99,422 |
| whole image | 841,634 | 669,783 |

Overused wires by router2 iteration:

| Router2 weights | Seed | Placement estimate of the core clock | Iterations 1, 10 | Lowest | Last |
|---|---|---|---|---|---|
| default | 1 | 57.2 MHz | 96,433, 20,388 | 20,388 at 10 | 85,091 at 28 (stopped) |
| default | 2 | 50.9 MHz | 95,982, 18,935 | 18,935 at 10 | 77,067 at 28 (stopped) |
| default | 3 | 57.5 MHz | 95,833, 18,795 | 18,795 at 10 | 82,885 at 29 (stopped) |
| alternate | 1 | 57.2 MHz | 57,320, 25,835 | 19,313 at 42 | 20,066 at 78 |
| alternate | 2 | 50.9 MHz | 56,257, 25,443 | 17,798 at 70 | 18,295 at 79 |
| alternate | 3 | 57.5 MHz | 57,127, 25,198 | 18,249 at 44 | 18,786 at 49 |
| alternate | 4 | 51.9 MHz | 56,778, 26,491 | 19,937 at 41 | 20,380 at 48 |

The floorplan cut the lowest overuse from 48,573 to 17,798 wires, but neither setting converges.
The default weights bottom out at iteration 10 and then rise, as before. The alternate weights
hold between about 18,000 and 20,000 from iteration 40 on, so `make pnr` now uses them. The
alternate runs were still going when this record was written.

A heatmap run (`--router2-heatmap`, default weights, seed 1) was read against the placement of
seed 1 with the floorplan. Each tile was charged to the unit that owns most of its cells. Of the
overuse of iteration 10, 66 % lies in transform unit tiles (43 % band 0, 23 % band 1), 12 % in
channelizer tiles, 13 % in reassembly and framer tiles and 6 % in empty tiles.

## Not done

No run finished routing, so there is still no routed Fmax, hold figure, routed skew of the clock
crossings, routed QSPI budget or bitstream. The placement estimate of the core clock stays at 51
to 58 MHz, and its paths are unknown because nextpnr reports critical paths only after routing.
The next step is fewer cells and nets in the transform units, which hold 56 % of the wire length.

The placement of seed 1 with the floorplan is drawn by unit in `runs/pnr-floorplan.png`
(`make floorplan`).
