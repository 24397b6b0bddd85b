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

Hold at the partition
---------------------

The compact partition's worst hold in the clean run of 9984596, +0.083 ns,
is a removal check, not a data path: ``rst_n`` (input, ``asynchronous``
path group, fast corner, functional mode) into the reset pin of
``u_regs.tdc_lost[10]``. The next two are the same check at
``u_regs.bist_active`` and ``u_bist.done`` (+0.123 ns). The worst data path
in that mode and corner is above +0.13 ns. The standard clean run of
1d1a048 below shows the same kind of path first, +0.093 ns at
``u_regs.bist_active``, and the compact clean run of 1d1a048 +0.105 ns at
``u_sweep.pk_data[27]``, both removal checks from ``rst_n``.

A timing run with the flow's scripts on the standard routed database of 1d1a048, with the
ECO stage's constraints and parasitics, read that removal check at +0.09 ns
before the ECO, with ``rst_n`` arriving at the clock's mean arrival as the
SDC sets it. The ECO's hold repair brought every data path to at least
0.12 ns by the flow's timing but left the removal checks as they were, and
its corner report (+0.15 ns at the fast corner) leaves them out, while
sign-off counts them. The standard partition's +0.093 ns is under the
0.10 ns that the specification's ECO margins ask at sign-off, and
``signoff/pending`` and the README list that miss; the compact one meets it
at 1d1a048 by 5 ps.

Utilization
-----------

The repaired RTL put the partition over its utilization targets: 53.89%
(standard, ceiling 53.5% with the spares) and 62.64% (compact, target
62%), with 330,293 and 331,707 um² of standard cells. The cell report of
the standard partition's final layout (development build of 9984596) showed
664 tie cells, each driving one tied SRAM input (port A's write pins, port
B's read enable and both BIST ports, 166 a SRAM), about 4,800 um², and
2,449 repair buffers (20,731 um²), 491 of them from the ECO's hold repair.

Trials, each a flow run of the partition from placement (about a minute)
judged on the final layout's cell area; the first three on the standard
outline::

    tie cells shared at the SRAM pins after placement   53.9%  the clock tree stage's repair split them again (576 added)
    the same, shared nets dont_touch                    53.7%  88 ties left, 576 removed
    and area recovery after placement's setup repair    53.47% flow setup +0.485 ns
    and recovery after the tree's, buffer removal
      before the first placement (compact)              61.88%
    the same, without buffer removal, and recovery
      on the global routes (compact)                    61.98% flow setup +0.481 ns
    the same (standard)                                 53.43% flow setup +0.438 ns

Buffer removal before placement was dropped. On the standard partition
with it, sign-off's equivalence check found seven registers whose next
state differed from the synthesized netlist (``u_sweep.peak_words[29]``,
``[30]``, ``[62]``, ``[93]`` and ``u_sweep.second_peak[1]``, ``[2]``,
``[31]``), and its structure check found ``scan_out[0]`` on a net with two
drivers. Three builds of the standard partition, each with one change,
showed the cause: shared ties alone passed both checks, ties with area
recovery passed both, and ties with buffer removal failed both.

The flow's figures after the ECO stage (slow setup and fast hold, func) on
the development builds of 1d1a048::

    standard rcu_channel  setup +0.438  hold +0.154   53.43%  324,173 um²
    standard elnath_rcu   setup +0.693  hold +0.155
    compact  rcu_channel  setup +0.481  hold +0.150   61.98%  324,152 um²
    compact  elnath_rcu   setup +1.198  hold +0.155

On the standard development build, sign-off's size, structure, antenna,
equivalence, grid, placement, electrical, slack, routing, macros and LVS
checks passed at the partition; the figures of record are the clean runs'.

Clean runs of 1d1a048
---------------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8`` ran on a fresh
clone of 1d1a048 with an empty build folder and an empty home, the locked
limits beside the checkout, and then the same with ``OUTLINE=compact`` in
another fresh clone. A clean run of 37c3d21 (standard) was stopped once
1d1a048 was committed; its partition had passed, and its results are not
used. The standard run took 62 minutes and gave::

    sign-off rcu_channel: SIGNOFF PASS rcu_channel: 30 passed; not applicable: frozen, rebuilt, levels, record
    sign-off elnath_rcu: SIGNOFF PASS elnath_rcu: 31 passed; not applicable: frozen, rebuilt, record
    own checks: 14 passed, 0 failed

The lock check passed at both levels. The final DEFs of the clean build are
those of the development build byte for byte (SHA-256 4242576f... partition,
bd0079b8... top).

The compact run took 52 minutes and gave::

    sign-off rcu_channel: SIGNOFF PASS rcu_channel_compact: 30 passed; not applicable: frozen, rebuilt, levels, record
    sign-off elnath_rcu: SIGNOFF PASS elnath_rcu_compact: 31 passed; not applicable: frozen, rebuilt, record
    own checks: 14 passed, 0 failed

The lock check passed at both levels, and the final DEFs are again the
development build's (a028dbc1... partition, c3abd0fd... top).

``signoff run --release`` then ran on each build for each level, each
with its own ``--out`` and eight jobs, one after the other, with nothing
rebuilt in between::

    SIGNOFF PASS rcu_channel: 31 passed; not applicable: frozen, rebuilt, levels          22 minutes
    SIGNOFF PASS elnath_rcu: 32 passed; not applicable: frozen, rebuilt                   20 minutes
    SIGNOFF PASS rcu_channel_compact: 31 passed; not applicable: frozen, rebuilt, levels  23 minutes
    SIGNOFF PASS elnath_rcu_compact: 32 passed; not applicable: frozen, rebuilt           23 minutes

The record check passed at each partition (21 of 21 items) and each top
(22 of 22), against the ``runs/signoff.csv`` rows that the clean runs
wrote. CI passed 25 steps on a clean clone of 1d1a048 in 964 s, while the
release runs went on beside it.

Figures before and after, sign-off's and the project's checks', the earlier
ones from the clean run of 9984596 (compact) and the development build of
9984596 (standard, where its sign-off ran)::

    figure                               standard 9984596   standard 1d1a048   compact 9984596   compact 1d1a048
    setup, partition / top (ns)          +0.678 / -         +0.401 / +0.684    +0.689 / +1.248   +0.408 / +1.211
    hold, partition / top (ns)           +0.123 / -         +0.093 / +0.140    +0.083 / +0.144   +0.105 / +0.154
    flat func setup / shift / hold (ns)  not run            +0.401 / +16.3 / +0.132   +0.839 / +16.6 / +0.142   +0.408 / +16.9 / +0.138
    insertion / skew / SRAM window (ns)  not run            3.425 / 0.334 / 0.616     3.393 / 0.257 / 0.572     3.575 / 0.271 / 0.629
    partition utilization                53.89%             53.43%             62.64%            61.98%
    placed cells, partition / top        19,541 / 9,454     18,880 / 9,941     19,762 / 9,494    18,743 / 9,632
    full load / one channel / idle (mW)  not run            125.91 / 33.20 / 1.64     124.87 / 33.05 / 1.77     123.79 / 32.83 / 1.72
    IR at 1.25 x, VDD / VSS              not run            0.330% / 0.300%    0.287% / 0.276%   0.266% / 0.260%
    current density, partition / top     not run            59.8% / 50.3%      36.6% / 54.7%     36.1% / 48.8%
    spares, partition / top (um)         21 / 36, passed    21 at 164.3 / 36 at 147.8   24 at 147.6 / 32 at 153.0   24 at 147.6 / 32 at 153.0

The partition's setup slack gave up about 0.28 ns to area recovery, as
intended, and stays above the 0.3 ns margin that the flow works to. The
compact partition's hold is now +0.105 ns and the standard one's +0.093 ns,
each the removal check above. The standard top's setup slack, +0.684 ns,
is the ``pt_ready`` input budget into the merger's output register; the
flow's worst top setup on 9984596 was +0.868 ns, and the change was not
traced further. The standard top has 487 more placed cells than its development
build of 9984596: 2,924 repair buffers against 2,344, with the hold buffers
of its tree and ECO stages at 240 and 550 against 158 and 384. The top's
own scripts did not change, so they follow the partition's new timing
views; which ports of the views moved was not traced. The chip's standard
cell area still fell by about 19,900 um² (four partitions at 6,120 um² less,
the top at 4,567 um² more).

The top's highest current density in the compact outline, 48.8% (54.7% on
9984596), is in a Via1 to Via4 stack at (1,780, 907) um, at the spine's
centre, and on 9984596 it was at (1,750, 903) um. In the power script's
full load of each run, the cells within 50 x 24 um of the hot stack took
0.16 mW (1d1a048) and 0.20 mW (9984596), most of it the chip's clock
root: the partition clock buffers (``sg13g2_buf_8``), the core clock
multiplexer, the channel root gates and the first buffers of the top's tree,
which switch every cycle. The figure moves with where the tree's builder puts
those cells against the grid's stacks; it is under the 70% limit.

