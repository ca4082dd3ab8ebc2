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
| fold from registered pairs, S[k/2] through D[0] (`301e57c`) | 18,326 | 14,194 | 43 | 152.79 | 161.50 | 142.61 | seeds 1 and 2: the engine's start, through the size check, the first beat address and the tree lookup into the leaf enables; seed 3: a tree chain whose leaf sign register was placed 32 rows away |
| engine takes its start a cycle ahead | 18,333 | 14,194 | 43 | 150.33 | 136.82 | 159.87 | seeds 1 and 3: k[4] of the set register, one flip-flop on every cell of the output queue's adders (2.4 to 2.8 ns of routing); seed 2: the registered start, which also enabled every held input |
| held inputs on their own start, copies of k[4] from the set | 18,388 | 14,221 | 43 | 144.53 | 128.30 | 151.52 | seed 1: the output queue's accept into its full flag; seed 2: the sequencer into the engine's start registers, now one register away; seed 3: the copies of k[4], which synthesis built as a chain of LUTs |
| sequencer a cycle earlier, copies of k[4] from the engine's set, flat full flag | 18,373 | 14,231 | 43 | 151.17 | 164.18 | 168.07 | seed 1: a copy of k[4] placed 34 rows from its adder |
| copies of k[4] registered inside the engine | 18,382 | 14,238 | 43 | 167.00 | 165.34 | 135.19 | seed 3: the tree lookup, spread over 30 rows |
| beat address per tree | 18,435 | 14,300 | 43 | 159.59 | 156.05 | 159.87 | seeds 1 and 3: the tree lookup, six levels with the address counter's adder among them; seed 2: a copy of k[4] shared by both parts of an adder |
| counter a beat ahead, a copy of k[4] per part, small sets written from the fold (`e690006`) | 18,457 | 14,233 | 43 | 159.62 | 162.05 | 166.53 | seed 1: a history bank's block RAM output into its register, 4.26 ns in the block RAM and 2.00 ns of routing; seeds 2 and 3: engine tree chains, 6.0 to 6.2 ns |
| the same RTL after the coverage rewrites, run again (`468b094`) | 18,454 | 14,233 | 43 | 158.45 | 158.93 | 166.53 | seed 1: an edge filter constant sum, two adders with 3.3 ns of routing; seed 2: an engine tree chain, 6.3 ns |
| history banks and interior store through the EBR output register (`124ffc6`) | 18,544 | 13,001 | 43 | 168.38 | 156.67 | 161.52 | seed 2: an engine tree chain, 6.4 ns with 4.2 ns of routing; seed 3: the output queue's slot register into its LUT RAM read address, 2.6 ns of routing |
| list in LUT RAM by block parity and rank, one entry per cycle, figures worked out as the loader reads (`63e0b2a`, branched from `468b094`, without the row above) | 17,423 | 13,663 | 43 | 140.55 | 158.48 | 154.49 | the loader's list read: address choice, LUT RAM and the figures' adders into its registers, 6.3 to 7.1 ns |
| figures worked out by the sort, in the cycle after the pick (not kept) | 17,428 | 13,696 | 43 | 158.10 | 153.21 | 150.90 | seeds 1 and 2: the sort's 8:1 pick through the figures' adders, 6.3 to 6.5 ns; seed 3: an engine tree chain |
| pick and figures in two registered steps (`097b896`) | 17,465 | 13,714 | 43 | 166.00 | 166.06 | 112.33 | seeds 1 and 2: engine tree chains, 6.0 ns; seed 3: the small-set queue's read pointer through its load enable, placed 22 columns and 23 rows away, 8.90 ns with 7.05 ns of routing |
| the same logic, the start delay line written after the sort for lint (`4755b60`) | 17,468 | 13,714 | 43 | 134.93 | 168.61 | 158.91 | seed 1: the engine's set valid through the small-set choice into the set register, 6.30 ns of routing; seed 2: an engine tree chain; seed 3: a history bank's block RAM output, 4.10 ns and 2.19 ns of routing |
| a set valid on the engine's valid or the small set's due flag (`c72b8bb`) | 17,435 | 13,714 | 43 | 169.46 | 159.06 | 153.14 | seeds 1 and 2: engine tree chains, 5.9 and 6.3 ns; seed 3: an interior store's block RAM output, 4.26 ns and 2.27 ns of routing |
| both of the rows above merged (`6536835`), seeds 1 to 4 | 17,534 | 12,482 | 43 | 148.61 | 162.23 | 162.63 | seed 1: the output queue's descriptor LUT RAM through the head plan into the emit enable, 6.73 ns with 5.43 ns of routing; seed 4: 150.58 MHz, the small-set read pointer through the set choice into its load, 6.64 ns with 4.97 ns of routing |

The whole-unit runs found the paths that the parts alone could not, because the parts were timed
out of context with their ports unconstrained. Each row fixed the worst path of the row before.
The area cuts from `e90ed7e` on also shortened the paths, because the fold lost its choice of
sums and the unit spreads less. The unit still misses 160 MHz, at 140.6 to 145.6 MHz on
`b01c4df`. Its worst path on every seed is the fold written into the staging store in the cycle
its values arrive: the interior value leaves its register, passes the edge choice and one carry
chain, and is written into the LUT RAM (6.9 to 7.1 ns, most of it routing). That write is
combinational to save the cycle that the delivery margin to T_V needs (`runs/xfs-schedule.md`),
so registering it needs that cycle back from somewhere else first.

The fold is now registered without a cycle of the schedule. The interior store, whose values
are ready long before, is read one cycle earlier, so that interior and edge values arrive
together and the edge choice can be registered in front of the fold. The second value of an
even k's middle pair goes into D[0] and the engine's input masks read it as S[k/2], which
removes the choice between the chains and the LUT RAM write data. The fold path is now a pair
register, one carry chain and the write data, and it no longer shows on any seed.

Each step then moved the worst path to the next one. The engine's start went through the size
check, the first address and the tree lookup in one cycle. The engine now takes its start a
cycle before the first beat, registers the first address, counts the following ones in a
register a beat ahead and looks up each tree's fields from its own copy of the address. The
output queue's k = 16 flag drove every cell of its 14 adders from one flip-flop, which the placer
put far from most of them. The engine now registers 14 copies, each for one part of one adder,
and the unit registers them once more next to the adders. Synthesis merges flip-flops of one
function, so the flag copies differ in which bits of k[3:0] they also require to be clear. The
address copies differ in the form of the start they load on, and those forms differ only for
inputs that the unit never gives. The one- and two-channel sets are written into their queue
straight from the fold's chains, which removed the 86 flip-flops of the queue's input register
and paid for the copies.

At `e690006` the unit meets 160 MHz on seeds 2 and 3 (162.05 and 166.53 MHz) and misses it on
seed 1 by 0.02 ns (159.62 MHz). Seed 4, run alone with `make XFS_SEEDS=4 ooc-xfs`, gives 164.69
MHz. The seed-1 path is a history bank's output register placed 26 columns from its block RAM:

    clk-to-q  4.26  4.26 Source front.lane[1].history.bank[13].store.0.0.DOB11
     routing  2.00  6.26 Net front.lane[1].history.bank[13].value[29] (62,70) -> (88,69)

That path is older than these changes and has no logic. A faster block RAM output needs its
output register and a cycle of `T_READY`, which the margin does not have, so it was left as it
is. The unit has 28 more logic cells (+0.15 %) and 127 more flip-flops (+0.90 %) than at
`b01c4df`, and the same 43 EBRs. Every schedule figure is unchanged (`runs/xfs-schedule.md`).

## Block RAM output register

The history banks and the interior store now read through the EBR's own output register (DP16KD
`REGMODE OUTREG`), instantiated directly in `rtl/xfs/xfs_ebr.sv`. The array read and the output
register are the same two cycles as the array read and the fabric register before, so `T_READY` and
every schedule figure stay as they are. A bank's output now leaves the block about 0.7 ns after the
clock instead of 4.26 ns (the speed-8 timing of the Trellis database), and the 1,296 fabric
flip-flops behind the 36 block RAMs are gone. The history's clear used the array latch's synchronous
reset. With `OUTREG` we do not know what that reset does to the latch and the register together, and
the netlist model stops on it, so the clear now follows the address through two registers (56
flip-flops per unit) and is applied in the LUT where the two lanes meet in front of the edge
filter's fold adders. The interior store clears its other lane and its unwritten slots the same way
(8 flip-flops). In the 36-bit mode the low half leaves on DOA, so both ports get `OUTREG` and both
output enables are held high.

The same run on `468b094` was repeated first, because the RTL rewrites after `e690006` changed the
netlist by a few LUTs and the placement with it. There the history bank was no longer the worst path
on any seed, and seeds 1 and 2 missed 160 MHz.

