T1: first placement of the top
==============================

The top was synthesized with the engines as black boxes and placed with views of the placed engine (E1).

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis
     - 35,172 cells including the eight engines, 7,409 registers
   * - floorplan
     - die 1026.00 x 256.50 um (4.0:1), hubs 88.99 um wide, spine 48.06 um, channels 10.31 um, 67% utilization including
       the engines
   * - placement
     - 52,915 standard cells, about 7,700 um2 of top cells, LVT 60.6%, RVT 39.4%, no SLVT
   * - placed timing at SS
     - WNS -687.0 ps, TNS -939,699 ps, 3,226 failing endpoints, hold +13.5 ps
   * - global route
     - 14,834 overflowing tracks in the first pass, none after rip-up and reroute; 1.319 m of wire

Spine use, as the share of the 1,751 M4 and M6 tracks that cross each cut: 94.8% at the west hub edge, 26.5%, 40.1% and
49.3% between the engine columns, and 74.7% at the east hub edge, against the plan's 56% at the busiest cut. Most of the
wires at the west edge are short nets where the upsampler and the fill logic meet the spine.

The failing paths are structural and are not placement problems:

.. list-table::
   :header-rows: 1

   * - slack
     - path
     - cause
   * - -687 ps
     - ``merge`` column register to the final merge
     - column 0's result crosses about 840 um and a four-way compare in one cycle; the plan's transport register is missing
   * - about -600 ps
     - ``dispatch`` to the west engines
     - batch, predictor and release signals cross the die in one cycle
   * - -659 ps
     - core reset synchronizer output
     - one synchronizer output used as data across the die and as the port gate at both ends
   * - about -250 ps (synthesis)
     - ``result_ready`` into the merge slots
     - a late input with a large fanout

Fix that followed: transport and spine stages in the merge and dispatcher, a reset distribution pipeline with a port
synchronizer at each end, and a skid register at the result port (run T2).
