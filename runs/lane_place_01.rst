lane_place_01: first placement of the lane
==========================================

The first run of ``make lane-place`` on the synthesized lane. The stage then
ran global placement (timing driven), ``repair_design`` and detailed
placement, with no timing repair.

The floorplan sized the lane from 7,819 um2 of cells, 5,911 flops counted as
scan flops, to 68.688 x 192.780 um (61.7% at the floorplan). Placement left
clk_core 139 ps short at the slow corner with ideal clocks:

::

    setup_wns clk_core -139.1
    setup_tns clk_core -12593.0
    setup_violations clk_core 277
    utilization 0.6439

The worst path starts at a sub-modulator's cycle counter, whose bit fans out
through three placement buffers (fanouts 12, 19 and 16) before 24 levels of
logic to ``partial_low[20]``, with 1,024 ps of arrival against 885 ps
required. The buffers cost about 150 ps, so the stage got ``repair_timing
-setup`` after ``repair_design`` (run ``lane_place_02``).

The run wrote its reports and then stopped with a Tcl error, because
``place.tcl`` was edited while it ran. Its database was not written, and the
supply check after placement did not run.

Not checked: hold (clocks are ideal before the tree), routing, DRC.
