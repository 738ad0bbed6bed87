Integration
===========

``me_top`` is handed over in two revisions. The base revision has the result port on the north edge. The ECO
revision moves it to the east edge and gives the fill inputs 52% of the period outside the block; everything else,
the engines included, is the base's. Both are hardened at the top level with the eight ``me_engine`` partitions
inside, and chip integration places either as one macro. The protocol of every port is in the interface document.

Each revision comes with either of two engines. The base engine carries the function of the interface reference.
The engine of the metal revision changes the base candidate's cost to its SAD alone and ignores predictor bits 47:32
(interface reference, section "Candidates and cost"); it differs from the base engine in metal and vias only, so a
chip that has taped out with the base can take it in its metal masks alone.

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

Revisions and their views
-------------------------

.. list-table::
   :header-rows: 1

   * - top, engine
     - function
     - views
   * - base top, base engine
     - base candidate pays its vector cost
     - ``build/me_top/handoff/``
   * - ECO top, base engine
     - base candidate pays its vector cost
     - ``build/me_top_eco/handoff/``
   * - base top, metal engine
     - base candidate costs its SAD alone
     - ``build/me_top_metal/handoff/``
   * - ECO top, metal engine
     - base candidate costs its SAD alone
     - ``build/me_top_eco_metal/handoff/``

The views with the metal engine keep their top's netlist, placed DEF, abstract, parasitics and constraints, which the
metal revision leaves as they are. Their stream merges the changed engine's, and their timing views are written again
with the changed engine's views, each corner in a session of its own. The changed engine's own views are in
``build/me_engine_metal/handoff/``. Its timing tables lie within 0.2 ps of the base engine's at every corner (run M1).
Both levels carry spare cells for later fixes (specification, section "Spare cells"), which switch nothing.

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
capturing registers share, as the flat timing check does, every port of release 1.1 met its budget with at least
18.6 ps to spare in the base revision and 18.2 ps in the ECO revision (run C3); the ECO reached that for its output
ports by repairing them with their budgets 60 ps tighter. Release 1.2's layouts, in work, do not. Counted so, the
base's ``pred_ready`` and eight ``result_data`` bits miss by up to 23.0 ps, and the ECO's ``pred_ready`` and 18
``result_data`` bits by up to 9.9 ps, where the block's own timing reads the base's ``pred_ready`` at +54.1 ps and
``result_data[9]`` at +62.8 ps; the base's predictor inputs, which miss by up to 22.9 ps in the block's own timing,
miss by 4.0 ps at most counted so (run C5).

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

Either clock may run slower than its period here, at any ratio to the other. ``ring_clk`` may stop while no ring request
is open, and the core keeps searching with its configuration. While ``clk`` is stopped, a request to node 5 stays open
until ``clk`` runs again, and later requests to node 5 are answered busy. When a request to node 5 may first be sent,
at power-up and after every ring reset, is stated in the interface reference, section "Resets".

``rst_n`` and ``ring_rst_n`` are active low, asserted asynchronously and released through two-flop synchronizers
inside. They are timed against ``clk`` and ``ring_clk`` by ``set_max_delay`` of one period with no hold check.
``rst_n`` must stay low across at least four rising edges of ``clk``, so ``clk`` must run while it is low. No port accepts
or offers a transfer while its logic is in reset.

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

Switching neighbours
--------------------

Sign-off times both levels by the libraries' tables on extracted wires, with no term for switching neighbours, and
release 1.1's repairs aim at that reading without the layout tool's cures for nets that neighbours throw
(specification, section Timing aim of repairs). This section times release 1.1's routed layouts of ``me_engine``
and ``me_top`` (run C3) with the layout tool's own term for switching neighbours, as an analysis. No limit of the
specification or of sign-off asks for that term, and nothing here changes a limit.

``make crosstalk`` made every figure of this section that names no other run. It extracts each level as sign-off
does, with OpenROAD's extractor and the couplings kept, and times every end in the functional mode at SS for setup
and at FF for hold, with the 5% derates of the constraints, in four readings. It writes
``build/me_engine/crosstalk.rpt`` and ``build/me_top/crosstalk.rpt`` in about a minute on four threads.

.. list-table::
   :header-rows: 1

   * - reading
     - what it times
   * - without the term
     - the libraries' tables on the extracted wires, as sign-off reads them
   * - with the term
     - the same with the layout tool's term, which delays late edges by each net's share of wire capacitance and by
       the neighbours whose timing windows meet them, and hastens early edges by that share, the input slew and the
       gate
   * - wire part
     - the term without the parts that the tool fits to its own sign-off, on the wires alone
   * - doubled couplings
     - the tables with every coupling capacitance doubled on late edges and left out on early ones

