.PHONY: handoff handoff-lane handoff-top port-budgets port-budgets-check
.PHONY: handoff-lane-views handoff-lane-files handoff-lane-targets handoff-lane-hold
.PHONY: handoff-top-views handoff-top-files handoff-top-targets handoff-top-hold

# HAND-OFF SET
# Made from the signed-off databases of both levels, so make signoff comes first. No flow
# stage is run from here, and CI never calls these targets. Each stage leaves a marker under
# stages/, which holds its digest, so that the delivered folders carry only the set.
HANDOFF := $(BUILD)/handoff
HANDOFF_LANE := $(HANDOFF)/dsm_lane
HANDOFF_TOP := $(HANDOFF)/dsm_top
HANDOFF_THREADS ?= 2
HANDOFF_OPENROAD := openroad -exit -no_init -threads $(HANDOFF_THREADS)
HANDOFF_PYTHON ?= $(PYTHON_EXE)
HANDOFF_CORNERS := ss tt ff
HANDOFF_VERDICT := bash flow/scripts/verdict.sh
HANDOFF_CHECK_SCRIPTS := scripts/check_handoff.py scripts/check_lane_port_buffers.py

LANE_SHIFT_SDC ?= constraints/dsm_lane.shift.sdc
LANE_PORT_BUDGETS := doc/lane_port_budgets.rst

handoff: handoff-lane handoff-top

# LANE PORT BUDGETS
# The table is committed beside the notes for chip integration, and the set carries it only
# while it matches both SDC files.
port-budgets:
	tclsh scripts/port_budgets.tcl $(LANE_PORT_BUDGETS) $(LANE_FUNC_SDC) $(LANE_SHIFT_SDC)

port-budgets-check:
	tclsh scripts/port_budgets.tcl --check $(LANE_PORT_BUDGETS) $(LANE_FUNC_SDC) $(LANE_SHIFT_SDC)

# LANE
HANDOFF_LANE_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LANE)/views/dsm_lane_$(corner).lib)
HANDOFF_LANE_FILES := $(addprefix $(HANDOFF_LANE)/,dsm_lane.odb dsm_lane.gds dsm_lane.v \
    $(foreach corner,$(HANDOFF_CORNERS),dsm_lane_$(corner).spef) dsm_lane.func.sdc dsm_lane.shift.sdc \
    dsm_lane_port_budgets.rst)
HANDOFF_LANE_SET := $(HANDOFF_LANE)/views/dsm_lane.lef $(HANDOFF_LANE_LIBS) $(HANDOFF_LANE_FILES) \
    $(HANDOFF_LANE)/targets.txt $(HANDOFF_LANE)/hold_buffers.rst

handoff-lane: handoff-lane-views handoff-lane-files handoff-lane-targets handoff-lane-hold
	@THREADS=$(HANDOFF_THREADS) $(STAGE) -c $(LANE_CONFIG) -l $(HANDOFF)/logs/dsm_lane_check.log \
	    -o $(HANDOFF)/stages/dsm_lane_check.done -o $(HANDOFF_LANE)/SHA256SUMS \
	    -i "$(HANDOFF_LANE_SET) $(HANDOFF_CHECK_SCRIPTS) $(STAGE_SCRIPTS)" -- \
	    bash -c '$(HANDOFF_PYTHON) scripts/check_handoff.py dsm_lane $(HANDOFF_LANE) && \
	        (cd $(HANDOFF_LANE) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS) && \
	        touch $(HANDOFF)/stages/dsm_lane_check.done'
	@grep -h -x '\(TARGETS\|HOLD_BUFFERS\|HANDOFF\) \(PASS\|FAIL\).*' $(HANDOFF)/logs/dsm_lane_targets.log \
	    $(HANDOFF)/logs/dsm_lane_hold.log $(HANDOFF)/logs/dsm_lane_check.log | sed 's/^/dsm_lane: /'

