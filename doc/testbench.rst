Top-level testbench
===================

The top-level testbench runs the real ``das_top`` with the behavioural models
of the ECP5 primitives in ``sim/ecp5/`` (PLL, edge clock buffers and dividers,
DELAYF, IDDRX2F and ODDRX2F) under Verilator 5 in timing mode. A C++ harness
(``tb/top/harness.cpp``) owns every pin. It steps the simulation from event to
event with a resolution of 1 ps, drives the reference, the ADC pairs, the PPS,
the board reset and the host QSPI, and receives the four link ports with a
model of the remote depacker. Every link frame is compared bit for bit with
the frame that the bit-exact model (``build/model/libdasmodel.a``) builds from
the same ADC samples. ``tb/top/tb_top.sv`` flattens the pins of ``das_top``
into vectors and adds the pull resistors of the board and our HyperRAM model
(``tb/models/hyperram_model.sv``) on the HyperRAM pins.

Clocks and pins
---------------

All times are integers in ps. The reference half period is 16,664 ps
(30.006 MHz instead of 30 MHz), so the 240 MHz bit time of the PLL model comes
out at exactly 2,083 ps and the ADC models, which run on the same grid, never
drift against the core by rounding. One core cycle is then 8,332 ps and one
frame 266,624 ps.

============  ==========================================================
Pin           Driven or received by the harness
============  ==========================================================
ref_clk       free-running reference, stopped for a core domain reset
rst_n         low for the first 2 µs and for a board reset
adcN_clk      240 MHz ADC clock with its own phase, drift and outages
adcN_d        7 data pairs per ADC, format below
pps           pulses of 1 µs, see `PPS`_
qspi_*        host master of ``doc/interface.rst``, lines pulled up
linkN_*       remote depacker of port N
alarm         ADC alarms checked against clock loss, timing alarm logged
hr_*          the HyperRAM model, whose violations the harness counts; the
              bus is also checked to be idle between transactions
============  ==========================================================

Six internal signals of ``das_top`` are brought out of ``tb_top`` as probes:
the core reset root, the host bus's copy of the core reset, the end of the core
clock alignment (``core_ready``), the frame timer's start of frame 0, the band
valid flags and the ADC phase readings. The band valid and frame start probes
tell the harness which ADC samples a band muted (see `Clock loss and
relock`_), ``core_ready`` is used to place a register access in the first core
cycle after a reset, and the two reset probes tell which reads of a reset must
return zero (see `Resets`_). No other check depends on a probe.

CS# starts low and rises 100 ns after power-up. The clear of the QSPI shift
logic is level sensitive in the device, but in a two-state simulation it needs
that edge, or the first transfer would start from random register contents.

ADC model
---------

Each converter sends one 14-bit two's complement sample per 240 MHz clock
period on 7 pairs, in the pin format of ``doc/capture.rst``: pair ``d``
carries sample bit ``2d + 1`` while the clock is high and bit ``2d`` while it
is low, and the rising edge starts a sample. Data edges sit on the clock edge
of the same bit (``adc B data PS`` moves them), shifted by a per-lane skew. The clock phase can wander
as a triangle of a given amplitude and period, and the clock can stop and
return with a phase step.

While the host trains the lanes, both converters send the test pattern
``0x2AAA``, ``0x0000`` on alternate samples, so that each lane carries exactly
one 1 in the four bits of a word clock, which is what the lane training looks
for. A corrupted lane is replaced by random bits until the first training has
failed.

The band signal is a sum of components evaluated per sample index: tones, and
band-limited noise carriers built as combs of one tone per 50 kHz with random
phases across their width. A dither of ±2 LSB is always added, so the sample
sequence has no short period and the search for ``x[0]`` below has one answer.
Every sample is rounded and must stay within 14 bits, and any clipped sample
fails the run.

Clock loss and relock
---------------------

A band whose clock stops is muted by the capture unit, and the channelizer takes every sample
delivered with band valid low as zero. The harness records each change of band valid after an
alignment as a core cycle counted from frame 0, cycle 0, and feeds the model zero for
``x[2c]`` and ``x[2c + 1]`` of every cycle ``c`` in which the band was muted. The lost band is
then compared exactly, through the loss, the mute and the return, against the same ``s0`` as
before, so a band that comes back one sample early or late fails. A fall of band valid is
accepted only within 1 µs of a stop of that band's clock (or in a reset or realignment),
because otherwise a design that muted at random would make its own expected frames.

A scenario sets the board phase of each ADC. With the target phase 3 that the host programme
writes, the harness' ADC models read 2 from a board phase of about 2,100 ps, 3 from about
3,140 ps and 4 from about 4,150 ps, modulo the 4,166 ps ADC clock period, up to about 1,060 ps.
The rest of the period reads 1 or 5, two eighths from the target, a tie that the capture unit
decides by moving its stored phase two eighths (``doc/capture.rst``, slip decision). The
unit testbench covers the tie (``make test-io-gap``), and the relock sweep
(``make test-relock``, ``tests/cases/top/relock/``, written by ``tools/relock_cases.py``) runs
ten board phases across the allowed three eighths, four of them on the two inner borders with
drift across the border and two with a step of 150 ps at the return, with each ADC losing its
clock in turn. ``make test-relock-planted`` runs the CI case on two copies of the capture
unit: one that keeps a band valid after its clock stops fails the muted slot comparison, and
one that starts a band in cycle 16 fails the rejoin check. A third copy, which reloads the stored
phase from the target at every core reset, runs board_reset_drift and fails the capture delay
check, because band 0 comes back one sample early.

