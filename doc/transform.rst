Sub-band transform unit
-----------------------

Each band has one ``band_xform_compact`` unit (``rtl/xfc/``). It keeps the channel
history, computes the conditioned values ``W_m`` of every channel that belongs
to an enabled sub-band, and runs the transform of every enabled sub-band once
per block. The transforms themselves are fixed bilinear algorithms written by
``gen/xformgen.py``, so the RTL and the model read the same tables.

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
  ``0, 1, -1`` and infinity (three products for degree 2, nine for degree 4 by
  nesting). The rational factors of the interpolation and of the CRT are folded
  into the constants, and the generator searches the direct and the transposed
  form, every point set and small multipliers of the residue ring for the
  choice whose rows and columns are units with the fewest nonzeros. Residues of
  ``z^((p-1)/2) - 1`` give real constants and those of ``z^((p-1)/2) + 1``
  imaginary ones.
* 9: Winograd's prime-power construction, with two 3-point transforms and a
  length-6 convolution over the units modulo 9, whose ``z - 1`` and ``z + 1``
  residues vanish.
* 8: even outputs from a 4-point transform of ``x[n] + x[n+4]``, odd outputs
  with the two constants ``1/√2`` and ``j/√2``.
* 16: Cooley-Tukey 4 x 4 with the twiddles ``W16^(r2 c1)`` as the constants.
  Each complex twiddle is placed next to a trivial product, because it uses the
  multipliers of two engine lanes.
* 6, 10, 12, 14 and 15: the prime factor mapping, so each product is the tensor
  product of one product of each factor.

A non-trivial constant must fit 18 bits at scale ``2^17``, so its parts lie
within ``±(1 - 2^-17)``. Two kinds of constant do not fit. The ``z - 1`` residue of
a prime needs ``-1 - 1/(p-1)``, so ``w[0]`` gets a trivial product of its own and
the residue keeps ``-1/(p-1)``. A residue constant between 1 and 2 in
magnitude (one of them, in the 11-point transform) is split into a trivial
unit and a small remainder. Both cost a product but no multiplier.

The generator checks every ``k`` against a double-precision DFT (largest
error of ``C diag(D) A`` below ``2e-14``) and runs the integer formulas of the
specification on 4,000 random full-scale inputs, two corners and a tone,
failing if any output differs from the exact DFT by more than its rounding
bound.

=====  =====  ============  ==========  ======  ======  ====  ====
k      M_k    real          trivial     A adds  C adds  SA    SC
              products      products
=====  =====  ============  ==========  ======  ======  ====  ====
1      1      0             1           0       0       0     0
2      2      0             2           2       0       1     0
3      4      4             2           4       4       2     0
4      4      0             4           4       4       1     2
5      7      10            2           15      18      3     0
6      8      8             4           24      8       3     0
7      10     16            2           34      36      3     1
8      8      4             6           20      16      2     2
9      13     20            3           40      40      4     0
10     14     20            4           74      36      4     0
11     23     40            3           93      112     4     0
12     16     16            8           48      44      3     1
13     22     40            2           140     156     4     1
14     20     32            4           156     72      4     1
15     28     48            4           148     146     4     1
16     16     32            8           48      48      3     2
=====  =====  ============  ==========  ======  ======  ====  ====

A real or imaginary constant costs two real products and a complex one four.
The adds are complex additions in the matrix form, ``nonzeros - 1`` per row,
which is what the engine below performs. ``M_MAX`` is 28.

Scaling
~~~~~~~

The inputs come from a real ADC signal within full scale, so the sum over
the ``k`` inputs of ``|re| + |im|`` stays below ``2^16`` (``INPUT_L1`` in the
generator). A full-scale sine gives 44,531 on a channel centre and less than
63,000 split over two channels on a seam. Over that set every pre-addition
part reaches at most ``2^16``, every product part at most ``2^16`` times the
largest ``|re| + |im|`` of its constant, and every output part at most
``2^16`` times the largest ``|re| + |im|`` of a DFT entry, all below ``2^17``.
The generator therefore finds ``SA = SC = 0`` for every ``k``. Broadband noise
at full scale can exceed the bound and then saturates in the transform. An
earlier scaling for every input part at full scale at once cost up to five
bits and missed the 70 dB figures for ``k`` of 7 and from 9 up
(``runs/model-analysis.md``). The rounding error of the integer transform
stays below 5 LSB for every size.

Budget
~~~~~~

The generator enumerates every multiset of at most eight widths from 1 to 16
with a sum of at most 32 channels (19,237 partitions) and fails if one needs
more than 128 real products per block. The largest need is 100, for
11 + 11 + 10. The named worst partitions need 100 (11 + 11 + 10), 88
(13 + 13 + 6), 64 (7 + 7 + 7 + 7 + 4) and 64 (16 + 16). The unit below needs at most 16
engine beats per block over the same partitions.

Unit structure
~~~~~~~~~~~~~~

The history lives in block RAM, the edge filters run once per edge channel
rather than once per lane, and one transform engine serves every sub-band of
three or more channels.

We write S for the cycle in which the first value of block m enters the unit (the channel
stream of block m starts at 16m + T_C, and S is one cycle later).

History
~~~~~~~

The history has 16 banks, bank m mod 16 holding the 32 channel values of block m at address
c. A bank is one 32 x 36 memory with two read-or-write ports, which yosys builds from two
DP16KD in the 18-bit mode (real and imaginary halves), so the history takes 32 EBRs.

.. list-table::
   :header-rows: 1

   * - Port use
     - Port A
     - Port B
   * - bank of the arriving block
     - writes lane 0
     - writes lane 1
   * - bank m - 7 of the block m whose interiors are read
     - edge taps or an interior
     - one interior per cycle
   * - every other bank
     - edge taps
     - unused


