Timing constraints
==================

Each level has one SDC per mode, in ps and fF:

.. list-table::
   :header-rows: 1

   * - level
     - ``func``
     - ``shift``
   * - ``dsm_lane``
     - ``constraints/dsm_lane.func.sdc``
     - ``constraints/dsm_lane.shift.sdc``
   * - ``dsm_top``
     - ``constraints/dsm_top.func.sdc``
     - ``constraints/dsm_top.shift.sdc``

The files are arranged by clock and then by interface. Every exception carries
its reason in a comment, and there is no clock group and no full false path
between clocks. Port budgets count from the mean clock arrival at the
registers, through ``at_mean_arrival`` from the sign-off tool's SDC helper,
except at the SerDes, where the data is timed against the clk_tx pin. At the
top a budget on clk_txK (the lanes' clk_tx chain ports, and in shift mode the
SerDes data too) counts from the clk_txK edge at the port, because the clk_tx
registers are inside the lanes, where ``at_mean_arrival`` does not look.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - mode
     - defined on
     - period (ps)
     - setup / hold uncertainty (ps)
   * - ``clk_core``
     - func
     - port ``clk_core`` (both levels)
     - 941
     - 28 / 10
   * - ``clk_cfg``
     - func
     - ``u_clock_reset/u_divider_buffer/u_cell/Y``, divide-by-2 of clk_core
     - 1882
     - 56 / 10
   * - ``clk_cfg_out``
     - func
     - port ``clk_cfg_out``, divide-by-1 of clk_cfg
     - 1882
     - 56 / 10
   * - ``clk_tx0`` .. ``clk_tx7``
     - func
     - ports ``clk_tx0`` .. ``clk_tx7`` (``clk_tx`` in the lane)
     - 1882
     - 56 / 10
   * - ``scan_clk``
     - shift
     - port ``scan_clk`` at the top, port ``clk_core`` at the lane
     - 4000
     - 56 / 10
   * - ``clk_tx0`` .. ``clk_tx7``
     - shift, top only
     - ports ``clk_tx0`` .. ``clk_tx7``, standing for scan_clk
     - 4000
     - 56 / 10

Notes on the clocks:

- clk_cfg sits on the output of the clock buffer that follows the divider flop
  in ``clock_reset``, not on the flop's own output, because the clock tree
  builder stops on a generated clock at a register output. Paths between
  clk_core and clk_cfg are timed as synchronous paths of one clk_core period.
- clk_cfg_out has its source at the clk_cfg definition pin, so its latency is
  that of the clk_cfg root plus the mux and the output buffer. The 580 ps to
  680 ps window of the interface note is not an SDC check. It is measured on
  the routed top with the insertion-delay figures.
- In shift mode the lane's ``clk_core`` port carries scan_clk, because the top
  drives it from its own clk_core mux, and the lane's clk_tx mux takes its
  shift input from that port. The lane's shift SDC therefore defines
  ``scan_clk`` on ``clk_core`` alone, and both of a lane's trees share their
  path down to the lane's own muxes. The lane had a ``scan_clk`` port of its
  own until flat timing in shift (``top_signoff_10`` with ``lane_signoff_07``)
  read -60.8 ps of hold at SS on the gearbox crossings, where the top's
  clk_core and scan_clk trunks to the lanes parted at the scan_clk source.
- scan_clk has no setup uncertainty in the requirements, so it takes the 56 ps
  of the 531 MHz clocks.
- The lane's views time its clk_tx chain, SerDes data and clk_tx reset
  against the ``clk_tx`` pin, so the top's shift SDC keeps a clock on each
  ``clk_txK`` port. In shift mode those registers run on scan_clk from the
  lane's clk_core pin through the lane's mux, so that clock has scan_clk's
  4000 ps period. With the SerDes period of 1882 ps, ``top_signoff_04`` read -360.6 ps at ``scan_out[17]``
  against a budget that the mode never uses.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - clocks
   * - func
     - 0
     - 0
     - clk_core, clk_cfg, clk_cfg_out, clk_tx*
   * - shift
     - 1
     - 1
     - scan_clk (and clk_cfg_out as its forwarded copy at the top)

Both inputs are held by case analysis. In shift mode every clock mux selects
scan_clk and every ICG is open. The chains are stitched after placement,
one chain per clock root, in the order that ``flow/scripts/stitch.tcl``
writes beside the database.

