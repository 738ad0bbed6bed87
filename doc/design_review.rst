Design review
=============

The plan was reviewed before design work by working concrete cases through it, and a second set of cases was worked through
the plan and the requirements later. Each row gives the failing case, its severity, the fix that the specification now
carries, and the bench run or flow run that covers it. Bench runs are named by their ``+test`` plusarg.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Dispatching a macroblock only after its predictor arrives leaves one macroblock in flight. At 56 batches a macroblock
       the block scores 96 x 224 / (247 + T), which is 87 at a predictor turnaround T of 1 cycle.
     - high
     - The candidate set does not depend on the predictor. Engines start a macroblock's batches early and hold one finished
       batch at the cost stage until the predictor arrives.
     - ``workload`` with T = 8, figure ``scores_per_32_cycles``
   * - 2
     - An enhancement macroblock with no legal window has no batch, so the merge emits at once and the late base return lands
       in the next macroblock's slot. Equal costs of a window and the base candidate resolve by arrival order.
     - high
     - The base token uses a credit and counts as a return. The base candidate has reference index 2 and position 0 in the
       tie order. A macroblock without candidates gets a defined result, in order.
     - ``base``, ``ties``
   * - 3
     - A batch from position 104 or 108 spans up to window column 134, in the strip that is being written for the next
       window. Waiting for the strip costs about 30% of throughput; not waiting scores mixed pixels.
     - high
     - Each batch carries ``last_x``. Masked candidates take the largest cost, and no read for a valid candidate passes
       column 127.
     - ``edge``
   * - 4
     - A core reset with a merge slot part-way leaves that slot's clock gated off, so the stale count and costs survive into
       the next macroblock. With a synchronous reset, ``pred_ready`` is still 1 at the first edge after ``rst_n`` falls.
     - high
     - Clock-gate enables include the domain reset. Port ready and valid outputs are ANDed with the asynchronously asserted
       synchronizer output.
     - ``reset_core``, ``reset_ring``, four-state simulation
   * - 5
     - At 14 columns from a first column of 4, the 29-pixel span covers groups 0 to 4, two of them in bank 0. At 10, batches on
       multiples of four rescore or skip two columns.
     - medium
     - The supported values are 4, 8 and 12.
     - first synthesis record in runs/
   * - 6
     - Two current-block register sets are 4,096 flops, and the pipeline adds about 2,000, against four chains of under
       1,000.
     - medium
     - Ten engine chains of under 1,000 flops; at most three engine chains in a top chain.
     - scan shift simulation and the chain length check
   * - 7
     - Counting the right half of the last row puts the result register at cycle 14, with no spare cycle for a transport
       stage from the west column.
     - medium
     - The latency table counts the right half, folds the adder tree into the difference stage and uses the engine's output
       register as the best-of-batch stage: 11 cycles, split 8 in the engine and 6 at the top at most.
     - latency assertions in ``me_engine`` and ``me_top``, exercised by every run
   * - 8
     - At a row change 288 window beats wait for the last macroblock, about 600 cycles at one beat every other cycle, which
       gives 93 rather than 96 over a 1280-pixel row.
     - medium
     - Every cycle carries a window beat while no batch is outstanding. The scoring rate is measured within a row, and the
       row change cost is its own figure.
     - ``workload``, figure ``row_change_cycles``
   * - 9
     - 300 + 300 ps of insertion delay becomes about 655 ps with the 5% late derate and the clock driver. Opposite engines add
       about 55 ps of derated skew to 90 ps nominal.
     - medium
     - Insertion budgets of 270 ps in the engine and 280 ps at the top, skew of 40, 30 and 20 ps nominal, reported derated by
       the flat timing script.
     - flat timing script on both levels' routed results
   * - 10
     - At the cut west of column 3, about 880 wires cross a 40 um spine, 61% of the M4 and M6 tracks before clock, scan and
       vias.
     - medium
     - The spine is about 48 um, the top about 984 by 246 um, about 56% of the tracks at the busiest cut.
     - global route congestion of the first top placement

