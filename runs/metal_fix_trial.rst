Metal-only fix trial
====================

The top's ``ID`` register carries a metal revision in [7:4], driven by four
tie pairs beside the register block (see the integration notes, Spare cells
and metal-only fixes). We raised it from 0 to 1 on the routed Release 1.1 top,
to show that such a fix can be made by script on the final database and that
sign-off sees it as a change of metal and via layers alone.

Release 1.2 later took the trial's place: ``make metal-fix`` now runs the
fix of the saturating error counters, which raises the revision in the same
way, and ``signoff/elnath_rcu_metal_fix.toml`` signs that fix off. The
commands and files below are those of commit 49048aa.

The trial started from the top's ``final.odb`` and ``final.def`` in a copy of
a working build on commit 91a35f4, whose layouts equal the released ones (the
DEF's SHA-256 begins be835e3e). Nothing of the flow was rebuilt. All runs below used
4 threads, each with its own output folder under ``build/metal_fix``.

The fix
-------

``flow/elnath_rcu/metal_fix.tcl`` reads the final database, moves every load
of ``u_regs.u_metal_rev.low[0]`` onto ``u_regs.u_metal_rev.high[0]``, destroys
the wires of both nets and routes them again with incremental global routing
and detailed routing. No cell is moved or added, and the tie-low's output is
left open, as the tie-high's was. The revision comes from ``METAL_REVISION``
(1 by default). The bit has one load, input A2 of ``_05086_``, the read-data
gate of ``ID`` bit 4, so the netlist differs from the released one in one
line::

    <  .A2(\u_regs.u_metal_rev.low[0] ),
    >  .A2(\u_regs.u_metal_rev.high[0] ),

The router left one Metal2 short after its first pass and cleared it on the
second, by moving a via of the neighbouring net ``u_regs.emit_offset[18]``,
whose Metal3 segment ends 0.96 um earlier. The new ``high[0]`` route runs on
Metal2 to Metal4 (Via1 to Via3). The script reported::

    metal fix: bit 0, _05086_/A2 from u_regs.u_metal_rev.low\[0\] to u_regs.u_metal_rev.high\[0\]
    [INFO ANT-0002] Found 0 net violations.
    [INFO DRT-9905] check_wiring: 0 faults.
    gds: top elnath_rcu, 461 cells, 346 pin labels

Three runs of the script, the last after its final edit, gave the same DEF
and netlist.

Commands
--------

::

    make metal-fix metal-fix-rtl
    signoff run signoff/elnath_rcu_metal_fix.toml --only frozen -j 4 --out build/metal_fix/signoff_frozen
    make metal-fix-moved
    signoff run signoff/elnath_rcu_metal_fix.toml -D fix=build/metal_fix/moved_cell --only frozen -j 4 \
        --out build/metal_fix/signoff_frozen_moved
    signoff run signoff/elnath_rcu_metal_fix.toml --only rtl -j 4 --out build/metal_fix/signoff_rtl
    signoff run signoff/elnath_rcu_metal_fix.toml -D design=designs/elnath_rcu.json --only rtl -j 4 \
        --out build/metal_fix/signoff_rtl_rev0
    signoff run signoff/elnath_rcu_metal_fix.toml --only bench -j 4 --out build/metal_fix/signoff_bench
    signoff run signoff/elnath_rcu_metal_fix.toml --only gatesim -j 4 --out build/metal_fix/signoff_gatesim
    signoff run signoff/elnath_rcu_metal_fix.toml --only routing,antenna,drc,lvs -j 4 --out build/metal_fix/signoff_layout
    signoff run signoff/elnath_rcu_metal_fix.toml --only structure -j 4 --out build/metal_fix/signoff_structure
    signoff run signoff/elnath_rcu_metal_fix.toml --only slack,electrical -j 4 --out build/metal_fix/signoff_timing

When these runs were made, the configuration took the released design file,
and the runs passed the fixed revision's with ``-D
design=build/metal_fix/rtl/elnath_rcu.json``. The commands above read as
they must with the configuration as it is now.

Frozen layers
-------------

``signoff/elnath_rcu_metal_fix.toml`` compares the fix with the released
``final.def``. It keeps the ports, the clock tree, the placement, the base
layers, the pins, their order and the outline, and freezes the layers that
the fix leaves alone: Metal5, Via4 and the supply grid's TopVia1, TopMetal1,
TopVia2 and TopMetal2. It passed::

    PASS  frozen       13 of 13 items passed, 42 s
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=3

The bad case, ``tests/cases/metal_fix/moved_cell.tcl``, moves ``_05086_`` one
site east in a copy of the fixed layout, and the check failed on it::

    fail placement: 1 changes: _05086_ (was 1851.84 1323.0 R0, is 1852.32 1323.0 R0)
    fail base_layers: 2 changes: _05086_ (sg13g2_a22oi_1 gone from 1851.84 1323.0 R0), _05086_ (sg13g2_a22oi_1 new at 1852.32 1323.0 R0)

.. list-table::
   :header-rows: 1

   * - Figure
     - Fix
     - Bad case
   * - ``cells_added``
     - 0
     - 0
   * - ``cells_removed``
     - 0
     - 0
   * - ``cells_resized``
     - 0
     - 0
   * - ``cells_moved``
     - 0
     - 1
   * - ``nets_rerouted``
     - 3
     - 3
   * - ``frozen``
     - PASS
     - FAIL

Two things about ``[frozen]`` decided the configuration. First, ``layers``
names layers that must stay as they were. A trial configuration that also
listed Metal1 to Metal4 and Via1 to Via3 failed on exactly the three nets
above, so only the untouched layers are listed. Second, an ``except`` entry
frees its names in every kept item. With ``netlist`` and ``logic`` kept and
``_05086_`` and ``u_regs.host_rdata[4]`` excepted, the check showed one
netlist change (``_05086_`` A2 from ``u_low.L_LO`` to ``u_high.L_HI``) and one
logic change (``u_regs.host_rdata[4]``), but it also passed the bad case,
because the moved cell was one of the excepted names. The configuration
therefore keeps neither, and leaves the function to the rtl check.

The ID register
---------------

``tests/cases/metal_fix/revision_rtl.py`` writes a copy of
``rtl/rcu_metal_rev.sv`` at the fixed revision (``assign revision = {low[3],
low[2], low[1], high[0]};``) into the build folder, with a design file that
lists it and adds ``+metal_revision=1`` to every run of the bench. The RTL in
``rtl/`` is unchanged. Sign-off's rtl check proved the fixed layout's netlist
equal to that RTL, and against the released RTL it found the one register
that reads revision bit 0::

    PASS  rtl          6 of 6 items passed, 14 s
            pass registers: 1147 of 1147 registers' next states proved equal to the RTL
    FAIL  rtl          5 of 6 items passed, 36 s
            fail registers: 1 of 1147 registers' next states differ from the RTL: u_regs.host_rdata[4]

The bench, which checks ``ID`` in every run, passed all 12 runs on the
revision 1 RTL, and gatesim passed all 24 items on the fix's netlist and the
netlist of its layout, from three random starts and from all ones. All 12 RTL
runs and all 96 gate-level runs printed::

    ID 0x52430217: part 0x5243, version 2, metal revision 1, 7 lanes

Layout checks
-------------

The layout checks ran on the fix's DEF and GDS. The top's decks take a
hardened partition as a black box only where a run of its own passed DRC and
LVS on that very GDS file, and the partition report in the copied build
folder was older than its GDS, so a first run checked the four partitions
flat as well. It passed routing and antenna but had not finished its first
four DRC rule sets after 29 minutes, and we stopped it. We then ran the
partition's DRC and LVS on its final GDS, and the top's again beside that
report::

    signoff run signoff/rcu_channel.toml --only drc,lvs -j 4 --out build/metal_fix/signoff_rcu_channel
    signoff run signoff/elnath_rcu_metal_fix.toml --only drc,lvs -j 4 --out build/metal_fix/signoff_decks

.. list-table::
   :header-rows: 1

   * - Check
     - Level
     - Result
   * - routing
     - top, fix
     - PASS, 0 of 9140 signal nets open, 0 shorts, 0 violations
   * - antenna
     - top, fix
     - PASS, 0 nets break a rule
   * - drc
     - partition
     - PASS, 0 violations of 862 rules
   * - lvs
     - partition
     - PASS, 69,929 instances, 19,573 nets, 186 ports
   * - drc
     - top, fix
     - PASS, 0 violations of 862 rules, partition as a black box
   * - lvs
     - top, fix
     - PASS, 102,316 instances, 9,502 nets, 328 ports, partition as a black box
   * - structure
     - top, fix
     - PASS, no latch, loop, constant output, unread input or undriven net
   * - slack, electrical
     - top, fix
     - PASS, 42 and 19 items

Density was not checked by the DRC runs, as in the release run. Timing of the
fix equals that of the Release 1.1 run to the last digit printed:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Fix
   * - Setup slack, slow corner (ns)
     - 1.3655
     - 1.3655
   * - Hold slack, fast corner (ns)
     - 0.1502
     - 0.1502

Run times
---------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Wall time
   * - ``make metal-fix`` (route, DEF, netlist, GDS)
     - done
     - 13 s
   * - frozen, fix
     - PASS
     - 44 s
   * - frozen, bad case
     - FAIL, as it must
     - 39 s
   * - rtl, revision 1 RTL
     - PASS
     - 16 s
   * - rtl, released RTL
     - FAIL at ``u_regs.host_rdata[4]``, as it must
     - 38 s
   * - bench, revision 1 RTL
     - PASS
     - 2 min 17 s
   * - gatesim, revision 1
     - PASS
     - 3 min 44 s
   * - routing and antenna, top
     - PASS
     - 4 min 24 s, in the stopped run
   * - drc and lvs, partition
     - PASS
     - 14 min 55 s
   * - drc and lvs, top
     - PASS
     - 15 min 43 s
   * - structure
     - PASS
     - 8 s
   * - slack and electrical
     - PASS
     - 46 s

Whole sign-off
--------------

After the checks above, the fix had a whole sign-off on the clean-checkout
build of the Release 1.1 run (91a35f4), where ``make metal-fix
metal-fix-rtl`` at 815d396 made the same DEF (SHA-256 9aebb350...) without
rebuilding any flow stage. The partition's own sign-off there had passed DRC
and LVS on its GDS, so the top's decks took it as a black box. The first run
failed three checks::

    error run: power.workload is plusargs, or one of the bench's runs: test=workload,metal_revision=1, ...
    error run: runs/signoff.csv has no row for elnath_rcu_metal_fix: run once with --record, and commit it

The design file of the fixed revision names every bench run with its
revision, so power and IR found no run called ``test=workload``, and the
fix had no row in the sign-off record. The configuration now takes the
fixed revision's design file and workload run by default, and power alone
then passed (91.149 mW, as released). The second whole run, with
``--record``, passed in 23 minutes with 8 jobs::

    signoff run signoff/elnath_rcu_metal_fix.toml --record -j 8 --out build/metal_fix/signoff
    PASS  frozen       13 of 13 items passed, 144 s
    PASS  power        4 of 4 items passed, 641 s
    PASS  drc          3 of 3 items passed, 1077 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS elnath_rcu_metal_fix: 32 passed; not applicable: rebuilt, record

Its figures equal the released top's but for the wire length (1.19802e+06
against 1.19803e+06 um) and the netlist's cell count, which counts the fix's
routed netlist (8,838) in place of the synthesized one. The run added the
fix's rows to ``runs/signoff.csv``. The rows of ``rcu_channel`` and
``elnath_rcu`` are unchanged.

Not checked
-----------

The fix is signed off as a variant of the top. It is not a release: no
``--release`` run was made, and the partition under it is the released one.
equiv compares the layout only with the fix's own netlist, which the
configuration names as ``files.synth`` because a metal-only fix has no
synthesis, so the function rests on rtl, bench and gatesim. The frozen layer
list holds for revision 1 only: another revision routes other bits and may
reach Metal5, and its workload run has another name (``-D workload=...``).
