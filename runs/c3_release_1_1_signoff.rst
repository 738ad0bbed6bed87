C3: release 1.1, make signoff from a clean checkout, and the release runs
=========================================================================

Commit ``085a92a`` (the flow of runs E7, T15 and X4) was cloned into an empty folder beside the working tree, with an
empty build folder, and ``make signoff SIGNOFF_FLAGS=--record`` ran there in 122 minutes: every level of both
revisions from RTL to GDS, the sign-off command on ``me_engine``, ``me_top`` and ``me_top_eco``, the ECO's
equivalence proof and the project's own checks. The layouts came out as in the working tree (45,548 and 52,236
placed cells, the same final reports). The lock check ran in the clone and passed at every level.

.. code-block:: text

   SIGNOFF PASS me_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS me_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS me_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

   me_top      goals: 4 of 4 passed (placed_cells 52,236 at most 55,200; power_mw 619.66 at most 620)
   me_engine   goals: 2 of 2 passed (placed_cells 45,548 at most 45,600)
   me_top_eco  frozen: 3 of 3 passed; goals: 6 of 6 passed (cells_added 0, cells_resized 110, cells_moved 196,
               cells_disturbed 306, at most 2,089)

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - ``me_engine``
     - ``me_top``
     - ``me_top_eco``
   * - setup at SS; hold at FF
     - +14.1 ps; +9.7 ps
     - +3.6 ps; +2.0 ps
     - +5.1 ps; +1.9 ps
   * - placed cells; synthesized
     - 45,548; 38,664
     - 52,236; 29,476
     - 52,236
   * - power
     - 74.12 mW (clock 4.32, sequential 7.07, combinational 5.89, macros 56.83, leakage 1.23)
     - 619.66 mW, of it 592.92 mW in the engines (top cells: clock 6.95, sequential 14.70, combinational 5.09,
       leakage 0.17)
     - 619.66 mW
   * - static drop
     - 0.338%
     - 1.484%
     - 1.484%
   * - clock arrival at SS, skew at the level's registers, port skew, clock slew
     - 189.5 ps, 14.6 ps, 5.6 ps, 26.4 ps
     - 441.8 ps, 24.9 ps, 12.0 ps, 31.1 ps
     - 441.7 ps, 24.9 ps
   * - wire
     - 351,761 um
     - 979,231 um
     - 985,759 um
   * - lines and branches covered; mutants killed, all and control
     - 99.6%, 99.3%; 96.7%, 90.0%
     - 99.7%, 99.2%; 96.7%, 85.0%
     - the same RTL

The top synthesizes to 29,476 cells against 30,138 in release 1.0 with the same RTL, since its synthesis times the
engine boxes by the engine's views, which changed.

Project's own checks
--------------------

.. code-block:: text

   XSTATE PASS
   scan: 10714 of 10714 scan flops on 12 traced chains, the longest 893 (limit: under 1000)         SCAN PASS
   scan: 94078 of 94078 scan flops on 33 traced chains, the longest 2937 (limit: under 4000)        SCAN PASS
   slvt: block: 54744 of 416620 cells SLVT, 13.14% (limit 28%)                                      SLVT PASS
   ir: me_engine: 0.338%, me_top: 1.484%, sum of 2 levels: 1.823% (limit 2.5%)                      IR PASS
   flat: setup WNS 18.6 ps, hold WNS 7.3 ps
   flat: all 94035 flops on clk: insertion delay 381.9 to 487.8 ps, skew 105.9 ps                   FLAT PASS
   flat: 93963 flipflops alone: insertion delay 381.9 to 485.4 ps, skew 103.4 ps
   flat: 72 memories alone: insertion delay 391.1 to 487.8 ps, skew 96.8 ps

   ECO: equivalence Verdict: EQUIVALENT (exit 0), register by register, engines compared at their pins
   ECO: scan SCAN PASS; slvt 13.14% SLVT PASS; ir sum 1.823% IR PASS
   ECO: flat: setup WNS -3.8 ps, hold WNS 8.0 ps                                                     FLAT FAIL
   ECO: eco_disturbance: cells added 0, resized 110, moved 196: 304 cells, 0.58% of 52,236
   ECO: eco_disturbance: flops added 0; clock cells 433 in the base trees, changed 0                ECO_DISTURBANCE PASS

