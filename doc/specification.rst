Zoanthid-DSM specification
==========================

Zoanthid-DSM is the eight-lane, seventh-order one-bit delta-sigma modulator
of an optical fronthaul transmitter. Each lane turns one antenna's 16-bit IF
samples into a 4.25 Gb/s one-bit stream for its SerDes. The block runs at
1.0625 GHz (clk_core) and is built in ASAP7 as two levels: ``dsm_lane``,
hardened once and placed eight times, and ``dsm_top``, which holds the lanes,
the 16 SRAMs and the shared logic. Ports and registers are in the interface
note.

Data flow and rates
-------------------

One AXI4-Stream beat carries one sample for each lane, and the source offers
at most one beat every two cycles. A lane therefore takes 0.5 samples a
cycle, and 8x interpolation gives the 4 bits a cycle that its SerDes takes
(8 bits per clk_tx cycle at half the clk_core rate).

Samples are cut into blocks of 64. Each complete block is dispatched to the
first sub-modulator of its lane that can take it. A pass modulates four
warm-up samples (the last four of the previous block) and the 64 samples of
the block, so it runs 68 x 8 = 544 loop cycles and keeps the last 512 bits.
The first 32 bits are discarded. At full rate a block holds its
sub-modulator for exactly these 544 cycles, because the 36-cycle prologue of
the next block runs beside the last loop cycles of the block before (Block
timing). A replay on x[n] costs n + 39 more cycles, and the sustained replay
rate in the table counts the longest replay that the default latency admits,
on x[503] at 542 cycles.

.. list-table::
   :header-rows: 1

   * - figure
     - N = 5
     - N = 6
     - N = 7
   * - capacity, bits per cycle (N x 512 / 544)
     - 4.71
     - 5.65
     - 6.59
   * - sub-modulator cycles per block at line rate (N x 128)
     - 640
     - 768
     - 896
   * - spare cycles per block, and sustained replays per block
     - 96, 0.18
     - 224, 0.41
     - 352, 0.65
   * - sample slots (2N)
     - 10
     - 12
     - 14
   * - default release latency L
     - 1,136
     - 1,280
     - 1,536

The lane parameter ``SUBMODS`` (N) is 5. It is the value whose lane cell
count lies nearest the lane estimate of 27,000 cells (the architecture, Data
flow and rates). The first synthesis of ``dsm_lane`` (the synthesis stage of
the flow with ``flow/dsm_lane/config.mk`` and N set through
``VERILOG_TOP_PARAMS``) counted 52,144 cells at N = 5, 61,807 at N = 6 and
72,010 at N = 7.

At N = 5 the default release latency is 1,136. It is derived together with
the replay reserve under Block timing (Release latency and replay reserve),
which also lists the hard-limit hits that still cannot be replayed.

Block timing
------------

Every block event is tied to a fixed cycle, so the reference model can follow
the RTL cycle by cycle. Cycles are clk_core cycles. "In cycle c" means that a
register holds the value during cycle c, after the edge that starts it.

Sample buffer (top)
~~~~~~~~~~~~~~~~~~~

- A lane sample word holds four samples, the lowest-numbered one in bits
  ``[15:0]``. A slot holds 17 words: word 0 holds the warm-up samples -4 to -1
  and word w (1 to 16) holds samples 4(w-1) to 4(w-1)+3 of the block.
- Slot s occupies sample RAM words ``17 s`` to ``17 s + 16``.
- The ingest raises ``s_axis_tready`` in every other cycle while it can
  take a beat, and never in two cycles in a row. Let e be the first clk_core
  edge that samples ``core_rst_n`` high, which starts cycle e.
  ``s_axis_tready`` is first high in cycle e + 3. The beat taken in cycle c
  is written to the sample RAM in cycle c + 3, so R(k) is three cycles after
  the transfer of beat 64k + 63.
- R(k) is the cycle in which the sample RAM write of word 16 of block k
  happens. In cycle R(k)+1 the sample buffer allocates the slot for block
  k+1 (the lowest free slot) and writes word 16 of block k again as word 0 of
  that slot. After reset the first slot is slot 0, and its word 0 is written
  with zeros in the first cycle after reset.
- If no slot is free in cycle R(k)+1 the copy waits until one is, and the
  ingest takes no beat until the copy is written.
