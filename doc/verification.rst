Verification
============

The top-level testbench ``tb/dsm_top_tb.sv`` drives ``dsm_top`` through its
ports only and checks it against the reference model. Every stream comes from
a case folder in ``tests/cases``, written by ``model/make_cases.py`` and
described in the test case note. The bench offers the beats at the cycles of
the folder, makes its register writes, and compares the eight SerDes streams
bit for bit with the model's released blocks, so all eight copies of the
hardened lane are exercised in every run. The lane's own sign-off uses the
lane bench ``tb/dsm_lane_tb.sv`` (see Lane bench), which plays the same case
folders at the lane's ports.

Bench structure
---------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - part
     - what it does
   * - clocks
     - clk_core at ``+period_ns`` (0.941 ns). Each clk_txK runs at exactly
       twice that period, frequency-locked, with its own random phase.
       scan_clk, ``scan_mode`` and ``scan_en`` stay at 0, except in the
       scan step that ``+scan`` adds.
   * - stream source
     - Offers beat i from cycle ``offers[i]`` and holds it until taken.
       Cycle 0 is the first cycle after a core reset with
       ``s_axis_tready`` high, as the test case note defines it.
   * - AXI4-Lite master
     - One access at a time, clocked from ``clk_cfg_out``, with a random
       ``s_axil_wstrb`` and a ready that comes zero to two clk_cfg cycles
       after the response is valid. A cfg reset ends the access under way
       without a response.
   * - SerDes monitors
     - Record every byte of ``txK_data`` with its clk_core cycle. The stream
       is matched against the expected blocks when the run ends.
   * - ``tb/axi_lite_checker.sv``
     - Protocol checks at the AXI4-Lite port.

Checks in every run
~~~~~~~~~~~~~~~~~~~

- Every beat is taken in the cycle that ``transfers.hex`` gives.
- ``s_axis_tready`` is high in exactly the even cycles of a stream up to its
  stop cycle, and never in two cycles in a row.
- Each block k that the model sends appears on ``txK_data`` as its 64 bytes,
  in order, starting between T(k) and T(k) + 32. Within one stream of a lane
  the delay from T(k) moves by at most one clk_core cycle (three in ``gaps``,
  whose phase steps move it), so a stream that slips by an idle byte fails.
- Every other byte is the idle byte 0x55, so a late block is replaced by
  idle for its whole slot.
- At the stop cycle ``IRQ_STATUS``, ``STATUS``, ``REPLAY_COUNT``,
  ``LOOP_RESET_COUNT``, ``BLOCK_COUNT`` and ``LATE_COUNT`` of every lane equal
  the model's. ``irq`` is compared with ``IRQ_STATUS & IRQ_ENABLE`` at every
  read of ``IRQ_STATUS``, once with the late flags enabled.
- AXI4-Lite: AWVALID, WVALID and ARVALID stay high with stable payloads
  until accepted, BVALID and RVALID stay high with stable responses until
  taken, no response comes without an accepted request, and the slave never
  accepts a second transaction before answering the first.
- A watchdog ends the run 8,000 cycles after the stop cycle of its stream
  (20,000 in the reset and register runs).

Bench bounds
~~~~~~~~~~~~

