top_route_15: the clock skew round, one make signoff resumed after a router stop
=================================================================================

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of main (fd57561) with
an empty build folder, 8 threads a stage. The layout step stopped after
6,339 s in the new clock skew round (below): its reroute of the nets that it
had changed stopped on DRT-1231. The round got a fallback (9ab0614), the
clone was brought to that commit, and ``make signoff`` was started again in
the same build folder; every stage before the round was taken from its stamp,
and the second layout step took 5,788 s. The stamps of the first step's
stages are the only record of their times (the first step's log was
overwritten), so the stage table gives the times of the second.

Cause and fix
-------------

``top_route_14`` missed the requirement's clk_core skew of 100 ps over the
top's registers and the lanes' flops: ``scripts/check_targets.tcl`` read
118 ps on its final top. Probes on its routed database (before the repair
round, with the extracted parasitics, outside the flow) found three causes:

- The tree stage balances the mean arrival of the top's registers against
  that of the lanes' flops on estimated wires (``flow/scripts/clock_top.tcl``,
  clock wires estimated on M7). The routed trunk to the lane pins came out
  slower than its estimate: the nets of its west half ran on M2 for up to
  71 um (``clk_core_trunk_leaf0_out``: 70.6 um of M2, 2,459 ohm, against
  74.7 um of M6 and 1,072 ohm for ``leaf2``), and lanes 0 and 1 reached
  their pins 30 ps after lanes 4 and 5. The top's registers sat 39 ps
  earlier than the lanes' flops on the mean (578 against 616 ps).
- Four registers hung alone behind the far-sink buffers that the tree stage
  puts beside a sink over 80 um from its leaf; one of them,
  ``u_sample_buffer0/ram_write``, came last among the ungated registers at
  643 ps.
- The ICGx1 of ``u_sample_buffer3``'s response registers and the BUFx4 far-sink
  buffer before it drove long wires (5.1 and 6.0 fF), and its 64 registers
  landed at 650 to 657 ps.

The flow gives the global router M4 to M7 for clock nets, yet the trunk's
root net and the repeater, node and leaf nets of its west half took M2 for
tens of microns where those of the east half ran on M6; why was not traced,
and forcing the trunk's layers was not tried.

The fix is a clock skew round on the routed top, ``top-clock-skew``
(``flow/scripts/clock_skew.tcl``, sourced by ``flow/scripts/eco.tcl``),
between the clock-pin slew round and the repair round on the routed wires.
It loads the slow corner with the extracted parasitics and measures the skew
as ``scripts/check_targets.tcl`` does (the two now share
``scripts/clock_arrival.tcl``), with the lane's own part over its flops,
223 to 270 ps, from ``lane_signoff_12``. Above 90 ps it repairs, in order:

1. a register alone behind a far-sink buffer moves to the nearest leaf
   buffer of the same tree, and the far-sink buffer goes;
2. a clock gate whose registers land after the latest register outside every
   gate takes the next larger gate, and its far-sink buffer the next larger
   buffer, until the registers are no later, no larger cell is left, or a
   step makes them later (that step is undone);
3. BUFx4 delay goes in before the top's register tree (``clk_core_tree``),
   one at a time, while the skew falls by 1 ps or more; the last one comes
   out again if it did not.

It then reroutes the nets that it changed. On the routed database of
``top_route_14`` the round read 118.6 ps and ended at 87.1 ps (four
registers moved, ``u_sample_buffer3``'s gate to ICGx3 with a BUFx12f far-sink
buffer, ``u_sample_buffer0``'s to ICGx2 with a BUFx8, one balance buffer;
ICGx4 with a BUFx16f left ``u_sample_buffer3``'s registers at 617.1 ps against
613.0 ps and was undone), and the extraction after its reroute read 86.4 ps.

The round's reroute of the nets that it changed stopped in this run on
DRT-1231 at ``u_release_buffer2/ram_write_data[55]`` SE, 15 um from the nearest
clock gate and touched by none of the round's changes, as the clock-pin slew
round once did with a radius of 0. The stage now runs a second session when
that reroute stops: it makes the same changes again and reroutes the whole
top from a fresh global route, as the clock-pin slew round does, and the
repair round after it takes up what that reroute leaves (9ab0614). In this
run the first session stopped and the second routed clean.

Trial on top_route_14's database
--------------------------------

