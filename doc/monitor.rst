Band monitor
============

Each band has a monitor that measures the power of all 32 channels over a
period set by the host. It reads the band's channel stream (``X_m[c]`` after
the channelizer, ``doc/specification.rst``), so it sees the whole band
whatever the plan, and it needs no plan.

Measurement
-----------

The channel stream carries one value per lane and cycle. Lane 0 carries
channel 0 and the odd channels, lane 1 channel 31 and the even channels. The
monitor takes the lane 0 values of even blocks and the lane 1 values of odd
blocks, one value per cycle, so two squares per cycle cover it and each
monitor needs two multipliers. The channels are oversampled two to one, so
every other block still sees all of a channel's power.

For each value taken, ``p = re^2 + im^2`` exactly. A period ``j`` covers the
blocks ``m = j 2^P`` to ``(j + 1) 2^P - 1`` of the frame grid, with ``P`` from
1 to 20 (MONITOR_CONTROL). Each channel then has ``2^(P-1)`` values, and its
sum ``S`` over the period is exact (at most 55 bits). A block counts only if
its channel stream is valid. A block that is not valid adds nothing, and the
sum is still divided by the full count, so a lost band reads low.

Scale
-----

Full scale ``P_FS`` is the power of a full-scale ADC sine (amplitude 8,191)
at the centre of a channel, ``7,872^2``, so such a tone reads 0 dB in channels 1
to 30. Channels 0 and 31 lie next to the ends of the band, where the image of a
real tone adds to the channel, and the same tone reads +0.48 dB in channel 0 and
-0.47 dB in channel 31 (bit-exact model). The
result is the power in 1/64 dB relative to ``P_FS``, computed from ``S`` in
integers as follows.

* ``S = 0`` gives ``-32,768``.
* ``n = floor(log2 S)`` and ``f = floor(S 2^8 / 2^n) - 256``, the eight bits
  after the leading one.
* ``l = 4096 n + LOG2_FRAC[f]``, with the table
  ``LOG2_FRAC[f] = round(4096 log2(1 + f/256))`` for ``f = 0..255``.
* ``r = l - 4096 (P - 1) - L_FS``, with ``L_FS = round(4096 log2(P_FS))``,
  which is 106,025.
* ``POWER = sat16(floor((3,083 r + 32,768) / 65,536))``.

The factor 3,083 is ``round(2^16 x 64 x 10 log10(2) / 4096)``. The truncated
mantissa and the factor keep the result within 0.04 dB of ``640 log10(S /
(2^(P-1) P_FS))`` over the whole range.

Registers and timing
--------------------

The registers are listed in ``doc/interface.rst``. The 64 results of a period
are written to the POWER registers of both bands within 1,024 core cycles
after the channel stream of its last block has ended, and MONITOR_STATUS
counts the period once all of them are written. A host that wants one
consistent set reads the count before and after the POWER registers and reads
again if it moved. A write of MONITOR_CONTROL drops the period in progress,
and the next period starts at the next block number that is a multiple of the
new ``2^P``. While the enable bit is clear nothing is summed and the count
stands. After a core reset the count is zero, bit 31 of MONITOR_STATUS is set
and every POWER register reads ``-32,768``.

Design
------

Each band has one ``band_monitor`` (``rtl/monitor/``), placed in
``das_core`` beside the band's channelizer. The two instances are the same
module with ``BAND`` set to 0 or 1. Both take every write of MONITOR_CONTROL.
Band 0 also answers reads of MONITOR_CONTROL and MONITOR_STATUS and keeps the
count, and band 1 reports each period it has written to band 0, which checks
that both bands stay in step.

==============  =====  ===================  ============================================================
Port            Dir    Type                 Use
==============  =====  ===================  ============================================================
clk, rst        in     logic                core clock, the unit's own synchronous reset
grid            in     ``grid_t``           the unit's own copy of the frame grid
chan            in     ``chan_stream_t``    the band's channel stream, as the channelizer sends it
request         in     ``reg_request_t``    register bus request
reply           out    ``reg_reply_t``      register bus reply, zero outside a read it owns
partner_done    in     logic                band 1's ``done`` (band 0 only, tied low on band 1)
done            out    logic                a one-cycle pulse after this band has changed over to a new
                                            period
stream_error    out    logic                a valid value carried another ``m mod 16`` than the grid
                                            gives, or band 1 changed over in another cycle than band 0,
                                            held until reset
==============  =====  ===================  ============================================================