The documents leave some latencies at the ports open. The bench holds the
design to these bounds, which are its own.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - bound
     - value
     - measured
   * - first byte of block k on the pins after T(k)
     - 0 to 32 cycles
     - 12 to 15
   * - spread of that delay within one stream at a fixed clk_tx phase
     - 1 cycle
     - 0, or 2 after a slip
   * - edges of a low reset port before its logic accepts nothing and
       ``txK_data`` is idle
     - 4
     -
   * - cycles after ``txK_rst_n`` rises from which every due block is sent
     - 64
     -
   * - cycles after ``core_rst_n`` falls from which every ``txK_data`` is
       idle until the next stream
     - 16
     - 12
   * - cycles from ``core_rst_n`` rising to a beat offered at once being taken
     - 16
     - 4
   * - clk_core edges of a cfg reset after which ``clk_cfg_out`` stays low
     - 12
     -
   * - cycles from the fall of ``cfg_rst_n`` after which a block announced
       takes the reset latency
     - 11
     - 8 or 9, by the clk_cfg phase
   * - scan_clk edges in scan mode, with every reset port low, after which
       every lane sends 0x55
     - 8
     -

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - run
     - case folders
     - what it adds to the checks above
   * - ``workload``
     - ``workload``
     - Sustained stream with a beat every two cycles. Prints
       ``FIGURE tx_bits_per_cycle``: for each lane, the bits of blocks 4 to
       39 that reached the pins intact, over the clk_core cycles from the
       first byte of block 4 to the last byte of block 39. The lowest lane's
       rate is the figure. The window is also printed in nanoseconds for the
       power run.
   * - ``overload``
     - ``overload``, then ``tail_hits``, then ``backlog``
     - Replays on every sub-modulator at once, on blocks k and k+N, first
       actions in loop cycles 544 and 545, one of them in loop cycle 0 of
       the next block on its sub-modulator, refusals for time, timed writes
       of ``HARD_LIMIT`` in a source pause, and hits on x[0], some of them
       followed by a replay that starts from zero. After a core
       reset, ``tail_hits`` with every action of lane 0 checked on its own
       (see Hard limits late in a pass), and one line
       ``FIGURE tail_hit_xN_ACTION`` per hit block with the cycles left.
       After another, ``backlog``: blocks wait up to four deep for a
       sub-modulator, and two that waited third in the queue replay with
       exactly the replay reserve left (``REPLAY_COUNT`` 7,
       ``LOOP_RESET_COUNT`` 0 and ``STATUS`` 0x1 on every lane), with every
       block bit-exact at its T(k).
   * - ``soft_limit``
     - ``soft_limit``
     - Bit-exact blocks with the soft clamp active on every lane.
   * - ``gaps``
     - ``gaps``
     - Source gaps, backpressure and a 2,000-cycle pause. Every clk_tx takes
       three phase steps of 200 to 1,800 ps that add up to zero.
   * - ``late``
     - ``late``
     - Every block late: idle on every lane, eight late blocks counted, the
       late flags and ``irq``.
   * - ``registers``
     - ``registers``
     - Reset value of every register, write and read back of every RW
       register with all ones and a random pattern, writes to RO registers
       and to twelve unlisted addresses ignored. Under a long core reset,
       lane registers and ``LATE_COUNT`` answer SLVERR with data 0 and lose
       their writes, while global registers answer OKAY. During the stream
       the clear-on-read counters are read at random points, and their sums
       must reach the model's totals. After the stop cycle the accesses of
       ``accesses.hex`` are made, each counter is read twice and ``STATUS``
       is cleared one bit at a time.
   * - ``reset_tx``
     - ``resets``
     - Lane L takes a clk_tx reset of the minimum length at
       T(k) + L + 8r - 1 for k = 3, 7, 11, 15 (r = 0 to 3), so the 32 resets
       fall in every clk_core cycle of the first words' transfer through the
       gearbox FIFO. Lane 5 holds one for 400 cycles, and lane 2 takes a fifth
       from a random start. The lane must send idle from the fifth clk_tx
       edge of the reset to the fourth edge after it, and then every block
       due 64 cycles after the reset at its T(k). The other lanes and the
       counters are untouched.
   * - ``reset_cfg``
     - ``resets``, then ``cfg_reset_before`` and ``cfg_reset_after`` 10 times
     - Three cfg resets of the minimum length: one with a read under way,
       two from random starts. Each is followed by an access in the first
       clk_cfg cycle. The stream is checked whole, ``RELEASE_LATENCY`` and
       ``IRQ_ENABLE`` return to their reset values, and lane registers keep
       theirs. The bench offers on every AXI4-Lite channel during each reset
       and checks that no ready is given. Each lane also takes one clk_tx
       reset of the minimum length alone, lane L at T(k) + 0 to 100 with
       k = 1, 3, 7, 11, 13, 15, 17, 19, while the seven other lanes are
       checked. After the stop cycle a cfg reset falls in each of 20
       consecutive clk_core cycles around a read of a lane's ``GAIN1``, and
       again around a write of ``GAIN2`` (see Reset coverage). Then the
       stream of the two cfg reset folders runs 10 times at L = 1,144, each
       after a core reset, with a cfg reset of the minimum length falling in
       R(3) - 11 to R(3) - 7, once with ``clk_cfg_out`` low and once high in
       the cycle of the fall (see Cfg reset at a block's announcement).
   * - ``reset_core``
     - ``resets``, then ``resets_after``
     - A core reset of the minimum length in mid-traffic, a long one, and
       twelve of the minimum length with a read of ``GAIN0`` offered between
       5 cycles after and 7 cycles before the fall of the reset. Each read
       must be answered, with SLVERR and data 0 when it was taken 5 or more
       edges into the reset, and with SLVERR or the true value before.
       After each reset a beat and a read are offered in the first cycle.
       Then ``resets_after`` runs from a new cycle 0 and is checked whole.
   * - ``reset_all``
     - ``resets``, then ``late``
     - Every reset port at once in mid-traffic, each released at its own
       minimum length (16 clk_core cycles for core and cfg, 4 clk_tx cycles
       for clk_tx), with a read under way. Two more from random starts, one
       with every port released together. Then ``late`` runs from a new
       cycle 0.
   * - ``reset_core`` ``+seed=2 +sweep``
     - ``resets``, ``resets_cut`` 32 times, then ``resets_after``
     - ``reset_core`` with other clk_tx phases and reset starts. ``+sweep``
       then runs ``resets_cut`` and cuts each stream with a core reset of the
       minimum length in cycle T(2) + d, for d = -1 to 30, so that the 32
       resets meet every clk_core cycle of the first words' transfer through
       the gearbox FIFOs. Block 0 of every stream must be bit-exact, and
       every lane must send idle from 16 cycles after the fall until the next
       stream. ``resets_after`` follows the last reset.
   * - ``reset_all`` ``+seed=3 +scan``
     - as ``reset_all``
     - ``reset_all`` with other clk_tx phases and reset starts. ``+scan``
       then stops the functional clocks low, sets ``scan_mode``, asserts
       every reset port and runs 16 scan_clk edges at 4 ns, entered with
       every lane in mid-block.

During a core reset the bench keeps ``s_axis_tvalid`` high, and fails a
beat taken 4 or more edges into the reset. A reset that cuts a stream frees
the blocks of the cut stream and the bytes around each clk_tx reset from the
stream check (from 140 cycles before the reset to 64 after it for clk_tx, to
the next cycle 0 for a core reset, and to 16 cycles after the fall for the
resets of the sweep).

Sub-modulator occupancy
~~~~~~~~~~~~~~~~~~~~~~~

Each sub-modulator must deliver 512 bits per 544 cycles, warm-up included,
which at N = 5 and full rate leaves 96 spare cycles per block for replays.
``occupancy`` asks each lane for one replay of at most 412 cycles in six
blocks, 69 cycles a block. ``make_cases`` requires that the model replays
all 20 hits at gain step 1, resets no loop and lets no block wait more than
64 cycles for dispatch (64 is the longest wait). The lane bench plays it
after ``tail_hits`` and checks every bit word and the 20 repeated word 0
requests. The top bench plays ``backlog`` in its place, to keep its runs
short, and still takes ``+test=occupancy`` on its own.

With ``rtl/lane`` of 619d327, whose sub-modulator is held for 583 cycles
per block (57 spare cycles), both benches fail the case, run alone with
``+test=occupancy`` because the other folders follow the new block timing.
At the top every lane reads ``REPLAY_COUNT`` 16, ``LOOP_RESET_COUNT`` 32 and
``STATUS`` 0x7: four hits are refused for time, and the full-scale tail of
each refused block hits again after every loop reset (the model gives eight
loop resets for such a block).
The lane bench fails first at block 30, the sixth hit block, which asks for
word 0 once where the model replays it, and the blocks after it differ from
the model's.

Cfg reset at a block's announcement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A cfg reset returns ``RELEASE_LATENCY`` to 1,136 in mid-traffic, and each
block must keep one release time: the lane's scheduler and the release
buffer must take the same latency for it. In the two cfg reset folders block
3 hits first on x[511], so its replay is admitted with 593 cycles left at
L = 1,144 and refused at 1,136. A block that the lane times at 1,144 and
the release buffer at 1,136 ends its replay after its release and is late.

The bench cannot see which cycle the returned latency reaches the lanes in,
so it reads ``REPLAY_COUNT``, ``LOOP_RESET_COUNT`` and ``STATUS`` of every
lane after block 3's action and takes the folder whose counts they match.
Every lane must match the same folder. The rest of the stream is then
checked against it: ``IRQ_STATUS`` and every ``LATE_COUNT`` after the last
block falls due, and every block bit-exact on the pins at its T(k), block 3
at R(3) + 1,136 or R(3) + 1,144 and block 4 at R(4) + 1,136. A fall 11
cycles or more before R(3) must give 1,136, and in each phase the outcome
may change only once, from 1,136 to 1,144, as the fall moves later. The
run prints the outcomes in order of the fall:

.. code-block:: text

   cfg reset falling in R(3) -11 to R(3) -7 with clk_cfg_out 0: bbbaa (b: block 3 takes 1136, a: it keeps 1144)
   cfg reset falling in R(3) -11 to R(3) -7 with clk_cfg_out 1: bbbba (b: block 3 takes 1136, a: it keeps 1144)

The first fall that keeps 1,144 in each phase (R(3) - 8 and R(3) - 7) is
the one whose latency reaches the lanes' copies of ``blk_latency`` in
R(3) + 1, which the release buffer before 00f42d2 took for block 3 while the
lane took the latency of R(3). With ``release_buffer.sv`` of 619d327 the run
fails there, on every lane: ``IRQ_STATUS`` reads 0xff00, ``LATE_COUNT``
reads 1, and block 3 never reaches the pins. Every other fall and every
other run passes.

Not covered:

- Falls after R(3) - 7, where block 3 can only keep 1,144, and falls
  before R(3) - 11. Each stream takes about 2,300 cycles, so the sweep keeps
  the change and the falls just before it, three or four in each phase.
- The lane bench has no cfg reset, since the fault lies between the top's
  release buffer and the lanes.
- Gatesim, coverage and mutants have not run with the new cases.

Reset coverage
--------------

Each reset rule of the specification and the interface note is shown by the
runs below. Bench runs are named as in the table above, unit benches are in
``tests/unit``, and the four-state run is ``tests/fourstate/run.sh``. On the
frozen RTL we ran ``signoff run --only bench`` at both levels (every run
passes), the unit tests ``test_top_units.py`` and ``test_lane_units.py``
(6 passed) and the four-state run (``FOURSTATE PASS``). A cfg reset has no
path into a gearbox and a clk_tx reset none into the register bridge, so
those pairs have no row.

.. list-table::
   :header-rows: 1
   :widths: 28 24 48

   * - requirement
     - runs
     - how it is shown
   * - ``core_rst_n`` alone in mid-traffic
     - ``reset_core``, both seeds
     - A reset at T(2) + 0 to 127 with a read under way, then a long one and
       twelve more, each followed by accesses. The stream after them is
       bit-exact.
   * - ``cfg_rst_n`` alone in mid-traffic
     - ``reset_cfg``
     - Three resets during a stream that is checked whole on every lane,
       counters included. Ten more at L = 1,144, falling in R(3) - 11 to
       R(3) - 7 in both clk_cfg phases, each giving block 3 one release time
       at 1,136 or 1,144, and the blocks after it 1,136.
   * - each ``txK_rst_n`` alone in mid-traffic
     - ``reset_cfg``
     - One reset of each lane while every other port is high, which the
       bench checks, and the seven other lanes are checked byte for byte.
   * - every reset port low in scan mode
     - ``reset_all +seed=3 +scan``
     - Every lane sends 0x55 from the 8th scan_clk edge. The interface note
       defines this case only with every port low.
   * - power-up, AXI4-Lite outputs and ``irq`` defined from the first
       ``clk_cfg_out`` edge after ``cfg_rst_n`` rises
     - four-state run
     - No control output is unknown once its domain's reset has acted, in
       three release orders.
   * - ``rel_tx_reset`` at the release buffer
     - ``release_reset_tb``; ``reset_tx``
     - Due blocks are discarded without a late count, four credits are
       reloaded, and ``LATE_COUNT`` is unchanged at the end.
   * - first access after ``core_rst_n``
     - ``reset_core``, ``reset_all``; ``control_reset_tb``
     - A beat offered from the first cycle after the rise is taken within
       16 cycles (4 measured), and a lane read offered at once is answered.
   * - first access after ``cfg_rst_n``
     - ``reset_cfg``, ``reset_all``
     - A read, a write and a lane read, each in the first clk_cfg cycle.
       After each of the 40 resets of the bridge sweep a lane access is
       offered at once.
   * - first transfer after ``txK_rst_n``
     - ``reset_tx``, ``reset_cfg``
     - The clk_tx domain takes no input. Every block due from 64 cycles
       after the rise is sent at its T(k).
   * - ``core_rst_n`` at its minimum length alone
     - ``reset_core``, both seeds
     - 16 clk_core cycles, which also span 4 clk_tx cycles at the locked
       ratio. Only one reset of the run is longer.
   * - ``cfg_rst_n`` at its minimum length alone
     - ``reset_cfg``
     - 16 clk_core cycles for every reset of the run.
   * - ``txK_rst_n`` at its minimum length alone
     - ``reset_cfg``; ``reset_tx``
     - 8 clk_core cycles, that is 4 clk_tx cycles. The resets of
       ``reset_tx`` overlap across lanes.
   * - every port at its minimum length together
     - ``reset_all``, both seeds; four-state run
     - Each port is released at its own minimum, and once all at 16 cycles.
       The four-state order ``together`` releases all at once.
   * - the gearbox at the shortest synchronized resets
     - ``gearbox_tb``
     - 12 and 2 cycles, and the 15 and 3 that the shortest ports give, with
       both synchronizer models.
   * - reset from a random register state
     - four-state run; gatesim
     - The four-state run starts from all X. Gatesim runs every bench run
       from three random starts and from all ones on the synthesized and
       final netlists.
   * - reset from a random point of operation
     - ``reset_cfg``, ``reset_tx``, ``reset_all``, ``reset_core``
     - Resets at random points of the stream, each starting at a random
       time inside a clock cycle.
   * - ``core_rst_n`` in every cycle of a register bridge access
     - ``reset_core``; ``control_reset_tb``
     - A lane read offered from 4 cycles before to 7 cycles after the fall.
       The unit bench asserts the reset 0 to 11 cycles after ARREADY.
   * - ``cfg_rst_n`` in every cycle of a register bridge access
     - ``reset_cfg``
     - 20 falls in consecutive clk_core cycles around a lane read and a
       lane write. The run prints ``aaabbbbccccccccaaaaa`` for both, where
       a is answered (the reset came before the request or after the
       response), b is cut before the slave took the access and c is cut
       after it. ``control_reset_tb`` sweeps a local read in both clk_cfg
       phases.
   * - ``txK_rst_n`` in every cycle of a gearbox FIFO transfer
     - ``reset_tx``; ``gearbox_tb``
     - 32 resets at T(k) + L + 8r - 1, in every clk_core cycle of the first
       words' transfer.
   * - ``core_rst_n`` in every cycle of a gearbox FIFO transfer
     - ``reset_core +seed=2 +sweep``
     - 32 resets from T(2) - 1 to T(2) + 30, each followed by a bit-exact
       block 0. The last byte other than idle came 12 cycles after a fall.

Each new case was seen to fail on a bad input. ``reset_cfg`` failed on a
copy of the RTL in which ``tx3_rst_n`` also resets lane 4, which
``reset_tx`` passes because its lane resets overlap. The sweep failed on a
copy of ``resets_cut`` in which the first byte of lane 5's block 0 was
changed, and with the idle bound set to 8 cycles. The bridge sweep failed
with a wrong expected ``GAIN1``, and, from offset 7 to 14, when a cut write
was required to leave the lane unchanged.

Not covered:

- Gatesim has not run the cases added for this table. It needs the
  synthesized and final netlists, and the next whole sign-off runs them.
- The listed bench runs start the RTL from zeros. Run by hand with
  ``+verilator+rand+reset+2`` (Verilator seeds 2 and 3), ``reset_tx``,
  ``reset_core`` and ``reset_all`` also pass from a random state. No listed
  run carries that option, since gatesim sets its own starts on the same
  runs.
- Two ports together without the others. The top runs each port alone and
  every port together, ``gearbox_tb`` covers a core reset with a clk_tx
  reset, and the four-state orders release core and cfg 64 cycles apart.
- A lone clk_tx reset in every cycle of a FIFO transfer. The lone resets
  fall at random offsets, and the swept ones overlap across lanes.
- The two sweeps at more than one set of clk_tx phases and AXI4-Lite ready
  delays. Each runs in one run only, to keep the bench short.
- The hold of the clk_cfg domain reset for four clk_cfg cycles after the
  divider restarts. It is internal and no port rule depends on its length.
- Metastability at a reset release. The simulations have no delays, so a
  release near a clock edge only falls on one side of it, apart from the
  settling synchronizer model of ``gearbox_tb``.

Review cases
------------

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - case
     - runs
     - how it is shown
   * - R1
     - ``overload``
     - Replays at the end of passes on every lane leave no block late, every
       block bit-exact at its T(k), and tready high in every even cycle, so
       no slot pool runs full.
   * - R2
     - ``overload``
     - Blocks k and k+N are both replayed, and the bits of every later block
       depend on the sub-modulator that the model's dispatch chose.
   * - R3
     - ``late``, ``gaps``
     - Late blocks go out as idle and are counted, and the stream keeps its
       schedule through irregular releases and clk_tx phase steps.
   * - R4
     - ``reset_tx``, ``reset_core``, ``reset_all``
     - clk_tx resets in every cycle of a FIFO transfer, and held for 400
       cycles, with the lane resuming at a block boundary. Core resets in
       every cycle of a FIFO transfer, core resets and all resets together
       in mid-traffic, each followed by a bit-exact stream.
   * - R5
     - ``reset_cfg``, ``reset_all``
     - The AXI4-Lite port answers from the first clk_cfg cycle after each
       cfg reset, including resets released together with the core reset
       and resets that cut a bridged access in any clk_core cycle. The
       four-state part of this case is outside the bench.
   * - R6
     - ``reset_core``, ``reset_all``
     - Core resets in mid-pass, then a stream whose every block is
       bit-exact from its first word.
   * - R7
     - ``soft_limit``
     - Bit-exact blocks with the clamp active in every lane.
   * - R9
     - ``overload``
     - Blocks whose first action falls in loop cycles 544 and 545, after
       the loop has stopped.
   * - R10
     - ``registers``
     - Clear-on-read counters read during the stream sum to the model's
       totals, and each returns its count and then 0.
   * - S2
     - ``reset_core``, ``reset_all``
     - Reads across core resets are answered, with SLVERR once the reset has
       reached the logic, and the port keeps working.
   * - S3
     - ``reset_tx``
     - Four or five resets of each lane, each followed by the next due block
       at its T(k), with ``LATE_COUNT`` unchanged.

   * - T1
     - ``overload`` (``tail_hits``); lane bench ``tail_hits``
     - Hits late in a first attempt at zero backlog and L = 1,136 get the
       action of the specification's table, and the replayed block is in
       time. The requirement is still missed for x[504] to x[543] (see
       Hard limits late in a pass).

R8, R11 to R13, S1 and S4 are covered by synthesis, layout, timing and
model runs, not by the bench.

Hard limits late in a pass
--------------------------

Review finding T1 was a hard limit late in a pass that got a loop reset at
gain step 0 with no backlog. ``tail_hits`` puts one hit in each of 18
blocks, on x[528] to x[543] and on the boundary x[503] and x[504], each in
a first attempt dispatched in R(k)+2 at the default L. The hits on x[542]
and x[543] act in loop cycles 544 and 545, after the loop has stopped.
Every lane carries the same samples. The checks are these:

- Action. After each action of lane 0 the top bench reads
  ``REPLAY_COUNT``, ``LOOP_RESET_COUNT`` and ``STATUS`` of lane 0 and of
  one other lane in turn, and clears ``STATUS``. Each read must equal what
  ``actions.hex`` lists since the lane's last read, so a replay, a loop
  reset and a refused replay are told apart for every block. The reads end
  about 120 cycles after the action, and the bench fails if they run into
  the next action. The lane bench makes the same reads through the lane's
  register port and checks that a replay asks for word 0 again before its
  loop cycle 0 and that a loop reset does not.
- Gain step. Every block is compared bit for bit with the model, whose
  replay runs at step 1 with ``GAIN1``, so a replay at another step fails.
- Release. The top bench finds every block on the pins 12 or 13 cycles
  after T(k) on each lane, with no spread. The lane bench sees the bits
  port, where word 7 of every block must be by T(k) - 3 and every word's
  last value must match the model.
- Slots. The lane bench allocates slots as the sample buffer does (the
  lowest free slot in R(k)+1, free two cycles after ``blk_free_valid``) and
  fills a slot at once with its new block. It fails on a request to a slot
  whose block has freed it, and on a free while an answer for the slot is
  still due. At the top, samples overwritten in use would change the bits.

Both benches gave the same action for every hit. Cycles left are T(k) - m
in the action cycle.

.. list-table::
   :header-rows: 1

   * - hit
     - block
     - cycles left
     - action (specification, both benches)
   * - x[503]
     - 39
     - 593
     - replay at gain step 1, word 7 on the bits port at T(k) - 10
   * - x[504]
     - 1
     - 592
     - loop reset, reported as a refused replay
   * - x[528] to x[543]
     - 3 to 29, 33 and 37
     - 568 to 553
     - loop reset, reported as a refused replay, for each

Listed miss:

- The requirement that every hard limit is requantized at the next lower
  gain before the loop is reset is not met for hits on x[504] to x[543] of
  a first attempt dispatched in R(k)+2 at L = 1,136. These act in cycles
  R(k)+544 to R(k)+583 (loop cycles 506 to 545, 592 to 553 cycles left) and
  reset the loop at gain step 0. ``tail_hits`` shows it for x[504] and for
  each of x[528] to x[543]. The bench holds the design to the
  specification's behaviour here, so the run passes while the requirement
  stays missed. x[505] to x[527], and blocks dispatched later than R(k)+2,
  which lose more of the window, were not run.

Each new check was seen to fail on a bad input, with copies of the RTL and
of the model outside the repository:

- ``REPLAY_TIME`` at 592 in ``block_scheduler``. The top bench's
  ``overload`` run failed with 337 errors, first at block 1 (x[504], 592
  left): ``REPLAY_COUNT`` read 1 where 0 was expected, ``LOOP_RESET_COUNT``
  0 where 1 was, ``STATUS`` 0x1 where 0x6 was, and the line read
  ``FIGURE tail_hit_x504_replay 592``. The lane bench failed on the same
  counts, on a word 0 request after what should have been a loop reset,
  and on all eight words of block 1.
- ``REPLAY_TIME`` at 594. The lane bench failed at block 39 (x[503]) with a
  loop reset where a replay was due, no word 0 request after the replay,
  and wrong words.
- ``REPLAY_TIME`` at 550. The lane bench also failed on word 7 of block 3,
  which reached the bits port 20 cycles after T(k).
- ``pass_done`` also raised at a replay in ``sub_modulator``, which frees
  the slot when the replay starts. The lane bench failed on every request
  of block 39's replay attempt (``request for word 0 of slot 3, which holds
  no block in use``).
