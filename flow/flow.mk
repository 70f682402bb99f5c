.PHONY: lane-synth lane-floorplan lane-scan lane-pdn lane-place lane-stitch lane-cts lane-route lane-eco lane-hold-shift lane-repair-routed lane-hold-final lane-final lane-views lane-views-commit
.PHONY: top-synth top-floorplan top-scan top-pdn top-region top-place top-stitch top-cts top-route top-eco top-hold-func top-hold-shift top-hold-shift-fast top-clock-slew top-clock-skew top-repair-routed top-final
.PHONY: picture-top

# THREAD COUNTS
# Placement, repair and routing repeat exactly only at one thread count, so each level pins
# its own.
LANE_THREADS := 8
TOP_THREADS := 8
LANE_OPENROAD := openroad -exit -no_init -threads $(LANE_THREADS)
TOP_OPENROAD := openroad -exit -no_init -threads $(TOP_THREADS)

# Stage targets are phony. stage.sh reruns a stage only when the content of its inputs
# has changed, and leaves its log under logs/ in the level's build folder.
STAGE := bash flow/scripts/stage.sh
STAGE_SCRIPTS := flow/scripts/stage.sh

# FLOORPLAN SETTINGS
# Read by the floorplan scripts and by scripts/check_floorplan.py.
export LANE_UTILIZATION := 0.62
# Cell area grows from the floorplan's count to the routed lane by scan, repair, the clock
# tree and the ECO: lane_route_08, with its chains ordered within clock leaves, ended with
# 6,845.1 um2 from 6,410.6 at its floorplan. The outline is sized for the routed lane to meet
# the target.
export LANE_GROWTH := 1.068
export LANE_MARGIN := 1.08
export LANE_CHANNEL := 9.936
export TOP_BAND := 55.08
export DIE_ASPECT := 2.5
export MACRO_HALO := 2.0
LANE_LIFT := 1.08

# CLOCK TREE SETTINGS
# Mean clk_tx arrival inside the lane, as the clock tree stage measures it. The routed lane
# reads about 75 ps lower than this estimate, which counts the SDC's port driver and the late
# derate, and the top's port wire adds about 30 ps, so 395 gives the plan's 350 ps.
LANE_CLK_TX_ARRIVAL := 395
# Registers that the top's clock tree stage clocks ahead of the tree, and scan leaves out.
TOP_EARLY_TAPS := u_clock_reset/divider*
# Hold margin of the tree stage's repair, above the SDC's uncertainty. The lane's is the 99th
# percentile of the stage's optimism on SI paths against extraction, measured on the lane of
# lane_route_08 (run record lane_hold_margin_02, make hold-margin-lane), whose chains were
# ordered within clock leaves. The top's has not been measured.
LANE_CTS_HOLD_MARGIN := 4
TOP_CTS_HOLD_MARGIN := 8
export THREADS

