Repairs of the released design
==============================

Checks of Release 1.3 (standard) and Release 1.4 (compact), commit a5ac4e3,
against the interface specification found three RTL faults and one
partition constraint below its budget (design review F1 to F4). The repairs
change the history depth, the frame tail, the register port's reset
crossing and the channel's counter reads, and the partition's scan budget,
so both levels of both outlines are laid out anew by the flow. No ECO was
tried: every level's netlist changes.

Repairs and tests
-----------------

The RTL changes are in e188dec and the scan budget in 657c5ba. The tests
(e512085) and the project's check that runs them on rtl/ and on the RTL of
a5ac4e3 (206baa0) gave, on this tree::

    history_wait on after: exit 0, BENCH PASS
    stopped_counters on after: exit 0, BENCH PASS
    ack_race on after: exit 0, BENCH PASS
    history_wait on before: exit 1, BENCH FAIL 9 checks failed
    stopped_counters on before: exit 1, BENCH FAIL 7 checks failed
    ack_race on before: exit 1, BENCH FAIL 112 checks failed

ack_race, with the probe on ``ack_sync`` bound in, ran 320 cases (rst_n
alone 20 ns and 2 ns before each ``reg_clk`` edge of a read and a write,
with each of the eight splits played at the acknowledge edge). On the
repaired RTL no forced value differed from the flop's own (0 flops
changed). 64 accesses were acknowledged after ``rst_n`` fell and not
repeated, and 64 others ran again after the reset and were acknowledged
once. On a5ac4e3 the probe saw ``ack_sync`` move between edges, and the
splits changed 56 flops, which lost or repeated accesses.

The lane prefix proof (``make prove-lanes``) passed at the new depth of ten
entries, and the stopped channel's task still failed on it, as it must.

Each test runs in an always block of its own. With all of them inside one
initial block the simulator's C++ came to a single function of 145,000
lines, which took over 20 minutes to compile in sign-off's bench check (and
again in each of its checks that build the bench); split, the bench
compiles in about a minute.

Layout
------

The flow ran from synthesis at both levels of both outlines. One new
problem came up: the compact partition placed 25 logic cells in the 18 um
strip above the SRAM column, up to 248.0 um from the nearest spare cluster
against the limit of 180 um (floorplan check, placed and final layout).
Spare rows now also go into the strips between the SRAM column and the
core's south and north edges when a strip holds a whole row (9984596). The
compact partition then has 24 clusters and 147.6 um at most. The standard
outline's strips hold no row, and its final DEFs stayed the same byte for
byte.

The flow's own timing after the ECO stage (slow setup, fast hold, func)::

    standard rcu_channel  setup +0.691  hold +0.150   utilization 53.9%
    standard elnath_rcu   setup +0.868  hold +0.108
    compact  rcu_channel  setup +0.703  hold +0.141   utilization 62.6%
    compact  elnath_rcu   setup +1.225  hold +0.154

Clean run of the compact outline
--------------------------------

``make signoff OUTLINE=compact SIGNOFF_FLAGS=--record SIGNOFF_CORES=8`` ran
on a fresh clone of 9984596 with an empty build folder and an empty home,
the locked limits beside the checkout. A first clean run of 206baa0 was
stopped when its placed-layout floorplan check failed on the spare distance
above; its results are not used. The run of 9984596 gave::

    sign-off rcu_channel: SIGNOFF PASS rcu_channel_compact: 30 passed; not applicable: frozen, rebuilt, levels, record
    sign-off elnath_rcu: SIGNOFF PASS elnath_rcu_compact: 31 passed; not applicable: frozen, rebuilt, record
    own checks: 14 passed, 0 failed

The lock check passed at both levels. The run took 59 minutes. The own
check groups are those of 1.4 without the release rebuild checks, which
judge the released layouts, and with the repair tests (check-repairs and
check-repairs-before) and the supply tap check, which ran inside a whole
``make signoff`` here for the first time.

``signoff run --release`` then ran on that build for each level, each with
its own ``--out`` and eight jobs, one after the other, with nothing rebuilt
in between::

    SIGNOFF PASS rcu_channel_compact: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS elnath_rcu_compact: 32 passed; not applicable: frozen, rebuilt

The record check passed at the partition (21 of 21 items) and 22 of 22 at the
top, against the ``runs/signoff.csv`` rows that the clean run wrote. The
partition's run took 21 minutes and the top's 20 minutes. The SHA-256 of the final
DEFs of that build are 0b4a4399... (top) and 774fa184... (partition), the
same as the development build's. They are not written to an ``eco/`` file,
since no release was asked for.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4 compact (b4c004b)
     - Repaired compact (9984596)
   * - Setup, partition / top
     - +0.685 / +1.253 ns
     - +0.689 / +1.248 ns
   * - Hold, partition / top
     - +0.135 / +0.140 ns
     - +0.083 / +0.144 ns
   * - Flat func setup, shift setup, hold in both modes
     - +0.845, +17.0, +0.135 ns
     - +0.839, +16.6, +0.142 ns
   * - Clock at slow: insertion, register skew, SRAM window
     - 3.329, 0.332, 0.543 ns
     - 3.393, 0.257, 0.572 ns
   * - Partition utilization
     - 61.91%
     - 62.64%
   * - Placed cells, partition / top
     - 18,993 / 9,462
     - 19,762 / 9,494
   * - Spare clusters and largest distance, partition / top
     - 18 at 148.1 um / 32 at 152.5 um
     - 24 at 147.6 um / 32 at 153.0 um
   * - Flops behind clock gates, partition / chip (with spares)
     - 91.69% / 98.76%
     - 91.79% / 98.79%
   * - Full-load power, one channel, idle
     - 122.46, 32.31, 1.57 mW
     - 124.87, 33.05, 1.77 mW
   * - IR at 1.25 x full load, VDD / VSS
     - 0.254% / 0.262%
     - 0.287% / 0.276%
   * - Current density, partition / top
     - 34.4% / 44.2%
     - 36.6% / 54.7%

The top's highest current density rose from 44.2% to 54.7% of the DC limit,
at a Via1 to Via4 stack in the spine near (1,750, 903) um; it is under the
70% limit and was not traced further. The partition's hold slack fell from
+0.135 to +0.083 ns. The flow's ECO
stage repairs hold to 0.12 ns on its own extraction, and sign-off's reading
is lower here; it was not traced further.

Standard outline
----------------

The standard layouts of 9984596 are those of the development build, whose
final DEFs the spare change left the same. On that build (not a clean
checkout) sign-off passed every check of the partition but the function
group and the record, and every check of the top but LVS, which needs the
partition's passing run in the build folder, and the function group (both
runs had an earlier testbench). With the final testbench, ``--only gatesim``
then passed at both levels (24 of 24 each). Bench, coverage and mutants are
RTL checks, and CI ran them on 9984596 (25 steps passed on a clean clone
in 1,117 s). The own checks that ran on it: scan, unknown
outputs, gating, floorplan, antenna, pins and supply taps, all passed. The
partition's sign-off figures: setup +0.678 ns, hold +0.123 ns, 19,541
placed cells, 53.89% utilization, over the ceiling of 53.5% with the spares.
Its clean-checkout ``make signoff`` has not been run, and the
own checks that read sign-off's outputs (flat timing, clock tree, power,
IR, current) were not run for it.
