#-------------------------------------------------------------------------------
# post_cts.tcl : tree balance, port budgets on the built tree, timing repair
#-------------------------------------------------------------------------------

source [file join [file dirname [info script]] clock_tree.tcl]
source [file join [file dirname [info script]] clock_trunk.tcl]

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
# Port and root drivers
#===============================================================================

# The tree builder gives each port net, which carries only the controller
# and its sequencer, two buffer levels ahead of every register. One strong
# buffer by the pin drives the 0.3 to 0.6 mm to the controller instead.
# u_occ_evt stands beside its pin, where such a buffer only adds delay
# (clk_evt 0.15 ns over its insertion target on run R14): there the port
# drives the controller's multiplexer itself, and a small buffer drives the
# sequencer's registers, which sign-off wants behind a tree cell (run R19:
# "clk_evt drives 9 registers with no tree between").
foreach port {clk_core clk_evt clk_shift} {
  set net [[$block findBTerm $port] getNet]
  flatten_buffers $net
  if {$port eq "clk_evt"} {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set mux [$block findInst u_occ_evt.u_mode_mux.u_cell]
    lassign [$mux getLocation] x y
    if {abs($x - [$box xMin]) + abs($y - [$box yMin]) < 100 * [$block getDbUnitsPerMicron]} {
      set others [lmap load [input_loads $net] {
        if {[$load getInst] eq $mux} continue
        set load
      }]
      if {[llength $others]} {
        add_delay_cell sky130_fd_sc_hd__clkbuf_4 $net $others
      }
      continue
    }
  }
  set ::port_buffer($port) [add_delay_cell sky130_fd_sc_hd__clkbuf_16 $net]
}

# clk_shift runs from the south edge up the channel and along the row gap to
# u_occ_evt in the west column, about 1.8 mm. A line of clkbuf_16 repeaters
# at most 200 um apart drives it: a clkbuf_16 input holds about 210 um of
# met3 under the side-area ratio without a diode, and so short a span
# leaves the global router no room for a detour. With one repeater halfway
# (runs R22 and R24a) the router took the port buffer's net round the
# engine 0 wire SRAM along the south edge, over 1 mm of met1 guides, with
# 22 diodes, and its stage took 1.345 ns at ss.
set ::trunk_macros [macro_boxes]
set shift_far [[$block findInst u_occ_evt.u_shift_mux.u_cell] findITerm A1]
set shift_net [driven_net $::port_buffer(clk_shift)]
set start     [list [lindex [[$::port_buffer(clk_shift) getBBox] xMin]] [[$::port_buffer(clk_shift) getBBox] yMin]]
set end       [pin_center $shift_far]
set length    [expr {abs([lindex $end 0] - [lindex $start 0]) + abs([lindex $end 1] - [lindex $start 1])}]
set count     [expr {int(ceil(double($length) / (200 * $::trunk_micron))) - 1}]
set net       $shift_net
for {set index 1} {$index <= $count} {incr index} {
  set point [repeater_point $start $end [expr {$length * $index / ($count + 1)}]]
  set net   [driven_net [place_trunk_cell clk_shift_repeater_$index $net $point]]
}
if {$count > 0} {
  $shift_far disconnect
  $shift_far connect $net
  estimate_net $shift_net
  estimate_net $net
}
utl::info FLW 947 "clk_shift: $count repeaters over [expr {$length / $::trunk_micron}] um to u_occ_evt"

# Each controller's shift input gets a clkbuf_16 beside it when its wire is
# long. The multiplexer's input (mux2_4, 0.25 um2 of gate) holds the side
# area of about 80 um of met3 without a diode and 430 um with one, and the
# clkbuf_16 (0.85 um2) about 1,500 um with one (run R22: 22 diodes on the
# 870 um from the shift repeater to u_occ_evt's multiplexer).
foreach controller {u_occ_core u_occ_evt} {
  set input [[$block findInst $controller.u_shift_mux.u_cell] findITerm A1]
  lassign [pin_center [[$input getNet] getFirstOutput]] x0 y0
  lassign [pin_center $input] x y
  if {abs($x - $x0) + abs($y - $y0) > 100 * $::trunk_micron} {
    add_delay_cell sky130_fd_sc_hd__clkbuf_16 "" [list $input]
    utl::info FLW 955 "clk_shift: clkbuf_16 beside $controller's shift input, [expr {(abs($x - $x0) + abs($y - $y0)) / $::trunk_micron}] um from its driver"
  }
}

