ADC capture
===========

Each ADC sends its samples on seven LVDS pairs and a 240 MHz clock pair. The capture unit
(``rtl/io/adc_capture.sv``) deserializes the pairs on the ADC's own edge clock, aligns the
lanes, and moves the samples into the 120 MHz core clock through an elastic buffer. It hands
the core two samples per cycle on the frame grid, with a delay from the pins that does not
change across resets, clock losses and relocks. There is one unit per band, and the two units
share nothing but the core clock and the phase clocks, so a fault in one band leaves the other
untouched.

Pin format
----------

We assume the following format at the ADC pins. A sample of 14 bits lasts one period of the
240 MHz ADC clock (4.17 ns). Pair ``d`` (``d = 0..6``) carries bit ``2d + 1`` of the sample while
the clock is high and bit ``2d`` while it is low, so the rising clock edge starts a sample and
each pair runs at 480 Mb/s. The clock is edge aligned with the data at the ADC. The lane skew
on the board and inside the FPGA is taken out by training, so the clock may also be centre
aligned.

Deserialization
---------------

The clock pair enters on the PCLK input of its bank and drives an ECLKSYNCB, which gives the
edge clock of that bank (``adcN_eclk``), and a CLKDIVF, which divides it by two into the word
clock (``adcN_word_clk``). Each data pair passes a DELAYF and an IDDRX2F. The IDDRX2F takes one
bit on each edge of the edge clock and delivers four bits per word clock cycle, oldest first,
which is two samples. ADC 1 enters its ECLKSYNCB through the left edge clock bridge (see
``doc/clocks_resets.rst``).

Edge clock start-up
~~~~~~~~~~~~~~~~~~~

The IDDRX2F hands its four bits over on the word clock edge, so the word clock must count from
an edge of the edge clock that the gearing also counts from. A CLKDIVF that is already out of
reset when its input starts, or when its input comes back after a pause, and a CLKDIVF reset
released while its input runs, come up out of step with the gearing. Before every slip
decision the capture unit therefore restarts the edge clock and its divider in this order
(``gearing_start.sv``, run on the core clock because the word clock stops):

=====  =============================================  ===========
Step   Action                                         Core cycles
=====  =============================================  ===========
1      ECLKSYNCB ``STOP`` high, the edge clock stops  8
2      CLKDIVF ``RST`` high                           8
3      CLKDIVF ``RST`` low, the clock still stopped   8
4      ``STOP`` low, edge and word clocks restart     8
5      the lanes leave reset after the slip decision  at least 300
=====  =============================================  ===========

The lanes (and with them the IDDRX2F ``RST``) are held in reset from the clock loss or core
reset until the slip decision has been taken, so they leave reset with both clocks running in
step. The sequence runs at the first lock, after every clock loss, core reset and board reset,
and after a fault. A slip with ALIGNWD holds the divider for one edge clock period, which keeps
its edges on edge clock edges, so no restart is needed around it. The link outputs take the
same sequence after every PLL A lock (see ``doc/clocks_resets.rst``).

The edge clocks, their ECLKSYNCB and the CLKDIVF are described in the Lattice technical note
*ECP5 and ECP5-5G High-Speed I/O Interface*, section 3.1 (Edge Clocks). We could not read the
note's own statement of the start-up sequence, so the order above was not checked against it,
and the 8 cycles per step (67 ns, 16 edge clock periods) are our own assumed figure.

The primitive models in ``sim/ecp5/`` make the sequence necessary in simulation:

==========  ====================================================================================
Model       Behaviour
==========  ====================================================================================
ECLKSYNCB   ``STOP`` takes effect on a falling input edge. After ``STOP`` falls, the clock
            restarts one or two input periods later, drawn at random, so both word clock phases
            are seen after a restart.
CLKDIVF     in step only when it left reset while its input was stopped and the input then
            started. Out of step it toggles on the falling input edge, half an edge clock period
            off. ALIGNWD slips it by one input period and keeps it in step. The output starts
            low and changes only on input edges. The random phase after power-up swallows the
            first toggle or not.
IDDRX2F     passes its bits only when it left reset with the word clock already running in step
            (every word clock edge on an edge clock rising edge) and has stayed in step without a
            pause since. Otherwise it gives the inverted bits.
