M1: the metal revision of the engine
====================================

The metal revision makes the base candidate's cost its SAD alone on the routed engine of run S1, with spare tie-high
cells, wires and vias (specification, section "Metal revision"). ``make metal-engine`` patches the sources, writes
the reference netlist and runs ``eco/metal/eco.tcl``; the stage takes about 40 s and its views a minute.

The edit
--------

The first edit took every load of the 32 base vector registers that was not on a scan path: 69 pins on six tie-high
cells. 28 of them were the registers' own hold muxes, so the registers loaded a constant in every cycle without a
predictor write, and scan links through inverter pairs would have been taken as functional. The edit now keeps the
hold muxes and follows buffers, hold cells and inverters on the scan path:

::

    metal: 41 loads of the base vector to tie, 60 on the scan path and the hold muxes kept
    metal: spare_cost1_tiehi_0 drives 12 pins: _61101_/B2 _61097_/A2 _61092_/B3 ...

In the first run, a spare tie-high with no connection at all read as added in sign-off's frozen check once the edit
connected it (``cells_added`` 6). Each spare tie cell for a fix now drives a net of its own from its insertion.

The route
---------

Every net that the edit leaves alone is held by ``dont_touch`` while the router runs. The detailed router finished
with no violation in three iterations. ``make check-metal`` on the last engine:

::

    cells: 277914 in the base, 0 added, 0 removed, 0 resized, 0 moved or turned
    nets: 36 with other pins (0 new), 0 gone, 37 existing nets with other wires
      rerouted without a change of pins: 1, such as ['_01490_']
    layers touched: M1 M2 M3 M4 M5 M6 VIA12 VIA23 VIA34 VIA45 VIA56
    nets on the block's pins routed again: 0
    clock nets routed again: 0
    spare cells used: 4 TIEHIx1
    views ss: 3446 tables, largest difference 0.210 at ('ret_data[68]', 'clk', 'rising_edge', 'cell_rise', 1)
    views tt: 3446 tables, largest difference 0.149 at ('ret_data[7]', 'clk', 'rising_edge', 'cell_rise', 2)
    views ff: 3446 tables, largest difference 0.100 at ('ret_data[68]', 'clk', 'rising_edge', 'cell_fall', 1)
    PASS metal-only: no cell changed, the wires of the boundary are the base's, and every view table lies within 1 ps or 1% of the base's

The 36 nets are the 32 registers' outputs and the four tie nets. One net that the edit leaves alone was moved by the
router despite ``dont_touch``. On an earlier engine of S1 the views differed by up to 0.70 ps on the predictor
inputs' setup tables, since rerouted nets ran beside their wires, and the check's bound was set at 1 ps, half the
top's least sign-off margin on an engine pin in release 1.1. The view writer chooses each table's indices, so the
check compares the tables at the base's points.

Proof
-----

``make equiv-metal`` proves the layout against the reference netlist, register by register with scan held off, in
4 s. The reference's scan inputs, stitched only in the layout, are tied low; with them open the checker refused the
job. Against the patched RTL the checker found no relation between the registers within its budget, with the base's
synthesis stages as hints (1,800 s) and with hints from a synthesis of the patched RTL (673 s):

::

    diagnosis: registers without partner (none found): golden _4535_[0], golden _4535_[1], ... and 69 more
    diagnosis: registers without partner (clock gates): candidate spare_align0_clock_gate, ...
    Verdict: INCONCLUSIVE (exit 2)

That proof is not part of the sign-off; the function of the edit rests on sign-off's rtl check, the patched bench and
the gate-level runs.

The patched bench's test ``base_vector`` fails on the unchanged RTL and passes on the patched one:

::

    result 0 after reset (macroblock 0,0) does not match the model:
      got      tag 0000
        shape 0: ref 1 x 23 y 1 cost 870
      expected tag 0000
        shape 0: ref 2 x 0 y 0 cost 328
    BENCH FAIL

    base_vector: 12 of 18 macroblocks change winner, in 10 16x16 and 48 8x8 shape decisions
    18 results checked, 7169 cycles
    BENCH PASS

With the patched model, six of the ten existing tests also fail on the unchanged RTL, through the base candidate's
cost. The simulator exits 0 on a failing bench, whose ``fail()`` ends with ``$finish``; sign-off reads the bench's
last line, and a run by hand must read it too.