# LANE
LANE_BUILD ?= $(BUILD)/dsm_lane
LANE_CONFIG ?= flow/dsm_lane/config.mk
LANE_FUNC_SDC ?= constraints/dsm_lane.func.sdc
LANE_SYNTH ?= bash flow/scripts/synth.sh dsm_lane
LANE_RTL = $(sort $(wildcard rtl/common/*.sv rtl/lane/*.sv))

LANE_SYNTH_NETLIST := $(LANE_BUILD)/synth/1_synth.v
LANE_FLOORPLAN_ODB := $(LANE_BUILD)/2_floorplan.odb
LANE_SCAN_ODB := $(LANE_BUILD)/3_scan.odb
LANE_PDN_ODB := $(LANE_BUILD)/4_pdn.odb
LANE_PLACED_ODB := $(LANE_BUILD)/5_place.odb
LANE_STITCH_ODB := $(LANE_BUILD)/5_1_stitch.odb
LANE_CTS_ODB := $(LANE_BUILD)/6_cts.odb
# Chain order of the lane from its tree stage on (flow/scripts/chain_order.tcl).
LANE_CHAINS := $(LANE_BUILD)/6_cts.chains
LANE_ROUTE_ODB := $(LANE_BUILD)/7_route.odb
LANE_ECO_ODB := $(LANE_BUILD)/8_eco.odb
LANE_HOLD_SHIFT_ODB := $(LANE_BUILD)/8_1_hold_shift_fast.odb
LANE_SHIFT_SDC ?= constraints/dsm_lane.shift.sdc
LANE_FINAL_ODB := $(LANE_BUILD)/final.odb
LANE_SPEF := $(LANE_BUILD)/final.spef
LANE_VIEW_ODB ?= $(LANE_FINAL_ODB)
LANE_VIEW_SPEF ?= $(LANE_SPEF)
LANE_BUILT_VIEWS := $(LANE_BUILD)/views
LANE_BUILT_LEF := $(LANE_BUILT_VIEWS)/dsm_lane.lef
LANE_BUILT_LIBS := $(foreach corner,ss tt ff,$(LANE_BUILT_VIEWS)/dsm_lane_$(corner).lib)

# The top is built on the lane's committed views, so that both levels can be built side by
# side. The lane's sign-off holds them to the views just built ([[rebuilt]]), and
# lane-views-commit copies a new set in.
LANE_VIEWS := views/dsm_lane
LANE_LEF := $(LANE_VIEWS)/dsm_lane.lef
LANE_LIBS := $(foreach corner,ss tt ff,$(LANE_VIEWS)/dsm_lane_$(corner).lib)

lane-synth:
	@THREADS=$(LANE_THREADS) $(STAGE) -c $(LANE_CONFIG) -l $(LANE_BUILD)/logs/1_synth.log -o $(LANE_SYNTH_NETLIST) \
	    -i "$(LANE_RTL) $(LANE_CONFIG) $(LANE_FUNC_SDC) flow/scripts/synth.sh $(STAGE_SCRIPTS)" -- \
	    $(LANE_SYNTH)

lane-floorplan: lane-synth
	@THREADS=$(LANE_THREADS) $(STAGE) -c $(LANE_CONFIG) -l $(LANE_BUILD)/logs/2_floorplan.log -o $(LANE_FLOORPLAN_ODB) \
	    -i "$(LANE_SYNTH_NETLIST) flow/scripts/floorplan_lane.tcl $(STAGE_SCRIPTS)" -- \
	    env NETLIST=$(LANE_SYNTH_NETLIST) OUTPUT_DB=$(LANE_FLOORPLAN_ODB) \
	    $(LANE_OPENROAD) flow/scripts/floorplan_lane.tcl

lane-scan: lane-floorplan
	@THREADS=$(LANE_THREADS) $(STAGE) -c $(LANE_CONFIG) -l $(LANE_BUILD)/logs/3_scan.log -o $(LANE_SCAN_ODB) \
	    -i "$(LANE_FLOORPLAN_ODB) flow/scripts/scan.tcl flow/scripts/scan_swap.tcl $(STAGE_SCRIPTS)" -- \
	    env INPUT_DB=$(LANE_FLOORPLAN_ODB) OUTPUT_DB=$(LANE_SCAN_ODB) \
	    SCAN_EXCLUDED_FILE=$(LANE_BUILD)/3_scan.excluded.txt \
	    $(LANE_OPENROAD) flow/scripts/scan.tcl

lane-pdn: lane-scan
	@THREADS=$(LANE_THREADS) $(STAGE) -c $(LANE_CONFIG) -l $(LANE_BUILD)/logs/4_pdn.log -o $(LANE_PDN_ODB) \
	    -i "$(LANE_SCAN_ODB) flow/scripts/pdn_lane.tcl $(STAGE_SCRIPTS)" -- \
	    env INPUT_DB=$(LANE_SCAN_ODB) OUTPUT_DB=$(LANE_PDN_ODB) \
	    $(LANE_OPENROAD) flow/scripts/pdn_lane.tcl

lane-place: lane-pdn
	@THREADS=$(LANE_THREADS) $(STAGE) -c $(LANE_CONFIG) -l $(LANE_BUILD)/logs/5_place.log -o $(LANE_PLACED_ODB) \
	    -i "$(LANE_PDN_ODB) $(LANE_FUNC_SDC) flow/scripts/place.tcl flow/scripts/report.tcl \
	    $(STAGE_SCRIPTS)" -- \
	    env DESIGN=dsm_lane INPUT_DB=$(LANE_PDN_ODB) OUTPUT_DB=$(LANE_PLACED_ODB) \
	    SDC=$(LANE_FUNC_SDC) REPORTS=$(LANE_BUILD)/reports MACRO_LIBS= FLOW_SCAN_EN_FREE=1 \
	    $(LANE_OPENROAD) flow/scripts/place.tcl

lane-stitch: lane-place
	@THREADS=$(LANE_THREADS) $(STAGE) -c $(LANE_CONFIG) -l $(LANE_BUILD)/logs/5_1_stitch.log -o $(LANE_STITCH_ODB) \
	    -o $(LANE_BUILD)/5_1_stitch.v -o $(LANE_BUILD)/5_1_stitch.chains \
	    -i "$(LANE_PLACED_ODB) flow/scripts/stitch.tcl $(STAGE_SCRIPTS)" -- \
	    env INPUT_DB=$(LANE_PLACED_ODB) OUTPUT_DB=$(LANE_STITCH_ODB) NETLIST=$(LANE_BUILD)/5_1_stitch.v \
	    CHAINS_FILE=$(LANE_BUILD)/5_1_stitch.chains SCAN_ROOTS="clk_core=0 u_tx_mux/u_select=1" \
	    $(LANE_OPENROAD) flow/scripts/stitch.tcl

lane-cts: lane-stitch
	@THREADS=$(LANE_THREADS) $(STAGE) -c $(LANE_CONFIG) -l $(LANE_BUILD)/logs/6_cts.log -o $(LANE_CTS_ODB) \
	    -o $(LANE_CHAINS) \
	    -i "$(LANE_STITCH_ODB) $(LANE_BUILD)/5_1_stitch.chains $(LANE_FUNC_SDC) flow/scripts/cts.tcl \
	    flow/scripts/chain_order.tcl flow/scripts/report.tcl $(STAGE_SCRIPTS)" -- \
	    env DESIGN=dsm_lane INPUT_DB=$(LANE_STITCH_ODB) OUTPUT_DB=$(LANE_CTS_ODB) \
	    STITCH_CHAINS=$(LANE_BUILD)/5_1_stitch.chains CHAINS_FILE=$(LANE_CHAINS) \
	    SDC=$(LANE_FUNC_SDC) REPORTS=$(LANE_BUILD)/reports MACRO_LIBS= FLOW_SCAN_EN_FREE=1 \
	    LANE_CLK_TX_ARRIVAL=$(LANE_CLK_TX_ARRIVAL) CTS_HOLD_MARGIN=$(LANE_CTS_HOLD_MARGIN) \
	    $(LANE_OPENROAD) flow/scripts/cts.tcl

lane-route: lane-cts
	@THREADS=$(LANE_THREADS) $(STAGE) -c $(LANE_CONFIG) -l $(LANE_BUILD)/logs/7_route.log -o $(LANE_ROUTE_ODB) \
	    -i "$(LANE_CTS_ODB) $(LANE_FUNC_SDC) flow/scripts/route.tcl flow/scripts/report.tcl \
	    $(STAGE_SCRIPTS)" -- \
	    env DESIGN=dsm_lane INPUT_DB=$(LANE_CTS_ODB) OUTPUT_DB=$(LANE_ROUTE_ODB) \
	    SDC=$(LANE_FUNC_SDC) REPORTS=$(LANE_BUILD)/reports MACRO_LIBS= FLOW_SCAN_EN_FREE=1 \
	    $(LANE_OPENROAD) flow/scripts/route.tcl

# The ECO stage repairs what remains on the routed database with extracted parasitics, and
# reroutes only the nets that it touched.
lane-eco: lane-route
	@THREADS=$(LANE_THREADS) $(STAGE) -c $(LANE_CONFIG) -l $(LANE_BUILD)/logs/8_eco.log -o $(LANE_ECO_ODB) \
	    -i "$(LANE_ROUTE_ODB) $(LANE_FUNC_SDC) flow/scripts/eco.tcl flow/scripts/report.tcl \
	    $(STAGE_SCRIPTS)" -- \
	    bash -c 'for phase in check repair; do [ -f $(LANE_ECO_ODB) ] && break; \
	        env ECO_PHASE=$$phase ECO_PADDING=2 ECO_RADII=all DESIGN=dsm_lane INPUT_DB=$(LANE_ROUTE_ODB) OUTPUT_DB=$(LANE_ECO_ODB) \
	        SDC=$(LANE_FUNC_SDC) REPORTS=$(LANE_BUILD)/reports MACRO_LIBS= \
	        $(LANE_OPENROAD) flow/scripts/eco.tcl || exit 1; done'

# The ECO repairs hold in func. In shift both of the lane's trees carry scan_clk from its
# clk_core pin, so the gearbox's crossings are timed as paths of one clock; lane_route_09
# missed hold on one of them by 6.5 ps at FF. A hold round in shift at FF follows. It routes
# the whole lane again from a fresh global route, as the ECO does: with only its 12 changed
# nets rerouted, the router stopped on DRT-1231 at an SE pin that no change had touched.
LANE_HOLD_SHIFT_MARGIN := 5

lane-hold-shift: lane-eco
	@THREADS=$(LANE_THREADS) $(STAGE) -c $(LANE_CONFIG) -l $(LANE_BUILD)/logs/8_1_hold_shift_fast.log \
	    -o $(LANE_HOLD_SHIFT_ODB) \
	    -i "$(LANE_ECO_ODB) $(LANE_SHIFT_SDC) flow/scripts/eco.tcl flow/scripts/report.tcl $(STAGE_SCRIPTS)" -- \
	    bash -c 'for phase in check repair; do [ -f $(LANE_HOLD_SHIFT_ODB) ] && break; \
	        env ECO_PHASE=$$phase ECO_STAGE=8_1_hold_shift_fast ECO_PADDING=2 ECO_RADII=all ECO_CORNERS=fast \
	        ECO_REPAIR=hold ECO_HOLD_MARGIN=$(LANE_HOLD_SHIFT_MARGIN) \
	        DESIGN=dsm_lane INPUT_DB=$(LANE_ECO_ODB) OUTPUT_DB=$(LANE_HOLD_SHIFT_ODB) \
	        SDC=$(LANE_SHIFT_SDC) REPORTS=$(LANE_BUILD)/reports MACRO_LIBS= \
	        $(LANE_OPENROAD) flow/scripts/eco.tcl || exit 1; done'

# Repair on the routed wires after the hold round in shift, whose whole reroute is judged only
# for hold at FF: on lane_route_17 it left five pins over the slew limit at SS (the output port
# cfg_rdata[1] at 195 ps against 160, and the clk_tx delay chain's first input, 157 um from the
# clk_tx port, at 170 ps; lane_signoff_17). This round is the ECO's own repair again (func, both
# corners), with flow/scripts/slew_drivers.tcl around it, since repair_design judges the nets
# that it would change without their routed wire: after it, each driver of a pin within
# LANE_SLEW_MARGIN % of the SDC's 160 ps takes the next larger size, and a net driven by an input
# port takes a buffer at the port. Each output port whose driving cell stands over
# LANE_PORT_REACH um from it takes LANE_PORT_OUT_BUFFER at the port, whatever its slew: the 16
# cfg_rdata drivers stood 72 to 80 um from their ports, and each whole reroute moved those
# ports' slews by tens of ps with the wire (cfg_rdata[8] at 164.8 ps after the final hold
# round, lane_signoff_17c), where every other output's driver stands within 24 um. The round
# reroutes the whole lane from a fresh global route, as the ECO does: on lane_route_17 the
# reroute of only the changed cells' nets (radius 0) stalled on M1 and M2 spacing violations
# (about 215 after its first iterations) and was stopped. It is a no-op when the check finds
# nothing to repair and no far output port.
LANE_SLEW_LIMIT := 160
LANE_SLEW_MARGIN := 10
LANE_PORT_BUFFER := BUFx12f_ASAP7_75t_L
LANE_PORT_OUT_BUFFER := BUFx6f_ASAP7_75t_L
LANE_PORT_REACH := 40
LANE_REPAIR_ROUTED_ODB := $(LANE_BUILD)/8_2_repair_routed.odb

lane-repair-routed: lane-hold-shift
	@THREADS=$(LANE_THREADS) $(STAGE) -c $(LANE_CONFIG) -l $(LANE_BUILD)/logs/8_2_repair_routed.log \
	    -o $(LANE_REPAIR_ROUTED_ODB) \
	    -i "$(LANE_HOLD_SHIFT_ODB) $(LANE_FUNC_SDC) flow/scripts/slew_drivers.tcl flow/scripts/eco.tcl \
	    flow/scripts/report.tcl $(STAGE_SCRIPTS)" -- \
	    bash -c 'for attempt in check reroute; do [ -f $(LANE_REPAIR_ROUTED_ODB) ] && break; \
	        phase=$${attempt/reroute/repair}; radii=$$([ $$attempt = reroute ] && echo all || echo 0); \
	        env ECO_PHASE=$$phase ECO_STAGE=8_2_repair_routed ECO_PADDING=2 ECO_RADII=$$radii \
	        ECO_SLEW_LIMIT=$(LANE_SLEW_LIMIT) ECO_SLEW_MARGIN=$(LANE_SLEW_MARGIN) ECO_PORT_BUFFER=$(LANE_PORT_BUFFER) ECO_PORT_OUT_BUFFER=$(LANE_PORT_OUT_BUFFER) ECO_PORT_REACH=$(LANE_PORT_REACH) \
	        DESIGN=dsm_lane INPUT_DB=$(LANE_HOLD_SHIFT_ODB) OUTPUT_DB=$(LANE_REPAIR_ROUTED_ODB) \
	        SDC=$(LANE_FUNC_SDC) REPORTS=$(LANE_BUILD)/reports MACRO_LIBS= \
	        $(LANE_OPENROAD) flow/scripts/slew_drivers.tcl || [ $$attempt = repair ] || exit 1; done; \
	        [ -f $(LANE_REPAIR_ROUTED_ODB) ]'

# A hold round in func at FF closes the lane's flow, rerouting only the nets of its hold
# buffers and, when that stops, the whole lane: the repair round's whole reroute moved the
# hold of the input cfg_wdata[14] from above the round's 3 ps margin to -0.4 ps at FF
# (lane_signoff_17b), since each port budget counts from the register nearest the clock's mean
# arrival, which a reroute can change. It is a no-op when hold is met within its margin.
LANE_HOLD_FINAL_ODB := $(LANE_BUILD)/8_3_hold_func_fast.odb
LANE_HOLD_FINAL_MARGIN := 5

lane-hold-final: lane-repair-routed
	@THREADS=$(LANE_THREADS) $(STAGE) -c $(LANE_CONFIG) -l $(LANE_BUILD)/logs/8_3_hold_func_fast.log \
	    -o $(LANE_HOLD_FINAL_ODB) \
	    -i "$(LANE_REPAIR_ROUTED_ODB) $(LANE_FUNC_SDC) flow/scripts/eco.tcl flow/scripts/report.tcl $(STAGE_SCRIPTS)" -- \
	    bash -c 'for attempt in check repair reroute; do [ -f $(LANE_HOLD_FINAL_ODB) ] && break; \
	        phase=$${attempt/reroute/repair}; radii=$$([ $$attempt = reroute ] && echo all || echo 0); \
	        env ECO_PHASE=$$phase ECO_STAGE=8_3_hold_func_fast ECO_PADDING=2 ECO_RADII=$$radii ECO_CORNERS=fast \
	        ECO_REPAIR=hold ECO_HOLD_MARGIN=$(LANE_HOLD_FINAL_MARGIN) \
	        DESIGN=dsm_lane INPUT_DB=$(LANE_REPAIR_ROUTED_ODB) OUTPUT_DB=$(LANE_HOLD_FINAL_ODB) \
	        SDC=$(LANE_FUNC_SDC) REPORTS=$(LANE_BUILD)/reports MACRO_LIBS= \
	        $(LANE_OPENROAD) flow/scripts/eco.tcl || [ $$attempt = repair ] || exit 1; done; \
	        [ -f $(LANE_HOLD_FINAL_ODB) ]'

lane-final: lane-hold-final
	@THREADS=$(LANE_THREADS) $(STAGE) -c $(LANE_CONFIG) -l $(LANE_BUILD)/logs/8_final.log -o $(LANE_FINAL_ODB) \
	    -o $(LANE_BUILD)/final.def -o $(LANE_BUILD)/final.v -o $(LANE_BUILD)/final.spef \
	    -o $(LANE_BUILD)/final.gds \
	    -i "$(LANE_HOLD_FINAL_ODB) flow/scripts/final.tcl flow/scripts/gds.sh $(STAGE_SCRIPTS)" -- \
	    bash -c 'env INPUT_DB=$(LANE_HOLD_FINAL_ODB) OUTPUT_DB=$(LANE_FINAL_ODB) DEF=$(LANE_BUILD)/final.def \
	        NETLIST=$(LANE_BUILD)/final.v SPEF=$(LANE_BUILD)/final.spef \
	        $(LANE_OPENROAD) flow/scripts/final.tcl && \
	        bash flow/scripts/gds.sh dsm_lane $(LANE_BUILD)/final.def $(LANE_BUILD)/final.gds "" ""'

# Views are written one corner a session, since with several corners loaded every view
# would get the slow clock-to-output.
# Top trials before the lane is routed take views from the lane's tree stage
# (LANE_VIEW_ODB=$(LANE_CTS_ODB)), which carry its estimated tree. Views from placement have
# ideal clocks: their clk_core pin loads every lane register (933 fF), and the top's tree stage
# read the lane registers at 2,322 ps and stopped (FLW-0061).
LANE_VIEW_STAGE = $(if $(filter $(LANE_PLACED_ODB),$(LANE_VIEW_ODB)),lane-place,$(if $(filter $(LANE_CTS_ODB),$(LANE_VIEW_ODB)),lane-cts,lane-final))
LANE_VIEW_TREE = $(if $(filter $(LANE_CTS_ODB),$(LANE_VIEW_ODB)),TREE_BUILT=1 )

lane-views: $(LANE_VIEW_STAGE)
	@THREADS=$(LANE_THREADS) $(STAGE) -c $(LANE_CONFIG) -l $(LANE_BUILD)/logs/views.log -o $(LANE_BUILT_LEF) \
	    $(foreach lib,$(LANE_BUILT_LIBS),-o $(lib)) \
	    -i "$(LANE_VIEW_ODB) $(LANE_VIEW_SPEF) $(LANE_FUNC_SDC) flow/scripts/views.tcl $(STAGE_SCRIPTS)" -- \
	    bash -c 'for corner in ss tt ff; do \
	        env $(LANE_VIEW_TREE)CORNER=$$corner INPUT_DB=$(LANE_VIEW_ODB) SPEF=$(LANE_VIEW_SPEF) SDC=$(LANE_FUNC_SDC) VIEWS=$(LANE_BUILT_VIEWS) \
	        $(LANE_OPENROAD) flow/scripts/views.tcl || exit 1; done'

lane-views-commit: lane-views
	mkdir -p $(LANE_VIEWS)
	cp $(LANE_BUILT_LEF) $(LANE_BUILT_LIBS) $(LANE_BUILT_LIBS:.lib=.derate.txt) $(LANE_VIEWS)/

# TOP
TOP_BUILD ?= $(BUILD)/dsm_top
TOP_CONFIG ?= flow/dsm_top/config.mk
TOP_FUNC_SDC ?= constraints/dsm_top.func.sdc
TOP_SHIFT_SDC ?= constraints/dsm_top.shift.sdc
TOP_SYNTH ?= bash flow/scripts/synth.sh dsm_top
TOP_RTL = $(sort $(wildcard rtl/*/*.sv))
TOP_MACRO_LEFS := $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
    $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef
TOP_MACRO_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib \
    $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_128x64.lib

TOP_SYNTH_NETLIST := $(TOP_BUILD)/synth/1_synth.v
TOP_FLOORPLAN_ODB := $(TOP_BUILD)/2_floorplan.odb
TOP_SCAN_ODB := $(TOP_BUILD)/3_scan.odb
TOP_PDN_ODB := $(TOP_BUILD)/4_pdn.odb
TOP_REGION_ODB := $(TOP_BUILD)/4_1_region.odb
TOP_PLACED_ODB := $(TOP_BUILD)/5_place.odb

top-synth:
	@THREADS=$(TOP_THREADS) $(STAGE) -c $(TOP_CONFIG) -l $(TOP_BUILD)/logs/1_synth.log -o $(TOP_SYNTH_NETLIST) \
	    -i "$(TOP_RTL) $(TOP_CONFIG) $(TOP_FUNC_SDC) $(LANE_LEF) $(LANE_VIEWS)/dsm_lane_ss.lib flow/scripts/synth.sh \
	    $(STAGE_SCRIPTS)" -- \
	    $(TOP_SYNTH)

top-floorplan: top-synth
	@THREADS=$(TOP_THREADS) $(STAGE) -c $(TOP_CONFIG) -l $(TOP_BUILD)/logs/2_floorplan.log -o $(TOP_FLOORPLAN_ODB) \
	    -i "$(TOP_SYNTH_NETLIST) $(LANE_LEF) flow/scripts/floorplan_top.tcl $(STAGE_SCRIPTS)" -- \
	    env NETLIST=$(TOP_SYNTH_NETLIST) OUTPUT_DB=$(TOP_FLOORPLAN_ODB) \
	    MACRO_LEFS="$(TOP_MACRO_LEFS) $(LANE_LEF)" LANE_LIFT=$(LANE_LIFT) \
	    $(TOP_OPENROAD) flow/scripts/floorplan_top.tcl