Second set of cases
-------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 11
     - Window beats accepted at full rate at a row change travel west to east while the first grant travels east to west, so
       a beat can reach a far engine after it has started reading, and the single-ported bank reads and writes in one cycle.
     - high
     - Engines start a slot's batches only after that slot's go marker, which follows all its beats on the fill bus. After a
       window beat sent in a read cycle, the dispatcher grants nothing until that beat has reached every engine. Each engine
       asserts that no bank is read and written in one cycle.
     - ``workload`` row change, bank assertion in ``me_engine``
   * - 12
     - The ECO revision is signed off against the base revision's port budgets, so a result path that meets 45% but not 50%
       passes.
     - high
     - The ECO revision gets its own sign-off configuration with the 52% fill and 50% result budgets, a frozen table, the 4%
       limit and zero changed clock cells.
     - ECO sign-off run
   * - 13
     - A predictor sent before the previous macroblock's result, as for the first macroblock of a row, would overwrite the
       predictor that the macroblock in flight still uses.
     - high
     - Predictors are held per macroblock slot and belong to macroblocks by count. ``pred_ready`` is 1 only while the
       predictor's own register is free.
     - ``early_pred``
   * - 14
     - A 16x16 upsampled block needs 11 by 11 base pixels for a 4-tap filter, but the base-layer block had no defined size,
       beat count or edge rule.
     - medium
     - The base region is 11 by 11 pixels from row and column ``8 mb - 1``, one row a beat, with the filter, rounding and
       clipping of the interface document. Picture edges are replicated by the fetch unit.
     - ``base``, model comparison in every run with base candidates
   * - 15
     - After a core reset in mid-traffic the fetch unit holds a beat in the middle of a base-layer block, and every later
       block is misframed.
     - medium
     - All senders restart at a macroblock boundary after a core reset, and the block drops every partial block and
       predictor in reset.
     - ``reset_core``
   * - 16
     - A layer table or range write between a macroblock's fill and its dispatch makes the dispatcher wait for a base block
       that never comes, or search part of a macroblock with each range.
     - medium
     - Each macroblock captures its layer entry and the range when its header is accepted. Writes affect later macroblocks
       only.
     - ``cfg_write``

Cases found in layout and sign-off
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 17
     - The engine's skew budget of 40 ps and the 30 ps between engine pins allow a nominal spread of 70 ps. At 550 ps of
       insertion the 5% derates add about 50 ps to it, which is 121.5 ps against the 120 ps limit across the hierarchy.
     - low
     - The two budgets are not used up together. The flat timing script holds the whole hierarchy to the limit.
     - ``make check-flat-timing``
   * - 18
     - At FF the mean clock arrival that the predictor budget counts from and a predictor input register lie up to 52 ps
       apart with derates, so each predictor input needs about 68 ps of delay against hold at FF. Buffers that give it
       take about 150 ps at SS, of the 250 ps that the port's 65% budget leaves inside the block.
     - high
     - The top's layout aims at the table timing that sign-off uses, so that its hold repair adds no more delay than
       sign-off asks for, and keeps a hold margin of 2 ps. At T7, with a margin of 5 ps, 12 predictor inputs missed
       setup by up to 15.4 ps and hold by up to 3.8 ps. Since T8 they meet both, with a few picoseconds to spare.
       Sign-off reads their hold at FF about 6 ps worse than the flow and their setup at SS about 9 ps better, so
       since T12 the routed repair gives them one more hold round with a 7 ps allowance, which may take setup slack
       that the flow reads as short.
     - sign-off ``slack``, runs T7 to T9, T12
   * - 19
     - The engines clocked their memories about 80 ps ahead of their registers, for read time and fewer hold buffers.
       The skew limit counts every sink of the core clock, so the memories alone made the skew 145.3 ps across the
       hierarchy (T9), against 120 ps.
     - high
     - The memories are clocked within the registers' spread (lead 30 ps, which only makes up for their own buffer
       and wire). Their read paths had 388 ps of setup slack with the early clock, so they lose nothing.
     - ``make check-flat-timing``, runs E5 and T11
   * - 20
     - Sign-off draws a hardened block's current at the middle of each of its supply pin straps. With M7 straps every
       10.8 um a rail, each engine's 107 mA converged through its own M6 straps and one M7 strap at its middle, and the
       top's drop read 3.89% against its 1.9% share.
     - high
     - M7 straps in VDD and VSS pairs, one pair across every engine's middle at a pitch that divides the column step,
       and M8 and M9 straps 2.0 um wide every 6 um. The top reads 1.43% and 1.50%.
     - sign-off ``ir``, ``make check-ir-split``, run T10
   * - 21
     - Levelling the top's registers with the middle of the engine registers (case 19's run) left hold into the
       engines 1.3 ps short at sign-off, where the flow read +8.8 ps: sign-off reads the trunk's 2.8 kOhm legs up to
       20 ps slower at FF. Sign-off also reads the predictor inputs' hold up to 5 ps below the flow.
     - medium
     - The top's registers are aimed 15 ps after the engine registers' middle, and the top's hold margin is 7 ps. A
       wider wire rule on the trunk made the routed legs slower and was dropped.
     - sign-off ``slack``, runs T10 and T11
   * - 22
     - The ECO raises the fill budget (inputs and ``fill_ready``) to 52% and puts the result outputs at 50%. Flat timing counts an output's
       budget from the mean arrival over every register, most of them in the engines, and gives no credit for the
       clock path that the launching top register shares with the top's registers. It read the ECO's ``fill_ready``
       at -21.7 ps and ``result_data[41]`` at -19.2 ps, 26 to 35 ps worse than the ECO's own timing.
     - high
     - The ECO repairs setup once more with every output budget on ``clk`` 40 ps tighter, then sets them back. Flat
       timing reads +4.6 ps on the sign-off command's parasitics (C2); tightening only the revised ports had taken
       ``pred_ready`` to -8.1 ps there.
     - ``make check-own-eco``, runs X2 and C2