- ``blk_ready_valid`` with the slot and block number of block k is high on
  the lane port in cycle R(k)+1. The block number counts from 0 after reset,
  modulo 16.
- A slot becomes free in the cycle after ``blk_free_valid`` for it is seen by
  the top register, that is two cycles after the lane drives it.

Lane scheduler
~~~~~~~~~~~~~~

- The lane registers ``blk_ready_valid`` and puts block k into a pending FIFO
  of depth 2N. Block k can be dispatched from cycle R(k)+2 on.
- In each cycle in which the FIFO is not empty and a sub-modulator can take a
  block, the oldest block is dispatched to the lowest-numbered one that can.
  This cycle is the dispatch cycle D. One block is dispatched per cycle at
  most.
- The remaining time of block k in cycle c is T(k) - c, where
  T(k) = R(k) + L. The lane computes it from the cycle in which it sees
  ``blk_ready_valid`` and from ``blk_latency``.
- A sub-modulator can take a block when it runs no prologue and its loop is
  either stopped or in loop cycle 508 or later of an attempt whose block has
  less than 593 cycles of remaining time. From then on no replay of that block
  can be admitted, so its loop runs to the end beside the prologue of the
  next block.
- The first pass attempt of a block starts its loop cycle 0 in cycle
  D + 36. Words 0 and 1 of the slot are requested for the sub-modulator in
  D + 1 and D + 17, and word 0 must reach it by loop cycle -3 (D + 33).
- The word requests of each sub-modulator wait in a queue of their own, in
  order. The queue heads are granted round robin, at most one a cycle and
  only while one of the lane's four credits is free. A request granted in
  cycle g is on the port in g + 1, its answer reaches the sub-modulator in
  g + 7 to g + 9, and its credit can be granted again in g + 10.
- A request for word 0 starts an attempt, so the requests still queued for
  the same sub-modulator belong to the attempt before. They are dropped from
  the queue one a cycle, each with an answer from the lane itself, which the
  sub-modulator discards like any stale answer. A drop waits for a cycle in
  which no answer from the top reaches the same sub-modulator, and it takes
  no credit.

At full rate a block therefore holds its sub-modulator for 544 cycles: with
D = S + 508, where S is loop cycle 0 of the block before, loop cycle 0 of the
new block is S + 544 and follows loop cycle 543 of the block before
directly. A block whose remaining time at loop cycle 508 is still 593 or more
(with no backlog and L of 1,139 or more) hands over up to 6 cycles later.

Word request service
~~~~~~~~~~~~~~~~~~~~

The 36 cycles from dispatch to loop cycle 0 are sized from the worst case
of the request service. Let W be the first cycle in which word 0 is at the
head of its queue. W is D + 2, or D + 3 when one request of the attempt
before is dropped first. For a replay in action cycle m it is m + 3 or
m + 4.

- While word 0 waits, a grant is made in every cycle in which a credit is
  free, and round robin gives each of the four other sub-modulators at most
  one grant before word 0. Word 0 is therefore at the latest the fifth grant
  from W.
- In the worst case all four credits were granted in W - 4 to W - 1. They
  can be granted again in W + 6 to W + 9, so the fifth grant comes by
  W + 16, and word 0 reaches the sub-modulator by W + 25.
- That is D + 28 (m + 29 for a replay), five cycles before loop cycle -3.
  Each cycle of answer latency moves it by three cycles, so the deadline
  would still hold with answers in eight cycles.

The same count holds for every request once it is at the head of its
queue:

- Word 1 is at the head by D + 20 (m + 21), after word 0 is granted, and
  arrives by D + 45 (m + 46), well before loop cycle 24, in which it is first
  used.
- A sub-modulator asks for word w + 2 in loop cycle 32w + 16 and uses it
  from loop cycle 32w + 56. Its earlier requests have been answered by then,
  so the word is at the head in 32w + 17 and arrives by 32w + 42.

A loop word is thus answered within 26 cycles of being asked, and the loop
words of an attempt are 32 cycles apart, the first one 35 cycles after word
1. At most one request of the attempt before is therefore outstanding when
an attempt starts, and it is either in flight or the one drop counted above.
When a block is dispatched beside the loop of the block before, the last
loop word of that loop (asked for in its loop cycle 464) has been answered by
its loop cycle 490, so nothing is outstanding.

