top_route_20: hold at the lanes' outputs judged on flat timing
==============================================================

``top_route_18`` missed hold at FF by 1.2 ps in flat timing, from lane 3's
``u_bit_writer/bits_data[23]`` into ``u_release_buffer3/word_data[23]``,
where the top's sign-off on the lane views read +10.1 ps on the same path.
This run takes ``top_route_18``'s build folder (a copy) and runs its three
hold rounds and its final stage again, with the fast-corner rounds timing
the lanes' outputs more pessimistically. ``make top-final`` ran on a0fff8f
in the clone that built ``top_route_18``, 8 threads a stage. Every stage up
to the repair round on the routed wires was up to date from its stamp.

Cause
-----

The lane's Liberty views are written from the lane's func SDC, and
``write_timing_model`` counts the SDC's ``set_load 10`` on every output into
the clock-to-output arcs, on top of the load that the top puts on the pin.
A lane output driven by a small cell therefore comes out of its view later
than the lane drives it at the top. For ``bits_data[23]``, driven by an
``INVx1`` across 0.17 fF of lane wire, the FF view gives 217.7 ps (rise) at
its smallest load of 0.72 fF. Written from the same database without the
SDC's load, it gives 190.8 ps. The top's early derate of 0.87 on the lane
instances was sized by ``scripts/lane_early_derate.tcl``, which timed the
lane with the same 10 fF and so could not see this.

A scratch STA session (not part of the repository) compared, for every
output edge of the eight lanes at FF in func mode, the early arrival at the
first top-level load in flat timing with that on the views. Over 1,904
output edges the views were up to 13.5 ps later than flat timing, on the
held words ``bits_data`` that an ``INVx1`` drives, and the outputs behind
port buffers differed by less than 1 ps. The five paths with the least flat
hold slack all ran from lane 3's held words into ``u_release_buffer3``
(-1.2, +0.1, +0.3, +2.0 and +2.4 ps flat, +10.1 to +13.1 ps on the views).

Fix
---