ODDRX2F     the same rule as the IDDRX2F, for the words it sends.
==========  ====================================================================================

Without the sequence the test pattern arrives inverted, training never locks and the unit
test fails (``make test-io-planted``, below).

Lane alignment
~~~~~~~~~~~~~~

The lane logic keeps the last two words of every lane. A per-lane shift of 0 to 3 bits picks
four consecutive bits out of those eight, so that the first bit of the picked group is the odd
bit of a sample. The first sample in time becomes lane 0 of the word.

Test pattern
------------

Training needs the ADC to send a user pattern that alternates between two samples,
``0x2AAA`` and ``0x0000``. Every pair then carries the repeating sequence 1, 0, 0, 0, which
has a transition in every word and a single one bit whose position gives the word alignment.
The host switches the ADC to this pattern before it starts training and back to normal data
after ``capture_locked`` is set.

Training
--------

Training starts on a rising edge of ``capture_train`` for the ADC, or at once if the band has
never been trained and the bit is already set when the lanes leave reset. A rising edge while
the lanes are held in reset is dropped. The lane logic
sweeps the DELAYF of one lane at a time over all 128 taps. At each tap it waits 8 words and
then checks 16 words. A tap passes when every word of the lane equals the previous one and
holds exactly one set bit. The centre of the widest run of passing taps is the lane's delay.
A lane whose widest run is shorter than 8 taps fails training.

The pattern repeats every two samples, one word, so the eye that lane 0 takes decides which of
the two pattern samples starts a word, and with it the band's delay to a sample. The delay line
spans more than one bit, and at some board phases two eyes of lane 0 are about equally wide,
so a second training could take the other one and move the band by a sample. When a trained
band is trained again, lane 0 therefore takes the passing run that holds its stored delay, and
the widest run only when no run holds it.

With every delay at its centre, the position of the set bit in lane 0 gives a base shift of 1
or 2 bits that puts the one bit at an even position. Every other lane gets the base shift plus
its offset to lane 0, which must be -1, 0 or +1 bits. A larger offset fails training. The
delays and shifts are stored outside the word clock reset and are reloaded at every release,
so a relock needs no host action. A full training run takes about 24,000 word clock cycles
(0.2 ms).

========================  =========================================================
Training result           Meaning
========================  =========================================================
``capture_locked`` set    the band is trained, running and aligned to the frame grid
alarm bit of the ADC set  training failed, the band is muted, or its phase readings
                          gave no decision (see below)
========================  =========================================================

Word clock phase
----------------

The word clock can start in either of two phases, one edge clock period apart, and the two
phases group the samples into words differently. The choice must be the same after every
lock, or the delay moves by one sample. We therefore measure the phase of the word clock
against the core clock to an eighth of a period and compare it with a stored phase.

A toggle flop on the word clock is sampled on both edges of four clocks: the core clock and
three PLL A outputs at nominally 45, 90 and 135 degrees after it (``phase_detect.sv``). For
each clock, one bit says whether the toggle changed between its rising and its falling edge.
These bits are static while the phase is, and together they form a Johnson code.

==========================  =========================================
Bits (135, 90, 45, core)    Phase reading, eighths of a core period
==========================  =========================================
0001                        0
0011                        1
0111                        2
1111                        3
1110                        4
1100                        5
1000                        6
0000                        7
==========================  =========================================

A phase on the border between two readings makes one bit flicker, so the reading flickers
between neighbours and never jumps further. Other codes are invalid.

Slip decision
~~~~~~~~~~~~~

The host writes a calibrated target phase for each ADC before the first lock (the phase that
``phase`` shows on a reference board, or on this board at installation). The stored phase is
loaded from the target only when the host writes a target that differs from the one last
loaded, and the load sets its wrap count (see `Drift tracking`_) to 0, so the stored phase is
then exactly the written one. A write of the same value changes nothing. The stored phase, its
wrap count and the target register have no reset and keep their values through core and board
resets, so drift followed before a reset still counts after it. From configuration the target
is 3 and the stored phase 0, and the first core clock edge loads the target. After the word
clock appears, the lanes are held in reset, and the unit reads the phase for windows of 64 core
cycles. A reading is near when it lies within one eighth of the stored phase and far when it
lies three to five eighths away.

