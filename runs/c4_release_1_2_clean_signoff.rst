C4: release 1.2 in work, make signoff from a clean checkout
===========================================================

Commit ``6fac9e1`` was cloned into an empty folder with an empty build folder, and ``make signoff`` (without
``--record``) ran there in 263 minutes: every level of the base, ECO and metal revisions from RTL to GDS, the sign-off
command on each configuration, the ECO's equivalence proof and disturbance check, the metal revision's check and proof,
and the project's own checks. Each stage ran at the thread counts that the Makefile pins (layout six threads).

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS me_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL me_top (not signed off): 26 passed; failed: levels; open: slack, record; not applicable: lock, frozen,
                antenna, rebuilt, faults
     fail pending/*: nothing fails under the pending row me_top:levels: remove the row
   SIGNOFF FAIL me_top_eco (not signed off): 28 passed; failed: slack, record; not applicable: lock, antenna, rebuilt,
                faults
     fail setup/func/SS: -0.009344 ns (at least 0), pred_data[11] to u_dispatch.pred_in_data[11]$_DFF_P_/D;
          23 of 19633 endpoints miss, by 0.0963 ns in all
     fail cell_area_um2: 6733.8, recorded as 7128.2 (within 143)
     fail cells_disturbed: 411, recorded as 309 (within 6.18)
     fail setup_slack_ns: -0.009344, recorded as 0.005133 (within 0.0143)
     fail synth_cells: 37690, recorded as 29476 (within 590)
     fail wire_length_um: 9.4502e+05, recorded as 9.8576e+05 (within 1.97e+04)
   SIGNOFF PASS me_engine_metal: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF FAIL me_top_metal (not signed off): 26 passed; failed: frozen, levels; open: slack, record; not
                applicable: lock, antenna, rebuilt, faults
     error run: frozen.start is the final layout itself
     fail pending/*: nothing fails under the pending row me_top:levels: remove the row
     (slack as me_top's, open; record: runs/signoff.csv has no row for me_top_metal, open under me_top:record)
   SIGNOFF FAIL me_top_eco_metal (not signed off): 26 passed; failed: frozen, slack, goals, record; not applicable:
                lock, antenna, rebuilt, faults
     error run: frozen.start is the final layout itself
     fail setup/func/SS: -0.009344 ns (at least 0), as me_top_eco's
     error cells_added, cells_resized, cells_moved, cells_disturbed: this run measured no figure (no freeze)
     error run: runs/signoff.csv has no row for me_top_eco_metal

The lock check found no locked copy to compare beside the clone (N/A), so this run did not judge it.

What the run showed about the pending list
------------------------------------------

- ``me_top``: the engine's own run in the same make judged the stream that the top's GDS holds, so the levels check
  passed, and the pending row ``me_top:levels`` (kept for a stream that no run had judged) matched nothing; the
  sign-off command fails such a row. Its slack (-22.9 ps at SS on 14 predictor input registers, as in run T17) and
  record (release 1.1's figures) stood open under their rows.
- ``me_top_eco``: its slack and record failed with no row to list them.
- ``me_top_metal`` and ``me_top_eco_metal``, both tops with the metal revision's engine: their variants froze the
  configuration's own layout against itself (``files.def`` is the base's or the pin revision's routed DEF itself),
  which the command refuses as an error, and the pin revision's disturbance goals then had no figures. The same
  levels row failed the first; the second's slack and record had no row.

``signoff/pending`` now drops the levels row and lists the ECO revision's setup at SS and record with their figures
and cause; the slack and record rows name the metal variants that they cover. The pin revision with the changed
engine is now frozen, as the pin revision is, against the base's routed layout (clock trees, logic, outline), so its
disturbance goals count against the base; the base top with the changed engine freezes nothing, since its layout is
the base's own file. The checks that these rows govern were then run again on this build with the changed list, each
configuration with its own ``--out`` and ``--only``: levels, slack and record for ``me_top``; slack and record for
``me_top_eco``; frozen, levels, slack and record for ``me_top_metal``; frozen, bench, placement, goals, levels, slack
and record for ``me_top_eco_metal``:

.. code-block:: text

   SIGNOFF PARTIAL me_top: 1 passed; open: slack, record                      (levels passed; 250 s)
   SIGNOFF PARTIAL me_top_eco: 0 passed; open: slack, record                  (243 s)
   SIGNOFF PARTIAL me_top_metal: 1 passed; open: slack, record; not applicable: frozen
                                                                              (levels passed; 244 s)
   SIGNOFF PARTIAL me_top_eco_metal: 5 passed; open: slack, record            (frozen 3 of 3, goals 6 of 6:
                                                                              cells_added 2, cells_resized 209,
                                                                              cells_moved 200, cells_disturbed 411;
                                                                              placement, bench, levels passed)

Every item that failed in the whole run is now open under a row, or passes; nothing fails under a row. These were
partial runs of the named checks on the same build, not a whole ``make signoff``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``me_engine``
     - ``me_top``
     - ``me_top_eco``
   * - sign-off setup at SS; hold at FF
     - +11.0 ps; +8.8 ps
     - -22.9 ps (14 ends, 84.4 ps in all); +1.9 ps
     - -9.3 ps (23 ends, 96.3 ps in all); +1.6 ps
   * - the flow's final report, setup at SS; hold at FF
     -
     - -21.8 ps (11 ends); +2.0 ps
     - -8.9 ps (21 ends); -0.24 ps
   * - placed cells (sign-off's count, spares included)
     - 45,848
     - 45,318
     - 45,320
   * - power at TT on the workload
     - 73.87 mW
     - 617.46 mW, each engine with the 73.87 mW of its own run
     - 617.46 mW
   * - static drop
     - 0.317%
     - 1.480%
     - 1.480%
   * - ECO disturbance
     -
     -
     - 2 added (hold buffers), 209 resized, 200 moved: 411 by sign-off's count, which takes a cell that is both
       resized and moved twice, 375 by the project's; limit 1,812; no flop added or resized, 0 of 419 clock cells
       changed

The engine's and the base top's figures equal those of runs S1 and T17. The ECO revision's final report reads setup
-8.9 ps at SS, against -10.5 ps in run T17's working-tree build; its hold at FF (-0.24 ps) and its 375 disturbed cells
are as in T17.

Every one of the ECO's 23 missing ends is a predictor input register (``u_dispatch.pred_in_data``), on the path from
the port through two hold buffers, the input buffer and a third hold buffer, as at the base. Of the five worst
(bits 11, 36, 20, 2 and 15), four meet setup at the base (+0.6 to +2.7 ps) and bit 15 reads -9.6 ps there; the base's
worst end, bit 0 (-22.9 ps), meets setup in the ECO. The ECO's repairs (setup repair without pin swaps or gate copies,
hold repaired at missed ends alone) move the miss among the predictor inputs and do not clear it.

The project's own checks
------------------------

.. code-block:: text

   XSTATE PASS
   scan: 10762 of 10762 scan flops on 12 traced chains, the longest 897 (limit: under 1000)          SCAN PASS
   scan: 94516 of 94516 scan flops on 33 traced chains, the longest 2951 (limit: under 4000)         SCAN PASS
   slvt: block: 40450 of 412102 cells SLVT, 9.82% (limit 28%)                                        SLVT PASS
   ir: sum of 2 levels: 1.796% (limit 2.5%)                                                          IR PASS
   flat: setup WNS -23.0 ps, hold WNS 19.3 ps                                                        FLAT FAIL
   flat: all 94467 flops on clk: insertion delay 373.2 to 481.6 ps, skew 108.3 ps

   ECO: equivalence Verdict: EQUIVALENT (exit 0), register by register, engines compared at their pins
   ECO: scan SCAN PASS; slvt SLVT PASS; ir sum 1.796% IR PASS
   ECO: flat: setup WNS -9.9 ps, hold WNS 18.8 ps                                                    FLAT FAIL
   ECO: eco_disturbance: cells added, resized or moved 375, 0.83% of the top's instances;
        flops added 0, flops resized 0; clock cells 419 in the base trees, changed 0                 ECO_DISTURBANCE PASS
   metal: the changed engine against the base's: 0 cells added, removed, resized or moved     (make check-metal, exit 0)
   metal: equivalence Verdict: EQUIVALENT (exit 0), register by register                      (make equiv-metal)
   metal, base top: XSTATE PASS; SCAN PASS (both levels); SLVT PASS (9.82%); IR PASS (1.796%)
   metal, base top: flat: setup WNS -23.8 ps, hold WNS 19.3 ps                               FLAT FAIL
   metal, pin revision: SCAN PASS; SLVT PASS (9.84%); IR PASS (1.796%)
   metal, pin revision: flat: setup WNS -11.1 ps, hold WNS 17.6 ps                           FLAT FAIL

The flat check did not read ``signoff/pending``, so ``make signoff`` exited 1 on it. Its misses (-23.0 and -9.9 ps,
and -23.8 and -11.1 ps with the changed engine) lie on the core output ports above all, not on the predictor inputs
of the sign-off command's rows: run C5 reads the same layouts with the check that lists them (design review, case
63).
