Floorplan and power plan
========================

The lane is hardened once and placed eight times in one row along the south
edge of ``dsm_top``. Each lane abuts its SerDes at the die's south edge, and
the top band above the row holds the sixteen SRAMs, the lanes' buffer logic,
the ingest registers and the control block. The die is a rectangle of about
2.5:1 (the requirements, Interfaces and floorplan). All sizes below are in um
and follow from the synthesized lane and the settings at the head of
``flow/flow.mk``. Figures name the run in ``runs/`` that produced them.

.. list-table:: Floorplan settings
   :header-rows: 1

   * - setting
     - value
     - use
   * - ``LANE_UTILIZATION``
     - 0.62
     - lane cell area over lane core area, for die cost
   * - ``LANE_MARGIN``
     - 1.08
     - lane core inset on every side (4 rows, 20 sites)
   * - ``LANE_CHANNEL``
     - 9.936
     - channel between neighbouring lanes (at most 10)
   * - ``TOP_BAND``
     - 55.08
     - height of the top band above the lanes
   * - ``DIE_ASPECT``
     - 2.5
     - die width over die height
   * - ``MACRO_HALO``
     - 2.0
     - rows and cells stay this far from every macro

Lane outline
------------

The outline is computed by ``flow/scripts/floorplan_lane.tcl`` from the
synthesized netlist, so it follows the RTL. Flops are counted at the area of
their scan twin (``DFFHQNx1`` at 0.2916 um2 becomes ``SDFHx1`` at 0.3645 um2),
because the scan stage swaps them after the floorplan. The core must hold that
area at 62%, and the lane's shape is chosen so that the die of eight lanes
comes out at the aspect ratio:

* core area = cell area / 0.62
* (W - 2 m) (H - 2 m) = core area, with the margin m = 1.08
* 8 W + 7 C = 2.5 (H + B), with the channel C and the band B

The script solves these for the lane width W and then rounds W up to 0.432 um,
a whole number of sites (0.054) and of M5 tracks (0.048), so that a lane's pins
stay on the top's tracks wherever it is placed. H is rounded up to two rows
(0.54).

In run ``lane_place_04`` the synthesized lane was 6,418 um2 with 5,388 flops
counted as scan flops:

.. list-table::
   :header-rows: 1

   * - figure
     - plan estimate
     - lane_place_04
   * - lane cell area (um2)
     - 4,300
     - 6,418
   * - lane outline (um)
     - 51 x 135
     - 63.072 x 174.960
   * - lane core (um)
     -
     - 60.912 x 172.800
   * - utilization at the floorplan
     - 62%
     - 61.0%
   * - utilization after placement
     -
     - 61.6%

The lane's cell area is half again the plan's estimate, because synthesis
gives 47,429 cells where the plan counted 27,000. The outline follows, so
every figure of the top below moves with it.

Inside the lane the sub-modulators are left to the placer. The top interface
pins sit on the north edge and the SerDes pins on the south edge, so the
placer puts the port registers at the north, the gearbox at the south and the
sub-modulators between them.

Lane pins
---------

Pins are placed by ``place_pins`` on M5, two tracks apart (0.096 um), in
regions of the edge that are found by port name:

.. list-table::
   :header-rows: 1

   * - edge
     - span of the lane width
     - ports
     - pins
   * - north
     - 10% to 40%
     - ``smp_*``, ``blk_*``
     - 106
   * - north
     - 40% to 60%
     - ``clk_core``, ``core_reset``, ``cfg_*``, ``irq_level``, ``scan_*``
     - 81
   * - north
     - 60% to 90%
     - ``bits_*``, ``rel_*``
     - 139
   * - south
     - 40% to 60%
     - ``clk_tx``, ``tx_rst_n``, ``tx_data[7:0]``
     - 10

