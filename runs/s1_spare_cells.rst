S1: spare cells in the engine
=============================

Release 1.2 adds clusters of spare cells to both levels (specification, section "Spare cells"). This record covers
the engine's five builds on the way to the committed flow and the whole sign-off of the last one. Every build is the
release 1.1 flow with the spares and nothing else changed in the engine.

Tied-off clock gates
--------------------

The first build tied each cluster's clock gate enable low. Sign-off failed its constrained check in both modes:

::

    FAIL  constrained  17 of 19 items passed
            fail endpoints/func: 8 endpoints are unconstrained: u_cand_seq.g_write[0].data_q[131]$_DFF_P_/SI, ...
            fail endpoints/shift: 8 endpoints are unconstrained: ...

The timer takes the tie cell's output as a constant, so the gate passes no clock in either mode, and the scan input
after each cluster's last flop has no launching clock. A generated clock on each gate's output left the same ends
unconstrained in a session of the open timer. The gate's enable is now the active-high reset of the domain, the
inverted output of the nearest reset register, and the constrained check passes (19 of 19).

The same build's equivalence check left the last spare flop of each cluster undecided, since the reference netlist
(the synthesized one) has no spares. The reference is now written right after the spares are inserted
(``3_spares.v``), taps left out, and equiv proves every register.

Clock gates and the tree
------------------------

With the gates on the tree as leaf gates, the tree sized them up (``ICGx3`` and ``ICGx4`` SLVT against ``ICGx1``
RVT), and the engine read 74.53 mW against 74.12 mW in release 1.1. The gates are now held at ``ICGx1`` by
``dont_touch``. Taking them off the clock net for the tree and joining each to the net ahead of its nearest leaf
buffer afterwards gave a tree of nine levels and 980 buffers; on the same placement with the gates balanced through,
the tree has seven levels and 676 buffers. The committed flow balances them through.

.. list-table::
   :header-rows: 1

   * - tree of the same placement
     - buffers
     - levels
     - latency at CTS (SS)
   * - gates off the net, joined to a leaf afterwards
     - 980
     - 9
     - 249.7 to 257.8 ps
   * - gates balanced through (committed)
     - 676
     - 7
     - 240.7 to 256.8 ps
   * - release 1.1 (no spares)
     - 670
     - 6
     - 204.2 to 215.5 ps

The tree of the engine with spares is one level deeper than release 1.1's, with the same sinks and about the same
number of buffers, so its registers are clocked 34 ps later at SS (mean 224.1 against 189.8 ps). The memories,
whose clocks hang on tree nets that the edge reaches 30 ps before the registers' mean, then find their feeds farther
away and are clocked 21.7 ps after the registers' mean against 11.7 ps in release 1.1, and their inputs need 449 more
hold cells. Why the spares' perturbation of the placement deepens the tree was not found.

The last engine
---------------

Clusters stand on strips of equal length of their unit, with two ``HB1xp67`` and two ``HB4xp67`` as hold cells.
``make cell-classes``:

.. list-table::
   :header-rows: 1

   * - class
     - release 1.1 (C3)
     - release 1.2 (S1)
   * - placed cells of the function
     - 45,548
     - 46,179
   * - spare cells
     - 0
     - 472
   * - hold buffers (to memory inputs, scan links, spare scan links)
     - 2,723 (812, 1,741, 0)
     - 3,301 (1,261, 1,849, 1)
   * - clock tree cells
     - 679
     - 685
   * - farthest register from a cluster
     -
     - 102.0 um (SAD array)

The whole sign-off (``make signoff-engine``) passed every check but two:

::

    FAIL  goals        1 of 2 items passed
            fail placed_cells: 46651 (at most 46072)
    FAIL  record       18 of 19 items passed
            fail synth_cells: 41981, recorded as 38664 (within 773)

The record holds release 1.1's figures, and the reference netlist now holds the spares and the floorplan stage's
scan inverters, so the record is written again by the release run. The goal is the engine's share of the block's
420,000 cells of the function plus its 472 spares; the block's total is judged with the top's (run T16).

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - release 1.1 (C3)
     - release 1.2 (S1)
   * - setup SS, hold FF
     - +14.1 ps, +9.7 ps
     - +16.9 ps, +8.2 ps
   * - power at TT on the workload
     - 74.12 mW
     - 74.26 mW (clock 4.46 mW, leakage 1.23 mW)
   * - static drop
     - 0.34%
     - 0.38%
   * - spare cells' own power
     -
     - 9.2 uW, 5.1 of it in the 8 clock gates and 0.05 uW of leakage (12.5 uW with the gates sized up)

Not done: the cause of the deeper tree, and a build of this flow without spares to separate the spares' effect from
the placement's chaos.