Mapping pin samples to the model
--------------------------------

The model is fed ``x[64F .. 64F + 63]`` for each frame ``F`` after an
alignment. Pin sample ``s0 + n`` of a band is ``x[n]``. ``doc/capture.rst``
gives ``D_CAP`` only as a range of 1.5 core cycles (three samples), so after
each alignment the harness finds ``s0`` per band. It runs the model from each
candidate offset over the first ten frames that carry data (frames ``N_FILL``
to ``N_FILL + 9``) and keeps the first candidate that matches every slot of
that band. The previous offset is tried first, then every pin sample from 64
after the start of link frame 0 back to 1,200 before it. When no candidate
matches every slot, the best one that matches at least three quarters is kept
and the calibration fails, so a fault in a few slots is still reported slot by
slot. The latency from the ADC pin of ``x[0]`` to the pin start of link frame
0 must then be the same at every later alignment.

With ``s0`` known, the harness measures ``D_CAP`` as the time from the rising
ADC clock edge of ``x[0]`` to the core clock edge that starts cycle 0 of frame
0 (seen through a probe of the frame timer). A drifting ADC clock moves the
pin edge of ``x[0]`` and ``D_CAP`` with it, so ``D_CAP`` plus the drift of
that edge must not move by more than 0.1 ns between alignments. The measured
values lie between 14.9 and 15.3 core cycles over the ADC phases that lock
with a target phase of 3 in ``CAPTURE_PHASE``, inside the range of
``doc/capture.rst``.

Host programme
--------------

The band plan is loaded through the register bus, not through a
testbench-only path. After the board reset the host polls ``ID`` until it reads
``0x5D450200``, writes ``PPS_OFFSET`` and the ``PLAN`` register of every
enabled context, starts lane training on both ADCs through ``CONTROL``, polls
``ADC_STATE`` until both ADCs are locked, then ends the training, turns the test
pattern off, reads the registers back and clears ``ALARM``. The read-back covers
``PLAN``, ``CONTROL`` (zero after the training), ``CAPTURE_PHASE`` after its two
targets are written with 3, their value after configuration, an address outside
the map after a write to it, and ``PPS_OFFSET``. After a board or core reset the
registers are zero, so the host writes the plan again and requests a
realignment.

The plan is committed once the frames of a checked alignment run, because the
switch frame counts link frames. Every commit is a write of ``PLAN_COMMIT``
followed by reads of ``PLAN_STATUS`` until the state leaves ``build``. The
harness predicts the outcome from its own record of the hub: ``dropped`` when
the core was in reset at the hand-over (read once the core runs again, since
reads in a reset return zero), ``busy`` while an accepted switch has
not reached its frame, ``invalid`` with the reason of the model's plan check,
and otherwise ``pending`` with the next version and a switch frame ``F`` that
is a multiple of 16 and lies 5 or 6 superframes after the superframe of the
commit. The build takes at most 13 frames (the specification, Building the
maps), so the framers are armed within two superframe boundaries of the
commit. Received frames are held while a commit
is unresolved and compared once the model has taken the plan with its ``F``,
because the model must know the plan before it builds the first frame that
announces it. Each plan register is written only when its value changes, so a
plan takes a few transfers.

At ``F + 24`` the host reads ``PLAN_STATUS`` again and expects ``idle`` with
the new active version. After the first switch of an alignment it also reads
``MAP`` of every port that carries a container and compares valid bit, context
and new-container bit with the model's map.

When ``ADC_STATE`` does not show both ADCs locked within 400 µs, the host starts
training again, three times at most, and the run fails after that. In a
scenario with a corrupted lane the first training must not lock, and the lane
is cleaned before the second. A training run of ``rtl/io/adc_lanes.sv`` takes
about 210 µs of simulated time, which is most of a short scenario.

PPS
---

The first PPS edge follows the end of the host programme. It is placed a
quarter of a core cycle after a rising edge of the reference, as the board's
PPS is disciplined with the reference, so its phase to the core clock is the
same in every run and frame 0 must appear a fixed number of core cycles after
it. Later pulses follow at a period given in frames (64 frames when the scenario
gives none), with a jitter of whole core cycles per pulse, optional missing
pulses, a ``PPS_OFFSET`` write before a given pulse and a realign request
before a given pulse. In a ``random-start`` scenario the first pulse waits for
the next multiple of 100 µs, so that both runs see the same ADC samples.