The hold rounds at FF (func, and shift at FF) read the SDC with one line
added, which derates the lane instances' early cell delays to 0.80 instead
of 0.87 (``TOP_HOLD_LANE_DERATE`` in ``flow/flow.mk``). On a 190 to 220 ps
arc the extra 0.07 takes 13 to 15 ps off, which covers the 13.5 ps. The SDC
that sign-off reads is unchanged. The lasting fix is to write the views
without the output load, which changes the lane's views and so the top from
synthesis on (``view_output_load`` in ``signoff/pending``).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - check before repair
     - repair
   * - hold round, func at FF, lanes derated to 0.80
     - 1,798
     - hold -5.3 ps (22 endpoints, all in ``u_release_buffer3``)
     - 22 hold buffers, 44 nets rerouted, 0 violations
   * - hold round, shift at SS
     - 1,848
     - hold +7.8 ps (inside the round's 10 ps margin)
     - 1 hold buffer, 2 nets rerouted, 0 violations
   * - hold round, shift at FF, lanes derated to 0.80
     - 1,861
     - hold +1.0 ps (2 endpoints, ``u_control_regs/irq_status``)
     - 1 changed cell, 2 nets rerouted, 0 violations
   * - final
     - 52
     -
     -

The func round's repair (``build/dsm_top/logs/8_1_hold_func.log``)::

    [INFO RSZ-0046] Found 22 endpoints with hold violations.
    Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
            0 |       0 |       0 |            0 |    +0.0% |  -5.325 | -27.860 | u_release_buffer3/word_data[23]$_SDFF_PP0_/D
        final |       0 |      22 |            0 |    +0.0% |   5.222 |   0.000 | u_release_buffer3/word_data[27]$_SDFF_PP0_/D
    [INFO RSZ-0032] Inserted 22 hold buffers.

.. image:: img/top_route_20_lanes.png

The picture (``make picture-top``) shows the final top with every lane
drawn from the lane's final DEF. The 23 new buffers do not show at this
scale; the layout is that of ``top_route_18``.

Sign-off: top_signoff_20
------------------------

``signoff run signoff/dsm_top.toml --record -j 7`` (signoff 1.6d, 61
minutes, beside the own checks below), in the build folder that holds
``lane_signoff_19`` (the lane is that of ``top_route_18``)::

    PASS  bench        24 of 24 items passed, 394 s
    PASS  electrical   19 of 19 items passed, 457 s
    PASS  slack        36 of 36 items passed, 462 s
    PASS  coverage     3 of 3 items passed, 526 s
    PASS  power        11 of 11 items passed, 537 s
    PASS  ir           2 of 2 items passed, 714 s
    PASS  gatesim      24 of 24 items passed, 854 s
    PASS  lvs          7 of 7 items passed, 856 s
    PASS  mutants      2 of 2 items passed, 2558 s
    PASS  drc          3 of 3 items passed, 3680 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS dsm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Worst paths (``report.json``)::

    setup/func/SS   +59.5 ps  u_release_buffer0/_4937_/QN to u_release_buffer0/late_count[6]$_SDFFE_PP0P_/D
    hold/func/SS     +9.6 ps  s_axis_tdata[113] to u_stream_ingest/beat_data[113]$_SDFF_PP0_/D
    hold/func/TT     +9.4 ps  u_sample_buffer1/packed_samples[3] to u_sample_buffer1/ram_write_data[6] SI
    hold/func/FF     +7.1 ps  u_release_buffer0/rel_data[0] to u_sample_buffer0/smp_rsp_data[1] SI
    hold/shift/TT    +6.8 ps  u_register_bridge/irq_status[6] to u_control_regs/irq_status[6]
    hold/shift/FF    +3.8 ps  u_register_bridge/irq_status[6] to u_control_regs/irq_status[6]
    drop/VSS       1.2821 %   8.97 mV at u_release_buffer7/u_release_ram/u_macro
    cells            33169    (at most 45000), buffers and ties aside
    coverage       100 % of lines, 99.476 % of branches
    mutants        26 of 30 caught (86.7 %), control 17 of 20 (85 %)

Power with the workload at TT is 228.63 mW. ``--record`` wrote the top's
figures into ``runs/signoff.csv``. The surviving mutants are those of
``top_signoff_18`` (10, 20, 26, 30; control 90, 96, 102), not traced.

Own checks
----------

Run in the same build folder: four-state reset, scan shift of the top,
targets and hold-buffer table of the top beside sign-off, and flat timing
after it. The lane's own checks were not run again, since the lane is that
of ``top_route_18``::

    FOURSTATE PASS
    SCANSHIFT PASS                      (top)
    TARGETS PASS                        (top)
    HOLD_BUFFERS PASS                   (top)
    FLAT_TIMING PASS

Flat timing (``scripts/flat_timing.tcl``, THREADS=2, on the netlists and
parasitics of ``top_signoff_20`` and ``lane_signoff_19``)::

    mode   corner check  slack (ps)  worst path
    func   SS     setup        14.6  u_lane4/u_submod[1]/u_overload/g_state[4].value[7]$_SDFF_PP0_/QN -> u_lane4/u_submod[1]/u_overload/g_state[4].value[16]$_SDFF_PP0_/D
    func   SS     hold          8.5  s_axis_tdata[113] -> u_stream_ingest/beat_data[113]$_SDFF_PP0_/D
    func   TT     hold          9.4  u_sample_buffer1/packed_samples[3]$_SDFFE_PP0P_/QN -> u_sample_buffer1/ram_write_data[6]$_SDFF_PP0_/SI
    func   FF     hold          3.5  u_lane0/u_submod[3]/bit_data[3]$_DFF_P_/QN -> u_lane0/u_bit_writer/g_hold[3].data[3]$_DFF_P_/D
    shift  SS     hold         11.5  u_register_bridge/irq_status[6]$_SDFFE_PP0P_/QN -> u_control_regs/irq_status[6]$_SDFF_PP0_/D
    shift  TT     hold          6.8  u_register_bridge/irq_status[6]$_SDFFE_PP0P_/QN -> u_control_regs/irq_status[6]$_SDFF_PP0_/D
    shift  FF     hold          3.8  u_register_bridge/irq_status[6]$_SDFFE_PP0P_/QN -> u_control_regs/irq_status[6]$_SDFF_PP0_/D
    FLAT_TIMING PASS

The paths out of lane 3 no longer lead the table. The worst func hold at FF
is now a path inside lane 0, which the lane's own sign-off reads at +1.8 ps
or more.

``scripts/check_targets.tcl`` on the final top gives the figures of
``top_route_18`` within 1 ps (clk_core skew 73 ps, lane flops 593 ps,
clk_cfg 440 ps, clk_txK 343 ps, ``clk_cfg_out`` 637 ps), since only 23
cells changed. The hold-buffer table of the top (``scripts/hold_table.tcl``):

.. list-table::
   :header-rows: 1

   * - group
     - ``top_route_18``
     - ``top_route_20``
   * - clock crossings
     - 582, 0.65%
     - 582, 0.65%
   * - macro inputs
     - 1,066, 1.20%
     - 1,066, 1.20%
   * - scan inputs only (under 2%)
     - 1,435, 1.61%
     - 1,437, 1.62%
   * - other paths
     - 3,012, 3.39%
     - 3,031, 3.41%
   * - total (under 10%)
     - 6,095, 6.85%
     - 6,116, 6.87% of 6,485.4 um2

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``top_route_18``
     - ``top_route_20``
   * - top sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup at SS (top sign-off)
     - +59.5 ps
     - +59.5 ps
   * - hold, worst (top sign-off)
     - +3.6 ps
     - +3.8 ps
   * - flat timing hold at FF, func
     - -1.2 ps
     - +3.5 ps
   * - flat timing hold at FF, shift
     - -1.2 ps
     - +3.8 ps
   * - hold buffers, top (scan-only)
     - 6.85% (1.61%)
     - 6.87% (1.62%)

What this run leaves
--------------------

- The lane's views and the top's hand-off views still carry the SDC's
  10 fF output load in their clock-to-output arcs (``view_output_load`` in
  ``signoff/pending``). The extra derate of the hold rounds makes up for the
  lane's views inside this top only.
- The extra derate was sized from one scratch measurement on
  ``top_route_18``; no own check measures the offset between the views and
  flat timing, and flat timing is what judged the result.
- The release bars were not run on this run's databases.
