T7: the top with hold kept through the engines' scan pins, and its whole sign-off
==================================================================================

T6 left one shift-mode hold miss on a link between an engine chain and a top segment, since the functional constraints
cut every path through the engines' scan pins and the layout times only that mode. T7 cuts setup alone there, so the
layout repairs the links' hold. The layout is T6's otherwise.

.. list-table:: Flow figures at SS
   :header-rows: 1

   * - stage
     - WNS / TNS (ps)
     - hold SS / FF (ps)
     - cells
   * - placement
     - 0.0 (worst +24.3) / 0
     - +21.1 (SS)
     - 44,956
   * - detailed route, fill, extraction
     - -23.0 / -238
     - +22.4 / +1.0
     - 67,737

The router ended with no violation and no unrouted net. The whole top flow, synthesis to extraction, took under seven
minutes at six threads.

Whole sign-off
--------------

``signoff run signoff/me_top.toml -D power_sources=build/me_top/power_sources.toml`` took 31 minutes, 30 of them in
the DRC deck:

.. code-block:: text

   FAIL  slack        36 of 39 items passed
           fail setup/func/SS: -0.015445 ns (at least 0), pred_data[0] to u_dispatch.pred_in_data[0]$_DFF_P_/D;
                12 of 19570 endpoints miss, by 0.06379 ns in all
           (hold/func/FF -0.00376 ns and hold/shift/FF -0.003752 ns, pred_data[54], 12 endpoints each)
   FAIL  gatesim      0 of 20 items passed
           fail synth/test=workload: fails from seed1, seed2, seed3, ones: %Error: sad_array.sv:315: Assertion failed
                in me_top_tb.dut.u_u_engine3.u_sad_array
   ERROR power        error run: power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero
   ERROR ir           (the same)
   FAIL  drc          fail rule/V6.S.1-2-3: 80929 of 'Min. spacing between V6 : 45nm' at (916.63, 149.85) in me_top ...
   FAIL  levels       fail me_engine: build/signoff/me_engine/report.json says FAIL
   ERROR record       error run: runs/signoff.csv has no row for me_top: run once with --record, and commit it
   SIGNOFF FAIL me_top (not signed off): 23 passed; failed: gatesim, power, ir, drc, slack, levels, record

Bench, coverage, mutants, equivalence, RTL, crossings, clocks, constraints, electrical limits, placement, grid,
routing and LVS passed. Causes and what followed:

- ``slack``: the predictor inputs. The port's budget counts from the mean clock arrival of the top's registers, which
  at FF lies 24 ps ahead of the predictor registers' own arrival and at SS 9 ps behind it. With the derates the path
  needs about 68 ps against hold at FF, and the five hold buffers that give it take about 150 ps at SS, of the 250 ps
  that the 65% budget leaves. Setup and hold miss together on the same 12 registers, so no padding mends both. The
  miss stays open in the pending list (review case 18).
- ``gatesim``: the gate-level runs start from random register states, and the engines' reset registers read released
  before the reset reached them, so an engine assertion fired at time 0. The bench now holds the design's assertions
  off until both resets have been released. Rebuilt from the sign-off's own gate-level sources with that bench, all
  ten runs passed from a random and an all-ones start.
- ``power`` and ``ir``: the specification's macro power stands in the locked limits of both levels, but the memories
  are macros of the engine layouts, not of the top's, and the command stops on that. The top's power and static drop
  were not measured.
- ``drc``: the stacked vias from the M2 rails to the M7 straps had their V6 cuts 34 nm apart (``CUTSPACING 34 34`` in
  ``via6_7_544_54_1_8_66_66``), against 45 nm. That connection now takes the 0.078 um cut pitch of the others.
- ``levels``: the engine's last whole run had failed on a pending row with nothing under it; the row is gone and the
  engine is run again.
- ``record``: the top's figures are written with ``--record`` on the next whole run.

The project's own checks on this layout
---------------------------------------

.. code-block:: text

   slvt: block: 92592 of 482243 cells SLVT, 19.20% (limit 28%)                                   SLVT PASS
   scan: 94078 of 94078 scan flops on 33 traced chains, the longest 2937 (limit: under 4000),
         8 flops without scan at this level                                                      SCAN PASS
   flat: setup WNS -438.5 ps, hold WNS 18.0 ps
   flat: all 94035 flops on clk: insertion delay 321.4 to 475.5 ps, skew 154.1 ps
   flat: 93963 flipflops alone: insertion delay 366.1 to 475.5 ps, skew 109.4 ps
   flat: 72 memories alone: insertion delay 321.4 to 403.7 ps, skew 82.3 ps
   flat: FAIL skew 154.1 ps, over 120 ps                                                         FLAT FAIL

The eight flops without scan are the two stages of the four reset synchronizers, whose asynchronous clear has no scan
twin on the platform. The flat setup miss is a scan path in the functional mode, ``scan_in[3]`` to an engine flop's
``SI``: the constraint that cuts setup into the engines' scan inputs named the engine pins with ``-to``, which flat
timing, where those are a module's pins, does not take as endpoints. It now uses ``-through``, as the cut through the
scan outputs does. The flat skew counts the memories' clock pins, which the engine clocks about 80 ps ahead of its
registers by design, so that the fakeram's 50 ps hold needs few buffers; over the flip-flops alone it is 109.4 ps.
