Design review
=============

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan, and a second set of cases was raised later from
the same two documents. Every case of those two reviews was worked through on
the plan, and the fix went into the specification and the design. The last
column names the bench run, model or flow run that shows the case. Cycle figures are clk_core
cycles at six sub-modulators, the plan's value when the cases were raised; the
design has five (see the specification, Data flow and rates).

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A block hit at the last sample of four passes in a row needs
       5 x 544 = 2,720 cycles, but its sample slot is needed again after
       1,536, so replays overrun the slots and the release.
     - serious
     - Release on the fixed schedule T(k) = R(k) + L. A replay is admitted
       only if it ends before T(k), otherwise the loop is reset and the
       pass goes on. The slot count (L + 136) / 128 stays within 2N.
     - bench ``overload``; Murphi ``scheduler_pipeline``
   * - R2
     - A fixed block-to-sub-modulator map keeps a replay's backlog on one
       sub-modulator, and at N = 5 a second replay stalls the shared ingest.
     - serious
     - Dynamic dispatch of each ready block to the lowest idle
       sub-modulator, from a pool of 2N slots, with the slot carried in every
       request.
     - bench ``overload`` (blocks k and k + N)
   * - R3
     - Slip is never absorbed, and after about 800 cycles of it block k+16
       overwrites block k in the release RAM.
     - serious
     - clk_tx is frequency-locked to the ingest rate. A block not complete at
       T(k) is replaced by idle and discarded when it completes. The latency
       is never rebuilt.
     - bench ``late`` and ``gaps`` (phase steps)
   * - R4
     - A reset of one side of the gearbox FIFO alone corrupts its pointers
       or replays stale words, and a held clk_tx reset stops the drain.
     - serious
     - Each side sees the other's reset through a synchronizer, both
       pointers stay at zero until both sides are out of reset, and the
       release buffer discards due blocks meanwhile.
     - bench ``reset_tx``, ``reset_core``, ``reset_all``
   * - R5
     - The clk_cfg divider stops in reset, so ``control_regs`` never sees a
       clock edge during its reset and its outputs stay unknown.
     - serious
     - The clk_cfg domain reset is formed on clk_core and held four clk_cfg
       cycles after the divider runs.
     - bench ``reset_cfg``, ``reset_all``; four-state simulation (not run yet)
   * - R6
     - Gated registers miss the synchronous reset, so a sub-modulator
       stopped mid-pass keeps its word index.
     - serious
     - Every clock-gate enable is forced on while its domain's reset is
       asserted.
     - bench ``reset_core``; four-state simulation (not run yet)
   * - R7
     - A model that clamps the new sum disagrees with an RTL that decides
       on the registered state, and the state can wrap.
     - serious
     - The model clamps exactly as the RTL, and every state width includes
       the largest single-step increment.
     - bench ``soft_limit``; model unit test of peak state against width
   * - R8
     - The lane area estimate left out the lane's flops, which gives 71 to
       77% utilization in the planned outline.
     - serious
     - Re-costed lane of about 51 x 135 um, replaced by the first synthesis.
     - first synthesis and the floorplan check on the placed lane
   * - R9
     - The hard-limit result for the last states of a pass arrives after the
       pass ends, so a block can be released before its replay is decided.
     - minor
     - The final pass and word 7 wait for the check on the final state, and
       a hit on a just-restored state goes straight to a loop reset.
     - bench ``overload`` (limit in the last two cycles of a pass)
   * - R10
     - A register-bus strobe is seen on two clk_core edges, so a
       clear-on-read counter returns its count and then 0.
     - minor
     - The bridge makes exactly one clk_core strobe per access.
     - bench ``registers``
   * - R11
     - The divide-by-2 flop in the 595 ps balance group puts clk_cfg near
       757 ps against its 420 ps target.
     - minor
     - The divider is clocked from an early tap, and about 150 ps of hold
       padding on the bridge bits is budgeted.
     - insertion-delay script on the routed top (not run yet)
   * - R12
     - Every SRAM input fails hold at FF under same-tree clocking, because
       the typical-only view asks 50 ps of hold.
     - minor
     - SRAM clock pins are tapped about 40 ps ahead of their driving flops.
     - hold-buffer table on the routed top (not run yet)
   * - R13
     - The one-cycle loop update leaves no slack at SS with RVT cells.
     - note
     - LVT on the loop, within the 32% SLVT limit.
     - placed timing of the lane

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - With every resonator state updated from registered values, each
       resonator pair has poles 1 +/- j sqrt(gc), off the unit circle, so the
       NTF zeros leave the circle and most of the in-band shaping is lost.
       A bit-exact model of the same structure hides it.
     - serious
     - The first state of each pair takes the registered term -g c x and the
       feedback a_i - g a_(i+1), which puts the zeros back on the circle with
       a one-cycle update.
     - model unit tests (pole radius and in-band SQNR)
   * - S2
     - A core reset alone restarts the clk_cfg divider and resets the
       AXI4-Lite slave, so an accepted read never gets RVALID, and an
       ARREADY left high looks like a transfer to the master.
     - serious
     - Only ``cfg_rst_n`` resets the divider and the AXI4-Lite slave. An
       access to the clk_core range under way during a core reset ends with
       SLVERR.
     - bench ``reset_core``
   * - S3
     - A clk_tx reset loses the gearbox credits of the words in the FIFO,
       and the release buffer cannot see the reset, so the lane resumes in
       mid-block and stops after two such resets.
     - serious
     - The lane reports ``rel_tx_reset``. While it is high the release
       buffer discards due blocks, and when it falls it restores four
       credits and resumes at the next block.
     - bench ``reset_tx``
   * - S4
     - ``clk_cfg_out`` has no arrival budget, so the AXI4-Lite port can sign
       off and still miss hold at the master by about 170 ps.
     - minor
     - ``clk_cfg_out`` is tapped at the root of the clk_cfg tree, its arrival
       at the pin is constrained, and the interface note gives the 420 ps at
       which the master's flops must be clocked.
     - ``clk_cfg_out`` is a generated clock on its port in the top's func
       constraints; the 150 ps to 250 ps window is judged by
       ``scripts/check_targets.tcl``, and read 550 ps on ``top_route_07``
       (``handoff_01``, not met, in ``signoff/pending``)

