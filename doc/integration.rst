Elnath-RCU integration notes
============================

Elnath-RCU sits between the SPAD TDC array and the point-cloud packet
interface. It takes four timestamp links, fires the laser through
``laser_trig``, and sends point records once a frame. The chip sees one hard
macro of about 3,820 x 2,040 um, delivered as GDS, LEF, Liberty timing
models, a netlist, SPEF and the SDC. Ports, formats and registers are given in
the interface specification (Elnath-RCU interface).
These notes cover what the chip around the block must do.

Clock latency at the boundary
-----------------------------

All port budgets are measured against outside registers that are clocked at
the block's mean clock insertion delay, not at the block's ``clk`` pin. The
chip's clock tree must therefore deliver ``clk`` to the registers that talk to
the block (the TDC array's link registers, the packet interface and the laser
driver) with the same latency as the block's own registers. The planned figure
is about 3.7 ns before derates (0.6 ns to the root, 0.9 ns through the root
gate and trunk, 2.2 ns inside the channel). On the signed-off layout of
commit c0dd1df the mean arrival of ``clk`` at the block's registers, late and
with 5% derates, measured from the ``clk`` pin through the hierarchy by the
flat timing script, is:

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean (ns)
     - Earliest (ns)
     - Latest (ns)
   * - slow, 1.08 V, 125 C
     - 3.34
     - 3.25
     - 3.49
   * - typical, 1.2 V, 25 C
     - 2.12
     - 2.06
     - 2.21
   * - fast, 1.32 V, -40 C
     - 1.43
     - 1.38
     - 1.53

A new layout of the block changes these figures, and the notes then give the
new ones. The same requirement holds for ``reg_clk``, whose small tree and
20 ns budgets leave plenty of slack, and for ``scan_clk`` in shift mode.

If the outside registers were clocked with no latency instead, the block's
outputs would reach them about 3.7 ns later in the cycle (up to 4.9 ns with
derates), and the block's inputs would fail hold by about as much.

.. list-table:: Port budgets (outside share, minimum delays 0 ns)
   :header-rows: 1

   * - Ports
     - Clock
     - Outside share (ns)
     - Pins
   * - ``tsN_valid``, ``tsN_data`` (in)
     - ``clk``
     - 2.6
     - ``ts0``, ``ts1`` north, ``ts2``, ``ts3`` south
   * - ``tsN_ready`` (out)
     - ``clk``
     - 2.6
     - as the link
   * - ``tb_zero`` (out)
     - ``clk``
     - 2.6
     - north
   * - ``pt_valid``, ``pt_data`` (out), ``pt_ready`` (in)
     - ``clk``
     - 3.2
     - south
   * - ``laser_trig`` (out)
     - ``clk``
     - 3.6
     - north
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata`` (in), ``reg_ack``, ``reg_rdata`` (out)
     - ``reg_clk``
     - 20
     - north
   * - ``scan_in`` (in), ``scan_out`` (out)
     - ``scan_clk``
     - 10
     - south
   * - ``clk``, ``rst_n``, ``scan_clk``, ``test_mode``, ``scan_en``
     -
     -
     - south
   * - ``reg_clk``, ``reg_rst_n``
     -
     -
     - north

Inputs are timed with an ``sg13g2_buf_4`` driver and outputs with a 10 fF load.
``clk`` is 137.5 MHz, ``reg_clk`` 20 MHz and asynchronous to it, and
``scan_clk`` 25 MHz.

Timebase alignment
------------------

The block keeps its own 24-bit nanosecond timebase, and photon and emission
times are both on it. The TDC array must align its count to ``tb_zero``. It
sets its count to zero at the start of the cycle in which ``tb_zero`` is 1 and
counts nanoseconds from there. A TDC that samples ``tb_zero`` at the end of
that cycle must load 80/11 ns at that edge, keeping the fraction as the block
does.

``tb_zero`` comes in the first cycle after the core reset ends and then every
11,534,336 cycles (83.9 ms). It does not come at every wrap of the timebase,
because a period of 2^24 ns is 2,306,867.2 cycles. Only at every fifth wrap
does a cycle start exactly at zero. At the other wraps the first cycle of the
new period starts up to 8 ns past zero, and a TDC aligned there would measure
all ranges up to 1.2 m short. Between pulses the TDC keeps counting, and it
stays aligned as long as it counts on the block's ``clk``. The block releases its reset through a synchronizer, so the
release cycle cannot be predicted from the chip's reset and ``tb_zero`` is the
only reference.

Timestamp delivery
------------------

The TDC array must deliver each photon no earlier than 30 ns and no later than
250 ns after its own photon time, both on the block's timebase. The lower
bound lets an emission reach the channels' histories before any photon that it
can explain. A photon accepted after the upper bound can be dropped as late and
counted in the channel's ``LATE`` register. The 250 ns includes any time the
photon spends waiting at the TDC while ``tsN_ready`` is low.