The normal build keeps the second of 120,000,000 core cycles, so every pulse
after an alignment falls outside the ±2 cycle window and raises the PPS window
alarm, and only the free-running frame grid is checked. ``make test-second``
builds the testbench again with a second of 4,096 core cycles (128 frames,
``PPS_SECOND`` of ``das_top``) and runs the scenarios of
``tests/cases/top/second/``, whose ``pps second 4096`` line states that build.
After every pulse the host reads STATUS, ALARM and CLOCK_STATUS and clears the
two PPS bits of ALARM. The expected values come from the pulse times: the window
bit follows every pulse more than 2 cycles off and every pulse left out, until
the next good pulse, and the missing bit follows every stretch of 1.25 seconds
without an edge. Alarm pin 2 must agree with the ALARM value read. A scenario
with ``pps second`` on the normal build fails these checks.

Remote depacker
---------------

Each port is received in two layers. The receiver samples the four pairs half
a bit time after every edge of the forwarded clock, puts the bits in word
order (pair 0 is bit ``15 - 4b`` at bit time ``b``) and hunts the frame sync
``101101`` at every bit time. Lock needs two frames 512 bits apart with
consecutive frame numbers. Every frame it receives is compared with the model,
and every message on the pins must pass its CRC with zero reserved words. The
receiver knows only the 8 frame number bits of control word 0, and the harness
gives it the full number from the pin time of the frame.

Behind the receiver sits the remote depacker of the plan switch
(the specification, Remote depacker). It gets each frame as the
scenario lines corrupt it, counts frames itself once locked, keeps two map
buffers tagged with versions, the version in use, a scheduled switch and a
horizon of ``R`` superframes, and acts on the events of the specification's
table: a valid active map is stored and used, a valid next map is stored and
scheduled, a failed message takes one from the horizon, and at zero both maps
are forgotten. Two frames without sync lose the lock, a frame number out of
count mutes its frame and two in a row relock, a control word 0 with another
version mutes its frame, and a message that contradicts what it holds makes it
forget everything and start over, which the testbench counts as a failure. It
plays a frame only when a recent valid message names the version in use, it
holds that map and control word 0 shows that version. A container marked in the
new-container mask stays muted in the first ``N_FRESH`` frames of its map. Slot
``s`` of a container of width ``k`` starting at slot ``s0`` in link frame
``F`` is sample ``k(F - L_LINK) + s - s0``. When the receiver loses sync or the
forwarded clock, the remote restarts in sequence with the frames it was given.

Checks
------

==================  ====================================================================
Check               Passes when
==================  ====================================================================
link frame          all 32 words of every frame of every port after the alignment equal
                    the model's ``LinkFrame`` of the same frame number, including the
                    fill frames, the control words of every plan switch, the zeros of
                    every new container and the frames of a band whose clock was lost,
                    with the samples that band muted taken as zero
frame timing        link frame ``F`` starts on the pins exactly ``F`` x 266,624 ps after
                    frame 0, and its number agrees with its time
pps timing          frame 0 starts the same time after the aligning PPS edge at every
                    alignment, plus the change of ``PPS_OFFSET`` in core cycles, and
                    the whole cycles equal the scenario's ``expect pps`` value when given
pin latency         the ADC pin to link pin latency of each band is the same at every
                    alignment, which makes the sub-band latency identical to the cycle
capture delay       ``D_CAP`` plus the drift of the ADC clock edge of ``x[0]`` is the
                    same at every alignment to 0.1 ns
reset phase         the phase reading of an ADC just before a board or core reset equals
                    the scenario's ``expect phase`` value, when given
latency bound       from the ADC pin of ``x[64f]`` to the pin start of link frame
                    ``f + L_LINK`` is under 10 µs. The group delay of the filters comes
                    on top and is the model's figure.
sample latency      every container sample that the depacker cuts out equals the model's
                    ``y[n]`` of its context, where ``n`` follows from the link frame number
                    and the slot, so the frame carrying sample ``n`` is
                    ``floor(n/k) + L_LINK`` for every context
continuity          frame numbers and the samples of every container follow without a gap,
                    also across every plan switch. A gap is allowed only where the remote
                    muted, and a new container starts its count after its mute
multicast           every port carrying one sub-band sends the same sample values
remote map          every frame the remote plays uses the model's map of that frame,
                    version and new-container mask included
remote play         once the remote of a port has played, it mutes no frame until the next
                    reset or realignment, in scenarios without corrupted frames
