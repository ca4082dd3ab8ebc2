Sub-band transform unit
-----------------------

Each band has one ``band_xform_stream`` unit (``rtl/xfs/``). It keeps the
channel history, conditions every channel as it arrives, and then runs the
transforms of the block's sub-bands back to back on a fixed schedule. The
transforms are the bilinear algorithms ``y = C diag(D) A x`` that
``gen/xformgen.py`` writes for the model, so the RTL and the model share one
set of tables.

Transform algorithms
~~~~~~~~~~~~~~~~~~~~

The generator builds every algorithm as a list of products. A product takes a
unit-coded sum of the inputs (a row of ``A_k``), multiplies it by one constant
(an entry of ``D_k``) and adds it with unit signs into some outputs (a column of
``C_k``). The methods are:

* 1, 2 and 4: the identity and the butterflies, with trivial constants only.
* 3, 5, 7, 11 and 13: Winograd's method. Rader's permutation turns the inputs
  and outputs other than 0 into a cyclic convolution of length ``p - 1``, which
  is split by the Chinese remainder theorem over the cyclotomic factors of
  ``z^(p-1) - 1``. Each residue product uses Toom-Cook with points taken from
  ``0, 1, -1`` and infinity, and the rational factors are folded into the
  constants. The generator searches the direct and the transposed form, every
  point set and small multipliers of the residue ring for the choice whose rows
  and columns are units with the fewest nonzeros.
* 9: Winograd's prime-power construction.
* 8: even outputs from a 4-point transform of ``x[n] + x[n+4]``, odd outputs
  with the two constants ``1/√2`` and ``j/√2``.
* 16: Cooley-Tukey 4 x 4 with the twiddles ``W16^(r2 c1)`` as complex constants.
* 6, 10, 12, 14 and 15: the prime factor mapping.

A non-trivial constant must fit 18 bits at scale ``2^17``. The generator checks
every ``k`` against a double-precision DFT and runs the integer formulas of the
specification on 4,000 random full-scale inputs, two corners and a tone.

=====  =====  ========  =========  ==========  ==========  ==================
k      M_k    real      trivial    A terms,    C terms,    engine beats
              products  products   folded      folded
=====  =====  ========  =========  ==========  ==========  ==================
1      1      0         1          1           1           0
2      2      0         2          4           2           0
3      4      4         2          5           4           1
4      4      0         4          6           6           1
5      7      10        2          12          12          2
6      8      8         4          20          8           2
7      10     16        2          23          22          3
8      8      4         6          17          14          2
9      13     20        3          28          25          4
10     14     20        4          48          24          4
11     23     40        3          59          62          6
12     16     16        8          36          30          4
13     22     40        2          82          85          6
14     20     32        4          92          44          5
15     28     48        4          90          81          7
16     16     32        8          32          64          8
=====  =====  ========  =========  ==========  ==========  ==================

Channel values, rows, products and outputs have 16-bit parts, and the
constants keep 18 bits, so every multiplier takes a row sign-extended to 18
bits. The inputs come from a real ADC signal within full scale, so the sum over
the ``k`` inputs of ``|re| + |im|`` stays below ``2^14``, and the generator finds
``SA = SC = 0`` for every ``k``. Broadband noise at full scale can exceed that
bound and then saturates in the transform.

Folding
~~~~~~~

For every ``k`` up to 15, each row of ``A_k`` is either symmetric
(``A[i][c] = A[i][k-c]``) or antisymmetric (``A[i][c] = -A[i][k-c]`` and
``A[i][0] = 0``), and the column of ``C_k`` for that product has the same
symmetry. All entries of ``A_k`` are 0 or ±1 for these sizes. We therefore fold
the inputs first:

* ``S[0] = x[0]``, ``S[f] = x[f] + x[k-f]`` and ``D[f] = x[f] - x[k-f]`` for
  ``f = 1 .. (k-1)/2`` (rounded down), and ``S[k/2] = x[k/2]`` for even ``k``.

A symmetric row then sums at most 8 values of ``S`` and an antisymmetric one at
most 7 of ``D``, with the same codes as ``A``. On the output side a symmetric
product adds into ``U[r]`` and an antisymmetric one into ``V[r]`` for
``r = 0 .. k/2``, and

* ``y[r] = sat16(U[r] + V[r])`` and ``y[k-r] = sat16(U[r] - V[r])``.

``V[0]`` and, for even ``k``, ``V[k/2]`` are zero. The sums are exact integers,
so the folded form gives exactly the model's values. For ``k = 16`` the rows
are not symmetric. Every row is one output of a 4-point transform of ``x[b]``,
``x[b+4]``, ``x[b+8]`` and ``x[b+12]`` (``b = 0 .. 3``), so the fold forms its
first butterflies:

* ``S[f] = x[f] + x[8+f]`` and ``D[f] = x[f] - x[8+f]`` for ``f = 0 .. 7``,
  with ``D[4]`` to ``D[7]`` stored with their parts crossed.