#===============================================================================
# Trunk lines
#===============================================================================

# Each line is delayed at its head until its latest register arrives with
# the latest of the domain, so that the balance below needs few cells.
proc balance_lines {heads clock} {
  set groups {}
  set sinks  {}
  foreach head $heads {
    set members [register_sinks [driven_net [$head getInst]]]
    lappend groups $head $members
    lappend sinks {*}$members
  }
  set times  [dict get [arrivals $sinks $clock] slow]
  set latest [tcl::mathfunc::max {*}[dict values $times]]
  set count  0
  foreach {head members} $groups {
    set high [tcl::mathfunc::max {*}[lmap member $members {dict get $times $member}]]
    set need [expr {$latest - $high}]
    if {$need > 0.13} {
      incr count [delay_unit [list $head] $need]
    }
  }
  utl::info FLW 943 "$clock: $count delay cells on early trunk lines"
}

# The tap tree of release 1.2 (variant taptree) takes the place of the trunk
# over the tree builder's tree, the gate lift and the buffers under gates.
set tree_style [expr {[info exists ::env(CLOCK_TREE_STYLE)] ? $::env(CLOCK_TREE_STYLE) : "trunk"}]
if {$tree_style eq "taps"} {
  source [file join [file dirname [info script]] taptree tap_tree.tcl]
  set trunk_heads {}
  foreach {root name} [list $::core_root clk_core $::evt_root clk_evt] {
    dict set trunk_heads $name [build_tap_tree $root $name]
  }
} else {
  set trunk_heads {}
  foreach {root name} [list $::core_root clk_core $::evt_root clk_evt] {
    set heads [build_trunk $root $name]
    if {[llength $heads]} {
      dict set trunk_heads $name $heads
    } else {
      add_delay_cell sky130_fd_sc_hd__clkbuf_16 $root
    }
  }

  #===============================================================================
  # Skew within each domain
  #===============================================================================

  # Gate levels
  # The tree builder treats each clock gate as a register, so its subtree of
  # two buffer levels comes on top of a leaf and its registers are the latest
  # of the domain by 0.9 ns at ss. Every gate moves one level up the tree, and
  # the gates of the head registers one more, since the heads must lead clk1,
  # which is itself a sink of the domain.
  set head_gates {}
  foreach sram [sram_insts] {
    foreach pin [head_clock_pins $sram] {
      set gate [clock_gate_of $pin]
      if {$gate ne "" && $gate ni $head_gates} {
        lappend head_gates $gate
      }
    }
  }
  set gates {}
  foreach root [list $::core_root $::evt_root] {
    foreach cell [tree_cells_below $root] {
      if {[string match *dlclkp_* [[$cell getMaster] getName]]} {
        lappend gates $cell
      }
    }
  }
  set lifted 0
  foreach gate $gates {
    incr lifted [lift_pin [$gate findITerm CLK]]
  }
  foreach gate $head_gates {
    lift_pin [$gate findITerm CLK]
  }
  utl::info FLW 944 "Clock gates lifted: $lifted, head register gates twice: [llength $head_gates]"

  # Below each gate the tree builder puts one buffer that feeds two to four
  # leaf buffers a few tens of microns away. The gate drives those leaves
  # itself, 0.1 ns sooner at ss.
  set flattened 0
  foreach gate $gates {
    set loads [input_loads [driven_net $gate]]
    if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
      continue
    }
    set below [input_loads [driven_net [[lindex $loads 0] getInst]]]
    if {[llength $below] > 4} {
      continue
    }
    foreach load $below {
      lift_pin $load
    }
    incr flattened
  }
  utl::info FLW 945 "Buffers under clock gates removed: $flattened"
}