The average photon rate on a channel must stay within two bin updates per cycle.
With six valid hypotheses a photon, that is one photon every three cycles
(about 45.8 million photons a second per channel). The input buffer (four
photons) and the queue (two photons' worth) absorb short bursts, and the
channel handles about 3.0 updates a cycle while bursts last (*estimate*), but a
burst must never hold a photon at the TDC past its 250 ns limit. The workload
run of the testbench also offers a timestamp on every link in every cycle. That
saturated phase measures capacity and is not an operating point.

Bits 30:24 of ``tsN_data`` carry the pixel index, which each channel filters
with its ``PIXEL_MATCH`` and ``PIXEL_MASK``. Bit 31 flags photons lost in the
TDC before this one and is only counted.

Stopped channels
----------------

A channel is stopped when its ``CHAN_EN`` bit is clear at a frame start. Its
clock is then off at its root gate, and its ``tsN_ready`` keeps its last value,
which is 1 once the channel has drained. The TDC array can keep sending on
that link, and photons are taken and dropped without being counted. Nothing
stalls, so the chip may leave the TDC channel running or stop it to save power.
A stopped channel's registers can still be read and written, and the access
opens its clock while it is pending. A channel that is enabled at a frame start
after being stopped runs a clear pass first, which delays that frame's start by
at most about 270 cycles (2.0 us).

Resets
------

Both resets are active low, asserted asynchronously and released through
two-flop synchronizers inside the block. Each may be used alone. The minimum
lengths are counted in cycles of a running clock.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What the chip sees
   * - ``rst_n``
     - 16 ``clk`` cycles (116 ns)
     - ``tsN_ready`` and ``pt_valid`` 0 during reset, ``tsN_ready`` 1 within four cycles after it, then a clear pass, which ends within about 270 cycles (2.0 us), before the first frame
   * - ``reg_rst_n``
     - 3 ``reg_clk`` cycles (150 ns)
     - ``reg_ack`` 0 and no request taken during reset, a core access already running completes

A register access that is pending when the core reset is asserted is not lost.
It runs again after the reset ends and is acknowledged then. An access that was
already acknowledged is not repeated. Accesses are idempotent, so software
needs no special case for a core reset. SRAM contents are undefined after a
core reset, and the block clears them itself. With ``test_mode`` at 1 both
synchronizers are bypassed and the tester drives the resets directly.

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``:

#. The master raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
   ``reg_wdata`` stable and holds them.
#. The block raises ``reg_ack`` when the access is done, with ``reg_rdata``
   valid for a read.
#. The master lowers ``reg_req``.
#. The block lowers ``reg_ack``, after which the master may raise the next
   request.

An access takes about four ``reg_clk`` cycles from request to acknowledge.
Addresses are 32-bit words. The top's registers take 0x00 to 0x7F and channel
k takes 32 words from 0x80 + 0x20 k. Unused addresses read 0 and ignore writes.

A typical start after reset is to wait for ``STATUS`` bit 15 (clear pass
running) to fall, write ``FRAME_PERIOD``, the ``EMIT_*`` registers and each
channel's ``CFG`` and ``THRESHOLD``, and then write ``CTRL`` with ``RUN``,
``LASER_EN`` and the wanted ``CHAN_EN`` bits. Memory BIST of all 18 SRAMs is
requested by writing ``BIST_REQ`` from 0 to 1. It waits for the running
frame's report, takes about 37 us (*estimate*), sets ``BIST_DONE`` and
``BIST_FAIL`` in ``STATUS``, and is followed by a clear pass.

Supply
------

The block has one supply pair, ``VDD`` and ``VSS``, which also feeds the SRAM
arrays. Supply enters on TopMetal2 at five taps per rail on each of the north
and south edges of the die, 20 taps in all, and their positions are in the
LEF. The chip grid must connect to all of them. The block's own static drop is
signed off at 1.6% at full load (2% at 1.25 times full-load power), counted
from the taps, so the chip grid's drop up to the taps comes on top of it.

Full load is about 90 mW (*estimate*, from typical SRAM data), which at 1.2 V
is about 75 mA a rail, or 7.5 mA a tap if the taps share it evenly. Idle, with
the laser disabled, is far lower, because the channels, the emission generator
and the merger stop at their root gates. The sweep at frame end and the clear
passes stay below full-load power. Measured figures for idle, one channel and
full load are given with the final runs.

Test
----

``test_mode`` at 1 selects ``scan_clk`` for every register and bypasses the
reset synchronizers. ``scan_en`` at 1 shifts the 20 chains, four for each
channel and four for the top, with ``scan_in`` and ``scan_out`` at 10 ns on the
40 ns ``scan_clk``. The SRAMs are not on the chains. They are tested by the
memory BIST through the register port, in functional mode. In functional
operation ``test_mode`` and ``scan_en`` must be held at 0.
