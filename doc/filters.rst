Filter design
-------------

Three fixed filters shape every sub-band: the analysis prototype ``h`` of the
polyphase filter (response H), the lower edge filter ``EL`` at the channel rate
(response E), and the synthesis prototype ``g`` (response G) from which the
tables ``G_k`` are sampled. The upper edge uses ``conj(EL)``, and the
one-channel filter ``EO`` is derived from ``EL`` (see `Edge filters E`_).
``gen/coefgen.py`` designs them jointly and writes the tables. Frequencies below are in channel spacings Δ (3.75 MHz)
and times in ADC samples (4.167 ns) or blocks (32 samples, 133.3 ns).

The design targets are those of the requirements: at least 70 dB rejection of
every tone outside ``[c0Δ, (c0 + k)Δ]``, aliases included, with the outer half
channel at each edge as the transition band, less than 0.1 dB ripple across
``[c0Δ + Δ/2, (c0 + k)Δ - Δ/2]`` (tones on seams included), and one delay
for every sub-band. Images of the two to one resampling that a passband tone
leaves inside its own sub-band are held to 70 dB as well. A one-channel
sub-band has an empty passband, so only its rejection is specified. Its filter
is -0.09 dB at the channel centre and 11.0 dB down at ±Δ/4.

How a tone leaves a sub-band
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A tone at ``ν`` from the centre of channel ``c`` reaches that channel's
history with the gain ``H(ν)``, passes the edge filter with ``E(ν)`` (1 for an
interior channel) and leaves the synthesis as a set of lines
``H(ν) E(ν) G(ν - 2l)``, one for every integer ``l``. The line ``l = 0`` is the
wanted one. The others are the images of sampling the channel at 2Δ. All
channels of a sub-band put the same image ``l`` on the same output frequency,
so images add coherently over neighbouring channels, and at the output rate
``kΔ`` the images ``l`` and ``l + k`` (``l + k/2`` for even ``k``) fall on one
line as well. The product ``P(ν) = H(ν) G(ν)`` is the crossover. Summed over
neighbouring channels it must be flat, and it falls to about -70 dB a quarter
channel beyond the seam.

Every channel of a sub-band meets its neighbour in phase only if the analysis,
edge and synthesis delays, counted from the block grid, add up to a whole
number of channel periods (64 samples). Block ``m`` of ``X`` is taken with its
newest sample at ``32m + 31`` and stands for time ``32m``, so the analysis
filter counts 192.5 samples, the edge filter ``32 D_E`` and the synthesis its
own delay ``D_G``. With ``g`` centred in its span (``D_G = 16B + 0.5``) this
is a whole number of channel periods only when ``2 D_E + B`` is 2 modulo 4.
The pairs that work are therefore ``B = 6`` with ``D_E = 6``, and ``B = 8``
with ``D_E = 5`` or 7. With ``q`` channel periods of delay every output
carries the sign ``(-1)^q``, which the package gives as ``DELAY_SIGN``.

Design method
~~~~~~~~~~~~~

The generator represents ``h`` by its 224 independent taps, ``g`` by a cosine
series on its support (each term vanishes with its slope at both ends, so the
sampled tables of every ``k`` come from one smooth response) and ``EL`` by its
conjugate-symmetric taps. The three blocks are optimized in turn, each by an exact minimax linear program (an
interior-point solver in numpy) on a grid of Δ/128 that covers the whole
band. The constraints are:

* flatness of the summed crossover for interior channels, at a lower edge next
  to interior channels and in a two-channel sub-band, within the ripple target,
* the coherent sums over neighbouring channels of every image ``|l| <= 4``,
  at an interior channel, at a lower edge and in a two-channel sub-band, each
  within a third of the stop level,
* the root-sum-square of the images of each single channel, with a sixteenth
  of the stop level for channels more than 1.5 channel spacings from the tone,
  because up to 16 of them add up in power,
