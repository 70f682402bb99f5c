top_route_14: one make signoff on the lane views with derated checks
====================================================================

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of main with an empty
build folder, 8 threads a stage. It was started on 730bf5b. During the
layout step, main moved to c4bf4d1, which makes the lane bench the lane's
design bench and changes only ``tb/``, ``designs/dsm_lane.json``,
``signoff/dsm_lane.toml`` and ``doc/``. No flow stage reads these files, so
the clone was brought to c4bf4d1 while the layout step ran, and the sign-off
and own-check steps ran on that commit. The whole run took 3 h 20 min:
layout 8,264 s with both levels side by side, the lane's sign-off 304 s, the
top's 1,434 s and the own checks 2,044 s.

Cause and fix
-------------

Flat timing of ``top_route_13`` missed func hold at FF by 0.6 ps on
``u_sample_buffer2/smp_rsp_data[17]`` into lane 2, a path that the top's
sign-off read at +11.4 ps through the lane's FF view. ``write_timing_model``
leaves ``set_timing_derate`` out: the lane's view written from its SDC with
and without the derates was the same file. The top derates the view's delay
arcs as cells, but the view's setup and hold constraints held the lane's
clock tree (about 190 ps at FF) and its input paths at nominal delay.

``flow/scripts/views.tcl`` now times the worst path from each input to each
clock, for each data edge, with the SDC's derates and without them, and
raises the view's constraint by the change of the check (its required time
less the data path's own delay). The raises are listed beside each view
(``views/dsm_lane/dsm_lane_CORNER.derate.txt``):

.. list-table::
   :header-rows: 1

   * - corner
     - hold raise (ps)
     - setup raise (ps)
   * - SS
     - 16.4 to 20.7
     - 6.1 to 20.2
   * - TT
     - 12.2 to 15.2
     - 4.4 to 14.9
   * - FF
     - 9.8 to 12.0
     - 3.4 to 11.8

On the routed ``top_route_13`` with the new FF view, the path above read
+0.6 ps instead of +11.4 ps (a probe with ``report_checks`` outside the
flow). The lane views were written again from the lane's
database and committed. Every top stage from synthesis on takes them.

Lane
----

The lane's stages do not read the views, and the lane came out as
``lane_route_09``: its views, LEF and derate listings equal the committed
ones (``cmp``), so ``rebuilt`` passed. Stage times: synthesis 211 s,
placement 360 s, tree 210 s, route 1,992 s, ECO 1,882 s, hold round in
shift 1,753 s.

``lane_signoff_12``::

    SIGNOFF PASS dsm_lane: 27 passed; not applicable: frozen, macros, antenna, levels, goals, faults, record

Setup +9.9 ps at SS, hold +14.9 / +9.5 / +2.2 ps at SS / TT / FF in both
modes, utilization 61.1%, 43,519 cells. The lane's power is now that of the
lane bench's workload run, 14.44 mW (13.74 mW with the top bench), and its
IR drop 0.281% on VSS (0.252%).

Top
---

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - check before repair
     - repair
   * - placement
     - 376
     -
     -
   * - clock tree
     - 428
     -
     - 4,612 hold buffers (4,727 in ``top_route_13``)
   * - route
     - 1,798
     - 0 overflow, 0 violations, 355,420 um
     -
   * - ECO (func, SS and FF)
     - 1,651
     - setup +2.2 ps, hold -15.4 ps, 18 slew misses
     - 810 hold buffers, 846 changed cells, whole reroute to 0 violations
   * - clock round (TT)
     - 54
     - hold -7.3 ps, clock-pin slew room 2.9%
     - nothing to repair
   * - repair round (func, SS and FF)
     - 1,303
     - setup +35.9 ps, hold -16.8 ps, 2 slew misses
     - 233 hold buffers, 248 changed cells, 492 nets rerouted
   * - hold round, func at FF
     - 1,268
     - hold -0.6 ps
     - 2 hold buffers, 4 nets rerouted
   * - hold round, shift at SS
     - 52
     - hold +16.2 ps
     - nothing to repair
   * - hold round, shift at FF
     - 1,086
     - hold -6.5 ps
     - 3 hold buffers, 6 nets rerouted

Global route after the tree::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              700254        144376           20.62%             0 /  0 /  0
    M3             1053601        143320           13.60%             0 /  0 /  0
    M4             1099151        109264            9.94%             0 /  0 /  0
    M5             1093347         53048            4.85%             0 /  0 /  0
    M6              857912        153426           17.88%             0 /  0 /  0
    M7              831359          2714            0.33%             0 /  0 /  0
    Total          5635624        606148           10.76%             0 /  0 /  0

.. image:: img/top_route_14_lanes.png

The picture (``make picture-top``) shows the final top with every lane
drawn from the lane's final DEF.

Sign-off: top_signoff_14
------------------------

