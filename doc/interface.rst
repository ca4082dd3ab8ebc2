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

CS# must stay high for at least 40 ns between transfers. A transfer is taken
when its last address nibble (read) or its last data nibble (write) has been
clocked in. A transfer cut short by CS# before that point has no effect. The
image drives the data lines from the last dummy cycle to the end of the
transfer, and launches each read nibble on the rising edge one cycle before the
host samples it (``doc/specification.rst``, host bus turnaround).

Registers are 32 bits wide. Unused bits read as zero and are ignored on write.
An address outside the map reads as zero and ignores writes.

=============  =============  ====  ====================================================
Address        Name           Type  Content
=============  =============  ====  ====================================================
0x0000         ID             RO    ``0x5D450100``
0x0001         STATUS         RO    0 ADC 0 locked, 1 ADC 1 locked, 2 ADC 0 alarm, 3 ADC 1 alarm,
                                    4 timing alarm, all as they are now
0x0002         ALARM          RW1C  0 ADC 0, 1 ADC 1, 2 timing, latched. Writing 1 clears a bit.
0x0003         CONTROL        RW    0 realign frames at the next PPS (reads 0), 1 train ADC 0,
                                    2 train ADC 1, 8 commit the shadow plan (reads 0)
0x0004         PPS_OFFSET     RW    15:0 frame 0 offset from the PPS edge, in core cycles
0x0005         PLAN_VERSION   RW    1:0 map version of the shadow plan (reads the plan in force)
0x0006         CAPTURE_PHASE  RW    2:0 and 6:4 target word-clock phase of ADC 0 and 1 in eighths
                                    (3 after configuration, kept through a core reset),
                                    10:8 and 14:12 phase measured by ADC 0 and 1 (read only)
0x0010-0x001F  SUBBAND[c]     RW    context ``c``: 0 enable, 12:8 first channel, 20:16 width k
0x0020-0x005F  SLOT[p][s]     RW    address ``0x20 + 16p + s``: 0 valid, 7:4 context, 8 fresh
=============  =============  ====  ====================================================

The training bits of CONTROL are levels, held until the next CONTROL write,
so a write that commits a plan must repeat them. A register write takes effect
on the fourth or fifth core clock edge after its hand-over, whatever the
register.

Plan writes go to a shadow copy. Reads of SUBBAND, SLOT and PLAN_VERSION
return the plan in force. Setting CONTROL bit 8 copies the whole shadow plan
into the plan in force on the next core cycle, and the datapath takes it at the
next frame boundary. A plan is not checked by the hardware in this release,
so the host must write only valid plans (``doc/specification.rst``, band plan).
A commit replaces the plan at once and is therefore not hitless. The
allocator, which rebuilds slot maps and switches hitlessly on an announced
frame, is not built yet.

Where requests meet
-------------------

====================================================  =======================================================
Case                                                  Outcome
====================================================  =======================================================
Two alarms rise in one cycle                          Both latched bits are set in that cycle.
An alarm rises in the cycle of an ALARM clear write   The new alarm stays set. The write clears only bits
                                                      whose alarm input is low in that cycle.
Commit written twice before the first takes effect    The second commit copies the shadow plan again, so
                                                      the last value written wins.
Plan write in the cycle of a commit                   The commit copies the shadow plan as it was before the
                                                      write. The write lands in the shadow copy.
Commit in the last cycle of a frame                   The datapath takes the plan at the frame boundary after
                                                      next. The datapath never mixes two plans in one frame.
Read of a register written in the same transfer gap   Reads and writes are taken in the order of their
                                                      transfers, one per transfer.
Core reset during a transfer                          A transfer handed over more than 3.5 core cycles
                                                      before the end of the reset has no effect, and one
                                                      handed over later may take effect. The core ignores a
                                                      request that it had not taken when the reset began.
====================================================  =======================================================

Reset behaviour
---------------

The QSPI shift logic is cleared while CS# is high, so a transfer always starts
from a clean state and needs no clock for its reset. The request toggle and the
operands it hands over are left out of every reset. After a core reset the core
loads its last-seen toggle from the synchronized request level, so no earlier
transfer is taken again. While the core is in reset, transfers are accepted on
the bus but have no effect, and reads return zero. The registers return to
zero after a core reset, except CAPTURE_PHASE, which keeps its value so that
the capture reloads the same calibrated phase. A core reset also clears the
plan in force, so every slot of every port carries zeros until a plan is
committed again.

Link ports
----------

Each port sends four LVDS data pairs and a forwarded 240 MHz clock pair. The
link frame, the control words and the message channel are defined in
``doc/specification.rst``. A port sends frames continuously from the end of
the core reset. Until the frame counter is aligned the frame number stays 0,
and until the alignment and for ``N_FILL`` frames after it every slot carries
zeros.

PPS input and alarms
--------------------

The PPS input is sampled on the core clock through a two-flop synchronizer. Its
rising edge aligns frame 0 once after a core reset and after a realign request,
and is checked against the frame counter in a window of ±2 core cycles after
that. The three alarm outputs are high while the corresponding alarm input is
high (ADC 0 lost or not locked, ADC 1 lost or not locked, PPS outside its
window).

Not built in this release
-------------------------

The HyperRAM snapshot capture, the band monitor and the allocator have no
registers yet. The HyperRAM pins are held at their idle levels (CS# high,
RESET# low, clock low, data and RWDS not driven).
