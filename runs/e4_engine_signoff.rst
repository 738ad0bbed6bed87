E4: whole sign-off of the routed engine
=======================================

The engine was rebuilt from a clean build folder at commit ``0238ec7`` (synthesis to GDS and the three timing views)
and the sign-off command ran whole on it, ``signoff run signoff/me_engine.toml``, in ``func`` and ``shift`` at SS, TT
and FF. It took 12 min 35 s on this machine. The run then repeated with ``--record``, which wrote the engine's rows of
``runs/signoff.csv``.

Every check passed but ``record``, which failed only because ``signoff/pending`` still listed the row
``me_engine:record`` with nothing under it. With the row removed, and the bench's change of T7 in, a third whole run
(15 min 20 s) ended ``SIGNOFF PASS me_engine: 28 passed``, with the same figures. The engine is signed off.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  electrical   13 of 13 items passed
   PASS  equiv        6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  coverage     3 of 3 items passed
   FAIL  record       0 of 1 items passed
           fail pending/*: nothing fails under the pending row me_engine:record: remove the row
   SIGNOFF FAIL me_engine (not signed off): 27 passed; failed: record

.. list-table:: Figures of the sign-off report
   :header-rows: 1

   * - figure
     - value
   * - setup slack, ``func``, SS / TT / FF
     - +23.0 / +66.1 / +86.2 ps
   * - hold slack, ``func``, SS / TT / FF
     - +30.6 / +22.8 / +13.2 ps
   * - setup slack, ``shift``, SS
     - +2,213.6 ps
   * - clock arrival at SS, skew, slew
     - 191.4 ps, 17.9 ps, 28.2 ps
   * - static IR drop
     - 0.346% (2.42 mV), limit 0.8%
   * - DRC, router violations
     - 0, 0 (37,645 markers in rules that stock blocks also break, not judged)
   * - cells, placed and synthesized
     - 51,813 placed, 38,664 synthesized, 10,714 registers
   * - utilization
     - 68.4%
   * - power, workload
     - 74.7 mW, of which 56.8 mW in the macros
   * - line and branch coverage
     - 99.6%, 99.3%
   * - mutants killed, all and control
     - 93.3%, 90.0%

What the report notes and what it leaves out: the fakeram macros have typical timing views only, so paths that touch
them are estimates, and so are the power and the IR drop, which take the macro power that the specification states.
ASAP7 has no LVS deck, so the GDS's metal and vias were traced to the cells' pins and no device was extracted. The DRC
deck ran on 47 of the die's 231 windows. Four mutants survived the engine's draw: ``load_begun_q`` stuck at 0
(``cand_seq``), ``tree_valid_q`` stuck at 1 in a quadrant's clock-gate enable (``sad_array``) and two reset terms of
clock-gate enables (``cost_track`` and ``sad_array``). They are listed here, and no test answers them yet.
