# Zoanthid-DSM

Zoanthid-DSM is the eight-lane, seventh-order one-bit delta-sigma modulator of
an optical fronthaul transmitter. Each lane turns one antenna's 16-bit IF
samples into a 4.25 Gb/s one-bit stream for its SerDes. The block is built in
ASAP7 at 1.0625 GHz (SS, 0.63 V, 100 C) as two levels: `dsm_lane`, hardened
once and placed eight times, and `dsm_top`, which holds the lanes, the 16 SRAMs,
the AXI4-Stream ingest and the AXI4-Lite control port.

![top with its lanes, final (top_route_20)](runs/img/top_route_20_lanes.png)

The picture is the final top of `top_route_20`, each lane drawn from the
lane's own placement: the SRAMs and the top's cells in the band, the eight
lanes in one row above the port strip on the south edge.

## Status

Both levels are laid out and signed off on the RTL of this commit. The RTL
changed after `top_route_15` (`runs/rtl_changes.rst`): a sub-modulator now
takes its next block beside the last loop cycles of the block before, so
that a block holds it for 544 cycles at full rate as the requirements ask
(it was 583), the release buffer takes the release latency of cycle R(k),
as the lane does, so that a cfg reset in mid-stream gives each block one
release time, and a block whose start state lies over the hard limit saves
zero, cleared in loop cycle 1 from the registered flags of x[0]. The first
two changes have bench cases that fail on the RTL before them (`occupancy`
in the lane bench's `tail_hits` run, and the cfg reset sweep in the top
bench's `reset_cfg` run, `doc/verification.rst`).

The lane was laid out as `lane_route_17` and finished as `lane_route_18`
(`runs/lane_route_18.rst`), whose flow ends with a repair round on the
routed wires and a hold round in func at FF. Its views are committed in
`views/dsm_lane`. The top was laid out on them as `top_route_18`
(`runs/top_route_18.rst`), from synthesis on, and finished as `top_route_20`
(`runs/top_route_20.rst`), whose hold rounds at FF time the lanes' outputs
with the lane instances derated to 0.80. Both levels give SIGNOFF PASS in its
build folder (`lane_signoff_19`, `top_signoff_20`), and every own check
passes, flat timing across both levels included. The clk_core skew over the
top's registers and the lanes' flops is 73 ps against 100.

The lanes' views, and the top's hand-off views, count the SDC's 10 fF
output load into every clock-to-output arc (`view_output_load`), which is
why `top_route_18` missed hold in flat timing by 1.2 ps. The views written
without that load change the top from synthesis on, and that top has not
been signed off.

The open items, among them the refused replays of `lane_replay_window`,
stand in `signoff/pending` with their figures and are listed below.

## Targets and results

The figures are those of `top_route_20` on the RTL and the lane views of
this commit: the lane of `lane_route_18`, signed off as `lane_signoff_18`
and again as `lane_signoff_19` in the top's build folder, and the top signed
off as `top_signoff_20` (figures in `runs/signoff.csv`), with the own checks
in the same build folder. The release bars were last run on `top_route_14`,
before the RTL change. Slack is at sign-off's corners with 5% OCV and the
SDC's uncertainty.

| target | requirement | measured | run |
|---|---|---|---|
| sign-off, lane | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed; 28 with the record compared | `lane_signoff_18`, `lane_signoff_19` |
| sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | `top_signoff_20` |
| release bars, lane / top | SIGNOFF PASS with `--release` | not run on this RTL; SIGNOFF PASS, 28 / 30 checks passed before the RTL change | `lane_release_02`, `top_release_02` |
| throughput, lowest lane | at least 4.0 bits per cycle | 4.0 | `top_signoff_20` |
| bench against the model, lane | every run passes | bench check 16 of 16 items, on the lane's own bench | `lane_signoff_18` |
| bench against the model, top | every run passes | 12 of 12 runs | `top_signoff_20`, CI on 6f9a04f |
| coverage | 90% of lines and branches | lane 100% / 99.5% (`lane_signoff_18`), top 100% / 99.5% (`top_signoff_20`) | same |
| mutants | 85% of all, 70% of control | lane 93.3% / 95% (`lane_signoff_18`), top 86.7% / 85% (`top_signoff_20`) | same |
| setup, SS | met in both modes | lane +14.6 ps (`lane_signoff_18`); top +59.5 ps (`top_signoff_20`) | same |
| hold, SS / TT / FF | met in both modes | lane +20.9 / +10.4 / +1.8 ps (`lane_signoff_18`), top +9.6 / +6.8 / +3.8 ps (`top_signoff_20`) | same |
| flat timing, eight lanes in the top | met in both modes at SS, TT and FF | met: func setup +14.6 ps at SS, hold +3.5 ps (func) and +3.8 ps (shift) at FF; -1.2 ps at FF in `top_route_18` | `top_signoff_20` with `lane_signoff_19`, `scripts/flat_timing.tcl` |
| cells | lane at most 54,000, top 30,000 planned (sign-off bars 81,000 and 45,000) | lane 43,706, top 33,169 by sign-off's count | `lane_signoff_18`, `top_signoff_20` |
| lane utilization | 62%, within one point | 61.4% | `lane_route_18`, `scripts/check_targets.tcl` |
| clk_core insertion at the lane flops | 595 ps, within 5% | 593 ps (564 to 622) | `top_route_20`, `scripts/check_targets.tcl` |
| clk_core skew, top and lanes | at most 100 ps | 73 ps (118 ps in `top_route_14`) | same |
| clk_cfg insertion | 420 ps, within 5% | 440 ps (437 to 442) | same |
| clk_tx insertion | 350 ps, within 5% | 343 ps (341 to 346) | same |
| skew within a lane | at most 80 ps | clk_core 41 ps, clk_tx 5 ps | `lane_route_18` |
| `clk_cfg_out` at its pin | 580 to 680 ps (interface note) | 637 ps; the master's 420 ps rule is open | `top_route_20` |
| hold buffers, lane | under 8%, scan-only under 2% | 0.87% (819 buffers), scan-only 0.03% (29) | `lane_route_18`, `scripts/hold_table.tcl` |
| hold buffers, top | under 10%, scan-only under 2% | 6.87% (6,116 buffers), scan-only 1.62% (1,437), the tree stage's chain-head delay counted | `top_route_20`, `scripts/hold_table.tcl` |
| SerDes port buffers at the top | a buffer at every port | `port_buffers` passes | `top_signoff_20` |
| static IR drop, lane / top | 0.5% / 1.5% (2% in all) | 0.284% / 1.282% (8.97 mV on VSS) | `lane_signoff_18`, `top_signoff_20` |
| power, workload at TT | reported | 228.6 mW for the block (`top_signoff_20`), 14.33 mW a lane (the lane bench's workload, `lane_signoff_18`) | same |
| SLVT share | at most 32% | 0% at both levels | `lane_route_18`, `top_route_20` |
| die outline | about 2.5:1, at most 143,500 um2 | 587.952 x 236.520 um, 139,062 um2, 2.49:1 | `top_signoff_20` |
| scan shift | every chain shifts | 2 lane chains and 18 top chains pass | `top_route_18` (lane), `top_route_20` (top), `tests/scanshift` |
| four-state reset | no unknown at an output after reset | passes in three reset orders | `top_route_20`, `tests/fourstate` |
| CI (`make check`) | under 20 minutes | 19 min 18 s on a clean clone with an empty HOME, beside a layout run (6f9a04f); 10 min 42 s on 14b99d5 on a quiet machine | 6f9a04f |

## Open

Each item has its row in `signoff/pending` with its figure:

- `view_output_load`: the Liberty views of both levels count the SDC's
  10 fF output load into every clock-to-output arc, on top of the load at
  the pin. The lane's views read outputs driven by small cells up to
  26.8 ps late at FF, and the top's hand-off views read its outputs 3.5 to
  18.2 ps late at FF, which hides hold from a chip that times our outputs on
  them. The top's hold rounds at FF make up for the lane's views
  (`TOP_HOLD_LANE_DERATE`), and flat timing is met. Views written without
  the load need a new top from synthesis on.
- `lane_replay_window`: hard-limit hits on x[504] to x[543] of a first
  attempt are refused at zero backlog (bench case `tail_hits`), because ten
  sample slots limit the release latency to 1,154 cycles, and x[542] and
  x[543] act after the loop has stopped.
- `top_clk_cfg_out_window`: `clk_cfg_out` reaches its west pin at 637 ps, so
  a master clocked from it cannot meet the interface note's 420 ps.
- `top_liberty_clk_cfg_ports`: the top's Liberty has no arcs on the ports
  timed on clk_cfg; the chip times them flat.

No ECO script or metal patch stands outside the flow: every repair is a flow
stage (`flow/flow.mk`).

## Releases

Release 1.0 (tag `v1.0`) holds the databases of `top_route_13`. It passes
the plain bars and not the release bars (the lane's mutants, counted on the
top bench), and its flat timing misses func hold by 0.6 ps at FF.

The databases of `top_route_14` pass the release bars at both levels. Their
lane views carry the SDC's derates in their setup and hold checks, which
closed the flat-timing miss, and the lane is signed off on its own bench.
They miss the clk_core skew target above.

`make handoff` builds the hand-off set from the databases of `top_route_20` into
`build/handoff/dsm_lane/` and `build/handoff/dsm_top/`, and
`scripts/check_handoff.py` passed on both (`HANDOFF PASS`, with `TARGETS PASS`
and `HOLD_BUFFERS PASS` in the set of each level). No release has been
tagged from these databases, and the release bars have not been run on them.

| file | content |
|---|---|
| `LEVEL.odb`, `LEVEL.gds` | routed database and GDS; the top's GDS holds the lanes' layout |
| `LEVEL.v` | netlist |
| `LEVEL_ss.spef`, `_tt.spef`, `_ff.spef` | parasitics per corner |
| `views/LEVEL.lef`, `views/LEVEL_ss.lib`, `_tt.lib`, `_ff.lib` | abstract and timing models, each corner written in a session of its own from an SDC without driving cells but with its output load (`view_output_load`), with setup and hold raised for the SDC's derates (listed in `views/LEVEL_CORNER.derate.txt`) |
| `LEVEL.func.sdc`, `LEVEL.shift.sdc` | constraints of both modes |
| `dsm_lane_port_budgets.rst` | the lane's port budgets by group and mode |
| `targets.txt`, `hold_buffers.rst` | insertion, skew and utilization targets, and the hold-buffer table |

The notes for chip integration are in `doc/integration.rst`. What remains
open is listed above under Open.

## Building and checking

The test command is `make check`. CI calls it through `.ci/run`, which first
installs the Python packages of `requirements.txt` into `build/venv`. It runs
the unit tests, the case check, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the equivalence proof of
the lane's surviving control mutant (`make mutant-proof`), the lane's flow through
placement and chain stitching with the floorplan and chain check, and `signoff
run --early` at both levels, in four groups side by side.

`make signoff` lays out the lane and the top side by side (the top on the
committed lane views in `views/dsm_lane`), runs `signoff run` on each and then
the project's own checks (`make own-checks`): the four-state reset simulation,
scan shift through every chain, the routed lane's chains against their order,
insertion, skew, utilization and SLVT targets, the hold-buffer table, flat
timing across both levels, and the top SDCs' early derate on the lane instances
against the routed lane (`make lane-early-derate`). It took 3 h 20 min in `top_route_14`, most of it in the
layout of the two levels side by side. `make lane-port-buffers` checks the
lane's own buffer behind each SerDes port. A flow stage redoes itself when the content of its inputs
changes, and every stage runs on 8 threads (`flow/flow.mk`), since placement,
repair and routing repeat exactly only at a fixed thread count. When the lane
changes, `make lane-views-commit` copies its new views into `views/dsm_lane`.
`make signoff SIGNOFF_ARGS=--record` writes the run's figures to
`runs/signoff.csv`, which a later run's record check compares against.
`make handoff` builds the hand-off set into `build/handoff/` after
`make signoff`, and `make picture-top` draws the final top with its lanes. `make model` runs the Murphi models (Debian package `rumur`).

Tools, as installed on the build machine: the `signoff` command (the project's
sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7
platform and its fakeram macros, Yosys with `read_slang`, Verilator 5.046 (the
first on `PATH`), Icarus Verilog 13, KLayout, Python 3.11 with NumPy and
pytest, and tclsh 8.6.

## Repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog of both levels |
| `tb/` | top and lane testbenches, AXI4-Lite checker, SRAM model |
| `model/` | Python reference model, case generator, Murphi models |
| `tests/` | unit tests, bench cases, four-state and scan shift simulations |
| `constraints/` | SDC per level and mode |
| `flow/` | synthesis settings, Tcl flow stages, `flow.mk` and `handoff.mk` |
| `views/` | the lane's committed LEF and Liberty |
| `scripts/` | CI driver, floorplan, target, hold-buffer and flat timing checks |
| `signoff/` | sign-off configurations, the specification's limits, the pending list |
| `doc/` | specification, interface, loop filter, constraints, floorplan, verification, review, integration |
| `runs/` | run table, run records with layout pictures, `signoff.csv` |