``signoff run signoff/dsm_top.toml --record`` (signoff 1.6d, 24 minutes),
with ``lane_signoff_12`` in the same build folder::

    PASS  levels       1 of 1 items passed, 0 s
    drop/VSS 1.2814 % (at most 1.5), 8.97 mV at u_release_buffer7/u_release_ram/u_macro (570.392, 196.176)
    drop/VDD 1.2306 % (at most 1.5), 8.61 mV at u_release_buffer7/u_release_ram/u_macro (570.392, 196.56)
    SIGNOFF PASS dsm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Worst paths from ``slack`` (func, setup at SS and hold at FF):

.. list-table::
   :header-rows: 1

   * - check
     - slack (ps)
     - from
     - to
   * - output setup, SS
     - +36.6
     - ``u_lane7/scan_out[0]`` (view)
     - ``scan_out[16]``
   * - setup, SS
     - +51.7
     - ``u_register_bridge/access_index[0]``
     - ``u_register_bridge/bridge_rdata[16]``
   * - hold, FF
     - +6.2
     - ``u_register_bridge/late_read[7]``
     - ``u_sample_buffer4/ram_write_data[17]`` (SI)
   * - hold, SS
     - +8.5
     - ``u_sample_buffer0/packed_samples[11]``
     - ``u_sample_buffer0/ram_write_data[11]`` (SI)
   * - hold, TT
     - +8.7
     - ``u_release_buffer4/held_data[18]``
     - ``u_sample_buffer4/smp_rsp_data[58]`` (SI)

.. list-table::
   :header-rows: 1

   * - figure
     - ``top_route_13``
     - ``top_route_14``
   * - lane views
     - checks at nominal delay
     - checks raised for the derates
   * - top sign-off
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
   * - setup, worst, SS
     - +49.9 ps
     - +36.6 ps (output to ``scan_out[16]``)
   * - hold, least
     - +7.0 ps (FF)
     - +6.2 ps (FF)
   * - flat timing
     - FAIL, func hold -0.6 ps at FF
     - PASS, func hold +0.6 ps at FF inside lane 1
   * - clk_core skew, top and lanes
     - 91 ps
     - 118 ps, not met
   * - hold buffers, top / scan-only
     - 6.65% / 1.83%
     - 6.87% / 1.85%
   * - static IR drop, worst rail
     - 1.281%
     - 1.281%
   * - power, workload at TT
     - 223.8 mW, 13.74 mW a lane
     - 229.4 mW, 14.44 mW a lane
   * - cells by sign-off's count
     - 33,557
     - 33,557
   * - DRC
     - 0 on 284 of 1,416 windows
     - 0 on 284 of 1,416 windows

Own checks
----------

``make own-checks`` as the last step of ``make signoff``::

    FOURSTATE PASS
    dsm_lane: 21505 rules passed, 0 failed
    SCANSHIFT PASS                      (lane, 2 chains)
    SCANSHIFT PASS                      (top, 18 chains, 7,821 shift cycles)
    TARGETS PASS                        (lane)
    TARGETS FAIL                        (top, clk_core skew)
    HOLD_BUFFERS PASS                   (lane and top)
    FLAT_TIMING PASS

``scripts/check_targets.tcl`` on the final top::

    clk_core insertion, top registers (ps)   538 / 579 / 657                                   reported
    clk_core at the lane pins (ps)           350 / 364 / 380                                   reported
    clk_core insertion, lane flops (ps)      573 / 618 / 650                mean 595 +- 30     PASS
    clk_core skew, top and lanes (ps)        118                            <= 100             FAIL
    clk_cfg insertion (ps)                   426 / 428 / 430                mean 420 +- 21     PASS
    clk_cfg_out at its pin (ps)              629                            580 to 680         PASS
    clk_txK insertion, lane flops (ps)       349 / 353 / 355                mean 350 +- 18     PASS
    TARGETS FAIL

The late end is the 64 response registers of ``u_sample_buffer3``, at 650 to
657 ps (610 to 616 ps in ``top_route_13``). Their clock runs through the
far-sink buffer that the tree stage puts beside the clock gate and through
the gate's ICGx1::

     Cap   Slew  Delay   Time   Description
    51.5   95.1   66.6  480.3 ^ clkbuf_leaf_3_core_clock/Y (BUFx8_ASAP7_75t_L)
     6.0   31.4   89.9  570.2 ^ u_sample_buffer3/u_response_gate/clock_split_79505/Y (BUFx4_ASAP7_75t_L)
     5.1   80.9   58.3  628.5 ^ u_sample_buffer3/u_response_gate/u_icg/GCLK (ICGx1_ASAP7_75t_R)
    20.0   30.3   40.2  668.7 ^ clkbuf_0_u_sample_buffer3/response_clock/Y (BUFx12f_ASAP7_75t_L)

