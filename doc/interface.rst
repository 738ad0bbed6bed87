Interface
=========

This is what chip integration and verification see of ``me_top`` at its ports and through its registers. Every port is
synchronous to ``clk`` unless the table says otherwise. A transfer on a valid/ready port happens at a rising edge of its clock
where both valid and ready are 1. A sender must hold valid and the data stable until the transfer, and may not make valid depend
on ready.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - bits
     - use
   * - ``clk``
     - in
     - 1
     - core clock, 714 ps or slower
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asserted asynchronously, released inside through a synchronizer
   * - ``ring_clk``
     - in
     - 1
     - register ring clock, 20 ns or slower, asynchronous to ``clk`` at any ratio
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, active low, asserted asynchronously
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; 0 in functional operation
   * - ``test_mode``
     - in
     - 1
     - 1 during scan test; holds both internal resets inactive; 0 in functional operation
   * - ``scan_in[32:0]``, ``scan_out[32:0]``
     - in, out
     - 33
     - scan chains; chains 0 to 31 are on ``clk``, chain 32 is on ``ring_clk``
   * - ``fill_valid``, ``fill_ready``
     - in, out
     - 1, 1
     - fill handshake
   * - ``fill_kind[1:0]``
     - in
     - 2
     - 0 header, 1 block beat, 2 window beat (3 is reserved and must not be sent)
   * - ``fill_window``
     - in
     - 1
     - window of a window beat
   * - ``fill_row[5:0]``
     - in
     - 6
     - window row (0 to 47) of a window beat, or beat index (0 to 7) of a block beat
   * - ``fill_strip[2:0]``
     - in
     - 3
     - strip slot (0 to 4) of a window beat
   * - ``fill_go``
     - in
     - 1
     - marks the last beat that the macroblock's search needs
   * - ``fill_data[255:0]``
     - in
     - 256
     - header fields or 32 pixels, pixel 0 in bits 7:0
   * - ``base_valid``, ``base_ready``
     - in, out
     - 1, 1
     - base-layer block handshake
   * - ``base_data[127:0]``
     - in
     - 128
     - one row of a base-layer region, pixel 0 in bits 7:0
   * - ``pred_valid``, ``pred_ready``
     - in, out
     - 1, 1
     - predictor handshake
   * - ``pred_data[95:0]``
     - in
     - 96
     - predictor of one macroblock
   * - ``result_valid``, ``result_ready``
     - out, in
     - 1, 1
     - result handshake
   * - ``result_data[191:0]``
     - out
     - 192
     - result of one macroblock
   * - ``ring_in_valid``, ``ring_in_data[47:0]``
     - in
     - 1, 48
     - ring packet from the previous node, on ``ring_clk``
   * - ``ring_out_valid``, ``ring_out_data[47:0]``
     - out
     - 1, 48
     - ring packet to the next node, on ``ring_clk``

Port timing budgets are given as the share of the clock period that is used outside the block. They are counted from the mean
clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - budget outside
   * - ``fill_*`` inputs, ``fill_ready``
     - west
     - 45% (52% after the ECO revision)
   * - ``base_*`` inputs, ``base_ready``
     - west
     - 40%
   * - ``pred_*`` inputs, ``pred_ready``
     - north, east end
     - 65%
   * - ``result_*`` outputs, ``result_ready``
     - north, east end (east edge after the ECO revision, 50% for the outputs)
     - 45%
   * - ``ring_in_*``, ``ring_out_*``
     - south, west end
     - 50% of the ring period
   * - clocks, resets, ``scan_*``, ``test_mode``
     - south, centre
     - scan 50% of the 10 ns shift period

Macroblock fill
---------------

The fill port carries, for each macroblock in coding order, one header beat followed by that macroblock's block and window
beats in any order. The macroblock's search can start after the beat marked ``fill_go``, so the fetch unit puts every beat
that the search needs ahead of it. Beats after ``fill_go`` and before the next header belong to the same macroblock and are
written while the search runs.

Header beat (``fill_kind`` = 0):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - ``mb_x``, macroblock column in the picture
   * - 15:8
     - ``mb_y``, macroblock row in the picture
   * - 17:16
     - spatial layer (0 to 2)
   * - 19:18
     - temporal layer (0 to 2)
   * - 22:20
     - window base slot: the strip slot that holds window columns 0 to 31 for this macroblock (0 to 4)
   * - 255:23
     - ignored

Bits 15:0 are returned as the result's tag. A header with a layer value of 3 selects no table entry and gives a macroblock
without candidates. ``fill_go`` is ignored on a header.

