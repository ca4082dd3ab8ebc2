Design review
=============

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan, and a second set of cases was found later by
reading the plan and the requirements. Every row below was shown with a worked
case. The last column names the test or run that covers the row, or says
plainly that it is not covered yet.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A port full of even-k containers needs 16 outputs per frame, and an 8-block synthesis then
       needs 10 multipliers per reassembly unit. A per-context rotator coefficient cannot remove the
       half-channel offset, which steps every sample.
     - high
     - The synthesis span B is fixed in the model at 8 (B = 6 missed the images) and a unit takes
       B + 2 = 10 multipliers. The rotator reads a table of period 2k per ``k``.
     - ``make analysis`` (``runs/model-analysis.md``: B = 6 missed the image figure, B = 8 meets
       every figure, so a unit takes 10 multipliers), ``runs/ooc-reasm.md``, top-level scenario
       ``even_k_port``
   * - 2
     - For odd k a block lasts k/2 output periods, so coefficients sampled at kΔ misplace every other
       block by 44 ns (a -17 dBc spur for k = 3).
     - high
     - The prototype is sampled at 2kΔ and the phase ``2n mod k`` selects the coefficient set. With the
       heterodyne referenced to absolute time no sign term is needed.
     - ``make analysis`` tone sweeps for every k, ``make test-reasm`` (every k), top-level
       scenario ``odd_k`` (k = 1, 3 and 13)
   * - 3
     - Rader on a two-value-per-cycle engine cannot keep up with 11 + 11 + 10 (25 cycles of 16) or
       7 + 7 + 7 + 7 + 4.
     - high
     - Fast bilinear algorithms for every k (Winograd for 7, 11 and 13, prime factor mapping for the
       composites) on one engine with 8 multipliers per band.
     - ``gen/xformgen.py`` budget table (all 19,237 partitions within 128 products, worst 100),
       ``make test-xfs``, top-level scenarios ``partition_11_11_10`` and ``partition_7x4_16``
   * - 4
     - PPS jitter re-places frame 0 every second, giving 31- or 33-cycle frames and a latency step.
     - high
     - Align once, then free-run. Each PPS is checked in a ±2-cycle window with an alarm. Offsets apply
       at the next alignment.
     - ``make test-timing`` (±1 cycle jitter, missing PPS, offset write), top-level scenario
       ``pps_free_run``, and ``make test-second``: scenario ``pps_window`` on a build with a
       4,096-cycle second, ±1 cycle jitter, pulses 3 cycles late and early, a missing pulse and an
       offset write, with STATUS, ALARM, CLOCK_STATUS and alarm pin 2 read after every pulse
   * - 5
     - A defragmentation swaps two containers at frame F while reassembly computes frame F under the
       old map, so two unchanged sub-bands lose a frame.
     - high
     - Every stage switches when it starts work on frame F, through a plan stage of its own with
       the unit's lead (``doc/protocol.rst``).
     - top-level scenarios ``plan_changes`` and ``plan_defragment`` (a full port defragmented
       twice, every moved container checked in the first frame after the switch against the
       model), ``make test-alloc`` (stage switch cycles against the unit takes),
       ``make test-alloc-core``
   * - 6
     - After an odd number of QSPI accesses a core reset alone makes the core see a false request.
     - high
     - The receiver loads its last-seen flop from the synchronized sender level on release.
     - ``make model`` (toggle model), ``make test-io`` (training request around a reset),
       ``make test-host`` (write hand-overs swept around the core reset release, reads cut by a
       core reset), top-level scenarios ``resets`` and ``core_reset``
   * - 7
     - At rejoin the phase reading falls in a neighbouring quarter and the band never rejoins, or
       rejoins one sample off.
     - medium
     - Phase measured to an eighth of a period, nearest candidate taken, at most one slip.
     - ``make test-io`` (two phases, a relock at the same phase), ``tb/unit/io/phase_sweep.sh``
       (16 board phases with drift and a second training run, all pass), top-level scenarios ``adc_phase_slip`` (one phase, a slip at
       first lock and a rejoin) and ``adc_relock`` (a border phase with drift, in CI), and the
       top-level relock sweep ``make test-relock`` (ten board phases across the three eighths
       that the target allows, four on the inner borders with drift across them), each
       comparing the lost band exactly, with the same first sample, through the loss and after
       the return
   * - 8
     - A new sub-band beside a strong carrier is unmuted before its edge filter has filled.
     - medium
     - Edge filters read the channel history, which is always full, so only the synthesis span has
       to fill. The mute length is derived in the specification.
     - top-level scenario ``plan_changes`` (a sub-band added beside a strong carrier, muted for
       ``N_FRESH`` frames and sample-exact against the model from its first unmuted frame)
   * - 9
     - Four history writes per cycle plus the synthesis reads overload 8 EBRs per reassembly unit.
     - medium
     - The transform stream puts ``r + m`` even on lane 0 and odd on lane 1, so the reads of one output
       split evenly over two lane memories, each replicated once for read ports.
     - ``runs/ooc-reasm.md`` (13 EBRs per unit, three over the plan), top-level scenario
       ``one_band_ports``
   * - 10
     - The SCK reset is released on SCK edges that exist only in a transfer, and the SCK insertion
       delay eats the 10 ns read half-period.
     - medium
     - The SCK logic is cleared while CS# is high. Read data are launched a whole SCK period ahead.
     - QSPI budget in ``doc/specification.rst`` (assumed figures, the routed output path in
       ``runs/pnr-full-10.md``), ``make test-host``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 11
     - One corrupted next-map message leaves the remote on the old map after the switch, and a remote
       that restarts after the switch never learns the map in force.
     - high
     - The next map is repeated over several superframes, the active map is sent continuously after
       the switch, CW0 carries the map version, and the remote mutes while it lacks that version.
     - ``make model`` (``doc/protocol.rst``, model ``plan_switch``), the remote depacker of the
       top-level testbench with the horizon rule behind every port, scenario ``plan_messages``
       (corrupted and dropped map messages) and the 11 protocol scenarios in ``make test-long``
   * - 12
     - A phase reading one quarter off on a quarter border makes both relock candidates acceptable.
     - high
     - Eighth-period phase measurement and the nearer candidate.
     - ``make test-io`` and ``tb/unit/io/phase_sweep.sh`` (phases on eighth borders),
       ``make test-relock`` (both inner borders at the top level, with drift and a step of
       150 ps at the return)
   * - 13
     - At first lock chance decides each ADC's half-period phase, so the two bands can differ by one
       sample of latency.
     - high
     - A calibrated target phase per ADC, written by the host before first lock, with the same slip
       rule at first lock and after every reset.
     - ``make test-io`` (calibrated target phase at first lock and after resets),
       ``make test-relock`` (both bands at the target that the host programme writes, each
       rejoining with the latency it had before)
   * - 14
     - Resetting only the sender of a toggle handshake clears its toggle and creates a false request.
     - high
     - Request toggles and their operands are left out of every domain reset and of the CS# clear.
     - ``make model`` (model ``toggle``), ``make test-host``, ``make test-io``
   * - 15
     - The later power limiter needs a ninth multiplier in an 8-multiplier reassembly unit, more than
       the permitted tenth.
     - medium
     - The rotator uses three products, which frees one product per output now.
     - ``runs/ooc-reasm.md`` (10 multipliers for 19 products per output at B = 8, one product
       per output left for the limiter, which keeps within a tenth of 10)
   * - 16
     - A capture of a container wider than the HyperRAM's sustained rate overruns with unmarked gaps.
     - medium
     - Captures above 9 channels are rejected, and any other overflow stops the capture and reports
       the valid length.
     - ``make test-snapshot`` (a ten-channel start rejected, overflow forced with a 70 MHz
       HyperRAM clock and the valid length checked in memory), top-level scenario ``snapshot``
       (the rejected start and its alarm)

