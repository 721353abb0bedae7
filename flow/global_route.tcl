#-------------------------------------------------------------------------------
# global_route.tcl : routing layers and capacity before global routing
#-------------------------------------------------------------------------------

source [file join [file dirname [info script]] placement_padding.tcl]

# Supplies own met5 and the met4 straps, so signals and clocks stop at met4.
set_routing_layers -signal met1-met4 -clock met3-met4

# Capacity held back per layer, in place of the platform's flat 0.2. The
# lower layers carry the cell pins and rails, and the SRAM pins sit on met3
# and met4, so met1 and met2 give up most.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.15
set_global_routing_layer_adjustment met4 0.15
