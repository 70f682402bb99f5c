top_route_02: the rebuilt top routed, and top_signoff_02
========================================================

``make top-route`` on the clock tree database of ``top_cts_02`` (commit
19d2d9d, the top's stages on 6 threads), with the lane views of
``lane_route_03``. Then ``final.tcl`` and ``gds.sh`` on the routed database,
and a whole sign-off run on that GDS (``top_signoff_02``). The ECO stage on
this database was still routing when the session's runs ended, so
``top_signoff_02`` ran on the route stage's database, as ``top_signoff_01``
did.

.. image:: img/top_route_02.png
   :width: 600

Scan ports in func mode
-----------------------

A first start of this stage with the 450 ps functional budget on the scan
ports ended global-route repair with lane 7's chain head still failing:

::

    final |      87 |     212 |       12 |      0 |     9 |    -0.0% | -110.942 |   -12016.1 |    -219.0 |      3 | u_lane7/scan_in[0]

The head lies over 500 um from the west pins, and with the input delay
counted from the mean clk_core arrival the top has about 210 ps for that
wire. In func mode scan_en is held low and the chains carry nothing, so the
scan ports now take 100 ps in the func SDC, under a ``scan_*`` port entry
placed ahead of the entry for every port in ``signoff/dsm_top.toml``. The
early run on the synthesized top passes sdc with it (a zero budget failed
there, ``max above 0``). The stage was started again with this SDC.

Route
-----

Global routing ended with no overflow and 437,893 um of wire. Its repair
fixed 46 slew nets with 69 buffers, brought the flow's setup to +3.2 ps and
its hold to +5.0 ps. Detailed routing ended with 0 violations and the
antenna check with 0 nets. The stage took 5,191 s.

The flow's hold view of clk_cfg
-------------------------------

``top_cts_02`` stopped its hold repair with RSZ-0064 at -103 ps on
``u_control_regs/irq_status[10]``. We timed the clock tree database three
ways, with the slow and fast corners loaded together as the flow does, and
with each alone:

.. list-table::
   :header-rows: 1

   * - path
     - both corners loaded
     - one corner loaded
   * - hold, clk_core to ``irq_status[10]`` (clk_cfg), FF
     - -124.5 ps
     - +57.6 ps
   * - setup, clk_core to ``s_axil_rdata[18]`` (clk_cfg), SS
     - -13.0 ps
     - +151.3 ps
   * - hold, clk_cfg to ``blk_latency[10]`` (clk_core), FF
     - +32.1 ps
     - +36.8 ps

With both corners loaded the capture latency of the generated clock
clk_cfg takes the other corner's delays, so the flow sees hold misses into
clk_cfg that sign-off, which loads one corner per session, does not. The
flow over-pads those paths and then reads setup misses on them. The
clock tree stage stopped there because repair would have broken that false
setup. Paths launched by clk_cfg are not affected. The flow is left as it
is for now, and sign-off judges these paths.

Hold buffers
------------

``make hold-top`` on this database:

.. list-table::
   :header-rows: 1

   * - group
     - buffers
     - area (um2)
     - share of 6,918.7 um2
   * - clock crossings
     - 806
     - 59.1
     - 0.85%
   * - macro inputs
     - 2,469
     - 180.0
     - 2.60%
   * - scan inputs
     - 2,001
     - 145.9
     - 2.11% (under 2% asked)
   * - other paths
     - 6,179
     - 450.5
     - 6.51%
   * - total
     - 11,455
     - 835.4
     - 12.07% (under 10% asked)

The clock tree database already held 9,796 of them. RSZ-0032 reports only
the buffers of the last repair pass (221 at the clock tree stage, 60 at the
route stage), so the logs undercount.

Targets
-------

``make targets-top`` on this database, with the lane part from
``lane_route_04``:

::

    clk_core insertion, top registers (ps)   211 / 525 / 596                                   reported
    clk_core at the lane pins (ps)           318 / 327 / 337                                   reported
    clk_core insertion, lane flops (ps)      536 / 567 / 593                mean 595 +- 60     PASS
    clk_core skew, top and lanes (ps)        386                            <= 100             FAIL
    clk_cfg insertion (ps)                   532 / 540 / 545                mean 420 +- 42     FAIL
    clk_txK insertion, lane flops (ps)       339 / 341 / 343                mean 350 +- 35     PASS
    SRAM clock pins (ps)                     485 / 518 / 557                                   reported
    channels between lanes (um)              9.936 to 9.936                 <= 10.0            PASS

The top's registers average 525 ps where the clock tree stage estimated
602 ps, and some reach 211 ps. Which registers those are was not traced
(a probe of the routed database crashed the timer and was not repeated).

Sign-off
--------

``top_signoff_02`` is ``signoff run`` of a copy of ``signoff/dsm_top.toml``
whose ``[files]`` name the route stage's final database and GDS, with its own
``--out``, without ``--record``. Every fix listed at the end of
``top_route_01.rst`` shows: the SRAM clock taps (equiv, gatesim, rtl, power),
the SerDes wires (parasitics), the north pins clear of the straps (routing,
LVS), clk_txK in the shift SDC (constrained) and the lane abstract (macros).
Those checks now fail only because their pending rows have no miss behind
them, and the rows are removed. The tool's lines for what still fails:

::

    OPEN  electrical   6 of 19 items passed, 403 s
            fail slew/func/SS: 121 pins over; worst u_lane7/scan_in[0] 0.2673 ns (at most 0.16), scan_out[11] 0.245 ns (at most 0.16)
            fail capacitance/func/SS: 3 pins over; worst clkbuf_5_5_0_core_clock_regs/Y 84.59 fF (at most 60), clkbuf_5_28_0_core_clock_regs/Y 81.64 fF (at most 60)
    OPEN  slack        28 of 36 items passed, 406 s
            fail setup/func/SS: -0.007431 ns (at least 0), u_register_bridge/access_index[0]$_SDFFE_PP0P_/QN to u_register_bridge/bridge_rdata[3]$_SDFFE_PP0P_/D; 3 of 18528 endpoints miss
            fail hold/func/FF: -0.034395 ns (at least 0), scan_in[3] to u_lane0/scan_in[1]; 53 of 18518 endpoints miss
            fail output_setup/shift/SS: -0.20817 ns (at least 0), u_lane7/scan_out[1] to scan_out[17]; 3 of 123 endpoints miss
            fail hold/shift/SS: -0.091411 ns (at least 0), s_axil_wdata[31] to u_control_regs/bridge_wdata[31]$_SDFFE_PP0P_/D; 174 of 18518 endpoints miss
    OPEN  ir           0 of 2 items passed, 1226 s
            fail drop/VSS: 1.5006 % (at most 1.5), 10.5 mV at u_release_buffer0/u_release_ram/u_macro (56.312, 190.8)
            fail drop/VDD: 1.5346 % (at most 1.5), 10.7 mV at clkbuf_5_28_0_core_clock_regs (349.38, 188.73)

.. list-table::
   :header-rows: 1

   * - figure
     - ``top_signoff_01``
     - ``top_signoff_02``
   * - func setup, SS (ps)
     - -191.3
     - -7.4
   * - func hold, FF (ps)
     - -38.4
     - -34.4
   * - shift hold, SS (ps)
     - -621.7
     - -91.4
   * - slew misses, SS
     - 98
     - 121
   * - gate-level bench, equivalence, RTL comparison
     - fail (SRAM clock tap)
     - pass
   * - power, IR drop
     - not measured
     - IR 1.535% VDD, 1.501% VSS
   * - routing, LVS
     - 4 shorts at the north pins
     - pass

Causes left, for the next run:

- The SRAM clock pins hang on level-5 nets of the register tree, of 490 to
  730 um of wire each (``clknet_5_5_0_core_clock_regs`` carries 15 loads over
  728 um). A buffer of its own beside each SRAM clock pin, on the early tap,
  takes that load and wire off the tree, and with it the capacitance misses
  and most clock-net slews.
- The far lanes' scan ports (``u_lane7/scan_in[0]``, ``scan_out[8]`` to
  ``[15]``) are single long wires. They need repeaters, which repair at the
  route stage did not add under the 100 ps budget.
