top_route_05: the top rebuilt from its clock tree stage with the corrected lane latency, and top_signoff_05
===========================================================================================================

``make top-final`` with the clock tree, route and ECO scripts of commit afc84bd
(the placed and stitched database of ``top_route_04`` kept), on 8 threads, and
``signoff run signoff/dsm_top.toml --record`` on the final database
(``top_signoff_05``). The report line ``after repair`` of the clock tree
stage printed functional arrivals polluted by ``scan_mode``'s data path,
which that stage frees for repair; the script now holds it at 0 for that
report, which changes no cell of the database.

.. image:: img/top_route_05.png
   :width: 600

What changed in the clock tree stage
------------------------------------

- The lane's clk_core latency is read from the ``clk_core`` group of the
  lane's view. The old search, a Tcl expression whose first quantifier is
  greedy, made its non-greedy part greedy too and read clk_tx's 294 ps for
  clk_core's 242 ps, so the top had been balanced to lanes 52 ps later than
  they are: ``top_route_04`` ended with clk_core at 514 ps at the lane flops.
- The stage's arrivals are late ones (the SDC's 5% derate), so the 595 ps and
  420 ps targets and the view's nominal latency are raised by 5%.
- Clock wires are estimated on M7 at the top. On ``top_route_04``'s final
  database, M7 estimates read the top registers within 2 ps of the extracted
  parasitics and the lane pins within 16 ps, where M5 read them 34 and 27 ps
  late.
- Eight sample-buffer clock gates more than 80 um from their leaf buffer
  (104 to 116 um) got a BUFx4 of their own; ``top_signoff_04`` had 192.4 ps
  of slew at one of them.
- Lane 0's west scan ports (``scan_in[2]``, ``scan_in[3]``, ``scan_out[2]``,
  ``scan_out[3]``) get a buffer at the port.
