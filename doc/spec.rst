Elnath-RCU specification
========================

Elnath-RCU is a four-channel lidar range correlator. The laser fires on a
jittered LFSR schedule, several times inside one 2,048 ns range window, so an
echo cannot be tied to one shot. Each channel therefore pairs each photon
timestamp with the recent emissions, forms the range hypothesis (photon time
minus emission time) and adds one to that bin of a 2,048-bin histogram. True
echoes pile up in one bin while aliases spread over the whole range. At frame
end each channel sweeps its histogram, takes a 3-bin matched sum and reports
its four largest peaks, which the top merges into point records.

The block is built in IHP SG13G2 for 137.5 MHz (7.27 ns) at the slow corner
(1.08 V, 125 C). It is one channel partition, hardened once and placed four
times, plus the top. What is seen at the ports and registers is fixed in the
interface specification (Elnath-RCU interface), and this document does not
repeat its formats. Figures marked *estimate* rest on the plan's cell counts or
on typical SRAM data and are replaced by measured ones in the run records.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cells (estimate)
     - SRAMs
   * - channel partition
     - ``rcu_channel``
     - ``u_chan0`` to ``u_chan3``
     - 17,000 each
     - four ``RM_IHPSG13_2P_256x32_c2_bm_bist``
   * - top
     - ``elnath_rcu``
     - 1
     - 12,000 of its own
     - two ``RM_IHPSG13_1P_256x64_c2_bm_bist``

The cell counts are placed counts, scan flops, clock tree and repair buffers
included.

Channel
-------

Pipeline
~~~~~~~~

A photon is taken from the link, turned into ``N_LANES`` hypotheses (seven,
see Lanes), queued per bank and accumulated in four bank pipelines. Edge N is
the rising ``clk`` edge N, and the photon transfer completes at edge 0 on the
partition pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - What is registered
     - Unit
   * - 0
     - timestamp taken from the pins into the input buffer (``ts_valid`` and ``ts_ready``)
     - ``rcu_history``
   * - 1
     - ``N_LANES`` hypotheses (valid, bin[10:0]) in the stage-1 registers
     - ``rcu_history``
   * - 2
     - oldest waiting entry of each bank, or the new photon's lane when none waits, in that bank's request register at the SRAM address pins
     - ``rcu_dispatch``
   * - 3
     - SRAM port A samples the read address
     - ``rcu_bank``
   * - 4
     - read data in the read register at the ``A_DOUT`` pins
     - ``rcu_bank``
   * - 5
     - forwarding select and saturating increment into the write-back register
     - ``rcu_bank``
   * - 6
     - SRAM port B samples the write
     - ``rcu_bank``

Latency is counted from the edge at which the transfer completes on the block's
pins to the edge at which port B samples the write. The timestamp link runs
straight from the top's pins into the partition with no top register between,
so a photon's first update is written six cycles after acceptance. The limit
is seven. The accumulate loop (write-back register, forwarding select, 16-bit
saturating increment, write-back register) is a single cycle, and no logic
stands between ``A_DOUT`` and the read register.

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``rcu_history``
     - four-entry input buffer, pixel filter, emission history of ``N_LANES + LATER_MAX`` (10) entries, stage-1 hypothesis subtractors
   * - ``rcu_dispatch``
     - conflict queue of ``2 * N_LANES`` (14) entries and the crossbar from the queue and the seven lanes into the four banks
   * - ``rcu_bank`` (four)
     - request register, SRAM, read register, forwarding, saturating add, write-back
   * - ``rcu_sweep``
     - frame-end sweep and clear pass, 3-bin matched sum, four largest peaks
   * - ``rcu_bist``
     - march C- controller for the four banks
   * - ``rcu_chan_regs``
     - channel registers on the internal bus
   * - ``rcu_channel``
     - registers the partition inputs, holds the units, drives the outputs

Input buffer and admission
~~~~~~~~~~~~~~~~~~~~~~~~~~

``ts_ready`` is registered, so photons can still arrive for a cycle or two
after the channel decides it is full. The input buffer holds four timestamps to
cover that, and it is bypassed when empty so it adds no latency. ``ts_ready``
is high while the buffer can take one more. Admission to the queue is decided
where hypotheses enter it. Stage 1 holds its photon until ``N_LANES`` queue
entries are free, and the queue never drops or overwrites an entry.

Each cycle each bank takes its oldest waiting entry. A bank with nothing
waiting takes the lowest lane of the new photon that falls into it at once,
and the photon's other valid lanes are written into free entries. The crossbar
therefore picks, for each of the four banks, one of the 14 entries or one of
the seven lanes. With uniform photon times and a saturated input the
workload run measured 3.71 updates per cycle on the slowest channel at seven
lanes (sign-off run on c0dd1df), against the required 2.0. The plan's bank
occupancy estimate gave 3.0 at six lanes (see Lanes).

Bank mapping
~~~~~~~~~~~~

Bin b lives in bank b[2:1], word b[10:3] and half b[0], with the even bin in
the low half. Bin 1,234 (0x4D2), for example, is the low half of word 154 in
bank 1. A read of one word in all four banks returns eight consecutive bins
(word w holds bins 8w to 8w+7), which is what the sweep needs.

Forwarding
~~~~~~~~~~

Each bank is a two-port 256x32 SRAM with port A reading and port B writing.
The SRAM has no conflict handling, and a read and a write of one address at the
same edge return undefined data for the whole word. An update is visible to a
read only from the edge after its port B write, so any update one, two or
three cycles ahead of a read in the same bank must be forwarded.

Forwarding carries the whole 32-bit word. The write-back register and the
forwarding registers hold both halves, the match is on the word address alone,
and the newest match wins. Only the selected half is incremented, saturating at
65,535. Consider bins 100 and 101, the two halves of word 12 in bank 2. If the
update of bin 100 is requested at edge 2 and that of bin 101 at edge 5, the
second read meets the first write at edge 6 and gets an undefined word, bin
101 included, although only bin 100 was being written. A forward keyed on the
half would miss, because the halves differ, and bin 101 would be incremented
from undefined data. With the whole word forwarded the second update takes the
word from the first update's forwarding register, whose other half holds bin
101's value as read at edge 3. The write may still mask port B to its own
half (``B_BM``) or write the whole word, since both are correct once the whole
word is forwarded.

Emission history and late photons
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top broadcasts each emission time (``em_valid``, ``em_time[23:0]``) to
all channels. Emissions are at least 2,048 / ``N_LANES`` ns apart (41 cycles,
298.2 ns, at seven lanes), so at most ``N_LANES`` of them fall inside one range
window.

A photon meets the history only when it reaches stage 1, which can be well
after its acceptance. The worst wait is when the queue is full, one photon
is held in stage 1 and three more sit in the buffer ahead of the new one, and
every hypothesis of those four photons falls into one bank. That bank drains
one entry a cycle, so each of the four needs ``N_LANES`` cycles before the next
can enter, and two more cycles bring the new photon from the buffer through
stage 1. That gives ``4 * N_LANES + 2`` cycles, 30 cycles (218 ns) at seven
lanes.

An emission's time is the timebase in its trigger cycle plus ``EMIT_OFFSET``,
which stays below 200 ns, so an emission triggered up to 200 ns before a
photon's own time is already later than the photon. A photon may be accepted
up to 250 ns after its own time, so by the time it reaches stage 1 the
history can hold emissions later than the photon that were triggered in a
window of up to 200 + 250 + 218 = 668 ns. In cycles that is 28 + 35 + 30 =
93, and with emissions at least 41 cycles apart three of them fit in it. In
general ``LATER_MAX`` is 63 + ``WAIT_CYCLES`` cycles divided by the least
emission spacing, rounded up: two at four to six lanes and three at seven and
eight (see Lanes). The history therefore keeps ``N_LANES + LATER_MAX``
emission times, ten at seven lanes.
Stage 1 compares the photon with the ``LATER_MAX + 1`` newest valid entries
and uses the ``N_LANES`` entries that start at the first one not later than
the photon (photon minus emission, as a signed 24-bit difference, at least 0).
If none of them qualifies, the photon is late, and it is dropped and counted
in ``LATE``. A hypothesis is valid when 0 <= photon - emission < 2048, modulo
2^24. Fewer compared entries would not do, because a photon delivered at the
limit behind a full queue, with ``EMIT_OFFSET`` near its limit, would find
all of them later than itself and be dropped although its hypotheses are
good.

Sweep and clear pass
~~~~~~~~~~~~~~~~~~~~

At frame end the sequencer starts the sweep in every enabled channel, after
the tail described under Top. The channel invalidates its history, waits for
its queue and pipelines to drain, and then reads word 0 to 255 of all four
banks together into the bank read registers (128 bits, eight bins). It clears
the same word through port B in the next cycle and leaves the third cycle
empty, so each bank makes two accesses in three cycles. Full load is the peak
that the grid is signed off for, and the sweep runs in all channels at once,
so it must stay below full load. Reading and clearing in every cycle would
double full load's SRAM power (130.8 mW against 16.4 mW a channel at full
load, typical Liberty, *estimate*). Alternating reads and clears matches full
load's SRAM power, but the sweep's datapath then switches more than the
channel does at full load, and the routed netlists drew 134.2 mW in the sweep
against 128.0 mW at full load. The empty third cycle takes a third off both
the SRAM accesses and the datapath's switching. A sweep takes 768 cycles of
reads, clears and empty cycles plus the drain, the read latency and four peak
words, about 790 cycles (5.7 us).

The matched sum is ``s[b] = h[b-1] + h[b] + h[b+1]``, 18 bits wide, with
``h[-1] = h[2048] = 0``. A bin is a peak when ``s[b] > s[b-1]``,
``s[b] >= s[b+1]`` and ``s[b]`` is at least ``THRESHOLD``. The sweep keeps the
four largest peaks, ties going to the lower bin, and sends four peak words over
the peak link, rank 0 first. Photons that arrive during a sweep find an empty
history and are counted as late.

