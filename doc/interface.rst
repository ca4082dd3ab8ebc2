Ports and registers
===================

The image has five external interfaces: two ADC inputs, four link ports, the
host QSPI register bus, the PPS input with the alarm outputs, and the HyperRAM.
Pin names, banks and I/O standards are in ``doc/pin_plan.rst``. The data
formats on the link ports are defined in ``doc/specification.rst`` (link
frame and message channel) and the ADC pin format in ``doc/capture.rst``.

Host register bus
-----------------

The host is the bus master on a quad SPI in mode 0 at up to 50 MHz. The host
drives on the falling edge of SCK and samples on the rising edge. Every phase
uses all four data lines, most significant nibble first.

===============  ==========  ==============================================
Phase            SCK cycles  Content
===============  ==========  ==============================================
command          2           ``0x02`` write, ``0x0B`` read
address          4           16-bit register address
write data       8           32-bit value (write only)
dummy            8           read only; the image fetches the register here
read data        8           32-bit value driven by the image (read only)
===============  ==========  ==============================================

CS# must stay high for at least 40 ns between transfers. Inside a transfer,
each rising SCK edge must follow the one before it within 4 µs, so SCK may run
down to 250 kHz but must not pause for longer (see the reset behaviour below).
A transfer is taken
when its last address nibble (read) or its last data nibble (write) has been
clocked in. A transfer cut short by CS# before that point has no effect. The
image drives the data lines from the last dummy cycle to the end of the
transfer, and launches each read nibble on the rising edge one cycle before the
host samples it (``doc/specification.rst``, host bus turnaround).

Registers are 32 bits wide. Unused bits read as zero and are ignored on write.
An address outside the map reads as zero and ignores writes. A register write
takes effect a fixed number of core cycles after its hand-over, the same for
every register, and a read returns the value a fixed number of cycles after its
hand-over, well inside the dummy cycles (``doc/specification.rst``, host bus
turnaround).

System registers
~~~~~~~~~~~~~~~~

=============  =============  ====  ====================================================
Address        Name           Type  Content
=============  =============  ====  ====================================================
0x0000         ID             RO    ``0x5D450200``
0x0001         STATUS         RO    alarm inputs as they are now, bit for bit as ALARM
0x0002         ALARM          RW1C  latched alarms, see below. Writing 1 clears a bit.
0x0003         CONTROL        RW    0 realign frames at the next PPS (reads 0), 1 train ADC 0,
                                    2 train ADC 1
0x0004         PPS_OFFSET     RW    15:0 frame 0 offset from the PPS edge, in core cycles
0x0005         FRAME          RO    frame counter ``F`` of the frame grid
0x0006         CAPTURE_PHASE  RW    2:0 and 6:4 target word-clock phase of ADC 0 and 1 in eighths
                                    (3 after configuration, no reset, so kept through core
                                    and board resets),
                                    10:8 and 14:12 phase measured by ADC 0 and 1 (read only)
0x0007         ADC_STATE      RO    per ADC n at bits 8n+7:8n: 1:0 state (0 idle, 1 training,
                                    2 locked, 3 failed), 2 clock present, 3 muted
0x0008         CLOCK_STATUS   RO    0 PLL A locked, 1 PLL B locked, 2 PPS seen in the last
                                    1.25 s, 3 frames aligned
=============  =============  ====  ====================================================

An ADC is in state 1 while its capture unit measures the word clock phase or
its lanes train or reload their stored delays, provided it has been trained or
its training bit is set. It is in state 3 after a failed training or while its
capture unit waits in fault before it tries again (2^20 core cycles, 8.7 ms).
The capture unit goes to fault only when 16 windows of phase readings give no
decision. A clock that runs cleanly gives a decision at every phase, so a band
whose clock returns, at any phase, goes back to state 2 without host action
(``doc/capture.rst``, slip decision). The training bits of CONTROL are levels,
and training starts on a rising one.

=====  ===================  ============================================================
Bit    Alarm                Raised when
=====  ===================  ============================================================
0      ADC 0                ADC 0 clock lost, training failed, or band 0 muted while trained.
                            Every training and relock sets it too, because the band is muted
                            until it rejoins.
