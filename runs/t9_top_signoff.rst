T9: whole sign-off of the top at the layout of T8
==================================================

The layout is T8's with the top's routed repair timing ``test_mode`` as a plain net. The whole sign-off ran with
``--record``, ``signoff run signoff/me_top.toml -D power_sources=build/me_top/power_sources.toml --record``, and took
41 minutes beside other work, 40 of them until the DRC deck ended.

.. code-block:: text

   PASS  bench        14 of 14 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   ERROR power        error run: power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero
   ERROR ir           (the same)
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL me_top (not signed off): 27 passed; failed: power, ir

With the two rows of ``signoff/pending`` the verdict is open, not passed. Both stop on the same entry: the
specification's memory power stands in the top's locked limits, but at the top the memories lie inside the engines'
layouts, which the command takes whole as hardened blocks. Each engine's power and drop are measured in its own run
(E4); the top's are not.

.. list-table:: Figures of the report
   :header-rows: 1

   * - figure
     - value
   * - setup slack, ``func``, SS
     - +6.5 ps (``shift``: +3,256.6 ps)
   * - hold slack, ``func``, SS / FF
     - +18.7 / +1.8 ps (``shift`` at FF: +1.8 ps)
   * - clock arrival at SS, skew at the top's registers, port skew, slew
     - 424.7 ps, 18.9 ps, 8.8 ps, 32.3 ps
   * - DRC, router violations
     - 0, 0 (633,225 markers in 17 rules that stock blocks also break, not judged; 541 of 2,704 windows)
   * - cells
     - 29,434 synthesized, 67,969 placed at the top; 338,628 synthesized with the eight engines
   * - utilization, wire
     - 68.0%, 976,772 um
   * - line and branch coverage
     - 99.7%, 99.2%
   * - mutants killed, all and control
     - 90.0%, 85.0%
   * - timed endpoints, exceptions
     - 39,828, 14 (484 endpoints excepted)

Three mutants of the top's draw survived. ``test_mode`` stuck at 0 in the west reset synchronizer's clear closed the
west port for a cycle after test mode fell; ``reset_core`` now pulses the core reset in test mode on an idle block and
checks that ``fill_ready`` and ``pred_ready`` stay at 1. Built by hand with that one mutation, the old bench passed and
the new one fails. Two survivors have no test that answers them yet: the inverted bit 11 of ``base_total_slot_q`` in
one engine's ``sad_array``, and bit 16 of ``pair_cost_q`` stuck at 0 in one engine's ``cost_track`` compare, which
shows only where a candidate's cost passes 65,535 against a masked one.

The project's own checks
------------------------

.. code-block:: text

   XSTATE PASS
   scan: 10714 of 10714 scan flops on 12 traced chains, the longest 893 (limit: under 1000)        SCAN PASS
   scan: 94078 of 94078 scan flops on 33 traced chains, the longest 2937 (limit: under 4000),
         8 flops without scan at this level                                                       SCAN PASS
   slvt: block: 92817 of 482473 cells SLVT, 19.24% (limit 28%)                                    SLVT PASS
   ir: me_engine: 0.346% (limit 0.8%)
   ir: FAIL me_top: build/signoff/me_top/report.json gives no ir_drop_pct                         IR FAIL
   flat: setup WNS -1.5 ps, hold WNS 8.3 ps
   flat: all 94035 flops on clk: insertion delay 321.4 to 466.7 ps, skew 145.3 ps
   flat: 93963 flipflops alone: insertion delay 366.1 to 466.7 ps, skew 100.6 ps
   flat: 72 memories alone: insertion delay 321.4 to 399.3 ps, skew 77.9 ps                       FLAT FAIL

Every script also ran on its bad input (``make check-own-bad``) and failed there, as it must. The flat setup miss is
``u_east_reset.second_stage`` to ``pred_ready``: read flat, the output budget counts from the mean arrival over the
engines' registers too, which lies later than over the top's alone. The flat skew counts the memories' clock pins,
which the engines clock about 80 ps ahead of their registers. Both stand in ``signoff/pending``, as does the IR split,
which has no figure for the top.
