T5: long nets of the top on the upper layers, scan flops sized, SLVT at the top
===============================================================================

The clean rebuild of the T4 commit did not give T4's figures. Placed WNS was -280.2 ps (TNS -35,636 ps) and routed
WNS -327.6 ps as the flow reads it, against -167.4 ps and -133.5 ps in T4, so some input of the T4 build was not
committed. This rebuild is the baseline of the table below.

Cause
-----

The layout tool's failing-path report on the placement showed where the time went. Every failing path between
columns spent 1,400 to 2,700 ps a millimetre on its wire and repeaters, where the best wire on the upper layers takes
about 360 ps a millimetre:

.. code-block:: text

   register                            slack  launch  logic  buffer  wire   best_wire  distance  per_mm
   u_merge.gen_column[2].gen_next.sum  -280.2  190.5   315.2  141.3   288.3  101.1      276.1     1515.3
   u_fill_bcast.bus[3]                  -85.6  103.3    40.1  372.1   198.1  114.0      312.8     1822.7
   broadcast_column[0]                  -39.6  114.3    35.7  324.4   197.9  155.2      424.4     1224.6

The estimates price every signal wire by the platform's figure for M2 and M3, so repair buffered the spine's hops
for a wire four to seven times slower than the router can give them. The merge stage that launched the worst path was
an ``SDFHx1`` driving 12.6 fF with a 203 ps edge (357 ps from clock to output), since the layout barred every scan
flop size and SLVT took no part at the top.

Fix
---

- Nets of 70 um or more after global placement are held to M4 to M7 (``set_net_routing``), again at the tree and at
  routing, so that estimates, repairs and the router agree on their layers (4,659 nets at placement).
- The layout may size scan flops (``SDFHx2`` to ``SDFHx4``).
- SLVT is allowed at the top, and each setup repair is followed by the same cap as in the engine, 27% of the cells.

Results
-------

.. list-table:: SS, as the flow reads it, except the last row
   :header-rows: 1

   * - figure
     - T4 commit rebuilt
     - T5
   * - placed WNS / TNS
     - -280.2 / -35,636 ps
     - -50.3 / -122 ps
   * - routed WNS / TNS
     - -327.6 / -259,222 ps
     - -159.8 / -133,404 ps
   * - routed hold SS / FF
     - +33.1 / +2.6 ps
     - +18.7 / +4.0 ps
   * - router violations
     - 0
     - 0
   * - SLVT share of the top
     - 0%
     - 23.6%
   * - sign-off slack check (``--only slack``)
     - not run
     - setup -86.3 ps, 58 of 19,570 endpoints, hold +5.5 ps

At the sign-off check only the predictor inputs (57 endpoints) and ``u_merge.out_valid`` (-15.8 ps, from
``result_ready``) missed. Each predictor input carried six hold buffers that left 34 to 41 ps of hold slack at FF
as sign-off reads it, and cost about 150 ps of setup at SS. The global-route repair took its own setup repair back
(``RSZ-9930 ... it cost hold slack``), which left the routed flow figure far under the placed one. T6 takes up the
hold padding.
