Clocks and resets
=================

All clocks of the downlink image come from the 30 MHz board reference, except the two ADC
clocks, which the ADCs derive from the same reference, and the host's QSPI clock. The core and
the link words run on one 120 MHz core clock. This document lists every clock, every clock
crossing with its method and bound, and what a reset of each domain does when it happens alone.
The top level (``rtl/top/das_top.sv``) builds the clock tree, and the pins are in
``doc/pin_plan.rst``.

Clocks
------

==============  =====  ================================================  ===========================
Clock           MHz    Source                                            Drives
==============  =====  ================================================  ===========================
ref_clk         30     pin AD32, the PLL input of bank 3 (LRC PLL)       PLL A and PLL B, PLL lock
                                                                         alarms (primary clock)
link_eclk       240    PLL A CLKOP, ECLKSYNCB in bank 3                  ODDRX2F of ports 0 and 1,
                                                                         core divider
link bridged    240    PLL A CLKOP, ECLKBRIDGECS, ECLKSYNCB for bank 2   ODDRX2F of ports 2 and 3
core_clk        120    CLKDIVF of ``link_eclk``, primary clock           core, host bus, capture
                                                                         read side, link words
phase45_clk     120    PLL A CLKOS2                                      phase detectors
phase90_clk     120    PLL A CLKOS                                       phase detectors, core
                                                                         divider alignment
phase135_clk    120    PLL A CLKOS3                                      phase detectors
adc0_eclk       240    ADC 0 clock pair on PCLKT7_0, ECLKSYNCB bank 7    IDDRX2F of ADC 0
adc0_word_clk   120    CLKDIVF of ``adc0_eclk``                          ADC 0 lanes, buffer writes
adc1_eclk       240    ADC 1 clock pair on PCLKT6_0, left bridge,        IDDRX2F of ADC 1
                       ECLKSYNCB for bank 6
adc1_word_clk   120    CLKDIVF of ``adc1_eclk``                          ADC 1 lanes, buffer writes
hr_clk          100    PLL B CLKOP                                       HyperRAM side
hr_clk90        100    PLL B CLKOS, 90 degrees                           HyperRAM CK and CK#
hr_rwds         100    HyperRAM RWDS pin during reads, DELAYG of 2.5 ns  read capture flops
qspi_sck        50     host, pin in bank 4 through general routing       QSPI shift logic
==============  =====  ================================================  ===========================

Every clock has a FREQUENCY constraint in ``constr/das.lpf``, on its pin or on the net of the
same name in das_top.

PLL settings
~~~~~~~~~~~~

A VCO range of 400 to 800 MHz cannot give both 240 and 100 MHz from 30 MHz, so two PLLs are
used. Both feed back from CLKOP. Phases are set in VCO periods (CPHASE) and eighths of one
(FPHASE).

=====  ======  ========  =======================================================
PLL    VCO     Input     Outputs
=====  ======  ========  =======================================================
A      480     30 / 1    CLKOP 240 (div 2), CLKOS 120 at 90, CLKOS2 120 at 45,
                         CLKOS3 120 at 135 degrees (div 4; CPHASE 4, 3, 4 and
                         FPHASE 0, 4, 4)
B      600     30 / 3    CLKOP 100 (div 6), CLKOS 100 at 90 degrees (CPHASE 6,
                         FPHASE 4)
=====  ======  ========  =======================================================

PLL A sits at the lower right (EHXPLL_LR) on its own input pin. PLL B sits at the upper
right (EHXPLL_UR), near the HyperRAM, and takes the reference through general routing.

Edge clock placement
~~~~~~~~~~~~~~~~~~~~

The left side has one CLKDIVF per edge clock index, and both ADC banks would otherwise get
edge clock 0. ADC 1 therefore enters its ECLKSYNCB through the left ECLKBRIDGECS, which makes
nextpnr give it edge clock 1 of bank 6 and CLKDIV_L1. The bridge adds a few hundred
picoseconds to the ADC 1 clock path, which training absorbs like any other skew. On the right
side the bridge takes CLKOP ahead of the bank 3 ECLKSYNCB, because an ECLKSYNCB output has no
dedicated route into the bridge.

Gearing start-up
~~~~~~~~~~~~~~~~