top-scan: top-floorplan
	@THREADS=$(TOP_THREADS) $(STAGE) -c $(TOP_CONFIG) -l $(TOP_BUILD)/logs/3_scan.log -o $(TOP_SCAN_ODB) \
	    -i "$(TOP_FLOORPLAN_ODB) flow/scripts/scan.tcl flow/scripts/scan_swap.tcl $(STAGE_SCRIPTS)" -- \
	    env INPUT_DB=$(TOP_FLOORPLAN_ODB) OUTPUT_DB=$(TOP_SCAN_ODB) \
	    SCAN_EXCLUDED_FILE=$(TOP_BUILD)/3_scan.excluded.txt \
	    $(TOP_OPENROAD) flow/scripts/scan.tcl

top-pdn: top-scan
	@THREADS=$(TOP_THREADS) $(STAGE) -c $(TOP_CONFIG) -l $(TOP_BUILD)/logs/4_pdn.log -o $(TOP_PDN_ODB) \
	    -i "$(TOP_SCAN_ODB) flow/scripts/pdn_top.tcl $(STAGE_SCRIPTS)" -- \
	    env INPUT_DB=$(TOP_SCAN_ODB) OUTPUT_DB=$(TOP_PDN_ODB) LANE_LIFT=$(LANE_LIFT) \
	    $(TOP_OPENROAD) flow/scripts/pdn_top.tcl