| `make ooc-xfs`, `make XFS_SEEDS=4 ooc-xfs` | TRELLIS_COMB | FF | EBR | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|
| before (`468b094`) | 18,454 | 14,233 | 43 | 158.45 | 158.93 | 166.53 | 161.76 |
| after (`124ffc6`) | 18,544 | 13,001 | 43 | 168.38 | 156.67 | 161.52 | 155.91 |

Synthesis gives 5,988 LUT4 against 5,898, because the interior value's lane choice moved from the
free synchronous reset of its register into the LUTs in front of the edge choice. No block RAM
output is on the worst path of any seed. Seed 1 now meets 160 MHz, but seeds 2 and 4 miss it:

    seed 2  routing 1.50  Net engine.leaf[0][117] (114,59) -> (115,66)
            routing 1.48  Net ...half_chain[1].chain.carry_slice[7].carry_cell_S1[1] (119,65) -> (119,79)
    seed 4  routing 2.72  Net output_queue.lane[0].emit_slot_..._Q[1] (112,16) -> (112,48)

The seed-2 path is an engine tree chain, the same kind of path as on seed 2 before. The seed-4 path
is the output queue's slot register placed 32 rows from the LUT RAM it addresses. Neither is touched
by this change, and the unit still misses 160 MHz on two of four seeds, as before.

The two-cycle read was checked with `make test-xfs` (latest `16m + 125`, `118`, `81` and `126`, as
before), `make test-xfs-sweep` (201 of 201 seeds, the check count of every seed the same as on
`468b094`), `make test-xfs-pairs` (2,704 pairs, every log byte for byte the same as on `468b094`)
and `make test-xfs-gate` (4,376 and 4,315 checks, 0 errors, the netlist with `OUTREG` through
`tb/gate/DP16KD.v`). A clear applied one cycle early in the history, and an interior store that
ignores unwritten slots, each fail the first whole-unit run of `make test-xfs` (216 and 338 errors).
The block RAM model now takes a 36-bit read through the output register only with both ports in
`OUTREG` on one clock and one output enable. A small testbench, not kept, read it back two cycles
after each address with 0 errors in 698 reads, saw 98 errors with both ports in `NOREG`, and saw the
model stop with `REGMODE_A` at `NOREG` and with `OCEA` low.

In the whole image, `make fit` packs 59,243 logic cells, 49,523 flip-flops, 166 EBRs and 148
multipliers on `124ffc6`, 2,464 flip-flops fewer than the 51,987 of `7f1efa8`, and `make test-short`
passes (11 passed, 0 failed). `make four-state`, which takes the behavioural path of `xfs_ebr`,
finds 0 unknown in 20,000 samples. None of these three was run again on `468b094`, and the full
image was not placed and routed.

## Sub-band list in LUT RAM

The heatmaps of the full-size routing (`runs/pnr-full-6.md`) put the worst local crowding of the
unit on the gather of the sub-band list, where each of the eight list words was an AND-OR of all
eight sub-bands under their one-hot rank matches. That gather, the two list slots, the loader's
eight entries with their arithmetic and the sequencer's eight entries were all in flip-flops and
logic. Now the sort keeps its keys, comparisons and ranks, picks one sub-band per cycle with one
8:1 choice, works out the loader's figures in the next cycle and writes the entry into a LUT RAM
list at {block parity, rank}. The loader and the sequencer each read their own copy as they reach
an entry, so the loader keeps two entries and the sequencer one. Because a list is now read up to
S + 50, the sort takes the plan at S + 15 instead of at S, and the block after next writes the slot
from S + 52 (`doc/transform.rst`, Order and loading).

The first version worked out the figures after the loader's read, and the loader's read path became
the worst path on every seed. The second worked them out in the cycle after the pick, and the pick
with the adders became the worst path on two seeds. With one register between them the list no longer shows on
any seed. The list logic below is the one-cycle fan-in of its registers in the synthesized netlist
(`tools/register_cone.py`: before `member_q`, `match`, `list`, `list_count`, `enabled_q`,
`sort_step`, `load_list` and `run_list`; after the sort's pick and write registers, `list_count`,
the loader's and sequencer's entries and read pointers, and the two LUT RAMs). Keys, comparisons
and ranks are the same in both.

| Synthesized `band_xform_stream` | `468b094` | `c72b8bb` | Change |
|---|---|---|---|
| list flip-flops | 656 | 133 | -523 |
| list LUT4 | 938 | 160 | -778 |
| list CCU2C | 88 | 11 | -77 |
| list DPR16X4 | 0 | 9 | +9 |
| distinct nets into the list logic from outside it | 742 | 231 | -511 |
| input pins of the list logic | 3,511 | 569 | -2,942 |
| unit TRELLIS_FF | 14,233 | 13,714 | -519 |
| unit LUT4 | 5,898 | 5,099 | -799 |
| unit CCU2C | 4,333 | 4,254 | -79 |
| unit DPR16X4 | 396 | 405 | +9 |
| unit TRELLIS_COMB after packing | 18,454 | 17,435 | -1,019 (-5.5 %) |
| EBR | 43 | 43 | 0 |

Every cycle of the schedule is unchanged. Each engine start, loader step, staging store write and
output value was compared in lockstep with the unit of `468b094`, cycle by cycle, over the four
runs of `make test-xfs-unit`, the 201 seeds of `make test-xfs-sweep` and the 2,704 pairs of
`make test-xfs-pairs`, with no difference (a harness in the build folder that instantiates both,
which a planted extra cycle between engine starts fails). The delivery window and check count of
every pair are also the same as in a pair sweep of `468b094`. The unit's own list check was seen to
fail: with the sort planted at S + 3 the unit test stops with "the sequencer of block 8 reads list
entry 2 of block 10", and `LIST_WRITE = SORT_TAKE + 2` fails at elaboration.

Timing out of context follows the placement more than the list. The same logic gave 166.00,
166.06 and 112.33 MHz on seeds 1 to 3 (`097b896`) and 134.93, 168.61 and 158.91 MHz (`4755b60`)
after one always block was moved in the source, which changed only the order of the netlist. The
two paths below 150 MHz went through the small-set queue's take and load logic, which also drives
the 85 load enables of the small-set head and was placed between the engine, the queue and the set
register (seed 1 of `4755b60`):

    routing  2.87  4.12 Net engine.tag[12]_LUT4_D_Z[2] (73,5) -> (99,36)
    routing  2.47  7.11 Net out_set_LUT4_Z_1_D[1] (99,36) -> (73,14)

The set register now takes the engine's valid or the small set's due flag, and only the queue's own
logic takes the engine's valid, which removes one of the two crossings with the same function. On
`c72b8bb` the unit reaches 169.46, 159.06, 153.14, 149.05 and 166.61 MHz on seeds 1 to 5
(`make ooc-xfs`, then `make XFS_SEEDS="4 5" ooc-xfs`), against 158.45, 158.93, 166.53, 161.76 and
168.29 MHz on `468b094`. Seed 4 of `468b094` had the old list into the loader's eight entries as
its worst path. Seed 4 of `c72b8bb` has the loader's tag into the small-set queue's write pointer
(6.71 ns), seeds 3 and 5 a block RAM output of the interior store and of a history bank into its
register, with no logic between them.

The unit meets 160 MHz on two of five seeds against three before, with a lower mean (159.5 against
162.8 MHz), and none of its worst paths is in the list. The full-size routing was not rerun, so
the effect on the overuse over the list's tiles is not measured, and entering nets per tile were
not counted on a placement.

## Control decisions a cycle ahead

The four seeds of `make ooc-xfs XFS_SEEDS="1 2 3 4"` on `1ab0a1d` (the RTL of `6536835`) gave
148.61, 162.23, 162.63 and 150.58 MHz again. On seed 1 the output queue read a descriptor from
its LUT RAM and decoded the size and the lane's plan from it in the cycle of the take, and on
seed 4 the small-set queue compared its pointers and fanned the load out to the 85 enables of
its head register in one cycle:

    seed 1  routing 1.60  3.70 Net output_queue.lane[0].head_plan_LUT4_Z_C[2] (72,3) -> (82,18)
            routing 1.06  4.94 Net output_queue.lane[0].head_k16 (82,18) -> (82,5)
            routing 1.31  6.43 Net output_queue.lane[0].emit_enable_..._C[1] (82,5) -> (82,23)
    seed 4  routing 1.37  3.51 Net out_set_LUT4_Z_1_D[1] (82,69) -> (81,90)
            routing 2.10  5.78 Net small_load (81,90) -> (85,68)

