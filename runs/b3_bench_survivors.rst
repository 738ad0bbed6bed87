B3: tests for the surviving mutants of E4 and T9
================================================

Six mutants of the sign-off command's draw had survived the bench (E4, T9). Each was applied by hand to a copy of the
RTL, outside ``rtl/``, with the RTL's assertions taken out as the command does, and run through all ten bench runs
from a start of zeros and from all ones, with the bench before and after the change. The bench now holds two new
checks (commit ``75b0118``); the ten runs take 6.1 s together.

.. list-table::
   :header-rows: 1

   * - mutant
     - old bench
     - new bench
   * - ``load_begun_q`` stuck at 0 (``cand_seq``, engine draw 18)
     - 20 of 20 runs pass
     - ``workload`` fails: 71.78 scores per 32 cycles, below the 96 of the specification
   * - bit 11 of ``base_total_slot_q`` inverted (``sad_array`` of engine 6, slot 1, top draw 0)
     - 20 of 20 runs pass
     - ``base`` fails at cycle 13,258 with a result mismatch
   * - ``tree_valid_q`` stuck at 1 in quadrant 0's clock-gate enable (``sad_array``, engine draw 21)
     - 20 of 20 runs pass
     - 20 of 20 runs pass
   * - the clock-gate enable of the cost pair registers stuck at 1 (``cost_track``, engine draw 104)
     - 20 of 20 runs pass
     - 20 of 20 runs pass
   * - the reset term taken out of word 6 of set 1's gate enable (``sad_array``, engine draw 106)
     - 20 of 20 runs pass
     - 20 of 20 runs pass
   * - bit 16 of ``pair_cost_q[2][4]`` stuck at 0 at one compare (``cost_track``, top draw 29)
     - 20 of 20 runs pass
     - 20 of 20 runs pass

The workload run now fails when the measured rate is under 99% of 96 scores per 32 cycles. With ``load_begun_q``
stuck at 0 an engine reloads a slot that it has already loaded, slot 0 wins every restart, and slot 1 loads only after
slot 0 is released, so the results stay right and only the rate falls. The inverted ``base_total_slot_q`` bit also
inverts the register's hold path, so the stored bit flips every cycle and a read is wrong only after an odd number of
hold cycles. Every base-layer read of the old bench came exactly two cycles after the store. The base run gains a
section of 96 macroblocks with 9 or 18 batches each, a current block close to the upsampled base, and late
predictors (200 cycles, 60% stalls), so that engines hold a batch at the cost stage and read the stored sums after
holds of every length. Bits 0, 11 and 15 inverted in each of the 16 engine and slot pairs (48 mutants by hand) all
fail it.

Four mutants change no port of ``me_top``. Their traces of every port, every ring packet and every valid engine
return matched the unmutated RTL over all runs and both starts. What they change is an engine's ``ret_data`` while
its ``ret_valid`` is 0, which ``merge`` never reads (it fills such a lane with ones), and which the specification
leaves undefined:

- Quadrant 0's gate with ``tree_valid_q`` at 1 differs only while the tree stage holds half 0 of a row under 8 and is
  invalid. Outside reset a left-half load is always followed by the right-half load in the next cycle, so half 0
  never stands invalid there. After a reset the accumulator may gather garbage, but every batch starts at row 0
  half 0, which loads the accumulator.
- The cost pair registers loading every cycle hold, at every edge where ``ret_data`` loads (the edge after ``fire``),
  what they held at ``fire``. The one difference is the first cycle of a reset, in which ``ret_valid`` is already 0.
- Word 6 of set 1 holding in reset is read only by ``current_q``; a batch of slot 1 needs ``loaded_q[1]``, which
  reset clears and only a full load of 64 steps, step 12 writing word 6, sets again.
- The quadrant cost is at most 49,150, so bit 16 is set only for a masked pair (131,071), and the compare changes only
  when pairs 4 and b are both masked. Pair 0, the base cost, is never masked, so ``wins[b]`` is already 0.

These four stay listed as survivors. A bench that compared ``ret_data`` while ``ret_valid`` is 0 would catch three
of them, but would test bits that the specification does not define. The top's draw after the change also left
three survivors that no run reaches: bit 0 of the final compare of ``merge`` slot 1 (two returns of one macroblock
never differ in ``pos_x`` bit 0 alone, since batches start on multiples of 4), the drop of a fill beat before the
first header after a reset (the interface requires that beat to be a header), and the fill bus column's header bit
without reset (every core reset lasts at least two cycles, and the cleared bit of the stage before replaces it).

.. code-block:: text

   me_engine  all : 96.667 % (at least 85), 29 of 30 caught
              control : 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
              lines : 99.572 %, branches : 99.31 %
   me_top     all : 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
              control : 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)
              lines : 99.734 %, branches : 99.18 %