# Each corner is written in a session of its own, as lane-views does.
handoff-lane-views:
	@THREADS=$(HANDOFF_THREADS) $(STAGE) -c $(LANE_CONFIG) -l $(HANDOFF)/logs/dsm_lane_views.log \
	    -o $(HANDOFF)/stages/dsm_lane_views.done -o $(HANDOFF_LANE)/views/dsm_lane.lef \
	    $(foreach lib,$(HANDOFF_LANE_LIBS),-o $(lib)) \
	    -i "$(LANE_FINAL_ODB) $(LANE_SPEF) $(LANE_FUNC_SDC) flow/scripts/views.tcl $(STAGE_SCRIPTS)" -- \
	    bash -c 'for corner in $(HANDOFF_CORNERS); do \
	        env CORNER=$$corner INPUT_DB=$(LANE_FINAL_ODB) SPEF=$(LANE_SPEF) SDC=$(LANE_FUNC_SDC) \
	        VIEWS=$(HANDOFF_LANE)/views $(HANDOFF_OPENROAD) flow/scripts/views.tcl || exit 1; done && \
	        touch $(HANDOFF)/stages/dsm_lane_views.done'

# final.tcl extracts once, with the kit's only RC rule set, so each corner's SPEF is that
# extraction under the corner's name.
handoff-lane-files: port-budgets-check
	@THREADS=$(HANDOFF_THREADS) $(STAGE) -c $(LANE_CONFIG) -l $(HANDOFF)/logs/dsm_lane_files.log \
	    -o $(HANDOFF)/stages/dsm_lane_files.done $(foreach file,$(HANDOFF_LANE_FILES),-o $(file)) \
	    -i "$(LANE_FINAL_ODB) $(LANE_BUILD)/final.gds $(LANE_BUILD)/final.v $(LANE_SPEF) $(LANE_FUNC_SDC) \
	    $(LANE_SHIFT_SDC) $(LANE_PORT_BUDGETS) $(STAGE_SCRIPTS)" -- \
	    bash -c 'set -e; cp $(LANE_FINAL_ODB) $(HANDOFF_LANE)/dsm_lane.odb; \
	        cp $(LANE_BUILD)/final.gds $(HANDOFF_LANE)/dsm_lane.gds; \
	        cp $(LANE_BUILD)/final.v $(HANDOFF_LANE)/dsm_lane.v; \
	        for corner in $(HANDOFF_CORNERS); do cp $(LANE_SPEF) $(HANDOFF_LANE)/dsm_lane_$$corner.spef; done; \
	        cp $(LANE_FUNC_SDC) $(HANDOFF_LANE)/dsm_lane.func.sdc; \
	        cp $(LANE_SHIFT_SDC) $(HANDOFF_LANE)/dsm_lane.shift.sdc; \
	        cp $(LANE_PORT_BUDGETS) $(HANDOFF_LANE)/dsm_lane_port_budgets.rst; \
	        touch $(HANDOFF)/stages/dsm_lane_files.done'

handoff-lane-targets:
	@THREADS=$(HANDOFF_THREADS) $(STAGE) -c $(LANE_CONFIG) -l $(HANDOFF)/logs/dsm_lane_targets.log \
	    -o $(HANDOFF)/stages/dsm_lane_targets.done -o $(HANDOFF_LANE)/targets.txt \
	    -i "$(LANE_FINAL_ODB) $(LANE_SPEF) $(LANE_FUNC_SDC) scripts/check_targets.tcl scripts/clock_arrival.tcl scripts/read_level.tcl \
	    flow/scripts/verdict.sh $(STAGE_SCRIPTS)" -- \
	    bash -c '$(HANDOFF_VERDICT) TARGETS $(HANDOFF)/logs/dsm_lane_targets_report.log \
	        env LEVEL=dsm_lane INPUT_DB=$(LANE_FINAL_ODB) SDC=$(LANE_FUNC_SDC) SPEF=$(LANE_SPEF) \
	        OUT=$(HANDOFF_LANE)/targets.txt $(HANDOFF_OPENROAD) scripts/check_targets.tcl && \
	        touch $(HANDOFF)/stages/dsm_lane_targets.done'