With ``s1 = S[b]``, ``s2 = S[b+4]``, ``d1 = D[b]`` and ``d2 = x[b+4] -
x[b+12]``, each of the 16 rows is ``s1 + s2``, ``s1 - s2``, ``d1 + j d2`` or
``d1 - j d2``, eight on the sums and eight on the differences. The stored
``d2`` is ``(Im d2, Re d2)``, so ``j d2`` is that value with its real part
negated and ``-j d2`` with its imaginary part negated, and the leaf signs do
the rest. The generator checks every row against this form. Outputs 0 to 8
collect in ``U`` and outputs 9 to 15 in ``V[1..7]``, with no unfolding.

Sizes 1 and 2 need no constant. ``y[0] = x[0]`` for ``k = 1``, and
``y[0] = sat16(x[0] + x[1])``, ``y[1] = sat16(x[0] - x[1])`` for ``k = 2``.

Unit structure
~~~~~~~~~~~~~~

We write S for the cycle in which the registered channel stream holds the first
beat of block m (the channel stream of block m starts at ``16m + T_C``, and S is
one cycle later). A block has 16 cycles and the unit works on one block's
arrival, the conditioning of the previous arrivals and the transforms of an
earlier block at the same time.

History
~~~~~~~

The channelizer sends a channel on the same lane in every block (lane 0 carries
channel 0 and the odd channels 1 to 29, lane 1 channel 31 and the even
channels 2 to 30), so each lane keeps its own history. It has 14 banks, and bank
j keeps ``X_(a-j)[c]`` at address ``{a mod 16, c}``. An arriving value is
written into every bank at once, each at its own block slot, and one read at
``{m mod 16, c}`` returns the taps ``X_(m-1)`` to ``X_(m-14)`` of channel c in
fixed positions. Each bank is one EBR (512 x 36, with 32 bits of each word in
use), so a lane takes 14 EBRs. A
value stays in a bank for 16 blocks, the write port never needs a read, and the
read port is free for the edge filter. Taps older than the last reset read as
zero.

A read takes two cycles, the EBR's array read and its own output register
(``REGMODE OUTREG``), so the banks drive the edge filter from a register inside
the block and no fabric register sits between them (``xfs_ebr``). The clear of
the lane that is not taken and of the taps older than the reset follows the
address through two registers and is applied on the way out, in the LUT where
the two lanes meet in an OR in front of the filter's fold adders. The EBR's own
output reset is not used for it, because we do not know well enough what it
does to the array latch and the output register together, and the netlist
model stops on it.

Conditioning
~~~~~~~~~~~~

An interior channel of block m is ``X_(m-D_E)``, so the interior store keeps
the raw channel values of the last 16 blocks by ``{a mod 16, c}`` and returns
slot ``m - D_E``. It has one copy per read port and lane (8 EBRs). Its reads
also take two cycles through the EBR's output register, and the copy of the
other lane and a slot not written since the reset are cleared where the two
copies meet in an OR.

An edge channel (lower, upper or one-channel) leaves only its newest value and
its address in the edge queue of its lane. One edge per cycle, the older block
first, reads its other 14 taps from the history banks and goes through the edge
filter (``xfc_edge``) into the edge store, which is kept in LUT RAM by block,
sub-band and side.

A block has at most 16 edges, at most two per cycle. The last edge of block m
is taken by S + 25 in the worst case, which is 16 edges arriving in the last 8
cycles of the block, or the 16 edges of block m - 1 in its last 8 cycles
followed by those of block m. Its taps are read at S + 26, it leaves the filter
5 cycles later and is written into the edge store at the end of S + 32, with a
bypass for a read in that cycle. Every conditioned value of block m can
therefore be read from ``S + T_READY`` (31), and a lane queue holds at most 12
edges. The filter checks at elaboration that its latency is the one the front
was timed for.

The filter folds the 15 taps into sums and differences and weights them with
the fixed coefficients ``EL`` and ``EO`` as sums of signed digits, without
multipliers. A pair of digits that occurs more than once in one constant sum
(same inputs, same distance, same relative sign) is added once and shared, and
the real and imaginary parts of every adder run in one carry chain, split by a
bit that passes no carry. The root registers load P, Q and O with their
synchronous set and reset, so that an edge has O = 0, a one-channel sub-band has
P = 0 and the rounding bias in Q, and the last stage is one adder for every kind.

Order and loading
~~~~~~~~~~~~~~~~~

The unit takes two plans from its plan stage (``plan_stage``): the plan in use
and the pending plan, each with its 2-bit version. While no switch is armed the
pending plan is the plan in use. Both blocks of a frame take the plan in use at
the first beat of the even block. The plan stage puts a new plan in use at the
end of cycle ``XFORM_SWITCH_CYCLE`` (28) of frame ``F - L_LINK``, so for every
``T_C`` from 29 to 60, which covers 32 to ``T_C_MAX``, block ``2(F - L_LINK)``
starts after that cycle and block ``2(F - L_LINK) - 2`` before it, and no frame
takes the new plan early or late. The front uses its sub-bands for the edge
lookup, and the loader and the sequencer use its version to find the block's
sub-band list.

