Transform unit plan
===================

This plan asks how small the transform unit of ``doc/transform.rst`` can be
made while it still computes exactly the specification's conditioned values
and transform, for every partition of at most 32 channels into at most 8
sub-bands, with 8 multipliers, no stall, plan changes at frame starts and
delivery of block m before ``16m + T_V``. The target was about 9,000 logic
cells with fewer nets per cell. We find that this target is not reachable with
any structure we could cost. The adders and memories that compute the
specified values at the specified rate take about 9,700 logic cells on their
own, before control, table lookup, saturation or lane selection. A
microcoded engine costs more per operand than the present trees. The smallest
unit we can defend keeps the present engine, output queue and schedule and
takes about 16,300 logic cells, 11,400 flip-flops, 43 EBRs and 8 multipliers.
That is 7 % fewer cells than the unit of ``6536835`` (17,534), with no fewer nets per cell, so it does not
make the image routable by itself. Like any change of the unit's
architecture, the plan goes through the design review first
(``doc/design_review.rst``, row 22).
A later plan that also changes the filters, widths and schedule is ``doc/transform_area.rst``.

Logic cells are nextpnr's TRELLIS_COMB count, as in ``runs/ooc-xfs.md``. Where
we quote yosys, a cell count is LUT4 + 2 CCU2C + 4 TRELLIS_DPR16X4. The present
unit packs into 18,544 logic cells from a yosys netlist of 16,238 such cells,
because nextpnr adds carry feed cells. For changes we count a LUT4 as one logic
cell and a CCU2C as 2.2, the ratio of the edge filter alone (4,143 logic cells
from 1,864 CCU2C and 37 LUT4).

What a block requires
---------------------

The transform of a sub-band is fixed by the generator's tables (``A_k``,
``D_k``, ``C_k`` in ``model/gen/das_xform.h``). Its pre-additions and
post-additions are exact integer sums, so any order of addition gives the
model's values, but every product must be rounded and saturated on its own.
The table below counts, per ``k``, the products, the real multiplies of the
non-trivial ones, the terms of the folded rows of ``A`` and the folded
columns of ``C``, the engine beats of the present beat table and the loader
cycles.

=====  =====  ===========  ==========  =======  =======  =====  ======
k      M_k    non-trivial  real        A terms  C terms  beats  loader
                           multiplies
=====  =====  ===========  ==========  =======  =======  =====  ======
3      4      2            4           5        4        1      1
4      4      0            0           6        6        1      1
5      7      5            10          12       12       2      2
6      8      4            8           20       8        2      2
7      10     8            16          23       22       3      2
8      8      2            4           17       14       2      2
9      13     10           20          28       25       4      3
10     14     10           20          48       24       4      3
11     23     20           40          59       62       6      3
12     16     8            16          36       30       4      3
13     22     20           40          82       85       6      4
14     20     16           32          92       44       5      4
15     28     24           48          90       81       7      4
16     16     8            32          64       64       8      4
=====  =====  ===========  ==========  =======  =======  =====  ======

Sub-bands of one and two channels take a loader cycle each and no beat. Over
all 19,237 partitions the worst figures per block of 16 cycles are:

=================================  =====  ===============================
Figure per block                   Worst  First partition that reaches it
=================================  =====  ===============================
engine beats (of 16)               16     16 + 16 (7 partitions)
real multiplies (of 128)           100    11 + 11 + 10 (5 partitions)
folded A terms                     190    14 + 14 + 4
folded C terms                     182    13 + 13 + 5
loader cycles (of 16)              14     13 + 13 + six of 1
edge filter runs (of 16)           16     792 partitions
=================================  =====  ===============================

============================  =====  =======  =====  ==========
Partition                     beats  loader   edges  real
                                     cycles          multiplies
============================  =====  =======  =====  ==========
11 + 11 + 10                  16     9        6      100
13 + 13 + 6                   14     10       6      88
7 + 7 + 7 + 7 + 4             13     9        10     64
16 + 16                       16     8        4      64
============================  =====  =======  =====  ==========

