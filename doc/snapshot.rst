Snapshot capture
================

The snapshot unit records the output samples of one container into the 8 MB
HyperRAM, and the host reads them back through the register bus once the
capture has ended. The sizes are derived in ``doc/specification.rst``,
snapshot capture.

Capture
-------

The host names a port and a context in CAPTURE_CONTROL, sets the length in
CAPTURE_LENGTH and writes the start bit. The unit takes the slot values of
that port as the reassembly unit sends them to the framer and keeps those of
the slots that the port's map gives to the context, in slot order, which is
sample order. It follows the map that the framer uses for the same link
frame, so the capture follows its context through a plan switch, and the
samples stay contiguous when the container moves.

The capture starts with the first sample of the first link frame that begins
at least two frames after the start is taken and in which the context holds a
container in the port that is not marked new. A new container counts as
marked for its first ``N_FRESH`` frames after the switch, while the framers
mute it, and can be captured from then on. The start is taken in the cycle in
which the CAPTURE_CONTROL write is valid at the unit's register port. With
the core grid in cycle ``t`` of frame ``F`` at that point, the first candidate
is link frame ``F + 2`` when ``t = 0`` and ``F + 3`` otherwise. CAPTURE_FRAME
gives the link frame that was taken. Sample ``i`` of the capture is then sample
``i`` of the container from that frame on, exactly as it appears on the link
pins, zeros of the fill after an alignment included.

=========================================  =============================================
Condition at the start or during capture   Outcome
=========================================  =============================================
context wider than 9 channels              rejected at the start, error ``too wide``
context holds no container in the port     rejected at the start, error ``no container``
HyperRAM not initialized or in reset       rejected at the start, error ``memory not ready``
write FIFO full                            capture stops, error ``overflow``
context leaves the port at a plan switch   capture stops, error ``no container``
stop bit written                           capture stops, error ``stopped``
length reached                             capture ends, no error
=========================================  =============================================

In every case CAPTURE_COUNT gives the number of samples written, and every one
of them is valid and contiguous from the first. A container that is marked new
during a capture belongs to a changed sub-band, so it ends the capture like a
container that leaves the port. A rejected start leaves CAPTURE_COUNT,
CAPTURE_FRAME and the memory as the last capture left them, sets the error and
returns the state to idle. While the capture is written out after a stop, the
state stays ``running``, and it becomes ``done`` when the last sample is in the
memory. A CAPTURE_LENGTH above the memory size captures the whole memory. A 9-channel container gives
33.75 MS/s, 135 MB/s, within the specification's 70 % of the HyperRAM's
200 MB/s, and a wider one would exceed it. The capture error also raises
alarm bit 6, through a one-cycle pulse on the unit's ``alarm`` output to the
system registers in the cycle after the error is set.

Memory layout
-------------

Sample ``i`` is stored in HyperRAM words ``2i`` (I) and ``2i + 1`` (Q), each
sign-extended from 15 to 16 bits, so the 8 MB device holds 2,097,152 samples,
93 ms of a six-channel container.

Read-back
---------

The host writes READ_ADDRESS, waits for the read data ready bit of
CAPTURE_STATUS and then reads READ_DATA repeatedly. Each read returns the
sample at READ_ADDRESS and moves it on by one, also a read that finds no
fetched sample, which returns zero and sets the read-too-early bit. Reads while
a capture is armed or running return zero and set the same bit. A capture that
is accepted sets READ_ADDRESS to 0, and when it is done the unit fetches ahead
from READ_ADDRESS, so a host that reads the record from its start finds the
first samples ready.

The unit keeps at most 48 samples fetched ahead. A host at the bus's 50 MHz SCK
with 40 ns of CS# high reads one sample per 58 core cycles, and a 32-sample
read burst takes about 100 HyperRAM cycles, so the fetch stays ahead once the
first sample is ready. The first sample of a new address cannot be: the
HyperRAM's initial access alone is 150 ns, 18 core cycles, and the bus allows a
read 19 core cycles after the READ_ADDRESS write. The host therefore polls the
ready bit after every READ_ADDRESS write. In simulation with the HyperRAM at
100 MHz the first sample was ready 44 core cycles after the write. A
READ_ADDRESS write of the address already reached keeps the samples fetched
behind it.

