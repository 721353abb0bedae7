#-------------------------------------------------------------------------------
# handoff_lef.tcl : abstract LEF and timing models in an empty top
#-------------------------------------------------------------------------------

set views    $::env(HANDOFF_DIR)
set work     $::env(HANDOFF_WORK)
set corners  $::env(HANDOFF_CORNERS)
set platform $::env(FLOW_HOME)/platforms/sky130hd

set report [open $work/handoff_lef.rpt w]
proc note {text} {
  puts $text
  puts $::report $text
}

set failures 0
proc fail {message} {
  incr ::failures
  note "FAIL: $message"
}

proc verdict {} {
  note "handoff_lef: $::failures failures"
  close $::report
}

#-------------------------------------------------------------------------------
# Pin plan
#-------------------------------------------------------------------------------

# Edges and their order as the interface document gives them, buses in bit
# order. The pin placer takes the west and east pins on met3 and the south
# and north pins on met2, and io_pins.tcl places its own pins on the same.
set plan {
  west  {clk_evt rst_evt_n evt_t0_strobe evt_pulse_time evt_wire_valid evt_wire_ready
         evt_wire_data evt_grid_valid evt_grid_ready evt_grid_data}
  east  {out_valid out_ready out_data}
  south {clk_core rst_core_n clk_shift test_mode scan_en test_capture_sel scan_in
         bm_in_valid bm_in_data}
  north {reg_req reg_write reg_addr reg_wdata reg_ack reg_rdata scan_out
         bm_out_valid bm_out_data}
}
set edge_layers {west met3 east met3 south met2 north met2}

# Only these runs are placed in order by the flow (io_pins.tcl). The pin
# placer orders the rest of each edge, so their order is reported, not failed.
set ordered_runs {
  south {bm_in_valid bm_in_data}
  north {bm_out_valid bm_out_data}
  east  {out_valid out_ready out_data}
}

# Arcs that the timing models must carry for every bit
set required_arcs {
  out_data      {clk_core {Reg Clk to Q}}
  bm_out_data   {clk_core {Reg Clk to Q}}
  evt_wire_data {clk_evt  setup}
  bm_in_data    {clk_core setup}
}

set supply_layer met5
set blocked_layers {met1 met2 met3 met4}

#-------------------------------------------------------------------------------
# Views
#-------------------------------------------------------------------------------

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef

utl::teeStringBegin
read_lef $views/mg_evb.lef
set lef_messages [utl::teeStringEnd]
foreach line [split $lef_messages "\n"] {
  if {[regexp {^\[(WARNING|ERROR)} $line]} {
    fail "LEF reader: $line"
  }
}

define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $views/mg_evb_$corner.lib
}

