lane_route_04: clk_tx insertion and the last port slew, and lane_signoff_05 and 06
==================================================================================

``make lane-views`` from the stitched lane of ``lane_route_03`` (commit
19d2d9d, the placement and chains kept with ``-o``), for the two lane items
that ``lane_signoff_04`` and ``make targets-lane`` left open. The lane's
stages ran on 8 threads, which ``flow/flow.mk`` now pins.

.. image:: img/lane_route_04.png
   :width: 180

Causes and fixes
----------------

- clk_tx insertion. ``lane_route_03`` set ``LANE_CLK_TX_ARRIVAL`` to 320 ps
  and the routed lane read 246 ps, because the clock tree stage measures on
  estimated wires with the SDC's port driver and the late derate. The setting
  is now 395 ps. The stage reported
  ``clk_tx mean arrival 393 ps after 6 delay buffers`` (317 ps after 3
  before), and the routed lane reads 312 ps.
- ``cfg_rdata[14]`` slew, 160.2 ps at SS in sign-off against the SDC's 160 ps,
  where the ECO's own extraction read about 151 ps. The ECO now repairs slew
  and capacitance within 10% of their limits and counts such pins as misses
  in its check. Its check read

  ::

      ECO: worst setup slack 10.0 ps, worst hold slack -0.7 ps, 0 slew and 0 capacitance misses
      ECO: least slew room 6.0%, least capacitance room 9.8% of the limit
      ECO: attempt 1, 1120 nets rerouted within 3 um of 8 changed cells

  and the repair changed 2 nets and added 8 hold buffers. Sign-off now reads
  150.8 ps on that port.

The clock tree stage placed the same 2,642 hold buffers as before and the
route stage 4, and detailed routing ended with 0 violations.

Sign-off
--------

``lane_signoff_05`` (``signoff run signoff/dsm_lane.toml --record``) passed
every check of the design and failed only on two rows of
``signoff/pending`` that no longer had a miss behind them:

::

    FAIL  electrical   19 of 20 items passed, 220 s
            fail pending/slew/*: nothing fails under the pending row dsm_lane:electrical:slew/*: remove the row
    PASS  slack        30 of 30 items passed, 225 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row dsm_lane:record:*: remove the row
            note: 16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL dsm_lane (not signed off): 25 passed; failed: electrical, record; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The two rows were removed and ``lane_signoff_06`` ran the whole
configuration again on the same database, without ``--record``.

::

    PASS  electrical   20 of 20 items passed
    PASS  slack        30 of 30 items passed
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dsm_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The lane is signed off on this database. The checks that are not applicable
say why in the run's report (no ECO configuration, no macro, no antenna
diode in the kit, no rebuilt file, no hardened level below it, no bounded
goal and no planted fault).

.. list-table::
   :header-rows: 1

   * - figure
     - ``lane_signoff_04``
     - ``lane_signoff_05``
   * - setup slack, func SS (ps)
     - +9.0
     - +10.6
   * - hold slack, func and shift, SS / TT / FF (ps)
     - +18.1 / +10.4 / +2.6
     - +17.1 / +10.0 / +4.1
   * - worst slew, SS (ps)
     - 160.2 (``cfg_rdata[14]``, over)
     - 150.8 (``cfg_rdata[14]``)
   * - clk_tx insertion inside the lane (ps)
     - 246
     - 312
   * - power (mW)
     - 13.8
     - 13.8
   * - IR drop
     - 0.257%
     - 0.257%
   * - cell area (um2)
     - 6,992
     - 6,990

Own checks
----------

On this final database ``make scanshift-lane`` passed both chains (5,297
and 81 registers) and ``make hold-lane`` gave the same table as
``lane_route_03``:

.. list-table::
   :header-rows: 1

   * - group
     - buffers
     - area (um2)
     - share of 7,046.4 um2
   * - clock crossings
     - 0
     - 0.0
     - 0.00%
   * - macro inputs
     - 0
     - 0.0
     - 0.00%
   * - scan inputs
     - 2,508
     - 182.8
     - 2.59% (under 2% asked)
   * - other paths
     - 922
     - 67.2
     - 0.95%
   * - total
     - 3,430
     - 250.0
     - 3.55% (under 8% asked)

``make targets-lane`` fails on utilization alone (66.9%). The lane's clk_tx
row now reports the lane's part of the 350 ps, as its clk_core row does for
595 ps, because the plan counts insertion from the top's port and the top's
check adds that part to each lane pin's arrival.

Not done here: the 62% outline, and the scan-only hold buffers (2.59%).
