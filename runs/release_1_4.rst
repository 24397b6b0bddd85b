Release 1.4 run
===============

Release 1.4 is the compact outline of the Release 1.3 design: the partition
at 62% in a core of 2,730 sites by 231 rows, and a top on an 840 um spine,
12% smaller. RTL, testbench, constraints and every target but the
partition's utilization are those of 1.3. The specification (Release 1.4:
the compact outline) derives the sizes, and the record of the first compact
placement and the closure record give the runs before this one.

One clean run was made, of commit b4c004b. ``make signoff OUTLINE=compact
SIGNOFF_FLAGS=--record`` ran in a fresh clone with an empty build folder and
an empty home, with the locked limits beside the checkout before it started.
It took 84 minutes. ``signoff run --release`` then ran on that build for each
compact level, each with its own ``--out`` and eight jobs, with nothing
rebuilt in between. A second fresh clone of the same commit built the
standard outline and checked it against the Release 1.3 DEFs.

Verdicts
--------

The clean run::

    sign-off rcu_channel: SIGNOFF PASS rcu_channel_compact: 30 passed; not applicable: frozen, rebuilt, levels, record
    sign-off elnath_rcu: SIGNOFF PASS elnath_rcu_compact: 31 passed; not applicable: frozen, rebuilt, record
    own checks: 13 passed, 0 failed

The lock check passed at both levels, with the compact limits among the
locked files. The own checks that passed are the same 13 groups as in the
standard run, with the compact top's pin check in place of the standard
outline's release checks (the partition's Release 1.1 check and the
outline's Release 1.3 check, which hold only for the standard layouts).

The release runs on that build::

    SIGNOFF PASS rcu_channel_compact: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS elnath_rcu_compact: 32 passed; not applicable: frozen, rebuilt

The lock check and the record check passed in both (record 21 of 21 items
for the partition, 22 of 22 for the top), the record being the
``runs/signoff.csv`` rows that the clean run wrote. Each release run took
19 minutes.

The standard outline, built from a fresh clone of b4c004b (``make
final-rcu_channel views final-elnath_rcu``, then ``make
check-outline-release check-outline-release-case``)::

    elnath_rcu/final.def: OK
    rcu_channel/final.def: OK
    PASS: both final DEFs of the standard outline have the SHA-256 of eco/release_1_3.sha256
    PASS: the outline's release check fails on an altered DEF, as it must

``make OUTLINE=compact release-sha`` wrote the SHA-256 of the compact final
DEFs into ``eco/release_1_4.sha256``: c141fac6... for the top and
0d3aacd8... for the partition.

Compact against standard
------------------------

Standard figures are those of the Release 1.3 run (b117cd1), compact ones
those of this run. Slack, cells, areas and wire length are the sign-off
command's. The flat timing, clock tree, power, IR, current, spare and
utilization figures are the project's own scripts, with power at the
typical corner and SRAM power as an estimate from the typical-only SRAM data.

.. list-table::
   :header-rows: 1

   * - Figure
     - Standard (1.3)
     - Compact (1.4)
   * - Partition die
     - 1,422.72 x 956.34 um, 1,360,604 um²
     - 1,322.88 x 888.30 um, 1,175,114 um² (limit 1,176,000)
   * - Top die
     - 3,735.84 x 1,988.28 um, 7,427,896 um²
     - 3,526.08 x 1,852.20 um, 6,531,005 um² (limit 6,540,000), 12.1% less
   * - Partition utilization (cells and SRAMs over the core)
     - 53.47%
     - 61.91%
   * - Setup at slow, partition / top
     - +0.587 / +1.263 ns
     - +0.685 / +1.253 ns
   * - Hold at fast, partition / top
     - +0.117 / +0.141 ns
     - +0.135 / +0.140 ns
   * - Flat setup at slow, func / shift
     - +0.663 / +17.1 ns
     - +0.845 / +17.0 ns
   * - Flat hold at fast, func / shift
     - +0.122 / +0.122 ns
     - +0.135 / +0.135 ns
   * - Clock at slow: insertion, register skew, SRAM window
     - 3.502, 0.256, 0.649 ns
     - 3.329, 0.332, 0.543 ns
   * - Power, full load / one channel / idle standard cells
     - 124.25 / 32.76 (26.4%) / 1.58 of 56.67 mW (2.8%)
     - 122.46 / 32.31 (26.4%) / 1.57 of 54.87 mW (2.9%)
   * - Clock gating, partition / chip, with the spare flops
     - 91.70% / 98.76%
     - 91.69% / 98.76%
   * - IR at 1.25 x full load, summed over both levels, VDD / VSS
     - 0.359% / 0.311%
     - 0.254% / 0.262%
   * - Highest current density, partition
     - 59.8%, TopVia1 over the SRAM column
     - 34.4%, TopVia1 over the SRAM column
   * - Partition's east region, Via1 to Via4 / TopVia1
     - 42.0% / 10.8%
     - 29.1% / 4.6%
   * - Highest current density, top
     - 52.0%, Via1 to Via4 in the spine
     - 44.2%, Via1 to Via4 in the spine
   * - Top's TopVia2 onto the partitions' TopMetal1
     - 2.25 mA, 13.9% of its limit
     - 2.82 mA, 8.7% of its limit
   * - Cells, partition / top / all
     - 19,184 / 9,608 / 86,344
     - 18,993 / 9,462 / 85,434
   * - Spare clusters and largest distance, partition / top
     - 21, 164.8 um / 36, 148.3 um
     - 18, 148.1 um / 32, 152.5 um
   * - Wire length, partition / top
     - 1,172.4 / 1,172.1 mm
     - 1,137.8 / 1,144.6 mm

