#-------------------------------------------------------------------------------
# route_eco.tcl : clock balance and repair on the routed layout
#-------------------------------------------------------------------------------

# A stage on the routed layout, between detailed routing and fill: it keeps
# 5_2_route.odb as 5_2_route_pre_eco.odb and, when every step has passed,
# writes the repaired layout back as 5_2_route.odb. Where a step stops, the
# make recipe notes it in 5_2_route_eco.rpt and the flow goes on with the
# layout as detailed routing left it.
#
# On the layout of run R13 (trial run R14b, 4 threads, 47 minutes) it took
# hold on the flow constraints from -0.601 to -0.028 ns at ss and from
# -0.262 to -0.045 ns at ff, and the slew misses from 1,425 to 136 pins,
# with 195 new cells, 893 nets rerouted and no router violation left.
#
# The antenna diodes load long nets after the repairs of global routing, so
# pins broke the 1 ns transition limit at ss (1,636 on the layout of run
# R13), and hold at ff moved with them. This stage times the routed layout
# on extracted parasitics (route_extract.tcl, in a session of its own),
# repairs slew, capacitance and hold with the flow's resizer, legalizes only
# the new and resized cells, removes the wires of the nets whose pins
# changed, routes them globally and then in detail (route_eco_drt.tcl, one
# attempt a session), and extracts the result. Each extraction appends a
# summary line to 5_2_route_eco.rpt.
#
# The clock trees are balanced here as well, on the extracted wires
# (clock_trim.tcl). Cells that an edit adds have no extracted wire in the
# session, so the stage runs in three rounds, each routed and extracted
# before the next. The first lowers late sinks by sizes, pads early units
# with delay cells chosen in one pass, puts a repeater on each clock wire
# whose far loads exceed 0.8 ns of slew, and removes clk_evt insertion cells
# for the padding. The second (refit) does the same again on the routed
# pads of the first. The last balances again by sizes alone, fits clk1,
# the insertion and the shift pads, and repairs. On R26's layout (trial
# R26e) the first and the last took clk_evt skew from 1.055 to 0.267 ns
# and clk_core skew from 0.977 to 0.740 ns at ss on sign-off's parasitics.

set here [file dirname [info script]]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# A session of its own for a script of this folder, with its settings
proc session {script args} {
  foreach {name value} $args {
    set ::env($name) $value
  }
  set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
  return [catch {exec [info nameofexecutable] -no_init -exit -threads $threads \
                   [file join $::here $script] >@ stdout 2>@ stderr}]
}

# The first two rounds run in sessions of their own (ECO_ROUND units, then
# refit), each on the routed and extracted layout of the one before, and
# leave 5_2_route_units.odb and 5_2_route_refit.odb with their extraction.
# The refit round pads again every unit that the first round's pads, once
# routed, left more than 0.1 ns under its aim: cells that a round adds are
# placed on estimates, and the last round can only resize. On the layout of
# run R31 (a clean rebuild of 35dc1a2 on another machine), ten clk_core
# units were still early after the first round and four of them could not
# be brought in by sizes (0.697 ns of skew on the flow's extraction,
# 0.705 ns at sign-off, against 0.6 ns).
if {![info exists ::env(ECO_ROUND)]} {
  file delete -force $reports/5_2_route_eco.rpt $results/5_2_route_eco.odb
  file copy -force $results/5_2_route.odb $results/5_2_route_pre_eco.odb
  if {[session route_extract.tcl ECO_ODB 5_2_route_pre_eco.odb ECO_SPEF 5_2_route_pre_eco \
         ECO_LABEL before]} {
    error "extraction of the routed layout failed"
  }
  set input 5_2_route_pre_eco
  foreach round {units refit} {
    if {[session route_eco.tcl ECO_ROUND $round ECO_INPUT $input]
        || ![file exists $results/5_2_route_eco.odb]} {
      error "ECO round $round failed"
    }
    unset ::env(ECO_ROUND) ::env(ECO_INPUT)
    file rename -force $results/5_2_route_eco.odb $results/5_2_route_$round.odb
    if {[session route_extract.tcl ECO_ODB 5_2_route_$round.odb ECO_SPEF 5_2_route_$round \
           ECO_LABEL $round]} {
      error "extraction of the ECO round $round failed"
    }
    set input 5_2_route_$round
  }
  set ::eco_round repair
} else {
  set ::eco_round $::env(ECO_ROUND)
  set input       $::env(ECO_INPUT)
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design $input.odb 5_1_grt.sdc
source [file join $here global_route.tcl]
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
foreach scene {slow fast} {
  read_spef -corner $scene $results/${input}_$scene.spef
}
set block [ord::get_db_block]
set lines {}

#-------------------------------------------------------------------------------
# Snapshot
#-------------------------------------------------------------------------------

proc inst_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set before_insts {}
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] [inst_state $inst]
}
set before_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  dict set before_nets [$net getName] [net_pins $net]
}

