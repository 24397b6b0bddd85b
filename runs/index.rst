Runs
====

Each row is one run of the flow that decided something. Slack is setup at the
slow corner and hold at the fast corner, both from the flow's own timing after
the stage reached, with 5% OCV and the locked uncertainty. Area is standard-cell
area without fill, and cells are standard cells without fill and SRAMs.
Overflow and DRC are global-route overflow and the router's own violation count.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - :doc:`lanes_trial` N_LANES 6
     - c6b025e
     - ``rcu_channel``
     - placed
     - +1.058
     - 0
     - n/a
     - n/a
     - n/a
     - 15,230
     - 283,776
   * - :doc:`lanes_trial` N_LANES 7
     - c6b025e, 7 lanes
     - ``rcu_channel``
     - placed
     - +0.736
     - 0
     - n/a
     - n/a
     - n/a
     - 16,604
     - 300,720
   * - :doc:`lanes_trial` N_LANES 8
     - c6b025e, 8 lanes
     - ``rcu_channel``
     - placed
     - +0.983
     - 0
     - n/a
     - n/a
     - n/a
     - 18,066
     - 320,225
   * - :doc:`first_placement`
     - 199ad4b
     - ``rcu_channel``
     - placed
     - +0.798
     - 0
     - n/a
     - n/a
     - n/a
     - 16,518
     - 300,486
   * - :doc:`first_placement`
     - 199ad4b
     - ``elnath_rcu``
     - placed
     - +1.046
     - 0
     - n/a
     - n/a
     - n/a
     - 6,998
     - 125,257
   * - :doc:`first_signoff`, whole run 3
     - 95ab87d
     - ``rcu_channel``
     - signed off
     - +0.781
     - 0
     - +0.069
     - 0
     - 0
     - 18,144
     - 315,905
   * - :doc:`first_signoff`, flow's timing
     - 449a16d
     - ``elnath_rcu``
     - routed, GDS
     - +1.246
     - 0
     - +0.077
     - 0
     - 0
     - 8,616
     - 138,058
   * - :doc:`first_signoff`, flow's timing
     - 4b2c734
     - ``rcu_channel``
     - routed, GDS
     - +0.659
     - 0
     - +0.060
     - 0
     - 0
     - 18,009
     - 316,702

   * - :doc:`first_signoff`, whole run 4
     - ac69c48
     - ``rcu_channel``
     - signed off
     - +0.655
     - 0
     - +0.056
     - 0
     - 0
     - 18,009
     - 316,702

   * - :doc:`first_signoff`, run 2 without DRC
     - ac69c48
     - ``elnath_rcu``
     - all but DRC pass
     - +1.270
     - 0
     - +0.072
     - 0
     - n/a
     - 8,616
     - 138,058

   * - :doc:`second_signoff`, whole run
     - 71c00bc
     - ``rcu_channel``
     - signed off
     - +0.566
     - 0
     - +0.072
     - 0
     - 0
     - 18,119
     - 317,409

   * - :doc:`second_signoff`, whole run
     - 71c00bc
     - ``elnath_rcu``
     - all but DRC pass
     - +1.062
     - 0
     - +0.067
     - 0
     - 66 markers, 2 rules
     - 8,751
     - 139,714

   * - :doc:`second_signoff`, final whole run
     - c0dd1df
     - ``rcu_channel``
     - signed off
     - +0.566
     - 0
     - +0.072
     - 0
     - 0
     - 18,119
     - 317,409

   * - :doc:`second_signoff`, final whole run
     - c0dd1df
     - ``elnath_rcu``
     - signed off
     - +1.003
     - 0
     - +0.071
     - 0
     - 0
     - 8,749
     - 139,360
   * - :doc:`eco_stage` partition
     - 4a772f1
     - ``rcu_channel``
     - ECO
     - +0.627
     - 0
     - +0.150
     - n/a
     - 0
     - n/a
     - n/a
   * - :doc:`eco_stage` top
     - 4a772f1
     - ``elnath_rcu``
     - ECO
     - +0.694
     - 0
     - +0.159
     - n/a
     - 0
     - n/a
     - n/a
   * - :doc:`closure_signoff`, first whole run
     - 2539d5e
     - ``rcu_channel``
     - signed off
     - +0.566
     - 0
     - +0.108
     - 0
     - 0
     - 18,572
     - 321,314
   * - :doc:`closure_signoff`, first whole run
     - 2539d5e
     - ``elnath_rcu``
     - signed off, flat clock check failed
     - +0.802
     - 0
     - +0.131
     - 0
     - 0
     - 8,857
     - 141,391
   * - :doc:`closure_signoff`, second whole run
     - 0b6f8e3
     - ``rcu_channel``
     - signed off, released
     - +0.566
     - 0
     - +0.108
     - 0
     - 0
     - 18,572
     - 321,314
   * - :doc:`closure_signoff`, second whole run
     - 0b6f8e3
     - ``elnath_rcu``
     - signed off, released
     - +1.406
     - 0
     - +0.134
     - 0
     - 0
     - 8,938
     - 141,485
   * - :doc:`release_1_1`, whole run
     - 91a35f4 (c5736bf the same)
     - ``rcu_channel``
     - signed off, released
     - +0.587
     - 0
     - +0.117
     - 0
     - 0
     - 19,184
     - 324,612
   * - :doc:`release_1_1`, whole run
     - 91a35f4 (c5736bf the same)
     - ``elnath_rcu``
     - signed off, released
     - +1.366
     - 0
     - +0.150
     - 0
     - 0
     - 9,574
     - 150,374
   * - :doc:`metal_fix_trial`, metal revision 1
     - 91a35f4 layout, script 391852f
     - ``elnath_rcu``
     - metal-only fix, signed off
     - +1.366
     - 0
     - +0.150
     - n/a
     - 0
     - 9,574
     - 150,374
   * - :doc:`release_1_2`, whole run
     - 2468cf0
     - ``rcu_channel``
     - signed off, released
     - +0.587
     - 0
     - +0.117
     - 0
     - 0
     - 19,184
     - 324,612
   * - :doc:`release_1_2`, whole run
     - 2468cf0
     - ``elnath_rcu``, Release 1.1 rebuilt
     - signed off
     - +1.366
     - 0
     - +0.150
     - 0
     - 0
     - 9,574
     - 150,374
   * - :doc:`release_1_2`, whole run
     - 2468cf0
     - ``elnath_rcu``, metal fix
     - metal-only fix, signed off, released
     - +1.366
     - 0
     - +0.150
     - n/a
     - 0
     - 9,574
     - 150,374
   * - :doc:`release_1_3`, first run
     - cc7c233
     - ``rcu_channel``
     - signed off
     - +0.587
     - 0
     - +0.117
     - 0
     - 0
     - 19,184
     - 324,612
   * - :doc:`release_1_3`, first run
     - cc7c233
     - ``elnath_rcu``
     - signed off, flat clock check failed
     - +0.466
     - 0
     - +0.116
     - 0
     - 0
     - 9,721
     - 150,849
   * - :doc:`release_1_3`, second run
     - 78313cb
     - ``rcu_channel``
     - signed off
     - +0.587
     - 0
     - +0.117
     - 0
     - 0
     - 19,184
     - 324,612
   * - :doc:`release_1_3`, second run
     - 78313cb
     - ``elnath_rcu``
     - sign-off failed on a netlist name
     - +1.276
     - 0
     - +0.154
     - 0
     - 0
     - 9,675
     - 151,227
   * - :doc:`release_1_3`, third run
     - b117cd1
     - ``rcu_channel``
     - signed off, released
     - +0.587
     - 0
     - +0.117
     - 0
     - 0
     - 19,184
     - 324,612
   * - :doc:`release_1_3`, third run
     - b117cd1
     - ``elnath_rcu``
     - signed off, released
     - +1.263
     - 0
     - +0.141
     - 0
     - 0
     - 9,608
     - 150,042
   * - :doc:`compact_placement`
     - 3c526ac
     - ``rcu_channel_compact``
     - placed
     - +1.002
     - 0
     - n/a
     - 0
     - n/a
     - 16,771
     - 304,533
   * - :doc:`compact_closure`
     - 6915db6
     - ``rcu_channel_compact``
     - routed, ECO
     - +0.713
     - 0
     - +0.149
     - 0
     - 0
     - 18,993
     - 323,337
   * - :doc:`compact_closure`
     - 6915db6
     - ``elnath_rcu_compact``
     - routed, ECO
     - +1.286
     - 0
     - +0.126
     - 0
     - 0
     - 9,462
     - 149,418
   * - :doc:`release_1_4`, whole run
     - b4c004b
     - ``rcu_channel_compact``
     - signed off, released
     - +0.685
     - 0
     - +0.135
     - 0
     - 0
     - 18,993
     - 323,337
   * - :doc:`release_1_4`, whole run
     - b4c004b
     - ``elnath_rcu_compact``
     - signed off, released
     - +1.253
     - 0
     - +0.140
     - 0
     - 0
     - 9,462
     - 149,418
   * - :doc:`repairs`, flow
     - 9984596
     - ``rcu_channel`` (standard)
     - routed, ECO
     - +0.691
     - 0
     - +0.150
     - 0
     - 0
     - 19,541
     - 330,293
   * - :doc:`repairs`, flow
     - 9984596
     - ``elnath_rcu`` (standard)
     - routed, ECO
     - +0.868
     - 0
     - +0.108
     - 0
     - 0
     - 9,454
     - 146,819
   * - :doc:`repairs`, whole run
     - 9984596
     - ``rcu_channel_compact``
     - signed off
     - +0.689
     - 0
     - +0.083
     - 0
     - 0
     - 19,762
     - 331,707
   * - :doc:`repairs`, whole run
     - 9984596
     - ``elnath_rcu_compact``
     - signed off
     - +1.248
     - 0
     - +0.144
     - 0
     - 0
     - 9,494
     - 149,162
   * - :doc:`repairs`, whole run
     - 1d1a048
     - ``rcu_channel``
     - signed off
     - +0.401
     - 0
     - +0.093
     - 0
     - 0
     - 18,880
     - 324,173
   * - :doc:`repairs`, whole run
     - 1d1a048
     - ``elnath_rcu``
     - signed off
     - +0.684
     - 0
     - +0.140
     - 0
     - 0
     - 9,941
     - 151,386
   * - :doc:`repairs`, whole run
     - 1d1a048
     - ``rcu_channel_compact``
     - signed off
     - +0.408
     - 0
     - +0.105
     - 0
     - 0
     - 18,743
     - 324,152
   * - :doc:`repairs`, whole run
     - 1d1a048
     - ``elnath_rcu_compact``
     - signed off
     - +1.211
     - 0
     - +0.154
     - 0
     - 0
     - 9,632
     - 149,579
   * - :doc:`removal_checks`, whole run
     - 3f6a0b8
     - ``rcu_channel``
     - signed off
     - +0.401
     - 0
     - +0.134
     - 0
     - 0
     - 18,881
     - 324,190
   * - :doc:`removal_checks`, whole run
     - 3f6a0b8
     - ``elnath_rcu``
     - signed off
     - +1.209
     - 0
     - +0.137
     - 0
     - 0
     - 9,685
     - 149,713
   * - :doc:`removal_checks`, whole run
     - 3f6a0b8
     - ``rcu_channel_compact``
     - signed off
     - +0.408
     - 0
     - +0.137
     - 0
     - 0
     - 18,747
     - 324,182
   * - :doc:`removal_checks`, whole run
     - 3f6a0b8
     - ``elnath_rcu_compact``
     - signed off
     - +0.966
     - 0
     - +0.145
     - 0
     - 0
     - 9,365
     - 148,342

Rows marked "whole run", "first run", "second run" or "third run" carry the
sign-off command's figures, and so do the rows of the metal-only fix trial,
from its whole sign-off; the others the flow's own timing. The top's cells
include its antenna diodes (732 from the route stage in the third Release 1.3
run, 736 in Release 1.1).

Two records are not flow runs: :doc:`gate_proof`, the proof of the top's
local clock gates against the RTL before them, and
:doc:`density_release_1_0`, the kit's density deck on the Release 1.0 GDS.