=============  ==========  ===============================================
Port           Type        Use
=============  ==========  ===============================================
``plan``       ``plan_t``  plan in use, taken at the even block's first beat
``pending``    ``plan_t``  pending plan, read by the plan compiler
=============  ==========  ===============================================

The sub-band list is compiled once per plan version by the plan compiler
(``xfs_compiler``) and kept in LUT RAM in four slots of eight entries, one slot
per version. The sub-bands of three or more channels come first, widest first,
and those of two and one channel last. Each sub-band gets a key from its
width, and its rank is the number of sub-bands ahead of it. Equal keys go by
sub-band number, and disabled sub-bands rank behind every enabled one. The
compiler reads one sub-band of the pending plan per cycle. In eight cycles it
stores the eight keys, and in eight more it reads each sub-band again, compares
its key with all eight, counts the sub-bands ahead of it and writes the entry
with the loader's figures (fold count, last channel, middle channel) at
``{version, rank}``. The count of enabled sub-bands and the count of those of
three or more channels go into registers of the version. The counts are written
20 cycles after a new pending plan arrives.

The compiler keeps the two versions it compiled last. It compiles the pending
plan when its version is not among them and either is the version in use or is
not the version of the latest block. The second case is an armed switch. The
versions step by one per switch, so the slot of the pending version was last
read three switches earlier. The first case happens only after a reset, which
clears the held versions. The compiler then writes the slot of the plan in use
while a block may be reading it, but every entry is written once with its final
value, so a block that reads the same plan as before sees no change. A compile
stops when the pending plan changes version on the way. It then writes only the
sub-bands it read before the change, with their own values, and its version is
not held. A version is held once its count is written.

We use four slots rather than two because a block's list is still read at
``S + 51``, 36 cycles after the next block has taken its plan. With two slots,
the slot of the next plan would be free only from then, and the unit tests
change the plan every frame, which leaves a pending plan on the port for a
single frame. The specification announces a switch at least 16 frames ahead, so
two slots would do in the image. The unit test shows the plan in use as pending
for 24 cycles after each switch and then the next plan of its list.

The loader and the engine sequencer read their own copies of the list and take
an entry when they reach it. The sequencer's copy holds only number and width.
The sequencer issues as many entries as the version has sub-bands of three or
more channels, and it issues sub-band i at ``S + ISSUE_OFFSET + B_i``, where
``B_i`` is the sum of the engine beats before it and ``ISSUE_OFFSET`` (37) is
``T_READY + ENGINE_OFFSET - 2`` (``xfs_pkg``). The issue is the cycle in which
the issue register holds the sub-band. The sequencer keeps the entry it issues
next in a head register, and in the cycle before each issue the issue register
takes the head and the head takes the next entry from the list. In
widest-first order the last sub-band of a block can have one beat and 15 beats
before it (11 + 11 + 7 + 3). Its issue register is then loaded at ``S + 51``,
in the cycle in which the head takes entry 0 of the next block, and it is
issued at ``S + 52``, one cycle before the next block's first issue. The
loader's cursors are described below. The version of each block is kept by
block number modulo 4 and looked up a cycle before the loader and the sequencer
start. For a block that starts at S:

==================  ==========================================================
Cycle               Step
==================  ==========================================================
S - 1               the even block takes the plan in use and its version
S + 29              the loader takes entry 0 and the block's counts
S + 30              the loader's first pick (``S + FIRST_PICK``)
S + 35              the sequencer's head takes entry 0
S + 36 + B_i        the issue register takes sub-band i and the head entry
                    i + 1
S + 37 + B_i        sub-band i is issued, from ``S + 37`` to ``S + 52``
S + 40 + B_i        the engine's first beat of sub-band i
S + 41 + B_i        at its end the engine's input register takes sub-band i
==================  ==========================================================

A reset clears the held versions but not the list. After it the compiler
compiles the pending plan at once, and the count is written by cycle 20. If that
is the plan in use, the loader of a block whose first beat comes in the first
cycle after the reset takes its list only at ``S + 29``, after the compile. If a
switch is armed, the plan in use keeps the slot it was compiled into before the
reset. A core reset empties the plan stage and the allocator, so the plan in use
and the pending plan are then the empty plan of version 0. The start-up timing
of the unit is therefore the same as with the per-block sort it replaces. In
the image the channelizer, reset with the unit, sends its first block only
``T_C - 1`` cycles after the reset.

