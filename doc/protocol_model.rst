Protocol models
===============

A lane and the top pass each block through five port groups (interface note,
Lane ports). The top announces a complete block on ``blk_ready``, the lane
reads its sample words over ``smp_``, writes its bit words over ``bits_`` and
frees the sample slot on ``blk_free``. The release buffer sends the bit words
back over ``rel_`` against the gearbox credits, and ``rel_tx_reset`` tells it
when the gearbox is in reset. Slots, release entries, credits and sample
requests are shared, and replays, late blocks and gearbox resets meet on them,
so we check the protocol with two small Murphi models:

- ``model/murphi/block_protocol.m`` models the messages. The top and the lane
  are two agents that act in any order and are joined by one channel in each
  direction. Every receive has a case for each message kind, and a message
  that the receiving state does not expect fails an assertion.
- ``model/murphi/scheduler_pipeline.m`` models the scheduler and release path
  cycle by cycle, with the tables of the specification (Block timing): the
  sample slot table, the pending FIFO, the sub-modulators with the prologue
  of the next block beside the loop of the block before, their two sample
  word entries, the release entries with their full and discard flags, the
  credits and the port registers on both sides. One rule firing is one
  clk_core cycle, and its inputs are whether the source delivers in that
  cycle, whether each sub-modulator in an action cycle takes a replay, and
  whether the gearbox enters or leaves reset. The model has only the stalls
  and bypasses that the specification states.

``make model`` runs both through ``model/murphi/run.sh``. The script has each
model translated by rumur, compiles the verifier with ``cc -O2 -mcx16``, runs
it on two threads, and fails unless every run ends with no error within five
minutes. A cover that is never reached counts as an error. It is not part of
CI.

Sizes
-----

Both models are at the smallest size at which requests collide: two
sub-modulators, so that requests, bit words and slot releases of two blocks
interleave, and four release entries, so that block k and block k + 4 share
one. Times that scale with the block length are shortened in the pipeline
model, while port and pipeline delays keep their cycle counts. The scaled
times keep the relations that the design depends on:

- the gearbox drains a block in exactly the block spacing,
- the next prologue fits beside the loop from the hand-over cycle on, so
  that the next loop can follow loop cycle 543 directly (4 + 3 = 6 + 1, as
  508 + 36 = 543 + 1),
- a pass has an odd number of sample words, so that the first two words of
  a block land on the entries of the last two words of the block before,
  and word 1 of the next block is answered no earlier than the cycle in
  which the loop before reads its last word for the last time,
- the replay threshold is the restart delay plus the last loop cycle plus
  the word path (as 590 = 37 + 543 + 10), without the three cycles of margin
  that the design's 593 keeps, so that the model checks the exact need,
- the latency fills the slot rule as closely as the design does
  ((23 + 8.5) / 8 = 3.94 slots of the 4, as (1,136 + 136) / 128 = 9.94 of
  the 10, with the 136 cycles scaled to 8.5), and
- at that latency a block dispatched without delay can replay a hit that
  acts up to loop cycle 3 and hands over from loop cycle 4, as at L = 1,136
  it replays up to action cycle 505 and hands over from loop cycle 508.

At L = 23, as at L = 1,136, no block has replay time left at the hand-over
cycle. The run at L = 25 stands for L = 1,139 to 1,144, where a block can
still have that time, so that a block waiting for a sub-modulator must wait
for the remaining time to fall below the threshold or go to another one.

.. list-table::
   :header-rows: 1

   * - figure
     - design
     - messages
     - pipeline
   * - sub-modulators
     - 5
     - 2
     - 2
   * - sample slots
     - 10
     - 4
     - 4
   * - release entries
     - 16
     - 4
     - 4
   * - sample words per slot, fetched before loop cycle 0
     - 17, 2
     - 2, 1
     - 3, 2
   * - sample word entries per sub-modulator
     - 2
     - not modelled
     - 2
   * - outstanding sample requests
     - 4
     - 2
     - one per sub-modulator
   * - sample word asked to its answer (cycles)
     - 9 to 28
     - untimed
     - 1
   * - bit words per block
     - 8
     - 2
     - 2
   * - attempts per block
     - 4
     - 2
     - 2
   * - gearbox FIFO depth and credits
     - 4
     - 1
     - 2
   * - shortest block spacing (cycles)
     - 128
     - untimed
     - 8
   * - release latency L
     - 1,136, up to 1,144
     - untimed
     - 23, 25, and 13 and 14 for late blocks
   * - dispatch to loop cycle 0, replay action to loop cycle 0
     - 36, 37
     - untimed
     - 3, 4
   * - last loop cycle, first loop cycle beside the next prologue
     - 543, 508
     - untimed
     - 6, 4
   * - loop cycle that completes bit word 0
     - 95
     - untimed
     - 3
   * - last loop cycle to a full flag seen by the release
     - at most 10
     - untimed
     - 5
   * - replay threshold
     - 593
     - untimed
     - 15
   * - gearbox cycles per word
     - 16
     - untimed
     - 4
   * - release RAM read to gearbox FIFO write, FIFO read to credit
     - not stated
     - untimed
     - 2, 2
   * - shortest time the gearbox is held in reset
     - 8 clk_core and 4 clk_tx cycles
     - untimed
     - 4