* the stopband of the edge filters, weighted by the crossover they sit behind.
  For the one-channel sub-band these rows hold ``EL(ν) + EL(-ν) - 1``, which
  is linear in the taps of ``EL``, so the one-channel stopband is part of the
  ``EL`` solve.

The stop level is 72 dB and the ripple 0.003 (0.026 dB) each side, which
leaves about 2 dB for rounding and for the coefficient grid of the edge
filters. A last pass fixes the edge filter coefficients one at a time, largest
first, to the two neighbouring values with at most 4 non-zero signed digits,
and solves the remaining ones again after each choice.

``h`` and ``g`` of the committed design come from an ``--optimize`` run of an
earlier generator, in which ``EO`` was a filter of its own with 4 digits. Its
``EL`` was then solved twice more with ``--requantize --digits 3``, which
keeps ``h`` and ``g``, solves ``EL`` in floating point and runs the same
quantization. The first pass kept that ``EO``. The second, with the present
generator, wrote the stop rows of the one-channel sub-band for the derived
``EO`` and left no ``EO`` of its own. It takes the 32 digits of the old ``EO``
and one digit of ``EL`` out of the edge filter, and the bit-exact figures
below still meet every target. Running ``--requantize --digits 3`` on the
committed file gives the committed file again, with 1 and 3 BLAS threads.

A new ``--optimize`` run does not give the committed design bit for bit,
because the solver's last bits of ``h`` and ``g`` depend on the BLAS library
and its thread count. With the derived ``EO`` it also designs worse: a full
run with the settings below leaves ``k = 1`` at -69.52 dB in the
floating-point analysis, against -70.88 dB for the committed file.

The optimization runs with ``--optimize`` and takes about four minutes on one
core. It writes ``gen/filter_design.json`` (the taps of ``h``, the cosine
weights of ``g`` and the integer edge coefficients). A plain run reads that
file and the transform shifts from ``model/gen/das_xform.h`` and writes the
tables, so the tables do not depend on the solver's last bits. The settings
are the defaults of the generator, except that the ``--optimize`` run had
``--digits 4`` and 4 digits for its own ``EO``:

========================  =======  ==============================================
Setting                   Value    Meaning
========================  =======  ==============================================
``--span``                8        synthesis span ``B`` in blocks
``--edge-taps``           15       edge filter length ``N_E``
``--ripple``              0.003    flatness target each side, linear
``--stop``                72       stop level in dB
``--terms``               20       cosine terms of ``g``
``--far``                 16       share of the stop level for distant channels
``--line-share``          3        share of the stop level per image sum
``--iterations``          16       rounds over the four blocks
``--digits``              3        signed digits per part of an ``EL`` coefficient
========================  =======  ==============================================

Why B = 8
~~~~~~~~~

We first designed for the planned ``B = 6`` and ``N_E = 13``. That design
meets the customer's rejection, ripple and delay figures in the bit-exact
model as long as the transform does not scale (see below), with at least
71.5 dB of rejection and 0.080 dB of ripple, but the images of passband tones
reach -68.2 dB. They come from ``g``, which is only three channel periods long.
It must drop by about 76 dB from ``G(0.5)`` to every ``G(0.5 - 2l)``, while
``H`` cannot take over the crossover slope, because 448 taps give ``H`` a
transition of about half a channel. A seam tone, where two channels carry
``H(0.5) G(0.5 - 2l)`` coherently, sets the limit.

``B = 7`` cannot be centred (see the phase condition above). ``B = 8`` with
``N_E = 15`` meets every figure, with the margins given in the table below,
so ``B = 8`` is the smallest span that does. It costs one edge filter tap
pair, two more synthesis taps per output and 64 samples (267 ns) of delay.
A reassembly unit then needs ``B + 2 = 10`` multipliers. ``B = 8`` with
``N_E = 11`` would have kept the delay at 481 samples, but its floating-point
analysis gives 66.8 dB of rejection for ``k = 1``, images of -68.2 dB and
0.099 dB of ripple.