The flow itself reads the func SDC with ``FLOW_SCAN_EN_FREE`` set. The SDC
then leaves ``scan_en`` free and gives it an input delay, so that placement
buffers its net (5,428 loads in a lane) and the clock-tree and routing stages
repair hold on the SI paths of the chains on the functional trees. The
shift SDC times those paths at scan_clk in sign-off. The lane gives
``scan_en`` the 450 ps of its other clk_core inputs and the top 0 ps, because
a 450 ps budget turned the enable into the lane's worst flow path (-34 ps at
the tree stage) while it only changes between shift and capture. At the top
the tree stage also frees ``scan_mode``, held in both modes, for its repair,
because its net crosses the whole die. The ECO stage reads the SDC as
sign-off does, after the extracted parasitics, so that each port budget counts
from the register that sign-off picks as nearest the clock's mean arrival. At
the lane a hold round in shift at FF follows it (``lane-hold-shift``), and then
a repair round on the routed wires with the func SDC at both corners
(``lane-repair-routed``), in which ``flow/scripts/slew_drivers.tcl`` wraps the
ECO's slew repair: the repair judges the nets that it would change without
their routed wire, so after it each driver of a pin within 10% of the slew
limit on the extracted wires takes the next larger size, a net driven by
an input port takes a buffer at the port, and an output port whose driver
stands over 40 um away takes a buffer at the port, so that its slew does not
move with the long wire at each reroute (the lane's ``cfg_rdata[15:0]``,
``runs/lane_route_18.rst``). At
the top a clock skew round follows the ECO (``top-clock-skew``,
``flow/scripts/clock_skew.tcl``), with the func SDC at the slow corner, which
measures the clk_core skew over the top's registers and the lanes' flops as
``scripts/check_targets.tcl`` does and, above 90 ps, moves a register behind a
far-sink buffer to a leaf with room for it, sizes a clock gate whose registers
come last, and puts delay before the top's register tree while the skew falls;
then a clock-pin slew round (``top-clock-slew``), with the func SDC at the
typical corner, where sign-off judges clock-pin slew; then the repair round on
the routed wires; and then
three hold rounds, each with one mode and one corner loaded
as sign-off times them (``flow/flow.mk``, ``top-hold-func``, ``top-hold-shift``
and ``top-hold-shift-fast``): the func SDC at the fast corner, where a session
with both corners gives the divided clk_cfg the slow corner's latency up to
its divider; the shift SDC at the slow corner, where the clk_cfg chain head
misses most, since its hold rests on the difference between two tree
latencies; and the shift SDC at the fast corner, where the clk_core chain head
was left 1.6 ps short after the slow-corner round (``top_signoff_06``).

In shift mode the reset ports ``core_rst_n`` and ``cfg_rst_n`` take their input
delay from the scan_clk edge at the port, as the SerDes resets take theirs from
the clk_tx port, with no reference register: the 941 ps ``set_max_delay
-ignore_clock_latency`` that times them ignores the capture clock's latency, so
a reference register's tree latency on the launch side would count against
the budget alone.

Margins and electrical limits
-----------------------------

- Setup uncertainty 28 ps on clk_core and 56 ps on the other clocks, hold
  uncertainty 10 ps everywhere.
- OCV: ``set_timing_derate`` 0.95 early and 1.05 late on cell and net delays.
- The SRAMs (``fakeram_256x64``, ``fakeram7_128x64``) have only a typical
  view, so their cell delays carry 0.90 early and 1.10 late at every corner.
  Timing figures through them are estimates.
- At the top each lane instance carries 0.87 early on its cell delays. The
  lane's view has one clock-to-output arc per output and edge, taken from the
  lane's late search without derates, and the top's early search uses that
  arc too. The lane's own early arrival at an output, with the lane's
  derates and its shorter clock and data paths, is lower: its ratio to the
  late arrival is 0.892 at SS, 0.898 at TT and 0.902 at FF on
  ``lane_route_18`` at worst (``scan_out[0]`` at SS, ``cfg_rdata[12]`` at TT
  and FF; 0.884, 0.891 and 0.895
  on ``lane_route_16``). ``make lane-early-derate``
  times the routed lane at each corner and fails when the top's figure is
  above that ratio. Flat timing reads the same SDC on the hierarchical
  netlists, where the derate on a hierarchical instance changes no delay.
- The lane's views are written with the lane SDC's 10 fF output load, which
  the clock-to-output arcs carry on top of the load at the top. The ratio
  above is taken at that load too, so it misses the offset: flat timing of
  ``top_route_18`` read lane outputs driven by small cells up to 13.5 ps
  earlier than their views at FF. The top's hold rounds at FF therefore
  derate the lane instances' early cell delays to 0.80 (``flow/flow.mk``),
  and flat timing judges the result.
- Maximum transition 160 ps, half of the 320 ps at which the kit's Liberty
  tables end. Maximum capacitance 60 fF, below the 92 fF of a BUFx2.
  Maximum fanout 20.
- Every input is driven by a ``BUFx4_ASAP7_75t_L`` and every output sees
  10 fF.