The sub-modulator keeps two word entries, and word w of a block goes to
entry w mod 2, swapped on every other block. Word 0 of a block dispatched
beside the loop of the block before therefore takes the entry of word 15,
which is read for the last time in loop cycle 496. Word 1 takes the entry of
word 16, which is read until loop cycle 528, and is asked for in D + 17, so
that its answer, in D + 25 at the earliest, comes in loop cycle 533 or later.

Pass attempt
~~~~~~~~~~~~

An attempt runs loop cycles n = 0 to 543 at one gain step. The loop state
x[n] is held in registers during loop cycle n, and the output bit of loop
cycle n is b[n] = 1 when x7[n] >= 0. The loop updates in every loop cycle
(x[n+1] is loaded at the end of loop cycle n), so x[544] is the state left
when the loop stops.

- A prologue of 36 cycles comes before loop cycle 0: cycles D to D + 35 for
  a first attempt, m + 1 to m + 36 for a replay. It fetches words 0 and 1 and
  forms u[0] from sample 0 of the pass, which it reads from word 0 in loop
  cycle -2. The prologue of a block can run beside the last cycles of the
  loop of the block before, from its loop cycle 508 on.
- An attempt takes its gain at the end of loop cycle -3 and its limits at
  the end of loop cycle -1 (D + 33 and D + 35, or m + 34 and m + 36 for a
  replay). A lane register write reaches the lane before its ``BVALID``, and
  it acts from the next attempt that takes the register after that.
- The first attempt of a block copies x[0] into the saved-state registers,
  or zero when x[0] lies over the hard limit. A replay attempt loads the
  saved state as its x[0]. The first attempt of a block starts from the
  state that the sub-modulator's previous pass left (zero after reset).
- The hard-limit flag H[n] is true when any state of x[n] lies above the hard
  limit or below its negative. H[n] is checked for n = 0 to 543 and acts in
  cycle n + 2 of the attempt's loop count, the action cycle m. H[542] and
  H[543] thus act in the two cycles after the loop has stopped, which are
  loop cycles 0 and 1 of the next block when it follows directly.
- In the action cycle the lane decides. A replay is admitted when
  0 < n <= 541, the gain step is below 3, and the remaining time in cycle m is
  at least 593 cycles. Otherwise the loop is reset: zero is loaded into every
  state at the end of cycle m, instead of the update or the hold. A loop
  reset from H[542] or H[543] therefore zeroes the state that follows the
  next block's loop cycle 0 or 1 when that loop has started (x[1] or x[2]
  when it starts right after loop cycle 543, x[1] when one cycle later), and
  the state that its loop will start from otherwise.
- A replay ends the attempt in cycle m. The new attempt, at the next gain
  step, requests words 0 and 1 in m + 2 and m + 18 and starts its loop cycle
  0 in cycle m + 37. A replay admitted with 593 cycles left therefore ends its
  loop cycle 543 in T(k) - 13.
- The sub-modulator reports every action in cycle m + 1, as a replay or as a
  loop reset. A loop reset for a hit on x[n] with n > 0 at a gain step below
  3 is also reported as a refused replay, which sets ``STATUS[2]``. The gain
  step is that of the attempt that checked x[n].
- Flags of x[m-1] and x[m] are ignored after an action, because they belong
  to the same event. The cycles count across the start of the next block,
  so an action in its loop cycle 1 masks its H[0] and H[1], and one in its
  loop cycle 0 masks its H[0]. A hit on x[0] always resets the loop, since
  restoring x[0] cannot clear it.
- Bits b[32] to b[543] are kept. Word w (0 to 7) holds b[32 + 64w + j] in
  bit j. Words 0 to 6 are sent as they are completed. Word 7 is sent only
  when the attempt reaches loop cycle 543 without a replay, and that ends the
  block's final pass: ``blk_free_valid`` follows.
- The next block of the sub-modulator starts from x[544], or from zero when
  H[542] or H[543] resets the loop before its loop cycle 0.
- Words 0 to 6 leave the sub-modulator in loop cycle 96 + 64w, word 7 and
  the pass end in loop cycle 544 of the final attempt, the cycle after its
  loop stops.
- After a replay the sub-modulator drops the answers to every request that
  it made before the action cycle, so an old loop word can never be taken as
  word 0 of the new attempt.

Release (top)
~~~~~~~~~~~~~

