top_route_13: both levels from an empty build folder, and their sign-off
========================================================================

A clean clone of main with an empty build folder, 8 threads a stage. It was
started as ``make signoff`` on 536fae4. Half an hour in, the own checks of
``top_route_12`` showed clk_cfg 1 ps early (398 ps against 399 to 441), so
the top's route stage was stopped, the clk_cfg balance was raised
(54a7a16), and the top was made again from its tree stage with ``make
top-hold-shift-fast`` and ``make top-final``. The lane's route stage
went on, and the lane was finished with ``make lane-views``. The steps
of ``make signoff`` were then run one by one on 54a7a16: ``signoff run``
on the lane and on the top with ``--record``, and ``make own-checks``.
Synthesis to the stitched top ran once, on 536fae4, and nothing in those
stages changed before 54a7a16.

Lane
----

The lane came out bit for bit equal to ``lane_route_09``: its final
database, LEF and three Liberty files are byte-equal to that run's and to
the committed views (``cmp``). Stage times: synthesis 177 s, placement
324 s, tree 181 s, route 1,942 s, ECO 1,980 s, hold round in shift 1,674 s.
Its sign-off, ``lane_signoff_11``::

    SIGNOFF PASS dsm_lane: 27 passed; not applicable: frozen, macros, antenna, levels, goals, faults, record

with the same figures as ``lane_signoff_10`` (``--record`` left
``runs/signoff.csv`` unchanged): setup +9.9 ps at SS, hold +14.9 / +9.5 /
+2.2 ps at SS / TT / FF in both modes, utilization 61.1%, IR drop 0.252%,
13.74 mW, 43,519 cells by sign-off's count. ``lock`` and ``rebuilt``
passed (4 of 4 views within their tolerance).

The same database under ``signoff run --release`` (a folder of its own)
failed only ``mutants``: 24 of 30 by the top bench, which is the lane's own
bench, against 26 (``lane_release_mutants`` in ``signoff/pending``).

Top
---

