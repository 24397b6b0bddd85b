Removal checks in the ECO's hold repair
=======================================

The clean runs of 1d1a048 left the standard partition's worst hold at
sign-off at +0.093 ns, under the specification's ECO margin of 0.10 ns
(ECO margins). It was a removal check from ``rst_n`` into the reset pin of
``u_regs.bist_active``, behind two repair buffers of the reset net.

Cause
-----

The partition's constraints put ``rst_n`` at 1 by case analysis in the
shift mode, and the functional mode sets no case on it. A reading of the
constraints deleted the clocks but kept every case analysis, so a
functional reading after a shift reading still held ``rst_n`` constant.
The ECO stage times both modes before its repairs (func, then shift), so
its functional hold repair ran with ``rst_n`` constant and saw no removal
check. The flow's corner report counts no removal checks either, which hid
it.

Seen in a run of the flow's timing on the 7_eco database of 1d1a048 (fast
corner, the flow's extraction): after the constraints of shift and then
func, ``find_timing_paths -path_group asynchronous`` found no path; with the
case analysis cleared before the func reading, it found the three removal
checks under 0.15 ns, the worst at +0.09 ns on ``u_regs.bist_active``, the
same endpoint and figure as sign-off's.

Change
------

``read_constraints`` (``flow/lib/stage.tcl``) now clears the inputs' case
analysis before each reading, and the ECO's design report gives the worst
removal slack (8d46e71). A delay cell in front of each reset pin under the
margin was written as a fallback and tried on the development build first;
with the case analysis cleared, the hold repair itself took the removal
checks and the fallback inserted nothing, so it was taken out before the
commit.

The flow's figures after the ECO stage (development builds of 8d46e71,
func, slow setup and fast hold; removal from the design report)::

    standard rcu_channel   setup +0.438  hold +0.154  removal +0.204  324,190 um²
    standard elnath_rcu    setup +1.265  hold +0.153  removal +0.273
    compact  rcu_channel   setup +0.481  hold +0.150  removal +0.177  324,182 um²
    compact  elnath_rcu    setup +0.984  hold +0.158  removal +0.286

The partition's databases up to the routed one are the same as those of
1d1a048 byte for byte; its ECO found 194 hold endpoints and inserted 459
hold buffers (192 and 458 on 1d1a048). The top changed from placement on,
since it reads the partition's timing views, which the partition's new
final layout changed. The top's ECO, whose functional repair had also run
after a shift reading, found 71 hold endpoints and inserted 470 hold
buffers (77 and 550 on 1d1a048, standard).

Sign-off's slack check on those builds (``signoff run --only
slack,electrical``, both passed at every level)::

                         setup     hold      (1d1a048: setup, hold)
    rcu_channel          +0.401    +0.134    +0.401   +0.093
    elnath_rcu           +1.209    +0.137    +0.684   +0.140
    rcu_channel_compact  +0.408    +0.137    +0.408   +0.105
    elnath_rcu_compact   +0.966    +0.145    +1.211   +0.154

Top setup at the ``pt_ready`` budget
------------------------------------

The standard top's worst setup on 1d1a048, +0.684 ns, ran from
``pt_ready`` through a hold buffer (``sg13g2_dlygate4sd3_1``, 0.65 ns at
slow) that the hold repair had put on the input's shared net, into
``u_merger.pt_data[52]``. On 8d46e71 the compact top has such a cell
directly after ``pt_ready`` (``u_merger.pt_data[7]``, +0.966 ns) and the
standard top's worst setup is a scan input budget of a partition
(``u_chan0/scan_in[0]``, +1.209 ns), with the ``pt_ready`` paths above
+1.34 ns. The top's slack at that budget thus follows where the hold repair
of the paths from ``pt_ready`` puts its delay cell; both stay above the
flow's 0.3 ns setup margin.

Clean runs of 3f6a0b8
---------------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8``, then the same with
``OUTLINE=compact``, each from a clean clone of 3f6a0b8 with an empty build
folder and home and the locked limits beside it, one after the other::

    standard  SIGNOFF PASS rcu_channel (30)          SIGNOFF PASS elnath_rcu (31)           own checks 14 of 14   65 min
    compact   SIGNOFF PASS rcu_channel_compact (30)  SIGNOFF PASS elnath_rcu_compact (31)   own checks 14 of 14   66 min

The lock check passed at each level. Each build's final DEFs equal the
development build's byte for byte (SHA-256: standard partition 4a8cb6a1...,
top 716eb4fb...; compact partition cc78ceb6..., top d822dfb7...).

Figures of these runs against those of 1d1a048 (sign-off's, and the
project's scripts where named)::

                                          standard 1d1a048   standard 3f6a0b8   compact 1d1a048    compact 3f6a0b8
    setup, partition / top (ns)           +0.401 / +0.684    +0.401 / +1.209    +0.408 / +1.211    +0.408 / +0.966
    hold, partition / top (ns)            +0.093 / +0.140    +0.134 / +0.137    +0.105 / +0.154    +0.137 / +0.145
    flat func setup / shift setup / hold  +0.401/+16.3/+0.132  +0.401/+16.2/+0.134  +0.408/+16.9/+0.138  +0.408/+17.0/+0.137
    clock at slow: insertion/skew/window  3.425/0.334/0.616  3.500/0.346/0.613  3.575/0.271/0.629  3.552/0.223/0.614
    partition utilization                 53.43%             53.43%             61.98%             61.99%
    placed cells, partition / top         18,880 / 9,941     18,881 / 9,685     18,743 / 9,632     18,747 / 9,365
    full load / one channel / idle (mW)   125.91/33.20/1.64  125.91/33.19/1.63  123.79/32.83/1.72  123.83/32.86/1.70
    IR at 1.25 x, VDD / VSS               0.330% / 0.300%    0.330% / 0.309%    0.266% / 0.260%    0.270% / 0.265%
    current density, partition / top      59.8% / 50.3%      59.8% / 44.5%      36.1% / 48.8%      36.1% / 52.0%
    spares, partition / top (um)          21 at 164.3 / 36 at 147.8   21 at 164.3 / 36 at 148.3   24 at 147.6 / 32 at 153.0   24 at 147.6 / 32 at 152.5

The partition's worst hold at sign-off is now a data path into a scan
input in both outlines (the flat timing script reads the same +0.134 and
+0.137 ns), and its worst removal check reads +0.207 ns (standard,
``u_regs.bist_active``) and +0.163 ns (compact). The compact top's highest current density, 52.0%, is a
Via1 to Via4 stack at (1,720, 900) um, at the spine's centre under the
chip's clock root, where the record of the repairs found the earlier
peaks; it is under the 70% limit.

Release runs
------------

``signoff run signoff/LEVEL.toml --release -j 8`` on each clean build, one
run after the other::

    rcu_channel          SIGNOFF PASS  31 checks, record 21 of 21   26 min
    elnath_rcu           SIGNOFF PASS  32 checks, record 22 of 22   22 min
    rcu_channel_compact  SIGNOFF PASS  31 checks, record 21 of 21   24 min
    elnath_rcu_compact   SIGNOFF PASS  32 checks, record 22 of 22   19 min

CI (``.ci/run`` with an empty home) passed 25 steps on a clean clone of
d33cbce, which holds this record's first part, in 1,043 s.
