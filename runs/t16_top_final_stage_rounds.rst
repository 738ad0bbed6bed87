T16: the top's final stage with a timed balance, the test nets repaired and SLVT recovered
==========================================================================================

The top of release 1.1 (run C3) has three weaknesses in its final stage that design review cases 37 and 44 and the
release's SLVT figure name: the leaf balance is made once from a fixed step of 16 ps and not timed again, ``scan_en``
and ``test_mode`` are never sized for slew after routing (sign-off read 306.9 ps on ``u_engine3/test_mode`` against
320 ps), and no cell goes back from SLVT by slack, so the last setup repair left the top at 20.38% SLVT. This run
changes the final stage in three places and rebuilds the top from the same routed layout as C3; synthesis, floorplan,
placement, clock tree and routing come out byte for byte as C3's.

Cause
-----

On C3's routed top, before the balance, the registers are clocked 426.4 to 453.3 ps at SS on sign-off's extraction.
The fixed step gave every leaf more than 8 ps early one ``BUFx2`` and timed nothing after. One buffer adds 13 to 16 ps
ahead of a ``BUFx8`` leaf driver and 21 to 22 ps ahead of a ``BUFx16f`` or ``BUFx24``, and a buffer's input loads the
upper net less than the driver that it stands in front of, so the leaf's neighbours come up to 3 ps earlier. Leaves
8 ps early landed 9 to 12 ps late, and leaves just under 8 ps early that got no buffer ended 8 to 10 ps early:

.. code-block:: text

   release 1.1, final report:  top_registers 8251: insertion 428.4 to 453.3 ps, mean 441.9, spread 24.9
   leaves more than 8 ps early: 17; more than 8 ps late: 23, 15 of them behind a delay buffer

Fix
---

1. The balance (``even_leaf_clocks``, now in ``flow/top/even.tcl``) runs in up to six rounds on the stage's
   extraction. Each round gives every leaf more than 6 ps from the target one more delay buffer, or the next faster
   master (``BUFx2``, ``BUFx4f``, then ``BUFx4f`` SLVT) for a leaf whose last buffer was taken back or that ends late
   behind its buffer, times the tree, and takes back each change that left its leaf farther from the target. The
   session's timing foretold sign-off's extraction of the result within 0.4 ps at both ends.
2. Ahead of the balance, both test nets are timed as plain nets for a design repair with a 20% slew margin. It found
   44 slew violations at that margin, resized 44 cells and put 40 buffers on 40 nets.
3. After the last repairs are routed, each SLVT cell whose paths, and those through its drivers, keep 10 ps of setup
   slack with its LVT twin goes to that twin (``recover_flavour`` in ``flow/common/flavours.tcl``), the most slack
   first, each swap timed; hold stays at the repair's 2 ps margin or what it had, the loads' slew under 288 ps, and
   the clock network and the registers stay. A last look at the worst path takes swapped cells back if it falls under
   the margin. The twins share footprint and pins, so no cell moves and no wire changes. 10,132 cells had the
   slack, and 9,781 moved.

Figures
-------

Both columns are the top's final stage on C3's routed layout with six threads. The release column is C3's final
stage rebuilt here, which reproduces C3's final report.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (C3)
     - T16
   * - final stage run time (``make final-top``, four sessions and three extractions)
     - 8 min 9 s
     - 9 min 9 s
   * - delay buffers ahead of leaf nets
     - 49
     - 82 (27, 30, 3, 1, 1 taken back in rounds 1 to 5)
   * - top registers at SS (final report)
     - 428.4 to 453.3 ps, spread 24.9 ps
     - 433.9 to 453.0 ps, spread 19.0 ps
   * - top registers at FF (final report)
     - 273.7 to 297.1 ps, spread 23.4 ps
     - 273.9 to 295.6 ps, spread 21.8 ps
   * - leaves more than 8 ps early; late
     - 17; 23
     - 0; 8, none behind a delay buffer
   * - sign-off clock skew of the top's registers
     - 25.5 ps (run T15)
     - 21.8 ps
   * - slew at ``u_engine3/test_mode``
     - 307.4 ps (final stage), 306.9 ps (sign-off)
     - 192.6 ps (final stage); sign-off's worst pin reads 284.4 ps
   * - SLVT cells of the top
     - 10,648 (20.4% of 52,208)
     - 761 (1.4% of 52,902)
   * - final report, setup at SS; hold at FF
     - +2.3 ps; +1.5 ps
     - +0.4 ps; +1.4 ps
   * - sign-off (``--only timing,electrical``), setup; hold
     - +3.6 ps; +2.0 ps
     - +0.01 ps; +4.9 ps, 8 of 8 checks passed
   * - flat timing (``make check-flat-timing``), setup; hold; skew
     - +18.6 ps; +7.3 ps; 105.9 ps
     - +2.8 ps; +16.1 ps; 103.8 ps
   * - top power alone (sign-off ``--only power``)
     - 26.74 mW
     - 26.82 mW

The eight leaves still more than 8 ps late were late before the balance, which only adds delay; the latest register
(453.0 ps) sets the spread. The final stage's cells rose by 694: 33 more delay buffers, 40 buffers on the test nets,
83 more hold buffers and 537 more buffers from the setup repair, which could not bring the predictor inputs to its
2 ps margin:

.. code-block:: text

   final |  0 | 5431 | 538 | 0 | 4 | +0.0% | 0.520 | 0.0 | 0 | u_dispatch.pred_in_data\[30\]$_DFF_P_/D

The predictor inputs lost their setup. The balance raises the mean of the top's registers by 0.8 ps at SS, and their
budget counts from a register near that mean. Sign-off's reference register at FF came 0.9 ps later (268.2 ps), but
the final stage's own reading of the same ports moved 2.1 ps earlier (266.9 to 264.7 ps), so its hold repair padded
these inputs by about 4 ps that sign-off does not need: sign-off reads +4.9 ps hold at FF and +0.01 ps setup at SS on
them, where the final report reads +1.4 and +0.4 ps. This stays open (design review, case 61).

Power
-----

Sign-off's power check of the top alone (``signoff run signoff/me_top.toml --only power``, 4 minutes) reads 26.82 mW
against C3's 26.74 mW: clock 7.17 mW (6.95), sequential 14.71 mW (14.70), combinational 4.94 mW (5.09) and leakage
0.050 mW (0.172). With that run's activity, parasitics and libraries in an OpenROAD session, putting the 9,781 cells
back on SLVT gives 26.996 mW, so the swaps save 0.176 mW at the top: 0.126 mW of leakage, 0.048 mW of internal and
0.003 mW of switching power. The 33 more delay buffers of the balance and the repairs' new cells take about as much
back in clock and repair power, and the block reads 8 x 74.115 + 26.82 = 619.74 mW against the target of 620 mW
(619.66 mW in C3). The engine's share of the swap (0.155 mW an engine) is in run E8 and was not kept.

The project's SLVT check (``make check-slvt``) reads 761 of 52,930 cells at the top (1.44%) and 10.75% for the
block (13.14% in C3). The final netlist is proved equal to the RTL (``make equiv-top``, 7 seconds). Not run: the
top's whole sign-off, its record and release runs, the IR check and ``make cell-classes``.