In simulation the unit tags each list entry with the compile that wrote it,
and stops when the loader or the sequencer reads an entry of another compile
than the one that was complete for the block's version when the block began to
read. ``make test-xfs-compile`` runs the compiler beside the per-block sort it
replaced (``tb/unit/xfs/xfs_sort_reference.sv``) over the 19,237 partitions of
at most 32 channels into at most 8 sub-bands and the empty plan, each placed
three ways (widest first from sub-band 0, narrowest first on the top sub-bands,
and in a random order on random sub-bands with random gaps), with random fields
in the disabled sub-bands. It compares all eight entries and both counts, and
every sixteenth case goes through a reset. ``make test-xfs-compile-planted``
builds a copy that orders equal widths the wrong way round and requires the
check to fail.

The loader works in steps of two input pairs, and step g of a sub-band folds
pairs 2g and 2g + 1, pair A the even fold index and pair B the odd one. A step
picked in cycle d addresses the interior store in d + 1 and the edge store a
cycle later. Both reads arrive in the same cycle, the edge choice is
registered, and the next cycle folds the pairs into ``S`` and ``D`` and writes
them, at the end of d + 4, into the engine's second input register by position,
with clock enables and no multiplexer. The fold therefore starts from
flip-flops and its carry chains drive the register's data directly. Pair n
folds ``x[n]`` and ``x[k-n]``, and pair 0 takes ``x[0]`` alone or with
``x[k/2]``. Each pair has one carry chain for ``S`` and one for ``D`` per part,
which give ``a + b`` and ``a - b`` for a fold and ``a`` and ``b`` otherwise.
The second value of pair A in step 0 of an even ``k`` is ``x[k/2]``. It passes
the ``D`` chain into ``D[0]``, which no even ``k`` below 16 uses otherwise, so
every position takes its data from one chain. For ``k = 16`` pair n folds
``x[n]`` and ``x[8+n]`` in four steps, and a LUT behind each pair's ``D`` chain
crosses the parts for ``D[4]`` to ``D[7]``. The sums of two 16-bit inputs fit
the 17 bits of the register, and the sum of four is formed only in the 20-bit
trees, whose range the generator checks. The one- and two-channel sets take the
same chains.

The engine runs the first beat of sub-band i at ``S + T_READY + ENGINE_OFFSET +
1 + B_i`` (``S + 40 + B_i``), where ``ENGINE_OFFSET`` is 8. The sequencer
issues the sub-band three cycles before that beat, and the engine takes the
start and the size one cycle before it. At
the end of the cycle after the first beat the engine's own input register takes
the second one, with ``S[k/2]`` of an even ``k`` taken from ``D[0]`` by a table
of the size, and the leaves read it ``FOLD_READ`` (2) cycles after each beat,
for every beat of the sub-band. That clock edge comes four cycles after the
issue, as the fold of a step comes four cycles after its pick. Every step of a
sub-band must therefore be picked before its issue, and a step picked in the
cycle of the issue of the sub-band before it, or later, no longer overwrites
that one.

Step g writes group g of the register, ``S`` and ``D`` at fold indices 2g and
2g + 1. A sub-band of ``k`` channels takes ``floor((k-1)/4) + 1`` steps (4 for
``k = 16``), never more than its engine beats, and in widest-first order never
more than the sub-band before it. Each sub-band of a block therefore uses only
groups of the one before, and its steps fit in the beats of the one before. A
group is pending from the pick that writes it until the issue of its sub-band,
whose register frees the sub-band's groups in that cycle. Three cursors share
the loader, and in each cycle the first of them that may pick does:

=======  =====================================================================
Cursor   Work
=======  =====================================================================
main     entries 1 on of a block's sub-bands of three or more channels. A
         sub-band starts in the cycle in which the sub-band before it is
         issued, and runs its steps back to back, from its top group down.
head     entry 0 of the newest block, from ``S + 30``, from its top group down.
         A group is written as soon as it is not pending, so the head overlaps
         the last sub-bands of the block before, which use only the lower
         groups.
small    the sub-bands of one and two channels, in list order, into the queue
         of small sets
=======  =====================================================================

Main comes first because its sub-band is issued before the next block's first
one. Its order is the sequencer's one entry later, so the register of the
sequencer's issue starts it, with a flag of whether the issued sub-band is the
last of its block, and main never waits for a group. The issue frees every
group that main's next sub-band uses, and main takes them in that cycle, so the
head never takes a group that main is about to write. The widest sub-band of a
block needs up to four picks between ``S + 30`` and its issue, and the last
sub-bands of the block before can need the loader in the same cycles. With the engine offset of the staging store, 6,
its issue came up to two cycles early for some pairs of plans, so the engine
starts two cycles later. ``make check-xfs-loader``
(``tb/unit/xfs/loader_check.cpp``) takes ``FIRST_PICK`` and ``ISSUE_OFFSET``
from the unit's package and runs the cursors' rule cycle by cycle over
two blocks of each plan followed by two blocks of each other plan and finds
every step picked before its issue, with no cycle to spare in the worst pairs.
A plan acts only through the steps and beats of its sub-bands of three or more
channels and the count of the others, so the 19,237 partitions and the empty
plan fall into 1,754 signatures and 3,076,516 pairs. The latest small pick is
``S + 50``, so the small cursor is done with a block before the block after
next starts, and one waiting register is enough.
``make check-xfs-loader-planted`` runs it with every issue one cycle earlier,
as ``ENGINE_OFFSET`` of 7 would give, and requires a miss. It misses in 697
pairs, for example 11 + 9 + 3 + 3 + 3 + 3 followed by 14 + 4 + 4 + 4 + 3 + 3.

