Angelfish-ME specification
==========================

Angelfish-ME performs the integer motion search of the conferencing encoder. For each 16x16 macroblock it scores every
candidate position of a configured search range in the reference windows that the layer reference-structure table allows
for the macroblock's spatial and temporal layer, and on enhancement layers also the 2x upsampled base-layer block. It gives
the best candidate of the 16x16 shape and of the four 8x8 shapes. The ports, registers, result format and cost are defined
in the interface document, which this specification does not repeat.

The block is ``me_top``, built in ASAP7 for 1.4 GHz. It holds eight identical hardened engine partitions (``me_engine``,
instances ``u_engine0`` to ``u_engine7``) and the shared logic between them. Every fill beat is broadcast to all eight
engines, so each engine holds the same windows and blocks and can score any batch of the macroblocks in flight.

Levels and size
---------------

.. list-table::
   :header-rows: 1

   * - level
     - contents
     - planned cells
     - outline
     - routing
   * - ``me_engine``
     - ``cand_seq``, ``window_align``, ``sad_array``, ``cost_track``, eight ``sram_256x64`` and one ``sram_128x64``
     - 35,000
     - 2:1, 62% starting utilization
     - M1 to M6
   * - ``me_top``
     - ``layer_table``, ``fill_bcast``, ``upsampler``, ``dispatch``, ``merge``, ``ring_ctrl``, eight engines
     - 30,000 of its own
     - 4:1, engines in two rows of four
     - M1 to M7, M8 and M9 for power

The size parameter ``CANDIDATE_COLUMNS`` (``me_pkg``) is the number of adjacent candidates in a batch. A batch reads a row
span of ``CANDIDATE_COLUMNS + 15`` pixels, which must lie within one 32-pixel read of four 8-pixel groups whose first
column is a multiple of 4, and batches of one macroblock tile the range without overlap. The values that satisfy both are 4,
8 and 12, and the block is built with 12, the only value that gives 96 candidates in 32 cycles. At 12 the engine
synthesizes to about 41,000 cells with 10,714 flops and routes at about 53,000 cells with its clock tree and repair
buffers (runs E2 and E3), and the top to about 30,000 cells of its own (run T2). The planned engine size is corrected to
these figures; the difference from the plan's 35,000 comes from the pipeline registers that the SAD and cost stages need at
714 ps. The ``cells`` entry of each level's sign-off limits (70,000 for the engine and 60,000 for the top) is a ceiling
at twice the first estimate, which the sign-off command takes 1.5 times for synthesized cells. It is not the planned
size.

Batches and candidates
----------------------

A batch is ``CANDIDATE_COLUMNS`` horizontally adjacent candidates at one vertical position ``y`` in one window, from
``first_x``, a multiple of 4, to ``first_x + CANDIDATE_COLUMNS - 1``. It carries ``last_x``, its last valid position.
Candidates beyond ``last_x`` are masked: they take the cost 131,071 and never win, and the engine reads no window column
beyond 127 for them.

For each macroblock the dispatcher forms, in this order: the base token if the base candidate applies, then for window 0
and then window 1, if enabled, for ``y`` from ``y_first`` to ``y_last``, the batches from ``x_first`` in steps of
``CANDIDATE_COLUMNS`` while ``first_x <= x_last``, each with ``last_x = min(first_x + CANDIDATE_COLUMNS - 1, x_last)``.

A batch takes 32 cycles in an engine. Each of the 16 rows is read once, as four 64-bit words in one cycle, and scored in two
cycles: the left eight pixels of every candidate, then the right eight. The left and right halves of rows 0 to 7 and 8 to 15
are the four 8x8 quadrants.

Macroblocks in flight
---------------------

At most two macroblocks are in flight. They occupy the macroblock slots 0 and 1 in turn, and slot ``s`` selects the
current-block buffer in the ``sram_128x64``, the current-block register set in the SAD array, the predictor registers and
the merge slot. A header transfers at the fill port only while fewer than two macroblocks are in flight, and its entry in
the four-entry input queue then takes a copy of the layer table and the search range. The header leaves the queue when a
slot is free, and the macroblock keeps the layer entry and range that it selects from that copy until its result has
transferred, when the slot becomes free. Because ``fill_ready`` is registered and cannot see the next beat, it rises while
two macroblocks are in flight only for a beat that the port already holds and that is not a header, so the fill port then
takes at most one beat every other cycle.

A macroblock becomes ready for dispatch when its ``fill_go`` beat has been accepted and, if the base candidate applies, its
upsampled base-layer block has been sent to the engines. ``fill_bcast`` then sends a go marker for the slot on the engine
fill bus behind every beat of that macroblock, and the dispatcher may grant the macroblock's batches. An engine starts no
batch of a slot before that slot's go marker has reached it and its current block is loaded, so every beat ahead of the
marker has been written in that engine before the engine reads.

A macroblock without a candidate, with no legal window over a usable range and no base candidate, gets no go marker on the
engine bus. Its go event goes to the dispatcher alone, so no engine loads its slot, and no load can outlast the
macroblock's early release and complete for the next macroblock of the slot.

Memories and their ports
------------------------

Each engine has nine macros behind wrappers.

.. list-table::
   :header-rows: 1

   * - wrapper
     - macro
     - count
     - contents
   * - ``sram_256x64``
     - ``fakeram_256x64``, 16.72 x 42.0 um
     - 8
     - window ``w`` bank ``b`` (instance ``u_window{w}_bank{b}``): 8-pixel column groups ``g`` with ``g mod 4 = b``
   * - ``sram_128x64``
     - ``fakeram7_128x64``, 16.72 x 21.6 um
     - 1
     - slot ``s``: current block in words ``64 s`` to ``64 s + 31``, upsampled base block in words ``64 s + 32`` to ``64 s + 63``

A window bank word holds 8 pixels. Strip slot ``t`` of window row ``r`` is word ``5 r + t`` of each bank (240 of 256
words), and bank ``b`` holds strip columns ``8 b`` to ``8 b + 7``. A window beat therefore writes one word in each of the
four banks of its window. A block word holds 8 pixels of one row half: word ``2 r + h`` of a block is row ``r``, columns
``8 h`` to ``8 h + 7``.

The banks are single-ported. A slot bit, generated in ``fill_bcast`` and carried with every beat along the fill bus,
alternates between write and read cycles. Engines read windows only in read cycles, and ``fill_bcast`` sends window beats in
write cycles. While no granted batch is outstanding, window beats are also sent in read cycles, and the dispatcher then makes
no grant until the last of them has reached every engine. A batch reads its row span once a row, in a read cycle, and holds
it for both halves, so each bank is read at most every other cycle. Each window has a write register of its own, which
takes a window beat from the engine's input register and writes it in the next cycle, so no register drives the banks of
both windows. The write register keeps the beat's slot bit, and rows are read only in cycles in which that bit shows a read
cycle.

Block beats carry four words for the ``sram_128x64``. An engine writes them in the four cycles after the beat arrives,
so ``fill_bcast`` sends at most one block beat (current or upsampled base) every four cycles. The engine reads the buffer
only to load a slot, in cycles when no block word is being written: after the slot's go marker, it reads the 32 current words
into the slot's register set and the 32 base words alongside, and scores the base candidate in the extra SAD column as it
goes, so the base candidate costs no batch time.

A window beat of strip slot ``t`` waits while the earlier macroblock in flight reads slot ``t``, that is every slot but
``(b + 4) mod 5`` for its window base slot ``b``. ``fill_bcast`` counts that macroblock as reading until its release has
come back along the spine, which is never earlier than its last batch.

Fill hides behind scoring within a row. An odd macroblock carries the next pair's strips (96 window beats) after its
``fill_go``, into the slot that only the previous pair read, so those beats go in while the even macroblock of the same
pair is still searched. The next even macroblock's header leaves the input queue once the result two macroblocks back has
transferred. With 56 batches a macroblock each engine spends 224 cycles on it, which covers the odd macroblock's strip
beats (192 cycles at one beat every other cycle), the next macroblock's 16 block beats (64 cycles), its load (64 cycles)
and the pipeline delays, as long as these overlap as described.

