Transform unit area plan
========================

This plan changes the transform unit of ``doc/transform.rst`` so that the
image with every unit has room to route. The engine, its 8 multipliers and
the output queue keep their structure. What changes is the work around them.
The one-channel edge filter is derived from the lower-edge filter, so the
filter needs no tree of its own. Channel and transform values are 16 bits
wide. The plan of a band is compiled into small tables when the host switches
plans, which removes the per-block sort and the per-channel plan lookups. The
history is read on a fixed schedule after a block has arrived, which removes
the interior store, the edge queues and the edge store. Sub-bands run widest
first, so the staging store becomes a second input register of the engine.
The first radix-4 stage of a sixteen-channel transform moves into the fold,
and the engine's tree fields are read from block RAM.

Together these changes take about 5,600 logic cells and 1,600 flip-flops out
of each unit and keep the 8 multipliers. Out of context a unit then packs
into about 11,650 logic cells instead of 17,274, and the image with every unit
into about 57,850 instead of 69,100. That is about 850 cells above the 57,000
we aimed for. The engine and the output queue hold most of what is left, and
the alternatives we measured or counted for them save nothing (see
`Directions not taken`_). Router congestion falls by less than the cell count (see
`Congestion`_).

The customer's figures still hold in the bit-exact model. The analysis of the
new filters passes every case with more margin at ``k = 1`` than now, and an
emulation of the 16-bit datapath passes every case too. The delay stays one
figure for every sub-band, and the latency grows by one frame to about
4.29 us.

Built so far
------------

Five changes are built and merged, and step 5 is built on them. Step 1, the
derived one-channel filter
(``4d2f8b8``), and the engine without its held copy of the folded inputs,
which the earlier plan asked for (``44a2195``), came first, then step 2, the
sixteen-channel fold (``1084455``). Step 3 reads the tree fields from four
block RAMs with ``T_V`` = 160 and ``L_LINK`` = 7, and the output queue holds a
set until ``16m + 63`` when ``T_C`` is below 7 (`Schedule and latency`_).
Step 4 is built in part: a plan compiler writes the sub-band list once per
plan version and the per-block sort is gone, but the channel table is not
built, so the front keeps its compares and its copy of the plan (`Plan tables
compiled at the switch`_). Step 7 makes the channel and transform values 16
bits wide, and the bit-exact model with the real widths passes every case of
``make analysis`` (rejection -70.83 dB at ``k = 1``, rounding noise -74.73 dB
on the fine grid, ``runs/model-analysis.md``). Step 5 lists the sub-bands
widest first and replaces the staging store by a second input register of the
engine, with the engine two cycles later (`Widest first and a second input
register`_).

==================================  ===========  ==========  ====  =========================
Unit out of context                 Logic cells  Flip-flops  EBRs  Seeds 1 to 4 (MHz)
==================================  ===========  ==========  ====  =========================
before the plan (``efd92c3``)       17,274       12,385      43    170.77, 167.81, 152.53,
                                                                   155.71
steps 1 and 2 (``f7ab468``)         15,720       11,262      43    157.06, 167.73, 172.44,
                                                                   134.46
step 3 alone on ``f7ab468``         15,408       11,443      47    168.07, 158.25, 167.22,
                                                                   141.02
step 4 alone on ``f7ab468``         15,608       11,201      43    167.39, 163.69, 166.75,
                                                                   169.09
step 7 alone on ``f7ab468``         14,549       10,398      43    169.98, 167.31, 158.23,
                                                                   169.06
steps 1 to 4 and 7 (``3c6a6d8``)    14,152       10,518      47    172.53, 149.68, 167.39,
                                                                   172.38
steps 1 to 5 and 7 (``90c08e6``)    13,411       11,664      47    159.06, 166.75, 164.23,
                                                                   169.58
==================================  ===========  ==========  ====  =========================

The five steps take 3,122 logic cells and 1,867 flip-flops out of each unit,
against about 3,750 for the same steps in the estimate below. Step 4 saves
112 cells instead of about 900, because the sort is much smaller in the flat
netlist than with the hierarchy kept, where the estimate was measured, and
the channel table is missing. Seed 2 of the merged unit misses 160 MHz on the
fold's difference chain into the staging store, 49 rows away when the unit is
placed alone (``runs/ooc-xfs.md``). The image with the five steps packs into
62,528 logic cells (74.8 %) and does not route (``runs/pnr-full-13.md``).
Step 5 takes 741 logic cells more out of the unit, against about 640
estimated, for 1,146 flip-flops, against 608, because both of the engine's
input registers are new. Its seed 1 misses 160 MHz by 0.94 MHz in the edge
filter, on paths that the step does not touch. The image was not built with
step 5. Step 6 does not fit as written (`Read schedule check`_).

How the figures were made
-------------------------

A logic cell is nextpnr's TRELLIS_COMB count, as in ``runs/ooc-xfs.md``.
For a change we count a removed LUT4 as one logic cell, a CCU2C as 2.2 (the
ratio of the edge filter alone) and a TRELLIS_DPR16X4 as 4. The present unit
at ``efd92c3`` synthesizes, as at ``59d4dfd``, to 5,342 LUT4, 4,060 CCU2C, 409 TRELLIS_DPR16X4
and 12,385 flip-flops and packs into 17,274 logic cells (``make ooc-xfs``,
``runs/ooc-xfs.md``). The rules above give 15,910 for that netlist, so they
undercount the carry feed cells that nextpnr adds and the savings below are,
if anything, low.