Review of the transform unit
----------------------------

The third design of the transform unit (``doc/transform.rst``) changed the
architecture, so it was reviewed in the same way by a reviewer who had no part
in it. The cases were run on the RTL with the unit testbench and with scripted
plan sequences and channel orders.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 17
     - Plan 16 + 16 followed by eight two-channel sub-bands (T_C = 45). The one- and two-channel
       sets of block 4 enter the first-in, first-out output lanes ahead of the second 16-channel
       set of block 3, which then arrives at 16m + 134, after T_V.
     - high
     - A set of one or two channels waits until the engine has sent the last set of the block
       before its own.
     - plan-pair sweep (1,849 ordered pairs of 43 layouts, then ``make test-xfs-pairs`` with
       2,704 pairs, ``runs/xfs-schedule.md``), ``make test-xfs``
   * - 18
     - A plan that uses all 32 channels loads each output lane with exactly 32 values per frame,
       so a backlog left by the plan before it never drains (5 + 16 + 11, then seven of 3 and 11:
       16m + 130 at T_C = 45 against 16m + 124 from a cold start).
     - high
     - Row 17's fix removes the largest backlog, and the output latency went from 6 to 3 cycles
       and the edge filter from 6 to 5. The worst case measured after a plan change is
       T_C + 81 = 16m + 126, one cycle inside T_V. The bound is measured, not derived.
     - plan-pair sweep (``make test-xfs-pairs``) and ``make test-xfs-sweep``
       (``runs/xfs-schedule.md``); listed in the README as a measured margin
   * - 19
     - Eight two-channel sub-bands with every edge channel in the last eight beats of its lane.
       With the loader addressing the edge store one cycle before ``S + T_READY`` the first
       sub-band reads stale edges.
     - high
     - The loader addresses the edge store from ``S + T_READY``. The interior store, which
       holds only raw values, is addressed one cycle earlier.
     - late-edge channel order case (``runs/xfs-schedule.md``)
   * - 20
     - The front times its edge store by a typed-in filter latency. A filter one register shorter
       builds without a message and gives wrong values.
     - medium
     - The edge filter checks its latency against the figure its instance expects at elaboration.
     - elaboration check in ``xfc_edge``
   * - 21
     - The plan is taken at each block's first beat, so with T_C = 48 a plan change at a frame
       start reaches the odd block of a frame before the even one, and the two blocks of a frame
       use different plans.
     - medium
     - Both blocks of a frame take the plan of the even block.
     - ``make test-xfs`` (plan changes at frame starts with T_C of 0, 37 and 45)
   * - 22
     - The unit takes 43 EBRs and about 18,500 logic cells per band against the plan's 4 EBRs and
       4,500 LUTs. The image with both units (68 % of the logic cells) routes on two of four seeds
       only after many router settings were changed, and with one of them removed (48 %) it routed
       with the default ones.
     - high
     - Open. The fold, the list, the engine, the edge filter and the output queue were cut from
       23,818 cells (``runs/pnr-full-3.md``), and the block RAM outputs are registered inside the
       block RAM. The budget cannot hold the edge filter alone (4,100 cells). A unit of about half
       its present size needs a new design of the unit, reviewed before it is built. Two
       changes of the plan that took 310 and 894 cells out of the unit made the image route
       worse and were taken out again. ``EL`` at 3 signed digits per part meets 70 dB and took
       833 cells out of the image. With it and a wider router search box, the overuse fell to
       3,226 to 4,035 wires by iteration 200 and then levelled out. With no history cost in
       router2 it fell to 314 and held there. With free block RAM sites in two rows it fell about
       a fifth lower at the same iteration, and with a history weight of 0.01 seeds 1 and 3 routed
       and seeds 2 and 4 did not.
     - ``runs/ooc-xfs.md``, ``runs/pnr-full-6.md``, ``runs/pnr-full-7.md``,
       ``runs/pnr-full-8.md``, ``runs/pnr-full-9.md``, ``runs/pnr-full-10.md``

