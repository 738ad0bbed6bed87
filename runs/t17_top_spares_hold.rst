T17: the top with spare cells and its hold repair mended
========================================================

The top of release 1.2 is built on the engine of run S1 with its own spare clusters (specification, section "Spare
cells"), the hold repair mended at its two causes, and the final stage of run T16 (timed leaf balance, test nets
repaired, SLVT cells with room moved to LVT).

Hold buffers behind the engines
-------------------------------

Release 1.1's top held 11,545 hold buffers, 8,964 of them behind engine outputs, although every such end read at
least +34.95 ps of hold at FF in flat timing. Compared end by end on release 1.1's layout, the top's own reading
through the engine's timing view and the flat reading agree within 0.13 ps (the view's arc carries the 5% derate
once, common-path credit is 0 in both, and the fast view is the one loaded), so the views were not the cause. The
route stage was: its hold repair ran on global routes, which lay the top's upper clock nets mostly on M2 to M5 where
the router puts them on M6 and M7, and read the top's registers 34 ps late at FF (median over 8,251 registers) while
the engine trunk read about right. Every path from an engine was padded by that much. The last repair also padded
ends that met its margin wherever setup had room.

::

    end u_merge.gen_column[1].pair[176], from u_engine1 ret_data[12], hold at FF (release 1.1)
                      flat      top's own   route stage
    capture CLK       310.91    310.91      349.55
    slack            +34.95    +35.08      -24.58

The route stage now repairs hold on the placement estimate with the tree's own layer, the last repair reads the
port delays again on the extraction and pads only ends that miss its margin. On release 1.1's layout that took the
top from 11,545 to 3,557 hold buffers, 1,639 behind engine outputs, with sign-off setup +0.51 ps and hold +1.25 ps.

The top of release 1.2
----------------------

``make cell-classes`` on the routed top:

.. list-table::
   :header-rows: 1

   * - class
     - release 1.1 (C3)
     - release 1.2 (T17)
   * - placed cells of the function
     - 52,236
     - 44,787
   * - spare cells
     - 0
     - 531
   * - hold buffers (from input ports, behind engine outputs, scan links)
     - 11,545 (2,378, 8,964, 195)
     - 5,042 (2,094, 2,798, 149)
   * - farthest register from a cluster
     -
     - 157.8 um (``u_merge.result_data``)

The whole sign-off (``make signoff-top``) fails its slack check on the predictor inputs:

::

    FAIL  slack        38 of 39 items passed
            fail setup/func/SS: -0.022909 ns (at least 0), pred_data[0] to u_dispatch.pred_in_data[0]$_DFF_P_/D; 14 of 19633 endpoints miss, by 0.08436 ns in all

The flow's own final report reads the same ends at -21.8 ps with hold at FF +2.0 ps. The predictor input registers
stand at the top's east end and are clocked later than the register that the ports' budgets count from: at FF
29.2 ps after the top's mean against 21.1 ps in release 1.1 (SS 43.4 against 35.0 ps). Each picosecond that their
hold needs at FF costs about 2.5 ps of setup at SS through the hold buffers, so no repair meets both, and the last
repairs end with hold met and setup short. The first top of release 1.2, built with the engine's deeper tree (run
S1), missed by 27.0 ps; the engine's wider clusters brought that to 21.8 ps. This is the first attempt on this
target in release 1.2, listed in ``signoff/pending``.

The whole run passed 27 checks and failed three:

::

    FAIL  slack        38 of 39 items passed
    FAIL  levels       0 of 1 items passed
            fail me_engine: no run of its own has judged this GDS; see 'signoff help levels'
    FAIL  record       15 of 20 items passed
    SIGNOFF FAIL me_top (not signed off): 27 passed; failed: slack, levels, record

The engine's stream was written again after its signed-off run, when a flow file that both levels read changed; its
components and nets are the same as those that the run judged (compared in the DEF), but the stream differs, so the
engine's run must be repeated. With the levels check failing, the power goal counted the top alone (26.50 mW); with
the engines' 73.87 mW each (run S1) the block draws 8 x 73.87 + 26.50 = 617.5 mW, a sum by hand, against 620 mW. The
record holds release 1.1's figures. All three are listed in ``signoff/pending``.

Not done: a fix of the predictor window (the ports' reference register, or the tree's arrival at the east end), the
sign-off of the pin revision and of both top revisions with the changed engine on this base, and a clean run.