Stop of a channel after its sweep
---------------------------------

A channel's root gate follows the end of its sweep through two registers of
the sequencer (``sweep_done_q``, then ``in_frame``, into ``chan_clk_en``),
so the channel runs three cycles past the merger's take of its last peak
word. The interface's figures for the stop were measured on the RTL of
e1a5dd5 with the bench and the measuring task of ``runs/stop_edge.patch``
(``git apply`` it, then run the bench with ``+test=stop_edge``). It is a
measurement, not a test, and no make target or CI step runs it. With
``FRAME_PERIOD`` 3,000, ``EMIT_BASE`` 50, ``EMIT_JITTER`` 0x3F,
``EMIT_COUNT`` 4, ``EMIT_OFFSET`` 0 and all four channels enabled, one
photon 60 ns old goes to channel j in each frame, taken x cycles after the
frame's last ``laser_trig``, with x from 1,185 + 16 j to 1,199 + 16 j over
60 frames, and the channel's ``PHOTONS`` and ``LATE`` are read before it and
1,400 cycles after the ``laser_trig``. Cycles count as in the interface: a
photon in the cycle that its transfer edge ends. Sixty frames ran with
written reports (``pt_ready`` always 1), then, once the point buffer was
full, sixty with dropped reports (``pt_ready`` 0, ``REPORT_DROPS`` up by one
each frame)::

    reports    counted up to      dropped from      channels
    written    1,194 + 16 j       1,195 + 16 j      0 to 3, each x once
    dropped    1,196 + 16 j       1,197 + 16 j      0 to 3, each x once

The bench's own checks passed in that run (BENCH PASS).
