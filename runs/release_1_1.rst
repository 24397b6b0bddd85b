Release 1.1 run
===============

Release 1.1 adds spare cells at both levels and a metal revision field in
``ID``, and closes what Release 1.0 left open: top mutant 96, the proof of
the top's local clock gates, the views check's bad cases and the kit's
density deck. ``make signoff SIGNOFF_FLAGS=--record`` ran twice from a clean
checkout with an empty build folder and an empty home, first on c5736bf and
then on 91a35f4, and ``signoff run signoff/LEVEL.toml --release`` ran at each
level on the build of each, with its own output folder, the partition first.
Release 1.1 stands on the run of 91a35f4.

First clean run, c5736bf
------------------------

Both levels passed the sign-off command::

    sign-off rcu_channel: SIGNOFF PASS rcu_channel: 30 passed; not applicable: frozen, rebuilt, levels, record
    sign-off elnath_rcu: SIGNOFF PASS elnath_rcu: 31 passed; not applicable: frozen, rebuilt, record

Every own check passed but the flat clock check::

    | slow | 3.698 | 0.258 | 0.661 | 0.622 to 0.831 |
      FAIL: 120 registers without a clock
        spare_00_flop/CLK
    FAIL: flat clock

The 120 registers are the spare flops, 21 in each partition copy and 36 at
the top, which are clocked through their cluster's gate with its clock input
tied. The own floorplan, scan and gating checks already left them out by
name, and this check had not been changed for them. It now counts them apart
(commit a19062c, a script change only) and still fails on any other register
without a clock. Run again on the same build folder it passed.

The release runs on that build passed at both levels, the partition's in 29
minutes and the top's in 35, with 4 jobs each::

    SIGNOFF PASS rcu_channel: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS elnath_rcu: 32 passed; not applicable: frozen, rebuilt

The checkout was moved to a19062c during the partition's run, so the top's
run read that commit.

Second clean run, 91a35f4
-------------------------

Commit 91a35f4 holds the flat clock check of a19062c and pins the lane
proof's solver count. The run took 111 minutes, and every check passed::

    sign-off rcu_channel: SIGNOFF PASS rcu_channel: 30 passed; not applicable: frozen, rebuilt, levels, record
    sign-off elnath_rcu: SIGNOFF PASS elnath_rcu: 31 passed; not applicable: frozen, rebuilt, record
    own checks: 11 passed, 0 failed

The eleven own check groups are those of ``make signoff``: the timebase,
scan, unknowns and gating, the final floorplans with the spares, density,
the lane and gate proofs, antennas, the kit's density deck, flat timing and
the clock tree, power with IR, current and tap currents, and the hand-off
views with their check. The layouts are those of the first run. The final
DEFs and the partition's abstract have the same SHA-256, and the GDS files
differ only in their date records. The reports of the power, flat timing,
clock, floorplan, scan, antenna, density and hand-off checks were compared
file by file with those of the first run and differ only in GDS hashes and
run times. The sign-off figures are the same, and the record that
``--record`` wrote equals the committed ``runs/signoff.csv``.

The release runs on this build, each with 8 jobs, gave::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS rcu_channel: 31 passed; not applicable: frozen, rebuilt, levels
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS elnath_rcu: 32 passed; not applicable: frozen, rebuilt

The partition's run took 21 minutes and the top's 22. Both levels are
released.

Nothing was rebuilt between the runs, and the checkout stayed at 91a35f4.
The release runs read ``runs/signoff.csv``, which this commit holds.
``signoff/pending`` is empty.

Before and after
----------------

Release 1.0 is the clean run of 0b6f8e3, Release 1.1 the clean run of
91a35f4, whose figures equal those of c5736bf. Sign-off figures are the
sign-off command's, the others the project's own scripts in the same ``make
signoff``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - placed cells, partition / top (fill aside, spares included)
     - 18,572 / 8,938
     - 19,184 / 9,574
   * - spare clusters, partition / top
     - none
     - 21 / 36 (273 and 468 cells)
   * - spare area, partition / top
     - none
     - 3,658 / 6,271 um²
   * - largest distance from a logic cell to a complete cluster, partition / top
     - none
     - 164.8 / 147.7 um (at most 180)
   * - partition utilization (cells and SRAMs over the core)
     - 53.22%
     - 53.47%
   * - partition setup / hold (sign-off)
     - +0.566 / +0.108 ns
     - +0.587 / +0.117 ns
   * - top setup / hold (sign-off)
     - +1.406 / +0.134 ns
     - +1.366 / +0.150 ns
   * - flat func setup, func hold, shift hold
     - +0.631, +0.134, +0.134 ns
     - +0.663, +0.122, +0.122 ns
   * - flat clock at slow: insertion, register skew, SRAM window
     - 3.456, 0.204, 0.593 ns
     - 3.698, 0.258, 0.661 ns
   * - flops behind clock gates, partition with / without spares
     - 91.63%
     - 91.70% / 91.63%
   * - flops behind clock gates, chip with / without spares (top's own)
     - 98.75% (87.39%)
     - 98.76% / 98.75% (87.78% / 87.39%)
   * - full-load power, cells / SRAMs / total (power script)
     - 57.22 / 67.58 / 124.8 mW
     - 56.77 / 67.58 / 124.35 mW
   * - idle power, one channel (power script)
     - 1.63, 32.9 mW
     - 1.64, 32.89 mW
   * - spares' leakage, all 1,560 cells
     - none
     - 0.234 uW (1.1% of leakage)
   * - summed IR at 1.25 x, VDD / VSS (own grid analysis)
     - 0.338% / 0.290%
     - 0.361% / 0.304%
   * - current density at 1.25 x, partition / top
     - 59.8% / 51.2%
     - 59.8% / 55.6% (Via1 to Via4)
   * - top mutants, all / control (sign-off)
     - 30 of 30, 19 of 20 (96 survives)
     - 30 of 30, 20 of 20
   * - kit density deck, rules violated, partition / top
     - 13 / 12
     - 13 / 12

The partition's logic came out about 370 um² smaller than in 1.0, so its
utilization rose by 0.25 points for 0.28 points of spares. Both levels were
placed again around the fixed spares, and their slack moved with that. The
top's clock insertion at slow rose by 0.24 ns and its SRAM window to 0.661 ns,
under the 0.70 ns limit, and its highest current density to 55.6% at a via
stack near the spine's centre (x = 1,870, y = 956 um). We did not trace
either change further.

Not run or not covered
----------------------

* The spares' stuck-at faults are untestable until a fix uses them. One
  metal-only fix, the metal revision raised to 1 on the released top, was
  made and signed off as a variant (run record "Metal-only fix trial"), but
  no fix has used a spare cell yet.
* The gate proof covers functional mode and free test inputs, not scan
  shift or glitches on the gated clocks (run record "Proof of the top's
  local clock gates").
* The top's DRC runs without the density rules; the kit's density deck
  lists what the chip's fill must add.
