#-------------------------------------------------------------------------------
# global_route.tcl : routing layers and capacity before global routing
#-------------------------------------------------------------------------------

source [file join [file dirname [info script]] placement_padding.tcl]

# Supplies own met5 and the met4 straps, so signals and clocks stop at met4.
# Clocks keep off met1, whose resistance is five times that of met3, but may
# use met2. With met3 and met4 alone, the 4,400 clock nets of the first tree
# crowded those layers across the SRAM field (run R07).
set_routing_layers -signal met1-met4 -clock met2-met4

# Clock net rules
# The tree builder gives its root nets double spacing. After antenna repair
# the incremental router stopped on them with GRT-0183 (heap underflow,
# run R10), so the clock nets are routed with the default rule.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# Capacity held back per layer, set here where the placer does not read it.
# East-west traffic crosses the SRAM field only through the row gaps, so the
# horizontal layers keep as much capacity as detailed routing allows. With
# 0.30 on met1, the incremental route after hold repair stopped with
# GRT-0232 on one edge (usage 18 of 17) where the row gap between engines 1
# and 2 meets the east SRAM column (run R36); 0.25 gives each met1 edge one
# more track.
set_global_routing_layer_adjustment met1 0.25
set_global_routing_layer_adjustment met2 0.20
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