Review of the transform plan
----------------------------

The plan for a smaller transform unit (``doc/transform_plan.rst``) was reviewed
by a reviewer who had no part in it, who recomputed its per-block figures from
the generator's tables over all 19,237 partitions, synthesized parts of it and
ran two changed copies of the unit through the unit and pair tests. The plan's
conclusion, that a unit of about 9,000 logic cells cannot meet the
specification, held. Every row below is low, and the plan was corrected for
each.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 23
     - The worst folded-term counts mixed two rules. The A count left out one- and
       two-channel sub-bands (190 at 14 + 14 + 4) and the C count kept a one-channel set
       (183 at 13 + 13 + 5 + 1). With the engine's own rule the figures are 190 and 182.
     - low
     - The plan quotes 190 and 182, the sub-bands that the engine runs.
     - recount over every partition (not in CI)
   * - 24
     - The plan's total (16,700 cells, 11,770 flip-flops) started from ``124ffc6`` and booked
       the whole order change, whose list half was already merged (17,534 cells at
       ``6536835``).
     - low
     - Re-based on ``6536835``: about 16,300 cells and 11,360 flip-flops before the serial
       ranks.
     - ``make ooc-xfs`` of a unit built to the plan
   * - 25
     - The floor counted 2.2 logic cells per carry cell, the lowest ratio of any part. With each
       part's own ratio (2.32 for the engine, 2.77 for the output queue) it is about 9,700 cells,
       and every LUT RAM also takes a write slice that holds two LUT sites.
     - low
     - The floor is stated as about 9,700. It strengthens the conclusion.
     - ``runs/ooc-xfs.md`` part runs
   * - 26
     - The microcoded post-addition was priced with four-way selecting ports, which only the
       present product placement needs. A placement with each output's terms in separate
       product files fits every partition in 14 cycles on 16 own-file ports, 3,800 cells, not
       5,530, and the comparison mixed figures with and without LUTs.
     - low
     - Corrected. Like for like the microcoded engine still costs more (3,800 against 2,912
       cells without LUTs), so it is still not taken.
     - placement search over the generator's tables (not committed)
   * - 27
     - The block RAM tree table was rejected for want of a cycle, but its delivery at
       16m + 127 still meets the rule. The measured margin would fall to zero.
     - low
     - The reason is stated as the zero measured margin. With ``T_V = 144`` the change could
       be taken (latency about 4.29 us).
     - ``make test-xfs-pairs`` latest delivery
   * - 28
     - Zero-channel history reads make one stray write permanent. A single write of channel 2
       on lane 0 leaves a word that no reset clears, and every later edge on the other lane is
       wrong until the device is configured again.
     - low
     - Zeros are written into both zero-channel words of every bank while the unit is in reset,
       when the write port is idle (16 cycles).
     - a reset test with one planted wrong-lane write (to be written with the change)

