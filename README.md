# Zoanthid-DSM

Zoanthid-DSM is the eight-lane, seventh-order one-bit delta-sigma modulator of
an optical fronthaul transmitter. Each lane turns one antenna's 16-bit IF
samples into a 4.25 Gb/s one-bit stream for its SerDes. The block is built in
ASAP7 at 1.0625 GHz (SS, 0.63 V, 100 C) as two levels: `dsm_lane`, hardened
once and placed eight times, and `dsm_top`, which holds the lanes, the 16 SRAMs,
the AXI4-Stream ingest and the AXI4-Lite control port.

![top with its lanes, final (top_route_13)](runs/img/top_route_13_lanes.png)

The picture is the final top of `top_route_13`, each lane drawn from the
lane's own placement: the SRAMs and the top's cells in the band, the eight
lanes in one row above the port strip on the south edge.

## Status

Both levels give SIGNOFF PASS. From an empty build folder on commit 54a7a16
(`runs/top_route_13.rst`), `signoff run` passed `dsm_lane` (`lane_signoff_11`,
27 checks) and `dsm_top` (`top_signoff_13`, 29 checks), and the project's own
checks passed: four-state reset, scan shift through all 18 chains, the
lane's chain order, the insertion and skew targets and the hold-buffer
tables.

Two things are not met, so the design is not signed off as a whole:

- Flat timing of the top with its eight lanes misses func hold by 0.6 ps at
  FF on one path from the top into lane 2, which the top's sign-off on the
  lane views reads at +7.0 ps or more. Every other mode, corner and check of
  the flat run is met.
- Under the release bars (`signoff run --release`) the lane fails
  `mutants`: at a release sign-off counts only the design's own bench, and
  the lane's is the top's, which catches 24 of the lane's 30 mutants against
  26 (`lane_release_mutants`).

The other open items stand in `signoff/pending` with their figures and are
listed below.

## Targets and results

The release run is `top_route_13`: both levels built from an empty build
folder, signed off as `lane_signoff_11` and `top_signoff_13` (commit 54a7a16,
figures in `runs/signoff.csv`). Slack is at sign-off's corners with 5% OCV
and the SDC's uncertainty.

