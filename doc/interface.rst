Elnath-RCU interface
====================

Elnath-RCU takes photon timestamps from four TDC links, correlates each photon
with every recent laser emission in a 2,048-bin range histogram per channel,
and streams the four strongest peaks of every channel as point records once a
frame. This document gives everything that can be seen at the block's ports
and registers, in enough detail to build a testbench from. Times are in
nanoseconds of the block's own timebase unless a clock cycle is named. One
cycle of ``clk`` is 80/11 ns (7.2727 ns).

Ports of ``elnath_rcu``
-----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 137.5 MHz
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low, asserted asynchronously
   * - ``ts0_valid`` .. ``ts3_valid``
     - in
     - 1
     - ``clk``
     - timestamp offered on link N
   * - ``ts0_data`` .. ``ts3_data``
     - in
     - 32
     - ``clk``
     - [23:0] photon time, [30:24] pixel index, [31] TDC lost photons before this one
   * - ``ts0_ready`` .. ``ts3_ready``
     - out
     - 1
     - ``clk``
     - link N can take a timestamp
   * - ``pt_valid``
     - out
     - 1
     - ``clk``
     - point record offered
   * - ``pt_data``
     - out
     - 64
     - ``clk``
     - point record (header or point)
   * - ``pt_ready``
     - in
     - 1
     - ``clk``
     - receiver takes the record
   * - ``laser_trig``
     - out
     - 1
     - ``clk``
     - one-cycle pulse, its rising edge fires the laser
   * - ``tb_zero``
     - out
     - 1
     - ``clk``
     - 1 from the assertion of ``rst_n`` through the first cycle of the timebase, then a pulse in each cycle in which the timebase starts a new period from zero
   * - ``reg_clk``
     - in
     - 1
     -
     - register port clock, 20 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     -
     - register port reset, active low, asserted asynchronously
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - access request, four-phase
   * - ``reg_we``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write
   * - ``reg_addr``
     - in
     - 8
     - ``reg_clk``
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - access done, four-phase
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data, valid while ``reg_ack`` is high after a read
   * - ``scan_clk``
     - in
     - 1
     -
     - scan shift clock, 25 MHz
   * - ``test_mode``
     - in
     - 1
     -
     - 1 selects ``scan_clk`` for every register and bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - 1 shifts the scan chains
   * - ``scan_in``
     - in
     - 20
     - ``scan_clk``
     - chain inputs (4 per channel, 4 for the top)
   * - ``scan_out``
     - out
     - 20
     - ``scan_clk``
     - chain outputs

In functional operation ``test_mode`` and ``scan_en`` are 0.

Timestamp links
---------------

Each link is a valid/ready link on ``clk``. A transfer happens on a rising
edge at which ``tsN_valid`` and ``tsN_ready`` are both 1. While ``tsN_valid``
is 1 and ``tsN_ready`` is 0 the sender must hold ``tsN_data`` and
``tsN_valid``. ``tsN_ready`` is a register output. It is 0 while the core is
in reset and becomes 1 within four cycles after the core reset ends.

A channel holds up to four timestamps in its input buffer, so ``tsN_ready``
may fall only after the buffer is full. Each channel sustains at least two bin
updates per cycle for uniformly spread photon times, which is one photon with
six valid hypotheses every three cycles.

The TDC array must deliver each photon no earlier than 30 ns and no later than
250 ns after its own photon time, both measured on the block's timebase. The
lower bound lets an emission reach the channel's history before any photon
that it can explain. A photon that is accepted later than that can be dropped
as late.

A channel takes a photon only if its pixel index passes the channel's filter:
``((pixel ^ PIXEL_MATCH) & PIXEL_MASK) == 0``. Bit 31 is counted in
``TDC_LOST`` and has no other effect.