SRAM contents are undefined after power-up and reset, and BIST leaves its last
background in them. A clear pass writes zero to one word of all four banks in
every cycle through port B, with no reads, and reports nothing. It takes 256
cycles after the drain and ends with a ``sweep_done`` pulse. The sequencer
starts one (``clear_start``) in all channels after every core reset release and
after BIST, and in a channel that is enabled at a frame start after being
stopped. Channel enables change only at frame boundaries with the channel
drained. Writing all four banks every cycle draws 4 x 33.4 pJ a cycle, about
12% more SRAM power than full load's two reads and two writes, but the rest of
the channel is idle then, so the block stays below full-load power
(*estimate*). The power script reports the sweep and clear-pass windows beside
full load.

BIST
~~~~

``rcu_bist`` runs march C- with solid and checkerboard backgrounds on all four
banks together, through the SRAMs' own BIST pins (``*_BIST_*``, with
``*_BIST_CLK`` on the bank clock). Writes go through port B and reads through
port A. ``*_BIST_EN`` changes only with both ports idle for one cycle before
and after, as the SRAM datasheet asks. Read data is compared in the bank read
registers two cycles after the read enable register was set. The top's point
buffer has its own instance (two memories, 64 bits, single port). At one
operation a cycle a run takes about 5,100 cycles (37 us, *estimate*). BIST runs
in ``func`` mode, is followed by a clear pass, and must pass in simulation of
the synthesized and final netlists. A reset during BIST leaves the contents
undefined, which the clear pass after the reset repairs.

Power rules
~~~~~~~~~~~

``A_MEN`` and ``B_MEN``, and the BIST enables, are high only in a cycle with a
real access, and ``A_DLY`` and ``B_DLY`` are tied to 1. Registers without a
reset take data only under an enable, so synthesis infers clock gates for
them. At least 90% of flops must sit behind a gate. Whole units are stopped by
the root gates at the top (see Clock structure).

Partition ports
~~~~~~~~~~~~~~~

All ports are on the edge that faces the spine. Each input is registered at
the partition edge, except ``ts_valid`` and ``ts_data``, which go straight into
the input buffer, and each output comes from a register. Budgets are derived
under Port budgets.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
     - Budget (ns)
   * - ``clk``
     - in
     - 1
     - core clock, gated at the top (``scan_clk`` in shift)
     -
   * - ``rst_n``
     - in
     - 1
     - core reset, synchronized at the top
     -
   * - ``ts_valid``, ``ts_data``
     - in
     - 1, 32
     - timestamp link from the top's pins
     - 4.1
   * - ``ts_ready``
     - out
     - 1
     - registered ready
     - 4.1
   * - ``em_valid``, ``em_time``
     - in
     - 1, 24
     - emission broadcast
     - 3.6
   * - ``frame_start``, ``sweep_start``, ``clear_start``, ``bist_start``
     - in
     - 1 each
     - one-cycle pulses from the sequencer
     - 3.6
   * - ``sweep_done``
     - out
     - 1
     - pulse at the end of a report sweep (after the last peak word was taken) or of a clear pass
     - 3.6
   * - ``bist_done``
     - out
     - 1
     - pulse
     - 3.6
   * - ``bist_fail``
     - out
     - 1
     - level, valid from ``bist_done`` to the next ``bist_start``, cleared by reset
     - 3.6
   * - ``pk_valid``, ``pk_data``
     - out
     - 1, 32
     - peak word: [31] found, [30:29] rank, [28:11] sum, [10:0] bin
     - 3.6
   * - ``pk_ready``
     - in
     - 1
     - peak link ready
     - 3.6
   * - ``rb_req``, ``rb_we``, ``rb_addr``, ``rb_wdata``
     - in
     - 1, 1, 5, 32
     - internal bus request, a level held until ``rb_ack``
     - 3.6
   * - ``rb_ack``, ``rb_rdata``
     - out
     - 1, 32
     - acknowledge level that follows ``rb_req``, read data valid with it
     - 3.6
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - test controls
     - constant in each mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - scan chains (``scan_out`` tied to 0 in RTL, stitched by the flow)
     - 12 on ``scan_clk``

The internal bus is a four-phase handshake inside the ``clk`` domain with one
access at a time. The channel raises ``rb_ack`` with ``rb_rdata`` one or more
cycles after it sees ``rb_req``, and lowers it after ``rb_req`` falls.

Top
---

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - clocks and resets
     - ``rcu_clkrst``
     - test clock muxes, root gates, reset synchronizers
   * - timebase and emission generator
     - ``rcu_emitter``
     - 24-bit ns timebase and ``tb_zero`` (ungated), LFSR schedule, ``laser_trig`` and emission broadcast (gated)
   * - frame and power sequencer
     - ``rcu_sequencer``
     - frame timer and phases, clear passes, BIST start, root gate enables
   * - register port
     - ``rcu_regport``
     - ``reg_clk`` handshake and crossing into ``clk``
   * - register block
     - ``rcu_regs``
     - top registers and the internal bus to the channels
   * - report merger
     - ``rcu_merger``
     - peak collection, point records, point buffer with its own ``rcu_bist``, output link

**Timebase.** The timebase counts whole nanoseconds. One cycle is 80/11 ns,
so it adds 7 each cycle and one more whenever a modulo-11 accumulator, which
adds 3 each cycle, wraps. The accumulator holds the fraction in elevenths of a
nanosecond. Because the core reset is released through a synchronizer, its
cycle is not known outside, and the block drives ``tb_zero`` for the TDC array
to align to. ``tb_zero`` is 1 only when the timebase and the accumulator are
both 0, which is the first cycle after reset release and then every fifth
wrap. A period of 2^24 ns is 2,306,867.2 cycles, so only every fifth wrap
(11,534,336 cycles, 83.9 ms) lands on a cycle edge. At the other wraps the
cycle that reads 0 to 7 starts up to 8 ns off zero, and a TDC aligned to it
would be off by that much (about 1.2 m).

**Emission generator.** The interval is ``max(EMIT_BASE, EMIT_MIN_CYCLES) +
(lfsr & EMIT_JITTER)`` cycles. An emission is the rising edge of
``laser_trig``, and its time is the timebase in that cycle plus
``EMIT_OFFSET``.

**Frame sequence.** The frame timer starts a frame. The histories are cleared,
``EMIT_COUNT`` emissions are fired, and the sequencer waits for the tail:
``EMIT_OFFSET`` (up to 200 ns), 2,048 ns for the farthest echo, 250 ns of
delivery allowance, the 218 ns worst wait and the queue and pipeline drain,
394 cycles at seven lanes. All enabled
channels then sweep, and the merger writes one header and four points per
enabled channel. With the reset values (16 emissions, ``EMIT_BASE`` 47 and a
jitter mask of 0x3F), a frame takes about 1,260 cycles of emissions, 394 of
tail and 790 of sweep, well inside the 20,000-cycle frame period. The next
frame starts when the timer expires and the report is written, and a late
report delays the start, which is counted in ``LATE_STARTS`` and in the next
header.

**Point buffer.** The two single-port 256x64 SRAMs form one 512-entry FIFO,
entry i in SRAM i mod 2. When the writer and the reader want the same SRAM in
one cycle the reader goes first, and the two then stay out of phase, so the
buffer sustains a write and a read every cycle. Read data is registered at the
SRAM and passes a two-entry output buffer to ``pt_data``. A report that does
not fit is dropped whole and counted in ``REPORT_DROPS`` and in the next
header. Both register counters wrap in Release 1.1 and hold at 65,535 in
Release 1.2 (Release 1.2: saturating error counters).

**Register port.** ``reg_req``, ``reg_we``, ``reg_addr`` and ``reg_wdata`` are
first registered on ``reg_clk``. The request flop is reset by ``reg_rst_n``.
The address and write-data flops have no reset and load only for a new request
while the synchronized ``reg_rst_n`` is high, so a reset of the port cannot
change an access that the core is already running. The registered request is
synchronized into ``clk``, the access runs on the internal bus, and the core's
acknowledge is synchronized back. Address and data are held by the protocol and
cross as qualified data. ``reg_ack`` is a ``reg_clk`` flop reset only by
``reg_rst_n``. Once set it masks the request to the core, and it clears only
when ``reg_req`` is low and the synchronized core acknowledge is low, so one
request gets exactly one acknowledge even when a core reset cuts into it. The
core acknowledge is cleared by either reset, so no request is acknowledged
while either domain is in reset. Accesses are idempotent, and an access cut off
by a core reset before its acknowledge runs again after the reset. The top's
registers take 0x00 to 0x7F and channel k takes 32 words from 0x80 + 0x20 k.

**Internal bus.** Each channel has its own ``rb_*`` port, registered on both
sides. A channel's root gate is open while an access to it is pending, so a
stopped channel's registers stay readable.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Top port
     - Partition port
     - Period
     - Mode
   * - ``clk``
     - ``clk``
     - ``clk``
     - 7.27 ns (137.5 MHz), setup uncertainty 0.22 ns, hold 0.05 ns
     - ``func``
   * - ``reg_clk``
     - ``reg_clk``
     -
     - 50 ns (20 MHz), asynchronous to ``clk``
     - ``func``
   * - ``scan_clk``
     - ``scan_clk``
     - ``clk``
     - 40 ns (25 MHz)
     - ``shift``

``func`` is normal operation, memory BIST included, with ``test_mode`` and
``scan_en`` at 0. In ``shift`` both are 1 and every flop runs on ``scan_clk``.
Both modes are timed at the slow and fast corners with 5% OCV derates.

Clock structure
~~~~~~~~~~~~~~~

