#-------------------------------------------------------------------------------
# post_cts.tcl : tree balance, port budgets on the built tree, timing repair
#-------------------------------------------------------------------------------

source [file join [file dirname [info script]] clock_tree.tcl]

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set ::core_root [driven_net [$block findInst u_occ_core.u_mode_mux]]
set ::evt_root  [driven_net [$block findInst u_occ_evt.u_mode_mux]]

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

  set gate_net [gate_input_net [lindex [head_clock_pins $sram] 0]]
  if {$gate_net eq ""} {
    utl::error FLW 941 "no clock gate above the head registers of [$sram getName]"
  }
  [$sram findITerm clk1] connect $gate_net
}
estimate_parasitics -placement

#===============================================================================
# Skew within each domain
#===============================================================================

# The tree builder balances the gated branches coarsely against the free
# ones, and its detours around the SRAMs leave about 1 ns of skew at ss.
# Gates whose registers come late are moved one level up the tree, then
# every early group gets delay cells until it lies within 0.45 ns of the
# latest sink.
proc balance_domain {root clock} {
  set sinks [register_sinks $root]
  set times [dict get [arrivals $sinks $clock] slow]
  set mean  [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
  set lifted 0
  foreach unit [clock_units $root] {
    lassign $unit entry members
    if {![string match *dlclkp* [[[$entry getInst] getMaster] getName]] || ![llength $members]} {
      continue
    }
    set values [lmap member $members {dict get $times $member}]
    if {[tcl::mathop::+ {*}$values] / [llength $values] > $mean + 0.2} {
      incr lifted [lift_pin $entry]
    }
  }

  set step   0.2
  set padded 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set times  [dict get [arrivals $sinks $clock] slow]
    set latest [tcl::mathfunc::max {*}[dict values $times]]
    set floor  [expr {$latest - 0.45}]
    set before [tcl::mathfunc::min {*}[dict values $times]]
    set count  0
    foreach unit [clock_units $root] {
      lassign $unit entry members
      set values [lmap member $members {dict get $times $member}]
      if {![llength $values]} {
        continue
      }
      set low  [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set cells [expr {min(int(ceil(($floor - $low) / $step)), int(($latest - $high) / $step))}]
      for {set index 0} {$index < $cells} {incr index} {
        add_delay_cell sky130_fd_sc_hd__clkbuf_2 "" [list $entry]
        incr count
      }
    }
    incr padded $count
    if {!$count} {
      break
    }
  }
  utl::info FLW 942 "$clock: $lifted clock gates lifted, $padded delay cells on early groups"
}

balance_domain $::core_root clk_core
balance_domain $::evt_root clk_evt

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
pad_clock "" [list [[$block findInst $earlier.u_shift_mux] findITerm A1]] \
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

repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
