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

Not done in this run
--------------------

The first start of this route stage was ended 30 minutes in, together with
a lane route that had been started with the wrong thread count, and the stage
was started again. The ECO check, the final stage and the top's whole
sign-off run follow in the next record.