#-------------------------------------------------------------------------------
# Repair
#-------------------------------------------------------------------------------

global_route -start_incremental

# Clock trim
source [file join $here clock_trim.tcl]
lappend lines {*}$::trim_lines

if {$::eco_round eq "repair"} {
  # Nets that the repair adds or changes have no extracted parasitics; the
  # resizer estimates them from the placement (EST-0027 warnings).
  # Output repeaters
  # The resizer puts no buffer on a macro, so an output wire that crosses an
  # SRAM to its pin keeps one driver (out_data[38] at 1.192 ns of transition
  # at ss on run R14). Each output more than 800 um from its driver gets a
  # buf_8 two thirds of the way, moved towards the pin until it is off every
  # macro.
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  proc on_macro {x y} {
    set margin 5000
    foreach box $::macros {
      lassign $box x_min y_min x_max y_max
      if {$x > $x_min - $margin && $x < $x_max + $margin && $y > $y_min - $margin && $y < $y_max + $margin} {
        return 1
      }
    }
    return 0
  }
  set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
  set repeaters 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    lassign [[[$net getFirstOutput] getInst] getLocation] x0 y0
    set box [$bterm getBBox]
    set x1  [expr {([$box xMin] + [$box xMax]) / 2}]
    set y1  [expr {([$box yMin] + [$box yMax]) / 2}]
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$length < 800000} {
      continue
    }
    for {set part 0.67} {$part < 0.97} {set part [expr {$part + 0.02}]} {
      set x [expr {round($x0 + $part * ($x1 - $x0))}]
      set y [expr {round($y0 + $part * ($y1 - $y0))}]
      if {![on_macro $x $y]} {
        break
      }
    }
    # The port keeps its net, whose name the netlist gives the port, and the
    # old driver moves to a new net ahead of the repeater. With the port moved
    # instead, the netlist named both nets after the port (39 loops, run R15).
    set name   [string map {[ _ ] ""} [$bterm getName]]
    set inst   [odb::dbInst_create $block $buffer_master eco_output_$name]
    set above  [odb::dbNet_create $block eco_output_${name}_net]
    set driver [$net getFirstOutput]
    $driver disconnect
    $driver connect $above
    [$inst findITerm A] connect $above
    [$inst findITerm X] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr repeaters
  }
  lappend lines "output repeaters $repeaters"
  puts [lindex $lines end]

  # SRAM input drivers
  # The SRAMs' data and control inputs are held to 0.2 ns of transition at ss
  # (the specification, section "Liberty view"). On the routed layout of run
  # R19, 360 of them missed it after this stage's repair, which had put a
  # buffer ahead of each on estimated wires: most were driven by a clkbuf_1,
  # such as u_engine_1/u_grid_sram.u_macro/addr0[0] at 0.455 ns, 35 um from
  # its clkbuf_1. Every buffer or inverter that drives such a pin at over
  # 0.17 ns here takes the strongest size of its kind; other drivers are left
  # to the repair below.
  set strong_masters {buf sky130_fd_sc_hd__buf_8 clkbuf sky130_fd_sc_hd__buf_8
                      inv sky130_fd_sc_hd__inv_8 clkinv sky130_fd_sc_hd__inv_8}
  # Sizes the buffer or inverter that drives each SRAM data or control input
  # for which {condition iterm driver_inst slew} holds; returns the number of
  # cells resized and of drivers that qualify but are no buffer or inverter.
  proc size_sram_drivers {condition} {
    set resized 0
    set other   0
    sta::worst_slack_cmd max
    foreach sram [sram_insts] {
      foreach iterm [$sram getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"
            || [[$iterm getMTerm] getName] in {clk0 clk1}} {
          continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          continue
        }
        set inst [$driver getInst]
        set pin  [sta_pin $iterm]
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {![{*}$condition $iterm $inst $slew]} {
          continue
        }
        if {![regexp {__(buf|clkbuf|inv|clkinv)_\d+$} [[$inst getMaster] getName] -> kind]} {
          incr other
          continue
        }
        set target [dict get $::strong_masters $kind]
        if {[[$inst getMaster] getName] ne $target} {
          $inst swapMaster [[ord::get_db] findMaster $target]
          incr resized
        }
      }
    }
    return [list $resized $other]
  }
  proc slow_driver {iterm inst slew} {
    return [expr {$slew > 0.17}]
  }
  proc new_driver {iterm inst slew} {
    return [expr {![dict exists $::before_insts [$inst getName]]}]
  }
  lassign [size_sram_drivers slow_driver] resized_drivers other_drivers
  lappend lines "SRAM input drivers resized $resized_drivers, other drivers over 0.17 ns $other_drivers"
  puts [lindex $lines end]

  # SRAM outputs
  # The macro's view limits each output to 27.56 fF (max_capacitance of its
  # dout0 and dout1 buses), and the flow's timer does not apply that limit to
  # the bits of a bus, so the repair never sees it: on run R25
  # u_engine_0/u_wire_sram.u_macro/dout1[29] drove 28.24 fF at ss (23.2 fF of
  # wire to three head registers), the only pin over a limit at sign-off.
  # Each SRAM output whose net holds over 90% of the limit on the extracted
  # wires gets a buf_4 beside the pin, which takes over the net and its loads.
  # The read data then arrive about 0.2 ns later at ss, against some 5 ns of
  # setup slack on that path (specification, section "Read path to the head
  # register"), and further from the hold edge.
  set sram_output_limit 0.02756
  proc net_capacitance {iterm} {
    set net [get_full_name [get_nets -of_objects [sta_pin $iterm]]]
    sta::redirect_string_begin
    report_net -digits 5 $net
    set text [sta::redirect_string_end]
    if {![regexp {Total capacitance: *[0-9.]+-([0-9.]+)} $text -> total]} {
      error "no capacitance reported for $net"
    }
    return $total
  }
  set output_buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
  set output_buffers 0
  foreach sram [sram_insts] {
    foreach iterm [$sram getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net isSpecial]
          || ![llength [input_loads $net]]} {
        continue
      }
      if {[net_capacitance $iterm] <= 0.9 * $sram_output_limit} {
        continue
      }
      set name   [string map {[ _ ] "" / _ . _} "[$sram getName]_[[$iterm getMTerm] getName]"]
      set inst   [odb::dbInst_create $block $output_buffer_master eco_sram_out_$name]
      set above  [odb::dbNet_create $block eco_sram_out_${name}_net]
      $iterm disconnect
      $iterm connect $above
      [$inst findITerm A] connect $above
      [$inst findITerm X] connect $net
      $inst setLocation {*}[pin_center $iterm]
      $inst setPlacementStatus PLACED
      incr output_buffers
    }
  }
  lappend lines "SRAM outputs over 90% of 27.56 fF, buffered $output_buffers"
  puts [lindex $lines end]

  repair_design -slew_margin 10 -cap_margin 10 -verbose

  # The repair judges the wires that it adds on estimates, and on R19's layout
  # (trial R21b) it put a clkbuf_1 of its own 216 um ahead of
  # u_engine_1/u_wire_sram.u_macro/din0[16], which then read 0.279 ns at ss
  # on extracted wires. Every buffer or inverter that the repair has put
  # ahead of an SRAM data or control input takes the strongest size too.
  lassign [size_sram_drivers new_driver] resized_drivers other_drivers
  lappend lines "SRAM input drivers added by the repair and resized $resized_drivers, others $other_drivers"
  puts [lindex $lines end]
  repair_timing -hold -hold_margin 0.02 -verbose
}

