top_route_18: the top on the lane of the sub-modulator hand-over
================================================================

The first top on the RTL of the sub-modulator hand-over, the release
latency of cycle R(k) and the saved-state clear (``runs/rtl_changes.rst``),
laid out on the views of ``lane_route_18``. ``make top-final`` ran in a
clone of its own (06677fc, with f35e53c for the documents only) with the
lane's build folder copied in, 8 threads a stage. Every top stage ran
again from synthesis, since the top's synthesis reads the lane's Liberty.
The run was started at the end of one session and resumed from its stamps
in the next, in its route stage, where the session's stop had ended it.
The placement stage was paused for 29 minutes during a CI run, which the
chain stitching's time below includes.

This is also the first top with the clock skew round's corrected rule (a
register moves only to a leaf below its fanout limit) and with the top
SDCs' early derate of 0.87 on the lane instances, neither of which a top
had run with before (``top_route_15``).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - check before repair
     - repair
   * - synthesis
     - 111
     -
     -
   * - floorplan, scan, grid, cfg region
     - 220
     -
     -
   * - placement
     - 1,083
     -
     -
   * - chain stitching
     - 1,877 (29 minutes of it paused)
     -
     -
   * - clock tree
     - 853
     - 2,198 hold endpoints
     - 5,094 hold buffers
   * - route
     - 2,858
     - setup -28.4 ps at global route, 332 hold endpoints
     - 361 hold buffers; 0 overflow, 435,457 um; detailed routing 0 violations
   * - ECO (func, SS and FF)
     - 2,544
     - setup +46.8 ps, hold -9.8 ps, 31 slew misses
     - 437 hold buffers, 489 changed cells, whole reroute
   * - clock skew round (SS)
     - 1,914
     - skew 97.3 ps
     - 1 gate sized twice and its far-sink buffer twice, no balance buffer kept, no register moved; 5 nets rerouted, 0 violations
   * - clock-pin slew round (TT)
     - 88
     - setup +259.1 ps, hold -0.8 ps, clock-pin slew room 12.6%
     - nothing to repair
   * - repair round (func, SS and FF)
     - 2,015
     - setup +59.5 ps, hold -6.5 ps, 2 slew misses
     - 152 hold buffers, 171 changed cells, 339 nets rerouted
   * - hold round, func at FF
     - 1,799
     - hold +4.7 ps
     - 1 hold buffer, 2 nets rerouted
   * - hold round, shift at SS
     - 1,740
     - hold +7.5 ps (1 endpoint inside the round's margin)
     - 1 hold buffer, 2 nets rerouted
   * - hold round, shift at FF
     - 1,766
     - hold +1.1 ps (2 endpoints inside the margin)
     - 1 changed cell, 2 nets rerouted
   * - final
     - 49
     -
     -

Global route after the tree::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              699871        140074           20.01%             0 /  0 /  0
    M3             1053601        143285           13.60%             0 /  0 /  0
    M4             1099151        114815           10.45%             0 /  0 /  0
    M5             1093347         57745            5.28%             0 /  0 /  0
    M6              857912        157475           18.36%             0 /  0 /  0
    M7              831359          4555            0.55%             0 /  0 /  0

The clock skew round (``build/dsm_top/logs/8_0_clock_skew.log``)::

    ECO: clk_core skew as routed: 97.3 ps (top registers 547.1 to 644.4, lane flops 563.5 to 621.0)
    ECO: clk_core skew after 0 far registers moved: 97.3 ps (top registers 547.1 to 644.4, lane flops 563.5 to 621.0)
    ECO: latest register outside the clock gates 620.5 ps
    ECO: clock gate u_sample_buffer3/u_response_gate/u_icg registers at 644.4 ps: ICGx1_ASAP7_75t_R -> ICGx2_ASAP7_75t_R
    ECO: far-sink buffer u_sample_buffer3/u_response_gate/clock_split_29916 -> BUFx8_ASAP7_75t_L
    ECO: clock gate u_sample_buffer3/u_response_gate/u_icg registers at 621.2 ps: ICGx2_ASAP7_75t_R -> ICGx3_ASAP7_75t_R
    ECO: far-sink buffer u_sample_buffer3/u_response_gate/clock_split_29916 -> BUFx12f_ASAP7_75t_L
    ECO: clk_core skew after 2 gates and buffers sized: 73.9 ps (top registers 547.1 to 620.5, lane flops 563.5 to 621.0)
    ECO: clk_core skew with clk_core_skew_balance_016034: 80.7 ps (top registers 570.7 to 644.1, lane flops 563.5 to 621.0)
    ECO: clk_core_skew_balance_016034 taken out again
    ECO: clk_core skew after 0 balance buffers: 74.3 ps (top registers 546.7 to 620.2, lane flops 563.5 to 621.0)
    ECO: attempt 1, 5 nets rerouted within 0 um of 2 changed cells

As on ``top_route_15``, ``u_sample_buffer3``'s gated response registers came
last; the round sized their gate and far-sink buffer and took out the one
balance buffer that it tried, because it made the skew worse. No register
stood alone behind a far-sink buffer, so the corrected first rule had
nothing to do, and the top's register tree keeps its arrival from the tree
stage, without the 24 ps of balance delay that cost ``top_route_15`` its
flat hold.

.. image:: img/top_route_18_lanes.png

The picture (``make picture-top``) shows the final top with every lane
drawn from the lane's final DEF: the SRAMs and the top's cells in the band,
the eight lanes in one row above the port strip.

Sign-off: top_signoff_18
------------------------

``signoff run signoff/dsm_top.toml --record -j 7`` (signoff 1.6d, 59 minutes
beside the own checks), after ``signoff run signoff/dsm_lane.toml -j 6`` in
the same build folder (``lane_signoff_19``: the lane of ``lane_route_18``,
``SIGNOFF PASS dsm_lane: 28 passed``, its figures equal to those of
``lane_signoff_18`` in ``runs/signoff.csv``, which its record check
compared)::

    PASS  bench        24 of 24 items passed, 394 s
    PASS  electrical   19 of 19 items passed, 414 s
    PASS  slack        36 of 36 items passed, 422 s
    PASS  coverage     3 of 3 items passed, 642 s
    PASS  power        11 of 11 items passed, 666 s
    PASS  lvs          7 of 7 items passed, 772 s
    PASS  gatesim      24 of 24 items passed, 867 s
    PASS  ir           2 of 2 items passed, 890 s
    PASS  mutants      2 of 2 items passed, 2643 s
    PASS  drc          3 of 3 items passed, 3540 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS dsm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Worst paths (``report.json``)::

    setup/func/SS   +59.5 ps  u_release_buffer0/_4937_/QN to u_release_buffer0/late_count[6]$_SDFFE_PP0P_/D
    hold/func/SS     +9.6 ps  s_axis_tdata[113] to u_stream_ingest/beat_data[113]$_SDFF_PP0_/D
    hold/func/TT     +9.4 ps  u_sample_buffer1/packed_samples[3] to u_sample_buffer1/ram_write_data[6] SI
    hold/func/FF     +7.1 ps  u_release_buffer0/rel_data[0] to u_sample_buffer0/smp_rsp_data[1] SI
    hold/shift/TT    +6.5 ps  u_register_bridge/irq_status[6] to u_control_regs/irq_status[6]
    hold/shift/FF    +3.6 ps  u_register_bridge/irq_status[6] to u_control_regs/irq_status[6]
    drop/VSS       1.2821 %   8.97 mV at u_release_buffer7/u_release_ram/u_macro
    cells            33169    (at most 45000), buffers and ties aside
    coverage       100 % of lines, 99.476 % of branches
    mutants        26 of 30 caught (86.7 %), control 17 of 20 (85 %)

Power with the workload at TT is 228.62 mW. ``--record`` wrote the top's
figures into ``runs/signoff.csv``. The mutants that survive at the top are
4 of the draw (10, 20, 26, 30) and 3 control mutants (90, 96, 102); they
have not been traced in this run.

Own checks
----------

Run in the same build folder after the top's last stage: the four-state
reset simulation, scan shift at both levels, the routed lane's chains,
targets and hold-buffer tables of both levels, the early derate check and,
after sign-off, flat timing::

    FOURSTATE PASS                      (three reset orders)
    dsm_lane: 21465 rules passed, 0 failed
    SCANSHIFT PASS                      (lane, 2 chains, 5,285 shift cycles)
    SCANSHIFT PASS                      (top, 18 chains, 7,909 shift cycles)
    TARGETS PASS                        (lane)
    TARGETS PASS                        (top)
    HOLD_BUFFERS PASS                   (lane and top)
    LANE_EARLY_DERATE PASS              (0.8919 / 0.8975 / 0.9023 at SS / TT / FF)
    FLAT_TIMING FAIL

``scripts/check_targets.tcl`` on the final top, with the lane part of
the same build folder's lane (224 / 247 / 265 ps)::

    clk_core insertion, top registers (ps)   548 / 578 / 621                                   reported
    clk_core at the lane pins (ps)           340 / 346 / 356                                   reported
    clk_core insertion, lane flops (ps)      564 / 593 / 621                mean 595 +- 30     PASS
    clk_core skew, top and lanes (ps)        73                             <= 100             PASS
    clk_cfg insertion (ps)                   437 / 440 / 442                mean 420 +- 21     PASS
    clk_cfg skew (ps)                        5                                                 reported
    clk_cfg_out at its pin (ps)              637                            580 to 680         PASS
    clk_txK insertion, lane flops (ps)       341 / 343 / 346                mean 350 +- 18     PASS
    SRAM clock pins (ps)                     560 / 569 / 578                                   reported
    clk_core at the divider (ps)             79 / 80 / 80                                      reported
    SLVT cells                               0 of 50155, 0.0%               <= 32%             PASS
    channels between lanes (um)              9.936 to 9.936                 <= 10.0            PASS
    TARGETS PASS

The clk_core skew is 73 ps against 100 (118 ps in ``top_route_14``, 84 ps in
``top_route_15``). The top's registers sit 15 ps before the lanes' flops on
the mean (578 against 593 ps).

Hold buffers (``scripts/hold_table.tcl`` on the final databases, which counts
every cell that a hold step inserts, the tree stage's chain-head delay
included, and files a buffer that loads a lane's ``scan_in`` pin as scan):

.. list-table::
   :header-rows: 1

   * - group
     - lane
     - top
   * - clock crossings
     - 0
     - 582, 42.4 um2, 0.65%
   * - macro inputs
     - 0
     - 1,066, 77.7 um2, 1.20%
   * - scan inputs only (under 2%)
     - 29, 2.1 um2, 0.03%
     - 1,435, 104.6 um2, 1.61%
   * - other paths
     - 790, 57.6 um2, 0.84%
     - 3,012, 219.6 um2, 3.39%
   * - total (lane under 8%, top under 10%)
     - 819, 59.7 um2, 0.87%
     - 6,095, 444.3 um2, 6.85% of 6,483.9 um2

Flat timing (``scripts/flat_timing.tcl``, THREADS=2, on the netlists and
parasitics of ``top_signoff_18`` and ``lane_signoff_19``)::

    mode   corner check  slack (ps)  worst path
    func   SS     setup        14.6  u_lane0/u_submod[1]/u_overload/g_state[4].value[7]$_SDFF_PP0_/QN -> u_lane0/u_submod[1]/u_overload/g_state[4].value[16]$_SDFF_PP0_/D
    func   SS     hold          5.7  s_axis_tdata[113] -> u_stream_ingest/beat_data[113]$_SDFF_PP0_/D
    func   TT     hold          7.4  u_lane3/u_bit_writer/bits_data[23]$_DFFE_PP_/QN -> u_release_buffer3/word_data[23]$_SDFF_PP0_/D
    func   FF     hold         -1.2  u_lane3/u_bit_writer/bits_data[23]$_DFFE_PP_/QN -> u_release_buffer3/word_data[23]$_SDFF_PP0_/D
    shift  SS     hold         11.1  u_register_bridge/irq_status[6]$_SDFFE_PP0P_/QN -> u_control_regs/irq_status[6]$_SDFF_PP0_/D
    shift  TT     hold          6.5  u_register_bridge/irq_status[6]$_SDFFE_PP0P_/QN -> u_control_regs/irq_status[6]$_SDFF_PP0_/D
    shift  FF     hold         -1.2  u_lane3/u_bit_writer/bits_data[23]$_DFFE_PP_/QN -> u_release_buffer3/word_data[23]$_SDFF_PP0_/D
    FLAT_TIMING FAIL

Flat timing misses hold at FF by 1.2 ps on one path, from lane 3's held word
``bits_data[23]`` into ``u_release_buffer3/word_data[23]``, in both modes.
The top's sign-off on the lane views reads every hold path at +3.6 ps or
more, and the top's hold rounds repair against those views. The miss is
10.6 ps smaller than that of ``top_route_15``, whose skew round kept a
balance buffer; this run's kept none, and the top SDCs now derate the lane
instances' early cell delays to 0.87. How much of the gain each change
gave was not measured. The path was not probed further, and no repair was
run on it.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``top_route_14``
     - ``top_route_15``
     - ``top_route_18``
   * - top sign-off
     - SIGNOFF PASS
     - SIGNOFF FAIL (fanout)
     - SIGNOFF PASS
   * - clk_core skew, top and lanes
     - 118 ps
     - 84 ps
     - 73 ps
   * - setup at SS (top sign-off)
     - +36.6 ps
     - +40.5 ps
     - +59.5 ps
   * - hold, worst (top sign-off)
     - +6.2 ps
     - +4.3 ps
     - +3.6 ps
   * - flat timing hold, worst
     - +0.6 ps
     - -11.8 ps
     - -1.2 ps
   * - hold buffers, top (scan-only)
     - 6.87% (1.85%)
     - 6.86% (1.91%)
     - 6.85% (1.61%)

What this run leaves
--------------------

- Flat timing misses hold at FF by 1.2 ps (``flat_timing`` in
  ``signoff/pending``).
- The own checks were run as separate make targets in the run's build
  folder, side by side with the top's sign-off, not as one ``make
  own-checks``; flat timing ran once sign-off had written its netlist and
  parasitics.
- The release bars were not run on this run's databases.
- The top's hold rounds each spend about 25 minutes rerouting two nets,
  most of it in the detailed router's passes over the whole top; not traced.