# The clk_cfg cells are held in a region beside the clk_core mux through placement. The region
# is made in a stage of its own, after scan insertion, which makes new flops.
top-region: top-pdn
	@THREADS=$(TOP_THREADS) $(STAGE) -c $(TOP_CONFIG) -l $(TOP_BUILD)/logs/4_1_region.log -o $(TOP_REGION_ODB) \
	    -i "$(TOP_PDN_ODB) flow/scripts/cfg_region.tcl $(STAGE_SCRIPTS)" -- \
	    env INPUT_DB=$(TOP_PDN_ODB) OUTPUT_DB=$(TOP_REGION_ODB) \
	    $(TOP_OPENROAD) flow/scripts/cfg_region.tcl

top-place: top-region
	@THREADS=$(TOP_THREADS) $(STAGE) -c $(TOP_CONFIG) -l $(TOP_BUILD)/logs/5_place.log -o $(TOP_PLACED_ODB) \
	    -i "$(TOP_REGION_ODB) $(TOP_FUNC_SDC) $(LANE_LIBS) flow/scripts/place.tcl flow/scripts/cfg_region_release.tcl \
	    flow/scripts/report.tcl \
	    $(STAGE_SCRIPTS)" -- \
	    env DESIGN=dsm_top INPUT_DB=$(TOP_REGION_ODB) OUTPUT_DB=$(TOP_PLACED_ODB) \
	    SDC=$(TOP_FUNC_SDC) REPORTS=$(TOP_BUILD)/reports FLOW_SCAN_EN_FREE=1 \
	    MACRO_LIBS="$(TOP_MACRO_LIBS)" LANE_VIEWS=$(LANE_VIEWS) \
	    $(TOP_OPENROAD) flow/scripts/place.tcl

TOP_STITCH_ODB := $(TOP_BUILD)/5_1_stitch.odb
TOP_CTS_ODB := $(TOP_BUILD)/6_cts.odb
TOP_ROUTE_ODB := $(TOP_BUILD)/7_route.odb
TOP_ECO_ODB := $(TOP_BUILD)/8_eco.odb
TOP_FINAL_ODB := $(TOP_BUILD)/final.odb

top-stitch: top-place
	@THREADS=$(TOP_THREADS) $(STAGE) -c $(TOP_CONFIG) -l $(TOP_BUILD)/logs/5_1_stitch.log -o $(TOP_STITCH_ODB) \
	    -o $(TOP_BUILD)/5_1_stitch.v -o $(TOP_BUILD)/5_1_stitch.chains \
	    -i "$(TOP_PLACED_ODB) flow/scripts/stitch.tcl $(STAGE_SCRIPTS)" -- \
	    env INPUT_DB=$(TOP_PLACED_ODB) OUTPUT_DB=$(TOP_STITCH_ODB) NETLIST=$(TOP_BUILD)/5_1_stitch.v \
	    CHAINS_FILE=$(TOP_BUILD)/5_1_stitch.chains \
	    SCAN_ROOTS="u_clock_reset/u_core_mux/u_select=0 u_clock_reset/u_cfg_mux/u_select=1" \
	    EARLY_TAPS='$(TOP_EARLY_TAPS)' \
	    $(TOP_OPENROAD) flow/scripts/stitch.tcl

top-cts: top-stitch
	@THREADS=$(TOP_THREADS) $(STAGE) -c $(TOP_CONFIG) -l $(TOP_BUILD)/logs/6_cts.log -o $(TOP_CTS_ODB) \
	    -i "$(TOP_STITCH_ODB) $(TOP_FUNC_SDC) $(LANE_LIBS) flow/scripts/cts.tcl flow/scripts/clock_top.tcl \
	    flow/scripts/report.tcl \
	    $(STAGE_SCRIPTS)" -- \
	    env DESIGN=dsm_top INPUT_DB=$(TOP_STITCH_ODB) OUTPUT_DB=$(TOP_CTS_ODB) EARLY_TAPS='$(TOP_EARLY_TAPS)' \
	    SDC=$(TOP_FUNC_SDC) REPORTS=$(TOP_BUILD)/reports FLOW_SCAN_EN_FREE=1 CTS_HOLD_MARGIN=$(TOP_CTS_HOLD_MARGIN) \
	    MACRO_LIBS="$(TOP_MACRO_LIBS)" LANE_VIEWS=$(LANE_VIEWS) \
	    $(TOP_OPENROAD) flow/scripts/cts.tcl

top-route: top-cts
	@THREADS=$(TOP_THREADS) $(STAGE) -c $(TOP_CONFIG) -l $(TOP_BUILD)/logs/7_route.log -o $(TOP_ROUTE_ODB) \
	    -i "$(TOP_CTS_ODB) $(TOP_FUNC_SDC) $(LANE_LIBS) flow/scripts/route.tcl flow/scripts/report.tcl \
	    $(STAGE_SCRIPTS)" -- \
	    env DESIGN=dsm_top INPUT_DB=$(TOP_CTS_ODB) OUTPUT_DB=$(TOP_ROUTE_ODB) \
	    SDC=$(TOP_FUNC_SDC) REPORTS=$(TOP_BUILD)/reports FLOW_SCAN_EN_FREE=1 \
	    MACRO_LIBS="$(TOP_MACRO_LIBS)" LANE_VIEWS=$(LANE_VIEWS) \
	    $(TOP_OPENROAD) flow/scripts/route.tcl

