#-------------------------------------------------------------------------------
# clock_trim.tcl : clk1 and insertion trim on extracted parasitics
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
# clk1 of each SRAM
#===============================================================================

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
  lassign [trim_sizes $pads $clk1_masters [list head_lead_error $sram]] before after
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
set pad_masters {sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s50_2
                 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s25_2
                 sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__clkdlybuf4s18_2
                 sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s15_2
                 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4}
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

#===============================================================================
# clk_shift to both controllers
#===============================================================================

# The tree stage pads the shift input of the controller whose registers
# start earlier in shift, on placement estimates (run R22: registers 4.898
# to 5.411 ns at ss there, 4.877 to 6.220 ns on sign-off's parasitics). The
# pads, the cells between each controller's shift input and the first
# clkbuf_16 ahead of it, take the size that makes the shift skew of every
# second register of both domains least at ss.
proc shift_skew {registers} {
  set values [dict values [dict get [arrivals $registers clk_shift] slow]]
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}
set shift_registers {}
set count 0
foreach controller {u_occ_core u_occ_evt} {
  foreach register [register_sinks [driven_net [$block findInst $controller.u_mode_mux.u_cell]]] {
    if {[incr count] % 2 == 0} {
      lappend shift_registers $register
    }
  }
}
set shift_pads {}
foreach controller {u_occ_core u_occ_evt} {
  foreach cell [chain_to [[$block findInst $controller.u_shift_mux.u_cell] findITerm A1]] {
    if {[[$cell getMaster] getName] eq "sky130_fd_sc_hd__clkbuf_16"} {
      break
    }
    lappend shift_pads $cell
  }
}
if {[llength $shift_pads]} {
  lassign [trim_sizes $shift_pads $pad_masters [list shift_skew $shift_registers]] before after
} else {
  set before [shift_skew $shift_registers]
  set after  $before
}
trim_note [format "shift pads %d  skew ss %.3f -> %.3f ns" [llength $shift_pads] $before $after]
