#-------------------------------------------------------------------------------
# clock_trim.tcl : unit balance, clk1 and insertion trim on extracted
# parasitics
#-------------------------------------------------------------------------------

# Sourced by route_eco.tcl once the routed layout's SPEF is read. The tree
# stage fits the clk1 cells and the insertion cells on placement estimates,
# and the routed clock wires came out later than those (run R14: clk1 up to
# 0.165 ns after its aim at ss, clk_evt 0.15 ns over 4.0 ns). Here the same
# cells only change size, in place, so that few wires move. The caller
# legalizes the resized cells and routes their nets again.

source [file join [file dirname [info script]] clock_tree.tcl]

set ::trim_lines {}

# New cells continue the tree stage's numbering
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^clock_delay_(\d+)$} [$inst getName] -> number]} {
    set ::delay_count [expr {max($::delay_count, $number + 1)}]
  }
}

proc trim_note {text} {
  lappend ::trim_lines $text
  puts $text
  flush stdout
}

# Buffers in a line ahead of a pin, nearest first. The line ends with the
# first cell whose input net has other loads or no driving cell.
proc chain_to {iterm} {
  set cells {}
  set net   [$iterm getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      break
    }
    set inst [$driver getInst]
    lappend cells $inst
    set net [[$inst findITerm A] getNet]
    if {[llength [input_loads $net]] > 1} {
      break
    }
  }
  return $cells
}

# Each cell in turn takes the master that lowers the cost most, for up to
# three rounds. Returns the cost before and after.
proc trim_sizes {cells masters cost {rounds 3}} {
  set db    [ord::get_db]
  set first [{*}$cost]
  set best  $first
  for {set round 0} {$round < $rounds} {incr round} {
    set changed 0
    foreach cell $cells {
      set kept [[$cell getMaster] getName]
      foreach master_name $masters {
        if {$master_name eq $kept} {
          continue
        }
        set previous [[$cell getMaster] getName]
        $cell swapMaster [$db findMaster $master_name]
        set value [{*}$cost]
        if {$value < $best - 0.002} {
          set best    $value
          set kept    $master_name
          set changed 1
        }
      }
      $cell swapMaster [$db findMaster $kept]
    }
    if {!$changed} {
      break
    }
  }
  return [list $first [{*}$cost]]
}

proc insertion_cost {registers clock target} {
  return [expr {abs([mean_arrival $registers $clock slow] - $target)}]
}

#===============================================================================
# Unit balance
#===============================================================================

# The tree stage balances the units of each domain (a clock gate with its
# subtree, or the registers of one leaf) within 0.2 ns on placement
# estimates, which give every clock wire met3's resistance, while clock
# nets may route on met2 at almost six times that. On sign-off's
# parasitics of run R15 the clk_core registers spread from 3.96 to 4.75 ns
# at ss: the gated lanes of engine 3's window and cluster, up to 0.5 mm
# from their leaf buffer, were the latest by up to 0.15 ns, and the read
# slots of engine 0 the earliest.
#
# Here only cells change: the latest units first lose delay, one at a
# time while the domain spreads over unit_span, for up to a twentieth of
# its registers, where their own balance cells can take the fastest size.
# Then every unit that starts more than unit_span before the latest
# register is delayed to unit_aim before it, by resizing the balance cells
# in front of it or by a new cell below its gate or leaf buffer; units with
# head registers go to the aim from either side. Arrivals are the late
# ones of the slow scene.
#
# A trial that also moved clock pins between nets (lifting a gate above
# its leaf buffer, removing dummy loads or a gate's buffers) lost the
# extracted parasitics of those long nets for placement estimates, which
# read the registers below one leaf buffer 1.0 ns early (R15's layout).

set ::unit_span   0.45
set ::unit_aim    0.42
set ::delay_masters {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4
                     sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1
                     sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s15_1
                     sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s18_1
                     sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s25_1
                     sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkdlybuf4s50_1}

# Late rising arrival of a clock at a pin in the slow scene, in ns. The
# pin's property makes the timer search only up to the pin's level, which
# is cheap for a clock pin, and the path tags then give the clock's arrival.
proc late_arrival {iterm clock} {
  set pin    [sta_pin $iterm]
  get_property $pin arrival_max_rise
  set vertex [lindex [$pin vertices] 0]
  set paths  [$vertex path_iterator rise max]
  set time   ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> scene name]
        && $scene eq "slow" && $name eq $clock} {
      set time [expr {[$path arrival] * 1e9}]
    }
  }
  $paths finish
  if {$time eq ""} {
    error "no arrival of $clock at [get_full_name $pin]"
  }
  return $time
}

