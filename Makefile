# Zoanthid-DSM build and check targets

SHELL := /bin/bash
PYTHON ?= python3
THREADS ?= 4
BUILD := build

.PHONY: all check test-model cases-check bench-top bench-lane mutant-proof early-lane early-top floorplan-check model \
    signoff clean

all: check

include flow/flow.mk
include flow/handoff.mk

# MODEL AND CASES
test-model:
	$(PYTHON) -m pytest -q tests/unit

cases-check:
	$(PYTHON) -m model.make_cases --check

# FUNCTION
bench-top:
	signoff run signoff/dsm_top.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-ci/dsm_top

bench-lane:
	signoff run signoff/dsm_lane.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-ci/dsm_lane

# Equivalence of the lane's surviving control mutant, which no bench can kill
mutant-proof:
	bash tests/mutantproof/run.sh

# EARLY SIGN-OFF
early-lane: lane-stitch
	signoff run signoff/dsm_lane.toml --early $(LANE_STITCH_ODB) --out $(BUILD)/signoff-ci/dsm_lane.early

early-top: top-synth
	signoff run signoff/dsm_top.toml --early $(TOP_SYNTH_NETLIST) --out $(BUILD)/signoff-ci/dsm_top.early

floorplan-check: lane-stitch
	$(PYTHON) scripts/check_floorplan.py $(LANE_STITCH_ODB)

# CI
check:
	bash scripts/check.sh

# PROTOCOL MODELS (outside CI)
model:
	bash model/murphi/run.sh