==============================  ===============  ===============  ========
Bit-exact, transform unscaled   B = 6, N_E = 13  B = 8, N_E = 15  Target
==============================  ===============  ===============  ========
worst rejection                 71.5 dB          70.4 dB          70 dB
worst passband image            -68.2 dB         -73.5 dB         -70 dB
ripple, peak to peak            0.080 dB         0.060 dB         0.1 dB
delay                           481 samples      545 samples      equal
==============================  ===============  ===============  ========

These are the figures of the edge filters with 4 digits. With ``EO`` derived
from ``EL`` at 3 digits the worst rejection is 71.3 dB, the worst image
-72.9 dB and the ripple 0.064 dB (``runs/model-analysis.md``).

Analysis prototype H
~~~~~~~~~~~~~~~~~~~~

``h`` has 448 symmetric taps, 7 per branch, and is stored as ``hq`` (18 bits)
with the branch sign ``(-1)^t`` folded in. Its response is flat in the channel
middle and rises to +6.4 dB at the seam to make up for the slope of G there.
It is below -95 dB at 1.5Δ and 2Δ, where G passes, and it is allowed up to
-50 dB near odd multiples of Δ, where G has its nulls.

=====  =======  =======  =======
ν      H        G        P = HG
=====  =======  =======  =======
0      0 dB     0 dB     0 dB
0.25   +3.0     -3.0     0.0
0.5    +6.4     -12.4    -6.1
0.75   -34.2    -31.8    -66.0
1.0    -23.6    -55.7    -79.3
1.5    -95.3    -89.5    -184.8
=====  =======  =======  =======

Edge filters E
~~~~~~~~~~~~~~

``EL`` has ``N_E = 15`` taps at the channel rate, so its delay is ``D_E = 7``
blocks, the same as the history delay of interior channels. It is conjugate
symmetric (``EL[7 + d] = conj(EL[7 - d])``), so its response is real and its
phase is exactly the delay of 7 blocks, which makes an edge channel line up in
phase and delay with an interior one. It passes ν ≥ 0 (0 dB from 0 to 0.5,
-0.5 dB at 0.75 where the crossover is already at -66 dB) and is -77.2 dB at
-0.5. The upper edge uses ``conj(EL)``.

The one-channel filter is not a table of its own. It is

``EO[i] = 2 Re(EL[i]) - 2^S_E δ(i - D_E)``,

real and symmetric, with the response ``EO(ν) = EL(ν) + EL(-ν) - 1``. Near
``ν = 0`` both terms of ``EL`` are 1, so ``EO`` is 1 (-0.09 dB). Beyond
``|ν| = 0.5`` one term is in the passband of ``EL`` and the other in its
stopband, so ``EO`` falls as far as ``EL`` is flat there (-66.2 dB at ±0.5,
-52.2 dB at ±0.625). Between them ``EO`` follows the transition of ``EL``,
-11.0 dB at ±0.25, which is inside the empty passband of a one-channel
sub-band. The integers are ``EO = 2 Re(EL)`` except at the centre, where
``2 × 74,752 - 2^17 = 18,432``.

Every real and imaginary part of an ``EL`` coefficient has at most 3 non-zero
signed digits at ``S_E = 17``. The real parts have 23 digits over taps 7 to
14 and the imaginary parts 21 over taps 8 to 14. Built from the symmetric
pairs (sum and difference of the two history values, then shifted adds),
``EL`` needs 28 pre-adders and 43 adders for each of the real and imaginary
results. The one-channel value takes ``2P`` of the real tree ``P`` less the
centre tap shifted by ``S_E``, in the same final adder that forms ``P ± jQ``.
These counts assume one adder per signed digit and no shared subexpressions.