Every channel runs three cycles past the end of its report sweep, when the
merger has taken its last peak word, and is then stopped to the next frame
start. A channel that a frame does not enable stays stopped through that
frame. The j-th enabled channel (j from 0, in ascending channel order) drops
the photons taken from cycle 1,195 + 16 j after the frame's last
``laser_trig`` on, from cycle 1,197 + 16 j behind a dropped report, and later
when the report's writes wait for the point buffer's reader. A photon is taken
in the cycle that its transfer edge ends, and ``laser_trig``'s cycle is the
one in which it is 1. While a channel is stopped its clock is off and its
``tsN_ready`` keeps its last value, which is 1 once the channel has drained.
Photons offered then are taken from the link and dropped without being
counted. A register access opens the clock of a stopped channel for a few
cycles. The channel then also takes the emissions broadcast in that window,
and its history keeps them until it runs again. Photons accepted then are
counted in ``PHOTONS`` and correlated with the emissions of earlier accesses,
so a stopped channel's ``PHOTONS``, ``LATE`` and ``UPDATES`` depend on when it
was accessed. The clear pass on its return empties the histogram.

Timebase and ``tb_zero``
------------------------

The block keeps a 24-bit timebase in nanoseconds that runs from the end of the
core reset. It adds 7 in every cycle and 1 more whenever a modulo-11
accumulator, which adds 3 in every cycle, wraps. It therefore advances exactly
80 ns every 11 cycles. All times (photons, emissions, offsets) are modulo
2^24 ns.

``tb_zero`` is 1 in every cycle in which both the timebase and the modulo-11
accumulator are 0. It is 1 from the assertion of ``rst_n`` through the first
cycle after the core reset ends, and the timebase's zero is the last cycle of
that run. It is then 1 again
every 11,534,336 cycles (exactly five timebase periods of 2^24 ns), because
2^24 ns is not a whole number of cycles and the timebase passes zero at other
wraps with a remainder of 1 to 7 ns. The TDC array must set its own count to
zero at the start of the cycle in which ``tb_zero`` is 1 and count
nanoseconds from there. Then a photon that arrives in the cycle whose timebase
value is T has a time from T to T + 7.

Laser and emissions
-------------------

``laser_trig`` is a registered pulse of one cycle. Its rising edge fires the
laser. The emission time is the timebase in the cycle in which
``laser_trig`` is 1, plus ``EMIT_OFFSET``. ``EMIT_OFFSET`` must stay below
200 ns, because an emission recorded with a time far ahead of the timebase
would count as later than the photons it has to explain. The interval between two
emissions is ``max(EMIT_BASE, E_MIN) + (lfsr & EMIT_JITTER)`` cycles, where
``E_MIN`` is the lane minimum (41 cycles at seven lanes, 298.2 ns, the fewest
whole cycles that are at least 2,048 ns divided by the number of lanes) and ``lfsr`` is the current
value of a 16-bit maximal-length LFSR (taps 16, 14, 13, 11). The LFSR shifts
right, and the new bit 15 is bit 0 xor bit 2 xor bit 3 xor bit 5. The first
interval of a frame uses the current value, each emission steps the LFSR, and
the next interval uses the stepped value. The first emission comes that
interval plus two cycles after the frame start. The LFSR is loaded with ``LFSR_SEED`` at reset and whenever
``LFSR_SEED`` is written. A seed of 0 is taken as 1.

Point records
-------------

Records leave on ``pt_valid``, ``pt_data`` and ``pt_ready`` with the same
transfer and hold rules as the timestamp links. ``pt_valid`` is 0 during the
core reset.

Each frame that runs to its report writes one header, then four points for
each enabled channel in ascending channel order, and within a channel in rank
order (rank 0 is the largest matched sum).

