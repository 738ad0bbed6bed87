X3: the ECO revision on the base read through sign-off's extraction
===================================================================

The ECO script reads the base revision's routed top with its ``6_final.spef``, which the base's final stage now
extracts as sign-off does (run T13). The base layout is unchanged, but the ECO's repairs start from the new reading,
so its layout changed. It ran again (``make eco-top``, about 7 minutes with the GDS) and was signed off again
(``make signoff-eco SIGNOFF_FLAGS=--record``, 26 minutes), with the engine and base sign-off runs of C2 for its
levels check.

.. code-block:: text

   flow, final report (sign-off extraction):  setup SS +7.4 ps (func +5.1 ps), hold FF +1.1 ps, 0 router markers
   SIGNOFF PASS me_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   figures: setup_slack_ns=0.007368 hold_slack_ns=0.001769 power_mw=627.69 cells_disturbed=653

.. list-table::
   :header-rows: 1

   * - figure
     - C2
     - X3
   * - sign-off setup, hold
     - +7.0 ps, +1.9 ps
     - +7.4 ps, +1.8 ps
   * - cells added, resized, moved (own count)
     - 22, 407 (112 flops), 231: 618, 0.91%
     - 24, 405 (104 flops), 224: 613, 0.90%
   * - cells disturbed (sign-off's count)
     - 660
     - 653
   * - clock cells changed, flops added
     - 0 of 432, 0
     - 0 of 432, 0
   * - flat timing (own check, sign-off's parasitics)
     - setup +4.6 ps, hold +21.1 ps, skew 110.5 ps
     - setup +2.4 ps, hold +20.6 ps, skew 110.5 ps
   * - power at the typical corner
     - 627.7 mW
     - 627.7 mW

Equivalence with the base netlist was proved again (register by register, engines compared at their pins), and the
own checks passed: scan shift through all 33 chains, SLVT 23.74%, static drop 1.80% in sum. ``runs/signoff.csv``
holds the ECO's figures of this run; the engine's and the base's are C2's. The 40 ps flat allowance on output
budgets stays as measured in C1, since the base is the same layout; the flat setup margin fell from 4.6 to 2.4 ps.
The ``--release`` run of the ECO configuration was not repeated.

CI was rehearsed on commit ``5b6671a`` in a clean clone with an empty home folder and a bare environment: exit 0 in
19 minutes. The top rebuilt from nothing read the same +8.34 ps setup at SS and +0.56 ps hold at FF in its final
report, and both levels' netlists were proved equal to the RTL.
