RTL changes after the freeze
============================

The RTL was frozen at commit 0b05e5a. Each change after it is listed here
with the report, review finding or failing test that is its reason.

Lane shift clock from clk_core
------------------------------

Reason: flat timing in shift (``scripts/flat_timing.tcl`` on
``top_signoff_10`` with ``lane_signoff_07``, recorded in
``top_route_07.rst``) failed hold on the lanes' gearbox crossings:

::

    shift  SS     hold        -60.8  u_lane3/u_gearbox/write_gray[0]$_SDFFE_PN0P_/QN -> u_lane3/u_gearbox/u_write_pointer_sync/first_stage[0]$_SDFF_PP0_/D
    shift  TT     hold        -47.3  (same path)
    shift  FF     hold        -39.8  (same path)

On the 62% lane's top (``top_signoff_11`` with ``lane_signoff_08``) the same
path read -79.7 ps at SS. In shift mode the lane's clk_core pin got scan_clk
through the top's clk_core mux and trunk, and its ``scan_clk`` pin got it
through the top's scan_clk repeaters and a second trunk. The two parted at
the end of the scan_clk repeaters, so about 450 ps of each path was unshared
and carried the 5% derate, and the extracted scan_clk trunk arrived 9 to
29 ps after the clk_core trunk, where the tree stage's estimate had 6 ps
(``top_route_06.rst``).

Change: the lane's clk_tx mux takes its shift input from the lane's
``clk_core`` port, which carries scan_clk in shift mode, and the lane's
``scan_clk`` port is removed. Both of a lane's trees now share their path
down to the lane's own muxes, as the lane's shift constraints already
assumed.

What followed from it:

- ``rtl/lane/dsm_lane.sv`` loses the port, and ``rtl/top/dsm_top.sv`` no
  longer connects it. The top's ``scan_clk`` port stays.
- The lane's shift SDC defines ``scan_clk`` on ``clk_core`` alone. The
  lane's functional SDC disables the mux's B1 arc, because the timer keeps
  that unconditional arc with ``scan_mode`` at 0 and would clock the clk_tx
  registers by clk_core too. Flat timing does the same in func.
- The lane's tree stage balances the mux's scan input against the clk_core
  registers from the clk_core port, with no probe clock. Its delay buffers
  hang on the clk_core port net beside the tree's root.
- The top's tree stage no longer builds a scan_clk trunk to the lanes. In
  shift mode the clk_core trunk carries scan_clk to them.
- The lane bench, the unit stand-in of the lane and the scan shift model of
  the lane follow the new port list.

Checks run on the change: the unit tests (70 passed) and ``signoff run
signoff/dsm_lane.toml --only lock,design,bench`` (design 14 of 14, bench 16
of 16, throughput 4.0 bits per cycle). Flat timing in shift is judged on the
rebuilt levels.

Review finding T1
-----------------

Reason: review finding T1 (design review, Review of the changes after the
first full pass). At ``SUBMODS`` = 5 the default release latency of 1,024
and the replay reserve of 612 cycles refused a replay for every hard limit
after loop cycle 372 of a first attempt, even with no backlog. The loop was
then reset at gain step 0, which the requirements allow only after the last
gain step.

Change: the default release latency is 1,136 and the replay reserve 593.
Both are derived in the specification (Block timing, Release latency and
replay reserve). The reserve is 37 cycles from the action cycle to loop
cycle 0, 546 loop cycles and 10 cycles from loop cycle 546 to the full flag
with four waits in ``bit_writer``, with no further margin. The latency stays
within the 1,154 that ten sample slots allow.

What followed from it:

- ``rtl/lane/block_scheduler.sv`` sets ``REPLAY_TIME`` to 593 (was 612).
- ``rtl/top/control_regs.sv``, ``rtl/top/register_bridge.sv`` and the
  latency copies in ``rtl/top/dsm_top.sv`` reset to 1,136 (was 1,024).
- The system model takes the new budget and reset value, the case files are
  regenerated with ``model/make_cases.py``, and the unit tests and the
  constants of the lane and top benches follow.