Header (``pt_data[63:60]`` = 4'b1000):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - type, 4'b1000
   * - 59:44
     - frame number, ``FRAME_COUNT`` with this frame counted (1 for the first frame after the core reset)
   * - 43:40
     - channels reported in this frame
   * - 39:32
     - reports dropped since the previous header, saturating at 255
   * - 31:24
     - delayed frame starts since the previous header, saturating at 255
   * - 23:0
     - timebase at the frame start

Point (``pt_data[63:60]`` = 4'b0001):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - type, 4'b0001
   * - 59:58
     - channel
   * - 57:56
     - rank
   * - 55
     - 1 if a peak was found for this rank, else 0 with sum and bin 0
   * - 54:37
     - matched sum, 18 bits
   * - 36:26
     - bin (range in ns)
   * - 25:16
     - 0
   * - 15:0
     - frame number

The point buffer holds 512 records in its SRAMs, which ``PT_LEVEL`` counts,
and up to four more wait in its output stage, so 516 are held. A report fits
when ``PT_LEVEL`` plus its size is at most 512. This is judged when the header
is written, which is when the sweep starts at the end of the tail. A report
that does not fit is dropped whole and counted.

Range histogram and peaks
-------------------------

For every accepted photon that passes the filter, a channel forms one
hypothesis against each of the ``N_LANES`` (7) most recent emissions that are
not later than the photon. A hypothesis is valid when
``0 <= photon - emission < 2048`` modulo 2^24, and a valid hypothesis adds 1
to bin ``photon - emission``. Bins saturate at 65,535. Every valid hypothesis
is counted, whatever the order and spacing of photons. In particular:

- Two photons that hit the same bin in back-to-back cycles add 2.
- Photons that hit the two bins of one SRAM word (an even bin and the odd bin
  above it) in any cycles, close together or not, add to each bin separately.
- Hypotheses of one photon that all fall into one bank are counted, at one
  bank update per cycle.

A photon is compared with the emissions recorded when it reaches the
hypothesis stage, which may be some cycles after its acceptance. The channel
keeps ``N_LANES + 3`` emission times at seven lanes and passes over up to
three that are later than the photon. An emission's time runs up to 200 ns
ahead of its trigger, a photon is accepted up to 250 ns after its own time and
then waits up to 30 cycles (218 ns) in the input buffer and queue, and three
emissions at the lane minimum fit in those 668 ns. A photon for which every
compared entry is later than itself, or missing, is late. It is dropped and
counted in ``LATE``.

At frame end each enabled channel sweeps its histogram. The matched sum is
``s[b] = h[b-1] + h[b] + h[b+1]`` for b from 0 to 2047, with ``h[-1]`` and
``h[2048]`` taken as 0, and ``s[-1]`` and ``s[2048]`` taken as 0. Bin b is a
peak when ``s[b] > s[b-1]``, ``s[b] >= s[b+1]`` and ``s[b] >= THRESHOLD``.
The four peaks with the largest sums are reported, largest first. Of two
peaks with equal sums the lower bin ranks first. Ranks without a peak are
reported with bit 55 clear. The sweep clears the histogram, so every frame
starts from zero.

Frames
------

The frame timer restarts in the cycle after ``RUN`` is set and then every
``FRAME_PERIOD`` cycles while it stays set.
A frame starts when the timer restarts, the previous report has been written
and ``LASER_EN`` is set. At the frame start the channel enables are taken
from ``CHAN_EN`` and held for the whole frame, and the histories are cleared.
The block then fires ``EMIT_COUNT`` emissions, waits the tail after the last
one (200 ns for ``EMIT_OFFSET``, 2,048 ns, the 250 ns delivery limit, the
218 ns worst wait and the pipeline drain, 394 cycles in all at seven lanes), sweeps the enabled channels and writes the report.
A timer restart that comes no later than the cycle that begins two edges
after the point buffer SRAM writes the previous report's last record waits
for that write, and the frame start is then counted as delayed. With ``LASER_EN`` clear the timer
still runs, but no frame starts, so ``FRAME_COUNT`` stays and no emission,
sweep or report happens (idle).

A channel that is enabled at a frame start but was not enabled in the frame
before runs a clear pass first, and the frame starts when that is done. The
clear pass of all four channels after a core reset or a BIST counts for each
of them, so the first frame after it runs none. Photons accepted during a
sweep, clear pass or BIST find an empty history and are counted as late.

Frame start timing
~~~~~~~~~~~~~~~~~~

The frame start is the cycle whose timebase the header carries. It falls as
the table gives, counted in ``clk`` cycles.

.. list-table::
   :header-rows: 1

   * - Case
     - Frame start
   * - On time
     - the cycle after the timer restart
   * - Delayed by the previous report (timer restart up to the cycle that begins two edges after the report's last write)
     - the cycle that begins three clock edges after the edge at which the
       point buffer SRAM writes that report's last record, which can be one
       cycle later than the cycle after the timer restart
   * - Delayed, seen at the ports, with k channels enabled
     - 1,181 + 16 k cycles after the previous frame's last ``laser_trig``
       (1,197, 1,213, 1,229 and 1,245), or two cycles later behind a dropped
       report, when none of the report's writes waits for the point buffer's
       reader. When one does, the start is free from that cycle on
   * - Either, with a clear pass
     - 269 cycles later than without it

The timer keeps its own cadence, so a clear pass delays only the frame that
it precedes. For example, with ``FRAME_PERIOD`` at 6,000, frames that start on
time, the third of them behind a clear pass, start 6,000, 6,269 and then 5,731
cycles apart.

A clear pass writes zeros to the 256 words of every bank, one word a cycle.
The other 13 cycles are the clear request's two registers at the top and the
partition edge, one cycle to start the pass, three cycles for the history to
settle, one drain cycle, four cycles for the last write to reach the banks
and two cycles for the completion to reach the sequencer. The drain takes one
cycle when the channel's queue and pipelines are empty. When several
channels clear together, the frame starts after the last of them.

A report is written when its last record is in the point buffer. That write
comes two edges after the edge at which the last peak word crosses from its
channel, or three when the buffer's reader takes the same SRAM in that cycle
(see Requests that meet). The report phase (phase 6 in ``STATUS``) therefore
lasts one cycle, or two when the last write waited for the reader. A dropped
report writes nothing, and a frame waiting behind it begins five edges after
its last peak word crosses, as behind a written report whose last write did
not wait.

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``. The master
raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable,
and holds them until it sees ``reg_ack``. The block raises ``reg_ack`` when
the access is done, with ``reg_rdata`` valid for a read. The master then
lowers ``reg_req``, and the block lowers ``reg_ack`` after that. The master
may raise the next request once it has seen ``reg_ack`` low. An access takes
at most eight ``reg_clk`` cycles from request to acknowledge. An access to a
channel register runs a handshake on the internal bus and takes up to two
cycles more than one to a top register.

Addresses are 32-bit word addresses. Reads of an unused address return 0 and
writes to it do nothing. Every access is idempotent, so an access cut off by a
core reset can be repeated.

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Addr
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ``ID``
     - RO
     - 0x52430217
     - [31:16] 0x5243, [15:8] version 2, [7:4] metal revision, [3:0] ``N_LANES``
   * - 0x01
     - ``CTRL``
     - RW
     - 0
     - [0] ``RUN``, [1] ``LASER_EN``, [7:4] ``CHAN_EN``, [8] ``BIST_REQ``
   * - 0x02
     - ``STATUS``
     - RO
     - 0
     - [2:0] phase, [8] ``BIST_DONE``, [9] ``BIST_FAIL``, [13:10] channel BIST fails, [14] point buffer BIST fail, [15] clear pass running
   * - 0x03
     - ``FRAME_PERIOD``
     - RW
     - 20000
     - [23:0] cycles from one timer restart to the next, taken at the next restart; 0 gives 2^24
   * - 0x04
     - ``EMIT_BASE``
     - RW
     - 47
     - [15:0] cycles, read back as written and raised to the lane minimum where it is used
   * - 0x05
     - ``EMIT_JITTER``
     - RW
     - 0x3F
     - [15:0] mask on the LFSR
   * - 0x06
     - ``EMIT_COUNT``
     - RW
     - 16
     - [15:0] emissions per frame
   * - 0x07
     - ``EMIT_OFFSET``
     - RW
     - 0
     - [23:0] ns added to each emission time
   * - 0x08
     - ``LFSR_SEED``
     - RW
     - 0xACE1
     - [15:0], read back as written; the seed rule of Laser and emissions applies where it is loaded
   * - 0x09
     - ``FRAME_COUNT``
     - RO
     - 0
     - [15:0] frames started, wrapping
   * - 0x0A
     - ``REPORT_DROPS``
     - RO
     - 0
     - [15:0] reports dropped, holding at 65,535
   * - 0x0B
     - ``LATE_STARTS``
     - RO
     - 0
     - [15:0] frame starts delayed by a report, holding at 65,535
   * - 0x0C
     - ``TIMEBASE``
     - RO
     -
     - [23:0] timebase when the read reached the core
   * - 0x0D
     - ``PT_LEVEL``
     - RO
     - 0
     - [9:0] records in the point buffer

Bits outside the named fields read 0 and ignore writes.

``ID`` holds the part number, the version of the register layout, the metal
revision and the lane count. Software takes the lane count from [3:0] and the
metal revision from [7:4]. The revision bits come from tie cells beside the
register block, and a fix made on the metal layers alone raises the revision.
Release 1.2 is such a fix and reads 0x52430217 (seven lanes, metal revision
1). Release 1.3 holds the same change in its RTL and is laid out anew, and it
reads 0x52430217 too: the saturating counters belong to metal revision 1, and
the register layout, version 2 in [15:8], has not changed. A 1.3 part and a
1.2 part have the same function and the same ``ID``; only the chip's own mask
revision tells them apart. A later metal-only fix on Release 1.3 raises the
revision to 2. Release 1.1 parts are at metal revision 0 and read
0x52430207. Release 1.0 used layout version 1, with ``N_LANES`` in [7:0]
(0x52430107), and software should check [15:8] before it decodes the low
byte.

``REPORT_DROPS`` and ``LATE_STARTS`` count dropped reports and delayed frame
starts from the core reset. From metal revision 1 on, each counter stops at
65,535 and holds that value through any further events until the next core
reset (``rst_n``), which clears it. The register-port reset (``reg_rst_n``)
leaves both counters as they are. A reading of 65,535 therefore means at
least 65,535 events, and once a counter holds, the difference between two
readings no longer counts the events between them. At metal revision 0 both
counters wrap from 65,535 to 0, so 65,536 events read as none.
``FRAME_COUNT`` is a sequence number and wraps at every revision, as the frame
number in the header does. The header's drop and delayed-start fields count
only since the previous header and saturate at 255 at every revision.

Phases in ``STATUS``: 0 idle, 1 clear pass, 2 BIST, 3 emissions, 4 tail,
5 sweep, 6 report.

A 0-to-1 write of ``BIST_REQ`` requests the memory BIST of all 18 SRAMs.
It starts once no frame runs and the point buffer is empty, and no frame
starts while it waits. With ``pt_ready`` held low a request therefore waits,
and frames stop, until the receiver has read the buffer out. A request made
while BIST runs starts one more run after it. It runs once, ``BIST_DONE`` and ``BIST_FAIL`` are then
valid, and a clear pass of all channels follows. ``BIST_DONE`` is cleared by
the next BIST start and by the core reset.

Channel registers
~~~~~~~~~~~~~~~~~

Channel k (0 to 3) takes 32 words from 0x80 + 0x20 k. Offsets:

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ``CFG``
     - RW
     - 0
     - [6:0] ``PIXEL_MATCH``, [14:8] ``PIXEL_MASK``
   * - 0x01
     - ``THRESHOLD``
     - RW
     - 4
     - [17:0] least matched sum of a peak
   * - 0x02
     - ``PHOTONS``
     - RO
     - 0
     - photons accepted while the channel ran, filtered ones included, 32 bits, wrapping
   * - 0x03
     - ``LATE``
     - RO
     - 0
     - photons dropped as late
   * - 0x04
     - ``FILTERED``
     - RO
     - 0
     - photons rejected by the pixel filter
   * - 0x05
     - ``TDC_LOST``
     - RO
     - 0
     - photons with bit 31 set, filtered ones included
   * - 0x06
     - ``UPDATES``
     - RO
     - 0
     - bin updates written to the SRAMs, those of a bin at 65,535 included
   * - 0x07
     - ``STATUS``
     - RO
     - 0
     - [0] busy (sweep, clear pass or BIST), [1] ``BIST_DONE``, [2] ``BIST_FAIL``
   * - 0x08 to 0x0B
     - ``PEAK0`` to ``PEAK3``
     - RO
     - 0
     - the last report's peaks: [31] found, [30:29] rank, [28:11] sum, [10:0] bin; a rank without a peak reads [31] clear, its own rank and sum and bin 0

A channel's registers can be read and written while it is stopped. The
access opens the channel's clock for as long as it is pending, and the result
is the same as with the channel running. A counter read includes every event
of the cycles before the one in which the channel serves it, also an event of
the last cycles before the channel's clock stopped.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Same bin updated in back-to-back cycles
     - both updates count; the newer read is replaced by the older update in flight
   * - Both halves of one SRAM word updated close together
     - both count; the whole word is forwarded, matched on the word address
   * - A bank's queue has several waiting entries
     - the oldest goes first
   * - Photon during a sweep, clear pass or BIST
     - accepted, counted in ``PHOTONS`` and ``LATE``, never binned
   * - Emission and photon in the same cycle
     - order free, because photons arrive at least 30 ns after their time
   * - Register access to a stopped channel
     - served as if the channel ran
   * - ``THRESHOLD`` written during the channel's sweep
     - forbidden until the report: the sweep reads it in every cycle, so part of the bins would be judged with each value
   * - Point buffer writer and reader on one SRAM in one cycle
     - the reader goes first, the writer a cycle later
   * - Register write and a frame start in one cycle
     - ``CHAN_EN`` is sampled at the frame start, so a write in that cycle applies to the next frame
   * - ``BIST_REQ`` set while a frame runs or records wait in the point buffer
     - BIST starts once the report is written and the buffer is empty, and no frame starts before it

Resets
------

``rst_n`` resets the core. It is asserted asynchronously and released through
a two-flop synchronizer on ``clk``. It clears every control register, the
timebase, the frame sequencer, the channels' queues and pipelines, the point
buffer pointers and the register values. It leaves SRAM contents undefined,
so every core reset release is followed by a clear pass of all four channels,
269 cycles from its request to its completion (Frame start timing), before
the first frame can start. ``tsN_ready`` and
``pt_valid`` are 0 in reset. A register access that is pending when the core
reset falls is not lost at the port. If the core had already run it, its
acknowledge can still reach ``reg_ack`` in the two ``reg_clk`` cycles after
``rst_n`` falls, and it is not repeated. Otherwise ``reg_ack`` is given once
the core is out of reset, for an access that ran after the reset ended. The
core reset reaches the ``reg_clk`` flops only through the core's acknowledge
and its synchronizer, so they change only on ``reg_clk`` edges. Its minimum length is
16 ``clk`` cycles (116 ns). Every register is cleared asynchronously at once,
and the length covers the reset tree's insertion delay and the cells' reset
pulse width with a wide margin.

``reg_rst_n`` resets the register port. It is asserted asynchronously and
released through a two-flop synchronizer on ``reg_clk``. It clears the port's
request and acknowledge flops. The address and write data flops have no reset
and are loaded only for a new request while ``reg_rst_n`` is high, so a core
access already running completes with the address and data that it started
with. Its minimum length is 3 ``reg_clk`` cycles (150 ns), which covers a core
access in flight. ``reg_ack`` is 0 in reset and the port takes no request.

A ``reg_ack`` that has been given is held until ``reg_req`` is low and the
core has dropped its own acknowledge. Of the two resets only ``reg_rst_n``
clears it.
While it is held, the request is not passed to the core, so an access that a
core reset cut off after its acknowledge is not repeated.

``test_mode`` bypasses both synchronizers, so the tester drives the resets.

Clock gates in test mode
------------------------

Every unit behind a root clock gate (each channel, the emission schedule and
the merger) stops while it has no work, and so do the top's registers behind
its four local gates (configuration, bus and read data, the register port's
data, the frame counters). In functional operation a stopped
channel's bank SRAMs and an idle merger's point buffer SRAMs see no clock
edge, and a register access opens a channel's gate only while it is pending.
With ``test_mode`` at 1 every root and local gate is held open whatever its enable, so
every register and SRAM of the block is clocked by every ``scan_clk`` edge,
stopped channels and an idle merger included. Scan shift and capture depend
on this, because a register behind a closed gate would neither shift nor
capture.
