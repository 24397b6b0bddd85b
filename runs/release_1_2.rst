Release 1.2 run
===============

Release 1.2 makes ``REPORT_DROPS`` and ``LATE_STARTS`` hold at 65,535 until
the core reset, and raises the metal revision to 1 (``ID`` 0x52430217). The
change is a fix on the metal layers alone, made by ``make metal-fix`` on the
Release 1.1 top's routed database with 37 of its spare cells. The RTL, the
constraints and the flow of Release 1.1 are unchanged, and the partition is
not touched.

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
2468cf0, with an empty build folder and an empty home. It built both levels
of Release 1.1, checked their final DEFs against the release, made the fix,
and ran the sign-off command on the partition, the 1.1 top and the fixed top
in that order, with every own check beside them. Then ``signoff run
--release`` ran on the partition and on the fixed top, on the same build,
each with its own output folder and 8 jobs. Nothing was rebuilt in between.

The clean run
-------------

All three sign-offs passed, and so did every own check::

    sign-off rcu_channel: SIGNOFF PASS rcu_channel: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
    sign-off elnath_rcu: SIGNOFF PASS elnath_rcu: 30 passed; not applicable: lock, frozen, rebuilt, record
    sign-off elnath_rcu_metal_fix: SIGNOFF PASS elnath_rcu_metal_fix: 32 passed; not applicable: rebuilt, record
    own checks: 18 passed, 0 failed

The run took 153 minutes. The eleven own check groups of Release 1.1 ran on
the 1.1 layouts as before, and seven more ran on the fixed top: scan shift,
four states and gating; the release check's bad case and the second run of
the stage; the floorplan check with the list of spares and its five bad
cases; the counter saturation check and its two bad cases; flat timing and
the clock tree; power with IR, current and tap currents; and the hand-off
views with their check.

The specification's locked limits were not beside the checkout when the run
began, so the lock check had nothing to compare in the partition's and the
1.1 top's runs (N/A). They were put there before the fixed top's run, whose
lock check passed, and ``signoff run --only lock`` then passed at both
levels on the same checkout. The release runs below include it.

Release 1.1 came out as released: both final DEFs have the SHA-256 of the
release, and the 1.1 rows that ``--record`` wrote to ``runs/signoff.csv``
equal the committed ones. Only the fixed top's rows changed, from the
revision-only trial's to this fix's.

The release check
-----------------

The fix stage starts only when the rebuilt final DEFs equal those of the 1.1
release. In the clean run the check read::

    (cd build && sha256sum --check --strict .../eco/release_1_1.sha256)
    elnath_rcu/final.def: OK
    rcu_channel/final.def: OK

``make metal-fix-release-case`` adds one line to a copy of the top's DEF, and
the check failed on it, as it must::

    elnath_rcu/final.def: FAILED
    rcu_channel/final.def: OK
    sha256sum: WARNING: 1 computed checksum did NOT match

The fix
-------

The released netlist has no hold multiplexer or clock gate of its own for
either counter. Synthesis folded each counter's event into its increment, so
every bit's next state is its own value XOR the AND of the event and the
bits below it, and the counters share their gated clocks with other
registers. The stage therefore finds each counter's own next-state cone, the
gates whose outputs load only the counter's flops or other gates of the cone,
and moves only the cone's event inputs. It printed::

    metal fix: u_merger.report_drops, 32 gates of its own, inputs net1389
    metal fix:   net1389 -> _05936_/B _05938_/B remap3181/A
    metal fix: u_sequencer.late_starts, 32 gates of its own, inputs _01570_ _01568_ _00633_
    metal fix:   _01570_ -> _05693_/B _05696_/A1
    metal fix:   _01568_ -> _05695_/A
    metal fix:   _00633_ -> _05694_/A

In the merger the drop event ``net1389`` has six loads, and three are the
counter's. The other three (the header's drop field and the write of the
report) keep the event. In the sequencer the late start event ``_01570_``
feeds bits 0 and 1, and its two factors, the late condition ``_01568_`` (low
when a start is late) and the launch ``_00633_``, form the carry into bit 2.
The fix gates the event and holds the late condition high at 65,535, so
every bit holds. Each gated input moves to a spare MUX2 whose select is the
counter's all-ones term::

    metal fix: u_merger.report_drops, _05936_/B from net1389 to eco_drops_event
    metal fix: u_merger.report_drops, _05938_/B from net1389 to eco_drops_event
    metal fix: u_merger.report_drops, remap3181/A from net1389 to eco_drops_event
    metal fix: u_sequencer.late_starts, _05693_/B from _01570_ to eco_late_starts_event
    metal fix: u_sequencer.late_starts, _05696_/A1 from _01570_ to eco_late_starts_event
    metal fix: u_sequencer.late_starts, _05695_/A from _01568_ to eco_late_starts_late_n
    metal fix: revision bit 0, _05086_/A2 from u_regs.u_metal_rev.low\[0\] to u_regs.u_metal_rev.high\[0\]
    metal fix: 37 spare cells from 8 clusters (spare_17, spare_18, spare_20, spare_21, spare_22, spare_23, spare_25, spare_26), 97 nets routed again, 0 antenna violations, 0 wiring faults