set db     [ord::get_db]
set master [$db findMaster mg_evb]
if {$master eq "NULL"} {
  fail "no macro mg_evb in $views/mg_evb.lef"
  verdict
  exit 1
}
set dbu    [[$db getTech] getDbUnitsPerMicron]
set width  [$master getWidth]
set height [$master getHeight]
note [format "Macro mg_evb, class %s, %.2f x %.2f um" [$master getType] \
  [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
if {[$master getType] ne "BLOCK"} {
  fail "mg_evb is of class [$master getType], not BLOCK"
}

#-------------------------------------------------------------------------------
# Signal pins
#-------------------------------------------------------------------------------

proc port_base {name} {
  regsub {\[\d+\]$} $name {} base
  return $base
}

proc port_bit {name} {
  if {[regexp {\[(\d+)\]$} $name -> bit]} {
    return $bit
  }
  return -1
}

# Planned edge of every port
set planned_edge {}
dict for {edge ports} $plan {
  foreach port $ports {
    dict set planned_edge $port $edge
  }
}

set signal_pins {}
set supply_pins {}
set edge_pins   {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supply_pins $name $mterm
    continue
  }
  dict set signal_pins $name [$mterm getIoType]

  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes $box
    }
  }
  if {![llength $boxes]} {
    fail "pin $name has no shape"
    continue
  }

  set layers {}
  set edges  {}
  foreach box $boxes {
    set layer [[$box getTechLayer] getName]
    if {$layer ni $layers} {
      lappend layers $layer
    }
    foreach {edge touches} [list \
      west  [expr {[$box xMin] == 0}] \
      east  [expr {[$box xMax] == $width}] \
      south [expr {[$box yMin] == 0}] \
      north [expr {[$box yMax] == $height}]] {
      if {$touches && $edge ni $edges} {
        lappend edges $edge
      }
    }
  }

  set base [port_base $name]
  if {![dict exists $planned_edge $base]} {
    fail "pin $name is not in the interface document's pin order"
    continue
  }
  set edge [dict get $planned_edge $base]
  if {$edges ne [list $edge]} {
    fail "pin $name touches the edges {$edges}, planned on the $edge edge"
    continue
  }
  if {$layers ne [list [dict get $edge_layers $edge]]} {
    fail "pin $name is on {$layers}, planned on [dict get $edge_layers $edge]"
  }

  set box [lindex $boxes 0]
  if {$edge in {west east}} {
    set position [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    set position [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  dict lappend edge_pins $edge [list $position $name]
}

foreach port [dict keys $planned_edge] {
  if {![dict exists $signal_pins $port] && ![llength [dict filter $signal_pins key "$port\\\[*"]]} {
    fail "planned port $port has no pin"
  }
}

#-------------------------------------------------------------------------------
# Pin order
#-------------------------------------------------------------------------------

# Place of each pin in the documented sequence of its edge
proc sequence_index {edge name} {
  set ports [dict get $::plan $edge]
  return [list [lsearch $ports [port_base $name]] [port_bit $name]]
}

proc sequence_before {a b} {
  lassign $a port_a bit_a
  lassign $b port_b bit_b
  return [expr {$port_a < $port_b || ($port_a == $port_b && $bit_a < $bit_b)}]
}

note ""
note [format "%-6s %5s %-6s %18s" Edge Pins Layer "Out of plan order"]
foreach edge {west east south north} {
  if {![dict exists $edge_pins $edge]} {
    fail "no pin on the $edge edge"
    continue
  }
  set pins [lsort -integer -index 0 [dict get $edge_pins $edge]]

  set out_of_order 0
  set previous {}
  foreach pin $pins {
    set index [sequence_index $edge [lindex $pin 1]]
    if {$previous ne {} && [sequence_before $index $previous]} {
      incr out_of_order
    }
    set previous $index
  }
  note [format "%-6s %5d %-6s %18d" $edge [llength $pins] [dict get $edge_layers $edge] $out_of_order]

  if {[dict exists $ordered_runs $edge]} {
    set run [dict get $ordered_runs $edge]
    set previous {}
    foreach pin $pins {
      set name [lindex $pin 1]
      if {[port_base $name] ni $run} {
        continue
      }
      set index [list [lsearch $run [port_base $name]] [port_bit $name]]
      if {$previous ne {} && ![sequence_before [lindex $previous 0] $index]} {
        fail "pin $name stands after [lindex $previous 1] on the $edge edge, out of the placed order"
      }
      set previous [list $index $name]
    }
  }
}
note ""

#-------------------------------------------------------------------------------
# Supply pins and obstructions
#-------------------------------------------------------------------------------

foreach {name use} {VPWR POWER VGND GROUND} {
  if {![dict exists $supply_pins $name]} {
    fail "no supply pin $name"
    continue
  }
  set mterm [dict get $supply_pins $name]
  if {[$mterm getSigType] ne $use} {
    fail "supply pin $name is of use [$mterm getSigType], not $use"
  }
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      incr shapes
      set layer [[$box getTechLayer] getName]
      if {$layer ne $supply_layer} {
        fail "supply pin $name has a shape on $layer"
      }
    }
  }
  note "Supply pin $name: $shapes shapes on $supply_layer"
  if {!$shapes} {
    fail "supply pin $name has no shape"
  }
}