Sketch figures come from yosys 0.69, ``read_slang`` and ``synth_ecp5
-nowidelut``, on modules written for this plan in a scratch folder and not
kept in the repository. Each sketch is synthesized beside the present module
with the same command, and the row names both. Figures taken from
``doc/transform_plan.rst`` say so. Filter figures come from
``gen/coefgen.py`` and ``make analysis`` run on a scratch copy of the
checkout with the changed design file.

The image figures start from the 69,100 logic cells of run 3 in
``runs/pnr-full-11.md`` and subtract twice the saving of one unit.

The edge filter
---------------

The lower edge filter ``EL`` is conjugate symmetric, so its real part alone is
a real symmetric filter with the response ``(EL(ν) + EL(-ν)) / 2``. We define
the one-channel filter as

``EO[i] = 2 Re(EL[i]) - 2^S_E δ(i - D_E)``,

whose response is ``EL(ν) + EL(-ν) - 1``. Near ``ν = 0`` both terms are 1, so
``EO`` is 1. Beyond ``|ν| = 0.5`` one term is in the stopband and the other
in the passband, so ``EO`` is as far below 0 dB as ``EL`` is flat there. The
hardware already forms ``P``, the real part of ``EL`` on the folded sums. A
one-channel sub-band then takes ``2P - 2^S_E X_(m-D_E)`` with the rounding
bias, in the same final adder that forms ``P ± jQ`` for an edge, and the
``O`` tree goes.

The committed ``EL`` is 0.3 dB down at ``ν = 0.625``, which
leaves ``k = 1`` at -48.5 dB with this ``EO`` (floating point). We therefore
solved ``EL`` again with the stop rows of the one-channel sub-band written for
the derived ``EO``, keeping ``h`` and ``g`` and the greedy quantization to 3
signed digits per part. The result, at ``S_E = 17`` for taps 0 to 14:

======  ========================================================================================
Part    Coefficients
======  ========================================================================================
real    -127, -336, 704, 704, 6400, 5632, 14848, 74752, 14848, 5632, 6400, 704, 704, -336, -127
imag    249, 608, 1184, 2944, -1600, 4120, -35328, 0, 35328, -4120, 1600, -2944, -1184, -608, -249
======  ========================================================================================

``P`` has 23 signed digits per part and ``Q`` 21, against 24 and 21 now, and
the 32 digits of ``O`` go. ``make analysis`` with these tables:

==============================  ====================  ===================  ========
Worst over all cases            Committed filters     Derived EO           Target
==============================  ====================  ===================  ========
rejection, ``k = 1``            -70.38 dB             -71.28 dB            -70 dB
rejection, ``k >= 2``           -74.10 dB (k = 2)     -77.30 dB (k = 3)    -70 dB
image of a passband tone        -73.03 dB (k = 3)     -72.88 dB (k = 6)    -70 dB
ripple, peak to peak            0.0606 dB (k = 4)     0.0636 dB (k = 4)    0.1 dB
delay of every sub-band         545.000 samples       545.000 samples      equal
rounding noise                  -81.57 dB             -81.63 dB (k = 16)   -70 dB
==============================  ====================  ===================  ========

The committed column is ``runs/model-analysis.md``. Every one of the 56 cases
of the report passes, and the margin at ``k = 1`` grows from 0.38 to 1.28 dB on
the report's tone grid of Δ/8. On a grid of Δ/64 (``make analysis
ANALYSIS_STEP=1``) ``k = 1`` reaches -71.15 dB, and a floating-point sweep at
Δ/512 gives -70.88 dB, so the real gain in margin is 0.5 to 0.8 dB. Margins
of later steps are stated from ``ANALYSIS_STEP=1``.

Synthesized alone (``xfc_edge`` with the committed package against a sketch
with P and Q only, the derived coefficients and the new final stage):

============================================  =====  ====  =====
Edge filter                                   CCU2C  LUT4  FF
============================================  =====  ====  =====
present ``xfc_edge``, committed coefficients  1,671  39    2,444
``xfc_edge`` with the derived ``EO`` tree     1,356  39    2,302
sketch, no ``O`` tree, 18-bit values          1,145  144   1,872
sketch, no ``O`` tree, 16-bit values          1,045  132   1,704
============================================  =====  ====  =====

The change saves 526 CCU2C and 572 flip-flops and adds 105 LUT4 for the
choice of ``P`` or ``2P`` and the centre tap at the root, about 1,050 logic
cells.

16-bit values
-------------

The channel values ``X``, the conditioned values ``W``, the pre-addition rows,
the products and the transform outputs ``V`` become 16 bits per part
(``cplx16``). A full-scale tone near a seam reaches 67,754 in ``X`` today,
which needs 18 bits, so the channel level is scaled by 1/4 and the largest
value becomes 16,938. The transform's input bound (``INPUT_L1``) scales with
it, so ``SA = SC = 0`` stays. The multipliers keep 18-bit operands.

We emulated the narrower datapath in a scratch copy of ``model/src/stages.cpp``
that rounds ``X``, ``W``, every row ``a_i``, every product ``p_i`` and ``V`` to
a multiple of 2 or 4 (``rnd`` for ``X`` and ``W``, ``rnde`` in the
transform) and keeps every shift as it is, which is the noise of a 17- or
16-bit datapath at the same scale. With the derived filters:

