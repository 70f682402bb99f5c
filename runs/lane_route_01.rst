lane_route_01: first clock tree and routing of the lane
======================================================

The first run of the stages after placement on the lane, from
``make lane-final`` at commit 0b05e5a: chain stitching, clock tree with
repair, global route with repair, detailed route, and the first attempt at
the ECO stage. Its routed database was lost before the final stage (see the
last section), so this record keeps the figures that the stage reports
wrote, and ``lane_route_02`` repeats the run.

Placement with ``scan_en`` free
-------------------------------

The flow now leaves ``scan_en`` free, so placement buffered its 5,428 loads.
Slew violations at placement fell from about 5,400 to 0. The price was a
worse placement slack, because the enable took a 450 ps input budget like the
other clk_core inputs:

.. list-table::
   :header-rows: 1

   * - figure
     - lane_place_04
     - lane_route_01, placement
   * - setup WNS clk_core (ps)
     - -2.6
     - -9.2
   * - setup TNS clk_core (ps)
     - -8.6
     - -42.4
   * - slew violations
     - about 5,400
     - 0
   * - utilization
     - 61.6%
     - 62.3%

Chains
------

``stitch.tcl`` made one chain per clock root: 5,297 registers on clk_core
(``scan_in[0]``) and 81 on the clk_tx mux (``scan_in[1]``), with the ten
synchronizer first stages left off. The floorplan check traced both chains
back from ``scan_out`` to ``scan_in``, and the scan shift simulation passed
on the stitched netlist (871 s for the lane).

Clock tree
----------

The stock tree builder, with BUFx12f at the root, BUFx4, BUFx8 and BUFx12f
below it, sink clusters of 20 within 30 um and clock wires estimated on M5.
From the stage report:

::

    setup_wns clk_core -27.4     setup_violations clk_core 3
    hold_wns clk_core 5.8        hold_wns clk_tx 9.3
    cells 54231    cell_area_um2 7021.9    utilization 0.6671
    [INFO RSZ-0032] Inserted 2625 hold buffers.

The three setup misses were all from ``scan_en``, which exists only in the
flow. Every functional path met. ``scripts/check_targets.tcl`` on a copy of
this database gave a clk_core lane insertion of 246 / 266 / 280 ps (min, mean,
max) with 34 ps of skew, and clk_tx 225 ps with 6 ps of skew, against the
350 ps target. ``scripts/hold_table.tcl`` counted 3,444 hold buffers of
251.1 um2 (3.58% of the cell area), of which 2,504 were on scan-only paths
(2.60%, above the 2% target).

Routing
-------

Global route had no overflow. M2 and M3 carried most of the wiring:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              177333         96033           54.15%             0 /  0 /  0
    M3              316969        178118           56.19%             0 /  0 /  0
    M4              322291         36259           11.25%             0 /  0 /  0
    M5              313028         54397           17.38%             0 /  0 /  0
    M6              202406           454            0.22%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 295000 um

Repair at global route added 205 buffers and 8 hold buffers. The 446 setup
violators at global route were again the ``scan_en`` paths. Detailed routing
started from 12,208 violations, reached 1,838 after the first optimization
pass and 0 after the later ones, in 58 minutes on 8 threads (the whole stage
took 4,318 s). ``check_antennas`` found no violation. The routed wire length
was 218,047 um with 529,462 vias.

Extraction and ECO
------------------

The ECO stage extracted the routed lane with the kit's rules and reported,
with ``scan_en`` still free:

::

    setup_wns clk_core -2.1     setup_violations clk_core 5
    hold_wns clk_core 1.0       hold_wns clk_tx 8.3

All five setup misses were ``scan_en`` paths. The repair resized one cell,
and the reroute of the touched nets then stopped with
``checkConnectivity break, net blk_latency[1]``.

What changed after this run
---------------------------

- The ECO stage now reads the SDC as sign-off does, with ``scan_en`` held,
  and passes a database with no setup or hold miss unchanged. When it does
  repair, the existing cells are locked so that only new and resized cells
  move.
- The top takes a 0 ps budget on ``scan_en`` in the flow. The lane keeps 450
  ps, so that its database stays the one built here.
- The routed database was deleted by the stage script when ``make`` was run
  again with another thread count: the thread count is part of each stage's
  digest, so the route stage restarted and removed its old output. Flow
  stages are now always started with ``THREADS=8`` for the lane.