The reading without the term agrees with sign-off within 1.3 ps: +14.5 / +9.7 ps in the engine against sign-off's
+14.1 / +9.7 ps, and +2.3 / +1.5 ps at the top against +3.6 / +2.0 ps (setup at SS / hold at FF). The term is the
layout tool's model and reads well past the classic bound of doubled couplings, so its figures are a pessimistic
estimate and no measured margin.

Classes
~~~~~~~

A class takes every path whose start or end it names. The classes overlap, and an end that no class takes counts
as other logic. The engines appear at the top by their timing views, so the term acts there on the top's wires
alone, and the engine's own rows cover its inside.

.. list-table::
   :header-rows: 1

   * - level
     - class
     - paths
   * - ``me_top``
     - fill broadcast
     - into and out of the fill bus stages (``u_fill_bcast.bus``, ``u_fill_bcast.east_context``), and into the
       engines' ``fill_*`` pins
   * - ``me_top``
     - batches
     - into and out of the batch, predictor and release stages (``batch_column``, ``broadcast_column``) and the
       credit return stages (``gen_credit``), into the engines' ``batch_*``, ``pred_*`` and ``release_*`` pins, and
       from their ``credit_return`` pins
   * - ``me_top``
     - results
     - from the engines' ``ret_*`` pins, into and out of ``u_merge``, and to the result port
   * - ``me_top``
     - ring
     - into and out of the ring node (``u_ring_ctrl``, ``u_ring_reset``) and its ports
   * - ``me_top``
     - engine inputs, engine outputs
     - into any engine pin, and from any engine pin
   * - ``me_top``
     - resets
     - from ``rst_n`` and ``ring_rst_n``, and into asynchronous clears
   * - both
     - clock gates
     - into the enables of clock gates
   * - ``me_engine``
     - inputs, outputs
     - from the engine's input ports, and to its output ports

Results
~~~~~~~

Each row gives the worst end of the class with the term, the slack of that same end without the term, the worst
slack of the class without the term (which may be on another end), and the ends that fail with the term. Slacks are
in ps.

.. list-table:: Setup at SS
   :header-rows: 1

   * - level
     - class
     - worst end with the term
     - same end without
     - with the term
     - class without
     - failing with the term
   * - ``me_engine``
     - inputs
     - ``fill_data_q[53]``, D
     - +27.5
     - -13.1
     - +14.5
     - 12 of 372
   * - ``me_engine``
     - outputs
     - ``ret_data[81]``
     - +27.1
     - +16.9
     - +26.7
     - 0 of 175
   * - ``me_engine``
     - clock gates
     - ``u_window_align.g_window[0].u_read_gate``, ENA
     - +147.5
     - -105.3
     - +113.2
     - 17 of 81
   * - ``me_engine``
     - other logic
     - ``u_window_align.operand[7]``, D
     - +86.4
     - -183.5
     - +24.3
     - 417 of 21,721
   * - ``me_top``
     - fill broadcast
     - ``u_fill_bcast.bus[3][89]``, D
     - +72.3
     - -438.3
     - +71.9
     - 2,256 of 5,224
   * - ``me_top``
     - batches
     - ``broadcast_column[1][13]``, D
     - +153.6
     - -370.2
     - +55.7
     - 644 of 1,608
   * - ``me_top``
     - results
     - ``u_merge.gen_column[0].pair[152]``, D
     - +54.0
     - -338.0
     - +37.0
     - 2,841 of 6,070
   * - ``me_top``
     - ring
     - ``u_ring_ctrl.response_data[31]``, D
     - +511.1
     - +283.5
     - +506.9
     - 0 of 296
   * - ``me_top``
     - engine inputs
     - ``u_engine1/fill_data[113]``
     - +108.3
     - -346.7
     - +96.3
     - 1,934 of 2,880
   * - ``me_top``
     - engine outputs
     - ``u_merge.gen_column[0].pair[152]``, D
     - +54.0
     - -338.0
     - +37.0
     - 1,283 of 1,295
   * - ``me_top``
     - resets
     - ``u_west_reset.second_stage``, RESETN
     - +208.2
     - -388.2
     - +208.2
     - 3 of 8
   * - ``me_top``
     - clock gates
     - ``u_merge.gen_slot[0].u_slot_gate``, ENA
     - +84.5
     - -210.6
     - +84.5
     - 2 of 2
   * - ``me_top``
     - other logic
     - ``u_fill_bcast.fill_queue[2][61]``, D
     - +121.1
     - -144.4
     - +2.3
     - 1,264 of 6,969

