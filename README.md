# Zoanthid-DSM

Zoanthid-DSM is the eight-lane, seventh-order one-bit delta-sigma modulator of
an optical fronthaul transmitter. Each lane turns one antenna's 16-bit IF
samples into a 4.25 Gb/s one-bit stream for its SerDes. The block is built in
ASAP7 at 1.0625 GHz (SS, 0.63 V, 100 C) as two levels: `dsm_lane`, hardened
once and placed eight times, and `dsm_top`, which holds the lanes, the 16 SRAMs,
the AXI4-Stream ingest and the AXI4-Lite control port.

![placed top](runs/img/top_place_03.png)

The design is not signed off. It has reached placement at both levels (the
trial netlist). Clock trees, routing, GDS and the full sign-off run are the
next stage.

## Targets and results

| target | requirement | measured | run, commit |
|---|---|---|---|
| throughput, lowest lane (bench `workload`) | at least 4.0 bits per cycle | 4.0000 | `signoff run signoff/dsm_top.toml --only design,bench`, 73200f3 |
| bench, bit-exact against the model | every run passes, 12 runs under 40 s | 12 of 12 pass, about 15 s of simulation | same run, 73200f3 |
| mutants | 26 of 30, and 14 of 20 in control | top 25 of 30, lane 24 of 30, control draw met at both (not met) | `make check` (`--only lock,design,bench,mutants`), 7b71b2e |
| lane cells | at most 54,000 (estimate 27,000) | 47,429 synthesized, 49,110 placed | `lane_place_04` |
| top cells of its own | at most 30,000 (estimate 15,000) | 35,602 synthesized (not met) | `runs/synthesis.rst`, 9ca25e7 |
| lane placed WNS, clk_core, SS, 5% OCV | no worse than -47 ps at placement | -2.6 ps (TNS -8.6 ps) | `lane_place_04` |
| top placed WNS, clk_core | no worse than -47 ps at placement | -2.3 ps (TNS -12.1 ps), estimate on placed-lane views | `top_place_03`, 46c2538 |
| lane utilization | 62% | 61.6% after placement | `lane_place_04` |
| die outline | about 2.5:1, lanes in a row on the south edge | 574.128 x 230.040 um (2.496:1) | `top_place_03` |
| channels between lanes | at most 10 um | 9.936 um | `top_place_03` |
| SLVT share | at most 32% of cells | 0% (SLVT not used) | `runs/synthesis.rst` |
| setup and hold at SS, TT, FF, both modes, with parasitics | met | not run (no clock tree or routing yet) | |
| skew, insertion delay, hold-buffer area, IR drop, DRC, LVS | as in the requirements | not run | |

## Closed and open

Closed in this stage:

- Specification, interface note and review table (R1 to R13, S1 to S4) in `doc/`.
- Reference model bit-exact to the RTL, with the NTF zeros on the unit circle (`doc/loop_filter.rst`).
- Murphi models of the lane/top messages and of the scheduler/release pipeline, all runs clean (`doc/protocol_model.rst`).
- Full RTL of both levels with `SUBMODS` = 5, chosen from the first synthesis (`runs/synthesis.rst`).
- Self-checking top-level testbench, 12 runs, bit-exact on all eight SerDes streams.
- Constraints of both modes at both levels, and both levels placed on the designed floorplan within the placement aim.

Open (figures above, bench rows in `tb/pending`):

- Mutants below the bar at both levels.
- The top's own cell count, 35,602 against the ceiling of 30,000; the release buffers hold 21,426 of them.
- Scan chains are swapped but not stitched; the unstitched SI pins are tied to the ground net, which the router will not connect, and `scan_en` has about 5,400 (lane) and 7,400 (top) slew violations until it is buffered.
- `core_reset` and `blk_latency` cross the top band unregistered; the top's 11 failing endpoints at placement (`top_place_03`, -2.3 ps) are on `blk_latency`, and a registered copy per lane column is the fix.
- Clock trees, routing, GDS, hand-off views and the whole `signoff run` at both levels; the four-state simulation, scan shift simulation and flat timing scripts.
- The lane views used by the top come from the placed lane with ideal clocks, and the SRAMs have typical-only views, so top slack figures are estimates.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog of both levels (`common/` wrappers, `lane/`, `top/`) |
| `tb/` | top-level testbench, AXI4-Lite checker, SRAM model, bench pending rows |
| `model/` | Python reference model (loop, system, case generator) and Murphi protocol models |
| `tests/` | unit tests (`unit/`) and generated bench cases (`cases/`) |
| `constraints/` | SDC per level and mode |
| `flow/` | ORFS synthesis settings and the project's own Tcl stages |
| `signoff/` | sign-off configurations and the specification's limits |
| `doc/` | specification, interface, loop filter, constraints, floorplan, verification, review |
| `runs/` | run table and run records with layout pictures |

## Building and checking

The test command is `make check` (CI calls it through `.ci/run`, which first
installs the Python packages of `requirements.txt` into `build/venv`). It runs
the unit tests, the case check, `signoff run --only lock,design,bench,mutants`
at both levels, the lane's flow through placement, the floorplan check, and
`signoff run --early` at both levels. `make lane-place` and `make top-place`
build the placed databases under `build/`, each stage redoing itself when the
content of its inputs changes. `make model` runs the Murphi models (outside
CI; it needs the Debian package `rumur`).

Tools used, as installed on the build machine: the `signoff` command (the
project's sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys
with `read_slang`, Verilator 5.046 (the first on `PATH`; older Verilators
reject the kit's cell models), Icarus Verilog 13, KLayout, Python 3.11 with
NumPy and pytest, and the ASAP7 platform of ORFS with its fakeram macros.
