E2: engine placement after the timing changes in the RTL
========================================================

The compare of the cost stage became a tree of all pairs at once, the vector-cost differences moved ahead of the SADs,
each window got its own fill write register, and ``rst_n`` is registered at the pin (it arrives at 75% of the period and
reaches most flops). The latency share stayed at 8 cycles.

.. list-table::
   :header-rows: 1

   * - figure
     - E1
     - intermediate run
     - E2
   * - WNS / TNS at SS
     - -118.0 / -5,823 ps
     - -75.6 / -11,864 ps
     - 0 / 0 (worst +22.6 ps)
   * - cells (LVT / RVT / SLVT)
     - 48,442 (28.5 / 44.6 / 27.0%)
     -
     - 43,330 (26.6 / 56.5 / 16.8%)
   * - flops
     - 10,001
     -
     - 10,714
   * - area, utilization
     - 13,766 um2, 66.4%
     -
     - 13,540 um2, 64%, core 205.36 x 102.60 um

The intermediate run had every change except the registered reset and the precomputed base-token costs; its repair step
stopped on paths from ``rst_n``. Worst slack by endpoint group in E2: ``partial_q`` +22.6 ps, the ``ret_data`` output
ports +22.7 ps, ``tree_q`` +28.7 ps, ``pair_cost_q`` +28.7 ps, fill data into the banks +116.5 ps. The placed netlist was
proved equivalent to the RTL.

The margin rests on repair: synthesis builds to about 0 ps of its own estimate and the placer times 60 to 75 ps slower.
