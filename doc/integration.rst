Chip integration notes
======================

``dsm_top`` is delivered as one hard macro of 587.952 x 236.520 um
(``top_signoff_18``). It holds the eight ``dsm_lane`` macros in a row 1.08 um
above its south edge, over a strip of port buffers, and the sixteen SRAMs and
the shared logic in the band above them. Each lane's SerDes abuts the south
edge under its own lane. Ports and registers are given in the interface note,
and the clock plan in the specification (Clocking).

Figures name the run they come from (``runs/``). The hand-off set is built
from ``top_route_20``: the lane of ``lane_route_18`` with its committed
views, signed off as ``lane_signoff_18`` and again as ``lane_signoff_19`` in
the top's build folder, and the top, built on those views as
``top_route_18``, finished with hold rounds that time the lanes' outputs
pessimistically, and signed off as ``top_signoff_20``. Both gave SIGNOFF
PASS, and the own checks ran on the same databases, flat timing across both
levels included (hold +3.5 ps at FF). Figures that name ``top_route_18``
hold for ``top_route_20``, which changed 23 cells. ``make handoff`` puts the same reports in the set (``targets.txt`` and
``hold_buffers.rst`` of each level). Figures below that name ``top_route_14``
or ``top_signoff_14`` are from the RTL before the sub-modulator hand-over and
have not been renewed.

Clocks at the ports
-------------------

Insertion is counted from the clock's edge at our own pin to the register
clock pins, at SS with extracted parasitics, midway between the early and the
late search (``scripts/check_targets.tcl``). Measured values are the mean,
with the least and the greatest in parentheses.

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period (ps)
     - target
     - measured (ps)
   * - ``clk_core``
     - ``clk_core``, north edge centre
     - 941
     - 595 ps at the lane flops, top flops balanced to it, skew at most
       100 ps over both levels
     - 593 (564 to 621) at the lane flops, 578 (548 to 621) at the top's,
       skew 73
   * - ``clk_cfg``
     - none, divided by 2 inside the block
     - 1,882
     - 420 ps at its registers, met from 399 to 441 ps
     - 440 (437 to 442)
   * - ``clk_cfg_out``
     - ``clk_cfg_out``, west edge, output
     - 1,882
     - at the pin 580 ps to 680 ps after ``clk_core`` at ours
     - 637
   * - ``clk_tx0`` .. ``clk_tx7``
     - south edge, under lane K
     - 1,882
     - 350 ps at the lane flops
     - 343 (341 to 346), of which 339 inside the lane (mean)
   * - ``scan_clk``
     - west edge
     - 4,000
     - none, shift mode only
     -

The measured column is that of ``top_route_18``. The tree stage balances
clk_cfg above its target, because the stage's own repair and the routed
wires each take about 24 ps off it (``top_route_12`` read 398 ps with a
24 ps allowance). A clock skew round on the routed top (``top-clock-skew``)
measures the clk_core skew over both levels and repairs it. In
``top_route_18`` it read 97.3 ps as routed and sized the clock gate of
``u_sample_buffer3``'s response registers and its far-sink buffer, which came
last, to reach 74.3 ps (73 ps on the final top).

The SRAM clock pins hang on the register tree ahead of the flops that drive
them: 569 ps mean, 560 to 578 ps (``top_route_18``).

The AXI4-Lite master must clock its flops 420 ps after ``clk_core`` reaches
our ``clk_core`` pin (interface note, AXI4-Lite control port), and the 850 ps
AXI4-Lite budgets count from the mean arrival of our clk_cfg registers. The
divider, the clk_cfg mux and every clk_cfg register are placed in a region
between the two SRAM pairs under the clk_core pin at the north centre
(``flow/scripts/cfg_region.tcl``). ``clk_cfg_out`` is taken at the clk_cfg
root and crosses the die to its west pin, so it reaches the pin well after our
clk_cfg registers are clocked. A master tree fed from that pin therefore
clocks its flops later than ours by at least the difference of the two rows
above, and the 420 ps rule cannot be met from it. This is open
(``top_clk_cfg_out_window``). Until it is settled, the master's clock should
be derived from ``clk_core`` with ``clk_cfg_out`` as the phase reference.

Port budgets
------------