set obstructed {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
    lappend obstructed $layer
  }
  if {$layer eq $supply_layer} {
    fail "obstruction on $supply_layer, where the supply pins are"
  }
}
note "Layers obstructed over the whole outline: [lsort -unique $obstructed]"
foreach layer $blocked_layers {
  if {$layer ni $obstructed} {
    fail "$layer is not obstructed over the whole outline"
  }
}

#-------------------------------------------------------------------------------
# Timing models
#-------------------------------------------------------------------------------

foreach corner $corners {
  set cell [get_lib_cells -quiet mg_evb_$corner/mg_evb]
  if {$cell eq ""} {
    fail "no cell mg_evb in library mg_evb_$corner"
    continue
  }

  set model_pins {}
  foreach pin [get_lib_pins mg_evb_$corner/mg_evb/*] {
    if {![$pin is_bus]} {
      dict set model_pins [get_name $pin] [get_property $pin direction]
    }
  }
  dict for {name direction} $signal_pins {
    if {![dict exists $model_pins $name]} {
      fail "$corner model lacks pin $name"
    } elseif {[string tolower $direction] ne [dict get $model_pins $name]} {
      fail "$corner model has $name as [dict get $model_pins $name], the LEF as $direction"
    }
  }
  dict for {name direction} $model_pins {
    if {![dict exists $signal_pins $name]} {
      fail "$corner model has pin $name, which the LEF has not as a signal pin"
    }
  }
  foreach name [dict keys $supply_pins] {
    set port [$cell find_liberty_port $name]
    if {$port eq "NULL" || ![$port is_pwr_gnd]} {
      fail "$corner model has no supply pin $name"
    }
  }

  set arcs {}
  set roles {}
  foreach arc_set [$cell timing_arc_sets] {
    set from [expr {[$arc_set from] eq "NULL" ? "" : [get_name [$arc_set from]]}]
    dict set arcs [get_name [$arc_set to]],$from,[$arc_set role] 1
    dict incr roles [$arc_set role]
  }
  note "Model $corner: [dict size $model_pins] signal pins, arcs [join [lmap {role count} $roles {format "%s %d" $role $count}] {, }]"
  dict for {bus arc} $required_arcs {
    lassign $arc clock role
    set missing 0
    foreach name [dict keys $model_pins "$bus\\\[*"] {
      if {![dict exists $arcs $name,$clock,$role]} {
        incr missing
      }
    }
    if {$missing || ![llength [dict keys $model_pins "$bus\\\[*"]]} {
      fail "$corner model: $missing bits of $bus lack a $role arc from $clock"
    }
  }
}

#-------------------------------------------------------------------------------
# Top design
#-------------------------------------------------------------------------------

# A top with a port for every pin of the macro, named alike
set buses {}
set directions {}
dict for {name direction} $signal_pins {
  dict lappend buses [port_base $name] [port_bit $name]
  dict set directions [port_base $name] [string tolower $direction]
}
set top_file $work/handoff_top.v
set stream [open $top_file w]
puts $stream "module handoff_top ([join [dict keys $buses] {, }]);"
dict for {base bits} $buses {
  set direction [dict get $directions $base]
  if {[lindex $bits 0] < 0} {
    puts $stream "  $direction $base;"
  } else {
    puts $stream "  $direction \[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] $base;"
  }
}
puts $stream "  mg_evb u_block ([join [lmap base [dict keys $buses] {format ".%s(%s)" $base $base}] {, }]);"
puts $stream "endmodule"
close $stream

read_verilog $top_file
link_design handoff_top

# The macro stands in the middle of a die with a margin that is a whole
# number of every routing pitch (15.64 um is the least common multiple of
# the met1 to met4 pitches), so its pins stay on the top's tracks.
set margin [expr {2 * round(15.64 * $dbu)}]
set die_width  [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
set die [list 0 0 [expr {double($die_width) / $dbu}] [expr {double($die_height) / $dbu}]]
initialize_floorplan -site unithd -die_area $die -core_area $die
source $platform/make_tracks.tcl

set block [ord::get_db_block]
set inst  [$block findInst u_block]
$inst setOrigin $margin $margin
$inst setPlacementStatus FIRM

# Each top port faces its macro pin on the die edge, on the pin's layer
dict for {name direction} $signal_pins {
  set mterm [$master findMTerm $name]
  set box   [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {double($margin + ([$box xMin] + [$box xMax]) / 2) / $dbu}]
  set y [expr {double($margin + ([$box yMin] + [$box yMax]) / 2) / $dbu}]
  set across [expr {double([$box xMax] - [$box xMin]) / $dbu}]
  set along  [expr {double([$box yMax] - [$box yMin]) / $dbu}]
  switch [dict get $planned_edge [port_base $name]] {
    west  { set location [list 0 $y]; set size [list 1.0 $along] }
    east  { set location [list [expr {double($die_width) / $dbu}] $y]; set size [list 1.0 $along] }
    south { set location [list $x 0]; set size [list $across 1.0] }
    north { set location [list $x [expr {double($die_height) / $dbu}]]; set size [list $across 1.0] }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
}

#-------------------------------------------------------------------------------
# Routing to the pins
#-------------------------------------------------------------------------------

# A pin that the router cannot reach stops it, and that is a verdict.
set_routing_layers -signal met1-met4
set drc_report $work/handoff_top_drc.rpt
file delete $drc_report
if {[catch {
  global_route
  detailed_route -output_drc $drc_report -verbose 0
} message]} {
  fail "routing of the top stopped: $message"
  verdict
  exit 1
}

set violations 0
if {[file exists $drc_report]} {
  set stream [open $drc_report]
  set violations [regexp -all -line {^\s*violation type} [read $stream]]
  close $stream
}
note "Detailed routing of the top: $violations violations"
if {$violations} {
  fail "detailed routing of the top leaves $violations violations, see $drc_report"
}

# Every net must run in one connected piece from the top port to the
# macro pin.
proc touches {a b} {
  lassign $a layer_a ax1 ay1 ax2 ay2
  lassign $b layer_b bx1 by1 bx2 by2
  return [expr {($layer_a eq $layer_b || $layer_a eq "via" || $layer_b eq "via")
    && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
}

proc box_list {layer box} {
  return [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set unreached {}
set path_iterator [odb::dbWirePathItr]
set path  [odb::dbWirePath]
set shape [odb::dbWirePathShape]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net  [$bterm getNet]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend unreached $name
    continue
  }

  set pieces {}
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $shape]} {
      set wire_shape [odb::dbWirePathShape_shape_get $shape]
      set layer [expr {[$wire_shape isVia] ? "via" : [[$wire_shape getTechLayer] getName]}]
      lappend pieces [box_list $layer [$wire_shape getBox]]
    }
  }

  set mterm [$master findMTerm $name]
  set pin_box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set macro_pin [list [[$pin_box getTechLayer] getName] \
    [expr {[$pin_box xMin] + $margin}] [expr {[$pin_box yMin] + $margin}] \
    [expr {[$pin_box xMax] + $margin}] [expr {[$pin_box yMax] + $margin}]]
  set pin_shape [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set top_pin [box_list [[$pin_shape getTechLayer] getName] $pin_shape]

  # Flood from the top port through touching shapes
  set reached [list $top_pin]
  set left $pieces
  set grown 1
  while {$grown} {
    set grown 0
    set still {}
    foreach piece $left {
      set joined 0
      foreach done $reached {
        if {[touches $piece $done]} {
          set joined 1
          break
        }
      }
      if {$joined} {
        lappend reached $piece
        set grown 1
      } else {
        lappend still $piece
      }
    }
    set left $still
  }
  set found 0
  foreach done [lrange $reached 1 end] {
    if {[touches $done $macro_pin]} {
      set found 1
      break
    }
  }
  if {!$found} {
    lappend unreached $name
  }
}
note "Macro pins reached from the top ports: [expr {[llength [$block getBTerms]] - [llength $unreached]}] of [llength [$block getBTerms]]"
if {[llength $unreached]} {
  fail "[llength $unreached] macro pins not reached, first [lrange $unreached 0 4]"
}

verdict