Synthesis prototype G and rotator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``g`` is one continuous response over ``B = 8`` blocks (256 samples), centred
at ``D_G = 128.5`` samples with a support of ±127.5 samples. ``G_k[φ + k b]``
is ``g`` at ``32(b + φ/k)`` samples, so every ``k`` has the same delay in
seconds. ``G_k`` also carries ``2^(SA_k + SC_k)``, which undoes the scaling of
the transform of size ``k``, so one shift ``S_G`` serves every ``k``. The
rotator ``R_k`` is ``round(2^16 exp(jπ(1 - k)i/k))`` with gain 1, and ``S_R``
is 18.

Levels
~~~~~~

A full-scale ADC sine (amplitude 8191) leaves the output as a complex tone of
amplitude 8191, 6 dB below the 15-bit full scale. The level at the FFT output
is the largest one at which no ADC waveform can saturate a branch sum ``u``. A
full-scale tone on a seam reaches that bound (130,958 against 131,071). The
last FFT stage divides by ``2^S_X`` = 4 more, so that the channel values, the
conditioned values and the transform fit 16 bits. A full-scale tone near a seam
then reaches 16,939 in ``X``, which leaves one bit of headroom, and the
transform's shifts stay ``SA = SC = 0`` for inputs whose sum of ``|re| + |im|``
over a sub-band is below ``2^14`` (``gen/xformgen.py``). Broadband noise at
full scale can exceed that bound and then saturates in the transform. ``S_G``
takes the factor of 4 back.

===============  ===================================  =============================
Stage            Full-scale sine at a channel centre  Largest over tone frequency
===============  ===================================  =============================
x                8,191                                8,191
u                35,967                               130,958 (bound for any input)
FFT, before S_X  31,488                               67,754 (near a seam)
X                7,872                                16,939 (near a seam)
W                7,872                                16,938
V                7,872                                16,939
s                32,764                               32,764 within the ripple
y                8,191                                8,191 within the ripple
===============  ===================================  =============================

With 16-bit values the rounding of ``X``, ``W`` and the transform sits 12 dB
closer to the signal than with the 18-bit values before. The bit-exact analysis
puts the worst rounding noise at -74.7 dB (``k = 15``) against -81.4 dB with
18 bits, still 4.7 dB inside the 70 dB figure (``runs/model-analysis.md``).

Delays
~~~~~~

=====================  =============  =======  ===========
Part                   Samples        Blocks   Time
=====================  =============  =======  ===========
analysis (from block)  192.5          6.02     802.1 ns
edge filter            224            7        933.3 ns
synthesis              128.5          4.02     535.4 ns
total                  545            17.03    2270.8 ns
=====================  =============  =======  ===========

ADC sample ``x[i]`` appears in output sample ``y[n]`` of every sub-band with
``64n/k = i + 545`` and the sign -1 (``DELAY_HALF_SAMPLES = 1090``,
``DELAY_SIGN = -1`` in the generated package). The analysis filter's own
group delay is 223.5 samples (931.3 ns) from the newest sample of a block.

Table files
~~~~~~~~~~~

=================  ======  ==================================================
File               Width   Address
=================  ======  ==================================================
``coef_hq.mem``    18      ``p + 64t`` holds ``hq[p + 64t]``
``coef_el.mem``    36      ``i`` holds ``{EL_re[i], EL_im[i]}``
``coef_g.mem``     18      ``G_OFFSET[k] + φ + k b`` holds ``G_k[φ + k b]``
``coef_rot.mem``   36      ``R_OFFSET[k] + i`` holds ``{R_re, R_im}`` of ``R_k[i]``
=================  ======  ==================================================

Words are two's complement, real part in the upper half. ``das_coef_pkg``
also gives the edge coefficients as flat vectors (element ``i`` in bits
``[18i +: 18]``), because the RTL builds them from adders, and the offsets
``G_OFFSET`` and ``R_OFFSET`` (16 bits per ``k``, index 0 unused).
