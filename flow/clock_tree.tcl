#-------------------------------------------------------------------------------
# clock_tree.tcl : clock tree queries, arrivals and delay cells
#-------------------------------------------------------------------------------

# Cells that pass a clock on to the tree below them: buffers, inverters and
# delay cells of any name, clock gates and the controllers' multiplexers
set ::tree_cells {*__dlclkp_* *__sdlclkp_* *__mux2_*}

set ::delay_count 0
set ::diode_count 0

#-------------------------------------------------------------------------------
# Tree queries
#-------------------------------------------------------------------------------

proc is_tree_cell {inst} {
  set master [$inst getMaster]
  foreach pattern $::tree_cells {
    if {[string match $pattern [$master getName]]} {
      return 1
    }
  }
  set inputs  0
  set outputs 0
  foreach mterm [$master getMTerms] {
    switch [$mterm getSigType] {
      POWER - GROUND {}
      default {
        switch [$mterm getIoType] {
          INPUT  { incr inputs }
          OUTPUT { incr outputs }
        }
      }
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc is_buffer {inst} {
  return [expr {[is_tree_cell $inst] && [$inst findITerm A] ne "NULL" && [$inst findITerm X] ne "NULL"}]
}

proc driven_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# Antenna diodes, whether the tree stage or the router put them there, are
# no loads: they pass no clock on, and a walk along a line of buffers that
# counted them would stop at the first net that carries one.
proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match *ANTENNA* [[[$iterm getInst] getMaster] getType]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Register, latch and SRAM clock pins below a net. The tree builder's dummy
# loads are neither.
proc tree_sinks {net} {
  set sinks {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [input_loads $net] {
      set inst [$iterm getInst]
      if {[is_tree_cell $inst]} {
        lappend queue {*}[driven_net $inst]
      } elseif {[[$inst getMaster] isBlock]
                || [[$iterm getMTerm] getName] in {CLK CLK_N GATE GATE_N}} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# Nets of a tree that feed registers directly, above every clock gate
proc tree_leaves {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set feeds_sink 0
    foreach iterm [input_loads $net] {
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        lappend queue {*}[driven_net $inst]
      } elseif {![is_tree_cell $inst] && [[$iterm getMTerm] getName] in {CLK CLK_N GATE GATE_N}} {
        set feeds_sink 1
      }
    }
    if {$feeds_sink} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Groups of sinks that are delayed as one, each as {loads sinks}. A clock
# gate takes its whole subtree, entered at its clock pin. Registers alone on
# a leaf net are entered at the leaf buffer's input. Registers that share a
# net with gates or buffers get a delay cell in front of them alone.
proc clock_units {net} {
  set units {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set sinks   {}
    set buffers 0
    foreach iterm [input_loads $net] {
      set inst [$iterm getInst]
      if {[string match *dlclkp_* [[$inst getMaster] getName]]} {
        set below [driven_net $inst]
        if {$below ne ""} {
          lappend units [list [list $iterm] [tree_sinks $below]]
        }
        incr buffers
      } elseif {[is_tree_cell $inst]} {
        set below [driven_net $inst]
        if {$below ne ""} {
          lappend queue $below
          incr buffers
        }
      } elseif {[[$inst getMaster] isBlock]
                || [[$iterm getMTerm] getName] in {CLK CLK_N GATE GATE_N}} {
        lappend sinks $iterm
      }
    }
    if {![llength $sinks]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {!$buffers && $driver ne "NULL" && [is_buffer [$driver getInst]]} {
      lappend units [list [list [[$driver getInst] findITerm A]] $sinks]
    } else {
      lappend units [list $sinks $sinks]
    }
  }
  return $units
}

# Buffers, delay cells and clock gates of a tree
proc tree_cells_below {net} {
  set cells {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [input_loads $net] {
      set inst [$iterm getInst]
      if {[is_tree_cell $inst]} {
        set below [driven_net $inst]
        if {$below ne ""} {
          lappend queue $below
          lappend cells $inst
        }
      }
    }
  }
  return $cells
}

# Clock gate above a register's clock pin, through buffers
proc clock_gate_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match *dlclkp_* [[$inst getMaster] getName]]} {
      return $inst
    }
    if {![is_buffer $inst]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Moves a clock pin one level up the tree, onto the input net of the buffer
# that drives it now. A buffer left without loads goes.
proc lift_pin {iterm} {
  set lower  [$iterm getNet]
  set driver [$lower getFirstOutput]
  if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
    return 0
  }
  set upper [[[$driver getInst] findITerm A] getNet]
  $iterm disconnect
  $iterm connect $upper
  if {![llength [input_loads $lower]]} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $lower
  } else {
    estimate_net $lower
  }
  estimate_net $upper
  return 1
}

# Registers whose data pins a net reaches through buffers and delay cells
proc data_registers {net} {
  set registers {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [input_loads $net] {
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match *__buf_* $master_name] || [string match *__dly* $master_name]
          || [string match *__clkdlybuf* $master_name]} {
        lappend queue {*}[driven_net $inst]
      } elseif {[$inst findITerm CLK] ne "NULL"} {
        lappend registers $inst
      }
    }
  }
  return $registers
}

# Location of a net's driver, for a port the nearest point of the core
proc driver_location {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    return [[$driver getInst] getLocation]
  }
  set core [[ord::get_db_block] getCoreArea]
  set box  [[lindex [$net getBTerms] 0] getBBox]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 10000)}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 10000)}]
  return [list $x $y]
}