Review of the transform area plan
---------------------------------

The plan of ``doc/transform_area.rst`` changes the transform unit's
architecture, so it was reviewed by a reviewer who had no part in it and had the
requirements, the architecture plan and the area plan. The reviewer rebuilt
the derived filter's design file from the plan's table and reproduced every
analysis figure of step 1 with ``make analysis``, checked a sketch of the edge
filter without its ``O`` tree against the model's formula on 400,001 random
and extreme inputs in Verilator, and recounted the resource tables. The
sixteen-channel fold, the 16-bit emulation, the plan compiler, widest-first
loading and the delivery window were not checked.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 29
     - 11 + 3 + 3 + 3 + 3 + 3 + 3 + 3 with the 11 on channels 3 to 13 fills both lanes in all 16
       cycles with 16 edges, so every cycle holds one edge and one interior channel. The fold pair
       ``x[2]``, ``x[9]`` of the 11 is two interior channels on different lanes, which the plan's
       rule must read in one cycle. No 16-cycle schedule exists, and every full plan of eight
       sub-bands with an odd width of 5 or more fails the same way.
     - high
     - The fold holds the first value of a pair that crosses lanes and folds it a cycle later, or
       writes it into the second input register by position. The delivery window is derived again
       with that rule.
     - exhaustive check of the read schedule over every partition and placement, with this
       partition as a named case that must fail under the plan's first rule (to be written before
       the RTL of the step)
   * - 30
     - ``coefgen.py --requantize`` re-solves ``EL`` without the stop rows of the derived ``EO`` and
       keeps the stored ``EO``. The model would then run the one-channel filter on a stale table
       while the hardware computes ``2P - 2^17 X`` from the new ``EL``, and no check would fail.
     - medium
     - The derived solve is a mode of the generator, ``EO`` is written from ``EL`` or dropped, the
       model derives it from ``EL``, and ``xfc_edge`` checks the relation at elaboration.
     - ``make check-generated``, a planted stale ``EO`` that the elaboration check must stop,
       ``make analysis`` after every requantize
   * - 31
     - ``P`` already holds the rounding bias, so ``2P`` holds ``2^S_E``. A final adder that also
       loads the bias for a one-channel sub-band is one LSB off (199,832 of 400,001 outputs in a
       sketch).
     - low
     - The third operand is ``{~X_centre, BIAS}`` with no carry-in, and the ``2^S_E`` inside
       ``2P`` completes the negation.
     - ``make test-xfs`` against the model, with all-zero taps of a one-channel sub-band giving 0
   * - 32
     - The margin at ``k = 1`` depends on the tone grid: -71.28 dB at Δ/8, -71.15 dB at Δ/64 and
       -70.88 dB in floating point at Δ/512. The gain is 0.5 to 0.8 dB, not 0.9, and the 16-bit
       margin is likely smaller than stated.
     - low
     - Margins of later steps are stated from ``make analysis ANALYSIS_STEP=1``.
     - ``make analysis ANALYSIS_STEP=1`` for step 1 and for the 16-bit model
   * - 33
     - With ``T_V = 160`` a 16-block reassembly history needs nothing delivered before
       ``16m + 51``, and the plan's own figures give the first set at ``16m + 48`` at ``T_C = 0``.
     - medium
     - The unit holds every set until its block is due by a compare against its grid, which does
       not lengthen the latest delivery at ``T_C = 45``. Built with step 3, the bound is
       ``16m + 63`` (``T_V_EARLIEST``), because the oldest block a frame reads is ``2f - 7``, not
       ``2f - 6``, and the hold is needed already for ``T_C`` below 7.
     - ``make test-xfs`` at ``T_C = 0`` with the earliest bound at ``16m + 63``,
       ``make test-xfs-hold-planted``, ``make test-reasm-early-planted``
   * - 34
     - The latency from pin to pin was given as 4.29 us, and 993 samples with the capture and
       serializer delays seemed to give about 4.28 us.
     - low
     - 4.29 us was right. The output stage is 7 samples (29.2 ns), not 12.5 ns, so the latency
       is 4.29 to 4.30 us (``doc/specification.rst``, latency).
     - none needed

