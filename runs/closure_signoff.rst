Closure sign-off runs
=====================

After the ECO stage, the surviving mutants' checks and the top's local clock
gates, ``make signoff SIGNOFF_FLAGS=--record`` ran twice from a clean
checkout with an empty build folder and an empty home, once on 2539d5e and
once on 0b6f8e3. Both levels passed the sign-off command both times. The
first run failed one own check, the second passed all of them.

First run, commit 2539d5e
-------------------------

Sign-off passed at both levels::

    sign-off rcu_channel: SIGNOFF PASS rcu_channel: 30 passed; not applicable: frozen, rebuilt, levels, record
    sign-off elnath_rcu: SIGNOFF PASS elnath_rcu: 31 passed; not applicable: frozen, rebuilt, record

The flat clock check failed at the slow corner by 3 ps::

    | slow | 3.543 | 0.314 | 0.703 | 0.396 to 0.813 |
      FAIL: SRAM window 0.703 ns with the SRAMs' 0.32 ns lead taken off, at most 0.70
    FAIL: flat clock

The window runs from the partitions' earliest SRAM clock pins (u_chan2,
2.520 ns, plus the 0.32 ns lead) to the latest register, the merger's output
stage at 3.543 ns. The flat arrivals show the cause. The top's register
groups averaged 3.44 to 3.46 ns and the partitions' registers 3.29 to 3.36
ns, so the top sat about 0.1 ns late as a whole. Its delay chain aims at the
partitions' mean latency as their timing view gives it, with the trunk at
placement parasitics, and that target lies about 0.1 ns above the routed
flat latency. The new local gates moved the merger's registers a little,
which used up the window's last few picoseconds (0.638 ns on c0dd1df).

The fix lowers the target by 0.1 ns (``clock_balance_offset`` in the top's
settings), one delay buffer less. On the flow's extraction the window came
to 0.611 ns before the second run. The partition's layout did not change.

The partition's release run (``signoff run --release``) was run on this
build and passed (31 checks, record included). It is not the release record,
since the top changed afterwards.

Second run, commit 0b6f8e3
--------------------------

Both levels passed the sign-off command::

    sign-off rcu_channel: SIGNOFF PASS rcu_channel: 30 passed; not applicable: frozen, rebuilt, levels, record
    sign-off elnath_rcu: SIGNOFF PASS elnath_rcu: 31 passed; not applicable: frozen, rebuilt, record
    | slow | 3.456 | 0.204 | 0.593 | 0.452 to 0.787 |
    PASS: flat clock
    PASS: flat timing

The partition's layout is byte for byte the one of the first run (same DEF
and GDS), since only the top's settings changed. With the top balanced 0.1 ns
lower, its setup slack in sign-off rose from +0.802 to +1.406 ns: the
partition-to-top paths had been taking the top's late clock at their launch
side.

Every own check passed but the hand-off group::

    own check handoff, check-views, check-views-cases FAILED
    Error: handoff_timer.tcl, 62 error renaming "build/handoff/elnath_rcu/shift_fast/flat/slack.txt.new": no such file or directory
    FAIL: the views in build/handoff do not pass the views check, see build/handoff-cases/good.rpt

The three goals of that group ran side by side under make signoff's job
server. Two makes built the same flat timing files, and the bad cases started
before the views were there. The views themselves were complete. The group is
now one target, ``handoff-checked``, which runs the views with their check and
then the bad cases in order (commit c03e5b6, a Makefile change only). Run on
the same build folder, it passed::

    own check handoff-checked passed
    views check: passed
    PASS: the views check passes the good views and fails every bad case for its own reason

The check's largest differences were 0.0023 ns for the hand-off constraints
and 0.0228 ns for the top's models (``ts2_data[22]`` setup at slow), against
0.005 and 0.05 ns.

The release runs followed on this build and passed at both levels
(``runs/release_1_0.rst``).

Before and after
----------------

Figures of the last signed-off run (c0dd1df) against the second run of this
round (0b6f8e3). Sign-off figures are the sign-off command's, the others the
project's own scripts in the same ``make signoff``.

.. list-table::
   :header-rows: 1

   * - Figure
     - c0dd1df
     - 0b6f8e3
   * - partition setup / hold (sign-off)
     - +0.566 / +0.072 ns
     - +0.566 / +0.108 ns
   * - top setup / hold (sign-off)
     - +1.003 / +0.071 ns
     - +1.406 / +0.134 ns
   * - flat func setup, func hold, shift hold
     - +0.631, +0.073, +0.021 ns
     - +0.631, +0.134, +0.134 ns
   * - flat clock at slow: insertion, register skew, SRAM window
     - 3.495, 0.246, 0.638 ns
     - 3.456, 0.204, 0.593 ns
   * - antenna check, stricter deck
     - at 100% of the limits, ratios up to 199.9
     - at 90% of the limits, no marker
   * - surviving mutants
     - partition 104; top 14, 22 and 96, none with a check
     - top 96 only, proved equivalent while a channel runs (top 30 of 30 caught, control 19 of 20; partition 100%)
   * - flops behind clock gates, top own / chip
     - 53% / 95.3%
     - 87.4% / 98.75%
   * - idle standard-cell power
     - 4.11 mW
     - 1.63 mW
   * - full-load power (power script)
     - 126.4 mW
     - 124.8 mW
   * - summed IR at 1.25 x, VDD / VSS (own grid analysis)
     - 0.347% / 0.314%
     - 0.338% / 0.290%
   * - current density at 1.25 x, partition / top
     - 59.8% / 62.4%
     - 59.8% / 51.2%
   * - cells, partition / top
     - 18,119 / 8,749
     - 18,572 / 8,938

The c0dd1df mutant line is what the pending row listed then. The IR and
current figures of c0dd1df come from the own grid analysis run later on that
layout. The cells grew with the ECO stage's hold buffers and the top's four
gates.

Not run or not covered
----------------------

* The kit's own density deck was not run on this GDS (only on c0dd1df's);
  the project's density script was. The top's DRC runs without the density
  rules, as the sign-off command notes.
* The lane prefix proof covers a running channel. A stopped channel whose
  clock a register access opens is not covered, so top mutant 96 stays
  listed in ``signoff/pending``.
* The views check's bad cases cover setup at func slow only (input delay,
  model arc, LEF pins); hold values, output delays and other corners have no
  bad case.
* The equivalence of the top's gated registers with the earlier RTL was
  read, not proved; the new RTL is proved against its netlist.