1      ADC 1                the same for ADC 1
2      PPS window           a PPS edge falls outside the ±2-cycle window of the counter
3      PPS missing          no PPS edge for 1.25 s (150,000,000 core cycles) once aligned
4      PLL A lock           PLL A lost lock since the last clear (kept through the core
                            reset that the loss causes; cleared only by the board reset or
                            a write)
5      PLL B lock           PLL B lost lock
6      capture              the snapshot capture stopped on an error
=====  ===================  ============================================================

The alarm pins are ``alarm[0]`` for ADC 0, ``alarm[1]`` for ADC 1 and
``alarm[2]`` for timing and clocks (bits 2 to 5), each high while any of its
latched bits is set. ``alarm[2]`` also follows the PLL lock alarms while the
core is in reset. ALARM bit 6 has no pin.

A PLL counts as lost once it has locked after the board reset and is not
locked now, which is what STATUS bits 4 and 5 show. Their latched bits are kept
on the 30 MHz reference clock, which a PLL A loss does not stop. A write of 1
to bit 4 or 5 is sent there and reads as zero at once, unless that PLL is still
lost. The PPS window bit follows the frame timer's alarm, which is also high
from a window that passed without an edge until the next edge inside its
window, so a missing PPS raises bit 2 one second after the last edge and bit 3
a quarter of a second later.

Band plan registers
~~~~~~~~~~~~~~~~~~~

The host writes the plan as one register per context and starts a switch with
``PLAN_COMMIT``. The allocator places the containers itself, and the slot maps
it builds can be read back. The protocol is in ``doc/specification.rst``, plan
switch.

=============  =============  ====  ====================================================
Address        Name           Type  Content
=============  =============  ====  ====================================================
0x0010-0x001F  PLAN[c]        RW    context ``c``: 0 enable, 12:8 first channel ``c0``,
                                    20:16 width ``k``, 27:24 port mask (port 0 in bit 24).
                                    Reads return the value written, not the plan in force.
0x0020         PLAN_COMMIT    WO    write 1 to bit 0 to start a switch to the PLAN registers
0x0021         PLAN_STATUS    RW    1:0 state (0 idle, 1 build, 2 pending), 6:4 error of the
                                    latest refused commit (0 none, 1 busy, 2 invalid,
                                    3 dropped), 11:8 reason of the latest invalid plan (table
                                    below), both kept until 1 is written to bit 4, which
                                    clears them, 13:12 active version, 15:14 pending version,
                                    31:16 switch frame ``F`` bits 15:0.
0x0040-0x007F  MAP[p][s]      RO    active map, address ``0x40 + 16p + s``: 0 valid,
                                    7:4 context, 8 new container
=============  =============  ====  ====================================================

======  ==============================================================
Reason  Plan rejected because
======  ==============================================================
1       an enabled context has a width of 0 or more than 16
2       an enabled context reaches beyond channel 31
3       two enabled contexts of one band share a channel
4       a port would carry more than 16 slots
5       an enabled context has an empty port mask
======  ==============================================================

Of several reasons the lowest is reported, except 4, which is reported only
when no other applies. A context that is not enabled is ignored, whatever its
other fields hold.

Band monitor registers
~~~~~~~~~~~~~~~~~~~~~~

The band monitor is defined in ``doc/monitor.rst``.

=============  ===============  ====  ==================================================
Address        Name             Type  Content
=============  ===============  ====  ==================================================
0x0100         MONITOR_CONTROL  RW    4:0 period exponent ``P`` (1 to 20, 2^P blocks),
                                      8 enable
0x0101         MONITOR_STATUS   RO    15:0 number of completed periods (wraps),
                                      31 set until the first period completes
0x0140-0x017F  POWER[b][c]      RO    address ``0x140 + 32b + c``: 15:0 power of channel
                                      ``c`` of band ``b`` in the last completed period, in
                                      1/64 dB relative to full scale, signed
=============  ===============  ====  ==================================================

Snapshot registers
~~~~~~~~~~~~~~~~~~

The snapshot capture and its memory are defined in ``doc/snapshot.rst``.

=============  ===============  ====  ==================================================
Address        Name             Type  Content
=============  ===============  ====  ==================================================
0x0200         CAPTURE_CONTROL  RW    1:0 port, 11:8 context, 16 start (reads 0), 17 stop
                                      (reads 0)