``clk`` enters on the south edge of the spine, passes the test mux
(``scan_clk`` when ``test_mode`` is 1) and runs to the root at the centre of
the spine. The root gates stand next to it, one for each channel, one for the
emission generator's schedule and one for the merger. They are
``sg13g2_slgcp_1`` cells behind ``rcu_clock_gate`` with the test enable on
``test_mode``. A stopped channel then costs nothing past its gate, trunk
included, which is what makes idle cheap. The sequencer, the register block,
the register port's ``clk`` side and the timebase stay on the ungated branch,
where three local gates (``rcu_clock_gate``, test enable on ``test_mode``)
take the registers that change only on an access or a frame event (Clock
gating at the top). ``reg_clk`` has its own test mux and feeds only the
register port, whose data registers sit behind a fourth local gate.

Each gated channel clock runs on a trunk of equal length from the root to the
middle of that partition's spine edge, where its ``clk`` pin sits. The root is
at (1,910, 1,020) um and the four pins at x = 1,490 or 2,330 um and y = 510 or
1,530 um, so each trunk is about 930 um of Manhattan wire. Because the north and
south partitions have the same orientation rather than being mirrored top to
bottom, the middle of the edge is the only pin position that gives all four trunks the
same length.

.. list-table::
   :header-rows: 1

   * - Segment
     - Budget (ns)
     - What it covers
   * - top pin to root
     - 0.6
     - test mux and about 1,000 um from the south edge to the centre
   * - root gate and trunk
     - 0.9
     - gate and about 930 um of buffered trunk
   * - inside the partition
     - 2.2
     - partition tree, inferred clock gates included
   * - total
     - 3.7
     - before derates

With the 5% derates and the spread between the four trees the insertion comes
to 4.3 to 4.9 ns, under the 5.1 ns cap, so the partition tree has little room
past 2.2 ns. The top's own registers are delayed to the partitions' mean
latency, taken from the partition's timing view less 0.1 ns. Routed and timed
flat, the partitions' registers arrive about 0.1 ns earlier than the view
gives, and without that correction the top's latest registers (the merger's
output stage) widened the SRAM window below to 0.703 ns at slow on commit
2539d5e. With it the window is 0.61 ns (flow's extraction). The top's tree is built with the partitions' clock pins carrying their
insertion from the partition timing model, so the builder balances the top's
sinks to them, and skew through the hierarchy stays within 0.7 ns.

**SRAM clocks.** The SRAM read is the critical path. Clock to ``A_DOUT`` is
5.25 to 5.40 ns at the slow corner, and after OCV, uncertainty and setup about
1.1 ns is left for wire and skew. At the fast corner the SRAM inputs need 0.33
to 0.35 ns of hold on ``A_ADDR`` and 0.39 to 0.40 ns on ``B_DIN`` and ``B_BM``,
against about 0.12 ns from a register next to the pin. Each SRAM's clock pins
are therefore driven from a shorter branch of the partition tree, 0.32 ns
ahead of the bank registers at the fast corner. That settles hold on the 84
inputs of a bank, and hold repair adds a few buffers where ``B_DIN`` and
``B_BM`` fall short after the 50 ps uncertainty. The lead costs the input
paths, which have about 5 ns to spare, and adds to the read path's margin.
Because the lead is a difference of buffer delays, it grows with them, to
about 0.5 ns at typical and 0.75 ns at slow. The skew check counts the SRAM
clock pins with the registers after taking off the 0.32 ns lead, so at the
slow corner the extra growth must fit within the 0.7 ns limit together with
the register spread. With a lead of 0.35 ns at the fast corner, that window
came to 0.78 ns at slow.

Clock gating at the top
~~~~~~~~~~~~~~~~~~~~~~~

Behind the root gates sit the merger and the emission generator's schedule,
606 of the top's 1,140 flops. Four local gates take 392 more: the register
block's configuration, bus and read-data registers (``u_access_gate``, open
while an access is pending or a channel read is on the bus), the register
port's data registers on each side (``u_port_load_gate`` on ``reg_clk``, open
for a new request or its acknowledge; ``u_load_gate`` on ``clk``, open for the
access start), and the sequencer's frame counters and frame start time
(``u_count_gate``, open at a frame start, when a header is written and while
emissions or the tail run). So 998 of the top's flops (87.5%) are gated, and
98.78% of the chip's against the 90% target (gating script on the compact
final netlists of the repaired RTL, run record Repairs of the released
design). The other 142 run on the free ``clk`` or ``reg_clk``, for the
reasons in the table.

The top gets no inferred gate. Every clock of the top passes a test clock mux
before it reaches a register, and synthesis infers no gate behind such a mux.
Trial syntheses of the register block inferred gates for all but a few of its
enabled registers with its clock taken from a port or through a buffer, and
none through the test clock mux. So register enables that gate well in the
partition would stay multiplexers at the top, and the gates that pay are made
explicitly in the RTL.

The table lists the top's register groups that had no gate at c0dd1df, with
the idle power of their flops then (per-instance power of the idle window of
the power check on c0dd1df, clock pins included; for the reset
synchronizers, which have four flops now, the same on the standard final
layout of 1d1a048) and the reason why a group stays ungated, or the gate
that it has now.

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - Flops
     - Clock
     - Idle (uW)
     - Why no gate
   * - reset synchronizers
     - ``u_clkrst``: ``u_core_reset``, ``u_port_reset``
     - 4
     - ``clk`` 2, ``reg_clk`` 2
     - 14
     - They make the resets, so they have to run before any enable is defined.
   * - crossing synchronizers
     - ``u_regport``: ``u_request_sync``, ``u_ack_sync``
     - 4
     - ``clk`` 2, ``reg_clk`` 2
     - 13
     - They sample an asynchronous level at every edge.
   * - timebase
     - ``u_emitter``: ``timebase``, ``fraction``, ``tb_zero``
     - 29
     - ``clk``
     - 204
     - It advances every cycle and never stops. Only its upper bits, which change on a carry, could take a gate.
   * - frame timer
     - ``u_sequencer``: ``timer``
     - 24
     - ``clk``
     - 148
     - It counts every cycle while ``RUN`` is set, in idle too. The upper bits could be gated on the carry, as for the timebase.
   * - channel status
     - ``u_sequencer``: ``sweep_done_q``, ``bist_done_q``, ``chan_bist_fail``
     - 12
     - ``clk``
     - 72
     - They sample the channels' outputs at every edge. A gate on the channel enables would work, because the sequencer keeps a channel's enable up for the edge after it sees a done pulse, but it gains 12 flops on a rule that a later change of the sequencer could break unseen.
   * - strobes
     - ``u_regs``: ``seed_load``, ``bist_request``; ``u_sequencer``: ``frame_start``, ``sweep_start``, ``clear_start``, ``bist_start``, ``buffer_bist_start``, ``report_start``, ``emit_start``
     - 21
     - ``clk``
     - 124
     - One-cycle pulses written in every cycle. An enable would need the pulse and its cause, about as much logic as it saves.
   * - handshake and sequencer control
     - ``u_regport``: ``request``, ``reg_ack``, ``host_req``, ``busy``, ``core_ack``; ``u_regs``: ``host_done``, ``rb_req``, ``rb_ack_q``, ``bus_busy``; ``u_sequencer``: ``state`` and its flags
     - 48
     - ``clk`` 46, ``reg_clk`` 2
     - 273
     - They change only on events, but nearly every bit has its own enable. Gates made by hand would repeat the state decode, and a term left out would stall the sequencer. Inferred gates would take those that pay.
   * - configuration registers
     - ``u_regs``: ``run``, ``laser_en``, ``chan_en``, ``bist_bit``, ``frame_period``, ``emit_base``, ``emit_jitter``, ``emit_count``, ``emit_offset``, ``lfsr_seed``
     - 119
     - ``clk``
     - 705
     - Gated by ``u_access_gate``: they change only on a register write.
   * - bus and read data
     - ``u_regs``: ``rb_we``, ``rb_addr``, ``rb_wdata``, ``host_rdata``
     - 70
     - ``clk``
     - 405
     - Gated by ``u_access_gate``: they load only on an access.
   * - register port data, core side
     - ``u_regport``: ``host_we``, ``host_addr``, ``host_wdata``
     - 41
     - ``clk``
     - 237
     - Gated by ``u_load_gate``: they load once for each access.
   * - register port data, ``reg_clk`` side
     - ``u_regport``: ``port_we``, ``port_addr``, ``port_wdata``, ``reg_rdata``
     - 73
     - ``reg_clk``
     - 62
     - Gated by ``u_port_load_gate``: they load on a new request and on its acknowledge.
   * - frame counters and start time
     - ``u_sequencer``: ``emit_left``, ``tail_left``, ``frame_count``, ``late_starts``, ``late_recent``, ``frame_time``
     - 89
     - ``clk``
     - 525
     - Gated by ``u_count_gate``: they change at a frame start, while emissions and the tail run, and when a header is written.
   * - total
     -
     - 534
     -
     - 2,781
     -

The synchronizers, the timebase and the frame timer (61 flops) must stay
ungated, apart from the counters' upper bits, which only inferred gating on
the carry would take. The channel status, strobes and control groups (81
flops) could be gated, but each gate would save little and add a rule to keep.
The last five groups (392 flops) change only on rare events and lacked a gate
only because synthesis infers none at the top. At c0dd1df their flops drew
1.93 mW of the idle window's 4.11 mW, so they, not the channels, set the idle
power. They are now behind the four local gates above, and
the idle window's standard-cell power fell from 4.11 mW to 1.63 mW (power
script on the final layouts of commit 2539d5e, typical corner), 1.3% of full
load against the 15% target.

The change was made under the RTL freeze, for the design review's finding
R20. Each local gate's enable is the union of the load conditions of the
registers behind it, so the registers keep their next-state functions.
``make prove-gates`` proves the synthesized top of dc75f69 equivalent to the
RTL before it, with each gate taken as the enable of its flops, at every
output and every pin of the partitions and SRAMs (run record "Proof of the top's local clock gates").
The synthesized top is proved equivalent to the new RTL, and the testbench passes
on it at both levels (bench with coverage, gate-level simulation, mutants).

