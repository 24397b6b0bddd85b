Elnath-RCU integration notes
============================

Elnath-RCU sits between the SPAD TDC array and the point-cloud packet
interface. It takes four timestamp links, fires the laser through
``laser_trig``, and sends point records once a frame. The block comes in two
outlines, the standard outline of Release 1.3, whose figures these notes give
unless a section says otherwise, and the compact outline of Release 1.4, which
has a section of its own (Compact outline (Release 1.4)). In the standard
outline the chip sees one hard macro of 3,735.84 x 1,988.28 um, the die area
of the top's final DEF.
``make handoff`` writes its views (GDS, netlist, SPEF at three corners, the
SDC, and the abstract and timing models). Ports, formats and registers are
given in the interface specification (Elnath-RCU interface). These notes cover
what the chip around the block must do.

The layout figures in these notes are those of the released layouts. Both
outlines carry the repaired RTL (Elnath-RCU design review, Checks of the
released design) and are signed off on it with new layouts of commit 3f6a0b8,
whose figures are in the run record of the removal checks. Their ports, clocks
and port budgets are those of the releases. The standard outline keeps the
signal pins and supply taps of Release 1.1, as Release 1.3 does, and the
compact outline those of Release 1.4.

Unless a figure names another run, the layout figures come from the
signed-off layout of Release 1.3, made by the clean run of b117cd1 (``make
signoff SIGNOFF_FLAGS=--record`` from a clean checkout): the top's final DEF
(SHA-256 e4b008d0...) and GDS (9d93d286...) and the partition's GDS
(481bf7f8...) and abstract (b4dcc245...), which are the inputs that the top's
sign-off report lists. The partition's layout is that of Release 1.1. Its
final DEF has the SHA-256 recorded at that release (77bf16ab...), its
abstract is the same, and its GDS differs from that of a Release 1.1 build
only in its date records.

Release 1.2 is a fix on the top's metal layers alone (Spare cells and
metal-only fixes). It keeps the outline, pins, supply grid, placement and
partitions of Release 1.1. Release 1.3 takes the same change into the RTL,
and its top is placed and routed anew. It keeps the outline, signal pins,
supply grid and partitions of Release 1.1, so the chip's floorplan and supply
connections are the same for all three. What software sees differently is
given under Error counters and metal revision.

Outline and pins
----------------

The block is four copies of the channel partition ``rcu_channel`` around a
vertical spine that holds the top's own logic and its two point buffer SRAMs.
The spine runs from x = 1,442.88 to 2,292.96 um, and every signal pin of the
block sits on the spine's stretch of the north or south edge, so the chip's
wiring to the block converges on the middle of those two edges.

Every signal pin is a 0.2 x 0.72 um Metal2 rectangle on the die edge, with
0.96 um between neighbours and bit 0 at the west end of its bus. The table
gives the pin centres from the top's final DEF. The floorplan places every
signal pin from a table of the Release 1.1 pins, and in the clean run of
b117cd1 all 326 stood at their Release 1.1 layer and rectangle (``make
check-top-pins``), so the table is that of Release 1.1 and 1.2 as well.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - x (um)
   * - ``ts0_data[31:0]``, ``ts0_ready``, ``ts0_valid``
     - north
     - 1,460.64 to 1,492.32
   * - ``laser_trig``, ``reg_ack``, ``reg_addr[7:0]``, ``reg_clk``, ``reg_rdata[31:0]``, ``reg_req``, ``reg_rst_n``, ``reg_wdata[31:0]``, ``reg_we``, ``tb_zero``
     - north
     - 1,786.08 to 1,860.96
   * - ``ts1_data[31:0]``, ``ts1_ready``, ``ts1_valid``
     - north
     - 2,244.00 to 2,275.68
   * - ``ts2_data[31:0]``, ``ts2_ready``, ``ts2_valid``
     - south
     - 1,460.64 to 1,492.32
   * - ``pt_data[63:0]``, ``pt_ready``, ``pt_valid``
     - south
     - 1,788.96 to 1,851.36
   * - ``clk``, ``rst_n``, ``scan_clk``, ``scan_en``, ``scan_in[19:0]``, ``scan_out[19:0]``, ``test_mode``
     - south
     - 1,892.64 to 1,934.88
   * - ``ts3_data[31:0]``, ``ts3_ready``, ``ts3_valid``
     - south
     - 2,244.00 to 2,275.68

Within each group the pins run from west to east in the order listed. ``VDD`` and
``VSS`` are the TopMetal2 supply taps given under Supply.

The signals route on Metal2 to Metal5 over the whole die, and the grid takes
TopMetal1 and TopMetal2, so no layer over the block is free for the chip's
wiring.

The partitions are placed as follows. Their own pins are Metal3 rectangles on
the edge that faces the spine, and the chip never connects to them.

.. list-table::
   :header-rows: 1

   * - Instance
     - Place
     - Origin (um)
     - Orientation
   * - ``u_chan0``
     - north-west
     - 20.16, 1,009.26
     - R0
   * - ``u_chan1``
     - north-east
     - 2,292.96, 1,009.26
     - MY
   * - ``u_chan2``
     - south-west
     - 20.16, 22.68
     - R0
   * - ``u_chan3``
     - south-east
     - 2,292.96, 22.68
     - MY

Clock latency at the boundary
-----------------------------

All port budgets are measured against outside registers that are clocked at
the block's mean clock insertion delay, not at the block's ``clk`` pin. The
chip's clock tree must therefore deliver ``clk`` to the registers that talk to
the block (the TDC array's link registers, the packet interface and the laser
driver) with the same latency as the block's own registers. The planned figure
is about 3.7 ns before derates (0.6 ns to the root, 0.9 ns through the root
gate and trunk, 2.2 ns inside the channel). On the signed-off layout the
arrival of ``clk`` at the block's 11,433 core registers, late and with the
SDC's 5% derates, measured from the ``clk`` pin through the hierarchy by the
clock tree check in the clean run of b117cd1, which leaves out the 120 spare
flops behind their tied-off gates, is:

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean (ns)
     - Earliest (ns)
     - Latest (ns)
   * - slow, 1.08 V, 125 C
     - 3.35
     - 3.25
     - 3.50
   * - typical, 1.2 V, 25 C
     - 2.12
     - 2.03
     - 2.24
   * - fast, 1.32 V, -40 C
     - 1.43
     - 1.35
     - 1.53