The two groupings put the word clock edge four eighths apart, and the unit keeps the grouping
whose edge lies nearer the stored phase. A window with one reading places the edge inside that
eighth, and a window that alternates between two neighbouring readings places it on their
border. Counted in eighths above the stored phase (modulo 8), the windows are decided as
follows:

=================================================  ======================
Readings of a window                               Decision
=================================================  ======================
one of 7, 0 and 1, or two neighbours among them    release the lanes
1 and 2, or 6 and 7                                release the lanes
one of 3, 4 and 5, or two neighbours among them    slip
2 and 3, or 5 and 6                                slip
2 alone, or 6 alone                                tie, see below
an invalid code, or any other set of readings      repeat the window
=================================================  ======================

A slip moves the word clock by four eighths with ALIGNWD, and the phase is measured again. A
decision slips at most once, and a new target starts a new decision (see below). After 16 windows without a decision the band goes to fault, keeps
its lanes in reset for 2^20 core cycles (8.7 ms) and then starts again from the edge clock
restart. A clock that runs cleanly gives a decision at every phase, so only invalid codes,
readings that jump, or a reading that is not near after the slip lead to a fault.

A window that reads exactly two eighths above or exactly two below the stored phase leaves both
groupings equally near. A clock comes back like this when it has moved by half an ADC clock
period while it was away, for example from a divider of a clock at twice its rate that
restarts on the other edge, or from drift during the loss. The unit then moves the stored
phase two eighths towards the calibrated target phase, counting its wraps, or two eighths up
when the stored phase equals the target, and takes the grouping whose edge lies there. The
delay from the pins changes by 2.08 ns (a quarter of a core period), shorter when the stored
phase moves up and longer when it moves down. A clock moved forward by half an ADC clock period
cannot be told from one moved back by as much, because the two differ by a whole period. If it
moved the way the stored phase moves, every sample keeps its cycle on the frame grid, and
otherwise every sample moves by one place. A rule with a fixed direction would move the delay
by another 2.08 ns at every change of edge of a clock that comes back on either edge of its
divider at random, without bound. With the target as the reference, such a clock without drift
keeps the stored phase between one eighth below and two eighths above the target.

When a window releases the lanes, the stored phase moves to the eighth in which the kept word
edge lies, counting its wraps. A single reading gives that eighth, which is the tie's move for
a reading two eighths away. Two readings put the edge on their border, and the stored phase
takes the one of the two eighths nearer to it, so the pairs 7 and 0, and 0 and 1 leave it where
it is, 1 and 2 move it up one eighth, and 6 and 7 move it down one eighth. The edge then lies
in the stored eighth or on one of its borders, a quarter period or more from the core edge that
samples the buffer's write pointer, and drift tracking starts from there. The move itself does
not change the delay from the pins. The restart offset and the sampling edge follow the stored
phase, and every stored phase gives the same read pointer for an edge between two eighths
below it and three eighths above it, which holds for the old and the new stored phase alike.
Taking the upper eighth of a pair instead would leave the stored phase half an eighth above
the edge, and a clock that comes back half an ADC clock period away and then returns to its
first phase would come back one sample later, and one more at every such pair of returns.

The tie rule has two known limits. A clock whose edge lies near two eighths above the stored
phase can give a window of 1 and 2, which releases, or of 2 alone, which ties and may slip the
other way (and likewise two eighths below), so the same clock can come back with delays one
sample (4.17 ns) apart. A clock that drifted by about two eighths during a loss reads as a tie,
which is decided towards the target even when the clock moved the other way, and every sample
then moves by one place.

The same decision is taken at the first lock, after a clock loss, after a core reset and
after a board reset.

A new target can arrive at any time, for example when the host calibrates at installation
and writes the phase it has just read, which may be after the first window has slipped. A new
target that arrives while the lanes are held for the decision (in the settling wait or in a
window) loads the stored phase and starts the decision again with the settling wait. It has
its 16 windows again and may slip once more, because a slip taken against the old stored phase
may have put the word clock edge four eighths from the new one. A running band goes down when
a new target arrives and takes a new decision against it, as after a clock loss. A running
band must not go on with a new stored phase two eighths from its edge, because the far rule
would then miss a lost edge clock cycle. A new target that arrives after the release and
before the band runs waits until the lanes are ready, so that a training in progress is not
cut, and then takes the band down in the same way before it starts. While the lanes stay
unready (a training that failed), the target waits with them. In the clock restart and in
fault a new target is loaded at once and used by the next decision.