- The shift-mode hold misses are on functional inputs, which the shift SDC
  times against scan_clk with a zero minimum delay.
- The top's registers spread from 211 to 596 ps, against the lane flops'
  536 to 593 ps.

DRC passed on the 279 of 1,392 windows that the deck draws, and power is
224.65 mW with each lane at its own run's 13.84 mW and the SRAMs as the
specification counts them. The run ended

::

    SIGNOFF FAIL dsm_top (not signed off): 16 passed; failed: gatesim, equiv, rtl, macros, routing, power, lvs, parasitics, clocks, constrained; open: ir, slack, electrical, record; not applicable: frozen, antenna, rebuilt, faults

where every check under "failed" fails only on its stale pending row. With
those rows removed, as committed, the misses left are the four open
checks, record among them because ``runs/signoff.csv`` has no top row until a
run on the ECO's database is made with ``--record``.

The ECO stage on this database (``make top-final``) found in its check
``ECO: worst setup slack -7.4 ps, worst hold slack -34.4 ps, 121 slew and 3
capacitance misses`` and ``least slew room -67.1%``, changed 226 cells (72
slew buffers, 144 hold buffers) and stopped its first routing attempt after
about 50 minutes:

::

    [ERROR DRT-1231] Pin u_release_buffer6/ram_write_data\[59\]$_SDFFE_PP0P_/SI does not have access point
    ECO: detailed routing stopped (DRT-1231)
    ECO: attempt 2, 29097 nets rerouted within 10 um of 226 changed cells

Its second attempt went from 11,630 to 256 violations by the 4th iteration
and stayed at 256 through the 64th. The stage still wrote ``8_eco.odb``,
because ``eco.tcl`` does not judge the router's count after routing, and
``make top-final`` wrote its GDS. The markers (``8_eco_drc.rpt``) are 98
metal spacing, 102 end-of-line keep-out, 21 shorts, 10 cut spacing, 7
end-of-line spacing and 18 recheck, many between VSS and the local clock
nets of the buffer controllers' write data clock gates, for example
``clknet_0_u_sample_buffer2/write_data_clock`` on M2. No sign-off run was
made on that database. The ECO must fail on router markers, and reroute
less than 29,097 nets, before it is used.

The scan shift simulation (``tests/scanshift/run.sh`` on this database's
netlist and the stitch stage's chains file) passed every chain: the top's
chain 0 (7,813 registers, the divider registers now off it) and chain 1
(133), and the 16 lane chains through the lane model. The four scan flops
left off the chains are the two early-tapped divider registers and the first
stages of the core and cfg reset synchronizers. ``make
flat-timing`` was started on this run and ``lane_signoff_06`` and had not
finished when this record was written.

