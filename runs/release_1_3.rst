Release 1.3 run
===============

Release 1.3 holds the saturating error counters of Release 1.2 in its RTL
(commit 2e530eb) instead of in a metal fix, and lays the top out again with
the released flow. ``ID`` stays 0x52430217. The partition's RTL, constraints
and flow are those of Release 1.1, so its layout is rebuilt unchanged.

Three clean runs were made. Each ran ``make signoff SIGNOFF_FLAGS=--record``
in a fresh clone with an empty build folder and an empty home, with the
locked limits beside the checkout before it started. The first, of commit
cc7c233, passed both sign-offs and both release runs, but the project's flat
clock check failed on the SRAM window, and the top's clock tree script was
mended (commit 78313cb). The second, of that commit, failed the top's
sign-off on a name that the mend gave twice (renamed in cf9091a), and its
top had moved 190 signal pins from their released positions (placed from a
table of the 1.1 pins since 01d82fa). The third, of commit b117cd1, passed
both sign-offs, every own check and both release runs. It is Release 1.3.

First run, cc7c233
------------------

Both sign-offs passed, the lock check among them at both levels, and one own
check group failed::

    sign-off rcu_channel: SIGNOFF PASS rcu_channel: 30 passed; not applicable: frozen, rebuilt, levels, record
    sign-off elnath_rcu: SIGNOFF PASS elnath_rcu: 31 passed; not applicable: frozen, rebuilt, record
    own check check-flat-timing, check-clock-tree FAILED
    own checks: 12 passed, 1 failed

The clock tree check reads the arrival of ``clk`` at every register and SRAM
clock pin through the hierarchy, from sign-off's netlists and parasitics::

    | registers top | 1061 | 3.482 | 3.593 | 3.737 | 0.255 |
    | registers u_chan0 | 2593 | 3.501 | 3.593 | 3.715 | 0.215 |
    | registers u_chan2 | 2593 | 3.413 | 3.505 | 3.628 | 0.215 |
    | SRAM pins top | 4 | 2.685 | 2.686 | 2.687 | 0.001 |
    | SRAM pins u_chan2 | 16 | 2.690 | 2.739 | 2.878 | 0.188 |
      FAIL: SRAM window 0.732 ns with the SRAMs' 0.32 ns lead taken off, at most 0.70

Two things had moved against Release 1.1 (window 0.661 ns). The north
channels' registers came 0.09 ns after the south ones'. A timer session on
sign-off's parasitics traced that to the channel gates: each gate drove the
first 185 um of its trunk itself, and its delay followed that wire's load
(0.35 ns from ``CLK`` to ``GCLK`` in the north, 0.30 ns in the south). The
flow's own extraction saw all four trunks alike. And the point buffer SRAMs
led the merger's registers by 0.91 ns at slow, against 0.72 ns at 1.1, because
their clock tap was chosen at the fast corner and the slow corner stretches
the lead.

The release runs on that build passed (``SIGNOFF PASS rcu_channel: 31
passed``, ``SIGNOFF PASS elnath_rcu: 32 passed``), but with an own check
failed, the run could not release.

The fix
-------

Commit 78313cb changes the top's clock tree script and settings alone. Each
channel gate now drives a buffer beside it, which drives the trunk. The SRAM
tap is chosen at the slow corner for a lead of 0.45 ns in the tree's estimate,
and delay buffers ahead of the SRAMs' branch take the earliest SRAM to within
30 ps of that target, since the branch has few taps. A first trial with a
0.65 ns target and no delay buffers left the window at 0.772 ns, because the
nearest tap stood 0.14 ns early and sign-off's timing reads the SRAMs further
ahead than the tree's estimate does. The trial build with the final settings,
checked with sign-off's parasitics and ``make check-clock-tree
check-flat-timing``, put the four channels' register means within 0.03 ns and
the window at 0.642 ns.

Second run, 78313cb
-------------------

The flow rebuilt the partition to the DEF of Release 1.1 again, and the
top's clock tree now read, in the flow's own log::

    clock: u_merger.g_mem[0].u_sram.u_mem/A_CLK on merger_sram_clock, at 2.598 ns for 2.792 ns (slow)
    clock: 2 delay buffers ahead of the SRAM branch, earliest SRAM at 2.805 ns for 2.792 ns (slow)

