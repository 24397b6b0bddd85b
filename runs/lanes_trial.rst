Lane count trial
================

The number of hypothesis lanes sets the channel's size. The plan asks for the
lane count that brings the placed partition, with scan flops and repair
buffers, nearest 17,000 cells. We synthesized and placed the partition at six,
seven and eight lanes from commit c6b025e, changing only ``N_LANES`` in
``rtl/rcu_pkg.sv`` in a copy of the tree, and ran ``make place-rcu_channel``
on each.

.. list-table::
   :header-rows: 1

   * - ``N_LANES``
     - Synthesized cells
     - Placed cells
     - Placed area (um2)
     - Placed WNS (ns)
   * - 6
     - 12,670
     - 15,230
     - 283,776
     - +1.058
   * - 7
     - 13,945
     - 16,604
     - 300,720
     - +0.736
   * - 8
     - 15,288
     - 18,066
     - 320,225
     - +0.983

Cells exclude the four SRAMs. Each lane adds about 1,300 synthesized and 1,400
placed cells, mostly in the hypothesis subtractors and the conflict queue,
which grows by two entries a lane.

Seven lanes are nearest 17,000 placed cells, so ``N_LANES`` is 7 from commit
3ffec01. The least emission spacing becomes 41 cycles, the worst photon wait
30 cycles and the frame tail 366 cycles. Synthesis then also got a small
weight on power (commit 50dd3d6), which gates the upper bits of the counters
and adds about 2% of cells: the partition now synthesizes to 13,986 cells and
places at 16,518.

Routing adds the clock tree and hold buffers. The first routed partition at
seven lanes has 18,022 cells, and the whole chip 80,891 (four partitions and
8,803 cells of the top's own, antenna cells included), against the statement
of work's figure of about 80,000.

Throughput stays above the required two updates per cycle: the testbench's
saturated phase measured 3.69 updates per cycle on the slowest channel at
seven lanes.