Crossings
~~~~~~~~~

Between ``reg_clk`` and ``clk`` only the request and the acknowledge pass
synchronizers (``rcu_sync``, two flops). Address, write data and read data are
held by the handshake and cross as qualified data. These paths are bounded by
``set_max_delay -ignore_clock_latency`` at one core period (7.27 ns), shorter
than the two synchronizer stages that the qualifying signal passes, with
``set_false_path -hold``. No clock group is used. ``rst_n`` and ``reg_rst_n``
are asynchronous inputs into reset synchronizers and are bounded the same way.

Resets
------

The reset behaviour at the ports is fixed in the interface specification,
Resets, and this section only gives the structure. Each reset is asserted
asynchronously and released through a two-flop synchronizer
(``rcu_reset_sync``) in its own domain at the top, ``rst_n`` on the ungated
core root clock and ``reg_rst_n`` on ``reg_clk``. The channels get ``rst_n``
from the top's synchronizer. In ``test_mode`` both synchronizers are bypassed,
so the tester drives the resets.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum length
   * - ``rst_n``
     - timebase, sequencer, registers, channel queues and pipelines, point buffer pointers, core acknowledge (SRAM contents become undefined, and a clear pass follows)
     - 16 ``clk`` cycles (116 ns)
   * - ``reg_rst_n``
     - register port request and acknowledge flops (not the address and data flops)
     - 3 ``reg_clk`` cycles (150 ns)

No port accepts a transfer while the logic behind it is in reset.
``tsN_ready`` and ``pt_valid`` are 0 during the core reset, and ``reg_ack`` is
0 and no request is taken during ``reg_rst_n``.

Scan
----

Scan is full, with 20 chains: four in each partition and four at the top. A
chain stays inside one level, so a partition's chains run straight between
four of the top's ``scan_in`` pins and four of its ``scan_out`` pins. The
partition RTL ties ``scan_out`` to 0, and the flow swaps the flops after the
floorplan and stitches by location after a first global placement. No chain
ends on a synchronizer's first stage, to keep that flop's output loaded only by
the second stage. ``scan_en`` gets its own buffer tree. The SRAMs are not on
the chains and are tested by BIST. Each chain is checked by a shift simulation
of the final netlist.

Port budgets
------------

Budgets count from the mean clock arrival at the block's registers, as if
the outside registers were clocked at the block's mean insertion delay
(``at_mean_arrival``). The chip's clock tree must give those outside registers
that latency, which the integration notes state. Inputs are driven by
``sg13g2_buf_4`` and outputs load 10 fF. All minimum delays are 0.

.. list-table:: Top, ``elnath_rcu``
   :header-rows: 1

   * - Ports
     - Dir
     - Clock
     - Max (ns)
     - Source
   * - ``ts*_valid``, ``ts*_data``
     - in
     - ``clk``
     - 2.6
     - statement of work
   * - ``ts*_ready``
     - out
     - ``clk``
     - 2.6
     - specification, the adjacent TDC array as for the timestamps
   * - ``pt_valid``, ``pt_data``
     - out
     - ``clk``
     - 3.2
     - statement of work
   * - ``pt_ready``
     - in
     - ``clk``
     - 3.2
     - specification, same receiver as ``pt_data``
   * - ``laser_trig``
     - out
     - ``clk``
     - 3.6
     - statement of work, driver across the die
   * - ``tb_zero``
     - out
     - ``clk``
     - 2.6
     - specification, to the adjacent TDC array
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - in
     - ``reg_clk``
     - 20
     - statement of work
   * - ``reg_ack``, ``reg_rdata``
     - out
     - ``reg_clk``
     - 20
     - statement of work
   * - ``scan_in``
     - in
     - ``scan_clk``
     - 10
     - specification
   * - ``scan_out``
     - out
     - ``scan_clk``
     - 10
     - specification
   * - ``rst_n``, ``reg_rst_n``
     - in
     -
     - asynchronous
     - bounded into the reset synchronizers
   * - ``test_mode``, ``scan_en``
     - in
     -
     - constant in each mode
     - case analysis

The partition's budgets follow from the top's. The timestamp link has no top
register, so the partition gets the top pin's 2.6 ns plus 1.5 ns for the top's
wiring from the spine's north or south edge to the middle of the partition's
spine edge, about 930 um of buffered wire. The other partition ports talk to
a register in the spine, and the period is split in half between the top's
register and wire and the partition.

.. list-table:: Partition, ``rcu_channel``
   :header-rows: 1

   * - Ports
     - Dir
     - Max (ns)
     - Derivation
   * - ``ts_valid``, ``ts_data``
     - in
     - 4.1
     - 2.6 at the top pin plus 1.5 of top wiring
   * - ``ts_ready``
     - out
     - 4.1
     - 2.6 at the top pin plus 1.5 of top wiring
   * - every other input
     - in
     - 3.6
     - half the period for the top register and its wire
   * - every other output
     - out
     - 3.6
     - half the period for the wire and the top register
   * - ``scan_in``, ``scan_out`` (``shift``)
     - in, out
     - 12
     - 10 at the top pin plus 2 for up to 2 mm of top wiring

The partition's shift clock is on its ``clk`` port.

Floorplan
---------

Partition
~~~~~~~~~

The partition is a 3:2 rectangle. Utilization is standard-cell area, without
fill and decap, plus the SRAMs, over the core, measured on the final layout,
and it must come out at 53% in the standard outline described here (62% in
the compact one, see Release 1.4: the compact outline). Each bank SRAM is
702.83 x 136.97 um (from its LEF), 96,267 um², so the four take 385,066 um².

Scan adds about 10% to the synthesized cell area and the tree and repairs
another 15 to 20%, so the first core was sized from (1.3 x synthesized area +
4 SRAMs) / 0.53 at 3:2. The plan's estimate of 290,000 um² synthesized (17 um²
a cell for 17,000 cells) gave about 1,470 x 980 um, and the first synthesis
gave about 1,410 x 940 um (run record First placement of both levels). The
first routed layout came to 52.9%, so the rule stood, and on the released
netlists it gave a core of 2,938 sites by 249 rows, 1,410.24 x 941.22 um
(1,327,346 um²). A ring of 13 sites across and 2 rows up and down (6.24 and
7.56 um) makes the die 1,422.72 x 956.34 um. The flow now sets the core as
these numbers and no longer applies the rule on a build, so a change in the
synthesized netlist cannot move the outline.

Seen as ``u_chan0``, the ports are on the east edge, grouped around its middle
next to the ``clk`` pin. The four SRAMs stand in a column on the west side, in
two facing pairs. Bank 0 is mirrored (MX) with its pins up and bank 1 above it
in R0 with its pins down, and banks 2 and 3 repeat the pair. An SRAM has all
its pins on one long edge, data bits at about 17.7 um pitch with the low half
(bits 0 to 15) on one side, address and control in the middle (x = 316 to
387 um) and the high half on the other side. The heights add up as follows.

.. list-table::
   :header-rows: 1

   * - Item
     - Height (um)
   * - four SRAMs
     - 4 x 136.97 = 547.88
   * - two pin channels
     - 2 x 150.31 = 300.62
   * - margins at the south edge, between the pairs and at the north edge
     - 0 + 89.83 + 2.89 = 92.72
   * - total
     - 941.22

Each pin channel is set to 150 um and rounded up so that a facing pair takes
whole rows, which gives 150.31 um. The margin between the pairs takes what is
left.

Each pin channel holds the two bank pipelines along the facing pin edges. The
read registers sit under the ``A_DOUT`` pins, the request registers at the
address pins in the middle and the write-back registers at the ``B_DIN`` pins,
so each bit's read, forward and write-back logic stays within a few tens of
microns. The 16-bit saturating increment of one half spans about 265 um of the
edge. Two bank pipelines need about 40,000 um² of cells (*estimate*, some 200
flops each with their forwarding and increment logic). The pin channels get
partial placement blockages at 50% density, which leaves about 53,000 um²
there, because the crossbar and the sweep's 128-bit fan-in both converge on
these edges and need the routing.

Across, the column stands on the core's west edge (x = 6.32 um), and a halo
of 10 um across and 5 um up and down keeps cells off the SRAMs. The east
region runs from the halo at x = 719.15 um to the core's east edge at
1,416.48 um, so it is 697.33 um wide. It holds the history, dispatcher, sweep,
BIST and registers next to the ports, about 245,000 um² of cells or 37% of
its area (*estimate*). The partition routes Metal1 to Metal5. The SRAMs block
Metal1 to Metal4, so Metal5 crosses them.

Top
~~~

The top places ``u_chan0`` (north-west) and ``u_chan2`` (south-west) as R0,
and ``u_chan1`` (north-east) and ``u_chan3`` (south-east) as MY, so each
partition's port edge faces the vertical spine between them. The spine holds
the point buffer SRAMs, each 784.48 x 118.78 um. They stand at its south end,
facing each other around the merger, with the lower one mirrored so its pins
are up. The emission generator and the root gates are at the spine's centre
and the register port at its north end.

.. list-table::
   :header-rows: 1

   * - Direction
     - Sum (um)
   * - width
     - 20.16 + 1,422.72 + 850.08 + 1,422.72 + 20.16 = 3,735.84
   * - height
     - 22.68 + 956.34 + 30.24 + 956.34 + 22.68 = 1,988.28

The spine is set to 850 um, the SRAMs' 784.48 um plus about 33 um on each
side for keep-outs and the wiring to the partition pins, and comes to
850.08 um on whole sites. The plain channel between the north and south
partitions is 30.24 um (8 rows), under the 40 um that the statement of work
allows. A margin of 20.16 um (42 sites) across and 22.68 um (6 rows) up and
down runs round the die, which is then 3,735.84 x 1,988.28 um. At the south
end the two point buffer SRAMs and a 153 um merger channel reach 455 um up
the spine. The spine holds 12,000 cells and two SRAMs at about 27%
(*estimate*), since its width is set by the SRAMs rather than by its logic.

