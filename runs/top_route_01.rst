top_route_01: first clock tree and routing of the top
====================================================

``make top-final THREADS=6`` with the lane's views written from the lane's
clock-tree database (``lane_route_01``, ``TREE_BUILT`` views, estimated
parasitics), so that the top could start while the lane was routed. The
top's synthesis, floorplan and placement are those of commit 0b05e5a with
the per-column ``blk_latency`` copies. Sign-off reads the routed lane's views.

Placement
---------

::

    setup_wns clk_core -135.3     setup_violations clk_core 39
    setup_wns clk_cfg 333.0       hold_wns clk_core 14.9
    cells 43437                   slew_violations 34

The worst paths ran from the lanes' scan ports, which exist only because the
flow leaves ``scan_en`` free, and the slew misses were all on ``scan_mode``,
which case analysis holds in both modes, so that repair never buffered it
(3.4 ns at ``u_lane7/scan_mode``).

Clock tree, first attempt
-------------------------

The stock builder put the clk_cfg divider inside the clk_core tree. clk_cfg
then started after the whole clk_core insertion, and hold repair on the
clk_core to clk_cfg paths stopped at its buffer limit:

::

    0 |  0 |     0 |  0 | +0.0% | -558.209 | -206994.234 | u_control_regs/irq_status[13]$_SDFF_PP0_/D
    final |  0 |  8868 |  0 | +0.6% | -526.392 | -118342.562 | u_control_regs/irq_status[5]$_SDFF_PP0_/D
    [ERROR RSZ-0060] Max buffer count reached.

``cts.tcl`` now takes the divider and its stop flop off the sinks and clocks
them from the clk_core mux output (design review R11), frees ``scan_mode``
for the stage's repair at the top, and allows hold repair 40% more buffers.

Clock tree, second attempt
--------------------------

::

    u_clock_reset/divider$_SDFF_PP0_ clocked from core_clock, the root of the tree
    setup_wns clk_cfg -222.9     hold_wns clk_cfg -202.2    hold_violations clk_cfg 266
    setup_wns clk_core -211.2    hold_wns clk_core 3.0
    cells 54545    [INFO RSZ-0032] Inserted 10248 hold buffers.

The sixteen SRAM clock pins were tapped at the input of the leaf buffer of
the nearest register of their controllers. The tree itself is far from the
plan. The flow's latency report read clk_core from 119 ps to 1,265 ps over
the top's registers (both corners mixed), against 595 ps for the whole path
to a lane's registers, and clk_cfg from about 470 ps to 790 ps. The clk_core
to clk_cfg paths (``cfg_reset`` to ``control_regs``) then lose about 280 ps
to the difference of the two insertions and miss setup, and hold repair needed
10,248 buffers, which more than doubles the top's own cell count past the
limit. A designed trunk from the north-centre pin to the eight lane pins,
with the top's registers balanced to the lanes, is the fix.

Routing
-------

Global route had no overflow:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              728036        147454           20.25%             0 /  0 /  0
    M3             1112744        151229           13.59%             0 /  0 /  0
    M4             1141539        103848            9.10%             0 /  0 /  0
    M5             1183920         61700            5.21%             0 /  0 /  0
    M6              877135        144015           16.42%             0 /  0 /  0
    M7              868059          3163            0.36%             0 /  0 /  0

Repair at global route added 48 buffers and 1,067 hold buffers and left,
with ``scan_en`` free:

::

    setup_wns clk_cfg -152.1     hold_wns clk_cfg -114.9    hold_violations clk_cfg 261
    setup_wns clk_core -206.1    hold_wns clk_core -11.3    hold_violations clk_core 15
    cells 55577                  slew_violations 100

Detailed routing started from 10,817 violations and ended with 1 after its
last pass. The stage took 6,643 s on six threads, and the routed wire length
is 359,217 um with 470,180 vias. ``check_antennas`` found no violation.

ECO and final stage
-------------------

The ECO check, with the sign-off SDC and the routed lane's views, read:

::

    ECO: worst setup slack -200.6 ps, worst hold slack -38.4 ps

The repair resized 187 cells, added 822 hold buffers and left setup
unrepaired (RSZ-0062). 1,753 nets were routed again, from 1,960 violations to
1 in 45 minutes. The stage then stopped at its last placement check:

::

    [WARNING DPL-0011] Padding check failed (8).
    [ERROR DPL-0033] detailed placement checks failed.

The loop that locks unchanged cells around detailed placement had also set
the eight fixed lane macros to PLACED. It now locks only placed cells. There
was no time to repeat the ECO, so ``final.tcl`` and ``gds.sh`` were run by
hand on the routed database before the ECO (``7_route.odb``). The top's
``final.odb`` is therefore not what ``make top-final`` builds, and the
figures below are those of the routed database without the ECO.

.. image:: img/top_route_01.png
   :width: 600

First whole sign-off run (top_signoff_01)
-----------------------------------------

``signoff run signoff/dsm_top.toml`` on that database. Passed: lock, size
(33,554 logic cells, at most 45,000), placement, design, structure, bench,
crossings, grid, coverage, corners, exceptions and sdc. Failed:

::

    FAIL  equiv   fail macros: 7 of 2816 macro inputs differ from the synthesised netlist:
                  u_sample_buffer7.u_sample_ram.u_macro/clk, u_sample_buffer6.u_sample_ram.u_macro/clk, ...
    FAIL  gatesim fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL [cycle 6904]
                  workload lane 0 STATUS: 0x424 reads 0x00000000, expected 0x00000007
    ERROR power   the workload test=workload fails on the final netlist
    FAIL  slack   fail setup/func/SS: -0.19131 ns, scan_in[16] to u_lane7/scan_in[0]
                  fail hold/func/SS: -0.031737 ns, u_lane0/blk_free_slot[0] to u_sample_buffer0/free_slot[0]
                  fail hold/func/FF: -0.038434 ns, u_lane2/bits_data[25] to u_release_buffer2/word_data[25]
    FAIL  clocks  fail slew/func/TT: 271.98 ps (at most 60), u_clock_reset/divider$_SDFF_PP0_/CLK
                  fail port_skew/shift/SS/scan_clk: 0.79439 ns (at most 0.2)
    FAIL  routing fail shorts: 4 shorts: VSS to s_axis_tdata[18] on M5 at 135.240 229.980 um, ...
    FAIL  macros  fail lef/dsm_lane: 10 differences from the LEF that the layout was made with
    FAIL  parasitics  80 of 52142 loaded nets have no or partial parasitics: clk_tx0, clk_tx1, ...
    FAIL  constrained fail input_delay/shift: 8 inputs have no set_input_delay: clk_tx0, ...

Causes, as far as they were read:

- equiv, gatesim, power and IR are one fault of ``cts.tcl``. The SRAM clock
  tap took the nearest register of the controller, which for seven sample
  buffers was behind the response clock gate, so the RAM was clocked on the
  gated branch. The fix is committed, and a tree built with it taps all
  eight sample RAMs on clk_core leaf nets.
- The divider's early tap hangs two flops on the mux output net, with no
  buffer, and its clock pin slew is 362 ps at SS.
- The 80 nets without parasitics are the SerDes nets (``clk_txK``,
  ``txK_rst_n``, ``txK_data``), whose lane pins lie exactly on the top's
  ports, so the router drew no wire.
- The four shorts are north data pins on M5 touching the end of a VSS strap
  at the die edge.
- The lane LEF differs because the top was floorplanned with the abstract of
  the lane's clock-tree database, and sign-off reads the routed lane's.
- The shift SDC of the top gives ``clk_txK`` neither a clock nor an input
  delay.
- The clk_core tree spreads the top's registers over 192 to 741 ps, so the
  port registers of every mode lie far from their mean and the lane boundary
  paths miss hold.

The run ended:

::

    PASS  drc          3 of 3 items passed, 2305 s
            note: the deck ran on 279 of the die's 1392 windows; --seed draws others
    OPEN  levels       0 of 1 items passed, 0 s
    SIGNOFF FAIL dsm_top (not signed off): 15 passed; failed: gatesim, equiv, rtl, macros, routing,
      power, ir, lvs, parasitics, slack, clocks, electrical, constrained, record; open: levels

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup slack (ps)
     - hold slack (ps)
   * - func, SS
     - -191.3
     - -31.7
   * - func, TT
     - -42.6
     - -27.3
   * - func, FF
     - +40.1
     - -38.4
   * - shift, SS
     - -173.8
     - -621.7
   * - shift, TT
     - +127.3
     - -466.4
   * - shift, FF
     - +294.6
     - -379.5