No term of the released netlist holds the AND of the bits without the event,
so the all-ones term is built from spare gates alone. Each counter takes the
four complete clusters nearest its flops, the two counters choosing in turn.
In each cluster a NAND2, an AOI21 with B1 moved to a tie-low and a NOR2 make
the AND of four bits. Two MUX2s with A0 on their tie-low and two inverters
make two NAND terms of eight bits, and an OAI21 with B1 moved to the tie-high
gives the AND of sixteen. That takes 18 cells for ``REPORT_DROPS`` (clusters
22, 18, 26 and 23, east of the merger's flops) and 19 for ``LATE_STARTS``
(clusters 21, 17, 25 and 20, to the west), which is the 37 of the list in
``build/metal_fix/spares_used.txt``. The integration notes give the list by
cluster. We counted these gates against the cluster's cells before the
script was written: the four leaf terms need eight NAND-type gates, two per
cluster, so three clusters are not enough for a counter.

.. list-table::
   :header-rows: 1

   * - Counter
     - Cluster (centre of its NAND2, um)
     - Cells used
   * - ``REPORT_DROPS``
     - ``spare_22`` (1,955.5, 1,211.5)
     - NAND2, AOI21, NOR2, OAI21, MUX2
   * - ``REPORT_DROPS``
     - ``spare_18`` (1,955.5, 996.0)
     - NAND2, AOI21, NOR2
   * - ``REPORT_DROPS``
     - ``spare_26`` (1,955.5, 1,427.0)
     - NAND2, AOI21, NOR2, MUX2, INV
   * - ``REPORT_DROPS``
     - ``spare_23`` (2,162.9, 1,211.5)
     - NAND2, AOI21, NOR2, MUX2, INV
   * - ``LATE_STARTS``
     - ``spare_21`` (1,747.7, 1,211.5)
     - NAND2, AOI21, NOR2, OAI21, MUX2
   * - ``LATE_STARTS``
     - ``spare_17`` (1,747.7, 996.0)
     - NAND2, AOI21, NOR2, MUX2
   * - ``LATE_STARTS``
     - ``spare_25`` (1,747.7, 1,427.0)
     - NAND2, AOI21, NOR2, MUX2, INV
   * - ``LATE_STARTS``
     - ``spare_20`` (1,540.3, 1,211.5)
     - NAND2, AOI21, NOR2, MUX2, INV

The 97 nets with new pins (``nets_with_new_pins.txt``) are the 37 new nets
of the fix, the 32 counter bits, which gain a load each, the three event
nets, which lose their gated loads, 23 tie nets of the used clusters and the
two tie nets of revision bit 0.

Metal5 had to be kept from the router. With the layer range cut at Metal4,
the detailed router routed every net that had Metal5 wire anew (Metal3 wire
rose from 288 to 564 mm, and 428 shorts were left). With the range whole,
or with the changed nets routed first without timing, it left the Metal1 to
Metal4 guides for Metal5 on up to 47 of the changed nets. The stage now
removes Metal5's track grid while the detailed router runs and makes it
again after, so the router sees the other nets' Metal5 wires but lays no new
one. The changed nets then use Metal1 to Metal4 alone, and the router moved
two neighbouring nets (``net3184`` and ``u_regs.emit_offset[18]``) on those
layers to make way. ``make metal-fix-repeat`` ran the stage a second time in
a folder of its own and gave the same DEF and netlist.

Sign-off of the fixed top
-------------------------

``signoff/elnath_rcu_metal_fix.toml`` includes the top's locked limits and
compares the fix with the released ``final.def``. Its ``[frozen]`` check and
its own goals passed::

    PASS  frozen       13 of 13 items passed, 101 s
    PASS  goals        5 of 5 items passed, 0 s
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=99

The 99 nets are the 97 whose pins the stage changed and the two neighbours
that the router moved. The bad case of ``make metal-fix-moved``, the fixed
layout with one gate moved a site east, failed it on the same build::

    FAIL  frozen       11 of 13 items passed, 28 s
            fail placement: 1 changes: _05086_ (was 1851.84 1323.0 R0, is 1852.32 1323.0 R0)
            fail base_layers: 2 changes: _05086_ (sg13g2_a22oi_1 gone from 1851.84 1323.0 R0), _05086_ (sg13g2_a22oi_1 new at 1852.32 1323.0 R0)

The rtl check proved the fixed netlist equal to the patched RTL (6 of 6
items). Run on the same build against the released RTL, with ``-D
design=designs/elnath_rcu.json --only rtl``, it failed on 33 registers, the
16 flops of each counter and ``ID`` bit 4, and on nothing else::

    fail registers: 33 of 1147 registers' next states differ from the RTL: u_merger.report_drops[0], ...
    16 u_merger.report_drops, 16 u_sequencer.late_starts, 1 u_regs.host_rdata (rtl/points.txt)

The bench passed its 17 items on the patched RTL, gatesim its 24 on the
fixed netlist, and the mutants of the patched RTL were all caught, 30 of 30
and 20 of 20 in control logic. Sign-off's project fault, planted in ``rtl/``,
reaches the patched copy through ``make -B metal-fix-sources`` and failed
the bench as it must.

The deposits
------------

Sign-off's bench may not reach inside the design and has twelve runs at
most, so the counter test runs at the end of the ``saturate`` run, where it
counts from zero. The deposits run in ``make check-saturation``. On the
patched RTL, hooks bound into the merger and the sequencer set the counters
at their next clock edge; on the fixed netlist, the hooks that
``scripts/netlist_deposit.py`` writes drive each of the 48 flops' data input
for one edge of its own clock::

    counter deposit: 2 of the 2 hooks bound
    netlist deposit: u_sequencer.late_starts reads 65533 on its 16 flops
    netlist deposit: u_sequencer.frame_count reads 65535 on its 16 flops
    netlist deposit: u_merger.report_drops reads 65533 on its 16 flops
    BENCH PASS

The RTL run took 19 s and the netlist run 106 s. Both bad cases, the released
RTL with the patched bench and the Release 1.1 netlist with its own hooks,
failed on the wrap of both counters::

    BENCH FAIL LATE_STARTS reads 0 after frame 4, expected 65535
    BENCH FAIL REPORT_DROPS went from 65535 to 0 in frame 34

Release runs
------------

``signoff run --release`` on the same build, each with its own output folder
and 8 jobs, the partition first, gave::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS rcu_channel: 31 passed; not applicable: frozen, rebuilt, levels
    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       13 of 13 items passed, 120 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS elnath_rcu_metal_fix: 33 passed; not applicable: rebuilt

The partition's run took 17 minutes and the fixed top's 24. Both ran beside
the last own checks of ``make signoff`` (power and the hand-off views), after
all three sign-offs of that run had ended, and one after the other. The release runs read the
``runs/signoff.csv`` that ``--record`` wrote, which this commit holds.
Release 1.2 is the partition and the fixed top of this build.
``signoff/pending`` is empty.

Before and after
----------------

Release 1.1 is the clean run of 91a35f4, Release 1.2 the fixed top of this
run. Sign-off figures are the sign-off command's, the others the project's
own scripts in the same ``make signoff``. The partition's figures did not
change.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - top setup / hold (sign-off)
     - +1.3655 / +0.1502 ns
     - +1.3657 / +0.1502 ns
   * - flat func setup, func hold, shift hold
     - +0.663, +0.122, +0.122 ns
     - +0.663, +0.122, +0.122 ns
   * - flat clock at slow: insertion, register skew, SRAM window
     - 3.698, 0.258, 0.661 ns
     - 3.699, 0.258, 0.661 ns
   * - top power (sign-off)
     - 91.149 mW
     - 91.150 mW
   * - full-load power, cells / SRAMs / total (power script)
     - 56.769 / 67.581 / 124.350 mW
     - 56.770 / 67.581 / 124.351 mW
   * - idle, one channel (power script)
     - 1.644, 32.890 mW
     - 1.645, 32.892 mW
   * - summed IR at 1.25 x, VDD / VSS (own grid analysis)
     - 0.361% / 0.304%
     - 0.361% / 0.304%
   * - current density at 1.25 x, partition / top
     - 59.8% / 55.6%
     - 59.8% / 55.6%
   * - flops behind clock gates, chip with / without spares
     - 98.76% / 98.75%
     - 98.76% / 98.75%
   * - top wire length (sign-off)
     - 1,198.0 mm
     - 1,209.4 mm
   * - top cells, placed
     - 9,574
     - 9,574
   * - complete spare clusters at the top
     - 36
     - 28
   * - largest distance from a logic cell to a complete cluster, top
     - 147.7 um (at most 180)
     - 377.8 um, reported, not judged
   * - top mutants, all / control (sign-off)
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20 (patched RTL)

The fix adds 11.4 mm of wire and moves no figure that the limits bound. The
spare distance grows because the eight clusters round the counters are no
longer complete. The cluster pitch, about 208 by 215 um, exceeds the 180 um
bar, so any fix that takes a cluster in the grid breaks the bar, and the
fixed top's floorplan check reports the distance instead of judging it.

Not run or not covered
----------------------

* The partition's and the 1.1 top's runs in ``make signoff`` had no lock to
  compare (above); the lock passed at both levels on the same checkout
  afterwards, and in the release runs.
* Sign-off's bench and gate-level runs take the counter test from zero, so
  only the project's saturation check takes the counters to 65,535.
* The stuck-at faults of the spare cells, used or not, are not measured.
* The top's DRC runs without the density rules, as for Release 1.1.