Engine interface
----------------

Every engine input is registered at the engine's north edge, and every output leaves a register. All engine ports are
synchronous to ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 24 6 6 64

   * - port
     - dir
     - bits
     - use
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - clock; synchronous reset, active low, two registers after the top's core reset synchronizer and registered once
       more at the pin, so the engine enters and leaves reset in the same cycle as the top registers that drive its inputs
       (a transfer that a top register starts in its first cycle out of reset is taken)
   * - ``scan_en``, ``test_mode``, ``scan_in[11:0]``, ``scan_out[11:0]``
     - in, out
     - 
     - scan; chains are stitched in the layout, and the RTL ties ``scan_out`` to 0
   * - ``fill_valid``
     - in
     - 1
     - a beat or go marker is present
   * - ``fill_phase``
     - in
     - 1
     - slot bit, every cycle: 1 in write cycles
   * - ``fill_kind[1:0]``
     - in
     - 2
     - 1 block beat, 2 window beat, 3 go marker
   * - ``fill_mb_slot``
     - in
     - 1
     - macroblock slot of a block beat or go marker
   * - ``fill_window``, ``fill_row[5:0]``, ``fill_strip[2:0]``
     - in
     - 1, 6, 3
     - window, row and strip slot of a window beat; beat index 0 to 15 of a block beat in ``fill_row[3:0]`` (0 to 7
       current block, 8 to 15 upsampled base block, each with the layout of the interface's block beat)
   * - ``fill_data[255:0]``
     - in
     - 256
     - pixels
   * - ``batch_valid``, ``batch_data[26:0]``
     - in
     - 1, 27
     - a batch or base token for this engine, as ``me_pkg::batch_t``
   * - ``credit_return``
     - out
     - 1
     - one cycle for each batch or token that leaves the engine's two-entry queue
   * - ``pred_valid``, ``pred_slot``, ``pred_data[55:0]``
     - in
     - 1, 1, 56
     - predictor of a slot, as ``me_pkg::predictor_t``
   * - ``release_valid``, ``release_slot``
     - in
     - 1, 1
     - the slot's result has transferred: its predictor is no longer valid
   * - ``ret_valid``, ``ret_slot``, ``ret_data[159:0]``
     - out
     - 1, 1, 160
     - one return for each batch or token, in grant order, with the best candidate of each shape as ``me_pkg::shape_best_t``

A batch at an engine waits in its queue until its slot's go marker has arrived and the register set is loaded, then runs
through the SAD array. Its SADs wait at the cost stage until the slot's predictor is valid, while the SAD array goes on with
the next batch. A base token needs the slot's loaded base SADs and the predictor, and passes to the cost stage without using
the SAD array. An engine holds up to two finished batches, one at the cost stage and one in the accumulators, before
the next batch waits. A predictor and a release of the same slot in one cycle leave the predictor valid, since the
predictor then belongs to the slot's next macroblock. The top sends a predictor to the engines before any release of the same slot that follows it, and the top
makes no go marker for a slot before that slot's previous result has transferred, so the engine never sees a slot reused
while it works on it. A release clears the slot's go and load state, so it must reach every engine before the slot's next
go marker, which the top's order of release, header and fill guarantees. A release or a go marker of a slot also ends a
load of that slot in progress, and the engine drops the words of that load still in its pipeline, so a load completes only
for the macroblock whose go marker started it. The go marker then loads the slot again from its first word.

Pipeline and latency
--------------------

From the clock edge that issues the last window read of a macroblock to ``result_valid`` is at most 14 cycles, with the
predictor present, the result port ready and no other macroblock ahead. The engine's share is at most 8 cycles, from that
edge to ``ret_valid`` at its pin, and the top's at most 6, from ``ret_valid`` at an engine pin to ``result_valid``. Each level
carries an assertion on its share.

.. list-table::
   :header-rows: 1

   * - cycle
     - level
     - stage
   * - 1
     - engine
     - bank output captured in the read register beside the banks
   * - 2
     - engine
     - window select and alignment of the left half
   * - 3
     - engine
     - left half: absolute differences and two-pixel partial sums; right half aligned
   * - 4
     - engine
     - left half: row sums; right half: absolute differences and partial sums
   * - 5
     - engine
     - left half accumulated into the quadrant sums; right half: row sums
   * - 6
     - engine
     - right half accumulated, batch sums moved to the hold register
   * - 7
     - engine
     - cost of each candidate, and the cheaper candidate of each pair of neighbors
   * - 8
     - engine
     - best of each shape, every pair against every other, engine output register
   * - 9
     - top
     - column register beside each engine column: the better return of the column's two engines, one lane for each slot
   * - 10
     - top
     - columns 0 and 1 merged beside column 1
   * - 11
     - top
     - columns 0 to 2 merged beside column 2
   * - 12
     - top
     - columns 0 to 3 merged beside column 3
   * - 13
     - top
     - final merge into the slot's running best at the east hub; its return count compared with the grants
   * - 14
     - top
     - result output register

The adder tree of the plan's first synthesis did not fit one cycle at SS, so the differences, partial sums and row sums
take three stages and the engine uses its whole share. The engine returns the window position of each winner, and the
merge turns it into a vector.

With the predictor present, the vector costs are ready before the SADs. While a batch is still in the SAD array, the
engine computes from the predictor the vector cost of each candidate, the difference of the vector costs within each pair
of neighbors and, for a base token, the base candidate's costs. In cycle 7 the right candidate of a pair is the cheaper one
when its SAD less the left one's, plus that difference, is negative, and the two candidates' costs are added beside that
sign. In cycle 8 every pair is compared with every other at once, and a pair wins a tie against any pair to its right, so
equal costs keep the smaller ``x``.

The top merges the returns on their way east instead of gathering them at the east hub. Each stage takes what the columns
west of it have sent, one column further, and adds its own column, so no stage carries a result across more than one
column and the final merge compares two values. The table counts a return of column 0, and a return of column ``c``
reaches the running best ``3 - c`` cycles earlier. Each slot has a lane of its own through every stage, so the returns
of one macroblock never wait behind those of the other.

A stage may be split where placed timing needs it, while each level stays within its share.

Time to a result
~~~~~~~~~~~~~~~~

The interface bounds the time from a macroblock's inputs to its result (interface reference, section "Throughput"). It
counts from the reference edge, the transfer of the last of the macroblock's ``fill_go`` beat, the last beat of its
base-layer block where it has one, its predictor and the result ahead of it, to the first edge at which its result can
transfer. For a macroblock of ``b`` window batches that time is at most ``32 ceil(b / 8) + 224`` cycles, with the result
port ready. The figure is the sum of the stages' worst cases below, which need not all occur at once, so it is an upper
bound rather than a typical time.

.. list-table::
   :header-rows: 1
   :widths: 70 12

   * - stage
     - cycles
   * - Go marker sent by ``fill_bcast``, apart from block beats: the release of the result ahead reaches ``fill_bcast``
       7 cycles after its transfer and frees the strip slots that it read, and up to four window beats follow (three
       ahead of the ``fill_go`` beat in the input queue, and that beat); or the last base-layer row passes the base row
       queue and both passes of the upsampler (15 cycles)
     - 16
   * - Block beats: ``fill_bcast`` sends at most one every four cycles, and an engine loads a slot only in cycles in
       which no block word is written. Between the reference edge and the end of the load at most 28 pass, each of
       which holds back the go marker or the load by four cycles: this macroblock's 8 upsampled beats and up to 4
       current-block beats still in the input queue, and the next macroblock's 16 block beats
     - 112
   * - The block beat sent in the cycle before the go marker still writes in the first two cycles of the load
     - 2
   * - Go marker along the fill bus to column 3, through the engine's input register, and the load started
     - 7
   * - Load of the current and upsampled base block, one word a cycle
     - 64
   * - Last load word through the SAD array's load pipeline, the slot marked loaded and the first batch started, one
       cycle more where the engine's first item is the base token
     - 8
   * - Batches: 32 cycles each, back to back, at most ``ceil(b / 8)`` in any engine
     - ``32 ceil(b / 8)``
   * - Last window read to ``result_valid`` (section above), and the edge at which the result can transfer
     - 15

Nothing else waits in that time. The dispatcher sees the go event 6 cycles after the go marker is sent and grants one
batch a cycle, so every engine holds two granted batches long before its load ends. A batch start returns a credit, and
the next batch reaches the engine within 20 cycles, inside a batch's 32. Every engine returns one credit each 32 cycles
and the dispatcher grants round robin over the engines that hold one, so no engine takes more than ``ceil(b / 8)`` of a
macroblock's batches. A predictor reaches every engine 7 cycles after its transfer, so with a late predictor the batches
that have waited at the cost stage leave it 6 cycles apart and the rest follow at 32 cycles each, which takes less time.
If the macroblock has been searched when the result ahead transfers, its result can transfer two cycles later.

Top units
---------

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``layer_table``
     - the nine layer entries and the search range, written over the ring; a ring request is copied into core registers
       on its synchronized edge and decoded in the next cycle
   * - ``fill_bcast``
     - fill and base input registers at the west pins; the four-entry fill queue, in which a header keeps its copy of the
       configuration; admission of at most two macroblocks; the slot bit; beat pacing against the strip slots that the
       earlier macroblock reads; and the engine fill bus east along the spine, one stage per column and one more beside
       the east hub for contexts and go events
   * - ``upsampler``
     - the 4-tap 2x filter of the interface document, from 11 base beats to 8 block beats of the slot's base buffer; each
       pass takes two cycles, the tap sums and then the weighting, rounding and clip
   * - ``dispatch``
     - per macroblock, the base token and batches in order; one grant per cycle to an engine with a credit, chosen round
       robin; credits updated in the same cycle against returns from all eight engines; predictor port, broadcast and
       releases
   * - ``merge``
     - per slot, the returns merged along the spine, the running best of each shape and the return count; emits results
       in header order once dispatch has finished the macroblock, every grant has returned and its predictor has been
       accepted
   * - ``ring_ctrl``
     - ring node on ``ring_clk``, and a request and acknowledge handshake to the registers in the core domain

Batches, predictors and releases leave the east hub through registers in ``dispatch`` and go west one column a cycle
through spine stages in ``me_top``, and credit returns come east the same way. Each stage drives the engine pins of its
column or takes its inputs from them, which holds it beside that column. A batch carries its engine as a one-hot mask,
so an engine's ``batch_valid`` comes straight from a register. The release reaches ``fill_bcast`` from the stage of
column 0, so every engine has it before the slot's next header can leave the input queue.

The result register drives the result port directly and is loaded only while it is empty, so ``result_ready`` reaches
only the valid register and the two release registers. A result that waits behind another costs one idle cycle after
that one transfers. A merge slot is emptied when its result is loaded, and the slot is released to the rest of the
block, the engines included, when the result transfers.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - registers
   * - ``clk``
     - 714 ps
     - 10 ns
     - every engine register and the top except the ring node
   * - ``ring_clk``
     - 20 ns, asynchronous to ``clk``
     - 10 ns
     - ring node and its synchronizers

Each reset is asserted asynchronously and released through a two-flop synchronizer (``reset_sync``) in its own domain.
Functional registers use a synchronous reset from that synchronizer, because ASAP7 scan flops have no asynchronous reset.
Every clock gate (``clock_gate``, around the ASAP7 ICG, test enable on ``scan_en``) has the domain reset in its enable, so
gated registers are reset too. In ``test_mode`` every synchronizer holds its output inactive. Signals between the domains
cross through ``sync_2ff`` wrappers.

A register access crosses from the ring node to ``layer_table`` by a four-phase handshake. The ring raises its request
one ring cycle after it takes a packet off the ring, once the acknowledge of the previous access has fallen. The core
sees the request at the second ``clk`` edge after it arrives, copies the request fields at the third, and at the fourth
performs the access, loads the response's status and data and raises the acknowledge. The ring sees the acknowledge at
the second ring edge after it arrives, and at the third takes the response, which completes the access, and drops its
request. The core's acknowledge falls at the third ``clk`` edge after the falling request arrives, and the ring sees it
fall at the second ring edge after that. Both directions are bounded to one core period by the constraints, no more than
a ``clk`` cycle, and each synchronizer may take one edge more to resolve. An access therefore completes at most one ring
cycle, one ``clk`` cycle of wire, five ``clk`` cycles in the core, one ``clk`` cycle of wire and four ring cycles after
its request is taken, five ring cycles plus seven ``clk`` cycles in all. The previous acknowledge is seen low at most six
``clk`` cycles plus three ring cycles after the previous access completed, and a new request can be taken two ring
cycles after that completion at the earliest, so the wait adds at most one ring cycle plus six ``clk`` cycles. Both
sides hold their fields from before their own handshake edge until the other side has answered it, so the crossing
works at any ratio of the two clocks, provided that ``clk`` has had three rising edges after the first rising edge of
``ring_clk`` that follows the assertion of ``ring_rst_n`` before a request to node 5 is sent, at power-up and after every
ring reset (interface reference, section "Resets"). The core's side of the handshake has no reset and comes back in step
with the ring only through ``clk`` edges that see the ring's request low: the request is low from the first ring edge of
the ring's reset until after its next request is taken, and three ``clk`` edges in that time bring the synchronizer,
``request_last`` and the acknowledge to 0.

The core reset has three synchronizers. The one at the middle of the spine resets the logic. Three registers carry its
output to each engine column and to each hub, and the last of them resets the top logic there. An engine pin takes the
second, and the engine registers its reset once more, so every engine and every top unit enters and leaves reset in the
same cycle, three cycles after that synchronizer. A synchronizer at each port side gates that side's ready and valid
outputs: the west one ``fill_ready`` and ``base_ready``, the east one ``pred_ready`` and ``result_valid``. Its output falls
as soon as ``rst_n`` does, so no port accepts or offers a transfer in reset. It is released two cycles after ``rst_n``,
earlier than the logic. The ready and valid registers behind the gates are held at 0 by their unit's reset, so a port stays
closed until its logic has left reset, as long as ``rst_n`` stays low across at least four rising edges of ``clk``
(interface reference, section "Resets"). ``rst_n`` falls at any phase of ``clk``. Its fall reaches the synchronizers up
to one ``clk`` period after the pin, as the constraints allow, and the first of the three registers a little later,
over a path that is shorter than a period, so the first two edges after the fall may miss it. With four edges inside
the pulse the last two see it: the last of the three registers is then low from the first edge after the release at
the latest, and the units are reset at the second, before the gates open. With fewer edges the first register may take
the fall at the last edge inside the pulse alone, or at none. The units are then reset at the third edge after the
release or later, while the gates open at that edge and the registers behind them can still hold their state from
before the reset.

.. list-table::
   :header-rows: 1

   * - reset
     - source
     - registers after the synchronizer
   * - engine logic
     - middle synchronizer
     - two to the engine pin, one in the engine
   * - top logic of each engine column and each hub
     - middle synchronizer
     - three
   * - west port gates
     - west synchronizer
     - none
   * - east port gates
     - east synchronizer
     - none

Every functional register is a scan flop. An engine has twelve chains, and a top chain holds at most three engine chains and
one top segment. Chains 0 to 31 are on ``clk`` and chain 32 on ``ring_clk``. The two reset synchronizer stages of each
of the four synchronizers clear asynchronously, which no scan flop of the platform can, and stay off the chains.

The functional constraints cut setup through the engines' scan inputs and outputs, two false paths inside ``clk``. In
``func`` the case analysis holds ``scan_en`` at 0, so every scan flop loads its functional input and no value on a
scan link is captured. The equivalence proof of each routed netlist against the RTL, run with ``scan_en`` at 0 and the
scan outputs left out, shows that no functional register depends on a scan link. Hold stays timed on those links,
because shift uses them.

Floorplans and clock trees
--------------------------

The engine's outline follows from its synthesized area, and the top's from the engine's outline. M1 carries the cell
pins and rails at both levels.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - figure
     - ``me_engine``
     - ``me_top``
   * - die
     - 206.442 x 103.680 um
     - 1038.960 x 259.740 um
   * - core
     - 205.362 x 102.600 um, from (0.540, 0.540) to (205.902, 103.140)
     - 1034.640 x 255.420 um, from (2.160, 2.160) to (1036.800, 257.580)
   * - blocks
     - eight ``fakeram_256x64`` and one ``fakeram7_128x64`` in one row at y 0.576 um, R0 or MY
     - ``u_engine0`` to ``u_engine3`` at y 2.160 um in R0, ``u_engine4`` to ``u_engine7`` at y 153.900 um in MX
   * - channels
     - 12.150 um between two pin edges, 6.282 um at the block buffer, at least 5 um
     - 10.422 um between engines, at most 12 um
   * - keep-outs
     - no rows within 1.080 um of a macro, soft blockage over each channel to 4.320 um above the macros
     - no rows within 5.184 um (half a channel) of an engine's side or 1.080 um of its north or south edge
   * - routing
     - signals M2 to M6, clock M4 to M6
     - signals M2 to M7, clock and nets of 70 um or more M4 to M7
   * - power grid
     - M1 and M2 rails, M5 straps 0.120 um at 2.160 um, M6 straps 0.288 um at 4.320 um
     - M7 straps 0.544 um at 10.800 um, M8 and M9 straps 1.600 um at 8.000 um, bumps every 40 um

Engine floorplan
~~~~~~~~~~~~~~~~

The engine's core area is its synthesized cell area, with every flop counted at the size of the scan flop that replaces
it, plus 5,979 um2 of macros, divided by 0.62. The width is the square root of twice that area, rounded up to the
0.054 um site, and the height is the nearest whole number of 0.27 um rows to half the width. The netlist of run E2 gives
3,803 sites by 380 rows, and the die adds two rows on every side.

The macros stand in one row along the south edge, opposite the pins, so that the logic fills the band of about 56 um
between their channel mouths and the north edge. From west to east they are window 0 banks 0 to 3, the block buffer and
window 1 banks 0 to 3. A macro has its signal pins on M4 along one 42 um side (139 on a ``fakeram_256x64``), the west
side in R0 and the east side in MY. Banks 0 and 2 are placed MY and banks 1 and 3 R0, so each pair of banks faces across
a shared channel, the block buffer faces the back of window 0 bank 3 across a channel of its own, and the other backs
abut. The soft blockage keeps the placer out of each channel and its mouth, so every wire of a pin edge runs north along
its channel on M3 or M5. A channel of 5 um gives one edge's 139 wires 242 vertical tracks, and a shared channel serves
two edges, so the 54.882 um that the row leaves is split into nine units, two for each shared channel, rounded down to
the site, and the rest for the block buffer's channel.

The 64 read registers of each bank are held during placement to a box just north of the blockage, 8.64 um (32 rows)
tall, reaching 6 um into the bank's own half of the channel and 2 um over the bank. Its farthest corner lies
6 + 4.32 + 8.64 = 18.96 um from the pin edge and the bank's north edge, so the floorplan check allows a read register at
most 20 um from them. From west to east the north edge holds, on M5, the fill pins (3% to 40% of the width), the reset
and test pins (43% to 57%), batches and credit returns (59% to 68%), predictors and releases (69% to 78%) and returns
(79% to 97%), with ``clk`` at its middle. Every input register is held to a band 3.24 um (12 rows) deep under its pins.
These regions are dropped before the clock tree. The M5 straps also cross the macros to their M4 supply pins, and the M6
straps are the engine's supply pins.

Top floorplan
~~~~~~~~~~~~~

The top's height is two engines, the spine and a margin of eight rows at each edge, 2 x 103.680 + 48.060 + 2 x
2.160 = 259.740 um, and its width is four times that. Engines are placed on a 0.432 um grid, the least common step of
the 0.054 um site and the 0.048 um M5 pitch, so that their rows and pins fall on the top's. Four engines and three
channels of 10.368 um take 856.872 um of the core, and each hub gets half of the rest, rounded down to the grid,
88.560 um. The engine origins rounded to the grid leave channels of 10.422 um and an east hub of 89.046 um. The engine
pins face the spine, which is 178 rows (48.060 um) tall. Its buses run east and west on M4 and M6, which give 1,751
tracks across it, and the widest cut, with the fill bus, batches, predictors, releases, credit returns and both merge
lanes, takes under half of them.

Fill and base pins take the west edge on M4, and the other pins are on M5. Predictor and result pins take the north edge
above the east hub, ring pins the south edge under the west hub, and clocks, resets and test pins the south edge under
the middle channel (x 514.026 to 524.448 um), so that ``clk`` enters at the middle of the south edge. During global
placement, regions hold the fill and base input registers, which have no logic ahead of them, to a column 12 um wide
along the west edge, and the predictor and result registers to a 40 um square in the north-east corner, in reach of the
north and east edges. The west hub holds the upsampler, ring controller, layer table and ring reset, the east hub the
dispatcher, each with the logic ahead of its registers and 5 um clear of the engines. The core reset synchronizer is
held to a 20 x 10 um box at the middle of the spine's south side. The regions are dropped after global placement. Every
net whose pins then span 70 um or more in x and y together, a third of the 216.8 um column pitch, is held to M4 to M7,
again at the clock tree and routing, because the estimate for M2 and M3 costs four to seven times the delay of the upper
layers.

The rails rise directly to M7 straps, which also cross every engine and join its M6 straps. The M7 straps come in
VDD and VSS pairs, 0.544 um wide with a 0.076 um gap, and one pair straddles the middle of every engine. The pitch of
the pairs divides the 216.864 um between engine columns into 20 steps of 10.843 um. Sign-off draws a hardened
block's current at the middle of each of its supply pin straps, so with the plain 10.8 um pitch the nearest via of a
rail could stand up to 5 um from that point, and each engine's 107 mA converged through its own straps and one M7
strap per rail. The M8 and M9 straps, 2.0 um wide every 6 um for each rail, form a mesh under the bumps. Their width
is the layers' largest, and the 1.0 um gap between the rails is the spacing that the rules ask of wires that wide. The
M9 straps are the top's supply pins. Each rail has a bump every 40 um in both directions, VSS 20 um from VDD, and
sign-off feeds each bump at its rail's M9 straps under the 16 um pad.

The static drop limit of 2.5% is shared out as 0.6% in the engine and 1.9% at the top, because the drops of the levels
add. The engine's share follows its measured drop of 0.35% (run E4) with some margin.

Clock trees
~~~~~~~~~~~

The flat timing check measures the core clock across both levels' routed netlists at SS, with the 5% derates on cells
and wires, from the ``clk`` port through its driving cell to every sink of ``clk``: the clock pin of every flip-flop
and of each of the 72 memories. Insertion delay is the latest late arrival, and skew is that less the earliest early
arrival, with no credit for the path that two sinks share. A memory clocked early on purpose is skew like any other.

.. list-table::
   :header-rows: 1

   * - budget, nominal at SS
     - engine
     - top
     - limit
   * - insertion delay
     - 270 ps from the engine's ``clk`` pin
     - 280 ps to the engine pins
     - 650 ps
   * - skew
     - 40 ps
     - 30 ps between engine pins, 20 ps between a top register and its aim, 5 ps after the middle of the engine registers
     - 120 ps

The insertion budgets add to 550 ps, or 578 ps with the late derate, which leaves 72 ps for the driving cell and for the
difference between estimated and extracted clock wires. The derates add 5% of the latest and of the earliest arrival to
the skew, about 50 ps at these delays, so at 550 ps the nominal spread over all sinks may be 68 ps. The engine and pin
budgets together allow 70 ps, or 121.5 ps derated, so they cannot all be used up at once, and the flat check holds the
hierarchy to the limit. The top's registers are aimed 5 ps after the middle of the engine registers' span, not at
the engine pins, which are earlier by the engine's tree. Release 1.0 aimed 15 ps after it, to allow for the trunk's
long legs, on which the sign-off extraction reads more capacitance than the layout tool's and clocks the engine pins
8 to 13 ps later (run T13); on the shallower tree of run E7 that aim needed a delay buffer ahead of the top's root,
which cost the predictor inputs 9 ps of setup (run T14). At 5 ps the routed top's mean lands 8.2 ps after the engine
registers' middle at SS and 1.8 ps at FF, its registers 12.0 ps before to 11.4 ps after it at FF, and sign-off reads
at least +29.6 ps of hold into the engines and +34.1 ps out of them at FF (run T15). The setup and hold uncertainties, 20 ps and 8 ps in every mode, come on
top of the propagated clocks, and no skew is taken out of them. Port delays are set against the mean clock arrival at
the level's registers, so insertion delay takes nothing from the port budgets. Sign-off reads the hold of the
predictor inputs at FF about 10 ps worse than the routed repairs' own extraction does, so the top's routed repair
gives them one more hold round with their hold budgets 7 ps tighter, which may take setup slack that the flow reads
as short (runs T12 and T14). The final stage then repairs what is left on sign-off's extraction (section Cell and
power recovery).