0x0201         CAPTURE_LENGTH   RW    21:0 samples to capture, 0 for the whole memory
                                      (2,097,152 samples)
0x0202         CAPTURE_STATUS   RO    1:0 state (0 idle, 1 armed, 2 running, 3 done),
                                      6:4 error (0 none, 1 too wide, 2 overflow,
                                      3 no container, 4 memory not ready, 5 stopped),
                                      8 read data ready, 9 read too early (sticky until
                                      READ_ADDRESS is written)
0x0203         CAPTURE_COUNT    RO    22:0 samples written, all valid and contiguous
0x0204         CAPTURE_FRAME    RO    link frame that carries the first captured sample
0x0205         READ_ADDRESS     RW    20:0 sample to read next
0x0206         READ_DATA        RO    sample at READ_ADDRESS, 31:16 I and 15:0 Q, each
                                      sign-extended; the read moves READ_ADDRESS on by one
=============  ===============  ====  ==================================================

Register bus inside the image
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The QSPI unit hands each access to the core as a one-cycle request
(``reg_request_t`` in ``rtl/das_pkg.sv``), which goes to every unit that has
registers. The unit that owns the address answers a read exactly
``REG_READ_LATENCY`` (2) cycles after the request is valid at its port and
sends zero in every other cycle, so the replies of all units are ORed. Every
unit registers the request at its input and its reply at its output.

::

    QSPI pins <--> qspi_slave (SCK): toggles and held operands
                        ^                   |
                        | read value, done  v
                   register_master (core clock)
                        ^                   |
                        | OR of replies     | request
                        |                   v
        +---------------+-------------------+---------------+
        |               |                   |               |
    system_registers    allocator           band monitors   snapshot
    0x0000-0x0008       0x0010-0x007F       0x0100-0x017F   0x0200-0x0206

The master (``rtl/host/register_master.sv``) registers the request at its
output and takes the OR of all replies into its read value register exactly
``REG_READ_LATENCY`` cycles after the request leaves, so the read value is
loaded on the third core edge after the edge that issues the request. The QSPI
side shifts that register out after the dummy cycles (``doc/specification.rst``,
host bus turnaround). A
unit that answers in any other cycle breaks the OR, and a run-time check of the
master reports it in simulation. The PLL lock alarms are kept on the reference
clock by ``rtl/host/pll_monitor.sv``, next to the system registers.

Where requests meet
-------------------

====================================================  =======================================================
Case                                                  Outcome
====================================================  =======================================================
Two alarms rise in one cycle                          Both latched bits are set in that cycle.
An alarm rises in the cycle of an ALARM clear write   The new alarm stays set. The write clears only bits
                                                      whose alarm input is low in that cycle.
PLAN written during a build or a pending switch       The write lands in the PLAN registers. The switch in
                                                      progress goes on with the plan copied at its commit.
PLAN_COMMIT during a build or a pending switch        Rejected with error ``busy``, nothing else changes.
PLAN_COMMIT of a plan that does not fit               Rejected with error ``invalid`` and its reason, the
                                                      running plan is kept.
PLAN_COMMIT while the core is in reset                Dropped, see the reset behaviour below.
CAPTURE start while a capture is armed or running     Ignored. The capture in progress goes on.
CAPTURE start during a pending plan switch            Taken. The capture follows its context into the new
                                                      slots at the switch frame. A context without a
                                                      container in the port when the start is taken is
                                                      refused with no container, even if the pending
                                                      switch gives it one. The container and width checks
                                                      read one map, four cycles after the start is taken,
                                                      so a start taken in cycles 28 to 31 of frame
                                                      ``F - 1`` is checked against the map of frame ``F``.
CAPTURE_PHASE write of a new target of an ADC         The stored phase is loaded, and the decision starts
whose lanes are held for the slip decision            again with the settling wait, all 16 windows and one
                                                      slip allowed, whatever slip it took before. A target
                                                      that reaches the unit in the last cycle of a window
                                                      overrides the window's outcome.
CAPTURE_PHASE write of a new target while the band    The band goes down in the next cycle and takes a new
runs                                                  decision against the new target, as after a clock
                                                      loss.
CAPTURE_PHASE write of a new target between the       The load waits until the lanes are ready, then takes
release of the lanes and the start of the band        the band down before it starts, as above. It waits
                                                      as long as a failed training keeps them unready.
