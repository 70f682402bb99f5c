top_place_02: the top on the lane of lane_place_04
==================================================

The top's floorplan, scan, power grid and place stages again, now with the
views of the lane from ``lane_place_04``. The top netlist and the SDC copy
are the same as in ``top_place_01``: the netlist is from the top RTL before
its latest changes, and the SDC adds an output delay on ``clk_cfg_out``. The
slacks rest on a placed lane with ideal clocks and on typical-only SRAM
views, so they are estimates.

.. image:: img/top_place_02.png
   :width: 600

The smaller lane gives a die of 574.128 x 230.040 um (aspect 2.496). The 24
macros were fixed inside the core and clear of each other, every supply pin
was on the grid, and ``scripts/check_floorplan.py`` passed 27,576 rules with
none failed.

.. list-table::
   :header-rows: 1

   * - figure
     - top_place_01
     - top_place_02
   * - die (um)
     - 622.512 x 249.480
     - 574.128 x 230.040
   * - setup WNS clk_core before timing repair (ps)
     - -129.9
     - -118.2
   * - setup WNS clk_core (ps)
     - -29.2
     - -2.1
   * - setup TNS clk_core (ps)
     - -1,363.5
     - -5.3
   * - violating endpoints
     - 85
     - 3
   * - setup WNS clk_cfg (ps)
     - 426.5
     - 417.6
   * - setup WNS clk_tx0 .. clk_tx7 (ps)
     - 953.0
     - 960.0
   * - placed cells
     - 40,552
     - 40,151
   * - place stage runtime (s)
     - 1,400
     - 980

The ``blk_latency`` paths of ``top_place_01`` now pass. The three remaining
endpoints are release buffer registers of lane 7, reached from the core reset
register in ``u_clock_reset``: six placement buffers carry the reset across
the band (about 375 ps) before a fanout tree of four buffers inside
``u_release_buffer7``, 886.5 ps of arrival against 884.4 ps required. A
registered copy of the reset in each lane column would take the length off
this path.

7,382 slew violations remain on ``scan_en``. Not run: clock tree, routing,
DRC, IR drop.