Every CLKDIVF must count from the first edge of its edge clock, in step with the IDDRX2F or
ODDRX2F on that edge clock. ``gearing_start.sv`` stops the edge clock at its ECLKSYNCB, resets
the divider while the clock is stopped, releases it and restarts the clock, 8 cycles per step
(see ``doc/capture.rst``, edge clock start-up). The gearing blocks leave reset only after that.
For the link, the sequence runs on ``phase90_clk`` after every PLL A lock and stops both link
ECLKSYNCBs together (bank 3 and the bridged one of bank 2). The core clock alignment below
starts when it is done, and the data and forwarded clock ODDRX2F leave reset with the core.
Each capture unit runs its own sequence on the core clock before each slip decision.

Core clock phase
~~~~~~~~~~~~~~~~

The core divider can start in either phase of the link edge clock. That would move the core
clock by half a period against the phase clocks and against the reference between one
power-up and the next. ``core_clock_align.sv`` samples a core toggle on both edges of
``phase90_clk`` and slips the divider with ALIGNWD until the core edge leads ``phase90_clk``
by a quarter period. The core reset is held until this holds for 64 cycles, so the core clock
has one phase against the reference after every lock.

Crossings
---------

========================  =========================  =======================================  ===============================
From                      To                         Method                                   Bound
========================  =========================  =======================================  ===============================
ADC word clock            core                       samples: elastic buffer, 16 words of     depth fixed at restart, lag of
                                                     distributed RAM, Gray write pointer      about 8 words; a fill other
                                                     sampled on the core edge chosen by the   than the restart's value for
                                                     stored phase                             its sampling edge relocks the
                                                                                              band
ADC word clock            core                       ready, trained, training error: two-     quasi-static levels, 2 cycles
                                                     flop synchronizers
ADC word clock            core                       heartbeat toggle, two-flop               2 cycles; loss seen within 2
                                                     synchronizers on both core edges         cycles of no movement
ADC word clock            core, phase clocks         phase bits: toggle sampled on both       static levels, 2 cycles after
                                                     edges of each clock, the result goes     the phase settles
                                                     through two flops into the core
core                      ADC word clock             training request: level through two      taken on a rising edge; the
                                                     flops, last-seen loaded from it on       last-seen flop is loaded on
                                                     release                                  release, so no false edge
core                      ADC word clock             lane hold: reset asserted at once,       3 word clock cycles
                                                     released through three flops
core                      ADC CLKDIVF                slip: one core cycle on ALIGNWD, only    one slip per decision
                                                     while the lanes are held in reset
core                      ADC ECLKSYNCB, CLKDIVF     edge clock stop and divider reset,       8 core cycles per step, the
                                                     changed only while the word clock is     divider reset only while the
                                                     stopped or not yet restarted             edge clock is stopped
phase90_clk               link ECLKSYNCBs, CLKDIVF   the same sequence after each PLL A lock  8 cycles per step
core                      phase90_clk                core toggle sampled on both edges        static level, 2 cycles
phase90_clk               link CLKDIVF, core reset   align pulse on ALIGNWD, done flag        core reset released through
                                                     releases the core reset                  three flops
core                      link pins                  ODDRX2F with SCLK from the divider of    same divider on both banks;
                                                     the same edge clock                      bank 2 through the bridge
qspi_sck                  core                       request toggle with held operands,       see ``doc/interface.rst``
                                                     acknowledged by the done toggle
                                                     (qspi_slave to register_master)
qspi_sck                  core                       lost toggle, flipped for a commit that   flips again only once the echo
                                                     is not handed over: two flops            is back, and each flip is seen
                                                                                              in the reset it was made in
core                      qspi_sck                   lost echo, the core's copy of the lost   moves 3 or 4 core cycles after
                                                     toggle: two flops on SCK                 the lost toggle. A stale echo
                                                                                              only holds a flip back, and the
                                                                                              flip before it is still seen
core                      qspi_sck                   done toggle: two flops on SCK            moves at most 75 ns after a
                                                                                              hand-over, looked at 120 ns
                                                                                              or more after it
core                      qspi_sck                   read value register, loaded in the       stable at least 90 ns before
                                                     dummy cycles and held until the next     rising SCK edge 13 loads it,
                                                     read, taken only when the done toggle    and zero in reset
                                                     shows the read finished                  (``doc/specification.rst``)
PLL LOCK outputs          reference                  two-flop synchronizers (pll_monitor)     quasi-static levels, 2 cycles
core                      reference                  PLL alarm clear: toggle with held bits,  served 2 to 3 reference cycles
                                                     acknowledge toggle back                  after the toggle