- ``REPLAY_BUDGET`` at 592 in the model. ``make_cases`` refused
  ``tail_hits``, because the hit on x[504] of block 1 gave a replay where
  the table asks for a refused replay.
- A missing case folder. The lane bench failed on ``sizes.hex``.

Not covered:

- The wait of word 7 in ``bit_writer`` behind other sub-modulators' words.
  The replayed block's word 7 had no wait, so the longest release path of
  the specification (four words ahead) was not reached.
- A second hit within a replay attempt, and hits while blocks wait for
  dispatch.
- Gatesim and mutants have not run with the new case.

On this change ``signoff run --only lock,design,bench`` passed at both
levels (the top's 12 runs in 53 s, the lane's in 57 s), and ``--only
coverage`` passed for the lane, whose extra bench ran ``tail_hits`` with
every block checked. The lane bench's ``tail_hits`` run counts only for
coverage and mutants, since sign-off's bench check does not run an extra
bench.

Results
-------

The figures below come from ``signoff run signoff/NAME.toml --only
lock,design,bench,coverage,mutants`` at both levels. The top's are from
commit 93312ad. The lane's are from the lane bench alone, since it became
the lane's design bench (see Lane bench), on commit 1877b76, and
``lane_signoff_12`` of ``top_route_14`` gave the same figures. The top's
sign-off in that run (``top_signoff_14``) gave the top's figures again.
Every run of both benches passed,
and the top's workload run printed ``FIGURE tx_bits_per_cycle 4.0000``
(window 1,978.6 ns to 6,314.7 ns).

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
     - mutants caught (bar 26 of 30)
     - control mutants (bar 14 of 20)
   * - ``dsm_top``
     - 100% (1,023)
     - 99.4% (361 of 363)
     - 26 of 30
     - 19 of 20
   * - ``dsm_lane``
     - 100% (550)
     - 99.5% (191 of 192)
     - 27 of 30
     - 19 of 20

