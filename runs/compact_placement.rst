First placement of the compact outline
======================================

The compact partition puts the cells and SRAMs of Release 1.3 into a core of
2,730 sites by 231 rows (1,310.40 x 873.18 um). The SRAM column keeps its
place and size, so the whole shrink falls on the east region and on the
325.30 um of core height that the pin channels and margins share beside the
SRAMs. We started from channels of about 139 um and margins of about 15 um,
with the channels' partial blockage at 50% as at 1.3, and looked at the first
placement before routing anything.

The flow is that of commit 3c526ac (``make OUTLINE=compact place-rcu_channel``),
and the congestion comes from the open router's global route of the placed
DEF (``make OUTLINE=compact congestion-rcu_channel``), with the level's layer
adjustments. The floorplan log gives the split::

   compact outline: core 2730 sites by 231 rows, 1310.40 x 873.18 um
   SRAM column: margins 15.12, 14.23 and 18.01 um, pin channels 138.97 um

.. image:: rcu_channel_compact_placed.png
   :width: 100%

Results
-------

.. list-table::
   :header-rows: 1

   * - Placed partition
     - Standard (1.3 flow)
     - Compact
   * - Pin channels, margins (um)
     - 150.31 each; 0, 89.83, 2.89
     - 138.97 each; 15.12, 14.23, 18.01
   * - Utilization placed
     - 52.0%
     - 60.3%
   * - Cells in the pin channels
     - 23%
     - 26%
   * - Global route usage, Metal2 / Metal3 / Metal4 / Metal5
     - 43.5 / 41.1 / 15.7 / 11.8%
     - 54.4 / 47.7 / 21.7 / 12.8%
   * - Global route overflow
     - 0
     - 0
   * - Global route wire length (um)
     - 1,531,195
     - 1,499,126
   * - Setup WNS placed, ideal clocks (ns)
     - +0.891
     - +1.002
   * - Setup WNS after the clock tree (ns)
     - +0.599
     - +0.523
   * - Global route in the route stage, slow setup / fast hold before repair (ns)
     - +0.593 / +0.067
     - +0.668 / +0.051
   * - Gcell edges over the adjusted capacity in that global route (all with free tracks)
     - 42
     - 14
   * - Spare clusters, largest distance to a logic cell
     - 21, 164.5 um
     - 21, 147.6 um

The channels hold the bank pipelines at 26% cell density, well under their
50% cap, and the global route has no overflow on any layer. The extra usage
sits in the east region, where Metal2 rises to 54%, and the route stage's
own global route after the clock tree found fewer edges over its reduced
capacity than the standard layout does. So neither the channel split nor
the blockage density needed a change, and detailed routing was started from
this floorplan. Its first routed and repaired layout met timing with
+0.700 ns of setup at slow and +0.150 ns of hold at fast (flow timing, both
modes), against +0.632 and +0.146 ns for the standard partition.

The top was placed on the compact partition's abstract with an 840 um spine.
Its first floorplan came out one site too wide (spine 840.48 um): the site
count 3,485.76 / 0.48 = 7,262 rounded up to 7,263 in floating point. The
floorplan now takes off a small tolerance before rounding up, and the die is
3,526.08 x 1,852.20 um with 7,262 sites of core. A rebuild of the standard
outline after that change still gives the 1.3 DEFs.

The placed layout also showed three spare clusters standing together just
east of the SRAM column at x = 719.5 um. They were meant for the 14.23 um gap
between the SRAM pairs, which holds no whole row between the halos, so each
went to the nearest free span and they added nothing to the reach. The spare
script now leaves out a gap without a row. The partition then has 18
clusters, and the largest distance from a logic cell to a complete cluster is
148.1 um at placement (147.6 um with the three extra ones). The standard
partition, whose gaps all hold rows, is unchanged.

What failed first
-----------------

The first grid run stopped in the power grid stage. With Metal5 one row
tighter (26.46 um, seven rows), the grid builder placed each VSS strap half a
pitch above its VDD strap, 3.5 rows, which put it over a rail, and it then
could not join that rail's segments::

   [WARNING PDN-0178] Remaining channel (719.5200, 816.2600) - (1316.6400, 831.8200) on Metal1 for nets: VSS
   [ERROR PDN-0179] Unable to repair all channels.

A spacing of four rows, as at 1.3, is too wide for the tighter pitch
(``PDN-0175 Pitch 26.4600 is too small for Metal5, must be at least
30.2400``). The spacing is now a whole number of rows, half the pitch or
just under: three rows in the compact grid and four in the standard one,
which is what the standard grid had by default.

Not done here
-------------

The router's congestion heat map could not be drawn. It is filled only in
the router's display, and an image written under a virtual display failed
(``GUI-0078 Failed to write image``), so the placed picture above shows the
cells alone and the congestion is judged by the report by layer. Sign-off,
flat timing and the current and IR checks of the compact layouts are in
the closure and release records.