Block beat (``fill_kind`` = 1): beat ``k`` (``fill_row`` 0 to 7) carries rows ``2k`` and ``2k+1`` of the 16x16 current
block, row ``2k`` in bytes 0 to 15 and row ``2k+1`` in bytes 16 to 31, column 0 first. Each of the eight beats is sent once.

Window beat (``fill_kind`` = 2): one row of one 32-column strip of a window. Byte ``j`` is strip column ``j``. A window holds
five strip slots of 48 rows by 32 columns. For a macroblock with window base slot ``b``, window column ``c`` (0 to 127) lies
in strip slot ``(b + c div 32) mod 5``, and the fifth slot, ``(b + 4) mod 5``, is free for the next window position. The
window is positioned so that the co-located position of the current block is window row 16 and window column 48 for an even
``mb_x`` and 64 for an odd ``mb_x``.

The usual order, which the fetch unit is expected to follow, slides the window by one strip every second macroblock:

* The first macroblock of a row (even ``mb_x``) sends all five strips of both windows, slots 0 to 3 before ``fill_go`` and
  slot 4 after it, with window base slot 0.
* Every odd macroblock sends, after its ``fill_go``, the strip of both windows that the next pair of macroblocks needs, into
  slot ``(b + 4) mod 5``. The next even macroblock then has window base slot ``(b + 1) mod 5``.

A window beat for strip slot ``t`` is written only when no earlier macroblock that still has a batch to read uses slot ``t``,
that is when ``(t - b) mod 5 = 4`` for the window base slot ``b`` of each such macroblock. Until then it waits in the
four-entry input queue, and ``fill_ready`` falls when the queue is full. A beat can therefore never overwrite columns that
a macroblock in flight reads. The block does not check that the fetch unit names the right slots.
``fill_window`` and ``fill_strip`` are ignored on headers and block beats, and ``fill_row`` on headers.

Base-layer blocks
-----------------

A base-layer block is sent only for a macroblock whose captured layer entry enables the base candidate and whose spatial
layer is 1 or 2. It is the base-layer region of 11 by 11 pixels from base row ``8 mb_y - 1`` and base column ``8 mb_x - 1``,
as 11 beats, top row first. Bytes 0 to 10 of a beat hold the row's 11 pixels, left first, and bytes 11 to 15 are ignored.
Pixels outside the base picture are sent as copies of the nearest edge pixel, so the block applies no picture-edge rule of
its own. Base-layer blocks arrive in macroblock order. ``base_ready`` is 1 only while an admitted macroblock is waiting for
its base-layer block, so a block is never taken for a macroblock whose header has not been accepted.

Predictors
----------