# Far loads
# A gate lifted onto a higher net can stand far from that net's driver: on
# run R22 the leaf buffer clkbuf_5_3__f_clk_core_domain drove 25 gates and
# balance cells 0.6 to 1.35 mm away. The global router holds to the clock
# layers (met2 to met4) only the clock nets that reach no clock pin of a
# register or gate (R22: met1 made 17% of their guides and 54% of the other
# clock nets'), and the detailed router took that net over 1.0 mm of met2,
# whose resistance is about five times that of met3: 1.13 ns of transition
# at ss, over the 1 ns limit. Loads more than
# 300 um from their driver get a clkbuf_16 for each group within 200 um, at
# the group's centre, so that the long wire carries one buffer pin. Trunk
# lines, whose repeaters stand 1.5 mm apart by design, and groups that hold
# only buffers (the branch buffers that the trunk lines end on) are left as
# they are.
set far_buffers 0
set micron [$block getDbUnitsPerMicron]
foreach root [list $::core_root $::evt_root] {
  foreach cell [tree_cells_below $root] {
    if {[regexp {_trunk_\d+(_\d+)?$} [$cell getName]]} {
      continue
    }
    set net [driven_net $cell]
    if {$net eq ""} {
      continue
    }
    lassign [pin_center [$net getFirstOutput]] x0 y0
    set far {}
    foreach load [input_loads $net] {
      lassign [pin_center $load] x y
      if {abs($x - $x0) + abs($y - $y0) > 300 * $micron} {
        lappend far $load
      }
    }
    foreach group [near_groups $far [expr {200 * $micron}]] {
      set others 0
      foreach load $group {
        if {![is_buffer [$load getInst]]} {
          incr others
        }
      }
      if {$others} {
        add_delay_cell sky130_fd_sc_hd__clkbuf_16 "" $group
        incr far_buffers
      }
    }
  }
}
utl::info FLW 954 "Buffers for far clock loads: $far_buffers"

# The trunk cells stand where they were put, several on one site. They are
# legalized first, so that the balance below sees their final wires.
global_connect
detailed_placement
estimate_parasitics -placement

# Line balance
# The lines are balanced only now, on the lifted gates. Balanced ahead of
# the lift, they were padded against gated registers that the lift then
# moved 0.9 ns earlier, and every other unit was padded up to those lines:
# balance cells made 1.09 ns of the mean clk_core latency of 4.50 ns at ss
# on the tree of run R14.
dict for {name heads} $trunk_heads {
  balance_lines $heads $name
}

# Every unit (a clock gate with its subtree, or the registers of one leaf)
# that starts more than the window before the latest sink of its domain is
# delayed, as close to its sinks as the unit allows. The steps of the delay
# cells leave up to 0.1 ns more, and legalization some more again. The head
# registers are aimed 0.2 ns lower, so that clk1, 0.3 to 0.45 ns after them,
# still lands in the window.
set ::balance_window 0.2
set ::head_pins      {}
foreach sram [sram_insts] {
  foreach pin [head_clock_pins $sram] {
    dict set ::head_pins $pin 1
  }
}