Request and block handshakes face the sample RAM side of the top's logic
channel, and bit words and released words face the release RAM side. At 63.072
um the widest region (30%) has 197 slots for 139 pins. A port that matches no
group stops the floorplan.

Lane power grid
---------------

.. list-table::
   :header-rows: 1

   * - layer
     - shape
     - width
     - pitch
   * - M1, M2
     - rails on every row boundary
     - 0.018
     - 0.54
   * - M5
     - vertical straps, VDD and VSS 0.072 apart
     - 0.12
     - 5.4
   * - M6
     - horizontal straps, the lane's supply pins
     - 0.288
     - 5.4

The lane routes signals on M2 to M6 and carries nothing above M6 (the
requirements, Interfaces and floorplan). Its M6 straps are its supply pins,
and the top lands its M7 straps on them.

Top die
-------

``flow/scripts/floorplan_top.tcl`` reads the lane's abstract and sets (run
``top_place_02``):

* die width = 8 W + 7 C = 8 x 63.072 + 7 x 9.936 = 574.128
* die height = H + B = 174.960 + 55.08 = 230.040
* aspect = 2.496

The core is the die. Lane k is placed at x = k (W + C), y = ``LANE_LIFT``,
unmirrored, so every lane stands 1.08 um (four rows) above the die's south
edge, over the port strip. Below the band only the strip keeps rows, and the
channels between the lanes carry a placement blockage from the strip up to
the band until the clk_cfg region stage, so top logic never sits between the
lanes.

The band is made of:

.. list-table::
   :header-rows: 1

   * - part
     - height
   * - gap above the lanes, for the lane pins and one halo
     - 4.32
   * - sample RAM (fakeram_256x64)
     - 42.00
   * - rows above the SRAMs for the ingest registers, one halo included
     - 8.76
   * - band
     - 55.08

Port strip
----------

Sign-off reads each lane as an abstract and asks for a buffer at every port
that switches. Each SerDes data and reset port (72 in all) therefore gets a
``BUFx2_ASAP7_75t_L`` of its own at the top, in a strip of two rows under the
lanes. The strip lies inside the lanes' lift, so the die keeps its height.

.. list-table::
   :header-rows: 1

   * - row of the lift
     - y (um)
     - use
   * - row 0
     - 0 to 0.27
     - empty, port pins only
   * - rows 1 and 2
     - 0.27 to 0.81
     - the strip
   * - row 3
     - 0.81 to 1.08
     - empty, SerDes wires up to the lane pins

The strip rows are rows of the die's own grid, which is also the lanes' grid.
A lane's first row stands at 2.16 um in the top, ``R0`` with VSS at its foot,
and the strip rows are ``MX`` at 0.27 um and ``R0`` at 0.54 um, so their rails
(VDD at 0.27 and 0.81 um, VSS at 0.54 um) keep the lanes' alternation. We leave
the outer two rows of the lift empty because their outer rails would lie on
the die's edge and on the lanes' edge. With all four rows, the VSS rail of row
0 ran from -0.009 to 0.009 um, pdngen dropped its vias (PDN-0195) and the grid
check failed on the 595 cells of that row (PSM-0069). The rail at 1.08 um
would overlap the lanes' M1 and M2 obstruction.

- Each buffer stands at the free site nearest its lane pin. A lane's nine data
  and reset pins lie 0.096 um apart, so they are dealt to the two rows in
  turn, five to row 1 and four to row 2.
- The buffers are fixed at the floorplan, and the rest of both rows is filled
  with fixed spacers (decap and filler cells), so the placer puts nothing else
  there.
- The strip rows get taps and end caps as the band's rows do.
- The rails run across the die and reach the grid at the M5 strap pair of each
  channel. Under the lanes the lane grid's halo keeps the core straps out of
  the lift, where the SerDes wires run.
- ``clk_txK`` gets no strip buffer (see the constraints note, SerDes ports).

The figures below are from ``top_strip_01``, the strip trial on placed-lane
views:

.. list-table::
   :header-rows: 1

   * - figure
     - top_strip_01
   * - strip rows
     - 2, from 0.27 to 0.81 um, 11,016 sites each
   * - strip buffers
     - 72 (40 in row 1, 32 in row 2)
   * - buffer centre to lane pin
     - 0.327 um at most, 0.159 um on average
   * - spacers
     - 1,052
   * - taps and end caps in the strip
     - 50
   * - global route overflow
     - none on any layer, and no congestion marker under the lanes
   * - die
     - 594.864 x 239.220 um = 142,303 um2, as before

Note that the global router counts the vertical layers of the GCell row that
straddles the lanes' edge (0.57 to 1.14 um) as full under the lanes, because
the lanes' obstruction covers the top 0.06 um of it. The SerDes wires still
found room there in ``top_strip_01`` and ``top_strip_02``. No detailed route
of the strip has finished yet.

SRAM placement
--------------

Each lane's two SRAMs stand side by side directly above it, found by master
name and by the ``u_sample_bufferK`` or ``u_release_bufferK`` in their instance
name. Both macros have their pins on the west edge (M4), so the sample RAM,
the western one of the pair, is mirrored (``MY``) and the release RAM stays
``R0``. Their pin edges then face a 12.96 um logic channel between them, which
holds the lane's sample and release buffers. A pair is 16.72 + 12.96 + 16.72 =
46.40 wide and is centred on its lane. Lane 0's pair moves east by one channel
width, which leaves a strip of 18.3 um at the west end of the band next to the
control pins. The AXI4-Lite slave itself stands in the clk_cfg region below. The release RAM (21.6 tall) leaves 20.4 um
above it for more buffer logic.

clk_cfg region
--------------

The clk_cfg divider, the clk_cfg mux, the AXI4-Lite slave (``u_control_regs``)
and every register on clk_cfg stand in a region beside the clk_core mux, so
that the divider's clock tap from the mux output is a few microns long. The
clk_core pin is at the centre of the north edge, and the region fills the gap
between the SRAM pairs of lanes 3 and 4 just under it. The AXI4-Lite and
``irq`` pins stay on the west edge, and placement's repair buffers their wires
of about 290 um within their 850 ps budgets.

``flow/scripts/cfg_region.tcl`` builds the region in a stage of its own
(``make top-region``), after the power grid and ahead of placement:

* members are the cells whose clock pin is reached from the clk_cfg mux output
  through buffers (not the buffer that drives ``clk_cfg_out``), the rest of
  ``u_control_regs``, the divider and its stop flop (``u_clock_reset/divider*``),
  the divider's inverter and clock buffer, and the mux itself
* the width is the gap between the two pairs less a halo on each side, on the
  site grid
* the height is the whole rows that hold the members' cell area at a density
  of 0.5, with the top at the SRAMs' top edge, so that the rows above the SRAMs
  keep the ingest registers

The global placer asks the band's density of 0.60 of a region too, and the
region is sized at 0.5 to leave room for the members' repair buffers. In run
``top_cts_05``:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - members
     - 783 cells, 133 of them clk_cfg registers
   * - member cell area
     - 107.7 um2
   * - region
     - 25.164 x 8.640 um (32 rows) at x = 284.850, y = 221.670
   * - density in the region
     - 0.50

The stage places the whole top once without timing, with the members held to
the region, legalizes it and sets every other cell back to unplaced. The
placement stage then places the whole top again with the region in force, and
removes it once legalization is done (``flow/scripts/cfg_region_release.tcl``,
which stops the stage if a member lies outside). The later stages see no
region, so that tree, delay and repair buffers may use its rows. Three limits
of the tool set this order:

- The global placer counts the area of every placement blockage against a
  region's free area, wherever the blockage lies. The channel blockages
  between the lanes (12,800 um2) left the region no room (GPL-0302, then
  GPL-0304), so the region stage removes them. The channels have no rows,
  which keeps every cell out of them: the placer found the same 8,902 blocked
  sites at the top level with and without the blockages.