Top-level ports
---------------

The budgets are those of the interface note. They are written as follows:

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - reference
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tready``
     - clk_core
     - mean arrival
   * - ``s_axil_*``, ``irq``
     - clk_cfg
     - mean arrival
   * - ``txK_data``
     - clk_txK
     - the clk_txK pin (setup as ``-max``, hold as a negative ``-min``)
   * - ``core_rst_n``, ``cfg_rst_n``, ``txK_rst_n``
     - none
     - bounded, see below

Lane ports
----------

Every lane port except the clocks, ``tx_rst_n`` and ``tx_data`` is on clk_core
and has a register on both sides of the boundary. The top balances its own
flops to the 595 ps insertion delay of the lane flops, and the requirements
allow 100 ps of clk_core skew across the two levels. We split a boundary path
as follows:

- One period less the setup uncertainty leaves 941 - 28 = 913 ps from the
  launching flop's clock to the capturing flop's clock.
- The outside side of an input is the top flop's offset from the common mean
  (up to 50 ps late), its clock-to-Q at SS (about 50 ps for DFFHQNx1, 65 ps
  once it is a scan flop) and the route across the top band. With 335 ps for
  the route this gives an input delay of 450 ps.
- The lane keeps 913 - 450 = 463 ps for its input buffer, route and setup, of
  which 50 ps cover its own capturing flop being early.
- Outputs are split the same way: the lane has 463 ps from its clock to the pin,
  clock-to-Q included, and the top has 450 ps for its route, its setup time
  (about 10 ps at SS) and 50 ps of skew.
- Hold: both minimum delays are 0. The lane must not change an output before
  its own mean arrival plus the hold uncertainty, and the top must not change
  an input before the lane's mean arrival. What skew leaves over is repaired at
  the top, which times the lane through its Liberty view.

.. list-table::
   :header-rows: 1

   * - lane ports
     - clock
     - input delay (ps)
     - output delay (ps)
   * - ``core_reset``, ``smp_*``, ``blk_*``, ``bits_*``, ``rel_*``, ``cfg_*``,
       ``irq_level``
     - clk_core, mean arrival
     - 0 to 450
     - 0 to 450
   * - ``tx_data``
     - clk_tx, pin
     -
     - -40 to 660
   * - ``scan_in[0]``, ``scan_out[0]`` (func)
     - clk_core, mean arrival
     - 0 to 450
     - 0 to 450
   * - ``scan_in[1]``, ``scan_out[1]`` (func)
     - clk_tx, mean arrival
     - 0 to 900
     - 0 to 900
   * - ``s_axis_*`` and ``s_axil_*`` inputs (shift)
     - scan_clk, mean arrival
     - 500 to 1000
     - 0 to 1000
   * - every other port but the clocks (shift)
     - scan_clk, mean arrival
     - 0 to 1000
     - 0 to 1000

SerDes ports
------------

The lane's ``clk_tx`` and ``tx_data`` pins stand 1.08 um above the top's
ports. The lane takes the whole SerDes budget against its ``clk_tx`` pin, and
the top's func SDC gives each ``txK_data`` port the same budget against its
``clk_txK`` port. On its way out each data bit passes its strip buffer (see
the floorplan note, Port strip), whose delay the split does not count.

We cover the buffer by the real slack at the top and do not charge it to the
lane. The top times the lane's clock-to-pin arc, the buffer and the wires
together against the port budget, so the top's own timing fails if the buffer
does not fit. In ``top_strip_02``, after the top's tree stage, the SerDes
ports read as follows. The column without buffers is the same database with
the 72 buffers taken out in the timing session.

.. list-table::
   :header-rows: 1

   * - at SS, propagated clocks (ps)
     - without strip buffers
     - with strip buffers
   * - strip buffer, lane pin to buffer output
     -
     - 48.4 to 48.8
   * - worst setup slack at the ``txK_data`` ports
     - +385.9
     - +377.6
   * - worst hold slack at the ``txK_data`` ports
     - +622.5
     - +627.2

The buffer takes the 10 fF port load off the lane's output, so setup loses
only 8.3 ps. On the worst path the data leaves the lane's pin at 742.2 ps.
The lane's view was written from its tree stage without extraction, so these
slacks are estimates.

Clock ports are exempt from the port buffers. ``clk_txK`` runs straight from
its port to the lane's ``clk_tx`` pin and the lane's clk_tx mux behind it. A
buffer there would add its delay to the lane's clk_tx insertion, and with it
to every data bit against the port's clock. Sign-off's ``port_buffers``
counts the data and reset ports alone (72 in ``top_route_05``), not the
clock ports.

Scan ports
----------

