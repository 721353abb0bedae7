#-------------------------------------------------------------------------------
# cts.tcl : clock tree preparation before the tree builder
#-------------------------------------------------------------------------------

source [file join [file dirname [info script]] placement_padding.tcl]

# The tree builder puts SRAM clock pins on a macro tree of their own,
# clustered over more than a millimetre (20 ns of latency). They are taken
# off the clock here and hung on the register tree in post_cts.tcl.
set block [ord::get_db_block]
set detached 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {clk0 clk1} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
      incr detached
    }
  }
}
utl::info FLW 931 "SRAM clock pins taken off the clock net: $detached"
