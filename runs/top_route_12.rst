top_route_12: the top on the committed lane views, through the hold rounds
==========================================================================

Main line, commit 227423d, build folder of its own, 8 threads: the flow of
``top_route_11`` on the lane views of ``lane_route_09`` after its hold round
in shift. Floorplan to the clk_cfg region were up to date from
``top_route_11`` (the LEF did not change); placement onwards ran again.

The clock tree stage read::

    [INFO RSZ-0032] Inserted 4789 hold buffers.
    after repair: func: clk_core top registers 622 ps, lane clk_core pins 362 ps (lane registers 629 ps with the view's 267 ps), clk_cfg registers 442 ps (late)
    after repair: shift: clk_core registers 1012 ps, clk_cfg registers 1010 ps, lane clk_core pins 752 ps

Each round after the route reads the routed database with its own extraction
first (the ``ECO:`` lines):

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - check before repair
     - repair
   * - clock tree
     - 571
     - setup +23.1 ps, hold +3.0 ps (estimate), no slew miss
     - 4,789 hold buffers
   * - route
     - 1,855
     - 0 violations
     -
   * - ECO (func, SS and FF)
     - 1,661
     - setup +22.9 ps, hold -11.5 ps, 14 slew misses
     - 26 buffers on 20 nets, 707 hold buffers, whole reroute to 0 violations
   * - clock round (TT)
     - 49
     - hold -2.2 ps, clock-pin slew room 15.2%
     - nothing to repair
   * - repair round (func, SS and FF)
     - 1,138
     - setup +20.6 ps, hold -2.1 ps, 5 slew misses (least room -0.1%)
     - 217 cells changed, 427 nets rerouted
   * - hold round, func at FF
     - 1,047
     - hold +0.1 ps
     - 1 cell, 2 nets rerouted
   * - hold round, shift at SS
     - 1,074
     - hold +4.0 ps
     - 1 cell, 2 nets rerouted
   * - hold round, shift at FF
     - 57
     - hold +5.2 ps, setup +903.4 ps
     - nothing to repair

The figures are the flow's own, with the SDC's uncertainty and extracted
parasitics at the corners named. The final stage wrote the GDS after the
fix to ``flow/scripts/gds.sh`` (commit 536fae4).

Sign-off: top_signoff_12
------------------------

``signoff run signoff/dsm_top.toml -j 4`` (signoff 1.6d, 69 minutes) on this
database with ``--out`` outside the build folder, in the same build folder
as the lane of ``lane_route_09``::

    SIGNOFF FAIL dsm_top (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults

Both failures are of the run, not of the design. ``levels`` asks for a run of
the lane's own on the lane GDS of this build folder (the lane was signed off
as ``lane_signoff_10`` in another one), and ``record`` for the figures of this
design in ``runs/signoff.csv``, which only a run with ``--record`` writes.
Every check of the design passed:

.. list-table::
   :header-rows: 1

   * - figure
     - top_signoff_12
     - top_signoff_10 (before the changes)
   * - setup slack, func at SS
     - +42.9 ps
     - see its record
   * - hold slack, least (shift at FF)
     - +5.0 ps
     -
   * - hold slack, func at SS / TT / FF
     - +8.8 / +7.8 / +7.5 ps
     -
   * - ``port_buffers``
     - passed (19 of 19 electrical items)
     - ``tool:`` row, 72 ports
   * - static IR drop, worst rail
     - 1.272% (8.9 mV)
     - 1.49986% (``top_signoff_08``)
   * - power
     - 113.9 mW
     -
   * - cells by sign-off's count
     - 33,557 (at most 45,000)
     - 33,554
   * - die
     - 587.952 x 236.520 um, 139,062 um2
     -
   * - DRC
     - 0 violations on 284 of 1,416 windows
     -

The electrical check printed ``nothing fails under the pending row
dsm_top:electrical:port_buffers in signoff 1.6d``, so the row went from
``signoff/pending`` (commit 76bf5be).

Own checks on this database (``make targets-lane targets-top hold-lane
hold-top scanshift-top`` with ``BUILD`` pointed at this build folder):

::

    clk_core insertion, lane flops (ps)      558 / 598 / 620                mean 595 +- 30     PASS
    clk_core skew, top and lanes (ps)        80                             <= 100             PASS
    clk_cfg insertion (ps)                   396 / 398 / 401                mean 420 +- 21     FAIL
    clk_cfg_out at its pin (ps)              599                            580 to 680         PASS
    clk_txK insertion, lane flops (ps)       349 / 353 / 355                mean 350 +- 18     PASS
    TARGETS FAIL

The hold-buffer table read 6,065 buffers, 6.82% of the top's cell area, and
1.86% on scan inputs (``HOLD_BUFFERS PASS``), and scan shift passed all 18
chains (``SCANSHIFT PASS``).

clk_cfg reaches its registers 1 ps early. The tree stage balanced it to
466 ps late, its repair took 24 ps off (442 ps late, about 421 nominal), and
the routed wires another 24 ps (398 ps nominal, 418 late). The balance now
aims 48 ps above the target instead of 24 (commit 54a7a16), which the release
run takes from its tree stage on.
