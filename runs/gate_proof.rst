Proof of the top's local clock gates
====================================

Commit dc75f69 put 392 of the top's flops behind four local clock gates
(``rcu_clock_gate``, test enable on ``test_mode``). Each gate's enable is the
union of the load conditions of the registers behind it, and the registers
keep those conditions in their own logic, so the gate only removes edges on
which nothing would load.

.. list-table::
   :header-rows: 1

   * - Gate
     - Clock
     - Enable
     - Registers
   * - ``u_regs.u_access_gate``
     - ``clk``
     - ``host_req || bus_reading``
     - configuration, bus and read data
   * - ``u_regport.u_port_load_gate``
     - ``reg_clk``
     - ``(new_request && port_rst_n) || (request && ack_sync)``
     - ``port_we``, ``port_addr``, ``port_wdata``, ``reg_rdata``
   * - ``u_regport.u_load_gate``
     - ``clk``
     - ``start``
     - ``host_we``, ``host_addr``, ``host_wdata``
   * - ``u_sequencer.u_count_gate``
     - ``clk``
     - ``launch || header_written || state == EMIT || state == TAIL``
     - frame counters and frame start time

``make prove-gates`` (``scripts/gates.mk``) proves that the change kept the
top's function. It takes the top's RTL, design file and constraints from the
history at dc75f69 and at its parent, so later edits of the same modules,
such as the ``ID`` register of release 1.1, stay out of it. The RTL of
dc75f69 is synthesized as the flow synthesizes the top, with ``rcu_channel``
as a black box, and the netlist is proved equal to the parent's RTL. The
equivalence tool does not take an RTL as the implementation (it refused the
elaborated RTL of dc75f69 for the parameters on its instances), so the
netlist stands between the two, and a third proof ties it to its own RTL.

Each proof takes a clock gate as the enable of the flops it clocks. The
registers are matched by behaviour rather than one to one, and the designs
are compared at the top's 124 outputs, at the pins of the four partitions
and the two point buffer SRAMs, and at the inputs of the clock gates. The
claim is one way: whatever the netlist does from any power-up, the earlier
RTL does from some power-up. A proof passes only with exit status 0 and
every compare point proved, with nothing skipped, left open or let off.

Results
-------

On the tree of ace1844, whose RTL is that of dc75f69, with four threads. The
whole target took 14 seconds, synthesis 2 of them.

.. list-table::
   :header-rows: 1

   * - Netlist of dc75f69 against
     - ``test_mode``, ``scan_en``
     - Compare points proved
     - Result
     - Proof time
   * - RTL of dc75f69^
     - held at 0
     - 1,146 of 1,146
     - equivalent
     - 1.0 s
   * - RTL of dc75f69^
     - free
     - 1,146 of 1,146
     - equivalent
     - 3.5 s
   * - RTL of dc75f69
     - free
     - 1,158 of 1,158
     - equivalent
     - 1.8 s

The own RTL has 12 more compare points, the inputs of the four new gates.
Functional mode holds ``test_mode`` and ``scan_en`` low. The proof with them
free also covers test mode as the RTL has it, with every gate held open and
every clock taken from ``scan_clk``.

Bad cases
---------

``make prove-gates-cases`` patches the parent's ``rcu_regs`` so that the
configuration registers load on any access to the top's registers, a read
included (``tests/cases/pre_gating/reads_load_config.patch``). The
functional proof must then end with a difference, and it does, at
``reg_rdata[0]`` after a trace of 670 steps, in 17 seconds. Other inputs were
run by hand, and ``make prove-gates`` failed on each:

.. list-table::
   :header-rows: 1

   * - Input
     - Outcome
   * - ``GATES_BEFORE=3ffec01^`` (six lanes, so ``ID`` differs)
     - not equivalent at ``reg_rdata[0]``
   * - ``EQUIV_BUDGET_S=1``
     - no answer, the time budget ran out
   * - a clone of depth 1
     - the commit is not in the history, and the target stops before synthesis
   * - ``u_count_gate`` without ``header_written`` in its enable
     - no answer after 6.6 minutes (see below)

The last case is a real gating fault: ``late_recent`` would keep its count
past the header write, which happens while the gate is closed. The tool
found no relation between the registers and ended without an answer rather
than with a trace, and so it did again with the resets named and held for
eight cycles (no answer when its 900-second budget ran out, after 11
minutes). The target fails all the same, but a fault whose effect shows only
a frame later can cost minutes and give no trace.

Not covered
-----------

* Scan shift. Neither the RTL nor the synthesized netlist has chains. The
  placed top is not proved against its RTL in functional mode, as the
  partition is.
* Glitches on the gated clocks and crossings between ``clk``, ``reg_clk``
  and ``scan_clk``. With three clocks the control rule is off, and these are
  left to sign-off.
* The timing of the gated clocks, which sign-off checks on the layout.
* Register-by-register pairing. A run with the registers paired ended
  without an answer, because the register names of the two sides do not
  pair, so the claim is the behaviour at the compared points.
* RTL edits after dc75f69. ``make prove-gates`` lists the ``rtl/`` files
  changed since that commit. ``make equiv`` proves each later netlist against
  its own RTL only.
