ECO stage and closure margins
=============================

The sign-off run on c0dd1df passed at both levels with thin margins: hold
+0.072 ns in the partition and +0.071 ns at the top at the fast corner, flat
shift hold +0.021 ns on the register port's flops, and antenna ratios up to
199.9 against 200 by the stricter deck. Nets had been repaired to the
router's limit at global route, and the detailed routes grew some of them
back up to it.

Each level's flow now ends with an ECO stage (``flow/lib/eco.tcl``) on the
routed database. A first session extracts the routed database at the slow
and fast corners, since extraction in the ECO session itself would drop the
router's patches from the database that is saved. The second session
repairs slew, load and fanout, then hold to 0.12 ns at the fast corner in
func and in shift mode, keeps every untouched cell in place while the new
ones are legalized, routes the changed nets again, and repairs antennas on
the detailed routes to 20% under the limit. The margins and their reasons
are in the specification's ECO margins section.

From the ECO log of the partition and the top (commit 4a772f1)::

    [INFO RSZ-0032] Inserted 412 hold buffers.          (partition, func)
    [INFO RSZ-0032] Inserted 41 hold buffers.           (partition, shift)
    eco: 18053 cells kept in place, 891 nets to route again
    [INFO GRT-0012] Found 23 antenna violations.
    [INFO GRT-0302] Inserted 23 jumpers for 23 nets.
    [INFO RSZ-0032] Inserted 217 hold buffers.          (top, func)
    [INFO RSZ-0032] Inserted 286 hold buffers.          (top, shift)
    [INFO GRT-0302] Inserted 33 jumpers for 36 nets.
    [INFO GRT-0015] Inserted 3 diodes.

Figures before and after the stage. Sign-off figures come from
``signoff run --only slack,electrical`` on the layouts of 4a772f1, flat
figures from ``make check-flat-timing FLAT_SOURCE=flow`` on the same
layouts, and antenna ratios from the stricter deck run once with its
limits halved, so that every net over 100 is listed.

.. list-table::
   :header-rows: 1

   * - Figure
     - c0dd1df
     - 4a772f1, with the ECO stage
   * - partition hold, fast corner (sign-off)
     - +0.072 ns
     - +0.108 ns
   * - top hold, fast corner (sign-off)
     - +0.071 ns
     - +0.153 ns
   * - partition setup, slow corner (sign-off)
     - +0.566 ns
     - +0.566 ns
   * - top setup, slow corner (sign-off)
     - +1.003 ns
     - +0.720 ns
   * - flat hold, fast, func / shift
     - +0.073 / +0.021 ns (sign-off's parasitics)
     - +0.137 / +0.136 ns (flow's extraction)
   * - slew, capacitance, fanout (sign-off)
     - pass
     - pass
   * - highest antenna ratio, partition / top GDS
     - 199.9 / 196.5 (trial on an earlier layout)
     - 159.8 / 159.9
   * - stricter deck at 90% of the limits
     - not run
     - no marker at either level

Not run on these layouts: the whole sign-off at either level, the own checks
other than flat timing and antennas, and a clean-checkout ``make signoff``.
The flat figures after the stage come from the flow's own extraction, not
sign-off's parasitics, so they are not yet the signed figures.
