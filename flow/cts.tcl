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
# The shift multiplexer drives the mode multiplexer; at mux2_1 its output
# wire set the shift skew of run R13 (314 fF, 1.9 ns at ss), so it takes the
# same size.
foreach controller {u_occ_core u_occ_evt} {
  foreach name {u_mode_mux u_shift_mux} {
    [$block findInst $controller.$name.u_cell] swapMaster [$db findMaster sky130_fd_sc_hd__mux2_4]
  }
}

# Clock gate clones
# A gate's registers span up to 2 mm of a row, and the tree below one gate
# then takes four buffer levels after the gate. Each group is halved until
# a part holds at most 32 registers within 400 um of width and height
# together, which two leaf buffers drive, and each further part gets its own
# copy of the gate at its centre, on the same clock, enable and test enable.
set clone_size     [expr {[info exists ::env(CLOCK_GATE_SINKS)] ? $::env(CLOCK_GATE_SINKS) : 32}]
set clone_diameter [expr {([info exists ::env(CLOCK_GATE_SPAN)] ? $::env(CLOCK_GATE_SPAN) : 400) \
                          * [$block getDbUnitsPerMicron]}]

proc split_sinks {sinks size diameter} {
  set xs [lmap sink $sinks {lindex [sink_location $sink] 0}]
  set ys [lmap sink $sinks {lindex [sink_location $sink] 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $size && $width + $height <= $diameter} {
    return [list $sinks]
  }
  set axis   [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -command [list compare_sinks $axis] $sinks]
  set middle [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$middle - 1}]] $size $diameter] \
                 [split_sinks [lrange $sorted $middle end] $size $diameter]]
}

proc sink_location {iterm} {
  return [[$iterm getInst] getLocation]
}

proc compare_sinks {axis first second} {
  return [expr {[lindex [sink_location $first] $axis] - [lindex [sink_location $second] $axis]}]
}

proc part_center {sinks} {
  set x 0
  set y 0
  foreach sink $sinks {
    lassign [sink_location $sink] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

set gates  0
set clones 0
foreach inst [$block getInsts] {
  if {![string match *__sdlclkp_* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm GCLK] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set parts [split_sinks $sinks $clone_size $clone_diameter]
  if {[llength $parts] > 1} {
    incr gates
  }
  $inst setLocation {*}[part_center [lindex $parts 0]]
  set index 0
  foreach part [lrange $parts 1 end] {
    incr index
    set clone [odb::dbInst_create $block [$inst getMaster] [$inst getName]_clone_$index]
    set net   [odb::dbNet_create $block [$output getName]_clone_$index]
    $net setSigType CLOCK
    foreach pin {CLK GATE SCE} {
      [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$clone findITerm GCLK] connect $net
    foreach sink $part {
      $sink disconnect
      $sink connect $net
    }
    $clone setLocation {*}[part_center $part]
    $clone setPlacementStatus PLACED
    incr clones
  }
}
utl::info FLW 932 "Clock gates split: $gates gates, $clones clones added"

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