=========================  ===================  ===================  ===================
Worst over all cases       18 bits              17 bits              16 bits
=========================  ===================  ===================  ===================
rejection                  -71.28 dB (k = 1)    -70.73 dB (k = 1)    -70.72 dB (k = 1)
image of a passband tone   -72.88 dB (k = 6)    -72.80 dB (k = 3)    -72.01 dB (k = 13)
ripple, peak to peak       0.0636 dB            0.0636 dB            0.0637 dB
rounding noise             -81.63 dB (k = 16)   -75.17 dB (k = 13)   -71.78 dB (k = 11)
=========================  ===================  ===================  ===================

Every case passes at 16 bits, with 1.78 dB of margin on the rounding noise
and 0.72 dB on rejection. The emulation does not model the new channelizer
output stage or the narrower saturation points, so a model with the real
widths must confirm it before the RTL. If it does not, 17 bits give about half
the saving with 5 dB of noise margin.

The model with the real widths rounds the last FFT stage by ``1 + S_X`` bits
and saturates it to 16 bits, and it saturates the channel map, the edge
filters and every transform stage at 16 bits. It rounds each value once where
the emulation rounded twice, so it does better:

=========================  ===================  ===================
Worst over all cases       16 bits, emulation   16 bits, model
=========================  ===================  ===================
rejection                  -70.72 dB (k = 1)    -70.83 dB (k = 1)
image of a passband tone   -72.01 dB (k = 13)   -72.49 dB (k = 6)
ripple, peak to peak       0.0637 dB            0.0643 dB (k = 2)
rounding noise             -71.78 dB (k = 11)   -74.73 dB (k = 15)
=========================  ===================  ===================

The model's figures are those of ``make analysis ANALYSIS_STEP=1``
(``runs/model-analysis.md``), so 17 bits were not needed.

The saving was synthesized for the engine (a scratch copy with the widths of
``xfs_tables_pkg`` and ``fold_t`` two bits narrower, on top of the
sixteen-channel change below) and the edge filter (table above), and scaled
for the rest:

================================  ======  =====  =====  =====  ===========  =========
Part                              CCU2C   LUT4   DPR    FF     Logic cells  Basis
================================  ======  =====  =====  =====  ===========  =========
engine                            -142    -101   0      -564   -413         sketch
edge filter                       -100    -12    0      -168   -232         sketch
output queue                      -60     -90    -17    -100   -290         scaled 2/18
history lane meeting, fold, rest  -10     -60    -5     -200   -102         scaled 2/18
total                             -312    -263   -22    -1032  -1037
================================  ======  =====  =====  =====  ===========  =========

The channel and transform streams shrink from 36 to 32 bits, which touches
the channelizer's last stage and the reassembly's history. Their savings are
not counted here.

Plan tables compiled at the switch
----------------------------------

Each block now sorts the enabled sub-bands (keys, 64 comparisons, ranks),
works out the loader's figures, and compares every arriving channel with the
first and last channel of all eight sub-bands. The plan changes only at an
announced frame, at least 16 frames (512 cycles) after it is written. A small
sequential compiler in each unit works through the pending plan in that time
and writes, by plan version, the sub-band list with its figures, a channel
table (kind and sub-band of each channel, 32 words) and the read schedule of
the front below. At the switch frame the unit changes version, as every other
stage does.

``doc/transform_plan.rst`` (Order and loader) measured fixed ranks in place of
the sort at 757 LUT4, 72 CCU2C and 258 flip-flops fewer, and a serial rank
sketch at 307 cells. The compiler needs one comparison per cycle, so we count
150 LUT4 and 60 flip-flops for it. The channel table replaces the 32 compares
of the edge lookup (about 150 LUT4) with 4 TRELLIS_DPR16X4 per unit. The
change is about 900 logic cells and 200 flip-flops.

Built with the order of today, the compiler (``xfs_compiler``) synthesizes on
its own to 269 LUT4, 29 CCU2C and 186 flip-flops, against 289 LUT4, 83 CCU2C
and 275 flip-flops for the sort it replaces, synthesized the same way. The
sort in the flat netlist was therefore much smaller than the hierarchy-kept
figure of ``doc/transform_plan.rst``, and most of the compiler is its choice of
one sub-band of 16 (both bands of the pending plan, since ``band`` is a port of
the unit out of context). The list also needs four slots, one per 2-bit
version, rather than two, because a block still reads its list 35 cycles after
the next block has taken its plan, and the unit tests change the plan every
frame (``doc/transform.rst``, order and loading). That adds 11
TRELLIS_DPR16X4. The unit packs into 112 logic cells and 61 flip-flops fewer.

The channel table was not built. With two slots, the table of the next plan can
be written only after the first beat of the block that takes the plan before
it, which leaves 32 cycles for 32 words when the plan changes every frame. After
a reset the table of the plan in use is written again while the first block may
read it, so every word must be written once with its final value. The words
must then come in channel order with the sub-band of each channel, which needs
either the compares the table replaces, for one lane, or a sort of the
sub-bands by first channel. A table for both lanes and two versions is also 16
TRELLIS_DPR16X4 rather than 4. The compares with the front's copy of the plan,
synthesized alone in a scratch module with the same command (``band`` a port,
as out of context), are 402 LUT4, 24 CCU2C and 128 flip-flops. The table can
save at most that, less its 16 TRELLIS_DPR16X4, its read choice and the walk
that fills it. No walk was sketched, so the table is the open part of the step.

Scheduled history reads
-----------------------

Today an arriving edge waits in an edge queue, is filtered while the block is
still arriving and lands in an edge store, and the loader reads interior
channels from their own store (8 block RAMs, one per read port and lane) and
edges from the edge store. We replace all of this by one read of each channel
per block from its lane's history.

