lane_route_02: the lane routed again, and its first whole sign-off runs
======================================================================

``make lane-final lane-views THREADS=8`` from the clock-tree database of
``lane_route_01`` (commit 5faac9e for the route stage, e7fc513 for the ECO
check and the final stage). Routing repeated ``lane_route_01`` exactly:
12,208 violations after the first pass, 1,838 after the first optimization
pass, 0 at the end. The ECO check then read the SDC as sign-off does:

::

    ECO: worst setup slack 8.1 ps, worst hold slack 1.0 ps
    ECO: nothing to repair

.. image:: img/lane_route_02.png
   :width: 180

Three whole sign-off runs
-------------------------

``lane_signoff_01`` ran ``signoff run signoff/dsm_lane.toml`` on the first
final database. It failed grid, routing, DRC and LVS on three faults of the
flow, not of the design:

- 122,052 supply pins of cells added after the power grid (tree, repair,
  fill) were on no net. ``final.tcl`` now runs ``global_connect`` and stops on
  a loose supply pin.
- 14,176 RVT cells were missing from the GDS, because the stream read only
  the LVT LEF. ``gds.sh`` now reads every LEF of the level, and reads DEF
  wires as joined paths. The missing RVT layouts also caused the front-end
  DRC markers (ACTIVE, LIG, LISD, M1), 16,144 of them in rules that stock
  blocks break too.
- About 16,000 Min_Area and corner-spacing markers, because the ECO stage ran
  ``extract_parasitics`` on the database that it then wrote, which drops the
  router's patches. The ECO check now extracts in a session of its own and
  copies a clean database unchanged.

``lane_signoff_02`` (``--record``) ran on the final database rebuilt with
those fixes. Every check of the groups function, logic, layout and decks
passed, among them bench, gatesim, coverage, mutants, equiv, rtl,
crossings, placement, grid, routing, power, IR, DRC and LVS. What failed:

::

    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: tx_rst_n
    FAIL  slack        25 of 30 items passed
            fail hold/shift/SS: -0.096543 ns (at least 0), u_gearbox/tx_run$_SDFF_PP0_/QN to
                 u_gearbox/u_tx_run_sync/first_stage$_SDFF_PP0_/SI; 8 of 10814 endpoints miss
            fail output_hold/shift/TT: -0.00631 ns, u_gearbox/word_rest[30]$_DFF_P_/QN to scan_out[1]

The functional mode met setup and hold at every corner:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup slack (ps)
     - hold slack (ps)
   * - func, SS
     - +8.1
     - +15.1
   * - func, TT
     - +281.0
     - +7.9
   * - func, FF
     - +331.8
     - +2.1
   * - shift, SS
     - +540.8
     - -96.5
   * - shift, TT
     - +653.5
     - -81.0
   * - shift, FF
     - +714.6
     - -71.9

Other figures of the run: 52,524 placed cells of 6,986.1 um2, utilization
66.9%, wire length 216,340 um, power 13.8 mW on the workload (clock 2.8 mW,
leakage 0.06 mW at the typical corner), static IR drop 0.26% (1.79 mV) fed
over the 32 M6 pin shapes of each net, clock latency 242 ps, clock slew
32.5 ps.

The shift-mode hold misses are the SI pins of the ten synchronizer first
stages, which ``stitch.tcl`` keeps off the chains by joining SI to the
stage's own D. In shift mode D comes from the other clock's register through
another mux branch, and the flow never repairs that hold, because the func
SDC cuts the crossing's hold. A constant on those SI pins is the fix.
``tx_rst_n`` was never given an input buffer, because no slew repair needed
one.

``lane_signoff_03`` ran the same database again once ``signoff/pending`` listed
those three items, and compared its figures with the recorded ones:

::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN dsm_lane (not signed off): 25 passed; open: slack, electrical;
      not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Own checks on this database
---------------------------

::

    figure                                   measured                       target             verdict
    clk_core insertion (ps)                  220 / 242 / 260                lane part of 595   reported
    clk_core skew (ps)                       39                             <= 80              PASS
    clk_tx insertion (ps)                    178 / 180 / 182                mean 350 +- 35     FAIL
    clk_tx skew (ps)                         4                              <= 80              PASS
    utilization                              66.9%                          <= 63%             FAIL
    SLVT cells                               0 of 54446, 0.0%               <= 32%             PASS

Hold-buffer table (``scripts/hold_table.tcl``):

.. list-table::
   :header-rows: 1

   * - group
     - buffers
     - area (um2)
     - share of cell area
     - limit
   * - clock crossings
     - 0
     - 0.0
     - 0.00%
     -
   * - macro inputs
     - 0
     - 0.0
     - 0.00%
     -
   * - scan inputs
     - 2,508
     - 182.8
     - 2.60%
     - under 2%
   * - other paths
     - 944
     - 68.8
     - 0.98%
     -
   * - total
     - 3,452
     - 251.7
     - 3.57%
     - under 8%

The scan shift simulation on the routed netlist passed both chains (5,297
and 81 registers). Flat timing was not run at this stage, because the top's
whole run had not written its netlist and parasitics.

Die outline at 62%
------------------

The routed lane holds 7,042 um2 of cells and taps (66.9% of its 10,526 um2
core). At 62% the core must hold 11,358 um2. Keeping the lane's aspect, on
the placement grid, that is a core of 63.288 x 179.550 um and a lane of
65.448 x 181.710 um (11,893 um2). Eight lanes with seven 9.936 um channels
and the 55.08 um top band give a die of 593.136 x 236.790 um (140,449 um2,
2.505:1), against 574.128 x 230.040 um now.