Drift tracking
~~~~~~~~~~~~~~

While the band runs, readings that stay one or two eighths above the stored phase (1, 2, or
the two alternating) for 4096 consecutive cycles move the stored phase up one eighth, and
readings that stay one or two eighths below it move it down one eighth. The stored phase
also counts how often it has wrapped past a full period. The count enters the buffer depth at
the next restart, so a board whose phase drifts across the core clock edge keeps its delay.

Elastic buffer
--------------

The buffer (``elastic_buffer.sv``) holds 16 words of two samples in distributed RAM. The word
clock side writes one word per cycle at a binary pointer and publishes the pointer in Gray
code. The core side samples the Gray pointer twice on its rising edge, or once on its falling
edge and then on its rising edge, whichever edge is at least a quarter period away from the
word clock edge of the stored phase (falling for stored phases 6, 7, 0 and 1).

The buffer restarts once per lock. In core cycle 28 of a frame, the read pointer is set to the
sampled write pointer plus an offset that depends only on the stored phase:

``offset = wraps - (1 if phase is 0 or 1) - 6`` (modulo 16)

The first word comes out of the sample register in cycle 0 of the next frame, which is also
the first cycle with ``band_valid`` set. The fill, the sampled write pointer less the read
pointer, is then ``1 - offset`` (modulo 16), and it must keep that value in every cycle while
the band runs. When drift tracking moves the stored phase between 1 and 2, the pointer is taken
on the other core edge and the sampled pointer steps by one word. The offset steps with it, so
the expected fill follows and the read pointer does not move. No other change of the fill is
accepted. A word clock cycle that is lost or gained moves every later word by one address and
the fill by one word, and the band is taken down two cycles after the sampled pointer shows
it. It then rejoins as after a clock loss.

Delay from the pins
-------------------

We define ``D_CAP`` as the time from the rising ADC clock edge at the pins that starts sample
``x[64F + 2t]`` to the core clock edge that starts cycle ``t`` of frame ``F`` on the units'
grid, the cycle in which the sample is on lane 0 of ``band_sample``. With the behavioural
primitive models it is 15.5 core cycles less the word clock phase, the time by which a word
clock edge follows a core clock edge (0 to 8 eighths, which the phase reading gives to an
eighth), and one sample more or not, depending on which of its two eyes lane 0 took at its
first training (see `Training`_). Because the buffer depth follows the stored phase, a board
that reads 7 with a stored phase of 0 counts its phase as one eighth below zero, and one that
reads 0 with a stored phase of 7 as one eighth above a full period. ``D_CAP`` thus lies between
14.5 and 16.0 core cycles (121 to 133 ns) when the calibrated phase is the board's own reading,
and between 14.375 and 16.125 core cycles (119.8 to 134.4 ns) when it is one eighth away
across that border, a case that no testbench runs. Whatever the target, the decision keeps the
grouping whose edge lies at most two eighths from it, so a target two eighths from the board's
reading gives 14.25 to 16.25 core cycles (118.8 to 135.4 ns). The target case below runs such
targets across the border and measures 14.31 cycles. Over the 16 board phases of ``tb/unit/io/phase_sweep.sh`` the unit
testbench measures 14.52 to 15.99 cycles counted this way (it prints the delay to the following
edge, one cycle more), and the top-level testbench measures 15.00 cycles with the ADC clock
edge on the reference edge. For one board and one calibrated phase it is fixed: the testbench
checks that it does not move by more than 0.1 ns across clock losses, core resets, board resets
and 2.6 ns of drift. The delay on silicon is this figure plus the routed differences between
the data and clock paths, which training absorbs.

Clock loss and rejoin
---------------------