Main's list address always points at the entry it takes next, so a sub-band is
taken from the list output in the cycle the one before finishes. The head takes
entry 0 from a copy of each version's entry 0, and the small cursor reads a copy
of the list that holds only number and whether the width is two. A block that
main or small cannot take yet waits in one register of the cursor. In
simulation the unit stops when a position of the second register that a
sub-band's leaves can read does not hold that sub-band as the engine takes it,
when the issue that starts main finds main running or without the next sub-band
of the block, when a block's head is not done or a waiting register is not free
as the next block starts, and when a cursor reads a list entry that its compile
did not leave.

Positions beyond a sub-band's own fold indices still hold older sub-bands. The
beat table never enables a leaf there, which the unit checks at elaboration, so
the register goes to the leaves unmasked.

Sub-bands of one and two channels are computed by the loader and written from
the fold's chains into a queue of 16 sets. Their picks come last in the
loader, at ``S + 50`` at the latest. A set picked in cycle d is written into
the queue at the end of d + 4 and can leave it for the output queue from
d + 7, and no such set of block m leaves before ``S + 53``, the cycle of the
block's first engine set, so its earliest cycle is the later of ``S + 53`` and
d + 7. A pick after ``S + 46`` therefore delays its set. For example
16 + 6 + 5 + 5 followed by 13 + 13 + 1 + 1 + 1 + 1 + 1 + 1 picks the sixth
one-channel set of the first new block at ``S + 50``, and that set leaves at
``S + 59``, behind the five before it and an engine set. The output lanes are
first in, first out, so such a set waits until the engine has sent the last set of the block before its own, and then
for a cycle without an engine set. A block brings at most 8 of them. The queue's
head waits in a register, and every flag that decides whether the head leaves or
a new one is loaded is itself registered from the state of the cycle before:
the push from the loader's tag, whether an entry waits from the pointers as they
will be, whether the head is due from the head as it will be, and the engine's
set valid from the engine's last stage but one. The load of the head is then one
LUT of four flip-flops.

Engine
~~~~~~

The engine (``xfs_engine``) runs a sub-band as ``BEATS[k]`` beats from the beat
table that ``rtl/xfs/xfs_tables.py`` writes from the model's tables. In a beat,
four trees of eight positions form four pre-additions (trees 0 and 1 from
``S``, tree 3 from ``D``, tree 2 from either), four slots of two multipliers
form the products, and the products add into nine ``U`` and seven ``V``
accumulators with their codes (``U`` from slots 0, 1 and 2, ``V`` from slots 2
and 3). Slots 0 and 1 take symmetric rows, slot 3 antisymmetric ones and slot 2
either. For ``k = 16`` a beat runs one row on the sums in tree 1 and slot 1 and
one row on the differences in tree 2 and slot 2. A complex constant needs two
slots, so its row is formed a second time in tree 0 (sums) or tree 3
(differences), slot 0 or 3 multiplies it by the imaginary part, and slots 1 and
2 add those products to their own before rounding. Slot 3 then repeats slot 1
for ``V``. No leaf swaps its parts, because the fold has already crossed the
parts of ``d2``. A trivial product goes through its multiplier with the
constant ``-2^17``, and its sign or rotation is folded into the sum codes. A
negated leaf enters its chain as its complement, and one carry-in on its way
adds the missing 1. The pairs take the carries of leaves 0, 2, 4 and 6 or 7,
the halves those of 1 and 5 and the tree that of 3, so a tree holds at most
seven negated leaves and never both 6 and 7, which the generator checks for
every beat. Both multipliers of a slot take the same constant, so
the operand swap of an imaginary constant is made as an exchange of the two
products in the fabric register behind the multipliers. Only the saturation of
the row to 16 bits sits in front of the multipliers, as two levels of
instantiated LUTs, because the route to the DSP column is long. The products
of a 16-bit row and an 18-bit constant take 34 bits, and the rounded product
17 bits before its saturation to 16.
The engine registers the start, the size check and the first beat address a
cycle before the first beat and counts the following addresses a beat ahead.
Each tree reads its leaf enables, leaf signs and choices of ``D`` from a ROM
of its own in block RAM (64 words of 32 bits, one EBR per tree), which takes
the beat address in its own address register. The array output leaves the
block about 4.3 ns after the clock, so a register next to the block takes it
first, and the next register carries the fields across to the leaves in
stage 2. Only the last flag of a beat stays in LUTs, read in the beat cycle
from one copy of the address register, because the sequencer needs it then.
The slot and sum fields are read three and eight cycles after the beat from
ROMs in block RAM (7 EBRs), behind the registers that follow the lookups. The adders are as wide as the
generator's range check allows (20 bits for a tree and an accumulator).
Every ``k`` fits the table in ``ceil(M_k/4)`` beats, except 16, which takes 8.
Over the 19,237 partitions of at most 32 channels into at most 8 sub-bands the
engine needs at most 16 beats per block, which the generator checks, so the
engine runs at a fixed schedule and never falls behind. A set leaves the engine
``ENGINE_LATENCY`` (13) cycles after the last beat of its sub-band. The tree
fields in block RAM cost the thirteenth cycle, which the delivery bound
``T_V`` = 160 pays for.

