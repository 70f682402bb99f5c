lane_route_17: the lane with the saved-state clear in loop cycle 1
=================================================================

.. image:: img/lane_route_17.png
   :width: 160

The lane laid out again on the RTL whose saved state is cleared in loop cycle 1
from the registered hard-limit flags of x[0] (commit 6f9ed5d,
``runs/rtl_changes.rst``), in a clone of its own with an empty build folder,
8 threads a stage. The run started at 6f9ed5d on the evening before; the
session ended while its ECO stage was rerouting, and the stages from the ECO
on ran again from their stamps in the next session. ``lane_signoff_17`` then
failed on the slew of five pins, and a repair round on the routed wires was
added to the lane's flow (1dea470, below); the stages from that round on ran
at that commit.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 3 min
     - 47,815 cells by sign-off's count
   * - floorplan to stitching
     - 16 min
     - 64.800 x 180.360 um; placement density 0.668 (timing-driven); setup -11.7 ps, hold -10.0 ps (estimate, before the tree)
   * - clock tree
     - 7 min
     - chains: 494 and 7 changes of leaf net (stitched order 3,376 and 27); 707 hold buffers (-63.5 ps before, on ``u_bit_writer/bits_data`` SI pins from the held words); setup -12.1 ps (estimate)
   * - route
     - 62 min
     - repair at global route from -122.3 ps (``u_gearbox/word_rest`` SE pins) to -24.1 ps, 126 buffers, 152 resized cells, 45 hold buffers; the incremental global route after repair went through, 0 overflow (``Total 1414747 370957 26.22% 0 / 0 / 0``); 0 violations after detailed routing; setup -6.9 ps at global route (estimate)
   * - ECO
     - 59 min (second start)
     - extracted: setup +16.4 ps, hold -4.6 ps in func, 4 slew misses (room -8.9%); 38 hold buffers, 1 resized cell; whole reroute from a fresh global route, 0 violations
   * - hold round in shift at FF
     - 59 min
     - extracted: hold +3.5 ps in shift at FF against the round's 5 ps margin; 2 hold buffers, whole reroute from a fresh global route, 0 violations
   * - repair round on the routed wires (new)
     - 117 min
     - extracted: setup +15.9 ps, hold +2.1 ps in func, 5 slew misses (room -22.1%); after repair_design 32 pins within 10% of the limit: 14 drivers upsized one size at a time (22 steps, ``cfg_rdata`` drivers BUFx3 to up to BUFx6f), a BUFx12f at the clk_tx port, 2 hold buffers. The reroute of the changed cells' 34 nets alone stood at 213 to 215 spacing violations on M1 and M2 after three iterations and was stopped by hand after 25 min; the stage then routed the whole lane again from a fresh global route, 0 overflow (``Total 1414553 379267 26.81%``), 0 violations
   * - final, GDS, views
     - 9 min
     - the LEF is unchanged; the Liberty of each corner is new (commit 713dd83)
   * - hold round in func at FF (new)
     - 96 min
     - extracted: hold -0.4 ps at FF against the round's 5 ps margin; 20 hold buffers; the reroute of their 40 nets alone stood at 246 violations after its first iteration and was stopped by hand; the stage's fallback routed the whole lane again from a fresh global route, 0 violations
   * - final, GDS, views
     - 9 min
     - the LEF is unchanged; the Liberty of each corner is new (commit 01d54f1)

Slew repair
-----------

The first sign-off of this lane (``lane_signoff_17``, on the database of the
hold round in shift) failed on five pins over the slew limit at SS (160 ps),
among them the output ports ``cfg_rdata[1]`` at 195.4 ps and
``cfg_rdata[13]`` at 181.5 ps, and the input of the clk_tx delay chain's first
cell at 170.4 ps. The ECO had repaired slew with repair_design before its
whole reroute, but on a routed database whose parasitics come from the SPEF
repair_design finds no estimated parasitics for the nets that it would
change (``EST-0027``, wire load models) and judges them without their wire:
in the first version of the repair round (eco.tcl alone, stopped by hand)
repair_design found 13 slew violations and reported 13 nets repaired with
no cell resized or inserted. ``cfg_rdata[1]`` was driven by a BUFx3 through 42.4 ps of wire
(27.9 fF), and the clk_tx port on the south edge reached the delay chain's
first cell 157 um away. The hold round in shift after the ECO judges hold at
FF only, so no stage looked at slew at SS after the last reroute.