The word clock toggle is also a heartbeat. It is synchronized on both core edges, and at
least one of the two copies moves every cycle or every other cycle while the clock runs. Two
cycles without movement of either copy mean the clock is lost. The band is muted in the next
cycle, the lanes are held in reset, and the unit waits for 64 cycles of heartbeat, counted from
its entry into the down state, restarts the edge clock as above and then measures the phase
again. The count starts at every entry, so the restart never follows a loss that the fill
check saw a cycle before the heartbeat did. Samples in the buffer lag the write side by about
eight words, so no word written after the loss reaches the core before ``band_valid`` falls.

A gap of exactly one word clock cycle stops the heartbeat for one cycle only, which is not a
loss by the rule above. The buffer then misses a word, and the fill check takes the band down
before the first word written after the gap reaches the core. The band rejoins with its old
delay as after any other loss.

The band rejoins in cycle 0 of a frame with its stored delays, shifts and phase, without host
action, whatever phase its clock returns at. The other band is not touched at any point. A band
also leaves the running state when its reading is far from the stored phase for three cycles in
a row, when the host writes a new target (see `Slip decision`_), or when the lanes drop their
ready flag because the host started a new training run.

A gap of one edge clock period moves the word clock by half its period and regroups the words
by one sample. The fill need not change, so the far rule alone must take the band down before
the first regrouped word reaches ``band_sample``. We count in core cycles from the first word
clock edge after the gap, which writes the first word that can hold the new grouping:

============================  ===============  ==================================================
Event                         After the edge   Path
============================  ===============  ==================================================
first reading of new phase    2 to 3 cycles    the reading in cycle ``c`` comes from the word
                                               edges in ``c - 3`` to ``c - 2.1``, through the
                                               toggle sampled on both edges of four clocks, the
                                               change bit and two synchronizer flops
third far reading in a row    4 to 5 cycles    jump count
``band_valid`` low            6 to 7 cycles    the count of three seen, then the control register
first word after the gap out  10.5 - p cycles  the write pointer's three core registers, the
                                               buffer fill, the read and sample registers
============================  ===============  ==================================================

Here ``p`` is the word clock phase in core periods counted with the wrap count ``w`` (from
about ``w`` to ``w + 1``). The margin is thus 3 or 4 cycles with no wrap and one cycle less per
wrap of upward drift, and it is gone once the word clock has drifted three and a half core
periods above its calibrated phase. The rule also needs every reading of the new phase to be
far, which holds while the readings before the gap are 7, 0 or 1 or alternate between two of
them. A release leaves the edge there, and drift tracking keeps it there. The gap case of the
unit testbench has two gaps of one period on ADC 1 that only the far rule sees, and the band
is muted 73 and 68 ns after the gap's last rising clock edge.

Ports
-----

==================  =====  ======  ==================================================
Port                Dir    Width   Use
==================  =====  ======  ==================================================
core_clk, core_rst  in     1       core clock and core reset
phase45_clk         in     1       PLL A, 45 degrees after the core clock
phase90_clk         in     1       PLL A, 90 degrees
phase135_clk        in     1       PLL A, 135 degrees
word_clk, eclk      in     1       word clock and edge clock of the ADC
pad                 in     7       data pairs
grid                in     37      frame timer of the core
target_phase        in     3       calibrated phase in eighths, core domain
train               in     1       training request, level, core domain
eclk_stop           out    1       STOP of the ADC's ECLKSYNCB
divider_reset       out    1       RST of the ADC's CLKDIVF
slip                out    1       ALIGNWD of the ADC's CLKDIVF
band_valid          out    1       samples valid and on the grid
band_sample         out    2x14    lane 0 = x[64F + 2t], lane 1 = x[64F + 2t + 1]
alarm               out    1       fault, training error, or a trained band muted
phase               out    3       last valid phase reading, for calibration
status              out    4       ADC_STATE field of the ADC (``doc/interface.rst``)
==================  =====  ======  ==================================================

Verification
------------

