E1: first placement of the engine
=================================

The engine was synthesized with ``CANDIDATE_COLUMNS`` = 12, floorplanned at 62% starting utilization and placed with
scan flops swapped in and stitched.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - area
     - utilization
     - WNS / TNS at SS
   * - synthesis
     - 38,955 (10,001 registers)
     - 11,982 um2, 5,979 of it macros
     -
     - -90 ps (synthesis estimate)
   * - floorplan
     -
     - core 203.58 x 101.79 um, die 204.66 x 102.87 um
     - 62.0%
     -
   * - placement
     - 48,442
     - 13,766 um2
     - 66.4%
     - -118.0 / -5,823 ps on 166 endpoints

The plan's outline of about 190 by 95 um was recomputed from the synthesized area. Channels are 11.77 um where two bank
pin edges face each other and 6.01 um in front of the block buffer. SLVT was 12.2% of cells after synthesis and about 33%
after repair, so the placement script returns the cells with the most slack to LVT until the share is under 27%.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - slack
     - path
     - cause
   * - -118 ps
     - ``u_cost_track.pair_cost_q`` to ``ret_data``, 30 cells
     - the best-of-six compare is a running loop, so it builds a chain of five compares
   * - -80 ps
     - into ``u_cost_track.pair_cost_q``
     - vector cost and compare in one stage
   * - -54 ps
     - ``hold_quadrant_q``
     - quadrant sums into the hold register
   * - -48 ps
     - ``u_sad_array`` quadrant accumulation
     - adder depth
   * - about -50 ps (one run)
     - ``fill_data_q`` to the banks of both windows
     - one input register drives two banks over 100 um apart

Placement history: the first run on this RTL gave -215 ps. Correcting a scan-port budget, holding the read registers in
regions at the bank channels, the SLVT cap, a higher synthesis effort and stronger repair brought it to about -135 ps,
and holding the input registers in a band along the north edge to -118 ps. Holding the output registers there as well
gave -223 ps, so only the inputs are held.

A trial global route (not part of the flow) had no overflow and used 22.5% of the tracks. Its tightest spot is at the
pin edge of window 1 bank 0, at 121% of what detailed routing can fill, where the plan expected congestion to start.
Before the clock tree, an estimate of static drop at TT with an activity of 0.1 gave 1.77% on VDD against the engine's
0.8% share, concentrated at the clock gates, which drive their whole gated nets until the tree is built. This is to be
repeated after the clock tree.

Equivalence of the placed netlist with the RTL (scan held off) passed in about 30 s, and the early sign-off of the
placed DEF passed its lock, tap, exception, constraint and SDC checks.

Fix that followed: the compare becomes a tree, and the SAD and cost stages are restructured in the RTL (run E2).