The tree stage's clk_cfg balance now aims 48 ps above the target::

    clk_cfg: 492 ps after 4 delay buffers
    [INFO RSZ-0032] Inserted 4727 hold buffers.
    after repair: func: clk_core top registers 622 ps, lane clk_core pins 362 ps (lane registers 629 ps with the view's 267 ps), clk_cfg registers 467 ps (late)

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - check before repair
     - repair
   * - placement
     - 337
     -
     -
   * - clock tree
     - 460
     - setup +30.7 ps, hold +3.0 ps (estimate)
     - 4,727 hold buffers
   * - route
     - 1,766
     - 0 overflow, 0 violations, 431,069 um
     -
   * - ECO (func, SS and FF)
     - 1,651
     - setup +49.9 ps, hold -3.9 ps, 9 slew misses
     - 26 buffers, 581 hold buffers, whole reroute to 0 violations
   * - clock round (TT)
     - 47
     - hold -1.9 ps, clock-pin slew room 15.5%
     - nothing to repair
   * - repair round (func, SS and FF)
     - 1,205
     - setup +49.0 ps, hold -6.4 ps, 2 slew misses
     - 20 buffers, 275 hold buffers, 575 nets rerouted
   * - hold round, func at FF
     - 1,102
     - hold +2.3 ps
     - 1 cell, 2 nets rerouted
   * - hold round, shift at SS
     - 54
     - hold +26.3 ps
     - nothing to repair
   * - hold round, shift at FF
     - 1,162
     - hold -1.1 ps
     - 1 cell, 2 nets rerouted

Global route after the tree::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              700234        145108           20.72%             0 /  0 /  0
    M3             1053601        144606           13.72%             0 /  0 /  0
    M4             1099151        109539            9.97%             0 /  0 /  0
    M5             1093347         55793            5.10%             0 /  0 /  0
    M6              857912        152437           17.77%             0 /  0 /  0
    M7              831359          2908            0.35%             0 /  0 /  0
    Total          5635604        610391           10.83%             0 /  0 /  0

.. image:: img/top_route_13_lanes.png

The picture (``make picture-top``) shows the final top with every lane
drawn from the lane's final DEF: the SRAMs and the top's cells in the band,
the lanes in one row above the port strip.

Own checks
----------

``scripts/check_targets.tcl`` on the final top::

    clk_core insertion, lane flops (ps)      569 / 608 / 634                mean 595 +- 30     PASS
    clk_core skew, top and lanes (ps)        91                             <= 100             PASS
    clk_cfg insertion (ps)                   418 / 420 / 422                mean 420 +- 21     PASS
    clk_cfg_out at its pin (ps)              628                            580 to 680         PASS
    clk_txK insertion, lane flops (ps)       349 / 353 / 355                mean 350 +- 18     PASS
    TARGETS PASS

The clk_cfg balance took clk_cfg from 398 ps to 420 ps nominal. ``clk_cfg_out``
moved from 599 ps to 628 ps, inside its window; it is taken ahead of the
balance, and the cause of the move was not traced.

Sign-off: top_signoff_13
------------------------

``signoff run signoff/dsm_top.toml -j 10 --record`` (signoff 1.6d, 25
minutes), with the lane's run ``lane_signoff_11`` in the same build folder::

    PASS  levels       1 of 1 items passed, 0 s
    drop/VSS 1.2811 % (at most 1.5), 8.97 mV at u_release_buffer7/u_release_ram/u_macro (570.392, 196.176)
    drop/VDD 1.23 % (at most 1.5), 8.61 mV at u_release_buffer7/u_release_ram/u_macro (570.392, 196.56)
    SIGNOFF PASS dsm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Worst setup paths, func at SS (``timing/func/SS/setup.rpt``):

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - from
     - to
   * - +49.9
     - ``u_register_bridge/access_index[0]``
     - ``u_register_bridge/bridge_rdata[20]``
   * - +50.7
     - ``u_lane6`` (view)
     - ``scan_out[14]``
   * - +59.7
     - ``u_lane5`` (view)
     - ``scan_out[12]``

Worst hold paths: func at FF +7.0 ps (``u_control_regs/bridge_wdata[21]``
to ``u_control_regs/s_axil_rdata[30]``), at SS +8.7 ps and at TT +8.5 ps;
shift at FF +7.0 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - top_signoff_12 (``top_route_12``)
     - top_signoff_13 (this run)
   * - verdict
     - FAIL on ``levels`` and ``record`` only
     - SIGNOFF PASS, 29 passed
   * - setup, func at SS
     - +42.9 ps
     - +49.9 ps
   * - hold, least
     - +5.0 ps (shift at FF)
     - +7.0 ps (both modes at FF)
   * - clk_cfg insertion, own check
     - 398 ps, not met
     - 420 ps
   * - static IR drop, worst rail
     - 1.272%, lanes at 0 W
     - 1.281%, each lane at 13.74 mW
   * - power, workload at TT
     - 113.9 mW, lanes at 0 W
     - 223.8 mW
   * - cells by sign-off's count
     - 33,557
     - 33,557
   * - DRC
     - 0 on 284 of 1,416 windows
     - 0 on 284 of 1,416 windows
   * - die
     - 139,062 um2
     - 139,062 um2

The lane counts in the top's power and IR drop with its own run's power
(sign-off's note: ``each dsm_lane counts with the 13.74 mW of its own
run``), which ``top_signoff_12``, run without the lane's run beside it,
left out.

Own checks
~~~~~~~~~~

``make own-checks`` on the final databases, in steps (``fourstate chains-lane
scanshift-lane scanshift-top targets-lane targets-top hold-lane hold-top``,
then ``flat-timing`` after the top's sign-off)::

    FOURSTATE PASS
    dsm_lane: 21505 rules passed, 0 failed
    SCANSHIFT PASS                      (lane, 2 chains)
    SCANSHIFT PASS                      (top, 18 chains, 7,821 shift cycles)
    TARGETS PASS                        (lane and top)
    HOLD_BUFFERS PASS                   (lane and top)

Hold buffers (``scripts/hold_table.tcl``):

.. list-table::
   :header-rows: 1

   * - group
     - lane
     - top
   * - clock crossings
     - 0
     - 504, 36.7 um2, 0.57%
   * - macro inputs
     - 0
     - 860, 62.7 um2, 0.97%
   * - scan inputs only (under 2%)
     - 28, 2.0 um2, 0.03%
     - 1,624, 118.4 um2, 1.83%
   * - other paths
     - 908, 66.2 um2, 0.97%
     - 2,911, 212.2 um2, 3.28%
   * - total (lane under 8%, top under 10%)
     - 936, 68.2 um2, 1.00% of 6,816.3 um2
     - 5,899, 430.0 um2, 6.65% of 6,465.9 um2

Flat timing
~~~~~~~~~~~

``make flat-timing THREADS=2`` (``scripts/flat_timing.tcl``) on the netlists
and parasitics of ``top_signoff_13`` and ``lane_signoff_11``, 15 minutes::

    mode   corner check  slack (ps)  worst path
    func   SS     setup         9.9  u_lane4/u_submod[4]/u_overload/g_state[6].value[0]$_SDFF_PP0_/QN -> u_lane4/u_submod[4]/u_overload/g_quantizer[2].held$_DFF_P_/D
    func   SS     hold          8.7  u_sample_buffer0/packed_samples[7]$_SDFFE_PP0P_/QN -> u_sample_buffer0/ram_write_data[7]$_SDFF_PP0_/D
    func   TT     hold          8.5  u_sample_buffer1/free_slot[3]$_SDFF_PP0_/QN -> u_sample_buffer1/smp_rsp_data[57]$_SDFF_PP0_/SI
    func   FF     hold         -0.6  u_sample_buffer2/smp_rsp_data[17]$_SDFF_PP0_/QN -> u_lane2/u_block_scheduler/word_data[17]$_DFF_P_/D
    shift  SS     hold         26.7  u_register_bridge/irq_status[0]$_SDFFE_PP0P_/QN -> u_control_regs/irq_status[0]$_SDFF_PP0_/D
    shift  TT     hold         13.9  u_lane0/u_submod[3]/u_overload/soft_negative[12]$_DFFE_PP_/QN -> u_lane0/u_submod[3]/u_overload/soft_negative[4]$_DFFE_PP_/SI
    shift  FF     hold          6.2  u_lane0/u_submod[3]/u_overload/soft_negative[12]$_DFFE_PP_/QN -> u_lane0/u_submod[3]/u_overload/soft_negative[4]$_DFFE_PP_/SI
    FLAT_TIMING FAIL

Setup is met in both modes at every corner (shift at SS +756.6 ps). The
miss is a response bit of the sample buffer into lane 2: launched at
301.8 ps on the top's tree, captured at 407.1 ps on the lane's, with five
hold buffers already inside the lane on that input. The top's sign-off reads
the same path through the lane's Liberty view, which holds the lane's own
clock tree as a fixed check time, while flat timing derates that tree too,
so a top path into a lane can read worse flat than at the top's sign-off
(here by 7.6 ps or more). The same run
on ``top_route_12`` (``top_signoff_12`` with ``lane_signoff_10``) passed,
with func hold +0.6 ps at FF inside lane 0; ``top_route_13``'s ECO and
rounds placed the buffers differently.

The shift-mode misses of the earlier line (-60.8 ps at SS on the gearbox
crossings, ``top_signoff_10``) are gone: the lanes take their shift clock
from their clk_core pin.

The fix belongs in the margin of the top's hold round in func at FF, which
must cover the view-to-flat difference. A trial with 15 ps instead of 5, on a
copy of this build folder and not part of the release run, inserted 35 hold
buffers but moved 2,801 cells, and rerouting their 5,543 nets alone stopped
on DRT-1231 (2,278 markers, then 218). Its second attempt reroutes the whole
top from a fresh global route, as the ECO does; it had not finished when
this record was written.

Release bars
~~~~~~~~~~~~

``signoff run signoff/dsm_lane.toml --release`` on the same lane database,
with a folder of its own (``lane_release_01``)::

    FAIL  mutants      1 of 2 items passed, 1273 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
    SIGNOFF FAIL dsm_lane (not signed off): 27 passed; failed: mutants; not applicable: frozen, macros, antenna, levels, goals, faults

Mutants 0, 10 and 19 are caught only by the lane bench, which does not count
at a release, and 9, 11 and 26 by neither (verification note, Lane mutants
and the top bench).

``signoff run signoff/dsm_top.toml --release`` on the top's database, with a
folder of its own (``top_release_01``, 37 minutes)::

    FAIL  levels       0 of 1 items passed, 0 s
            fail dsm_lane: /var/cache/zoanthid/lane_release_probe/report.json says FAIL
    PASS  record       36 of 36 items passed, 0 s
    SIGNOFF FAIL dsm_top (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults

The top meets the release bars in every check of its own. ``levels`` takes
the lane's latest run, here ``lane_release_01``, and fails on its verdict.
``record`` compared the run with the figures that ``top_signoff_13`` wrote
and passed.