The hand-off constraints (Hand-off views) write the latency of each corner
into the port delays as a number, measured the same way on the hand-off
parasitics.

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
   * - ``tsN_valid``, ``tsN_data`` (in), ``tsN_ready`` (out)
     - ``clk``
     - 2.6
   * - ``tb_zero`` (out)
     - ``clk``
     - 2.6
   * - ``pt_valid``, ``pt_data`` (out), ``pt_ready`` (in)
     - ``clk``
     - 3.2
   * - ``laser_trig`` (out)
     - ``clk``
     - 3.6
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata`` (in), ``reg_ack``, ``reg_rdata`` (out)
     - ``reg_clk``
     - 20
   * - ``scan_in`` (in), ``scan_out`` (out)
     - ``scan_clk``
     - 10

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
stays aligned as long as it counts on the block's ``clk``. The block releases
its reset through a synchronizer, so the release cycle cannot be predicted
from the chip's reset and ``tb_zero`` is the only reference.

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

A channel is stopped from a few cycles after the end of its report sweep
to the next frame start, and through every frame that its ``CHAN_EN`` bit
does not enable (see the interface specification, Timestamp links). Its
clock is then off at its root gate, and its ``tsN_ready`` keeps its last
value, which is 1 once the channel has drained. The TDC array can keep sending on
that link, and photons are taken and dropped without being counted. Nothing
stalls, so the chip may leave the TDC channel running or stop it to save power.
A stopped channel's registers can still be read and written, and the access
opens its clock while it is pending. While the clock is open the channel also
takes the emissions broadcast then and the photons offered on its link, and
correlates those photons with the emissions of its earlier accesses. A
stopped channel's ``PHOTONS``, ``LATE`` and ``UPDATES`` therefore depend on
when it was accessed, and reports are not affected, since the clear pass on
its return empties the histogram. A channel that is enabled at a frame start
but was not enabled in the frame before runs a clear pass first, which delays that frame's start by
269 cycles (1.96 us; Interface, Frame start timing).

Resets
------

Both resets are active low, asserted asynchronously and released through
two-flop synchronizers inside the block. The minimum lengths are counted in
cycles of a running clock, so each clock must run while its reset is asserted.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What the chip sees
   * - ``rst_n``
     - 16 ``clk`` cycles (116 ns)
     - ``tsN_ready`` and ``pt_valid`` 0 during reset, ``tsN_ready`` 1 within four cycles after it, then a clear pass of 269 cycles from its request to its completion (1.96 us), before the first frame
   * - ``reg_rst_n``
     - 3 ``reg_clk`` cycles (150 ns)
     - ``reg_ack`` 0 and no request taken during reset, a core access already running completes

The order is free. At power-up the chip can assert both, start both clocks,
and release the resets in either order or together once each has had its
length. Each reset may also be used alone later. No request is acknowledged
while either domain is in reset (for the core reset, from the third
``reg_clk`` edge after ``rst_n`` falls), so software sees no difference
between the orders. It waits for ``STATUS`` bit 15 (clear pass running) to fall before it
starts the first frame.

A register access that is pending when the core reset is asserted is not lost.
If the core had already run it, its acknowledge can still arrive in the two
``reg_clk`` cycles after ``rst_n`` falls, and the access is not repeated.
Otherwise it runs again after the reset ends and is acknowledged then, once.
An access that was already acknowledged is not repeated. The core reset
reaches the ``reg_clk`` side only through that acknowledge, so it never cuts
a ``reg_clk`` cycle short. Accesses are idempotent, so software
needs no special case for a core reset. SRAM contents are undefined after a
core reset, and the block clears them itself. With ``test_mode`` at 1 both
synchronizers are bypassed and the tester drives the resets.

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

The registers and their fields are given in the interface specification
(Elnath-RCU interface, Register port, under Top registers and Channel
registers), which also bounds the length of an access. Addresses are 32-bit
words on the 8-bit ``reg_addr``:

.. list-table::
   :header-rows: 1

   * - Addresses
     - Contents
   * - 0x00 to 0x0D
     - top registers, ``ID`` to ``PT_LEVEL``
   * - 0x0E to 0x7F
     - unused
   * - 0x80 + 0x20 k + 0x00 to 0x0B
     - registers of channel k (0 to 3), ``CFG`` to ``PEAK3``
   * - 0x80 + 0x20 k + 0x0C to 0x1F
     - unused

Unused addresses read 0 and ignore writes.

A typical start after reset is to wait for ``STATUS`` bit 15 to fall, write
``FRAME_PERIOD``, the ``EMIT_*`` registers and each channel's ``CFG`` and
``THRESHOLD``, and then write ``CTRL`` with ``RUN``, ``LASER_EN`` and the
wanted ``CHAN_EN`` bits.

Error counters and metal revision
---------------------------------

Software reads ``ID`` once at start-up. It checks the layout version in
[15:8] (2) and then takes the metal revision from [7:4]. Release 1.1 parts
read 0x52430207 (revision 0), and Release 1.2 and Release 1.3 parts read
0x52430217 (revision 1). A 1.3 part has the same function as a 1.2 part, with
the change in its RTL rather than in its metal layers, so a driver treats
them alike. A later metal-only fix on Release 1.3 raises the revision to 2.
The revision decides how ``REPORT_DROPS`` and ``LATE_STARTS`` behave once they
reach 65,535. They wrap to 0 at revision 0 and hold at revision 1 (Elnath-RCU
interface, Top registers).

A driver that keeps running totals usually adds the difference between two
polls, (new - old) mod 65,536. At revision 0 that is exact as long as a
counter rises by less than 65,536 between polls. At revision 1 it is exact
only while the new reading is below 65,535. Once a counter reads 65,535, the
driver must stop adding differences for it and report its total as a lower
bound, because the counter now stands still while events go on. A driver that
kept adding would count nothing more from a stalled point link, although
every frame's report is still dropped.

Only the core reset clears the counters. Resetting the register port with
``reg_rst_n`` leaves them as they are. A core reset also clears every other
register and starts a clear pass, so software then waits for ``STATUS`` bit 15
to fall and programs the block again, as after power-up. The driver restarts
its totals from the next reading.

