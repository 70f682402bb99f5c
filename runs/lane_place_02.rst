lane_place_02: lane placement with timing repair
================================================

``make lane-place`` from synthesis, with ``repair_timing -setup
-skip_last_gasp`` added after ``repair_design`` (see ``lane_place_01``).
Synthesis gave 61,798 cells. The floorplan counted 7,913 um2 of cells, with
5,983 flops at the size of their scan twin, and sized the lane to
69.120 x 194.400 um. Four threads.

.. image:: img/lane_place_02.png
   :width: 180

Timing repair recovered 36 ps of the worst slack and most of the total:

::

       Iter   | Removed | Resized | Inserted | ... |    WNS   |   StTNS    |   EnTNS    |  Viol
           0* |       0 |       0 |        0 | ... | -123.057 |   -11273.2 |    -3789.9 |    114
        final |       1 |     237 |       29 | ... |  -82.367 |   -10525.6 |    -1248.6 |     33

.. list-table::
   :header-rows: 1

   * - figure
     - lane_place_01
     - lane_place_02
   * - setup WNS clk_core (ps)
     - -139.1
     - -86.8
   * - setup TNS clk_core (ps)
     - -12,593
     - -1,348
   * - violating endpoints
     - 277
     - 45
   * - setup WNS clk_tx (ps)
     -
     - 832.4
   * - utilization after placement
     - 64.4%
     - 62.4%
   * - placed cells
     - 65,682
     - 64,117
   * - place stage runtime
     -
     - 1,386 s (synthesis 314 s, views 80 s)

The worst path is now the loop update of sub-modulator 5, from
``g_state[2].value[6]`` to ``g_state[1].value[17]``: 24 levels of logic and
976 ps of arrival against 889 ps required, with nets adding little. This is
the loop update named as the main risk in the requirements, and placement
alone cannot close it. The stage stays 40 ps short of the -47 ps aim (5% of
the period).

Other results:

* ``scripts/check_floorplan.py build/dsm_lane/5_place.odb``: 18,517 rules
  passed, none failed.
* ``signoff run signoff/dsm_lane.toml --early build/dsm_lane/5_place.odb``:
  lock, placement (taps), constrained, exceptions and sdc passed, SIGNOFF
  PARTIAL.
* Supply check after placement: every supply pin on the grid. The 5,983 SI
  pins that the scan stage ties to VSS are set aside for the check.
* 6,031 slew violations remain, on ``scan_en``, which drives every SE pin and
  is held constant by case analysis, so ``repair_design`` leaves it alone.
* Hold shows -10 ps on 150 endpoints, the lane's input ports at zero delay
  with ideal clocks. Hold is judged after the clock tree.

Not run: clock tree, routing, DRC, IR drop. An attempt to estimate the lane's
drop with ``analyze_power_grid`` crashed in the power calculation (signal 11
in ``Power::findInputInternalPower``) with the SI pins set aside.