reference                 core                       PLL locked, lost and alarm levels and    quasi-static levels, 2 cycles;
                                                     the acknowledge: two-flop synchronizers  cleared bits masked until one
                                                     (system_registers)                       cycle after the acknowledge
reference, core           alarm[2] pin               OR of a core and a reference flip-flop   static levels; the pin may
                                                                                              glitch only when both change
core                      hr_clk                     capture samples: dual-clock FIFO, 512    Gray pointers, two flops; fill
                                                     words in a block RAM                     seen late on each side
hr_clk                    core                       read-back samples with their address:    as above
                                                     dual-clock FIFO, 512 words
core                      hr_clk                     commands: toggle handshake with held     toggle and result read through
                                                     command (``doc/protocol.rst``)           two flops, result a cycle later
hr_clk                    core                       memory ready, whole bursts written       level, and a Gray count that   
                                                     (Gray count): two flops                  moves by one per burst
core, hr_clk              hr_clk, core               stretched resets for the FIFO clears:    16 cycles of stretch against a
                                                     two flops                                round trip of under 8
hr_clk                    hr_clk90                   CK enable: flop on the falling edge of   7.5 ns less the routed delay
                                                     ``hr_clk90``
hr_rwds                   hr_clk                     read words: eight-word distributed RAM,  words written 2 cycles or more
                                                     Gray pointer through two flops           before the pointer is seen
hr_clk                    hr_rwds                    read window: asynchronous clear of the   released three steps before the
                                                     RWDS flops                               first RWDS edge
pps pin                   core                       two-flop synchronizer and edge detect    see ``doc/interface.rst``
                                                     (das_core, and a second one for the
                                                     missing-PPS count in system_registers)
========================  =========================  =======================================  ===============================

The routed skew of the multi-bit crossings (the Gray pointers, the phase bits) is not
constrained by nextpnr. It must be read from the routed design and stay below a quarter of
the core period (2 ns), which is the margin the choice of sampling edge leaves.

Resets
------

The board reset pin ``rst_n`` resets both PLLs. Each clock domain then has its own reset
synchronizer, whose output is asserted at once, without a clock edge, and released on the
domain's own clock. Most flip-flops behind it reset synchronously, so they enter reset on the
next edges of their clock. The exceptions are the HyperRAM pins and read capture (see HyperRAM
below) and the QSPI shift logic, which CS# clears. A domain reset leaves the other domains
running.

A board reset stops the core clock in the same instant as it asserts the core reset root, and
so may a loss of PLL A. The core units then take their reset copies (see below) only when the
clock runs again after the relock, more than a thousand core cycles before the release, and
keep their last state until then. Nothing in them has to act in that time except the host unit,
whose SCK side runs on the host's clock. Its reset is therefore asserted with the root at once,
and its SCK side learns the state of the core only from the done toggle and the lost echo
(``doc/interface.rst``, reset behaviour).

=================  ===============================  ==============================================
Domain             Reset from                       What a reset of this domain alone does
=================  ===============================  ==============================================
board (all)        ``rst_n`` low                    Both PLLs relock. The core divider is aligned
                                                    again, the core reset is released, and both
                                                    bands relock with their stored training
                                                    results, stored phases and targets and
                                                    rejoin with the same delay. The frames
                                                    realign to the PPS.
core               ``rst_n``, PLL A unlock, core    The frame timer and the host bus restart.
                   divider not yet aligned          Both capture units hold their lanes in reset,
                                                    take the slip decision again, and rejoin in
                                                    cycle 0 of a frame with the same delay. The
                                                    stored phases and training results are kept.
                                                    The forwarded clocks stop low. While the link
                                                    edge clock is stopped the data pairs are
                                                    static at an undefined level, and while it
                                                    runs during the core reset they carry zero
                                                    words. A core reset always comes
                                                    with a PLL A relock, which restarts the link
                                                    edge clocks through the gearing start-up.
ADC n word clock   capture unit of ADC n: clock     Band n is muted. Its lanes reload the stored
                   loss, slip decision, fault       delays and shifts after the release, and the
                                                    band rejoins in cycle 0 of a frame. The other
                                                    band and the core are not touched. A training
                                                    request pending during the reset is dropped.
phase90            ``rst_n``, PLL A unlock          The link gearing start-up and then the core
                                                    divider alignment start again and hold the
                                                    core in reset until they are done.
