T6: the top's layout timing aimed at table timing
==================================================

The sign-off command times the top by the libraries' tables on extracted wires, with 5% derates and no term for
switching neighbours. The layout tool's default aim adds that term, and a late-data factor of 1.04 at this supply.
On the T5 layout the flow read -159.8 ps where sign-off read -86.3 ps, and its hold repair left 34 to 41 ps too much
delay at FF on every predictor input:

.. code-block:: text

   pred_data[50] (in)             2.7  269.8
   input14334/Y (BUFx4_ASAP7_75t_R)   20.7  290.5
   hold75587/Y ... hold105749/Y  six BUFx2, 11.2 to 16.5 ps each   363.8
   hold slack at FF (sign-off)                               41.2

Each of those buffers takes about 45 ps at SS, on a port whose outside budget leaves 250 ps inside the block.

Fix
---

The top's sessions aim at table timing: ``set_signoff_aim -share 1.01 -early 1 -coupling 1 -stacks 0 -ports 1``,
a hook of the top's own (the engine keeps the default aim, under which it signs off).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - T5
     - T6
   * - placed WNS / TNS (flow)
     - -50.3 / -122 ps
     - 0.0 (worst +24.3) / 0 ps
   * - routed WNS / TNS (flow)
     - -159.8 / -133,404 ps
     - -19.2 / -475 ps
   * - routed hold SS / FF (flow)
     - +18.7 / +4.0 ps
     - +15.1 / +0.9 ps
   * - sign-off slack check, setup
     - -86.3 ps, 58 endpoints, TNS -3,981 ps
     - -13.4 ps, 32 endpoints, TNS -164 ps
   * - sign-off slack check, hold
     - +5.5 ps
     - -0.8 ps (shift, FF), 1 endpoint

The placed target of the specification's trial netlist, WNS no worse than -36 ps, is met. What misses at sign-off:

- 32 predictor inputs, -13.4 ps at worst. At FF the mean arrival that the port budget counts from (255.4 ps, early)
  and the capturing register (307.6 ps, late) are 52 ps apart, so the path needs five hold buffers with 1.5 to 5 ps
  of hold slack left, and these take 150 ps of the 250 ps that the port leaves at SS.
- One shift-mode hold path at FF, ``u_engine3/scan_out[5]`` to ``batch_column[2][0]/SI``, -0.8 ps. The functional
  constraints cut all paths through the engines' scan pins, so the layout, which times the functional mode, never
  repaired their hold. T7 keeps hold on those links in the functional constraints.
