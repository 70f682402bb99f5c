Loop filter and overload control
================================

Each sub-modulator runs a seventh-order, one-bit delta-sigma loop at 8x
oversampling. The loop is a cascade of seven delaying integrators with
distributed feedback (CIFB). State x1 integrates the input and gives the NTF
zero at DC, and the pairs x2/x3, x4/x5 and x6/x7 are resonators that give
three complex zero pairs in the band. The quantizer bit b[n] is 1 when the
registered x7[n] is zero or above, and the loop feeds back +1 for b = 1 and -1
for b = 0.

The bit-exact behaviour is ``model/dsm_loop.py`` (``update``, ``over_limit``,
``simulate_attempt``). Its tables are derived by ``model/loop_design.py``, and
``rtl/lane/dsm_loop_pkg.sv`` is written from them by
``python -m model.gen_loop_pkg``. Every figure in this note was printed by
``python -m model.loop_design`` unless another command is named.

NTF
---

We design the NTF for OSR 8 with an out-of-band gain of at most 1.5, the
usual limit for a stable one-bit loop of this order. The poles are the
maximally flat set for the given zeros, scaled until |NTF(-1)| = 1.5. At
OSR 8 these poles sit close to the band, so the zeros are not placed at the
narrow-band optimum (the roots of the Legendre polynomial). Instead a search
moves the three zero angles to minimise the mean of |NTF|^2 over the band,
with the poles recomputed for every trial.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - zero angles, as a fraction of the band edge pi/8
     - 0, +/-0.2844, +/-0.4956, +/-0.7712
   * - pole radii
     - 0.822, 0.838 (pair), 0.885 (pair), 0.957 (pair)
   * - mean in-band |NTF|^2
     - -14.54 dB (-2.56 dB with the Legendre zeros)

With an in-band gain this high the one-bit loop reaches about 27 dB SQNR at
-6 dBFS. That is what OSR 8 allows at this order and gain limit.

Resonator correction
--------------------

Every state is updated from registered values only, so the whole update
fits one cycle. With a plain resonator, x_i takes -g x_(i+1)[n] and
x_(i+1) takes c x_i[n], and the pair matrix [[1, -g], [c, 1]] has its
eigenvalues at 1 +/- j sqrt(gc). Those eigenvalues are the NTF zeros, and
they lie outside the unit circle, which loses most of the in-band shaping.

We make the first state of each pair act as if it read the new value of the
second one. Since x_(i+1)[n+1] = x_(i+1)[n] + c x_i[n] - a_(i+1) v, the first
state takes

- the extra registered term -g c x_i[n], and
- the feedback a_i - g a_(i+1) in place of a_i.

The pair matrix becomes [[1 - gc, -g], [c, 1]] with determinant exactly 1 and
trace 2 - gc, so its zeros lie on the unit circle at cos(theta) = 1 - gc/2.
The integer loop keeps this exactly, because the -g x_(i+1) and -g c x_i
terms use the same CSD digits of g and c is a power of two.

.. list-table::
   :header-rows: 1

   * - loop
     - largest zero radius
     - mean in-band |NTF|^2
     - SQNR at -6 dBFS
   * - ideal NTF, floating-point loop
     - 1
     - -14.54 dB
     - 26.8 dB
   * - integer loop as built
     - 1.000000
     - -14.50 dB
     - 26.5 dB
   * - integer loop without the correction
     - 1.0449
     - -7.52 dB
     - 19.6 dB

The SQNR figures come from 2,048 samples of a sine with 37 cycles (16,384
bits), through the same interpolator, with a Hann window. The zeros of the
integer loop sit at 0.2871, 0.4978 and 0.7745 of the band edge, moved
slightly by the quantization of g.

``tests/unit/test_loop_model.py`` fails when a zero radius exceeds
1.0 + 1e-3, when the in-band |NTF|^2 is more than 1 dB above the ideal, or
when the simulated in-band noise is more than 2 dB above that of the ideal
floating-point loop. It also runs the uncorrected loop and requires all three
checks to catch it.

Coefficients
------------

The feedback coefficients a_i are fitted for unit integrator gains and
resonator gains g = 2 - 2 cos(theta). Each a_i and g is then rounded to the
nearest value with at most three signed power-of-two digits.