The engine's tree is built from ``clk`` at the middle of the north edge with ``BUFx4`` to ``BUFx16f`` (root
``BUFx16f``), clusters of at most 24 flops within 40 um and a skew bound of 20 ps. Clock gates are leaves of the tree and
get buffers ahead of them where their edges would be slow. This does not hold a gate's clock back to that of the
registers that drive its enable: in release 1.0 ``u_sad_array.u_sad_gate`` is clocked 121 ps before
``u_window_align.right_q`` at SS, which its enable's setup can afford (+192.9 ps in flat timing of run T13's trial
layouts). The nine macro clock pins are taken off
the net while the tree is built. Each then gets a ``BUFx8`` of its own beside the driver of the nearest ungated tree net
whose edge arrives at least 30 ps ahead of the registers' mean, and that buffer drives the long wire. The lead makes up
for that buffer and its wire, so that the memories are clocked within the registers' spread. The memories gain nothing
from an earlier clock: with an 80 ps lead their read paths had 388 ps of setup slack at SS and their inputs 132 ps
(layout of run E4).

At the top the engine clock pins are taken off the net, and a trunk of ``BUFx16f`` buffers of its own runs along the
middle of the spine (y 129.870 um). Two centre buffers at x 519.228 um are fed from the port's net. Each drives a buffer
between the two engine columns of its half, which drives a buffer at each of those columns, halfway between the column's
two engine pins. Every engine pin is three buffers from the port's net and about 349 um of wire from the centre.  The
top's own tree is built from the port with ``BUFx8`` to ``BUFx24`` (root ``BUFx24``), clusters of at most 48 flops
within 60 um and a 20 ps skew bound, as early as it can be. ``BUFx2`` delay buffers then go one at a time ahead of its
root while the top's registers are early, or ahead of both centre buffers while the engine registers are, until one more
would widen the gap. The engine registers' latency is the engine pins' mean arrival plus the middle of the shortest
and longest clock tree paths of the engine's timing model. Later repair leaves the trunk and delay buffers alone. ``ring_clk`` enters beside ``clk`` and
gets a tree of its own to the ring node in the west hub, with the same bound. It is asynchronous to the core clock with
a 20 ns period, so its insertion delay has no budget. Measured trees are recorded in runs E3 and T4.