clean:
	rm -rf $(BUILD)/*

# OWN CHECKS
# The project's checks of what signoff does not measure, on the routed databases and on
# the netlists and parasitics of the last whole signoff run of each level.
OWN := $(BUILD)/own
OPENROAD_CHECK := openroad -exit -no_init -threads $(THREADS)
SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: own-checks fourstate chains-lane scanshift-lane scanshift-top targets-lane targets-top hold-lane hold-top flat-timing
.PHONY: lane-early-derate
.PHONY: hold-margin-lane

own-checks: fourstate chains-lane scanshift-lane scanshift-top targets-lane targets-top hold-lane hold-top flat-timing \
    lane-early-derate

fourstate:
	bash tests/fourstate/run.sh

# The routed lane's SI wiring against the chain order that its tree stage wrote.
chains-lane:
	$(PYTHON) scripts/check_floorplan.py $(LANE_FINAL_ODB) $(LANE_CHAINS)

scanshift-lane:
	bash tests/scanshift/run.sh dsm_lane $(LANE_BUILD)/final.v $(LANE_CHAINS)

scanshift-top:
	SCANSHIFT_LANE_NETLIST=$(LANE_BUILD)/final.v SCANSHIFT_LANE_CHAINS=$(LANE_CHAINS) bash tests/scanshift/run.sh dsm_top $(TOP_BUILD)/final.v $(TOP_BUILD)/5_1_stitch.chains

targets-lane:
	@mkdir -p $(OWN)
	env LEVEL=dsm_lane INPUT_DB=$(LANE_FINAL_ODB) SDC=$(LANE_FUNC_SDC) SPEF=$(LANE_SPEF) \
	    OUT=$(OWN)/targets_dsm_lane.txt $(OPENROAD_CHECK) scripts/check_targets.tcl

targets-top:
	env LEVEL=dsm_top INPUT_DB=$(TOP_FINAL_ODB) SDC=$(TOP_FUNC_SDC) SPEF=$(TOP_BUILD)/final.spef \
	    LANE_LIB=$(LANE_VIEWS)/dsm_lane_ss.lib LANE_REPORT=$(OWN)/targets_dsm_lane.txt \
	    OUT=$(OWN)/targets_dsm_top.txt $(OPENROAD_CHECK) scripts/check_targets.tcl

hold-lane:
	@mkdir -p $(OWN)
	env LEVEL=dsm_lane INPUT_DB=$(LANE_FINAL_ODB) SDC=$(LANE_FUNC_SDC) SPEF=$(LANE_SPEF) \
	    OUT=$(OWN)/hold_dsm_lane.rst $(OPENROAD_CHECK) scripts/hold_table.tcl

hold-top:
	@mkdir -p $(OWN)
	env LEVEL=dsm_top INPUT_DB=$(TOP_FINAL_ODB) SDC=$(TOP_FUNC_SDC) SPEF=$(TOP_BUILD)/final.spef \
	    LANE_LIB=$(LANE_VIEWS)/dsm_lane_ss.lib OUT=$(OWN)/hold_dsm_top.rst \
	    $(OPENROAD_CHECK) scripts/hold_table.tcl

# The top SDCs' early derate on the lane instances against the routed lane, one corner a session.
lane-early-derate:
	@mkdir -p $(OWN)
	for corner in ss tt ff; do \
	    env INPUT_DB=$(LANE_FINAL_ODB) SPEF=$(LANE_SPEF) SDC=$(LANE_FUNC_SDC) CORNER=$$corner \
	    TOP_SDCS="$(TOP_FUNC_SDC) $(TOP_SHIFT_SDC)" OUT=$(OWN)/lane_early_derate_$$corner.txt \
	    $(OPENROAD_CHECK) scripts/lane_early_derate.tcl || exit 1; done

flat-timing:
	@mkdir -p $(OWN)
	env TOP_NETLIST=$(SIGNOFF_OUT)/dsm_top/layout/final.v LANE_NETLIST=$(SIGNOFF_OUT)/dsm_lane/layout/final.v \
	    TOP_PARASITICS=$(SIGNOFF_OUT)/dsm_top/parasitics LANE_PARASITICS=$(SIGNOFF_OUT)/dsm_lane/parasitics \
	    OUT=$(OWN)/flat_timing.txt THREADS=2 sta -no_init -exit scripts/flat_timing.tcl

# HOLD MARGIN OF THE LANE'S TREE STAGE
# Written from a lane that has been routed and signed off: its tree stage's database against
# its final database and parasitics. The record is committed, and flow/flow.mk carries its
# figure as LANE_CTS_HOLD_MARGIN, since no extraction exists when a clean build reaches the tree.
MARGIN_BUILD ?= $(LANE_BUILD)
MARGIN_RUN ?= $(error name the run with MARGIN_RUN=...)
MARGIN_RECORD ?= $(error name the record with MARGIN_RECORD=...)

hold-margin-lane:
	@mkdir -p $(OWN)
	env INPUT_DB=$(MARGIN_BUILD)/6_cts.odb SDC=$(LANE_FUNC_SDC) OUT=$(OWN)/hold_slacks_estimated.txt \
	    $(OPENROAD_CHECK) scripts/hold_slacks.tcl
	env INPUT_DB=$(MARGIN_BUILD)/final.odb SPEF=$(MARGIN_BUILD)/final.spef SDC=$(LANE_FUNC_SDC) \
	    OUT=$(OWN)/hold_slacks_extracted.txt $(OPENROAD_CHECK) scripts/hold_slacks.tcl
	$(PYTHON) scripts/hold_margin.py --estimated $(OWN)/hold_slacks_estimated.txt \
	    --extracted $(OWN)/hold_slacks_extracted.txt \
	    --sources $(MARGIN_BUILD)/6_cts.odb $(MARGIN_BUILD)/final.odb $(MARGIN_BUILD)/final.spef \
	    --run "$(MARGIN_RUN)" --name $(MARGIN_RECORD) --out runs/$(MARGIN_RECORD).rst

# Global route of the stitched top, with the routing usage under the lanes, where the SerDes
# wires run from their ports through the strip buffers up to the lane pins.
.PHONY: strip-congestion
CONGESTION_ODB ?= $(TOP_STITCH_ODB)
strip-congestion:
	@mkdir -p $(OWN)
	env INPUT_DB=$(CONGESTION_ODB) OUT=$(OWN)/strip_congestion.txt $(OPENROAD_CHECK) scripts/strip_congestion.tcl

# The lane-side buffer behind every SerDes port, which the top's port_buffers item does not see
# inside the lane abstracts.
lane-port-buffers:
	@mkdir -p $(OWN)
	set -o pipefail; $(PYTHON) scripts/check_lane_port_buffers.py $(SIGNOFF_OUT)/dsm_top/layout/final.v \
	    $(SIGNOFF_OUT)/dsm_lane/layout/final.v | tee $(OWN)/lane_port_buffers.txt
signoff:
	bash scripts/signoff.sh
