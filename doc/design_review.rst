Elnath-RCU design review
========================

The architecture plan was reviewed before design work against the statement of
work, by working concrete cases through it and recomputing its budgets. The
unit design that followed changed the architecture in places and was reviewed
the same way. Each fault below is now fixed in the specification. Tests are
named by the testbench runs (workload, idle, one_channel, bist, resets,
bins, frames, saturate, scan_clock), and "signoff timing", "power script" and "floorplan check" name the
runs that cover a fault where no test does.

Architecture plan
-----------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Queue admission judged at ``ts_ready`` missed the photons in flight. With banks {0,0,1,1,2,2} a hypothesis was lost, 1% of photons overflowed (48% with boundary registers), and reserving room for them gave only 1.5 to 1.9 updates a cycle.
     - serious
     - Admission where hypotheses enter the queue, stage 1 stalls, and a four-entry input buffer, bypassed when empty, covers the ready round trip (about 3.0 updates a cycle, estimate).
     - workload (saturated phase, queue-overflow assertion)
   * - R2
     - A top register in front of the partition put the first write at seven cycles after the pin, and a two-cycle dispatcher at eight.
     - serious
     - The timestamp link runs straight from the pins to the partition. The first write is at six of seven.
     - bins (first write timed against the transfer edge at the pins, on RTL and netlists)
   * - R3
     - Four channels with six address bits each took all 256 words of ``reg_addr``.
     - minor
     - ``rb_addr[4:0]``, top at 0x00 to 0x7F, channel k at 0x80 + 0x20 k.
     - workload and saturate (every channel's register window read back)
   * - R4
     - The tail ignored the 250 ns delivery allowance, so far echoes of the last emission were dropped.
     - minor
     - The tail adds the 250 ns, the worst wait in the buffer and queue and ``EMIT_OFFSET`` (row F1), 394 cycles at seven lanes.
     - bins (far echoes accepted at the 250 ns limit)
   * - R5
     - Nothing cleared the banks. Netlist simulation starts them at all ones, so the only peak was bin 1, and BIST backgrounds or a disabled channel's partial counts leaked into the next report.
     - serious
     - Clear pass after every reset release, after BIST and before a newly enabled channel joins. Channel enables change only at frame boundaries with the channel drained.
     - gatesim of the sign-off command (random and all-ones starts), bist (frame after BIST), frames (channel enabled between frames)
   * - R6
     - The timebase starts from a synchronizer whose release cycle varies, so the TDC count could be a cycle (7 or 8 ns, about 1.1 m) off.
     - serious
     - ``tb_zero`` output for the TDC to align to.
     - resets (testbench TDC aligns to ``tb_zero`` only, ranges checked after release)
   * - R7
     - An acknowledge in the ``reg_clk`` synchronizer reached ``reg_ack`` during core reset, and ``reg_req`` went straight into the ``clk`` synchronizer, so a write during ``reg_rst_n`` landed.
     - serious
     - Port inputs registered on ``reg_clk`` under ``reg_rst_n``, acknowledge synchronizer cleared by either reset.
     - resets (each reset in each cycle of a transfer, request held during ``reg_rst_n``)
   * - R8
     - A sweep reading and clearing every cycle in all channels drew 130.8 mW of SRAM power, about 1.5 times full load.
     - serious
     - Each word is read, cleared in the next cycle and left alone in a third, so the SRAMs make two accesses in three cycles and the sweep's datapath switches a third less. The sweep takes about 790 cycles. Alternating reads and clears (about 530 cycles) matched full load's SRAM power but drew 134.2 mW against 128.0 mW at full load on the routed netlists. With the empty third cycle the sweep draws 100.0 mW against 126.8 mW.
     - power script (sweep window beside full load)
   * - R9
     - A core sized from first synthesis (1,380 x 920 um) would end near 59 to 60% after scan, tree and repair, and ``N_LANES`` would be set from the wrong count.
     - serious
     - First core from (1.3 x synthesized area + SRAMs) / 0.53, about 1,470 x 980 um, corrected from the first routed layout. ``N_LANES`` from the placed count.
     - floorplan check (and utilization of the final layout)
   * - R10
     - SRAM inputs need 0.33 to 0.40 ns of hold at the fast corner, and a register next to the pin gives 0.12 ns, so about 84 inputs a bank failed with balanced clocks.
     - minor
     - SRAMs clocked 0.32 ns early at the fast corner, which also widens the read path's margin.
     - signoff timing (hold at the fast corner)

The insertion delay was recomputed at 4.3 to 4.9 ns with derates, under the
5.1 ns cap but with little room past 2.2 ns in the partition. The floorplan
fit, pin counts, SRAM read setup (about 1.2 ns), accumulate loop, dispatcher,
port budgets, IR split, tap current density, one-channel ratio (about 30%) and
idle power were found sound.

Unit design
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R11
     - Forwarding keyed on word and half. When bin 100 is updated and bin 101 (same word) three cycles later, the read meets the write at one edge and the SRAM returns an undefined word. The half-keyed forward misses, so bin 101 is incremented from undefined data.
     - serious
     - Forward the whole 32-bit word, matched on the word address, newest first, for updates one to three cycles ahead. Only the selected half is incremented.
     - bins (both halves of one word one to four cycles apart; the bench's SRAM model returns inverted data when a read meets a write of the same word)
   * - R12
     - ``tb_zero`` at every timebase wrap. 2^24 ns is 2,306,867.2 cycles, so at four wraps in five the TDC would zero its count up to 8 ns (1.2 m) off.
     - serious
     - ``tb_zero`` only when the timebase and the modulo-11 accumulator are both 0, after reset release and every fifth wrap (11,534,336 cycles).
     - not in the bench, whose runs are far shorter than the 11.5 million cycles of five wraps; ``make check-timebase`` runs the timebase alone across five wraps against a reference
   * - R13
     - ``reg_rst_n`` during a write that had already crossed cleared the address and data flops under the core's access, so the core wrote a wrong register or value.
     - serious
     - Address and write-data flops without reset, loaded only for a new request while the synchronized ``reg_rst_n`` is high.
     - resets (``reg_rst_n`` in each cycle of a write, registers read back)
   * - R14
     - History of ``N_LANES + 1`` with two entries compared. A photon accepted at 250 ns that waits 26 cycles (189 ns, at six lanes) behind a full one-bank queue finds two newer emissions and is dropped as late.
     - serious
     - ``N_LANES + 2`` entries, three newest compared, late only if none of the three qualifies.
     - bins (photons behind one and two later history entries, and a photon taken exactly 250 ns after its time behind a full one-bank queue, with two newer emissions at the lane minimum)
   * - R15
     - Output budgets counted from the ``clk`` pin. Outputs leave about 3.7 ns (4.9 ns with derates) after the pin edge against 3.85 ns allowed, and inputs fail hold by the insertion delay.
     - serious
     - Budgets against outside registers at the block's mean insertion delay. The integration notes require that latency of the chip's clock tree.
     - signoff timing
   * - R16
     - A core reset after an acknowledge made the access run again, and its late acknowledge answered the master's next request, which was never run.
     - serious
     - ``reg_ack`` held until ``reg_req`` and the synchronized core acknowledge are both low, and while set it masks the request to the core. It is reset only by ``reg_rst_n``.
     - resets (core reset in each cycle of an access, next access checked)

Closure
-------

These faults were found in the signed-off layouts of c0dd1df and in the
documents. The open ones say so.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R17
     - The IR and current figures scaled the sign-off command's power, which counts about half of the SRAM access energy. At the power script's full load the top's via-stack current was feared to reach 72% against 70%.
     - moderate
     - Own grid analysis with every instance at the power script's figure: 62.4% at the top and 59.8% in the partition, so no grid change was needed.
     - IR and current scripts (``check-ir-cases`` for their bad inputs)
   * - R18
     - Hold and antennas signed off with little margin: hold +0.07 ns at both levels, flat shift hold +0.021 ns, antenna ratios up to 199.9 against 200 by the stricter deck.
     - moderate
     - An ECO stage on each level's routed database repairs hold to 0.12 ns and antennas to 20% under the limit; the antenna check now holds every ratio to 90% of the limit.
     - signoff timing, flat timing, antenna check
   * - R19
     - The specification still described six lanes and a six-into-four crossbar against N_LANES = 7.
     - minor
     - Every lane figure corrected.
     - none (document)
   * - R20
     - Synthesis infers no clock gate behind the top's test clock mux, so 392 of the top's flops that change only on rare events run on the free clock (1.93 mW of 4.11 mW idle).
     - moderate
     - Four explicit gates (``rcu_clock_gate``, test enable on ``test_mode``) in the register block, both sides of the register port and the sequencer's frame counters, an RTL change under the freeze for this finding. The top's own flops gated rise from 53% to 87.4%, the chip's from 95.3% to 98.75%.
     - gating script; testbench at both levels (bench, gate-level simulation, mutants); scan_clock run (every SRAM clocked in test mode)
   * - R21
     - The top's delay chain aimed at the partitions' latency as their timing view gives it, about 0.1 ns above their routed latency, so the top's registers sat 0.1 ns late and the merger's output stage widened the SRAM window to 0.703 ns against 0.70 at slow (clean-checkout run of 2539d5e).
     - minor
     - Balance target 0.1 ns lower (``clock_balance_offset``); the window is 0.593 ns on 0b6f8e3, and the top's setup slack rose from +0.802 to +1.406 ns.
     - clock tree script (flat SRAM window)

Release 1.1 plan
----------------

These faults were found in the plan for spare cells and the metal revision,
before the flow was written, and each is fixed in Release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Spare flops inserted before stitching, built from scan flops, would stop every chain's shift with their clock tied low; left unchained they would fail the scan counts and chain lengths, and incremental placement would move them off the grid.
     - serious
     - Spare flops are plain ``sg13g2_dfrbp_1`` named ``spare_*``, created after stitching and placed fixed. The scan checks leave them out by name.
     - scan shift simulation and floorplan check (scan swap, chains, spare clusters) on the final layouts of both levels
   * - S2
     - With spare flops ungated, the partition's gating figure would fall under 90%, and the gating script stopped on a tie cell in a clock path.
     - serious
     - Each cluster's spare gate, clock input tied low, clocks its spare flop. The gating script traces through it and reports the figure with and without spares, both held to 90%.
     - gating script on the final layouts
   * - S3
     - ``ID`` used every bit, so a revision in [7:4] would read as 1.0 at revision 0 and give 23 lanes at revision 1.
     - serious
     - ``ID`` reads [15:8] version 2, [7:4] metal revision, [3:0] ``N_LANES`` (0x52430207), from tie pairs behind ``rcu_metal_rev``. An RTL change under the freeze for this finding.
     - testbench ``ID`` checks on RTL and netlists (bench, gate-level simulation)
   * - S4
     - Clusters only east of the SRAM column would leave the bank pipelines in the pin channels 700 to 770 um from a spare.
     - serious
     - Three clusters in each gap between SRAMs, the pin channels and the middle gap.
     - spare distance of the floorplan check on the final partition (fails above 180 um)
   * - S5
     - 30 clusters with 60 flops would take the partition to 53.7 to 53.9% with nothing left for a fix's repair buffers.
     - serious
     - 21 clusters of 174 um² with one flop each, 1.1% of cell area; the specification states the budget left under 53.5%.
     - utilization of the final partition layout (floorplan check, sign-off placement)

Release 1.2 plan
----------------

These faults were found in the plan for the saturating error counters as a
metal-only fix, before the ECO stage was written. The specification
(Release 1.2: saturating error counters) holds each fix. The last column
names the check that covers a fault, and its result belongs to the run that
signs off Release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A driver that adds (new - old) mod 65,536 between polls is exact on Release 1.1. On Release 1.2, once a stalled point link has dropped 65,535 reports, every poll adds 0 while reports are still dropped, until a core reset. The plan told users of no change but ``ID``.
     - serious
     - The interface specification and the integration notes state that 65,535 means at least 65,535, that differences between reads are invalid once a counter holds, that only the core reset clears it, and that metal revision 1 (0x52430217) marks the behaviour.
     - the counter saturation check on the patched RTL and the fixed netlist (further events, a register-port reset, a core reset), and its failure on the released RTL and the Release 1.1 netlist
   * - E2
     - In the merger the "report does not fit" event also drives the header's per-frame drop field and the skip of the report's writes, which can share one net after synthesis. Gating that net would freeze the header field and write reports that do not fit once the counter holds.
     - serious
     - Only the counter's own loads move: the inputs of its own cone, the gates that feed its flops and nothing else, go to a new net from a spare MUX2. The event net and its other loads stay as they are.
     - equivalence of the fixed netlist to the patched RTL, and its run against the released RTL, which must fail on the two counters and ``ID`` bit 4 alone; the bench's header checks in sign-off's gate-level runs of the fixed netlist, and the saturation check there, which reads the header fields while the counters hold
   * - E3
     - With no layout committed, ``[frozen]`` compared the fix with its own rebuild of Release 1.1. A rebuild that differs from the release (another tool version or thread count) would pass, and metal masks that do not fit the released base layers would be signed off. The layers left alone were also to be read off the fix's result.
     - serious
     - The ECO stage checks the SHA-256 of each rebuilt final DEF against the values recorded at the Release 1.1 release and stops on a mismatch. The fix routes on Metal1 to Metal4 only, and Metal5 and every supply layer are frozen in a table fixed before the ECO is written.
     - the ECO stage's release check (``make metal-fix-release``), seen to fail on an altered DEF (``make metal-fix-release-case``); the ``[frozen]`` check of the fixed top's configuration
   * - E4
     - The function enable AND NOT (q[14:0] AND q[15]) needs two spare cells, not one, and a reused carry that includes the enable closes a combinational loop. Without a reusable term a counter needs about 15 cells from three to five clusters.
     - minor
     - The released netlist has no AND of q[14:0] without the event, because synthesis folded the event into every carry, so no term is reused. The all-ones term is built from spare gates alone, in the four complete clusters nearest each counter, counted against the top's spare map.
     - equivalence of the fixed netlist to the patched RTL (a loop fails it); the list of spares used in the run record of the fix
   * - E5
     - Each event takes a frame of at least the 394-cycle tail, so real events reach 65,535 only after some 26 million cycles per counter, on the RTL, the netlists and every mutant.
     - minor
     - The test deposits 65,533 on each counter's flops, named for the RTL and for the netlist, and real events then take it past 65,535. Sign-off's bench may not reach inside the design, so the deposits run in a check of the project's own, and sign-off's bench runs the same test from zero.
     - the counter saturation check on the patched RTL and the fixed netlist

Release 1.4 plan
----------------

These faults were found in the plan for the compact outline, before its
settings were written, by working its areas, rows, heights, widths, pins,
grid, clocks and port budgets through. The specification (Release 1.4: the
compact outline) holds each fix. The last column names the check that covers
a fault, and its result belongs to the run that signs off Release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - With the compact partitions on whole sites and rows (1,322.88 x 888.30 um), an 850 um spine, 30 um channels and the 20 um margin on 42 sites and 6 rows, the top came to 3,536.16 x 1,852.20 um, about 6,549,700 um², over its limit of 6,540,000 um².
     - serious
     - The spine is narrowed to 840 um, which leaves about 28 um beside each point buffer SRAM, and the die comes to 3,526.08 x 1,852.20 um (6,531,005 um²). The limit stands.
     - sign-off's ``die_area_um2`` goal on ``elnath_rcu_compact``, and the top's floorplan check (spine width and channels)
   * - C2
     - The plan's core of about 1,310 x 874 um rounds to 232 rows, a die of about 1,180,100 um² against the partition's limit of 1,176,000 um², so only 231 rows fit. The plan also took its 1.3 baselines from the early 980 um outline (432 um of height beside the SRAM column instead of the released 393.34 um, and a wider east region).
     - serious on the budget
     - The compact core is 2,730 sites by 231 rows (1,310.40 x 873.18 um, 62.0%). The pin channels and margins share exactly 325.30 um, and every baseline is taken from the released layout.
     - sign-off's ``die_area_um2`` goal on ``rcu_channel_compact``, and the partition's floorplan check (utilization and pin channel heights)
   * - C3
     - The grid was scaled by the core's shrink (1.16), but the SRAM column keeps its size, so the whole shrink falls on the east region, whose cells go from about 39% to 49% of its area, a current ratio of about 1.27. With the 1.3 strap pitches its TopVia1 crossings would reach about 76% of the DC limit if the 1.3 peak of 59.8% lay there, and pitches set from the core's ratio would still leave them 9% above 1.3.
     - serious
     - The Metal5 and TopMetal1 pitches are set from the east region's ratio (26.46 and 53.0 um against 30.24 and 60.0 um), so the area served by one crossing falls by 1.294 and no TopVia1 crossing carries more current than at 1.3. TopVia2 under the top's straps is checked too, and the current check reports each layer's worst density by region.
     - the current density check by layer and region (``check-current-rcu_channel`` and ``check-current-elnath_rcu`` with ``OUTLINE=compact``), and the IR check at 1.25 times full load
   * - C4
     - Measured from an ideal clock at the ``clk`` pin, ``laser_trig`` (3.6 ns outside) and the point link (3.2 ns) would be due before the top's registers, clocked at the partitions' mean latency of up to 3.7 ns, had launched. The plan did not say from where the port budgets count.
     - no fault
     - The plan now says that port budgets count from the mean clock arrival at the block's registers, as the specification and the constraints have done since R15, with the integration notes stating what the chip's clock tree must give. No design change.
     - sign-off's port budget and port skew checks on ``elnath_rcu_compact``

In the clean run of b4c004b, which signs off Release 1.4
(``runs/release_1_4.rst``), the compact die areas met their goals
(1,175,114 um² for the partition and 6,531,005 um² for the top), the top's
floorplan check gave an 840.0 um spine and 30.2 um channels, and the
partition's gave 61.9% utilization with 139.0 um pin channels (C1, C2). The
east region's worst Via1 to Via4 crossing carried 29.1% of the DC limit and
its worst TopVia1 crossing 4.6%, against 42.0% and 10.8% at 1.3, the top's
TopVia2 reached 8.7%, and the summed IR drop was 0.254% (VDD) and 0.262%
(VSS) at 1.25 times full load (C3). Sign-off's port budget and port skew
checks passed on the compact top, with the port registers within 0.062 ns of
their mean clock arrival (C4).

The standard outline staying exactly as released, given that its settings are
the 1.3 values written as numbers, was found sound, and so were the
partition's ports on the 888 um east edge, the top's pins on the 840 um spine
edges, the spare reach on the 1.3 grid and the shorter clock trunks.

Checks of the released design
-----------------------------

These faults were found in the released design (Release 1.3 standard and
Release 1.4 compact, commit a5ac4e3) by working cases of the interface
specification through the RTL and the constraints. Each is repaired in the
RTL or the constraints, and each RTL fault has a test that fails on the RTL
of a5ac4e3 and passes on the repaired RTL (``make check-repairs
check-repairs-before``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Channel 0 alone, ``EMIT_OFFSET`` 199, ``EMIT_BASE`` 44 and then 41 from the 8th emission. A photon with time E-1 (E the 8th emission's time) is taken 224 ns after its time behind a full queue of bank-0 entries and reaches stage 1 27 cycles later, after the 10th emission. Its three newest history entries are all later than it, so it is dropped as late and its six valid hypotheses are lost. An emission's time runs up to 200 ns ahead of its trigger, which the history depth and the tail left out.
     - serious
     - The history keeps ``N_LANES + LATER_MAX`` entries and compares ``LATER_MAX + 1``, with ``LATER_MAX`` derived from the offset, delivery and wait budgets and the lane minimum (2 at four to six lanes, 3 at seven and eight). The tail adds the 200 ns (394 cycles at seven lanes).
     - testbench ``history_wait``; lane prefix proof at the new depth
   * - F2
     - The core reset cleared the register port's acknowledge synchronizer asynchronously, under ``request``, ``reg_ack`` and the load gate's enable, which only ``reg_rst_n`` resets. With ``rst_n`` falling alone in the setup window of a ``reg_clk`` edge they could sample different values: a lost access answered by the acknowledge of a repeated one, or a read acknowledged with ``reg_rdata`` never loaded.
     - serious
     - The acknowledge reset is removed and the synchronizer takes the port reset, so the core reset reaches the ``reg_clk`` side only as the core's cleared acknowledge. An acknowledge raised before the reset can pass in the two ``reg_clk`` edges after ``rst_n`` falls, and that access is not repeated.
     - testbench ``ack_race`` with its probe on ``ack_sync`` and the forced split at the acknowledge edge, run by the project's own check; ``resets``
   * - F3
     - A photon taken in the last cycle before a channel's root gate closed after its sweep waited in ``ev_photon`` or ``photon_q``, and the first read of ``PHOTONS`` (also ``TDC_LOST`` and ``UPDATES``) returned the old count, the second the new one.
     - moderate
     - A counter read adds the events still on their way to the counter, so it returns every event of the cycles before the one in which it is served.
     - testbench ``stopped_counters``
   * - F4
     - The partition's ``scan_in`` and ``scan_out`` were constrained to 10 ns in shift against the specification's 12 ns (10 ns at the top's pins plus 2 ns of top wiring). Nothing failed, since flat shift timing covered the whole path.
     - minor
     - 12 ns in the partition SDC and both partition sign-off configurations.
     - sign-off timing of the partition in shift