Cell and power recovery
-----------------------

Release 1.0 places 481,587 cells in the block (eight engines of 51,685 and a top of 68,107, taps, fill and decap
apart), against the requirements' estimate of about 310,000 and 339,450 synthesized. The difference lies in repair
cells. ``scripts/cell_classes.tcl`` sorts the routed cells by class and follows every chain of hold buffers back
through plain logic to the registers, ports and macro pins that feed it, and forward to the pins that it ends on.
``make cell-classes`` runs it on both levels and adds up the block.

Release 1.2 mends the top's hold repair, which padded every path from the engines by the 34 ps that global routes
read its tree late at FF, and widens the engine's clock clusters to 50 um, where the spares had tipped its tree to a
seventh level: the block then holds 8 x 45,376 + 44,787 = 407,795 cells of the function, and 4,307 spare cells
apart (runs S1 and T17).

Release 1.1 takes each class at its cause with the parts below, all in its flow. It places 8 x 45,548 + 52,236 =
416,620 cells in the block (runs E7 and T15, rebuilt from a clean checkout in run C3), against the target of 420,000.

.. list-table:: Placed cells by class and hold buffers by the path that they repair (layouts of both releases, run C3)
   :header-rows: 1

   * - class or path
     - ``me_engine`` 1.0
     - ``me_engine`` 1.1
     - ``me_top`` 1.0
     - ``me_top`` 1.1
   * - placed cells
     - 51,685
     - 45,548
     - 68,107
     - 52,236
   * - cells from synthesis
     - 37,911
     - 38,188
     - 27,129
     - 28,900
   * - port buffers
     - 547
     - 547
     - 772
     - 778
   * - setup repair cells
     - 5,175
     - 3,395
     - 16,239
     - 8,957
   * - electrical repair cells
     - 155
     - 16
     - 14,150
     - 1,646
   * - clock tree cells
     - 706
     - 679
     - 430
     - 382
   * - tie cells
     - 0
     - 0
     - 2
     - 28
   * - hold buffers, all
     - 7,191
     - 2,723
     - 9,385
     - 11,545
   * - from input ports
     - 392
     - 166
     - 2,381
     - 2,378
   * - into memory inputs (engine) or engine inputs (top)
     - 3,113
     - 812
     - 6
     - 1
   * - from engine outputs into top registers
     -
     -
     - 6,782
     - 8,964
   * - scan links in shift
     - 3,198
     - 1,741
     - 212
     - 195
   * - register to register behind another clock gate
     - 462
     - 4
     - 0
     - 0
   * - other register to register
     - 26
     - 0
     - 4
     - 7