# Clock pins of the head registers, loaded from an SRAM's read port, in the
# order of their names. An object's handle is its address, byte-reversed, so
# handles sorted as text came in another order at each run: the gate lift
# of the tree stage followed that order, and one run in several built
# another tree from the same placed layout (trial R31a reproduced run R31's
# tree, 2,130 cells added below u_occ_core against R30's 2,139).
proc head_clock_pins {sram} {
  set names {}
  for {set bit 0} {$bit < 32} {incr bit} {
    set net [[$sram findITerm "dout1\[$bit\]"] getNet]
    foreach register [data_registers $net] {
      lappend names [$register getName]
    }
  }
  set block [ord::get_db_block]
  return [lmap name [lsort -unique $names] {[$block findInst $name] findITerm CLK}]
}

proc sram_insts {} {
  set srams {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend srams $inst
    }
  }
  return $srams
}

proc register_sinks {net} {
  set registers {}
  foreach iterm [tree_sinks $net] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      lappend registers $iterm
    }
  }
  return $registers
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest_net {nets iterm} {
  lassign [pin_center $iterm] x y
  set best ""
  set best_distance inf
  foreach net $nets {
    lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

#-------------------------------------------------------------------------------
# Arrivals
#-------------------------------------------------------------------------------

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Rising arrival of a clock at each pin, midway between early and late, in ns
# and per scene: {scene {iterm arrival ...}}
proc arrivals {iterms clock} {
  sta::worst_slack_cmd max
  set vertices [lmap iterm $iterms {lindex [[sta_pin $iterm] vertices] 0}]
  set result {}
  foreach iterm $iterms vertex $vertices {
    set found {}
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> scene name]
            && $name eq $clock} {
          dict lappend found $scene [$path arrival]
        }
      }
      $paths finish
    }
    dict for {scene times} $found {
      dict set result $scene $iterm \
        [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2e-9}]
    }
  }
  return $result
}