Every input is driven by a ``BUFx4_ASAP7_75t_L`` and every output sees 10 fF.
A budget is the delay outside the block, counted from the clock's mean
arrival at our registers unless the SerDes pin is named. Budgets at the top
(from ``constraints/dsm_top.func.sdc`` and ``dsm_top.shift.sdc``):

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - func: clock, counted from
     - func in / out (ps)
     - shift in / out (ps)
   * - AXI4-Stream
     - ``s_axis_tdata``, ``s_axis_tvalid`` / ``s_axis_tready``
     - clk_core, mean arrival
     - 60 to 420 / 0 to 470
     - 500 to 1000 / 0 to 1000
   * - AXI4-Lite, interrupt
     - ``s_axil_*``, ``irq``
     - clk_cfg, mean arrival
     - 0 to 850 / 0 to 850
     - 500 to 1000 / 0 to 1000
   * - SerDes data
     - ``txK_data[7:0]``
     - clk_txK, at the ``clk_txK`` pin
     - out -40 to 660
     - out 0 to 1000, on clk_txK, mean arrival
   * - core and cfg resets
     - ``core_rst_n``, ``cfg_rst_n``
     - clk_core, mean arrival
     - 0, at most 941 ps to the synchronizer, no hold check
     - 0 from the scan_clk edge at the port, same bound
   * - SerDes resets
     - ``txK_rst_n``
     - clk_txK, at the pin
     - 0, at most 941 ps, no hold check
     - the same
   * - scan, clk_core chains
     - ``scan_in``, ``scan_out`` [0], [2], [4] .. [16]
     - clk_core, mean arrival
     - 0 to 100 / 0 to 100
     - 0 to 1000 / 0 to 1000 on scan_clk
   * - scan, clk_cfg chain
     - ``scan_in[1]``, ``scan_out[1]``
     - clk_cfg, mean arrival
     - 0 to 100 / 0 to 100
     - 0 to 1000 / 0 to 1000 on scan_clk
   * - scan, clk_tx chains
     - ``scan_in``, ``scan_out`` [3 + 2K]
     - clk_txK, mean arrival
     - 0 to 100 / 0 to 100
     - 0 to 1000 / 0 to 1000 on clk_txK
   * - test mode
     - ``scan_mode``, ``scan_en``
     - held at 0
     -
     - held at 1

In shift mode each ``clk_txK`` port keeps a clock of 4,000 ps that stands for
scan_clk, because the lane views time their clk_tx side against that pin
(constraints note, Clocks). The functional inputs change no earlier than
500 ps after scan_clk in this mode.

The lane's budgets below are generated from its two SDC files, so that a
change on either level can be checked against the other. ``make
port-budgets`` writes the table and ``make port-budgets-check`` fails when it
no longer matches the SDC files. The hand-off set carries it only when it
matches. The top owns the other side of each budget: a lane input must be
driven within 450 ps of the lane's mean clk_core arrival, and a lane output
leaves the top 450 ps for its route, its setup and the skew between levels
(constraints note, Lane ports).

.. include:: lane_port_budgets.rst

Pins
----

The LEF of the set is the reference for pin positions. ``place_pins`` orders
the pins within the regions below, so their order along an edge can change
from one build to the next, except on the south edge.

.. list-table:: Top pins
   :header-rows: 1

   * - edge
     - ports
     - placement
   * - north
     - ``s_axis_tdata[16k+15:16k]``
     - above lane k
   * - north
     - ``s_axis_tvalid``, ``s_axis_tready``, ``clk_core``
     - within 3 um of the centre
   * - west
     - ``s_axil_*``, ``irq``, ``clk_cfg_out``, ``core_rst_n``,
       ``cfg_rst_n``, ``scan_*``
     - the band's part of the edge
   * - south
     - ``clk_txK``, ``txK_rst_n``, ``txK_data[7:0]``
     - under lane K's own pins, same layer (M5) and size

Signal pins are on M4 (west edge) and M5 (north and south edges). Each
SerDes abuts the south edge under its lane, and its ten pins span less than
1 um there. On the lane of ``lane_route_09`` (64.800 x 180.360 um,
``views/dsm_lane/dsm_lane.lef``) they run west to east from 31.920 um to
32.808 um of the lane's width, 0.096 um apart: ``clk_tx``, ``tx_data[7]``,
``[3]``, ``[6]``, ``[1]``, ``[5]``, ``[2]``, ``tx_rst_n``, ``[4]``, ``[0]``.
Lane K starts at K x (lane width + 9.936 um) from the west edge of the die,
and every lane stands 1.08 um above the south edge, so a top pin lies 1.08 um
below its lane pin.