- With the members unplaced, on views of the placed lane, the placement
  stage's timing-driven global placement stopped on RSZ-2008 at
  ``u_control_regs/_0774_/Y``, a net between two members. Fixing the placed
  members instead let repair upsize them into 22 overlaps that legalization
  could not clear (DPL-0033).
- ``check_placement`` stops on a region (``vector::_M_range_check``), so the
  region is removed ahead of the check.

Top pins
--------

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - placement
   * - north
     - ``s_axis_tdata[16k+15:16k]``
     - above lane k's column
   * - north
     - ``s_axis_tvalid``, ``s_axis_tready``, ``clk_core``
     - within 3 um of the centre
   * - west
     - ``s_axil_*``, ``irq``, ``clk_cfg_out``, ``core_rst_n``, ``cfg_rst_n``,
       ``scan_*``
     - the band's part of the edge
   * - south
     - ``clk_txK``, ``txK_rst_n``, ``txK_data[7:0]``
     - exactly under lane K's own pin, same layer and size

A south pin has the shape of the lane pin above it. ``clk_txK`` runs straight
up to its lane pin, and the data and reset ports reach theirs through their
strip buffer.

Top power grid
--------------

.. list-table::
   :header-rows: 1

   * - layer
     - shape
     - width
     - pitch
     - reaches
   * - M1, M2
     - rails
     - 0.018
     - 0.54
     - band cells
   * - M5, M6
     - straps as in the lane
     - 0.12, 0.288
     - 5.4
     - band cells; M5 also the SRAMs' M4 supply bars
   * - M7
     - vertical straps over the whole die
     - 0.544
     - 10.8
     - the lanes' M6 pins, and M6 in the band
   * - M8
     - horizontal mesh
     - 1.6
     - 21.6
     -
   * - M9
     - vertical mesh, the top's supply pins
     - 1.6
     - 21.6
     - bumps

M8 and M9 carry power only. The V6 cut arrays (M6 to M7, in the core grid and
in the lanes' macro grid) are given a cut pitch of 0.078 um and the V8 arrays
(M8 to M9) 0.114 um, because pdngen's default arrays break the deck's via
spacing. pdngen also makes pins of every strap that ends on the die edge,
since core and die coincide, so the script keeps only the M9 pins.

Clock trees
-----------

The trees are built by ``flow/scripts/cts.tcl`` after the chains are
stitched, with the clock wires estimated on M5, whose resistance is about a
third of the platform's default. The stock builder clocks only the top's own
registers and clock gates, with BUFx12f at the root, BUFx4, BUFx8 and BUFx12f
in LVT, and sinks clustered by 20 within 30 um. ``flow/scripts/clock_top.tcl``
builds the rest of the top's clocks around it:

- The clk_core trunk, an H-tree of placed BUFx12f cells from above the middle
  of the lane row to the eight lane clock pins, each lane pin at the same
  distance from the root. In shift mode it carries scan_clk to the lanes.
- The clk_cfg divider and its stop flop are taken off the sinks and clocked
  by repeaters from the clk_core mux output, the root of the tree, so that
  clk_cfg does not start after the whole clk_core insertion (design review
  R11).
- Delay per branch and then in common, until the top's registers and the
  lanes' registers (pin arrival plus the lane view's clock tree path) reach
  595 ps, and delay between the clk_cfg mux and its tree until the clk_cfg
  registers reach 420 ps, judged on the nominal mean. ``clk_cfg_out`` is
  taken at the mux output, ahead of that delay, and reaches its west pin
  through BUFx12f repeaters at most 50 um apart. In shift mode scan_clk reaches the clk_cfg mux through
  placement's repair buffers and the clk_core mux through repeaters from
  there, and gets delay on the clk_cfg mux's scan input until the clk_cfg
  registers arrive with the clk_core registers. Each lane balances its clk_tx
  registers against its clk_core registers in shift mode itself, with delay
  between its clk_core pin and its clk_tx mux.