Seeds 2 and 3 ended on engine tree chains (a leaf, the pair chain and the half chain, 1.34 and
1.94 ns from the leaf register to its chain). Both queue paths, and most of the paths that
showed up next as each was fixed, have the same form: a decision is computed in its own cycle from a
LUT RAM read, a comparison or a size decode, and its result then crosses the unit to many loads.
We therefore took every such decision a cycle earlier from the state before it and kept it in a
flip-flop, and moved the engine's part swaps to where they cost no LUT level on a critical path:

* output queue: the descriptor holds the lane's walk, worked out as the set is written; a flag
  says whether a set waits, so a take compares no pointers; each pair of banks reads at its own
  copy of the slot register; the unit registers which lanes take the set next to the set, so
  the accept decodes no size;
* small-set queue: the push, the waiting flag, the due flag and the engine's set valid are
  registered from the state before, so the load is one LUT of four flip-flops;
* loader: the entry of the next first step is kept in a register, so no choice sits in front of
  its channel arithmetic;
* engine: the `k = 16` part swap is made in the upper leaf registers instead of behind the half
  chains, the operand swap of an imaginary constant is an exchange of the two products in the
  fabric register behind the multipliers, and the row saturation is two levels of instantiated
  LUT4 cells, because synthesis built three in front of the route to the DSP column.

Each row below fixed the worst paths of the row before, and only the last was committed.

| `make -j4 ooc-xfs XFS_SEEDS="1 2 3 4"` | TRELLIS_COMB | FF | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Worst path |
|---|---|---|---|---|---|---|---|
| `1ab0a1d` | 17,534 | 12,482 | 148.61 | 162.23 | 162.63 | 150.58 | above |
| both queues decided a cycle ahead | 17,571 | 12,490 | 159.31 | 145.75 | 154.18 | 153.28 | seeds 2 and 3: a row through the saturation and the operand swap into a multiplier, four LUT levels and 2.1 to 2.9 ns into the DSP column; seed 4: a half chain into the swap choice of the half register; seed 1: a leaf sign through the pair and half chains |
| engine swaps moved (seed 2 not finished) | 17,784 | 12,488 | 158.20 | | 155.47 | 138.79 | seeds 1 and 4: the output queue's accept into the count of waiting sets that replaced the pointer comparison; seed 3: the slot register 41 columns from a bank's LUT RAM, 2.70 ns |
| waiting flag instead of the count, a slot copy per bank pair | 17,775 | 12,530 | 167.36 | 176.43 | 146.69 | 167.34 | seed 3: the loader's pending flag through the choice of entry into the channel arithmetic, 2.32 ns on its first route |
| lanes registered in the unit, entry of the first step registered | 17,763 | 12,555 | 150.63 | 152.21 | 140.92 | 163.91 | seed 1: a row through three saturation LUTs, 3.84 ns to the DSP; seed 2: the engine's set valid, which synthesis shared with the copies of k[4] in a chain of four LUTs; seed 3: a history bank into the edge filter |
| set valid registered in the engine, saturation instantiated (`621b5d3`) | 17,723 | 12,556 | 170.77 | 173.16 | 156.62 | 172.65 | seed 1: the edge queue's push in the front; seeds 2 and 4: the edge filter's constant sums; seed 3: a history bank into the edge filter (below) |

On `621b5d3` no path of the output queue, the small-set queue, the loader or the engine is the
worst one on any of the four seeds. Seeds 5 and 6 of the same netlist (`make XFS_SEEDS="5 6"
ooc-xfs`) give 168.92 MHz (an engine tree lookup) and 168.32 MHz (the edge filter), against
159.39 and 165.21 MHz for the netlist of `1ab0a1d` (the same nextpnr command by hand). Seed 3
misses 160 MHz on a history bank's block RAM output through the LUT where the two lanes meet
and a 2.97 ns route into the edge filter's adders, all inside `xfs_history`, `xfs_front` and
`xfc_edge`, which this change did not touch:

    clk-to-q  0.74  0.74 Source front.lane[0].history.bank[10].store.ram.DOA12
     routing  1.58  2.32 Net front.lane[0].history.bank[10].value[12] (60,46) -> (71,45)
     routing  2.97  5.47 Net front.filter.sum_..._A0 (71,45) -> (99,45)

| `make -j4 ooc-xfs XFS_SEEDS="1 2 3 4"` | TRELLIS_COMB | FF | DPR16X4 | EBR | MULT18X18D | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|---|---|
| before (`1ab0a1d`) | 17,534 | 12,482 | 405 | 43 | 8 | 148.61 | 162.23 | 162.63 | 150.58 |
| after (`621b5d3`) | 17,723 | 12,556 | 409 | 43 | 8 | 170.77 | 173.16 | 156.62 | 172.65 |

The unit has 189 more logic cells (+1.1 %) and 74 more flip-flops (+0.6 %), and synthesis gives
5,391 LUT4 against 5,198. It meets 160 MHz on three of four seeds, with 10.8 to 13.2 MHz of
margin, against two of four before, and misses it on seed 3 by 0.14 ns in the history and the
edge filter. On the other seeds too the worst path is in the front, the history or the edge
filter.

Every cycle at the unit's ports is the same. `make test-xfs` gives the check counts of the
README and the latest deliveries 16m + 125, 118, 81 and 126. `make test-xfs-sweep` passes all
201 seeds. `make test-xfs-pairs` gives 2,704 logs that are byte for byte the same as those of a
pair sweep of `1ab0a1d` run into a separate folder, so every delivery window and check count is
the same. `make test-xfs-gate` gives 4,376 and 4,315 checks with 0 errors on the netlist with the
instantiated LUT4 cells and the exchanging multipliers, `make lint` passes and `make test-short`
gives 11 passed, 0 failed. The new check that the lanes given with a set match its size and
block stops the output queue test when every set is offered to both lanes ("set with k = 1 of
block 7 offered to lanes 11"). The output queue test drew random bits above the 830 bits of the
set port, which Verilator takes to be zero. The new accept read one of them, so the test now
clears them.

The slot copies of the output queue differ only in cycles without a set, which keeps synthesis
from merging them. The LUT4 cells need a black-box declaration in `rtl/xfs/xfs_engine.sv`, as the
carry cells do. In the whole image, `make fit` packs 57,665 logic cells, 48,633 flip-flops, 166
EBRs and 148 multipliers on `621b5d3`, against 57,246 cells and 48,485 flip-flops on `d1b92d0`,
and `make four-state` finds 0 unknown in 20,000 samples. The full-size place and route was not run,
so the effect on its overuse is not known.

## History zero-channel reads

A history tap that must read as zero is now read at a channel that the stream never writes on
that lane (channel 2 on lane 0, channel 1 on lane 1), instead of being cleared after the block
RAM, and the two lanes meet in the OR inputs of the edge filter's fold chains. A reset writes
zeros into the zero channel of every bank, and the front's beat register is the histories' write
stage (`doc/transform.rst`, History). The first version (`7c8b222`) gave each history its own
write register. Synthesis had merged those registers with the beat register and across the lanes
before, and could not any more, so that version took 120 flip-flops more than `5151cb6`.

| Synthesized `band_xform_stream` | `6536835` | `7c8b222` | `5151cb6` |
|---|---|---|---|
| LUT4 | 5,198 | 4,922 | 4,888 |
| CCU2C | 4,254 | 4,254 | 4,254 |
| TRELLIS_FF | 12,482 | 12,558 | 12,438 |
| TRELLIS_DPR16X4, EBR | 405, 43 | 405, 43 | 405, 43 |

| `make ooc-xfs` (`-j4`, seeds 1 to 4) | TRELLIS_COMB | FF | EBR | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|
| before (`6536835`) | 17,534 | 12,482 | 43 | 148.61 | 162.23 | 162.63 | 150.58 |
| history reads (`5151cb6`) | 17,224 | 12,438 | 43 | 160.75 | 166.47 | 158.88 | 158.43 |

The `5151cb6` rows were placed and routed from the netlist of `make ooc-xfs` with the same
nextpnr command, each seed on its own, four at a time. Routing took 217 s on seed 1. Seeds 1 and 2 now meet 160 MHz and seeds 3 and 4
miss it by 0.7 %, on paths that the change does not touch:

    seed 3  routing 2.85  Net output_queue.lane[0].emit_slot_..._Q[3] (68,91) -> (111,89)
    seed 4  routing 2.29  Net engine.slot[2].operand[30] (77,81) -> (63,58)

The seed-3 path is the output queue's slot register into its LUT RAM, as on seed 4 of `124ffc6`,
and the seed-4 path an engine row into a multiplier operand. No history read address is on the
worst path of any seed, although the zero-channel choice now sits in front of every bank's read
address.

The unit test, the 201 seeds of `make test-xfs-sweep` (the same check count for every seed as on
`6536835`), the 2,704 pairs of `make test-xfs-pairs` (every log byte for byte the same as on
`6536835`), `make test-xfs-gate` (4,376 and 4,315 checks, 0 errors), `make test-short` (11
passed) and `make lint` pass on both commits. Two planted faults fail the first whole-unit run of
`make test-xfs` on `7c8b222`: zero channels swapped to channels that the lanes write (215 errors in
216 checks) and the final adder's signs left as they were (218 errors in 232 checks).

A copy of the unit testbench in the build folder, not kept, put channel 2 on lane 0 in the last
block before a mid-run reset. With a reset of 16 cycles it gave 0 errors, and 351 with the zero
writes removed. With the testbench's own reset of 5 cycles, which the stream follows at once, it
gave 351 errors as well, because only 5 slots are rewritten before the stream takes the write
port (reset at block 605; at block 600 the 5 slots happened to include the stray one). The full
image leaves at least 44 idle cycles after every datapath reset. The committed checks of the lane
rule and the two wrong-lane reset tests of `make test-xfs-lanes` came from a separate branch
(`doc/transform.rst`, Verification) and pass on the merged unit.

Merged with the control decisions a cycle ahead (`4173e22`), the unit packed into 17,437 logic
cells and 12,512 flip-flops and met 160 MHz on every seed (165.65, 165.92, 161.26 and 163.67 MHz,
`make -j4 ooc-xfs XFS_SEEDS="1 2 3 4"`), and `make test-xfs`, `make test-xfs-sweep`, `make
test-xfs-pairs`, `make test-xfs-gate`, `make test-short` and `make four-state` passed. The full
image of that commit placed with 695,247 and 648,410 units of wire on seeds 1 and 2 against
632,578 and 634,976 without the history change, and routed with 18 to 66 % more overuse at
iteration 20 (`runs/pnr-full-7.md`), so the history reads were taken out again in
`248d68b`.

## Merged Q and O tree

The edge filter's Q and O trees were merged into one tree on a branch (`3f319c5`, kept in the
history by the merge `395332e` without its changes), as the plan's section "Edge filter" describes.
Each first-level operand is the OR of a Q digit and an O digit of the same sign, read from the
differences and from a second copy of the sums, which the kind clears with the synchronous reset
of their flip-flops. Pairing by sign left 35 operands, one level more than the latency allows, so
two differences are formed the other way round, which pairs every Q digit and leaves 32.