Review of the cell and power recovery plan
------------------------------------------

The plan of the section on cell and power recovery in the specification was worked through on the trial layouts of
runs E6 and T13, with flat timing at FF added for the boundary. The fixes below are in the plan. Runs E7 and T14
added figures to cases 23, 25 and 32, and the clean run of release 1.1 (C3) to cases 23, 28 and 29; the cases still
marked open stay open in release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 23
     - Flat skew on the trial layouts is 124.4 ps against 120 ps. The derates add 45.7 ps, so the nominal spread may be
       74.3 ps; it is 78.7 ps, set by the top's registers, which land -9.5 to +26.0 ps from their aim against a 20 ps
       budget. Lowering the top's insertion alone cannot close it while the top is aimed at the engine registers.
     - high
     - Open: hold the top's routed tree to its 20 ps budget around the aim (about 118 ps flat). The aim cannot drop far,
       since engine-to-top setup has +12.8 ps in flat timing at SS. On run E7's shallower engine and a 5 ps aim, flat
       timing reads a skew of 101.3 ps (run T14), but the top's routed tree still spreads over 26.9 ps, which sign-off's
       extraction reads and the layout tool's does not. Release 1.1 evens the routed leaves on sign-off's extraction
       (spread 24.9 ps) and reads 105.9 ps of flat skew over every sink (run C3).
     - ``make check-flat-timing``, runs T13, T14 and C3
   * - 24
     - The 15 ps aim into the engines was given three different sizes (20, 10 and 6 to 11 ps), the last measured on a
       top register.
     - high
     - Measured on release 1.0's top: sign-off's extraction clocks the engine pins 8 to 13 ps later than the layout
       tool's at both corners. The specification states that figure once.
     - run T13
   * - 25
     - The engine's 5 ps hold margin follows from no measured difference: the engine reads +7.78 ps hold at FF alone
       and inside the flat top, and its flow and sign-off readings agree within 0.03 ps. It costs 272 to 545 cells an
       engine.
     - medium
     - The margin stays at 5 ps: the sign-off command's help (topic closing) reports a block's hold 4 to 6 ps worse
       inside a top than alone on this platform. Open: a flat run at FF on a signed-off recovered block to show it.
     - runs E6 and E7
   * - 26
     - The top's 7 ps hold margin is needed on the predictor inputs and the paths into the engines, but applies to every
       top end. At FF every engine-to-top end has at least +29.0 ps in flat timing.
     - medium
     - Open: the margin applies to those paths alone, once hold at SS on the engine outputs is checked too.
     - run T13
   * - 27
     - The plan claimed that the top's hold cells behind engine outputs would cost eight times as many inside the
       engines. Engine outputs reach 163 top registers an engine, so the cells are already paid once an engine.
     - low
     - The budgets stay for the measured hold in flat timing at FF (+35.3 ps into the engines, +29.0 ps out).
     - run T13
   * - 28
     - On the new base the top holds 49,909 instances, so the ECO's 4% is 1,996 cells, while the ECO's sign-off
       configuration still allows 2,724 (4% of 68,106). An ECO of 1,997 to 2,724 cells would pass sign-off and fail
       the project's own count.
     - high
     - The ECO's limits are derived from the base that it runs on: 4% of release 1.1's 52,236 cells is 2,089, in the
       sign-off configuration and in the project's check, and the ECO disturbs 307 cells (run C3).
     - ``make check-eco-disturbance``
   * - 29
     - The ECO's 40 ps flat allowance on output budgets covers release 1.0's offset between the mean over all registers
       and the top's own, which grows with the top's lag behind the engines. On the trial layouts it is estimated at
       42 ps.
     - medium
     - Measured on the new base in the clean run: with 40 ps flat timing read ``result_valid`` at -3.8 ps, 55.4 ps worse
       than the ECO's session, and failed. The allowance is now 60 ps, and flat timing of the rebuilt ECO reads
       setup +18.2 ps.
     - ``make check-own-eco``, run C3
   * - 30
     - The first draft of the plan misstated the trial top's misses (hold at FF "5 to 20 ps") and left out its setup
       misses.
     - medium
     - The specification quotes the final reports: setup -13.3 ps and hold -2.6 ps in the flow, hold -9.9 ps at SS and
       -24.4 ps at FF in flat timing, for one variant, and the range over all of them.
     - run T13
   * - 31
     - Figures of the first draft did not match the reports (SLVT share, electrical repair cells, memory-input hold
       cells, release 1.0's tree spread, the top's insertion rise).
     - low
     - Taken from the final reports: 12.4%, 856, 673, 20.8 ps on the sign-off extraction, 58 ps.
     - runs E6 and T13
   * - 32
     - The memory clock window does not clock the memories ahead of the registers: in the trial engine the latest
       memory is 10.8 ps after the latest register at SS, and would set the late end of the flat skew once case 23 is
       closed.
     - low
     - Open: the aim counts the memory buffer and its wire from their own arrival. Run E7's engine clocks its memories
       at 192.7 to 214.4 ps against registers at 182.6 to 197.9 ps at SS.
     - runs E6 and E7
   * - 33
     - The specification said that a clock gate gets the clock no earlier than the registers that drive its enable.
       ``u_sad_array.u_sad_gate`` is clocked 121 ps before ``u_window_align.right_q``.
     - low
     - The sentence is corrected; the enable has +192.9 ps of setup in flat timing.
     - run T13