Review of the changes after the first full pass
-----------------------------------------------

These cases were raised on the changes made after both levels had been
through sign-off once. Cycle figures here are at five sub-modulators. A case
is fixed when its change is on the main line, already handled when the design
or flow did what the case asks before it was raised, and open otherwise. The
port strip (1) and the clk_cfg region (2) are merged and have run to the
clock tree stage in trials, and their cases stay open until a routed top
shows them.

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 27 17 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - 1a
     - The lanes are lifted by 1.08 um for a strip of rows under them that
       holds the SerDes port buffers. A strip of any other height, or with
       its rails off the lanes' row grid, leaves rows and rails out of line
       with the lanes.
     - minor
     - The strip holds the two middle rows of the 1.08 um lift (0.27 to
       0.81 um), on the lanes' row grid and orientation, so its rails line up
       with the lanes'. The outer two rows stay empty: with all four, the VSS
       rail lay on the die edge and lost its vias (PDN-0195), and a rail at
       1.08 um would touch the lanes' obstruction (``runs/top_strip_01.rst``).
     - the top's placement check (``scripts/check_floorplan.py``, with a unit
       test) on ``top_strip_01``; sign-off's ``port_buffers`` not yet run
     - fixed, sign-off open
   * - 1b
     - The strip buffer on each SerDes output adds a delay that the lane's
       660 ps SerDes setup split does not count, because the lane takes the
       whole output budget against its ``clk_tx`` pin.
     - minor
     - The constraints note states the buffer against the real slack: after
       the top's tree, setup on these ports is +377.6 ps with the strip
       buffers and +385.9 ps without (``runs/top_strip_02.rst``).
     - ``runs/top_strip_02.rst``; sign-off's port budgets on the routed top
     - fixed, sign-off open
   * - 1c
     - A strip that buffers every south port would also buffer the
       ``clk_txK`` ports and move the lanes' 350 ps clk_tx insertion.
     - minor
     - The ``clk_txK`` ports stay unbuffered, and ``port_buffers`` counted
       only the 72 data and reset ports on ``top_route_05``.
     - the top's placement check (``scripts/check_floorplan.py``)
     - fixed
   * - 2a
     - The interface note puts ``clk_cfg_out`` at its pin 150 ps to 250 ps
       after clk_core at ours. The pin is driven from the clk_cfg root, which
       is at least 364 ps after our clk_core pin with the divider at the
       north centre, and the pin wire comes on top of that, so the window
       cannot be reached. ``top_route_07`` read 550 ps (``handoff_01``).
     - serious
     - The window is restated from the measured top (580 ps to 680 ps,
       629 ps nominal at the tree stage of ``top_cts_05``), and the AXI4-Lite
       master's hold margin on our outputs is checked against it. A master
       clocked from ``clk_cfg_out`` has its flops at least about 210 ps after
       ours, so the 420 ps rule cannot hold from this pin.
     - ``scripts/check_targets.tcl`` on the rebuilt top (row
       ``top_clk_cfg_out_window`` of ``signoff/pending``), the master's hold
       margin not yet checked
     - open
   * - 2b
     - With the clk_cfg region at the north centre, the clk_cfg registers
       are early against clk_core in shift mode.
     - minor
     - The top's tree stage already delays the clk_cfg mux's scan input
       until the clk_cfg registers reach clk_core's mean. It must be seen to
       hold on the rebuilt top.
     - flat timing in shift on the rebuilt top
     - open
   * - 3a
     - The lane's tap and delay buffers hang on its clk_core port net and
       toggle in func mode as well. The tree stage matched the clk_tx
       registers to clk_core in shift at one corner, so shift hold on the
       gearbox crossings at TT and FF is not shown.
     - minor
     - Lane shift clock from clk_core (commit a6d4503,
       ``runs/rtl_changes.rst``). Shift hold must then be checked by flat
       timing in shift at every corner.
     - ``scripts/flat_timing.tcl`` (``make flat-timing``) on the rebuilt top
     - fixed in RTL and flow, flat timing to be rerun
   * - 3b
     - The top's shift SDC clocks each ``clk_txK`` port as a clock of its
       own that stands for scan_clk, which is optimistic for the chains
       timed on those clocks.
     - note
     - Flat timing sees scan_clk through the lanes' clk_tx muxes and times
       those chains on it.
     - ``scripts/flat_timing.tcl`` in shift on the rebuilt top
     - fixed in RTL and flow, flat timing to be rerun
   * - 3c
     - The rule that an ECO keeps the frozen RTL would forbid removing the
       lane's ``scan_clk`` port.
     - note
     - The rule applies to changes asked for as an ECO. This change was
       asked for as an RTL change after the freeze and is recorded as one,
       so the rule does not apply.
     - ``runs/rtl_changes.rst``
     - already handled (not applicable)
   * - 4a
     - The lane's tree stage margin of 6 ps (``runs/lane_hold_margin_01.rst``)
       was measured on ``lane_route_07``, whose chains are in stitched order,
       and at the fast corner alone (99th percentile 5.38 ps, against
       6.76 ps at the slow corner). Ordering the chains within clock leaves
       changes the SI paths it was measured on.
     - minor
     - The margin is taken again on ``lane_route_08``, built with the new
       order: 99th percentile 3.30 ps at the fast corner, where the SI paths
       come nearest to the margin, and 5.72 ps at the slow one, so 4 ps
       (``runs/lane_hold_margin_02.rst``).
     - ``make hold-margin-lane`` (``scripts/hold_margin.py`` and its unit
       test)
     - fixed
   * - 4b
     - ``flow/scripts/chain_order.tcl`` starts each chain at its ``scan_in``
       pin and then takes the nearest branch or leaf, so the tail can end far
       from ``scan_out`` and the leaves are not taken in order of their clock
       latency.
     - minor
     - Both chain ends stay near their ports, and the leaves are taken by
       falling latency. Each hop between leaves then launches from a later
       leaf than it captures at, which eases hold at a setup cost that shift
       mode can afford.
     - the tree stage's chain report (leaf changes per chain) and scan shift
       on the routed lane (``make scanshift-lane``)
     - open
   * - 4c
     - After the reorder the stitch stage's chains file no longer matches
       the wiring, so a chain check or scan shift that reads it tests the
       wrong order.
     - note
     - The tree stage writes the new order to ``6_cts.chains``, which
       ``make chains-lane``, ``make scanshift-lane`` and
       ``make scanshift-top`` read with the routed lane (commits 08691db and
       0394f6e).
     - ``make chains-lane`` and ``make scanshift-lane`` on ``lane_route_08``:
       both pass
     - fixed
   * - T1
     - At ``SUBMODS`` = 5 a hard limit after about cycle 409 of a 544-cycle
       pass is refused even with no backlog (L = 1,024 loaded as 1,021 at
       dispatch, replay admitted only while 612 remain), and the loop is
       reset at gain step 0, which the requirements allow only after the last
       gain step.
     - serious
     - Default latency 1,136 and replay reserve 593 (commit 03496a8),
       derived in the specification (Block timing, Release latency and
       replay reserve). Hits on x[1] to x[503] of a first attempt now replay
       without backlog. Hits on x[504] to x[543] are still refused, a listed
       miss of the requirement that every hard limit is requantized at the
       next lower gain before the loop is reset. By the same derivation the
       plan's statement that every hard limit gets its replay when there is
       no backlog does not hold.
     - lane and top benches at 1,136 and 593, Murphi ``scheduler_pipeline``
       at L = 23, bench case ``tail_hits`` at both levels
     - fixed in part, x[504] to x[543] open
   * - T2
     - With the lane's ``scan_clk`` port gone, nothing may still name it.
     - minor
     - Lane shift clock from clk_core (commit a6d4503), with the lane's SDC,
       the tree stage, the top's trunks, the benches, the stand-in and the
       scan shift model following the new port list.
     - CI's flow steps (``lane-stitch``, ``floorplan-check``,
       ``early-lane``, ``top-synth``, ``early-top``) and flat timing in shift
     - fixed
   * - T3
     - The SRAM straps must join the top's grid, and IR drop must be judged
       on the finished top with the port strip in. A run record stated
       3.5 mW for the release SRAMs against the configuration's 2.5 mW.
     - minor
     - The SRAM straps are in the top grid (branch ir-62, merged in
       ccb6231). The release SRAMs are counted at 2.5 mW, and
       ``runs/top_route_08.rst`` is corrected.
     - sign-off's ``ir`` check on the finished top
     - fixed, IR open until the finished top
   * - T4
     - The specification must say what each cell ceiling counts and give
       each level's margin.
     - note
     - The specification (Size) gives the cells per unit, what the ceilings
       count and the margin of each level against 1.5 times its ceiling.
     - sign-off's ``size`` check
     - fixed
   * - T5
     - The tree stage's extra hold margin on scan paths must come from a
       recorded run's difference between estimate and extraction, committed
       with the run it came from.
     - minor
     - ``runs/lane_hold_margin_01.rst``, written by ``make hold-margin-lane``
       from ``lane_route_07`` and ``lane_signoff_08``, and
       ``runs/lane_hold_margin_02.rst`` from ``lane_route_08`` (4a).
     - ``make hold-margin-lane``
     - fixed