The top's hold buffers behind engine outputs rose by 2,182,
and the cause is not known. The earlier aim into the engines makes that hold easier, and the final stage's hold
repair added only 575 buffers in all. Every end whose worst hold path starts at an engine reads at least +34.1 ps
at FF at sign-off (run T15), so many of these buffers may not be needed; the chains were left in this release.

Timing aim of repairs
~~~~~~~~~~~~~~~~~~~~~

Sign-off times both levels by the libraries' tables on extracted wires, with no term for switching neighbours. Under
the layout tool's default aim, which adds that term, the engine's hold repair padded ends that sign-off reads as met:
1,212 of the 2,288 ends that it took on at the clock tree missed only by that term. Both levels now repair under the
table aim, which the top has used since run T6 (run E6).

The layout tool also buffers nets into and over hardened blocks against what switching neighbours might do. No
sign-off limit asks for that, and at the top it took the 14,150 electrical repair cells of release 1.0 on the
spine's buses. Without these cures the top places 1,646 electrical repair cells (run T15), so the spine buses need no
repeater plan beyond the layer rule for long nets (M4 to M7 from 70 um), and sign-off's electrical check passes on
them.

Engine clock tree
~~~~~~~~~~~~~~~~~

Under the table aim the engine's registers are placed less densely, and clusters of 24 registers within 30 um took
736 leaf buffers and two more levels: the tree came out 30 ps deeper at SS (run E6). Clusters of 24 within 40 um give
the tree of release 1.0 back, 679 clock buffers and registers at 182.6 to 197.9 ps at SS (run E7). That engine places
45,548 cells, 12.1% of them SLVT in place of 24.5%, and reads +14.1 ps setup and +9.7 ps hold at sign-off.

Hold cells
~~~~~~~~~~

