#-------------------------------------------------------------------------------
# floorplan.mk : ORFS floorplan settings for mg_evb
#-------------------------------------------------------------------------------

#-------------------------------------------------------------------------------
# Floorplan
#-------------------------------------------------------------------------------

# Core width and height in um, fixed at RTL freeze from 45% starting
# utilization and a 1.2:1 aspect (473,470 um2 of cells and 2,276,308 um2 of
# SRAMs). The floorplan script rounds them to the site and row grid.
export FIXED_CORE_SIZE        = 2708.02 2257.60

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
