#-------------------------------------------------------------------------------
# global_route.tcl : routing layers and capacity before global routing
#-------------------------------------------------------------------------------

source [file join [file dirname [info script]] placement_padding.tcl]

# Supplies own met5 and the met4 straps, so signals and clocks stop at met4.
# Clocks keep off met1, whose resistance is five times that of met3, but may
# use met2. With met3 and met4 alone, the 4,400 clock nets of the first tree
# crowded those layers across the SRAM field (run R07).
set_routing_layers -signal met1-met4 -clock met2-met4

# Capacity held back per layer, set here where the placer does not read it.
# East-west traffic crosses the SRAM field only through the row gaps, so the
# horizontal layers keep as much capacity as detailed routing allows.
set_global_routing_layer_adjustment met1 0.30
set_global_routing_layer_adjustment met2 0.20
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10

# The repair after global routing would run a setup pass on the same
# unrecoverable port paths as after the tree, so it is left out.
set ::env(SKIP_INCREMENTAL_REPAIR) 1