``ts0``, ``ts1``, ``tb_zero``, ``laser_trig`` and the register port with
``reg_clk`` and ``reg_rst_n`` have their pins on the north edge of the spine.
``ts2``, ``ts3``, the point link, ``clk``, ``rst_n``, ``scan_clk`` and the test
pins are on the south edge.

Spare cells
~~~~~~~~~~~

Both levels carry spare cells, so that a fault found after tape-out can be
fixed on the metal layers alone. They are placed in clusters, and a cluster
holds what a typical fix needs.

.. list-table::
   :header-rows: 1

   * - Cell
     - Kit cell
     - Inputs tied to
   * - NAND2, NOR2, AOI21
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_a21oi_1``
     - tie-high
   * - OAI21, MUX2 data inputs
     - ``sg13g2_o21ai_1``, ``sg13g2_mux2_1``
     - second tie-low
   * - MUX2 select, buffer, two inverters
     - ``sg13g2_buf_1``, ``sg13g2_inv_1``
     - first tie-low
   * - clock gate, clock input tied low
     - ``sg13g2_slgcp_1``
     - first tie-low
   * - flop, clocked from the cluster's gate
     - ``sg13g2_dfrbp_1``
     - D to the first tie-low, ``RESET_B`` to tie-high
   * - ties
     - ``sg13g2_tiehi``, two ``sg13g2_tielo``
     -

The cluster has 21 inputs and the kit's Liberty limits fanout to 8, so it
takes two tie-lows beside its tie-high. Outputs are left open. The cells are
46.08 um wide together and stand in one row, 174.2 um² a cluster.

Spare instances are named ``spare_NN_*``. The flow creates them after the scan
chains are stitched and places them fixed, so the stitcher and the later
placement never see them, and the scan checks leave out ``spare_*`` by name.
Gates and ties are ``dont_touch``. The flops are not, so that the tree builder
can take one once a fix joins its gate to the clock. A spare flop counts as
gated, because it is clocked through its cluster's gate. The stuck-at faults
of the spares cannot be tested until a fix uses them.

Clusters sit on a grid of about 240 um, each in the free row span nearest to
its grid point. The partition has 12 on a 3 x 4 grid over the region east of
the SRAM column and 3 in each of the three gaps between SRAMs, at x = 123, 357
and 592 um. Two of the gaps are the pin channels with the bank pipelines,
which would otherwise be 700 um from a spare, and the placer also puts logic
in the middle gap. The top has 4 in the strip below the point buffer, 4 in
the merger channel and a 4 x 7 grid over the spine above it. The spares stay
clear of the SRAM halos, and the partition's stand about 90 um from its port
edge.

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Spare area
     - Largest distance from a logic cell
   * - partition
     - 21
     - 3,658 um², 1.1% of cell area
     - 164.8 um
   * - top
     - 36
     - 6,271 um²
     - 147.7 um

The distance runs from a logic cell's centre to the centre of the nearest
complete cluster, as the floorplan check measures it on the final layouts of
the Release 1.1 run, and the check fails above 180 um at either level.
The spares take 0.28 points of the partition's utilization. Release 1.0
came to 53.21% on the final layout, and with the spares the partition
reads 53.47% against the ceiling of 53.5%, which leaves about 450 um² (some
60 small buffers) for the repair buffers of a fix before the ceiling is
reached.
A fix that needs more can use the spares' own buffers and inverters first.
Release 1.2 takes 37 spare gates from eight of the top's clusters (Release
1.2: saturating error counters), and the integration notes list them.

The repairs of the released design (design review, Checks of the released
design) add a tenth history entry with its subtractor and the counter read
adders, about 5,600 um² of cells. Two flow steps keep both partitions under
their targets:

* Tie cells at the SRAM pins are shared. An SRAM has 166 tied inputs (port
  A's write pins, port B's read enable and both BIST ports). Neighbouring
  pins on one SRAM edge that are tied to the same level share one tie cell,
  up to the Liberty's fanout limit of eight, so the partition has 88 tie
  cells where one a pin would take 664, about 4,200 um² more
  (``flow/lib/ties.tcl``). The shared nets are ``dont_touch``, since a
  later repair would split them.
* Each setup repair at placement, after the clock tree and on the global
  routes is followed by area recovery down to the same 0.3 ns setup margin,
  which gives the slack above it back as smaller cells and fewer buffers.

The final layouts of the clean runs of commit 3f6a0b8 read 53.43%
(standard, 324,190 um² of cells) and 61.99% (compact, 324,182 um²), with
the partition's setup slack at +0.438 and +0.481 ns by the flow's timing and
+0.401 and +0.408 ns by sign-off's.

Power grid
----------

The partition's grid has Metal1 rails along the rows, horizontal Metal5 straps
that also cross the SRAMs' Metal4 supply pins (``VDDARRAY!`` tied to ``VDD``),
and vertical TopMetal1 straps, which are its supply pins. The rails connect to
the TopMetal1 straps through via stacks where they cross. The top adds
horizontal TopMetal2 straps over the whole die, tied to the partitions'
TopMetal1 pins and to its own Metal5 and TopMetal1 grid in the spine and the
channels. Supply enters on TopMetal2 at five taps per rail on each of the north
and south edges, and these taps are the top's sources.

The drop target is 2% per rail at 1.25 times full-load power. Static drop
scales with current, so at full load that is 2% / 1.25 = 1.6%. The levels'
drops add, and we split it as 0.6% for the partition and 1.0% for the top. The
top gets the larger share because it carries the whole block's current from
the edge taps across the die, while a partition carries only its own over at
most 1 mm. Current density is held under 70% of the technology LEF's DC limits
at 1.25 times full-load current. Strap widths and pitches are set from the
first IR run and recorded with it.

Lanes
-----

``N_LANES`` sets the size of the channel. Six are planned, and four to eight
are accepted. Cells are counted at the first synthesis and again after
placement, with scan flops and repair buffers, and ``N_LANES`` is then chosen
to bring the placed partition nearest 17,000 cells, since the statement of
work counts placed cells. Seven lanes were chosen: without the four SRAMs the
placed partition came to 15,230 cells at six lanes, 16,604 at seven and 18,066
at eight, and seven is nearest 17,000. The clock tree and hold buffers then
took the first routed partition to 18,022 cells. The trial is recorded in the
run records. The other sizes follow from it.

.. list-table::
   :header-rows: 1

   * - ``N_LANES``
     - queue entries
     - history entries
     - least emission spacing (cycles)
     - worst wait (cycles)
     - tail (cycles)
     - updates a cycle, saturated input
   * - 4
     - 8
     - 6
     - 71
     - 18
     - 376
     - 2.4 (*estimate*)
   * - 5
     - 10
     - 7
     - 57
     - 22
     - 382
     -
   * - 6
     - 12
     - 8
     - 47
     - 26
     - 388
     - 3.0 (*estimate*)
   * - 7
     - 14
     - 10
     - 41
     - 30
     - 394
     - 3.71 (measured)
   * - 8
     - 16
     - 11
     - 36
     - 34
     - 400
     - 3.3 (*estimate*)

The estimates come from the plan's bank occupancy model and the measured
figure from the workload run (slowest channel, sign-off run on c0dd1df), on
the RTL with its direct path from stage 1 to an idle bank. The ``ID`` register
reports the lane count.

Targets
-------

These are the statement of work's targets (slow corner, 1.08 V, 125 C, with
OCV, hold at the fast corner too) and the figures this specification derives
from them. The limits stand in the sign-off configuration of each level.

.. list-table::
   :header-rows: 1

   * - Target
     - Level
     - Measured by
   * - ``clk`` at 7.27 ns, setup uncertainty 0.22 ns, hold 50 ps, 5% OCV, every mode, slow and fast corners
     - both
     - signoff
   * - port budgets and skew at port registers
     - both
     - signoff
   * - slew, capacitance, fanout, DRC, LVS, antennas, grid connection
     - both
     - signoff
   * - static IR drop 0.6% (partition) and 1.0% (top) at full load
     - both
     - signoff
   * - throughput at least 2.0 bin updates a cycle a channel
     - top
     - signoff goal ``bench_updates_per_cycle``, from the workload run
   * - first update within 7 cycles of acceptance, no queue overflow
     - top
     - testbench assertions on RTL and netlists
   * - memory BIST passing on the synthesized and final netlists
     - top
     - testbench, bist run
   * - idle standard-cell power at most 15% of full load's
     - top
     - power script, idle run
   * - one channel active at most 40% of full-load total power, SRAMs included
     - top
     - power script, one_channel run
   * - at least 90% of flops behind clock gates
     - both
     - project gating script on the final netlist
   * - no SRAM enabled in a cycle without an access
     - both
     - testbench assertions
   * - current density under 70% of the DC limit at 1.25 times full-load current
     - both
     - project script from signoff's current files
   * - insertion delay at most 5.1 ns and skew at most 0.7 ns, from the top through the hierarchy
     - both
     - project flat timing script
   * - partition utilization 53%, plain channels at most 40 um
     - both
     - floorplan check in CI and on the final layout
   * - every scan chain shifts
     - both
     - project scan shift simulation
   * - no control output unknown after reset
     - top
     - project four-state simulation

Full load is all four channels at one photon with six valid hypotheses (of
the seven lanes) every three cycles, which is two bin updates a cycle.
Idle is the laser disabled, with the register port and frame timer alive, so
all channels, the emission generator's schedule and the merger stand behind
closed root gates. One channel active is full load on one channel with the
other three stopped. If C is one channel at full load, T the top and L a
stopped channel's leakage, the one-channel target reads C + T + 3L <= 0.4 (4C +
T), which is T <= C - 5L. The top must therefore stay well under one channel's
power.