.. list-table:: Hold at FF
   :header-rows: 1

   * - level
     - class
     - worst end with the term
     - same end without
     - with the term
     - class without
     - failing with the term
   * - ``me_engine``
     - inputs
     - ``u_cost_track.ret_data[139]``, SI (from ``scan_in[11]``)
     - +13.1
     - -22.6
     - +13.1
     - 7 of 372
   * - ``me_engine``
     - outputs
     - ``ret_slot``
     - +22.9
     - +13.9
     - +22.1
     - 0 of 175
   * - ``me_engine``
     - clock gates
     - ``u_window_align.g_window[0].u_read_gate``, ENA
     - +129.1
     - +63.0
     - +100.9
     - 0 of 81
   * - ``me_engine``
     - other logic
     - ``u_window0_bank0.u_macro/ce_in``
     - +37.9
     - -37.4
     - +9.7
     - 128 of 21,721
   * - ``me_top``
     - fill broadcast
     - ``u_fill_bcast.bus[2][24]``, SI
     - +9.4
     - +8.2
     - +9.4
     - 0 of 5,245
   * - ``me_top``
     - batches
     - ``broadcast_column[3][6]``, SI
     - +10.1
     - +9.7
     - +10.1
     - 0 of 1,607
   * - ``me_top``
     - results
     - ``u_merge.result_data[177]``, SI
     - +9.2
     - +3.3
     - +7.6
     - 0 of 6,048
   * - ``me_top``
     - ring
     - ``u_ring_ctrl.outgoing[25]``, D
     - +14.3
     - -8.3
     - +13.4
     - 28 of 292
   * - ``me_top``
     - engine inputs
     - ``u_engine7/batch_valid``
     - +29.9
     - +19.1
     - +29.9
     - 0 of 2,976
   * - ``me_top``
     - engine outputs
     - ``u_merge.gen_column[1].pair[75]``, D
     - +48.2
     - +7.1
     - +35.1
     - 0 of 1,399
   * - ``me_top``
     - resets
     - none, since the reset ports have no hold check
     -
     -
     -
     -
   * - ``me_top``
     - clock gates
     - ``u_merge.gen_slot[0].u_slot_gate``, ENA
     - +107.0
     - +78.8
     - +105.5
     - 0 of 2
   * - ``me_top``
     - other logic
     - ``u_dispatch.pred_in_data[26]``, D
     - +3.6
     - -17.6
     - +1.5
     - 58 of 6,996

With the term, setup fails in every class but the engine's outputs and the ring. The spine's buses at the top lose
392 to 524 ps on their worst ends and the engine's window alignment 270 ps. The ends that fail lie behind long,
weakly driven hops whose wires are mostly coupled. On the worst fill path, from ``u_fill_bcast.bus[2][89]`` to
``u_fill_bcast.bus[3][89]``, edges of 136 to 184 ps at SS run on nets of 17 to 38 fF, 70% of whose wire capacitance
is coupled, and the term lengthens three stages from 76, 128 and 156 ps to 259, 232 and 232 ps. Hold fails on the
predictor inputs (-17.6 ps), on the ring node's outgoing registers (-8.3 ps), on the engine's memory inputs
(-37.4 ps, where the term takes the last wire into ``ce_in`` from 31.8 ps to -10.1 ps) and on the engine's scan
input links (-22.6 ps). The spine's own hold keeps at least +3.3 ps.

The wire part alone reads setup -328.3 ps on the fill broadcast, -276.5 ps on the batches, -290.9 ps on the results
and -110.1 ps in the engine. Doubled couplings read the spine's buses -145.4 to -190.1 ps and the engine -95.4 ps.
Their hold figures (-39.0 to -80.7 ps at the top) come mostly from the clock trees, whose couplings they double too.

Clocks
~~~~~~

The term moves no clock arrival at either level. The clock nets' wires are 25.3% coupled at the top (604 of
2,385 fF over 435 nets) and 33.5% in the engine (1,116 of 3,330 fF over 761 nets). Doubled couplings, the bound of
what the clock nets' own neighbours could do to their delay, widen the spread of arrival at the clock pins of
registers and engines as follows (ps, earliest to latest, with the derates):