Output
~~~~~~

A finished sub-band is registered once more and then written to the output
queue (``xfs_output``) as one set of unfolded values (``U ± V`` saturated to
16 bits), and each lane keeps the values of its own parity. Each lane sends the
values whose ``r + m`` has its parity, one per cycle, oldest set first, from 3
cycles after the set arrives. The queue holds 16 sets per lane and stops a
simulation on an overflow. It unfolds a set in its arrival cycle, straight from
the register in front of it, and writes the lanes' banks one cycle later, which
is the first cycle in which the set can be taken, so no value bypasses the LUT
RAM. For ``k = 16`` the unfolding adders give ``V`` and ``U`` rather than the
sum and difference, and each part of the seven adders takes its own registered copy
of that flag, because one flip-flop for every adder cell was placed too far from
most of them.

The unit also registers, beside the set, which lanes take it (both for an
engine set, the lane of its block's parity for a one-channel set), so the
queue's accept is one LUT. Each descriptor in the queue holds the lane's walk
through the banks, worked out as the set is written, and whether a set waits is
a flag of its own. A take therefore loads the lane's sequencer straight from the
LUT RAM, with no decoding and no comparison of the pointers. Each pair of banks
reads at its own copy of the slot register, because a single register for the
72 LUT RAMs of a lane was placed far from some of them. The copies differ only
in cycles in which no bank is enabled.

Delivery
~~~~~~~~

The latest value of a block is measured, not derived. A plan repeated block
after block delivers its last value at ``S + 80`` for 16 + 11 + 5 and at
``S + 79`` for 16 + 16, at ``T_C`` of 0, 20 and 45 alike. A plan that uses all
32 channels keeps each lane busy for 32 cycles of every frame, so a backlog
left by an earlier plan does not drain. After a plan change the latest value
leaves at ``S + 83``, which is ``16m + 129`` at ``T_C = T_C_MAX`` (45), the
worst over every pair of ``make test-xfs-pairs`` (for example 16 + 16 or
16 + 6 + 5 + 5 followed by 13 + 13 + 1 + 1 + 1 + 1 + 1 + 1).
The unit must deliver before ``16m + T_V``, so the measured margin is 30
cycles. Before the second input register
was built, the unit with the staging store was run with the list in
widest-first order and the engine two cycles later, and its 2,704 pair logs are
byte for byte those of the unit with the register. The unit before both
changes had its latest at ``16m + 127``.

The earliest value of a block leaves at ``S + 57``, which is ``16m + T_C + 58``.
The first set of a block leaves the engine at ``S + 53`` at the earliest,
because the loader and the engine start at fixed cycles after ``S``, and no
set of one or two channels leaves before that cycle either. The reassembly must
not see a value of block m before ``16m + T_V_EARLIEST`` (63), so for ``T_C`` below 5 the output queue holds each
set until its block is due. A lane takes a set of block m from cycle
``16m + 61`` on, and its first value leaves two cycles later. The unit marks
each set as due or not as it enters the queue, by comparing its block with a
block count of its own grid, and tells the lanes every 16 cycles, one cycle
ahead, that every set they then hold is due. That is safe because no set of
block m + 1 can enter before ``16m + 71``, later than the step that makes
block m due. A lane keeps a pointer to the end of its due sets and a flag for a
due set waiting, so that the take stays one LUT of flip-flops, as before. A
due set behind one that is not waits for the next step, because one- and
two-channel sets can enter after the engine sets of the next block. With
``T_C`` of 5 or more every set is due as it enters, and the hold never acts.
The bound holds for any list order, because it takes a first sub-band of one
beat, and a set of one or two channels never leaves before ``S + 53``.

An engine with a latency of 9 cycles was built and met 160 MHz out of context,
but it took 2,360 more logic cells per band, and the image could not spare
them.

Resources and timing
~~~~~~~~~~~~~~~~~~~~

With the banks and the interior copies read through the EBR's output register
(``124ffc6``), one unit packed into 18,544 logic cells, 13,001 flip-flops, 43 EBRs
(28 history banks, 8 interior copies, 7 engine tables) and 8 multipliers, and no
block RAM output was on the worst path of any seed. With the sub-band list in LUT
RAM (``c72b8bb``, without that change) it packed into 17,435 logic cells and
13,714 flip-flops, 1,019 cells and 519 flip-flops fewer than with the list in
flip-flops. When they were last run alone, the edge filter took 4,143 cells, the
engine 5,592 and the output queue 3,002, and each met 160 MHz out of context.
With both (``6536835``) the unit packs into 17,534 logic cells, 12,482
flip-flops and 43 EBRs, and reaches 148.6, 162.2, 162.6 and 150.6 MHz on seeds 1
to 4 of ``make ooc-xfs``. The worst paths were engine tree chains and short
control paths of the output queue and the small-set queue with most of their
delay in routing. With those decisions taken a cycle ahead and the engine's
swaps moved off its adder and DSP paths (``621b5d3``) the unit packs into 17,723
logic cells and 12,556 flip-flops and reaches 170.8, 173.2, 156.6 and 172.7 MHz
on seeds 1 to 4. The worst path of every seed is then in the edge queue, the
history or the edge filter, and seed 3 still misses 160 MHz on a history bank's
output into the edge filter (``runs/ooc-xfs.md``). Reading the zeros of the
history from words that the lane never writes saved 310 logic cells and met
160 MHz on all four seeds with this change, but the full image placed with more
wire and routed with 18 to 66 % more overuse at iteration 20, so the history
keeps its clears (``runs/pnr-full-7.md``).

With the resets taken out of the datapath (``59d4dfd``) the unit synthesizes to
5,342 LUT4, 4,060 CCU2C, 12,385 flip-flops and 409 TRELLIS_DPR16X4, packs into
17,274 logic cells and reaches 170.8, 167.8, 152.5 and 155.7 MHz on seeds 1 to
4. Without the engine's held copy of the folded inputs it synthesizes to 5,335
LUT4, 4,058 CCU2C and 11,775 flip-flops, packs into 17,259 logic cells and
reaches 165.4, 158.4, 166.7 and 172.4 MHz (``make ooc-xfs``,
``runs/ooc-xfs.md``). Seed 2 misses 160 MHz on a history bank's output into the
edge filter.

With the first butterflies of ``k = 16`` in the fold the engine loses its part
swaps and the eight chains that joined two trees per row. The unit then
synthesizes to 5,131 LUT4, 3,970 CCU2C and 11,730 flip-flops, packs into
16,847 logic cells (412 fewer) and reaches 160.6, 169.7, 164.9 and 165.0 MHz on
seeds 1 to 4, so every seed meets 160 MHz. The worst paths are in the edge
filter and a history bank's output into it (``make ooc-xfs``,
``runs/ooc-xfs.md``).