The platform's hold buffers (``HB1xp67`` to ``HB4xp67``) give two to four times the delay of a ``BUFx2`` in about its
area. The bar on the smallest sizes keeps them out; the engine lets them in for hold repair alone, and its chains ahead
of the memories' inputs, which need 50 ps of hold at every corner, fell from 3,113 to 812 cells. The top keeps them
out: its hold ends are the spine's setup-critical paths, and with them its setup fell to -65.7 ps (run T14).

Memory clocks
~~~~~~~~~~~~~

A memory's clock buffer hangs on the nearest ungated tree net whose edge is between 30 and 45 ps ahead of the
registers' mean, not on any earlier one. Without the lower bound a high net of the tree was the nearest for one
memory, which was then clocked 72 ps ahead of the registers. With it the engine clocks its memories after the
registers' middle (192.7 to 214.4 ps at SS against registers at 182.6 to 197.9 ps, run E7), since the buffer and
its wire take more than the lead.

Scan order
~~~~~~~~~~

The chains stay ordered by location. A link from ``QN`` to ``SI`` at FF is shorter than the flop's hold time plus the
8 ps hold uncertainty, so most links need one hold cell whatever the order. Relinking each chain by clock arrival
after the tree, latest first in 3 ps bins, removed 340 of a trial engine's 1,711 scan hold cells but lengthened the
functional ``QN`` nets that carry the links, which cost 950 setup repair cells and took setup to -12.6 ps (run E6).

Partition budgets and margins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine's port budgets stay as they are: at least 5% of the period outside on inputs at FF and 0 on outputs. On
release 1.1's top, sign-off reads at least +29.6 ps of hold at FF on every path into an engine and +34.1 ps on every
path out of one, timed with the engine's views (run T15); flat timing reads the same boundary in run C3. The top's hold cells behind engine outputs serve 163 top registers for each engine, so
holding them in the engine would cost about as many cells. The engine keeps its 5 ps hold margin: its hold reads the
same alone and inside the flat top on the trial layouts, but the sign-off command's help (topic closing) reports a
block's hold 4 to 6 ps worse inside a top than alone on this platform, and the margin costs 272 to 545 cells an
engine.

Flow against sign-off
~~~~~~~~~~~~~~~~~~~~~

The layout tool's extractor and the sign-off command's extractor read the same routed top differently. On release
1.0's top the sign-off extraction gives the long nets over the engines 4 to 15% more capacitance and all nets about
6% less in sum (run T13), and it clocks the top's registers later in the east than in the west (10 to 30 ps), which
the layout tool's extraction does not see (run T14). The top's and the ECO's final stages therefore extract with
OpenROAD's extractor, run as the sign-off command runs it, and their last repairs and reports read that SPEF at both
corners by the tables alone. The final reports then agree with sign-off within 2 ps at the worst setup and hold
ends: the engine reads +12.3 and +9.9 ps against sign-off's +14.1 and +9.7 ps, the top +2.3 and +1.5 ps against
+3.6 and +2.0 ps (runs E7 and T15). What remains of the allowances:

- The top's routed repairs keep a 7 ps hold margin and one more round on the predictor inputs with a 7 ps allowance
  on their budgets: their extraction reads those paths about 10 ps better at FF than sign-off's (run T14). The last
  repair on sign-off's extraction closes what these leave, with a 2 ps hold margin for the new nets, which are timed
  on estimates until they are extracted: with 0.5 ps two predictor inputs read -0.4 ps once extracted (run T14).
- The ECO's extra hold round on the predictor inputs with a 7 ps allowance is gone: the ECO reads the base through
  sign-off's extraction and reads the base's hold as the base's final report does (+1.5 ps at FF), and the round
  shrank their port buffers for hold, which took their setup to -18.9 ps (run X4).
- The ECO's allowance on its output budgets for flat timing was measured again on the new base: with 40 ps, flat
  timing read ``result_valid`` at -3.8 ps where the ECO's session read +51.6 ps, a difference of 55.4 ps, so the
  allowance is 60 ps (run C3).

The routed top
~~~~~~~~~~~~~~

On run E7's engine the top's aim into the engines drops from 15 to 5 ps, so that the top needs no delay buffer ahead
of its root. Its final stage then takes the routed, filled layout through four steps, each on sign-off's
extraction (run T15):

1. The leaf nets whose registers come early get delay buffers (``BUFx2``) ahead of their drivers, up to the time by
   which half of the top's registers are clocked, in steps of 16 ps. This reduces the east-west slope that only
   sign-off's extraction reads. The step is made once and is not timed again: 15 of its 49 leaves land more than
   8 ps past the target and 18 leaves stay more than 8 ps early, so it sets both ends of the top's spread (24.9 ps at
   SS against the tree's 20 ps bound), and a slope of about 6 ps remains.
2. The tie cells' constant nets are not timed by the layout tool, so the buffers that the design repair put on them
   were never sized; sign-off read 328.6 ps against the 320 ps slew limit on the tie-high net's chain to the reset
   synchronizers (run T15). Each load now gets a tie cell of its own beside it, and the buffers go.
3. Setup with a 2 ps margin, hold with a 2 ps margin, and setup again are repaired.
4. New and resized cells are legalized with every other cell locked, the changed nets are routed again, the rows are
   filled, and the layout is extracted again for the final report.

The top places 52,236 cells (52,208 in its final report, which leaves the 28 tie cells out), reads +2.3 ps setup at SS
and +1.5 ps hold at FF in its final report, and sign-off reads +3.6 and +2.0 ps (run T15). The predictor inputs still set both ends: their budget counts from a register near the
mean arrival, and a hold buffer there costs about twice its FF delay at SS.

ECO revision on the recovered base
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO runs its own scripts on the new base. Its repair reads the moved result pins on the layout tool's own
extraction, which left the fill inputs, whose registers stand in the west, 5.4 ps short of setup at SS at the 52%
budget (run X4). A last repair on sign-off's extraction after fill, as at the base, closes them: the ECO's final
report reads +2.9 ps setup and +0.8 ps hold (+0.6 ps setup in the mode timing, which aims with the repairs' 1% on
late data). Its limits follow its base: 4% of 52,236 cells, 2,089, in release 1.1, and 4% of 45,318 instances,
1,812, in release 1.2 (section "Disturbance").

Power
~~~~~

Power at the typical corner on the bench workload, by sign-off's power check: the engine 74.12 mW (75.01 in release
1.0), the top's own cells 26.74 mW (27.57), so the block reads 8 x 74.12 + 26.74 = 619.7 mW against the target of
620 mW (627.6 in release 1.0). Macros take 56.83 mW of each engine's power, and no RTL change for power was made.

Spare cells
-----------

Both levels carry clusters of spare cells, so that a change of function after tapeout can be made in the metal and
via layers alone. A cluster stands beside the registers of a unit that a late fix would most likely touch. It is
placed by a query on the registers of that unit after global placement (``flow/common/spares.tcl``): the unit's
extent along its longer side is cut into strips of equal length, and each strip's median register point takes one
cluster, so that a cluster also stands near the sparse ends of a unit. The detailed placer then legalizes the
cluster's cells into the free sites around that point.

.. list-table:: Clusters
   :header-rows: 1

   * - level
     - unit (registers)
     - clusters
     - clock
   * - ``me_engine``
     - cost and best-candidate tracking (``u_cost_track``)
     - 4
     - ``clk``
   * - ``me_engine``
     - candidate sequencer (``u_cand_seq``)
     - 2
     - ``clk``
   * - ``me_engine``
     - window alignment (``u_window_align``)
     - 2
     - ``clk``
   * - ``me_top``
     - dispatcher (``u_dispatch``)
     - 1
     - ``clk``
   * - ``me_top``
     - result merge (``u_merge``)
     - 2
     - ``clk``
   * - ``me_top``
     - fill broadcast (``u_fill_bcast``)
     - 3
     - ``clk``
   * - ``me_top``
     - spine pipeline (``broadcast_column`` and ``batch_column``)
     - 2
     - ``clk``
   * - ``me_top``
     - ring node (``u_ring_ctrl``)
     - 1
     - ``ring_clk``