The word path of 5 cycles in the pipeline model is the sub-modulator's
output register, one cycle of wait in the bit writer, the ``bits_`` port
register, the RAM write and the flag. In the design it is 6 cycles plus up
to four of wait, because the bit writer's own register and the top's port
register add one cycle each (specification, Release latency and replay
reserve). The model's threshold is exactly the restart, the loop and this
path.

The model reads the sample words at fixed loop cycles: word 0 in loop cycles
-1 to 1, word 1 in 2 and 3, and word 2 in 4 to 6, as the design reads word 0
from loop cycle -2 to 16, word 1 from 24 to 48 and word 16 up to 528. Word 2
is asked for in the loop cycle that reads word 0 for the last time, as word
w + 2 is in the design.

Properties
----------

.. list-table::
   :header-rows: 1

   * - property
     - checks
     - model
   * - ownership
     - a busy sub-modulator and a pending block hold their slot, two
       sub-modulators never hold one slot, the slot being filled is not in
       the lane, ``blk_free`` and sample requests name a slot that the lane
       holds, a slot is never freed twice, a bit word is never written over a
       full entry, an entry being sent or an entry of another block, and an
       entry is never both full and marked for discard
     - both
   * - data
     - every sample word that a sub-modulator takes is the next word of its
       own block, and every released word is its block's word from the
       block's final attempt
     - messages (samples), both (bit words)
   * - order
     - the entry sent at a release is the block that falls due, a block
       starts at word 0 and its words leave the gearbox in order, no block is
       sent twice, a block never falls due while the one before is still
       being sent, and a late block is discarded when its word 7 arrives
     - both, the overlap check in the pipeline
   * - schedule
     - no block is late at a latency that meets the minimum (2 + 3 + 6 + 5 =
       16 in the model, 2 + 36 + 543 + 10 = 591 in the design), a block that
       was dispatched with time for its first attempt is never late, and the
       gearbox is never idle inside a block
     - pipeline
   * - hand-over
     - no replay is admitted while the prologue of the next block runs
       beside the loop or in the cycle of its dispatch, the next loop starts
       only after the loop before has stopped, H[542] and H[543] act by loop
       cycle 1 of the next block, and no loop word is asked for beside the
       next prologue. Covers show that a block is dispatched beside a loop,
       that the entries hold words of two blocks, that a hit beside a
       prologue is refused, that H[542] acts in loop cycle 0 of the next
       block and H[543] in its loop cycle 1 or 0, and, at L = 25, that a
       waiting block is kept from a loop that can still replay
     - pipeline
   * - sample words
     - every sample read finds the word of its own block in the entry that
       its parity selects, and no answer is written over a word that is still
       to be read
     - pipeline
   * - credits
     - credits plus words and credits in flight and in the FIFO stay equal
       to the FIFO depth outside a gearbox reset, no credit comes back above
       the depth, and the FIFO never overflows
     - both
   * - progress
     - from every state, a state can be reached where a block is being sent
       and every sub-modulator is idle (messages). In the pipeline, three
       states can each be reached from every state: a block becomes ready,
       every sub-modulator is idle, and every credit is back with no block
       being sent. The run at L = 25 leaves these to the run at L = 23
     - both

Results
-------

The figures are from one run of ``make model`` on the project machine, on
two threads, with the machine shared with other jobs.

