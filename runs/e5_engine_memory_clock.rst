E5: engine memories clocked with the registers
===============================================

The flat timing check counts the 72 memory clock pins among the sinks of the core clock. On the T9 layout the skew
over all sinks was 145.3 ps against 120 ps, and the earliest sink was a memory clock pin. The engine hung each memory
on a buffer of its own, driven from a tree net whose edge arrives 80 ps ahead of the registers' mean, so that reads
gained time and writes needed fewer hold buffers. Timing of the routed E4 engine with that clock shows that the
memories need no lead at all (SS, 5% derates, 10% on the memories):

.. code-block:: text

   memory read, worst:   u_window1_bank3.u_macro/rd_out[6] -> bank_q[198]    slack 388.5 ps
   memory write setup:   u_window0_bank0.u_macro/addr_in[5]                 slack 132.4 ps
   memory write hold:    u_window0_bank3.u_macro/wd_in[12]                  slack 135.4 ps

The lead went from 80 ps to 30 ps, which only makes up for the macro's own buffer and its wire, so that the memories
land within the registers' spread. The engine was rebuilt from the clock tree (flow of commit ``ab0be11``) and signed
off whole with ``signoff run signoff/me_engine.toml``. The bench of that run already held the tests that answer the
mutant survivors of E4, which were being written at the time.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   SIGNOFF PASS me_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - E4 (lead 80 ps)
     - E5 (lead 30 ps)
   * - memory clock arrival at the clock tree stage, SS
     - 147.1 to 187.1 ps
     - 178.6 to 217.2 ps
   * - register clock arrival at the clock tree stage, SS
     - 198.0 to 213.3 ps
     - 196.1 to 211.5 ps
   * - setup slack, SS (sign-off)
     - +23.0 ps
     - +26.2 ps
   * - hold slack, FF (sign-off)
     - +13.2 ps
     - +10.3 ps
   * - hold buffers
     - 7,332
     - 7,191
   * - placed cells
     - 51,813
     - 51,685
   * - power
     - 74.7 mW
     - 75.0 mW
   * - static IR drop (limit 0.6% from this run on)
     - 0.346%
     - 0.298%

With the T9 top still in place, the flat check then read 111.8 ps of skew over all sinks (was 140.8 ps on the flow's
parasitics). The memories' own spread stays wide, 96 ps derated, because each memory's buffer drives a wire of up to
100 um to the clock pin on the macro's west edge.

The release bars: ``signoff run signoff/me_engine.toml --release`` on the same build (commit ``68c1bac``) ended
``SIGNOFF PASS me_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``. A first attempt,
started beside a clean rebuild and the CI rehearsal, lost its routing check to the kernel's out-of-memory kill
(``openroad exited with -9``) and was stopped.