- Bit words are written to release RAM word ``8 (k mod 16) + w``. Writes win
  the single port. Writing word 7 of block k sets the full flag of entry
  k mod 16.
- In cycle T(k) = R(k) + L the release buffer looks at entry k mod 16. If it
  is full, it clears the flag and sends words 0 to 7 of the entry through
  ``rel_`` in order, one word per cycle while it holds a credit and the RAM
  port is free. If it is not full, block k is late: the late count of the lane
  is raised, the entry is marked for discard, and nothing is sent, so the
  gearbox sends idle for that block's 128 cycles. When word 7 of a block
  marked for discard arrives, the mark is cleared and the full flag stays
  clear.
- While ``rel_tx_reset`` is high, a block that falls due is discarded (its
  flag cleared, or marked for discard if incomplete, without a late count),
  and a block being sent stops. When ``rel_tx_reset`` falls, the credits are
  set to four and sending starts again with the next block that falls due.
- A block is in time when its word 7 is on the ``bits_`` port by cycle
  T(k) - 3. A word 7 whose RAM write falls in cycle T(k) itself is too late:
  the block counts as late and both its full and discard flags end clear.
- When several sub-modulators finish a word in one cycle, ``bit_writer``
  sends them one per cycle, lowest number first, and ``blk_free_valid``
  likewise. The times from loop cycle 543 of the final attempt to the full
  flag and to the free slot are given below.
- Blocks are sent in order. A block that falls due while the block before
  is still being sent follows it directly, so it and the blocks after it come
  up to L - 1,136 cycles (at most 8) later than the times below, L being the
  latency before the reset. This happens only after a cfg reset that lowers
  the latency under a stream, and it lasts until the stream pauses for at
  least that many cycles.
- The first word of a released block is on ``rel_valid`` in cycle T(k) + 4.
- ``rel_tx_reset`` stays high for at least 3 clk_core cycles once raised,
  which is longer than the path from a release RAM read to the FIFO and from
  a FIFO read to its credit. Credit pulses that arrive while it is high are
  ignored.

Release latency and replay reserve
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both figures follow from the end of the final attempt. Let E be the cycle of
its loop cycle 543 and w the wait of word 7 in ``bit_writer`` behind words of
lower-numbered sub-modulators, 0 to N - 1 = 4 cycles. The wait of
``blk_free_valid`` is never longer than w, because every pass end also
brings a word 7 and both queues serve the lowest number first.

.. list-table::
   :header-rows: 1

   * - event
     - cycle
   * - word 7 and ``pass_done`` leave the sub-modulator
     - E + 1
   * - word 7 on ``bits_``, ``blk_free_valid`` on the lane port
     - E + 3 + w, ``blk_free_valid`` at the latest
   * - release RAM write of word 7, slot free for a warm-up copy
     - E + 5 + w, the slot at the latest
   * - full flag seen by the release buffer
     - E + 6 + w

The replay reserve is the least remaining time in the action cycle m that
lets the replay set the full flag by T(k). The replay attempt has its loop
cycle 543 in E = m + 37 + 543, and with w = 4 the flag needs E + 10 <= T(k),
so a replay needs T(k) - m >= 37 + 543 + 10 = 590. The reserve is 593, which
leaves three cycles of margin. A block whose loop cycle 543 falls in
T(k) - 9 while four words go ahead of its word 7 is late.

The release latency is bounded by the sample slots. Block k+1 takes its
slot in R(k)+1. A block j that is in time has its word 7 written by
T(j) - 1, and its slot is free by then as well. In R(k)+1 a slot can
therefore still be held by block k+1 and by every block j <= k with
R(k) - R(j) <= L - 3. At the shortest block spacing of 128 cycles these are
2 + floor((L - 3) / 128) blocks, so while every block is in time ten slots
are enough for every L up to 9 x 128 + 2 = 1,154. The range of
``RELEASE_LATENCY`` in the interface note, 700 to 1,144, lies inside this
bound. A late block holds its slot longer, and the ingest then stalls as
described under Sample buffer (top).

With the default L = 1,136 a first attempt dispatched in R(k)+2 acts on a
hit on x[n] in cycle R(k) + 40 + n, with 1,096 - n cycles left:

