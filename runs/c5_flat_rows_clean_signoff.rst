C5: release 1.2 in work, make signoff from a clean checkout with the flat check's pending rows
==============================================================================================

Commit ``cbc6789`` was cloned into an empty folder beside the locked files, with an empty build folder, and ``make
signoff`` (without ``--record``) ran there from 14:58 to 19:06 UTC, 248 minutes, and exited 0: every level of the
base, ECO and metal revisions from RTL to GDS, the sign-off command on each configuration, the ECO's equivalence proof
and disturbance check, the metal revision's check and proof, and the project's own checks. Each stage ran at the thread
counts that the Makefile pins (layout six threads). A CI run of the same commit ran beside it for its first 31
minutes. Afterwards ``make check-own-bad`` ran on the same build.

The commit's change against run C4's ``6fac9e1``: the flat timing check reads ``signoff/pending`` under each top's
own key, the four rows list its setup misses with their figures, the metal-top variants and pending rows of C4's
follow-up are in, and no logic, constraint or layout input changed. Every layout came out with C4's figures.

Verdicts
--------

The lines are shortened: ``[open: ...]`` stands for the text of the row that the sign-off command quotes.

.. code-block:: text

   SIGNOFF PASS me_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN me_top (not signed off): 28 passed; open: slack, record; not applicable: frozen, antenna, rebuilt,
                faults
     fail setup/func/SS: -0.022909 ns (at least 0), pred_data[0] to u_dispatch.pred_in_data[0]$_DFF_P_/D;
          14 of 19633 endpoints miss, by 0.08436 ns in all [open: ... me_top:slack:setup/func/SS]
     fail cell_area_um2, setup_slack_ns, synth_cells, wire_length_um against release 1.1's record [open: me_top:record]
   SIGNOFF OPEN me_top_eco (not signed off): 29 passed; open: slack, record; not applicable: antenna, rebuilt, faults
     fail setup/func/SS: -0.009344 ns (at least 0), pred_data[11] to u_dispatch.pred_in_data[11]$_DFF_P_/D;
          23 of 19633 endpoints miss, by 0.0963 ns in all [open: ... me_top_eco:slack:setup/func/SS]
     fail cell_area_um2, cells_disturbed (411), setup_slack_ns, synth_cells, wire_length_um [open: me_top_eco:record]
   SIGNOFF PASS me_engine_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN me_top_metal (not signed off): 28 passed; open: slack, record; not applicable: frozen, antenna,
                rebuilt, faults
     (slack as me_top's; record: runs/signoff.csv has no row for me_top_metal, open under me_top:record)
   SIGNOFF OPEN me_top_eco_metal (not signed off): 29 passed; open: slack, record; not applicable: antenna, rebuilt,
                faults
     (frozen 3 of 3 and goals 6 of 6, cells_disturbed 411; slack as me_top_eco's; record: no row for
      me_top_eco_metal, open under me_top_eco:record)
   make signoff: exit 0, real 247m44s

The lock check compared the project's copies with the locked files beside the clone and passed at every
configuration (in C4 it had nothing to compare). Nothing failed under a pending row.

The project's own checks
------------------------

.. code-block:: text

   XSTATE PASS
   scan: 10762 of 10762 scan flops on 12 traced chains, the longest 897 (limit: under 1000)          SCAN PASS
   scan: 94516 of 94516 scan flops on 33 traced chains, the longest 2951 (limit: under 4000)         SCAN PASS
   slvt: block: 40450 of 412102 cells SLVT, 9.82% (limit 28%)                                        SLVT PASS
   ir: sum of 2 levels: 1.796% (limit 2.5%)                                                          IR PASS
   flat: setup WNS -23.0 ps, hold WNS 19.3 ps; OPEN at 10 ends under me_top_flat_setup               FLAT OPEN
   flat: all 94467 flops on clk: insertion delay 373.2 to 481.6 ps, skew 108.3 ps

   ECO: equivalence Verdict: EQUIVALENT (exit 0), register by register, engines compared at their pins
   ECO: scan SCAN PASS; slvt 9.84% SLVT PASS; ir sum 1.796% IR PASS
   ECO: flat: setup WNS -9.9 ps, hold WNS 18.8 ps; OPEN at 19 ends under me_top_eco_flat_setup       FLAT OPEN
   ECO: eco_disturbance: cells added, resized or moved 375, 0.83% of the top's instances;
        flops added 0, flops resized 0; clock cells 419 in the base trees, changed 0                 ECO_DISTURBANCE PASS
   metal: cells 279755 in the base, 0 added, 0 removed, 0 resized, 0 moved or turned; 4 spare TIEHIx1 used
                                                                                             PASS metal-only
   metal: equivalence Verdict: EQUIVALENT (exit 0), register by register                      (make equiv-metal)
   metal, base top: XSTATE PASS; SCAN PASS (both levels); SLVT PASS (9.82%); IR PASS (1.796%)
   metal, base top: flat: setup WNS -23.8 ps, hold WNS 19.3 ps; OPEN at 10 ends               FLAT OPEN
   metal, pin revision: SCAN PASS; SLVT PASS (9.84%); IR PASS (1.796%)
   metal, pin revision: flat: setup WNS -11.1 ps, hold WNS 17.6 ps; OPEN at 24 ends           FLAT OPEN

   make check-own-bad, afterwards on the same build (2 min 50 s, exit 0): each of check-xstate-bad,
   check-scan-engine-bad (2 inputs), check-slvt-bad, check-ir-split-bad, check-flat-timing-bad,
   check-eco-disturbance-bad and check-metal-bad fails on its bad input, as it must; check-flat-timing-rows: the
   listed miss ends the check open, and the unlisted miss, the miss worse than its row and the row with setup met
   each fail, as they must

The flat check's misses
-----------------------

Each top's setup miss across the hierarchy, as the check prints it; each stands under its row in ``signoff/pending``
and is no worse than the row names.

.. list-table::
   :header-rows: 1

   * - top
     - setup WNS at SS, ends, sum
     - worst ends
     - core ports' reference (flat), clocked at
   * - base
     - -23.0 ps, 10 ends (9 ports), -85.7 ps
     - ``pred_ready`` -23.0, ``result_data[9]`` -16.2, ``result_data[8]`` -12.9, ``u_dispatch.pred_in_data[0]`` -4.0
     - ``u_engine6/u_sad_array.g_quadrant[3].accumulator_q[81]``, 387.3 to 447.4 ps
   * - ECO
     - -9.9 ps, 19 ends (all ports), -54.3 ps
     - ``result_data[9]`` -9.9, ``result_data[53]`` -7.2, ``pred_ready`` -2.4
     - ``u_engine3/u_cost_track.distance_q[66]``, 386.0 to 448.7 ps
   * - base, changed engine
     - -23.8 ps, 10 ends (9 ports), -93.9 ps
     - ``pred_ready`` -23.8, ``result_data[9]`` -17.0, ``u_dispatch.pred_in_data[0]`` -4.9
     - ``u_engine3/u_cost_track.item_q[58]``, 386.5 to 448.2 ps
   * - ECO, changed engine
     - -11.1 ps, 24 ends (all ports), -81.1 ps
     - ``result_data[9]`` -11.1, ``pred_ready`` -3.6
     - ``u_engine2/u_sad_array.g_set[1].g_word[1].word_q[15]``, 384.8 to 449.9 ps

At the top alone the sign-off command places the same delays against a top register: ``gen_credit[1].stage[3]`` in
the base (466.1 ps late) and ``u_fill_bcast.base_in_data[24]`` in the ECO. It reads the base's ``pred_ready`` at
+54.1 ps, ``result_data[9]`` at +62.8 ps and ``u_dispatch.pred_in_data[0]`` at -22.9 ps, and the ECO's
``result_data[9]`` at +70.2 ps and ``pred_in_data[0]`` at +5.6 ps. Across the hierarchy the outputs have 77 to 79 ps
less and the inputs 19 ps more, since the reference is an engine register on another branch of the tree, with no
credit for a shared clock path (design review, case 63).

Before this change the check failed on these misses, which no row could list. Of the new case
``check-flat-timing-rows``, the first run (a listed miss under a 100 ps shorter clock) fails with the previous
``checks/flat_timing.tcl`` (``FLAT FAIL``, "a setup miss that its row lists did not end the check open"), and all
four runs come out as they must with the changed one; ``check-flat-timing-bad`` still fails on its bad input with
the real row in place, on setup worse than the row names (-486.1 ps at 19,172 ends) besides hold, insertion delay
and skew. Both were run on C4's build before this run and again on C5's (above).