CAPTURE_PHASE write of a new target in the clock      Loaded at once. The next decision uses it, and the
restart or in fault                                   fault wait goes on.
Training bit raised while the ADC's lanes are held    Dropped. After a new target for a trained band, the
(clock restart, slip decision, fault)                 host waits for state 2 in ADC_STATE before it raises
                                                      the bit. A band that has never been trained trains
                                                      at the release if the bit is still set.
READ_DATA read while a capture is armed or running    Returns zero and sets the read-too-early bit.
MONITOR_CONTROL written during a period               The period is dropped and the next one starts at the
                                                      next multiple of the new 2^P blocks.
Read of a register written in the same transfer gap   Reads and writes are taken in the order of their
                                                      transfers, one per transfer.
Core reset during a transfer                          A transfer handed over more than 3.5 core cycles
                                                      before the end of the reset has no effect, and one
                                                      handed over later may take effect. The core ignores a
                                                      request that it had not taken when the reset began,
                                                      and reports a ``PLAN_COMMIT`` among them as dropped.
====================================================  =======================================================

Reset behaviour
---------------

The QSPI shift logic is cleared while CS# is high, so a transfer always starts
from a clean state and needs no clock for its reset. The request toggle and the
operands it hands over are left out of every reset. After a core reset the core
loads its last-seen toggle from the synchronized request level, so no earlier
transfer is taken again. While the core is in reset, transfers are accepted on
the bus but have no effect, and reads return zero. A request that is in the
bus pipeline when a core reset begins is dropped.

This also holds while the core clock is stopped, which it is during a board
reset and after a loss of PLL A, until the PLL has locked again and the core
divider has been aligned. The core is then in reset but cannot take a transfer
at all. The SCK side therefore watches the core's done toggle
(``doc/specification.rst``, host bus turnaround). A read that the core has not
finished by rising edge 11 returns zero. A transfer that finds the core still
behind with the one before it is not handed over at all. The core sees the
first transfer of a stopped-clock reset when its clock runs again, still in
reset, and drops it like any other.

A ``PLAN_COMMIT`` that is not handed over flips a lost toggle instead, which
the core counts as a dropped commit. The core sends its copy of that toggle
back through two SCK flops, and the SCK side flips the toggle again only when
the copy has come back equal. Two flips therefore never cancel out before the
core has counted the first, however often the clock stops and runs again in
one reset. The core clock runs for more than a thousand cycles before the
release, so each flip is counted in the reset it was made in. A
``PLAN_COMMIT`` among the transfers of a core reset is reported with error
``dropped`` exactly once after the release, whichever transfers follow it in
the reset.

The SCK side judges the core by the done toggle as it stood two rising edges
before the hand-over. Those two SCK periods, and about ten core cycles for the
done toggle to catch up after the clock runs again and for a lost flip to reach
the core, must fit in the time that the reset lasts after the clock runs
again, which is more than a thousand core cycles (8.3 µs). The 4 µs limit on
the SCK period keeps them inside it. A host that pauses SCK for longer can
have a transfer held back at the end of the reset or after it. That transfer
has no effect, and a ``PLAN_COMMIT`` among such transfers can go unreported.

The registers return to zero after a core reset, except the targets of
CAPTURE_PHASE and the PLL lock alarms. A capture unit reloads its stored phase
only when its target changes, so a reset followed by a write of the same target
keeps the drift it has tracked (``doc/capture.rst``, slip decision). A core
reset also clears the plan registers and the plan in force, so every slot of
every port carries zeros until a plan is committed again. A reset of the
HyperRAM domain alone stops a running capture with error ``memory not ready``
and keeps the registers of the core side.

Link ports
----------

Each port sends four LVDS data pairs and a forwarded 240 MHz clock pair. The
link frame, the control words and the message channel are defined in
``doc/specification.rst``. A port sends frames continuously from the end of
the core reset. Until the frame counter is aligned the frame number stays 0,
and until the alignment and for ``N_FILL`` frames after it every slot carries
zeros.

Link port timing budget
~~~~~~~~~~~~~~~~~~~~~~~