The ``n``-th predictor after reset belongs to the ``n``-th macroblock after reset. It may arrive before or after that
macroblock's header. The block holds two predictors, so ``pred_ready`` is 1 while the predictor register of macroblock
``n`` is free, that is once the result of macroblock ``n - 2`` has transferred. An early predictor, such as the one of a
row's first macroblock sent while the previous row is still searched, is held and never used for another macroblock. ``pred_ready``
comes from a register, so after a transfer it can fall for one cycle even when the next register is free.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 7:0, 15:8
     - predicted vector for window 0: x, y (two's complement)
   * - 23:16, 31:24
     - predicted vector for window 1: x, y
   * - 39:32, 47:40
     - predicted vector for the base candidate: x, y (ignored by the metal revision)
   * - 55:48
     - ``lambda``, vector cost weight (unsigned)
   * - 95:56
     - ignored

Results
-------

One result is given for every macroblock, in the order of the headers. It is offered only after the macroblock's
predictor has been accepted, even if the macroblock has no candidate.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - tag, header bits 15:0
   * - ``16 + 35 k`` up
     - shape ``k`` (0 is 16x16, 1 to 4 the 8x8 quadrants top left, top right, bottom left, bottom right), 35 bits each:
   * -
     - ``cost[16:0]`` in bits 16:0 of the field, vector ``y[7:0]`` in 24:17, vector ``x[7:0]`` in 32:25, reference index
       in 34:33
   * - 191
     - 0

The reference index is 0 for window 0, 1 for window 1, 2 for the base candidate and 3 when the macroblock had no candidate.
With index 3 the vector is 0 and the cost is 131,071 (all ones). For index 2 the vector is 0.

Candidates and cost
-------------------

The search range registers give ``x_first`` (a multiple of 4), ``x_last``, ``y_first`` and ``y_last`` in window
positions, where a candidate position ``(x, y)`` compares the current block with window rows ``y`` to ``y + 15`` and
columns ``x`` to ``x + 15``. Positions run from 0 to 112 in x and 0 to 32 in y. A macroblock's candidates are every
position of the range in each window that its layer entry enables, and the base candidate if its entry enables it and its
spatial layer is 1 or 2.

For each candidate and shape, ``SAD`` is the sum of absolute differences over the shape's pixels, and

``cost = SAD + ((lambda * (|vx - px| + |vy - py|)) >> 2)``

where ``(vx, vy)`` is the candidate's vector and ``(px, py)`` the predictor's vector for its reference. A window
candidate's vector is ``(x - 48, y - 16)`` for an even ``mb_x`` and ``(x - 64, y - 16)`` for an odd one. The base
candidate compares the current block with the 2x upsampled base-layer block and has vector ``(0, 0)``.

The metal revision of the engine (specification, section "Metal revision") changes the base candidate's cost only:
for every shape it is its ``SAD`` alone, and predictor bits 47:32 are not read. Window candidates keep the cost
above, and the tie rule below is unchanged. Release 1.2's base layers carry the function above, and the views of the
metal revision the changed one (integration reference, section "Revisions and their views").

For each shape the result gives the candidate with the smallest cost. Equal costs go to the smaller reference index, then to
the smaller ``y``, then to the smaller ``x``, with ``x = y = 0`` for the base candidate. The result therefore does not depend
on which engine scored a candidate or when.

Upsampling
----------

The 16x16 upsampled block ``U`` is formed from the base region ``B`` (rows and columns -1 to 9) by a horizontal then a
vertical pass of the same 4-tap filter, with each pass rounded and clipped to 0..255:

``F(a, b, c, d) = clip((-a + 9 b + 9 c - d + 8) >> 4)``

* ``H[r][2i] = B[r][i]`` and ``H[r][2i+1] = F(B[r][i-1], B[r][i], B[r][i+1], B[r][i+2])`` for rows ``r`` = -1 to 9 and
  ``i`` = 0 to 7
* ``U[2j][x] = H[j][x]`` and ``U[2j+1][x] = F(H[j-1][x], H[j][x], H[j+1][x], H[j+2][x])`` for ``j`` = 0 to 7

The shift is arithmetic, and ``clip`` limits to 0 and 255.

Registers
---------

Registers are reached over the register ring. They live in the core clock domain and are 32 bits wide.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - read
     - 0x4D45_0C01
     - bits 15:8 give ``CANDIDATE_COLUMNS``
   * - 0x04
     - ``SEARCH_RANGE``
     - read, write
     - 0x2000_7000
     - ``x_first / 4`` in 4:0, ``x_last`` in 14:8, ``y_first`` in 21:16, ``y_last`` in 29:24; other bits read 0
   * - 0x10 + ``3 s + t``
     - ``LAYER_s_t``
     - read, write
     - 0x3
     - window 0 enabled in bit 0, window 1 in bit 1, base candidate in bit 2; other bits read 0
   * - 0x20
     - ``STATUS``
     - read
     - 0
     - results given since reset in 15:0 (wrapping), macroblocks in flight in 17:16

A written range is used as written: ``x_first`` above ``x_last`` or ``y_first`` above ``y_last``, or a field beyond 112 or
32, gives no window candidate. A write takes effect for macroblocks whose header transfers at the fill port after the write's response has been sent.
Each macroblock captures its layer entry and the search range when its header transfers and uses that copy throughout, so
a write never changes a macroblock whose header has transferred. An access to an address not in the table, or a write to
``ID`` or ``STATUS``, completes with the error status and changes nothing.

Register ring
-------------

A ring packet is 48 bits, sent with ``ring_in_valid`` or ``ring_out_valid`` on ``ring_clk``:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 47:46
     - kind: 0 read request, 1 write request, 2 response
   * - 45:44
     - status of a response: 0 done, 1 error, 2 busy (ignored in a request)
   * - 43:40
     - node; this block is node 5
   * - 39:32
     - register address
   * - 31:0
     - write data, or read data of a response (ignored in a read request)

The block passes every packet that is not a request to node 5 on to ``ring_out`` one ring cycle later, unchanged. A
request to node 5 is taken off the ring, which sends an empty cycle in its place, and its response is sent in the first
empty cycle after the access completes, with the request's node and address. An access completes at most five ring
cycles plus seven ``clk`` cycles after its request is taken. A request taken less than three ring cycles plus six
``clk`` cycles after the previous access completed first waits for that access's handshake to end, and then completes at
most six ring cycles plus thirteen ``clk`` cycles after it is taken (specification, section "Clocks, resets and test").
The block holds one request at a time. A request to node 5 that arrives while one is still open is answered at once with
the busy status and not performed. The data field of a write's response, and of a busy or error response, is 0. If the
core is in reset when the request reaches the core clock domain, the response has the error status and a write is not
performed. A write that the core has performed is answered as done, even if a core reset follows, and that reset then
returns the register to its reset value.

Resets
------

``rst_n`` must stay low across at least four rising edges of ``clk``, so ``clk`` must run while it is low. While ``rst_n``
is low, ``fill_ready``, ``base_ready``, ``pred_ready`` and ``result_valid`` are 0 from the moment that it falls, and every
macroblock, predictor and partial base-layer block held inside is dropped. The registers return to their reset values.
After ``rst_n`` rises, these ports are 0 at the first six rising edges of ``clk``, and a transfer can first happen at the
seventh. Window contents are not kept through a core reset. The fetch unit and mode decision must restart at the start of a
macroblock row: the first fill beat is a header of a row's first macroblock, followed by all five strips of both windows, the first base-layer beat is the top
row of a region, and the first predictor belongs to the first macroblock after reset. The ring keeps running through a core
reset and answers core register accesses with the error status.

While ``ring_rst_n`` is low, ``ring_out_valid`` is 0 and packets on ``ring_in`` are dropped. The core keeps searching with
its configuration. A request that the ring had taken before its reset gets no response, and a write that it had taken may or
may not be performed. Packets are taken again from the third rising edge of ``ring_clk`` after ``ring_rst_n`` rises. No
request to node 5 may be sent before ``clk`` has had three rising edges after the first rising edge of ``ring_clk`` that
follows the assertion of ``ring_rst_n``, at power-up and after every ring reset, because the core's side of the register
handshake has no reset.

Ordering where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - Window beat and window read in one engine
     - Never in the same cycle. Window beats are accepted in write slots, and in any cycle only while no granted batch is
       outstanding, after which no batch is granted until those beats are written in every engine.
   * - Window beat of macroblock ``n`` against reads of earlier macroblocks
     - The beat is taken into the input queue while it has room, and is written only when no earlier macroblock with a
       batch left to read uses its strip slot. Beats behind it wait with it.
   * - Base-layer block or predictor against a later macroblock's fill
     - The base-layer block and the predictor of a macroblock must never wait for a fill beat of a later macroblock,
       since that beat can wait on ``fill_ready`` until the earlier macroblock has been searched.
   * - Two macroblocks in flight
     - A header transfers only while fewer than two macroblocks are in flight. A macroblock leaves when its result
       transfers. Results keep header order. While two macroblocks are in flight, ``fill_ready`` can fall for a cycle after
       each beat.
   * - Credits against returns
     - Each engine has two credits. In one cycle the dispatcher grants at most one batch, and the credit count of each engine
       is its count less that grant plus that engine's return of the same cycle, so a grant and a return never lose a credit.
   * - Returns of two macroblocks in one cycle
     - Kept apart by macroblock slot; each return counts only for its own macroblock.
   * - Predictor before its macroblock
     - Held in its own register; used only for its own macroblock.
   * - Ring access during a core reset
     - Completes on the ring with the error status.
   * - Register write while macroblocks are in flight
     - Takes effect from the first header that transfers after the write's response.
   * - Result back-pressure
     - Searching continues until both macroblocks in flight are complete; then fill headers wait.

Throughput
----------

An engine scores ``CANDIDATE_COLUMNS`` candidates every 32 cycles, so the eight engines score 96 candidates in 32 cycles
while the dispatcher has batches to grant. Fill is hidden within a macroblock row when a macroblock has at least 56 batches.
At a row change every strip of both windows is reloaded, and scoring stops until the new windows' first four strips are
written. The predictor of macroblock ``n + 1`` may come up to about 40 cycles after the result of macroblock ``n`` before
scoring stalls, because each engine holds one finished batch at its cost stage and goes on with the next.

A macroblock has ``b`` window batches, ``(y_last - y_first + 1) (floor((x_last - x_first) / CANDIDATE_COLUMNS) + 1)``
for each window that its layer entry enables, and none for a range that gives no window candidate. With the result port
ready, it gives its result at most ``32 ceil(b / 8) + 224`` cycles after the last of its ``fill_go`` beat, base-layer
block and predictor has transferred and the result ahead of it has transferred. ``result_valid`` is then 1 with its
result at that rising edge of ``clk`` at the latest (specification, section "Time to a result").