Each lane keeps 15 banks instead of 14, so that bank 0 holds ``X_m`` and one
read returns all 15 taps. From the cycle after the last channel of block m is
written, each lane reads one channel per cycle, in the order of the compiled
schedule, so the 32 channels take 16 cycles. An interior channel takes tap
``D_E`` of its read. An edge channel sends its 15 taps through the lane
meeting into the edge filter, and the interior values wait in a delay line of
the filter's latency. The schedule reads the two channels of each fold pair
on consecutive cycles of one lane, or in one cycle on both lanes, and the fold
adds them straight into the engine's input register.

The schedule must put at most one edge in each cycle. Lane 0 carries 16
channels and lane 1 the other 16, so with ``E0`` and ``E1`` edges on the two
lanes (``E0 + E1 <= 16``) every lane-0 edge can be paired with a lane-1
channel that is not an edge. The compiler must also keep each sub-band's
channels together and in sub-band order. For many full bands no such
schedule exists in 16 cycles (see `Read schedule check`_).

This removes the interior store (8 block RAMs and its clear logic, 294 LUT4
with the hierarchy kept), the edge queues, the edge store and the front's
control (1,134 LUT4, 24 CCU2C, 64 TRELLIS_DPR16X4 and 426 flip-flops with the
hierarchy kept, an upper bound) and the loader's address logic. It adds two
block RAMs, the delay line (about 360 flip-flops), input choices for the fold
(about 150 LUT4) and the read control. We estimate 1,240 logic cells fewer,
with a range of 800 to 1,400 because the hierarchy-kept counts overstate the
flat netlist. This is the least certain figure of the plan and the first one
to sketch.

Read schedule check
~~~~~~~~~~~~~~~~~~~

``gen/schedgen.py`` checks the schedule rule over every placement of every
band plan. It takes the rule in the least restrictive form that the fold and
the engine's input registers can use:

* Each lane reads at most one channel per cycle, in cycles 0 to 15 of the
  block. Lane 0 holds channel 0 and the odd channels 1 to 29, lane 1 channel 31
  and the even channels 2 to 30. Every channel of an enabled sub-band is read
  once. A channel in no sub-band is not read and leaves its slot idle.
* A cycle reads at most one edge, which is the lowest or highest channel of a
  sub-band of two or more channels, or the channel of a one-channel sub-band.
* The two channels of a fold pair are read at most one cycle apart, on any
  lanes. The fold holds the earlier value for one cycle. The pairs are
  ``x[f]`` and ``x[k-f]`` for ``f = 1 .. (k-1)/2`` (rounded down),
  ``x[b]`` and ``x[b+8]`` for ``k = 16`` as in `Sixteen channels`_, and
  ``x[0]`` and ``x[1]`` for ``k = 2``, whose sum and difference the fold forms.
  ``x[0]`` and, for even ``k``, ``x[k/2]`` are single. Both channels of a
  two-channel sub-band are edges, so they are always read one cycle apart.
* The reads of each sub-band fill one run of cycles. The next sub-band in the
  list may start in the last cycle of the one before on the other lane, which
  any band with an odd-width sub-band and all 32 channels needs.
* The list puts the sub-bands of three or more channels widest first, with
  equal widths in any order, and then the one- and two-channel sub-bands in any
  order.

A looser reading, in which each lane reads the list in order on its own,
keeps two sub-bands open for many cycles. The tables do not cover it, and it
was searched only on a sample (below).

A schedule depends on a placement only through the width of each sub-band and
its lane pattern, and the lane pattern only through whether it starts on an
even or odd channel or holds channel 0 or 31. The 81,006,502,648 placements of
at most 8 sub-bands therefore fall into 7,127,746 classes. The check compares
these classes with every placement of up to three sub-bands and its rule for
the one-channel gaps that a class needs with a search on 1,000 random lists
of classes. It then works
out, for every width and lane pattern, the shortest run of a sub-band alone
for each kind of first and last cycle (which lane is used, and whether by an
edge), and follows all classes through the list order together, with equal
widths in every order. A direct search that backtracks over the cycles of a
real placement, and shares nothing with the tables, checks the examples on
either side of 16 cycles, the first failing placement and 240 random
placements (a third of them with 28 or more channels, a third with 6 or more
sub-bands), and every schedule it finds is checked against the rules once
more.

``make check-schedule`` on ``9490cc2``:

================================  ==================================================
Result                            Figure
================================  ==================================================
classes with a schedule           3,484,000 of 7,127,746
classes without                   3,643,746 (51 %)
classes with no slack             1,406,934 need exactly 16 cycles
smallest band that fails          19 channels (26 of 89,938 classes)
bands of all 32 channels          348,626 of 356,297 classes fail
first failure                     16 + 16, the placement 0 and 16 (17 cycles)
worst                             23 cycles, for example 2 + 2 + 2 + 2 + 2 + 2 at
                                  channels 0 to 11, 3 at 12 and 16 at 16
cross-check                       no disagreement, the direct search finds no
                                  schedule for 16 + 16
================================  ==================================================

=======================  =========  =========  =========  =========  =========  =========  =========  =========
fewest cycles            16         17         18         19         20         21         22         23
classes                  1,406,934  1,571,348  1,235,376  619,045    186,217    29,851     1,897      12
=======================  =========  =========  =========  =========  =========  =========  =========  =========