Review of widest-first loading
------------------------------

Step 5 of the transform area plan (sub-bands widest first, two engine input
registers in place of the staging store, three loader cursors, ``ENGINE_OFFSET``
8) was reviewed from ``doc/transform.rst`` and ``doc/transform_area.rst`` alone,
with a cycle model of the stated rules.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 35
     - The issue cycle was stated two ways (``S + 37 + B_i`` in the text, ``S + 36`` to
       ``S + 51`` in the cycle table). Read as the table, 16 + 16 loads three values of the
       second sub-band into the first. Read as the text, 11 + 11 + 7 + 3 would lose its
       three-channel sub-band if the sequencer held one entry.
     - high
     - The RTL issues at ``S + 37 + B_i`` and keeps the issue and the next entry in separate
       registers, so neither case fails. The documents now state one issue cycle and the entry
       reads, and the loader check takes its offsets from the unit's package.
     - ``make test-xfs-pairs`` with 11 + 11 + 7 + 3 to 16 + 16, 11 + 9 + 3 + 3 + 3 + 3 to
       14 + 4 + 4 + 4 + 3 + 3 and the other partitions without slack (289 pairs); a copy with
       ``ENGINE_OFFSET`` 7 stops on the second pair
   * - 36
     - In 16 + 6 + 5 + 5 to 13 + 13 + 1 x 6 the sixth one-channel set is picked at ``S + 50``
       and is in the queue only from ``S + 55``, later than the stated release at ``S + 53``.
     - low
     - No data is wrong. The documents give the release as the later of ``S + 53`` and the pick
       plus 7, and the pair is in the delivery measurement.
     - ``make test-xfs-pairs``
   * - 37
     - The latest delivery of 16 + 11 + 5 was given as about ``S + 84``, above the stated worst
       case over all pairs, ``S + 83``, while its own path adds to ``S + 79``.
     - low
     - One measured figure per case: ``S + 80`` for 16 + 11 + 5, ``S + 79`` for 16 + 16, and
       ``S + 83`` (``16m + 129``) after a plan change.
     - ``make test-xfs-pairs``
   * - 38
     - The plan's first set at about ``S + 47`` after step 6 cannot hold, because the head
       cursor's window has no spare cycle and edges done by ``S + 40`` push the engine start
       about 8 cycles later.
     - medium
     - The claim is removed. Step 6, if built, is budgeted with the loader window, and its first
       delivery is not derived.
     - not covered, step 6 is not built
   * - 39
     - For ``T_C`` of 32 or more a frame could take the new plan a frame early if the plan in use
       changed at cycle 0 of the frame grid.
     - open question
     - The plan stage changes the unit's plan at the end of cycle 28 of frame
       ``F - L_LINK``, so both blocks of a frame take their own plan for ``T_C`` from 29 to 60.
     - ``make test-xfs-frames`` for every ``T_C`` from 32 to 45, which fails with the plan
       changed at cycle 0