Each counter rises at most once a frame, and no more than one frame starts for
each restart of the frame timer. At the reset value of ``FRAME_PERIOD``
(20,000 cycles, 145.5 us) a counter therefore needs at least 9.5 s of
continuous drops or delayed starts to reach 65,535, which also bounds the poll
interval at revision 0. Software that reads every header can keep exact
totals from the header's fields instead, which give the drops and delayed
starts since the previous header, up to 255. ``FRAME_COUNT`` wraps at every
revision and is read as a sequence number.

Supply
------

The block has one supply pair, ``VDD`` and ``VSS``, which also feeds the SRAM
arrays. Supply enters on TopMetal2 at five taps per rail on each of the north
and south edges, 20 taps in all. The chip grid must connect to every tap.

The grid of each level, from the power grid scripts:

.. list-table::
   :header-rows: 1

   * - Level
     - Layer
     - Direction
     - Width (um)
     - Pitch per net (um)
   * - partition
     - Metal1 rails
     - horizontal
     - 0.44
     - 7.56 (rows of 3.78)
   * - partition
     - Metal5
     - horizontal
     - 1.6
     - 30.24
   * - partition
     - TopMetal1 (its supply pins)
     - vertical
     - 3.2
     - 60
   * - top, spine and channels
     - Metal1 rails, Metal5
     - horizontal
     - 0.44, 1.6
     - as the partition
   * - top, spine and channels
     - TopMetal1
     - vertical
     - 2.2
     - 60
   * - top, whole die
     - TopMetal2
     - horizontal
     - 8.0
     - 40

``VDD`` and ``VSS`` straps alternate, so on TopMetal2 a strap of the other net
lies 20 um away. The TopMetal2 straps join the partitions' TopMetal1 pins and
the top's own TopMetal1 straps, and the point buffer SRAMs' Metal4 supply pins
join the Metal5 straps.

Each tap is a 10 x 8 um TopMetal2 pin on the outermost strap of its net, with
its centre at one of five x positions (the die width divided into tenths, at
the odd tenths):

.. list-table::
   :header-rows: 1

   * - Rail
     - Edge
     - y (um)
     - x (um)
   * - ``VSS``
     - south
     - 24.14
     - 373.58, 1,120.75, 1,867.92, 2,615.08, 3,362.25
   * - ``VDD``
     - south
     - 44.14
     - as above
   * - ``VSS``
     - north
     - 1,944.14
     - as above
   * - ``VDD``
     - north
     - 1,964.14
     - as above

The same 20 points are the sources of the sign-off's IR analysis of the top
and of our own grid analysis.

The block's own static drop, counted from the taps, may take 2% per rail at
1.25 times full-load power (1.6% at full load), and the chip grid's drop up to
the taps comes on top of it. Our own IR check (``make check-ir``) on the final
layouts of the clean run of b117cd1 gives 0.359% on ``VDD`` and 0.311% on
``VSS`` at 1.25 times full-load power, the partition's and the top's drops
added. These are estimates, because the SRAMs' share of the power rests on
typical-only SRAM data.

Idle, with the laser disabled, is far lower than full load, because the
channels, the emission generator and the merger stop at their root gates, and
the top's own registers that change only on an access or a frame event sit
behind local gates. The sweep at frame end and the clear passes stay below
full-load power. By workload, from ``make power-table`` in the clean run
of b117cd1 (typical corner, power of every instance from the
workload run, IR at 1 times the power):

.. list-table::
   :header-rows: 1

   * - Workload
     - Level
     - Cells (mW)
     - Clock tree (mW)
     - SRAMs (mW)*
     - Total (mW)*
     - IR VDD (%)
     - IR VSS (%)
   * - full load
     - partition (u_chan1)
     - 7.49
     - 5.87
     - 16.91
     - 30.27
     - 0.066
     - 0.046
   * - full load
     - top, own logic
     - 1.84
     - 1.41
     - 0.00
     - 3.25
     - 
     - 
   * - full load
     - whole block
     - 31.78
     - 24.89
     - 67.58
     - 124.25
     - 0.287
     - 0.249
   * - one channel
     - partition (u_chan0)
     - 7.24
     - 5.87
     - 16.80
     - 29.90
     - 0.065
     - 0.046
   * - one channel
     - top, own logic
     - 1.79
     - 1.05
     - 0.00
     - 2.84
     - 
     - 
   * - one channel
     - whole block
     - 9.04
     - 6.92
     - 16.80
     - 32.76
     - 0.214
     - 0.158
   * - idle
     - partition (u_chan1)
     - 0.01
     - 0.01
     - 0.00
     - 0.02
     - 0.000
     - 0.000
   * - idle
     - top, own logic
     - 0.91
     - 0.59
     - 0.00
     - 1.51
     - 
     - 
   * - idle
     - whole block
     - 0.94
     - 0.64
     - 0.00
     - 1.58
     - 0.038
     - 0.038

Figures marked * rest on the typical-only SRAM data and are estimates. The
partition row is the busiest channel. At 1.25 times full load the summed drop
is 0.359% (``VDD``) and 0.311% (``VSS``) against 2%, and the highest current
density is 59.8% of the DC limit in the partition (TopVia1) and 52.0% at the
top (Via1 to Via4), against 70%.

The power run on the same layouts (``make power-table``, typical corner, in
the full-load window of the workload run) gives 124.2 mW for the whole block,
of which the SRAMs take 67.6 mW. That is 103.5 mA a rail at 1.2 V
(*estimate*). The grid analysis of the top solves each rail with every
instance at its full-load power, and ``make check-tap-currents`` sums, for
each tap, the currents of the grid segments and vias that leave its pin. The
taps of each rail carry the rail current to within 0.001%, and the check fails
beyond 0.1%. The figures are at 1 times full load, so at the 1.25 times of the
IR target every tap carries a quarter more. Per tap, in mA (*estimates*):

.. list-table::
   :header-rows: 1

   * - Tap x (um)
     - ``VDD`` south
     - ``VDD`` north
     - ``VSS`` south
     - ``VSS`` north
   * - 373.58
     - 12.04
     - 11.01
     - 10.62
     - 11.75
   * - 1,120.75
     - 11.29
     - 10.56
     - 10.64
     - 11.81
   * - 1,867.92
     - 6.33
     - 7.60
     - 7.60
     - 6.37
   * - 2,615.08
     - 11.36
     - 10.62
     - 10.60
     - 11.74
   * - 3,362.25
     - 11.84
     - 10.88
     - 10.61
     - 11.79
   * - Edge total
     - 52.86
     - 50.68
     - 50.08
     - 53.46