Each of the 72 SerDes data and reset ports has a ``BUFx2_ASAP7_75t_L`` of its
own at the top. The buffers are fixed in a strip of two rows under the lane
pins, each at the free site nearest its pin (``flow/scripts/floorplan_top.tcl``,
with the rules in ``scripts/check_floorplan.py`` and the floorplan note, Port
strip). Behind each of these pins the lane keeps its own buffer, which ``make
lane-port-buffers`` checks. The ``clk_txK`` ports run straight to their lane
pins, because a buffer there would delay the lane's clk_tx tree and with it
every data bit against the port's clock. Sign-off's ``port_buffers`` check
passes at the top with the strip (``top_signoff_14``).

Resets
------

Every reset port is asynchronous, active low and synchronized inside the
block, but every flop resets synchronously, because no kit scan flop has an
asynchronous reset. The clocks must therefore run for the whole minimum
length:

.. list-table::
   :header-rows: 1

   * - port
     - minimum low time
     - what it resets
   * - ``core_rst_n``
     - 16 clk_core cycles and 4 cycles of every clk_txK
     - ingest, sample and release buffers, the clk_core logic of every lane
   * - ``cfg_rst_n``
     - 16 clk_core cycles
     - the clk_cfg divider, the AXI4-Lite slave and the global registers
   * - ``txK_rst_n``
     - 4 clk_txK cycles and 8 clk_core cycles
     - the clk_tx side of lane K's gearbox

A power-up sequence that meets these rules:

- Start clk_core and every clk_txK with all reset ports low.
- Release ``cfg_rst_n``. ``clk_cfg_out`` starts with its first edge after the
  release, and the AXI4-Lite outputs and ``irq`` are undefined until that
  edge. The master is reset by the same ``cfg_rst_n``.
- Release ``core_rst_n``. The first cycle in which ``s_axis_tready`` is high
  is given in the specification (Sample buffer (top)).
- Write ``RELEASE_LATENCY`` before the first beat, if the reset value is not
  wanted. It must not be written while a stream runs. Its reset value is
  1,136 clk_core cycles, and the interface note allows 700 to 1,144.
- ``txK_rst_n`` can be released in any order. A lane whose SerDes reset is
  released later resumes at a block boundary on the unchanged schedule.

What a later reset of one domain does to the others is given in the
specification (Resets), and what the AXI4-Lite outputs do through a later cfg
reset in the interface note (Reset ports).

Scan
----

There are 18 chains, one per clock root, stitched by location after
placement. The lane's tree stage then orders its chains within clock leaves.
In func mode ``scan_mode`` and ``scan_en`` are 0. In shift mode both are 1,
and every flop is clocked by scan_clk:

- The top's clk_core and clk_cfg registers take it through their domain's
  clock mux.
- Each lane gets it at its ``clk_core`` pin, through the top's clk_core mux
  and trunk. The lane has no ``scan_clk`` port.
- Inside the lane the clk_core registers take it from that pin, and the
  clk_tx registers through the lane's clk_tx mux, whose shift input is the
  same pin. Both of a lane's trees therefore share their path down to the
  lane's own muxes (RTL changes after the freeze, Lane shift clock from
  clk_core).

.. list-table::
   :header-rows: 1

   * - chain
     - registers
     - length
     - counted in
   * - ``scan_in[0]`` to ``scan_out[0]``
     - top clk_core
     - 7,813
     - ``5_1_stitch.chains`` of ``top_route_14``
   * - ``scan_in[1]`` to ``scan_out[1]``
     - top clk_cfg
     - 133
     - ``5_1_stitch.chains`` of ``top_route_14``
   * - ``scan_in[2+2k]`` to ``scan_out[2+2k]``
     - lane k clk_core
     - 5,297
     - ``6_cts.chains`` of ``lane_route_09``
   * - ``scan_in[3+2k]`` to ``scan_out[3+2k]``
     - lane k clk_tx
     - 81
     - ``6_cts.chains`` of ``lane_route_09``

The order of each chain is in the file named, beside each level's database.
A load of the longest chain takes 7,813 scan_clk cycles (31.3 us at 250 MHz).
The scan shift simulation passes on all 18 chains (``top_route_14``, ``make
scanshift-top``).

Some scan flops are on no chain. Their SI is tied low, so in shift mode a
synchronizer first stage loads 0, while the two divider registers, whose SE
is tied low as well, keep taking their functional inputs. Scan loads none of
them.

