lane_route_16: the lane with the sub-modulator hand-over
========================================================

.. image:: img/lane_route_16.png
   :width: 160

The lane laid out again on the RTL with the sub-modulator hand-over and the
zero saved state (commit 6e78009, ``runs/rtl_changes.rst``), in a clone of its
own with an empty build folder, 8 threads a stage, on a machine shared with
CI runs and bench helpers for most of the run. The route stage was started
three times (below). From the ECO on, the clone stood at 73d32ee, whose lane
inputs to those stages are those of 6e78009 with the route stage's fallback.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 3 min
     - 52,013 cells after routing (cell area 6,161 um2 from synthesis)
   * - floorplan to stitching
     - 19 min
     - 64.800 x 180.360 um, core 62.640 x 178.200 um, 57.8% at the floorplan, 61.7% once grown; placement density 0.663; setup -2.0 ps (estimate)
   * - clock tree
     - 7 min
     - chains: 493 and 7 changes of leaf net (stitched order 3,311 and 27); 833 hold buffers (-78.0 ps before, on ``u_bit_writer/bits_data`` from the held words), setup -9.7 ps (estimate)
   * - route, first start
     - 7 min
     - the incremental global route after repair stopped on ``GRT-0228`` (below)
   * - route
     - 63 min
     - first global route 0 overflow (``Total 1414894 375975 26.57% 0 / 0 / 0``), the incremental one after repair stopped on ``GRT-0228`` again and the whole route ran again, 0 overflow (``Total 1414739 382403 27.03%``); 0 violations after 6 detailed routing iterations; setup -25.8 ps, hold -2.1 ps (estimate)
   * - ECO
     - 62 min
     - extracted: setup -5.8 ps, hold -3.8 ps in func; 18 hold buffers, 6 slew buffers; whole reroute from a fresh global route, 0 violations
   * - hold round in shift at FF
     - 48 min
     - extracted: hold +1.7 ps in shift at FF against the round's 5 ps margin; 2 hold buffers, whole reroute from a fresh global route, 0 violations
   * - final, GDS, views
     - 8 min
     - the LEF is unchanged from ``lane_route_09``'s; the Liberty of each corner is new (committed in 1114664)

Route stage
-----------

On 5905e54 the global route after the repair at global route left three
gcells of ``u_submod[2]``'s loop over capacity by 1 to 3 tracks (43 repair
buffers and 77 resized cells, setup -33.3 ps before the repair), and the
stage stopped on ``GRT-0116``. The incremental route keeps the routes of the
nets that the repair did not touch, so the stage now runs the whole global
route again from the repaired placement when the incremental one leaves
congestion (d170baa; its check read the wrong report file until 10c7bf5). On
that lane the whole route came out at 0 overflow.

On 6e78009 the incremental route after repair stopped on::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (5, 14) usage=65535 limit=3300

a usage that has wrapped below zero in the global router's incremental
mode. The stage now catches that stop as well and routes the whole design again
(10c7bf5), which gave 0 overflow and a clean detailed route.

Worst path
----------

The ECO's worst setup path before its repair was new with the zero saved
state: the hard-limit compare of the loop state into the saved registers'
synchronous clear (``u_submod[4]/u_overload/g_state[0].saved[2]``, -5.8 ps),
which repair brought to +0.7 ps on the estimate.

Not traced
----------

The tree stage put 833 hold buffers on the lane where ``lane_route_09`` needed
one; most are on ``u_bit_writer/bits_data`` from the held words behind their
clock gates.

Sign-off
--------

``signoff run signoff/dsm_lane.toml`` on the routed lane (commit 1114664,
a copy of the build folder in a clone of its own, ``lane_signoff_16``)::

    FAIL  slack        29 of 30 items passed, 160 s
            fail setup/func/SS: -0.00389 ns (at least 0), u_submod[1]/u_overload/hard_positive[1]$_DFFE_PP_/QN to u_submod[1]/u_overload/g_state[6].saved[16]$_SDFF_PP0_/D; 11 of 10756 endpoints miss, by 0.0292 ns in all
    FAIL  record       14 of 15 items passed, 0 s
            fail wire_length_um: 2.216e+05, recorded as 2.1475e+05 (within 4.3e+03)
    SIGNOFF FAIL dsm_lane (not signed off): 25 passed; failed: slack, record

Every other check passed: bench 16 of 16, coverage 100% of lines and 99.5%
of branches, mutants 93.3% (control 95%), gatesim, equivalence, DRC 0, LVS,
IR 0.302% (2.1 mV), 14.25 mW on the bench's workload.

.. list-table::
   :header-rows: 1

   * - figure
     - ``lane_signoff_12`` (``lane_route_09``)
     - ``lane_signoff_16`` (``lane_route_16``)
   * - setup, SS (func / shift)
     - +9.9 ps
     - -3.9 / +501.3 ps
   * - hold, SS / TT / FF
     - +14.9 / +9.5 / +2.2 ps
     - +20.2 / +10.3 / +3.2 ps
   * - synthesized cells (sign-off's count)
     - 43,519
     - 43,749
   * - utilization
     - 61.1%
     - 61.4%
   * - wire length
     - 214,750 um
     - 221,605 um
   * - clk_core skew in the lane
     - 47 ps
     - 44 ps

The setup miss is on the path that the zero saved state added: the hard-limit
compare of x[0] drives the synchronous clear of all 127 saved-state bits of
its sub-modulator in loop cycle 0. The fix at its cause is to clear the
saved state one cycle later, in loop cycle 1, from the registered hard-limit
flags of x[0] (``over``), which the hit pipeline already holds. The saved
state is read only at a replay, whose action comes in loop cycle 3 at the
earliest, so the behaviour at the ports does not change. That is an RTL
change and a new layout of the lane, which did not fit in this run. The
record check fails because the design changed after ``lane_signoff_12``; its
figures are renewed by the next signed-off run with ``--record``.