# {scene {mean min max}}
proc spread {iterms clock} {
  set result {}
  dict for {scene pins} [arrivals $iterms $clock] {
    set values [dict values $pins]
    dict set result $scene [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  return $result
}

proc mean_arrival {iterms clock scene} {
  return [lindex [dict get [spread $iterms $clock] $scene] 0]
}

proc arrival_at {iterm clock scene} {
  return [dict get [arrivals [list $iterm] $clock] $scene $iterm]
}

# Lead of the head registers on clk1 of their SRAM, {scene {earliest latest}}
proc head_lead {sram} {
  set clk1  [$sram findITerm clk1]
  set heads [head_clock_pins $sram]
  set lead  {}
  dict for {scene pins} [arrivals [concat $heads [list $clk1]] clk_core] {
    set edge   [dict get $pins $clk1]
    set values [lmap head $heads {dict get $pins $head}]
    dict set lead $scene [list [expr {[tcl::mathfunc::min {*}$values] - $edge}] \
      [expr {[tcl::mathfunc::max {*}$values] - $edge}]]
  }
  return $lead
}

# The read data is valid only until shortly after the rising edge of clk1,
# so clk1 is delayed until the heads lead it by 0.1 to 0.6 ns at both
# corners. The cells aim at a lead of 0.3 ns at ss, which leaves clk1 near
# the latest register. A lead under the floor at ff (0.13 ns unless given)
# or over 0.55 ns at ss counts heavily, since the sign-off session, one
# corner without derates, reads it apart from the flow's figure.
proc head_lead_error {sram {ff_floor 0.13}} {
  set lead   [head_lead $sram]
  lassign [dict get $lead slow] earliest latest
  set error  [expr {abs(($earliest + $latest) / 2 + 0.3) + 10 * max(0.0, -0.55 - $earliest)}]
  set latest [lindex [dict get $lead fast] 1]
  return [expr {$error + 10 * max(0.0, $latest + $ff_floor)}]
}

#-------------------------------------------------------------------------------
# Report
#-------------------------------------------------------------------------------

# Latency and skew of each domain, the controller outputs, shift across both
# domains and the head registers against clk1
proc report_clock_tree {file_name} {
  set block [ord::get_db_block]
  set core_root [driven_net [$block findInst u_occ_core.u_mode_mux.u_cell]]
  set evt_root  [driven_net [$block findInst u_occ_evt.u_mode_mux.u_cell]]
  set core_registers [register_sinks $core_root]
  set evt_registers  [register_sinks $evt_root]

  set lines {}
  lappend lines [format "%-34s %-6s %8s %8s %8s %8s" Group Scene Mean Min Max Skew]
  foreach {label pins clock} [list \
      "clk_core registers and SRAMs" [tree_sinks $core_root] clk_core \
      "clk_evt registers"            $evt_registers          clk_evt \
      "clk_shift registers"          [concat $core_registers $evt_registers] clk_shift] {
    dict for {scene values} [spread $pins $clock] {
      lassign $values mean low high
      lappend lines [format "%-34s %-6s %8.3f %8.3f %8.3f %8.3f" $label $scene $mean $low $high \
        [expr {$high - $low}]]
    }
  }

  foreach {label registers root clock} [list \
      "u_occ_core output to registers" $core_registers $core_root clk_core \
      "u_occ_evt output to registers"  $evt_registers  $evt_root  clk_evt] {
    set output [[[$root getFirstOutput] getInst] findITerm X]
    dict for {scene values} [spread $registers $clock] {
      set start [arrival_at $output $clock $scene]
      lappend lines [format "%-34s %-6s %8.3f" $label $scene [expr {[lindex $values 0] - $start}]]
    }
  }

  lappend lines [format "%-34s %8s %8s %8s" "Cells below the controller" Tree Added Gates]
  foreach {label root} [list u_occ_core $core_root u_occ_evt $evt_root] {
    set counts {tree 0 added 0 gates 0}
    foreach cell [tree_cells_below $root] {
      if {[string match *dlclkp_* [[$cell getMaster] getName]]} {
        dict incr counts gates
      } elseif {[string match clock_delay_* [$cell getName]]} {
        dict incr counts added
      } else {
        dict incr counts tree
      }
    }
    lappend lines [format "%-34s %8d %8d %8d" $label {*}[dict values $counts]]
  }

  lappend lines [format "%-50s %-6s %8s %8s" "Head registers less clk1" Scene Earliest Latest]
  foreach sram [sram_insts] {
    dict for {scene lead} [head_lead $sram] {
      lappend lines [format "%-50s %-6s %8.3f %8.3f" [$sram getName] $scene {*}$lead]
    }
  }

  set channel [open $file_name w]
  foreach line $lines {
    puts $line
    puts $channel $line
  }
  close $channel
}

#-------------------------------------------------------------------------------
# Delay cells
#-------------------------------------------------------------------------------

# Only the nets that an edit touches get new estimates, so that the timer
# updates incrementally. A full estimate costs ten times as much.
proc estimate_net {net} {
  est::estimate_parasitic_net [get_nets [$net getName]]
}

proc load_center {loads} {
  set x 0
  set y 0
  foreach load $loads {
    lassign [pin_center $load] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  return [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
}

# Replaces the buffers below a net by the net itself
proc flatten_buffers {net} {
  set loads   {}
  set buffers {}
  set queue   [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue upper]
    foreach iterm [input_loads $upper] {
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        lappend buffers $inst
        lappend queue {*}[driven_net $inst]
      } else {
        lappend loads $iterm
      }
    }
  }
  foreach load $loads {
    $load disconnect
  }
  foreach inst $buffers {
    set output [driven_net $inst]
    odb::dbInst_destroy $inst
    if {$output ne ""} {
      odb::dbNet_destroy $output
    }
  }
  foreach load $loads {
    $load connect $net
  }
  estimate_net $net
  return [llength $buffers]
}

# Without loads the cell goes between the driver and every load of the net,
# beside the driver. With loads it goes in front of them, on the net that
# they are on, at their centre.
proc add_delay_cell {master_name net {loads {}}} {
  if {[llength $loads]} {
    set net      [[lindex $loads 0] getNet]
    set location [load_center $loads]
  } else {
    set loads    [input_loads $net]
    set location [driver_location $net]
  }
  set block [ord::get_db_block]
  set name  clock_delay_$::delay_count
  incr ::delay_count

  set inst   [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $output
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  estimate_net $net
  estimate_net $output
  return $inst
}

# Pins in groups, each within the distance of its first pin
proc near_groups {loads distance} {
  set groups {}
  foreach load $loads {
    lassign [pin_center $load] x y
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [pin_center [lindex $groups $index 0]] first_x first_y
      if {abs($x - $first_x) + abs($y - $first_y) <= $distance} {
        lset groups $index [concat [lindex $groups $index] [list $load]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $load]
    }
  }
  return $groups
}

# Cells that delay a group of sinks. Registers that share a net first get a
# buffer of their own, so that the delay cells ahead of it drive one pin and
# keep their nominal delays (about 0.9, 0.55 and 0.22 ns at ss).
#
# Registers of one unit that lie apart are delayed in groups within 100 um
# of each other: one buffer at the centre of registers 450 um apart left
# the far one at 367 ps of clock slew at tt (run R19).
proc delay_unit {loads need} {
  set groups [near_groups $loads [expr {100 * [[ord::get_db_block] getDbUnitsPerMicron]}]]
  if {[llength $groups] > 1} {
    set count 0
    foreach group $groups {
      incr count [delay_unit $group $need]
    }
    return $count
  }
  set count 0
  if {[llength $loads] > 1} {
    set buffer [add_delay_cell sky130_fd_sc_hd__clkbuf_8 "" $loads]
    set loads  [list [$buffer findITerm A]]
    set need   [expr {$need - 0.3}]
    incr count
  }
  foreach {master_name step least} {sky130_fd_sc_hd__clkdlybuf4s50_1 0.9  0.85
                                    sky130_fd_sc_hd__clkdlybuf4s25_1 0.55 0.5
                                    sky130_fd_sc_hd__clkbuf_2        0.22 0.1} {
    while {$need >= $least} {
      add_delay_cell $master_name "" $loads
      set need [expr {$need - $step}]
      incr count
    }
  }
  return $count
}

# An antenna diode beside a pin, on the pin's net. Placed, not legal: the
# next legalization moves it to a free site.
proc add_input_diode {iterm} {
  set block  [ord::get_db_block]
  set inst   [$iterm getInst]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
  set diode  [odb::dbInst_create $block $master clock_diode_$::diode_count]
  incr ::diode_count
  [$diode findITerm DIODE] connect [$iterm getNet]
  lassign [$inst getLocation] x y
  $diode setLocation [expr {max(0, $x - [$master getWidth])}] $y
  $diode setPlacementStatus PLACED
  return $diode
}

proc remove_delay_cell {inst} {
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  set loads  [input_loads $output]
  odb::dbInst_destroy $inst
  foreach load $loads {
    $load disconnect
    $load connect $input
  }
  odb::dbNet_destroy $output
  estimate_net $input
}

# Adds cells of each master in turn while the cost falls, and returns the
# cells kept. The cost is a command that returns a number in ns, and is
# taken to fall by the same step for each cell of one master, so the first
# cell sets the size of the batch that follows.
proc pad_clock {net loads masters cost} {
  set kept {}
  set best [{*}$cost]
  foreach master_name $masters {
    set inst  [add_delay_cell $master_name $net $loads]
    set value [{*}$cost]
    if {$value >= $best - 0.005} {
      remove_delay_cell $inst
      continue
    }
    set step [expr {$best - $value}]
    set best $value
    set run  [list $inst]

    set batch [expr {min(20, int($best / $step))}]
    if {$batch > 0} {
      for {set index 0} {$index < $batch} {incr index} {
        lappend run [add_delay_cell $master_name $net $loads]
      }
      set best [{*}$cost]
    }

    # Back off an overshoot, or else take single cells while they help
    set backed 0
    while {[llength $run] > 1} {
      remove_delay_cell [lindex $run end]
      set value [{*}$cost]
      if {$value >= $best - 0.005} {
        lset run end [add_delay_cell $master_name $net $loads]
        break
      }
      set run    [lrange $run 0 end-1]
      set best   $value
      set backed 1
    }
    while {!$backed} {
      set inst  [add_delay_cell $master_name $net $loads]
      set value [{*}$cost]
      if {$value >= $best - 0.005} {
        remove_delay_cell $inst
        break
      }
      set best $value
      lappend run $inst
    }
    lappend kept {*}$run
  }
  return $kept
}