.. list-table::
   :header-rows: 1

   * - coefficient
     - exact
     - CSD digits
     - relative error
   * - a1 (also b1)
     - 7.1970e-06
     - 2^-17 - 2^-21 + 2^-25
     - -0.20%
   * - a2
     - 1.8610e-05
     - 2^-16 + 2^-18 - 2^-21
     - -0.07%
   * - a3
     - 1.1521e-03
     - 2^-10 + 2^-13 + 2^-14
     - +0.66%
   * - a4
     - 2.9146e-03
     - 2^-9 + 2^-10 - 2^-16
     - -0.01%
   * - a5
     - 4.6890e-02
     - 2^-5 + 2^-6 + 2^-16
     - +0.00%
   * - a6
     - 1.9792e-01
     - 2^-3 + 2^-4 + 2^-7
     - -1.32%
   * - a7
     - 7.3892e-01
     - 2^-1 + 2^-2 - 2^-7
     - +0.44%
   * - g1 (x2/x3)
     - 1.2459e-02
     - 2^-6 - 2^-9 - 2^-10
     - +1.90%
   * - g2 (x4/x5)
     - 3.7758e-02
     - 2^-5 + 2^-7 - 2^-10
     - +0.87%
   * - g3 (x6/x7)
     - 9.1011e-02
     - 2^-4 + 2^-5 - 2^-9
     - +0.86%

The rounding moves the NTF poles (the smallest radius goes from 0.822 to
0.713) but changes the in-band |NTF|^2 by only 0.04 dB and the out-of-band
gain from 1.50 to 1.51.

Scaling and integer tables
--------------------------

The states are scaled by powers of two so that their peaks match. A
floating-point run at -3 dBFS gives the peak of every state, each state is
scaled by the power of two nearest to the inverse of its peak, and all states
share q = 27 fraction bits, which puts the largest -3 dBFS peak just under
2^15. The scale exponents of x1 to x7 are 0, -3, -6, -8, -11, -13 and -13, so
the chain gains c1 to c6 become 2^-3, 2^-3, 2^-2, 2^-3, 2^-2 and 1. A
full-scale sample at unity gain is u = 2^18.

Every update is then a sum of arithmetic right shifts plus one feedback
constant, added with the sign opposite to the bit:

.. list-table::
   :header-rows: 1
   :widths: 8 72 20

   * - state
     - update terms
     - feedback constant
   * - x1
     - x1 + (u >>> 8) - (u >>> 12) + (u >>> 16)
     - 964
   * - x2
     - x2 + (x1 >>> 3) - (x3 >>> 3) + (x3 >>> 6) + (x3 >>> 7) -
       (x2 >>> 6) + (x2 >>> 9) + (x2 >>> 10)
     - 65
   * - x3
     - x3 + (x2 >>> 3)
     - 2,432
   * - x4
     - x4 + (x3 >>> 2) - (x5 >>> 2) - (x5 >>> 4) + (x5 >>> 7) -
       (x4 >>> 5) - (x4 >>> 7) + (x4 >>> 10)
     - 592
   * - x5
     - x5 + (x4 >>> 3)
     - 3,073
   * - x6
     - x6 + (x5 >>> 2) - (x7 >>> 4) - (x7 >>> 5) + (x7 >>> 9) -
       (x6 >>> 4) - (x6 >>> 5) + (x6 >>> 9)
     - 2,084
   * - x7
     - x7 + x6
     - 12,160

The own-state terms of x2, x4 and x6 are the -g c x_i terms of the
correction. The feedback constants of x4 and x6 are rounded from 591.70 and
2,083.75. The shifts floor, in the model as in the RTL.

Input path
----------

A sample s is scaled as p = (s * GAINk) >>> 11, a 17-bit value, and the
interpolator forms u[n] = 8 p[m-1] + j (p[m] - p[m-1]) with m = n div 8,
j = n mod 8 and p[-1] = p[0], which is 20 bits wide. The largest |u| is
8 x 65,520 = 524,160, for a sample of -32,768 at gain 0xFFF.

State widths
------------

A state above its soft threshold is loaded with the threshold, so a state
can pass its threshold by one update and no more. We bound that update for
every state from the bounds of its sources, the largest input, the feedback
constant and one unit of rounding for every shifted term, and iterate the
coupled bounds until they settle. The widths are taken at soft limit 0xFFFF
and gain 0xFFF, so that no register setting can wrap a state.

.. list-table::
   :header-rows: 1

   * - state
     - x1
     - x2
     - x3
     - x4
     - x5
     - x6
     - x7
   * - bound at soft limit 0xFFFF
     - 68,686
     - 85,028
     - 78,597
     - 109,655
     - 82,316
     - 106,046
     - 249,276
   * - width (bits)
     - 18
     - 18
     - 18
     - 18
     - 18
     - 18
     - 19
   * - bound at soft limit 0x8000
     - 35,919
     - 42,936
     - 40,568
     - 55,984
     - 42,840
     - 55,288
     - 132,984

