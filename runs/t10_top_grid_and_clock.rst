T10: top power grid for the 1.9% share, and the top's clock levelled with the engines' middle
==============================================================================================

With the memory power gone from the top's locked limits, the sign-off command measured the top's power and static
drop for the first time, on a rebuild of the T9 layout (``--only power,ir``):

.. code-block:: text

   PASS  power        4 of 4 items passed
           note: each me_engine counts with the 74.69 mW of its own run
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 3.886 % (at most 1.9), 27.2 mV at u_engine7 (844.533, 205.2)
           fail drop/VSS: 3.618 % (at most 1.9), 25.3 mV at u_engine1 (410.805, 54.54)

Both worst points lie at the middle of an engine. The ir step's current file showed why: the command draws a hardened
block's current at the middle of each of its supply pin straps, so each engine's 107 mA entered its 24 M6 straps of
a rail at x = the engine's middle, 0.78 um from the nearest top via, and converged on the single M7 strap there
through the mesh. The M6 segments next to that point carried up to 5.7 mA each. An own OpenROAD analysis of the same
layout with the same sources and resistances (``scripts/ir_map.tcl``) read the same 3.89%, and with one group of
layers' resistance cut to a tenth at a time it split the drop:

.. list-table:: Sensitivity of the VDD drop on the T9 grid
   :header-rows: 1

   * - resistance cut to a tenth
     - drop
   * - none
     - 3.89%
   * - M6 (the engines' pin straps)
     - 1.10%
   * - V6 (the joins to them)
     - 3.82%
   * - M7 and V7
     - 3.53%
   * - M8, M9, V8 and V9 (mesh and bump vias)
     - 2.59%

The grid was then redrawn on the floorplan, with the engines' power alone (the top's own cells draw 28 mW of the
626 mW), and each variant analysed at both rails:

.. list-table:: Floorplan variants, static drop (VDD / VSS)
   :header-rows: 1

   * - variant
     - drop
   * - T9 grid: M7 every 10.8 um a rail, M8 and M9 1.6 um every 8 um
     - 3.88% / 3.62%
   * - M7 in VDD and VSS pairs at 10.843 um (20 to a column pitch), a pair across every engine's middle
     - 2.35% / 2.59%
   * - M8 and M9 2.0 um every 6 um, M7 as T9
     - 2.99% / 2.84% (at 2.0 um every 5 um; that gap breaks the 1.0 um spacing of wide wires)
   * - both, M8 and M9 2.0 um every 5 um
     - 1.26% / 1.52% (spacing broken, as above)
   * - both, M8 and M9 1.5 um every 5 um
     - 1.63% / 1.83%
   * - both, M8 and M9 2.0 um every 6 um (chosen)
     - 1.40% / 1.66%

The chosen grid (commit ``2d25f8a``) computes the M7 pitch and offset from the placed engines. The flow was rebuilt
from the floorplan on the E5 engine with the top's registers levelled with the middle of the engine registers'
span (commit ``7f2bbcd``), and the whole sign-off ran on it:

.. code-block:: text

   PASS  ir           2 of 2 items passed
           drop/VDD: 1.4307 % (at most 1.9), 10 mV at u_engine4 (193.941, 205.2)
           drop/VSS: 1.5026 % (at most 1.9), 10.5 mV at u_engine2 (627.669, 54.54)
   PASS  power        4 of 4 items passed          power_mw=627.83
   PASS  drc          3 of 3 items passed
   FAIL  slack        37 of 39 items passed
           fail hold/func/FF: -0.001306 ns (at least 0), broadcast_column[2][1]$_DFF_P_/QN to u_engine6/release_valid;
                2 of 19696 endpoints miss, by 0.001757 ns in all
   FAIL  record       16 of 19 items passed        (synthesis and area figures moved with the new engine views)
   SIGNOFF FAIL me_top (not signed off): 28 passed; failed: slack, record

.. image:: ../doc/images/me_top_ir_vss.png

The VSS map at M7 (``scripts/ir_map.tcl`` on the signed-off layout, 1.50%): the drop now gathers along the M7 pair
over each engine's middle, highest over the inner engines.

Clock and hold
--------------

Levelled with the middle of the engine registers, the top's registers sat 5.5 ps ahead of it at SS in the flow, and
the flat check read 105.1 ps of skew over all sinks (memories included), insertion 354.7 to 459.8 ps, setup +0.6 ps
and hold +19.2 ps. The top's hold buffers fell from 11,894 (T9) to 8,639. Sign-off found hold into an engine 1.3 ps
short, where the flow read +8.8 ps. The capture clock at the engine pin differs: sign-off reads the trunk's east leg
(``clk_trunk_east``, about 2.8 kOhm of M7 wire) 78.7 ps long at FF, and the flow 64.0 ps, on nearly equal
parasitics (29.1 and 27.1 fF).

A wider rule on the trunk's legs (0.12 um on M4 and M5, 0.16 um on M6 and M7, double spacing) was tried to cut that
resistance. The flow then estimated the trunk 55 ps faster and put four delay buffers ahead of it, but the routed legs
came out with 50 fF and more resistance than before, and the routed top read -60.5 ps of setup and 253.7 ps of flat
skew. The rule was dropped. The top's registers are now aimed 15 ps after the engine registers' middle, which with
the 17 ps steps of the delay buffers leaves out the engine-side buffer; T11 records the result.
