T3: clean rebuild of both levels as CI runs them
================================================

Both levels were rebuilt from a clean clone with an empty HOME, step by step as ``make test`` runs them, with the
engine's build reused for the top. This is the state that the README's pending rows describe.

.. list-table::
   :header-rows: 1

   * - figure
     - ``me_engine``
     - ``me_top``
   * - placed setup WNS at SS
     - 0.0 ps
     - -137.5 ps (TNS -101,483 ps)
   * - routed setup WNS at SS
     - +2.57 ps
     - -269.6 ps (TNS -239,375 ps)
   * - routed hold WNS at SS / FF
     - +15.25 / +6.99 ps
     - +23.98 / +5.14 ps
   * - router violations, unrouted nets
     - 0, 0
     - 0, 0
   * - cells after routing
     - about 53,000
     - 65,112 of the top's own (LVT 44.4%, RVT 55.6%)
   * - equivalence with the RTL
     - equivalent
     - equivalent (engines compared at their pins)

Clock insertion at SS in the top: 224.4 to 237.3 ps to the eight engine clock pins (skew 12.9 ps), and 424.5 to 449.3
ps to the top's own registers (spread 24.7 ps), which are matched to the registers behind the engine pins. Flat
insertion and skew across the hierarchy have not been measured by the flat timing script on this build.

Step times: engine bench check 111 s, engine synthesis to placement 103 s, engine early sign-off 221 s, engine clock
tree to GDS 176 s, engine equivalence 27 s; top bench, coverage and mutants about 17 minutes at -j 8, top synthesis to
placement 385 s, top floorplan check 49 s, top early sign-off 137 s, top clock tree to GDS 688 s, top equivalence 18 s.

The engine's floorplan check failed on this build: the read registers of five banks lie 20.4 to 26.1 um from their
pin edges (limit 20 um), and 297 of 10,714 flops are on no scan chain. Both are listed in ``signoff/pending``.