The middle taps, over the spine, carry less than the others, and the highest
is the south ``VDD`` tap at x = 373.58 um with 12.04 mA. Every tap carries
some current, so a tap that the chip leaves unconnected moves its share onto
its neighbours and raises the block's drop.

Test
----

``test_mode`` at 1 selects ``scan_clk`` for every register and bypasses the
reset synchronizers. ``scan_en`` at 1 then shifts the 20 chains, with
``scan_in`` and ``scan_out`` at 10 ns on the 40 ns ``scan_clk``. Chain k runs
from ``scan_in[k]`` to ``scan_out[k]`` and stays inside one level. The lengths
are those of the stitching listings of the clean run of b117cd1, checked
against the scan flops of the routed netlists by the scan checks of that
``make signoff`` run:

.. list-table::
   :header-rows: 1

   * - Chains
     - Level
     - Flops
   * - 0 to 3
     - ``u_chan0``
     - 649, 649, 649, 646
   * - 4 to 7
     - ``u_chan1``
     - 649, 649, 649, 646
   * - 8 to 11
     - ``u_chan2``
     - 649, 649, 649, 646
   * - 12 to 15
     - ``u_chan3``
     - 649, 649, 649, 646
   * - 16 to 19
     - top
     - 285, 286, 286, 285

That is 11,514 flops (the 120 spare flops are on no chain), and a full load
or unload of the longest chain takes 649 ``scan_clk`` cycles (26.0 us). The
scan shift check of ``make signoff`` shifts every chain in simulation of the
final netlists. The sign-off times shift
(``test_mode`` and ``scan_en`` at 1) and functional operation. Capture, with
``test_mode`` at 1 and ``scan_en`` at 0, is not a timed mode, and the tester's
capture cycles on ``scan_clk`` are not covered by the sign-off.

The SRAMs are not on the chains. They are tested by the memory BIST through the
register port, in functional mode. Writing ``CTRL`` bit 8 (``BIST_REQ``) from
0 to 1 requests a run of march C- on all 18 SRAMs. It starts once no frame
runs and the point buffer is empty, and no frame starts while it waits. It
takes about 37 us (*estimate*) and is followed by a clear pass. ``STATUS`` then holds ``BIST_DONE`` (bit 8) and ``BIST_FAIL`` (bit 9),
and bits 13:10 and 14 tell which channel or the point buffer failed. In
functional operation ``test_mode`` and ``scan_en`` must be held at 0.

Spare cells and metal-only fixes
--------------------------------

Both levels carry spare cells for a fix on the metal layers alone. They stand
in clusters named ``spare_NN_*``, 21 in each partition and 36 in the top's
spine, so 120 in the block. Each cluster is one row of 13 cells: NAND2,
NOR2, AOI21, OAI21, MUX2, a buffer, two inverters, a clock gate
(``sg13g2_slgcp_1``) with its clock input tied low, a plain reset flop
(``sg13g2_dfrbp_1``) clocked from that gate, and the cluster's tie-high and two
tie-lows. Every input is tied and every output is open. The specification
(Elnath-RCU specification, Spare cells) gives the grid and the distances on
the Release 1.1 layouts: no logic cell is more than 164.8 um from a complete
cluster in a partition, or 147.7 um at the top. ``make
check-final-floorplan-LEVEL`` lists them.

A fix uses a spare without moving any cell. On the routed database we:

#. disconnect the spare's inputs from its ties and connect them to the nets
   of the fix, and connect its output where the fix needs it;
#. destroy the wires of every net whose pins changed, route them again with
   incremental global routing and detailed routing, and write a new GDS;
#. run sign-off with a ``[frozen]`` section against the released database,
   keeping ``base_layers`` and ``placement``, so that it shows the change is on
   metal and via layers alone.

A spare flop is clocked through its cluster's gate. To use one, the gate's
``CLK`` pin leaves its tie and joins a leaf net of the clock tree nearby, and
``GATE`` goes to the enable that the fix needs (or to the cluster's tie-high
for a free-running flop). That adds a sink to the tree, so the fix's
``[frozen]`` check lists a clock-tree change for the spare, with its reason,
and the flat timing of the fix must show the new flop's skew within the
tree's. The spares' stuck-at faults cannot be tested until a fix uses them.

The ``ID`` register's metal revision ([7:4]) comes from four tie pairs
beside the register block in the top's spine,
``u_regs.u_metal_rev.g_bit[i].u_low`` and ``u_high``. As laid out, bit i is
driven by ``u_low``'s ``L_LO`` and ``u_high``'s ``L_HI`` is open. A metal-only
fix raises the revision by moving the bit's net from ``L_LO`` to ``L_HI`` on
the pairs that make the new value (revision 1: bit 0 only), so software can
tell the fixed part by reading ``ID``. The run record Metal-only fix trial
shows revision 1 made this way on the Release 1.1 layout by ``make
metal-fix`` and signed off, with the ``[frozen]`` check finding changes on the
routing layers alone.

Release 1.2
~~~~~~~~~~~

Release 1.2 is the first metal-only fix. It makes ``REPORT_DROPS`` (in the
merger) and ``LATE_STARTS`` (in the sequencer) hold at 65,535 and raises the
metal revision to 1. Both changes are made at the top, from the top's spare
clusters and the revision's tie pair, and the partitions are not touched. No
spare flop is used, so the clock tree keeps its sinks. The specification
(Elnath-RCU specification, Release 1.2: saturating error counters) describes
how the fix is made and checked.

The fix takes 37 spare cells from eight of the top's 36 clusters, 18 for
``REPORT_DROPS`` and 19 for ``LATE_STARTS``. Each counter takes four complete
clusters near its flops, the nearest free one in turn. The table is the metal
fix stage's list (``build/metal_fix/spares_used.txt``) from the clean run of
commit 2468cf0, whose fixed DEF has the SHA-256 5389e20b... (run record
Release 1.2 run). Instances are named after
cluster and cell (``spare_22_nand2``), and the kit cells are those of the
specification's cluster table. The position is the centre of the cluster's
NAND2.

