X2: the ECO revision's output ports in flat timing, and its predictor hold
==========================================================================

Run C1 left the ECO revision with two misses: flat timing (own script) read ``fill_ready`` at -21.7 ps and
``result_data[41]`` at -19.2 ps, against +56.8 ps and +48 ps or more in the ECO's own sign-off, and sign-off read
hold at FF on ``pred_data[23]`` at -5.2 ps. Four ECO stages ran on the T11 base, each about three minutes
(``make eco-top``), judged by the flat check on the flow's parasitics and, for the last, by ``signoff run --only
slack,frozen``.

Why flat timing reads the output ports worse
--------------------------------------------

Read in one session with both corners (the ECO's own reading), ``fill_ready`` had +13.4 ps. Flat timing counts the
output budget from the mean arrival over all 94,035 registers, most of them in the engines, where the top's
reading counts it from the mean over the top's 8,251 registers. The register that flat timing picks at that mean
is an engine register at 371.1 ps; the top's is at 384.8 ps, 13.7 ps later. And the capture clock of the flat
reading runs through the engine trunk, so it shares no clock path with the top register that launches the output,
where the top's reading takes 24.1 ps of clock reconvergence pessimism back. Together these are 37.8 ps, near the
35.1 ps between +13.4 and -21.7 ps (the data paths read a little differently in the two sessions); for ``result_data[41]`` the difference was 26.4 ps (+7.2 against -19.2 ps).

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - change in ``eco/eco.tcl``
     - result
   * - 1
     - a second setup repair with the output budgets of the revised ports (``fill_ready``, ``result_*``) 40 ps
       tighter, then set back; no register copies
     - the revised ports pass in flat timing (``result_data[176]`` +7.1 ps), but the repair took the east reset's
       path to ``pred_ready`` to -8.1 ps there (``u_east_reset.second_stage`` to ``pred_ready``): flat FAIL
   * - 2
     - every output budget on ``clk`` (228 ports, read from the session's constraints by ``write_sdc``) 40 ps tighter
       in that repair
     - flat setup +6.9 ps, hold +16.7 ps: FLAT PASS; 324 cells resized in the repair
   * - 3
     - then one more hold repair with the predictor inputs' hold budgets 7 ps tighter (sign-off read their hold
       about 6 ps worse than the flow and their setup about 9 ps better in C1)
     - hold at ``pred_data[23]`` stayed at -6.5 ps against the allowance: the repair resized three cells and
       stopped against setup at SS, which the flow reads at +22.4 ps
   * - 4
     - the same with ``-allow_setup_violations``
     - one hold buffer and three resized cells; flow setup -1.77 ps on ``pred_in_data[23]``; sign-off ``--only
       slack,frozen``: setup +6.3 ps, hold +2.1 ps, frozen PASS

Attempt 4 is in commit ``2592964``. The base got the same predictor hold round in its routed repair (run T12), and
the ECO ran again on that base:

.. code-block:: text

   ECO on the T12 base, flow:   func setup ss +2.33  hold ss +21.46  setup ff +103.21  hold ff +5.25
   sign-off --only slack,frozen: PASS frozen; slack setup_slack_ns=0.007023 hold_slack_ns=0.001918
                                 (fails only on the pending row, which nothing fills any more)
   flat (flow parasitics):       setup WNS 4.4 ps, hold WNS 21.5 ps
   eco_disturbance: cells added 22, resized 407, moved 231: 618, 0.91% of the top's instances
   eco_disturbance: flops added 0; clock cells 432 in the base trees, changed 0; blocks 8, changed 0
   eqcheck: EQUIVALENT (exit 0), register by register, 8 boxes compared at their pins

The 40 ps allowance covers the two differences measured in C1 with 5 ps more. It rests on the present clock trees:
were the top's registers aimed elsewhere, the difference would change and the allowance with it. The whole sign-off
of this ECO and its flat timing on sign-off's parasitics are those of run C2.