Before this run, the round was run in a scratch clone on the routed database
of ``top_route_14`` (its clock-pin slew round's output), with the scripts of
fd57561, and the top's later stages were made from it with ``make
top-final`` (outside ``make signoff``, niced beside this run). Its reroute of
18 changed nets routed clean. ``scripts/check_targets.tcl`` on that final top,
with the lane part of ``lane_signoff_12``::

    clk_core insertion, top registers (ps)   563 / 603 / 637                                   reported
    clk_core at the lane pins (ps)           349 / 363 / 380                                   reported
    clk_core insertion, lane flops (ps)      572 / 617 / 650                mean 595 +- 30     PASS
    clk_core skew, top and lanes (ps)        87                             <= 100             PASS
    TARGETS PASS

No sign-off was run on that trial.

The round in this run
---------------------

``build/dsm_top/logs/8_0_clock_skew.log`` (the routed top of this run
differs from that of ``top_route_14`` from its route stage on: the global
router's demand differs by a few tens of tracks a layer, and the clock-pin
slew round's check read setup +213.4 ps at TT against +225.1 ps)::

    ECO: clk_core skew as routed: 116.4 ps (top registers 540.5 to 656.8, lane flops 572.3 to 638.4)
    ECO: u_sample_buffer7/word_index\[3\]$_SDFFE_PP0P_/CLK from far-sink buffer on clknet_leaf_162_core_clock_regs to leaf clkbuf_leaf_164_core_clock_regs, 8.2 um away
    (three more registers moved)
    ECO: latest register outside the clock gates 620.3 ps
    ECO: clock gate u_sample_buffer0/u_response_gate/u_icg registers at 624.3 ps: ICGx1_ASAP7_75t_R -> ICGx2_ASAP7_75t_R
    ECO: clock gate u_sample_buffer3/u_response_gate/u_icg registers at 657.0 ps: ICGx1_ASAP7_75t_R -> ICGx2_ASAP7_75t_R
    ECO: clock gate u_sample_buffer3/u_response_gate/u_icg registers at 631.9 ps: ICGx2_ASAP7_75t_R -> ICGx3_ASAP7_75t_R
    ECO: clk_core skew after 4 gates and buffers sized: 98.0 ps (top registers 540.5 to 620.3, lane flops 572.3 to 638.4)
    ECO: clk_core skew with clk_core_skew_balance_015530: 79.8 ps (top registers 564.1 to 644.0, lane flops 572.3 to 638.4)
    ECO: clk_core skew with clk_core_skew_balance_115531: 95.6 ps (top registers 588.1 to 667.9, lane flops 572.3 to 638.4)
    ECO: clk_core_skew_balance_115531 taken out again
    ECO: attempt 1, 18 nets rerouted within 0 um of 5 changed cells
    [ERROR DRT-1231] Pin u_release_buffer2/ram_write_data\[55\]$_SDFFE_PP0P_/SE does not have access point
    (second session, same changes)
    ECO: attempt 1, all 46785 routed nets rerouted from a fresh global route (5 changed cells)

On the round's output with the repair round's extraction (a probe outside the
flow) the skew read 80.7 ps, with the lane pins at 337 to 366 ps after the
whole reroute.

The four registers that the round moved each went to the nearest leaf of
the register tree, and each of those leaves already drove 20 pins. Sign-off
fails the top's electrical check on them (below): the SDC's
``set_max_fanout`` is 20. The rule now takes the nearest leaf within 80 um
that drives fewer pins than that, leaves the register where it is when there
is none, and the round stops if it leaves more pins over their fanout limit
than it found. That change was made after this run and is not in its
databases.

Lane
----

The lane's databases are bit for bit those of ``top_route_14``
(``sha256sum`` of every stage's database), and ``lane_signoff_15``::

    SIGNOFF PASS dsm_lane: 27 passed; not applicable: frozen, macros, antenna, levels, goals, faults, record

with the figures of ``lane_signoff_12`` (setup +9.9 ps, hold +2.2 ps at FF,
14.44 mW).

Top
---

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - check before repair
     - repair
   * - clock tree
     - (first step)
     -
     - 4,612 hold buffers
   * - route
     - (first step)
     - 0 overflow, 355,464 um
     -
   * - ECO (func, SS and FF)
     - (first step)
     - setup +10.2 ps, hold -13.7 ps, 18 slew misses
     - 753 hold buffers, 787 changed cells, whole reroute
   * - clock-pin slew round (TT)
     - (first step)
     - setup +213.4 ps, hold -11.6 ps, clock-pin slew room 4.0%
     - nothing to repair
   * - clock skew round (SS)
     - 2,135
     - skew 116.4 ps; setup +32.2 ps, hold -18.9 ps
     - 4 registers moved, 3 gates and buffers sized, 1 balance buffer; whole reroute after DRT-1231, 0 violations
   * - repair round (func, SS and FF)
     - 1,236
     - setup +24.8 ps, hold -23.5 ps, 1 slew miss
     - 282 hold buffers, 294 changed cells, 578 nets rerouted
   * - hold round, func at FF
     - 1,121
     - hold -5.4 ps
     - 3 hold buffers, 6 nets rerouted
   * - hold round, shift at SS
     - 57
     - hold +26.8 ps
     - nothing to repair
   * - hold round, shift at FF
     - 1,188
     - hold -14.1 ps
     - 2 hold buffers, 4 nets rerouted

Global route after the tree::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              700254        144335           20.61%             0 /  0 /  0
    M3             1053601        143309           13.60%             0 /  0 /  0
    M4             1099151        109323            9.95%             0 /  0 /  0
    M5             1093347         53054            4.85%             0 /  0 /  0
    M6              857912        153416           17.88%             0 /  0 /  0
    M7              831359          2714            0.33%             0 /  0 /  0

.. image:: img/top_route_15_lanes.png

The picture (``make picture-top``) shows the final top with every lane
drawn from the lane's final DEF.

Sign-off: top_signoff_15
------------------------

``signoff run signoff/dsm_top.toml --record`` (signoff 1.6d, 17 minutes),
with ``lane_signoff_15`` in the same build folder::

    FAIL  electrical   13 of 19 items passed, 100 s
            fail fanout/func/SS: 4 pins over; worst clkbuf_leaf_155_core_clock_regs/Y 21 (at most 20), clkbuf_leaf_164_core_clock_regs/Y 21 (at most 20)
            (the same in func TT and FF and in shift at SS, TT and FF)
    PASS  slack        36 of 36 items passed, 102 s
    PASS  ir           2 of 2 items passed, 438 s
    PASS  drc          3 of 3 items passed, 1233 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL dsm_top (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed: setup +40.5 ps at SS
(``u_register_bridge/access_index[0]`` to ``bridge_rdata[16]``), output setup
+73.7 ps (``u_lane6/scan_out[0]`` to ``scan_out[14]``), hold +4.3 / +6.8 /
+5.6 ps at SS / TT / FF in both modes (``u_sample_buffer0/packed_samples[40]``
to ``ram_write_data[56]`` SI at SS, ``u_sample_buffer5/ram_enable`` to its SRAM's
``ce_in`` at FF), IR drop 1.2813% on VSS and 1.2304% on VDD at
``u_release_buffer7``'s SRAM, 229.37 mW. The top is not signed off.
``--record`` wrote this failed run's figures into the clone's
``runs/signoff.csv``; they were not taken into main, whose file stays that of
``top_route_14``.

Own checks
----------

``make own-checks`` as the last step of ``make signoff``::

    FOURSTATE PASS
    dsm_lane: 21505 rules passed, 0 failed
    SCANSHIFT PASS                      (lane, 2 chains)
    SCANSHIFT PASS                      (top, 18 chains, 7,821 shift cycles)
    TARGETS PASS                        (lane)
    TARGETS PASS                        (top)
    HOLD_BUFFERS PASS                   (lane and top)
    FLAT_TIMING FAIL

``scripts/check_targets.tcl`` on the final top::

    clk_core insertion, top registers (ps)   565 / 604 / 643                                   reported
    clk_core at the lane pins (ps)           337 / 351 / 366                                   reported
    clk_core insertion, lane flops (ps)      560 / 605 / 636                mean 595 +- 30     PASS
    clk_core skew, top and lanes (ps)        84                             <= 100             PASS
    clk_cfg insertion (ps)                   426 / 428 / 431                mean 420 +- 21     PASS
    clk_cfg_out at its pin (ps)              632                            580 to 680         PASS
    clk_txK insertion, lane flops (ps)       349 / 353 / 355                mean 350 +- 18     PASS
    SRAM clock pins (ps)                     578 / 590 / 607                                   reported
    TARGETS PASS

The skew meets the requirement with 16 ps to spare. The top's registers
now sit within 1 ps of the lanes' flops on the mean (604 against 605 ps),
where ``top_route_14`` had them 40 ps earlier; the balance buffer added about
24 ps, and the whole reroute after the round moved the lane pins from 349 to
368 ps (the round's own figures) to 337 to 366 ps.

Hold buffers (``scripts/hold_table.tcl``):

.. list-table::
   :header-rows: 1

   * - group
     - lane
     - top
   * - clock crossings
     - 0
     - 628, 45.8 um2, 0.71%
   * - macro inputs
     - 0
     - 767, 55.9 um2, 0.86%
   * - scan inputs only (under 2%)
     - 28, 2.0 um2, 0.03%
     - 1,693, 123.4 um2, 1.91%
   * - other paths
     - 908, 66.2 um2, 0.97%
     - 3,004, 219.0 um2, 3.38%
   * - total (lane under 8%, top under 10%)
     - 936, 68.2 um2, 1.00% of 6,816.3 um2
     - 6,092, 444.1 um2, 6.86% of 6,476.3 um2

The top's scan-only share, 1.91%, is 0.09 points from its limit
(1.85% in ``top_route_14``).

Flat timing (``scripts/flat_timing.tcl``, THREADS=2, on the netlists and
parasitics of ``top_signoff_15`` and ``lane_signoff_15``)::

    mode   corner check  slack (ps)  worst path
    func   SS     setup         9.9  u_lane4/u_submod[4]/u_overload/g_state[6].value[0]$_SDFF_PP0_/QN -> u_lane4/u_submod[4]/u_overload/g_quantizer[2].held$_DFF_P_/D
    func   SS     hold         -3.1  s_axis_tdata[46] -> u_stream_ingest/beat_data[46]$_SDFF_PP0_/D
    func   TT     hold         -6.0  u_lane4/u_block_scheduler/blk_free_slot[2]$_SDFF_PP0_/QN -> u_sample_buffer4/free_slot[2]$_SDFF_PP0_/D
    func   FF     hold        -11.8  u_lane4/u_block_scheduler/smp_req_tag[2]$_SDFFE_PP0P_/QN -> u_sample_buffer4/request_tag[2]$_SDFF_PP0_/D
    shift  SS     hold          1.0  u_lane4/u_block_scheduler/blk_free_slot[2]$_SDFF_PP0_/QN -> u_sample_buffer4/free_slot[2]$_SDFF_PP0_/D
    shift  TT     hold         -6.0  u_lane4/u_block_scheduler/blk_free_slot[2]$_SDFF_PP0_/QN -> u_sample_buffer4/free_slot[2]$_SDFF_PP0_/D
    shift  FF     hold        -11.8  u_lane4/u_block_scheduler/smp_req_tag[2]$_SDFFE_PP0P_/QN -> u_sample_buffer4/request_tag[2]$_SDFF_PP0_/D
    FLAT_TIMING FAIL

Flat timing fails hold on paths from lane 4 into ``u_sample_buffer4``, by up
to 11.8 ps at FF, and on one AXI4-Stream input at SS by 3.1 ps, where the
top's sign-off on the lane views read every hold path at +4.3 ps or more.
The balance buffer put the top's register tree about 24 ps later, which
takes that much hold slack from every path out of a lane into the top and
from every input into the top's registers. The hold rounds repair against
the lane views, and the paths out of the lanes read better through the
views than flat; ``top_route_14``, with the top's registers 40 ps earlier
than the lanes' flops, had no such path near its limit.

A probe after the run (``report_checks`` on the final top with its SPEF and
the lane's SS view, outside the flow) reads the path from lane 4's
``blk_free_slot[2]`` into ``u_sample_buffer4/free_slot[2]`` at +49.6 ps in func
at SS, where flat timing reads +1.0 ps in shift at SS and -6.0 ps at TT in
both modes. At TT the lane's view gives one arc from ``clk_core`` to
``blk_free_slot[2]``, 269.4 ps falling at its smallest load, for the early
and the late search alike, while flat timing's early search takes 245.9 ps
from the trunk leaf's output to the same output (the wire to the lane pin,
the lane's tree, the flop and an inverter, derated). The view fix of 730bf5b raised the lane's input checks
for the SDC's derates; its clock-to-output arcs, left nominal, read the
lane's outputs late in the hold search. That is where the next fix belongs
(a lower early arc, or an early derate on the lane instances in the top's
SDC), not in more hold margin.

What this run leaves
--------------------

- The top is not signed off: the fanout of four clock leaves, which the
  round's first rule caused.
- Flat timing fails hold out of the lanes into the top (-11.8 ps at FF), a
  cost of the balance buffer that the top's hold rounds do not see through
  the lane views, whose clock-to-output arcs serve the early search with
  late-leaning delays (above). The corrected round still adds that buffer,
  so the lane views' early arcs need fixing before the skew fix can close. The corrected rule (2f8e475, f89e448) and the
  round's new place right after the ECO, ahead of the clock-pin slew round,
  have not run through a whole top yet.
- A register that the corrected rule moves can get a long new branch (on
  this run's ECO output it would move ``u_sample_buffer0/ram_write`` 59.8 um,
  to the nearest leaf with room); the clock-pin slew round after it now
  judges that pin, which it did not in this run's order.
- The top's routed database differs between ``top_route_14`` and this run
  from the route stage on, from the same tree-stage log and the same
  placement: the global router's demand differs by a few tens of tracks a
  layer. The cause was not traced.
- No ``signoff run --release`` and no ``make handoff`` were run on these
  databases, since the top failed sign-off.