The lane's flow now ends with a repair round on the routed wires
(``lane-repair-routed``): the ECO's repair with both corners and the func
SDC, wrapped by ``flow/scripts/slew_drivers.tcl``, which after repair_design
upsizes the driver of each pin within 10% of the limit on the extracted wires
and puts a buffer behind an input port whose net is over. A probe of the
script on the shift round's database (outside the flow) resized the same
drivers and left no pin over 144 ps before routing.

Worst paths
-----------

Setup at SS in func before the repair round (``reports/8_2_repair_routed.before``),
+15.9 ps: the loop's state update, ``u_submod[1]/u_overload/g_state[4].value[7]``
to ``g_state[4].value[16]`` through 17 cells. The saved-state clear of
``lane_route_16`` (-3.9 ps) no longer appears among the worst paths.

Hold buffers
------------

``make hold-lane`` (``scripts/hold_table.tcl`` on the final database and
parasitics)::

    group            buffers  area (um2)  share
    clock crossings        0         0.0  0.00%
    macro inputs           0         0.0  0.00%
    scan inputs           26         1.9  0.03%  (under 2%)
    other paths          768        56.0  0.82%
    total                794        57.9  0.85%  (under 8%)

Most of them come from the tree stage (707, worst -63.5 ps before repair on
``u_bit_writer/bits_data`` from the held words behind their clock gates);
``lane_route_09`` needed one there. Not traced further.

Early derate of the lane instances at the top
---------------------------------------------

``make lane-early-derate`` on the final lane (``scripts/lane_early_derate.tcl``):
the smallest ratio of the early (derated) to the late (nominal) arrival over
the lane's outputs is 0.8919 at SS (``scan_out[0]``), against the top SDCs'
0.87: ``LANE_EARLY_DERATE PASS``. On the database before the repair round it
read 0.8918 at SS, 0.8985 at TT and 0.9027 at FF. The check was seen to fail
on ``lane_route_16``'s lane with a top SDC without the line (``no early
-cell_delay derate on the lane instances``) and with a copy at 0.89 (``early
derate 0.89 on the lane instances is above 0.8843``).

Targets
-------

``make targets-lane`` (``scripts/check_targets.tcl`` on the final lane)::

    clk_core insertion (ps)   225 / 248 / 266   lane part of 595   reported
    clk_core skew (ps)        40                <= 80              PASS
    clk_tx insertion (ps)     335 / 337 / 340   lane part of 350   reported
    clk_tx skew (ps)          5                 <= 80              PASS
    utilization               61.3%             <= 63%             PASS
    SLVT cells                0 of 51774        <= 32%             PASS
    TARGETS PASS

The top's clock skew round takes the lane's clk_core part, 225 to 266 ps, from
this run (``TOP_LANE_CLOCK_PART`` in ``flow/flow.mk``).

Sign-off
--------

``signoff run signoff/dsm_lane.toml --record`` in the lane's clone, on the
database of the hold round in shift (``lane_signoff_17``, 13 min)::

    FAIL  electrical   17 of 19 items passed
            fail slew/func/SS: 5 pins over; worst cfg_rdata[1] 0.1954 ns (at most 0.16), cfg_rdata[13] 0.1815 ns (at most 0.16)
            fail slew/shift/SS: 5 pins over; worst cfg_rdata[1] 0.1954 ns (at most 0.16), cfg_rdata[13] 0.1815 ns (at most 0.16)
    FAIL  slack        30 of 31 items passed
            fail pending/setup/func/SS: nothing fails under the pending row dsm_lane:slack:setup/func/SS: remove the row
    FAIL  record       0 of 1 items passed
            fail pending/wire_length_um: nothing fails under the pending row dsm_lane:record:wire_length_um: remove the row
    SIGNOFF FAIL dsm_lane (not signed off): 25 passed; failed: slack, record, electrical

Setup at SS was +15.9 ps (the saved-state clear no longer misses) and hold
+17.9 / +6.8 / +2.9 ps at SS / TT / FF. Both pending rows were removed.
The figures that ``--record`` wrote were not kept, since the run was not
signed off.

The same command on the lane after the repair round (``lane_signoff_17b``,
14 min)::

    FAIL  slack        28 of 30 items passed
            fail hold/func/FF: -0.000434 ns (at least 0), cfg_wdata[14] to u_lane_regs/access_wdata[14]$_SDFF_PP0_/D; 1 of 10762 endpoints miss, by 0.000434 ns in all
            fail hold/shift/FF: -0.000481 ns (at least 0), cfg_wdata[14] to u_lane_regs/access_wdata[14]$_SDFF_PP0_/D; 1 of 10765 endpoints miss, by 0.000481 ns in all
    SIGNOFF FAIL dsm_lane (not signed off): 26 passed; failed: slack

