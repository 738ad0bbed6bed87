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

The tree of the engine with spares had one level more than release 1.1's, so its registers were clocked 34 ps later
at SS (mean 224.1 against 189.8 ps), the memories found their feeds farther away (21.7 ps after the registers' mean
against 11.7 ps), and their inputs needed 449 more hold cells. Builds of the same flow showed the cause: with no
spares the tree is release 1.1's exactly (670 buffers, six levels, 204.2 to 215.5 ps), and with spares but no
flops, or with 96 spare cells alone, it has seven levels (218 to 237 ps). At clusters of 40 um the tree stood on the
edge between six and seven levels, and any change of the placement tipped it. With clusters of 50 um the same
placement gives 631 buffers and 207.8 to 225.2 ps at the clock tree stage, and the flow now uses 50 um.

.. list-table::
   :header-rows: 1

   * - tree at the clock tree stage
     - buffers
     - levels
     - latency (SS)
   * - release 1.1's placement, 40 um
     - 670
     - 6
     - 204.2 to 215.5 ps
   * - spare placement, 40 um
     - 676
     - 7
     - 240.7 to 256.8 ps
   * - spare placement, 45 um / clusters of 28
     - 643 / 617
     - 7 / 7
     - 229.8 to 246.1 / 229.9 to 245.0 ps
   * - spare placement, 50 um (committed)
     - 631
     - 7
     - 207.8 to 225.2 ps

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
     - 45,376
   * - spare cells
     - 0
     - 472
   * - hold buffers (to memory inputs, scan links, spare scan links)
     - 2,723 (812, 1,741, 0)
     - 2,582 (716, 1,732, 0)
   * - clock tree cells
     - 679
     - 640
   * - farthest register from a cluster
     -
     - 101.3 um (SAD array)

``make signoff-engine SIGNOFF_FLAGS=--record`` gave ``SIGNOFF PASS me_engine: 28 passed`` and wrote the engine's rows
of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - release 1.1 (C3)
     - release 1.2 (S1)
   * - placed cells (spares included), goal
     - 45,548, at most 45,600
     - 45,848, at most 46,072
   * - setup SS, hold FF
     - +14.1 ps, +9.7 ps
     - +11.0 ps, +8.8 ps
   * - clock insertion, skew
     - 0.190 ns, 15.3 ps
     - 0.194 ns, 22.3 ps
   * - power at TT on the workload
     - 74.12 mW (clock 4.32)
     - 73.87 mW (clock 4.14, leakage 1.23)
   * - spare cells' own power
     -
     - 9.2 uW, 5.1 of it in the 8 clock gates, 0.05 uW of leakage
   * - static drop
     - 0.34%
     - 0.32%

Not done: the engine's tree is still one level deeper than release 1.1's, and its register spread is 23.3 ps at SS
against 15.3 ps.
