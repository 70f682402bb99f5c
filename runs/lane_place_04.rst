lane_place_04: lane placement on the pipelined RTL
==================================================

Two further runs of ``make lane-place`` with the same flow as
``lane_place_02``, each started by changes to the lane RTL. Run 03 had 51,903
cells after synthesis, and run 04 47,429. The outline followed the netlist
each time, with no change to the flow.

.. image:: img/lane_place_04.png
   :width: 180

.. list-table::
   :header-rows: 1

   * - figure
     - lane_place_02
     - lane_place_03
     - lane_place_04
   * - cell area at the floorplan, scan flops counted (um2)
     - 7,913
     - 6,681
     - 6,418
   * - lane outline (um)
     - 69.120 x 194.400
     - 63.936 x 177.660
     - 63.072 x 174.960
   * - setup WNS before timing repair (ps)
     - -123.1
     - -67.2
     - -10.7
   * - setup WNS clk_core after placement (ps)
     - -86.8
     - -14.0
     - -2.6
   * - setup TNS clk_core (ps)
     - -1,348
     - -89.4
     - -8.6
   * - violating endpoints
     - 45
     - 28
     - 4
   * - utilization after placement
     - 62.4%
     - 62.7%
     - 61.6%
   * - placed cells
     - 64,117
     - 54,212
     - 49,110
   * - place stage runtime (s)
     - 1,386
     - 1,140
     - 818

In run 04 timing repair reached +1.3 ps, and legalization then lost 4 ps:

::

       Iter   | Removed | Resized | Inserted | ... |    WNS   |   StTNS    |   EnTNS    |  Viol
           0* |       0 |       0 |        0 | ... |  -10.724 |    -8587.8 |      -36.2 |     11
        final |       0 |       2 |        4 | ... |    1.256 |    -8550.0 |        0.0 |      0

The worst path is now inside the overload control of sub-modulator 1, from
``u_overload/g_state[6].value[1]`` to ``u_overload/g_quantizer[0].held``,
with 877.9 ps of arrival against 875.2 ps required. The lane now meets the
placement aim of -47 ps with 44 ps to spare. ``make lane-place`` took 17 min 44
s from synthesis, on four threads.

``scripts/check_floorplan.py build/dsm_lane/5_place.odb`` passed 16,184 rules
with none failed. Every supply pin was on the grid, with the 5,388 SI pins
tied to VSS set aside. 5,429 slew violations remain on ``scan_en``, and hold
shows -10.1 ps on 148 input ports with ideal clocks, as in ``lane_place_02``.

Not run: clock tree, routing, DRC, IR drop.