# {low high} of a unit's registers
proc unit_bounds {members} {
  set values [lmap member $members {late_arrival $member $::unit_clock}]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Units of a domain as {loads members low high}, a gate whose registers
# spread over 0.1 ns taken leaf by leaf. The SRAMs' clock pins are no
# members: clk1 has its own cells below, and clk0 follows its leaf.
proc domain_units {root} {
  set result {}
  set units  [clock_units $root]
  while {[llength $units]} {
    set units [lassign $units unit]
    lassign $unit loads members
    set members [lmap member $members {
      if {[[[$member getInst] getMaster] isBlock]} continue
      set member
    }]
    if {![llength $members]} {
      continue
    }
    lassign [unit_bounds $members] low high
    set gate [[lindex $loads 0] getInst]
    if {[llength $loads] == 1 && [string match *dlclkp_* [[$gate getMaster] getName]]
        && $high - $low > 0.1} {
      lappend units {*}[clock_units [driven_net $gate]]
      continue
    }
    lappend result [list $loads $members $low $high]
  }
  return $result
}

# Balance cells of the tree stage and of this step in a line ahead of a
# unit, nearest first
proc unit_cells {loads} {
  if {[llength $loads] != 1} {
    return {}
  }
  set cells {}
  foreach cell [chain_to [lindex $loads 0]] {
    if {[string match clock_delay_* [$cell getName]]} {
      lappend cells $cell
    }
  }
  return $cells
}

proc unit_name {loads} {
  set iterm [lindex $loads 0]
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Makes the latest unit of a domain earlier by giving its own balance
# cells the fastest size. Returns 1 where it moved.
proc lower_unit {loads members high} {
  set db    [ord::get_db]
  set cells [unit_cells $loads]
  if {![llength $cells]} {
    return 0
  }
  set kept [lmap cell $cells {[$cell getMaster] getName}]
  foreach cell $cells {
    $cell swapMaster [$db findMaster sky130_fd_sc_hd__clkbuf_16]
  }
  set after [lindex [unit_bounds $members] 1]
  if {$after < $high - 0.01} {
    trim_note [format "unit %s: %d balance cells to clkbuf_16, latest %.3f -> %.3f" \
      [unit_name $loads] [llength $cells] $high $after]
    return 1
  }
  foreach cell $cells master_name $kept {
    $cell swapMaster [$db findMaster $master_name]
  }
  return 0
}

# Sizes the cells ahead of a unit so that its first register arrives at
# the aim, and returns its new {low high}. Where that is not enough, a new
# cell goes below the unit's entry cell (its gate or leaf buffer), on that
# cell's own short net: a net whose pins change loses its extracted
# parasitics for the placement estimate, which on a long clock net read up
# to 1 ns early in a trial on R15's layout. Head units take no new cell,
# since clk1 is tapped above their gates.
proc raise_unit {loads members floor aim} {
  set cells [unit_cells $loads]
  set cost  [list unit_error $members $aim]
  if {[llength $cells]} {
    trim_sizes $cells $::delay_masters $cost 1
  }
  lassign [unit_bounds $members] low high
  if {$low < $floor - 0.03 && [llength $loads] == 1 && ![is_head_unit $members]} {
    set below [driven_net [[lindex $loads 0] getInst]]
    if {$below ne ""} {
      set cell [add_delay_cell sky130_fd_sc_hd__clkbuf_2 $below]
      incr ::unit_added
      trim_sizes [list $cell] $::delay_masters $cost 1
    }
  }
  return [unit_bounds $members]
}

# Distance of the unit's first register from the aim, with heavy counts
# for its latest register over the domain's latest and for a clock pin
# slew over 0.215 ns at ss (the worst pin of run R15, 134 ps at tt against
# sign-off's 150 ps)
proc unit_error {members aim} {
  lassign [unit_bounds $members] low high
  set slew [tcl::mathfunc::max {*}[lmap member $members {
    get_property [sta_pin $member] slew_max_rise}]]
  return [expr {abs($low - $aim) + 10 * max(0.0, $high - $::unit_ceiling)
                + 10 * max(0.0, $slew - 0.215)}]
}

# Units that hold head registers of an SRAM
proc is_head_unit {members} {
  foreach member $members {
    if {[dict exists $::unit_heads $member]} {
      return 1
    }
  }
  return 0
}

proc balance_units {root clock} {
  set ::unit_clock $clock
  set units  [domain_units $root]
  set first  [tcl::mathfunc::min {*}[lmap unit $units {lindex $unit 2}]]
  set latest [tcl::mathfunc::max {*}[lmap unit $units {lindex $unit 3}]]
  set total  [tcl::mathop::+ {*}[lmap unit $units {llength [lindex $unit 1]}]]
  set before [list $first $latest]

  # Latest units, while the domain spreads over the span, up to a twentieth
  # of its registers
  set lowered 0
  set moved   0
  while {$latest - $first > $::unit_span && $moved < $total / 20} {
    set units [lsort -real -decreasing -index 3 $units]
    lassign [lindex $units 0] loads members low high
    if {![lower_unit $loads $members $high]} {
      break
    }
    incr lowered
    incr moved [llength $members]
    set units  [domain_units $root]
    set latest [tcl::mathfunc::max {*}[lmap unit $units {lindex $unit 3}]]
  }
  set ::unit_ceiling $latest
  set floor [expr {$latest - $::unit_span}]
  set aim   [expr {$latest - $::unit_aim}]

  # Early units rise to the aim. Head units go to the aim from either side,
  # so that clk1, about 0.3 ns after them, still lands before the latest
  # register.
  set ::unit_added 0
  set raised 0
  foreach unit $units {
    lassign $unit loads members low high
    set head [is_head_unit $members]
    if {$low < $floor || ($head && $low > $aim + 0.05)} {
      raise_unit $loads $members $floor $aim
      if {[incr raised] % 50 == 0} {
        puts "balance $clock: $raised units sized"
        flush stdout
      }
    }
  }
  set units [domain_units $root]
  trim_note [format "balance %s: registers %.3f..%.3f -> %.3f..%.3f ns (late, slow), %d units lowered, %d sized, %d cells added" \
    $clock {*}$before [tcl::mathfunc::min {*}[lmap unit $units {lindex $unit 2}]] \
    [tcl::mathfunc::max {*}[lmap unit $units {lindex $unit 3}]] $lowered $raised $::unit_added]
}

# The timing graph exists only once the timer has run
sta::worst_slack_cmd max
set ::unit_heads {}
foreach sram [sram_insts] {
  foreach pin [head_clock_pins $sram] {
    dict set ::unit_heads $pin 1
  }
}
set block [ord::get_db_block]
foreach {clock controller} {clk_core u_occ_core clk_evt u_occ_evt} {
  balance_units [driven_net [$block findInst $controller.u_mode_mux.u_cell]] $clock
}

#===============================================================================
# clk1 of each SRAM
#===============================================================================

# Delay cells for the clk1 line and the insertion pads
set pad_masters {sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s50_2
                 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s25_2
                 sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__clkdlybuf4s18_2
                 sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s15_2
                 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4}

# The tap beside the head registers' gate drives the long wire to the pads
# at the macro, so it keeps its size and the wire keeps its route. The pads
# take any clock buffer size.
set clk1_masters {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
                  sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
foreach sram [sram_insts] {
  set chain [chain_to [$sram findITerm clk1]]
  set pads  [lrange $chain 0 end-1]
  if {![llength $chain]} {
    error "no tap in front of [$sram getName]/clk1"
  }
  set cost [list head_lead_error $sram]
  lassign [trim_sizes $pads $clk1_masters $cost] before after

  set lead [head_lead $sram]
  trim_note [format "clk1 %-32s pads %d  cost %.3f -> %.3f  lead ss %.3f..%.3f ff %.3f..%.3f" \
    [$sram getName] [llength $pads] $before $after \
    {*}[dict get $lead slow] {*}[dict get $lead fast]]
}

#===============================================================================
# Insertion delay ahead of each controller
#===============================================================================

# The cells between the port and its port buffer, which drives the
# controller and its sequencer
set block [ord::get_db_block]
foreach {port controller target} {clk_core u_occ_core 3.5 clk_evt u_occ_evt 4.0} {
  # Every eighth register gives the mean within a few picoseconds, at an
  # eighth of the time a step.
  set root      [driven_net [$block findInst $controller.u_mode_mux.u_cell]]
  set registers {}
  set count     0
  foreach register [register_sinks $root] {
    if {[incr count] % 8 == 0} {
      lappend registers $register
    }
  }
  set line      {}
  set net       [[$block findBTerm $port] getNet]
  while {[llength [input_loads $net]] == 1} {
    set inst [[lindex [input_loads $net] 0] getInst]
    if {![is_buffer $inst]} {
      break
    }
    lappend line $inst
    set net [driven_net $inst]
  }
  set pads [lrange $line 0 end-1]
  set cost [list insertion_cost $registers $port $target]

  # A port without cells gets one by its pin where it arrives early, kept
  # only where it helps
  set before [{*}$cost]
  set after  $before
  set added  ""
  if {![llength $pads] && [mean_arrival $registers $port slow] < $target} {
    set added [add_delay_cell sky130_fd_sc_hd__clkbuf_1 [[$block findBTerm $port] getNet]]
    set pads  [list $added]
  }
  if {[llength $pads]} {
    set after [lindex [trim_sizes $pads $pad_masters $cost] 1]
    if {$added ne "" && $after >= $before - 0.002} {
      remove_delay_cell $added
      set pads  {}
      set after [{*}$cost]
    }
  }
  trim_note [format "insertion %-8s pads %d  mean %.3f ns  error %.3f -> %.3f" $port \
    [llength $pads] [mean_arrival $registers $port slow] $before $after]
}