Structure
---------

=========================  ==========  =====================================================
Block                      Clock       Work
=========================  ==========  =====================================================
``snapshot_capture``       core        registers, slot tap, capture control, command sender,
                                       read-back queue
``snapshot_fifo`` capture  core to HR  30-bit samples, 512 deep, one block RAM
``snapshot_fifo`` fetch    HR to core  address and two words (53 bits), 512 deep, two block
                                       RAMs
``snapshot_reset_bridge``  both        FIFO clears of both sides from either reset
``hyperram_ctrl``          hr_clk      power-up wait, CR0 write, command receiver, write
                                       bursts, read-ahead bursts
``hyperram_phy``           hr_clk,     DDR outputs, CK, RWDS-strobed read capture
                           hr_clk90,
                           RWDS
=========================  ==========  =====================================================

The unit taps the slot stream of the selected port (``slot_stream_t``) as the
framer receives it and keeps a copy of the framer's two slot buffers in
distributed RAM, so that a slot that is not written in a frame repeats its last
value there as it does on the link. The plan input carries the map of link
frame ``F``, new-container marks included, from cycle 0 of frame ``F``, which
is when the framer moves a pending map into use. The unit compares the map in cycle 0,
decides on the frame in cycle 1 and reads the context's slots in slot order in
cycles 2 to 17, one per cycle, into the capture FIFO. The unit's map comes from
its own plan stage in das_core, which moves the pending map into use at the end
of frame ``F - 1``, in the same cycle as the framers.

Commands pass from the core to the HyperRAM side one at a time through the
toggle handshake of ``doc/protocol.rst``, toggle handshake, with the request
and acknowledge toggles, the held command, the result register and their
synchronizers outside every reset.

=========  =========  ====================================================================
Command    Operand    Served when
=========  =========  ====================================================================
start      none       the bus is idle and the last read-back sample is 4 cycles old: the
                      capture opens at sample 0 and the read-ahead stops
finish     count      every sample up to count is in the memory; a partial last burst is
                      written first
fetch      address    at once: the read-ahead restarts at the address, a read in progress
                      ends after its next clock
=========  =========  ====================================================================

Read-back samples carry their address through the FIFO, so the core side takes
a sample only when its address is READ_ADDRESS and drops the others. The
samples left from before a capture are drained after its start is served,
because the HyperRAM side fetches nothing more once it has served the start.

HyperRAM controller
-------------------