.. list-table::
   :header-rows: 1

   * - Cluster
     - Position (um)
     - Counter
     - Cells used
     - Function
   * - ``spare_22``
     - 1,955.5, 1,211.5
     - ``REPORT_DROPS``
     - NAND2, AOI21, NOR2, OAI21, MUX2
     - AND of four bits, AND of all sixteen, event gate
   * - ``spare_18``
     - 1,955.5, 996.0
     - ``REPORT_DROPS``
     - NAND2, AOI21, NOR2
     - AND of four bits
   * - ``spare_26``
     - 1,955.5, 1,427.0
     - ``REPORT_DROPS``
     - NAND2, AOI21, NOR2, MUX2, INV
     - AND of four bits, NAND of eight
   * - ``spare_23``
     - 2,162.9, 1,211.5
     - ``REPORT_DROPS``
     - NAND2, AOI21, NOR2, MUX2, INV
     - AND of four bits, NAND of eight
   * - ``spare_21``
     - 1,747.7, 1,211.5
     - ``LATE_STARTS``
     - NAND2, AOI21, NOR2, OAI21, MUX2
     - AND of four bits, AND of all sixteen, event gate
   * - ``spare_17``
     - 1,747.7, 996.0
     - ``LATE_STARTS``
     - NAND2, AOI21, NOR2, MUX2
     - AND of four bits, late condition held at its idle level
   * - ``spare_25``
     - 1,747.7, 1,427.0
     - ``LATE_STARTS``
     - NAND2, AOI21, NOR2, MUX2, INV
     - AND of four bits, NAND of eight
   * - ``spare_20``
     - 1,540.3, 1,211.5
     - ``LATE_STARTS``
     - NAND2, AOI21, NOR2, MUX2, INV
     - AND of four bits, NAND of eight

The used cells are part of the function of Release 1.2. The cells that
these eight clusters keep (buffers, the unused inverters, clock gates and
flops) stay free, but the clusters are no longer complete, so 28 complete
clusters remain at the top for a later fix. The partitions' clusters are
untouched. The floorplan check of the fixed top in the same run puts the
logic round the merger and the sequencer up to 377.8 um from the nearest
complete cluster, so a later fix there would take the free cells of these
clusters or cells from clusters farther away.

Release 1.3
~~~~~~~~~~~

Release 1.3 has the change in its RTL, so no spare is used. Its top is placed
and routed anew, and all 36 of the top's clusters are complete again, with
the partitions' 21 each as before. The final floorplan check of the clean run
of b117cd1 (``make check-final-floorplan-LEVEL``) finds every logic cell
within 148.3 um of a complete cluster at the top and within 164.8 um in the
partition, against the check's limit of 180 um. A metal fix on Release 1.3
starts from these clusters.

Hand-off views
--------------

``make handoff`` builds both levels to their final layouts and writes the
views of each into ``build/handoff/LEVEL/views``, with a SHA-256 list beside
them (``views.txt``). The chip needs the top's views. The partition's are
given too, since the top's abstract and models were made with them.

.. list-table::
   :header-rows: 1

   * - View
     - Files (top)
     - Notes
   * - GDS
     - ``elnath_rcu.gds``
     - the final layout, partitions included
   * - Abstract
     - ``elnath_rcu.lef``
     - signal pins with antenna data, the ``VDD`` and ``VSS`` taps, obstructions
   * - Timing models
     - ``elnath_rcu_func_CORNER.lib``, ``elnath_rcu_shift_CORNER.lib``
     - one per mode, at the slow, typical and fast corners
   * - Netlist
     - ``elnath_rcu.v``
     - the routed netlist of the top, with the partition as an instance
   * - Parasitics
     - ``elnath_rcu_CORNER.spef``
     - maximum, nominal and minimum RC
   * - Constraints
     - ``elnath_rcu_MODE_CORNER.sdc``
     - stand-alone, for ``func`` and ``shift`` at each corner

The constraints load alone. Every port delay counts from its clock's edge at
the block's pin, with the clock latency of that corner written into it as a
number, and a comment at the head of the file gives the latency and where it
comes from. The models were written from the hand-off netlists and
parasitics, with the partitions read flat. Their check arcs hold the 5%
derates of the constraints, and their delay arcs hold none, so the chip's
constraints must apply the derates to cell and net delays as the block's own
do.

Two arcs need the chip's own constraints. ``rst_n`` and ``reg_rst_n`` go
into reset synchronizers and are bounded by ``set_max_delay
-ignore_clock_latency`` at one core period (7.27 ns), which a Liberty check
arc cannot carry, because such an arc always counts the clock latency inside
the block. The chip must state that bound again from its reset sources to
these two pins.

``make check-views`` compares the views with the layout they came from. The
abstract's pins must match the final DEF in name, direction, use, layer and
shape. The hand-off constraints must time every port as the level's own
constraints do, within 0.005 ns, and the top's models must give every port's
slack within 0.05 ns of flat timing on the same netlists and parasitics. On
the signed-off layouts of the clean run of b117cd1 the largest differences
were 0.0024 ns for the constraints (at the partition) and 0.021 ns for the
models (``ts3_data[12]`` setup in shift mode at the slow corner). ``make
check-views-cases`` shows the check failing on 16 bad cases (generators in
``tests/cases/views_*``), each for its own reason and in its own file alone.
They are a moved and a turned pin, and at each level an input's ``-max``
delay 0.02 ns larger in the func slow, func fast and shift slow constraints,
an input's ``-min`` delay and an output's ``-max`` delay 0.02 ns larger, and
at the top a model's setup arc 0.2 ns later at func slow, func fast and shift
slow and a hold arc 0.2 ns later at func slow. The check compares each port's
worst slack, so an error on a port's better clock or edge, or one that keeps
a model's late table above its early one, is not seen.

Fill and density
----------------

The block carries no fill, and its DRC runs without the kit's density rules.
The chip's fill must bring every layer over the block within those rules. We
measure the block's layout against them with ``make check-density``, which
writes ``build/density/LEVEL.rpt`` for each level. It reads the rule values
from the kit at run time and measures each layer as the kit's density deck
does: drawing and filler shapes merged and metal slits taken out, over the
layout's extent (the block has no prBoundary or edge seal), and in 800 x 800 um
windows stepped by 400 um, with an extra row and column of windows that end on
the north and east edges.

The top's GDS holds the partitions, so its figures are the block's. On the
top's GDS from the clean run of b117cd1 (36 windows, ``make signoff``) they
are:

.. list-table::
   :header-rows: 1

   * - Layer
     - Overall
     - Kit's overall limits
     - Lowest window
     - Kit's window minimum
     - Fill to add
   * - Activ
     - 31.61%
     - 35 to 55%
     - 28.97%
     - 25%
     - 3.39 points overall (252,000 um²)
   * - GatPoly
     - 24.69%
     - at least 15%
     -
     -
     - none
   * - Metal1
     - 22.67%
     - 35 to 60%
     - 14.98%
     - 25%
     - 12.33 points overall (916,000 um²), 10.02 points in the lowest window, 23 windows below
   * - Metal2
     - 13.06%
     - 35 to 60%
     - 3.07%
     - 25%
     - 21.94 points overall (1,629,000 um²), 21.93 points in the lowest window, all 36 windows below
   * - Metal3
     - 15.98%
     - 35 to 60%
     - 3.42%
     - 25%
     - 19.02 points overall (1,413,000 um²), 21.58 points in the lowest window, 27 windows below
   * - Metal4
     - 14.83%
     - 35 to 60%
     - 4.40%
     - 25%
     - 20.17 points overall (1,498,000 um²), 20.60 points in the lowest window, 32 windows below
   * - Metal5
     - 13.25%
     - 35 to 60%
     - 11.39%
     - 25%
     - 21.75 points overall (1,616,000 um²), 13.61 points in the lowest window, all 36 windows below
   * - TopMetal1
     - 9.35%
     - 25 to 70%
     -
     -
     - 15.65 points overall (1,162,000 um²)
   * - TopMetal2
     - 39.43%
     - 25 to 70%
     -
     -
     - none

No layer is above a maximum, and the highest window of any layer is 34.06%
(Activ), against the kit's window maximum of 65% for Activ and 75% for the
metals. The chip's fill must therefore raise Activ, Metal1 to Metal5 and
TopMetal1 by the amounts in the table, and most of all Metal2 to Metal5,
where the lowest windows of Metal2 to Metal4 fall below 5%. The lowest windows
of every metal cover the spine above its SRAMs (lower-left corners at
x = 1,600 to 2,000 um and y = 800 to 1,188.28 um), where the top's own logic
is sparse. The overall figures count the whole die, so fill outside the block
can help the overall rules of the chip but not the windows over the block.

The figures come from ``make check-density-elnath_rcu`` in that run, where
12 rules are below their minimum. The kit's own density deck (``make
density-deck``) was run on the released GDS of both levels of 0b6f8e3. On the
top it finds the same 12 rules below their minimum, with the same window
counts and lowest windows and overall figures within 0.02 points of the
script's (Activ 31.62%, Metal1 22.61%). No maximum, slit (Slt.i) or LBE rule
has a marker. The partition's GDS on its own also marks TM2.c, because the
partition draws no TopMetal2, which the top's straps supply. The run record
is "Kit density deck on Release 1.0" in runs/. On the Release 1.3 GDS of the
clean run of b117cd1 (``make density-deck`` in that run) the deck finds the
same rules below their minimum, 12 at the top and 13 at the partition, where
TM2.c is the extra one. At the top its window counts and lowest windows are
those of the table above, and its overall figures are within 0.01 points of
the script's. ``make check-density-cases`` measures a small layout
of known densities and shows the report failing on an empty, a missing and an
incomplete layout.

Compact outline (Release 1.4)
-----------------------------

Release 1.4 is the same block on a smaller die, for a chip whose floorplan
has no room for the standard one. Its function, ports, registers, clocks,
modes, resets, port budgets and scan chains are those of Release 1.3, and so
are the edge, group and order of every signal pin, so the sections above hold
for it except for their layout figures, which this section gives. Each
channel partition is placed at 62% utilization instead of 53%, the spine is
840 um wide instead of 850 um, and the die is 12% smaller.

Each outline has its own views. ``make handoff`` writes the standard views
into ``build/handoff/LEVEL/views``, and ``make OUTLINE=compact handoff``
writes the compact ones into ``build/compact/handoff/LEVEL/views``. The file
names inside are the same in both (``elnath_rcu.gds``, ``elnath_rcu.lef``,
``elnath_rcu_func_slow.sdc`` and so on), so a chip must take one outline's
set whole. A mixed set can load without an error. For example, a standard
constraint file used with a compact abstract loads, but its port delays carry
the standard block's clock latency. The ``views.txt`` beside each set
gives the SHA-256 of its files. In the compact set the top's GDS is
7065bd23..., the one signed off in the run below.

The figures of this section come from the clean run of b4c004b (``make
signoff OUTLINE=compact SIGNOFF_FLAGS=--record`` from a clean checkout), in
which both compact levels gave SIGNOFF PASS (``rcu_channel_compact`` with 30
checks, ``elnath_rcu_compact`` with 31) and all 13 groups of our own checks
passed. The compact top's sign-off report lists as its inputs the top's final
DEF (SHA-256 c141fac6...) and GDS (7065bd23...) and the compact partition's
GDS (6164d155...) and abstract (f3107f32...). The compact partition's final
DEF has the SHA-256 0d3aacd8....

Outline and pins
~~~~~~~~~~~~~~~~

The compact die is 3,526.08 x 1,852.20 um (6,531,005 um²), the die area of
the compact top's final DEF, against 3,735.84 x 1,988.28 um for the standard
block. The partitions are 1,322.88 x 888.30 um and are placed as in the
standard block. The spine runs from x = 1,343.04 to 2,183.04 um, and the
channel between the north and south partitions is 30.24 um high, as before.
From the COMPONENTS of the final DEF in the clean run of b4c004b:

.. list-table::
   :header-rows: 1

   * - Instance
     - Place
     - Origin (um)
     - Orientation
   * - ``u_chan0``
     - north-west
     - 20.16, 941.22
     - R0
   * - ``u_chan1``
     - north-east
     - 2,183.04, 941.22
     - MY
   * - ``u_chan2``
     - south-west
     - 20.16, 22.68
     - R0
   * - ``u_chan3``
     - south-east
     - 2,183.04, 22.68
     - MY