ECO margins
-----------

Each level's flow ends with an ECO stage on the routed database (``7_eco``),
which feeds the GDS, the hand-off views and sign-off. It works to these
margins, which sign-off and the project's checks then hold.

.. list-table::
   :header-rows: 1

   * - Figure
     - Margin
     - Reason
   * - hold at the fast corner, func and shift, each level and flat
     - at least 0.10 ns
     - Flat timing reads hold 4 to 6 ps worse than a partition alone, and the
       partition's view is written from the flow's extraction, so the top's
       hold rests on a model. The ECO repairs to 0.12 ns on the flow's
       extraction, which read 0.013 to 0.020 ns above sign-off's at the
       partition in the clean runs of 3f6a0b8.
       The functional hold repair takes the removal checks from
       ``rst_n`` into the register resets as well. Each reading of the
       constraints starts without case analysis, so that the shift mode's
       constant on ``rst_n`` does not hide them.
   * - antenna ratios by the stricter deck
     - at least 10% under the kit's limits (cumulative metal under 180)
     - The router's antenna check and the kit's deck count a net's area
       differently near partition edges, and nets repaired to the router's
       limit reached 199.9 against 200 on the deck. The ECO repairs to 20%
       under the limit by the router's check.
   * - slew, capacitance and fanout
     - no violation, with 15% of each limit in hand in the flow
     - Sign-off's extraction reads higher than the flow's.

Release 1.2: saturating error counters
--------------------------------------

``REPORT_DROPS`` and ``LATE_STARTS`` are 16-bit counters. Up to Release 1.1
they wrap, so after 65,536 dropped reports or delayed frame starts they read
0 again, and software that polls them seldom can take a long run of errors
for none. In Release 1.2 both stop at 65,535 and hold until the core reset,
and ``ID`` reads 0x52430217 (metal revision 1). ``FRAME_COUNT`` keeps
wrapping, and the header's per-frame fields are unchanged. The interface
specification (Top registers) gives the rule as software sees it, and the
integration notes say what a driver must do.

We make the change as it would be made after tape-out of Release 1.1: on the
metal layers alone, on the released top's routed database, with the top's
spare cells. The partition is not touched. The RTL in ``rtl/``, the
constraints and the flow stayed as released, so ``make`` still built Release
1.1 exactly, and the fix was a stage that ran on that build. This section
describes Release 1.2 as commit 2468cf0 builds it; Release 1.3 has taken the
change into ``rtl/`` (Release 1.3: the counter fix in the RTL).

