T13: the top's flow reading against sign-off, and the top on the recovered engine
================================================================================

Flow against sign-off
---------------------

Run T12 left the cause open why the flow read the predictor inputs' hold at FF 6 ps better than sign-off. The path of
``pred_in_data[0]`` was timed at FF alone, as sign-off times it, in three ways on release 1.0's routed top:

.. code-block:: text

                                          capture clock   reference clock   hold slack
   layout tool, its own extraction        281.7 ps        245.5 ps          +8.6 ps
   layout tool, sign-off's FF.spef        292.8 ps        250.1 ps          +1.4 ps
   sign-off (C2, timing/func/FF/hold.rpt) 292.7 ps        250.1 ps          +1.2 ps

With sign-off's parasitics the layout tool's timer agrees with sign-off, so the difference is in extraction, not in
delay calculation. Resistance agrees within 1%, via resistance included; setting the cut layers' resistance before
the layout tool's extraction changed nothing. Capacitance does not: over all 38,877 nets above 0.5 fF sign-off's
extraction reads 6.2% less in sum, but the long nets over the engines more, by 4 to 15% on the upper clock tree
(``clknet_3_2_0_clk`` 10.90 against 12.56 fF), and on the trunk, the ring reset and the scan ports. Options of the
layout tool's extractor (coupling reach, context depth, LEF resistance, an older extraction version, the aim's
cover of blocks) gave the same figures within 0.2 fF.

OpenROAD's extractor, run as sign-off runs it (DEF and LEFs read, the platform's via resistance put on the cut
layers, one process corner, the platform's rules), gave a SPEF equal to sign-off's ``parasitics/FF.spef`` in every
value (about 30 s). The top's final stage now extracts so (``flow/top/extract.tcl``) and its report reads that SPEF
at both corners, with the tables read as sign-off reads them (no 1% on late data, which the repairs keep). The
layout stays byte-identical to C2's:

.. code-block:: text

                      flow, own extraction   flow, sign-off extraction   sign-off (C2)
   setup SS           -2.0 ps                +8.3 ps                     +7.9 ps
   hold FF            +7.2 ps                +0.6 ps                     +1.2 ps

The pending row ``me_top_routed_slack`` goes. The ECO reads the base through this SPEF and writes its own the same
way. The repairs still extract inside the layout tool, so the predictor hold allowance (7 ps) and the aim into the
engines (15 ps) stay. The engine's own reading needs no change: its flow and sign-off readings agree within 0.03 ps
for hold at FF (run E6).

The top on the recovered engine
-------------------------------

Each variant ran the top from its floorplan or clock tree on run E6's engine (45,527 cells), 6 threads, about 7
minutes; slacks are the final report on the sign-off extraction, tree figures at SS.

.. list-table::
   :header-rows: 1

   * - top variant
     - cells
     - setup SS
     - hold FF
     - top registers
     - spread
   * - release 1.0 (C2), on the sign-off extraction
     - 68,107
     - +8.3
     - +0.6
     - 409 to 430 ps
     - 20.8
   * - no noise cures, HB cells in hold repair
     - 49,907
     - -13.3
     - -2.6
     - 452 to 487 ps
     - 35.4
   * - and the routed tree evened out by the layout tool
     - 49,917
     - -9.7
     - -9.2
     - 462 to 481 ps
     - 19.5
   * - cures up to the tree, none from global route, aim +15 ps
     - 51,252
     - -2.1
     - -20.3
     - 438 to 477 ps
     - 38.9
   * - the same, aim +5 ps
     - 51,568
     - -5.2
     - -10.9
     - 426 to 463 ps
     - 37.1
   * - the same without HB cells, aim +5 or 0 ps
     - 54,427
     - -7.5
     - -5.7
     - 421 to 456 ps
     - 34.9
   * - cures everywhere, as release 1.0, HB cells
     - 66,005
     - -4.7
     - -23.0
     - 429 to 475 ps
     - 46.0

Every variant misses only on the predictor inputs (``u_dispatch.pred_in_*``): the flow's hold at FF lists nothing
else, and the setup misses at SS are on the same registers or, in one variant, on ``u_merge.gen_column``. With
release 1.0's settings at the top the recovered engine alone takes the spread to 46 ps, so the engine's 30 ps deeper
tree, not the top's cures, sets it: the top aims its registers after the engine registers' middle, and its own tree
then runs 40 to 60 ps longer and spreads wider after routing. Flat timing of the second row read setup -1.7 ps
(``pred_ready``), hold -9.9 ps at SS (``pred_data[20]``, whose reference register is an engine register at 408.7 ps
and whose capture register is 12 stages down the top's tree at 512.6 ps) and a skew of 124.4 ps against 120 ps.

None of these layouts is kept. The recovery waits on a top tree held to its 20 ps budget around its aim, and on the
predictor inputs' window at that insertion; the design review of the plan (cases 23 to 33) gives the figures.
