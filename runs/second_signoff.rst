Second sign-off runs
====================

The first runs left three misses of the project's own checks and the top's
DRC, which had never finished. This round fixed the partition's grid and
SRAM clocks, ran ``make signoff`` whole on commit 71c00bc, found the top's two
DRC rules and four gaps in the testbench, and ran it again on the final
commit.

Partition grid and SRAM clocks (commit eda2910)
-----------------------------------------------

The current-density check had the partition's rail-to-strap via stacks at
75.3% of the LEF's DC limit at 1.25 times full load (limit 70%), with five
cuts in each stack under a 2.2 um TopMetal1 strap. The straps are now 3.2 um
wide, which gives eight cuts::

    Via1    0.0543 mA   0.0722 mA   75.3%   FAIL      (commit ac69c48)
    Via1    0.0421 mA   0.1155 mA   36.4%   PASS      (commit 71c00bc)

The clock-tree check had the SRAM clock pins 0.78 ns from the register
window at the slow corner (limit 0.7 ns), with the SRAMs' designed lead taken
off. The lead is set at the fast corner, where SRAM hold needs it, and grows
with the buffer delays to about 0.9 ns at slow. With the lead at 0.32 ns in
place of 0.35 ns, and the check taking off 0.32 ns, the window passes at
every corner:

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion (ns)
     - Register skew (ns)
     - SRAM window before (ns)
     - after (ns)
   * - slow
     - 3.495
     - 0.246
     - 0.780
     - 0.638
   * - typical
     - 2.206
     - 0.148
     - 0.489
     - 0.386
   * - fast
     - 1.526
     - 0.144
     - 0.305
     - 0.315

The smaller lead cost the partition 0.09 ns of setup slack on the SRAM read
(+0.655 to +0.566 ns) and gave hold 0.016 ns (+0.056 to +0.072 ns).

Flat timing then showed one new miss, hold in shift mode at the fast corner
on the register port's data flops (-0.017 ns). In shift mode these flops run
on ``scan_clk``, whose branch through the port mux arrives later than the mean
that the port budgets count from, and the top's route stage repaired hold in
functional mode only. It now repairs shift mode too (68 hold buffers), and
flat shift hold at fast is +0.013 ns.

Whole run on commit 71c00bc
---------------------------

``make signoff`` built both levels, ran both sign-off runs and then the own
checks, in 83 minutes one after the other::

    sign-off rcu_channel: SIGNOFF PASS rcu_channel: 29 passed; not applicable: frozen, rebuilt, levels, goals, record
    sign-off elnath_rcu: SIGNOFF FAIL elnath_rcu (not signed off): 30 passed; failed: drc; not applicable: frozen, rebuilt, record

The top's DRC finished for the first time, in 21 minutes, because the
partition is now taken as a black box with its own passing DRC. It ran the
kit's extra rules as well, since the top has 8,757 cells of its own. Two
rules failed::

    fail rule/TM2.bR: 2 of '5.25. TM2.bR : Min. space of TopMetal2 lines if, at least one line is
         wider than 2.5 um and the parallel run is more than 50.0 um is 5.0 um' at (2950.16, 1000.66)
         in elnath_rcu, (790.16, 1000.66) in elnath_rcu
    fail rule/topmetal2_pin_Offgrid: 64 of '3.1 topmetal2_pin_Offgrid: topmetal2_pin layer is
         Offgrid (All features are on a drawing grid of 5 nm)' at (368.58, 22.68) in elnath_rcu ...

The 8 um TopMetal2 straps crossed the partitions' edges, so the 30 um channel
between the partition rows held no whole VDD strap, and the grid builder
filled it with a 2 um strap 4 um from the 8 um one. The strap offset is now
taken from the channel's middle, so one strap of each net lies inside it.
The supply tap pins sat on 1 nm positions and are now on a 10 nm grid
(commit a44d27f). Both fixes change only the top's TopMetal2.

Every own check passed except the floorplan check on the final layouts, which
stopped at a wiring call that this OpenROAD lacks and counted filler cells in
the pin channels (fixed in 5a56579; both levels then pass). The figures of
this run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, func slow setup / fast hold
     - +0.631 / +0.070 ns
   * - flat timing, shift slow setup / fast hold
     - +17.197 / +0.013 ns
   * - power: idle cell power of full load's cell power
     - 7.0% (4.11 of 58.79 mW)
   * - power: one channel, sweep, clear pass, of full load's total
     - 27.4%, 79.0%, 93.1% (full load 126.4 mW)
   * - static IR at 1.25 x, both levels summed
     - 0.276% (VDD), 0.223% (VSS)
   * - current density at 1.25 x, partition / top
     - 36.4% / passes
   * - scan shift, four-state, clock gating, timebase
     - pass

Testbench gaps
--------------

