#-------------------------------------------------------------------------------
# place.mk : ORFS placement settings for mg_evb
#-------------------------------------------------------------------------------

#-------------------------------------------------------------------------------
# Placement
#-------------------------------------------------------------------------------

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL          = $(FLOW_DIR)/io_pins.tcl
export POST_GLOBAL_PLACE_TCL         = $(FLOW_DIR)/controller_place.tcl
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