A band of all 32 channels fills every slot of both lanes, so no lane can wait.
A sub-band that holds channel 0 or 31 has two more channels on one lane than
on the other if its width is even, and one more if it is odd. Kept in one run,
it leaves slots of the other lane idle that only the sub-bands next to it in
the list can fill, and a first sub-band has nothing before it. The sixteen
channels of 0 to 15 are 9 on lane 0 and 7 on lane 1, so 16 + 16 needs 9
cycles for each half with one shared, 17 in all. The one- and two-channel
sub-bands at the end of the list add the second cause. Every read of theirs
is an edge, and a two-channel sub-band reads its two edges in two cycles.
Nothing after it can share its second cycle, so a lane idles there, and no
band of all 32 channels with a two-channel sub-band has a schedule.

The check also counted the same classes under other rules (``make
check-schedule-full`` on ``fec361b``, 232 s). Then it searched 60 random
failing placements of 24 or more channels again with the direct search under
readings that the tables do not cover.

====================================================  =====================================
Rule                                                  Result
====================================================  =====================================
pairs as the plan words them (one lane: consecutive   4,391,243 classes without a schedule
cycles, both lanes: one cycle, ``k = 2`` free)
no shared cycle between sub-bands                     4,973,485 without
two edge runs per cycle                               629,589 without
each lane reads the list in order on its own, at      32 of the 60 scheduled
most two sub-bands open
one- and two-channel sub-bands anywhere in the list   30 of 60
any list order                                        49 of 60
each lane in order, small sub-bands anywhere          54 of 60
each lane in order, two edge runs per cycle           57 of 60
====================================================  =====================================

No rule that keeps a sub-band's reads together and its pairs close fitted
every sample. 4 + 13 + 7 + 8 at channels 0, 4, 17 and 24 fails even with each
lane in order and two edges per cycle, because the lanes drift apart by the
lane differences of the sub-bands and the cross-lane pairs of the 7 can no
longer meet. A 17th cycle is not available, because each lane's history
writes one channel in every cycle of the block and has one read port, and the
worst class needs 23. A second edge filter costs about 2,400 logic cells (the
16-bit sketch above), more than the change saves, and still leaves 629,589
classes.

Only the lane and edge rules alone always fit. With ``E0`` and ``E1`` edges on
the two lanes, lane 0 reads its edges in cycles 0 to ``E0 - 1`` and lane 1 in
cycles ``E0`` to ``E0 + E1 - 1``, and every other channel fills the remaining
slots of its lane, because ``E0 + E1 <= 16`` and a lane holds at most 16
channels. The fold then cannot take pairs as they are read. It needs a store of
one block's conditioned values (32 values, two lanes), written as they are
read and read in pairs, which is the staging store that `Widest first and a
second input register`_ removes. The saving of this change and of that one must
therefore be counted again before step 6.

Note also that two reads per cycle load a sub-band in at least ``k/2``
cycles (rounded up), which is more than its engine beats for every ``k``
except 11 and 16. The loader of today takes four inputs per cycle, and the
argument of `Widest first and a second input register`_ rests on that rate.

``make check-schedule`` takes 58 s and exits with status 1 while any class
has no schedule, and with status 2 when the direct search disagrees with the
tables or a schedule breaks a rule. ``make check-schedule-planted`` lets the
tables count two edges in a shared cycle as one, and passes only if the check
then exits with status 2. On ``9490cc2`` the planted tables give 6,441,988
classes a schedule and a worst of 20 cycles, and the direct search disagrees
on 37 of the 240 random placements. Neither target is in ``make ci``.

Widest first and a second input register
----------------------------------------

The engine keeps the folded inputs of the sub-band it runs in a held register
(608 flip-flops) and reads the next one from a staging store of 160
TRELLIS_DPR16X4. The compiled list puts sub-bands of three or more channels
widest first, then those of one and two channels. Loading a sub-band of ``k``
channels takes ``floor((k - 1)/4) + 1`` cycles, which never exceeds its
engine beats and never grows as ``k`` falls. In widest-first order the next
sub-band is therefore loaded while the engine runs the present one, and a
second register of 608 flip-flops replaces the staging store. The fold writes
it by position with clock enables and no multiplexer. The change is 640 logic
cells fewer and 608 flip-flops more.

Built on ``3c6a6d8``, the step differs from this section in three ways. The
engine's held copy was already gone, so the engine gets both registers, 544
flip-flops each with 16-bit values, and the choice of ``S[k/2]`` from ``D[0]``
moves in front of its own register. The next sub-band cannot always be loaded
while the engine runs the present one, because the widest sub-band of a block
follows the last sub-bands of the block before, and those can leave it a single
beat. The loader therefore folds every sub-band from its top group down, takes
the first sub-band of a block group by group as the block before frees the
groups, and starts every other sub-band at the issue of the one before, with
three cursors on one fold (``doc/transform.rst``, order and loading). Even so
the first sub-band needs two cycles more between ``S + 30`` and its issue, so
the engine starts two cycles later. ``make check-xfs-loader`` runs the rule over
every pair of plans and passes, and with one cycle less it misses in 697 of
3,076,516 pairs. Built, the unit packs into 13,411 logic cells and 11,664
flip-flops, 741 cells fewer and 1,146 flip-flops more than ``3c6a6d8``
(`Built so far`_).

Sixteen channels
----------------

