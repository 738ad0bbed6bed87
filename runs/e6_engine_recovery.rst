E6: the engine's repair cells by cause
======================================

Release 1.0's engine places 51,685 cells, of which 7,191 are hold buffers and 5,175 setup repair cells. The extended
``scripts/cell_classes.tcl`` sorted the hold buffers of that layout (run C2) by the path that they repair: 3,198 on
scan links, 3,113 ahead of the memories' inputs, 462 between registers behind different clock gates, 392 behind
input ports and 26 elsewhere. The run log of its clock tree stage named the largest cause outright:

.. code-block:: text

   [INFO RSZ-0046] Found 2288 endpoints with hold violations.
   [INFO RSZ-9967] 1212 of them meet hold and miss the margin alone. Under set_signoff_aim slacks hold what
   switching neighbours take, so a margin that was set for that is paid twice (-hold_margin, HOLD_SLACK_MARGIN).

The engine repaired under the layout tool's default aim, which adds a term for switching neighbours that sign-off
does not count. Each variant below ran the engine from the floorplan (about 70 s on 6 threads); cells are placed
cells without taps and fill, slacks the flow's final reading, from the second to last row on the sign-off
extraction (run T13).

.. list-table::
   :header-rows: 1

   * - variant
     - cells
     - hold buffers
     - setup repair
     - setup SS
     - hold FF
     - register clock SS
   * - release 1.0 (C2)
     - 51,685
     - 7,191
     - 5,175
     - +2.7
     - +6.2
     - 184 to 202 ps
   * - table aim, as the top's
     - 45,297
     - 2,422
     - 3,272
     - +13.1
     - +7.9
     - 213 to 231 ps
   * - and memory clocks within 15 ps of their aim
     - 46,231
     -
     -
     - +12.4
     - +8.2
     - 213 to 231 ps
   * - and a 45 ps memory lead
     - 46,780
     - 3,883
     - 3,316
     - +13.9
     - +7.7
     - 213 to 231 ps
   * - and hold cells (HB) in every step
     - 46,491
     - 3,292
     - 3,331
     - +20.9
     - +8.0
     - 239 to 256 ps
   * - table aim, no noise cures, 30 ps lead, window, HB in hold repair only (kept)
     - 45,527
     - 2,721
     - 3,267
     - +11.8
     - +7.8
     - 213 to 231 ps
   * - and scan chains relinked by clock arrival
     - 45,731
     - 2,464
     - 4,219
     - -12.6
     - +9.9
     - 213 to 229 ps

The kept variant's hold buffers: 1,711 on scan links, 673 ahead of the memories (725 with HB cells against 2,170
without), 210 behind other clock gates, 106 behind input ports, 21 elsewhere. Sign-off on it (``--only
slack,electrical,clocks``): setup +14.1 ps, hold +7.8 ps, all three groups pass.

Relinking the chains by clock arrival (latest first, 3 ps bins, after the tree) removed 340 scan hold cells, but the
links run on the functional ``QN`` nets, and the longer links cost 950 setup repair cells and 24 ps of setup. Most
scan links need a hold cell whatever the order, because ``QN`` to ``SI`` at FF is shorter than the hold time and the
8 ps uncertainty. Not kept.

With the hold margin at 2 ps the engine placed 45,255 cells, at 0 ps 44,982; the final hold stayed +6.2 and +7.9 ps,
held by other ends. The margin was kept at 5 ps for a difference between the engine alone and inside the top, but
flat timing at FF on the kept variant read the engine's worst hold as +7.78 ps inside the top, as alone, and the flow
and sign-off agree within 0.03 ps, so the margin rests on no measured difference (design review, case 25).

The table aim deepens the engine's tree by about 30 ps at SS. Under the default aim for placement alone and the
table aim from the tree on, the tree came back to 183 to 199 ps, but the engine placed 51,116 cells with 6,367 hold
buffers. Larger clusters (32 within 40 um), a ``BUFx24`` root and a 50 ps slew aim each made the tree slower (241,
277 and 263 ps at its start). The deeper engine tree moves the top's aim later; run T13 follows it there. None of these engines is kept: the top
did not close on the kept variant, and release 1.0's engine stays.