(late arrivals with the derate; in ``top_route_13`` the same buffer and gate
drove 2.2 fF and 2.4 fF, and the gate's output slew was 40.3 ps). The lane
pins also spread wider, up to 380 ps against 364 ps. The early end, 538 ps,
is ``u_stream_ingest``'s sample registers. No stage after the tree measures
this skew on the routed top, and the same flow gave 91 ps on
``top_route_13``.

Probes on the routed top, with ``replace_cell`` and this run's SPEF in an
openroad session outside the flow (timing only, no placement or routing
change), give the size of each part:

- ICGx3 for the gate and BUFx12f for the far-sink buffer bring the group
  from 656.5 ps to 613.7 ps (ICGx2 alone to 639.6 ps). The paths out of the
  group into lane 3 have 140 ps of hold slack at SS.
- The lane pins hang in pairs on four trunk leaves. Lanes 0 and 1 (leaf 0)
  are at 378 and 380 ps, lanes 4 and 5 (leaf 2) at 350 ps, against 361 to
  364 and 347 ps in ``top_route_13``. A larger leaf 0, node 0 or repeater 0
  makes lanes 0 and 1 later (up to 389 ps), because the wires dominate.

With the gated group fixed, the skew would still be 112 ps, from lane 1's
flops at 650 ps to ``u_stream_ingest``'s registers at 538 ps, so the west
half of the trunk needs rebalancing too. The miss stands in
``signoff/pending`` (``top_clk_core_skew``). No fix was tried in this run.

Hold buffers (``scripts/hold_table.tcl``):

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
     - 770, 56.1 um2, 0.87%
   * - scan inputs only (under 2%)
     - 28, 2.0 um2, 0.03%
     - 1,643, 119.8 um2, 1.85%
   * - other paths
     - 908, 66.2 um2, 0.97%
     - 3,105, 226.4 um2, 3.49%
   * - total (lane under 8%, top under 10%)
     - 936, 68.2 um2, 1.00% of 6,816.3 um2
     - 6,100, 444.7 um2, 6.87% of 6,477.5 um2

Flat timing (``scripts/flat_timing.tcl``, THREADS=2, on the netlists and
parasitics of ``top_signoff_14`` and ``lane_signoff_12``)::

    mode   corner check  slack (ps)  worst path
    func   SS     setup         9.9  u_lane0/u_submod[4]/u_overload/g_state[6].value[0]$_SDFF_PP0_/QN -> u_lane0/u_submod[4]/u_overload/g_quantizer[2].held$_DFF_P_/D
    func   SS     hold          8.5  u_sample_buffer0/packed_samples[11]$_SDFFE_PP0P_/QN -> u_sample_buffer0/ram_write_data[11]$_SDFF_PP0_/SI
    func   TT     hold          8.7  u_release_buffer4/held_data[18]$_DFFE_PP_/QN -> u_sample_buffer4/smp_rsp_data[58]$_SDFF_PP0_/SI
    func   FF     hold          0.6  u_lane1/u_gearbox/write_data[21]$_DFF_P_/QN -> u_lane1/u_gearbox/g_entry[0].word[21]$_DFF_P_/D
    shift  SS     hold         14.8  u_register_bridge/irq_status[1]$_SDFFE_PP0P_/QN -> u_control_regs/irq_status[1]$_SDFF_PP0_/D
    shift  TT     hold         11.5  u_register_bridge/irq_status[2]$_SDFFE_PP0P_/QN -> u_control_regs/irq_status[2]$_SDFF_PP0_/D
    shift  FF     hold          6.2  u_lane0/u_submod[3]/u_overload/soft_negative[12]$_DFFE_PP_/QN -> u_lane0/u_submod[3]/u_overload/soft_negative[4]$_DFFE_PP_/SI
    FLAT_TIMING PASS

The least func hold at FF is now a path inside lane 1, which the lane's own
sign-off reads at +2.2 ps. No path from the top into a lane is near it.

Release bars
------------

``signoff run --release`` on the same databases, each with a folder of its
own. ``lane_release_02``::

    PASS  mutants      2 of 2 items passed
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS dsm_lane: 28 passed; not applicable: frozen, macros, antenna, levels, goals, faults

With the lane bench as its design bench, the lane meets the mutant bars
alone (27 of 30, 19 of 20 in control logic), where ``lane_release_01``
counted only the top bench (24 of 30). ``top_release_02``::

    PASS  levels       1 of 1 items passed, 0 s
            dsm_lane: .../signoff-release/dsm_lane/report.json says PASS
    PASS  record       36 of 36 items passed, 0 s
    SIGNOFF PASS dsm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both levels pass ``signoff run --release``. The clk_core skew miss above is
an own check, which the release bars do not cover.

Hand-off set
------------

``make handoff`` on the same databases::

    dsm_lane: TARGETS PASS
    dsm_lane: HOLD_BUFFERS PASS
    dsm_lane: HANDOFF PASS dsm_lane
    dsm_top: TARGETS FAIL
    dsm_top: HOLD_BUFFERS PASS
    dsm_top: HANDOFF PASS dsm_top

The top's views were written with the derate raises too (``views.tcl``
timed 232 port checks on clk_cfg, which has no arc in the view, and listed
them as such). ``clk_cfg_out`` has a clock-to-output arc from ``clk_core``
of 630 / 457 / 358 ps at SS / TT / FF at the smallest load.