HyperRAM           ``rst_n``, PLL B unlock          CS# rises at once and the drivers let go. A
                                                    running capture stops with error ``memory not
                                                    ready``, the core-side registers are kept, and
                                                    CAPTURE_COUNT keeps the whole bursts written.
                                                    RESET# stays high, so the array keeps them. The
                                                    controller waits 164 us and writes CR0 again.
QSPI shift logic   CS# high (qspi_slave)            See ``doc/interface.rst``.
reference          ``rst_n``                        The PLL lock alarms clear (pll_monitor). A PLL
                                                    that has not locked since does not count as
                                                    lost.
=================  ===============================  ==============================================

No port accepts data while the logic behind it is in reset: ``band_valid`` is low whenever a
capture unit is not running, and no link port sends a frame during a core reset.

Core reset tree
~~~~~~~~~~~~~~~

Every reset of the core clock is an ordinary synchronous reset on timed paths, apart from the
preset of the host unit's reset synchronizer. No reset is sent on a primary clock line. The
root is the last flip-flop of the core reset synchronizer in das_top (``core_reset``). It
drives the link serializer's gearing reset, the host unit's reset synchronizer and das_core,
which holds the frame timer and a tree of registered copies for its own units and for the
units of das_top (the system registers, both capture units and the snapshot unit take spare
copies of the common branch):

* stage 1, one copy per branch: each band (its channelizer, transform unit and band monitor),
  each port (its reassembly unit and framer) and the common logic (allocator, capture grid,
  spare copies);
* stage 2, one copy per unit, placed by the placer next to that unit.

Each copy is a ``copy_reg`` instance (``rtl/core/copy_reg.sv``). yosys merges inferred
flip-flops that have the same inputs, and read_slang flattens the design as it elaborates, so a
``keep_hierarchy`` attribute alone does not keep two copies apart. For synthesis ``copy_reg``
therefore instantiates one TRELLIS_FF per bit, which yosys never merges. A copy has no logic and
no reset of its own, and a reset copy starts asserted from configuration. The frame grid
follows the same two stages from the frame timer, so every unit decodes its own grid, and the
four framers' decodes and the two channelizers' phase counters are no longer one net each
across the die.

The datapath restart on a grid step (see the specification, pipeline schedule) is formed from
the timer's grid: a step flag registers whether the grid of a cycle follows on from the one
before, and ``rst | step`` is the input of the stage 1 copy of each band and port branch. Each
channelizer, transform unit and reassembly unit then takes a stage 2 copy of its branch.

==============================  =======  ======================================================
Copy (stage 2)                  Count    Loads in the netlist of ``make synth``
==============================  =======  ======================================================
channelizer restart             2        32 LSR pins each
transform unit restart          2        200 LSR pins, 4 LUT inputs
reassembly unit restart         4        31 LSR pins, 1 LUT input (plan latch enable)
framer reset                    4        272 LSR pins, 1 LUT input, 1 flip-flop data input
plan register reset             1        562 LSR pins
channelizer grid                2        8 bits kept, 10 LUT inputs
reassembly grid                 4        8 bits kept, 20 LUT inputs
framer grid                     4        37 bits, 221 to 253 LUT inputs
plan register grid              1        5 bits (the cycle)
capture grid                    1        37 bits, read by both capture units
reassembly input (in the unit)  4        192 bits, both transform streams less the valid bits
spare resets and grids          5 each   none until a unit is connected
==============================  =======  ======================================================