.. list-table::
   :header-rows: 1

   * - registers
     - level
     - SE
     - reason
   * - the first stages of ``u_clock_reset/u_core_reset_sync`` and
       ``u_clock_reset/u_cfg_reset_sync``
     - top
     - ``scan_en``
     - A first stage samples an asynchronous input, so it drives nothing but
       its second stage.
   * - the first stages of ``u_tx_reset_sync`` and of the gearbox's five
       synchronizers, ten flops since both pointer synchronizers are three
       bits wide
     - lane
     - ``scan_en``
     - the same
   * - ``u_clock_reset/divider`` and ``u_clock_reset/divider_reset``, the
       clk_cfg divider and its stop flop
     - top
     - tied low
     - They are clocked from an early tap right after the clk_core mux, well
       ahead of the clk_core registers (specification, Clocking). A chain
       through them would need several hundred picoseconds of hold delay, and
       ``scan_en`` would miss setup at them.

Power
-----

.. list-table::
   :header-rows: 1

   * - level
     - supply pins
     - other supply layers
     - signal layers
   * - ``dsm_top``
     - VDD and VSS on M9, vertical straps 1.6 um wide at a 21.6 um pitch
     - M8 mesh, M7 straps down to the lanes' M6 pins, M5 and M6 straps and
       M1, M2 rails in the band
     - up to M7
   * - ``dsm_lane``
     - VDD and VSS on M6, horizontal straps 0.288 um wide at a 5.4 um pitch
     - M5 straps, M1 and M2 rails
     - M2 to M6