By this bound x7 needs 19 bits even at the default soft limit, because its update adds all
of x6 and the largest feedback constant.

Simulated peaks of the integer loop (2,048 samples of a sine) show the
normal range:

.. list-table::
   :header-rows: 1

   * - input
     - x1
     - x2
     - x3
     - x4
     - x5
     - x6
     - x7
   * - -3 dBFS, gain 1.0, no limit
     - 18,722
     - 14,269
     - 21,982
     - 18,959
     - 15,659
     - 12,072
     - 19,678
   * - -0.5 dBFS, gain 1.0, no limit
     - 25,742
     - 18,543
     - 30,932
     - 24,419
     - 22,155
     - 16,771
     - 38,141
   * - 0 dBFS, gain 0xFFF, no limit
     - 117,170
     - 36,601
     - 144,130
     - 44,706
     - 114,466
     - 23,262
     - 285,509
   * - 0 dBFS, gain 0xFFF, soft limit 0x8000
     - 35,644
     - 33,414
     - 39,296
     - 32,847
     - 28,446
     - 18,696
     - 60,822

x7 carries the quantization error on top of the signal and swings further
than the other states near full scale, so its limit step is twice that of
the others (``LIMIT_SHIFTS`` = 0, 0, 0, 0, 0, 0, 1).

Soft limit
----------

The soft threshold of state i is ``SOFT_LIMIT << LIMIT_SHIFTS[i]``. When the
registered x_i[n] lies above the threshold, x_i[n+1] is the threshold, and
when it lies below the negated threshold, x_i[n+1] is the negated threshold,
whatever the update would have given. The decision is taken on the registered
state, beside the adders, so it only adds the final select of the update.

The reset value 0x8000 leaves the states untouched up to about -0.5 dBFS at
unity gain. Above that it holds every state within the bounds of the last
table row, and the loop goes on producing bits. With gain 0xFFF and a
full-scale input the soft limit alone keeps the loop bounded.

Hard limit
----------

The hard limit uses the same steps: H[n] is true when any x_i[n] lies above
``HARD_LIMIT << LIMIT_SHIFTS[i]`` or below its negative. The rules of the
pass attempt (replay, loop reset, ignore window) are in the specification,
Pass attempt. In the RTL the compare is made in loop cycle n, reduced to one
flag in n + 1 and acted on in n + 2, so it is outside the one-cycle loop.

With the soft limit active, a state passes the hard limit only through its
one-step overshoot. At the reset values (soft 0x8000, hard 0xA000) the bounds
at soft limit 0x8000 show that x1 and x3 never reach it, and the overshoot of
the other states is small, so hard hits are rare. A hard limit closer to the
soft limit makes replays frequent. A full-scale square input at gains 0xFFF,
0xC00, 0x800 and 0x400 with soft limit 0x8000 and hard limit 0x8800 replays
each of four blocks two or three times, and two of them reach step 3 (the
``test_overload_replays`` case of ``tests/unit/test_sub_modulator.py``).

Sub-modulator sequence
----------------------

``sub_modulator`` holds the sequencing, the sample path and the bit packer.
The one-cycle loop sits in ``overload_control`` beside the clamp, the
hard-limit check and the saved state, so that synthesis maps the loop on its
own (see Pipeline). Cycles below are counted from loop cycle 0 of the
attempt, or from the dispatch cycle D or the action cycle m of a replay.
The 36 cycles before loop cycle 0 are the prologue, which for a new block
can run beside loop cycles 508 to 543 of the block before.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - event
     - cycle
   * - ``busy``
     - high from D + 1 through the prologue and the loop, and low from loop
       cycle 508 of an attempt while ``replay_allowed`` is low, so that the
       next block can be dispatched beside the loop
   * - request of words 0 and 1
     - loop cycles -35 and -19 (D + 1 and D + 17, or m + 2 and m + 18)
   * - latest answer for word 0
     - loop cycle -3 (D + 33, or m + 34)
   * - gain taken from the ports
     - end of loop cycle -3 (GAIN0 for a first attempt, the next gain after
       a replay)
   * - sample 0 picked from word 0
     - loop cycle -2
   * - limits taken from the ports
     - end of loop cycle -1
   * - request of word w + 2 (w = 0 to 14)
     - loop cycle 32 w + 16, unless the attempt ended before
   * - latest answer for word w + 1 (w = 0 to 15)
     - loop cycle 32 w + 23
   * - x[0], or zero when x[0] lies over the hard limit, copied to the saved
       state
     - loop cycle 0 of the first attempt
   * - ``bit_valid`` for word w = 0 to 6
     - loop cycle 96 + 64 w
   * - ``bit_valid`` for word 7 and ``pass_done``
     - loop cycle 544 of the final attempt, the cycle after the loop stops
   * - actions of H[542] and H[543]
     - loop cycles 544 and 545 of the final attempt, which are loop cycles 0
       and 1 of the next block when its loop follows directly
   * - ``replay_event`` or ``loop_reset_event``
     - m + 1
   * - ``replay_refused_event``, with ``loop_reset_event``
     - m + 1, for a hit on x[n] with n > 0 below step 3 that is not
       replayed, because ``replay_allowed`` is low in m, the next prologue
       runs beside the loop, or the action falls after the loop has stopped
   * - saved state loaded after a replay
     - end of m