# Only new and resized cells move in the legalization, and the tie cells,
# whose padding the legalizer honours only while they may move (a new
# buffer abutted a locked conb_1 in the first trial, DPL-0033).
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_insts $name] && [dict get $before_insts $name] eq [inst_state $inst]
      && [$inst getPlacementStatus] eq "PLACED"
      && [[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
source [file join [file dirname [info script]] placement_padding.tcl]
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed, or whose cells moved or were resized, lose their
# wires and are routed again.
set touched {}
set new_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_insts $name]} {
    incr new_cells
  }
  if {![dict exists $before_insts $name] || [dict get $before_insts $name] ne [inst_state $inst]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
lappend lines "new cells $new_cells, nets rerouted [dict size $touched]"
puts [lindex $lines end]

global_connect
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

# Detailed routing keeps the wires of the nets not touched, one attempt a
# session (route_eco_drt.tcl). Where it stops on a pin without an access
# point, that pin's net loses its wires too, and a new session starts.
set attempt 0
while {1} {
  orfs_write_db $results/5_2_route_eco_placed.odb
  file delete -force $results/5_2_route_eco_pins.txt
  set status [session route_eco_drt.tcl]
  if {!$status && [file exists $results/5_2_route_eco.odb]} {
    break
  }
  if {![file exists $results/5_2_route_eco_pins.txt] || [incr attempt] > 8} {
    error "ECO detailed routing failed (attempt [expr {$attempt + 1}])"
  }
  set channel [open $results/5_2_route_eco_pins.txt]
  set pins [split [string trim [read $channel]] \n]
  close $channel
  foreach pin $pins {
    regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ ""} $inst_name]]
    }
    set net [[$inst findITerm $term_name] getNet]
    lappend lines "no access point at $pin: wires of [$net getName] removed"
    puts [lindex $lines end]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

set channel [open $reports/5_2_route_eco.rpt a]
puts $channel [join $lines \n]
close $channel
if {$::eco_round in {units refit}} {
  exit 0
}
if {[session route_extract.tcl ECO_ODB 5_2_route_eco.odb ECO_SPEF 5_2_route_eco \
       ECO_LABEL after]} {
  error "extraction of the ECO layout failed"
}
set channel [open $reports/5_2_route_eco.rpt a]
puts $channel "verdict done"
close $channel
file copy -force $results/5_2_route_eco.odb $results/5_2_route.odb