# The ECO reroutes the whole top from a fresh global route (ECO_RADII=all), as the lane's does:
# on the 62% lane, the top's ECO with the wires kept around its 618 changed cells stopped on
# DRT-1231 at u_release_buffer2/release_ready[4] SE in its first attempt.
top-eco: top-route
	@THREADS=$(TOP_THREADS) $(STAGE) -c $(TOP_CONFIG) -l $(TOP_BUILD)/logs/8_eco.log -o $(TOP_ECO_ODB) \
	    -i "$(TOP_ROUTE_ODB) $(TOP_FUNC_SDC) $(LANE_LIBS) flow/scripts/eco.tcl flow/scripts/report.tcl \
	    $(STAGE_SCRIPTS)" -- \
	    bash -c 'for phase in check repair; do [ -f $(TOP_ECO_ODB) ] && break; \
	        env ECO_PHASE=$$phase ECO_PADDING=2 ECO_RADII=all DESIGN=dsm_top INPUT_DB=$(TOP_ROUTE_ODB) OUTPUT_DB=$(TOP_ECO_ODB) \
	        SDC=$(TOP_FUNC_SDC) REPORTS=$(TOP_BUILD)/reports \
	        MACRO_LIBS="$(TOP_MACRO_LIBS)" LANE_VIEWS=$(LANE_VIEWS) \
	        $(TOP_OPENROAD) flow/scripts/eco.tcl || exit 1; done'

# Clock-pin slew round, after the ECO and the clock skew round: sign-off judges clock-pin
# slew at the typical corner (60 ps for this kit), which no earlier stage loads, and
# top_signoff_08 read one far sink 7 fs over. The round upsizes the driver of each clock net with a register or SRAM clock
# pin within 5% of the limit at the typical corner and reroutes only that driver's nets. It is
# a no-op when no pin is within the margin. It comes before the hold rounds, because an
# upsized leaf driver moves its sinks' clock edge: run after them (top_signoff_09), it took
# 11.5 ps from a path out of one of its sinks at FF, whose hold then missed by 0.15 ps.
TOP_CLOCK_SLEW_ODB := $(TOP_BUILD)/8_0_clock_slew.odb
TOP_CLOCK_SLEW_LIMIT := 60
TOP_CLOCK_SLEW_MARGIN := 5
# The same round splits a clock net whose load is within 5% of the SDC's set_max_capacitance
# (60 fF): on the 62% lane, the ECO's reroute from a fresh global route left one leaf across
# four clock gates at 63.3 fF at the fast corner.
TOP_CLOCK_CAP_LIMIT := 60
# The round reroutes the whole top from a fresh global route (ECO_RADII=all), as the ECO
# does: with a radius of 0, on the 62% lane with the SRAM straps (top_route_09), it stopped on
# DRT-1231 at u_sample_buffer7/sample_index[0] SE, a pin that none of its three changed cells
# touched.

top-clock-slew: top-clock-skew
	@THREADS=$(TOP_THREADS) $(STAGE) -c $(TOP_CONFIG) -l $(TOP_BUILD)/logs/8_0_clock_slew.log \
	    -o $(TOP_CLOCK_SLEW_ODB) \
	    -i "$(TOP_CLOCK_SKEW_ODB) $(TOP_FUNC_SDC) $(LANE_LIBS) flow/scripts/eco.tcl flow/scripts/report.tcl \
	    $(STAGE_SCRIPTS)" -- \
	    bash -c 'for phase in check repair; do [ -f $(TOP_CLOCK_SLEW_ODB) ] && break; \
	        env ECO_PHASE=$$phase ECO_STAGE=8_0_clock_slew ECO_PADDING=2 ECO_RADII=all ECO_CORNERS=typical \
	        ECO_REPAIR=clock_slew ECO_CLOCK_SLEW_LIMIT=$(TOP_CLOCK_SLEW_LIMIT) \
	        ECO_CLOCK_SLEW_MARGIN=$(TOP_CLOCK_SLEW_MARGIN) ECO_CLOCK_CAP_LIMIT=$(TOP_CLOCK_CAP_LIMIT) \
	        DESIGN=dsm_top INPUT_DB=$(TOP_CLOCK_SKEW_ODB) OUTPUT_DB=$(TOP_CLOCK_SLEW_ODB) \
	        SDC=$(TOP_FUNC_SDC) REPORTS=$(TOP_BUILD)/reports \
	        MACRO_LIBS="$(TOP_MACRO_LIBS)" LANE_VIEWS=$(LANE_VIEWS) \
	        $(TOP_OPENROAD) flow/scripts/eco.tcl || exit 1; done'

# Hold rounds after the main ECO and the clock-pin slew round, one mode and one corner a session,
# as sign-off times them.
# The func round loads the fast corner: the two-corner session gives the divided clk_cfg the
# slow corner's latency up to its divider, and passed the fast corner's func hold miss that
# sign-off read (-3.0 ps at u_sample_buffer4's SRAM write data in top_signoff_05). The shift
# round loads the slow corner, where the clk_cfg chain head misses most (-33.7 ps at SS,
# -7.3 at FF in top_signoff_05, since shift hold there rests on the difference between two
# tree latencies, which grows with the corner's delays), and times the scan ports from the
# register that sign-off chooses, which the clock tree stage's estimate cannot. Each round is
# a no-op when its check finds hold met within the margin.
TOP_HOLD_FUNC_ODB := $(TOP_BUILD)/8_1_hold_func.odb
TOP_HOLD_SHIFT_ODB := $(TOP_BUILD)/8_2_hold_shift.odb
TOP_HOLD_SHIFT_FAST_ODB := $(TOP_BUILD)/8_3_hold_shift_fast.odb
TOP_HOLD_FUNC_MARGIN := 5
TOP_HOLD_SHIFT_MARGIN := 10
TOP_HOLD_SHIFT_FAST_MARGIN := 5

# The two fast-corner rounds time the lanes' outputs with the lane instances' early cell delays
# derated to 0.80, below the SDC's 0.87. The lanes' views carry the lane SDC's 10 fF output load
# in every clock-to-output arc, on top of the load that the top puts on the pin, and flat
# timing of top_route_18 read the lane outputs up to 13.5 ps earlier than the views at FF
# (u_lane3/bits_data[23] into u_release_buffer3: -1.2 ps flat, +10.1 ps on the views).
# Derating a 190 to 220 ps arc by 0.07 more takes 13 to 15 ps off it.
TOP_HOLD_LANE_DERATE := 0.80
TOP_HOLD_LANE_SDC = { cat $(1); echo "set_timing_derate -early -cell_delay $(TOP_HOLD_LANE_DERATE) [get_cells u_lane*]"; } > $(2)

