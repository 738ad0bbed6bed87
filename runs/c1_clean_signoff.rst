C1: make signoff from a clean checkout
======================================

Commit ``a69e1bd`` was cloned into an empty folder with an empty build folder, and ``make signoff
SIGNOFF_FLAGS=--record`` ran there: every level of both revisions from RTL to GDS, the sign-off command on
``me_engine``, ``me_top`` and ``me_top_eco``, the ECO equivalence proof and the project's own checks. The engine's
and the top's routed DEFs came out byte for byte equal to those of E5 and T11 in the working tree. The clone had no
locked copy beside it, so the command's lock check had nothing to compare there; it passes in the working tree.

The run found a fault of the make rules: the top's flow reads only the engine's SS and FF views, so nothing built the
typical view, and the top's whole sign-off stopped on it at every check that loads the corners (``error run: corner
TT: there is no file build/me_engine/views/me_engine_tt.lib``). The rules now make both sign-off targets depend on
the engine's views of every corner (commit ``854d287``). In the clone the view was built with that rule, and the
top's and the ECO's whole sign-off runs were repeated there with ``--record``. They ran side by side, to finish within
the session, and the ECO's first repeat was killed when memory ran out; its last repeat ran with ``-j 2`` under a
watch that would stop it before the top's run.

.. code-block:: text

   SIGNOFF PASS me_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

   me_top, repeated:
   OPEN  slack        37 of 39 items passed
           fail hold/func/FF: -0.005034 ns (at least 0), pred_data[23] to u_dispatch.pred_in_data[23]$_DFF_P_/D;
                1 of 19696 endpoints miss [open: me_top:slack:hold/*/FF]   (the same in shift)
   PASS  ir           2 of 2 items passed   drop/VDD 1.4307 %, drop/VSS 1.5026 % (at most 1.9)
   PASS  drc          3 of 3 items passed   (541 of 2,704 windows; 749,287 markers in 18 rules that stock blocks break)
   PASS  power, lvs, routing, gatesim, equiv, rtl, clocks, electrical, mutants, coverage, levels, goals
   SIGNOFF OPEN me_top (not signed off): 27 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt,
   faults, record

.. list-table:: Figures of the top's report
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS
     - +9.0 ps
   * - hold slack, FF
     - -5.0 ps (one endpoint, listed)
   * - clock arrival at SS, skew at the top's registers, port skew, clock slew
     - 419.7 ps, 20.8 ps, 10.5 ps, 28.5 ps
   * - static drop, VDD / VSS
     - 1.43% / 1.50% (engine 0.30%, sum 1.80% of 2.5%)
   * - power
     - 627.6 mW
   * - cells
     - 30,138 synthesized, 68,106 placed; 339,343 synthesized with the eight engines
   * - wire
     - 978,441 um
   * - mutants killed, all and control; line and branch coverage
     - 96.7%, 85.0%; 99.7%, 99.2%

The project's own checks in the clone:

.. code-block:: text

   XSTATE PASS
   scan: 10714 of 10714 scan flops on 12 traced chains, the longest 893 (limit: under 1000)      SCAN PASS
   scan: 94078 of 94078 scan flops on 33 traced chains, the longest 2937 (limit: under 4000),
         8 flops without scan at this level                                                      SCAN PASS
   slvt: block: 114286 of 481586 cells SLVT, 23.73% (limit 28%)                                  SLVT PASS
   flat: setup WNS 6.0 ps, hold WNS 14.5 ps
   flat: all 94035 flops on clk: insertion delay 352.5 to 463.0 ps, skew 110.4 ps                 FLAT PASS
   flat: 93963 flipflops alone: insertion delay 366.7 to 463.0 ps, skew 96.3 ps
   flat: 72 memories alone: insertion delay 352.5 to 460.4 ps, skew 107.8 ps
   ECO: cells added, resized or moved 345, 0.51% of the top's instances; clock cells changed 0   ECO_DISTURBANCE PASS
   ECO: eqcheck Verdict: EQUIVALENT (exit 0), register by register, engines compared at their pins
   ECO: slvt: block: 114294 of 481607 cells SLVT, 23.73%                                         SLVT PASS
   ECO: scan: 94078 of 94078 scan flops on 33 traced chains, the longest 2937                   SCAN PASS

The flat check reads each level's netlist and parasitics as the sign-off command extracted them where that run has
written them, so it reads 110.4 ps of skew here against the 104.5 ps of T11 on the flow's parasitics. The IR-split
check failed at first in both revisions for want of the top's report, since the top's first run had stopped. Repeated
after the top's run, it passes for the base: ``ir: sum of 2 levels: 1.800% (limit 2.5%)``, ``IR PASS``.

The ECO revision's flat check (flow's parasitics, ``constraints/me_top_eco_func.sdc``) fails on setup, and is listed:

.. code-block:: text

   flat: setup WNS -21.7 ps, hold WNS 16.7 ps         u_west_reset.second_stage$_DFF_PP0_ to fill_ready
   flat: all 94035 flops on clk: insertion delay 345.1 to 449.5 ps, skew 104.4 ps
   FLAT FAIL

The ECO's first whole run in the clone was killed for memory after these lines, which it had already given:

.. code-block:: text

   OPEN  slack        37 of 39 items passed
           fail hold/func/FF: -0.005214 ns (at least 0), pred_data[23] to u_dispatch.pred_in_data[23]$_DFF_P_/D;
                1 of 19696 endpoints miss [open: the ECO revision keeps the base's predictor inputs ...]
   PASS  equiv, structure, crossings, electrical, parasitics, coverage, corners, bench, design, size, placement

The ECO's repeat with ``-j 2`` was still running when the session ended. What it had given by then (after 2,367 s):

.. code-block:: text

   PASS  frozen       3 of 3 items passed      (clock tree, logic and outline against the base's routed layout)
   OPEN  slack        37 of 39 items passed    hold/func/FF and hold/shift/FF: -0.005214 ns, pred_data[23] [open]
   PASS  ir           2 of 2 items passed
   PASS  size, structure, design, equiv, crossings, grid, lvs, placement, power, macros, rtl, electrical,
         parasitics, corners, bench, constrained, exceptions, clocks, sdc, coverage
   (not finished: gatesim, mutants, routing, drc, levels, goals, record)

So the ECO revision's verdict, and its rows of ``runs/signoff.csv``, are not in this record.