``make test-io`` runs both capture units through the clock plan of ``das_top`` with the
primitive models (``tb/unit/io/tb_adc_capture.sv``): calibration, training, a clock loss of
each ADC, a reset of each ADC word clock domain alone in mid-traffic, core resets, a board
reset and 2.6 ns of drift, at two pairs of board phases. It checks every valid sample against
the ramp the ADC models send, that a band turns valid only in cycle 0, that the delay from the
pins moves by less than 0.1 ns, that every join followed an edge clock restart, and at every
tap step of training that the registered eye search flags equal the comparison they stand
for. In this run and in every case below, no edge clock restart may begin while its ADC clock
is lost, nor before the band has been down for 64 core cycles with the clock running, counted
again from the clock's return, and a band that lost its clock must not be valid again before
such a restart. The third pair of board phases (3.90 and 5.80 ns) is one where the retraining finds a
wider eye of lane 0 than the stored one. It also checks the ports of each word clock domain around its reset: a band is never
valid while its lanes are held, a training request raised during the reset is dropped, and
one that reaches the lanes in the first word clock cycle after the reset is taken in that
cycle, after which the band trains again and rejoins while the other band and the core run
on.

Two more cases of the same testbench follow in ``make test-io`` and run alone with ``make
test-io-gap`` (``tb/unit/io/gap_cases.sh``). In the gap case each ADC clock stops high after a
rising edge for one to five periods and then goes on on its old grid, once after an even and
once after an odd sample. Each gap must either leave every word on the delay it had, except the
words that hold the two samples before the gap, the gap itself and the first sample after it,
or count as a clock loss. A loss must mute the band before any word with another delay reaches
the core, set its alarm and the ADC_STATE muted bit, and bring the band back in cycle 0 of a
frame within 30 µs of the gap with the delay it had. In the step case each clock is lost for 10
µs and comes back two eighths of a core period (2.08 ns) from the stored phase, and after a
second loss at the phase it started from, once in each direction. ADC 1 starts one eighth from
its calibrated phase, so the release at its first lock has moved its stored phase to the
reading before the first step. The band must be valid again within 30 µs of the return, without
going to fault on the way. Its delay from the pins may then move by no more than the step,
which allows either of the two word groupings nearest to the old delay, and must be the old one
once the clock is back at its first phase. The 30 µs are the bound that the testbench sets for
every rejoin after a clock loss, well above the heartbeat wait, the edge clock restart and all
16 decision windows. In both cases the other band stays valid, without alarm and on its delay.

A third case, the border case, follows in both targets and runs alone with ``make
test-io-border``. It releases a band on a border that a window reads as 1 and 2 or as 6 and 7
above its stored phase and then lets the clock drift away from it. The targets are 5 for ADC 0
and 2 for ADC 1, and each stored phase starts at its target. ADC 0 sits on the border of
readings 4 and 5, and after a loss of 10 µs its clock comes back half an ADC clock period
later, on the border of 6 and 7, which the window reads as 1 and 2 above the stored phase. ADC
1 sits in the middle of reading 2 and comes back 1.5 eighths earlier, on the border of 0 and 1,
read as 6 and 7. The testbench adds a jitter of ±0.05 ns to the ADC clocks so that a window on
a border sees both readings, and it checks that the readings before the first loss and after
the return are those of the edge it placed. Each clock then drifts by 1.2 ns in 36 µs away from
the stored phase (ADC 0 later, ADC 1 earlier), is lost again for 10 µs at the drifted phase,
and both bands then go through a board reset. From the first word after the return to the end
of the run a band must keep the grouping of its samples, so its delay from the pins follows the
clock exactly, and it must not go down other than in the case's own loss and reset, neither by
the fill check nor by far readings.

A fourth case, the target case, follows in both targets and runs alone with ``make
test-io-target``. It writes new targets while a band decides its grouping, before it starts
and while it runs. Both ADCs sit in the middle of an eighth (1.563 and 5.573 ns), so their two
groupings read 1 and 5, and the testbench makes the first window of every decision slip. When
the word clock comes up from an edge clock restart on the grouping that would be kept, the
testbench stops the ADC clock for one period while the unit settles, which moves the word
clock by four eighths. The reading of the window before the slip is then written as the new
target: at the first lock against the
configured target 3, where that window is a tie, in the middle of the window after the slip
that follows a clock loss, in the last cycle of that window, and just after the slip that
follows a core reset. Four more writes fall between the release and the band start, two in the
first cycle after the release and two in the frame in which the buffer restarts (in cycles 28
and 31), with a target four eighths from the decision's or one eighth above it.

