# Out-of-context runs of the streaming transform unit

The third transform unit (`rtl/xfs/`, `doc/transform.rst`) was synthesized with
`read_slang -v $(yosys-config --datdir)/ecp5/cells_bb.v` and `synth_ecp5 -nowidelut`, and placed
and routed alone with `nextpnr-ecp5 --out-of-context --placer static --freq 160` on seeds 1, 2
and 3 side by side. TRELLIS_COMB is nextpnr's count after packing, which includes both halves of
every carry cell, the feed-in and feed-out cells nextpnr adds to each carry chain, and the RAM
LUTs. `make ooc-xfs` runs the whole unit this way.

## Parts

| Part | TRELLIS_COMB | FF | EBR | DPR16X4 | MULT18X18D | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|---|---|
| engine, latency 12 (used) | 6,471 | 6,614 | 0 | 0 | 8 | 182.02 | 172.44 | 174.83 |
| engine, latency 9 (not used) | 8,788 | 5,265 | 0 | 0 | 8 | 168.63 | 175.47 | 168.95 |
| edge filter, latency 6 (first) | 7,130 | 2,598 | 0 | 0 | 0 | 143.43 | 119.85 | 125.44 |
| edge filter, latency 5 (used) | 5,329 | 3,250 | 0 | 0 | 0 | 189.68 | 195.81 | 202.06 |
| front with the latency-5 filter | 7,232 | 5,032 | 36 | 64 | 0 | 176.30 | 181.82 | 185.25 |
| output queue, latency 6 (first) | 3,900 | 1,865 | 0 | 312 | 0 | 164.91 | 173.43 | 168.49 |
| output queue, latency 3 (used) | 3,295 | 1,640 | 0 | 152 | 0 | 186.08 | 191.17 | 182.15 |
| engine, tables in block RAM (`608e21d`) | 5,592 | 6,465 | 7 | 0 | 8 | 177.27 | 181.46 | 172.03 |
| engine, the same in logic (not used) | 6,194 | 6,531 | 0 | 0 | 8 | 167.84 | 165.78 | 166.53 |
| engine of `d4825a2`, same nextpnr run | 6,426 | 6,614 | 0 | 0 | 8 | 159.18 | 156.30 | 156.05 |
| edge filter, shared digit pairs (`5d2db8f`) | 4,143 | 2,554 | 0 | 0 | 0 | 171.35 | 171.23 | 176.27 |
| output queue without input register (`208a058`) | 3,002 | 839 | 0 | 150 | 0 | 199.60 | 184.67 | 192.53 |

Frequencies are routed Fmax in MHz against 160 MHz. The first edge filter missed because the
fold registers fed two chained adders in one stage of its constant sums through 3 to 4 ns of
routing, and its round-and-saturate stage was a second adder and a comparator. Its digits are
now grouped by input, so the first tree level adds shifted copies of one input only, the
rounding constant is one more digit of the P trees, and the last stage is one adder with a
saturation LUT per bit. That also saved a cycle and 1,800 cells.

The 9-cycle engine met timing but took 2,360 more cells per band (leaf and term enables that were
free synchronous resets before, and the beat table as explicit LUT4 quarters). The image could
not spare 4,700 cells, so the 12-cycle engine is used and `T_C_MAX` is the channelizer's 45
cycles (`doc/transform.rst`, Delivery).

## Whole unit

| Run | TRELLIS_COMB | FF | EBR | Seed 1 | Seed 2 | Seed 3 | Worst path |
|---|---|---|---|---|---|---|---|
| first integration | 31,695 | 25,120 | 36 | 101.14 | 84.50 | 104.99 | loader state through the pair logic into the front's read address; edge store read through the fold into the staging store; engine start |
| staging store and small queue in LUT RAM, addresses from the next loader state | | | | 88.7 | 89.3 | 89.9 | loader list through the step arithmetic into the read channels |
| step arithmetic beside the choice, output latency 3 | | | | 112.55 | 109.18 | 102.51 | engine size and start lookup, engine set into the output's accept logic |
| engine start registered twice, set registered | | | | stopped | 104.34 | 97.26 | engine size into the fold masks and the engine's held inputs |
| fold masks registered, size check a lookup (`234208d`) | 23,818 | 16,225 | 36 | 111.76 | 109.89 | 111.23 | the sub-band order: 64 key comparisons and a count in one cycle |
| order over three registered steps (`5cbc071`) | | | | 124.02 | 121.91 | 118.95 | the scatter of each sub-band's list entry to its rank, an 8:1 choice per list word with the entry's arithmetic in front |
| list words gathered from registered rank matches (`d4825a2`) | | | | not finished | 121.95 | 120.74 | the fold into the staging store: interior read value, lane choice, fold adder and the LUT RAM write data, 8.2 ns |
| fold through one gated chain per pair, list by block parity (`e90ed7e`) | 20,994 | 15,816 | 36 | 150.49 | 145.07 | 137.31 | the engine's start: start flag, beat address and tree-table lookup into the leaf enables |
| smaller engine, edge filter and output queue (`f85fa17`) | 18,636 | 14,106 | 43 | 136.48 | 124.55 | 150.33 | seed 1: the sub-band size through a comparison carry chain into the fold masks; seed 2: the fold, 8.0 ns; seed 3: the engine's start |
| fold masks from a size table (`b01c4df`) | 18,429 | 14,106 | 43 | 145.58 | 143.25 | 140.57 | the fold into the staging store on every seed, 6.9 to 7.1 ns |

The whole-unit runs found the paths that the parts alone could not, because the parts were timed
out of context with their ports unconstrained. Each row fixed the worst path of the row before.
The area cuts from `e90ed7e` on also shortened the paths, because the fold lost its choice of
sums and the unit spreads less. The unit still misses 160 MHz, at 140.6 to 145.6 MHz on
`b01c4df`. Its worst path on every seed is the fold written into the staging store in the cycle
its values arrive: the interior value leaves its register, passes the edge choice and one carry
chain, and is written into the LUT RAM (6.9 to 7.1 ns, most of it routing). That write is
combinational to save the cycle that the delivery margin to T_V needs (`runs/xfs-schedule.md`),
so registering it needs that cycle back from somewhere else first.
