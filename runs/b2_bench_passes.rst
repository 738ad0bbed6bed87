B2: testbench passes on the RTL, and the mutant run
===================================================

After the fixes of B1 all ten runs pass in the sign-off command's bench check (Verilator), about 11 s of simulation in
all. The workload is back at 56 batches a macroblock.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 19 s
    PASS  bench        14 of 14 items passed, 93 s
    figures: bench_scores_per_32_cycles=96 bench_row_change_cycles=482 bench_cycles=4132

Coverage passed (3 of 3 items). The first mutant run caught 25 of 30 in the draw over all modules (the bar is 26) and
passed the control draw. Survivors of the first run and the answer to each:

.. list-table::
   :header-rows: 1

   * - survivor
     - answer
   * - ``reset_sync``: ``test_mode`` stuck at 0
     - ``reset_core`` now pulses both resets in test mode and checks that nothing is reset
   * - ``upsampler``: no clip at 0
     - ``base`` has base regions of black and white pixels, past both clip limits
   * - ``layer_table``: an access started again while its request is held
     - ``ring`` reads ``STATUS`` while a result waits and checks the count exactly
   * - ``sad_array``: one bit of engine 6's base SAD inverted
     - ``base`` hands base tokens to every engine in both slots; whether this catches the mutant rests on the next
       mutant run
   * - ``cost_track``: bit 16 of an 8x8 pair cost in a compare
     - no test: an 8x8 cost is at most 48,896, so bit 16 is set only for a masked pair, which cannot beat pair 0, which
       always holds a real cost; this is an argument, not a proof

The second mutant run, on the strengthened bench, passed both draws::

    PASS  mutants      2 of 2 items passed, 1138 s

Survivors that remain, each a weakness of the bench that is still open: one bit of engine 6's base SAD (``sad_array``),
``test_mode`` in the core reset synchronizer (the test-mode pulse of ``reset_core`` catches it only where every
synchronizer is changed), bit 16 of an 8x8 pair cost (argued unreachable above), and in the control draw a tie-compare
bit in ``merge``, the drop of a beat without a header and the clearing of a header flag on the fill bus in
``fill_bcast``.