- ``scan_in[0]`` and ``scan_in[1]`` get hold delay measured in shift mode
  (3 and 2 BUFx4 at the stage's estimate of 42 and 57 ps).
- The top repairs setup with a 40 ps margin at the tree and route stages and
  30 ps at the ECO, and hold with 8 ps at the ECO, against flat timing.

::

    clk_core before balance: top registers 428 ps, lane registers 549 ps
    tree_balance: 558 ps after 5 delay buffers
    clk_core_common: 628 ps after 3 delay buffers
    after the port and head buffers: func: clk_core top registers 633 ps, lane clk_core pins 375 ps (lane registers 628 ps with the view's 254 ps), clk_cfg registers 603 ps (late)
    after the port and head buffers: shift: clk_core registers 864 ps, clk_cfg registers 872 ps, lane scan_clk pins 602 ps

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - clock tree
     - 418
     - 177 hold buffers, then RSZ-0064 (clk_cfg hold -81.2 ps with both corners loaded)
   * - route
     - 1,596
     - no overflow (``Total 5561670 592754 10.66% 0 / 0 / 0``), 0 router violations
   * - ECO
     - 2,103
     - 53 buffers, 22 resized, 6 hold buffers then RSZ-0064; 0 router violations in the first attempt
   * - final and GDS
     - 34
     -

::

    ECO: worst setup slack 5.0 ps, worst hold slack -59.6 ps, 57 slew and 0 capacitance misses
    ECO: attempt 1, 35995 nets rerouted within 3 um of 867 changed cells

Sign-off
--------

::

    SIGNOFF OPEN dsm_top (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record
    fail port_buffers: 72 ports meet logic with no buffer or pad between: tx0_data[0], tx0_data[1], tx0_data[2], tx0_data[3], tx0_data[4] and 67 more
    fail hold/func/FF: -0.003036 ns (at least 0), u_sample_buffer4/ram_write_data[20]$_SDFF_PP0_/QN to u_sample_buffer4/u_sample_ram/u_macro/wd_in[20]; 1 of 18518 endpoints miss
    fail setup/shift/SS: -0.011721 ns (at least 0), core_rst_n to u_clock_reset/u_core_reset_sync/first_stage$_SDFF_PP0_/D; 2 of 18528 endpoints miss
    fail hold/shift/SS: -0.033708 ns (at least 0), scan_in[1] to u_control_regs/bridge_wait[1]$_SDFFE_PP0P_/SI; 1 of 18518 endpoints miss
    fail hold/shift/TT: -0.019521 ns (at least 0), scan_in[1] to u_control_regs/bridge_wait[1]$_SDFFE_PP0P_/SI; 1 of 18518 endpoints miss
    fail hold/shift/FF: -0.007264 ns (at least 0), scan_in[1] to u_control_regs/bridge_wait[1]$_SDFFE_PP0P_/SI; 2 of 18528 endpoints miss

.. list-table::
   :header-rows: 1

   * - item
     - ``top_signoff_04``
     - ``top_signoff_05``
   * - func setup, SS (ps)
     - +4.3
     - +21.3
   * - func hold, SS / TT / FF (ps)
     - +19.6 / +11.6 / +1.3
     - +16.9 / +10.8 / -3.0
   * - shift setup, SS (ps)
     - -360.6 at ``scan_out[17]``
     - -11.7 at ``core_rst_n`` (``scan_out[17]`` met)
   * - shift hold, SS / TT / FF (ps)
     - -78.8 / -56.2 / -36.3
     - -33.7 / -19.5 / -7.3, the clk_cfg chain head
   * - slew
     - 1 pin, 192.4 ps
     - none
   * - port_buffers
     - 75 ports
     - 72 ports, the SerDes data and resets
   * - IR drop, VDD / VSS
     - 1.488% / 1.500%
     - 1.488% / 1.4997% (at most 1.5)
   * - power
     - 224.48 mW
     - 224.53 mW, with the SRAMs counted as specified, so an estimate
   * - DRC, LVS, routing, equivalence, gate-level bench, clocks
     - pass
     - pass (DRC on 279 of 1,392 windows)

The shift setup miss at the reset ports: their shift input delay was counted
from the scan_clk register nearest the mean, which sits 770 ps into the tree
in that mode, and the 941 ps bound from the port then had 11.7 ps too little.
Counting it from the scan_clk edge, as the SerDes resets are counted, is the
fix; it is not made yet.

The clk_cfg chain head: sign-off counts ``scan_in[1]`` from
``u_sample_buffer1/packed_samples[5]`` (770.7 ps early at SS), while the clock
tree stage measured it from a register nearer the mean of the top's own
registers, so two delay buffers left 33.7 ps to go.

The func hold miss is at an SRAM's data input at FF. The flow's ECO repair,
with both corners loaded, stopped on clk_cfg paths that only that view misses
(RSZ-0064) and added 6 hold buffers; 394 func endpoints were under 10 ps at FF.

``port_buffers`` now counts only the SerDes data and resets on the south
edge. Each lane abuts its SerDes there, as the architecture places it, with
no row between lane and die edge, and drives or receives each of those ports
through one buffer or inverter of its own; sign-off reads the lane as an
abstract and cannot see those. It stays open as a ``tool:`` row, and
``scripts/check_lane_port_buffers.py`` stands in (below).

Own checks
----------

On this database and its sign-off netlists: ``make scanshift-top`` passes all
18 chains. ``make targets-top``:

::

    clk_core insertion, top registers (ps)   539 / 581 / 632                                   reported
    clk_core at the lane pins (ps)           350 / 358 / 364                                   reported
    clk_core insertion, lane flops (ps)      568 / 598 / 620                mean 595 +- 60     PASS
    clk_core skew, top and lanes (ps)        93                             <= 100             PASS
    clk_cfg insertion (ps)                   548 / 555 / 561                mean 420 +- 42     FAIL
    clk_txK insertion, lane flops (ps)       339 / 341 / 343                mean 350 +- 35     PASS
    SRAM clock pins (ps)                     555 / 573 / 588                                   reported

``make hold-top``:

.. list-table::
   :header-rows: 1

   * - group
     - buffers
     - area (um2)
     - share of 6,545.3 um2
   * - clock crossings
     - 743
     - 54.9
     - 0.84%
   * - macro inputs
     - 842
     - 61.4
     - 0.94%
   * - scan inputs
     - 1,435
     - 104.6
     - 1.60%
   * - other paths
     - 3,181
     - 232.2
     - 3.55%
   * - total
     - 6,201
     - 453.0
     - 6.92%

``scripts/check_lane_port_buffers.py`` on the sign-off netlists of
``top_signoff_05`` and ``lane_signoff_07``: 80 top ports run straight to a
lane pin (the 72 SerDes ports and the 8 clk_tx ports), each meets one buffer
or inverter in the lane, ``LANE_PORT_BUFFERS PASS``.

Flat timing (``scripts/flat_timing.tcl`` with ``lane_signoff_07``,
THREADS=4):

::

    func   SS     setup        -7.2  u_register_bridge/cfg_wdata[7]$_SDFFE_PP0P_/QN -> u_lane7/u_lane_regs/access_wdata[7]$_SDFF_PP0_/D
    func   SS     hold         16.4  u_lane0/u_submod[2]/u_overload/over[5]$_SDFF_PP0_/QN -> u_lane0/u_submod[2]/u_overload/g_state[4].value[5]$_SDFF_PP0_/SI
    func   FF     hold         -3.0  u_sample_buffer4/ram_write_data[20]$_SDFF_PP0_/QN -> u_sample_buffer4/u_sample_ram/u_macro/wd_in[20]
    shift  SS     hold        -71.5  u_lane1/u_gearbox/write_gray[0]$_SDFFE_PN0P_/QN -> u_lane1/u_gearbox/u_write_pointer_sync/first_stage[0]$_SDFF_PP0_/D
    shift  TT     hold        -56.1  (same path)
    shift  FF     hold        -47.8  (same path)
    FLAT_TIMING FAIL

- The register bus into lane 7 improved from -30.3 to -7.2 ps. The lanes'
  views read it 35.6 ps better than flat timing (+28.4 ps in sign-off), so
  the ECO's 30 ps setup margin fell short.
- The shift hold miss is a lane's clk_core-to-clk_tx crossing, a data path
  that the SDFH registers do not capture in shift mode, where they take their
  scan input; sign-off times it all the same, and so does this check. Its
  cause is the top: in shift mode the scan_clk trunk reaches the lanes'
  scan_clk pins about 56 ps (nominal, SS) after the clk_core trunk reaches
  their clk_core pins (root 486 against 439 ps, trunk 149 against 139 ps),
  while the clock tree stage's estimate had them 7 ps apart. The lanes' own
  sign-off times both pins as one clock.
- With the clk_txK reference that the shift SDC needs for the lanes' views,
  ``top_signoff_04`` read -444.0 ps at the clk_tx chain heads. Timed on
  scan_clk, as the tester drives those ports, they no longer appear here.

After the run
-------------

A hold round after the ECO was tried and is not part of the flow: sessions
that load one mode each (func at the fast corner alone, where the flow's
check read the same -3.0 ps as sign-off, then shift at both corners), with the
SDC read after the parasitics. Its first try failed after routing, because
the stage name in ``eco.tcl`` was overwritten by an instance name in its
repair loop; the second ran for over 90 minutes without reaching its repair
and was stopped. Nothing of it landed.