Every signal pin keeps its edge, group, order, layer and shape (a 0.2 x
0.72 um Metal2 rectangle, 0.96 um between neighbours, bit 0 at the west end).
The pins move with the spine's centre, 105.12 um to the west, and the north
edge's pins also move 136.08 um down with that edge. A pin of the compact
block is therefore at its standard x less 105.12 um, on the die edge. The pin
centres from the compact top's final DEF in the clean run of b4c004b are:

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - x (um)
   * - ``ts0_data[31:0]``, ``ts0_ready``, ``ts0_valid``
     - north
     - 1,355.52 to 1,387.20
   * - ``laser_trig``, ``reg_ack``, ``reg_addr[7:0]``, ``reg_clk``, ``reg_rdata[31:0]``, ``reg_req``, ``reg_rst_n``, ``reg_wdata[31:0]``, ``reg_we``, ``tb_zero``
     - north
     - 1,680.96 to 1,755.84
   * - ``ts1_data[31:0]``, ``ts1_ready``, ``ts1_valid``
     - north
     - 2,138.88 to 2,170.56
   * - ``ts2_data[31:0]``, ``ts2_ready``, ``ts2_valid``
     - south
     - 1,355.52 to 1,387.20
   * - ``pt_data[63:0]``, ``pt_ready``, ``pt_valid``
     - south
     - 1,683.84 to 1,746.24
   * - ``clk``, ``rst_n``, ``scan_clk``, ``scan_en``, ``scan_in[19:0]``, ``scan_out[19:0]``, ``test_mode``
     - south
     - 1,787.52 to 1,829.76
   * - ``ts3_data[31:0]``, ``ts3_ready``, ``ts3_valid``
     - south
     - 2,138.88 to 2,170.56

In the clean run of b4c004b ``make OUTLINE=compact check-top-pins`` compared
the final DEF with the table of the Release 1.1 pins moved in the same way,
all 326 signal pins were at their layer and rectangle, and the check's bad
case (two pins moved) failed as it must. Since the release the compact pins
have a table of their own (``flow/elnath_rcu/compact_pins.txt``), written
from that run's final DEF, and a later build places and checks them from it. The signals route on Metal2 to
Metal5 and the grid takes TopMetal1 and TopMetal2, as in the standard block.

Supply
~~~~~~

The compact top keeps the standard grid on TopMetal2 and five taps per rail on
each of the north and south edges. Each tap is a 10 x 8 um TopMetal2 pin on
the outermost strap of its net, as before, but every tap stands at another x
and y than in the standard block, so the chip grid must follow the compact
table. The taps are those of
``build/compact/elnath_rcu/supply_taps.txt`` and of the final DEF in the
clean run of b4c004b, and the compact top's sign-off configuration takes the
same 20 points as the sources of its IR analysis.

.. list-table::
   :header-rows: 1

   * - Rail
     - Edge
     - y (um)
     - x (um)
   * - ``VSS``
     - south
     - 36.10
     - 352.60, 1,057.82, 1,763.04, 2,468.25, 3,173.47
   * - ``VDD``
     - south
     - 56.10
     - as above
   * - ``VSS``
     - north
     - 1,796.10
     - as above
   * - ``VDD``
     - north
     - 1,816.10
     - as above

Inside each compact partition the grid is tighter than in the standard one.
Its Metal5 straps are at a pitch of 26.46 um (7 rows) and its TopMetal1
straps, which are its supply pins, at 53.0 um (Elnath-RCU specification, Release 1.4: the compact
outline). The top's straps are as in the standard block.

``make OUTLINE=compact check-tap-currents`` in the clean run of b4c004b gives
each tap's current at 1 times full load (122.46 mW, 102.05 mA a rail at
1.2 V). The taps of each rail carry the rail current to within 0.003%. Per
tap, in mA (*estimates*, from ``build/compact/power/tap_currents.rst``):

.. list-table::
   :header-rows: 1

   * - Tap x (um)
     - ``VDD`` south
     - ``VDD`` north
     - ``VSS`` south
     - ``VSS`` north
   * - 352.60
     - 11.27
     - 11.62
     - 11.31
     - 11.29
   * - 1,057.82
     - 10.94
     - 11.41
     - 11.41
     - 11.25
   * - 1,763.04
     - 5.80
     - 5.62
     - 5.65
     - 5.79
   * - 2,468.25
     - 10.91
     - 11.40
     - 11.50
     - 11.36
   * - 3,173.47
     - 11.34
     - 11.73
     - 11.24
     - 11.25
   * - Edge total
     - 50.27
     - 51.78
     - 51.12
     - 50.93

As in the standard block, the middle taps over the spine carry the least,
here about half of the others. The highest is the north ``VDD`` tap at
x = 3,173.47 um with 11.735 mA, against 12.04 mA at the standard block's
highest tap.

Clock latency
~~~~~~~~~~~~~

The rule of Clock latency at the boundary is unchanged. The chip's clock tree
must deliver ``clk`` to the registers that talk to the block at the mean
arrival of ``clk`` at the block's own registers. The compact block's figures
come from the clock tree check in the clean run of b4c004b, measured in the
same way as the standard ones: late arrival with the SDC's 5% derates, from
the ``clk`` pin through the hierarchy, at the 11,433 core registers. The
check leaves out 104 spare flops here, against 120 in the standard block.

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean (ns)
     - Earliest (ns)
     - Latest (ns)
   * - slow, 1.08 V, 125 C
     - 3.19
     - 3.00
     - 3.33
   * - typical, 1.2 V, 25 C
     - 2.03
     - 1.90
     - 2.11
   * - fast, 1.32 V, -40 C
     - 1.38
     - 1.27
     - 1.45

The mean is 0.16 ns earlier at the slow corner than in the standard block
(3.35 ns). The spread differs too. The top's own registers arrive 0.11 to
0.12 ns before the partitions' at the slow corner (mean 3.086 against 3.193
to 3.207 ns), where the standard block had 0.04 to 0.08 ns, so the earliest
arrival lies 0.20 ns ahead of the mean instead of 0.11 ns. The compact hand-off
constraints (``build/compact/handoff/elnath_rcu/views``) write 3.2103,
2.0403 and 1.3905 ns as the late latency of ``clk`` at the slow, typical and
fast corners, measured the same way on the hand-off parasitics. At the slow
corner the chip's clock tree must therefore reach the outside registers of a
compact block about 0.16 ns sooner than those of a standard one, whose
hand-off constraints from the clean run of b117cd1 hold 3.3693 ns.