So a block needs about 12 pre-addition terms, 12 post-addition terms, 4
products and one edge filter run per cycle. The present engine provides 32
tree leaves and 41 accumulator inputs per beat, 512 and 656 per block, and
uses at most 37 % and 28 % of them. These figures were counted from the
generator's tables with the placement that ``rtl/xfs/xfs_tables.py`` chooses.

Where the present unit spends its cells
---------------------------------------

We synthesized the RTL of ``b66c2fd`` with its hierarchy kept
(``read_slang --best-effort-hierarchy``, ``synth_ecp5 -nowidelut -noflatten``).
The parts add to 17,730 yosys cells against 16,238 for the flat netlist, since
flattening merges 1,482 LUT4 across the boundaries, so the LUT4 column below
is an upper bound.

=====================================  =====  =====  ======  ===  ===
Part (yosys, hierarchy kept)           LUT4   CCU2C  FF      DPR  EBR
=====================================  =====  =====  ======  ===  ===
engine                                 1,851  1,614  6,568   0    7
edge filter                            37     1,864  2,584   0    0
history banks and their clears         1,058  0      196     0    28
interior store                         295    0      42      0    8
edge queues, edge store, front         1,131  24     426     64   0
order, list, loader, sequencer         2,256  192    2,603   0    0
fold and staging store                 0      80     0       160  0
small-set queue                        0      0      0       22   0
output queue                           842    564    839     150  0
total                                  7,470  4,338  13,258  396  43
=====================================  =====  =====  ======  ===  ===

Of the engine's carry cells, 672 are the trees, 784 the accumulators and 152
the rounding and joining of the products. Of the output queue's, 420 are the
unfolding adders and 144 the lane picks.

The three trees of the edge filter alone are 504 (P, ``EL`` real part on the
sums), 495 (Q, ``EL`` imaginary part on the differences) and 545 (O, ``EO`` on
the sums) CCU2C. The tree lookup of the engine (the leaf fields of the four
trees from the beat address) is 381 LUT4 alone.

Why about 9,000 is not reachable
--------------------------------

We found no way to remove the parts that do the arithmetic and hold the data,
only to rearrange them. Counted in yosys cells at their present size, with the
edge filter's O tree merged as below:

=======================================================  ============
Arithmetic and storage                                   yosys cells
=======================================================  ============
edge filter: P tree, one tree of the size of O, fold     2,770
engine: tree, accumulator, rounding and joining chains   3,216
output queue: unfold chains and lane LUT RAM             1,440
fold and staging store                                   800
edge queues, edge store and small-set queue LUT RAM      344
total                                                    8,570
=======================================================  ============

These hold 3,476 CCU2C, 37 LUT4 and 396 TRELLIS_DPR16X4, about 9,300 logic
cells at 2.2 per CCU2C, and about 9,700 with each part's own ratio of logic
cells to carry cells (2.32 for the engine and 2.77 for the output queue out of
context, 2.2 for the edge filter). Each LUT RAM also takes a write slice that
holds two LUT sites. That is above the target before a single LUT of
control, lookup, saturation or lane selection, of which the flat netlist of the
present unit has 5,988 and the plan about 5,000. Even without the staging store
and the lane LUT RAM, which another schedule might avoid, they come to about
7,900, which would leave about 1,100 cells for that logic.