The two lanes of the channel stream may carry any two channels, so the writes need both
ports. A read at one channel address on all banks returns the 15 taps of that channel (tap i
of block m is bank m - i, so the taps are rotated by m) and tap D_E. Bank m + 2 is block
m - 14, so an edge of block m must be read before block m + 2 arrives at S + 32. Banks
written since the last reset are marked, and unmarked banks read as zero.

Conditioning
~~~~~~~~~~~~

An edge channel (lower, upper or one-channel) is queued when it arrives, with its own value
as tap 0, and one edge is read per cycle on port A, so the edges of a block are read in
arrival order. A block has at most 16 edges. The edges of block m - 1 are read by S + 8, so
those of block m are read by S + 24, before the overwrite at S + 32. Edges always win port A
for that reason.

Interior channels are known one sub-band per cycle from S + 2 and are read from bank m - 7,
the lowest remaining channel on port B every cycle and the highest on port A when no edge is
waiting. Two blocks are read at once, each on port B of its own bank, so a block of 30
interiors is finished by S + 32 on port B alone, before the next block of the same parity
starts. The edge filter (``xfc_edge``) folds the taps into sums and differences and builds the
constants from their signed digits. It has one path for EL and conj(EL), which share every
product and differ in the sign of the difference term, and one for EO.

The conditioned values of four blocks are kept by channel in LUT RAM, split by channel mod 4
so that the reader gets four adjacent channels per cycle, and by source (port A, port B of an
even block, port B of an odd block) so that every source writes every cycle. A written flag
per channel lets the reader start on a sub-band as soon as its values are there.

Transform
~~~~~~~~~

The reader takes the sub-bands of a block in the order the plan pass sorted them: three or
more channels, widest first, then the others. It moves four values per cycle into one of
four input slots of the engine. The engine (``xfc_engine``) runs a sub-band of k channels as a
fixed number of beats from the beat table that ``xfc_tables.py`` writes from the model's A, D
and C tables. In a beat, four row trees form four pre-additions a_i from the 16 inputs,
four slots of two multipliers form the products p_i, and every product is added into the
output accumulators with its C code. A complex constant takes two adjacent slots whose
products are added before rounding. Sub-bands of one and two channels need no constant, so
they are computed on the way to the output and never use a beat.

.. list-table::
   :header-rows: 1

   * - Partition
     - Engine beats
     - Reader cycles
     - Values on the busier lane, even block
   * - 11 + 11 + 10
     - 16
     - 9
     - 17
   * - 13 + 13 + 6
     - 14
     - 10
     - 17
   * - 7 + 7 + 7 + 7 + 4
     - 13
     - 9
     - 18
   * - 16 + 16
     - 12
     - 8
     - 16
   * - 15 + 15 + 2
     - 14
     - 9
     - 17
   * - 15 + 11 + six of 1
     - 13
     - 13
     - 20
   * - seven of 3 + 11
     - 13
     - 10
     - 20
   * - eight of 1 or 2
     - 0
     - 8
     - 8


Over every partition of 32 channels into at most 8 sub-bands the engine needs at most 16
beats (11 + 11 + 10) and the reader at most 14 cycles (13 + 13 and six of 1). The reader loads
a slot in ceil(k/4) cycles and the slot is ready two cycles later. With the widest sub-band
first, a slot is always loaded before the engine needs it inside a block. Across blocks the
four slots hold the narrow tail of one block while the widest sub-band of the next is
loaded, which covers every partition that needs more than 12 beats.

Output
~~~~~~

A finished sub-band is written as one queue entry per lane holding the values whose r + m
has that lane's parity, and each lane sends one value per cycle, oldest block first. A lane
can get 20 values of one block (15 + 11 and six of 1 on an even block), but two consecutive
blocks of one plan give it exactly k values per sub-band, so the lane is never loaded above
one value per cycle on average and its backlog stays below a few values. The queues hold 16
sets and 16 single values per lane, a depth that was sized by the tests and not derived. A value of block m
is held until cycle 16m + 31.

The measured delivery window is 16m + 53 to 16m + 119 for T_C = 48 and 37 in `make
test-xfc`, and 16m + 123 at worst over 201 further seeds with a plan change every one to four
frames (T_C = 48). The margin to T_V is therefore four cycles, by measurement.

Resources and timing
~~~~~~~~~~~~~~~~~~~~

Out of context the unit takes 44,002 logic cells (TRELLIS_COMB), 32 EBRs and 8
multipliers, and routes at 52.7 to 61.0 MHz on seeds 1 to 3 against 160 MHz
(``runs/ooc-xfc.md``). The engine alone is about 19,200 LUTs, because each
beat selects 64 unit-coded inputs and 64 unit-coded products at about three
LUTs per bit. The worst path runs from the reader's list index through the plan
ring and the channel arithmetic into the written flags, about 80 % routing. A
first design of the unit with delay-line history and one edge filter per lane
took 62,079 cells and reached 44.8 to 53.5 MHz (``runs/ooc-xform.md``); it was
replaced by this one.

Verification
~~~~~~~~~~~~

``make test-xfc`` compares every conditioned and transformed value with the
model's ``condition`` and ``transform`` for every ``k`` alone, 36 named and
worst partitions in two orders, 40 random partitions, plan changes at frame
starts, a reset in mid-traffic, a random channel order per block and ``T_C``
of 0, 37 and 48. ``make test-xfc-sweep`` repeats it over 201 seeds.
``make check-xfc-tables`` regenerates the beat table from
``model/gen/das_xform.h`` and fails on any difference.