# Repair on the routed wires: the ECO reroutes the whole top from a fresh global route after
# its repair, and on the 62% lane that reroute left 13 slew misses at SS (up to 187 ps against
# 160, on u_register_bridge and u_release_buffer2 nets), func setup at +17.7 ps against the
# 45 ps margin, and, with the clock round's split, func hold at SS at -0.2 ps. This round is
# the ECO's own repair again (both corners, func), rerouting only the changed cells' nets.
# Clock skew round on the routed top (flow/scripts/clock_skew.tcl): the requirements hold
# clk_core skew over the top's registers and the lanes' flops to 100 ps, and top_route_14 read
# 118 ps on its final top, where no stage had measured it on the routed trunk. The round loads
# the slow corner, measures as scripts/check_targets.tcl does, and below 90 ps does nothing.
# It moves a register behind a far-sink buffer to the nearest leaf, sizes a clock gate whose
# registers come last, and puts delay before the top's register tree while the skew falls. It
# comes right after the ECO, ahead of the clock-pin slew round, since a moved register's new
# branch can slow its clock pin and no round after the slew round judges clock-pin slew (in
# top_route_15 it came after the slew round), and ahead of the repair round on the routed wires
# and the hold rounds, since it moves clock edges. It reroutes only the nets that it changed, which keeps the wires that it measured;
# when that stops (on the first full run with the round, the router found no access point at
# u_release_buffer2/ram_write_data[55] SE, a pin that none of its changes touched: DRT-1231),
# a session of its own makes the same changes again and reroutes the whole top from a fresh
# global route, as the clock-pin slew round does, and the repair round after it takes up what
# that reroute leaves.
# The lane's own clk_core part over its flops, 224 to 265 ps at SS, is lane_route_18's
# (scripts/check_targets.tcl on the lane database whose views are committed in views/dsm_lane);
# it changes when the views do.
TOP_CLOCK_SKEW_ODB := $(TOP_BUILD)/8_0_clock_skew.odb
TOP_SKEW_LIMIT := 100
TOP_SKEW_MARGIN := 10
TOP_LANE_CLOCK_PART := 224 265
# A register moves only to a leaf below the SDC's set_max_fanout.
TOP_CLOCK_FANOUT_LIMIT := 20
top-clock-skew: top-eco
	@THREADS=$(TOP_THREADS) $(STAGE) -c $(TOP_CONFIG) -l $(TOP_BUILD)/logs/8_0_clock_skew.log \
	    -o $(TOP_CLOCK_SKEW_ODB) \
	    -i "$(TOP_ECO_ODB) $(TOP_FUNC_SDC) $(LANE_LIBS) flow/scripts/eco.tcl flow/scripts/report.tcl \
	    flow/scripts/clock_skew.tcl scripts/clock_arrival.tcl $(STAGE_SCRIPTS)" -- \
	    bash -c 'for attempt in check repair reroute; do [ -f $(TOP_CLOCK_SKEW_ODB) ] && break; \
	        phase=$${attempt/reroute/repair}; radii=$$([ $$attempt = reroute ] && echo all || echo 0); \
	        env ECO_PHASE=$$phase ECO_STAGE=8_0_clock_skew ECO_PADDING=2 ECO_RADII=$$radii ECO_CORNERS=slow \
	        ECO_REPAIR=clock_skew ECO_SKEW_LIMIT=$(TOP_SKEW_LIMIT) ECO_SKEW_MARGIN=$(TOP_SKEW_MARGIN) \
	        ECO_LANE_CLOCK_PART="$(TOP_LANE_CLOCK_PART)" ECO_FANOUT_LIMIT=$(TOP_CLOCK_FANOUT_LIMIT) \
	        DESIGN=dsm_top INPUT_DB=$(TOP_ECO_ODB) OUTPUT_DB=$(TOP_CLOCK_SKEW_ODB) \
	        SDC=$(TOP_FUNC_SDC) REPORTS=$(TOP_BUILD)/reports \
	        MACRO_LIBS="$(TOP_MACRO_LIBS)" LANE_VIEWS=$(LANE_VIEWS) \
	        $(TOP_OPENROAD) flow/scripts/eco.tcl || [ $$attempt = repair ] || exit 1; done; \
	        [ -f $(TOP_CLOCK_SKEW_ODB) ]'

TOP_REPAIR_ROUTED_ODB := $(TOP_BUILD)/8_0_repair_routed.odb

top-repair-routed: top-clock-slew
	@THREADS=$(TOP_THREADS) $(STAGE) -c $(TOP_CONFIG) -l $(TOP_BUILD)/logs/8_0_repair_routed.log \
	    -o $(TOP_REPAIR_ROUTED_ODB) \
	    -i "$(TOP_CLOCK_SLEW_ODB) $(TOP_FUNC_SDC) $(LANE_LIBS) flow/scripts/eco.tcl flow/scripts/report.tcl \
	    $(STAGE_SCRIPTS)" -- \
	    bash -c 'for phase in check repair; do [ -f $(TOP_REPAIR_ROUTED_ODB) ] && break; \
	        env ECO_PHASE=$$phase ECO_STAGE=8_0_repair_routed ECO_PADDING=2 ECO_RADII=0 \
	        DESIGN=dsm_top INPUT_DB=$(TOP_CLOCK_SLEW_ODB) OUTPUT_DB=$(TOP_REPAIR_ROUTED_ODB) \
	        SDC=$(TOP_FUNC_SDC) REPORTS=$(TOP_BUILD)/reports \
	        MACRO_LIBS="$(TOP_MACRO_LIBS)" LANE_VIEWS=$(LANE_VIEWS) \
	        $(TOP_OPENROAD) flow/scripts/eco.tcl || exit 1; done'

top-hold-func: top-repair-routed
	@THREADS=$(TOP_THREADS) $(STAGE) -c $(TOP_CONFIG) -l $(TOP_BUILD)/logs/8_1_hold_func.log \
	    -o $(TOP_HOLD_FUNC_ODB) \
	    -i "$(TOP_REPAIR_ROUTED_ODB) $(TOP_FUNC_SDC) $(LANE_LIBS) flow/scripts/eco.tcl flow/scripts/report.tcl \
	    $(STAGE_SCRIPTS)" -- \
	    bash -c '$(call TOP_HOLD_LANE_SDC,$(TOP_FUNC_SDC),$(TOP_BUILD)/8_1_hold_func.sdc) && \
	        for phase in check repair; do [ -f $(TOP_HOLD_FUNC_ODB) ] && break; \
	        env ECO_PHASE=$$phase ECO_STAGE=8_1_hold_func ECO_PADDING=2 ECO_RADII=0 ECO_CORNERS=fast ECO_REPAIR=hold \
	        ECO_HOLD_MARGIN=$(TOP_HOLD_FUNC_MARGIN) \
	        DESIGN=dsm_top INPUT_DB=$(TOP_REPAIR_ROUTED_ODB) OUTPUT_DB=$(TOP_HOLD_FUNC_ODB) \
	        SDC=$(TOP_BUILD)/8_1_hold_func.sdc REPORTS=$(TOP_BUILD)/reports \
	        MACRO_LIBS="$(TOP_MACRO_LIBS)" LANE_VIEWS=$(LANE_VIEWS) \
	        $(TOP_OPENROAD) flow/scripts/eco.tcl || exit 1; done'

