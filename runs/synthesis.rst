First synthesis of both levels
==============================

Both levels are synthesized by ``flow/scripts/synth.sh LEVEL``, which runs the
ORFS ``synth`` target with ``flow/LEVEL/config.mk`` and NUM_CORES=4 and copies
the results to ``build/LEVEL/synth/``. The settings are:

.. list-table::
   :header-rows: 1

   * - setting
     - value
   * - ``CORNER``
     - WC (SS, 0.63 V, 100 C)
   * - ``ASAP7_USE_VT``
     - LVT RVT
   * - ``DONT_USE_CELLS``
     - the platform's list, ``DFFHQx4*`` and ``*_ASAP7_75t_R``
   * - ``SYNTH_HDL_FRONTEND``
     - slang
   * - ``SYNTH_HIERARCHICAL``, ``SYNTH_MINIMUM_KEEP_SIZE``
     - 1, 0
   * - ``ADDER_MAP_FILE``, ``SYNTH_ARGS``
     - empty, ``-noabc``
   * - ABC period
     - 941 ps, the first ``-period`` of the func SDC

The lane RTL was still being completed during these runs, so cell counts moved
by a few percent between revisions. Every table below compares runs on one
revision. Slack figures are from OpenROAD on the synthesized database at SS
with ideal clocks and no wires, and are only a guide.

RVT cells in the logic
----------------------

RVT is loaded only for the ICG, AO22, inverter and buffer that the clock
wrappers instantiate. In the first run, on the lane's scheduler, bit writer and
gearbox, ABC mapped 3,643 cells to RVT against 2,766 to LVT, because the two
flavours have the same area. We put ``*_ASAP7_75t_R`` in the synthesis
don't-use list. The next run had 13 RVT cells, all of them wrapper cells. SLVT
is not loaded, so its share is 0.

Adder mapping
-------------

With the platform's adder map and ABC inside ``synth``, the loop adders became
ripple chains of full-adder cells. An empty ``ADDER_MAP_FILE`` with
``SYNTH_ARGS = -noabc`` leaves the adders to Yosys's own carry-lookahead map and
ABC's delay mapping. Both runs used the same RTL, with SUBMODS = 6:

.. list-table::
   :header-rows: 1

   * - lane, SUBMODS = 6
     - cells
     - area (um2)
     - WNS (ps)
     - TNS (ps)
     - Yosys time
   * - platform adder map
     - 47,760
     - 5,768.8
     - -1,203.5
     - -465,704
     - 3 min 18 s
   * - empty map, ``-noabc``
     - 61,798
     - 7,477.1
     - -238.9
     - -16,671
     - 5 min 1 s

We keep the second setting. It costs 29% more cells for 965 ps of slack.

SUBMODS
-------

The lane was synthesized for 5, 6 and 7 sub-modulators on one RTL revision,
the last two through throw-away configurations that set ``VERILOG_TOP_PARAMS``.
Counts are leaf cells by instance, a sub-modulator including its overload
control and clock gates:

.. list-table::
   :header-rows: 1

   * - unit
     - N = 5
     - N = 6
     - N = 7
   * - ``u_submod[k]`` (each)
     - 8,990 to 9,084
     - 8,927 to 9,057
     - 8,835 to 9,084
   * - ``u_block_scheduler``
     - 3,244
     - 3,798
     - 4,300
   * - ``u_bit_writer``
     - 1,044
     - 1,185
     - 1,703
   * - ``u_gearbox``
     - 1,252
     - 1,252
     - 1,252
   * - ``u_lane_regs``
     - 1,329
     - 1,443
     - 1,467
   * - lane total
     - 52,144
     - 61,807
     - 72,010
   * - area (um2), flops
     - 6,332.4, 5,158
     - 7,495.5, 6,025
     - 8,701.0, 6,892
   * - WNS (ps)
     - -128.0
     - -156.0
     - -252.0

A sub-modulator is about 9,000 cells, three times what the architecture
estimate allowed for, so no accepted N comes near 27,000 cells. N = 5 is the
nearest, at 52,144, and it is also the only one under the 54,000 cells that
the lane's limits plan. The default of ``SUBMODS`` is the RTL's, and at the
time of these runs it was still 6.

At every N the worst path is the same: the sign of state 7 fans out to about
120 loads through a chain of eleven BUFx2 that ABC built (about 450 ps), and
then through the soft-clamp decision into a state register. The placed flow
rebuilds that buffering, so these slacks say little about the loop itself.

Top
---

The top was synthesized with the lane as a black box on the same revision. Its
instance parameter is dropped after elaboration, because OpenROAD's Verilog
reader can't parse it, and the database waits for the lane's abstract.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
   * - ``u_release_buffer0`` .. ``7`` (with their SRAMs)
     - 21,450
   * - ``u_sample_buffer0`` .. ``7`` (with their SRAMs)
     - 10,868
   * - ``u_register_bridge``
     - 1,785
   * - ``u_control_regs``
     - 779
   * - ``u_stream_ingest``
     - 689
   * - ``u_clock_reset``
     - 78
   * - total, without the 16 SRAMs and 8 lanes
     - 35,636

The area is 12,925.2 um2, of which the SRAMs take 8,255.6 um2, and there are
7,302 flops, 22 RVT wrapper cells and no SLVT. The estimate for the top was
15,000 cells. The worst unplaced slack is +263.9 ps on clk_core and +596.2 ps
on clk_cfg.

Scan flops
----------

``flow/scripts/scan_swap.tcl`` was run on the N = 6 lane database. It replaced
all 6,025 DFFHQNx1 by SDFHx1 with D, CLK and QN on their old nets, SE on
``scan_en`` and SI on the ground net, found the SE of all 47 ICGs already on
``scan_en``, and listed 10 synchronizer first stages. A comparison of every
flop's nets before and after found no difference. The swap adds 439.2 um2
(5.9%) and moves the unplaced WNS from -156.0 ps to -171.4 ps. The script
stopped with an error on a database that had no DFFHQN flop left and on one
whose ``scan_en`` port had no net.

Early sign-off
--------------

``signoff run --early`` on both synthesized netlists, with the port entries
that doc/constraints.rst lists, gave SIGNOFF PARTIAL at both levels: sdc,
constrained and exceptions passed, lane 12 exceptions over 150 endpoints and
top 10 over 40. Not judged yet: placement and taps (no placed database), paths
through the lanes at the top (no lane Liberty), and scan ports and scan
exceptions (chains not stitched).