Also failed: LVS on the same three shorts (the other six items pass), and
rtl (3 of 108 outputs, 1,824 of 7,842 registers' next states and the 7 SRAM
clocks differ from the RTL). The register differences were not traced, while
equiv found the final netlist equal to the synthesized one for every
register. The scan shift simulation passed chain 1 and all sixteen lane
chains, and read chain 0 (7,815 registers) as 7,810. That simulation has no
delays and the routed netlist has its clock tree, so a race around the
divider on the root net is possible, and was not confirmed.

Own checks on this database:

::

    clk_core insertion, top registers (ps)   192 / 651 / 741                                   reported
    clk_core at the lane pins (ps)           353 / 373 / 411                                   reported
    clk_core insertion, lane flops (ps)      573 / 615 / 671                mean 595 +- 60     PASS
    clk_core skew, top and lanes (ps)        549                            <= 100             FAIL
    clk_cfg insertion (ps)                   557 / 561 / 563                mean 420 +- 42     FAIL
    clk_txK insertion, lane flops (ps)       210 / 212 / 214                mean 350 +- 35     FAIL
    SRAM clock pins (ps)                     603 / 642 / 690                                   reported
    channels between lanes (um)              9.936 to 9.936                 <= 10.0            PASS

.. list-table:: Hold buffers of dsm_top (``scripts/hold_table.tcl``)
   :header-rows: 1

   * - group
     - buffers
     - area (um2)
     - share of cell area
     - limit
   * - clock crossings
     - 780
     - 58.2
     - 0.84%
     -
   * - macro inputs
     - 2,149
     - 156.7
     - 2.27%
     -
   * - scan inputs
     - 2,077
     - 151.4
     - 2.19%
     - under 2%
   * - other paths
     - 6,200
     - 452.0
     - 6.54%
     -
   * - total
     - 11,206
     - 818.3
     - 11.84%
     - under 10%

Flat timing
-----------

``make flat-timing`` on the netlists and parasitics of ``top_signoff_01`` and
``lane_signoff_03``, the eight lanes read with ``read_spef -path``:

::

    mode   corner check  slack (ps)  worst path
    func   SS     setup      -216.0  scan_in[16] -> u_lane7/u_block_scheduler/ready_slot[1]$_DFF_P_/SI
    func   SS     hold       -525.4  u_lane2/u_gearbox/tx_run$_SDFF_PP0_/QN -> u_lane2/u_gearbox/u_tx_run_sync/first_stage$_SDFF_PP0_/SI
    func   FF     setup        13.6  scan_in[16] -> u_lane7/u_block_scheduler/ready_slot[1]$_DFF_P_/SI
    func   FF     hold       -299.6  u_lane7/u_gearbox/tx_run$_SDFF_PP0_/QN -> u_lane7/u_gearbox/u_tx_run_sync/first_stage$_SDFF_PP0_/SI
    shift  SS     setup      -229.1  tx0_rst_n -> u_lane0/u_tx_reset_sync/first_stage$_SDFF_PP0_/D
    shift  SS     hold       -793.3  u_lane0/u_gearbox/tx_run$_SDFF_PP0_/QN -> u_lane0/u_gearbox/u_tx_run_sync/first_stage$_SDFF_PP0_/SI
    FLAT_TIMING FAIL

The hold misses run from a lane's clk_tx register to the SI pin of a
clk_core synchronizer first stage inside the lane. The lane's own SDC cuts
that crossing's hold, but the top SDC carries no exception onto the lane
instances, so flat timing times it. Flat timing needs the lanes' crossing
exceptions, and the SI pins need the constant listed for the lane.

Before the next run
-------------------

The first start of this route stage was ended 30 minutes in, together with
a lane route that had been started with the wrong thread count, and the stage
was started again. The next top run starts from the floorplan with the routed
lane's views, the SRAM tap fix and the ECO fix. It also needs a buffered early
tap for the divider, a wire between each SerDes port and its lane pin, the
north pins clear of the supply straps, clocks or input delays for
``clk_txK`` in the shift SDC, and above all a designed clk_core trunk.
