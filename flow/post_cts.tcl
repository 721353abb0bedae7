#-------------------------------------------------------------------------------
# post_cts.tcl : tree balance, port budgets on the built tree, timing repair
#-------------------------------------------------------------------------------

source [file join [file dirname [info script]] clock_tree.tcl]

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set ::core_root [driven_net [$block findInst u_occ_core.u_mode_mux.u_cell]]
set ::evt_root  [driven_net [$block findInst u_occ_evt.u_mode_mux.u_cell]]

# The controller cells were held for the tree builder. Their larger sizes
# still overlap their neighbours, so legalization may move them again.
foreach controller {u_occ_core u_occ_evt} {
  foreach name {u_mode_mux u_shift_mux u_gate} {
    [$block findInst $controller.$name.u_cell] setPlacementStatus PLACED
  }
}

#===============================================================================
# Root drivers
#===============================================================================

# Each multiplexer stays by the clock pins, and the tree builder puts the
# root buffer at the middle of the domain, up to a millimetre away. A strong
# buffer beside the multiplexer takes that wire.
add_delay_cell sky130_fd_sc_hd__clkbuf_16 $::core_root
add_delay_cell sky130_fd_sc_hd__clkbuf_16 $::evt_root

#===============================================================================
# Skew within each domain
#===============================================================================

# Most registers sit behind clock gates, whose subtrees the tree builder
# leaves up to 3 ns later than the free branches at ss. Gates whose
# registers reach 0.2 ns past the median move up the tree by as many levels
# as that excess allows. Every group that then starts more than 0.5 ns
# before the latest sink gets delay cells, a 0.9 ns cell for each whole
# 0.9 ns and 0.22 ns cells for the rest.
proc balance_domain {root clock} {
  set sinks   [register_sinks $root]
  set times   [dict get [arrivals $sinks $clock] slow]
  set sorted  [lsort -real [dict values $times]]
  set ceiling [expr {[lindex $sorted [expr {[llength $sorted] / 2}]] + 0.2}]

  # The gain of each level is read from one timing update, since every
  # change to the tree invalidates all the arrivals below it. Lifting leaf
  # buffers as well was tried and made the latest sink later, through the
  # load that it adds to the upper nets.
  set pins {}
  foreach buffer [tree_buffers $root] {
    lappend pins [$buffer findITerm A] [$buffer findITerm X]
  }
  set pin_times [dict get [arrivals $pins $clock] slow]

  set lifted 0
  foreach gate [clock_gates $root] {
    lassign $gate entry members
    set values [lmap member $members {
      if {![dict exists $times $member]} continue
      dict get $times $member
    }]
    if {![llength $values]} {
      continue
    }
    set excess [expr {[tcl::mathfunc::max {*}$values] - $ceiling}]
    while {$excess > 0.1} {
      set driver [[$entry getNet] getFirstOutput]
      if {$driver eq "NULL" || ![is_buffer [$driver getInst]]
          || ![dict exists $pin_times [[$driver getInst] findITerm X]]} {
        break
      }
      set buffer [$driver getInst]
      set gain [expr {[dict get $pin_times [$buffer findITerm X]]
                      - [dict get $pin_times [$buffer findITerm A]]}]
      if {$gain > $excess + 0.15} {
        break
      }
      lift_pin $entry
      set excess [expr {$excess - $gain}]
      incr lifted
    }
  }

  set padded 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set times  [dict get [arrivals $sinks $clock] slow]
    set latest [tcl::mathfunc::max {*}[dict values $times]]
    set floor  [expr {$latest - 0.5}]
    set count  0
    foreach unit [clock_units $root] {
      lassign $unit entry members
      set values [lmap member $members {
        if {![dict exists $times $member]} continue
        dict get $times $member
      }]
      if {![llength $values]} {
        continue
      }
      set low  [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set need [expr {min($floor - $low, $latest - $high)}]
      while {$need > 0.9} {
        add_delay_cell sky130_fd_sc_hd__clkdlybuf4s50_1 "" [list $entry]
        set need [expr {$need - 0.9}]
        incr count
      }
      while {$need > 0.11} {
        add_delay_cell sky130_fd_sc_hd__clkbuf_2 "" [list $entry]
        set need [expr {$need - 0.22}]
        incr count
      }
    }
    incr padded $count
    if {!$count} {
      break
    }
  }
  utl::info FLW 942 "$clock: $lifted gate levels lifted, $padded delay cells on early groups"
}

balance_domain $::core_root clk_core
balance_domain $::evt_root clk_evt

#===============================================================================
# SRAM clock pins
#===============================================================================

# clk0 goes on the nearest leaf of the register tree. clk1 goes on the net
# that feeds the clock gates of its head registers, so that both follow the
# same branch.
set leaves [tree_leaves $::core_root]
foreach sram [sram_insts] {
  set clk0 [$sram findITerm clk0]
  $clk0 connect [nearest_net $leaves $clk0]
  estimate_net [$clk0 getNet]

  set gate_net [gate_input_net [lindex [head_clock_pins $sram] 0]]
  if {$gate_net eq ""} {
    utl::error FLW 941 "no clock gate above the head registers of [$sram getName]"
  }
  [$sram findITerm clk1] connect $gate_net
  estimate_net $gate_net
}

