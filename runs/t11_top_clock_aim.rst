T11: the top's clock aimed after the engines' middle, hold margin 7 ps, and the placed cells by class
=====================================================================================================

After T10 the top's registers are aimed 15 ps after the middle of the engine registers (``clock_engine_allowance``).
With the 17 ps steps of the ``BUFx2`` delay buffers the flow then adds none on the engine side:

.. code-block:: text

   clock: top registers 452.4 ps, engine pins 258.3 ps, engine registers 433.5 ps

With the hold margin of 2 ps the routed top passed the flat check (skew 107.8 ps, setup +4.4 ps, hold +16.1 ps) and
hold into the engines, but sign-off (``--only slack``) read seven predictor inputs short of hold at FF, the worst
``pred_data[22]`` by 2.4 ps, where the flow read +2.5 ps. With a margin of 7 ps (commit ``a7e37d8``) the flow's hold
repair stopped on those inputs against their setup at SS, and one input is left:

.. code-block:: text

   flow, 6_final:   setup ss +0.83   hold ss +21.46   setup ff +102.35   hold ff +0.76   router violations 0
   sign-off slack:  fail hold/func/FF: -0.005034 ns (at least 0), pred_data[23] to u_dispatch.pred_in_data[23]$_DFF_P_/D;
                    1 of 19696 endpoints miss (the same in shift); setup +9.0 ps

This is the squeeze of review case 18: the 65% predictor budget counts from the mean clock arrival, and at FF the
inputs need about 68 ps of delay that costs some 150 ps at SS. The miss is listed in ``signoff/pending`` with its three
attempts (T10, T11).

Flat timing across the hierarchy (own script, flow parasitics):

.. code-block:: text

   flat: setup WNS 9.1 ps, hold WNS 19.1 ps
   flat: me_top: 8251 registers, insertion delay 375.7 to 449.5 ps, skew 73.9 ps
   flat: all 94035 flops on clk: insertion delay 345.1 to 449.5 ps, skew 104.5 ps
   flat: 93963 flipflops alone: insertion delay 359.8 to 449.5 ps, skew 89.7 ps
   flat: 72 memories alone: insertion delay 345.1 to 446.5 ps, skew 101.4 ps
   FLAT PASS

The share of each part in the skew of T9 (145.3 ps) and now (104.5 ps): the memories' lead set the early end (321.4
ps in T9, a memory; 345.1 ps now, still a memory, since the memories spread over 101 ps derated); the top's
registers set the late end in T9 (466.7 ps) and now (449.5 ps); the derates add 5% of both ends, 39.6 ps now
(0.05 x (449.5 / 1.05 + 345.1 / 0.95)), so the nominal spread is about 65 ps. ``pred_ready``, which read -1.5 ps in
T9's flat check, now has +43.4 ps (flat, T10 layout) from ``u_dispatch.pred_ready_q``; the reference arrival of the
flat script was left as it is.

Placed cells by class
---------------------

``scripts/cell_classes.tcl`` sorts the routed DEF's instances by master and by the name that the flow step gave them.

.. list-table:: Placed cells, E5 engine and T11 top
   :header-rows: 1

   * - class
     - ``me_engine``
     - ``me_top``
   * - synthesized logic, flops included
     - 37,911
     - 27,129
   * - port buffers
     - 547
     - 772
   * - setup repair (rebuffering, splits, remaps)
     - 5,175
     - 16,239
   * - electrical repair (slew, capacitance, length)
     - 155
     - 14,150
   * - hold buffers
     - 7,191
     - 9,384
   * - clock tree (trunk and delay buffers included)
     - 706
     - 430
   * - tie cells
     - 0
     - 2
   * - placed logic
     - 51,685
     - 68,106
   * - taps, fill and decap, apart
     - 2,928, 210,910, 0
     - 9,304, 41,126, 251,961

With eight engines the block places 481,586 cells of logic, against the requirements' estimate of about 310,000.
The difference is in the repair cells. At the top, the electrical and setup repair buffer the long buses along the
spine (the fill broadcast, batches and returns hop about 210 um between engine columns). In the engine, 2,801 of
the hold chains run between two registers; the clock gates are leaves of the tree, so the registers behind them are
clocked later than those that feed them.

The top's hold buffers came from the clock alignment, as T4 suggested: 976 of the chains start at an engine's
``ret_data`` outputs, whose registers sat earlier than the top's. Levelling the top with the middle of the engine
registers took them from 11,894 (T9) to 8,639 (T10), and the 15 ps allowance that hold into the engines needs brings
them to 9,384.