remote              the remote never receives a message that contradicts what it holds
plan status         every commit ends as predicted (pending with a valid ``F``, busy,
                    invalid with the reason of the model's check, or dropped), and
                    ``PLAN_STATUS`` is idle with the new version after each switch
map register        ``MAP`` reads the model's map after the first switch of an alignment
sync gap            after a core reset each port sends no frame sync for ``N_GAP`` frames
replay lines        every line of the scenario's plan lines is reached in time and holds
                    in every frame it names (see `Plan lines`_)
message channel     every message on the pins has a good CRC
frame sync          no loss of frame sync outside a reset or realignment
link clock          forwarded clock edges exactly one bit time apart while running
link timing         no data edge closer than 400 ps to a sampling instant
alarm               the alarm of an ADC rises during each loss of its clock and is low in
                    every checked frame while its band runs, once the host has cleared the
                    alarm that the loss latched
band valid          a band is muted only within 1 µs of a stop of its clock
lost band slots     every slot of a lost band, from the stop until ``N_FILL + 4`` frames
                    after its return, equals the model's output of the muted input
rejoined band       every slot of that band in the 16 frames after that equals the model
slots               with the same ``x[0]`` as before the loss
rejoin              a band whose clock was lost comes back in cycle 0 of a frame, with no
                    host write since the stop
register read-back  the plan registers read back the plan in force after the commit, and
                    the other registers of the host programme read their known bits
training            both ADCs lock on a clean pattern and not on a corrupted lane
host reset          a write cut by CS# one nibble early has no effect, and the next
                    transfer works
reset reads         with ``reads`` or ``commit``, every ID read handed over in a core reset
                    that stops the core clock returns zero, and every read outside it the
                    ID (see `Resets`_)
idle pins           between HyperRAM transactions CK is low, and DQ and RWDS are released
                    from 1 ns (the model's tOZ) after CS# rises, and CS# is never low for
                    more than 4 us
hyperram protocol   the HyperRAM model reports no protocol or timing violation
capture             the capture programme ends, CAPTURE_LENGTH reads back, the capture ends
                    by its length with state ``done`` and no error, CAPTURE_COUNT is the
                    length and CAPTURE_FRAME is the frame that the start rule gives. A
                    capture ended by a switch ends with state ``done`` and error ``no
                    container``, and CAPTURE_COUNT is ``k`` times the frames from
                    CAPTURE_FRAME to the switch frame ``F``
capture samples     sample ``i`` read through READ_DATA equals sample ``i`` of the container
                    from CAPTURE_FRAME on as the remote depacker cuts it out, I and Q
                    sign-extended, for every sample of the capture, and a capture ended by
                    a switch holds no sample of frame ``F`` or later
capture read-back   the ready bit rises after READ_ADDRESS, and read too early is clear
                    after the last READ_DATA
capture reject      the rejected start gives its error with state ``idle``, sets ALARM bit
                    6, which a write of 1 clears, and leaves CAPTURE_COUNT, CAPTURE_FRAME
                    and the first eight samples of the record as they were
monitor status      MONITOR_CONTROL reads back, its write falls far enough inside a period
                    to tell which period follows, and MONITOR_STATUS counts a period
monitor power       all 64 POWER registers equal the model's channel sums of the counted
                    period through the monitor reference computation, bit for bit
monitor level       a tone at the centre of channel ``c`` reads its level in ``c`` within
                    0.04 dB, a tone on a seam its level plus 6.4 dB in both channels within
                    0.09 dB (channels 1 to 30)
random start        in a ``random-start`` scenario two runs from different random
                    power-up states (Verilator ``--x-initial unique``) give the same
                    trace of the link, QSPI and HyperRAM pins from link frame 0 of the
                    first alignment up to the first reset. This is the two-state
                    substitute for the check that no output is unknown. The alarms are
                    left out, because the ADC dividers start in a random phase and the
                    slip that corrects it moves the alarm edges.
system registers    ``registers`` scenarios: every system register reads its known value
                    through the pins (masked to the bits the build knows), read-only
                    registers ignore writes, and ADC_STATE, STATUS, ALARM and the alarm
                    pins show an ADC whose clock is lost. The PLL lock bits of ALARM are
                    set after a core reset from a stopped reference and clear after the
                    power-up and a board reset, and a write clears them
pps alarm           STATUS, ALARM, CLOCK_STATUS and alarm pin 2 after every pulse of a
                    short-second scenario
adc state           while the host polls ADC_STATE for the lock, every ADC is seen in
                    state 1 (training), and an ADC with a corrupted lane in state 3
coverage            every port with containers has carried the requested number of
                    checked frames, and container samples were extracted
stimulus            no ADC sample clipped
==================  ====================================================================

Scenarios
---------

Scenario files are plain text in ``tests/cases/top/short/`` (CI),
``tests/cases/top/long/`` and ``tests/cases/top/second/`` (short-second build). Each line is a keyword and its values, and ``#``
starts a comment. A file that does not parse, or whose plan breaks the band
plan rules, fails.

===============================  ===========================================================
Keyword                          Meaning
===============================  ===========================================================
``frames N``                     checked link frames after the first frame with data of the
                                 last alignment (after the fill, or after the mute of the
                                 first switch)
``seed N``                       stimulus seed
``subband B S C0 K``             sub-band S of band B on channels C0 to C0 + K - 1
``container P B S``              a container of sub-band S of band B in port P, placed by the
                                 allocator
``plan NAME FIELD ...``          a plan for the plan lines, one ``C:FIRST:WIDTH:PORTS`` field
                                 per context as in the protocol scenarios
``at FRAME COMMAND ...``         a plan line, see `Plan lines`_
``tone B MHZ DB``                tone at a frequency and a level in dBFS
``seam B C DB [KHZ]``            tone on the seam at C x 3.75 MHz, optionally offset
``carrier B MHZ WIDTH DB``       noise carrier, centre, width and total level
``adc B phase PS``               ADC clock phase
``adc B data PS``                data edges after the clock edge of the same bit
``adc B skew LANE PS``           lane skew
``adc B drift PS US``            triangular phase wander, amplitude and period
``adc B ramp PS FRAME N``        phase moved by PS evenly over N frames from a frame of the first
                                 alignment, then kept
``adc B loss FRAME N [PS]``      clock stops at a frame for N frames, returns with a step
``adc B corrupt LANE``           lane corrupted during the first training
``pps offset N``                 ``PPS_OFFSET`` in core cycles
``pps period N pulses M``        M pulses N frames apart
``pps jitter J...``              jitter in core cycles per pulse, repeated
``pps missing I``                pulse I left out
``pps rewrite I N``              ``PPS_OFFSET`` written with N before pulse I
``pps realign I``                realign request before pulse I
``pps second N``                 the build's second is N core cycles; PPS alarms are checked
``registers``                    check every system register, and ADC_STATE in clock losses
``reset D FRAME N [access]``     reset of domain D (``board``, ``core``, ``adc0``, ``adc1``,
                                 ``host``) at a frame for N core cycles, optionally with a
                                 read in the first core cycle after it
``reset D FRAME N reads``        board or core reset with ID read through it (`Resets`_)
``reset D FRAME N commit``       board or core reset with a PLAN_COMMIT in it (`Resets`_)
``host delay US``                the host waits before it programmes again after a reset
``random-start``                 run twice from different random power-up states
``snapshot P B S N``              capture ``N`` samples of sub-band S of band B in port P
``snapshot P B S switch``        a capture of length 0 after the first switch, ended by the
                                 switch of the next commit line
``snapshot P B S reject E``      a start in port P that must be rejected with error E
``monitor P``                    band monitor period of ``2^P`` blocks
``expect failure``               the run must fail (planted fault)
``expect pps N``                 whole core cycles from the PPS edge to frame 0
``expect phase B R``             ADC B reads phase R just before each board or core reset
``tamper F W B``                 flip bit B of word W of the model's frame F of port 0
===============================  ===========================================================

Plan lines
----------

The sub-band and container lines give the plan that the harness commits after
the first alignment, and plan lines name it ``initial``. Later plans are
defined with ``plan`` and changed with ``at`` lines, whose commands are those
of the protocol scenarios (the specification, Test scenarios):
``write``, ``commit``, ``clear``, ``status``, ``corrupt-cw0``, ``corrupt-cw1``,
``drop``, ``reset``, ``expect``, ``map``, ``fresh`` and ``exact``. A frame
``n`` is link frame ``N_FILL + n`` of the alignment, ``F`` is the switch frame
of the last accepted commit, read from ``PLAN_STATUS``, and ``R`` is the first
frame after the last reset. Lines are taken in order, and a line whose time
has passed when it is reached fails. Host lines go into the host queue at their
time. The corrupt, drop and remote reset lines act on the frames that the
remote depacker receives, never on the frames compared with the model.

A protocol scenario (``tests/cases/protocol/*.txt``) is replayed the same way
as a scenario of plan lines only, with two tones and a carrier per band and no
plan before its lines. Any line that the harness cannot perform fails the
scenario. A ``reset core`` line stops the reference for one frame, and its
``R`` counts from the core reset seen on the probe, so a line before ``R``
falls inside the reset. A host line at ``R + 0`` is handed over in its cycle
after the release, as in `Resets`_. A ``reset host`` line is a write cut by
CS#, and ``R`` follows the end of that transfer.

The lines that check frames are judged on every frame they name:

====================  ====================================================================
Line                  Holds when
====================  ====================================================================
``expect ... play``   the remote plays the map of exactly the plan's contexts of that port,
                      with their widths
``expect ... mute``   the remote plays no container
``map``               the model's map and the map the remote plays in the first frame
                      hold exactly these start slots. The allocator's placement is thereby
                      checked against the file, and the design's against the model.
``fresh``             the slots of the container carry zeros on the pins and the remote
                      gives no sample of it
``exact``             the remote plays the container and every sample equals the model's
====================  ====================================================================

A line that names more frames than the run delivered fails, and so does a
corrupt or drop line that met no frame.

Snapshot and band monitor
-------------------------

The host programmes of both units run through the QSPI registers after the last
plan switch of the scenario, once its new containers have left their mute.

In a ``snapshot`` scenario the host writes CAPTURE_LENGTH and the start, polls
CAPTURE_STATUS every 2 µs until the capture is done, reads CAPTURE_COUNT and
CAPTURE_FRAME, writes READ_ADDRESS 0, polls the ready bit and reads every
sample through READ_DATA, one transfer each. The harness predicts CAPTURE_FRAME
from the hand-over of the start. The request is valid at the unit's port in
the cycle after the fourth core edge after the hand-over (the specification,
host bus turnaround), or a cycle later, and the start rule (Snapshot capture,
Capture) gives link frame ``F + 2`` or ``F + 3`` from that cycle. The record is compared
with the samples that the remote depacker cuts out of the same container, so
the capture is checked against the link as a remote sees it, independently of
the model. The rejected start comes after the read-back, so that it can be
seen to leave the count, the frame and the record alone.

The unit does not start a capture on a container marked new, and a new
container keeps its mark for its first ``N_FRESH`` frames, so the snapshot
scenario commits a second plan that changes another sub-band and captures after
its switch.

With ``switch`` the host starts a capture of length 0 once the containers of
the first switch have left their mute, and a later commit line changes the
captured sub-band in the same port. The host reads CAPTURE_STATUS once after
the start and polls it again only from two frames after the new switch frame
``F``, because its polling would otherwise hold back the commit. The record is
read back up to CAPTURE_COUNT, at most 4,096 samples, and compared with the
samples that the remote depacker cut out of the old container before ``F``. The memory model reads an unwritten word as ``0xDEAD`` XOR its
address, so a record that was not written cannot match the link.

Our reference is 30.006 MHz (see `Clocks and pins`_), so PLL B gives CK at
100.02 MHz, a period of 9,998 ps. The HyperRAM model is built with its tCK limit
at 9,998 ps to match; on the board the reference is 30 MHz and CK 100 MHz.

In a ``monitor`` scenario the host writes MONITOR_CONTROL with the enable bit
and ``P`` into the middle of a period, polls MONITOR_STATUS until a period is
counted, then reads the 64 POWER registers and MONITOR_STATUS again, and reads
again if the count moved. The write applies from the channel value at the
monitor's input in the cycle in which the request is at its port, so the
first period after it is known from the hand-over, and the count read gives the
period that the POWER registers hold. The harness sums ``re^2 + im^2`` of the
model's channel values ``X_m[c]`` for every block, lane 0 of even blocks and lane
1 of odd blocks as the monitor takes them, and puts the sums through the
reference computation of the model (``monitor_power``). Tones are checked
against the scale of the band monitor (Band monitor, Scale): a centre tone reads its level, and a
seam tone reads its level plus ``H`` at the seam (+6.4 dB, Filter design,
Analysis prototype H) in both channels. The limits are the 0.04 dB of the scale for
the conversion, and for a seam tone 0.05 dB more for the rounding of ``H`` in
its table. The runs of ``band_monitor`` on ``e364378`` and ``9992b4a`` read -12.016, -29.984
and -6.000 dB for the centre tones and 6.359 dB above the tone level for both
seam tones. ``make test-tb-planted-units`` on ``52c932a`` caught all seven
planted faults in 19 minutes.

Resets
------

A core domain reset is made the way it happens on the board: the reference
stops for the given time, PLL A loses lock, and the core restarts while the
ADC clocks keep running. A reset of ADC n is a stop of its clock. A host reset
is the CS# clear of the QSPI shift logic, tested with a write cut one nibble
before its hand-over, followed by a read. Each reset counts its frame from the
alignment that followed the previous one. The design has no stalls: every
unit runs on the fixed frame schedule, so there is no back-pressure to
exercise.

With ``reads`` or ``commit`` the host works on the bus while the reset stops the
core clock, at 50 MHz with CS# high for 40 ns between transfers. In a board
reset the host first reads CAPTURE_PHASE, so the last value read is not zero,
and ``rst_n`` falls as that read ends. With ``reads`` the host reads ID from
100 ns later until a read handed over after the reset returns ``0x5D450200``.
With ``commit`` it writes PLAN_COMMIT 100 ns after the fall, ``rst_n`` rises N
core cycles after the fall, and the host polls ID from then on. In a core
reset the PLL A model loses lock when the reference returns, so the core reset
begins then. With ``reads`` the host polls ID from the stop of the reference,
and with ``commit`` it writes PLAN_COMMIT as soon as the probe shows the reset
root asserted and polls ID behind it. After a commit the host reads
PLAN_STATUS, which must show state ``idle`` and error ``dropped``, and clears
the error. The check ``reset reads`` judges every ID read by its hand-over
edge: a read handed over after the root rose and more than 3.5 core cycles
before the host bus's copy of the reset falls must return zero, a read handed
over after that fall or fetched before the root rose must return the ID, and
the few reads in between may return either.

With ``access`` after a board or core reset, and once after power-up, a read
of ``ID`` is started before the reset ends and SCK stops before its hand-over
edge. ``core_ready`` rises on the 90 degree PLL clock, a quarter cycle after a
core edge, and the reset synchronizer releases the core at the second core
edge after the next one. The harness places the hand-over edge half a cycle
before that next core edge, so the synchronized request toggle changes in the
first core cycle without reset, and checks that the release came at the
predicted edge. The read must return ``0x5D450200``. Before such a reset the
request toggle is left at 1 with a write of ``0x0ABC`` to ``PPS_OFFSET`` as
the held request, and a read of ``PPS_OFFSET`` after the reset must give 0,
so a receiver that replayed the held request would be seen.

=========================  ======================================================================
Short scenario             Content
=========================  ======================================================================
even_k_port                port 0 full of even-k containers (4, 6, 2, 4) from both bands, seam
                           tones, two random starts
odd_k                      k = 1, 3 and 13 beside 16, two sub-bands multicast to a second port
partition_11_11_10         11 + 11 + 10 on band 0 and 13 + 6 + 5 on band 1, carriers and seams
partition_7x4_16           7 + 7 + 7 + 7 + 4 on band 0 and 16 + 12 on band 1
pps_free_run               PPS jitter of ±1 cycle, a missing pulse, an offset write, a realign
one_band_ports             ports fed from one band each, ADC 1 clock lost and back
resets                     host CS# cut, board reset in mid-traffic with a read in the first
                           cycle, and a host that programmes the plan only after the frames
                           have been aligned again
core_reset                 reference stopped twice, core domain reset alone, the second time
                           with a read in the first cycle
board_reset_reads          a CAPTURE_PHASE read, then a board reset of 300 cycles with ID read
                           every 480 ns from 100 ns after its start until the core answers
board_reset_commit         a board reset of 107 cycles with PLAN_COMMIT written 100 ns after
                           its start, then ID polled until the core answers and PLAN_STATUS
                           read (``dropped``)
pll_loss_traffic           reference stopped twice: ID polled through the first PLL A loss,
                           and PLAN_COMMIT at the start of the second, ID polled behind it and
                           PLAN_STATUS read (``dropped``)
board_reset_drift          both ADCs drift by 1,850 ps from the middle of reading 3, ADC 0 down
                           to reading 1 and ADC 1 up to reading 5, so drift tracking moves both
                           stored phases two eighths, then a board reset after which the host
                           writes the same target phases. Both bands must keep their grouping
                           (capture delay)
adc_training               lane skew, a corrupted lane in the first training, drifting phase
adc_relock                 ADC 0 on the border of readings 3 and 4 with drift across it loses
                           its clock in frame 50, band 1 drifts too and shares every port
system_registers           every system register through the pins, FRAME against the frame at
                           the units, then ADC_STATE, STATUS, ALARM and the alarm pins while
                           ADC 0 has no clock
tamper_expected            one wrong expected bit, must fail
snapshot                   a capture of 400 samples of a six-channel container in port 0, read
                           back whole, and a ten-channel start rejected with ``too wide``
snapshot_switch            a capture of length 0 of a six-channel container in port 0 ended by
                           a switch that narrows its sub-band to five channels in the same
                           port, read back whole
band_monitor               centre tones in channels 5 and 24 of band 0 and 2 of band 1, seam
                           tones between channels 11 and 12 and 17 and 18, periods of 2^9 blocks
plan_changes               both bands, multicast: a sub-band added beside a strong carrier, one
                           widened and one removed, then a live container moved within its port
                           by a defragment and an unchanged sub-band sent to a further port
plan_defragment            a full port defragmented twice with a live sub-band moving in it, a
                           plan written and committed during a pending switch (``busy``), a
                           plan that does not fit (``invalid``, reason 4), the version wrapping
                           from 3 to 0, and a changed container in the last slots of a port
=========================  ======================================================================

The long scenarios (``sweep`` and ``noise_wide``) run 1,000 to 1,500 frames
with tones across every channel and seam, wide carriers in all ports, drift
and PPS pulses. ``partition_13_13_6`` and ``partition_16_16`` carry the other
band's worst partitions, which do not fit in the ports together with those of
the short partition scenarios. ``plan_messages`` corrupts and drops map messages
around two switches: three lost next-map messages are ridden through, a lost
sync or a wrong version in control word 0 mutes its frame, two lost syncs lose
the lock until the next whole message, and a remote that misses every
announcement mutes from ``F`` until the active map arrives. ``make test-long``
also replays every protocol scenario.

Running
-------

=========================  ================================================================
Target                     What it runs
=========================  ================================================================
``make test-tb-self``      the testbench's own models against each other, without the design
``make test-short``        the self-test and every short scenario, for CI
``make test-clock-stop``   board_reset_reads, board_reset_commit and pll_loss_traffic alone
``make test-snapshot-      snapshot_switch alone
switch``
``make test-long``         the self-test, the short and the long scenarios and every protocol
                           scenario
``make test-tb-planted``   a copy of the design with one slot bit flipped in the framer,
                           which must fail
``test-tb-planted-plan``   the faults of ``tb/top/planted_plan.tsv`` in copies of the
                           allocator, the framer and the reassembly unit, one build each,
                           each of which must fail the check that its row names: a switch
                           frame two superframes late (plan status), the new-container bit
                           lost from ``MAP`` (map register), a mute one frame short (replay
                           fresh), no keep pass (remote map), a superframe count one too
                           high in the next-map message (remote) and the reassembly's
                           sub-band table taken with its slot map (link frame, in
                           plan_defragment). ``TB_PLANTS`` selects rows by name
``test-tb-planted-units``  the faults of ``tb/top/planted_units.tsv`` in copies of the
                           snapshot unit, the HyperRAM controller and PHY and the band
                           monitor, each of which must fail every check its row names: one
                           captured sample with a flipped bit (capture samples), CAPTURE_FRAME
                           one frame late (capture, capture samples), a ten-channel start
                           accepted (capture reject), a reserved latency code in CR0
                           (hyperram protocol), DQ held driven after a write (idle pins),
                           the power offset 200 units of ``L_FS`` off (monitor power, monitor
                           level) and bit 31 of MONITOR_STATUS never cleared (monitor status)
``make test-reset-drift``  board_reset_drift alone
``make test-relock``       the relock sweep of ten board phases, outside CI (about a minute)
``make test-relock-         three copies of the capture unit with planted faults, each of
planted``                  which must fail its check: two on the CI relock case, and one
                           that reloads the stored phase from the target at every core reset
                           on board_reset_drift (capture delay)
=========================  ================================================================

Each scenario runs in its own process, three at a time, with its log in
``build/tb/short/`` or ``build/tb/long/``. A fresh build of the harness took
2 min 32 s on three cores and a short scenario 12 to 32 seconds, and the 16
short scenarios with the self-test took 1 min 35 s, so ``make test-short`` takes
about 4 minutes (on ``9992b4a``). The snapshot scenario takes 24 s, most of it
the 400 READ_DATA transfers, and the band monitor scenario 16 s. On ``b887787``,
with other work on the machine, board_reset_reads, board_reset_commit and
pll_loss_traffic took 17 to 27 s each, snapshot_switch 33 to 43 s (786
READ_DATA transfers), and the 20 short scenarios with the self-test 3 min, about
a minute more than the other 16 in the same conditions. ``make
test-long`` took about 2.5 minutes for the scenarios on the allocator RTL of
``a14a504``. A failing link frame
is listed word by word, pins against model, the first time it occurs. Each
kind of check prints its first five failures, and every one when
``TB_ALL_FAILURES`` is set in the environment. The run ends with a line
``N passed, N failed`` and exits non-zero on any failure, on a time-out, on a
scenario that cannot run, or when no scenario is given. A build that cannot
find the design or the model library fails the target.

The self-test checks the CRC against the standard check value, the message
layout under every single-bit error, the receiver and the remote depacker
behind a framer written in C++ from the link frame section (lock from any bit,
relock after a restart of the frame numbers, containers of k = 1 to 16, and
planted slot, message, sync and version faults), the ADC serializer into a
reference deserializer with its own lane training (skew up to 900 ps, a
corrupted lane, drift and clock loss), and that every scenario file parses and
is refused when broken. It also replays every protocol scenario and the plan
lines of every scenario against the bit-exact model as the hub, which builds a
plan in 8 frames, resets its core for one frame and aligns again 8 frames
later, with the remote depacker behind each port, so the files are known to
agree with the specification before the design runs them. Three faults planted
in its own remote must each fail the scenario written for it: a map chosen by
the control word 0 version alone (``cw0_version_corrupt``), no horizon
(``missed_announcement``) and the new-container mask ignored
(``commit_while_pending``).

Test plan
---------

=====================================  =================================  ==================
Design review row or requirement       Scenario                           State
=====================================  =================================  ==================
1, a port of even-k containers         even_k_port                        runnable
2, odd k                               odd_k                              runnable
3, worst partitions                    partition_11_11_10,                runnable
                                       partition_7x4_16,
                                       partition_13_13_6,
                                       partition_16_16
4, PPS jitter, missing PPS, offset     pps_free_run                       runnable, window
                                                                          not checked
5, moved containers at a switch        plan_changes, plan_defragment,     runnable
                                       switch_lead, defragment_full_port
6, reset with an access after it       resets, core_reset, every run      runnable
8, new sub-band beside a carrier       plan_changes (context 2 beside     runnable
                                       the carrier of context 1)
7, 12, 13, relock phase                adc_relock, relock sweep           runnable, the
                                       (``make test-relock``)             sweep outside CI
9, a port fed from one band            one_band_ports                     runnable
10, QSPI reset                         resets (CS# cut)                   runnable
11, lost next-map message              plan_messages,                     runnable
                                       missed_announcement
14, sender reset of a toggle           resets, and the unit tests         runnable
                                       ``test-host`` and ``test-io``
15, limiter budget                     none (resource count in            not a simulation
                                       ``runs/ooc-reasm.md``)             case
16, snapshot overflow                  snapshot (rejected wide start);    runnable at the top
                                       overflow in ``test-snapshot``      level in part
snapshot of a six-channel sub-band     snapshot                           runnable, 400
                                                                          samples
band monitor, channel power            band_monitor                       runnable
seam tones and 5 to 20 MHz carriers    every scenario, sweep, noise_wide  runnable
latency identical, under 10 µs         every scenario (pin latency,       runnable
                                       latency bound)
add, remove, widen, move, defragment   plan_changes, plan_defragment,     runnable
                                       plan_messages
one ADC lost, other band untouched     one_band_ports, adc_relock,        runnable
                                       relock sweep
rejoin without host action             one_band_ports, adc_relock,        runnable
                                       relock sweep
resets of each domain alone            resets, core_reset,                runnable
                                       one_band_ports (ADC 1)
no transfer taken by a core in reset   board_reset_reads,                 runnable
(reads zero, commit dropped)           board_reset_commit,
                                       pll_loss_traffic
capture ended by a changed sub-band    snapshot_switch                    runnable
drifting clocks                        adc_training, sweep                runnable
no unknown output after reset          even_k_port (random start)         runnable
=====================================  =================================  ==================