.. list-table::
   :header-rows: 1

   * - run
     - model and settings
     - states
     - rules fired
     - time
     - result
   * - ``block_protocol``
     - messages
     - 4,598,878
     - 18,679,030
     - 191 s
     - no error
   * - ``scheduler_pipeline``
     - pipeline, L = 23, replays and gearbox resets
     - 895,422
     - 2,878,483
     - 64 s
     - no error, every cover reached
   * - ``scheduler_pipeline_wait``
     - pipeline, L = 25, replays, no gearbox reset, no progress properties
     - 3,662,937
     - 8,074,218
     - 95 s
     - no error, the cover of a hand-over that waits for time reached
   * - ``scheduler_pipeline_late``
     - pipeline, L = 13, every block late, and word 7 arrives after the
       release
     - 3,450
     - 9,387
     - 0 s
     - no error
   * - ``scheduler_pipeline_due_cycle``
     - pipeline, L = 14, word 7 of every block written in the cycle in which
       the block falls due
     - 3,450
     - 9,387
     - 1 s
     - no error

The pipeline model grows quickly with L. At L = 24, with gearbox resets and
the progress properties, it had 2,497,918 states and took 207 s. At L = 25
without gearbox resets the progress properties alone took 178 s of a 276 s
run, so the run at L = 25 leaves them out. Gearbox resets and the progress
properties do not depend on the hand-over, which is what that run is for.

Four choices keep the state count down. Block numbers are kept relative to
the next block to fall due, so states that differ only by a rotation of the
block numbers are one. The block number of the last word that left the
gearbox, which only serves the order check, is dropped on a gearbox reset,
and in the message model the block numbers of released words stop at four
blocks back. Before that change the number aged through all eight values
during long resets or runs of late blocks. In the message model,
sub-modulators and slots are also scalarsets, so that their numbering does
not count. In the pipeline model only the relation between the entry swap of
the block in the prologue and that of the block in the loop is kept, with
the entries swapped to match, and a sample word's tag is dropped after its
last read. Without this the run at L = 23 had 3,630,920 states and took
268 s.

We saw ``run.sh`` fail once on seeded bugs, which were not kept. With the
stale-response rule below taken out of the message model, the
``block_protocol`` run failed on "sample word out of order" after 326
states. In the pipeline model:

- with the word 7 rule below taken out, the ``scheduler_pipeline_due_cycle``
  run failed on "an entry is never both full and marked for discard" after
  555 states,
- without the entry swap of each new block, the ``scheduler_pipeline`` run
  failed on "sample word answer written over a word still to be read" after
  1,565 states,
- with the hand-over one loop cycle earlier, the same run failed on the same
  assertion after 1,845 states, and
- with the hand-over taken without the remaining-time condition, the
  ``scheduler_pipeline_wait`` run failed on "replay admitted in the cycle of a
  dispatch beside the loop" after 116 states.

The script also fails when a model or a constant it sets is missing, when
rumur is not installed, and when a run reaches its time limit.

Counterexamples and the rules they decided
-------------------------------------------

Each of the four cases below failed first, and the model now holds the rule
that removed it. Each is also a bench case to write.

Word 7 in the cycle of the release
   Found by the pipeline model below the minimum latency. At L = 14, block 0
   is complete in cycle 6, is dispatched in cycle 8, runs loop cycles 11 to
   17 and has word 7 written to the release RAM in cycle 20, which is T(0). The
   release sees the entry not full and marks it for discard, while the write
   sets the full flag, so the entry is left full and marked. Block 4 would
   then find a full entry of block 0. We decided that a word 7 written in
   cycle T(k) is too late: block k counts as late, and the write leaves both
   flags of the entry clear. The bench case sets ``RELEASE_LATENCY`` so that
   word 7 of a block is written exactly in its T(k), and checks one late
   count, idle for that block, and a normal release of the block that uses
   the same entry next.

Sample responses after a replay
   Found by the message model. A sub-modulator fetches word 0, starts its
   loop and requests word 1. A replay is admitted before the response
   arrives, and the old response is taken as word 0 of the new attempt. The
   specification does not say what happens to the responses to requests
   that were outstanding at the action cycle. We decided that a
   sub-modulator drops the responses to every request that it made before
   the action cycle of a replay. Responses come back in request order, so
   counting them is enough. The bench case puts a hard-limit hit so that the
   action cycle falls between a word request and its response, and checks
   that the replay's bits match the reference model.