Review of release 1.1's flow
----------------------------

The flow of release 1.1 (runs T15 and X4) was worked through on its layouts before the clean run C3, by cases: hold at
FF across the engine boundary, skew with the final stage's leaf balance, the ECO's disturbance on the new base, the
tie cells, and the specification's figures against the reports. Flat timing, the top's whole sign-off and the ECO's
sign-off were not among the layouts' reports then; they ran in C3.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 34
     - The ECO's repairs resize registers: 13 on the new base (fill and predictor input registers), two of them also
       moved, so four leaf clock nets lose their wires and are routed again (+1.0% to +7.4% of capacitance). No clock
       cell changes, but the leaf nets' loads do, and the project's disturbance check compares loads by name only.
     - medium
     - Fixed: both ECO repair scripts hold every register by ``set_dont_touch`` and lock its place, and restore its
       status after legalizing. On C3's base the ECO resizes and moves no register (run X5).
     - ECO sign-off ``frozen``, ``make check-eco-disturbance``, run X5
   * - 35
     - The ECO's hold repair runs at a margin of -0.01 ps, so an end between -0.01 and 0 ps counts as met, and no
       repair follows the last extraction. The ECO ends at +0.84 ps hold at FF against the base's +1.48 ps.
     - medium
     - Fixed: the ECO repairs only the ends that miss hold, each to +1 ps, and pads none that meet it (run X5).
     - ECO final report, ECO sign-off ``slack``, run X5
   * - 36
     - Neither ECO repair script keeps the repair from rebuilding logic, which the frozen logic check forbids. It did
       not happen on the new base.
     - medium
     - Fixed: both scripts repair setup without pin swaps or gate copies, and the ECO's load hook keeps the logic
       for every step (run X5).
     - ECO sign-off ``frozen``, run X5
   * - 37
     - The final stage's leaf balance is made once and not timed again: 15 of its 49 leaves land more than 8 ps past
       the target, 18 leaves stay more than 8 ps early, and a slope of about 6 ps remains. It sets both ends of the
       top's 24.9 ps spread against the tree's 20 ps bound.
     - medium
     - Fixed: the balance runs in rounds, times the tree after each on the same extraction, takes back a buffer
       that leaves its leaf farther from the target and tries a faster one; on C3's routed top the spread is 19.0 ps
       (run T16).
     - final report clock summary, sign-off ``clocks``, run T16
   * - 38
     - The specification put the 2,182 more hold buffers behind engine outputs down to the earlier aim into the engines
       and the final stage's margin. The earlier aim makes that hold easier, and the final stage added 575 hold buffers
       in all; every engine-to-top end has at least +34.1 ps of hold at FF.
     - low
     - The statement is withdrawn. The cause was found in release 1.2 (run T16): the route stage repaired hold on
       global routes, which read the top's tree 34 ps late at FF, and the last repair padded ends that already met its
       margin. Both are fixed in the flow.
     - ``make cell-classes``, runs T15 and T16
   * - 39
     - The boundary figures and the aim into the engines in the specification were those of release 1.0 and of the
       trial layouts of run T13 (15 ps aim, +35.3 and +29.0 ps).
     - low
     - The specification gives the 5 ps aim, where it lands (+8.2 ps at SS, +1.8 ps at FF) and release 1.1's boundary
       hold (+29.6 ps in, +34.1 ps out).
     - runs T15 and C3
   * - 40
     - The ECO's section gave release 1.0's base (68,107 cells, limit 2,724, 432 clock cells), the removed predictor
       hold round and the old pin places.
     - low
     - Updated from the release 1.1 logs (52,236 cells, 2,089, 433 clock cells, pins at 0.240 um from y 207.948 um).
     - run X4
   * - 41
     - The tie step follows buffers only, not inverter pairs, and nothing checks that each tie output then drives one
       load, or keeps a later repair from sharing tie cells again.
     - low
     - Open. On release 1.1 it removed 8 buffers and placed 28 tie cells, one for each load; sign-off's electrical
       check passes.
     - sign-off ``electrical``, run T15
   * - 42
     - The engine's whole sign-off on the new layout fails its record check, since ``runs/signoff.csv`` holds release
       1.0's cell area and wire length.
     - medium
     - The record is written again by the clean run of release 1.1.
     - run C3
   * - 43
     - The top's power goal covers the block, but a partial run of the top counts the engines at 0 mW; the 619.7 mW of
       run T15 was a sum by hand.
     - low
     - The whole sign-off counts each engine at its own run's power; run C3 reads the goal on that figure.
     - top sign-off ``goals``, run C3
   * - 44
     - The final stage and the ECO leave ``scan_en`` and ``test_mode`` under case analysis, so their slews are sized only
       in the routed repair. Sign-off reads 306.9 ps on ``u_engine3/test_mode`` against 320 ps.
     - low
     - Fixed: the final stage lifts the case analysis for a design repair with a 20% slew margin; on C3's routed top
       ``u_engine3/test_mode`` reads 192.6 ps (run T16).
     - sign-off ``electrical``, run T16