# The read data is valid only until shortly after the rising edge of clk1,
# so clk1 is delayed until the heads lead it by 0.1 to 0.6 ns at both
# corners. The cells aim at the middle of that window.
proc head_lead_error {sram} {
  set error 0.0
  dict for {scene lead} [head_lead $sram] {
    set middle [expr {([lindex $lead 0] + [lindex $lead 1]) / 2}]
    set error  [expr {max($error, abs($middle + 0.35))}]
  }
  return $error
}

foreach sram [sram_insts] {
  pad_clock "" [list [$sram findITerm clk1]] \
    {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1} [list head_lead_error $sram]
}

#===============================================================================
# Equal latency after both controllers
#===============================================================================

set ::core_registers [register_sinks $::core_root]
set ::evt_registers  [register_sinks $::evt_root]

# Mean latency from the controller output to the registers, {scene ns}
proc controller_latency {registers root clock} {
  set output [[[$root getFirstOutput] getInst] findITerm X]
  set starts [arrivals [list $output] $clock]
  set result {}
  dict for {scene values} [spread $registers $clock] {
    dict set result $scene [expr {[lindex $values 0] - [dict get $starts $scene $output]}]
  }
  return $result
}

proc controller_gap {} {
  set core [controller_latency $::core_registers $::core_root clk_core]
  set evt  [controller_latency $::evt_registers $::evt_root clk_evt]
  set gap  0.0
  dict for {scene latency} $core {
    set gap [expr {max($gap, abs($latency - [dict get $evt $scene]))}]
  }
  return $gap
}

set core_latency [dict get [controller_latency $::core_registers $::core_root clk_core] slow]
set evt_latency  [dict get [controller_latency $::evt_registers $::evt_root clk_evt] slow]
set shorter      [expr {$core_latency < $evt_latency ? $::core_root : $::evt_root}]
pad_clock $shorter {} {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_2} controller_gap

#===============================================================================
# clk_shift to both controllers
#===============================================================================

proc shift_gap {} {
  set core [spread $::core_registers clk_shift]
  set evt  [spread $::evt_registers clk_shift]
  set gap  0.0
  dict for {scene values} $core {
    set gap [expr {max($gap, abs([lindex $values 0] - [lindex [dict get $evt $scene] 0]))}]
  }
  return $gap
}

set core_shift [mean_arrival $::core_registers clk_shift slow]
set evt_shift  [mean_arrival $::evt_registers clk_shift slow]
set earlier    [expr {$core_shift < $evt_shift ? "u_occ_core" : "u_occ_evt"}]
pad_clock "" [list [[$block findInst $earlier.u_shift_mux.u_cell] findITerm A1]] \
  {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_1} shift_gap

#===============================================================================
# Insertion delay ahead of the controllers
#===============================================================================

proc insertion_error {registers clock target} {
  return [expr {abs([mean_arrival $registers $clock slow] - $target)}]
}

set delay_cells {sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkdlybuf4s25_2
                 sky130_fd_sc_hd__clkbuf_2}
pad_clock [[$block findBTerm clk_core] getNet] {} $delay_cells \
  [list insertion_error $::core_registers clk_core 3.5]
pad_clock [[$block findBTerm clk_evt] getNet] {} $delay_cells \
  [list insertion_error $::evt_registers clk_evt 4.0]

global_connect
detailed_placement
estimate_parasitics -placement
report_clock_tree $::env(REPORTS_DIR)/4_clock_tree.rpt

#===============================================================================
# Port budgets and repair
#===============================================================================

# The port delays count from the registers' mean clock arrival, which exists
# only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# Hold only. The setup misses at this point are on ports whose budgets count
# from the domain mean, 5 ns after the controllers' own flops, and on inputs
# bounded by set_max_delay -ignore_clock_latency, where OpenSTA still charges
# the reference register's latency. Sizing cannot recover either, and a setup
# pass spends hours on them.
set buffers_before [rsz::hold_buffer_count]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint -verbose

detailed_placement
check_placement -verbose
estimate_parasitics -placement

#===============================================================================
# Hold buffers between the domains
#===============================================================================

# In shift each path between the domains is a hold path on clk_shift. The
# hold buffers on them are counted by the domains of the registers at both
# ends of each buffer chain.
set domain_of {}
foreach iterm $::core_registers {
  dict set domain_of [[$iterm getInst] getName] core
}
foreach iterm $::evt_registers {
  dict set domain_of [[$iterm getInst] getName] evt
}

proc chain_driver {inst} {
  while {1} {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match hold* [$inst getName]]} {
      return [$inst getName]
    }
  }
}

set total   0
set between 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  incr total
  set source [chain_driver $inst]
  if {![dict exists $domain_of $source]} {
    continue
  }
  foreach load [data_registers [driven_net $inst]] {
    set name [$load getName]
    if {[dict exists $domain_of $name] && [dict get $domain_of $name] ne [dict get $domain_of $source]} {
      incr between
      break
    }
  }
}
set channel [open $::env(REPORTS_DIR)/4_hold_buffers.rpt w]
puts $channel "hold buffers            [expr {[rsz::hold_buffer_count] - $buffers_before}]"
puts $channel "named hold buffers      $total"
puts $channel "between clk_core and clk_evt registers  $between"
close $channel
