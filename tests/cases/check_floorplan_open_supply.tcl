#-------------------------------------------------------------------------------
# check_floorplan_open_supply.tcl : one SRAM loses its vccd1 connection
#-------------------------------------------------------------------------------

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {u_engine_2\W.*u_wire_sram} [$inst getName]]} {
    [$inst findITerm vccd1] disconnect
  }
}