proc balance_domain {root clock} {
  set sinks  [register_sinks $root]
  set padded 0
  for {set pass 0} {$pass < 4} {incr pass} {
    set times  [dict get [arrivals $sinks $clock] slow]
    set latest [tcl::mathfunc::max {*}[dict values $times]]
    set floor  [expr {$latest - $::balance_window}]
    set count  0
    set units [clock_units $root]
    while {[llength $units]} {
      set units [lassign $units unit]
      lassign $unit loads members
      set values [lmap member $members {
        if {![dict exists $times $member]} continue
        dict get $times $member
      }]
      if {![llength $values]} {
        continue
      }
      set low  [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]

      # A gate whose own subtree spreads over half the window is balanced
      # leaf by leaf below it.
      set gate [[lindex $loads 0] getInst]
      if {[llength $loads] == 1 && [string match *dlclkp_* [[$gate getMaster] getName]]
          && $high - $low > $::balance_window / 2} {
        lappend units {*}[clock_units [driven_net $gate]]
        continue
      }
      set bottom $floor
      foreach member $members {
        if {[dict exists $::head_pins $member]} {
          set bottom [expr {$floor - 0.2}]
          break
        }
      }
      set need [expr {min($bottom - $low, $latest - $high)}]
      if {$need > 0.1} {
        incr count [delay_unit $loads $need]
      }
    }
    incr padded $count
    if {!$count} {
      break
    }
  }
  utl::info FLW 942 "$clock: $padded delay cells on early units"
}

balance_domain $::core_root clk_core
balance_domain $::evt_root clk_evt

#===============================================================================
# SRAM clock pins
#===============================================================================

# clk0 goes on the nearest leaf of the register tree. clk1 is taken from the
# clock input of the gate above a head register, since the head registers'
# own net stops between reads: on that gated net the read port missed its
# reads, and the bench failed on the final netlist of run R13. A clkbuf_16
# tap beside the gate nearest the macro's clk1 drives the wire to the macro
# (a clkbuf_8 left clk1 up to 0.6 ns after the heads at ss in tree run
# R14a, and 0.18 ns after the latest register of the domain), so
# that the gates on that net keep their arrivals. Connected straight to the
# gates' net, the macro's pin and wire moved the head registers of one SRAM
# up to 1.15 ns behind clk1 at ss (tree run after R13).
#
# A leaf whose buffer stands more than 200 um from clk0 drives the pin
# through a clkbuf_16 beside that buffer, so that the long wire is not on
# the leaf (run R22: two registers at 170 ps of clock transition at tt on
# the leaf that carried u_engine_0/u_grid_sram's clk0; trial R23a: two clk0
# pins 531 um from their leaf buffer). Fed from the leaf buffer's input net
# instead (trial R24a), the buffer and its wire loaded the balance cell
# that drives that net, and clk0 with the leaf's registers came 0.8 ns
# after the rest of the domain at ss.
set leaves [tree_leaves $::core_root]
set clk0_buffers 0
foreach sram [sram_insts] {
  set clk0 [$sram findITerm clk0]
  set leaf [nearest_net $leaves $clk0]
  set leaf_driver [[$leaf getFirstOutput] getInst]
  lassign [$leaf_driver getLocation] driver_x driver_y
  lassign [pin_center $clk0] pin_x pin_y
  if {abs($pin_x - $driver_x) + abs($pin_y - $driver_y) > 200 * [$block getDbUnitsPerMicron]
      && [is_buffer $leaf_driver]} {
    $clk0 connect $leaf
    set buffer [add_delay_cell sky130_fd_sc_hd__clkbuf_16 "" [list $clk0]]
    $buffer setLocation $driver_x $driver_y
    estimate_net $leaf
    estimate_net [driven_net $buffer]
    incr clk0_buffers
  } else {
    $clk0 connect $leaf
  }
  estimate_net [$clk0 getNet]

  set heads [head_clock_pins $sram]
  if {![llength $heads]} {
    utl::error FLW 941 "no head register on the read port of [$sram getName]"
  }
  set clk1  [$sram findITerm clk1]
  set gates {}
  foreach head $heads {
    set gate [clock_gate_of $head]
    if {$gate eq ""} {
      utl::error FLW 946 "no clock gate above the head register [[$head getInst] getName]"
    }
    if {$gate ni $gates} {
      lappend gates $gate
    }
  }
  set nearest [lindex $gates 0]
  set best    inf
  lassign [pin_center $clk1] pin_x pin_y
  foreach gate $gates {
    lassign [$gate getLocation] gate_x gate_y
    set distance [expr {abs($gate_x - $pin_x) + abs($gate_y - $pin_y)}]
    if {$distance < $best} {
      set best    $distance
      set nearest $gate
    }
  }
  set free_net [[$nearest findITerm CLK] getNet]
  set tap [add_delay_cell sky130_fd_sc_hd__clkbuf_16 $free_net [list [$nearest findITerm CLK]]]
  # The tap drives only the macro: the gate goes back on the free net.
  set gate_clock [$nearest findITerm CLK]
  $gate_clock disconnect
  $gate_clock connect $free_net
  $clk1 connect [driven_net $tap]
  estimate_net $free_net
  estimate_net [driven_net $tap]
}