.. list-table::
   :header-rows: 1

   * - hit on
     - cycles left in m
     - action
   * - x[0]
     - 1,096
     - loop reset, because restoring x[0] cannot clear the hit
   * - x[1] to x[503]
     - 1,095 to 593
     - replay at the next gain step
   * - x[504] to x[543]
     - 592 to 553
     - loop reset, reported as a refused replay

Hits in the last 40 checked loop cycles of a first attempt thus get no gain
step, which misses the requirement that every hard limit is requantized at
the next lower gain before the loop is reset. Covering x[504] to x[541]
would take L = 40 + 541 + 593 = 1,174, for which the count above comes to
eleven slots. x[542] and x[543] act after the loop has stopped, where no
replay is made. A block dispatched d cycles after R(k)+2 loses its last d
loop cycles of replay window as well. Within a replay attempt started from
a hit on x[n], a hit on x[n'] can be replayed again only while
n + n' <= 464.

Gearbox (lane)
~~~~~~~~~~~~~~

- Released words enter a four-word asynchronous FIFO with Gray-coded
  pointers. The clk_tx side takes a word whenever it has sent the last byte
  of the previous one and the FIFO is not empty, and sends byte b of the word
  (bits ``[8b+7:8b]``) in the b-th clk_tx cycle. With no word to send it sends
  the idle byte ``0x55``.
- Each side of the FIFO sees the other side's reset through a synchronizer.
  Both pointers stay at zero, words arriving are dropped, and
  ``rel_tx_reset`` is high, until both sides are out of reset and each has
  seen the other out of reset.

Size
----

The lane and the top are sized by synthesis. The table gives the cells of
each unit as the synthesis stage of the flow counted them for the lane of
``lane_route_07`` and the top of ``top_route_09``, with every instance of a
unit added up.

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - instances
     - cells
   * - ``dsm_lane``
     - ``sub_modulator`` (with its ``overload_control``)
     - 5
     - 40,637
   * - ``dsm_lane``
     - ``block_scheduler``
     - 1
     - 3,369
   * - ``dsm_lane``
     - ``gearbox``
     - 1
     - 1,252
   * - ``dsm_lane``
     - ``lane_regs``
     - 1
     - 1,111
   * - ``dsm_lane``
     - ``bit_writer``
     - 1
     - 1,044
   * - ``dsm_lane``
     - clock mux, synchronizer and glue
     - 1
     - 16
   * - ``dsm_top``
     - ``release_buffer``
     - 8
     - 23,386
   * - ``dsm_top``
     - ``sample_buffer``
     - 8
     - 10,685
   * - ``dsm_top``
     - ``register_bridge``
     - 1
     - 1,784
   * - ``dsm_top``
     - ``control_regs``
     - 1
     - 778
   * - ``dsm_top``
     - ``stream_ingest``
     - 1
     - 688
   * - ``dsm_top``
     - ``clock_reset`` and glue
     - 1
     - 270

That is 47,429 cells for the lane and 37,591 for the top, lanes aside. Most
of the lane is the five sub-modulators, whose one-cycle loop is built from
carry-lookahead adders. Most of the top is the eight release buffers, each
with sixteen 11-bit due times and their comparators and four 64-bit word
registers.

The cell ceilings of the limits (54,000 for the lane, 30,000 for the top)
count synthesized cells with buffers and ties left out, and sign-off's size
check holds that count to 1.5 times the ceiling. On ``lane_signoff_08`` it
counted 43,601 lane cells against 81,000, a margin of 37,399, and on
``top_signoff_11`` 33,554 top cells against 45,000, a margin of 11,446.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - insertion target
     - notes
   * - ``clk_core``
     - port at the north edge centre
     - 941 ps
     - 595 ps at lane flops
     - through the scan mux in ``clock_reset``, then one trunk to the eight
       lane clock pins; top flops are balanced to the same 595 ps
   * - ``clk_cfg``
     - divide-by-2 of clk_core
     - 1,882 ps
     - 420 ps
     - defined on the clock buffer after the divider flop; the divider is
       clocked from an early tap right after the scan mux, about 110 ps from
       the pin
   * - ``clk_tx`` (lane), ``clk_tx0`` .. ``clk_tx7`` (top)
     - SerDes of each lane
     - 1,882 ps
     - 350 ps
     - asynchronous to clk_core and to each other; frequency-locked to the
       ingest rate, so the gearbox FIFO absorbs phase only
   * - ``scan_clk``
     - test pin
     - 4,000 ps
     - none
     - shift mode only, through the scan mux of every domain

Skew targets are 80 ps within each clock domain of a lane and 100 ps for
clk_core across the top and the lanes.

An insertion delay is met when the mean arrival at the domain's registers is
within 5% of its target: clk_core 565 ps to 625 ps at the lane flops, clk_cfg
399 ps to 441 ps and clk_tx 333 ps to 368 ps. The port budgets count from
the targets, so an error of our mean against a target is taken from the
neighbour's timing. The tightest hold budgets at the ports are 60 ps on the
stream inputs (clk_core) and 40 ps on the SerDes outputs (clk_tx). We leave
half of each to our insertion error and half to the neighbour's own clock,
which gives 30 ps on clk_core (5.0% of 595 ps) and 20 ps on clk_tx (5.7% of
350 ps), and we use 5% on every clock. On clk_core this also keeps the error
under a third of the 100 ps skew budget.

We count the clk_cfg crossings from the insertion targets. A clk_cfg edge
always coincides with a clk_core edge. A path from clk_cfg to clk_core is
launched at 420 ps and captured at 595 ps on the same edge for hold, so it
needs about 175 ps of minimum delay less the clock-to-output time of the
launching flop. That is about 150 ps of hold padding on each bridge bit at
SS, which is budgeted. For setup the same path has 941 + 595 - 420 =
1,116 ps. The worst clk_core to clk_cfg path is launched on the clk_core edge
just before a clk_cfg edge and has 941 - 595 + 420 = 766 ps. Neither
direction needs a multicycle path.

``clk_cfg_out`` is tapped at the root of the clk_cfg tree, beside the clk_core
pin, and reaches its west pin 580 ps to 680 ps after clk_core reaches ours
(the interface note gives the figures and the run). The 850 ps AXI4-Lite port
budgets count from the mean arrival of our clk_cfg registers, 420 ps. A master
that clocks its flops from ``clk_cfg_out`` has them about 210 ps later than
ours at the least, which is an open item of the interface.

The SRAM clock pins hang on the register tree of the flops that drive them,
tapped about 40 ps early. The typical-only SRAM view asks 50 ps of hold at
every corner, and the SRAM inputs have more than 700 ps of setup slack.

Clock gates are kit ICG cells behind the ``clock_gate`` wrapper, on each
sub-modulator and on its saved-state registers. The test enable of every gate
is ``scan_en``, and every enable is forced on while its domain's reset is
asserted, so gated flops see the synchronous reset.

Resets
------

Each clock domain has its own active-low reset port, and every flop resets
synchronously, because no kit scan flop has an asynchronous reset. The ports,
their minimum lengths and what each resets are listed in the interface note.
A reset of one domain alone has these effects:

- ``core_rst_n`` clears the ingest, the sample and release buffers and the
  clk_core logic of every lane. It resets neither the clk_cfg divider nor the
  AXI4-Lite slave, so clk_cfg keeps running. An access to a clk_core
  register that is under way ends with SLVERR, and new ones get SLVERR until
  the core is out of reset. The clk_core side of every gearbox goes into reset, so each lane
  holds ``rel_tx_reset`` high and sends idle until both sides of its FIFO are
  out of reset.
- ``cfg_rst_n`` resets the divider, the AXI4-Lite slave and the global
  registers. It returns ``RELEASE_LATENCY`` to 1,136. The clk_cfg domain
  reset is formed on clk_core from the synchronized ``cfg_rst_n``, and it is
  held for at least four clk_cfg cycles after the divider runs again. The
  clk_core logic keeps running, and so does the stream. Each block keeps the
  latency in force when it is announced, and later blocks use 1,136. A reset
  that lowers the latency under a stream can delay the blocks after it
  (Release (top), the rule that blocks are sent in order).
- ``txK_rst_n`` resets the clk_tx side of lane K's gearbox. The clk_core side
  sees it through a synchronizer and raises ``rel_tx_reset``. The release
  buffer then discards the blocks that fall due, over the window that the
  interface note gives (SerDes ports). When ``rel_tx_reset`` falls it
  reloads four credits and sends from the next block that falls due, so the
  lane resumes at a block boundary on the unchanged schedule.

A port whose logic is in reset accepts nothing, and the first transfer may be
offered in the first cycle after its reset ends.
