X5: the ECO with every register held and the logic kept
========================================================

Design review cases 34 to 36 found three weaknesses in the ECO's repairs on the recovered base: they resized 14
registers (fill and predictor input registers, in size or threshold voltage) and moved two, so four leaf clock nets
were routed again; the hold repair ran at a margin of -0.01 ps, which counts an end between -0.01 and 0 ps as met;
and neither script kept the repair from rebuilding logic, which the frozen check forbids.

Both ECO scripts now change three things:

- Every register is held by ``set_dont_touch`` and locked in place before the repairs (``hold_registers`` in
  ``eco/layout.tcl``), and gets its placement status back after legalizing.
- Setup repair runs without pin swaps and gate copies, and the ECO's load hook keeps the logic for every step.
- Hold is repaired only at the ends that miss it, each aimed 1 ps past 0, in the ECO's hold hook; ends that meet it
  are not padded, which in run X4 took setup from the fill inputs.

The new scripts ran first on release 1.1's base (the top of run C3, rebuilt here with the same scripts and the same
result), then on the base of run T16, each in about 8.5 minutes with six threads. Neither hold repair found an end
that missed hold on the first rounds; the last round on T16's base repaired one.

.. list-table::
   :header-rows: 1

   * - figure
     - C3 (release 1.1's scripts)
     - X5 on C3's base
     - X5 on T16's base
   * - cells resized; of them registers
     - 113; 14
     - 101; 0
     - 280; 0
   * - cells moved; of them registers
     - 196; 2
     - 194; 0
     - 194; 0
   * - cells disturbed (project's check), limit
     - 307 of 2,089
     - 294 of 2,089
     - 473 of 2,117
   * - clock cells changed
     - 0 of 433
     - 0 of 433
     - 0 of 466
   * - final report, setup at SS; hold at FF
     - +2.9 ps; +0.8 ps
     - +2.2 ps; +0.8 ps
     - +3.4 ps; +0.3 ps
   * - sign-off (``--only timing,frozen``), setup; hold
     - +5.1 ps; +1.7 ps (whole run)
     - +3.7 ps; +1.6 ps, frozen passed
     - +2.5 ps; +3.9 ps, frozen passed

On C3's base the fill inputs, whose registers the old repair had resized, set the ECO's setup at sign-off (+3.7 ps on
``fill_in[107]``), 1.4 ps lower than release 1.1's; every other figure stays. On T16's base the ECO's worst ends are
the predictor inputs, as at the base: setup +2.5 ps on ``pred_in_data[11]`` and hold +3.9 ps on ``pred_in_valid``,
against the base's +0.01 and +4.9 ps. Both sign-off runs
(``signoff run signoff/me_top_eco.toml --only timing,frozen``) passed 9 of 9 checks, in 10 and 12 minutes. The
register check (``make check-eco-disturbance``) counts no flop resized, and a comparison of both DEFs finds all
8,376 registers in master, place, orientation and status as in the base. On T16's base the ECO netlist is proved
equal to the base's register by register (``make equiv-eco``), and flat timing of the ECO on its sign-off netlist
and parasitics reads setup +10.6 ps, hold +16.3 ps and 103.8 ps of skew (C3: +18.2 and +6.6 ps).