Review of the spare cells and the metal revision
------------------------------------------------

The plan of the sections on spare cells and on the metal revision in the specification was worked through on the
first engine of run S1 and its metal revision (run M1), with the top's placement of the same build for the top's
figures, before the flow was changed in answer.
The cases were a new flop in the cost stage, hold on a rewired register path at FF, the layers below the metal, the
spares' cost in clock and power, and the edit, the proof, the sign-off variants and the make rules. Timing came
from sessions of the layout tool and of the open timer on copies of those layouts at SS and FF, with the extracted
parasitics of run S1. The sign-off command ran only its equiv, rtl, frozen and goals checks on copies. Not checked:
the top's timing and power with spares, the ECO revision with spares, sign-off's timing of a gate whose enable is tied
high, the gate enable taken from the reset (case 45), ``make equiv-metal`` and the patched bench.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 45
     - A cluster's clock gate has its enable tied low, and sign-off's timer then gives the gate's output no clock in
       either mode. The clock does not reach the spare flops even in shift mode, where ``scan_en`` is held at 1.
       Sign-off's constrained check fails in both modes on the 8 scan inputs that follow a cluster
       (``u_cost_track.head_q[10]`` and 7 more). The scan links into, between and out of the spare flops are untimed at
       sign-off. The layout tool times them in shift mode (+21.6 and +13.9 ps of hold at FF on ``spare_cost0``) and adds
       no hold cell, so ``spare_scan_link`` is 0, not a count to be filled in.
     - high
     - The gate's enable is the active-high reset of the domain, the inverted output of the nearest reset register,
       which also clocks the tied data in during reset (``flow/common/spares.tcl``). Sign-off's constrained check
       passes on the engine (run S1). The engine's single ``rst_n_q`` register drives all 8 gates; their gating checks
       are in sign-off's slack check, which passes.
     - sign-off ``constrained`` and ``slack`` (shift), ``make cell-classes``, run S1
   * - 46
     - A late flop in ``u_cost_track`` takes a spare flop of the nearest cost cluster (registers of the unit lie at most
       46.3 um from one), and the plan moves the gate's enable to a tie-high. The open timer then clocks the cluster's
       flops but finds no path from or to them, since a gate with its enable held at 1 passes no rising edge. The layout
       tool times them. The rest holds: the gate is a leaf sink, the spare flop is clocked within 4 ps of the
       neighbouring cost registers at SS and FF, it stays on its chain, and an edit of that kind (enable to
       ``spare_cost0_tiehi_0``, data from ``head_q[8]``) passes sign-off's frozen items.
     - medium
     - The specification says that a fix takes the gate's enable from a live net: its own condition, or the reset's
       true sense through a spare inverter for a plain pipeline register, and never a tie cell. Not checked: whether
       sign-off times the flops with a tie-high enable.
     - sign-off ``slack`` and ``constrained`` of the fix, ``frozen``
   * - 47
     - The rtl check pairs registers by name, and a spare flop keeps its own, so the new register of a fix stays
       unmatched and rests on random runs. The reference netlist comes from the same edit script as the layout, so equiv
       proves the routing of the edit and nothing about the edit itself. The proof of the function is
       ``make equiv-metal``, which copies the base synthesis's stages as hints for the patched RTL. It has not run.
     - medium
     - Against the patched RTL the checker found no relation within its budget, with the base's hints and with hints
       from a synthesis of the patched RTL (run M1). The specification now names what proves what: ``make
       equiv-metal`` and sign-off's equiv prove the layout against the reference netlist register by register, and the
       function of the edit rests on sign-off's rtl check, the patched bench and the gate-level runs. The weakness that
       the edit itself is proved only by simulation stays open.
     - ``make equiv-metal``, bench ``base_vector``
   * - 48
     - The specification gives the rejected rewire of ``base_cost_q`` as 15 paths, about 150 cells of one cluster and 13
       constant registers. The netlist has 80 register pairs, 16 bits for each of the five shapes. A direct connection
       of each pair, with no cell and no wire, meets hold at FF by at least +20.4 ps on the 72 pairs measured (bits 14
       and 15 of the quadrants, which hold zero, were left out), so no hold cell is needed. The count that binds is 80
       inverters, against 7 in a cluster and 28 in the four cost clusters.
     - low
     - The specification's table gives these counts. The choice of the tie-high edit stands.
     - layout tool session at FF on run S1
   * - 49
     - ``HB1xp67`` gives 13 to 15 ps at FF, about a ``BUFx2`` (14 to 17 ps), so the 8 delay cells of a cluster give
       about 110 ps between them. Register paths need no hold cell (case 48, and one register-to-register hold buffer in
       all of the engine). A fix on a memory input needs about 50 ps at every corner, since the base put 828 hold
       buffers ahead of memory inputs. That takes all the delay cells of a cluster for one pin. The memory inputs are
       driven from ``u_cand_seq``, whose registers lie up to 125.6 um from the unit's two clusters (case 50).
     - medium
     - Two of the four ``HB1xp67`` in each cluster became ``HB4xp67`` (35 to 38 ps at FF).
     - ``make cell-classes`` (mix), a fix rehearsed on a memory input
   * - 50
     - The strips hold equal numbers of registers, not equal lengths, so clusters gather where registers are dense. In
       the engine the SAD array (6,026 registers) lies at a median of 40.7 um and at most 97.7 um from a cluster. The
       port registers (360) lie at a median of 49.6 um and up to 69.2 um away. ``u_cand_seq`` registers lie up to
       125.6 um from the unit's own clusters. At the top the farthest register lies 195.2 um from a cluster
       (``u_fill_bcast.bus[2][176]``), which gives the figure still marked XX. One in ten lies more than 114.2 um away,
       and the three broadcast clusters stand at x = 90, 117 and 467 um of 1,039 um. A gate 100 um away adds about
       200 um of wire to the path that it joins.
     - medium
     - Clusters now stand on strips of equal length of their unit, which spreads the top's broadcast clusters along
       the spine. The SAD array and the port registers have no cluster of their own, and the specification gives the
       farthest register's distance. Open: reach by unit in ``make cell-classes``.
     - ``make cell-classes``, runs S1 and a top placement
   * - 51
     - The edit takes every load of the 32 predictor registers that is not on a scan path as functional. 28 of the 69
       pins it moves are the ``OAI22x1`` gates that feed each register's own data input while no predictor is written.
       The registers therefore load a constant in every cycle without a predictor write, which contradicts the
       specification ("the registers still load the predictor"). The ports are unaffected, and equiv and rtl both pass,
       since nothing functional reads the registers any more. The tie nets still carry 28 needless loads, the farthest
       57 um from its tie, and the scan contents of those registers after capture differ from the base's.
     - medium
     - The edit leaves every load whose gate feeds the register's own data input, so 41 pins move, and the
       specification describes that.
     - sign-off ``equiv`` and ``rtl`` of the metal revision, ``make check-metal``
   * - 52
     - ``scan_only`` follows buffers and hold cells only. In run S1, 230 of the 10,762 scan links pass through inverter
       pairs. A predictor register whose link passed through such a pair would have its inverter taken as functional and
       tied, which cuts its chain. A buffer whose net reaches a port also counts as functional. Neither happens in run
       M1.
     - medium
     - The scan-only test follows buffers, hold cells and inverters. The scan shift simulation on the changed netlist,
       which ``make check-own-metal`` runs, covers the result.
     - ``make check-own-metal`` (``check-scan-engine``)
   * - 53
     - Below the metal nothing changed: the component (278,750 with fill and taps), pin, special net, via and rule
       sections of the two DEFs are byte for byte the same. The nets differ in 38 with changed pins and 39 with new
       wires, and no net on a pin or in the clock tree moved. ``net3374`` (a repair buffer's output in the vector logic)
       was held by ``dont_touch`` and was still routed again on M2 to M4. The check fails only on nets on the block's
       pins, so a moved clock wire would pass it, as it would pass sign-off's clock tree item (cells, places, sinks).
       ``eco.tcl`` also clears ``dont_touch`` on every net at its end, the spare tie nets included. The check lists no
       via layer, since its pattern misses ``VIA12`` names.
     - medium
     - The specification says that other nets may move where the router must. ``make check-metal`` fails on any moved
       net of the clock tree and lists the others, ``eco.tcl`` restores the ``dont_touch`` state that it found, and the
       via layers are read.
     - ``make check-metal``, ``make check-metal-bad``, run M1
   * - 54
     - Each tie-high drives up to 12 loads, taken greedily in load order, and its nets run 31 to 62 um. The ``TIEHIx1``
       view has no arc and no capacitance limit, so sign-off's electrical check passes such a net without judging it, as
       it passes the 26-load tie-lows of the base. The top's own rule gives each tie load its own cell beside it, so
       that no constant net is long. The code searches all 16 spare tie-highs, while the specification names those of
       the cost clusters.
     - low
     - With case 51's fix, 41 loads on 4 tie-highs of the cost clusters (run M1); the specification says that each
       load takes the nearest spare tie-high with room.
     - ``make check-metal`` (tie reach), run M1
   * - 55
     - The flow resized the spare clock gates: the engine has 6 ``ICGx6p67DC`` and 2 ``ICGx5p33DC`` in SLVT, and the top
       9 ``ICGx8DC`` in SLVT. An ``ICGx6p67DC`` has 6.4 fF on its clock pin, against 2.2 fF for ``ICGx1`` RVT. The count
       is 73 gates (8 in each engine and 9 at the top), not 81, which is the number of the engine's own gates. From the
       same synthesized netlist and flow as release 1.1, the spare engine's tree is one stage deeper (5 to 6 stages from
       the clock pin, now 6 to 7). Insertion at SS rose from a mean of 189.8 to 206.3 ps, and at FF from 113.2 to
       123.9 ps, with the same spread. Sign-off's power table reads the engine 0.317 mW higher, 0.301 mW of it in the
       clock buffers (662 of them, against 679), and the spare cells 13.3 uW. Eight engines add about 2.5 mW, against
       the spares' budget of 0.1 mW and the 0.34 mW margin under 620 mW.
     - high
     - The gates are held at ``ICGx1`` RVT by ``dont_touch`` and balanced through by the tree. Taking them off for the
       tree and joining them to a leaf afterwards gave a nine-level tree of 980 buffers; with the same placement and
       the gates balanced through, seven levels and 676 (run S1). The engine's tree is still deeper than release 1.1's
       (mean insertion 224.1 against 189.8 ps at SS), which makes its memories' clocks later and their inputs need more
       hold cells; that cause is open. Power is measured by the whole runs.
     - sign-off ``power`` and ``clocks``, top ``goals`` (620 mW), ``make check-flat-timing``, runs C3 and S1
   * - 56
     - Run S1's whole sign-off read the old reference netlist, which has no spares, so equiv left the last flop of each
       cluster undecided. With the committed variants (``3_spares.v``), equiv proves all 10,762 registers of the base
       and of the metal revision, and rtl rests only the 8 spare flops on random runs. The top's placement in the same
       build wrote no ``3_spares.v``, and ``tools/top.mk`` does not name it as a product of the place stage, so a top
       sign-off on that build has no reference.
     - low
     - ``tools/top.mk`` names ``3_spares.v`` beside ``3_place.v``, taps are left out of it, and the top's place stage
       ran again before its sign-off.
     - sign-off ``equiv`` of each level
   * - 57
     - Sign-off's frozen check counts a spare cell that gains its first connection as added. The metal revision reads
       ``cells_added`` = 6 (its tie-highs, with ``nets_rerouted`` = 39), so the goal ``cells_added`` at most 0 fails
       while every frozen item passes. A fix that uses one more tie-high reads 1.
     - high
     - Each spare tie cell for a fix drives a net of its own from its insertion, so it is connected in the base and
       no cell reads as added; the goal stays at 0.
     - sign-off ``frozen`` and ``goals`` of ``me_engine_metal``
   * - 58
     - In the ECO revision's metal variant the frozen table starts from the revision's own layout, so the 4% goals and
       the frozen clock tree read 0 against itself, and that variant shows none of the ECO's limits. The top's metal
       variant compares its layout with the same file, which cannot fail.
     - medium
     - The sign-off command refuses a frozen start that is the final layout itself (run C4). The pin revision's metal
       variant is frozen against the base's routed layout (clock trees, logic, outline), as its base variant is, so
       its goals read the ECO's figures against the base; the top's metal variant, whose layout is the base's routed
       DEF itself, holds no frozen table.
     - sign-off ``frozen`` and ``goals`` of ``me_top_eco_metal``
   * - 59
     - ``make signoff`` does not run ``signoff-metal``, nor ``make handoff`` ``handoff-metal``, although the metal
       revision is an ECO. ``runs/signoff.csv`` holds no row for ``me_engine_metal``, ``me_top_metal`` or
       ``me_top_eco_metal``, so their record checks have nothing to compare.
     - medium
     - ``make signoff`` and ``make handoff`` include the metal revision, and its first clean run is C4. Open: the
       metal tops are recorded once they sign off.
     - ``make signoff``, sign-off ``record``
   * - 60
     - The metal revision changes what is seen at the ports (predictor bits 47:32 are not read, and the base candidate
       costs its SAD), but the interface reference describes only the base.
     - low
     - The interface reference gives the metal revision's cost rule beside the base's.
     - bench ``base_vector``
   * - 61
     - The timed balance raises the mean of the top's registers by 0.8 ps at SS. Sign-off counts the predictor inputs'
       budget from a register near that mean, which comes 0.9 ps later at FF, while the final stage's own reading of
       those ports moves 2 ps earlier, so its last hold repair pads them by about 4 ps that sign-off does not need:
       sign-off reads +4.9 ps hold and +0.01 ps setup on them (release 1.1: +2.0 and +3.6 ps).
     - medium
     - Open. The final stage should read the ports' reference as sign-off picks it before its last repairs.
     - sign-off ``slack``, run T16
   * - 62
     - Moving the engine's SLVT cells with room to LVT saves 0.155 mW an engine, but changes the engine's timing views
       (its minimum period by 5 ps, five input arcs by 0.12 ps) although no cell on a port path moves, because the views
       count switching neighbours by their timing windows. The top is then placed anew; on one such top the engine
       pins spread over 23.9 ps and flat timing missed by 27.9 ps on output ports, with 121.8 ps of skew.
     - medium
     - Open. The engine keeps its cells in this release; the swap goes in with a release that closes the top again.
     - run E8
   * - 63
     - Release 1.2's tops miss the flat timing check on output ports, not on the predictor inputs that miss at sign-off.
       Across the hierarchy the core ports' delays stand against the clock pin nearest the mean over every register,
       an engine register clocked at 387.3 to 447.4 ps at SS, where the sign-off command, timing the top with the
       engines' views, takes a top register on the output paths' own branch of the tree. The base's outputs then have
       77 to 79 ps less than at sign-off and its inputs 19 ps more: ``pred_ready`` -23.0 ps (+54.1 ps at sign-off),
       ``result_data[9]`` -16.2 ps (+62.8 ps), ``u_dispatch.pred_in_data[0]`` -4.0 ps (-22.9 ps). The ECO misses at 19
       output ports by up to 9.9 ps although its second round repairs them with budgets 60 ps tighter. The base's final
       stage has no such repair.
     - medium
     - Open. Each top's miss is listed in ``signoff/pending`` under its own key, with its figure, and the flat check
       ends open on it and fails on anything else. Meeting it needs the base's outputs repaired against the flat
       reference, which relays the top; nothing was tried in this release.
     - ``make check-own``, ``make check-own-eco``, ``make check-flat-timing-rows``, run C5