For ``k = 16`` every row of ``A_16`` is one output of a 4-point transform of
``x[b]``, ``x[b+4]``, ``x[b+8]`` and ``x[b+12]``, so the rows with ``±j`` need
the upper leaves of the trees to swap parts, and two trees join for each row.
We move the first butterflies into the fold, which already forms sums and
differences of pairs. Pair ``(x[b], x[b+8])`` gives ``s1`` and ``d1``, pair
``(x[b+4], x[b+12])`` gives ``s2`` and ``d2``, and ``d2`` is stored as
``j d2`` (parts crossed, the sign left to the leaf signs). Each row is then
``s1 ± s2`` or ``d1 ∓ j d2`` of two leaves. The sums are exact, so the model
does not change, and only the beat table for ``k = 16`` is generated again.

The engine sketch without the swaps and the joining chains synthesizes to
1,526 CCU2C, 1,711 LUT4 and 6,508 flip-flops against 1,614, 1,974 and 6,519
for ``xfs_engine`` (same command). With 76 LUT4 for the crossed store at the
fold, the change is about 380 logic cells.

The stored value is ``d2`` with its parts crossed, ``(Im d2, Re d2)``, not
``j d2`` itself. ``j d2`` is that value with its real part negated and ``-j d2``
with its imaginary part negated, so one leaf sign per part does it. Every row
of ``A_16`` has ``+1`` on ``x[b]``, and both ``d1 + j d2`` and ``d1 - j d2``
occur, four times each.

Building the step showed two things that the sketch left out. A complex
constant needs its row in two slots, and the slots were paired 2 with 0 and 1
with 3, where trees 0 and 1 read only ``S`` and tree 3 only ``D``. Five of the
eight ``(s1, s2)`` and ``(d1, d2)`` groups carry a complex row, so ten values
would have to sit in the eight positions of ``S``. The primary slots now take
their imaginary parts from slot 0 (sums) and slot 3 (differences), and each
beat runs one row on the sums and one on the differences. The joining chain
also added the carry of a negated leaf 7 (trees 0 and 1) or 6 (trees 2 and 3),
which three of the new rows need. The carry of the last pair chain now follows
whichever of leaves 6 and 7 is negated. No row of any ``k`` negates both, and
the generator checks it on every beat.

Built (``make ooc-xfs``, ``runs/ooc-xfs.md``), the step saves 88 CCU2C, 204
LUT4 and 45 flip-flops, and the unit packs into 16,847 logic cells against
17,259, 412 fewer. Every seed of 1 to 4 meets 160 MHz (160.64, 169.72, 164.88
and 164.96 MHz against 165.40, 158.38, 166.67 and 172.35). Only the beat table's
``k = 16`` words change in content, and the loader still needs 4 cycles for
``k = 16``, so no cycle of the schedule moves.

Tree fields from block RAM
--------------------------

``doc/transform_plan.rst`` (Engine) measured the tree lookup at 381 LUT4 and
set the change aside for want of the cycle it costs. With the later delivery
bound below it is taken, for 4 block RAMs.

Built, each tree has a ROM of 64 words by 32 bits, addressed by the beat
address a cycle ahead, with a register next to the block RAM and one more at
the leaves. The lookup saved 340 LUT4 in synthesis. With the hold of the
output queue the unit has 4,866 LUT4, 11,443 flip-flops and 15,408 logic cells
against 5,170, 11,262 and 15,720, so 312 logic cells fewer for 4 block RAMs and
181 flip-flops more (``runs/ooc-xfs.md``). The latest delivery over the
2,704 plan pairs moved by one cycle, to ``16m + 127``.

Schedule and latency
--------------------

``T_V`` goes from 128 to 160 and ``L_LINK`` from 6 to 7, so the reassembly
still has 14 cycles from its first read to its first slot. A 16-block
reassembly history then needs the earliest value of block m no sooner than
``16m + 63``, the old bound of ``16m + 31`` moved by the same 32 cycles. The
lower half of each container reads blocks ``2f`` down to ``2f - 7``, so the
oldest block of frame f is ``2f - 7``, read until ``32f + T_V + 48``, and block
``2f + 9`` takes its place two cycles after its first value arrives. The first
form of this plan counted from ``2f - 6`` and gave ``16m + 51``, which the
reassembly test shows to be too early: values offered from ``16m + 51`` or
``16m + 61`` corrupt slots, and ``16m + 62`` passes in simulation only because
the read and the write of the same edge see the old word, which the device does
not promise (``make test-reasm-early-planted``). The bound is
``T_V_EARLIEST`` in ``rtl/das_pkg.sv``.

Today's unit delivers from ``16m + T_C + 56`` with the tree fields in block
RAM, so it needs a hold for ``T_C`` below 7, and the hold is built with step 3
(``doc/transform.rst``, delivery). A lane takes no set of block m before
``16m + 61``, by a due flag set as the set enters and a due step from the
unit's grid every 16 cycles, so the take stays as short as it was. At
``T_C = 45`` every set is due as it enters, so the latest delivery is not
lengthened.

With step 5 the engine starts two cycles later, and the unit delivers from
``16m + T_C + 58``, so the hold acts for ``T_C`` below 5.

Step 6 must be budgeted together with the loader window, and its first
delivery is not derived. The head of a block picks its first group at
``S + 30`` and must be done before the sequencer issues entry 0 at ``S + 37``,
and for some pairs of plans that window has no cycle to spare
(``make check-xfs-loader``). A pick reads the edge store two cycles later, and
the block's edges are there in time for a pick at ``S + 30`` today. If step 6
finishes the edges at about ``S + 40``, the head cannot pick before about
``S + 38``, so ``ENGINE_OFFSET`` must grow by about eight cycles and every
delivery of the unit moves later by as much. The first set then leaves later
than with step 5, not earlier.