- The Murphi pipeline model moves to L = 23, which fills its four slots as
  closely as 1,136 fills ten, and its replay threshold comment to 593. Its
  ``REPLAY_TIME`` of 13 is unchanged.

Checks run on the change, as the commits record them: with 03496a8 the unit
tests (70 passed) and the top and lane benches (pass), and with 684b754
``make model`` (``block_protocol`` 4,598,878 states in 114 s,
``scheduler_pipeline`` 3,040,337 states in 124 s, the late and due-cycle
runs 2,220 states each, no error in any). The commits name no flow or
sign-off run on the changed RTL.

What remains: hits on x[504] to x[544] of a first attempt still reach the
action cycle with 592 to 552 cycles left and are refused. That is a listed
miss of the requirement that every hard limit is requantized at the next
lower gain before the loop is reset. Covering them would take L = 1,177 and
eleven sample slots. A bench case for these hits (``late_hits``) is planned.

Sub-modulator hand-over beside the loop
---------------------------------------

Reason: a block held its sub-modulator for 583 cycles, not the 544 that the
requirements give (512 bits per 544 cycles, warm-up included). A block was
dispatched only to an idle sub-modulator, which spent its 36-cycle prologue
before loop cycle 0 and became idle only after loop cycle 546 of its last
attempt, so five sub-modulators left 57 spare cycles per block at full rate
instead of 96. In a stream of 120 blocks at full rate with a replay on x[363]
to x[373] every six blocks (about 69 replay cycles per block), each lane
replayed 16 of 20 hits and refused 4 for lack of time, and dispatch fell up
to 226 cycles behind R(k) + 2.

Change (commits 5905e54 and 6e78009):

- A sub-modulator can take a block once it runs no prologue and its loop is
  stopped or at loop cycle 508 or later of an attempt whose block has less
  than 593 cycles left, so that no replay of it can come. The new block's
  prologue runs beside the last loop cycles, and at full rate its loop cycle
  0 follows loop cycle 543 of the block before.
- The two word entries swap on every other block, and word 1 is asked for in
  prologue cycle 16, so the first words of a block never land on an entry
  that the loop before still reads. Sample 0 is read from the buffer in loop
  cycle -2, the gain is taken in loop cycle -3 and the limits in loop cycle
  -1, after the last use of each by the loop before.
- The loop stops after loop cycle 543. H[542] and H[543] act in the two
  cycles after, which can be the next block's loop cycles 0 and 1, and only
  reset the loop. Word 7 leaves in loop cycle 544. The scheduler keeps the
  slot and block number of the running loop until the next loop starts.
- A first attempt whose x[0] lies over the hard limit saves zero as its
  start state (review finding H3).

The specification (Data flow and rates, Block timing) derives the figures.
The replay reserve stays 593 cycles, three more than the new end of the
loop needs.

One release latency per block
-----------------------------

Reason: the release buffer took L for block k in cycle R(k) + 1, and the
lane's scheduler the value of cycle R(k). A cfg reset returns
``RELEASE_LATENCY`` to 1,136 while the stream runs, and when the returned
value reached the lanes' copy of ``blk_latency`` in cycle R(k) + 1 the two
levels gave block k release times 8 cycles apart. At L = 1,144 with a hit on
x[511] of block 3, the lane admitted a replay that could not end by the top's
T(3), and every lane's block 3 was late.

Change (commit 00f42d2): ``release_buffer`` takes the latency through one
register, so both levels use the value of cycle R(k).

Saved-state clear one cycle later
---------------------------------

Reason: the zero saved state of the hand-over change (review finding H3)
cleared the 127 saved-state registers from the hard-limit compare of x[0] in
loop cycle 0, in the same cycle as the save. ``lane_signoff_16`` read setup
at SS at -3.9 ps on that path (11 endpoints, from
``u_overload/hard_positive`` into ``g_state[6].saved[16]``).

Change (commit 6f9ed5d): ``overload_control`` saves x[0] in loop cycle 0 as
before, and in loop cycle 1 clears the saved state when the registered
hard-limit flags of x[0] are set. A replay reads the saved state in loop
cycle 3 at the earliest, so nothing at the ports changes; the lane bench
(16 of 16) and the sub-modulator unit tests (10 of 10) pass on it.
