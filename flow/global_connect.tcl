#-------------------------------------------------------------------------------
# global_connect.tcl : supply pins of cells added by placement
#-------------------------------------------------------------------------------

# Port and repair buffers are created after the grid, so their supply pins
# are joined to VPWR and VGND here.
global_connect
