# Zoanthid-DSM

Zoanthid-DSM is the eight-lane, seventh-order one-bit delta-sigma modulator of
an optical fronthaul transmitter. Each lane turns one antenna's 16-bit IF
samples into a 4.25 Gb/s one-bit stream for its SerDes. The block is built in
ASAP7 at 1.0625 GHz (SS, 0.63 V, 100 C) as two levels: `dsm_lane`, hardened
once and placed eight times, and `dsm_top`, which holds the lanes, the 16 SRAMs,
the AXI4-Stream ingest and the AXI4-Lite control port.

![top with its lanes, final (top_route_14)](runs/img/top_route_14_lanes.png)

The picture is the final top of `top_route_14`, each lane drawn from the
lane's own placement: the SRAMs and the top's cells in the band, the eight
lanes in one row above the port strip on the south edge.

## Status

The design is not signed off. The RTL changed after `top_route_15`
(`runs/rtl_changes.rst`): a sub-modulator now takes its next block beside
the last loop cycles of the block before, so that a block holds it for 544
cycles at full rate as the requirements ask (it was 583), the release
buffer takes the release latency of cycle R(k), as the lane does, so that a
cfg reset in mid-stream gives each block one release time, and a block
whose start state lies over the hard limit saves zero, cleared in loop cycle
1 from the registered flags of x[0]. The first two changes have bench cases
that fail on the RTL before them (`occupancy` in the lane bench's
`tail_hits` run, and the cfg reset sweep in the top bench's `reset_cfg` run,
`doc/verification.rst`), and the benches, coverage and mutants pass at both
levels in CI.

The lane was laid out on this RTL as `lane_route_17` (`runs/lane_route_17.rst`)
and finished as `lane_route_18` (`runs/lane_route_18.rst`). Its sign-offs on
the way failed on the slew of pins that no stage judged after the last
reroute, then on hold at FF after the new repair round's reroute, then on the
slew of the output port `cfg_rdata[8]` (164.8 ps against 160), whose driver,
like those of the other 15 `cfg_rdata` ports, stood 77 um from the port, so
that each whole reroute moved the port's slew with the wire. The lane's flow
now ends with a repair round on the routed wires, which sizes the drivers of
pins near the slew limit on the extracted wires and puts a buffer at each
output port whose driver stands over 40 um away
(`flow/scripts/slew_drivers.tcl`), and a hold round in func at FF.
`lane_signoff_18`, on the lane of that flow, gives SIGNOFF PASS (27 checks
passed), and its views are committed in `views/dsm_lane` and its figures in
`runs/signoff.csv`.

The top has not been laid out on the new RTL: each change of the lane's
views above restarted it. `top_route_18`, on the views of this commit, was
in its placement stage when this commit was made. The top figures in the table below are therefore
still those of `top_route_14` and `top_route_15`, laid out on the RTL
before the change. On that RTL, both levels gave SIGNOFF PASS in
`top_route_14` (`lane_signoff_12`, `top_signoff_14`, also under the release
bars), with flat timing met, but the clk_core skew over the top's registers
and the lanes' flops was 118 ps against 100 (`top_clk_core_skew`). The
clock skew round on the routed top (`top-clock-skew`) brought it to 84 ps in
`top_route_15`, whose top failed sign-off's fanout check (four clock leaves
at 21 pins) and flat timing (hold out of lane 4 by 11.8 ps at FF,
`flat_timing`). The round now moves a register only to a leaf below the
fanout limit, and the top SDCs now derate the lane instances' early cell
delays to 0.87, since a lane view's single clock-to-output arc is taken
from the lane's late search (`make lane-early-derate` holds the figure to
the routed lane). No top has run with either yet.

The other open items, among them the refused replays of `lane_replay_window`,
stand in `signoff/pending` with their figures and are listed below.

## Targets and results