Every other check passed: electrical (19 of 19), bench 16 of 16, coverage
100% of lines and 99.5% of branches, mutants 93.3% (control 95%), gatesim,
equivalence, DRC 0, LVS, IR 0.283% (1.98 mV), 14.33 mW on the bench's
workload, rebuilt views.

.. list-table::
   :header-rows: 1

   * - figure
     - ``lane_signoff_16`` (``lane_route_16``)
     - ``lane_signoff_17b`` (``lane_route_17``)
   * - setup, SS (func / shift)
     - -3.9 / +501.3 ps
     - +14.1 / +478.4 ps
   * - hold, SS / TT / FF (func)
     - +20.2 / +10.3 / +3.2 ps
     - +15.5 / +6.3 / -0.4 ps
   * - cells (sign-off's count)
     - 43,749
     - 43,706
   * - utilization
     - 61.4%
     - 61.3%
   * - wire length
     - 221,605 um
     - 218,733 um
   * - clk_core skew in the lane
     - 44 ps
     - 40 ps

The path that misses is an input: ``cfg_wdata[14]`` through its port buffer
and an AND2 into ``u_lane_regs/access_wdata[14]``, with its input delay of 0
counted from ``u_submod[0]/u_overload/g_state[0].value[8]``, the register
that sign-off takes as nearest the clock's mean arrival (135.1 ps at FF),
while the capture register is clocked at 157.6 ps. The repair round repaired
hold with the ECO's 3 ps margin before its whole reroute; before the round
the worst hold at FF was +2.9 ps on ``cfg_wdata[9]``. A hold round in func at
FF with a 5 ps margin now closes the lane's flow (``lane-hold-final``,
4d13fec). It was rerouting the nets of its 20 changed cells at this commit.

The same command after the hold round (``lane_signoff_17c``)::

    FAIL  electrical   17 of 19 items passed
            fail slew/func/SS: 1 pins over; worst cfg_rdata[8] 0.1648 ns (at most 0.16)
            fail slew/shift/SS: 1 pins over; worst cfg_rdata[8] 0.1648 ns (at most 0.16)
    FAIL  slack        30 of 32 items passed
            fail pending/hold/func/FF: nothing fails under the pending row dsm_lane:slack:hold/func/FF: remove the row
            fail pending/hold/shift/FF: nothing fails under the pending row dsm_lane:slack:hold/shift/FF: remove the row

Hold is met: +22.0 / +11.0 / +3.7 ps at SS / TT / FF in func (+4.2 ps at FF
in shift), setup at SS +16.7 ps. The two hold rows were removed from
``signoff/pending``. The hold round's whole reroute put the output port
``cfg_rdata[8]`` at 164.8 ps of slew, 4.8 ps over the limit; the repair round
before had left its driver below the 144 ps threshold. Every other check
passed (25): bench 16 of 16, coverage 100% / 99.5%, mutants 93.3% (control
95%), gatesim, equivalence, DRC 0, LVS, IR 0.283% (1.98 mV), 14.34 mW, rebuilt
views. The figures that ``--record`` wrote were not kept.

After the hold round (``make targets-lane``, ``make hold-lane``, ``make
lane-early-derate`` on the final lane): clk_core 225 / 248 / 265 ps, skew 41
ps, clk_tx 337 / 340 / 343 ps, utilization 61.4%; 814 hold buffers (0.87%),
28 of them scan-only (0.03%); smallest early-to-late ratio 0.8920 at SS,
0.8980 at TT, 0.9023 at FF (``LANE_EARLY_DERATE PASS`` at 0.87).

What this run leaves
--------------------

- The lane is not signed off: the slew of ``cfg_rdata[8]`` at SS, 164.8 ps
  against 160 (``signoff/pending``). Every whole reroute from a fresh global
  route moves the output ports' slews by some ps (``cfg_rdata[1]`` at 195.4
  ps after the shift round's, every port within 160 ps after the repair
  round's, ``cfg_rdata[8]`` at 164.8 ps after the hold round's), so the next fix belongs at the ports: a driver at each
  output port sized for its wire to the lane edge, placed before routing.
- The views committed in 01d54f1 are those of ``lane_signoff_17c``.
- The top was started on them at the end of the session (``top_route_17``).
