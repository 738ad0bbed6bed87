E7: the recovered engine with a shallow tree
============================================

Run E6 recovered the engine's repair cells (table aim, no noise cures, hold cells in hold repair, memory clock
window) but its tree came out 30 ps deeper at SS, which moved the top's aim later and left the top unclosed (run
T13). The tree builder's log (its summary of the tree) on E6's engine against release 1.0's told where the depth came from:

.. code-block:: text

                          release 1.0 (C2)        E6 engine
   clock buffers          697                     837
   leaf buffers           645                     736
   path depth             5 - 6                   6 - 8
   latency                203.5 - 217.2 ps        238.2 - 250.1 ps
   wire                   23,154 um               23,446 um

The same wire in more and smaller clusters: under the table aim the registers are placed less densely, and 24
registers within 30 um filled fewer clusters, which took two more levels. Each variant below ran the engine from
its floorplan on six threads in about 70 s; cells are placed cells without taps and fill from
``scripts/cell_classes.tcl``, slacks the flow's final reading, register clock the routed reading at SS.

.. list-table::
   :header-rows: 1

   * - variant of E6's engine
     - cells
     - hold buffers
     - clock buffers
     - setup SS
     - hold FF
     - register clock SS
   * - E6 as kept (clusters of 24 within 30 um)
     - 45,527
     - 2,721
     - 846
     - +11.8
     - +7.8
     - 213.4 to 231.0 ps
   * - clusters of 24 within 40 um (kept)
     - 45,548
     - 2,723
     - 679
     - +12.3
     - +9.9
     - 182.6 to 197.9 ps
   * - clusters of 16 within 30 um
     - 46,815
     - 3,761
     - 852
     - +15.1
     - +7.9
     - 189.9 to 203.8 ps

With 40 um the tree is as shallow as release 1.0's (184 to 202 ps), with 18 fewer clock buffers, and every other
figure of E6 stays. E6's trial of 32 registers within 40 um had made the tree slower (241 ps at its start): the
larger count loads each leaf buffer more, where the wider span alone lets the same count find its clusters. The
kept engine's hold buffers: 1,741 on scan links, 812 ahead of the memories' inputs, and the rest behind gates and
ports; setup repair 3,395 cells.

Sign-off on the kept engine (``signoff run signoff/me_engine.toml --only power,slack,clocks``): slack and clocks
pass, setup +14.1 ps, hold +9.7 ps, power 74.12 mW against release 1.0's 75.01 mW (clock 4.32, sequential 7.07,
combinational 5.89, macros 56.83, leakage 1.23 mW; release 1.0: 4.13, 6.92, 7.13, 56.83, 1.31 mW). Placing the
registers for the default aim and repairing from the tree on under the table aim kept the deep tree (213 to 231 ps);
that variant was not followed further.

The memories stay clocked after the registers' middle (193 to 214 ps against 183 to 198 ps at SS), as design review
case 32 found on E6: the window keeps a memory off the high nets of the tree, but the buffer and wire behind it take
more than the 30 ps lead.
