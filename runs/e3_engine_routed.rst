E3: engine through clock tree and detailed routing
==================================================

The engine of E2 was taken through the clock tree (clock wires estimated on M5, the SRAM clock pins hung on the register
tree after it was built, a skew bound), timing repair with the SDC sourced again, global and detailed routing, fill and
the GDS merge.

.. list-table::
   :header-rows: 1

   * - figure
     - result
   * - cells
     - 53,265 (LVT 19.5%, RVT 58.9%, SLVT 21.6%)
   * - area, utilization
     - 14,566 um2, 69%
   * - setup WNS at SS / FF
     - +2.7 ps / +73.5 ps
   * - hold WNS at SS / FF
     - +17.4 ps / +7.8 ps
   * - clock insertion at SS, registers
     - 208.3 to 230.0 ps, mean 215.3 ps, spread 21.7 ps
   * - clock insertion at SS, macros
     - 150.8 to 192.7 ps, mean 174.4 ps
   * - router violations, unrouted nets
     - 0, 0

Report lines::

    setup ss 2.67
    hold ss 17.36
    setup ff 73.46
    hold ff 7.75
    route_violations 0
    unrouted_nets 0
    clock clk ss registers 10714: insertion 208.3 to 230.0 ps, mean 215.3, spread 21.7

Insertion and spread are within the engine's budgets of 270 ps and 40 ps. The tightest setup path ends at a register fed
from the north pins. These figures come from the flow's own timing; the sign-off command's whole run of this layout is
recorded separately. The scan chains of this run were stitched as ten chains, before the count was raised to twelve, so
the scan shift check failed on it (chains of 1,071 and 1,072 flops).
