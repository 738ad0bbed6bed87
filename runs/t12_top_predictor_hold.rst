T12: the top's predictor inputs get a hold round of their own
=============================================================

T11 left one predictor input, ``pred_data[23]``, 5.0 ps short of hold at FF in sign-off, where the flow read +0.8 ps
and its hold repair (margin 7 ps) had stopped against setup at SS. Comparing the two readings of that path at FF
(the flow's on its own extraction, sign-off's report ``timing/func/FF/hold.rpt`` of C1):

.. code-block:: text

                                  flow      sign-off
   reference register clock       244.2     250.1 ps   (each picks the register nearest its mean)
   data at u_dispatch.pred_in_data[23]/D   297.2     302.0 ps
   capture clock at its CLK       279.8     290.9 ps
   slack                          +1.2      -5.0 ps

Sign-off reads the capture clock 11 ps later, from 1 to 3 ps more on each of the upper tree's stages, and the
reference 6 ps later. The cause of the difference in delay calculation was not found; at SS sign-off reads the
same path's setup 9 ps better than the flow (+31.7 against +22.4 ps).

First it was checked whether the flow's reference register, which one session picks for both corners, stands far
from each corner's own mean: with the budgets moved to each corner's mean the flow read the path at +1.16 ps, a
move of only 0.4 ps, so that was not the cause, and the change was not kept.

The change (commit ``153ae92``, the top's routed repair hook): after the usual rounds, one more round repairs hold
with the predictor inputs' hold budgets 7 ps tighter, with ``-allow_setup_violations``, and then sets them back. The
stage reran from the clock tree (the hook is among its inputs); the clock tree came out byte-identical to T11's.

.. code-block:: text

   hold repair, predictor allowance:   WNS -6.306 ps at u_dispatch.pred_in_data[23] -> +0.513 ps; 1 buffer, 1 resized
   sign-off --only slack:              setup_slack_ns=0.007869 hold_slack_ns=0.001195
                                       (fails only on the pending row, which nothing fills any more)

This is the fifth attempt on the predictor hold (T10 twice, T11 twice before). The whole sign-off of this base is
that of run C2.