The partition passed and the top failed::

    sign-off rcu_channel: SIGNOFF PASS rcu_channel: 30 passed; not applicable: frozen, rebuilt, levels, record
    sign-off elnath_rcu: SIGNOFF FAIL elnath_rcu (not signed off): 23 passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir, parasitics; not applicable: frozen, rebuilt, record

Every failed check stopped at the same line of the top's netlist::

    ERROR: Cannot add cell `\merger_sram_clock_delay_0' because a signal with the same name was already created

The ten own check groups that read the layouts and netlists had passed
beside the sign-offs, the fold proof, the partition's release check, the
saturation check and the final floorplan check among them (36 complete spare
clusters at the top). The three groups that read sign-off's results were
stopped with the run.

The delay buffers and their output nets had one name each
(``merger_sram_clock_delay_N``). The flow's tools took that, and so did
sign-off's parasitics check on the trial build, but sign-off's netlist reader
refuses it, and without the netlist the parasitics of those two nets were
not matched either. The run was stopped there, before its own checks on
sign-off's results. Commit cf9091a names the nets
``merger_sram_clock_delayed_N``. On a development build of the top with that
commit, which has the same cells and wires, ``signoff run --only
rtl,structure,equiv,parasitics,crossings`` gave::

    PASS  structure    6 of 6 items passed, 6 s
    PASS  equiv        6 of 6 items passed, 7 s
    PASS  crossings    7 of 7 items passed, 11 s
    PASS  rtl          6 of 6 items passed, 12 s
    PASS  parasitics   3 of 3 items passed, 27 s

``make check-clock-tree check-flat-timing`` on those parasitics passed as on
the trial build of 78313cb (SRAM window 0.642 ns, register skew 0.262 ns,
insertion 3.617 ns at slow). The rest of the top's sign-off and of the own
checks has not been run on a clean build of cf9091a.

The pins
--------

The second run's top placed 190 of its 326 signal pins up to 17.3 um from
their Release 1.1 positions, ``clk`` and ``rst_n`` among them. The
floorplan's pin placer kept each group on its edge, stretch and order, but
its result follows the netlist, and the 1.3 netlist is a new synthesis. A chip
laid out around the 1.1 pins cannot take that. Commit 01d82fa places every
signal pin from ``flow/elnath_rcu/release_pins.txt``, which
``scripts/release_pins.py`` writes from the 1.1 top's final DEF after checking
its SHA-256 against ``eco/release_1_1.sha256``. The floorplan stops if a port
is missing from the table or a pin comes out elsewhere. ``make
check-top-pins`` compares the final DEF with the table, and its bad case, the
table with ``clk`` one track east and ``pt_valid`` on Metal3, fails on those
two. On the third run::

    pins: 326 signal pins at their released rectangles
    PASS: all 326 signal pins at their released layer and rectangle
    FAIL: 2 of 326 released signal pins differ (2 moved)
    PASS: the top's pin check fails on a table with moved pins, as it must

Third run, b117cd1
------------------

Both sign-offs passed, the lock check among them at both levels, and so did
every own check group::

    sign-off rcu_channel: SIGNOFF PASS rcu_channel: 30 passed; not applicable: frozen, rebuilt, levels, record
    sign-off elnath_rcu: SIGNOFF PASS elnath_rcu: 31 passed; not applicable: frozen, rebuilt, record
    own checks: 13 passed, 0 failed

In this layout the tree's tap for the point buffer SRAMs already lay later
than the target, so no delay buffer was added, and the clock tree check held
at all three corners::

    clock: 0 delay buffers ahead of the SRAM branch, earliest SRAM at 2.903 ns for 2.712 ns (slow)
      pass: insertion 3.502 ns, at most 5.10
      pass: register skew 0.256 ns, at most 0.70
      pass: SRAM window 0.649 ns with the SRAMs' 0.32 ns lead taken off, at most 0.70

The top's final DEF has the SHA-256 e4b008d0..., and a development build of
the same commit gave the same DEF. ``eco/release_1_3.sha256`` holds both
levels' SHA-256 from this run (``make release-sha``).

The fold
--------

``make prove-fold`` read the 1.2 RTL from commit 2468cf0 with its
``eco/rtl.patch``, and the 1.1 RTL from commit 815d396. It passed in all
three clean runs, with the same lines::

    rtl/ is the 1.2 RTL (commit 2468cf0 with eco/rtl.patch) byte for byte
    1. rtl/'s netlist against the 1.2 RTL
    proved: 1158 of 1158 compare points (124 outputs, 1004 box pins, 30 sequential inputs), no difference
    the 1.2 and 1.1 RTL synthesized, each netlist against its own RTL
    proved: 1158 of 1158 compare points (124 outputs, 1004 box pins, 30 sequential inputs), no difference
    proved: 1158 of 1158 compare points (124 outputs, 1004 box pins, 30 sequential inputs), no difference
    2. the 1.2 netlist against rtl/'s, register by register
    proved: 4584 of 4584 compare points (124 outputs, 1004 box pins, 3456 sequential inputs), no difference
    3. the 1.1 netlist against rtl/'s, register by register
    differs: u_regs.host_rdata[4]
    differs: u_sequencer.late_starts[0]
    ...
    differs: u_sequencer.late_starts[15]
    differs: u_merger.report_drops[0]
    ...
    differs: u_merger.report_drops[15]
    differ: 33 registers, exactly those of tests/cases/fold/release_1_1.txt

The register-by-register comparisons pair the registers of two netlists from
the same synthesis script by name. The second one lists the 16 flops of each
counter and ``u_regs.host_rdata[4]``, the register that reads ``ID`` bit 4, and
nothing else. Its bad cases failed as they must: ``rtl/``'s netlist against
itself (no difference), the list without its last register, and ``rtl/``'s
netlist against the 1.1 RTL in the proof of step 1.

Sign-off's own RTL check was tried for the same comparison, with ``signoff run
signoff/elnath_rcu.toml -D design=`` the 1.1 design file ``--only rtl`` on the
1.3 synthesized netlist. At first it passed every register::

    registers   1147 of 1147 registers' next states proved equal to the RTL

and it stood as a tool item in ``signoff/pending``. Run again on the same
installed version (1.6d) with the same netlist, which the third run's
synthesis gave byte for byte, it fails on exactly the 33 registers of the
list, and passes against the 1.2 patched RTL::

    FAIL  rtl          5 of 6 items passed, 22 s
            fail registers: 33 of 1147 registers' next states differ from the RTL: u_merger.report_drops[0], ... and 28 more
    PASS  rtl          6 of 6 items passed, 10 s

Its list of points names the 16 flops of each counter and
``u_regs.host_rdata[4]``, as ``tests/cases/fold/release_1_1.txt`` does. The
tool item has left ``signoff/pending``, which is now empty.

The partition
-------------

``make check-partition-release`` compares the rebuilt partition with the
SHA-256 recorded at the Release 1.1 release. All three clean runs passed it::

    rcu_channel/final.def: OK
    PASS: the rebuilt partition's final DEF has the SHA-256 of Release 1.1, 77bf16ab037b9288

Its bad case adds one line to a copy of the DEF, and the check failed on it
(``rcu_channel/final.def: FAILED``).

The deposits
------------

``make check-saturation`` now runs on ``rtl/`` and on the top's final
netlist. The first run's netlist gave::

    counter deposit: 2 of the 2 hooks bound
    netlist deposit: u_sequencer.frame_count reads 65535 on its 16 flops
    netlist deposit: u_sequencer.late_starts reads 65533 on its 16 flops
    netlist deposit: u_merger.report_drops reads 65533 on its 16 flops
    BENCH PASS

Its bad cases, ``rtl/`` with the change taken back
(``tests/cases/saturation/wrap.patch``) and the 1.1 RTL as ``make
prove-fold`` synthesizes it, both failed on the wrap of both counters. The
check passed in the second and third runs as well.

Release runs
------------

On the build of the third run, b117cd1, ``signoff run --release`` passed at
both levels, each with its own output folder and 8 jobs::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS rcu_channel: 31 passed; not applicable: frozen, rebuilt, levels
    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS elnath_rcu: 32 passed; not applicable: frozen, rebuilt

On the first run's build, cc7c233, both release runs had passed as well
(31 and 32 checks), but with its flat clock check failed that build was not
released. No release run was made on the second run's build.

Release 1.3 against Release 1.2
-------------------------------

Release 1.2 is the fixed top of the clean run of 2468cf0. The first run's
column is the top of cc7c233, whose clock tree and pins have since changed,
and Release 1.3 is the third run, b117cd1. Sign-off figures are the sign-off
command's, the others those of the project's own scripts in the same ``make
signoff``. The partition is the same layout in all three, and its figures
(setup +0.587 ns, hold +0.117 ns, 19,184 cells) are unchanged. The flat
setup and hold limits lie inside the partitions, so they equal 1.2's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - first run, cc7c233
     - Release 1.3, b117cd1
   * - top setup / hold (sign-off)
     - +1.366 / +0.150 ns
     - +0.466 / +0.116 ns
     - +1.263 / +0.141 ns
   * - flat func setup, func hold, shift hold
     - +0.663, +0.122, +0.122 ns
     - +0.475, +0.116, +0.116 ns
     - +0.663, +0.122, +0.122 ns
   * - flat clock at slow: insertion, register skew, SRAM window
     - 3.699, 0.258, 0.661 ns
     - 3.737, 0.324, 0.732 ns
     - 3.502, 0.256, 0.649 ns
   * - top power (sign-off)
     - 91.150 mW
     - 91.212 mW
     - 91.035 mW
   * - full load, cells / SRAMs / total (power script)
     - 56.770 / 67.581 / 124.351 mW
     - 56.83 / 67.58 / 124.41 mW
     - 56.67 / 67.58 / 124.25 mW
   * - idle, one channel, totals (power script)
     - 1.645, 32.892 mW
     - 1.63, 32.96 mW
     - 1.58, 32.76 mW
   * - summed IR at 1.25 x, VDD / VSS (own grid analysis)
     - 0.361% / 0.304%
     - 0.361% / 0.311%
     - 0.359% / 0.311%
   * - current density at 1.25 x, partition / top
     - 59.8% / 55.6%
     - 59.8% / 48.9%
     - 59.8% / 52.0%
   * - flops behind clock gates, chip with / without spares
     - 98.76% / 98.75%
     - 98.76% / 98.75%
     - 98.76% / 98.75%
   * - top wire length (sign-off)
     - 1,209.4 mm
     - 1,189.2 mm
     - 1,172.1 mm
   * - top cells, placed
     - 9,574
     - 9,721
     - 9,608
   * - complete spare clusters at the top
     - 28
     - 36
     - 36
   * - largest distance from a logic cell to a complete cluster, top
     - 377.8 um, reported, not judged
     - 147.8 um (at most 180)
     - 148.3 um (at most 180)
   * - top line / branch coverage (sign-off)
     - 99.075% / 98.069% (patched RTL)
     - 99.075% / 98.069%
     - 99.075% / 98.069%
   * - top mutants, all / control (sign-off)
     - 30 of 30, 20 of 20 (patched RTL)
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20

The top's setup slack is 0.10 ns under 1.2's, and 0.80 ns over the first
run's. The first run's worst top path was not traced, since that layout was
replaced. Power, IR and the partition's current density are within 0.2% of
1.2's. The top's highest current density (52.0% against 55.6%) was not
traced to a cause either.

Not run or not covered
----------------------

* The pin table and its check cover the 326 signal pins. The supply pins
  come from the grid script, unchanged since 1.1, and no check compares them
  with the 1.1 DEF.
* The first two runs' figures were not followed up once their layouts were
  replaced, apart from the two causes named above.
* Sign-off's bench and gate-level runs take the counter test from zero, so
  only the project's saturation check takes the counters to 65,535.
* The stuck-at faults of the spare cells are not measured.
* The top's DRC runs without the density rules, as at Release 1.1 and 1.2.