| Synthesized `band_xform_stream` | `5151cb6` | `3f319c5` | Change |
|---|---|---|---|
| CCU2C of Q and O | 495 + 544 | 772 | -267 |
| CCU2C | 4,254 | 3,987 | -267 |
| LUT4 | 4,888 | 4,890 | +2 |
| TRELLIS_FF | 12,438 | 12,512 | +74 |
| TRELLIS_COMB after packing | 17,224 | 16,640 | -584 (-3.4 %) |

The tree saves 267 carry cells where the plan estimated 400, and the flip-flops rise where the
plan expected them to fall, because the merged pipeline holds 948 flip-flops (the Q and O trees
held 1,182) and the sum copies add 304. Against `6536835` the unit has 894 logic cells fewer
(-5.1 %) and 30 flip-flops more.

Out of context the merged tree routes far worse. `make -j4 ooc-xfs XFS_SEEDS="1 2 3 4"` on the
netlist of `3f319c5` (synthesized before a loop variable of an elaboration function was renamed
for lint, with the same cell counts after it) placed normally, with placement estimates of 148.13, 135.34, 144.15 and
134.41 MHz (137.65, 140.67, 129.89 and 134.79 MHz for `5151cb6`), but router1 still had 17,524,
44,727, 16,564 and 45,568 overused wires after 1,650 to 2,010 s on seeds 1 to 4, where `5151cb6`
routed completely in 194 to 223 s on every seed. Seeds 2 to 4 were stopped there, to free their
jobs for the runs of `5151cb6`. Seed 1 was left to run. It finished after 3,926 s of routing
and reaches 164.28 MHz, with a chain of the merged tree as its worst path:

    clk-to-q  0.40  0.40 Source front.filter.el_im_eo.node[69].value_TRELLIS_FF_Q_3.Q
     routing  1.01  1.41 Net front.filter.el_im_eo.node[69].value[53] (63,8) -> (70,4)

`make ooc-xfs` itself therefore fails on `3f319c5` (seed 2 did not finish routing).

| `make ooc-xfs` (`-j4`, seeds 1 to 4) | TRELLIS_COMB | FF | EBR | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|
| before (`6536835`) | 17,534 | 12,482 | 43 | 148.61 | 162.23 | 162.63 | 150.58 |
| history reads (`5151cb6`) | 17,224 | 12,438 | 43 | 160.75 | 166.47 | 158.88 | 158.43 |
| merged tree (`3f319c5`) | 16,640 | 12,512 | 43 | 164.28 | stopped | stopped | stopped |

Every first-level operand of the merged tree brings two inputs, so each bit of a first-level
chain takes four (the two parts of Z and of H) and its carry cells (about 340 CCU2C) use all
eight LUT inputs of their slices, where the separate trees used four. The kind's synchronous reset
also reaches 570 input flip-flops. Either may crowd the routing, but neither was isolated. Since
routing is what keeps the image from fitting (README, known issues 1 and 3), the merged tree was
not taken. The history reads alone route as before and save 310 cells.

The unit test, the 201 seeds of `make test-xfs-sweep` (check counts as on `6536835`), the 2,704
pairs of `make test-xfs-pairs` (every log byte for byte as on `6536835`), `make test-xfs-gate`
(4,376 and 4,315 checks, 0 errors), `make test-short` (11 passed) and `make lint` pass. Four faults
planted in copies fail the first whole-unit run of `make test-xfs`: zero channels swapped (215
errors in 216 checks), the final adder's signs left as before the negated differences (218 errors
in 232 checks), the sum copies not cleared for an edge (216 errors in 234 checks) and the
differences not cleared for a one-channel sub-band (325 errors in 11,742 checks, only one-channel
sub-bands are wrong).

## Carry inputs opened out of context