The way out would be higher use of the adders. The engine's trees are cheap
because each leaf reads a fixed position, so its code (zero, plus, minus) sits
in the LUT of its carry cell and no selection is needed. An adder that picks
its operand costs a selection, and on this device the cheapest selection is a
LUT RAM read port. We synthesized such gather lanes alone (``synth_ecp5
-nowidelut``, yosys' own adders):

==========================================================  =====  ========
Operand source                                              cells  per port
==========================================================  =====  ========
tree leaf of the present engine (chains, lookup, tree 2     2,029  63
selection, 32 leaves)
accumulator input of the present engine (chains and ±j      2,100  51
selection, 41 inputs)
gather lane, 2 ports from a 32-entry file of folded inputs  528    264
gather lane, 4 ports from 16-entry product files, ±j        954    239
gather lane, the same without ±j                            738    185
==========================================================  =====  ========

Hand-built chains would take the codes into the carry cells, but even if every
LUT4 of the sketches went, a port would cost 94 (post-addition) to 164
(pre-addition) cells. A microcoded engine also cannot use its ports fully.
With the longest-first packing of each ``k`` on lanes, the pre-additions of
every partition fit 16 cycles only from 14 ports (7 lanes of 2), and 12 ports
need 18 cycles for 15 + 15. On the post-addition side products arrive four per
cycle, one per multiplier slot, and a LUT RAM has one write port, so a port
can read only its own slot's file. With the present placement an output then
takes as many cycles as its largest share of one file, and 16 + 16 needs 32
cycles on 4 lanes of 4 ports. A placement of the products in which the terms of
each output fall in separate files, with each complex product of k = 16 on one
multiplier pair, fits every partition in 14 cycles on 4 lanes of 4 own-file
ports (the worst is 15 + 15 + 2). With every LUT4 of the sketches gone, 14
pre-addition ports at 164 and 16 post-addition ports at 94 cells make about
3,800 cells, against 2,912 for the carry cells of the present trees and
accumulators without their LUTs (4,129 with them), so the microcoded engine is
not taken.

Two other directions were costed and not taken:

* Unfolding at the output lanes. A lane value would need ``U[r]`` and
  ``V[r]`` at 22 bits (88 bits instead of 36), so the lane LUT RAM grows from
  144 to 352 TRELLIS_DPR16X4 (832 cells more) to save the 840 cells of the
  unfold chains.
* The output queue in block RAM. A set brings up to 8 values per lane in one
  cycle and a block RAM has one 36-bit write port, so each lane needs 8 block
  RAMs (16 per unit) to save its 576 cells of LUT RAM. The device has 24 block
  RAMs to spare.

The plan
--------

================================  ===========  ======  ===  ===========  ======  ===
Part                              now: cells   FF      EBR  plan: cells  FF      EBR
================================  ===========  ======  ===  ===========  ======  ===
edge filter                       4,143        2,554   0    3,260        2,380   0
engine                            5,592        6,465   7    5,592        5,570   7
output queue                      3,002        839     0    3,002        839     0
history, interior, front, order,  5,807        3,143   36   4,850        2,980   36
loader, fold, staging, small
sets
total                             18,544       13,001  43   16,700       11,770  43
================================  ===========  ======  ===  ===========  ======  ===

The present figures are ``make ooc-xfs`` at ``124ffc6`` for the whole unit and
the out-of-context runs of the parts in ``runs/ooc-xfs.md``, and the last part
is the difference. The plan figures are the present ones less the changes
below, each with its basis. The plan keeps the 8 multipliers.

The table starts from ``124ffc6``. The list half of the order change has since
been built, and from the unit of ``6536835`` (17,534 cells, 12,482
flip-flops) the history reads and the edge filter merge leave about 16,300
cells and 11,400 flip-flops before the serial ranks, whose saving is still to be
measured. Built (``5151cb6`` and ``3f319c5``), the history reads and the merge
leave 16,640 logic cells and 12,512 flip-flops, because the merged tree saves
fewer carry cells than estimated and adds flip-flops. The merged tree was not
taken, because it routes far worse (below).

History reads
~~~~~~~~~~~~~

A lane's history banks are written only at that lane's channels. Lane 0 never
writes channel 2 and lane 1 never writes channel 1, so those words keep the
block RAM's initial zero for ever, and we use them as zeros. A tap that must
read as zero (every tap of the lane that is not taken, and a tap older than the
last reset) is read at the zero channel instead of being cleared behind the
block RAM. The other lane then returns zero by construction, and the taps of
the two lanes meet in the fold chains of the edge filter. A sum chain adds ``(a
| b) + (c | d)`` in the LUT of each carry cell. A difference chain forms the
negated difference ``~(a | b) + (c | d) + 1``, because the chain's carry logic
needs the second operand to be zero when its inputs are. The final adder then
swaps the sign that it gives Q for the lower and the upper edge.

A single write of a zero channel on the wrong lane would leave a word that no
reset clears, so every later edge of the other lane would be wrong until the
device is configured again. The unit therefore writes zeros into both
zero-channel words of every bank while it is in reset, when the write port is
idle, which takes 16 cycles. A reset test with one planted wrong-lane write
checks it.

We built this change on copies of the history, the front and the edge filter.
Out of context (``nextpnr-ecp5 --out-of-context --placer static --freq 160``)
the copy packs into 18,195 logic cells and 12,945 flip-flops, 349 and 56 fewer
than the present unit, and routes at 166.83 and 161.37 MHz on seeds 1 and 2.
The four runs of ``make test-xfs-unit`` give the same check counts (49,856,
52,939, 52,697 and 13,388) with 0 errors and the same delivery windows as on
``b66c2fd``, and all 2,704 logs of ``make test-xfs-pairs`` are the same byte
for byte. Two faults planted in earlier copies fail the first unit run: zero
channels swapped to channels that the lanes write (215 errors in 216 checks),
and the final adder's signs left as they were (218 errors in 232 checks).

The change has since been built on the unit of ``6536835`` (``7c8b222`` and
``5151cb6``), with the zero writes in reset. The front sequences the zero
writes once for both lanes, and its beat register is the histories' write
stage. A write register of their own in each history (``7c8b222``) could no
longer be merged with the beat register or across the lanes and cost 120
flip-flops. Synthesis of ``5151cb6`` (``make ooc-xfs``) gives 4,888 LUT4, 4,254
CCU2C and 12,438 flip-flops against 5,198, 4,254 and 12,482 on ``6536835``, and
nextpnr packs it into 17,224 logic cells, 310 fewer. The figures of each seed
are in ``runs/ooc-xfs.md``. ``make test-xfs``, ``make test-xfs-sweep`` and
``make test-xfs-gate`` pass with the same check counts as on ``6536835``, and
all 2,704 logs of ``make test-xfs-pairs`` are the same byte for byte as on
``6536835``. The planted faults of the copies above fail the first unit run
again on ``7c8b222`` (215 errors in 216 checks, and 218 in 232).

The zero writes take one slot per cycle of the reset and 15 more in the idle
cycles after it, so a reset of 16 cycles rewrites every zero-channel word. A copy
of the unit test, not kept, put channel 2 on lane 0 in the last block before a
mid-run reset of 16 cycles. It gave 0 errors, and 351 errors with the zero
writes removed. The unit test's own reset of 5 cycles, which the stream follows
at once, rewrites only 5 slots, and the same stray write then gave 351 errors
too (with the reset at block 605, while at block 600 the 5 slots happened to
include the stray one). In the image a datapath reset also restarts the
channelizer, whose stream stays invalid for at least 44 cycles, which is enough.

Merged with the unit of ``ea42727`` the change met 160 MHz out of context on
all four seeds, but the full image placed with more wire and routed with 18 to
66 % more overuse at iteration 20 than without it, so it was taken out again (``248d68b``,
``runs/pnr-full-7.md``). The OR of the two lanes moved from a LUT in front of
each fold chain into the chain's carry cells, which then take four inputs per
bit instead of two.

The interior store could read its unwritten slots at the zero channel too, and
a copy that did so packed into 18,096 logic cells, 99 fewer again, with the
same test results. But its unwritten-slot test then sits in front of the
interior read address, and that copy routed at 148.50 MHz on seed 1, with this
path the worst. It would have to be decided a cycle ahead from the loader's
next state, which we did not try, so the interior store keeps its clears.

Edge filter
~~~~~~~~~~~

Per part, P has 30 signed digits, Q 28 and O 32. An edge uses P and Q, a
one-channel sub-band uses O alone, so Q and O are never needed together. We
merge them into one tree whose level-one operands are ORs of a Q digit and an O
digit. Each operand is read from two registered inputs, a difference for Q and
a second copy of a sum for O, which the kind clears with the flip-flops'
synchronous reset, so ``(a | b) + (c | d)`` again fits the carry cell's LUT.
``xfc_csum`` is extended to take the two coefficient sets and to pair digits of
equal sign by shift, so that an operand stays narrow. Paired that way the
merged tree has 35 operands per part. We counted the carry cells of balanced
trees with exact node ranges and without shared digit pairs, which gives 336
per part for O alone and 392 for the merged tree. ``xfc_csum`` builds O in 545
CCU2C for both parts, so we scale the merged tree to 640. The filter loses 400
CCU2C (880 cells). Its flip-flops go from 2,554 to about 2,380, because the Q
and O pipelines (1,200) give way to one of about 720 and the sum copies add
304. Its latency (5) and its last adder stay as they are. The last adder still
takes P and the merged tree's other part for an edge, and the merged tree's own
part and the rounding bias for a one-channel sub-band, loaded into its root
registers with their synchronous set and reset as now.

The merged tree has since been built on ``5151cb6`` (``3f319c5``, on a branch
that was not taken). With the
digits as ``xfc_csum`` forms them, Q has 14 positive and 14 negative digits and
O 21 and 11, so pairing by sign leaves the 35 operands counted above, and a
balanced tree of 35 operands needs six levels, one more than the two register
stages of the latency-5 filter hold. The filter therefore forms the differences
of taps 4 and 10 and of taps 5 and 9 with the older tap first, which flips the
signs of their digits, and then all 28 digits of Q pair, which leaves 32
operands in five levels. With shared digit pairs the tree needs six levels
again, so it shares none. It takes 772 CCU2C against 495 and 544 for Q and O,
267 fewer and not 400. The estimate of 640 assumed the sharing that
``xfc_csum`` finds in O, and without it the count above gives 784. A count of
trees that share a few pairs and still fit five levels gave about 695 CCU2C,
which was not built.
The unit synthesizes to 4,890 LUT4, 3,987 CCU2C and 12,512 flip-flops and packs
into 16,640 logic cells (``make ooc-xfs``), 584 fewer than ``5151cb6`` and 894
fewer than ``6536835``. The flip-flops rise by 74 instead of falling by 174,
because the merged pipeline holds 948 against the 720 estimated and the sum
copies add 304. Out of context the merged tree routes far worse. After 1,650 to
2,010 s router1 still had 16,564 to 45,568 overused wires on seeds 1 to 4,
where ``5151cb6`` routed completely in 194 to 223 s. Seed 1, left to run,
finished after 3,926 s at 164.28 MHz, and the other seeds were stopped. The unit, sweep,
pair and netlist tests give the same results as on ``6536835``
(``runs/ooc-xfs.md``). The merge saves cells, but it is no step towards a
routable image until its congestion is understood, so the unit keeps separate Q
and O trees.

Order and loader
~~~~~~~~~~~~~~~~

The order stays narrowest first with one and two channels last, because the
delivery schedule was measured with it. The 64 comparisons in one step and the
gather of the list by rank give way to one rank per cycle. In cycle s the rank
of sub-band s is counted against all eight keys, and its list entry is written
into a LUT RAM of 16 words (block parity and rank). The loader and the
sequencer read their own copies of it by position instead of shifting
registers. Replacing the network by fixed ranks saves 757 LUT4, 72 CCU2C and
258 flip-flops (yosys). A sketch of the serial ranks with the two LUT RAM
copies takes 211 LUT4, 32 CCU2C, 8 TRELLIS_DPR16X4 and 151 flip-flops (307
yosys cells), so the change is about 610 cells. The shift registers of the
loader's and the sequencer's lists, which the LUT RAM replaces, are not
counted. The list is ready about 12 cycles after the first beat, long before
the loader takes it at ``T_READY - 2`` (29).

The list half of this change has since been built (``c72b8bb``, merged in
``6536835``). The sort keeps its 64 comparisons and ranks, writes one entry per
cycle into a LUT RAM list by block parity and rank, and the loader and the
sequencer read it as they go. The unit packed into 1,019 logic cells and 519
flip-flops fewer on its own branch (``runs/ooc-xfs.md``), more than the 610
cells estimated here, because the shift registers went too. Serial ranks in
place of the comparisons remain.

Engine
~~~~~~

The beat table, the four trees, the 16 accumulators and every cycle stay. The
held copy of the folded inputs (608 flip-flops) goes, because the staging
store slot of a sub-band is not rewritten until the block after next, so the
leaves can load straight from the store in every beat. The engine runs the
beats of block m from ``S + 38`` to ``S + 53`` at the latest, and the loader
writes the same slots for block m + 2 from ``S + 62``. The multipliers'
result registers move into the DSP block (288 flip-flops), as in the E4 run of
``runs/pnr-full-6.md``. Reading the tree fields from block RAM would save the
381 LUT4 of the lookup for 4 block RAMs, but it needs one more cycle. The
latest delivery would then be ``16m + 127``, which meets the rule with no
measured margin left, so it is in the plan only with ``T_V = 144`` (below).

The held copy has since been removed, and no cycle of the schedule moved. The
leaves read the store in the cycle after each beat, so its read address and the
choice of ``S[k/2]`` follow the sequencer by one register more. Counted in the
RTL and confirmed by a probe over the unit runs and 208 plan pairs, the leaves
read block m from ``S + 39`` to ``S + 54`` at the latest, and the loader writes
its first slot at ``S + 34``, so block m + 2 writes from ``S + 66``. The
``S + 62`` above was the loader's first address, not its first write. The size
masks went too, because the beat table enables no leaf beyond a sub-band's fold
indices, which the unit now checks at elaboration. A run-time check stops a
simulation when the leaves read a slot that another block wrote. The first
placement had seeds 1 and 2 at 137.9 and 151.2 MHz, seed 1 on the sequencer's
beat count, whose table lookup fed a carry chain 50 rows away. With the count
taken from a table of beats less one, the unit synthesizes to 5,335 LUT4, 4,058
CCU2C and 11,775 flip-flops against 5,342, 4,060 and 12,385, and packs into
17,259 logic cells against 17,274. It reaches 165.4, 158.4, 166.7 and 172.4 MHz
on seeds 1 to 4 against 170.8, 167.8, 152.5 and 155.7 (``runs/ooc-xfs.md``).
The saving is 610 flip-flops and the 608 nets from the held copy to the leaves,
but only 15 logic cells, because the flip-flops shared slices with logic and the
choice of ``S[k/2]`` stays in LUTs. The multipliers' result registers were not
moved.

Output queue
~~~~~~~~~~~~

It stays as it is. The directions above cost more than they save.

Schedule and latency
--------------------

No cycle changes, so every figure of the schedule in ``doc/transform.rst``
holds. ``T_READY`` is 31, the engine offset 6, the engine latency 12 and the
output queue 3. The engine needs at most 16 beats per block, the loader at most
14 cycles, the edge filter at most 16 runs and the multipliers at most 100 of
128 real products, as in the tables above. The latest delivery stays at the
measured ``T_C + 81``, which is ``16m + 126`` at ``T_C = 45``, one cycle
inside ``T_V``. No figure of the specification changes, and the latency from
pin to pin stays at about 4.02 µs.

The block RAM tree table would move the latest delivery to ``16m + 127``,
which still meets the rule with no margin left. A margin of 16 cycles would
need ``T_V = 144``. The earliest delivery bound would then move from
``16m + 31`` to ``16m + 47``, so that the reassembly still needs only 16
blocks of history, and ``L_LINK`` would go from 6 to 7, because the reassembly
reads ``V_(2f+1)`` from ``32f + 16 + T_V + 2`` and has 14 cycles to its first
slot. The frame schedule in the latency table grows from 384 to 448 samples
and the latency to about 4.29 µs, below 10 µs. The switch cycles of the
protocol table and the unit test's earliest delivery bound would change with
it. At ``T_C = 0`` the earliest value of the unit test came at ``16m + 55``
(third run of ``make test-xfs-unit``), so that run would meet the moved bound,
but the earliest delivery is not derived.

Resources, nets and the image
-----------------------------

The unit keeps 43 block RAMs (28 history banks, 8 interior copies, 7 engine
tables) and 8 multipliers, so the device totals do not change. A rough count of
driven nets (one per LUT4, two per CCU2C, one per flip-flop, four per
TRELLIS_DPR16X4, one per block RAM and multiplier output bit) gives 31,075 for
the present unit and about 28,100 for the plan, 1.68 per logic cell in both.
The plan removes the densest tiles of the list gather (26 nets into a tile in
``runs/pnr-full-6.md``) and the OR of the history lanes, but the output lanes
and the fold remain, and there are no fewer nets per cell.

With both units at about 16,300 the image falls by about 2,500 logic cells, and
the allocator, band monitors and snapshot unit, about 10,000 LUTs of the plan,
bring it back above 70 % of the logic cells. The image with both edge filters replaced by a plain sum
(62 %) did not route, and the one that routed had a single transform unit
(49 %). The plan therefore does not make the image routable. The routed case
suggests both units together near the weight of one present unit, about 9,000
each, which the arithmetic and storage alone already exceed. Closing that gap
needs less work per block than the specification now asks, for example fewer
signed digits in the edge filter coefficients (one digit less per coefficient
would remove roughly a quarter of the P and merged trees, some 600 cells per
unit, not costed further) or narrower worst partitions. Both change filters or
requirements and are outside this plan.

Verification
------------

No test changes its reference. ``make test-xfs`` checks the beat table against
the generator and runs the engine and the whole unit against the model's
``condition`` and ``transform`` for every ``k``, the named partitions, plan
changes at frame starts, resets in mid-traffic, a shuffled order within each
lane and ``T_C`` of 0, 37 and 45. The resets cover the zero-channel reads of
old taps, and every one-channel and edge case covers one mode of the merged
tree. ``make test-xfs-sweep`` repeats it over 201 seeds. ``make
test-xfs-pairs`` must give, for each of its 2,704 pairs, the same delivery
window and check count as on ``b66c2fd``, which shows that no cycle moved.
``make test-xfs-gate`` runs the netlist with the new carry-cell functions and
the block RAM model, whose words start at zero as the device's do. Two checks
are added. The behavioural ``xfs_ebr`` must start every word at zero, or the
simulations would read unknowns from the zero channel. A run-time check under
Verilator must stop on a channel written on the wrong lane, and must be seen to
fail on a stream with one such write. ``make ooc-xfs`` then gives the logic
cells of the plan against the estimates here.

Assumptions
-----------

1. The channel stream obeys the lane rule of the specification, and a block
   RAM word that is never written reads as zero (``INITVAL`` 0). A channel on
   the wrong lane would corrupt the other lane's zero channel.
2. The merged Q and O tree costs 640 CCU2C. It is scaled from a count of
   carry cells, not synthesized, and assumes that pairing keeps the sharing of
   digit pairs that ``xfc_csum`` finds in O.
3. The serial ranks cost what their sketch costs alone (307 cells), and the
   rest of the order logic goes as it did with fixed ranks.
4. The history's zero-channel address met 160 MHz out of context on seeds 1
   and 2 of the changed copy. Seeds 3 and 4 were not run, and neither was the
   full image.
5. A removed CCU2C saves 2.2 logic cells and a removed LUT4 one, as in the
   edge filter's own packing.
6. The present figures are the out-of-context runs of ``runs/ooc-xfs.md``. The
   parts were run alone on earlier commits, and the rest of the unit is their
   difference from the whole.
7. The leaves load from the staging store's LUT RAM and its masks in one
   cycle at 160 MHz out of context, as they now load from the held copy.
   Built without the masks, that path was the worst of one seed in the first
   placement (6.08 ns at 164.4 MHz) and of none after it.

What was run
------------

Every figure was made on the RTL of ``b66c2fd`` with yosys 0.69 and
``synth_ecp5 -nowidelut``. That covers the whole unit flat (5,988 LUT4, 4,333
CCU2C, 13,001 flip-flops, 396 TRELLIS_DPR16X4, 43 block RAMs, as in
``runs/ooc-xfs.md``) and with its hierarchy kept, and five changed copies of
it. They are fixed ranks, fixed ranks without the engine's size masks, clears
moved to the read addresses of the history and the interior store, the same
with the lanes meeting in the fold chains, and the last with the interior store
as it is. The last two were placed and routed alone as stated above and run
through ``make test-xfs-unit``, ``make test-xfs-pairs`` and ``make
test-xfs-gate`` (with ``XFS_RTL`` and ``XFS_BUILD`` set to the copies), beside
the same targets on ``b66c2fd``. The three edge-filter trees, the tree lookup,
the gather lanes and the serial ranks were synthesized alone. The per-``k``
figures, the partitions, the lane packings and the merged tree were counted
from the generator's tables and coefficients, with the placement that
``rtl/xfs/xfs_tables.py`` searches. These scripts, sketches and copies are not
in the repository. No RTL of the plan was committed with it (the history
reads and the merged tree were built later, as their sections state, and only
the history reads were taken), and the image was not placed or routed with
the plan as a whole.
