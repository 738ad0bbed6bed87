Runs
====

Each row is one run of the flow or the bench that decided something. Timing is at SS (0.63 V, 100 C) with the
specification's uncertainty and 5% derates; placed figures use ideal clocks. Area is standard-cell area without macros
unless marked. The record of each run, with the paths or report lines behind its figures, is in the file named in the
first column.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - E1 (``e1_engine_first_placement.rst``)
     - ``me_engine``
     - placement
     - -118.0
     - -5,823
     - +5.3
     - 0 (trial global route)
     - not routed
     - 48,442
     - 13,766 with macros
   * - T1 (``t1_top_first_placement.rst``)
     - ``me_top``
     - placement
     - -687.0
     - -939,699
     - +13.5
     - 0 after rip-up (14,834 in the first pass)
     - not routed
     - 52,915
     - 7,700 of top cells
   * - B1 (``b1_bench_first_rtl.rst``)
     - ``me_top`` RTL
     - testbench
     - 
     - 
     - 
     - 
     - 
     - 
     - 5 of 10 runs pass
   * - E2 (``e2_engine_timing_rtl.rst``)
     - ``me_engine``
     - placement
     - +22.6
     - 0
     - +5.3
     -
     - not routed
     - 43,330
     - 13,540 with macros
   * - E3 (``e3_engine_routed.rst``)
     - ``me_engine``
     - detailed route, GDS
     - +2.7
     - 0
     - +7.8 (FF)
     - 0
     - 0
     - 53,265
     - 14,566 with macros
   * - T2 (``t2_top_pipeline.rst``)
     - ``me_top``
     - placement
     - -172.1
     - -18,131
     -
     -
     - not routed
     - 42,845
     -
   * - B2 (``b2_bench_passes.rst``)
     - ``me_top`` RTL
     - testbench, coverage, mutants
     -
     -
     -
     -
     -
     -
     - 10 of 10 runs pass, 96.00
   * - T3 (``t3_clean_rebuild.rst``)
     - both
     - detailed route, GDS
     - engine +2.6, top -269.6
     - top -239,375
     - engine +7.0, top +5.1 (FF)
     - 0
     - 0
     - top 65,112
     - top 180,327 with engines
   * - T4 (``t4_top_signoff.rst``)
     - ``me_top``
     - whole sign-off
     - -50.2 (sign-off), -133.5 (flow)
     - -1,797 (sign-off), -47,216 (flow)
     - +1.4 (FF, flow)
     - 0 (37 edges over the adjusted capacity)
     - 0
     - 69,219
     - 180,802 with engines
   * - E4 (``e4_engine_signoff.rst``)
     - ``me_engine``
     - whole sign-off
     - +23.0 (sign-off)
     - 0
     - +13.2 (FF, sign-off)
     - 0
     - 0
     - 51,813
     - 8,347 cells, 21,404 die
   * - T5 (``t5_top_long_nets.rst``)
     - ``me_top``
     - detailed route, sign-off slack
     - -50.3 placed, -159.8 routed (flow), -86.3 (sign-off)
     - -122 placed, -133,404 routed (flow)
     - +4.0 (FF, flow), +5.5 (sign-off)
     - 0
     - 0
     - 67,100
     - 180,195 with engines
   * - T6 (``t6_top_table_aim.rst``)
     - ``me_top``
     - detailed route, sign-off slack
     - 0.0 placed, -19.2 routed (flow), -13.4 (sign-off)
     - 0 placed, -475 routed (flow), -164 (sign-off)
     - +0.9 (FF, flow), -0.8 (shift, FF, sign-off)
     - 0
     - 0
     - 67,374
     - 179,668 with engines
   * - T7 (``t7_top_whole_signoff.rst``)
     - ``me_top``
     - whole sign-off
     - 0.0 placed, -23.0 routed (flow), -15.4 (sign-off)
     - -238 routed (flow), -64 (sign-off)
     - +1.0 (FF, flow), -3.8 (FF, sign-off)
     - 0
     - 80,929 V6 spacing markers (sign-off DRC), 0 router violations
     - 67,737
     - 179,844 with engines
   * - T8 (``t8_top_last_misses.rst``)
     - ``me_top``
     - sign-off slack and electrical checks, whole sign-off stopped
     - 0.0 placed, 0.0 routed (flow), +6.5 (sign-off)
     - 0
     - +2.5 (FF, flow), +1.8 (sign-off)
     - 0
     - 0 router violations
     - 67,959
     - 179,805 with engines
   * - T9 (``t9_top_signoff.rst``)
     - ``me_top``
     - whole sign-off, GDS
     - +6.5 (sign-off)
     - 0
     - +1.8 (FF, sign-off)
     - 0
     - 0
     - 67,969
     - 179,805 with engines
   * - B3 (``b3_bench_survivors.rst``)
     - both levels' RTL
     - testbench, mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - mutants 29 of 30 at each level
   * - E5 (``e5_engine_memory_clock.rst``)
     - ``me_engine``
     - whole sign-off, GDS
     - +26.2 (sign-off)
     - 0
     - +10.3 (FF, sign-off)
     - 0
     - 0
     - 51,685
     - 14,447 with macros
   * - T10 (``t10_top_grid_and_clock.rst``)
     - ``me_top``
     - whole sign-off (top registers at the engines' middle); the trunk rule tried and dropped
     - +2.7 (sign-off)
     - 0
     - -1.3 (FF, sign-off)
     - 0
     - 0
     - 67,217
     - 179,586 with engines
   * - T11 (``t11_top_clock_aim.rst``)
     - ``me_top``
     - GDS, sign-off slack
     - +9.0 (sign-off)
     - 0
     - -5.0 (FF, sign-off, one endpoint)
     - 0
     - 0
     - 68,106
     - 179,637 with engines
   * - X1 (``x1_eco_revision.rst``)
     - ``me_top_eco``
     - ECO stage on the T11 base, GDS, disturbance and equivalence
     - +1.87 (flow)
     - 0
     - +0.32 (FF, flow)
     - 0
     - 0
     - 68,127
     - 345 cells disturbed, 0.51%
   * - C1 (``c1_clean_signoff.rst``)
     - all levels, both revisions
     - ``make signoff`` from a clean checkout
     - see the record
     - 
     - 
     - 0
     - 0
     - 51,685 and 68,106
     - layouts equal to E5 and T11
   * - X2 (``x2_eco_flat_and_hold.rst``)
     - ``me_top_eco``
     - ECO stage on the T11 base, four attempts; flat check, sign-off slack and frozen
     - +6.3 (sign-off)
     - 0
     - +2.1 (FF, sign-off)
     - 0
     - 0
     - 
     - flat setup -21.7 to +6.9 ps
   * - T12 (``t12_top_predictor_hold.rst``)
     - ``me_top``, ``me_top_eco``
     - GDS, sign-off slack; the ECO on it, flat check, disturbance and equivalence
     - +7.9 (sign-off); ECO +7.0
     - 0
     - +1.2 (FF, sign-off); ECO +1.9
     - 0
     - 0
     - 68,107; ECO 68,129
     - 618 cells disturbed, 0.91%
   * - C2 (``c2_release_signoff.rst``)
     - all levels, both revisions
     - ``make signoff`` from a clean checkout, then ``--release`` for each configuration
     - +7.9 (top), +7.0 (ECO), sign-off
     - 0
     - +1.2 (top), +1.9 (ECO), FF, sign-off
     - 0
     - 0
     - 51,685, 68,107 and 68,129
     - layouts equal to E5, T12 and the ECO on T12
   * - E6 (``e6_engine_recovery.rst``)
     - ``me_engine``
     - trial layouts to GDS for the cell recovery, sign-off slack on one; none kept
     - +14.1 (sign-off, table aim)
     - 0
     - +7.8 (FF, sign-off)
     - 0
     - 0
     - 44,982 to 51,116 (release 1.0: 51,685)
     - hold buffers 2,422 to 6,367 (release 1.0: 7,191)
   * - T13 (``t13_top_extraction_and_recovery.rst``)
     - ``me_top``
     - final reading on the sign-off extraction (kept); trial tops on E6's engine, none kept
     - +8.3 (flow, release 1.0 layout); trials -13.3 to -2.1
     - 0
     - +0.6 (FF, flow); trials -23.0 to -2.6
     - 0
     - 0
     - 68,107; trials 49,907 to 66,005
     - flat skew 124.4 ps on a trial
   * - X3 (``x3_eco_on_signoff_extraction.rst``)
     - ``me_top_eco``
     - ECO stage on the C2 base read through sign-off's extraction, whole sign-off, own checks
     - +7.4 (sign-off)
     - 0
     - +1.8 (FF, sign-off)
     - 0
     - 0
     - 68,131
     - 613 cells disturbed, 0.90%
   * - E7 (``e7_engine_tree_clusters.rst``)
     - ``me_engine``
     - trial layouts to GDS with wider clock clusters, sign-off slack, clocks and power on one; none kept
     - +14.1 (sign-off)
     - 0
     - +9.7 (FF, sign-off)
     - 0
     - 0
     - 45,548 (release 1.0: 51,685)
     - registers at 182.6 to 197.9 ps (SS); 74.12 mW
   * - T14 (``t14_top_recovery.rst``)
     - ``me_top``
     - trial tops on E7's engine to GDS, flat timing and sign-off power on one; none kept
     - +3.0 (flow, best trial); trials -65.7 to +8.2
     - 0 (best trial)
     - -0.4 (FF, flow, best trial); trials -11.4 to +7.1
     - 0
     - 0
     - 52,157 (best trial); trials 49,169 to 66,172
     - block 416,541 cells; flat skew 105.6 ps on a neighbouring trial; 26.58 mW at the top on a trial of 51,593 cells
   * - T15 (``t15_top_final_stage.rst``)
     - ``me_top``
     - the final stage of release 1.1 on E7's engine, to GDS; sign-off slack, electrical, clocks and power
     - +3.6 (sign-off); +2.3 (flow)
     - 0
     - +2.0 (FF, sign-off); +1.5 (FF, flow)
     - 0
     - 0
     - 52,236
     - block 416,620 cells; top alone 26.74 mW, block 619.7 mW
   * - X4 (``x4_eco_on_recovered_base.rst``)
     - ``me_top_eco``
     - the ECO on T15's base, to GDS; the predictor hold round removed, a last repair on sign-off's extraction
     - +2.9 (flow); first try -17.2
     - 0
     - +0.8 (FF, flow)
     - 0
     - 0
     - 52,236
     - 306 cells disturbed (110 resized, 196 moved), limit 2,089
   * - C3 (``c3_release_1_1_signoff.rst``)
     - every level, both revisions
     - ``make signoff`` of release 1.1 from a clean checkout, the ECO rebuilt for flat timing, release runs
     - +14.1 engine, +3.6 top, +5.1 ECO (sign-off)
     - 0
     - +9.7, +2.0, +1.7 (FF, sign-off)
     - 0
     - 0
     - 45,548 and 52,236
     - block 416,620 cells, 619.66 mW; flat skew 105.9 ps
   * - T16 (``t16_top_final_stage_rounds.rst``)
     - ``me_top``
     - C3's routed top through a final stage with a timed leaf balance, the test nets repaired and SLVT cells moved
       to LVT; sign-off timing, electrical and power, flat timing
     - +0.01 (sign-off); +0.4 (flow)
     - 0
     - +4.9 (FF, sign-off); +1.4 (FF, flow)
     - 0
     - 0
     - 52,930
     - spread 19.0 ps at SS (C3 24.9 ps); SLVT 1.4%; top alone 26.82 mW, block 619.74 mW; flat +2.8 ps, skew 103.8 ps
   * - E8 (``e8_engine_flavour_trial.rst``)
     - ``me_engine``, ``me_top``
     - trial: SLVT cells moved to LVT in the engine's final stage, sign-off slack, electrical and power; the top
       placed anew on the changed views; not kept
     - +14.1 (sign-off); top +3.4
     - 0
     - +9.7 (FF, sign-off); top +4.5
     - 0
     - 0
     - 45,548; top 50,753
     - engine 73.96 mW (E7 74.12); SLVT 3.8%; the new top misses flat timing by 27.9 ps, skew 121.8 ps
   * - X5 (``x5_eco_held_registers.rst``)
     - ``me_top_eco``
     - the ECO with every register held, the logic kept and hold repaired at missed ends alone, on C3's base and on
       T16's; sign-off timing and frozen
     - +3.7 on C3's base, +2.5 on T16's (sign-off)
     - 0
     - +1.6, +3.9 (FF, sign-off)
     - 0
     - 0
     - 52,930
     - 473 cells disturbed (280 resized, 194 moved), no register, limit 2,117
   * - S1 (``s1_spare_cells.rst``)
     - ``me_engine``
     - spare cells in the engine: tied-off clock gates, gates sized by the tree, the tree on the edge of a level, and
       the committed flow with clusters of 50 um; whole sign-off, recorded
     - +11.0 (sign-off)
     - 0
     - +8.8 (FF, sign-off)
     - 0
     - 0
     - 45,376 and 472 spares
     - 73.87 mW, spares 9.2 uW; insertion 0.194 ns
   * - M1 (``m1_metal_engine.rst``)
     - ``me_engine_metal``
     - the metal revision of S1's engine: 41 loads on 4 spare tie-highs, only the changed nets routed; check, proof and
       whole sign-off of the variant ``metal``, recorded
     - +11.0 (sign-off)
     - 0
     - +8.8 (FF, sign-off)
     - 0
     - 0
     - 45,376 and 472 spares, none changed
     - views within 0.21 ps of the base's; no boundary or clock wire moved
   * - T17 (``t17_top_spares_hold.rst``)
     - ``me_top``, ``me_top_eco``
     - the top of release 1.2 on S1's engine: spare cells, the hold repair mended, T16's final stage; whole sign-off;
       the pin revision rebuilt on it
     - -22.9 (SS, sign-off, predictor inputs)
     - -84.4 (14 ends)
     - +2.0 (FF, flow)
     - 0
     - 0
     - 44,787 and 531 spares
     - hold buffers 5,042 (11,545 in C3); pin revision 375 cells disturbed of 1,812
   * - C4 (``c4_release_1_2_clean_signoff.rst``)
     - every level, base, ECO and metal revisions
     - ``make signoff`` of release 1.2 in work from a clean checkout of ``6fac9e1``; the pending rows and metal-top
       freezes that it found wanting, run again with ``--only``
     - +11.0 engine, -22.9 top, -9.3 ECO (sign-off, predictor inputs)
     - -84.4 top, -96.3 ECO
     - +8.8, +1.9, +1.6 (FF, sign-off)
     - 0
     - 0
     - 45,848 and 45,318 (spares included)
     - 617.46 mW; ECO 411 cells disturbed by sign-off's count (375 by the project's) of 1,812
   * - C5 (``c5_flat_rows_clean_signoff.rst``)
     - every level, base, ECO and metal revisions
     - ``make signoff`` of release 1.2 in work from a clean checkout of ``cbc6789`` beside the locked files, with the
       flat check's pending rows; exit 0; ``make check-own-bad`` on its build
     - +11.0 engine, -22.9 top, -9.3 ECO (sign-off, predictor inputs); flat -23.0 top, -9.9 ECO (output ports)
     - -84.4 top, -96.3 ECO
     - +8.8, +1.9, +1.6 (FF, sign-off)
     - 0
     - 0
     - 45,848 and 45,318 (spares included)
     - layouts as in C4; every configuration PASS or OPEN, nothing failing under a row
