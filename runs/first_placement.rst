First placement of both levels
==============================

Commit 199ad4b, ``make place-rcu_channel``, the partition's abstract and timing
views, then ``make place-elnath_rcu``. Timing is the flow's own, at the slow
corner in the merged mode, with ideal clocks, 5% OCV and 0.22 ns of setup
uncertainty.

.. list-table::
   :header-rows: 1

   * - Level
     - Core (um)
     - Utilization
     - Cells
     - Scan flops
     - Clock gates
     - WNS (ns)
     - TNS (ns)
   * - ``rcu_channel``
     - 1,409.9 x 940.0 (die 1,422.2 x 956.3), sized from the synthesized cell area
     - 52.8% after routing
     - 16,518
     - 2,591
     - 430
     - +0.798
     - 0
   * - ``elnath_rcu``
     - die 3,734.9 x 1,988.3, spine 850.1, channels 30.2
     - (partitions and SRAMs included)
     - 6,998
     - 1,142
     - 6
     - +1.046
     - 0

The target of a placed WNS better than -0.36 ns holds at both levels with room
to spare, so no RTL path had to be cut. The worst partition path runs from the
pixel index bits of ``ts_data`` through the pixel filter into ``ts_ready``,
which starts 4.1 ns into the cycle by the partition's input budget::

    Startpoint: ts_data[27] (input port clocked by clk)
    Endpoint: u_history.ts_ready$_DFF_PN0_
                            4.100    4.100 v input external delay
                   ...      5.889   data arrival time
                           -0.363    6.687   library setup time
                                     0.798   slack (MET)

The next ones are the stage-1 hypothesis registers (+0.946 ns) and the SRAM
read registers at ``A_DOUT`` (+0.995 ns). At the top the worst path runs from
the point buffer SRAM's output into its read register (+1.046 ns).

Scan chains: four per partition of 647 to 648 flops, and four at the top of
285 to 286, stitched by location with no chain ending on a synchronizer's
first stage. The floorplan check passes at both levels.

.. image:: rcu_channel_placed.png

.. image:: elnath_rcu_placed.png

Not judged here: the clock tree (ideal clocks), hold, and the partition views
at the top, which come from the placed partition and are estimates.
