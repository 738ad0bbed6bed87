Integration
===========

``me_top`` is handed over in two revisions. The base revision has the result port on the north edge. The ECO
revision moves it to the east edge and gives the fill inputs 52% of the period outside the block; everything else,
the engines included, is the base's. Both are hardened at the top level with the eight ``me_engine`` partitions
inside, and chip integration places either as one macro. The protocol of every port is in the interface document.

Views
-----

``make handoff`` writes the views of each level from the routed databases that ``make`` rebuilds. None of them is
committed.

.. list-table::
   :header-rows: 1

   * - view
     - base revision (``build/me_top/handoff/``)
     - ECO revision (``build/me_top_eco/handoff/``)
   * - layout
     - ``me_top.gds`` (engines and their memories' abstracts merged)
     - ``me_top_eco.gds``
   * - abstract
     - ``me_top.lef``
     - ``me_top_eco.lef``
   * - timing, per corner
     - ``me_top_ss.lib``, ``me_top_tt.lib``, ``me_top_ff.lib``
     - ``me_top_eco_ss.lib``, ``me_top_eco_tt.lib``, ``me_top_eco_ff.lib``
   * - netlist, placed DEF, parasitics
     - ``me_top.v``, ``me_top.def``, ``me_top.spef``
     - ``me_top_eco.v``, ``me_top_eco.def``, ``me_top_eco.spef``
   * - constraints
     - ``me_top_func.sdc``, ``me_top_shift.sdc``, ``me_top_ports.sdc``
     - ``me_top_eco_func.sdc``, ``me_top_eco_shift.sdc``, ``me_top_eco_ports.sdc``

The parasitics and the timing views of both revisions come from OpenROAD's extractor run as the sign-off command
runs it, so ``me_top.spef`` equals the SPEF that sign-off times. The engine's own views (``build/me_engine/handoff/``)
are for the top's flow and are not needed at the chip level.
Each Liberty view is written in a session that loads its corner alone, from constraints without the port drivers, so
that no arc carries the driving cell's delay and the fast view carries fast clock-to-output times. The views hold
the paths between the ports and the top's registers. Paths inside the engines are signed off at the engine level.

The fakeram macros have a typical timing view only. Every path that touches a memory is timed with that view and a
10% derate at every corner, so the engines' slack on those paths, the block's power and its static drop are
estimates.

Die and pins
------------

The die is 1038.960 x 259.740 um, with the core from (2.160, 2.160). Signal pins are on M4 on the west and east
edges and on M5 on the north and south edges. The routing stays on M1 to M7, and M8 and M9 carry only the supplies.

.. list-table::
   :header-rows: 1

   * - ports
     - base revision
     - ECO revision
   * - ``fill_*``, ``base_*``
     - west edge, M4, y 2.220 to 257.484 um (fill 31.500 to 150.732 um)
     - same
   * - ``pred_*``
     - north edge, M5, x 947.820 to 1036.716 um
     - same
   * - ``result_*``
     - north edge, M5, x 951.372 to 971.916 um
     - east edge, M4, y 207.948 to 254.268 um at 0.240 um
   * - ``ring_in_*``, ``ring_out_*``
     - south edge, M5, x 80.460 to 90.252 um
     - same
   * - ``clk``, ``ring_clk``, resets, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - south edge, M5, x 514.092 to 524.364 um (``clk`` at 517.548 um)
     - same

Port budgets count from the mean clock arrival at the block's registers, as the share of the period that is used
outside the block.

.. list-table::
   :header-rows: 1

   * - ports
     - base revision
     - ECO revision
   * - ``fill_*`` inputs, ``fill_ready``
     - 45%
     - 52%
   * - ``base_*`` inputs, ``base_ready``
     - 40%
     - 40%
   * - ``pred_*`` inputs, ``pred_ready``
     - 65%
     - 65%
   * - ``result_*`` outputs, ``result_ready``
     - 45%
     - 50%
   * - ``ring_in_*``, ``ring_out_*``
     - 50% of the ring period
     - same
   * - ``scan_*`` in shift
     - 50% of the 10 ns shift period
     - same

The block's own timing counts these budgets from the mean arrival at the top's registers. Counted instead from the
mean over every register of the block, engines included, with no credit for clock paths that the launching and
capturing registers share, as the flat timing check does, every port meets its budget with at least 18.6 ps to spare
in the base revision (run C3) and 18.2 ps in the ECO revision (run C3). The ECO reached that for its
output ports by repairing them with their budgets 60 ps tighter.

Every input is timed with a ``BUFx4`` driver and every output with a 5 fF load.

Clocks and resets
-----------------

``clk`` (714 ps) clocks every engine and the top's registers. ``ring_clk`` (20 ns, asynchronous) clocks the register
ring node in the west hub. Both trees are built inside the block from the south-edge pins. Measured on the routed
base revision at SS with the 5% derates (flat timing check over both levels on the sign-off command's parasitics,
run C3; the ECO revision reads the same insertion delay and skew):

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - insertion delay of ``clk``, every sink
     - 381.9 to 487.8 ps
     - 650 ps
   * - skew of ``clk``, every flip-flop and memory clock pin
     - 105.9 ps (103.4 ps over the flip-flops alone)
     - 120 ps

``rst_n`` and ``ring_rst_n`` are active low, asserted asynchronously and released through two-flop synchronizers
inside. They are timed against ``clk`` and ``ring_clk`` by ``set_max_delay`` of one period with no hold check. No
port accepts or offers a transfer while its logic is in reset.

Test
----

``test_mode`` holds every internal reset inactive and ``scan_en`` selects shift. Chains 0 to 31 are on ``clk``,
chain 32 on ``ring_clk``, and each top chain holds at most three engine chains and one top segment, up to 2,937 flops.
The chains invert between flops (``SDFHx*`` have only ``QN``), which the project's scan check follows. The eight
flops of the four reset synchronizers clear asynchronously and are on no chain. Shift is timed at 10 ns.

Power
-----

The block has one supply pair, VDD at 0.7 V and VSS. The supply pins are the M9 straps, 2.0 um wide every 6 um for
each rail, under a bump array of each rail every 40 um in both directions, VSS offset by 20 um from VDD. Sign-off
feeds each bump at its rail's M9 straps under the 16 um pad.

.. list-table::
   :header-rows: 1

   * - figure
     - base revision
     - limit
   * - power on the bench workload, typical corner
     - 619.7 mW, of which 592.9 mW in the engines (74.1 mW each) (run C3)
     -
   * - static drop in ``me_engine``
     - 0.34% (run C3)
     - 0.6%
   * - static drop in ``me_top``, VDD / VSS
     - 1.41% / 1.48% (run C3)
     - 1.9%

The levels' drops add, so the block's worst drop is under 1.83% of the supply against the 2.5% that the chip
plans for it. The memory power in these figures comes from the memories' typical view and is an estimate.

Differences between the revisions
---------------------------------

The ECO revision differs from the base in the result pins (edge, layer and order above), in the port buffers of
those pins, which moved next to them, and in 307 of the top's cells, 0.59% of its 52,236 instances against a limit of 4% (run C3): 113 cells resized, 14 of them flops that changed size or threshold voltage, and 196 cells moved, 2 of them also resized. No flop was added and no clock cell changed, the engines
are the same layouts, and the two netlists are proved equivalent. The ECO's own sign-off
configuration, limits and figures are in ``signoff/me_top_eco.toml`` and the run table.
