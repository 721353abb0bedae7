#-------------------------------------------------------------------------------
# write_netlist.tcl : simulation netlist from a database
#-------------------------------------------------------------------------------

read_db $::env(NETLIST_ODB)

# A test case damages the design here.
if {[info exists ::env(NETLIST_CASE)] && $::env(NETLIST_CASE) ne ""} {
  source $::env(NETLIST_CASE)
}

# Physical-only masters: taps, fill and decap
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical_only [$master getName]
    }
  }
}

write_verilog -remove_cells $physical_only $::env(NETLIST_FILE)
utl::info FLW 931 "Netlist written without [llength $physical_only] physical-only masters."
