#-------------------------------------------------------------------------------
# check_floorplan_moved_macro.tcl : grid SRAM of engine 1 pushed west
#-------------------------------------------------------------------------------

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {u_engine_1\W.*u_grid_sram} [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x - 120000}] $y
    $inst setPlacementStatus LOCKED
  }
}