| target | requirement | measured | run |
|---|---|---|---|
| sign-off, lane / top | SIGNOFF PASS | SIGNOFF PASS, 27 / 29 checks passed | `lane_signoff_11`, `top_signoff_13` |
| release bars, lane | SIGNOFF PASS with `--release` | fails `mutants` only: 24 of 30 by the top bench, the lane's own (bar 26) | `lane_release_01` (`runs/top_route_13.rst`) |
| throughput, lowest lane | at least 4.0 bits per cycle | 4.0 | `top_signoff_13` |
| bench against the model | every run passes | 12 of 12 runs at each level, and the lane bench | `lane_signoff_11`, `top_signoff_13` |
| coverage | 90% of lines and branches | lane 100% / 99.5%, top 100% / 99.4% | same |
| mutants | 85% of all, 70% of control | lane 90% / 90% (80% by the top bench alone), top 86.7% / 95% | same |
| setup, SS | met in both modes | lane +9.9 ps, top +49.9 ps | same |
| hold, SS / TT / FF | met in both modes | lane +14.9 / +9.5 / +2.2 ps, top +8.7 / +8.5 / +7.0 ps | same |
| flat timing, eight lanes in the top | met in both modes at SS, TT and FF | func hold -0.6 ps at FF on one path from the top into lane 2, everything else met (func setup +9.9 ps, shift hold +6.2 ps at FF); the shift misses of the earlier line are gone | `top_signoff_13` with `lane_signoff_11`, `scripts/flat_timing.tcl` |
| cells | lane at most 54,000, top 30,000 planned (sign-off bars 81,000 and 45,000) | lane 43,519, top 33,557 by sign-off's count | `lane_signoff_11`, `top_signoff_13` |
| lane utilization | 62%, within one point | 61.1% | `lane_signoff_11` |
| clk_core insertion at the lane flops | 595 ps, within 5% | 608 ps (569 to 634) | `top_route_13`, `scripts/check_targets.tcl` |
| clk_core skew, top and lanes | at most 100 ps | 91 ps | same |
| clk_cfg insertion | 420 ps, within 5% | 420 ps (418 to 422) | same |
| clk_tx insertion | 350 ps, within 5% | 353 ps (349 to 355) | same |
| skew within a lane | at most 80 ps | clk_core 47 ps, clk_tx 6 ps | same |
| `clk_cfg_out` at its pin | 580 to 680 ps (interface note) | 628 ps; the master's 420 ps rule is open | same |
| hold buffers, lane | under 8%, scan-only under 2% | 1.00%, scan-only 0.03% (28 buffers) | `top_route_13`, `scripts/hold_table.tcl` |
| hold buffers, top | under 10%, scan-only under 2% | 6.65%, scan-only 1.83% | same |
| SerDes port buffers at the top | a buffer at every port | `port_buffers` passes (72 strip buffers) | `top_signoff_13` |
| static IR drop, lane / top | 0.5% / 1.5% (2% in all) | 0.252% / 1.281% (8.97 mV on VSS, the lanes' current included) | `lane_signoff_11`, `top_signoff_13` |
| power, workload at TT | reported | 223.8 mW for the block, 13.74 mW a lane | `top_signoff_13` |
| SLVT share | at most 32% | 0% at both levels | `top_route_13` |
| die outline | about 2.5:1, at most 143,500 um2 | 587.952 x 236.520 um, 139,062 um2, 2.49:1 | `top_signoff_13` |
| scan shift | every chain shifts | 2 lane chains and 18 top chains pass | `top_route_13`, `tests/scanshift` |
| four-state reset | no unknown at an output after reset | passes in three reset orders | `top_route_13`, `tests/fourstate` |
| CI (`make check`) | under 20 minutes | 15 min 36 s on a clean clone, with a flow run and a sign-off run beside it | c813b59 |

## Open

Each item has its row in `signoff/pending` with its figure:

- `flat_timing`: func hold -0.6 ps at FF on `u_sample_buffer2/smp_rsp_data[17]`
  into lane 2 in the flat run. The lane views leave out the derate on the
  lane's own clock tree, so the top's hold round needs a margin that covers
  it.
- `lane_release_mutants`: at a release the lane counts only the top bench,
  which catches 24 of its 30 mutants. Three of the other six need lane-port
  behaviour that the top never produces, two are equivalent and one changes
  only the grant order (`doc/verification.rst`, Lane mutants and the top
  bench).
- `lane_replay_window`: hard-limit hits on x[504] to x[544] of a first
  attempt are refused at zero backlog (bench case `tail_hits`), because ten
  sample slots limit the release latency to 1,154 cycles.
- `top_clk_cfg_out_window`: `clk_cfg_out` reaches its west pin at 628 ps, so
  a master clocked from it cannot meet the interface note's 420 ps.
- `top_liberty_clk_cfg_ports`: the top's Liberty has no arcs on the ports
  timed on clk_cfg; the chip times them flat.

## Release 1.0

Release 1.0 is tagged `v1.0`. Its databases are those of the release run
`top_route_13`, built from an empty build folder on commit 54a7a16; the
commits after it up to the tag change records, documents, the hand-off
check, the pending list and the `SIGNOFF_ARGS` of `make signoff`, and no
flow stage. Under the plain bars both levels give SIGNOFF PASS
(`lane_signoff_11`, `top_signoff_13`). Under `signoff run --release` the
release is not signed off: the lane fails `mutants` (24 of 30 by its own
bench, the top's, against 26), and the top passes every check of its own and
fails only `levels`, which asks for the lane's release run to pass
(`top_release_01`). The targets table above is that of the release run, and
`runs/signoff.csv` holds its figures.

`make handoff` builds the hand-off set from the release databases into
`build/handoff/dsm_lane/` and `build/handoff/dsm_top/`, and
`scripts/check_handoff.py` passed on both (`HANDOFF PASS`):

| file | content |
|---|---|
| `LEVEL.odb`, `LEVEL.gds` | routed database and GDS; the top's GDS holds the lanes' layout |
| `LEVEL.v` | netlist |
| `LEVEL_ss.spef`, `_tt.spef`, `_ff.spef` | parasitics per corner |
| `views/LEVEL.lef`, `views/LEVEL_ss.lib`, `_tt.lib`, `_ff.lib` | abstract and timing models, each corner written in a session of its own from an SDC without driving cells |
| `LEVEL.func.sdc`, `LEVEL.shift.sdc` | constraints of both modes |
| `dsm_lane_port_budgets.rst` | the lane's port budgets by group and mode |
| `targets.txt`, `hold_buffers.rst` | insertion, skew and utilization targets, and the hold-buffer table |

The notes for chip integration are in `doc/integration.rst`. What remains
open is listed above under Open.

## Building and checking

The test command is `make check`. CI calls it through `.ci/run`, which first
installs the Python packages of `requirements.txt` into `build/venv`. It runs
the unit tests, the case check, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the lane's flow through
placement and chain stitching with the floorplan and chain check, and `signoff
run --early` at both levels, in four groups side by side.

`make signoff` lays out the lane and the top side by side (the top on the
committed lane views in `views/dsm_lane`), runs `signoff run` on each and then
the project's own checks (`make own-checks`): the four-state reset simulation,
scan shift through every chain, the routed lane's chains against their order,
insertion, skew, utilization and SLVT targets, the hold-buffer table and flat
timing across both levels. It takes about four hours, most of it in the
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