**Patches.** The new function is ``eco/rtl.patch``. In the merger
``report_drops`` and in the sequencer ``late_starts`` increment only while
they are below 0xFFFF, and ``rcu_metal_rev`` takes bit 0 from the tie-high
of its pair. The testbench's additions are a patch in ``eco/`` as well.
``make metal-fix-sources`` runs ``scripts/eco_sources.py``, which copies the
design's RTL, testbench and model into ``build/metal_fix/src``, applies every
``eco/*.patch`` to the copy without fuzz and writes a design file,
``build/metal_fix/src/designs/elnath_rcu.json``, that lists the copies. A
patch that no longer fits the released sources stops it.

**Release check.** No layout is committed, so the stage starts from the
Release 1.1 build that ``make`` has just made. Before the fix is made, the
SHA-256 of the top's and the partition's final DEF are checked against the
values recorded at the Release 1.1 release (``eco/release_1_1.sha256``), and
the stage stops on a mismatch. Without that check a rebuild that differs from
the release (another tool version or thread count, for example) would pass
the ``[frozen]`` comparison below, which reads the rebuilt DEF, and metal
masks that do not fit the released base layers would be signed off. ``make
metal-fix-release-case`` adds one line to a copy of the top's DEF and expects
the check to fail on it.

**Metal fix.** ``make metal-fix`` runs ``flow/elnath_rcu/metal_fix.tcl`` on
the top's final database. It finds each counter's 16 flops by the nets on
their outputs, and then the counter's own cone, the gates whose outputs load
only those flops or other gates of the cone. The cone's remaining inputs are
the events that advance the counter. Only those pins move to a new net, driven
by a spare MUX2 that passes the event while the counter is below 65,535 and
holds it at its idle level at 65,535. The event's other loads stay where
they are. In the merger the "report does not fit" event also drives the
header's per-frame drop field and the skip of the report's writes, so gating
the event net itself would freeze that field and let reports that do not fit
be written once the counter holds. The merger's cone has one input, the drop
event. In the sequencer synthesis has folded the two factors of a late start,
the late condition and the frame launch, into the counter's carry, so the
cone has three inputs. The fix gates the event and forces the late condition
to its idle level, which holds every bit.

The all-ones term is built from spare gates alone, and no term of the released
netlist is reused, so the fix cannot close a loop through a carry that already
holds the enable. Each counter takes four complete clusters near its flops,
the nearest free one in turn. In each cluster a NAND2, an AOI21 with one input
tied low and a NOR2 make the AND of four bits, two MUX2s and inverters combine
those into two NAND terms of eight bits, and an OAI21 gives the AND of all
sixteen. The same stage moves the load of revision bit 0 from its tie-low to
its tie-high, as the trial did (run record Metal-only fix trial).

No cell is added, removed, resized or moved, and no spare flop or clock gate
is used, so the clock tree keeps its sinks. The changed nets lose their wires
and are routed again incrementally on Metal1 to Metal4, with Metal5 taken off
the detailed router's tracks so that it sees the other nets' Metal5 wires but
lays none. The stage writes the spare cells it used to
``build/metal_fix/spares_used.txt`` and the nets whose pins changed to
``nets_with_new_pins.txt`` beside it. The integration notes keep the list of
spares (Spare cells and metal-only fixes), and the floorplan check of the
fixed top counts the remaining complete clusters.

**Sign-off.** The fixed top has its own sign-off configuration,
``signoff/elnath_rcu_metal_fix.toml``. It includes the top's locked limits
unchanged and sets its own targets for the cells added, removed, resized and
moved, which are all zero. Its ``[frozen]`` table compares the fix with the
released layout and keeps the ports, placement, base layers, clock tree, pins,
pin order and outline, as well as Metal5, Via4 and the supply grid's layers
(TopVia1, TopMetal1, TopVia2 and TopMetal2). The table is fixed before the
ECO is written, so the layers left alone are not read off the fix's own
result. The fixed netlist stands in for the synthesized one, since a
metal-only fix has no synthesis, so the layout is tied to it by the
equivalence of layout and netlist. Equivalence with the RTL is checked both
ways. The fixed netlist must be proved equal to the patched RTL, and a run
against the released RTL must fail on the two counters and ``ID`` bit 4 alone.

**Tests.** The testbench's patch sets each counter to 65,533 by a deposit on
its flops, lets real events take it to 65,535 and beyond, and checks that it
holds through further events and a register-port reset and clears on the core
reset, while the header's per-frame fields still count and saturate at 255. A
deposit is needed because each event takes a frame, which lasts at least its
394-cycle tail, so reaching 65,535 from zero would take some 26 million cycles
per counter on the RTL, the netlists and every mutant. The patch also reads
the new ``ID``.

Sign-off's bench may not reach inside the design and has twelve runs at most,
so the counter test runs at the end of the ``saturate`` run, and there it
counts from zero, since no deposit hook is compiled in. The deposits are made
in a check of our own, ``make check-saturation`` (``scripts/saturation.mk``).
On the patched RTL, hooks bound into the merger and the sequencer assign the
counters. On the fixed netlist, ``scripts/netlist_deposit.py`` finds each
counter's 16 flops by the nets on their outputs and writes hooks that drive
each flop's data input, behind its scan multiplexer, for one edge of the
flop's own clock, so the flop then holds the value as its state. Both runs
must pass, and the released RTL with the patched bench and the Release 1.1
netlist must fail, because both counters wrap.

Flat timing, the clock tree, power, IR, scan shift, the four-state check, the
gating share, the top's hand-off views with their check and the floorplan
check are run on the fixed top as well. The floorplan check takes the list of
spares used: each cluster on it must be used at the listed cells alone, and
every other cluster must still be complete. The distance from a logic cell to
the nearest complete cluster is then reported, not judged. The cluster pitch
(about 208 by 215 um) exceeds the 180 um bar, so a fix that takes any cluster
in the grid breaks the bar by construction, and the bar holds for the
floorplan as released. At commit 2468cf0, ``make signoff`` rebuilds Release 1.1
from a clean checkout, checks it against the release, applies the fix and
signs off the fixed top after the two levels.

Release 1.3: the counter fix in the RTL
---------------------------------------

Release 1.2 held its function in ``eco/rtl.patch`` and ``eco/testbench.patch``,
applied to a copy, and in a metal fix on the rebuilt 1.1 top, so ``rtl/`` and
``tb/`` no longer described the released part, and no full-layer work could
start from them. Release 1.3 takes the 1.2 change into ``rtl/`` and ``tb/`` as
the two patches stood: ``report_drops`` in the merger and ``late_starts`` in
the sequencer increment only below 0xFFFF, ``rcu_metal_rev`` takes bit 0 from
the tie-high of its pair, and the bench has the counter saturation test,
frame numbers that wrap at 16 bits and the check of ``ID`` at metal revision 1.
``rtl/`` is now the 1.2 patched RTL byte for byte, and the patches are gone
from ``eco/``. This is an RTL change under the freeze (RTL freeze), and its
reason is the released 1.2 fix.

``ID`` stays 0x52430217. Its [15:8] is the register layout's version, which
has not changed, and the interface ties the saturating counters to metal
revision 1, so a 1.3 part reads revision 1 and behaves as a 1.2 part. The two
have the same function and ``ID``, and only the chip's own mask revision
tells them apart. A later metal fix on 1.3 raises the revision to 2.

**The fold is exact.** ``make prove-fold`` (``scripts/fold.mk``) reads the
earlier RTL from the history: Release 1.2 as commit 2468cf0 built it, its
``rtl/`` with its ``eco/rtl.patch`` applied, and Release 1.1 as commit 815d396
holds it. ``rtl/``'s synthesized netlist, which ``make equiv`` proves equal to
``rtl/``, is proved equal to the 1.2 RTL at every output, partition pin and
register input that the equivalence job compares. Both earlier RTLs are then
synthesized by the flow's script, each netlist is proved equal to its own
RTL, and the netlists are compared with ``rtl/``'s register by register, the
registers paired by name. The 1.2 netlist is equal at every compare point.
The 1.1 netlist differs at exactly the 33 registers that
``tests/cases/fold/release_1_1.txt`` lists, the 16 flops of each counter and
``u_regs.host_rdata[4]``, which reads ``ID`` bit 4. ``make prove-fold-cases``
shows the check failing on a comparison without a difference, on a list one
register short, and on ``rtl/``'s netlist against the 1.1 RTL.

Sign-off's own RTL check was tried for the same comparison. At first, run on
the 1.3 synthesized netlist with the 1.1 RTL as the design file, it passed
every register, although the two RTLs differ in 33 registers, and it stood
as a tool item in ``signoff/pending``. Run again on the same installed
version (1.6d) with the same inputs, it fails on exactly the 33 registers
that the list holds, and passes against the 1.2 patched RTL. The tool item
has left ``signoff/pending``; the project's proof stays beside the check.

**Layout.** The partition's RTL, constraints and flow are those of Release
1.1, so its rebuilt final DEF must have the SHA-256 recorded at that release:
``make check-partition-release`` checks it against ``eco/release_1_1.sha256``
and fails on an altered copy. The top is synthesized, placed and routed anew
by the released flow, with its floorplan, constraints, spare clusters, grid
and ECO stage unchanged but for its signal pins (below), so all 36 of its
spare clusters are complete again
and the floorplan check holds every logic cell within 180 um of a complete
cluster. The new layout missed the SRAM window of the flat clock check
(0.732 ns against 0.70 at slow), and the top's clock tree script was mended
at the two causes (commit 78313cb). Each channel gate drove the first
185 um of its trunk itself, which made the north channels' registers 0.09 ns
later than the south ones' in sign-off's extraction, so a buffer beside each
gate now drives the trunk. The point buffer SRAMs' tap was chosen at the fast
corner, and their lead came to 0.91 ns at slow. It is now chosen at slow, and
delay buffers ahead of the SRAMs' branch bring the earliest SRAM to its
target (run record Release 1.3 run; the delay nets were renamed in cf9091a,
because sign-off's netlist reader refused a net named like its buffer).

A chip is laid out around the top's pins, and the new layout first placed
190 of the 326 signal pins up to 17.3 um from their Release 1.1 positions:
the floorplan's pin placer keeps each group's edge, stretch and order, but
its result follows the netlist. The top's floorplan now places every signal
pin from a table of the 1.1 pins (``flow/elnath_rcu/release_pins.txt``,
generated by ``make release-pins-table`` from the 1.1 top's final DEF, whose
SHA-256 the generator checks against ``eco/release_1_1.sha256``), and stops
if a port is missing from it or a pin comes out elsewhere. ``make
check-top-pins`` compares the final DEF's signal pins, layer and rectangle,
with the table, and fails on a copy of the table with two pins altered
(``tests/cases/pins/moved.sed``).

**Checks.** ``make check-saturation`` deposits on the counters of ``rtl/`` and
of the top's final netlist, as at 1.2. Its bad cases are ``rtl/`` with the
change taken back (``tests/cases/saturation/wrap.patch``) and the 1.1 RTL as
``make prove-fold`` synthesizes it: both counters must wrap there. ``make
signoff`` signs off the two levels and runs these checks with the others.
The stage that rebuilt 1.1 and fixed it has left ``make signoff``; commit
2468cf0 builds Release 1.2, as commit 49106fd builds 1.0.

**The next metal fix.** What it needs stays: patches in ``eco/`` applied to a
copy by ``make metal-fix-sources`` (none at 1.3), the fixed top's sign-off
configuration ``signoff/elnath_rcu_metal_fix.toml`` with its ``[frozen]``
table, the checks of a fixed top (``check-fix-*``), and the SHA-256 of the
1.3 final DEFs of both levels, which ``make release-sha`` writes from the
release run into ``eco/release_1_3.sha256`` and against which ``make
metal-fix-release`` checks a rebuild before a fix may start. The stage
script comes with the fix. No limit changes.

Release 1.4: the compact outline
--------------------------------

The partition was planned at 53% utilization, which leaves room that a chip
with a tighter floorplan may not have. Release 1.4 adds a derivative of the
same design in a smaller outline, the compact outline, with the partition at
62%. Its function, RTL, testbench, constraints, clocks, modes and port
budgets are those of Release 1.3, and so are the hold repair, the SRAM clock
lead, the scan chains and every target of this specification other than the
partition's utilization. The Release 1.3 layout stays as the standard
outline.

.. list-table::
   :header-rows: 1

   * - Figure
     - Standard (Release 1.3)
     - Compact
   * - partition core
     - 2,938 sites by 249 rows, 1,410.24 x 941.22 um, 1,327,346 um²
     - 2,730 sites by 231 rows, 1,310.40 x 873.18 um, 1,144,215 um²
   * - partition die
     - 1,422.72 x 956.34 um, 1,360,604 um²
     - 1,322.88 x 888.30 um, 1,175,114 um²
   * - utilization target
     - 53%
     - 62%
   * - beside the SRAM column, south to north (um)
     - margin 0, pin channel 150.31, margin 89.83, pin channel 150.31, margin 2.89
     - margin 15.12, pin channel 138.97, margin 14.23, pin channel 138.97, margin 18.01
   * - pin channel blockage density
     - 50%
     - 50%
   * - Metal5 strap pitch
     - 30.24 um (8 rows)
     - 26.46 um (7 rows)
   * - TopMetal1 strap pitch
     - 60.0 um
     - 53.0 um
   * - top spine
     - 850.08 um
     - 840.00 um
   * - top channels and die margins
     - 30.24 um (8 rows), 20.16 um (42 sites) across, 22.68 um (6 rows) up and down
     - as standard
   * - top die
     - 3,735.84 x 1,988.28 um, 7,427,896 um²
     - 3,526.08 x 1,852.20 um, 6,531,005 um²
   * - spare clusters, partition and top
     - 21 and 36
     - 18 and 32
   * - sign-off levels
     - ``rcu_channel``, ``elnath_rcu``
     - ``rcu_channel_compact``, ``elnath_rcu_compact``
   * - goal on ``die_area_um2``, partition and top
     - 1,360,605 um², none
     - 1,176,000 um², 6,540,000 um²

The compact figures are those of the floorplans and placements of the flow
at commit 6915db6, which differs from the first placement (commit 3c526ac)
only in the three spare clusters of the gap between the SRAM pairs.

Choosing the outline
~~~~~~~~~~~~~~~~~~~~

``make OUTLINE=compact`` builds the compact outline in ``build/compact/``,
and the default, ``OUTLINE=standard``, builds Release 1.3 in ``build/``.
Everything that differs between the two is set in one ``switch $outline``
block in each level's setup script. The partition's block holds the core in
sites and rows, the utilization target, the pin channel height, the SRAM
margins and the strap pitches. The top's holds the spine width and the pin
table with the die it was written for. The floorplan, grid, pin and spare
scripts are shared by both outlines and find their objects by query.

The compact levels are signed off as ``rcu_channel_compact`` and
``elnath_rcu_compact`` (``signoff/rcu_channel_compact.toml`` and
``signoff/elnath_rcu_compact.toml``). Each includes its own locked limits,
which differ from the standard level's only in the goal on ``die_area_um2``,
at most 1,176,000 um² for the partition and 6,540,000 um² for the top. The
top's configuration takes the compact partition's abstract, timing views and
GDS as its hardened block, reads the compact partition's sign-off report, and
has the compact top's supply taps as its IR sources. ``make signoff
OUTLINE=compact`` signs off both compact levels and runs the project's own
checks on them, while ``make signoff`` stays the standard outline's run. CI
places the compact partition, runs its floorplan check and runs ``signoff run
--early`` on both compact levels after the standard ones.

Partition
~~~~~~~~~

We size the compact partition from the Release 1.3 layout, whose cells and
SRAMs take about 709,700 um², 53.47% of its 1,327,346 um² core (Spare cells).
At 62% the same needs about 1,144,700 um². As a 3:2 rectangle on whole rows
and sites that is 231 rows (873.18 um) by 2,730 sites (1,310.40 um),
1,144,215 um² or 62.0%. With the ring kept at 13 sites across and 2 rows up
and down, the die is 1,322.88 x 888.30 um, 1,175,114 um². One more row does
not fit. At 232 rows the die would be 892.08 um high and 1,180,115 um² even
at the same width, over the locked 1,176,000 um², and the height is therefore
fixed at 231 rows.

The SRAM column is as at 1.3: four SRAMs of 702.83 x 136.97 um at x =
6.32 um, with a halo of 10 um across and 5 um up and down, taking 547.88 um
of the height. That leaves 325.30 um of core height beside the column for the
two pin channels and three margins, against 393.34 um at 1.3. Each pin
channel still holds two bank pipelines, about 40,000 um² of cells along 702 um
of SRAM edge (*estimate*), so at the 50% blockage a channel needs about
115 um. We set each to 138 um, which leaves room for the crossbar and sweep
wiring that converge there, and the south and north margins to at least 15 um.
The flow rounds each facing pair's pitch up to whole rows and the margin
between the pairs takes the rest. The channels come to 138.97 um, and the
margins to 15.12 um at the south edge, 14.23 um between the pairs and
18.01 um at the north edge. At 1.3 the column stood on the core's south edge
with 150.31 um channels, 89.83 um between the pairs and 2.89 um at the top.

The split and the channel density were not carried over from 1.3 but judged
on the first placement of the compact partition (flow of commit 3c526ac).
``make OUTLINE=compact congestion-rcu_channel`` runs a global route of the
placed database with the level's layer adjustments and writes its report by
layer. No congestion map could be drawn as an image, so the placement picture
was read beside the report. The partition placed at 60.3% utilization with
cells on 26% of each pin channel. The global route exceeded the adjusted
capacity on 11 gcell edges by 12 tracks in all, every one with free tracks,
and its tightest area (102% of what detailed routing can fill) lies in the
east region near the south edge, not in a channel.

.. list-table:: Global route of the first placements
   :header-rows: 1

   * - Layer
     - Usage, standard
     - Usage, compact
   * - Metal2
     - 33.8%
     - 41.7%
   * - Metal3
     - 37.7%
     - 43.7%
   * - Metal4
     - 20.4%
     - 27.4%
   * - Metal5
     - 11.1%
     - 11.5%
   * - all
     - 21.7%, 1,516,121 um of wire
     - 25.7%, 1,485,217 um of wire

The picture shows the channel cells spread thinly along the SRAM pin edges.
The split and the 50% density were therefore kept. The partition's ports stay
grouped around the middle of the east edge, at the same fractions of its
height, which is 68.04 um shorter.

Power grid
~~~~~~~~~~

The partition draws the same current as at 1.3. The SRAM column keeps its
size, so the whole shrink falls on the east region, between the column's halo
at x = 719.15 um and the core's east edge. That region narrows from 697.33 to
597.49 um and loses 68.04 um of height, so its area falls from about 656,300
to 521,700 um². Its cells (about 245,000 um², *estimate*) go from 37% to 47%
of it, and their current per unit area rises by about 1.26. The core as a
whole shrinks by only 1.16, which is the wrong ratio to scale the grid by.

With the 1.3 pitches every Metal5 and TopMetal1 crossing over the east region
would serve the same area and carry about 26% more current, and the Metal1
rails' drop there would rise in proportion. The compact grid therefore
tightens both pitches over the whole partition. Metal5 goes from 30.24 um
(8 rows) to 26.46 um (7 rows) and TopMetal1 from 60.0 to 53.0 um. The area
served by one crossing then falls from 1,814.4 to 1,402.4 um², a factor of
1.294, more than the region's 1.26. No TopVia1 crossing should then carry more
current than at 1.3, and the partition keeps its 0.6% share of the drop. Note
that the 1.3 partition's highest density, 59.8% of the DC limit in TopVia1,
lies over the SRAM column (x = 174 um), whose current does not change, and
there the tighter grid is margin.

The Metal5 straps must lie between rails, because a strap over a rail of the
other net would block that rail's via stacks. The grid script therefore spaces
the two nets' straps by floor(pitch / 2 / row height) rows less the strap
width. At 26.46 um each VDD strap lies three rows above a VSS strap and four
rows below the next one. At 30.24 um the rule gives four rows each way, a
spacing of 13.52 um, which the grid had by default before. The standard grid
does not change.

The top's grid stays as it is, with its TopMetal2 straps, five taps per rail
on each of the north and south edges and its 1.0% share of the drop. Over a
compact partition the top's TopMetal2 straps cross its TopMetal1 straps about
4% less often than at 1.3 (for VDD, 22 by 24 crossings against 24 by 23),
and TopVia2 is checked as well. The current check gives each layer's worst
density by region, the SRAM column and the east region in the partition, and
over the partitions and in the spine and channels at the top.

Top
~~~

The four partitions are placed as at 1.3, ``u_chan0`` and ``u_chan2`` in R0
on the west and ``u_chan1`` and ``u_chan3`` in MY on the east. The spine is
narrowed from 850 to 840 um, which still leaves about 28 um beside each
784.48 um point buffer SRAM for its keep-out and the wiring to the partition
pins. The channels and die margins are as at 1.3. Across, the partitions and
the spine take 2 x 1,322.88 + 840 = 3,485.76 um (7,262 sites), and with the
margins the die is 3,526.08 um wide. Up, the partitions and the channel take
2 x 888.30 + 30.24 = 1,806.84 um (478 rows), and the die is 1,852.20 um high.
That is 6,531,005 um², 12.1% less than the 7,427,896 um² of 1.3, and the
locked limit of 6,540,000 um² leaves 4.86 um of width. With an 850 um spine
the die would be 3,536.16 um wide and 6,549,676 um², over the limit.

Note that 3,485.76 um is an exact whole number of sites. The floorplan rounds
the width up to whole sites with a small tolerance, so that rounding error
cannot add a site (0.48 um) to an exact width.

The top's 326 signal pins keep the edges, groups and order of Release 1.1 and
1.3. Up to the release the floorplan read them from the table of the 1.1
pins, which was written for the 3,735.84 x 1,988.28 um die, and moved them
onto the compact die. Every pin moves with the spine's centre, 105.12 um to
the west, because half of the 209.76 um width difference is 104.88 um, or
218.5 tracks of 0.48 um, rounded to 219. The north edge's pins also move
136.08 um down with that edge. ``make OUTLINE=compact check-top-pins``
compared the final DEF with the table moved in the same way
(``scripts/release_pins.py check --table-die 3735.84 1988.28``), and in the
release run all 326 pins stood there. Since the release the compact top's
pins have a table of their own, ``flow/elnath_rcu/compact_pins.txt``, written
by ``make OUTLINE=compact release-pins-table`` from the released final DEF
after checking its SHA-256 against ``eco/release_1_4.sha256``, as the 1.1
table was. The floorplan places the compact pins from it with no move, the
pin check compares the final DEF with it, and its bad case
(``tests/cases/pins/moved_compact.sed``) moves ``clk`` one track and puts
``pt_valid`` on Metal3. A rebuild with the new table gave both compact
final DEFs of the release exactly (``make OUTLINE=compact
check-outline-release``, now one of the compact outline's own checks).

The supply enters on TopMetal2 at five taps per rail on each of the north and
south edges, on the outermost strap of each rail, at x = 352.60, 1,057.82,
1,763.04, 2,468.25 and 3,173.47 um. The grid script writes them to
``supply_taps.txt``, and the compact top's sign-off configuration holds the
same points.

.. list-table:: Supply taps of the compact top
   :header-rows: 1

   * - Rail
     - South edge, y (um)
     - North edge, y (um)
   * - ``VDD``
     - 56.10
     - 1,816.10
   * - ``VSS``
     - 36.10
     - 1,796.10

Spare cells and timing
~~~~~~~~~~~~~~~~~~~~~~

The same scripts lay the spare clusters out again at both levels, and the rule
is the same. Every logic cell must have a complete cluster within 180 um,
which the floorplan check holds. The compact partition has 24 clusters
against 21: 12 on the 3 x 4 grid over the east region, 3 in each pin channel
and 3 in each of the strips between the SRAM column and the core's south and
north edges. The 14.23 um gap between the pairs holds no whole row between the
SRAM halos, so it gets none. The largest distance from a logic cell to a
complete cluster is now 147.6 um. The compact top has 32 clusters against 36,
since its shorter spine takes six rows of four above the point buffer instead
of seven. The floorplan check of the final layout reports the utilization with
the spares.

Port budgets count from the mean clock arrival at the block's registers, as at
1.3 (Port budgets). The clock trees are built by the same scripts, and
insertion, register skew and the SRAM window are measured through the
hierarchy by the flat timing script as before. The critical path, the SRAM
read, does not depend on the outline. The paths into the SRAM pin edges are more
crowded, which is why the pin channels were judged at placement and global
route before any detailed routing.

Standard outline
~~~~~~~~~~~~~~~~

The standard outline keeps the settings of Release 1.3 as numbers, the
2,938 by 249 core, the Release 1.1 pin table and the spare grid among them,
so no rule recomputes them from a netlist. Its final DEFs are no longer those
of Release 1.3: the repaired RTL and the two flow steps for utilization
(Spare cells) changed both levels, as they changed the compact ones. ``make
check-outline-release`` compares the SHA-256 of an outline's final DEFs
with ``eco/release_1_3.sha256`` (standard) or ``eco/release_1_4.sha256``
(compact), and its bad case fails on a copy of the top's DEF with one line
added. The check holds at commit a5ac4e3, which rebuilds both releases, and
is no longer among ``make signoff``'s own checks.

RTL freeze
----------

The RTL is frozen at commit 4b2c734, the last RTL change, which made the sweep
take one word every three cycles after the power check found the sweep above
full load (design review R8). From the freeze on, an RTL change needs a
reason from a report, a review or a failing test, and the change records that
reason in its commit message and in the run records. Two changes have been
made since: the top's four local clock gates (commit dc75f69, design review
R20, Clock gating at the top), which the closure sign-off of 0b6f8e3 and
Release 1.0 include, and the ``ID`` layout with its metal revision field
(commit 2137c97, design review S3) for Release 1.1. Release 1.2 changed no
file in ``rtl/``. Its RTL change was ``eco/rtl.patch``, applied to a copy
(Release 1.2: saturating error counters). Release 1.3 takes that patch into
``rtl/`` unchanged (commit 2e530eb), with the released 1.2 fix as its reason
(Release 1.3: the counter fix in the RTL). The repairs of commit e188dec
changed the RTL of both levels: the history depth and the frame tail, the
register port's reset crossing and the channel's counter reads. Their reason
is the checks of the released design (design review F1 to F3), and each has
a test that fails on the RTL before it (``make check-repairs-before``). Until
then the partition's RTL was that of 4b2c734. Layout, constraints, testbench
and scripts may still change.

The partition outline was set from the first routed layout, where the cells
came to 52.9% of the core against the planned 53%. It is 1,422.72 by
956.34 um (1,360,604 um2), and the partition's limits hold it as a goal on
``die_area_um2``.
