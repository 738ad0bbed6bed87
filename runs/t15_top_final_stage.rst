T15: the top's final stage on sign-off's extraction
====================================================

The best trial of run T14 (the top on run E7's engine, its routed tree balanced on sign-off's extraction after fill at
the median aim, then setup and hold repaired there) missed hold by 0.4 ps at FF on two predictor inputs. That flow was
moved into the main flow with three changes, each from a measured cause, and rebuilt from synthesis with six threads
(engine about 2 minutes, top 23 minutes to the final report).

1. The last hold repair's margin went from 0.5 to 2 ps. Its new nets are timed on estimates until they are extracted
   again, and with 0.5 ps two predictor inputs read -0.40 and -0.07 ps once extracted.
2. Sign-off's electrical check failed on one pin with the first rebuild: ``load_slew27340/A`` at 0.3286 ns against
   0.32 ns at SS, in func and shift. The pin lies on a chain of eight buffers that the design repair put on the nets
   of the top's two tie cells, to the four reset synchronizers (12 loads tied high) and to 16 ``u_merge`` pair bits
   (tied low). The layout tool propagates the constants and times none of these nets (``report_checks -through`` finds
   no path), so nothing sized the ``BUFx2`` that drives 35.5 fF over 146 um. The final stage now removes the buffers
   behind each tie cell and gives every load a tie cell of its own (16 ``TIELOx1``, 12 ``TIEHIx1``).
3. The ECO's extra hold round on the predictor inputs was removed (run X4).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - T14, best trial
     - T15
   * - placed cells (``scripts/cell_classes.tcl``)
     - 52,157
     - 52,236
   * - final report, setup at SS; hold at FF
     - +3.0 ps; -0.4 ps
     - +2.3 ps; +1.5 ps
   * - sign-off (``--only slack,electrical,clocks,power``), setup; hold
     - not run
     - +3.6 ps; +2.0 ps, 4 of 4 checks passed
   * - top registers at SS, spread
     - 24.9 ps
     - 428.4 to 453.3 ps, 24.9 ps
   * - top power alone (sign-off)
     - not run (26.58 mW on a trial with 564 fewer cells)
     - 26.74 mW (clock 6.95, sequential 14.70, combinational 5.09, leakage 0.17)

The balance put 49 delay buffers ahead of leaf nets (target 440.3 ps at SS). The last repair resized 6,098 cells
(4,465 of them to another threshold voltage) and added 575 hold buffers, 573 of them in the second hold round at the
2 ps margin. Its final report's clock summary:

.. code-block:: text

   clock clk ss engine_pins 8: insertion 241.1 to 250.2 ps, skew 9.0, slew 28.9
   clock clk ss top_registers 8251: insertion 428.4 to 453.3 ps, mean 441.9, spread 24.9
   clock clk ss top_to_engine_registers: top mean +8.2 ps, top registers -5.3 to +19.6 ps from the engine registers' middle
   clock clk ff top_to_engine_registers: top mean +1.8 ps, top registers -12.0 to +11.4 ps from the engine registers' middle

Sign-off's partial run on this layout:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        39 of 39 items passed
   PASS  power        4 of 4 items passed
   PASS  clocks       16 of 16 items passed
   figures: power_mw=26.74 period_ns=0.714 setup_slack_ns=0.003634 hold_slack_ns=0.001961

The top's power in a partial run leaves the engines out; with eight engines of 74.115 mW (run E7) the block reads
619.66 mW, 0.34 mW under the target of 620 mW. The predictor inputs still set both ends of the top's timing (setup
``pred_in_data[46]``, hold ``pred_in_data[34]`` in the repair log). The top's hold buffers rose from 9,385 in release
1.0 to 11,545, 8,964 of them behind engine outputs; they were not taken further.
