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
# Design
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
# Synthesis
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
# Floorplan
#-------------------------------------------------------------------------------

# Set at RTL freeze to the core width and height in um; until then the
# outline follows the synthesized area.
export FIXED_CORE_SIZE       ?=

# Synthesis buffers are dropped at the floorplan, since sizing there cannot
# fix unbuffered high-fanout nets (the core reset reaches over a thousand
# pins). repair_design rebuilds them from the placement.
export REMOVE_ABC_BUFFERS     = 1

export PRE_FLOORPLAN_TCL      = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL     = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL    = $(FLOW_DIR)/macro_place.tcl
export MACRO_PLACE_HALO       = 10 10
export TAPCELL_TCL            = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL                = $(FLOW_DIR)/pdn.tcl
export MAX_ROUTING_LAYER      = met4
export PWR_NETS_VOLTAGES      = VPWR 1.8
export GND_NETS_VOLTAGES      = VGND 0.0

#-------------------------------------------------------------------------------
# Placement
#-------------------------------------------------------------------------------

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL          = $(FLOW_DIR)/io_pins.tcl
export POST_GLOBAL_PLACE_TCL         = $(FLOW_DIR)/global_connect.tcl
export PRE_DETAIL_PLACE_TCL          = $(FLOW_DIR)/placement_padding.tcl
export POST_DETAIL_PLACE_TCL         = $(FLOW_DIR)/global_connect.tcl
export PLACE_DENSITY                 = 0.55

# The CI variant stops after global placement, without the timing-driven
# and routability-driven modes.
ifeq ($(FLOW_CI),1)
export FLOW_VARIANT           = ci
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 0
endif

#-------------------------------------------------------------------------------
# Clock tree and repair
#-------------------------------------------------------------------------------

# Repair waits for the port budgets, which need the built tree, so it runs
# in the post-CTS hook after the balance steps.
export PRE_CTS_TCL            = $(FLOW_DIR)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 0.05

#-------------------------------------------------------------------------------
# Routing
#-------------------------------------------------------------------------------

# Layer capacities are set in the global-route hook, where the placer does
# not see them. The hook also repairs antennas with a ratio margin, in place
# of the stock repair.
export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/post_global_route.tcl
export SKIP_ANTENNA_REPAIR    = 1

#-------------------------------------------------------------------------------
# Finishing
#-------------------------------------------------------------------------------

export USE_FILL               = 1