The figures are from ``make check-reset-tree`` on the netlist of commit ``1ef33d8``. Since then
the plan register has given way to the allocator and the plan stages, and the band monitors, the
allocator and the snapshot unit have copies of their own. The check lists every copy with its loads and fails if a unit's copy is missing or a LUT reads the
grid copies of two units (``make check-reset-tree-planted`` merges two copies and must fail).
The transform unit's LUT inputs are the history write enable of its front (one LUT for both
lanes), which must not write a value of a block cut by the reset, and three reset terms that
synthesis folded into the LUT of a flip-flop that also clears in normal operation (the
sequencer's issue flag and the walk of each output lane). The reassembly unit's is the enable of
its plan latch, which also loads during the reset. The framer's loads are the framer's own. Bits of a grid copy that a unit does not
read are removed by synthesis, and so are the spare copies while nothing reads them. The four
reassembly units take the same transform streams, so each registers them in a ``copy_reg`` of
its own, which synthesis would otherwise keep once for all four.

A unit added later takes a spare copy from das_core (``spare_rst`` and ``spare_grid``, one
element per unit). ``SPARE`` sets their number, and each one costs one flip-flop and the grid
bits its unit reads. The system registers, both capture units and the snapshot unit take
spare copies, and the allocator a copy of its own on the common branch. Only the link
serializer's gearing reset, the stage 1 copies and the host unit's reset synchronizer take the
root itself. That synchronizer has two flip-flops, preset by the root at once and released on
the second core edge after it, in the same cycle as the stage 2 copies.

Timing of the release
~~~~~~~~~~~~~~~~~~~~~

We count core cycles from the first cycle in which the root is low (cycle 0).

=========================================  ========  ==========================================
Item                                       Cycle     Note
=========================================  ========  ==========================================
frame timer counts                         0         its reset is the root
link serializer                            0         its reset is the root
stage 1 copies low                         1
units released (stage 2 copies low)        2         the first cycle a unit accepts a transfer,
                                                     the host unit and the allocator included
channelizer takes a sample                 2         ``band_valid`` is low until its capture
                                                     unit rejoins, thousands of cycles later
transform and reassembly take a stream     2         the first valid block follows the first
                                                     sample by ``T_C``
plan stages follow the allocator           2 to 3    the empty plan of the allocator's reset,
                                                     loaded one cycle after each stage's release
=========================================  ========  ==========================================

Units see the grid two cycles after the frame timer does, so a unit's reset and grid keep the
relation they had with the timer's reset and grid. At every unit, frame 0 therefore starts two
core cycles after the timer's frame 0, counted from the synchronized PPS edge. That delay is the
same at every alignment, so the latency from pin to pin (993 samples from the frame grid to the
link frame) and the pipeline schedule are unchanged. A grid step that the timer makes in cycle
``n`` shows at the units in cycle ``n + 2``, and they restart for one cycle in ``n + 3``.

Reset registers
~~~~~~~~~~~~~~~

A unit resets its control state only. Datapath registers take no reset, and the valid flag that
travels with them keeps a stale value from being used.

===================  ==============================================================================
Unit                 Registers reset
===================  ==============================================================================
channelizer          input valid, the release counters of the filter and of the output, the stale
                     tap flags, the output valid
transform unit       valid flags of the input, the loader tags, the fold, the engine stages and
                     its set, the output rows and lanes; block framing (``have_block``,
                     ``have_plan``); the sort's list select and writes; loader, sequencer and
                     engine start flags; the small-set queue pointers and flags; the output
                     queue pointers, counts, full flags and walk state; the front's queue
                     pointers; the loader's cursor, waiting-block and pending-group flags
reassembly unit      input valid, the live and half tags of the read pipeline, the slot valid; the
                     plan latch loads during the reset
allocator            state, error, versions, the plan registers and both banks; its plan switch
                     output is the empty plan with version 0 during the reset
plan stages          each stage's copy of the plan switch, to the empty plan (the reset keeps the
                     copies of the units apart in synthesis)
framer               control state and its copy of the plan switch; no frame sync for ``N_GAP``
                     frames after the release
frame timer          grid, alignment state, second counter, PPS window state
===================  ==============================================================================

HyperRAM
--------

The snapshot unit (``rtl/snapshot/``) runs its controller on ``hr_clk``, its CK outputs on
``hr_clk90`` and its read capture on the delayed RWDS strobe (``doc/snapshot.rst``). The
``hr_clk`` and ``hr_clk90`` domains each have a reset synchronizer on the PLL B lock and
``rst_n``. Their flops reset synchronously, except CS#, the output enables and the read window,
which reset asynchronously so that the pins go idle when PLL B has lost lock, and the RWDS
flops, which are cleared asynchronously from ``hr_clk`` outside the read window.

A reset of either side alone clears both halves of each dual-clock FIFO. Each side stretches its
own reset to 16 of its cycles and sends it through two flops to the other side, and each side
holds its FIFO pointers cleared while either stretched reset is seen. The round trip of a pointer
through the two synchronizers is under 8 cycles of the slower clock, so no side leaves its clear
before it sees the other side's cleared pointer. The command toggles, the held command, the
result register, the burst count and their synchronizers are left out of both resets, so a
command outstanding across a reset of either side ends served or dropped, never twice.
