# Zoanthid-DSM build and check targets

SHELL := /bin/bash
PYTHON ?= python3
THREADS ?= 4
BUILD := build

.PHONY: all check test-model cases-check bench-top bench-lane early-lane early-top floorplan-check model signoff clean

all: check

include flow/flow.mk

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

# EARLY SIGN-OFF
early-lane: lane-place
	signoff run signoff/dsm_lane.toml --early $(LANE_PLACED_ODB) --out $(BUILD)/signoff-ci/dsm_lane.early

early-top: top-synth
	signoff run signoff/dsm_top.toml --early $(TOP_SYNTH_NETLIST) --out $(BUILD)/signoff-ci/dsm_top.early

floorplan-check: lane-place
	$(PYTHON) scripts/check_floorplan.py $(LANE_PLACED_ODB)

# CI
check:
	bash scripts/check.sh

# PROTOCOL MODELS (outside CI)
model:
	bash model/murphi/run.sh

clean:
	rm -rf $(BUILD)/*