handoff-lane-hold:
	@THREADS=$(HANDOFF_THREADS) $(STAGE) -c $(LANE_CONFIG) -l $(HANDOFF)/logs/dsm_lane_hold.log \
	    -o $(HANDOFF)/stages/dsm_lane_hold.done -o $(HANDOFF_LANE)/hold_buffers.rst \
	    -i "$(LANE_FINAL_ODB) $(LANE_SPEF) $(LANE_FUNC_SDC) scripts/hold_table.tcl scripts/read_level.tcl \
	    flow/scripts/verdict.sh $(STAGE_SCRIPTS)" -- \
	    bash -c '$(HANDOFF_VERDICT) HOLD_BUFFERS $(HANDOFF)/logs/dsm_lane_hold_report.log \
	        env LEVEL=dsm_lane INPUT_DB=$(LANE_FINAL_ODB) SDC=$(LANE_FUNC_SDC) SPEF=$(LANE_SPEF) \
	        OUT=$(HANDOFF_LANE)/hold_buffers.rst $(HANDOFF_OPENROAD) scripts/hold_table.tcl && \
	        touch $(HANDOFF)/stages/dsm_lane_hold.done'

# TOP
# The top is timed with the lane views that it was signed off with, and its SRAMs with their
# typical view at every corner.
HANDOFF_TOP_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/views/dsm_top_$(corner).lib)
HANDOFF_TOP_FILES := $(addprefix $(HANDOFF_TOP)/,dsm_top.odb dsm_top.gds dsm_top.v \
    $(foreach corner,$(HANDOFF_CORNERS),dsm_top_$(corner).spef) dsm_top.func.sdc dsm_top.shift.sdc)
HANDOFF_TOP_SET := $(HANDOFF_TOP)/views/dsm_top.lef $(HANDOFF_TOP_LIBS) $(HANDOFF_TOP_FILES) \
    $(HANDOFF_TOP)/targets.txt $(HANDOFF_TOP)/hold_buffers.rst
TOP_SPEF := $(TOP_BUILD)/final.spef

handoff-top: handoff-top-views handoff-top-files handoff-top-targets handoff-top-hold
	@THREADS=$(HANDOFF_THREADS) $(STAGE) -c $(TOP_CONFIG) -l $(HANDOFF)/logs/dsm_top_check.log \
	    -o $(HANDOFF)/stages/dsm_top_check.done -o $(HANDOFF_TOP)/SHA256SUMS \
	    -i "$(HANDOFF_TOP_SET) $(HANDOFF_CHECK_SCRIPTS) $(STAGE_SCRIPTS)" -- \
	    bash -c '$(HANDOFF_PYTHON) scripts/check_handoff.py dsm_top $(HANDOFF_TOP) && \
	        (cd $(HANDOFF_TOP) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS) && \
	        touch $(HANDOFF)/stages/dsm_top_check.done'
	@grep -h -x '\(TARGETS\|HOLD_BUFFERS\|HANDOFF\) \(PASS\|FAIL\).*' $(HANDOFF)/logs/dsm_top_targets.log \
	    $(HANDOFF)/logs/dsm_top_hold.log $(HANDOFF)/logs/dsm_top_check.log | sed 's/^/dsm_top: /'

handoff-top-views:
	@THREADS=$(HANDOFF_THREADS) $(STAGE) -c $(TOP_CONFIG) -l $(HANDOFF)/logs/dsm_top_views.log \
	    -o $(HANDOFF)/stages/dsm_top_views.done -o $(HANDOFF_TOP)/views/dsm_top.lef \
	    $(foreach lib,$(HANDOFF_TOP_LIBS),-o $(lib)) \
	    -i "$(TOP_FINAL_ODB) $(TOP_SPEF) $(TOP_FUNC_SDC) $(LANE_LIBS) flow/scripts/views.tcl $(STAGE_SCRIPTS)" -- \
	    bash -c 'for corner in $(HANDOFF_CORNERS); do \
	        env CORNER=$$corner INPUT_DB=$(TOP_FINAL_ODB) SPEF=$(TOP_SPEF) SDC=$(TOP_FUNC_SDC) \
	        VIEWS=$(HANDOFF_TOP)/views LANE_VIEWS=$(LANE_VIEWS) MACRO_LIBS="$(TOP_MACRO_LIBS)" \
	        $(HANDOFF_OPENROAD) flow/scripts/views.tcl || exit 1; done && \
	        touch $(HANDOFF)/stages/dsm_top_views.done'