The mutants check passes on its percentages, but eight mutants survived across
both levels. New checks now catch four of them:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Caught by
   * - 111, partition
     - bank 2's write mask never loaded
     - a resets run from a random power-up state (``+seed=4``)
   * - 112, partition
     - the fourth list place never taken by a merged peak
     - ``bins``, whose peak-order spikes now fall in one merge group
   * - 23, top
     - bit 25 of a merged peak's second entry stuck at 0
     - ``saturate``, a second frame with a 17,500-count peak beside another
   * - 28, top
     - channel 3's first peak word dropped while the merger waits
     - ``frames``, a last frame on channel 3 alone

Four still survive, and each is a listed miss. Mutant 104 ends a clear pass
three cycles early and mutant 22 cuts the sequencer's report phase by up to
three cycles; the specification gives neither length to the cycle, so no check
can hold them. Mutant 14 leaves the merger's root gate on its functional
enable in test mode, which only a scan shift of the netlist would show. Mutant
96 breaks a dispatcher term that needs lane 4 valid with fewer than two of
lanes 0 to 3, which cannot happen, since valid lanes always form a prefix.

Antennas with a stricter deck
-----------------------------

The kit's antenna deck takes any diffusion on a net as its diode, even one
that only a higher metal joins, so a partition input driven from the top
passes it whatever its metal. ``make check-antenna`` runs a copy of the deck
that counts each layer wherever no diffusion is joined at or below it. On
the layouts of 03:58 both levels passed with no marker (691 s and 1366 s on
four threads), and the bad case in ``tests/cases/antenna_bad.py`` fails with
13 markers. A trial outside the repository with the limits halved found the
highest ratio at 199.9 against 200, on a net inside the partition, and 196.5
on a top gate between ``u_chan0`` and ``u_chan2`` (``em_time[22]``), so the
nets pass with little margin.

Final run on commit c0dd1df
---------------------------

``make signoff SIGNOFF_FLAGS=--record`` rebuilt what had changed, ran the
partition's and then the top's sign-off with the layout checks beside them,
and then the checks on sign-off's outputs, in 54 minutes::

    sign-off rcu_channel: SIGNOFF PASS rcu_channel: 30 passed; not applicable: frozen, rebuilt, levels, record
    sign-off elnath_rcu: SIGNOFF PASS elnath_rcu: 31 passed; not applicable: frozen, rebuilt, record
    own checks: 7 passed, 0 failed

The top's DRC ran the main and the extra rules in 18 minutes with no marker.
Both runs wrote their figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - setup slack, slow corner (ns)
     - +0.566
     - +1.003
   * - hold slack, fast corner (ns)
     - +0.072
     - +0.071
   * - clock latency, skew, port skew at slow (ns)
     - 1.760, 0.151, 0.067
     - 3.723, 0.154, 0.078
   * - placed cells, utilization
     - 18,119, 52.9%
     - 8,749 of its own
   * - power by sign-off's timer (typical)
     - 22.1 mW
     - 93.3 mW
   * - static IR drop at full load
     - 0.045%
     - 0.187%
   * - line and branch coverage
     - 99.4%, 98.8%
     - 99.2%, 98.0%
   * - mutants caught, all and control
     - 100%, 95%
     - 93%, 95%
   * - DRC markers, router violations
     - 0, 0
     - 0, 0

The own checks on the same layouts:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, func: slow setup, fast hold (ns)
     - +0.631, +0.073
   * - flat timing, shift: slow setup, fast hold (ns)
     - +17.148, +0.021
   * - clock tree at slow: insertion, register skew, SRAM window (ns)
     - 3.493, 0.245, 0.636
   * - power: idle cells of full load's cells; one channel, sweep of full load
     - 7.0%; 27.4%, 79.0% (full load 126.4 mW)
   * - IR at 1.25 x, both levels summed, VDD and VSS
     - 0.290%, 0.232%
   * - current density at 1.25 x, partition and top
     - 36.4%, 53.5%
   * - clock gating, partition and chip
     - 91.6%, 95.3%
   * - utilization, channels between partitions
     - 52.9%, 30.2 um
   * - antennas, stricter deck
     - no marker at either level (612 s and 1276 s)
   * - scan shift through 20 chains, four-state after reset, timebase
     - pass

.. image:: elnath_rcu_routed.png

.. image:: rcu_channel_routed.png

Rebuild from a clean checkout
-----------------------------

A fresh clone of commit d157ebb, with an empty build folder and an empty
HOME, ran ``make signoff`` in 52 minutes: synthesis, both flows to GDS, both
sign-off runs and the own checks. Its layouts gave the same figures, so the
record check, which compares them with ``runs/signoff.csv``, passed too::

    sign-off rcu_channel: SIGNOFF PASS rcu_channel: 31 passed; not applicable: frozen, rebuilt, levels
    sign-off elnath_rcu: SIGNOFF PASS elnath_rcu: 32 passed; not applicable: frozen, rebuilt
    own checks: 7 passed, 0 failed