The delivery window is not derived here. The history reads start about 16
cycles after the block starts instead of as channels arrive, the edges are
done by about ``S + 40`` instead of ``T_READY = 31``, the engine can start
earlier than today for its first sub-band, and widest-first order changes how
the output lanes fill. A lane model over the 2,704 plan pairs of
``make test-xfs-pairs`` must give the latest delivery before the RTL, and the
unit test must measure it after. The budget is the 32 cycles by which
``T_V`` grew, against a latest delivery of ``16m + 127`` measured with step 3.
Step 5 was measured before its RTL on the unit with the staging store, with the
list in widest-first order and the engine two cycles later, at ``16m + 129``
over the 2,704 plan pairs, and the unit with the second input register gives
the same pair logs, byte for byte. Steps 1 to 5 leave 30 cycles for step 6,
and the cycles by which step 6 moves the loader window come out of them.

The frame schedule term of the latency grows from 384 to 448 samples, so the
path from the frame grid to the link frame is 993 samples (4,137.5 ns), and
the latency from pin to pin 4.29 to 4.30 us (with the capture delay and the
output stage of ``doc/specification.rst``, latency), below 10 us. The filter delay
stays 545 samples for every sub-band, and plan switches, repacks, resets and
relocks change nothing in it. New containers still wait only for the
synthesis fill (``N_FRESH``), because the edge filters still read the history
and hold no state.

Resources
---------

========================================  ======  ======  ====  ======  ===  ===========
Change, per unit                          CCU2C   LUT4    DPR   FF      EBR  Logic cells
========================================  ======  ======  ====  ======  ===  ===========
one-channel filter from ``EL``            -526    +105    0     -572    0    -1,052
16-bit values                             -312    -263    -22   -1,032  0    -1,037
plan compiled at the switch               -72     -757    +4    -198    0    -899
scheduled history reads                   -24     -994    -48   -108    -6   -1,239
widest first, second input register       0       0       -160  +608    0    -640
sixteen channels folded                   -88     -187    0     -11     0    -381
tree fields from block RAM                0       -381    0     0       +4   -381
multiplier outputs registered in the DSP  0       0       0     -288    0    0
total                                     -1,022  -2,477  -226  -1,601  -2   -5,629
========================================  ======  ======  ====  ======  ===  ===========

The multiplier output registers are the E4 change of ``runs/pnr-full-6.md``.

=========================  ==========  ========================
Figure                     Now         Plan
=========================  ==========  ========================
logic cells, one unit      17,274      about 11,650
flip-flops, one unit       12,385      about 10,800
block RAMs, one unit       43          41
multipliers, one unit      8           8
logic cells, image         69,100      about 57,850 (69 %)
flip-flops, image          61,999      about 58,800 (70 %)
block RAMs, image          179 of 208  175
multipliers, image         152 of 156  152
=========================  ==========  ========================

Counted against the units' share of the packed image, taken as about 16,500
logic cells each (an estimate, not a figure of a committed run), the same
saving leaves about 10,900 per unit. The image that routed in
``runs/pnr-full-10.md`` had 56,802 logic cells but 48,413 flip-flops. This
plan leaves about 10,000 more flip-flops than that, so slices will be fuller
of registers than in any image that has routed.

Congestion
----------

We mapped each change to the nets it removes in a router2 congestion map of
the image with every unit at iteration 2 (a count per net, both units summed,
from a routing run that was not committed). The transform units hold 81,780 of
its 158,118 counts.

==============================================================  ======  ======================
Nets removed                                                    Count   Basis
==============================================================  ======  ======================
``front.filter.eo``                                             1,930   map
about 30 % of the filter's fold and root nets (sum fan-out)     2,200   estimate
interior store, edge candidates, edge stores, arrival flags     3,983   map
sort keys, order, ranks, list picks, edge hits                  1,156   map
staging store and its write data                                750     map
tree lookup words and address copies                            1,207   map, most of them
half swaps                                                      232     map
16-bit values, a tenth of the remaining unit nets               7,000   estimate
total                                                           18,458
==============================================================  ======  ======================

That is 23 % of the units' congestion and 12 % of the image's, against 34 %
of the units' cells and 16 % of the image's. Congestion therefore falls by
less than the cell count. The removed logic is mostly local, and the nets that
stay are the densest ones: the output queue (11,378), the filter's folds
(about 5,400 after the change), the history outputs into the lane meeting
(6,552), the accumulators (5,705), the held inputs (3,990), the leaves (3,751)
and the products (3,432).

Directions not taken
--------------------

=====================================================  ==========================================================
Direction                                              Result
=====================================================  ==========================================================
``EL`` at 2 digits per part, ``EO`` kept               floating point passes (k >= 2 at -75.0 dB, ripple 0.068
                                                       dB), 16 + 14 + 32 = 62 digits against 44 for the derived
                                                       filter
derived ``EO`` with ``EL`` at 2 digits                 floating point misses: ``k = 1`` at -65.66 dB, ripple
                                                       0.108 dB
``N_E = 11``, ``B = 8`` (``--optimize``)               floating point misses: ``k = 1`` at -67.47 dB, images
                                                       -68.63 dB. ``N_E = 13`` cannot be centred with ``B = 8``
edge trees with truncated low digits                   sketch with digits below bit 12 on shifted inputs: 1,238
                                                       CCU2C against 1,145 exact (below bit 13: 1,226), because
                                                       the exact tree already passes its low bits through
folded entries unfolded at the lane                    sketch storing ``(U[e], V[e])`` with entry ``e`` on lane
                                                       ``(e + m) mod 2``: 120 CCU2C, 1,686 LUT4, 184 DPR, 324 FF
                                                       against 564, 871, 154, 890 for ``xfs_output``, the same
                                                       yosys cells (2,662 against 2,615)