The branches left are the saturation of the lane counters and of
``LATE_COUNT`` at 0xFFFF. The survivors at the top are:

- a shift of lane 3's pending FIFO from entry 2 to entry 1 with bit 1 of
  the expiry stuck at 0. It shows only in a block that waited third in line
  and then meets a replay decision with exactly 593 or 594 cycles left, and
  only when that block's expiry has bit 1 set. No case has one. In
  ``overload`` blocks 11 and 13 of lane 3 take this shift, both with bit 1
  clear,
- a shift of lane 7's pending FIFO from entry 8 to entry 7, which needs nine
  blocks pending (see below),
- an adder sum bit that nothing reads (its proof did not finish),
- the reset value of lane 3's ``blk_latency`` copy, which lasts only
  through the reset,
- among the control mutants, the capture point of held read data, which a
  simulation without delays cannot see.

The lane's survivors are mutants 9 and 26, which are equivalent, mutant 11,
which changes only the grant order (see below), and among the control
mutants a remaining-time counter compared only below 4.

These figures and survivors are from the RTL before the changes of
``runs/rtl_changes.rst``, on which sign-off draws other mutants. On the RTL
of this commit the lane's sign-off (``lane_signoff_17c`` and
``lane_signoff_18``) reads 100% of lines, 99.5% of branches, 28 of 30
mutants (93.3%) and 19 of 20 control mutants (95%). Its survivors there are
mutant 9 (bit 1 of the gearbox's synchronized read pointer inverted, as
above), mutant 13 (the constant 3 in ``after_last`` read as 2, the grant
order change above) and control mutant 100 (``remaining[24]`` stuck at 1 in
the block scheduler's count-down).

Mutant 100 ties bit 2 of pin A of the line-213 multiplexer of
``remaining[24]`` to 1. Pin A is the held value, chosen only when the count
is zero, so the mutant reloads 4 where the design holds 0 and counts down
again. ``remaining`` is read only by its zero test and by the comparison with
594 for ``replay_allowed``, which give the same answer at 0 to 4, so no bench
can kill it and we prove it equivalent instead. ``tests/mutantproof/run.sh``
(``make mutant-proof``, in CI) elaborates the block scheduler with yosys from
the lane's file list at SUBMODS = 5, finds the only line-213 multiplexer with
``remaining[24]`` on pin A and ties that pin bit to 1. The design and the
mutant start in one common state, any state, which covers the state after
reset, and ABC's ``dprove`` shows that their outputs are equal for every
input sequence for unbounded time (``MUTANTPROOF PASS`` in about 8 s). A
second miter that also compares ``remaining`` must show a difference, so a
tie that changes nothing fails. With the decrement's bit 2 tied instead
(``run.sh B 2 1``) the check ends in ``MUTANTPROOF FAIL``, with a
counterexample in which ``replay_allowed[2]`` of the two copies differs in
cycle 3. ABC's ``pdr`` alone did not close on this miter, and ``dprove``
leaves a reload of 512 (``run.sh A 9 1``, also equivalent by the same
argument) undecided after 144 s, which the check reports as a failure.

Lane mutants and the top bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top bench catches 24 of the 30 lane mutants. We checked the other six
against the RTL, and none of them can be caught at the top's ports within
the interface note, so the top bench cannot bring the lane to 26 on this
draw. The lane's sign-off therefore names the lane bench as its design
bench, and it catches 27 of 30 alone.

.. list-table::
   :header-rows: 1
   :widths: 8 34 14 44

   * - mutant
     - change
     - caught by
     - why the top cannot show it
   * - 0
     - bit 13 of the expiry inverted as pending entry 6 moves to entry 5
       (``block_scheduler``)
     - lane bench ``queues``
     - It needs seven blocks pending, and at most four wait at the top.
   * - 10
     - pending entry 3 no longer takes entry 4 at a pop, and a block
       written to entry 3 in the cycle of a pop is replaced by entry 4
       (``block_scheduler``)
     - lane bench ``queues``
     - It shows only when a pop meets five pending blocks, or four with a
       block arriving in the same cycle, and neither happens at the top.
   * - 19
     - ``smp_req_slot[0]`` toggles in every cycle without a grant
       (``block_scheduler``)
     - lane bench ``queues``
     - The sample buffer registers the slot field in every cycle but queues
       it only with ``smp_req_valid``, so no read address changes. Only the
       lane bench checks that the fields hold.
   * - 9
     - bit 1 of the synchronized read pointer inverted at its output
       (``gearbox``)
     - none
     - Equivalent. The credit compare and ``read_gray_last`` see the same
       inverted bit, so ``rel_credit`` could differ only in the first cycle
       after a core reset, and ``core_run`` is still low then.
   * - 11
     - ``after_last[3]`` compares with 2, so sub-modulator 3 loses its turn
       after a grant to sub-modulator 2 (``block_scheduler``)
     - none
     - Only the grant order changes, and answers come back in order for
       each sub-modulator. A bit changes only if a word misses its deadline
       (see below).
   * - 26
     - the interpolator adds a slope step in loop cycle 543 as well
       (``sub_modulator``)
     - none
     - Equivalent. The step reaches ``u`` in loop cycle 544, the loop
       updates only in loop cycles 0 to 543, an action cycle loads the
       saved state or zero, and the next prologue reloads ``u``.

At most four blocks wait in a lane at the top. A block with an admitted
replay ends loop cycle 543 of its final attempt by T(k) - 13, and a block
without one ends it 579 cycles after its dispatch, and neither holds its
sub-modulator after that. Take the first cycle in which a pop meets five
pending blocks w to w+4, or four with w+4 arriving. The five sub-modulators
then hold blocks up to w-1, so the oldest of them, block j with j <= w-5,
still holds its sub-modulator in cycle R(w+4)+1. That is at least 1,153
cycles after R(j), and for L of 1,144 or less after T(j) - 13, so block j
had no admitted replay and was dispatched no earlier than R(w+4) - 578.
Blocks j+1 to j+4 are older than w and had arrived 640 or more cycles
before R(w+4), so that dispatch was already a pop that met five pending
blocks, which contradicts the choice of the first one. Mutants 0 and 10
thus need L of at least 1,166, which the lane bench drives (L = 2,047) and
the interface note forbids at the top. Such a latency can also run the
sample slots out, and the model does not follow an ingest stall, so we added
no case for it. In the ``overload`` run ``pending_count`` reaches three in every lane (two in
``workload``, one in ``gaps``), as the model predicts, and a model trial
with a peak in nearly every block and L = 1,144 kept four blocks waiting.
These depths and the lane 3 shifts of ``overload`` were read with a probe
in a copy of the bench outside the repository, since the bench itself
reads only ports.

For mutant 11 we counted the arbiter and the sample buffer's RAM port cycle
by cycle, outside the repository, with all five sub-modulators putting
words 0 and 1 in their queues within one cycle of W, every credit granted
in W - 4 to W - 1, each phase of the word writes and a slot copy at any
point. Word 0 of sub-modulator 3 reached it by W + 29 at the latest,
against W + 15 with the correct order in the same case, and its deadline is
W + 31 (specification, Word request service). The count leaves two cycles
in the worst alignment we could set up, so we built no case for it. The lane
bench's ``overload`` run answers every word in c + 7, on the streams of all
eight lanes, and mutant 11 survives it too.

Lane bench
----------

``tb/dsm_lane_tb.sv`` is the bench of the lane's sign-off
(``designs/dsm_lane.json``). It drives ``dsm_lane`` at its own ports as the
top would and plays one lane of a case folder at a time. Block k is offered
on ``blk_ready_valid`` in R(k)+1 with the case's latency on ``blk_latency``,
its slot is taken as the sample buffer takes it (the lowest free slot,
free again two cycles after ``blk_free_valid``), and sample words are
answered in order, 5 to 7 cycles after each request. The lane's setup
writes and timed writes go through ``cfg_valid``. The bench also plays the
release buffer. Block k falls due in T(k) and is sent if its word 7 has
come, one word a cycle while a credit is held, and due blocks are dropped
while ``rel_tx_reset`` is high. Every byte of ``tx_data`` is recorded with
its clk_core cycle. ``scan_mode`` and ``scan_en`` stay at 0 in every run,
as ``[[inserted]]`` holds ``scan_en`` in the lane's configuration.

Checks in every case run:

- Every bit word equals the model's final attempt, and word 7 is on the
  bits port by T(k) - 3 for every block that the model sends.
- At most four requests are outstanding, the request fields hold while
  ``smp_req_valid`` is low, each pass starts on one of the five oldest
  pending blocks, a slot is asked for only while its block holds it, and no
  slot is freed with an answer still due.
- Word 0 is asked for once per attempt. A block that the model does not
  replay asks once, and the repeats over the stream equal the model's
  ``REPLAY_COUNT``.
- The blocks that are complete and late at T(k) are the model's, and
  ``rel_credit`` never gives the bench more than four credits.
- Every sent block is on ``tx_data`` whole, starting 0 to 32 cycles after
  T(k), with a spread of at most one cycle within a stream, and every
  other byte of the stream is 0x55. The lane's first byte comes 8 or 9
  cycles after T(k).
- At the stop cycle the counters and their reads during the stream add up
  to the model's totals and then read 0, ``STATUS`` is the model's (unless
  an action check cleared it), ``irq_level`` equals
  ``|(STATUS & IRQ_ENABLE)`` for all eight enables, and each ``STATUS`` bit
  clears alone.
- ``cfg_rdata`` holds between reads while the bench drives random values on
  ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` with ``cfg_valid`` low.
- A watchdog ends the run 20,000 cycles after the stop cycle of the
  current stream.

The bench drives the register port and reads ``cfg_rdata`` at the falling
edge of clk_core. A task woken at the rising edge saw the lane's new
register values in some places and not in others, and a read taken in the
first cycle after a core reset was lost that way.

.. list-table::
   :header-rows: 1
   :widths: 26 20 54

   * - run
     - case folders
     - what it adds
   * - ``workload``
     - ``workload``, lane 0
     - Steady stream with replays through the whole lane. Sign-off takes the
       lane's power from this run.
   * - ``overload +all_lanes +slow_answers``
     - ``overload``, lanes 0 to 7
     - Replays on every sub-modulator, refusals for time, the timed
       ``HARD_LIMIT`` writes and hits on x[0]. Every sample word is answered
       in c + 7, the latest the lane ports allow.
   * - ``tail_hits``
     - ``tail_hits``, then ``occupancy``, lane 0
     - Every action checked on its own (see Hard limits late in a pass).
       After a core reset, ``occupancy``, whose 20 hits must all be replayed
       (word 0 asked for again 20 times) with every word at the model's.
   * - ``soft_limit +all_lanes +midstream``
     - ``soft_limit``, lanes 0 to 7
     - After each dispatch, once the attempt is past its loop cycle 0, the
       gains and both limits are written with other values and put back
       before the next block. The bits must stay the model's (15 blocks a
       lane).
   * - ``gaps +all_lanes``
     - ``gaps``, lanes 0 to 7
     - Irregular releases and a 2,000-cycle pause, at a fixed clk_tx phase.
   * - ``late +all_lanes``
     - ``late``, lanes 0 to 7
     - Every block late. None is sent and ``tx_data`` stays idle.
   * - ``registers``
     - ``registers``, lane 0
     - Reset values of all 32 indexes, every RW register with all ones and
       a pattern, writes to the counters, to ``STATUS`` with nothing set and
       to the 21 unlisted indexes, 32 reads in consecutive cycles and writes
       each followed at once by a read. All of it again after a 40-cycle
       core reset. During the stream the counters are read at random points,
       and after the stop cycle the accesses of ``accesses.hex`` to lane 0
       are made, with ``irq_level`` compared at each ``STATUS`` read.
   * - ``queues``
     - none
     - L = 2047 and ``blk_ready_valid`` in consecutive cycles, which the top
       never produces. Two bursts keep four blocks pending while
       sub-modulators free up, each new block written to the fourth entry in
       the cycle in which a sub-modulator takes the oldest, and fill the
       pending FIFO with 15 blocks, the last five at full scale with the hard
       limit at 0x6000. No replay may be refused for time while every block
       has at least 593 cycles left. Because ``STATUS[2]`` also reports hits
       on x[542] and x[543] below step 3, the run must end without a loop
       reset for this check to be made.
   * - ``reset_tx``
     - ``resets``, lane 0
     - clk_tx resets of 4 edges at T(k) + d for k = 3, 6, 9, 12, 15 and 18,
       with d stepping by 11 modulo 32 from a random start, and one of 400
       cycles at k = 21. Alongside, bursts of one to four accesses in consecutive
       cycles, as a cfg reset at the top leaves them (a read whose data
       nobody takes, then another access at once).
   * - ``reset_core``
     - ``resets``, ``resets_after``
     - A core reset of 16 cycles at T(2) + 0 to 127 and a read in the first
       cycle after it, a 400-cycle one in ``resets_after``, and twelve of 16
       cycles, each after a ``GAIN0`` write and with a read 0 to 12 cycles
       into it. Then ``resets_after`` is checked whole.
   * - ``reset_all``
     - ``resets``, ``late``
     - Core and clk_tx resets together in mid-traffic with a ``STATUS`` read
       under way, first each at its own minimum length, then both 16
       clk_core cycles long. Then ``late`` is checked whole.
   * - ``reset_core +seed=2 +sweep``
     - as ``reset_core``, then ``resets_cut`` 32 times and ``resets_after``
     - ``resets_cut`` cut by a 16-cycle core reset in T(2) + d for d = -1 to
       30. Block 0 of every stream must be whole on ``tx_data``.

Around the resets the bench holds the lane to these bounds, which are its
own:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - bound
     - value
   * - clk_core edges of a core reset after which ``smp_req_valid``,
       ``blk_free_valid``, ``bits_valid``, ``rel_credit`` and ``irq_level``
       are low, ``rel_tx_reset`` is high and ``cfg_rdata`` is 0
     - 4
   * - cycles after ``core_reset`` rises from which ``tx_data`` is idle until
       the next stream
     - 16
   * - clk_tx edges of a reset from which ``tx_data`` is idle, and edges
       after its release up to which it stays idle
     - 5 and 4
   * - stream bytes not judged around a clk_tx reset
     - 140 cycles before, 64 after
   * - shortest core reset and clk_tx reset
     - 16 clk_core cycles, 4 clk_tx cycles

The bench takes ``+test=NAME`` (a run of the table or any case folder,
lane 0), ``+seed=N``, ``+sweep``, ``+all_lanes``, ``+midstream``,
``+slow_answers``, ``+cases=DIR`` and ``+period_ns=P``. Every run also
passed with seeds 3 to 8 and from random and all-ones starts
(``+verilator+rand+reset+2`` and ``+1``), outside sign-off.

Each new check was seen to fail on a bad input, in a changed bench built in
the build folder and then put back. With one bit of byte 63 of block 5 changed in
the expected bytes, ``workload`` and ``soft_limit`` failed on block 5 and on
its bytes read as not idle. With the gains and limits written 40 cycles
before each dispatch instead of after it, ``soft_limit +midstream`` failed
on every word of block 0. The sign-off mutants also fail them, with the
runs that caught each listed in ``mutants/mutants.csv``.

The lane bench does not reach:

- the saturation of the counters at 0xFFFF (the branch in ``lane_regs``
  that coverage lists), which needs 65,535 events,
- clk_tx phase steps, since every run keeps the phase that it drew at the
  start,
- scan mode, which the top's ``+scan`` step and the scan shift simulation
  cover,
- mutants 9, 11 and 26 and the remaining-time counter compared only below 4
  (see Lane mutants and the top bench).

Own checks outside the bench
----------------------------

Two simulations of the project's own cover what the bench cannot see. Both
fail when a tool, file or expected line is missing, and each was seen to fail
on a broken copy of the design.

- ``tests/fourstate/run.sh`` simulates the top RTL in Icarus from an all-X
  start, in three reset orders (all together, core first, cfg first), each
  followed by a mid-stream pulse of one reset, and checks that no control
  output is X or Z once its domain's reset has acted: ``s_axis_tready``, the
  AXI4-Lite ready, valid and response outputs, ``irq``, ``scan_out``,
  ``clk_cfg_out`` and every ``txK_data``. It covers review items R5 and R6.
  Icarus cannot read one two-index packed write of ``block_scheduler``, so
  the script first turns that file into plain Verilog with Yosys, and it
  holds a clock gate shut while its enable is X, because the kit's ICG model
  would pass an X clock. On the frozen RTL: ``FOURSTATE PASS``, 13 output
  groups in each order, in 38 s. A copy without the reset term of one
  clock-gate enable failed with ``irq`` unknown from cycle 199.
- ``tests/scanshift/run.sh`` shifts a pseudo-random pattern through every
  chain of a level's netlist in Icarus, with the kit's cell models, in shift
  mode at the scan_clk period, and checks each ``scan_out`` against the
  pattern delayed by the chain's length with the inversion of its SDFH
  stages. On the routed lane netlist (``lane_route_02``): chain 0 (5,297
  registers) and chain 1 (81) pass. A copy with one SI moved past a register
  failed on that chain. With a pattern of length + 8 the longest chain has
  only 9 bits compared, so the check proves length and continuity more than
  it exercises each register.

Own checks on the layout
------------------------

``make own-checks`` runs, besides the two simulations, four checks on the
routed levels and on the netlists and parasitics of the last whole sign-off
run of each level. Each fails when a tool, file or report line is missing.

- ``scripts/check_targets.tcl``: insertion and skew per clock, lane
  utilization, channels between lanes and the SLVT share.
- ``scripts/hold_table.tcl``: the area of every cell that a hold step
  inserts, repair's buffers and the top's chain-head delay, per level, split
  into crossings, macro pins, scan and the rest.
- ``scripts/flat_timing.tcl``: both netlists with each lane's parasitics by
  ``-path``, in func and shift at SS, TT and FF, each mode and corner in a
  session of its own. It reads the parasitics before the SDC, as sign-off
  does, so that the port budgets count from the register nearest the mean of
  the routed arrivals. It adds the lanes' own clk_core/clk_tx crossing bounds
  in func mode, which the top SDC does not carry. In shift mode it times the
  lanes' clk_tx chain ports (``scan_in`` and ``scan_out`` 3 + 2k) on
  scan_clk with the other chain ports' budgets: the top's shift SDC counts
  them from the clk_txK ports because the lanes' views time those chains
  against their clk_tx pins, while across the hierarchy scan_clk clocks those
  registers through each lane's mux, and the tester drives and strobes those
  ports on scan_clk. With the clk_txK reference, ``top_signoff_04`` read
  -444.0 ps of shift hold there that no tester would see.
- ``scripts/check_lane_port_buffers.py`` (``make lane-port-buffers``) stands
  in for sign-off's ``port_buffers`` item at the top, which reads each lane as
  an abstract: every top port wired straight to a lane pin (the SerDes data
  and resets, where each lane abuts its SerDes with no row between) must meet
  inside the lane one buffer or inverter and nothing else. On
  ``top_signoff_04`` with ``lane_signoff_07``: 83 ports, all pass. Its unit
  test (``tests/unit/test_lane_port_buffers.py``, in CI) sees it fail on a
  gate at an input, a second load, a gate at an output and an unreadable
  netlist.

How to run
----------

``make bench-top`` and ``make bench-lane`` run the design and bench checks
of each level. One run of a built bench can be repeated from the project
root with the command in ``bench/run.NAME.log.cmd`` under the sign-off
output folder. The bench takes these plusargs:

.. list-table::
   :header-rows: 1

   * - plusarg
     - meaning
   * - ``+test=NAME``
     - a run of the table above, or the name of any case folder to run it
       alone
   * - ``+seed=N``
     - clk_tx phases, reset starts and AXI4-Lite ready delays
   * - ``+sweep``
     - adds the core reset sweep to ``reset_core``
   * - ``+cases=DIR``
     - case folders elsewhere than ``tests/cases``
   * - ``+trace_lane=K``
     - print every byte of lane K with its cycle and reset
   * - ``+period_ns=P``
     - clk_core period, added by sign-off

What is not checked
-------------------

- The scan chains. The scan step checks only the clock muxes and the reset
  path in scan mode, and the chains are checked by the scan shift
  simulation on the netlists.
- Metastability, clock skew and any clk_tx frequency offset. The simulation
  has no delays, and clk_tx is locked to clk_core apart from the phase steps
  of ``gaps``.
- A change of ``SOFT_LIMIT`` or the gains in mid-stream at the top. The lane
  bench changes them between attempts only (``soft_limit +midstream``).
- A lane pending FIFO with four blocks, which the top can reach but no case
  does. More than four is reached only by the lane bench (see Lane mutants
  and the top bench).
- A write and a read offered in the same cycle, since the master makes one
  access at a time, and writes to the clear-on-read registers.
- Counter saturation at 0xFFFF, and a change of ``RELEASE_LATENCY`` under a
  running stream.
- The lane port rules of the interface note, which the bench cannot see.