- In func mode the chains carry nothing. The lane's scan ports keep the
  budget of the other ports of their chain's clock, so that nothing is left
  untimed once the chains are stitched: 450 ps on clk_core and 900 ps (half
  the period) on clk_tx.
- At the top, chain 0 and the even lane chains are on clk_core, chain 1 on
  clk_cfg and chain 3 + 2k on clk_txK, and every scan port has 100 ps in func
  mode. The tester holds the scan inputs static in this mode, and lane 7's
  chain head lies over 500 um from the west pins, where a 450 ps budget left
  -178 ps at global route (``top_route_02``).
- The top's budgets on chain 3 + 2k count from the clk_txK edge at the port.
  The lane's view asks the data at the lane's ``scan_in[1]`` to be held until
  145 ps (FF) to 211 ps (SS) after its clk_tx pin in the committed lane views,
  most of it the lane's own clk_tx tree, so the top's clock tree stage puts
  delay buffers before each lane's ``scan_in[1]`` until its hold slack is
  20 ps. The hold check stays in func mode, where the port carries nothing,
  because sign-off keeps a hold check on every clocked port. A false path
  there would not save the delay, since the shift SDC asks the same hold of
  these ports.
- In shift mode every port, scan and functional, has 1000 ps (a quarter of
  the scan_clk period) outside the block for the tester. The functional inputs
  are held by the tester during shift and change no earlier than 500 ps after
  scan_clk, so their minimum delay is 500 ps. Every register captures its scan
  input in this mode, so these inputs reach no captured data. With a zero
  minimum, ``top_signoff_02`` read shift hold of -91.4 ps on them at SS.

Crossings and asynchronous inputs
---------------------------------

- clk_core and clk_tx meet only in the gearbox. Paths between them in both
  directions get ``set_max_delay -ignore_clock_latency 941`` and
  ``set_false_path -hold``. The bound keeps the Gray pointer bits within one
  clk_core cycle of each other, and keeps a FIFO word settled before its
  pointer is seen on the other side.
- Every reset port (``core_rst_n``, ``cfg_rst_n``, ``txK_rst_n`` and the lane's
  ``tx_rst_n``) goes only to a synchronizer. It has an input delay of 0 for
  ``check_setup``, ``set_max_delay -ignore_clock_latency 941`` from the port and
  no hold check, in both modes. At the top the clk_tx synchronizers are inside
  the lanes, so the bound names only the port.
- clk_cfg and clk_core are one clock family and are timed without exceptions.

In shift mode the crossings are ordinary scan_clk paths. Their hold checks
are met by repair like any other shift path.

Use in the flow
---------------

- The SDC sources ``/opt/signoff/sdc.tcl``. Before the clock tree exists,
  ``at_mean_arrival`` gives only the clock, and once ``::clock_tree_built`` is
  1 it adds the reference pin nearest the mean. The file is therefore read
  again after clock tree synthesis, once. A third reading fails, because
  OpenSTA can't replace an input delay that has a reference pin.
- The synthesis period for ABC is the first ``-period`` of the func SDC, which
  is clk_core's 941 ps at both levels.
- The lane's timing views are written with ``LANE_VIEWS`` set in the
  environment, which leaves the clock ports without a driving cell. The views
  must not carry that cell's delay in every arc. Sign-off runs without the
  variable, and fails the driver check when it is set.

Early sign-off
--------------

We ran ``signoff run --early`` on the synthesized netlists of both levels with
the port entries of the next section. Both levels gave SIGNOFF PARTIAL with
sdc, constrained and exceptions passed. The lane's 12 exceptions cover 150
endpoints and the top's 10 cover 40. Placement is judged only on a placed
database. Scan outputs, paths into the lanes at the top, and whether the scan
port exceptions match a path are judged only after stitching and with the
lane's Liberty view.

Sign-off port entries
---------------------

The sign-off check compares every port's delays, driver and load with a
``[[timing.port]]`` entry, and the first entry that matches a port binds it.
The locked limits cover only the top's functional ports in func mode, so the
project's configurations add these entries after them:

.. list-table::
   :header-rows: 1

   * - configuration
     - name
     - modes
     - input (ns)
     - output (ns)
   * - ``dsm_lane``
     - ``tx_data*``
     - func
     -
     - -0.040 to 0.660, against the pin
   * - ``dsm_top``
     - ``scan_*``
     - func
     - 0 to 0.1
     - 0 to 0.1
   * - ``dsm_lane``, ``dsm_top``
     - ``*``
     - func
     - 0 to 0.450
     - 0 to 0.450
   * - ``dsm_lane``, ``dsm_top``
     - ``*``
     - shift
     - 0 to 1.0
     - 0 to 1.0

Every entry names driver ``BUFx4_ASAP7_75t_L`` and ``load_ff = 10``.