Each band then takes six writes while it runs, starting from a target equal to its reading.
Four of them are targets two eighths above or below the reading, each followed 40 cycles later
by a gap of one ADC clock period after an even or an odd sample, which regroups the words of a
band that is still running. The other two are targets equal to the reading. After every write
between the release and the band start, and after every write to a running band, the band must
not be valid from the next cycle until a new decision has released the lanes. After each write
the band must run on the grouping of its new target without fault, with ``ADC_STATE`` 2 and no
alarm, and every valid word must carry the delay from the pins that the board phase gives with
the grouping kept at the last release of the lanes (see `Delay from the pins`_). The word clock
phase in that delay counts the wraps of the stored phase, which the testbench follows from its
own writes. A target of 7 with a reading of 5 or 1 is a tie that moves the stored phase up
across the core clock edge, so the band then runs one core cycle earlier than without the wrap,
and a later target equal to the reading clears the wrap and moves the delay back by that cycle.
Which of its two eyes lane 0 took is not known ahead, so the first checked word fixes that
sample for the rest of the run.

Two more trials follow on each ADC. In the first, the band runs on the test pattern, its
training bit rises, and a target four eighths from the present one is written 100 µs into the
training, after the release and before the band starts. The band must be down with
``ADC_STATE`` 1 while its lanes sweep, and the training must run to its end (one training run,
every lane swept and the lanes running) before the lanes are held again. The band must then
take a new decision and run on the grouping of the new target, while the other band runs on
untouched. The pattern ends when the lanes are held, so every word of the new start is checked.
In the second, the first window of each band after a board reset slips, and the reading before
the slip is written as the new target in the window after it, as after the clock loss above.
The first core cycle after the board reset has stopped the core clock still shows the band's
last word, which the core does not take, so that one word is not checked.

The unit registers the last cycle of a window from the timer a cycle ahead, and a run-time check
in Verilator stops the simulation when that register and the timer disagree in a window.

``make test-io-planted`` builds copies with one fault each, and each must fail:

===================  ==================================================  ======================
Planted fault        Change                                              Caught by
===================  ==================================================  ======================
no-sequence-adc      ``gearing_start`` never stops the edge clock nor    capture test, no band
                     resets the divider                                  joins
no-sequence-link     the same, for the link edge clocks                  link serializer test,
                                                                         no word received
clock-unreset        the forwarded clock gearing never reset             link serializer test
eye-search-flag      the registered compare misses equal runs            the flag check
valid-in-reset       the band turns valid while the slip decision        the reset port check
                     waits
first-cycle-request  the lanes take their last-seen request as set in    the first cycle check
                     reset
widest-eye           a retraining takes the widest eye of lane 0         the delay check, at
                                                                         3.90 ns
restart-slip         a new target restarts the decision but keeps the    the target case, fault
                     slip already taken                                  at the first lock
heartbeat-wait       the heartbeat count runs on across the entry into   the restart check, with
                     the down state                                      the clock stopped
window-end           the registered window end one cycle early           the window end check
===================  ==================================================  ======================

Size and timing
---------------

Out of context, one capture unit takes about 975 logic cells, 538 flip-flops and 7 distributed
RAM blocks, and meets 160 MHz on every clock on three seeds, with the core clock at 174 to
186 MHz (commands in ``runs/ooc-io.md``). Drift tracking takes its readings a cycle late, so
that the phase compare does not lie on the path into the stored phase. The eye search compares the run and best lengths a cycle ahead of each tap step,
which its schedule allows, because the lengths change only at a step. The LUT count is
above the 600 of the unit budget.

Open points
-----------

* The tap size of DELAYF in the models (25 ps) is an assumed figure.
* The 8 core cycles per step of the edge clock start-up are an assumed figure, and the order of
  the steps was not checked against the wording of the Lattice note. A slip with ALIGNWD is
  taken without a restart, which holds for the models but was not checked on a device.
* A retraining keeps the sample grouping only while the stored delay of lane 0 still lies in
  a passing run. If the eye has drifted so far that it does not, the widest run wins, as at the
  first training, and the band can move by a sample. A later host retraining after such a drift
  is not covered by a test.
* A band that lost its clock is flagged only by its alarm bit and by ``STATUS``. Its
  containers carry the muted band's output, and the control words have no flag for them
  (the fresh flag of a slot belongs to plan changes).
