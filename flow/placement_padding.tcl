#-------------------------------------------------------------------------------
# placement_padding.tcl : spacing around tie cells
#-------------------------------------------------------------------------------

# A conb_1 abutting some cells (o21ai_0, and3_1) breaks the npc.2 rule.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