The project's count of disturbed cells (304) takes a cell that is both resized and moved once; sign-off's (306) takes
it twice.

The ECO's flat timing
---------------------

Flat timing of the ECO revision failed on one output: ``result_valid`` at -3.8 ps, launched by
``u_merge.out_valid`` (118.7 ps to ``QN`` on an ``SDFHx1``, 96.2 ps through an ``AOI21x1`` to the port buffer)
and counted from an engine register's clock at 394.4 ps, where the ECO's own session reads +51.6 ps. The ECO
repairs its output budgets once with an allowance for that difference, 40 ps since release 1.0; on the recovered
base, whose top registers stand later against the engines' (8.2 ps after their middle at SS), the difference is
55.4 ps. The allowance is now 60 ps (commit ``12f280f``). The base's flat timing, the ECO's sign-off and every other
own check passed as above.

The clone was then moved to commit ``12f280f`` on the same build. ``make eco-top`` rebuilt the ECO revision alone,
since only its script changed (the engine's and the base's stages found their inputs unchanged), and its
allowance round took ``result_valid`` from -35.5 ps against the tightened budget to a met one by resizing four
cells. ``make signoff-eco SIGNOFF_FLAGS=--record`` then recorded the ECO's sign-off again (30 minutes), and its own
checks ran on that run's parasitics:

.. code-block:: text

   SIGNOFF PASS me_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   me_top_eco  slack: setup_slack_ns=0.005133 hold_slack_ns=0.001705
               frozen: 3 of 3 passed; goals: 6 of 6 passed (cells_added 0, cells_resized 113, cells_moved 196,
               cells_disturbed 309, at most 2,089)

   ECO: flat: setup WNS 18.2 ps, hold WNS 6.6 ps
   ECO: flat: all 94035 flops on clk: insertion delay 381.9 to 487.8 ps, skew 105.9 ps             FLAT PASS
   ECO: scan SCAN PASS; slvt: block: 54754 of 416620 cells SLVT, 13.14% SLVT PASS; ir sum 1.823% IR PASS
   ECO: eco_disturbance: cells added 0, resized 113, moved 196: 307 cells, 0.59% of 52,236
   ECO: eco_disturbance: flops added 0, flops resized 14; clock cells 433 in the base trees, changed 0
                                                                                                    ECO_DISTURBANCE PASS
   ECO: eqcheck Verdict: EQUIVALENT (exit 0), register by register, engines compared at their pins

The ECO's final report reads +2.95 ps setup and +0.66 ps hold, sign-off +5.1 and +1.7 ps. The ``runs/signoff.csv``
of this release holds the engine's and the base's figures from the clean run and the ECO's from this one.

Release runs
------------

In the clone, on commit ``12f280f``, each configuration then ran alone with ``--release`` and its own ``--out``, the
record check comparing its figures with ``runs/signoff.csv`` as recorded above:

.. code-block:: text

   SIGNOFF PASS me_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
                (record 19 of 19 items passed; about 15 minutes)
   SIGNOFF PASS me_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
                (record 20 of 20 items passed; about 33 minutes)
   SIGNOFF PASS me_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
                (frozen 3 of 3, goals 6 of 6, record 21 of 21 items passed; about 27 minutes)

``make handoff`` then built the hand-off views of the engine, the base and the ECO revision in the clone (exit 0).
No second clean run of commit ``12f280f`` ran: the ECO revision's record and release come from the same checkout
moved to that commit, on which make rebuilt only the ECO's stages.

CI
--

``.ci/run`` ran on clean clones of commits ``9328bb9`` and ``a0525be`` with an empty ``HOME`` and a bare environment
(``env -i``): exit 0 in 43.5 and 41.2 minutes. Its slack check reads the flow's own report of the routed top,
``setup ss 2.26``, ``hold ff 1.48``. The later commits change documents and records only.
