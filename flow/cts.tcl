#-------------------------------------------------------------------------------
# cts.tcl : controller cells, gate drive and SRAM clock pins
#-------------------------------------------------------------------------------

source [file join [file dirname [info script]] placement_padding.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]

# Controller clock path
# The tree builder moves the driver of each root net to the middle of its
# sinks, which would leave the multiplexer a millimetre from the pulse gate
# and the shift multiplexer on an unbuffered net. The controller cells are
# held where the placer put them, by the clock pins.
foreach controller {u_occ_core u_occ_evt} {
  foreach name {u_mode_mux u_shift_mux u_gate} {
    [$block findInst $controller.$name.u_cell] setPlacementStatus FIRM
  }
}

# Clock gate and multiplexer drive
# The wrappers hold the kit's weakest sizes. Each gate drives the root of a
# subtree and each mode multiplexer the root of a domain, so both get the
# strongest size of the same function.
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(sky130_fd_sc_hd__s?dlclkp)_1$} $master_name -> base]} {
    $inst swapMaster [$db findMaster ${base}_4]
  }
}
foreach controller {u_occ_core u_occ_evt} {
  [$block findInst $controller.u_mode_mux.u_cell] swapMaster [$db findMaster sky130_fd_sc_hd__mux2_4]
}

# Tree builder options
# Clock gates go on a tree of their own, which by default is clustered over
# more than a millimetre. Without -no_insertion_delay the builder balances
# that tree against the registers with chains of up to 27 buffers, and still
# leaves 4 ns of skew at ss. The balance is done in post_cts.tcl instead.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -no_insertion_delay \
  -macro_clustering_size 10 -macro_clustering_max_diameter 100]

# SRAM clock pins
# The tree builder puts them on a macro tree of their own, clustered over
# more than a millimetre (20 ns of latency). They are taken off the clock
# here and hung on the register tree in post_cts.tcl.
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