Answers that are still due when a replay starts belong to the old attempt
and are dropped, since answers come back in request order. At most four
requests of one sub-modulator are outstanding, two of them old. Word w of a
block goes to word entry w mod 2, and the two entries swap on every other
block. Words 0 and 1 of a block dispatched beside the loop before therefore
land on the entries of its words 15 and 16, which that loop reads for the
last time in loop cycles 496 and 528.

Pipeline
--------

The loop update, from x[n] in the state registers to x[n+1] at their
inputs, takes one cycle by design and cannot be pipelined without changing
the bits. Everything that feeds it is pipelined instead, so that the loop
is the longest path of the sub-modulator.

The loop sits in ``overload_control`` together with its clamp, hard-limit
check and saved state, and ``sub_modulator`` keeps the sequence, the sample
path and the bit packer. Synthesis maps each module on its own and
recovers area on every path that is shorter than the longest one of the
module. Beside the multipliers, even the three-term x3 and x5 adders came
out as deep as the nine-term ones. In trial placements of the sub-modulator
alone, moving the loop into its own module gained about 70 ps on the loop
paths.

Inside the loop:

- every update is one carry-save tree and one carry-propagate adder, with
  four compressor levels for the nine terms of x2, x4 and x6, three for x1
  and one for x3, x5 and x7,
- the soft-clamp compare runs beside the adders, and the sum meets the
  clamp, replay and loop-reset choice in the last gate before the register,
- each state selects its feedback constant with its own copy of the
  quantizer bit. The seven copies are loaded with x7 and carry the keep
  attribute, so that synthesis does not merge them back into one register.

The sample path runs in three register stages:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - cycle
     - step
   * - 8k - 1
     - buffer entry and position of sample k + 1 decoded into a one-hot pick
   * - 8k
     - sample picked and multiplied by the four 3-bit slices of the gain
       (four partial products)
   * - 8k + 1
     - partial products summed and scaled, p[k + 1] registered
   * - 8k + 7
     - end of segment k: u, the slope and p[k] loaded

Sample 0 is held in its own register when word 0 arrives, multiplied in
the next cycle and summed in the cycle after, straight into u and p[-1] at
the end of the prologue. Word 0 answered in loop cycle -3 is therefore
still in time, and every event at the ports keeps its cycle.

We compared two runs of the lane's placement stage (``make lane-place``,
SS, ideal clocks, ``SUBMODS`` = 5), built from the same RTL apart from
``sub_modulator`` and ``overload_control``:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - clk_core setup WNS / TNS
     - -14.0 ps / -89.4 ps
     - -2.6 ps / -8.6 ps
   * - failing endpoints
     - 28
     - 4
   * - worst slack into the multiplier registers
     - -14.0 ps
     - +71.2 ps
   * - worst slack into the loop registers
     - -11.6 ps
     - -2.6 ps
   * - cells after synthesis
     - 51,903
     - 47,429
   * - flip-flops after synthesis
     - 5,143
     - 5,388

The remaining failures are loop paths within 3 ps of the limit: the x7
update into the quantizer copies, and one copy's buffer tree into x5.

Verification
------------

``tests/unit/test_loop_model.py`` holds the frozen tables to the derivation,
the generated package to the model, the widths to the bounds, and the
resonator and in-band checks above. ``tests/unit/test_sub_modulator.py``
runs ``sub_modulator`` in Verilator against ``simulate_attempt`` and
compares every request, bit word, replay, loop-reset and refused-replay
event, the end of each pass and the end state. Its cases cover random
blocks, word 0 answered in loop cycle -3 (and, as a check of the test, one
cycle later, which must change the bits), all four gain steps, repeated loop
resets at step 3, hits on x[0] with the replays that follow them, replays
refused for lack of time, first hits on x[541] to x[543], hits on x[542] and
x[543] that act in loop cycles 0 and 1 of the next block, replays next to
word requests and answers, the soft limit, and resets in the loop, in a
prologue, in the last loop cycles and in a prologue beside the loop of the
block before.
