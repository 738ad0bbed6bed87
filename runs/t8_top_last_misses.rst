T8: the last misses of T7 mended in the layout
===============================================

T8 takes the causes found in T7 into the layout: the M2 to M7 via stacks at a 0.078 um cut pitch, the setup cut into
the engines' scan inputs written with ``-through``, and the top's hold margin lowered from 5 ps to 2 ps, since the
layout's timing now matches sign-off's at FF and the predictor inputs had no room between setup at SS and hold at FF
for the wider margin.

.. list-table::
   :header-rows: 1

   * - figure
     - T7
     - T8 with a 5 ps hold margin
     - T8 with a 2 ps hold margin
   * - routed WNS / TNS (flow)
     - -23.0 / -238 ps
     - -5.9 / -22 ps
     - 0.0 (worst +4.8) / 0 ps
   * - routed hold SS / FF (flow)
     - +22.4 / +1.0 ps
     - +23.7 / +5.7 ps
     - +18.8 / +2.5 ps
   * - sign-off slack check, setup
     - -15.4 ps, 12 endpoints
     - -6.6 ps, 6 endpoints, TNS -25 ps
     - +5.2 ps
   * - sign-off slack check, hold
     - -3.8 ps (FF), 12 endpoints
     - +5.7 ps
     - +1.9 ps

The whole sign-off then ran on the 2 ps layout with ``--record``. It was stopped after 16 minutes, before the DRC deck
finished, once it had shown one new miss:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 3 pins over; worst load_slew39299/A 0.3529 ns (at most 0.32),
                u_engine3/test_mode 0.3529 ns (at most 0.32)
   PASS  slack        39 of 39 items passed
   PASS  gatesim      20 of 20 items passed
   ERROR power        error run: power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero

``test_mode`` stands under case analysis in every mode, like ``scan_en``, and the layout tool neither times nor
buffers such a net unless asked. The routed repair lifted the case analysis of ``scan_en`` alone, so the tree of
``test_mode`` to the eight engines kept the slews that routing gave it. The top's routed repair now lifts both. On
that layout the sign-off's slack and electrical checks both passed (setup +6.5 ps, hold +1.8 ps), and it is the layout
of the whole run T9. The gate-level runs passed with the bench of T7.
