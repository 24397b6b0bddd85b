Closure of the compact outline
==============================

The compact layouts closed on their first routing, with no change to the
repair margins, the clock settings or the ECO stage of 1.3. This record
covers the routed layouts of the flow at commit 6915db6 (18 spare clusters
in the partition) and the checks run on them before the clean release run.
The layouts of that run, from commit b4c004b, are the same: its ECO stages
report the same slacks and its final DEFs have the same SHA-256 as the trial
build here.

Routing
-------

.. list-table:: Flow timing after the ECO stage (slow setup, fast hold, both modes)
   :header-rows: 1

   * - Level
     - Standard (1.3)
     - Compact
   * - ``rcu_channel``
     - +0.632 / +0.146 ns
     - +0.713 / +0.149 ns
   * - ``elnath_rcu``
     - +1.275 / +0.154 ns
     - +1.286 / +0.126 ns

The partition's global route after the clock tree exceeded the adjusted
capacity on 21 gcell edges (18 after repair), all with free tracks, and its
detailed route ended with no violation. The top's exceeded it on 797 edges,
against about 640 to 700 at 1.3, also all with free tracks: the spine is
10 um narrower and holds the same logic. Detailed routing of both levels
ended with no violation and no antenna fault.

Flat timing and the clock tree
------------------------------

Before the clean run we ran the flat timing and clock tree checks on the
flow's own extraction of these layouts (``make OUTLINE=compact
FLAT_SOURCE=flow check-clock-tree check-flat-timing`` in a build folder of
its own). Both passed. At the slow corner the insertion was 3.347 ns, the
register skew 0.325 ns and the SRAM window 0.553 ns (limit 0.70), with the
SRAMs' clock pins 0.521 to 0.736 ns ahead of the register mean. The top's
trunks are shorter than at 1.3, so the clock balance settings of 1.3 were
kept as they are.

A stopped sign-off
------------------

A first ``make signoff OUTLINE=compact`` in the working build folder was
stopped. While it ran, the spare script changed (commit 6915db6), and an own
check of the same run, which builds the final layouts it reads, rebuilt both
compact levels under the running sign-off. Its partition sign-off had
passed every check up to LVS on the earlier layout, but the run no longer
judged one layout, so it was discarded and its figures are not used. The
lesson for the flow: a build folder with a sign-off running in it must not
see a script change. The clean release run, from a fresh checkout, is the
compact outline's first whole sign-off.

Not checked here
----------------

The flat figures above rest on the flow's extraction; the release record
gives them from the sign-off command's netlists and parasitics. Power, IR and
current density were not run before the clean run.
