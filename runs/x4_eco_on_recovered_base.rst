X4: the ECO revision on the recovered base
==========================================

The ECO's scripts ran unchanged on the base of run T15 first. Its final timing in func mode read setup -18.88 ps at
SS on ``u_dispatch.pred_in_data[15]``, where the base itself reads +13.4 ps. The ECO's extra hold round on the
predictor inputs, with a 7 ps allowance on their budgets and ``-allow_setup_violations``, had shrunk the port buffer
``input11652`` from ``BUFx6f`` (SLVT, 22.8 ps) to ``BUFx2`` (RVT, 45.2 ps). That round made up for a difference of
about 6 ps at FF between the ECO's session and sign-off in release 1.0 (run C1). The ECO now reads the base through
sign-off's extraction, and its first report reads the base's hold at FF as the base's final report does (+1.49 ps),
so the round was removed.

Without it, setup read -5.2 ps on ``u_fill_bcast.fill_in[218]``, the fill inputs at the 52% budget. Two causes were
found:

- The hold repair, at a margin of 0, padded 294 ends that it found "too narrowly" met (160 resized, 23 hold buffers),
  among them fill inputs. The ECO repairs hold only where it fails, so the margin is now just under 0 (-0.01 ps), and
  the repair then finds nothing to do.
- The ECO's setup repair reads the moved pins through the layout tool's own extraction, which reads the west of the
  top later than sign-off's. The repair finished with no end under 0 (its table: worst +1.66 ps at
  ``pred_in_data[46]``), while the final report on sign-off's extraction read -2.97 ps on ``fill_in[109]`` and the
  mode timing -5.40 ps. The fill registers stand in the west.

A last repair on sign-off's extraction after fill (``eco/final_repair.tcl``: setup at a 2 ps margin, hold where it
fails, setup again, then legalizing, routing and fill as in the base's final stage) closes it. It resized 20 cells.

.. list-table::
   :header-rows: 1

   * - figure
     - unchanged scripts
     - no predictor round, hold margin just under 0
     - and the last repair on sign-off's extraction
   * - final report, setup at SS; hold at FF
     - -17.18 ps; +3.92 ps
     - -2.97 ps; +0.84 ps
     - +2.94 ps; +0.84 ps
   * - func mode timing, setup at SS
     - -18.88 ps
     - -5.40 ps
     - +0.57 ps
   * - worst setup end
     - ``pred_in_data[15]``
     - ``fill_in[109]``
     - 

The mode timing (``eco/timing.tcl``) aims with the repairs' 1% on late data, the final report reads the tables as
sign-off does. The project's disturbance check on the last layout, against the base's 52,236 cells (limit 4%, 2,089):

.. code-block:: text

   eco_disturbance: cells added 0, 0.00%
   eco_disturbance: cells resized 110, 0.21%
   eco_disturbance: cells moved 196, 0.38%
   eco_disturbance: cells removed 0, 0.00%
   eco_disturbance: flops added 0
   eco_disturbance: clock cells 433 in the base trees, changed 0
   ECO_DISTURBANCE PASS

The ECO's whole sign-off, frozen table and equivalence ran in the clean checkout (run C3).