The chip must feed every M9 strap of the top. The requirements allow 2% of
static drop on each rail, which we split as 0.5% inside a lane and 1.5% at the
top, counted from the M9 pins. The chip's own drop above the M9 pins is not
part of this budget.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - measured
   * - lane static drop, worst rail
     - 0.5%
     - 0.281%, 1.97 mV (``lane_signoff_12``)
   * - top static drop, VDD / VSS
     - 1.5%
     - 1.231% / 1.281%, worst 8.97 mV on VSS at ``u_release_buffer7``'s
       SRAM (``top_signoff_14``), with the lanes' current
   * - power, workload at TT
     -
     - 229.4 mW for the block (``top_signoff_14``), of which 14.44 mW a lane
       (``lane_signoff_12``, the lane bench's workload run)

The lane's committed Liberty has no power tables. Sign-off counts each lane
with the power of the lane's own run in the same build folder, in the
block's power and as each lane's current in the top's IR-drop analysis
(``top_signoff_14``). Run without the lane's run beside it
(``top_signoff_12``), the top read 113.9 mW and 1.272%, with the lanes at
0 W.

SRAM figures
------------

The sixteen SRAMs (``fakeram_256x64`` for samples, ``fakeram7_128x64`` for
released words) come with a typical Liberty view only. Every figure that
passes through them is an estimate:

- Their cell delays carry derates of 0.90 early and 1.10 late at every corner
  (constraints note, Margins and electrical limits), and their hold of 50 ps
  is that of the typical view at every corner.
- In the power and IR-drop figures above, sign-off adds the specification's
  3.5 mW for each ``fakeram_256x64`` and 2.5 mW for each ``fakeram7_128x64``
  (``signoff/dsm_top.toml``) to what their Liberty view gives, about 3 mW
  each in ``top_signoff_14``.
- The kit has no layout for them, so the GDS holds them as empty cells. The
  chip's GDS needs their layout merged before any DRC or LVS of the chip.

Hand-off set
------------

``make handoff`` builds the set of both levels from the signed-off databases
(``make signoff`` first). It runs no flow stage and is not part of CI. Each
stage reruns only when the content of its inputs changes. Both levels are
also made on their own (``make handoff-lane``, ``make handoff-top``).

.. list-table::
   :header-rows: 1

   * - file, in ``build/handoff/dsm_top/`` and ``build/handoff/dsm_lane/``
     - made from
   * - ``LEVEL.odb``
     - the routed database (``final.odb``)
   * - ``LEVEL.gds``
     - the GDS of the final stage, which at the top holds the lanes' layout
   * - ``LEVEL.v``
     - the netlist, without fill and tap cells
   * - ``LEVEL_ss.spef``, ``LEVEL_tt.spef``, ``LEVEL_ff.spef``
     - the final stage's extraction
   * - ``views/LEVEL.lef``
     - the abstract, with every routing layer blocked over the whole outline
   * - ``views/LEVEL_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - the timing model of each corner, in func mode
   * - ``views/LEVEL_ss.sdc`` and the others
     - the func SDC as the models read it, without driving cells
   * - ``views/LEVEL_ss.derate.txt`` and the others
     - the raise of each setup and hold constraint for the SDC's derates
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - the committed SDC files
   * - ``dsm_lane_port_budgets.rst``
     - the lane's port budget table, lane only
   * - ``targets.txt``
     - ``scripts/check_targets.tcl``: insertion, skew, utilization, channels
   * - ``hold_buffers.rst``
     - ``scripts/hold_table.tcl``: the hold-buffer table
   * - ``SHA256SUMS``
     - the checksum of every file above

The last stage of each level runs ``scripts/check_handoff.py``, which fails
when a file is missing, when the SDC files or the port budget table differ
from the committed ones, when the LEF, the three Liberty files and the
netlist do not name the same ports with the same directions, when a SPEF is
of another design, or when the GDS's top cell is not the LEF's or its outline
differs from the LEF's by more than 0.05 um. Rails and M9 straps end on the
die edge, so the top's GDS can reach a little past the LEF outline. The check
prints the verdicts of the target and hold-buffer reports, which are part of
the set whether they pass or not.

Notes on the views:

- Each corner's Liberty is written in an openroad session of its own, because
  with several corners loaded every view gets the slow clock-to-output
  (``flow/scripts/views.tcl``). The SDC is read without its driving cells,
  since ``write_timing_model`` would count the driver of the clock port into
  every arc. It is read with its 10 fF output load, which the same command
  counts into every clock-to-output arc as well, so the arcs of this set are
  late by that load (``view_output_load`` below).
- ``write_timing_model`` leaves ``set_timing_derate`` out: a view written
  with and without the SDC's derates is the same file. A chip flow derates
  the model's delay arcs as cells, but not its setup and hold constraints,
  which then hold the block's clock tree and input paths at nominal delay.
  So ``views.tcl`` times the worst path from each input to each clock with
  and without the derates, and raises the constraint of that input, clock
  and data edge by the difference. The raises are listed beside each view.
  On the lane they are 16.4 to 20.7 ps for hold and 6.1 to 20.2 ps for setup
  at SS, and 9.8 to 12.0 ps and 3.4 to 11.8 ps at FF. The clock-to-output
  arcs and the clock tree path arcs of the clock pins stay nominal.
- The kit has one RC rule set and the final stage extracts once, so the three
  SPEF files are one extraction. Sign-off likewise serves the slow and the
  fast corner with one set of RC rules (``top_signoff_14``).
- The models are of func mode. Shift mode is timed from the shift SDC with
  the netlist and SPEF.
- The top's generated clocks are deleted before its model is written.
  ``clk_cfg_out`` then has a clock-to-output arc from ``clk_core``: 630 /
  457 / 358 ps at SS / TT / FF at the smallest load of its table (the
  hand-off views of ``top_route_14``). In the chip's SDC it is a generated
  clock on the macro's ``clk_cfg_out`` pin, divided by 2 from its
  ``clk_core`` pin.
- The top's model has no arc on the AXI4-Lite ports, ``irq``, ``scan_in[1]``
  and ``scan_out[1]``. They are timed on clk_cfg, a clock that is generated
  inside the block, and ``write_timing_model`` relates an arc only to clock
  pins that are ports. The chip times that interface flat, with the netlists
  and SPEF of both levels, against the budgets above.
- The lane's model has no arc on ``cfg_wdata[31:16]`` and ``cfg_rdata[31:16]``,
  which the lane ignores and ties to zero.
- The SDC files source the sign-off tool's SDC helper, whose
  ``at_mean_arrival`` counts a budget from the register nearest the clock's
  mean arrival. A chip flow without it reads the budgets from the tables
  above.

The lane's views are committed in ``views/dsm_lane`` (LEF, and Liberty at
SS, TT and FF), because the top is built on them from synthesis on
(``LANE_VIEWS`` in ``flow/flow.mk``, ``flow/dsm_top/config.mk``). They are
written by ``flow/scripts/views.tcl`` one corner per session (``make
lane-views``) and copied in by ``make lane-views-commit``. The lane's sign-off
holds them to the views it rebuilds from its own database (``[[rebuilt]]`` in
``signoff/dsm_lane.toml``, each Liberty within 1%), so a lane change that
moves them fails the lane's sign-off until they are committed again. The
committed set is that of ``lane_route_18`` (``lane_signoff_18``), written
from its final database after the hold round that closes the lane's flow. At the top, sign-off also holds the lane's LEF to the layout it was
made with and its Liberty to the LEF's pins (``macros``).