- Each SRAM clock pin is taken off the sinks, because the builder would put
  the SRAMs on a macro tree of their own. It gets a BUFx4 of its own beside
  the pin, fed from the tree net one level above the leaf buffer of the
  nearest register of its own controller, so that the SRAM stays about one
  buffer stage ahead of that register (R12) and no SRAM pin loads a long
  tree net.
- Every scan port wire longer than 100 um gets BUFx4 repeaters about 80 um
  apart, along the row above the lanes' pins.
- A lane clocks its clk_tx chain about 340 ps behind its clk_tx pin, and the
  top has no clk_tx register to count a port budget from, so each odd chain
  head gets BUFx2 delay beside the lane pin until its hold slack is 20 ps.

The SDC is read again once the tree is built, so that the port budgets count
from the mean register arrival, and repair runs on propagated clocks. At the
top, setup repair keeps every buffer at this stage, at global route and in
the ECO, because removing them left scan port and register bus wires of over
300 um with slews up to 811 ps.

IR-drop budget
--------------

The requirements allow 2% of static drop per rail (Targets). Drops of the two
levels add, so the budget is shared as 0.5% inside a lane and 1.5% at the top,
and the locked limits hold each level to its share. The top's share covers the
M9 to M7 path down to the lane pins and the band's own grid, with the SRAMs
counted at 3.5 mW (256x64) and 2.5 mW (128x64). The lane's share covers M6 down
to the rails. Sign-off measured 0.257% in the lane (``lane_signoff_06``) and 1.535% on VDD
and 1.501% on VSS at the top (``top_signoff_02``), worst at a clock buffer
and at an SRAM in the band.

Checks
------

``scripts/check_floorplan.py`` holds a placed database and the flow settings to
this plan, and traces every scan chain from ``scan_out`` back to ``scan_in``.
CI runs it on the stitched lane. It fails when it cannot run.

.. list-table::
   :header-rows: 1

   * - rule
     - lane
     - top
   * - utilization
     - 62%, 2 points below to 5 points above, because placement adds port,
       repair and tie cells to an outline sized at exactly 62%
     -
   * - outline
     - core inset by the margin, die of eight lanes within 0.03 of 2.5:1
     - 8 lanes and 7 channels wide, lane and band high, within 0.03 of 2.5:1
   * - keep-outs and halos
     - every cell inside the core
     - below the band only strip buffers, taps and spacers, all in the strip
       rows, and no cell above the strip within 2 um of a macro
   * - port strip
     -
     - rows one row clear of the die's edge and of the lanes, on the lanes'
       row grid and orientation, at most 2 um high, across the die, with a VDD
       and a VSS rail along each row
   * - pin sides
     - as in the lane pin table, on the M5 tracks
     - as in the top pin table, south pins exactly under the lane pins, and
       each of the 72 data and reset ports on a fixed strip buffer of its own,
       centred within 0.5 um of its lane pin, which alone reaches that pin
   * - macro orientation
     -
     - lanes ``R0`` at their slots, sample RAMs ``MY`` and release RAMs ``R0``
       with pins facing each other, above their own lane
   * - chains
     - scan flops only, every SE reaching ``scan_en`` through buffers, each
       chain from its ``scan_in`` to its ``scan_out`` on one clock root, no
       synchronizer first stage on a chain, and every other scan flop on one
     - the same, except that the two clk_cfg divider registers
       (``u_clock_reset/divider*``) are on no chain and have SI and SE tied
       low (integration note, Scan)
   * - routing layers
     - signal pins up to M6, supply straps and pins up to M6, and
       ``place.tcl`` routing to M6
     - signal pins up to M7, supply pins on M9