top-hold-shift: top-hold-func
	@THREADS=$(TOP_THREADS) $(STAGE) -c $(TOP_CONFIG) -l $(TOP_BUILD)/logs/8_2_hold_shift.log \
	    -o $(TOP_HOLD_SHIFT_ODB) \
	    -i "$(TOP_HOLD_FUNC_ODB) $(TOP_SHIFT_SDC) $(LANE_LIBS) flow/scripts/eco.tcl flow/scripts/report.tcl \
	    $(STAGE_SCRIPTS)" -- \
	    bash -c 'for phase in check repair; do [ -f $(TOP_HOLD_SHIFT_ODB) ] && break; \
	        env ECO_PHASE=$$phase ECO_STAGE=8_2_hold_shift ECO_PADDING=2 ECO_RADII=0 ECO_CORNERS=slow ECO_REPAIR=hold \
	        ECO_HOLD_MARGIN=$(TOP_HOLD_SHIFT_MARGIN) \
	        DESIGN=dsm_top INPUT_DB=$(TOP_HOLD_FUNC_ODB) OUTPUT_DB=$(TOP_HOLD_SHIFT_ODB) \
	        SDC=$(TOP_SHIFT_SDC) REPORTS=$(TOP_BUILD)/reports \
	        MACRO_LIBS="$(TOP_MACRO_LIBS)" LANE_VIEWS=$(LANE_VIEWS) \
	        $(TOP_OPENROAD) flow/scripts/eco.tcl || exit 1; done'

# The shift round at the slow corner left the clk_core chain head 1.6 ps short at FF in
# top_signoff_06 (scan_in[0] into u_stream_ingest/beat_data[10], +21.2 ps at SS after the
# round), so shift hold is checked and repaired at the fast corner too, in a session of its own.
top-hold-shift-fast: top-hold-shift
	@THREADS=$(TOP_THREADS) $(STAGE) -c $(TOP_CONFIG) -l $(TOP_BUILD)/logs/8_3_hold_shift_fast.log \
	    -o $(TOP_HOLD_SHIFT_FAST_ODB) \
	    -i "$(TOP_HOLD_SHIFT_ODB) $(TOP_SHIFT_SDC) $(LANE_LIBS) flow/scripts/eco.tcl flow/scripts/report.tcl \
	    $(STAGE_SCRIPTS)" -- \
	    bash -c '$(call TOP_HOLD_LANE_SDC,$(TOP_SHIFT_SDC),$(TOP_BUILD)/8_3_hold_shift_fast.sdc) && \
	        for phase in check repair; do [ -f $(TOP_HOLD_SHIFT_FAST_ODB) ] && break; \
	        env ECO_PHASE=$$phase ECO_STAGE=8_3_hold_shift_fast ECO_PADDING=2 ECO_RADII=0 ECO_CORNERS=fast \
	        ECO_REPAIR=hold ECO_HOLD_MARGIN=$(TOP_HOLD_SHIFT_FAST_MARGIN) \
	        DESIGN=dsm_top INPUT_DB=$(TOP_HOLD_SHIFT_ODB) OUTPUT_DB=$(TOP_HOLD_SHIFT_FAST_ODB) \
	        SDC=$(TOP_BUILD)/8_3_hold_shift_fast.sdc REPORTS=$(TOP_BUILD)/reports \
	        MACRO_LIBS="$(TOP_MACRO_LIBS)" LANE_VIEWS=$(LANE_VIEWS) \
	        $(TOP_OPENROAD) flow/scripts/eco.tcl || exit 1; done'

top-final: top-hold-shift-fast lane-final
	@THREADS=$(TOP_THREADS) $(STAGE) -c $(TOP_CONFIG) -l $(TOP_BUILD)/logs/8_final.log -o $(TOP_FINAL_ODB) \
	    -o $(TOP_BUILD)/final.def -o $(TOP_BUILD)/final.v -o $(TOP_BUILD)/final.spef \
	    -o $(TOP_BUILD)/final.gds \
	    -i "$(TOP_HOLD_SHIFT_FAST_ODB) $(LANE_BUILD)/final.gds flow/scripts/final.tcl flow/scripts/gds.sh \
	    $(STAGE_SCRIPTS)" -- \
	    bash -c 'env INPUT_DB=$(TOP_HOLD_SHIFT_FAST_ODB) OUTPUT_DB=$(TOP_FINAL_ODB) DEF=$(TOP_BUILD)/final.def \
	        NETLIST=$(TOP_BUILD)/final.v SPEF=$(TOP_BUILD)/final.spef \
	        $(TOP_OPENROAD) flow/scripts/final.tcl && \
	        bash flow/scripts/gds.sh dsm_top $(TOP_BUILD)/final.def $(TOP_BUILD)/final.gds \
	        "$(LANE_BUILD)/final.gds" "$(TOP_MACRO_LEFS) $(LANE_LEF)"'

# PICTURE
# The top from its final DEF with every lane drawn from the lane's final DEF. The cell LEFs are
# the LVT and RVT flavours that the top's configuration loads.
ASAP7_LEFS := $(FLOW_HOME)/platforms/asap7/lef
TOP_PICTURE ?= $(BUILD)/top_lanes.png
TOP_PICTURE_WIDTH ?= 1400

picture-top:
	klayout -zz -r flow/scripts/layout_picture.py -rd def=$(TOP_BUILD)/final.def \
	    -rd lefs="$(ASAP7_LEFS)/asap7_tech_1x_201209.lef $(ASAP7_LEFS)/asap7sc7p5t_28_L_1x_220121a.lef \
	    $(ASAP7_LEFS)/asap7sc7p5t_28_R_1x_220121a.lef $(TOP_MACRO_LEFS) $(LANE_LEF)" \
	    -rd blocks="dsm_lane=$(LANE_BUILD)/final.def" -rd out=$(TOP_PICTURE) -rd width=$(TOP_PICTURE_WIDTH)
