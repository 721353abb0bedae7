#-------------------------------------------------------------------------------
# handoff_arcs.tcl : timing model arcs against the block's own timing
#-------------------------------------------------------------------------------

set side  $::env(HANDOFF_SIDE)
set views $::env(HANDOFF_DIR)
set model $::env(HANDOFF_MODEL)
set table $::env(HANDOFF_TABLE)

# Arcs under comparison, each bit and data edge
set arcs {
  out_data      {clock clk_core kind clock-to-output}
  evt_wire_data {clock clk_evt  kind setup}
  bm_in_data    {clock clk_core kind setup}
  bm_out_data   {clock clk_core kind clock-to-output}
}

# The interface budgets' load on every output
set output_load 0.020

set failures 0

# The model keeps the block's setup margin as one number with five decimals,
# so the setup arcs must agree to within a picosecond. A clock-to-output arc
# is the output driver's table along the load, at the slew that the driver
# saw in the block, where the block times the extracted output net with the
# driver's effective load. 30 ps covers that on the long output wires to the
# east and north edges.
set tolerances {setup 0.001 clock-to-output 0.030}

set periods {}
set stream [open $views/constraints/mg_evb_func.sdc]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^\s*create_clock\s+-name\s+(\S+)\s+-period\s+([0-9.]+)} $line -> clock period]} {
    dict set periods $clock $period
  }
}
close $stream
foreach clock {clk_core clk_evt} {
  if {![dict exists $periods $clock]} {
    puts "ERROR: no period of $clock in the functional constraints"
    exit 2
  }
}

#-------------------------------------------------------------------------------
# Design under timing
#-------------------------------------------------------------------------------

if {$side eq "block"} {
  read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
  read_liberty $::env(HANDOFF_SRAM_LIB)
  read_verilog $views/mg_evb.v
  link_design mg_evb
  read_spef $views/mg_evb_ss.spef

  # The conditions under which the views script writes the model
  rename set_driving_cell constraint_driving_cell
  proc set_driving_cell {args} {}
  read_sdc $views/constraints/mg_evb_func.sdc
  rename set_driving_cell {}
  rename constraint_driving_cell set_driving_cell
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]
  set_input_transition 0.0 [all_inputs]
  unset_timing_derate
} else {
  read_liberty $model
  set stream [open $table]
  set ports {}
  foreach line [split [read $stream] "\n"] {
    if {[llength $line] == 4} {
      dict set ports [lindex $line 0] [lindex $line 1]
    }
  }
  close $stream

  # A top with the block's ports, the model in its place
  set buses {}
  dict for {name direction} $ports {
    regexp {^(\w+)(?:\[(\d+)\])?$} $name -> base bit
    dict lappend buses $base $bit
    dict set directions $base $direction
  }
  set connections [concat [dict keys $buses] [dict keys $periods]]
  set top_file [file rootname $table].top.v
  set stream [open $top_file w]
  puts $stream "module handoff_top ([join $connections {, }]);"
  dict for {base bits} $buses {
    puts $stream "  [dict get $directions $base] \[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] $base;"
  }
  foreach clock [dict keys $periods] {
    puts $stream "  input $clock;"
  }
  puts $stream "  mg_evb u_block ([join [lmap port $connections {format ".%s(%s)" $port $port}] {, }]);"
  puts $stream "endmodule"
  close $stream
  sta::redirect_string_begin
  read_verilog $top_file
  link_design handoff_top
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  foreach line [split $messages "\n"] {
    if {[regexp {^Warning} $line]} {
      incr failures
      puts "FAIL: model top: $line"
    }
  }

  dict for {clock period} $periods {
    create_clock -name $clock -period $period [get_ports $clock]
  }
  set_propagated_clock [all_clocks]
  set_input_transition 0.0 [all_inputs]
}

set_load $output_load [all_outputs]
dict for {bus arc} $arcs {
  set clock [dict get $arc clock]
  if {[dict get $arc kind] eq "setup"} {
    set_input_delay 0.0 -clock $clock [get_ports $bus\[*\]]
  } else {
    set_output_delay 0.0 -clock $clock [get_ports $bus\[*\]]
  }
}

