E8: SLVT cells back to LVT in the engine's final stage (trial)
================================================================

Release 1.1 moved no cell off SLVT by slack beyond what the table aim gave the engine. This trial ran the top's new
slack-driven swap (``recover_flavour`` in ``flow/common/flavours.tcl``, run T16) in the engine's final stage, on run
E7's routed engine read through its own extraction: every SLVT cell whose paths, and the paths through its drivers,
keep 10 ps of setup slack with the LVT twin goes to that twin, the most slack first, with hold held at the engine's
5 ps margin and the loads' slew under 288 ps. The clock tree, the registers, the cells on the paths to and from the
ports and every cell that loads their nets were kept, so that the engine's timing views would not change. The
engine's stages ran in 1 minute 34 seconds, the final stage in 43 seconds.

Of the engine's 5,512 SLVT cells, 5,016 had the slack and 3,770 moved (6 of them taken back on the worst path), which
took the SLVT share from 12.1% to 3.8%. The final report's setup went from +12.3 to +10.0 ps, hold stayed +9.9 ps.
Sign-off (``signoff run signoff/me_engine.toml --only slack,electrical,power``, 16 minutes) passed its three groups:

.. list-table::
   :header-rows: 1

   * - figure
     - E7
     - E8 trial
   * - SLVT cells
     - 5,512 (12.1%)
     - 1,742 (3.8%)
   * - sign-off setup at SS; hold at FF
     - +14.1 ps; +9.7 ps
     - +14.1 ps; +9.7 ps
   * - power (sign-off, typical corner, bench workload)
     - 74.115 mW
     - 73.960 mW
   * - clock, sequential, combinational, macros, leakage
     - 4.32, 7.07, 5.89, 56.83, 1.229 mW
     - 4.32, 7.07, 5.74, 56.83, 1.204 mW

With the sign-off run's own activity, parasitics and libraries in an OpenROAD session, putting the 3,770 cells back on
SLVT gives 0.155 mW more, 0.025 mW of it leakage, 0.115 mW internal and 0.014 mW switching power: 1.24 mW for the
eight engines. At the typical corner and 25 C the twins' leakage counts little; most of the saving is the LVT
cells' smaller internal energy.

The views changed nonetheless. The engine's minimum period in its timing view went from 698.94 to 703.98 ps, and the
setup and hold arcs of ``batch_valid``, ``fill_phase``, ``fill_valid``, ``pred_valid`` and ``release_valid`` moved by
0.12 ps, although no cell on those paths or on their nets was swapped: the views are written with switching
neighbours counted by their timing windows, and the swaps move those windows. A trial at a 12.4 ps margin, the
engine's own worst slack, changed them too. The top was therefore synthesized, placed and routed again on the new
views. Synthesis and floorplan came out the same, placement did not (40,993 cells placed against 39,985). On that
top the final stage of run T16 gave sign-off setup +3.4 ps and hold +4.5 ps, but the clock tree stage put a delay
buffer ahead of the engine trunk, the routed engine pins spread over 23.9 ps (9.0 ps in C3) and the top's registers
came 21.4 ps after the engine registers' middle (+8.2 ps in C3), so flat timing failed:

.. code-block:: text

   flat: setup WNS -27.9 ps, hold WNS 6.4 ps
   flat: all 94035 flops on clk: insertion delay 384.8 to 506.6 ps, skew 121.8 ps
   flat: FAIL skew 121.8 ps, over 120 ps

The failing paths are the output ports (``pred_ready`` from ``u_dispatch.pred_ready_q``, ``result_data`` from
``u_merge``), whose budgets flat timing counts from the mean over every register. The engine's swap was not kept:
the engine stays as in run E7, and applying it waits for a release that closes the top again on the new views.