Review of the capture decision
------------------------------

The capture unit's changed rules (an exact fill check, three far readings taking a running band
down, and a decided tie two eighths from the stored phase) were reviewed from
``doc/capture.rst`` with the requirements and the plan. Phases are in eighths of a core period.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 40
     - A release on a border two eighths from the stored phase (readings 1 and 2 above it) left the
       stored phase there, and tracking counted only steady readings one eighth away. About 1 ns of
       drift then read three eighths off, took the band down and regrouped it by a sample.
     - medium
     - At every release the stored phase moves to the eighth of the kept edge, the nearer eighth of
       a border pair, and tracking counts readings one or two eighths to a side. The review's rule
       of the upper eighth was tried and walks the delay by a sample when a clock returns half an
       ADC period away and comes back.
     - ``make test-io-border`` (both directions, fails on the unit before the mend), ``make
       test-io`` step case
   * - 41
     - A board reset followed by a host write of the same target would reload the stored phase
       and lose the drift tracked before it.
     - medium
     - The targets and the stored phase have no reset, and only a changed target reloads the
       stored phase. The design already did this, and the documents now say so.
     - ``make test-reset-drift`` (drift of two eighths, board reset, same target), and the third
       copy of ``make test-relock-planted``, which reloads at every reset and fails it
   * - 42
     - At the edge of the tie band a reading of 2 alone decides differently from 1 and 2, so two
       returns 20 ps apart can end a sample apart.
     - low
     - Not mended. ``doc/capture.rst`` states it as a limit of the tie rule, and the claim that a
       reading error of one step never changes the decision is gone.
     - not covered
   * - 43
     - Drift during a loss that ends exactly two eighths off is resolved towards the target even
       when the clock moved the other way, which moves the samples by one place.
     - low
     - Not mended, stated as a limit of the tie rule.
     - not covered
   * - 44
     - The plan did not say what a target write does to the wrap count, and did not budget the far
       rule against the first word after a lost edge clock cycle.
     - low
     - A target load clears the wrap count. The band falls 6 to 7 cycles after the first word clock
       edge after the gap, and that word reaches the core 10.5 cycles less the phase later, so 3 to
       4 cycles are left, one less per wrap of upward drift.
     - ``make test-io-gap``; the budget was measured once with a probe that is not kept (6.22
       against 10.22 cycles)