Figures of the compact run
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every figure in this table comes from the clean run of b4c004b (``make
signoff OUTLINE=compact SIGNOFF_FLAGS=--record``). "Sign-off" is the
sign-off command's report of the level (``build/compact/signoff/LEVEL/report.json``),
and the other sources are our own checks in the same run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Level
     - Compact
     - Source
   * - Setup at slow, 0.22 ns uncertainty, 5% OCV
     - partition / top
     - +0.685 / +1.253 ns
     - sign-off
   * - Hold at fast, 50 ps uncertainty
     - partition / top
     - +0.135 / +0.140 ns
     - sign-off
   * - Setup and hold through the hierarchy
     - top
     - setup +0.845 ns (func, slow), +16.990 ns (shift, slow); hold +0.135 ns (func and shift, fast)
     - flat timing check (``build/compact/flat/flat_timing.rpt``)
   * - Clock insertion, register skew and SRAM window at slow, through the hierarchy
     - top
     - 3.329 ns, 0.332 ns, 0.543 ns
     - clock tree check (``build/compact/flat/clock_tree.rpt``)
   * - Idle standard-cell power against full load's
     - top
     - 1.57 against 54.88 mW (2.9%)
     - power check
   * - One channel against full-load total power
     - top
     - 32.31 against 122.46 mW (26.4%)
     - power check
   * - Sweep against full load
     - top
     - 95.15 mW (77.7%)
     - power check
   * - Flops behind clock gates
     - partition / chip
     - 91.69% / 98.76% with the spare flops, 91.63% / 98.75% without (the top's own 87.73% / 87.39%)
     - gating check
   * - Static IR drop at 1.25 x full load, summed over both levels
     - both
     - 0.254% (``VDD``), 0.262% (``VSS``)
     - IR check (``build/compact/power/ir.rpt``)
   * - Highest current density at 1.25 x full load
     - partition / top
     - 34.4% / 44.2% of the DC limit (table below)
     - current check
   * - Placed cells (antenna cells and spares included)
     - partition / top
     - 18,993 / 9,462
     - sign-off
   * - Partition utilization
     - partition
     - 61.91% (sign-off), 61.9% placed against the 62% target (floorplan check)
     - sign-off and final floorplan check
   * - Spare clusters and largest distance to a logic cell
     - partition / top
     - 18 clusters, 148.1 um / 32 clusters, 152.5 um, limit 180 um
     - final floorplan check
   * - Views check, largest difference
     - both
     - 0.0023 ns for the constraints (at the partition), 0.027 ns for the top's models (``reg_req`` hold in func mode at the slow corner)
     - views check (``make OUTLINE=compact check-views``)

The final floorplan check in the same run finds the scan chains as in the
standard block (649, 649, 649 and 646 flops in each partition, 285, 286, 286
and 285 at the top), with the 104 spare flops on no chain. The spare clusters
are 18 in each partition and 32 in the top's spine, 1,352 spare cells in the
block, and a metal fix on the compact block starts from these. The views check
compares each port's worst slack, as in Hand-off views, and its 16 bad cases
failed for their own reasons in the same run.

Power and IR by workload, from ``make OUTLINE=compact power-table`` in the
clean run of b4c004b (typical corner, power of every instance from the
workload run, IR at 1 times the power):

.. list-table::
   :header-rows: 1

   * - Workload
     - Level
     - Cells (mW)
     - Clock tree (mW)
     - SRAMs (mW)*
     - Total (mW)*
     - IR VDD (%)
     - IR VSS (%)
   * - full load
     - partition (u_chan1)
     - 7.37
     - 5.55
     - 16.91
     - 29.83
     - 0.027
     - 0.039
   * - full load
     - top, own logic
     - 1.86
     - 1.39
     - 0.00
     - 3.25
     -
     -
   * - full load
     - whole block
     - 31.30
     - 23.57
     - 67.58
     - 122.46
     - 0.203
     - 0.210
   * - one channel
     - partition (u_chan0)
     - 7.12
     - 5.54
     - 16.80
     - 29.46
     - 0.027
     - 0.035
   * - one channel
     - top, own logic
     - 1.80
     - 1.03
     - 0.00
     - 2.83
     -
     -
   * - one channel
     - whole block
     - 8.93
     - 6.58
     - 16.80
     - 32.31
     - 0.141
     - 0.137
   * - idle
     - partition (u_chan1)
     - 0.01
     - 0.01
     - 0.00
     - 0.02
     - 0.000
     - 0.000
   * - idle
     - top, own logic
     - 0.92
     - 0.58
     - 0.00
     - 1.50
     -
     -
   * - idle
     - whole block
     - 0.95
     - 0.62
     - 0.00
     - 1.57
     - 0.032
     - 0.032

Figures marked * rest on the typical-only SRAM data and are estimates. The
partition row is the busiest channel. The SRAMs draw what they draw in the
standard block, and the cells and the clock tree together take about 3% less
(54.87 against 56.67 mW at full load).

The current check reports each layer's worst by region. At 1.25 times full
load, in percent of the DC limit (``build/compact/power/current_LEVEL.rpt``
in the clean run of b4c004b):

.. list-table::
   :header-rows: 1

   * - Level
     - Region
     - Layer
     - ``VDD``
     - ``VSS``
   * - partition
     - SRAM column
     - TopVia1
     - 34.4
     - 33.8
   * - partition
     - SRAM column
     - Via1 to Via4
     - 27.9
     - 29.9
   * - partition
     - east region
     - Via1 to Via4
     - 29.1
     - 26.3
   * - partition
     - east region
     - Metal1
     - 15.7
     - 17.2
   * - partition
     - east region
     - TopVia1
     - 4.6
     - 4.8
   * - top
     - spine and channels
     - Via1 to Via4
     - 44.2
     - 41.5
   * - top
     - spine and channels
     - TopVia1
     - 30.2
     - 19.2
   * - top
     - over the partitions
     - TopMetal1
     - 10.0
     - 10.9
   * - top
     - over the partitions
     - TopVia2
     - 8.3
     - 8.7

The partition's highest density is 34.4% in TopVia1 over the SRAM column
(x = 262.68 um), against 59.8% in the standard partition, and the top's is
44.2% in Via1 to Via4 in the spine, against 52.0%. Every layer of both levels
is under the 70% limit.

The compact block needs fill on the same layers as the standard one. ``make
OUTLINE=compact check-density`` in the clean run of b4c004b finds the same 12
rules below their minimum on the compact top's GDS (32 windows), and
``build/compact/density/elnath_rcu.rpt`` gives the fill to add by layer.
