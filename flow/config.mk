#-------------------------------------------------------------------------------
# config.mk : ORFS settings for mg_evb on sky130hd
#-------------------------------------------------------------------------------

FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# Run-time SRAM views, written by the top-level Makefile
VIEW_DIR    ?= $(PROJECT_DIR)/build/flow/views
SRAM_NAME    = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_REF     = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

#-------------------------------------------------------------------------------
# # Design
#-------------------------------------------------------------------------------

export DESIGN_NAME          = mg_evb
export PLATFORM             = sky130hd
export VERILOG_FILES       ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE             = $(PROJECT_DIR)/constraints/mg_evb_flow.sdc

# ORFS drops SDC_FILE after synthesis, and the hooks read the constraints again.
export FLOW_SDC_FILE        = $(SDC_FILE)

# The test pins select the clocks ahead of the port budgets' reference
# registers, where the stage reports never finish.
export SKIP_REPORT_METRICS  = 1

export ADDITIONAL_LEFS      = $(VIEW_DIR)/$(SRAM_NAME).lef
export ADDITIONAL_LIBS      = $(VIEW_DIR)/$(SRAM_NAME)_TT_1p8V_25C.lib
export ADDITIONAL_GDS       = $(SRAM_REF)/gds/$(SRAM_NAME).gds

export CORNERS              = slow fast
export SLOW_LIB_FILES       = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES       = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

#-------------------------------------------------------------------------------
# # Synthesis
#-------------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND     = slang
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_keep.tcl
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 1
export ADDER_MAP_FILE        :=
export ABC_CLOCK_PERIOD_IN_PS = 11356

# Enable flops would become sedfxtp after scan replacement, which is slower
# than a mux in front of sdfxtp.
export DONT_USE_CELLS        += sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1

#-------------------------------------------------------------------------------
# Later stages
#-------------------------------------------------------------------------------

# Each stage has its own file, so that a change there reruns only that stage.
include $(FLOW_DIR)/floorplan.mk
include $(FLOW_DIR)/place.mk
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk

# Settings and hooks of a flow variant, after the stage files that they
# override
-include $(FLOW_DIR)/$(FLOW_VARIANT)/variant.mk
