Runs
====

One row for each run that decided something. ``lane_place_03`` is recorded with
``lane_place_04``. Slack is at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and the SDC's uncertainty, in ps, with ideal
clocks until a clock tree exists. Hold before the tree is shown but not
judged. From routing on, slack is the worst over both modes at SS for setup
and over SS, TT and FF for hold, as sign-off reports it, and the DRC count is
that of sign-off's deck and router check. Synthesis runs are recorded in
``synthesis.rst``.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS clk_core
     - TNS clk_core
     - hold WNS
     - overflow
     - DRC count
     - die area (um2)
   * - ``lane_place_01``
     - dsm_lane
     - placement, reports only
     - -139.1
     - -12,593
     - -10.1
     - not routed
     - not run
     - 68.688 x 192.780 = 13,242
   * - ``lane_place_02``
     - dsm_lane
     - placement
     - -86.8
     - -1,348
     - -10.0
     - not routed
     - not run
     - 69.120 x 194.400 = 13,437
   * - ``lane_place_03``
     - dsm_lane
     - placement
     - -14.0
     - -89.4
     - -10.0
     - not routed
     - not run
     - 63.936 x 177.660 = 11,359
   * - ``lane_place_04``
     - dsm_lane
     - placement
     - -2.6
     - -8.6
     - -10.1
     - not routed
     - not run
     - 63.072 x 174.960 = 11,035
   * - ``top_place_01``
     - dsm_top
     - placement
     - -29.2
     - -1,364
     - 14.9
     - not routed
     - not run
     - 622.512 x 249.480 = 155,304
   * - ``top_place_02``
     - dsm_top
     - placement
     - -2.1
     - -5.3
     - 15.0
     - not routed
     - not run
     - 574.128 x 230.040 = 132,072
   * - ``top_place_03``
     - dsm_top
     - placement, rebuilt from commit 46c2538
     - -2.3
     - -12.1
     - 14.7
     - not routed
     - not run
     - 574.128 x 230.040 = 132,072
   * - ``lane_route_01``
     - dsm_lane
     - detailed route and extraction (database lost, see record)
     - +8.1 func at sign-off view; -2.1 flow-only
     - 0.0
     - +1.0
     - 0
     - 0 router markers
     - 63.072 x 174.960 = 11,035
   * - ``lane_route_02`` / ``lane_signoff_01``
     - dsm_lane
     - GDS, whole sign-off run (grid, routing, DRC, LVS failed on flow faults)
     - +8.1
     - 0.0
     - -96.5 shift, +2.1 func FF
     - 0
     - about 16,000 routing markers, 16,144 front-end DRC markers
     - 63.072 x 174.960 = 11,035
   * - ``lane_signoff_02``
     - dsm_lane
     - GDS, whole sign-off run, recorded in ``signoff.csv``
     - +8.1
     - 0.0
     - -96.5 shift, +2.1 func FF
     - 0
     - 0 (DRC, LVS and routing pass)
     - 63.072 x 174.960 = 11,035
   * - ``lane_signoff_03``
     - dsm_lane
     - GDS, whole sign-off run: SIGNOFF OPEN (slack and electrical on the pending list)
     - +8.1
     - 0.0
     - -96.5 shift, +2.1 func FF
     - 0
     - 0 (DRC, LVS and routing pass)
     - 63.072 x 174.960 = 11,035
   * - ``top_route_01``
     - dsm_top
     - detailed route on the lane's clock-tree views
     - -206.1 (-152.1 clk_cfg), global route, flow view
     - -715.2
     - -114.9 clk_cfg, global route
     - 0
     - 1 router marker
     - 574.128 x 230.040 = 132,072
   * - ``top_signoff_01``
     - dsm_top
     - GDS of the routed database before the ECO, whole sign-off run (SIGNOFF FAIL)
     - -191.3
     - -415.2 (6 endpoints)
     - -621.7 shift SS, -38.4 func FF
     - 0
     - 4 shorts, 1 spacing marker (router check)
     - 574.128 x 230.040 = 132,072
   * - ``lane_route_03`` / ``lane_signoff_04``
     - dsm_lane
     - rebuilt from the placed lane to GDS, whole sign-off run: SIGNOFF FAIL on one port slew (160.2 ps against 160) and stale pending rows
     - +9.0
     - 0.0
     - +2.6 func FF, +3.7 shift FF
     - 0
     - 0 (DRC, LVS and routing pass)
     - 63.072 x 174.960 = 11,035
   * - ``top_cts_02``
     - dsm_top
     - clock tree with the designed trunks, on a new floorplan (lanes 1.08 um above the south edge)
     - +5.1, flow view
     - 0.0
     - -87.0 clk_core, -105.5 clk_cfg, flow view with both corners loaded
     - not routed
     - not run
     - 574.128 x 231.120 = 132,692
   * - ``top_route_02`` / ``top_signoff_02``
     - dsm_top
     - detailed route of ``top_cts_02``, GDS of the routed database before the ECO, whole sign-off run: SIGNOFF FAIL on stale pending rows only, then open on slack, electrical, IR and record
     - -7.4 func; -208.2 at the shift output ``scan_out[17]``
     - -11.4 (3 endpoints)
     - -91.4 shift SS, -34.4 func FF
     - 0
     - 0 (DRC, LVS and routing pass)
     - 574.128 x 231.120 = 132,692
   * - ``lane_route_04`` / ``lane_signoff_05``, ``lane_signoff_06``
     - dsm_lane
     - rebuilt from the stitched lane to GDS, two whole sign-off runs: SIGNOFF PASS (``lane_signoff_06``)
     - +10.6
     - 0.0
     - +4.1 func and shift FF
     - 0
     - 0 (DRC, LVS and routing pass)
     - 63.072 x 174.960 = 11,035
   * - ``lane_route_05`` / ``lane_signoff_07``
     - dsm_lane
     - rebuilt from synthesis in an empty build folder to GDS, whole sign-off run with ``--record``: SIGNOFF PASS
     - +10.6
     - 0.0
     - +4.1 func and shift FF
     - 0
     - 0 (DRC, LVS and routing pass)
     - 63.072 x 174.960 = 11,035
   * - ``top_cts_03``
     - dsm_top
     - trial on the lane's clock-tree views, through route and ECO, not signed off
     - -30.2, ECO check with both corners loaded
     - 0.0
     - -75.8 clk_cfg, ECO check with both corners loaded
     - 0
     - 0 router markers after route and after the ECO
     - 574.128 x 231.120 = 132,692
   * - ``top_route_03`` / ``top_signoff_03``
     - dsm_top
     - rebuilt from synthesis through the ECO to GDS, whole sign-off run with ``--record``: SIGNOFF FAIL (a scan port repeater fault; see record)
     - -3.4 func; -340.9 at ``scan_out[17]`` in shift, through the fault
     - -3.4 (1 endpoint, func)
     - -78.2 shift SS (1 endpoint); func met
     - 0
     - 0 (DRC, LVS and routing pass)
     - 574.128 x 231.120 = 132,692
   * - ``top_route_04`` / ``top_signoff_04``
     - dsm_top
     - rebuilt from the clock tree stage with the port fix through the ECO to GDS, whole sign-off run with ``--record``: SIGNOFF FAIL on stale pending rows only, then open on slack and electrical
     - +4.3 func; -360.6 at ``scan_out[17]`` in shift
     - 0.0 func
     - +1.3 func FF; -78.8 shift SS (1 endpoint)
     - 0
     - 0 (DRC, LVS and routing pass)
     - 574.128 x 231.120 = 132,692
   * - ``top_route_05`` / ``top_signoff_05``
     - dsm_top
     - rebuilt from the clock tree stage (afc84bd) through the ECO to GDS, whole sign-off run with ``--record``: SIGNOFF OPEN on slack and electrical
     - +21.3 func; -11.7 shift SS (reset ports, SDC since changed)
     - 0.0 func
     - -3.0 func FF (1 endpoint); -33.7 shift SS (1 endpoint)
     - 0
     - 0 (DRC, LVS and routing pass)
     - 574.128 x 231.120 = 132,692
   * - ``top_route_06`` / ``top_signoff_06``
     - dsm_top
     - rebuilt from the clock tree stage through the ECO and two hold rounds (func at FF, shift at SS) to GDS, whole sign-off run with ``--record``: SIGNOFF FAIL on one clock pin's slew at TT (60.007 ps against 60), open on slack and electrical
     - +46.3 func; +872.7 shift
     - 0.0
     - +2.8 func FF; -1.6 shift FF (1 endpoint, the clk_core chain head)
     - 0
     - 0 (DRC, LVS and routing pass)
     - 574.128 x 231.120 = 132,692
   * - ``top_route_06`` / ``top_signoff_07``, ``top_signoff_08``
     - dsm_top
     - a third hold round (shift at FF) to GDS, whole sign-off runs with ``--record``: 07 SIGNOFF FAIL on the clock slew and on a pending row under which nothing failed; 08, with the pending list brought up to date, SIGNOFF OPEN, 27 passed, open on clocks and electrical (both pending)
     - +46.4 func; +872.7 shift
     - 0.0
     - +2.6 func and shift FF
     - 0
     - 0 (DRC, LVS and routing pass)
     - 574.128 x 231.120 = 132,692
   * - ``lane_route_06`` (trial)
     - dsm_lane
     - outline sized for 62% after a growth of 1.098, through detailed routing; the ECO's router stopped on DRT-1231 in both tries, trial stopped
     - -16.7 at global route
     - 
     - -3.6 at global route
     - 0
     - 0 after detailed routing
     - 65.664 x 183.060 = 12,020 (die of eight 594.864 x 238.140 = 141,661)
   * - ``top_route_07`` / ``top_signoff_09``
     - dsm_top
     - from ``top_route_06``'s hold rounds, a clock-pin slew round at TT (one leaf driver upsized) to GDS, whole sign-off run with ``--record``: SIGNOFF FAIL on hold at FF, -0.15 ps from a sink of the upsized leaf; clock slew met
     - +46.4 func; +872.7 shift
     - 0.0
     - -0.2 func and shift FF (1 endpoint)
     - 0
     - 0 (DRC, LVS and routing pass)
     - 574.128 x 231.120 = 132,692
   * - ``top_route_07`` / ``top_signoff_10``
     - dsm_top
     - from ``top_route_06``'s ECO, the clock-pin slew round, then the three hold rounds, to GDS, whole sign-off run with ``--record``: SIGNOFF OPEN, 28 passed, open only on ``port_buffers`` (a ``tool:`` row)
     - +46.4 func; +872.7 shift
     - 0.0
     - +2.8 func and shift FF
     - 0
     - 0 (DRC, LVS and routing pass)
     - 574.128 x 231.120 = 132,692
   * - ``lane_route_07`` / ``lane_signoff_62_01`` (branch ``lane-62``)
     - dsm_lane
     - ``lane_route_06`` with its ECO rerouting the whole lane from a fresh global route, to GDS and views, whole sign-off run without ``--record``: SIGNOFF FAIL on ``record`` alone (the wider lane's areas against the recorded ones); utilization 61.2%
     - +4.5 func
     - 0.0
     - +0.8 func and shift FF
     - 0
     - 0 (DRC, LVS and routing pass)
     - 65.664 x 183.060 = 12,020 (die of eight 594.864 x 239.220 = 142,303)
   * - ``lane_route_07`` / ``lane_signoff_08`` (branch ``lane-62``)
     - dsm_lane
     - the same lane, whole sign-off run with ``--record`` on the branch: SIGNOFF PASS, 26 passed
     - +4.5 func
     - 0.0
     - +0.8 func and shift FF
     - 0
     - 0 (DRC, LVS and routing pass)
     - 65.664 x 183.060 = 12,020
   * - ``top_cts_04`` (branch ``cfg-exp``)
     - dsm_top
     - trial of the clk_cfg path at the clock tree stage (low-Vt, larger cells on it), not routed: clk_cfg registers 501 ps late against 528 ps
     - not read
     - not read
     - not read
     - not routed
     - not run
     - 594.864 x 239.220 = 142,303
   * - ``top_cts_05`` (branch ``cfg``)
     - dsm_top
     - trial of the clk_cfg region to the clock tree stage on views of the lane's tree stage, not routed: clk_cfg registers 412 ps nominal against 420 (495 without the region), ``clk_cfg_out`` at its pin 629 ps
     - -13.3 (tree stage estimate)
     - not read
     - not read
     - not routed
     - not run
     - 594.864 x 239.220 = 142,303
   * - ``top_route_08`` / ``top_signoff_11`` (branch ``lane-62``)
     - dsm_top
     - the top on the 62% lane: ECO rerouting the whole top, clock round with a load split, a repair round on the routed wires, three hold rounds, GDS, whole sign-off run with ``--record`` on the branch: SIGNOFF FAIL on IR drop (VDD 1.5543%) and on the branch's stale clock-slew pending row
     - +49.3 func; +867.9 shift
     - 0.0
     - +6.8 func FF, +4.7 shift FF
     - 0
     - 0 (DRC, LVS and routing pass)
     - 594.864 x 239.220 = 142,303
   * - ``top_route_09`` (branch ``ir-62``)
     - dsm_top
     - the top on the 62% lane rebuilt from its grid stage with M5 straps of the SRAM macro grid at a quarter of the core's pitch, to detailed route; IR alone probed on a final written from the routed database: VDD 1.2046%, VSS 1.0576%; ECO, rounds and sign-off not made
     - +10.4 at global route
     - not read
     - -6.3 at global route
     - 0
     - 0 router markers after route
     - 594.864 x 239.220 = 142,303
   * - ``top_strip_01`` (branch ``strip``)
     - dsm_top
     - port strip trial on the main build's placed lane (views from placement, ideal clocks): floorplan to scan stitching, global route of the stitched top; the clock tree stage stops on these views (FLW-0061)
     - -2.1
     - -23.2
     - +8.6 clk_cfg (before the tree)
     - 0 at global route
     - not run
     - 594.864 x 239.220 = 142,303
   * - ``top_strip_02`` (branch ``strip``)
     - dsm_top
     - ``top_strip_01`` placed again on the lane's tree-stage views, stitched, clock tree, global route after the tree
     - +25.4 after the tree
     - 0.0
     - -7.2 clk_core after the tree (10 endpoints)
     - 0 at global route
     - not run
     - 594.864 x 239.220 = 142,303
   * - ``handoff_01``
     - both
     - hand-off sets of ``lane_route_07``'s lane and of ``top_route_07``'s top (``make handoff-lane``, ``make handoff-top``), no flow stage: both sets pass their check; ``clk_cfg_out`` at its pin 550 ps against 150 to 250
     - not read
     - not read
     - not read
     - not routed again
     - not run
     - 65.664 x 183.060 = 12,020 (lane); 574.128 x 231.120 = 132,692 (top)
   * - ``lane_route_08`` / ``lane_signoff_09``
     - dsm_lane
     - from synthesis on the main line, chains ordered within clock leaves after the tree, to GDS and views, whole sign-off run with ``--record``: SIGNOFF PASS, 27 passed; 824 hold buffers, 24 on SI paths (0.03%); utilization 59.6%
     - +11.3 func
     - 0.0
     - +0.9 shift FF
     - 0
     - 0 (DRC, LVS and routing pass)
     - 65.664 x 183.060 = 12,020
   * - ``lane_route_09`` / ``lane_signoff_10``
     - dsm_lane
     - outline sized with ``lane_route_08``'s growth, tree-stage margin 4 ps, then a hold round in shift at FF after a first sign-off missed shift hold by 6.5 ps; whole sign-off run with ``--record``: SIGNOFF PASS, 27 passed; utilization 61.1%; views committed again
     - +9.9 func
     - 0.0
     - +2.2 func and shift FF
     - 0
     - 0 (DRC, LVS and routing pass)
     - 64.800 x 180.360 = 11,687
   * - ``top_route_10``
     - dsm_top
     - trial on ``lane_route_08``'s views with the port strip, the clk_cfg region and the lanes' shift clock from clk_core, floorplan to ECO, stopped after the ECO once the lane was sized again; AXI4-Lite output slews up to 685 ps extracted, fixed at the region stage for ``top_route_11``
     - +28.2 (ECO check)
     - 0.0
     - -12.3 func (ECO check, before repair)
     - 0
     - 0 router violations after the ECO; DRC not run
     - 594.864 x 239.220 = 142,303
   * - ``top_route_11``
     - dsm_top
     - the top on ``lane_route_09``'s first views with the strip, the clk_cfg region and the AXI4-Lite port buffers, floorplan to ECO; stopped once the lane's views were committed again
     - +44.4 (ECO check)
     - 0.0
     - -7.9 func (ECO check, before repair)
     - 0
     - 0 router violations after the ECO; DRC not run
     - 587.952 x 236.520 = 139,062
   * - ``top_route_12``
     - dsm_top
     - the flow of ``top_route_11`` on the committed views of ``lane_route_09``, to GDS; ``top_signoff_12`` passed every check of the design (failed only ``levels`` and ``record``, which ask for the lane's run in the same build folder and ``--record``); clk_cfg 398 ps nominal against 399 to 441
     - +42.9
     - 0.0
     - +5.0 (shift FF)
     - 0
     - 0 (284 of 1,416 windows)
     - 587.952 x 236.520 = 139,062
   * - ``top_route_13``
     - both
     - release run: both levels from an empty build folder (commit 54a7a16), the lane bit for bit ``lane_route_09``, the top from its tree stage with the clk_cfg balance raised; ``lane_signoff_11`` and ``top_signoff_13`` SIGNOFF PASS, own checks pass
     - +49.9 (top), +9.9 (lane)
     - 0.0
     - +7.0 (top, FF), +2.2 (lane, FF)
     - 0
     - 0 (284 of 1,416 windows)
     - 587.952 x 236.520 = 139,062
   * - ``top_route_14``
     - both
     - one ``make signoff`` from an empty build folder (730bf5b, sign-off steps on c4bf4d1) on lane views whose checks carry the derates; ``lane_signoff_12`` and ``top_signoff_14`` SIGNOFF PASS, flat timing met, both levels pass ``--release`` (``lane_release_02``, ``top_release_02``); clk_core skew 118 ps against 100 (own check)
     - +36.6 (top), +9.9 (lane)
     - 0.0
     - +6.2 (top, FF), +2.2 (lane, FF)
     - 0
     - 0 (284 of 1,416 windows)
     - 587.952 x 236.520 = 139,062
   * - ``top_route_15``
     - both
     - one ``make signoff`` from an empty build folder (fd57561), resumed after the new clock skew round's reroute stopped on DRT-1231 (9ab0614, whole-reroute fallback); clk_core skew 84 ps (TARGETS PASS), but ``top_signoff_15`` SIGNOFF FAIL on fanout (four clock leaves at 21 pins against 20, from the round's first rule), and flat timing fails hold out of lane 4 into the top by 11.8 ps at FF; ``lane_signoff_15`` SIGNOFF PASS
     - +40.5 (top), +9.9 (lane)
     - 0.0
     - +4.3 (top, SS), +2.2 (lane, FF)
     - 0
     - 0 (284 of 1,416 windows)
     - 587.952 x 236.520 = 139,062
   * - ``lane_route_16`` / ``lane_signoff_16``
     - dsm_lane
     - the lane with the sub-modulator hand-over and the zero saved state (6e78009; from the ECO on 73d32ee), to views; the route stage's incremental global route after repair stopped on ``GRT-0228`` and the stage's new fallback routed the whole design again; ``lane_signoff_16`` SIGNOFF FAIL on setup (-3.9 ps at SS on the saved-state clear) and on the record's wire length
     - -3.9
     - -29.2
     - +3.2 (FF)
     - 0
     - 0
     - 64.800 x 180.360 = 11,687
   * - ``top_route_16``
     - dsm_top
     - ``make signoff SIGNOFF_ARGS=--record`` on 1114664 with ``lane_route_16``'s views, in the lane's build folder; reached its routed top (detailed routing 0 violations after 3,215 s) and was stopped in its ECO stage, since the lane changed again (saved-state clear, 6f9ed5d) and the top has to be laid out on the next views; figures at global route, estimated
     - +15.8
     - 0.0
     - -10.9 (estimate)
     - 0
     - not run
     - 587.952 x 236.520 = 139,062
   * - ``lane_route_17`` / ``lane_signoff_17``
     - dsm_lane
     - the lane with the saved-state clear in loop cycle 1 (6f9ed5d), to views after its hold round in shift; ``lane_signoff_17`` SIGNOFF FAIL on the slew of five pins at SS (``cfg_rdata[1]`` 195.4 ps against 160; the ECO's slew repair judged routed nets without their wire) and on the two pending rows that the run cleared (setup and record)
     - +15.9
     - 0.0
     - +2.9 (FF)
     - 0
     - 0
     - 64.800 x 180.360 = 11,687
   * - ``lane_route_17`` / ``lane_signoff_17b``
     - dsm_lane
     - the same lane after the new repair round on the routed wires (1dea470; drivers upsized, a buffer at the clk_tx port, whole reroute), views committed in 713dd83; ``lane_signoff_17b`` fails hold at FF by 0.4 ps on the input ``cfg_wdata[14]`` only; a hold round in func at FF (4d13fec) was running at this commit
     - HOLDSETUP
     - 0.0
     - -0.4 (FF)
     - 0
     - 0
     - 64.800 x 180.360 = 11,687
   * - ``lane_route_17`` / ``lane_signoff_17c``
     - dsm_lane
     - the same lane after the new hold round in func at FF (4d13fec; 20 hold buffers, whole reroute), views committed in 01d54f1; ``lane_signoff_17c`` meets hold and setup and fails the slew of one output port (``cfg_rdata[8]``, 164.8 ps against 160)
     - +16.7
     - 0.0
     - +3.7 (FF)
     - 0
     - 0
     - 64.800 x 180.360 = 11,687
   * - ``top_route_17``
     - dsm_top
     - the top on the views of ``lane_route_17``, in the lane's clone: started twice and stopped by hand each time the lane's views were about to change (in its tree stage when the repair round was added, in its placement stage for the hold round); a trial in a clone of its own on the views from before the repair round (1dea470) reached its route stage and was stopped too; started a third time on the views of 01d54f1 at the end of a session, resumed from its stamps in the next (placement again, since the session's stop had ended it there), paused in its route stage to give the lane's rounds the cores, and stopped by hand when ``lane_route_18``'s views were written; no figure is recorded
     - not yet
     - not yet
     - not yet
     - not yet
     - not yet
     - not yet
   * - ``lane_route_18`` / ``lane_signoff_18``
     - dsm_lane
     - ``lane_route_17`` from its hold round in shift on, with a BUFx6f at each of the 16 ``cfg_rdata`` output ports whose drivers stood 72 to 80 um away (4bcf7c1), then the hold round in func at FF again (25 buffers; both rounds rerouted the whole lane); views committed in 0bdcf9b; ``lane_signoff_18`` SIGNOFF PASS (27 checks passed) after the two pending slew rows of ``lane_signoff_17c`` were removed (``lane_signoff_18a`` asked for that and passed every other check)
     - +14.6
     - 0.0
     - +1.8 (FF)
     - 0
     - 0
     - 64.800 x 180.360 = 11,687
   * - ``top_route_18``
     - dsm_top
     - the top on the views of ``lane_route_18`` (06677fc), in a clone of its own with the lane's build folder copied in, from synthesis on, resumed from its stamps in its route stage after a session's stop; the clock skew round sized one clock gate and kept no balance buffer (skew 73 ps, TARGETS PASS); ``lane_signoff_19`` and ``top_signoff_18`` SIGNOFF PASS in the same build folder, hold-buffer table 6.85% with scan-only 1.61%, flat timing fails hold at FF by 1.2 ps on one path out of lane 3
     - +59.5
     - 0.0
     - +3.6 (shift FF)
     - 0
     - 0
     - 587.952 x 236.520 = 139,062
   * - ``top_route_20``
     - dsm_top
     - ``top_route_18``'s build folder (a copy) from its hold rounds on (a0fff8f), the rounds at FF timing the lanes' outputs with the lane instances' early cell delays derated to 0.80, since the lanes' views carry the SDC's 10 fF output load (22 hold buffers into ``u_release_buffer3``, one in the shift round at SS, one changed cell at FF); ``top_signoff_20`` SIGNOFF PASS beside ``lane_signoff_19``, flat timing passes (hold +3.5 ps at FF), hold-buffer table 6.87% with scan-only 1.62%
     - +59.5
     - 0.0
     - +3.8 (shift FF)
     - 0
     - 0
     - 587.952 x 236.520 = 139,062

The lane aims at a placed WNS of -47 ps (5% of the period) or better, so that
the clock tree and routing start near closure.
