top_place_01: first placement of the top
========================================

The top's floorplan, scan, power grid and place stages, run with the lane
views written from ``lane_place_02``. Two inputs differ from what ``make
top-place`` uses:

* The top netlist was synthesized by ``flow/scripts/synth.sh dsm_top`` before
  the lane views existed, so it stopped at the netlist. With the views in
  place, synthesis stops in Yosys (``Module `dsm_lane' ... does not have a
  parameter named 'SUBMODS'``).
* ``constraints/dsm_top.func.sdc`` leaves ``clk_cfg_out`` an unconstrained
  endpoint, which stops the place stage. The run used a build copy with
  ``set_output_delay 0 -clock clk_core [get_ports clk_cfg_out]`` added.

The lane timing comes from views of a placed lane with ideal clocks, and the
SRAMs have typical-only views, so every slack here is an estimate.

.. image:: img/top_place_01.png
   :width: 600

The die is 622.512 x 249.480 um (aspect 2.495). All 24 macros were fixed
inside the core, clear of each other, and every supply pin was on the grid.
``scripts/check_floorplan.py`` passed 29,408 rules with none failed.

Timing repair after ``repair_design``:

::

       Iter   | Removed | Resized | Inserted | ... |    WNS   |   StTNS    |   EnTNS    |  Viol
           0* |       0 |       0 |        0 | ... | -129.850 |    -9041.3 |   -19635.8 |    268
        final |      33 |     221 |       36 | ... |  -29.183 |    -8146.1 |    -1383.0 |     86

.. list-table::
   :header-rows: 1

   * - clock
     - setup WNS (ps)
     - setup TNS (ps)
     - violating endpoints
   * - clk_core
     - -29.2
     - -1,363.5
     - 85
   * - clk_cfg
     - 426.5
     - 0
     - 0
   * - clk_tx0 .. clk_tx7
     - 953.0
     - 0
     - 0

The worst paths carry ``blk_latency`` from the register bridge in the control
block at the west end to the release buffers of the eastern lanes. On the
worst path the bit crosses most of the die width through an inverter and four
buffers (432 ps) before 11 levels of logic in ``u_release_buffer6``. ``blk_latency`` is static while streams run (the
interface, Lane ports), so a copy of the register in each lane column, or an
exception with that reason, would remove these paths.

The place stage took 1,400 s on four threads, most of it in timing-driven
global placement and timing repair. 40,552 cells cover 5,366 um2. 7,382 slew
violations remain on ``scan_en``, as in the lane.

Not run: clock tree, routing, DRC, IR drop. The SerDes pins overlap the lane
pins by design, which is untested in routing.