Every pair of a port, its clock included, leaves an ODDRX2F on the same edge
clock, so the forwarded clock changes state together with the data. It rises
at the start of bit times 0 and 2 of each core cycle and falls at the start of
bit times 1 and 3, and both edges carry data. At 480 Mb/s the unit interval
(UI) is 2.083 ns and the clock period 4.167 ns.

The serializer must not sample on the clock edges, because they fall on the
data transitions. It must move its sampling instant a quarter of the clock
period, 1.042 ns or half a UI, after every edge, rising and falling, for
example with a 90-degree shift of the received clock. The budget below
assumes that sampling instant, so the data must be stable for half a UI on
each side of it.

Ports 2 and 3 sit in bank 2 behind the edge clock bridge. The bridge delays
all five pairs of such a port alike, so it moves the port against ports 0 and
1 but not its data against its own clock. Every port carries its own clock,
so no receiver compares two ports. The bridge delay does reach the ODDRX2F of
ports 2 and 3, whose core clock is divided from the bank 3 edge clock. We
assume about 0.5 ns for it, the upper end of the few hundred picoseconds that
the clock plan gives the bridge, and no tool times that transfer.

Figures marked (assumed) are neither derived here nor given by the tools.
nextpnr does not time the I/O cells or the pins.

=====================================================  ========  =======  =====================================
Data at the serializer pins                            Setup ns  Hold ns  Basis of the figure
=====================================================  ========  =======  =====================================
half a UI, clock edge to sampling instant              1.04      1.04     2.083 ns / 2
ODDRX2F output spread, data against clock (assumed)    -0.20     -0.20    same cell and edge clock for both,
                                                                          so only the spread across the bank
                                                                          and rise against fall remain
bank 2 bridge skew within a port                       0.00      0.00     data and clock share the bridge
package skew, data against clock (assumed)             -0.05     -0.05    a few millimetres of package trace
board skew, data against clock (assumed)               -0.05     -0.05    pairs matched to about 7 mm
edge clock jitter over half a UI (assumed)             -0.10     -0.10    only the jitter between a clock edge
                                                                          and the instant that it sets counts
serializer setup and hold (assumed)                    -0.30     -0.30    placeholder until the serializer
                                                                          part is chosen
margin                                                 0.34      0.34     16 % of the UI on each side
=====================================================  ========  =======  =====================================

The margin is half a UI less the assumed terms, 1.042 ns less 0.70 ns. A
serializer that samples on the clock edges has no margin at all, whatever the
other figures.

PPS input and alarms
--------------------

The PPS input is sampled on the core clock through a two-flop synchronizer. Its
rising edge aligns frame 0 once after a core reset and after a realign request,
and is checked against the frame counter in a window of ±2 core cycles after
that. The three alarm outputs follow the latched alarms of the ALARM register,
as listed with it.

With ``PPS_OFFSET`` at 0 the first bit of link frame 0 leaves the link pins 7.5
to 8.5 core cycles (62.5 to 70.8 ns) after the PPS edge at its pin: 7.5 cycles
from the first core edge that takes the PPS, plus the time from the PPS edge to
that core edge, which depends on the phase of the PPS against the core clock. A
PPS edge close to a core edge may be taken on that edge or the next, which
gives either end of the range. Any other ``PPS_OFFSET`` delays frame 0 by
exactly that number of core cycles. The top-level testbench, whose PPS edge
comes a quarter cycle after a core edge, measures 8.25 cycles.

=========================================  ======================================
Step                                       Core edge after the PPS edge
=========================================  ======================================
first synchronizer flop takes the PPS      1
second flop, edge detected                 2
frame timer starts frame 0, cycle 0        3 + ``PPS_OFFSET``
grid copy of the branch                    4 + ``PPS_OFFSET``
grid copy of the framer, frame 0, cycle 0  5 + ``PPS_OFFSET``
framer registers control word 0            6 + ``PPS_OFFSET``
link serializer registers the word         7 + ``PPS_OFFSET``
ODDRX2F takes the word                     8 + ``PPS_OFFSET``, first bit one edge
                                           clock period (half a cycle) later
=========================================  ======================================

HyperRAM
--------

The HyperRAM port follows the HyperBus interface of a 64 Mb HyperRAM device
at 100 MHz with a fixed double initial latency. The controller and its
timing are described in ``doc/snapshot.rst``.
