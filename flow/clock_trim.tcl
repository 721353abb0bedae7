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
proc trim_sizes {cells masters cost} {
  set db    [ord::get_db]
  set first [{*}$cost]
  set best  $first
  for {set round 0} {$round < 3} {incr round} {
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
# Here the latest units first lose delay, one at a time while the domain
# spreads over unit_span, for up to a twentieth of its registers: their
# own balance cells take the fastest size, or the tree builder's dummy
# loads below them go, or else a gate's buffers go and the gate drives its
# registers itself. Then every unit that starts more than unit_span before
# the latest register is delayed to unit_aim before it, by resizing the
# balance cells in front of it or by a new cell at its loads; units with
# head registers go to the aim from either side. Arrivals are the late
# ones of the slow scene. On R15's layout with the flow's extraction at
# the kit's maximum rules (new nets estimated), this took the clk_core
# spread at ss from 0.85 to 0.48 ns, clk1 pins included, in 204 s.

set ::unit_span   0.45
set ::unit_aim    0.42
set ::unit_slew   0.215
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

# Makes the latest unit of a domain earlier. Returns 1 where it moved.
proc lower_unit {loads members high} {
  set db    [ord::get_db]
  set cells [unit_cells $loads]
  if {[llength $cells]} {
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
  }
  set removed [remove_dummy_loads $loads]
  if {$removed} {
    set after [lindex [unit_bounds $members] 1]
    trim_note [format "unit %s: %d dummy loads removed, latest %.3f -> %.3f" \
      [unit_name $loads] $removed $high $after]
    if {$after < $high - 0.01} {
      return 1
    }
    set high $after
  }
  if {[llength $loads] != 1} {
    return 0
  }
  set entry [lindex $loads 0]

  # The unit's entry pin moves onto the input net of the buffer that drives
  # it, where that buffer has other loads too
  set lower  [$entry getNet]
  set driver [$lower getFirstOutput]
  if {$driver ne "NULL" && [is_buffer [$driver getInst]] && [llength [input_loads $lower]] > 1} {
    set before [domain_latest]
    lift_pin $entry
    set after [domain_latest]
    if {$after < $before - 0.01} {
      trim_note [format "unit %s: lifted above [[$driver getInst] getName], latest of the domain %.3f -> %.3f" \
        [unit_name $loads] $before $after]
      return 1
    }
    $entry disconnect
    $entry connect $lower
    estimate_net $lower
    estimate_net [[[$driver getInst] findITerm A] getNet]
  }

  # A gate's buffers go where the gate can drive the registers itself
  # within the clock pins' slew at ss (0.215 ns at ss, which gave 134 ps
  # at tt on run R15, against sign-off's 150 ps)
  set gate [$entry getInst]
  if {[string match *dlclkp_* [[$gate getMaster] getName]] && [llength $members] <= 32} {
    set saved [bypass_buffers [driven_net $gate]]
    if {[llength $saved]} {
      set after [lindex [unit_bounds $members] 1]
      set slew  [tcl::mathfunc::max {*}[lmap member $members {
        get_property [sta_pin $member] slew_max_rise}]]
      if {$after < $high - 0.01 && $slew <= $::unit_slew} {
        trim_note [format "unit %s: %d buffers below the gate removed, latest %.3f -> %.3f, slew %.3f" \
          [unit_name $loads] [llength $saved] $high $after $slew]
        return 1
      }
      restore_buffers [driven_net $gate] $saved
    }
  }
  return 0
}

# Latest register arrival of the domain being balanced
proc domain_latest {} {
  return [tcl::mathfunc::max {*}[lmap unit [domain_units $::unit_root] {lindex $unit 3}]]
}

# The tree builder's dummy loads (clkload*, inverters that drive nothing)
# on the nets of a unit below its entry cell go, which only makes the
# unit's registers earlier. Returns their count.
proc remove_dummy_loads {loads} {
  if {[llength $loads] != 1} {
    return 0
  }
  set top [driven_net [[lindex $loads 0] getInst]]
  if {$top eq ""} {
    return 0
  }
  set count 0
  set queue [list $top]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [input_loads $net] {
      set inst [$iterm getInst]
      if {![is_tree_cell $inst]} {
        continue
      }
      set below [driven_net $inst]
      if {$below eq "" && [string match clkload* [$inst getName]]} {
        odb::dbInst_destroy $inst
        incr count
      } elseif {$below ne "" && [is_buffer $inst]} {
        lappend queue $below
      }
    }
    if {$count} {
      estimate_net $net
    }
  }
  return $count
}

# Connects the registers below a gate's buffers to the gate's net and
# removes the buffers, where every load of the net is a buffer that drives
# registers only. Returns what restore_buffers needs to put them back.
proc bypass_buffers {net} {
  set saved {}
  foreach iterm [input_loads $net] {
    set inst [$iterm getInst]
    if {![is_buffer $inst]} {
      return {}
    }
    set loads [input_loads [driven_net $inst]]
    foreach load $loads {
      if {[is_tree_cell [$load getInst]]} {
        return {}
      }
    }
    lappend saved [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] [[driven_net $inst] getName] $loads]
  }
  foreach record $saved {
    lassign $record name master_name location orient net_name loads
    set inst [[ord::get_db_block] findInst $name]
    set below [driven_net $inst]
    foreach load $loads {
      $load disconnect
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $below
    foreach load $loads {
      $load connect $net
    }
  }
  estimate_net $net
  return $saved
}

proc restore_buffers {net saved} {
  set block [ord::get_db_block]
  foreach record $saved {
    lassign $record name master_name location orient net_name loads
    set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    set below [odb::dbNet_create $block $net_name]
    $below setSigType CLOCK
    foreach load $loads {
      $load disconnect
      $load connect $below
    }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $below
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    estimate_net $below
  }
  estimate_net $net
}

# Sizes the cells ahead of a unit so that its first register arrives at
# the aim, and returns its new {low high}
# A head unit's gate shares its clock net with the tap of clk1, so a new
# cell goes ahead of that whole net and clk1 follows the heads.
proc raise_unit {loads members floor aim} {
  set cells [unit_cells $loads]
  set cost  [list unit_error $members $aim]
  if {[llength $cells]} {
    trim_sizes $cells $::delay_masters $cost
  }
  lassign [unit_bounds $members] low high
  if {$low < $floor - 0.03} {
    set net [[lindex $loads 0] getNet]
    if {[is_head_unit $members]} {
      lappend cells [add_delay_cell sky130_fd_sc_hd__clkbuf_2 $net]
    } else {
      lappend cells [add_delay_cell sky130_fd_sc_hd__clkbuf_2 $net $loads]
    }
    incr ::unit_added
    trim_sizes $cells $::delay_masters $cost
  }
  return [unit_bounds $members]
}

proc unit_error {members aim} {
  lassign [unit_bounds $members] low high
  return [expr {abs($low - $aim) + 10 * max(0.0, $high - $::unit_ceiling)}]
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
  set ::unit_root  $root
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
      if {$head && $low > $aim + 0.05 && ![llength [unit_cells $loads]]} {
        lower_unit $loads $members $high
      }
      raise_unit $loads $members $floor $aim
      incr raised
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

  # The unit balance above can move the heads later than the pads reach:
  # a delay cell at the macro's pin then takes up the rest, kept where it
  # helps
  if {$after > 0.05} {
    set extra [add_delay_cell sky130_fd_sc_hd__clkbuf_2 "" [list [$sram findITerm clk1]]]
    set value [lindex [trim_sizes [list $extra] $pad_masters $cost] 1]
    if {$value < $after - 0.01} {
      lappend pads $extra
      set after [lindex [trim_sizes $pads [concat $clk1_masters $pad_masters] $cost] 1]
    } else {
      remove_delay_cell $extra
    }
  }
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
