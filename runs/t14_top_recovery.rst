T14: the top on the recovered engine
====================================

Run T13 left the top unclosed on run E6's engine, whose tree was 30 ps deeper. Run E7's engine (45,548 cells, its
registers at 183 to 198 ps at SS) takes that depth away, and each variant below but the first ran the top on it from
its clock tree or placement, six threads, about eight minutes. Cells are placed cells by ``scripts/cell_classes.tcl``,
or the final report's count (two fewer) where the script was not run; slacks are the final report on the sign-off
extraction (``flow/top/extract.tcl``); spread is that of the top's 8,251 registers at SS, routed.

.. list-table::
   :header-rows: 1

   * - top variant
     - cells
     - setup SS
     - hold FF
     - spread
     - worst ends
   * - release 1.0's engine (C2), no noise cures
     - 49,928
     - -1.7
     - -11.4
     - 33.1
     - ``u_merge.gen_column``, predictor inputs
   * - E7's engine, no cures, hold cells (HB) in every hold repair
     - 49,169
     - -65.7
     - -1.6
     - 42.7
     - ``u_merge.gen_column``: four HB cells of 62 to 110 ps on a spine path
   * - the same, routed tree evened out by the layout tool before the routed repairs
     - 49,219
     - -30.4
     - +4.6
     - 25.3
     - predictor inputs
   * - no HB cells, tree evened out
     - 50,688
     - -8.8
     - -10.7
     - 44.4
     - predictor inputs (the evening round was undone)
   * - and the aim into the engines 5 ps in place of 15 ps (no delay buffer ahead of the root)
     - 51,593
     - -3.6
     - +7.1
     - 26.9
     - predictor inputs (setup)
   * - and the top's hold margin 3 ps in place of 7 ps
     - 49,502
     - +3.0
     - -3.2
     - 36.7
     - predictor inputs (hold), ``u_merge.gen_column`` (setup)
   * - the same with a hold margin of 4 ps
     - 50,097
     - +8.2
     - -5.8
     - 38.4
     - predictor inputs (hold)
   * - margin 3 ps, predictor allowance 11 ps, then a last hold repair on sign-off's extraction
     - 49,620
     - -3.7
     - -4.7
     - 36.6
     - predictor inputs; the repair added 118 buffers and resized 158 cells
   * - margin 3 ps, allowance 11 ps, delay buffers ahead of early leaf nets in place of the tool's evening
       (90th percentile aim), last hold repair
     - 51,147
     - -2.6
     - +2.9
     - 55.5
     - predictor inputs; 616 delay buffers, 1,006 hold buffers in the last repair
   * - fifth row with delay buffers in place of the tool's evening, median aim
     - 51,589
     - -20.2
     - +6.8
     - 38.9
     - 8 delay buffers
   * - the same at the 70th percentile aim
     - 51,658
     - -2.8
     - -8.5
     - 47.4
     - 66 delay buffers
   * - fifth row, then after fill the leaf nets that come early on sign-off's extraction (60th percentile aim)
       get delay buffers, and setup, hold and setup again are repaired on that extraction
     - 52,058
     - -1.3
     - +6.6
     - 25.6
     - two predictor inputs (setup -1.3 and -0.9 ps); 79 delay buffers, 386 hold buffers, 248 cells resized
   * - the same at the median aim (kept as the trial flow)
     - 52,157
     - +3.0
     - -0.4
     - 24.9
     - two predictor inputs (hold -0.40 and -0.07 ps); 49 delay buffers
   * - the same at the 75th percentile aim
     - 52,020
     - -1.9
     - +6.5
     - 24.4
     - predictor inputs (setup); 90 delay buffers
   * - noise cures at the top as in release 1.0, E7's engine
     - 66,172
     - -2.3
     - +4.0
     - 26.1
     - predictor inputs (setup)

The hold cells (HB) serve the engine, whose hold ends ahead of the memories have setup to spare; at the top the hold
ends are the spine's setup-critical paths, and the HB cells' long delays broke them. The top keeps to the buffers.

Routed, the top's tree comes out later in the east than in the west on the sign-off extraction. On the fourth row the
top's registers west of x = 300 um were clocked at 429 to 433 ps, those east of x = 800 um at 460 to 462 ps; release
1.0's top had the same slope at half the size (414 against 427 ps). The layout tool's own extraction does not see
it: on the fifth row's routed top, timed at SS on its own extraction (``extract_parasitics -for_timing`` with the
platform's rules), the registers west of x = 100 um are clocked at 422.0 ps on average and those east of x = 900 um
at 422.6 ps, a spread of 16.7 ps; on the sign-off extraction the same registers read 436.0 and 444.0 ps, a spread of
26.9 ps.
That is the difference found in run T13, where the sign-off extraction gives the clock nets over the engines 4 to
15% more capacitance, and the branches to the east run over more of the engines. Every balancing inside the routed
repairs is therefore blind to it: the layout tool's evening of the routed tree takes the spread down only when its round
is kept (26.9 ps) and not when it is undone (36 to 44 ps), and it judges a skew that counts the engines' trees too;
delay buffers ahead of the leaf nets that come early by the layout tool's extraction made the spread worse on the
sign-off extraction (38.9 to 55.5 ps).

The predictor inputs stand in a window whose setup and hold share what the spread leaves: on the fifth row setup
-3.6 ps with hold +7.1 ps, on the sixth setup +11.8 ps on those paths with hold -3.2 ps. A hold buffer there costs
about twice its FF delay at SS, so the repairs step over the window from one side to the other. The round that repairs
their hold with an allowance on their own input budgets extracts inside the layout tool, which reads these paths
about 10 ps better at FF than the final report on sign-off's extraction: with 11 ps of allowance the round started
from -5.3 ps and the final report read -4.9 ps. With that allowance the round broke setup (-19.3 ps) and was undone;
with its setup margin at 0 it broke setup too (-4.8 ps) and was undone. A last hold repair on the final layout, read
through sign-off's extraction, with the router run again on what it changed, moved hold from -4.9 to -4.7 ps and
took setup to -3.7 ps.

Flat timing on the fifth row (``make check-flat-timing`` on the flow's netlists and parasitics): setup +1.9 ps,
hold +15.1 ps, skew 101.3 ps over 94,035 flops (insertion 382.7 to 484.0 ps). Sign-off's power of that top alone
(``--only power``) is 26.58 mW (clock 6.86, sequential 14.72, combinational 5.00, leakage 0.13 mW) against 27.57 mW
in release 1.0; with eight engines of 74.12 mW that gives 619.5 mW.

A balance on the sign-off extraction itself, after fill (the three rows before the last), took the slope down and the
worst end to -1.3 ps setup at the 60th percentile aim, -0.4 ps hold at the median aim and -1.9 ps setup at the 75th;
a further setup repair there changed nothing at the 60th, since the two ends have no cell left to trade without
breaking hold. Flat timing at the 60th percentile aim: setup +10.2 ps, hold +8.1 ps, skew
105.6 ps over 94,035 flops (insertion 382.7 to 488.3 ps); it was not run at the median aim. Power was not measured
on these rows; they hold 427 to 564 cells more than the fifth row.

None of these layouts is kept. The ECO revision was not run on any of them. The median-aim row's flow went into the
flow of release 1.1 with the changes of run T15, which closes it.