The derived one-channel filter and the fold of 16 together (``f7ab468``) pack
into 15,720 logic cells and 11,262 flip-flops (5,170 LUT4, 3,433 CCU2C) and
reach 157.1, 167.7, 172.4 and 134.5 MHz on seeds 1 to 4. Each later step was
built on that unit and placed alone:

============================================  ===========  ==========  ====  ==========================
Change on ``f7ab468``                         Logic cells  Flip-flops  EBRs  Seeds 1 to 4 (MHz)
============================================  ===========  ==========  ====  ==========================
tree fields in block RAM, hold (``07c7754``)  15,408       11,443      47    168.1, 158.3, 167.2, 141.0
plan compiler (``c783e7e``)                   15,608       11,201      43    167.4, 163.7, 166.8, 169.1
16-bit values (``14dcc79``)                   14,549       10,398      43    170.0, 167.3, 158.2, 169.1
all three (``3c6a6d8``)                       14,152       10,518      47    172.5, 149.7, 167.4, 172.4
============================================  ===========  ==========  ====  ==========================

The 47 EBRs are 28 history banks, 8 interior copies and 11 engine tables. The
misses are on paths that none of the three changes adds: a history bank's
output into the edge filter, the loader's step logic, and the fold's
difference chain into the staging store, which the merged unit's seed 2 routes
across 49 rows (``make ooc-xfs``, ``runs/ooc-xfs.md``).

With the sub-bands widest first and the engine's second input register in
place of the staging store (``90c08e6``) the unit synthesizes to 4,633 LUT4,
3,086 CCU2C, 246 TRELLIS_DPR16X4 and 11,664 flip-flops, packs into 13,411 logic
cells (741 fewer) and 47 EBRs, and reaches 159.06, 166.75, 164.23 and 169.58 MHz
on seeds 1 to 4. Seed 1 misses 160 MHz by 0.94 MHz on two chained constant-sum
adders of the edge filter, and the other seeds' worst paths are the small-set
queue's pointers, the sequencer's list output and the edge filter
(``runs/ooc-xfs.md``). The two input registers take 1,088 of the 1,146
flip-flops more.

Verification
~~~~~~~~~~~~