The top's views are not committed. Nothing is built on them, so they are
written only into the hand-off set (``flow/handoff.mk``), and the top's
sign-off lists no ``[[rebuilt]]`` view (``signoff/dsm_top.toml``). What the
chip needs to compare from one release to the next, the ports and their
budgets, is committed as the SDC files and the lane's port budget table.

Hold buffers
------------

``scripts/hold_table.tcl`` counts every cell that a hold step of the flow
inserts: the buffers of ``repair_timing -hold`` (``hold<N>``) and, at the top,
the clock tree stage's delay before each lane's clk_tx chain head
(``<lane>_tx_head_delay_<n>``) and before the top's own chain heads in shift
mode (``scan_in_<k>__shift_head_delay_<n>``). The tree stages' delay cells on
clock paths are left out, and a delay cell of any other step stops the table.
Each cell is sorted by the pins that it finally drives, through any buffers
after it: scan inputs only (SI pins and the lanes' ``scan_in`` pins, each of
which feeds the first SI of a chain), a macro input, a clock crossing, or any
other path. Each share is of the level's own standard-cell area. The top's
figure counts the top's own cells and leaves the lanes out. The lanes' figure
is given per lane, and every lane is the same.

The figures below were taken before the chain-head delay was counted, the
buffers at the lanes' ``scan_in`` pins were filed as scan and the loads were
traced through other buffers, so the top's scan-only share of 1.85% is low.

.. list-table::
   :header-rows: 1

   * - group
     - lane (``top_route_14``)
     - top (``top_route_14``)
   * - clock crossings
     - 0
     - 582 buffers, 42.4 um2, 0.65%
   * - macro inputs
     - 0
     - 770 buffers, 56.1 um2, 0.87%
   * - scan inputs only (under 2%)
     - 28 buffers, 2.0 um2, 0.03%
     - 1,643 buffers, 119.8 um2, 1.85%
   * - other paths
     - 908 buffers, 66.2 um2, 0.97%
     - 3,105 buffers, 226.4 um2, 3.49%
   * - total (lane under 8%, top under 10%)
     - 936 buffers, 68.2 um2, 1.00% of 6,816.3 um2
     - 6,100 buffers, 444.7 um2, 6.87% of 6,477.5 um2

The lane's chains are ordered within clock leaves since ``lane_route_08``.
On ``lane_route_07``, with its chains in placement order, the lane read 3.76%
with 2.65% on scan inputs only.

Open items
----------

Every row of ``signoff/pending``, with its figure:

.. list-table::
   :header-rows: 1

   * - pending row
     - figure
     - run
   * - ``lane_replay_window``
     - Hard-limit hits on x[504] to x[543] of a first attempt reach the
       action cycle with 592 to 553 cycles left and are refused, so the loop
       is reset at gain step 0. Covering x[541] needs L = 1,174 and eleven
       sample slots. x[542] and x[543] act after the loop has stopped and are
       never replayed.
     - bench case ``tail_hits``, ``top_signoff_14``
   * - ``top_clk_cfg_out_window``
     - ``clk_cfg_out`` within the interface note's window at its pin (Clocks
       at the ports), but the master's flops cannot be clocked at 420 ps from
       this pin.
     - ``top_route_14``
   * - ``top_liberty_clk_cfg_ports``
     - No arcs on the AXI4-Lite ports, ``irq`` and chain 1's scan ports in the
       top's Liberty.
     - hand-off views of ``top_route_14``
   * - ``view_output_load``
     - The Liberty views of both levels count the SDC's 10 fF output load
       into every clock-to-output arc, on top of the load at the pin. The
       top's hand-off views read its outputs 3.5 to 18.2 ps late at FF at
       the smallest load (``s_axis_tready`` 18.2 ps, ``txK_data`` 13.1 ps),
       so a chip that times hold on our outputs from them reads it
       optimistic by as much.
     - hand-off views of ``top_route_18``

Release 1.0 (``top_route_13``) has its own list in the ``signoff/pending``
of its tag.