lanes by block parity                                  each set goes to one lane, so a lane row holds 16 values
                                                       instead of 8 and the lane RAM doubles (288 DPR)
products in files, outputs gathered in lane order      up to 18 terms per entry (``k = 15``) and 182 per block
                                                       need 12 to 16 gather ports, each with its own copy of a
                                                       product file of 64 to 128 words, more storage than the
                                                       accumulators and the queue together
output queue in block RAM                              8 block RAMs per lane, 32 in the image for about 700
                                                       cells per unit, which leaves 1 block RAM spare
trees 0 and 1 on ``S``, 2 and 3 on ``D`` (no choice)   165 partitions need more than 16 beats (worst 20)
sets drained two entries a cycle, no set register      215 partitions need more than 16 engine slots
                                                       (16 + 11 + 1 + 1 + 1 + 1 + 1 takes 19)
both bands on one engine or one edge filter            no arithmetic is shared, since each band alone reaches
                                                       16 beats and 16 edges a block
=====================================================  ==========================================================

The worst-beat and slot counts were counted over all 19,237 partitions from
the generator's tables.

Build order
-----------

Each step is built, tested and timed out of context on its own before the
next, and the image is placed and routed after steps 3 and 7.

====  ===============================================  =====================================================
Step  Change                                           Tested alone by
====  ===============================================  =====================================================
1     one-channel filter from ``EL``                   ``make analysis`` on the new design file, then
                                                       ``make test-xfs`` and ``make ooc-xfs`` (about -1,050)
2     sixteen channels folded                          beat table check, ``make test-xfs`` for ``k = 16`` and
                                                       16 + 16, byte-equal ``make test-xfs-pairs`` logs
3     ``T_V = 160``, ``L_LINK = 7``, tree fields from  ``make test-short`` and ``make test-long`` latency
      block RAM                                        checks, ``make test-xfs-pairs`` window
4     plan compiler with today's order                 compiler unit test against the sort over every
                                                       partition, byte-equal pair logs
5     widest first, second input register              lane model, then ``make test-xfs-pairs`` latest
                                                       delivery inside ``T_V``
6     scheduled history reads                          generator check of the read schedule over every
                                                       partition, ``make test-xfs``, sweep and pairs
7     16-bit values                                    model with the real widths and ``make analysis``,
                                                       then every unit test and ``make test-short``
====  ===============================================  =====================================================

Step 2 is built, with its figures in `Sixteen channels`_. Steps 1, 2 and 4
change no cycle at the unit's ports. Step 3 changes the
delivery bound for every unit behind the transform, so the design review
takes it with step 5, which moves the delivery cycles.

Risks
-----

1. The image comes to about 57,850 logic cells, 850 above 57,000. If the
   measured steps fall short, the output queue in block RAM is the reserve,
   at the cost of every spare block RAM.
2. Congestion falls by less than the cells, and the image will have about
   10,000 more flip-flops than the one that routed. The image may still not
   route at 69 %.
3. The scheduled history reads do not fit as planned. With one edge per
   cycle, each sub-band's reads together in list order and fold pairs at most
   one cycle apart, 3,643,746 of the 7,127,746 placement classes have no
   schedule in 16 cycles (`Read schedule check`_). Reads in any order fit,
   but then the fold needs a store of the block's values again.
   Even with the fold holding the first value of a pair (review row 29) the
   rule fails, so the step needs a new rule before any RTL.
4. At 16 bits the rounding noise has 4.7 dB of margin and rejection 0.83 dB
   in the bit-exact model with the real widths.
5. The derived filter was quantized by the same greedy pass as the committed
   one. A new ``--optimize`` run will not give it bit for bit, so its design
   file must be committed with the tables.
6. The delivery window after step 6 is budgeted, not measured. After step 5
   it is measured, ``16m + 103`` to ``16m + 129`` at ``T_C = 45``.
7. The merged Q and O tree of ``doc/transform_plan.rst`` routed far worse than
   its cell count suggested. Step 1 removes a tree instead of merging two, but
   every step is placed and routed out of context before it is kept.

What was run
------------

On ``efd92c3``: the unit synthesized flat and with its hierarchy kept; the
present ``xfc_edge``, ``xfs_engine`` and ``xfs_output`` alone; the edge filter
sketches (derived coefficients with and without the ``O`` tree, 18 and 16
bits, truncated at bits 12 and 13); the engine sketches (sixteen channels
folded, and the same at 16 bits); the folded-entry output sketch at 22 and 20
bits. ``gen/coefgen.py`` with ``--requantize --digits 2``, with
``--optimize --edge-taps 11``, and the derived solve at 3 and 2 digits; ``make
analysis`` on the derived tables at full width and in the 17- and 16-bit
emulation. ``make check-schedule`` and ``make check-schedule-planted`` on
``9490cc2``, ``make check-schedule-full`` on ``fec361b``. The partition
counts and the congestion map were counted by scripts. None of the sketches were placed or routed, no RTL of the plan
was written, and neither the image nor any unit was built with the plan.

Step 2 was then built on the unit. ``make test-xfs`` gives the check counts of
the unit before it, the 201 seeds of ``make test-xfs-sweep`` print the same
lines and the 2,704 logs of ``make test-xfs-pairs`` are byte for byte those of
the unit before it. ``make ooc-xfs`` ran on seeds 1 to 4. The image was not
placed or routed with it.
