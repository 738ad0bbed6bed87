T4: top clock tree, routing and first whole sign-off
====================================================

The top was built from the RTL of T2 through clock tree, routing, fill and GDS against the engine's routed views
(E3), and the whole sign-off ran once on that layout.

Clock tree
----------

The engine clock pins leave the clock net before the tree is built. A trunk of its own runs along the spine from two
centre buffers beside the tree's root, through one buffer between the columns of each half, to a buffer halfway
between the two pins of each column. The tree builder then builds the top's own tree from the clock pin, and delay
buffers go ahead of whichever side is early until the top's registers are level with the engine's latest register
behind its pins (``max_clock_tree_path`` of the engine's view). The ring clock gets its own tree.

A first try left the engine pins in the top's tree, which hung them at its leaves: 297 to 302 ps at the pins against
the budget of 280 ps. The trunk took them to 255 ps at the clock tree stage.

.. list-table:: Clock figures of the signed-off layout, extracted, SS (FF)
   :header-rows: 1

   * - figure
     - result
     - budget
   * - insertion at the engine pins
     - 215.2 to 221.3 ps (142.9 to 148.5)
     - 280 ps
   * - skew at the engine pins
     - 6.0 ps (5.6)
     - 30 ps
   * - top registers against the engine's latest register
     - mean -4.4 ps, -15.4 to +9.4 ps (mean -5.8, -16.7 to +5.6)
     - 20 ps
   * - top registers
     - 426.4 to 451.2 ps, spread 24.8
     -
   * - ring clock
     - 312.7 to 314.8 ps
     -

Causes and fixes
----------------

The first global route of the top failed at the west end of the spine: 3,067 nets crossed into the spine where the
router counted 2,169 tracks (``GRT-1285``), and 19,339 gcell edges overflowed. Synthesis names only the registers of
each unit, so the hub regions held the upsampler's and the ring's registers and kept all their logic out, which then
piled up at the spine's mouth. Each hub region now takes the logic ahead of its registers. The west cut fell from
114% to 41% of the M4 and M6 tracks, and the global route converged.

The first routed top missed setup by 489 ps, from an engine's scan output to the first flop of a top segment:
``u_engine1/scan_out[11]`` leaves the engine 644 ps after its clock pin in ``func``, where the engine keeps most of
the period for it. With ``scan_en`` held at 0 nothing that a scan output carries is captured, so the functional
constraints now cut paths through the engines' scan outputs, as they already cut those into the engines' scan
inputs. The segments also moved to the end of each chain, and each chain's last flop is now the one nearest the scan
pins, which took the ``scan_out`` ports from -212.9 ps to met at placement.

.. list-table:: Before and after, routed, as the flow reports it at SS
   :header-rows: 1

   * - layout
     - WNS (ps)
     - TNS (ps)
     - hold SS / FF (ps)
   * - first routed top
     - -489.3
     - -366,589
     - +32.3 / -4.2
   * - scan paths cut and chains reordered
     - -205.9
     - -147,301
     - +32.6 / +2.4
   * - signed-off layout, with the common flow of this round
     - -133.5
     - -47,216
     - +26.2 / +1.4

The flow reports with the sign-off aim, which counts port delays longer as the period of a missed clock would. The
sign-off itself read -50.2 ps and 57 failing endpoints on the same layout.

Stages
------

.. list-table:: Signed-off layout; timing at SS with the flow's sign-off aim, hold at SS and FF
   :header-rows: 1

   * - stage
     - cells
     - area with engines (um2)
     - setup WNS / TNS (ps)
     - hold SS / FF (ps)
     - wall time
   * - synthesis
     - 30,545 (8,374 registers)
     - 119,391 (estimate)
     - -176.4 (estimate)
     -
     - 50 s
   * - placement
     - 44,203
     - 178,262
     - -167.4 / -7,319
     - +13.7 (SS)
     - 2 min 15 s
   * - clock tree
     - 51,216
     - 179,392
     - -227.8 / -105,725
     - +1.8 / +0.7
     - 5 min 9 s
   * - global route and repair
     - 68,786
     - 180,767
     - -168.4 / -99,686
     - +26.4 / +0.9
     - 3 min 43 s with the detailed route
   * - detailed route, fill, extraction
     - 69,219
     - 180,802
     - -133.5 / -47,216
     - +26.2 / +1.4
     - about 40 s, and 45 s for the GDS

The global route ended 37 tracks over the capacity held back for the detailed router, on 37 gcell edges, each with
free tracks left, and the detailed route ended with no violation; 970,342 um of signal wire. Repairs after the tree
added about 17,000 cells, most of them hold buffers at the fast corner on paths between the engines and the top.