#-------------------------------------------------------------------------------
# Arc values
#-------------------------------------------------------------------------------

# As the model writer counts them: the arrival at an output from the clock
# edge, and for an input the arrival at the register less the clock's
# arrival there plus the register's setup time.
proc arc_value {port kind edge} {
  if {$kind eq "setup"} {
    set ends [find_timing_paths -path_delay max -${edge}_from [get_ports $port]]
  } else {
    set ends [find_timing_paths -path_delay max -${edge}_to [get_ports $port]]
  }
  if {![llength $ends]} {
    return ""
  }
  set end [lindex $ends 0]
  if {$kind eq "setup"} {
    set value [expr {[$end data_arrival_time] - [$end target_clk_delay] + [$end margin]}]
  } else {
    set value [$end data_arrival_time]
  }
  return [sta::time_sta_ui $value]
}

set values {}
dict for {bus arc} $arcs {
  set kind [dict get $arc kind]
  foreach port [get_ports $bus\[*\]] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      dict set values $name $edge [arc_value $name $kind $edge]
    }
  }
}

if {$side eq "block"} {
  set stream [open $table w]
  dict for {name edges} $values {
    set direction [expr {[get_property [get_ports $name] direction] eq "input" ? "input" : "output"}]
    puts $stream [list $name $direction [dict get $edges rise] [dict get $edges fall]]
  }
  close $stream
  puts "Block arcs written to $table"
  exit 0
}

#-------------------------------------------------------------------------------
# Comparison
#-------------------------------------------------------------------------------

set block_values {}
set stream [open $table]
foreach line [split [read $stream] "\n"] {
  if {[llength $line] == 4} {
    dict set block_values [lindex $line 0] [dict create rise [lindex $line 2] fall [lindex $line 3]]
  }
}
close $stream

set rows {}
dict for {bus arc} $arcs {
  set kind [dict get $arc kind]
  set tolerance [dict get $tolerances $kind]
  set bits 0
  set model_worst ""
  set block_worst ""
  set largest 0.0
  set largest_at ""
  foreach port [lsort -dictionary [dict keys $values "$bus\\\[*"]] {
    incr bits
    foreach edge {rise fall} {
      set model_value [dict get $values $port $edge]
      set block_value ""
      if {[dict exists $block_values $port $edge]} {
        set block_value [dict get $block_values $port $edge]
      }
      if {$model_value eq "" || $block_value eq ""} {
        incr failures
        puts "FAIL: $port $edge has no $kind path in the [expr {$model_value eq "" ? "model" : "block"}]"
        continue
      }
      set model_worst [expr {$model_worst eq "" ? $model_value : max($model_worst, $model_value)}]
      set block_worst [expr {$block_worst eq "" ? $block_value : max($block_worst, $block_value)}]
      set difference [expr {$model_value - $block_value}]
      if {abs($difference) > abs($largest) || $largest_at eq ""} {
        set largest $difference
        set largest_at "$port $edge"
      }
    }
  }
  if {$model_worst eq ""} {
    incr failures
    puts "FAIL: no $kind arc of $bus to compare"
    continue
  }
  set verdict pass
  if {abs($largest) > $tolerance} {
    set verdict FAIL
    incr failures
    puts [format "FAIL: %s %s differs by %+.3f ns at %s, more than %.3f ns" \
      $bus $kind $largest $largest_at $tolerance]
  }
  lappend rows [list [dict get $arc clock] $bus $kind $bits $model_worst $block_worst $largest $largest_at \
    $tolerance $verdict]
}

puts ""
puts [format "%-8s %-14s %-15s %4s %9s %9s %10s %-22s %9s %s" \
  Clock Pins Arc Bits "Model" "Block" "Largest" "at" "Tolerance" ""]
foreach row $rows {
  lassign $row clock bus kind bits model_worst block_worst largest largest_at tolerance verdict
  puts [format "%-8s %-14s %-15s %4d %9.3f %9.3f %+10.4f %-22s %9.3f %s" \
    $clock $bus $kind $bits $model_worst $block_worst $largest $largest_at $tolerance $verdict]
}
puts ""
puts "Model and block columns: the worst value over the bits and data edges, in ns at ss."
puts "handoff_arcs: $failures failures"
