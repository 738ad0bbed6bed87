T2: top placement after the spine pipeline and reset changes
============================================================

The merge now combines returns on their way east, one lane per macroblock slot, with a register beside each engine
column. Batch, predictor and release signals reach the columns through spine stages, and credits come east one column a
cycle. The core reset is synchronized mid-spine and carried by three registers to each column and hub, and each side's
ports have their own reset synchronizer. The result output register drives the pins and loads only while empty, so
``result_ready`` reaches three flops.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - worst failing groups
   * - T1
     - -687.0
     - -939,699
     - merge gather -687, reset -659
   * - after a first rewrite
     - -218.1
     - -164,778
     - result data mux -218, column stages -183, upsampler -178
   * - T2
     - -172.1
     - -18,131
     - ``scan_out`` -172, ``pred_ready`` -97, merge chain -53, upsampler -47, east reset -31

Synthesis gives 29,862 cells and 8,374 registers, and placement ends at 42,845 cells. The west spine cut fell from about
117% to 41% of the M4 and M6 tracks.

What remains and why:

* ``scan_out``, -172 ps: the chains' last flops land far from the pins at the south centre, and the ports are timed at a
  5% output delay in ``func``, where they carry nothing.
* ``pred_ready``, -97 ps: the dispatcher's east-hub group pulls the predictor port registers 110 um from their pins.
* Merge chain, -53 ps: each stage is one column hop of 213 um plus a compare.
* Upsampler, -47 ps: 11-bit adders in a narrow region.

These are placement and constraint causes, except the last two, which are the limit of the present structure.
