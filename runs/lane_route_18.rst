lane_route_18: a buffer at each far output port of the lane
===========================================================

.. image:: img/lane_route_18.png
   :width: 160

The lane of ``lane_route_17`` from its hold round in shift on, with the
repair round on the routed wires changed (commit 4bcf7c1): after the drivers
of slew misses are sized on the extracted wires, each output port whose
driving cell stands more than 40 um from the port takes a BUFx6f at the port
(``LANE_PORT_REACH`` and ``LANE_PORT_OUT_BUFFER`` in ``flow/flow.mk``), and
the round reroutes the whole lane at once. The run used ``lane_route_17``'s
build folder, copied into a clone of its own: the stages up to the hold
round in shift were up to date by their stamps, and the repair round, the
hold round in func at FF, the final stage and the views ran again, 8 threads
a stage. The picture is drawn from the final DEF
(``flow/scripts/layout_picture.py``).

Why
---

``lane_signoff_17c`` failed on one pin, the output port ``cfg_rdata[8]`` at
164.8 ps of slew against 160 at SS, after the final hold round's whole
reroute. A probe of that lane's final database (each output port's driver and
its distance to the port, at SS on the final SPEF, outside the flow) found the
16 ``cfg_rdata[15:0]`` ports, on the north edge at x = 30 to 35 um, driven
from 72 to 80 um away (``place33xx`` buffers of the placement's repair and
two INVx4 of ``u_lane_regs``), with slews of 116 to 165 ps; every other
output's driver stood within 24 um of its port. Each whole reroute from a
fresh global route had moved those ports' slews with their wire
(``cfg_rdata[1]`` 195.4 ps after the hold round in shift and 142.4 ps after
the repair round upsized its driver; ``cfg_rdata[8]`` under the limit after
the repair round and 164.8 ps after the hold round). With a buffer at the
port, the port's 10 fF load (``set_load`` in the lane SDC) hangs on a short
wire, and the long wire carries one buffer input (0.8 to 1.2 fF).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis to the hold round in shift
     - up to date
     - those of ``lane_route_17`` (``runs/lane_route_17.rst``)
   * - repair round on the routed wires (changed)
     - 91 min (beside the top's route for its first half)
     - extracted: setup +15.9 ps, hold +2.1 ps in func, 5 slew misses, and the 16 far output ports counted as misses; after repair_design 32 pins within 10% of the limit: 22 sizing steps on 15 drivers (the ``cfg_rdata`` drivers BUFx3 to BUFx4 and up to BUFx6f, two INVx3 to INVx4), a BUFx12f at the clk_tx port, then a BUFx6f at each of the 16 ``cfg_rdata`` ports; 2 hold buffers; whole reroute from a fresh global route, 0 overflow (``Total 1414553 379364 26.82% 0 / 0 / 0``), 0 violations
   * - hold round in func at FF
     - 96 min
     - extracted: hold +2.1 ps at FF (``cfg_wdata[14]``) against the round's 5 ps margin; 25 hold buffers. The reroute of their 50 nets alone stood at 181 violations at 70% of its first pass after 12 min and was stopped by hand, as on ``lane_route_17``; the stage's fallback routed the whole lane again from a fresh global route, 0 overflow, 0 violations
   * - final, GDS, views
     - 8 min
     - the LEF is unchanged; the Liberty of each corner is new (commit 0bdcf9b)

A first start of the repair round put the port buffers in before the sizing
pass, which then read each port with the old extracted wire on the new
buffer's output and could not see the new net's wire at all; it was stopped
by hand in its reroute, and the buffers now come last, after the old driver
is sized for the port on the extracted wire.

Output ports
------------

The same probe on the final database, at SS on ``final.spef``: each
``cfg_rdata[15:0]`` port is driven by its BUFx6f 3.5 to 4.9 um away, at 27.9
to 30.8 ps of slew (116 to 165 ps before). The worst output port is now
``blk_free_slot[1]`` at 134.9 ps (an INVx1 4.2 um from its port), and the
worst pin of the lane 141.9 ps (``u_gearbox`` SE pins).

Worst paths
-----------

From ``lane_signoff_18``: setup at SS in func +14.6 ps, the loop's state
update ``u_submod[1]/u_overload/g_state[4].value[7]`` to
``g_state[4].value[16]``; hold at FF +1.8 ps, the input ``cfg_wdata[2]`` into
``u_lane_regs/access_wdata[2]``, counted from the register that sign-off
takes as nearest the clock's mean arrival; hold at SS +20.9 ps and at TT
+10.4 ps.

Hold buffers
------------

``make hold-lane`` (``scripts/hold_table.tcl`` on the final database and
parasitics)::

    group            buffers  area (um2)  share
    clock crossings        0         0.0  0.00%
    macro inputs           0         0.0  0.00%
    scan inputs           29         2.1  0.03%  (under 2%)
    other paths          790        57.6  0.84%
    total                819        59.7  0.87%  (under 8%)

Targets and early derate
------------------------

``make targets-lane``: clk_core 224 / 247 / 265 ps, skew 41 ps (at most 80);
clk_tx 337 / 339 / 342 ps, skew 5 ps; utilization 61.4%; SLVT 0%;
``TARGETS PASS``. The top's clock skew round takes the lane's clk_core part,
224 to 265 ps, from this run (``TOP_LANE_CLOCK_PART``, 06677fc).

``make lane-early-derate``: smallest ratio of early (derated) to late
(nominal) arrival over the lane's outputs 0.8919 at SS, 0.8975 at TT, 0.9023
at FF, each above the top SDCs' 0.87 (``LANE_EARLY_DERATE PASS``).

Sign-off
--------

``signoff run signoff/dsm_lane.toml --record`` in the lane's clone, on the
views of 0bdcf9b (``lane_signoff_18a``): every check passed but one item of
electrical, which asked for the two pending slew rows of ``lane_signoff_17c``
to be removed, since nothing failed under them any more::

    FAIL  electrical   19 of 21 items passed
            fail pending/slew/func/SS: nothing fails under the pending row dsm_lane:electrical:slew/func/SS: remove the row
            fail pending/slew/shift/SS: nothing fails under the pending row dsm_lane:electrical:slew/shift/SS: remove the row

The rows were removed and the same command run again (``lane_signoff_18``):

``lane_signoff_18``, 13 min::

    PASS  electrical   19 of 19 items passed
    PASS  slack        30 of 30 items passed
    SIGNOFF PASS dsm_lane: 27 passed; not applicable: frozen, macros, antenna, levels, goals, faults, record

Every check passed: lock (compared with the locked limits), rebuilt views,
placement, size, structure, design, grid, crossings, bench 16 of 16,
equivalence, coverage 100% of lines and 99.5% of branches, parasitics,
electrical, slack, corners, LVS (metal and vias traced to the cells' pins;
the kit has no LVS deck), exceptions, constrained endpoints, clocks, SDC,
RTL, gate-level simulation, power 14.33 mW on the lane bench's workload at
TT, DRC 0 (on 36 of 133 windows, as sign-off draws them), routing, mutants
93.3% (control 95%), IR 0.284% (1.99 mV). ``--record`` wrote the lane's 13
figures to ``runs/signoff.csv``, which this commit keeps. The mutant
survivors of this draw are 9 (the synchronized read pointer's bit 1), 13
(``after_last`` compared with 2) and, among the control mutants, 100
(``remaining[24]`` stuck at 1), the same three as in ``lane_signoff_17c``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``lane_signoff_17c`` (``lane_route_17``)
     - ``lane_signoff_18`` (``lane_route_18``)
   * - setup, SS (func / shift)
     - +16.7 / +485.5 ps
     - +14.6 / +485.4 ps
   * - hold, SS / TT / FF (func)
     - +22.0 / +11.0 / +3.7 ps
     - +20.9 / +10.4 / +1.8 ps
   * - worst slew, SS
     - 164.8 ps (``cfg_rdata[8]``)
     - under 160 ps (electrical passes; 141.9 ps by the probe above)
   * - cells (sign-off's count)
     - 43,706
     - 43,706
   * - cell area
     - 6,791.2 um2
     - 6,793.9 um2
   * - utilization
     - 61.4%
     - 61.4%
   * - wire length
     - 218,871 um
     - 218,930 um
   * - clk_core skew in the lane
     - 41 ps
     - 41 ps

What this run leaves
--------------------

- The lane is signed off; its views are committed in 0bdcf9b and its figures
  in ``runs/signoff.csv``.
- Hold at FF is +1.8 ps, on an input whose budget counts from the register
  nearest the clock's mean arrival; a whole reroute after the last hold repair
  moves it by a few ps (from above the round's 5 ps margin to +1.8 ps here).
- The reroute of only the changed cells' nets stalls on this lane (twice on
  ``lane_route_17``, once here); the cause is not traced.
- The top was started on the new views (``top_route_18``).