.. list-table::
   :header-rows: 1

   * - level, clock, corner
     - without and with the term
     - doubled couplings
   * - ``me_engine``, ``clk``, SS
     - 166.9 to 232.6 (65.6)
     - 152.5 to 247.8 (95.3)
   * - ``me_engine``, ``clk``, FF
     - 98.5 to 149.0 (50.5)
     - 91.7 to 158.2 (66.5)
   * - ``me_top``, ``clk``, SS
     - 226.0 to 484.9 (258.9)
     - 184.4 to 544.9 (360.5)
   * - ``me_top``, ``clk``, FF
     - 152.3 to 317.4 (165.0)
     - 120.2 to 359.0 (238.8)
   * - ``me_top``, ``ring_clk``, SS
     - 313.6 to 358.8 (45.2)
     - 250.8 to 421.9 (171.1)
   * - ``me_top``, ``ring_clk``, FF
     - 206.6 to 236.8 (30.2)
     - 163.2 to 281.8 (118.6)

The clock nets' noise is not analysed. The platform's libraries carry no noise data, and no timer on the
implementation machine reports noise.

Protection for the next release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four ways to protect the failing classes were measured. The first and the last read earlier layouts with
``make crosstalk``. The two trials ran on copies of release 1.1's routed top and were not kept.

.. list-table::
   :header-rows: 1

   * - protection
     - cost
     - with the term
   * - the layout tool's cures on every net, repairs at table timing (release 1.0's top, run C2, rebuilt)
     - 14,150 electrical repair cells against release 1.1's 1,646
     - Resets read +5.3 ps and clock gates +73.4 ps. The spine still fails setup (fill broadcast -287.7 ps, batches
       -178.8 ps, results -248.8 ps, engine inputs -164.9 ps), and the predictor inputs fail hold (-15.8 ps).
   * - twice the spacing on M4 to M7 for the 4,586 nets held to those layers, the top routed again from its
       placement (trial)
     - Each spaced wire takes two tracks. The router put 200 to 340 more wires on M2 at each inner spine cut, and
       the detailed route took 9.4 minutes against 5.8 without the rule.
     - Against the same route without the rule, the spine reads 3 to 36 ps better (fill broadcast -573.8 ps against
       -609.9 ps) and doubled couplings up to 74 ps better (results -177.6 ps against -251.2 ps). The coupled share
       of all wire capacitance is 55.7% against 56.4%.
   * - repairs aimed with the term, the cures on, one pass on the routed top with its clock network fixed and the
       changed nets routed again (trial)
     - 11,952 cells (4,295 by electrical repair, 7,657 by setup repair), so 64,178 at the top against 52,226. SLVT
       at the top rises from 20.4% to 40.3%, and the top's own cells draw 12.7% more power at the timer's default
       activity (117.5 against 104.3 mW).
     - The spine reads -59.0 to -94.5 ps, resets +140.0 ps and clock gates +75.3 ps. The predictor inputs then miss
       setup by 23.3 ps without the term, and hold by 9.3 ps with it.
   * - the engine repaired under the layout tool's default aim, which holds the term (release 1.0's engine, run C2,
       rebuilt)
     - 6,388 cells an engine (51,685 against 45,297 under the table aim, run E6), 4,769 of them hold buffers. The
       engine drew 75.01 mW in release 1.0 against 74.12 mW in release 1.1, with other changes.
     - Every class meets the term, with setup +9.9 ps (outputs) and hold +6.4 ps at worst.

The engine is protected by repairing it with the term, as release 1.0 did. That costs about 51,000 cells in the
block and, on the release comparison, about 7 mW.

At the top neither the cures nor wider spacing protect the spine's buses, because the term grows with the slow edges
of the long hops far more than with their distance from their neighbours. Repairs aimed with the term take the spine
from -338 to -438 ps to -59 to -95 ps in one pass, and they break the predictor port's setup at table timing, the
conflict that moved the top to table timing (run T6). Protecting the spine would take sharp edges on every hop,
such as a repeater plan of strong drivers at a fixed pitch along the spine, with spacing kept for the nets where
doubled couplings still fail. The trial's repair, which still left the spine short, took about 12,000 cells and,
scaled from the top's 26.74 mW on the bench workload, about 3.4 mW (an estimate), and a full plan would take at
least that. The block has 3,380 cells left under its goal of 420,000 and 0.34 mW under its 620 mW.

The hold that fails with the term needs 8 to 38 ps more on the predictor inputs, the ring node's outgoing registers,
the engine's memory inputs and its scan input links. Release 1.0's engine, repaired with the term, met it. At the top
every hold buffer at FF on the predictor inputs costs about 45 ps of their setup at SS (run T6).

Not analysed: noise, the shift mode, the typical corner and the ECO revision. The trials were not signed off.