The full flow leaves open the carry-cell inputs that a cell's function ignores
(`tools/open_carry_pins.py`, `runs/pnr-full-5.md`), but the unit's own synthesis for `make
ooc-xfs` and `make test-xfs-gate` did not, so the unit was timed and simulated in a form that
nextpnr never places in the image. Both now open the same inputs (9,184 constant inputs on 4,246
carry cells), and so does the netlist of `make gate-smoke`. The cell counts do not change.

| `make -j4 ooc-xfs XFS_SEEDS="1 2 3 4"`, RTL of `621b5d3` | TRELLIS_COMB | FF | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| carry inputs tied to constants (before) | 17,723 | 12,556 | 170.77 | 173.16 | 156.62 | 172.65 |
| carry inputs open | 17,723 | 12,556 | 171.67 | 152.72 | 154.68 | 164.42 |

Two seeds now miss 160 MHz. Seed 2 fails on the sequencer's issue enable, which decodes the beat
count and its state in two LUT levels and is placed over 40 rows (5.43 ns of routing in 6.55 ns):

    routing  1.24  3.02 Net run_wait_TRELLIS_FF_Q_DI_LUT4_Z_4_B[1] (107,19) -> (123,20)
    routing  1.64  4.84 Net run_fetch_TRELLIS_FF_Q_CE[1] (123,20) -> (123,47)
    routing  1.53  6.55 Net run_fetch_TRELLIS_FF_Q_CE_LUT4_D_Z (123,47) -> (106,59)

Seed 3 fails on an engine tree, a pair chain into a half chain in one cycle, with 1.65 ns of
routing between two chains three columns apart. Paths of both kinds were the worst of some seed
in the earlier rows of this record, and single seeds move by 20 MHz between netlists, so we read
this as placement spread and not as a new limit. No RTL was changed for it.
`make test-xfs-gate` passes on the opened netlist (4,376 and 4,315 checks, 0 errors).

With `EL` at 3 signed digits per part (`1185475`, `runs/model-analysis.md`) the unit has 17,343
logic cells and 12,446 flip-flops (380 and 110 fewer), and `make -j4 ooc-xfs XFS_SEEDS="1 2 3 4"`
gives 165.29, 153.78, 164.20 and 173.07 MHz. Seed 2 misses on a history bank's block RAM output,
placed 30 columns from the fold of the edge filter:

    clk-to-q  0.74  0.74 Source front.lane[1].history.bank[12].store.ram.DOA9
     routing  2.30  3.03 Net front.lane[1].history.bank[12].value[9] (64,46) -> (94,45)
     routing  2.27  5.48 Net front.filter.diff_TRELLIS_FF_Q_8_DI_CCU2C_S1_4_B1 (94,45) -> (112,44)

`make test-xfs-gate` passes on this netlist too (4,376 and 4,315 checks, 0 errors).

## Resets out of the logic

The unit's reset now reaches only flip-flops of control state, on their synchronous reset, with
the few exceptions listed in `doc/clocks_resets.rst` (core reset tree). The engine's four beat
address copies and its 14 copies of the k = 16 flag are `copy_reg` instances (one instantiated
TRELLIS_FF per bit), so they no longer need four forms of the start or masks of k[3:0] to stay
apart, and the start no longer carries the reset. The flags that took `&& !rst` in their data
input take it on their reset instead, and the load tags reset only their valid bit.

`make ooc-xfs` on seeds 1 and 2 and `make -j2 build/xfs/tests/ooc/seed3.log
build/xfs/tests/ooc/seed4.log`, same commands, on the RTL of `59d4dfd`:

| Run | TRELLIS_COMB | FF | EBR | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|
| before (`1185475`) | 17,343 | 12,446 | 43 | 165.29 | 153.78 | 164.20 | 173.07 |
| after (`59d4dfd`) | 17,274 | 12,385 | 43 | 170.77 | 167.81 | 152.53 | 155.71 |

Synthesis gives 5,342 LUT4, 4,060 CCU2C, 409 DPR16X4 and 12,385 flip-flops. Seeds 3 and 4 miss
160 MHz, on paths that do not touch the reset or the copies:

    seed 3  routing 4.37  6.51 Net engine.slot[0].operand[26] (59,92) -> (114,58)
    seed 4  routing 2.47  3.19 Net front.lane[0].history.bank[1].value[25] (51,46) -> (79,45)
            routing 1.97  5.34 Net front.filter.diff_TRELLIS_FF_Q_27_DI_CCU2C_S1_3_A1 (79,45) -> (93,45)

Seed 3 is an engine row saturation into a multiplier placed 55 columns away, seed 4 a history
bank's block RAM output into the edge filter's fold, the kind of path that missed on seed 2 of
`1185475`. The unit still misses 160 MHz on two of four seeds (README, known issues). The
delivery windows of `make test-xfs` are those of before (latest `16m + 125`, `118`, `81` and
`126`), `make test-xfs-sweep`, `make test-xfs-pairs` and `make test-xfs-gate` were not run on
this RTL.

## Engine without its held inputs

The engine kept a copy of the folded inputs of the sub-band it ran (608 flip-flops), loaded in
its first beat, and a router heatmap of the full image counted that copy and its leaves among
the most congested groups. The leaves now read the staging store in the cycle after each beat,
and the store's read address and the choice of `S[k/2]` follow the sequencer by one more
register. A probe in a copy of the unit, not kept, recorded the cycles over the four runs of
`make test-xfs-unit` and 208 plan pairs at `T_C = 45`: the leaves read block m up to S + 54, the
loader writes a block's first slot at S + 34, and the least distance from a slot's last read to
the write of block m + 2 was 13 cycles. The size masks in front of the copy went too, because the
beat table enables no leaf beyond a sub-band's fold indices, which the unit now checks at
elaboration.

The first placement had seeds 1 and 2 at 137.89 and 151.22 MHz. Seed 1 failed on the sequencer's
beat count, whose table lookup fed a subtraction chain placed 50 rows away:

    routing  3.38  5.46 Net run_wait_..._CCU2C_S1_A1 (115,61) -> (104,11)

The count now loads from a table of beats less one, with no carry chain, and the second placement
is the one in the table.

| `make -j2 ooc-xfs XFS_SEEDS="1 2 3 4"` | LUT4 | CCU2C | FF | DPR16X4 | TRELLIS_COMB | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|---|---|
| before (`efd92c3`, the unit as at `59d4dfd`) | 5,342 | 4,060 | 12,385 | 409 | 17,274 | 170.77 | 167.81 | 152.53 | 155.71 |
| held copy removed, first placement | 5,337 | 4,060 | 11,771 | 409 | 17,269 | 137.89 | 151.22 | 164.42 | 172.89 |
| held copy removed, beat count from a table | 5,335 | 4,058 | 11,775 | 409 | 17,259 | 165.40 | 158.38 | 166.67 | 172.35 |

The before row is the record of `59d4dfd` above. Synthesis of `efd92c3` gives the same cell counts,
and its placement was not repeated. The change saves 610 flip-flops and 15 logic cells, because
the flip-flops shared slices with logic. One seed misses 160 MHz against two before, on a history
bank's block RAM output placed 45 columns from the edge filter, which the change does not touch:

    clk-to-q  0.74  0.74 Source front.lane[1].history.bank[9].store.ram.DOA4
     routing  3.42  4.16 Net front.lane[1].history.bank[9].value[4] (55,46) -> (100,44)

The new store-to-leaf path was the worst of seed 3 in the first placement (6.08 ns, three LUT
levels behind the LUT RAM) and of no seed in the second.

`make test-xfs` gives the check counts of `efd92c3` (engine 1,723,485 and 511,507, output queue
555,030 and 272,998, unit 49,856, 52,939, 52,697 and 13,388, lanes 12,491 and 12,510, 0 errors) and
the same delivery windows. The engine test now drives the folded inputs from the cycle after the
first beat to the cycle after the last, with junk in every position beyond the sub-band. The 201
seeds of `make test-xfs-sweep` print the same lines as on `efd92c3`, the 2,704 logs of `make
test-xfs-pairs` are byte for byte those of `efd92c3` (latest delivery 16m + 126), `make
test-xfs-gate` gives 4,376 and 4,315 checks with 0 errors and `make lint` passes. A copy that
drops the block parity from the staging store's write address stops the first unit run with "the
engine of block 15 reads staging slot 0 of block 0", and a copy whose range rule leaves out
`S[k/2]` fails elaboration in Verilator and in yosys. The full image was not placed or routed.

Serial ranks in place of the 64 pairwise comparisons were built on top of this change (one
sub-band picked per cycle, its key compared with all eight in the next cycle, the list entries
written in the same cycles as before, and a simulation check of every entry against the order
rule, which a copy with the tie rule reversed fails). All unit, sweep, pair and netlist checks
gave the same counts. The unit packed into 17,023 logic cells and 11,712 flip-flops, 236 and 63
fewer, and reached 145.54, 164.31, 156.05, 173.37, 168.89 and 143.45 MHz on seeds 1 to 6, against
165.40, 158.38, 166.67, 172.35, 165.23 and 161.71 without it. Every worst path is the history
bank to edge filter path, which the change does not touch, so the loss reads as placement
spread, but it was not isolated. The change was not taken, because it saves 1.4 % of the unit
and the sort it changes is replaced by the plan compiler of `doc/transform_area.rst`.

## One-channel filter derived from the lower-edge filter

The edge filter's `O` tree is gone (`doc/transform_area.rst`, step 1). A one-channel sub-band
takes `2P` less `2^S_E` times the centre tap, with the rounding bias once, in the final adder,
through a mask register of each lane. A first version chose the centre tap with a multiplexer
behind the `Q` tree and missed 160 MHz on all four seeds (153.30, 157.85, 158.53 and 153.12 MHz,
each on the last `Q` adder through that multiplexer into the root register), so the choice moved
into the mask register.

| `make -j2 ooc-xfs XFS_SEEDS="1 2 3 4"` | LUT4 | CCU2C | FF | TRELLIS_COMB | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|---|
| before (`efd92c3`) | 5,342 | 4,060 | 12,385 | 17,274 | 170.77 | 167.81 | 152.53 | 155.71 |
| derived one-channel filter (`4d2f8b8`) | 5,402 | 3,521 | 11,917 | 16,160 | 179.24 | 164.04 | 175.59 | 164.83 |

The change saves 1,114 logic cells and 468 flip-flops, and every seed now meets 160 MHz. It was
built on the unit with the held copy of the engine, so the two savings add in the merged unit,
whose out-of-context figures were not measured. `make test-xfs` gives the check counts of
`efd92c3` with 0 errors and the same latest deliveries. `make test-xfs-sweep`, `make
test-xfs-gate` and a planted fault with the centre tap dropped were not run on the change.

## Sixteen channels folded

For k = 16 the fold now forms the first butterflies of the 4-point transforms, `x[f] + x[8+f]`
and `x[f] - x[8+f]`, with the parts of `D[4]` to `D[7]` crossed by one LUT per bit behind each
pair's difference chain. Every row of `A_16` is then two leaves of one tree, so the engine loses
its part swaps in front of the leaf registers and the eight 22-bit chains that joined two trees per
row. Two things had to change beyond the plan's sketch. The primary slots take the imaginary part
of a complex constant from slot 0 (rows on the sums) and slot 3 (rows on the differences) instead
of 0 and 3 the other way round, because trees 0 and 1 read only `S` and tree 3 only `D`. The
carry of a negated leaf 6 or 7 went through the joining chain, so the last pair chain now takes
the carry of whichever of the two is negated, and the generator checks that no beat negates both.

| `make ooc-xfs`, seeds 1 to 4 | LUT4 | CCU2C | FF | DPR16X4 | TRELLIS_COMB | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|---|---|
| before (`a7a75c4`) | 5,335 | 4,058 | 11,775 | 409 | 17,259 | 165.40 | 158.38 | 166.67 | 172.35 |
| sixteen channels folded | 5,131 | 3,970 | 11,730 | 409 | 16,847 | 160.64 | 169.72 | 164.88 | 164.96 |

The synthesis of the before row was repeated on a clean copy of `a7a75c4` and gave the same cell
counts; its placement is the record of the held copy above. The change saves 88 CCU2C, 204 LUT4,
45 flip-flops and 412 logic cells, against about 381 in the plan, and every seed meets 160 MHz.
The worst paths are in the edge filter, which the change does not touch:

    seed 1  routing 2.11  2.50 Net front.filter.el_im.node[8].value[56] (116,51) -> (117,77)
    seed 4  routing 1.42  2.14 Net front.lane[1].history.bank[13].value[19] (64,70) -> (75,69)

`make test-xfs` gives the check counts of `a7a75c4` (engine 1,723,485 and 511,507, output queue
555,030 and 272,998, unit 49,856, 52,939, 52,697 and 13,388, lanes 12,491 and 12,510, 0 errors)
and the same delivery windows. The generator checks 8,736 inputs against the model's formula, as
before. The 201 seeds of `make test-xfs-sweep` print the same lines, and the 2,704 logs of
`make test-xfs-pairs` are byte for byte those of a clean copy of `a7a75c4` (latest delivery
16m + 126). `make test-xfs-gate` on the new netlist gives 4,376 and 4,315 checks with 0 errors,
`make lint` is clean and `make test-short` passes (17 passed, 0 failed). A copy that negates the real part of the crossed `d2` of pair A fails the first whole-unit
run of `make test-xfs` (337 errors in 7,926 checks) and the first lane test. The full image was not
placed or routed.

## Both changes together

The merge of the derived one-channel filter and the sixteen-channel fold (`f7ab468`) packs into
15,720 logic cells and 11,262 flip-flops (5,170 LUT4, 3,433 CCU2C, 409 DPR16X4) and reaches
157.06, 167.73, 172.44 and 134.46 MHz on seeds 1 to 4. Seed 4 misses on a history bank output
routed 40 columns to the fold's difference chain, seed 1 on a saturated row routed 66 columns to
its multiplier. Both kinds of path were the worst of earlier seeds, and no change was made for
them. The unit tests, sweep, pairs, netlist check and the short top-level test pass, and the image
with the merged unit is `runs/pnr-full-13.md`.

## 16-bit values

The channel values, the conditioned values, the folds, the engine's rows, products and sums, the
sets and the transform outputs are two bits narrower per part (`doc/transform_area.rst`, 16-bit
values). Leaves are 17 bits, trees and sums 20, a row is saturated to 16 bits and enters the
18-bit multipliers sign-extended, products are 34 bits, sets 22 and the output queue's unfolding
adders 23. The history banks keep 32-bit words in their 36-bit EBRs, and the output queue's bank
read takes four pick chains of 8 bits instead of three of 12. No cycle moves. The before row is
the merged unit of `f7ab468` (the derived one-channel filter with the sixteen-channel fold), which
had not been placed out of context before, synthesized and placed from a clean copy with the
same commands (`make ooc-xfs`, then seed 4 on its own, at most three runs at once).

| `make ooc-xfs`, seeds 1 to 4 | LUT4 | CCU2C | FF | DPR16X4 | TRELLIS_COMB | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|---|---|
| before (`f7ab468`) | 5,170 | 3,433 | 11,262 | 409 | 15,720 | 157.06 | 167.73 | 172.44 | 134.46 |
| 16-bit values | 4,827 | 3,137 | 10,398 | 369 | 14,549 | 169.98 | 167.31 | 158.23 | 169.06 |
| change | -343 | -296 | -864 | -40 | -1,171 | | | | |
| plan (estimate) | -263 | -312 | -1,032 | -22 | -1,037 | | | | |

Both units use 43 EBRs and 8 multipliers. The change saves 1,171 logic cells against the plan's
1,037, and 864 flip-flops against 1,032: the plan scaled the output queue's and the rest's
flip-flops by 2/18, but much of what they hold is control. Seeds 1, 2 and 4 meet 160 MHz and
seed 3 misses by 1.1 %, on the fold into the staging store, whose carry chain is two bits shorter
than before and whose net crossed 23 columns:

    seed 3  routing 2.67  5.07 Net pair_difference[66] (86,64) -> (63,86)
    seed 1  routing 1.72  2.11 Net front.filter.el_re.node[9].value[36] (111,67) -> (115,78)

The worst paths of seeds 2 and 4 are an edge queue's head into the candidate's age flags and the
block delay line into the sequencer. On the before netlist seed 1 missed on an engine row into a
multiplier operand (4.32 ns of routing) and seed 4 on a fold register of the edge filter placed 40
columns from its adder (3.74 ns):

    seed 1  routing 4.32  6.32 Net engine.slot[2].operand[30] (48,81) -> (114,58)
    seed 4  routing 3.74  6.52 Net front.filter.diff_TRELLIS_FF_Q_28_DI_CCU2C_S1_6_B1 (64,45) -> (104,44)

The router also has less to do. Router1 took 71 to 128 s on the four seeds of the new netlist
and 127 to 156 s on seeds 1, 3 and 4 of the one before, whose seed 2 took 1,284 s.

`make test-xfs` passes (engine 1,722,205 and 511,630 checks, output queue 555,030 and 272,998,
unit 49,856, 52,939, 52,697 and 13,388, lanes 12,491 and 12,510, 0 errors, and the lane rule
planted write stops the run). The output queue's, the unit's and the lane tests' counts are
those recorded for the sixteen-channel fold above. The engine's differ, because its random inputs
are drawn over the narrower range. The
201 seeds of `make test-xfs-sweep` pass with 0 errors and print the lines of the clean copy of
`f7ab468`. The 2,704 logs of `make test-xfs-pairs` are
byte for byte those of the clean copy of `f7ab468` (latest delivery 16m + 126), so every value
arrives in the same cycle as before. `make test-xfs-gate` gives 4,376 and 4,315 checks with 0
errors on the new netlist.

In the image, `make synth` and `make pack` (against the LPF, no placement) give:

| Image | LUT4 (logic, carry and RAM halves) | FF | TRELLIS_COMB | EBR | MULT18X18D |
|---|---|---|---|---|---|
| before (`f7ab468`, clean copy) | 57,281 | 59,757 | 65,992 (78.9 %) | 179 | 152 |
| 16-bit values | 55,125 | 57,477 | 63,520 (75.9 %) | 179 | 152 |

That is 2,472 logic cells and 2,280 flip-flops fewer for two transform units, two channelizers,
four reassembly units and the monitors, close to the sum of the units measured alone (2,658 and
2,272). `make check-reset-tree` and `make fit` pass on the new netlist. The image was not placed or
routed.

## Tree fields from block RAM, T_V of 160

Step 3 of `doc/transform_area.rst`. Each of the engine's four trees reads its leaf enables, signs
and choices of `D` from a ROM of 64 words by 32 bits in block RAM, addressed by the beat address
a cycle ahead. The array output takes about 4.3 ns to leave the block, so a register next to it
takes the word and a second register carries it to the leaves, one cycle later than the LUT
lookup did. The engine's latency goes from 12 to 13, and `T_V` from 128 to 160 pays for it with
`L_LINK` from 6 to 7. The same change moves the earliest delivery bound to `16m + 63`, and the
output queue now holds a set until its block is due, which acts only for `T_C` below 7.

The first placement missed 160 MHz on seeds 1 and 2 (155.42 and 152.44 MHz). On seed 1 synthesis
had taken the plain beat address register as the address register of the ROM of the last flag,
which it maps to logic, and moved the register behind the lookup:

    routing  1.42  4.14 Net engine.address_load[4] (121,64) -> (117,73)
    ... four LUT levels of the last flag lookup ...
      setup  0.00  6.43 Source engine.word_TRELLIS_FF_Q.DI

The register is a `copy_reg` again (`07c7754`), and the second placement is the one below.

| `make -j2 ooc-xfs` | LUT4 | CCU2C | FF | DPR16X4 | EBR | TRELLIS_COMB | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 5 |
|---|---|---|---|---|---|---|---|---|---|---|---|
| before (`f7ab468`) | 5,170 | 3,433 | 11,262 | 409 | 43 | 15,720 | 157.06 | 167.73 | 172.44 | 134.46 | not run |
| tree fields in block RAM, hold (`07c7754`) | 4,866 | 3,431 | 11,443 | 409 | 47 | 15,408 | 168.07 | 158.25 | 167.22 | 141.02 | 172.06 |

The before row is the first out-of-context run of the merged unit with the derived one-channel
filter and the sixteen-channel fold. Its seed 1 misses on a row's saturation into a multiplier
66 columns away, and its seed 4 on a history bank's output into the edge filter.

The change saves 304 LUT4 and 312 logic cells for 4 block RAMs and 181 flip-flops. The tree
lookup alone saved 340 LUT4 (a synthesis without the hold and with a plain address register),
against 381 in the plan, and the hold costs about 36 LUT4 and 19 flip-flops. Seeds 1, 3 and 5
meet 160 MHz, seeds 2 and 4 do not, against seeds 2 and 3 of four before. No worst path is in
the tree ROMs or the hold:

    seed 2  routing  1.68  3.58 Net next_step_info_LUT4_Z_13_B[2] (123,51) -> (123,30)
    seed 4  clk-to-q  0.74  0.74 Source front.lane[1].history.bank[1].store.ram.DOA2
            routing  2.33  3.06 Net front.lane[1].history.bank[1].value[2] (49,46) -> (67,45)
            routing  2.65  5.90 Net front.filter.diff_TRELLIS_FF_Q_11_DI_CCU2C_S1_1_A0 (67,45) -> (94,44)

Seed 2 fails in the loader's step logic, which the plan compiler of step 4 replaces, and seed 4 on
the history bank to edge filter path that also failed before (seed 4 of `f7ab468`, 134.46 MHz,
and seed 2 of `44a2195`). Only the worst path of each seed is reported, so the slack of the new
block RAM address and output paths is known only to be no worse than these.

`make test-xfs` passes with 0 errors (engine 1,723,070 and 510,373 checks, output queue 555,030
and 272,998, unit 49,854, 52,938, 52,697 and 13,386, lanes 12,489 and 12,504). The delivery window
is `16m + 101` to `16m + 127` at `T_C = 45` and `16m + 63` to `16m + 82` at `T_C = 0`, where the
hold acts. Runs at `T_C` of 3, 6 and 7 (8 blocks per plan, with a reset) give `16m + 63` as the
earliest delivery and 0 errors, and at 7 the hold no longer acts. `make -j3 test-xfs-pairs` runs the 2,704 pairs with 705,120 checks and 0 errors, and
the latest delivery is `16m + 127` (8 pairs, for example 23 then 27) against `16m + 159` allowed,
so 32 cycles are left where one was. The 2,704 logs of the final netlist's simulation are byte for
byte those of the run before the address register became a `copy_reg`. `make test-xfs-hold-planted`, a copy in which every set is
due as it enters, delivers from `16m + 56` at `T_C = 0` and fails with 234 errors, as it must.
The output queue test's new `--hold` run holds 32,209 lane sets for a due step and passes with
265,202 checks, and `make test-xfs-output-planted`, whose take ignores the hold, fails it with
323 errors. `make test-xfs-sweep` (201 seeds, 2,153,239 checks) and `make test-xfs-gate` (4,376
and 4,306 checks, the second at `T_C = 0`) pass with 0 errors.

Outside the unit, `make model-test` (10 programs), `make analysis` (56 cases, worst rejection
-71.28 dB at `k = 1`, ripple 0.0636 dB, delay 545.000 samples in every case), `make units` (13
targets), `make lint`, `make test-short` (17 passed), `make test-second` (1 passed) and
`make test-long` (34 passed, 274,463 sample latency checks and 77 pin latency and latency bound
checks, 0 bad) pass. `make test-reasm-early-planted` offers transform values from `16m + 51`
and must fail, which it does (25 errors shown); from `16m + 61` two slots are wrong, and from
`16m + 62` the test passes only because the simulated block RAM reads the old word at the edge
that writes it. The image with the change synthesizes and packs into 65,468 logic cells, 60,117
flip-flops, 187 of 208 EBRs and 152 of 156 multipliers (`make synth check-lpf check-reset-tree
pack fit`, every resource fits), and the five planted faults of `make mutate` are caught. The
image was not placed or routed. `make ci` was not run as one command, because it starts its
checks side by side, and its checks were run one by one with at most three jobs. `make test-relock` passes
its 10 board phases with 69,460 sample latency checks and 0 bad.

## Plan compiler for the sub-band list

The per-block sort of the sub-bands (keys, 64 pairwise comparisons, ranks and the sort's copy of
the plan) is replaced by `xfs_compiler`, which writes the list once per plan version from the
pending plan of the unit's plan stage, now a port of the unit (`doc/transform_area.rst`, step 4,
with the order of today). The channel table of step 4 was not built, so the front keeps its edge
compares. The before row is the merged unit `f7ab468`, which had not been placed out of context
before. It misses 160 MHz on seeds 1 and 4, on the engine's row saturation and on a history bank
output into the edge filter.

The first placement of the compiler (`8db5afc`, 15,597 logic cells) met 160 MHz on seed 1 only
(162.05 and 156.30 MHz on seeds 1 and 2). Both worst paths ran from the sequencer's version
register through the choice of the list address into the 32-word LUT RAM and on to its run flag
and the count register. The loader's and the sequencer's list addresses and counts are now
registered a cycle ahead from the next state (`c783e7e`), every seed meets 160 MHz, and the
worst paths are back in the output queue and the edge filter:

    seed 1  routing 2.47  2.86 Net output_queue.lane[0].read_slot_LUT4_B_Z_TRELLIS_FF_DI_Q[1] (110,86) -> (110,50)
    seed 2  routing 1.20  3.62 Net front.filter.el_re.node[25].add.adder.carry_slice[7].carry_cell_S1 (79,68) -> (81,71)
    seed 3  routing 2.41  2.81 Net output_queue.lane[1].read_slot_TRELLIS_FF_Q_2_DI_LUT4_D_Z_TRELLIS_FF_DI_Q[1] (108,15) -> (108,45)
    seed 4  routing 1.47  1.87 Net front.filter.el_im.node[21].value[56] (86,23) -> (90,19)

| `make ooc-xfs XFS_SEEDS="1 2 3 4"` | LUT4 | CCU2C | FF | DPR16X4 | TRELLIS_COMB | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|---|---|
| before (`f7ab468`) | 5,170 | 3,433 | 11,262 | 409 | 15,720 | 157.06 | 167.73 | 172.44 | 134.46 |
| plan compiler (`c783e7e`) | 5,208 | 3,379 | 11,201 | 420 | 15,608 | 167.39 | 163.69 | 166.75 | 169.09 |

The before row ran on a clean copy of `f7ab468` one seed after the other, the new row as seeds 1
and 2 (`make -j2 ooc-xfs XFS_SEEDS="1 2"`) and then 3 and 4 side by side, and `make ooc-xfs
XFS_SEEDS="1 2 3 4"` then passes on the four logs. The change saves 112 logic cells and 61
flip-flops, against about 900 and 200 planned for the
whole step. Alone, the compiler synthesizes to 269 LUT4, 29 CCU2C and 186 flip-flops and the sort
it replaces to 289 LUT4, 83 CCU2C and 275 flip-flops (same yosys command, `synth_ecp5
-nowidelut`), and the list takes 11 TRELLIS_DPR16X4 more for its four version slots. Most of the
compiler is its 16-to-1 choice of a sub-band of the pending plan.

`make test-xfs` gives the check counts of `f7ab468` (engine 1,723,485 and 511,507, output queue
555,030 and 272,998, unit 49,856, 52,939, 52,697 and 13,388, lanes 12,491 and 12,510, 0 errors)
and adds `make test-xfs-compile` (779,138 checks over the 19,237 partitions and the empty plan in
three placements, 57,714 cases, 0 errors, the count 20 cycles after a new plan, 29 s with its
build). `make test-xfs-compile-planted` fails as required (88,959 errors). A copy that keeps
writing after a withdrawn plan, run by hand, fails with 1,506 errors. The 201 seeds of `make
-j3 test-xfs-sweep` print the lines of `f7ab468`, the 2,704 logs of `make test-xfs-pairs` are
byte for byte those of a copy of `f7ab468` (705,120 checks, latest delivery 16m + 126), `make
test-xfs-gate` on the new netlist gives 4,376 and 4,315 checks with 0 errors, `make lint` is
clean and `make test-short` passes (17 passed, 0 failed, with `TB_JOBS=1`). On `c783e7e` `make
test-long` passes (34 passed, 0 failed, `TB_JOBS=1`), `make test-alloc-core` gives 3,794 and 229
passed with 0 failed, and `make four-state` passes with 0 unknown in 273,816 samples. `make ci`
as a whole and `make test-xfs-compile-planted` in CI were not run, and the image was not placed or
routed.

## Steps 1 to 4 and 7 merged

The merge of the tree fields in block RAM, the plan compiler and the 16-bit values on `f7ab468`
(`3c6a6d8`) synthesizes to 4,580 LUT4, 3,083 CCU2C, 380 DPR16X4, 10,518 flip-flops and 47 EBRs,
packs into 14,152 logic cells and reaches 172.53, 149.68, 167.39 and 172.38 MHz on seeds 1 to 4
(`make -j4 ooc-xfs XFS_SEEDS="1 2 3 4"`). Seed 2 misses on the fold's difference chain into the
staging store, placed 49 rows away:

    routing 3.03  5.53 Net pair_difference[50] (109,77) -> (113,28)
    routing 0.90  6.61 Net crossed_difference[67] (113,28) -> (118,28)
    setup   0.00  6.68 stage[4].store_d.store.0.8 DPRAM write data

The same path cost the 16-bit unit its seed 3 (158.23 MHz). No change was made for it.
`make test-xfs`, `test-xfs-pairs` (latest delivery 16m + 127 against 16m + 159), `test-xfs-gate`,
`test-xfs-sweep` (201 seeds), `make units`, `make analysis`, `make model-test`, `make lint`, `make test-short`, `make
test-second` and `make test-long` pass on the merge.

## Widest first and a second input register

Step 5 of `doc/transform_area.rst`, on `3c6a6d8`. The plan compiler lists the sub-bands of three
or more channels widest first, and the fold writes the engine's second input register by position,
which the engine takes into its own input register as a sub-band starts. The staging store of
144 TRELLIS_DPR16X4 goes. Three loader cursors share the fold (`doc/transform.rst`, order and
loading), and the engine starts two cycles later (`ENGINE_OFFSET` 8), because the widest sub-band
of a block shares the loader with the last ones of the block before.

Before the RTL, the unit with the staging store was run with the list in widest-first order and
the engine two cycles later: `make test-xfs-pairs` gave 705,120 checks with 0 errors, a latest
delivery of `16m + 129` (16 pairs, for example 33 then 27) and an earliest of `16m + 103`, against
`16m + 127` and `16m + 101` for `3c6a6d8` in the same run. The loader rule itself is checked by
`make check-xfs-loader`, cycle by cycle over 3,076,516 pairs of plan signatures: every step is
picked before its sub-band is issued, and with `ENGINE_OFFSET` of 7 it misses in 697 pairs
(`make check-xfs-loader-planted`), with 6 in 6,987.

The first placement (`bd33269`) met 160 MHz on no seed of two: 146.63 MHz on seed 1, a history
bank into the edge filter, and 137.34 MHz on seed 2, eight LUT levels from the freed groups
through the main cursor's readiness into its list fetch:

    routing 0.81  1.21 Net released_groups[1] (58,47) -> (62,45)
    ... six LUTs of main_ready, main_take and main_fetched ...
      setup 0.00  7.28 Source wait_valid_TRELLIS_FF_Q.CE

Seed 3 of that run was stopped. The main cursor's order is the sequencer's one entry later, so the
registered issue now starts it directly, and only the head reads the pending groups. That placement
met 160 MHz on seed 1 (164.26 MHz) and missed on seeds 2 and 3 (153.49 and 148.15 MHz) on the
sequencer's width compare of its list output, a carry chain that the new flag of the issue shared.
The sequencer now counts the version's sub-bands of three or more channels from the compiler
(`4f5259e`), which gave 168.12, 151.24, 163.21 and 167.28 MHz, seed 2 on the front's edge queue
push, 2.56 ns of routing across 26 columns.

`make test-xfs-sweep` then stopped on seed 120 with the unit's own check of the input register:

    band_xform_stream: the engine takes sub-band 0 of block 11 with position 0 of S 10/1, D 9/0

The plan was 11 + 11 + 7 + 3, whose last sub-band has one beat and 15 before it, so its issue fell
in the cycle in which the sequencer takes the next block, and the start overrode it. The next
block's head then waited for a group that was never freed. No plan of the pair list has that
shape. The issue now comes first (`90c08e6`), and a check stops a block that starts while the one
before still has sub-bands to issue. The figures below are of `90c08e6`.

| `make -j4 ooc-xfs XFS_SEEDS="1 2 3 4"` | LUT4 | CCU2C | FF | DPR16X4 | EBR | TRELLIS_COMB | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|---|---|---|
| steps 1 to 4 and 7 (`3c6a6d8`) | 4,580 | 3,083 | 10,518 | 380 | 47 | 14,152 | 172.53 | 149.68 | 167.39 | 172.38 |
| step 5 (`90c08e6`) | 4,633 | 3,086 | 11,664 | 246 | 47 | 13,411 | 159.06 | 166.75 | 164.23 | 169.58 |

The seeds ran three side by side and then the fourth, and `make ooc-xfs XFS_SEEDS="1 2 3 4"` on
the four logs fails on seed 1. The step saves 741 logic cells against about 640 planned and adds
1,146 flip-flops against 608, because the engine's held copy had already gone, so both registers
are new (544 flip-flops each at 16 bits). Seed 1 misses 160 MHz by 0.94 MHz in the edge filter,
on two chained constant-sum adders that the step does not touch:

    clk-to-q 0.40  0.40 Source front.filter.el_im.node[21].value_TRELLIS_FF_Q_31.Q
     routing 1.70  2.10 Net front.filter.el_im.node[21].value[57] (109,66) -> (113,74)
     ... node 23's carry chain, 1.25 ns of routing, node 24's carry chain ...
       setup 0.00  6.29 Source front.filter.root_q[1]_TRELLIS_FF_Q_1.DI
    3.22 ns logic, 3.07 ns routing

The worst paths of the other seeds are the small-set queue's pointers (seed 2), the sequencer's
list output into its beat wait (seed 3) and the edge filter again (seed 4). The fold's difference
chain, seed 2's miss at `3c6a6d8`, is no longer the worst path of any seed.

On `90c08e6` `make test-xfs` passes (engine, output queue, compiler with 836,852 checks, unit
49,850, 52,936, 52,697 and 13,382 checks with delivery from `16m + 103` to `16m + 129` at
`T_C = 45` and from `16m + 63` to `16m + 84` at `T_C = 0`, lanes), `make test-xfs-sweep` passes
201 of 201 seeds with 2,153,239 checks, and the 2,704 logs of `make test-xfs-pairs` are byte for
byte those of the run before the RTL (705,120 checks, 0 errors). `make test-xfs-hold-planted`
delivers from `16m + 58` at `T_C = 0` and fails with 228 errors, `make test-xfs-output-planted`
fails with 314 errors and `make test-xfs-compile-planted` with 88,959, as they must. A copy with
`ENGINE_OFFSET` of 6, run by hand, stops on the input register check in the first unit run:

    band_xform_stream: the engine takes sub-band 5 of block 14 with position 0 of S 13/7, D 13/5

Unit runs at `T_C` of 3, 4, 5 and 6 (8 blocks per plan, a reset at block 200) give 0 errors and an
earliest delivery of `16m + 63`, 63, 63 and 64, so the hold acts below `T_C = 5` only.
`make test-xfs-gate` on the synthesized netlist gives 4,376 and 4,306 checks with 0 errors, `make
lint` is clean and `make test-short` passes (17 passed, 0 failed, `TB_JOBS=1`). `make test-long`,
`make units`, `make four-state` and `make ci` as one command were not run, and the image was not
synthesized or placed with the step.

## Step 5 with unread carry outputs open (`656efb8`)

The same netlist, with the carry outputs that nothing reads left open as in the image flow
(`runs/pnr-full-14.md`), packs into 12,867 logic cells instead of 13,411 (4,633 LUT4, 3,086
CCU2C, 246 TRELLIS_DPR16X4, 11,664 flip-flops and 47 EBRs, the synthesis counts of `90c08e6`)
and meets 160 MHz on every seed of `make ooc-xfs XFS_SEEDS="1 2 3 4"`:

| Run | Logic cells | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| step 5 (`90c08e6`) | 13,411 | 159.06 | 166.75 | 164.23 | 169.58 |
| step 5, unread carry outputs open (`656efb8`) | 12,867 | 174.98 | 174.52 | 166.44 | 173.85 |

The logic is the same, so the gain on seed 1 is placement: the feed-out cells (544 logic cells) no longer sit
at the ends of the chains. The worst paths of this run were not read.