``make test-xfs`` regenerates the beat table and compares it with the committed
one, runs the loader check and the engine against the model's ``transform``
for every ``k`` with back-to-back starts, gaps and resets, runs the output
queue against a reference of the lane rule, runs the plan compiler against the
sort it replaced (see `Order and loading`_), and runs the whole unit against ``condition`` and
``transform`` for every ``k`` alone, the named worst partitions in two orders,
the partitions without slack of ``make test-xfs-pairs`` in three placements,
random partitions, plan changes at frame starts, resets in mid-traffic, a
shuffled order within each lane and ``T_C`` of 0, 37 and 45. It also checks that
every value arrives between ``16m + T_V_EARLIEST`` and ``16m + T_V - 1``.
``make test-xfs-hold-planted`` builds a copy in which every set counts as due
as it enters, and requires the run at ``T_C = 0`` to fail on the earliest
bound. The output queue test also runs with ``--hold``, where half of the sets
enter not due and a due step comes every 16 cycles, and checks that no set
leaves before it may be taken and that every set leaves at the first cycle it
may. ``make test-xfs-output-planted`` requires that run to fail on a copy whose
take ignores the hold.

The testbench also checks the lane rule of the channel stream on every beat it
drives, and stops the run on a channel sent on the wrong lane.
``--wrong-lane m`` plants one such write in block m, channel 2 on lane 0 in the
beat of channel 1 (``m:1`` puts channel 1 on lane 1), which is the write that
reaches a history word that the lane never writes otherwise.
``make test-xfs-lanes``, which ``make test-xfs`` runs, requires the check to
stop at that beat. It then runs two reset tests, one per lane, that let the
planted write through (``--let-wrong-lane``) and reset the unit in mid-traffic
20 and 12 blocks later, for 16 and 20 cycles (``--reset-cycles``), because a
history that reads its zeros from the words that its lane never writes needs 16
cycles of reset to rewrite them. The specification gives no result for a stream
that breaks the lane rule, so we take the values of the blocks from the write up
to the reset as free. The testbench checks only their tags and delivery cycles
and prints how many values it left out and how many of those differ from the
model. Every value of the earlier blocks and of every block after the reset must
match. A one-channel sub-band delivers its edge filter's output as it is, and
every other value contains both edge values of its sub-band, so the edge filters
are compared through the outputs.

On the present history the planted write does no lasting harm, and both reset
tests also pass with ``--leave-out-reset``, which keeps the comparisons but
drives no reset. On an uncommitted copy of ``xfs_history`` that reads its
cleared taps at the zero channel and rewrites it in reset, the two tests pass,
and without the reset they fail with 2,250 and 4,069 errors in 12,644 and
12,672 checks (testbench of ``4b616e1``, with ``--error-limit`` raised so that
the runs finish). Without the rewrite they fail with the reset too (2,473 and
4,196 errors). A reset of 15 cycles leaves 203 errors on the copy with the
rewrite. The zero-channel history was then built (``5151cb6``) and, merged with
the present unit, gave 2,250 and 4,069 errors without the reset and none with
it. It was taken out again because the full image routed worse with it
(``runs/pnr-full-7.md``). The lane rule is still checked in every run, but the
two reset tests have nothing to catch on the present history.
``make test-xfs-sweep`` repeats the whole unit over 201 seeds,
``make test-xfs-pairs`` runs every ordered pair of the first 52 plans of the
list (each size alone and the named partitions in both orders, 2,704 pairs),
and every ordered pair of 16 + 16 in two placements and five partitions in
three placements each, whose loader, sequencer or small sets have no cycle to
spare (11 + 11 + 7 + 3, 11 + 9 + 3 + 3 + 3 + 3, 14 + 4 + 4 + 4 + 3 + 3,
16 + 6 + 5 + 5 and 13 + 13 + 1 + 1 + 1 + 1 + 1 + 1, 289 pairs), with the plan
change at a frame start and ``T_C = 45``, and prints the latest and the
earliest deliveries. ``make test-xfs-frames``, which ``make test-xfs`` runs,
puts a new plan in use every frame at cycle 29, as the plan stage does, and
requires every block to use the plan of its frame for each ``T_C`` from 32 to
45. With the plan put in use at cycle 0 instead it requires the run at
``T_C = 40`` to fail. The testbench option ``--widths`` runs one partition
alone. ``make test-xfs-gate`` runs two short cases of the same testbench on the
unit's synthesized netlist, with the ignored carry inputs left open as in the netlist
that nextpnr places (``tools/open_carry_pins.py``), with yosys' ECP5 cell models
and the project's own ``DP16KD`` and ``MULT18X18D`` models, so that the hand-built carry cells are
checked as the device computes them. The ``DP16KD`` model follows the way
yosys uses the block, and it stops on any configuration it does not cover. It
takes a 36-bit read through the output register only with both ports in
``OUTREG`` on one clock and one output enable, as ``xfs_ebr`` sets them,
because either port's register may carry the low half.