The grid did what the review asked of it (design review, C3). The east
region's worst crossings carry less than at 1.3, though its cells are
denser, because each Metal5 and TopMetal1 crossing now serves 1.29 times less
area. The partition's overall peak fell from 59.8% to 34.4%. At 1.3 that
peak was a TopVia1 crossing over the SRAM column whose via the current script
could not find in the DEF and costed at a single cut. Its place moved with
the tighter grid, and part of the fall may come from that estimate rather
than from the grid. The top's TopVia2 crossings carry 25% more current than
at 1.3, as expected from the fewer crossings over a smaller partition, and
stay at 8.7% of the limit.

The register skew grew from 0.256 to 0.332 ns. The top's own registers now
arrive 0.11 to 0.12 ns before the partitions' registers, against 0.04 to
0.08 ns at 1.3, because the top's trunks are shorter while its balance
settings are those of 1.3. The SRAM window fell from 0.649 to 0.543 ns.

The east region's current in the table for 1.3 comes from the current
check with regions (commit 0911d44) run on the power analysis of the 1.3
layout, since the 1.3 run's own report gave only the worst per layer.

What failed or went unchecked
-----------------------------

Nothing failed in this run. A first sign-off of the compact outline in the
working build folder was stopped and discarded (closure record). Left open,
as for the standard outline: the top's DRC runs without the density rules,
the spare cells' stuck-at faults are not measured, the counter deposits run
only in the project's own check, and the gate proof does not cover scan
shift or glitches. No project check compared the supply pins with a released DEF in this run,
and the top's signal pins were checked against the Release 1.1 table moved
onto the compact die.

After the release
-----------------

``make OUTLINE=compact release-pins-table`` wrote the compact top's own pin
table from this run's final DEF (SHA-256 checked against
``eco/release_1_4.sha256``), and the compact floorplan and pin check now
read it. The compact outline's own checks gained ``check-outline-release``,
which compares a build's final DEFs with the release. A rebuild with the new
table, in a build folder that held the same layouts, passed both::

    elnath_rcu/final.def: OK
    rcu_channel/final.def: OK
    PASS: both final DEFs of the compact outline have the SHA-256 of eco/release_1_4.sha256
    PASS: all 326 signal pins at their released layer and rectangle
    PASS: the top's pin check fails on a table with moved pins, as it must

The supply taps then got a check of their own. ``make release-supply-table``
wrote the 20 ports of the top's ``VDD`` and ``VSS`` taps from each outline's
released final DEF (``eco/release_1_3_supply.txt`` and
``eco/release_1_4_supply.txt``, each after the SHA-256 check), and ``make
check-top-supply`` compares a final DEF with them port by port. It passed on
both released tops, failed with all 20 ports missing when the compact DEF was
held to the standard table, and its bad case (the first ``VDD`` port moved to
TopMetal1, the last ``VSS`` port gone) failed on exactly those two. It joins
the release checks of both outlines' ``make signoff`` and has not yet run in
a whole one.
