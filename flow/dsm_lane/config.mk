PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# DESIGN
export PLATFORM         = asap7
export DESIGN_NAME      = dsm_lane
export DESIGN_NICKNAME  = dsm_lane
export VERILOG_FILES    = $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                          $(sort $(wildcard $(PROJECT_ROOT)/rtl/lane/*.sv))
export SDC_FILE         = $(PROJECT_ROOT)/constraints/dsm_lane.func.sdc

# LIBRARIES
# LVT is the primary flavour. RVT is loaded because the clock wrappers instantiate RVT cells.
export CORNER           = WC
export ASAP7_USE_VT     = LVT RVT

# SYNTHESIS
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
