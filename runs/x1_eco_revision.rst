X1: the ECO revision on the T11 base
====================================

The ECO stage (``make eco-top``, ``eco/eco.tcl``) ran on the routed T11 top and its extracted wires. It holds the
432 cells and 434 nets of the clock network with ``set_dont_touch``, and works in two rounds:

.. code-block:: text

   eco: 432 clock cells and 434 clock nets held
   eco: 194 result pins on the east edge on M4, y 197.004 to 252.588 um at a pitch of 0.288 um, 194 port buffers moved
   eco: result registers at y 193.185 to 256.365 um

In the first round the result pins move and their port buffers follow. Cells that kept master and place are locked
while the rest are legalized, the nets whose pins moved lose their wires, and incremental global and detailed
routing follow. The second round repairs setup with a 6 ps margin on the extracted wires and hold only where it
fails, then routes, fills and extracts again. The stage takes about three minutes with the stream and both modes'
timing.

.. list-table:: Base against ECO, flow's reading on extracted wires (ps)
   :header-rows: 1

   * - figure
     - base, base constraints
     - ECO, ECO constraints
   * - setup, SS, ``func``
     - +0.83
     - +1.87
   * - hold, FF, ``func``
     - +0.76
     - +0.32
   * - setup, SS, ``shift``
     - 
     - +3,251.97
   * - router violations after fill
     - 0
     - 0

.. code-block:: text

   eco_disturbance: cells added 21, 0.03% (first hold59743, hold59744, hold59745)
   eco_disturbance: cells resized 130, 0.19% (first _46004_, _46402_, _48529_)
   eco_disturbance: cells moved 203, 0.30% (first _51513_, input16821, load_slew35758)
   eco_disturbance: cells removed 0, 0.00%
   eco_disturbance: cells added, resized or moved 345, 0.51% of the top's instances
   eco_disturbance: flops added 0
   eco_disturbance: clock cells 432 in the base trees, changed 0
   eco_disturbance: blocks 8, changed 0
   ECO_DISTURBANCE PASS

The limit is 4% of the base's 68,106 instances, 2,724 cells. The check fails, as it must, on a copy of the ECO layout
with ``clk_trunk_centre_west`` resized (``make check-eco-disturbance-bad``). On the first base (the T9 rebuild) the
same stage changed 561 cells, and the equivalence proof of the ECO netlist against the base's passed register by
register with the engines compared at their pins. Read with the ECO constraints before the stage, the base missed
setup on 148 fill input registers by up to 35.2 ps, because of the hold buffers on the fill inputs. The
specification had said that the base already meets 52% there, and was corrected.

The ECO revision's whole sign-off and its own checks are those of run C1.