Bit writer wait inside the replay margin
   Found by the pipeline model with the word path cut to 4 cycles, that is
   with no room for a bit writer wait. Block 1 is admitted to a replay with
   exactly the threshold left, and its word 7 reaches the bit writer in the
   same cycle as a word of block 2 from sub-modulator 0, which goes first.
   The one cycle of wait puts the write of word 7 in T(1), so block 1 is
   late although it was admitted in time. The specification therefore states
   that the full flag is seen by E + 6 + w, with a wait w of up to N - 1 = 4
   cycles behind the other sub-modulators, so that a replay needs
   37 + 543 + 10 = 590 cycles and the reserve of 593 keeps three more. The
   bench case admits a replay with exactly 593 cycles left while every other
   sub-modulator completes a bit word in the same cycle as its word 7, and
   checks that the block is released.

Gearbox reset shorter than the release path
   Found by the pipeline model with the gearbox held in reset for one cycle.
   The release buffer reads word 0 of block 0 in the cycle in which the
   gearbox enters reset, sees ``rel_tx_reset`` one cycle later and restores
   its credits when it falls. The word then reaches a gearbox that is out of
   reset, so the credits, the words in flight and the FIFO add up to one
   more than the FIFO depth, and the gearbox holds a word of a block whose
   release was stopped. The model passes with the reset held for 2, 3 and 4
   cycles. The specification must state that ``rel_tx_reset`` stays high for
   longer than the path from a release RAM read to the gearbox FIFO write,
   and than the path from a FIFO read to ``rel_credit``. The minimum ``txK_rst_n`` length
   in the interface note covers this only if those paths are shorter than 8
   cycles. The bench case asserts ``txK_rst_n`` for its minimum length so
   that ``rel_tx_reset`` reaches the top in the cycle after the first word
   of a block is read, and checks that no word of that block leaves the lane
   and that the next block goes out whole.

Other rules that the models take where the specification is silent, without
a counterexample:

- While ``rel_tx_reset`` is seen high the credits are held at four, so
  ``rel_credit`` pulses that arrive then are ignored.
- The first word of a release is read in cycle T(k) + 1.
- When two sub-modulators end a pass or complete a bit word in the same
  cycle, ``blk_free`` and ``bits_`` carry one per cycle, the lower-numbered
  sub-modulator first.
- A block never falls due while the one before is still being sent, so the
  release buffer needs no queue of due blocks. The pipeline model checks
  this at every block spacing down to the shortest.

Left out
--------

The message model has no timing. Four guards stand in for the timing that
the pipeline model checks:

- a block completes only when it is at most 2N - 2 = 2 blocks after the next
  block to fall due, which is what the slot rule (L + 136) / 128 <= 2N
  allows,
- a block completes only after a late block four blocks earlier has ended,
  which stands for the 16 entries of the design, where a late block ends
  within one attempt of its release and block k + 16 completes at least
  2,048 cycles after block k,
- a block falls due only after the block before it has been sent, and
- the gearbox leaves reset only after the top has seen it enter reset and
  every released word in flight has reached the gearbox.

It also carries at most one message in each direction, reads a sample word
in the step that requests it (the top answers in request order), lets any
free slot and any idle sub-modulator be chosen where the design takes the
lowest, and uses fewer sample words, requests and credits than the design.

The message model dispatches a block only to an idle sub-modulator, so it
has no hand-over. After a hand-over the last bit word and the slot release
of the block before follow the sample requests of the next block. They name
that block's number and slot, as the messages of another sub-modulator do,
and its sample words have all been answered, so the messages meet nothing
that two sub-modulators do not already interleave. The pipeline model checks
the hand-over with its timing. A message model in which a sub-modulator
holds the ending block beside the next one ran past 38 million states in 15
minutes without finishing.

The pipeline model answers every sample word one cycle after it is asked,
without the request queues, the round robin, the four credits and the drop
of stale answers. At that delay no request is outstanding when an attempt
starts, as in the design at a hand-over. The earliest answer is the one that
can overwrite an entry that is still read, and the deadline of word 0 under
the slowest service is the count in the specification (Word request
service). Loop resets change no table, so the model follows the hits that
replay, and of the others only the times at which H[542] and H[543] act
against the next loop. The masking of the flags after an action is left out,
which only allows more replays, and the gain steps are cut to one replay.
The clk_tx side drains one word in exactly the scaled word time, without
phase steps, and the FIFO synchronizers are folded into the fixed release and
credit delays. Late blocks occur only below the minimum latency, so the late
path runs at two fixed latencies without replays, where each covers one of
the two outcomes of a late word 7.

Neither model has a core reset (each starts from reset), register accesses,
late counts or sample data beyond the block it belongs to.