Mix
~~~

The mix follows the routed netlists of release 1.1. Of the engine's 38,188 synthesized cells, inverters are 23%,
AND-OR and OR-AND complex gates 24%, full adders and majority gates 10%, XOR and XNOR gates 7%, and NAND, NOR, AOI and
OAI gates together 5%; the top's own logic is mostly buffers, inverters and AND-OR gates around its pipeline registers.
A late fix is mostly an inversion, a gated or merged condition, a mux select, a compare bit or a pipeline register,
with hold cells for a new short path. The complex gates of the netlist are rebuilt from AOI and OAI gates and
inverters, and the kit has no 2:1 mux, so an AO22 with an inverter on its select stands in. Every spare is a regular
threshold cell (RVT), which leaks least, at the smallest size that the flow's repair uses.

.. list-table:: One cluster
   :header-rows: 1

   * - cells
     - count
     - use
   * - ``INVx1``
     - 7
     - inversions, select of a mux
   * - ``BUFx2``, ``HB1xp67``, ``HB4xp67``
     - 4, 2, 2
     - a new long wire, hold on a new short path (``HB1xp67`` gives about a ``BUFx2``'s delay, ``HB4xp67`` about
       2.5 times it at FF, for the 50 ps that a memory input needs)
   * - ``NAND2x1``, ``NOR2x1``
     - 5, 5
     - conditions
   * - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``
     - 3 each
     - the netlist's AND-OR gates, with an inverter
   * - ``AO22x1``
     - 2
     - a 2:1 mux
   * - ``XOR2x1``, ``XNOR2x1``
     - 3, 2
     - compare and cost bits
   * - ``SDFHx1``
     - 6
     - pipeline or state bits, behind the cluster's clock gate
   * - ``ICGx1``
     - 1
     - the cluster's clock gate
   * - ``TIEHIx1``, ``TIELOx1``
     - 2, 2
     - constants for a fix
   * - ``TIELOx1``
     - 4
     - tie-off of the cluster's inputs, at most 26 inputs each

A cluster holds 59 cells. The engine's 8 clusters hold 472 cells, 1.04% of its 45,376 placed cells of the function
(run S1), and the top's 9 hold 531, 1.2% of its own (run T17). The farthest register of the engine lies 101.3 um
(Manhattan) from a cluster, in the SAD array, which no cluster serves, and the farthest of the top 157.8 um, in the
result merge (run T17).

Ties, clocking and scan
~~~~~~~~~~~~~~~~~~~~~~~

Every input of a spare gate and the data input of each spare flop are tied low by the cluster's own tie cells, and
every output is left open, so a spare switches nothing. A tie cell for a fix drives a net of its own with no load,
since a cell with no connection at all reads as added once a fix connects it. The gates, the clock gate and the tie
cells are under ``dont_touch`` from their insertion, which keeps repair from sizing, buffering or removing them,
keeps the tree from sizing the clock gate up, and keeps the top's last stage from giving their tie loads tie cells of
their own. A metal fix clears it on the cells that it uses.