After its domain reset the controller waits 16,384 cycles (164 µs, above the
device's 150 µs power-up time) and writes CR0 with ``0x8F1F``: normal
operation, default drive, 6 clocks of initial latency, fixed double latency and
the default burst settings. RESET# is held high. The device loses its array
while RESET# is low, and a reset of the HyperRAM domain alone must keep the
samples already written, so RESET# is never pulsed, and the device's own
power-on reset covers power-up.

Every transaction is laid out by one step counter from the cycle in which CS#
falls. The command-address words go with clocks 1 to 3, and the latency count
starts with clock 3, so with 6 clocks doubled the first data word goes with
clock 15. Linear bursts are used throughout.

===================  =========================================================  ===========
Transaction          Layout                                                     CS# low
===================  =========================================================  ===========
CR0 write            CS# a step ahead, 3 command clocks, the value on clock 4   6 steps
512-byte write       data words on clocks 15 to 270, RWDS driven low from       272 steps,
                     clock 12                                                   2.72 µs
read, up to 32       data words from clock 15, the burst ends at a 32-sample    up to 80
samples              boundary, so it never crosses a 1 KB row                   steps
===================  =========================================================  ===========

CS# falls one step before the first clock and rises one step after the last, so
that an output register with one more cycle of latency than modelled would
still keep every clock inside CS#. CS# stays high for at least 4 cycles (40 ns)
between transactions. A write burst thus takes about 278 cycles for 128 samples, 46
MS/s, against the 33.75 MS/s of a 9-channel container. A burst starts when the
capture FIFO holds 128 samples, and the FIFO's 512 places cover the 93 samples
that a 9-channel container adds during one burst.

Clocking and read capture
~~~~~~~~~~~~~~~~~~~~~~~~~

DQ leaves through ODDRX1F on ``hr_clk``, the first byte of a word while
``hr_clk`` is high. CK and CK# leave through ODDRX1F on ``hr_clk90``, so every CK
edge falls in the middle of its byte. The clock enable reaches the
``hr_clk90`` domain through a flop on the falling edge of ``hr_clk90``, 7.5 ns
after the ``hr_clk`` edge that launched it. CS#, the output enables and the
read window are fabric flops on ``hr_clk`` with an asynchronous reset, so that
CS# rises and the drivers let go even when PLL B has lost lock.

The top banks have no DQS logic. The device sends RWDS edge-aligned with DQ
during reads, so RWDS passes a DELAYG of 100 taps (2.5 ns at an assumed 25 ps
per tap) and then clocks fabric flops directly. Its rising edge takes the first
byte of a word and its falling edge writes the whole word into an eight-word
distributed RAM, whose Gray write pointer crosses into ``hr_clk``. The RWDS side
is held cleared outside the read window, which opens three steps before the
first data word and closes when every word has arrived or 32 steps after the
last clock, and a falling edge counts only after a rising edge inside the
window, because the device may drop RWDS just before its first word. This
relies on the board pull-down on RWDS and on RWDS being low or released when
the window opens.

Timing budget at 100 MHz
~~~~~~~~~~~~~~~~~~~~~~~~

Figures marked (assumed) are not given by the tools. The device figures are
those of the HyperRAM family at 100 MHz (tIS, tIH, tDSS, tDSH, tCSS, tCSM)
and are marked assumed until the board's part is fixed. nextpnr does not time
the I/O cells or the pins.

============================================================  ========  ==========
Command, address and write data at the device                 Setup ns  Hold ns
============================================================  ========  ==========
CK edge after the DQ change, a quarter period                 2.50      2.50
ODDRX1F skew between DQ and CK outputs of bank 1 (assumed)    -0.30     -0.30
board skew between DQ and CK (assumed)                        -0.10     -0.10
PLL B phase error between CLKOP and CLKOS (assumed)           -0.10     -0.10
device tIS and tIH (assumed)                                  -1.00     -1.00
margin                                                        1.00      1.00
============================================================  ========  ==========

============================================================  ==========
Read data at the capture flops, relative to the RWDS edge     ns
============================================================  ==========
DQ valid window at the pins, tDSS and tDSH of 0.8 (assumed)   0.8 to 4.2
DELAYG, 100 taps (assumed 25 ps per tap)                      2.50
RWDS pad to its flops through a global (assumed)              2.00
DQ pad to its flops in general routing (assumed)              -1.50
flop setup and hold (assumed)                                 0.30, 0.30
sampling point after the RWDS edge at the pins                3.00
margin to the end and to the start of the window              0.90, 1.90
============================================================  ==========

The read capture depends on two routed delays that nextpnr reports but does not
constrain: RWDS from its pad to the capture flops and DQ from its pads to them.
Their difference may lie 1.9 ns below or 0.9 ns above the assumed 0.5 ns, and
DEL_VALUE is chosen again from the routed figures of the full image. In a trial
placement of the RWDS pin with its DELAYG and eight capture flops alone, nextpnr
took RWDS onto a global line and routed DQ 2.8 ns to flops placed 60 columns
from the pads, so the capture flops must be placed next to bank 1 for the
assumed 1.5 ns to hold.

======================================================  ===========================
Control timing                                          Figure
======================================================  ===========================
CS# low to the first CK edge (tCSS 3 ns, assumed)       12.5 ns less the CS# route
last CK edge to CS# high (tCSH 0 ns, assumed)           2.5 ns plus the CS# route
CS# low time (tCSM 4 µs, assumed)                       2.72 µs at most
CS# high between transactions (tCSHI, tRWR 40 ns)       40 ns
clock enable, ``hr_clk`` to the ``hr_clk90`` fall       7.5 ns less the routed delay
======================================================  ===========================
