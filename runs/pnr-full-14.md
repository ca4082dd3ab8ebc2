# Feed-out cells of unread carry outputs

nextpnr packed the image of `3c6a6d8` into 62,528 logic cells, of which 4,352 were carry cells
that its packer adds: a feed-in for each of the 1,088 chains and a feed-out for each chain whose
last carry output is connected. Of the 1,088 feed-outs, 959 drove nothing, because the carry
output of the chain's last cell was wired to a net with no load (hand-built chains and yosys
adders alike). The packer adds a feed-out for any connected carry output at the end of a chain,
and each one takes a slice of its own.

`tools/open_carry_pins.py`, which already opened the carry cell inputs that their LUT functions
ignore, now also opens a carry output that nothing reads (`3f7f182`). The logic is unchanged,
because the net had no load.

| Packed image (`make pack`) | Logic cells | Carry cells added by nextpnr | Flip-flops |
|---|---|---|---|
| `3c6a6d8` | 62,528 (74.8 %) | 4,352 | 57,723 |
| `3f7f182`, unread carry outputs open | 60,610 (72.5 %) | 2,434 | 57,723 |

The feed-ins stay. nextpnr adds one to every chain whose carry input is connected, constants
included, because the carry into the first slice of a chain comes from its neighbour in the
fabric and must be cut off.

## Place and route

`make -j4 pnr-seeds` on `3f7f182` (flags of `runs/pnr-full-13.md`, transform hard blocks free):

| Seed | Placed wire | Overused at iteration 1 | 5 | 10 | 20 | Lowest |
|---|---|---|---|---|---|---|
| 1 | 734,083 | 62,194 | 26,965 | 16,902 | 10,322 | 9,323 at 27 |
| 2 | 730,855 | 62,410 | 27,092 | 17,422 | 10,490 | 9,512 at 25 |
| 3 | 729,424 | 62,506 | 27,492 | 17,436 | 11,193 | 10,386 at 26 |
| 4 | 735,054 | 63,277 | 28,153 | 18,378 | 11,840 | 11,063 at 25 |
| seed 1 of `3c6a6d8` | 801,106 | 62,490 | 26,810 | 17,106 | 9,828 | 7,857 at 31 |

Every seed rose after its lowest point, and the runs were stopped at iterations 28 to 31. The
placed wire fell by about 9 %, because the chains are shorter, but the overuse did not move: the
removed cells carried no routed net. The logic cell count is therefore a poor measure of how far
the image is from routing. What counts is the routed demand, and the trial of
`runs/pnr-full-13.md` that came down to 814 wires had lost about 2,600 cells of dense adder nets.

By placed wire per unit (`tools/wire_length.py`, seed 1), the transform units hold 46.4 % of the
image's wire (engine 9.4 %, front 7.6 % and output queue 2.6 % each), the channelizers 17.4 % and
the reassembly units 12.5 %.

## Transform step 5 (`bdfa7d0`)

Step 5 of `doc/transform_area.rst` (sub-bands widest first, a second engine input register in place
of the staging store) took 288 LUT RAM blocks out of the image, and it packs into 59,281 logic
cells (70.9 %) and 60,036 flip-flops. `make -j4 pnr-seeds` with the same flags:

| Seed | Placed wire | Overused at iteration 1 | 5 | 10 | 20 | Lowest |
|---|---|---|---|---|---|---|
| 1 | 733,457 | 62,069 | 26,171 | 16,989 | 11,459 | 11,118 at 25 |
| 2 | 730,744 | 61,804 | 26,636 | 17,338 | 12,343 | 12,295 at 21 |
| 3 | 736,534 | 61,743 | 27,047 | 18,035 | 12,402 | 12,192 at 22 |
| 4 | 755,669 | 63,075 | 27,990 | 19,023 | 14,067 | 14,063 at 22 |

The runs were stopped at iterations 22 to 27, each past its lowest point. With 1,329 logic cells
fewer the overuse is the same as above, or slightly higher. The image is now below the 71.7 % of
the trial image that came down to 814 wires, so what that trial removed, the edge filters'
constant sums, matters more than the cell count: the router's hot spots are the dense adder nets
of the edge filters and the engines, not the packing.

The placement estimate of seed 1 (`make placed-paths`) is 43.0 MHz, on the allocator: its step
register at (123, 84) reaches the pending map's flip-flops at (67, 14) through three LUTs at x =
109 to 118, because the pending map is pulled towards the plan stages of every unit.

## Heat map of the image with step 5

Seed 1 of `bdfa7d0` was routed again from its placement with `--router2-heatmap` and the settings
of `make pnr` until iteration 12. At iteration 10 (16,865 overused wires) `tools/heat_by_unit.py`
gives:

| Nets of | Overuse | Share |
|---|---|---|
| transform units, front: edge filter sums | 2,788 | 7.9 % |
| transform units, front: history bank outputs into the filter | 2,318 | 6.6 % |
| transform units, front: rest (interior values, control) | 1,818 | 5.2 % |
| transform units, engine (leaves, sums, products) | 5,688 | 16.2 % |
| transform units, fold into the engine's input registers | 1,394 | 3.9 % |
| transform units, output queue | 2,268 | 6.4 % |
| channelizers, FFT | 2,633 | 7.5 % |
| channelizers, polyphase filter | 2,217 | 6.3 % |

Half of the overuse is on the transform units' nets, as in `runs/pnr-full-13.md` (46.6 %), and
the front and the engine hold 36 % between them. Wires of 6 tiles (H06) and the short vertical
wires (V02) carry most of it, and a logic tile with 16 or more entering nets has about twice the
overuse of one with fewer. The run was stopped at iteration 12.

## Not done

No seed routed, so there is no timing figure. No heat map was made of these runs.
