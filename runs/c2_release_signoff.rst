C2: make signoff from a clean checkout, and the release runs
============================================================

Commit ``2592964`` (the design and flow of T12 and of the ECO of X2) was cloned into an empty folder with an empty
build folder, and ``make signoff SIGNOFF_FLAGS=--record`` ran there: every level of both revisions from RTL to GDS,
the sign-off command on ``me_engine``, ``me_top`` and ``me_top_eco``, the ECO equivalence proof and the project's own
checks. The engine's, the top's and the ECO's routed DEFs came out byte for byte equal to those of the working tree
(E5, T12, and the ECO on T12). The clone has no copy of the locked limits beside it, so the command's lock check had nothing to compare
there; ``signoff lock`` passes in the working tree (``LOCK PASS``, 0 of 3 locked files missing or changed).

A first try with ``SIGNOFF_FLAGS="--release --record"`` built every layout and then stopped at each whole run: the
command refuses both flags together (``CI and releases compare figures with the record; write it in a run of your
own``). The record run above came next, on the same build, and then one ``--release`` run of each configuration, one
at a time, each with its own ``--out`` (commands below). The record run took 80 minutes with the layouts already
built.

.. code-block:: text

   SIGNOFF PASS me_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS me_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS me_top_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

   me_top      slack: setup_slack_ns=0.007869 hold_slack_ns=0.001195
               ir:    drop/VDD 1.4307 % (at most 1.9), drop/VSS 1.5026 % (at most 1.9)
               drc:   ran 258 rules; 0 violations (749,287 markers in rules that stock blocks break)
   me_top_eco  slack: setup_slack_ns=0.007023 hold_slack_ns=0.001918
               frozen: 3 of 3 items passed (clock tree, logic and outline against the base's routed layout)
               ir:    drop/VDD 1.4307 %, drop/VSS 1.5026 %
               goals: 6 of 6 passed; cells_added 22, cells_resized 407, cells_moved 231, cells_disturbed 660

.. list-table:: Figures of the two top-level reports
   :header-rows: 1

   * - figure
     - ``me_top``
     - ``me_top_eco``
   * - setup slack, SS; hold slack, FF
     - +7.9 ps; +1.2 ps
     - +7.0 ps; +1.9 ps
   * - clock arrival at SS, skew at the top's registers, port skew, clock slew
     - 419.7 ps, 20.8 ps, 10.5 ps, 28.5 ps
     - 419.7 ps, 20.8 ps, 10.5 ps, 28.5 ps
   * - power, of it in the engines
     - 627.6 mW, 600.1 mW
     - 627.7 mW, 600.1 mW
   * - cells
     - 30,138 synthesized, 68,107 placed; 339,343 synthesized with the engines
     - 68,129 placed
   * - wire
     - 978,441 um
     - 985,624 um
   * - mutants killed, all and control; line and branch coverage
     - 96.7%, 85.0%; 99.7%, 99.2%
     - the same

The engine's figures are those of E5: setup +26.2 ps, hold +10.3 ps, drop 0.298%, 51,685 placed cells, 75.0 mW.

The project's own checks in the clone:

.. code-block:: text

   XSTATE PASS
   scan: 10714 of 10714 scan flops on 12 traced chains, the longest 893 (limit: under 1000)      SCAN PASS
   scan: 94078 of 94078 scan flops on 33 traced chains, the longest 2937 (limit: under 4000),
         8 flops without scan at this level                                                      SCAN PASS
   slvt: block: 114285 of 481587 cells SLVT, 23.73% (limit 28%)                                  SLVT PASS
   ir: me_engine 0.298%, me_top 1.503%, sum of 2 levels: 1.800% (limit 2.5%)                     IR PASS
   flat: setup WNS 6.0 ps, hold WNS 18.9 ps
   flat: all 94035 flops on clk: insertion delay 352.5 to 463.0 ps, skew 110.4 ps                 FLAT PASS
   flat: 93963 flipflops alone: insertion delay 366.7 to 463.0 ps, skew 96.3 ps
   flat: 72 memories alone: insertion delay 352.5 to 460.4 ps, skew 107.8 ps

   ECO: scan: 94078 of 94078 scan flops on 33 traced chains, the longest 2937                   SCAN PASS
   ECO: slvt: block: 114349 of 481609 cells SLVT, 23.74%                                         SLVT PASS
   ECO: flat: setup WNS 4.6 ps, hold WNS 21.1 ps
   ECO: flat: all 94035 flops on clk: insertion delay 352.5 to 463.0 ps, skew 110.5 ps            FLAT PASS
   ECO: eco_disturbance: cells added 22, resized 407, moved 231; 618 cells, 0.91% of 68,107
   ECO: eco_disturbance: flops added 0; clock cells 432 in the base trees, changed 0              ECO_DISTURBANCE PASS
   ECO: eqcheck Verdict: EQUIVALENT (exit 0), register by register, engines compared at their pins

The flat checks read each level's netlist and parasitics as the sign-off command extracted them. The ECO's IR-split
check first failed in the clone: ``build/signoff/me_top_eco/report.json is the report of me_top, not of
me_top_eco``. The check matched a report to its level by the design's top module, which the ECO revision shares
with the base, where it should match the configuration's name. Fixed in commit ``e8e9725``, it was run again in the
clone on the same reports: ``ir: me_engine: 0.298%``, ``ir: me_top_eco: 1.503%``, ``sum of 2 levels: 1.800%``,
``IR PASS``; handed the base's report as the ECO's, it fails as it must (``is the report of me_top, not of
me_top_eco``, exit 1). The disturbance check now also reports the flops that changed size or threshold voltage: 112,
which stay the same registers (commit ``261587d``, run in the working tree on the same layouts).

The sign-off command counts a cell that is both resized and moved twice (``cells_disturbed`` 660); the project's
check counts it once (618).

Release runs
------------

In the clone, after the record run, each configuration ran alone:

.. code-block:: text

   make signoff-engine SIGNOFF_FLAGS="--release --out build/signoff/me_engine.release"
   make signoff-top    SIGNOFF_FLAGS="--release --out build/signoff/me_top.release"
   make signoff-eco    SIGNOFF_FLAGS="--release --out build/signoff/me_top_eco.release"

Each passed, with the record check comparing its figures to those of the record run (``runs/signoff.csv``):

.. code-block:: text

   SIGNOFF PASS me_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
                (record 19 of 19 items passed; 14.6 minutes)
   SIGNOFF PASS me_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
                (record 20 of 20 items passed; drc 1,707 s; 28.6 minutes)
   SIGNOFF PASS me_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
                (frozen 3 of 3, goals 6 of 6, record 21 of 21 items passed; 35.1 minutes)

The lock check is not applicable in the clone, which has no copy of the locked limits beside it; in the working tree ``signoff lock``
passes. ``make handoff`` then built the hand-off views of the engine, the base and the ECO revision in the clone in
58 s from these layouts (the fast Liberty views carry fast clock-to-output times: ``result_data[0]`` rises 368 ps
after the clock at FF against 570 ps at SS in the ECO's views).

CI
--

``.ci/run`` ran on a clean clone of commit ``b5a4bbb`` with an empty ``HOME`` and a bare environment (``env -i``):
exit 0 in 30 minutes 45 seconds. Its slack check reads the flow's own report of the routed top, ``setup ss -2.01``,
which passes only because ``signoff/pending`` lists ``me_top_routed_slack`` (record T12); hold reads +21.46 ps at SS
and +7.18 ps at FF there. The later commits change only the README and this record.