``CHANNEL_DELAY`` is the channelizer delay ``T_C`` (45). Every input and
output is registered inside the unit. The testbench of the unit compiles
``rtl/das_pkg.sv``, ``rtl/gen/das_monitor_pkg.sv``, ``rtl/chan/chan_mult.sv``,
``rtl/monitor/monitor_log.sv`` and ``rtl/monitor/band_monitor.sv``, and the
log table is read from ``rtl/gen/monitor_log2.mem`` relative to the run
folder (parameter ``LOG2_FRAC_FILE``).

Block numbers
~~~~~~~~~~~~~

The stream carries only ``m mod 16``, but a period of up to ``2^20`` blocks
needs the low 20 bits of ``m``. The monitor takes them from its grid copy: the
value at its channel input in a cycle in which its grid input reads ``F, t``
belongs to position ``32F + t - T_C`` of the stream, that is block
``floor((32F + t - T_C) / 16)``. This holds as long as the monitor and the
channelizer get grid copies of the same delay. A valid value whose
``m mod 16`` differs from the block found this way is not summed and sets
``stream_error``. A step of the grid other than to the next cycle drops the
period in progress, as a write of MONITOR_CONTROL does.

Sums
~~~~

The value taken in each cycle (lane 0 in even blocks, lane 1 in odd ones) is
squared in two ``MULT18X18D`` (``chan_mult``), and ``re^2 + im^2`` (36 bits) is
added into the channel's 55-bit sum by a read, an add and a write in block
RAM. Periods alternate between two banks of 32 sums, so the log conversion
reads the bank of the finished period while the next period fills the other
one. The sums are written into two copies, one read by the add and one by the
conversion, which takes four EBRs (two per copy for 55 bits).

A period does not clear its bank. Each bank has one fresh bit per channel,
set at the period's first value. A value added to a fresh channel replaces
the old sum and clears the bit, and a channel that is still fresh at the end
of the period reads as ``S = 0``. So a block that is not valid, or a channel
that a broken stream never sends, costs nothing and leaves nothing behind.

Log conversion
~~~~~~~~~~~~~~

At the end of a period the monitor reads its 32 sums in channel order, one per
cycle, into ``monitor_log``. Six shift steps, one per cycle, move the leading
one to bit 54 and count the shift ``s``, so ``n = 54 - s`` and ``f`` is the next
eight bits. ``f`` addresses ``LOG2_FRAC`` in one EBR, and ``r`` is then

``r = 4096 (55 - P - s) - L_FS + LOG2_FRAC[f]``

and ``3,083 r + 32,768`` is formed as ``1,025 (3r) + (8r + 32,768)``
without a multiplier. ``|r|`` stays below ``2^18``, so the result always fits
16 bits and the saturation never acts. The conversion takes 13 cycles and one
channel per cycle, so a period of two blocks (``P = 1``, 32 cycles) is
converted while the next one is summed.

``gen/monitorgen.py`` writes ``LOG2_FRAC``, ``L_FS`` and the factor into
``rtl/gen/`` and ``model/gen/``, and ``make check-generated`` compares them
with the committed files.

POWER registers
~~~~~~~~~~~~~~~

The POWER registers are two sets of 32 in LUT RAM. The conversion writes a
period into the set that the bus does not read, and the sets change over in
the cycle of the write of channel 31. The count of MONITOR_STATUS moves in
the same cycle, so a host that reads one count before and after the POWER
registers has read one period, as the register description requires. The two
bands take the same grid and the same writes, and their conversion has a fixed
delay, so both change over in one cycle. Band 0 checks this with band 1's
``done``.

Timing of results
~~~~~~~~~~~~~~~~~

Counted from the cycle ``T`` in which the last value of a period is at the
monitor's channel input, the conversion writes channel ``c`` in cycle
``T + 24 + c``, and the POWER registers of both bands and the count of
MONITOR_STATUS change together at the end of cycle ``T + 55``, well within the
1,024 cycles allowed. A read request at the monitor's port in cycle ``x`` sees
the registers as they are after cycle ``x``, and its reply leaves the port in
cycle ``x + 2``.

Choices the specification leaves open
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A write of MONITOR_CONTROL applies from the channel value that is at the
  monitor's channel input in the cycle in which the write request is at its
  register port. A period whose last value came before that cycle is finished,
  and it is converted and counted even if the write clears the enable bit.
* ``P`` is used as 1 when written as 0 and as 20 when written above 20, since
  the sums hold 55 bits. MONITOR_CONTROL reads back the value as written.
* POWER reads return the 16-bit result in bits 15:0 and zeros above.
* The POWER registers read ``-32,768`` until the first period after a reset
  has been written.
* While ``rst`` is high every reply is zero and requests are ignored.
