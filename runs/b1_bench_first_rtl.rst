B1: first testbench run on the RTL
==================================

The ten runs of the top-level testbench were run in Verilator on the first complete RTL.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - workload
     - fail (header taken with two macroblocks in flight); figures printed
   * - reset_core
     - fail (result mismatch)
   * - reset_ring
     - pass
   * - backpressure
     - pass
   * - edge
     - pass
   * - base
     - fail (result mismatch)
   * - ties
     - fail (header taken with two macroblocks in flight)
   * - ring
     - pass
   * - early_pred
     - pass
   * - cfg_write
     - fail (result mismatch)

Causes, traced from the ports and confirmed in the RTL:

* A macroblock without grants gave its result and released its slot while the engines were still loading that slot
  after its go marker. The load's completion then marked the slot loaded for the next macroblock in it, which was scored
  against a mixed current block. The shortest failing header sequences were two macroblocks without candidates followed
  by a base-only or a windowed one.
* Headers transferred into the fill input queue while two macroblocks were in flight, and the configuration was captured
  only when the header left the queue, so a register write after the transfer still changed that macroblock.
* Fill was not hidden at 56 batches a macroblock: the workload measured 78.37 candidates in 32 cycles at 56 batches,
  83.71 at 64 and 96.00 at 80. Each odd macroblock's 96 strip beats waited for the even macroblock of the same pair to
  finish reading, although they write a slot that only the previous pair reads, and the next header waited behind them.
  ``row_change_cycles`` was 478.

Fixes that followed: no go marker for a macroblock without grants, and an engine load aborted by a release; the
configuration captured at the header's transfer; window beats held only against macroblocks that read their strip slot.