utl::info FLW 956 "SRAM clk0 pins on a buffer of their own: $clk0_buffers"

# The cells go in front of clk1 in the order clkbuf_16, clkbuf_8, clkbuf_2,
# so the last of them drives the macro's pin. A clkbuf_2 there takes about
# 0.45 ns at ss and a clkbuf_16 about 0.2 ns. Every count up to 5, 2 and 1
# is tried, since adding cells one size at a time while the cost fell left
# clk1 up to 0.57 ns after the heads on the first tree of run R14.
proc fit_clk1 {} {
  set masters {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_2}
  foreach sram [sram_insts] {
    set clk1 [$sram findITerm clk1]
    set best      [head_lead_error $sram]
    set best_mix  {0 0 0}
    for {set n16 0} {$n16 <= 5} {incr n16} {
      for {set n8 0} {$n8 <= 2} {incr n8} {
        for {set n2 0} {$n2 <= 1} {incr n2} {
          if {$n16 + $n8 + $n2 == 0} {
            continue
          }
          set cells {}
          foreach master_name $masters count [list $n16 $n8 $n2] {
            for {set index 0} {$index < $count} {incr index} {
              lappend cells [add_delay_cell $master_name "" [list $clk1]]
            }
          }
          set value [head_lead_error $sram]
          if {$value < $best - 0.005} {
            set best     $value
            set best_mix [list $n16 $n8 $n2]
          }
          foreach cell [lreverse $cells] {
            remove_delay_cell $cell
          }
        }
      }
    }
    set cells {}
    foreach master_name $masters count $best_mix {
      for {set index 0} {$index < $count} {incr index} {
        lappend cells [add_delay_cell $master_name "" [list $clk1]]
      }
    }
    dict set ::clk1_pads [$sram getName] $cells
  }
}
fit_clk1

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

# The legalization above moves the balance cells, which were placed on top
# of their loads, and the head registers' arrivals move with them. On the
# first tree of run R14 clk1 then lagged the heads by up to 0.57 ns at ss
# and stood 0.2 ns after the latest register, which set the domain's skew
# (0.648 ns).
# The clk1 cells are fitted again on the legal placement, and the
# legalization after moves little else.
dict for {name pads} $::clk1_pads {
  foreach pad $pads {
    remove_delay_cell $pad
  }
}
fit_clk1

# Antenna diodes on long clock inputs
# Global routing's antenna repair adds a diode beside a gate whose wire
# breaks the side-area ratio, routes that net again, and may lower it to
# met1 to do so (run R22: clk_shift's port buffer net, 995 um of met1 after
# 12 diodes, 1.345 ns at ss). One diode_2 beside a clkbuf_16 input raises
# the met3 length that the input holds from about 210 to about 1,500 um, so
# every clock input more than 250 um from its net's driver gets one here,
# where the tree is final, and the repair finds nothing on these nets.
set diodes 0
set micron [$block getDbUnitsPerMicron]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [pin_center $driver] x0 y0
  foreach load [input_loads $net] {
    lassign [pin_center $load] x y
    if {abs($x - $x0) + abs($y - $y0) > 250 * $micron && ![[[$load getInst] getMaster] isBlock]} {
      add_input_diode $load
      incr diodes
    }
  }
}
utl::info FLW 957 "Antenna diodes on clock inputs over 250 um from their driver: $diodes"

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
