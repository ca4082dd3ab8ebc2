Sub-band transform unit
-----------------------

Each band has one ``band_xform`` unit (``rtl/xform/``). It keeps the channel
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

Full scale means every real and imaginary input part within
``±(2^17 - 1)``. For each ``k`` the generator takes the smallest ``SA`` for
which no pre-addition and no product can saturate, then the smallest ``SC``
for which no output can, using the exact maxima of the linear maps over the
full-scale box plus the rounding error each stage can add. The output scale
``2^-(SA_k + SC_k)`` therefore differs between sizes (``1/16`` for 11, ``1/32``
for 16), and the synthesis gains of ``gen/coefgen.py`` must take it from
``das_xform.h``. The rounding error of the integer transform stays below
5.1 LSB (11 points) and below 4 LSB for every other size.

Budget
~~~~~~

The generator enumerates every multiset of at most eight widths from 1 to 16
with a sum of at most 32 channels (19,237 partitions) and fails if one needs
more than 128 real products per block. The largest need is 100, for
11 + 11 + 10. The named worst partitions need 100 (11 + 11 + 10), 88
(13 + 13 + 6), 64 (7 + 7 + 7 + 7 + 4) and 64 (16 + 16). It also checks that the
product stage and the output stage of the engine below fit 16 cycles for
every partition. Both reach exactly 16 cycles, the output stage for
16 + 10 + 1 + 1 + 1 + 1 + 1 + 1.

Unit structure
~~~~~~~~~~~~~~

The unit frames a block by the first beat with a new block number. The 32
channels of a block must arrive in 16 consecutive beats, each channel at the
same beat and lane in every block. The history is one delay line of 16 words
per block and lane in distributed RAM, so all ``N_E`` taps of a channel are
read in the beat it arrives. The plan of the band is latched in that first
beat and stays with the block to its last output, so two plans never mix
within a block. After a reset the history is cleared in 16 cycles.

Each lane has its own edge filter. ``EL`` is conjugate-symmetric and ``EO`` real
and symmetric about tap ``D_E``, so the taps are folded into sums ``P`` and
differences ``Q`` of mirrored pairs. The lower edge is ``SP + jSQ`` and the upper
edge ``SP - jSQ`` with ``SP = sum of Re(EL) P`` and ``SQ = sum of Im(EL) Q``, so
both edges share the same constant products. Every constant product is a sum
of shifted terms of its non-adjacent-form digits, and the filters use no
multiplier. With the current coefficients (``N_E = 15``) a lane adds 180
shifted terms in six sums of at most 32 terms. The
RTL refuses to elaborate if the coefficients lose these symmetries.

The engine has two stages, each started once per block:

* The product stage walks the sub-bands of three or more channels in channel
  order, ``ceil(M_k/4)`` cycles each. Four lanes each sum the unit-coded window
  of 16 channels starting at ``c0``, round by ``SA_k`` and multiply by their
  constant on two MULT18X18D. Lanes 0 and 2 take the multipliers of lanes 1
  and 3 for a complex constant. Products are stored by slot and sub-band.
* The output stage starts 24 cycles later and walks every enabled sub-band,
  ``ceil(k/3)`` cycles each. Three lanes each form one output as a unit-coded
  sum of the 28 product slots of the sub-band and round by ``SC_k``. Sub-bands
  of one or two channels skip the product stage and are formed here from their
  conditioned values, which are kept by rank for four blocks.

Outputs go into one queue per transform lane. A queue takes two values and
gives one per cycle, so the lane rule holds even in a block whose lane gets
more than 16 values (up to 20, with eight odd sub-bands).

=============  ======  ==================  =========================================
Port           Dir     Type                Use
=============  ======  ==================  =========================================
``clk``        in      logic               core clock
``rst``        in      logic               core reset, synchronous
``grid``       in      ``grid_t``          frame timer, not used because the stream
                                           carries the block number
``band``       in      logic               band number, a constant 0 or 1
``plan``       in      ``plan_t``          band plan in force
``chan``       in      ``chan_stream_t``   channel stream of the band
``xf``         out     ``xform_stream_t``  transform stream of the band
=============  ======  ==================  =========================================

Latency
~~~~~~~

Counted from the first beat ``s`` of block ``m``, the conditioned values of the
block are complete at ``s + 16 + 1 + L_E`` with ``L_E = 5`` (fold, three adder
stages, round). The product stage runs from there for 16 cycles plus 8 cycles
of pipeline, the output stage from 24 cycles after its start for 16 cycles
plus 5, then the queues. With the channel stream at its latest
(``T_C = 48``), the unit test measures the last ``V_m`` in cycle ``16m + 121``,
7 cycles inside ``T_V``.

Resources
~~~~~~~~~

Placed out of context, one unit takes 62,079 LUTs of the device (74 %),
19,162 flip-flops, 624 distributed RAMs, 8 MULT18X18D and no EBR. The budget
of 4,500 LUTs is missed by a factor of about 14. The two edge filters take
about 18,000 LUT-equivalents, because every coefficient is a full 18-bit value
and each stream lane filters on its own. Most of the remainder is the generic
engine, whose unit-coded sums cover every input and product slot whether the
table entry is zero or not. Dedicated transform networks per size and edge
coefficients with few nonzero digits are the obvious ways to shrink it.

The unit does not meet timing either. Out of context at 160 MHz the best
routed seed reaches 53 MHz. The critical path runs from the product-stage
sequencer through the sub-band lookup, the table address and the wide code
tables into the lane registers in one cycle, and most of its delay is routing
across the crowded die.

Verification
~~~~~~~~~~~~

``make test-xform`` builds the unit with Verilator and compares every ``V``
bit-exactly with ``condition()`` and ``transform()`` of the model, for both
bands. It drives the channels in a shuffled fixed order with random,
tone and full-scale corner data, changes the plan at frame boundaries and
runs every ``k`` alone, the named worst partitions, the engine's longest
stages, eight one- and two-channel sub-bands and 24 random partitions. It
also checks the lane rule, that every expected value arrives exactly once and
that it arrives before ``16m + T_V``.