Review of the sub-modulator hand-over
-------------------------------------

These cases were raised on the change that lets a sub-modulator take its
next block beside the last loop cycles of the block before (specification,
Block timing), and on the release buffer's latency register, by a reviewer
who had only the requirements, the specification and the change. The
reviewer ran the lane bench on the change and a lane bench of its own that
forces hard-limit flags and dispatch cycles.

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 27 17 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - H1
     - The reference model, the cases and the benches still had the old
       timing (busy to loop cycle 546, H[544] checked), so the lane bench
       failed ``workload``, ``overload``, ``gaps`` and ``tail_hits``:
       block 31 of ``workload`` went to sub-modulator 4 in cycle 4387 in
       the design and to sub-modulator 1 in cycle 4440 in the model.
     - serious
     - The model hands a sub-modulator over from
       S + min(544, max(508, T(k) - S - 592)), checks H[0] to H[543] and
       carries the late resets of H[542] and H[543] into the next block.
       The cases are regenerated, and the unit benches, the lane bench
       constants, the Murphi pipeline model and the documents follow.
     - unit tests, lane and top benches, ``make model``
     - fixed
   * - H2
     - The specification put the later hand-over at L above 1,141. With no
       backlog the remaining time at loop cycle 508 is L - 546, so the
       hand-over moves from L = 1,139 (loop cycle 509 at 1,139, 514 at
       1,144).
     - minor
     - The specification says L of 1,139 or more.
     - sub-modulator unit bench
     - fixed
   * - H3
     - Block k+1 could start from a state over the hard limit, since the
       block before is no longer checked on x[544]. That state was saved,
       so every replay of block k+1 restored it and was reset again at its
       loop cycle 2 (``overload`` lane 0, hard limit 0x6000: block 34
       started from x3 = -24,599 left by block 29).
     - minor
     - A first attempt whose x[0] lies over the hard limit saves zero as
       its start state (``overload_control``, commits 6e78009 and
       6f9ed5d: the saved state is cleared in loop cycle 1, before a
       replay first reads it), as the specification now says.
     - lane and top benches, case ``overload``
     - fixed
   * - H4
     - The specification did not say which cycle's ``blk_latency`` forms
       T(k). Both levels take the value of cycle R(k), which matters after
       a cfg reset in mid-stream.
     - note
     - The interface note's ``blk_latency`` row says so.
     - bench case of the cfg reset sweep
     - fixed