handoff-top-files:
	@THREADS=$(HANDOFF_THREADS) $(STAGE) -c $(TOP_CONFIG) -l $(HANDOFF)/logs/dsm_top_files.log \
	    -o $(HANDOFF)/stages/dsm_top_files.done $(foreach file,$(HANDOFF_TOP_FILES),-o $(file)) \
	    -i "$(TOP_FINAL_ODB) $(TOP_BUILD)/final.gds $(TOP_BUILD)/final.v $(TOP_SPEF) $(TOP_FUNC_SDC) \
	    $(TOP_SHIFT_SDC) $(STAGE_SCRIPTS)" -- \
	    bash -c 'set -e; cp $(TOP_FINAL_ODB) $(HANDOFF_TOP)/dsm_top.odb; \
	        cp $(TOP_BUILD)/final.gds $(HANDOFF_TOP)/dsm_top.gds; \
	        cp $(TOP_BUILD)/final.v $(HANDOFF_TOP)/dsm_top.v; \
	        for corner in $(HANDOFF_CORNERS); do cp $(TOP_SPEF) $(HANDOFF_TOP)/dsm_top_$$corner.spef; done; \
	        cp $(TOP_FUNC_SDC) $(HANDOFF_TOP)/dsm_top.func.sdc; \
	        cp $(TOP_SHIFT_SDC) $(HANDOFF_TOP)/dsm_top.shift.sdc; \
	        touch $(HANDOFF)/stages/dsm_top_files.done'

# The top's insertion figures add the lane's own part, from the lane's report in the set.
handoff-top-targets: handoff-lane-targets
	@THREADS=$(HANDOFF_THREADS) $(STAGE) -c $(TOP_CONFIG) -l $(HANDOFF)/logs/dsm_top_targets.log \
	    -o $(HANDOFF)/stages/dsm_top_targets.done -o $(HANDOFF_TOP)/targets.txt \
	    -i "$(TOP_FINAL_ODB) $(TOP_SPEF) $(TOP_FUNC_SDC) $(LANE_VIEWS)/dsm_lane_ss.lib $(HANDOFF_LANE)/targets.txt \
	    scripts/check_targets.tcl scripts/clock_arrival.tcl scripts/read_level.tcl flow/scripts/verdict.sh $(STAGE_SCRIPTS)" -- \
	    bash -c '$(HANDOFF_VERDICT) TARGETS $(HANDOFF)/logs/dsm_top_targets_report.log \
	        env LEVEL=dsm_top INPUT_DB=$(TOP_FINAL_ODB) SDC=$(TOP_FUNC_SDC) SPEF=$(TOP_SPEF) \
	        LANE_LIB=$(LANE_VIEWS)/dsm_lane_ss.lib LANE_REPORT=$(HANDOFF_LANE)/targets.txt \
	        OUT=$(HANDOFF_TOP)/targets.txt $(HANDOFF_OPENROAD) scripts/check_targets.tcl && \
	        touch $(HANDOFF)/stages/dsm_top_targets.done'

handoff-top-hold:
	@THREADS=$(HANDOFF_THREADS) $(STAGE) -c $(TOP_CONFIG) -l $(HANDOFF)/logs/dsm_top_hold.log \
	    -o $(HANDOFF)/stages/dsm_top_hold.done -o $(HANDOFF_TOP)/hold_buffers.rst \
	    -i "$(TOP_FINAL_ODB) $(TOP_SPEF) $(TOP_FUNC_SDC) $(LANE_VIEWS)/dsm_lane_ss.lib scripts/hold_table.tcl \
	    scripts/read_level.tcl flow/scripts/verdict.sh $(STAGE_SCRIPTS)" -- \
	    bash -c '$(HANDOFF_VERDICT) HOLD_BUFFERS $(HANDOFF)/logs/dsm_top_hold_report.log \
	        env LEVEL=dsm_top INPUT_DB=$(TOP_FINAL_ODB) SDC=$(TOP_FUNC_SDC) SPEF=$(TOP_SPEF) \
	        LANE_LIB=$(LANE_VIEWS)/dsm_lane_ss.lib OUT=$(HANDOFF_TOP)/hold_buffers.rst \
	        $(HANDOFF_OPENROAD) scripts/hold_table.tcl && \
	        touch $(HANDOFF)/stages/dsm_top_hold.done'
