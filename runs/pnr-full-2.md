# Full-size place and route with the streaming transform unit

These are the first full-size runs of an image that fits the device. Each ran
`nextpnr-ecp5 --85k --package CABGA756 --speed 8 --lpf constr/das.lpf --placer static` with no
allow-fail or allow-unconstrained option, on the synthesized image of the commit named, four
seeds side by side. `make pnr` and `make -j4 pnr-seeds` run the same command.

## Utilization

Commit `5cbc071` (the final RTL of this record; `make fit` gives the same figures):

| Resource | Used | Device | Use | Plan budget |
|---|---|---|---|---|
| logic cells (TRELLIS_COMB) | 72,496 | 83,640 | 86.7 % | 55,400 LUTs |
| flip-flops | 59,533 | 83,640 | 71.2 % | |
| EBR (DP16KD) | 152 | 208 | 73.1 % | 134 |
| multipliers (MULT18X18D) | 148 | 156 | 94.9 % | 148 |
| LUT RAM write cells | 882 | 10,455 | 8.4 % | |
| I/O, PLLs, global buffers | 61, 2, 7 | 365, 4, 56 | | |

The two transform units take 47,600 of the logic cells (`runs/ooc-xfs.md`). The final RTL,
`d4825a2`, packs into 71,334 logic cells (85.3 %) and was not placed at full size.

## Runs

| Run | Netlist | Router | Placement | Routing |
|---|---|---|---|---|
| A, seed 1 | first integration of the unit | router1 | legal, SA 969 s; estimate core 62.5 MHz, ADC 0 word 96.4 MHz | stopped after 52 min at 220,672 overused wires (iteration 401,000, falling by about 50 per 1,000) |
| C, seeds 1 to 4 | `234208d` | router2 | legal, SA 804 s (seed 1); estimates core 43.7 to 52.5 MHz, every other clock above its target | stopped after iterations 3 to 5 at 81,787 to 97,632 overused wires of about 1.6 million, 25 to 40 min of routing; seed 1 went from 89,376 to 87,308 to 89,570 |
| D, seeds 1 to 4 | `5cbc071` | router2 | legal, SA 876 to 1,118 s; estimates core 50.6 to 54.4 MHz | 105,590 overused wires at iteration 2 (seed 4) when the runs were stopped |

Run A used router1, the nextpnr default for ECP5, and was stopped when it was clear that it
would not converge: its overused wires fell from 272,848 to 220,672 in 30 minutes. The later
runs use router2, which `make pnr` now selects. Router2 cut the overuse to about 90,000 in its
first three iterations and then stopped improving, which points to congestion that the router
cannot resolve at 87 % of the logic cells, rather than to a slow run. Run C was placed from the
netlist before the sub-band order of the transform unit was pipelined, run D has that change,
and the list gather of `d4825a2` was not placed at full size.

| Seed of run C | Overused wires, iterations 1 to 5 |
|---|---|
| 1 | 136,276, 102,933, 89,376, 87,308, 89,570 |
| 2 | 139,313, 108,545, 97,884, 97,632 |
| 3 | 131,882, 100,745, 86,352 |
| 4 | 133,941, 100,145, 85,810, 81,787 |

The placement estimate of the core clock, 44 to 53 MHz, is far below 120 MHz. The placer's
estimate has been pessimistic on this design before, but the transform unit alone reaches only
119 to 124 MHz out of context, where its worst path is the scatter of the sub-band list
(`runs/ooc-xfs.md`), so the core clock is not expected to close at 120 MHz on these netlists.

## Not done

No run finished routing before the runs were stopped, so there is no routed Fmax, no hold
figure, no routed skew of the clock crossings, no QSPI budget from routed delays and no
bitstream. The placement picture is from the placement of run C, seed 1
(`runs/pnr-placement.png`).
