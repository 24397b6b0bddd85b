First sign-off runs
===================

Both levels went through the flow to GDS and were given to the sign-off
command whole. The partition reached SIGNOFF PASS on its third run, and again
on its fourth after the sweep change. The top's first run was stopped in DRC
after one clock check had failed. With the fix in, its second run, without
DRC, passed every group that it ran.

Partition, first run (commit cca5612 with the working tree of 00:30)
---------------------------------------------------------------------

21 checks passed, among them DRC (kit deck, 0 violations), LVS, antenna,
routing, setup and hold at every corner and mode, and mutants. The failures
had two causes::

    ERROR rtl    ... Cannot add cell `\u_bank0.u_sram.u_mem_clock_trunk_1' because
                 a signal with the same name was already created
    FAIL  parasitics  12 of 18245 loaded nets have no or partial parasitics:
                 u_bank0.u_sram.u_mem_clock_trunk_1, ...
    fail synth/test=workload: fails from seed1, ones: rcu_merger.sv:362:
                 Assertion failed in tb_elnath_rcu.dut.u_merger.g_order[0]

The flow named each SRAM clock-trunk buffer after the net it drove, so the
routed netlist could not be read (gatesim, equiv, rtl, structure, crossings,
power and ir all stopped there) and the SPEF reader dropped those nets'
wiring. The buffers now have names of their own (commit 41c1f8a). The
assertion fired in the 200 ns that the testbench ran from a random state
before its first reset; the resets now fall at 1 ps, with ``test_mode`` routing
them straight to every register for that moment (commit cdbf610).

Partition, second and third runs (commit 95ab87d)
-------------------------------------------------

The second run failed only ``structure``: 14 upper write bits of the internal
bus reach no register, since the widest channel register has 18 bits. They are
listed with that reason. The third run gave::

    SIGNOFF PASS rcu_channel: 30 passed; not applicable: frozen, rebuilt, levels, goals

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, slow corner
     - +0.781 ns
   * - hold slack, fast corner
     - +0.069 ns
   * - clock latency, skew, port skew (slow)
     - 1.870, 0.163, 0.092 ns
   * - clock slew
     - 63 ps
   * - placed cells (no fill), synthesized cells
     - 18,144 and 13,982
   * - utilization
     - 52.8%
   * - power (typical, full-load window)
     - 22.4 mW
   * - static IR drop
     - 0.085%
   * - router violations, DRC violations
     - 0, 0
   * - line and branch coverage
     - 99.3% and 98.8%
   * - mutants caught, all and control
     - 90% and 80%

The partition's power is the sign-off command's, whose timer takes the
SRAMs' joined enable pins as independent and so counts about half of their
access energy. The project's power check recounts it (30.5 mW for the
partition at full load).

Top, first run (commit 95ab87d, top layout from commit cca5612)
---------------------------------------------------------------

Setup, hold, electrical, structure, crossings, equivalence, gatesim, power,
IR and mutants passed. Two items failed::

    FAIL  clocks  port_skew/func/slow_1p08V_125C/clk: 0.54577 ns (at most 0.5),
          u_sequencer.sweep_start[3]$_DFF_PP0_/CLK at 3.431, mean 3.976
    ERROR lvs     inside/rcu_channel: nothing shows that this macro is clean

The merger's registers sat 1 ns behind the ungated ones. The SRAM clock step
had hung both point-buffer SRAM clock buffers straight on the merger gate's
output, 700 um away, for a 1.45 ns slew there. The SRAM clock now leaves the
gate through a buffer of its own, and the root gates move up the delay chain
until their registers meet the ungated mean (commit 449a16d). On a copy of the
top the ``clocks``, ``slack`` and ``electrical`` groups then passed:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Port skew before (ns)
     - after (ns)
   * - func slow
     - 0.546
     - 0.077
   * - func fast
     - 0.182
     - 0.034
   * - shift slow
     - 0.554
     - 0.081

The LVS item needs the partition's own PASS, which came later. The run was
stopped in DRC, after more than 40 minutes, when the new clock tree was ready.

Sweep power
-----------

The project's power check then found the report sweep of all four channels at
134.2 mW against 128.0 mW at full load (104.8%), against design review R8. The
sweep now takes one word every three cycles (commit 4b2c734) and draws
100.0 mW (78.8%), in 791 cycles instead of 535. That changed the RTL after
the partition's PASS, so the partition was run again. The first try failed
gate simulation only, because the testbench named the SRAM with its injected
BIST fault by an RTL path that the netlist escapes (fixed in 796c81c). On
commit ac69c48 the partition passed again::

    SIGNOFF PASS rcu_channel: 29 passed; not applicable: frozen, rebuilt, levels, goals, record

with setup +0.655 ns, hold +0.056 ns, utilization 52.9%, 18,009 placed cells,
22.2 mW and 0.055% drop, 0 DRC violations, 100% of all mutants and 85% of
control mutants caught. That run wrote the figures in runs/signoff.csv.

.. image:: rcu_channel_routed.png

Top, second run (commit ac69c48)
--------------------------------

Run with every group but DRC, coverage, mutants, faults and record, after the
partition's fourth run had passed. Port skew now passes at every corner and
mode, and LVS and the levels check accept the partition by its own PASS. The
only failures were the pending rows for those items, which then had nothing
under them and were removed::

    fail pending/port_skew/*: nothing fails under the pending row ...
    fail pending/inside/rcu_channel: nothing fails under the pending row ...
    fail pending/*: nothing fails under the pending row elnath_rcu:levels ...

Setup slack +1.270 ns at slow, hold +0.072 ns at fast, 93.8 mW by the sign-off
command's power. The top's DRC ran apart from it and had not finished after
an hour.
