First placement of the compact outline
======================================

The compact partition puts the cells and SRAMs of Release 1.3 into a core of
2,730 sites by 231 rows (1,310.40 x 873.18 um). The SRAM column keeps its
place and size, so the whole shrink falls on the east region and on the
325.30 um of core height that the pin channels and margins share beside the
SRAMs. We started from channels of about 139 um and margins of about 15 um,
with the channels' partial blockage at 50% as at 1.3, and looked at the first
placement before routing anything.

The flow is that of commit 3c526ac (``make OUTLINE=compact place-rcu_channel``).
The congestion comes from a global route of the placed database with the
level's layer adjustments, in the flow's router (``make OUTLINE=compact
congestion-rcu_channel`` as of commit a606b66). The floorplan log gives the
split::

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
     - 33.8 / 37.7 / 20.4 / 11.1%
     - 41.7 / 43.7 / 27.4 / 11.5%
   * - Gcell edges over the adjusted capacity (tracks), all with free tracks
     - 1 (1)
     - 11 (12)
   * - Tightest area, of what detailed routing can fill
     - 100%, at (892.8, 676.8) um
     - 102%, at (1,080.0, 72.0) um, 0.1% of the die over 100%
   * - Global route wire length (um)
     - 1,516,121
     - 1,485,217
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
50% cap. The global route exceeds the reduced capacity that the layer
adjustments leave on 11 gcell edges, by one track each but one, all with free
tracks, so no edge is short of real tracks. The tightest spot lies in the east
region near the south edge, away from the channels, and the extra usage sits
in the east region too (Metal2 from 34% to 42%). The route stage's own
global route after the clock tree found 14 such edges against 42 in the
standard layout. So neither the channel split nor the blockage density needed
a change, and detailed routing was started from this floorplan. A first
look with the open router's global route on the placed DEF had also shown no
overflow (28.4% usage). Its first routed and repaired layout met timing with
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

No congestion heat map was drawn. The open router fills its map only in its
display, and an image written under a virtual display failed (``GUI-0078
Failed to write image``), so the placed picture above shows the cells alone
and the congestion is judged by the report by layer and its tightest area. Sign-off,
flat timing and the current and IR checks of the compact layouts are in
the closure and release records.
