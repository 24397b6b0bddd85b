Elnath-RCU integration notes
============================

Elnath-RCU sits between the SPAD TDC array and the point-cloud packet
interface. It takes four timestamp links, fires the laser through
``laser_trig``, and sends point records once a frame. The chip sees one hard
macro of 3,735.84 x 1,988.28 um, the die area of the top's final DEF.
``make handoff`` writes its views (GDS, netlist, SPEF at three corners, the
SDC, and the abstract and timing models). Ports, formats and registers are
given in the interface specification (Elnath-RCU interface). These notes cover
what the chip around the block must do.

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

A channel is stopped when its ``CHAN_EN`` bit is clear at a frame start. Its
clock is then off at its root gate, and its ``tsN_ready`` keeps its last value,
which is 1 once the channel has drained. The TDC array can keep sending on
that link, and photons are taken and dropped without being counted. Nothing
stalls, so the chip may leave the TDC channel running or stop it to save power.
A stopped channel's registers can still be read and written, and the access
opens its clock while it is pending. While the clock is open the channel also
takes the emissions broadcast then and the photons offered on its link, and
correlates those photons with the emissions of its earlier accesses. A
stopped channel's ``PHOTONS``, ``LATE`` and ``UPDATES`` therefore depend on
when it was accessed, and reports are not affected, since the clear pass on
its return empties the histogram. A channel that is enabled at a frame start
after being stopped runs a clear pass first, which delays that frame's start by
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
while either domain is in reset, so software sees no difference between the
orders. It waits for ``STATUS`` bit 15 (clear pass running) to fall before it
starts the first frame.

A register access that is pending when the core reset is asserted is not lost.
It runs again after the reset ends and is acknowledged then. An access that was
already acknowledged is not repeated. Accesses are idempotent, so software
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
0 to 1 requests a run of march C- on all 18 SRAMs. It waits for the running
frame's report, takes about 37 us (*estimate*), and is followed by a clear
pass. ``STATUS`` then holds ``BIST_DONE`` (bit 8) and ``BIST_FAIL`` (bit 9),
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
