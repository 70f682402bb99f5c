top_place_03: the top rebuilt from the committed files
=====================================================

``make top-place THREADS=4`` on commit 46c2538, with every stage rebuilt from
the committed RTL, SDC and scripts. It differs from ``top_place_02`` in three
ways: the top netlist is the current RTL (five sub-modulators, the release
buffer's first-word priority), the top synthesis reads the lane as its
Liberty cell from the views of ``lane_place_04``, and the place stage reads
the committed SDC with no build copy. The lane was placed again in the same
run and gave exactly the figures of ``lane_place_04`` (WNS -2.6 ps, TNS
-8.6 ps), so the flow repeats at a fixed thread count. The slacks rest on a
placed lane with ideal clocks and on typical-only SRAM views, so they are
estimates.

.. image:: img/top_place_03.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - figure
     - top_place_02
     - top_place_03
   * - die (um)
     - 574.128 x 230.040
     - 574.128 x 230.040
   * - setup WNS clk_core (ps)
     - -2.1
     - -2.3
   * - setup TNS clk_core (ps)
     - -5.3
     - -12.1
   * - violating endpoints
     - 3
     - 11
   * - setup WNS clk_cfg (ps)
     - 417.6
     - 378.6
   * - placed cells
     - 40,151
     - 42,394
   * - place stage runtime (s)
     - 980
     - 700

Hold is met before the clock tree (clk_core +14.7 ps, clk_cfg +8.6 ps), but it
is not judged until there is one. 7,954 slew violations remain, most of them
on ``scan_en``.

The worst path carries ``blk_latency`` from the register bridge at the west
end across the band to the due-time registers of ``u_release_buffer5``:

::

    u_register_bridge/blk_latency[1]/QN           55.0
    place6642 .. place6631 (7 buffers)          488.3   across the band
    u_release_buffer5/_4498_ (OR4x1) ..         852.4   due-time adder and select
    u_release_buffer5/due_time[4][9]/D          881.1   required 878.7, slack -2.3

``blk_latency`` changes only on a RELEASE_LATENCY write, and the interface
asks that it is written only while no stream runs, so a registered copy of it
in each lane column would take the 430 ps of wire off this path without a
timing exception. That and a registered copy of ``core_reset`` per column are
the RTL changes that the top's placement asks for. Not run: clock tree,
routing, DRC, IR drop.