The clock tree keeps the sinks that it was built with, so a spare flop must be clocked from the start. An idle flop on
a free-running clock costs about 1.2 uW at the typical corner, which over the block's 2,000 or so spare flops would
Each cluster's six flops therefore hang on a clock gate of their own (``ICGx1``, RVT), whose test enable is
``scan_en`` and whose enable is the active-high reset of the cluster's clock domain, the inverted output of the reset
register nearest the cluster (``rst_n_q`` in the engine, ``unit_rst_n`` and the ring's reset synchronizer at the top).
The flops then load their tied data during reset and see no edge after it. An enable tied low would be a constant
to the timer, which then gives the flops no clock in either mode: sign-off's constrained check failed on the 8 scan
inputs that follow the clusters in both modes (run S1). The tree builder balances the flops through their gate like
any gated register, with the gate held at its smallest size. The flops join the scan chains by location like every
other flop, with their data tied, so a spare flop that a fix uses is already on a chain. A fix that uses one moves the
clock gate's enable from the reset to its own condition, or for a free-running register to the reset's true sense
through a spare inverter, and changes no cell, place or sink of the tree. The enable must stay a live net: with an
enable held at 1 the timer passes no rising edge through the gate.

The spares added 48 flops to the engine's 12 chains (longest 897, limit 1,000) and 54 to the top's chains, and the
hold repair of shift mode put no hold cell on the engine's links and one on the top's (``spare_scan_link`` in ``make
cell-classes``, runs S1 and T17).

Power budget
~~~~~~~~~~~~

The spares may cost at most 0.1 mW of the block's power at the typical corner on the workload. Their leakage is that
of about 4,300 RVT cells (a few pW each at the typical corner), and their switching is that of 73 clock gates' clock
pins (8 an engine, 9 at the top), whose gates close after reset. Sign-off's power table reads 9.2 uW for an engine's
spares, 5.1 uW of it in the clock gates and 0.05 uW of leakage (run S1), about 0.08 mW for the block. The recovery
that pays for them and for the spares' effect on the engine's clock tree is in the records S1 and T17.

Equivalence and sign-off
~~~~~~~~~~~~~~~~~~~~~~~~

The RTL has no spare cells, so the equivalence check of each level takes as its reference the netlist written right
after the spares are inserted (``3_spares.v``: the synthesized netlist with its flops swapped for scan flops and the
spare cells, taps left out), in which every register of the layout has its match. The rtl check compares the layout
with the RTL. Sign-off's structure check needs no
entry for the spares' open outputs and tied inputs.

RTL freeze
----------

The RTL's logic is frozen at the state of ``rtl/`` in commit ``4c60ad2``, and only comments have changed since. The
whole sign-off of the routed engine (run E4) passed. The misses of the top's whole sign-off (runs T7 to T9) lay in the
layout, the constraints and the bench, or stay with the sign-off command, so none of them called for an RTL change.
From here on an RTL change needs a reason from a report, a review or a failing test, and is recorded with it.

.. list-table:: Outlines at freeze
   :header-rows: 1

   * - level
     - die
     - core
   * - ``me_engine``
     - 206.442 x 103.680 um
     - 205.362 x 102.600 um, from (0.540, 0.540)
   * - ``me_top``
     - 1038.960 x 259.740 um
     - 1034.640 x 255.420 um, from (2.160, 2.160)

ECO revision
------------

The ECO revision follows a chip floorplan change: the fill input budget rises from 45% to 52% of the period outside the
block, and ``result_*`` moves to the east edge with an output budget of 50%. All other pins, the clock tree, the engine
partition, the RTL and every latency stay as they are. The ECO is a script on the routed ``me_top`` database that changes
only top-level cells, by sizing, buffering and moving, at most 4% of the top's instances, with no new flop and no changed
clock cell. It has a sign-off configuration of its own, which keeps the common limits and adds the 52% fill and 50% result
budgets, a frozen table against the base revision's routed database, and the 4% and clock-cell limits. The ECO netlist is
proved equivalent to the frozen netlist. In ``shift`` every port keeps the base revision's share.

The result output registers sit in the north-east corner of the east hub, within reach of both the north and the east
edge. The fill input registers sit at the west pins with no logic ahead of them, but the base revision's hold repair put
buffers ahead of many of them, six ahead of the worst, so at 52% the base layout misses setup at 148 fill registers by
up to 35.2 ps. The ECO closes these by sizing.

Result pins
~~~~~~~~~~~

Each of the 194 result ports is placed beside the registers that drive it or that it feeds, found through the timing
graph: the 192 ``u_merge.result_data`` registers, ``u_merge.out_valid`` and the east reset synchronizer for
``result_valid``, and ``u_merge.out_valid`` and the two release registers for ``result_ready``. A port's height is the
mean height of its registers, and these span y 205.605 to 256.635 um in the base revision of release 1.1 (run X4).

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - property
     - value
     - derivation
   * - edge
     - east, x 1038.960 um
     - mode decision's result receiver moves to the east side, next to the result registers in the north-east corner
   * - layer
     - M4
     - the east edge is vertical, so its pins lie on the horizontal pin layer, as the fill and base pins do on the west
       edge
   * - order
     - by register height, south to north
     - no two wires between the registers and their pins cross; ports of equal height go by name
   * - pitch
     - 0.240 um, five M4 tracks
     - the registers' span of 51.030 um over 193 gaps gives 0.264 um, rounded down to whole 0.048 um tracks and never
       under the base revision's two tracks
   * - pins
     - y 207.948 to 254.268 um
     - the row of pins is centred on the registers' span, with the first pin on an M4 track

The buffer that ``buffer_ports`` put on each result port follows its pin to the east end of the rows.

Disturbance
~~~~~~~~~~~

The base revision's routed top holds 45,318 instances on signal nets besides the eight engines in release 1.2, spare
cells included (run T17; 52,236 in release 1.1 and 68,107 in release 1.0). Tap, fill and decap cells have no signal
pin and are not counted. 4% of it is 1,812 cells, the most that the ECO may add, resize or move. The clock network runs from ``clk`` and ``ring_clk`` through
buffers, inverters and clock gates to the clock pins of registers and engines, and none of its 433 cells may change
master, place or loads. The sign-off configuration holds ``cells_added``, ``cells_resized`` and ``cells_moved`` and
their sum to 1,812, so a cell that is resized and moved counts twice there. The project's disturbance check counts each cell once against the same limit, and also fails on a new flop
or a changed clock cell.

The ECO runs in three rounds on the base revision's database and its extracted wires, with the clock network held by
``set_dont_touch``. The first places the result pins and moves their port buffers, the second repairs setup with a
margin of 6 ps, for the estimated wires of the nets that it changes, and hold only where it fails. In each round the
cells that kept their master and place are locked while the others are legalized, the nets whose pins changed or moved
lose their wires, and incremental global routing and detailed routing follow. The fill cells go back after the
second round, and the layout is extracted as sign-off extracts it. The third round repairs setup with a 2 ps margin
and hold where it fails on that extraction (``eco/final_repair.tcl``), since the second reads the moved pins through
the layout tool's own extraction, and the layout is filled and extracted again.

Flat timing counts an output budget from the mean arrival over every register, engines included, and gives no credit
for the clock path that the launching top register shares with the top's registers; on the first ECO layout it read
the revised outputs 26 to 35 ps worse than the top's own reading (run X2), and on the recovered base 55.4 ps worse
(run C3). The second round therefore repairs setup once more with every output budget on ``clk`` 60 ps tighter,
without copying registers, and then sets the budgets back.
Release 1.0 also repaired the predictor inputs' hold there with a 7 ps allowance; on the recovered base that round
took their setup to -18.9 ps and was removed (run X4).

Metal revision
--------------

The metal revision changes the function of the engine after the base layers are fixed. A block that is predicted from
the upsampled base layer codes no motion vector of its own, so the vector cost that the base candidate pays against
the predictor's base vector ranks it wrongly against the window candidates. In the metal revision the base candidate's
cost, for every shape, is its SAD alone, and predictor bits 47:32 are ignored (interface reference, section
"Candidates and cost"). Window candidates, the tie rule and the rest of the interface are unchanged.

The revision is made on the routed engine of the base with spare cells, wires and vias alone: no cell is added,
removed, moved or resized, and the clock tree, the pins and their order, the outline and every wire on a net of the
engine's pins stay as they are. The top cannot be repaired for it, so the engine's timing views must stay the base's.
Both top revisions take the changed engine as it is.

The edit
~~~~~~~~

Two netlist edits give the new function.

.. list-table::
   :header-rows: 1

   * - edit
     - spare cells
     - new timing paths
     - registers left constant
   * - rewire ``base_cost_q`` from ``head_base_sad_q`` past the vector cost
     - an inverter for each of the 80 register pairs (16 bits for each of the five shapes; every register drives QN
       alone), against 7 inverters in a cluster and 28 in the four cost clusters; hold is met without a cell (at
       least +20.4 ps at FF on the pairs measured)
     - 80 register-to-register paths at FF and SS
     - 13
   * - read the base token's predicted vector as zero at the loads of its predictor fields
     - tie-high cells only
     - none
     - none

The second is taken. The predicted vector of the base token is the predictor's ``mv2_x`` and ``mv2_y`` fields, bits
32 to 47 of each of the two slot registers of ``u_cand_seq.predictor_q``, 32 registers. Their QN outputs feed the
token's vector offset in ``u_cost_track``, the registers' own hold muxes and, on the scan chains, the next flop's
scan input. Every load in the cost logic (41 pins) moves to a tie-high net, since a register that holds zero drives
QN high. The loads on the scan path (the next flop's SI and the buffers, hold cells and inverters ahead of it) and the
hold muxes, whose output returns to the register's own data input, stay. The offset, the distance and the vector
cost of the base token are then zero, and its cost is its SAD. The registers still load and hold the predictor and
keep their places on the chains, so no register is left constant and scan is unchanged. The RTL patch
(``eco/metal/rtl.patch``) has the same form: the token's predicted vector is zero in ``cost_track``.

Each load takes the nearest spare tie-high cell with fewer than 12 loads; the edit uses 4 of them, in the cost
clusters (run M1).

The stage
~~~~~~~~~

``make metal-engine`` applies the patches of ``eco/metal`` (RTL, reference model and bench) to a copy of the sources,
and runs ``eco/metal/eco.tcl`` on the base's routed engine: the edit, then incremental global routing and detailed
routing of the nets whose pins changed. Every other net is held under ``dont_touch`` while the router runs, since the
router otherwise moves sound wires to make way, and the state that the stage found is restored after it. The layout
is extracted and its views are written each corner in a session of its own, as the base's. ``make check-metal``
compares the two layouts and views: cells, nets rewired, layers touched, spare cells used, the wires of the nets on
the engine's pins and of the clock tree, and every timing table of the views at the base's table points at SS, TT and
FF. A table may differ by 1 ps (half the top's least sign-off margin on an engine pin in release 1.1) or 1% of its
value, since the rerouted nets' neighbours see other couplings. Other nets may be moved by the router where it must
(one in run M1).

Proof
~~~~~

A resynthesis of the patched RTL would drop the 32 predictor registers that nothing reads any more, and an unmatched
register is an undecided point of the equivalence check. The revision's reference netlist is therefore the base's
reference netlist with the same edit (``eco/metal/synth.tcl``, with the scan inputs that only the layout stitches
tied low), in which every register of the layout has its match. Sign-off's equivalence check and the flow's own proof
(``make equiv-metal``, register by register) compare the layout with it. The function of the edit rests on sign-off's
rtl check of the layout against the patched RTL, the patched bench on the RTL and the gate-level runs on the layout's
netlist. A proof of the layout against the patched RTL found no relation between the registers within its budget,
with hints from a synthesis of the patched RTL (run M1), and is not part of the sign-off.

The patched bench adds the test ``base_vector``: macroblocks on spatial layers 1 and 2 with the base candidate and
both windows enabled, non-zero base vectors and lambdas from 8 to 96, in which the two functions choose different
winners in the 16x16 shape and in 8x8 shapes. The test counts those decisions and fails if either count is zero. On
the unchanged RTL it fails (``result 0 ... does not match the model``), as do six of the ten existing tests, which see
the base candidate's cost through the patched model.

Sign-off
~~~~~~~~

Each sign-off configuration has the variant ``metal`` (``-D variant=metal``), whose design reads the patched sources.
The engine's holds a frozen table against the base's routed engine (base layers, clock tree, ports, pins, pin order,
outline) and goals of no cell added, removed, moved or resized. The top's and the pin revision's read the changed
engine's views and stream, and their layout is their own revision's routed top, which the metal revision leaves as it
is. The pin revision's holds the frozen table of the pin revision against the base's routed top (clock trees, logic,
outline) with its disturbance goals; the top's holds none, since its layout is the base's routed DEF itself, and the
sign-off command refuses a start that is the final layout.