The lane's own figures are those of `lane_signoff_18`, on the RTL and the
lane views of this commit (`runs/lane_route_18.rst`). The other figures are those of
`top_route_14`, on the RTL before the sub-modulator hand-over: both levels
built from an empty build folder by `make signoff` and signed off as
`lane_signoff_12` and `top_signoff_14` (layout on commit 730bf5b, sign-off
steps on c4bf4d1, figures in `runs/signoff.csv`). Slack is at sign-off's
corners with 5% OCV and the SDC's uncertainty.

| target | requirement | measured | run |
|---|---|---|---|
| sign-off, lane | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed | `lane_signoff_18` |
| sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed (before the RTL change) | `top_signoff_14` |
| release bars, lane / top | SIGNOFF PASS with `--release` | SIGNOFF PASS, 28 / 30 checks passed (before the RTL change) | `lane_release_02`, `top_release_02` |
| throughput, lowest lane | at least 4.0 bits per cycle | 4.0 | `top_signoff_14` |
| bench against the model, lane | every run passes | bench check 16 of 16 items, on the lane's own bench | `lane_signoff_18` |
| bench against the model, top | every run passes | 12 of 12 runs on the RTL of this commit (CI); 12 of 12 in `top_signoff_14` | CI on 6e7f912, `top_signoff_14` |
| coverage | 90% of lines and branches | lane 100% / 99.5% (`lane_signoff_18`), top 100% / 99.4% (`top_signoff_14`) | same |
| mutants | 85% of all, 70% of control | lane 93.3% / 95% (`lane_signoff_18`), top 86.7% / 85% on the RTL of this commit | `lane_signoff_18`, `make bench-top` |
| setup, SS | met in both modes | lane +14.6 ps (`lane_signoff_18`); top +36.6 ps (`top_signoff_14`) | same |
| hold, SS / TT / FF | met in both modes | lane +20.9 / +10.4 / +1.8 ps (`lane_signoff_18`), top +8.5 / +8.7 / +6.2 ps (`top_signoff_14`) | same |
| flat timing, eight lanes in the top | met in both modes at SS, TT and FF | met: func setup +9.9 ps at SS, func hold +0.6 ps at FF inside lane 1, shift hold +6.2 ps at FF | `top_signoff_14` with `lane_signoff_12`, `scripts/flat_timing.tcl` |
| cells | lane at most 54,000, top 30,000 planned (sign-off bars 81,000 and 45,000) | lane 43,706, top 33,557 by sign-off's count | `lane_signoff_18`, `top_signoff_14` |
| lane utilization | 62%, within one point | 61.4% | `lane_route_18`, `scripts/check_targets.tcl` |
| clk_core insertion at the lane flops | 595 ps, within 5% | 618 ps (573 to 650) | `top_route_14`, `scripts/check_targets.tcl` |
| clk_core skew, top and lanes | at most 100 ps | 118 ps, not met (91 ps in `top_route_13`; 84 ps in `top_route_15`, whose top failed sign-off's fanout check) | same |
| clk_cfg insertion | 420 ps, within 5% | 428 ps (426 to 430) | same |
| clk_tx insertion | 350 ps, within 5% | 353 ps (349 to 355) | same |
| skew within a lane | at most 80 ps | clk_core 47 ps, clk_tx 6 ps | same |
| `clk_cfg_out` at its pin | 580 to 680 ps (interface note) | 629 ps; the master's 420 ps rule is open | same |
| hold buffers, lane | under 8%, scan-only under 2% | 0.87% (819 buffers), scan-only 0.03% (29) | `lane_route_18`, `scripts/hold_table.tcl` |
| hold buffers, top | under 10%, scan-only under 2% | 6.87%, scan-only 1.85%, without the tree stage's chain-head delay, which the table now counts | same |
| SerDes port buffers at the top | a buffer at every port | `port_buffers` passes (72 strip buffers) | `top_signoff_14` |
| static IR drop, lane / top | 0.5% / 1.5% (2% in all) | 0.284% / 1.281% (8.97 mV on VSS) | `lane_signoff_18`, `top_signoff_14` |
| power, workload at TT | reported | 229.4 mW for the block (`top_signoff_14`), 14.33 mW a lane (the lane bench's workload, `lane_signoff_18`) | same |
| SLVT share | at most 32% | 0% at both levels | `top_route_14` |
| die outline | about 2.5:1, at most 143,500 um2 | 587.952 x 236.520 um, 139,062 um2, 2.49:1 | `top_signoff_14` |
| scan shift | every chain shifts | 2 lane chains and 18 top chains pass | `top_route_14`, `tests/scanshift` |
| four-state reset | no unknown at an output after reset | passes in three reset orders | `top_route_14`, `tests/fourstate` |
| CI (`make check`) | under 20 minutes | 25 min 17 s on a clean clone with an empty HOME, on a machine busy with a layout run (10 min 42 s on 14b99d5 on a quiet one) | 6e7f912 |

## Open

Each item has its row in `signoff/pending` with its figure:

- `top_clk_core_skew`: 118 ps in `top_route_14`. The clock skew round
  brings it to 84 ps in `top_route_15` (87 ps on a trial from
  `top_route_14`'s routed database), but its first rule overloaded four clock
  leaves (21 pins against 20), so `top_signoff_15` failed; the corrected rule
  waits for a run.
- `flat_timing`: in `top_route_15` flat timing fails hold out of lane 4 into
  `u_sample_buffer4` by 11.8 ps at FF (and one AXI4-Stream input by 3.1 ps at
  SS), a cost of the skew round's balance buffer that the hold rounds did not
  see through the lane views, whose clock-to-output arcs serve the early
  search with late delays. The top SDCs now derate the lane instances' early
  cell delays to 0.87 (`doc/constraints.rst`); no top has run with it yet.
  `top_route_14` met flat timing.
- `lane_replay_window`: hard-limit hits on x[504] to x[543] of a first
  attempt are refused at zero backlog (bench case `tail_hits`), because ten
  sample slots limit the release latency to 1,154 cycles, and x[542] and
  x[543] act after the loop has stopped.
- `top_clk_cfg_out_window`: `clk_cfg_out` reaches its west pin at 629 ps, so
  a master clocked from it cannot meet the interface note's 420 ps.
- `top_liberty_clk_cfg_ports`: the top's Liberty has no arcs on the ports
  timed on clk_cfg; the chip times them flat.

The top has not been laid out on the RTL of this commit, so its sign-off,
the own checks and the hold-buffer table that counts the chain-head delay
are still to come. No ECO script or metal patch stands outside the flow:
every repair is a flow stage (`flow/flow.mk`).

## Releases

Release 1.0 (tag `v1.0`) holds the databases of `top_route_13`. It passes
the plain bars and not the release bars (the lane's mutants, counted on the
top bench), and its flat timing misses func hold by 0.6 ps at FF.

The databases of `top_route_14` pass the release bars at both levels. Their
lane views carry the SDC's derates in their setup and hold checks, which
closed the flat-timing miss, and the lane is signed off on its own bench.
They miss the clk_core skew target above.

`make handoff` builds the hand-off set from the databases of `top_route_14` into
`build/handoff/dsm_lane/` and `build/handoff/dsm_top/`, and
`scripts/check_handoff.py` passed on both (`HANDOFF PASS`). The top's
`targets.txt` in the set says `TARGETS FAIL` on the clk_core skew.

| file | content |
|---|---|
| `LEVEL.odb`, `LEVEL.gds` | routed database and GDS; the top's GDS holds the lanes' layout |
| `LEVEL.v` | netlist |
| `LEVEL_ss.spef`, `_tt.spef`, `_ff.spef` | parasitics per corner |
| `views/LEVEL.lef`, `views/LEVEL_ss.lib`, `_tt.lib`, `_ff.lib` | abstract and timing models, each corner written in a session of its own from an SDC without driving cells, with setup and hold raised for the SDC's derates (listed in `views/LEVEL_CORNER.derate.txt`) |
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
