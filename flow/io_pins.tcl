#-------------------------------------------------------------------------------
# io_pins.tcl : pin sides and the pass-through order
#-------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

proc bus_order {valid data} {
  set bits [lsort -integer [lmap name [port_names "$data\\\[*"] {
    regexp {\[(\d+)\]} $name -> bit
    set bit
  }]]
  return [concat $valid [lmap bit $bits {format "%s\[%d\]" $data $bit}]]
}

# Central channel between the two SRAM columns
set channel_left  [$die xMin]
set channel_right [$die xMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[string match *u_wire_sram* [$inst getName]]} {
    set channel_left [expr {max($channel_left, [$box xMax])}]
  } else {
    set channel_right [expr {min($channel_right, [$box xMin])}]
  }
}

# Pass-through bus in bit order over the channel, three met2 tracks apart
set track_pitch  [expr {round(0.46 * $dbu)}]
set track_offset [expr {round(0.23 * $dbu)}]
set pitch        [expr {3 * $track_pitch}]
set inputs       [bus_order bm_in_valid bm_in_data]
set outputs      [bus_order bm_out_valid bm_out_data]
set span         [expr {([llength $inputs] - 1) * $pitch}]
set start        [expr {($channel_left + $channel_right - $span) / 2}]
set start        [expr {($start - $track_offset) / $track_pitch * $track_pitch + $track_offset}]
foreach input $inputs output $outputs {
  set x [expr {double($start) / $dbu}]
  place_pin -pin_name $input -layer met2 -location [list $x [expr {double([$die yMin]) / $dbu}]] \
    -pin_size {0.28 1.0} -force_to_die_boundary
  place_pin -pin_name $output -layer met2 -location [list $x [expr {double([$die yMax]) / $dbu}]] \
    -pin_size {0.28 1.0} -force_to_die_boundary
  incr start $pitch
}

# clk_evt on the west edge, level with the channel between the SRAM rows of
# engines 0 and 1, where its domain's registers gather. The controller goes
# beside it after global placement (controller_place.tcl).
set wire_boxes [lsort -integer -index 1 [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match *u_wire_sram* [$inst getName]]} continue
  set box [$inst getBBox]
  list [$box yMax] [$box yMin]
}]]
set clk_evt_y [expr {([lindex $wire_boxes 0 0] + [lindex $wire_boxes 1 1]) / 2}]
set met3_pitch  [expr {round(0.68 * $dbu)}]
set met3_offset [expr {round(0.34 * $dbu)}]
set clk_evt_y [expr {($clk_evt_y - $met3_offset) / $met3_pitch * $met3_pitch + $met3_offset}]
place_pin -pin_name clk_evt -layer met3 \
  -location [list [expr {double([$die xMin]) / $dbu}] [expr {double($clk_evt_y) / $dbu}]] \
  -pin_size {0.8 0.3} -force_to_die_boundary

# Event stream on the east edge, level with the gap between the second and
# third grid SRAM rows, in the plan's order from south to north. Level with
# an SRAM, each wire crossed 683 um of macro where no repeater can stand
# (out_data[38] at 1.192 ns of transition at ss, run R14). The output
# registers are left to the placer. Moved beside the pins after the scan
# chains were stitched, each drew its data input and both chain wires
# through the gap, and with their input multiplexers global routing
# overflowed there on 7,781 edges (run R16).
set grid_boxes [lsort -integer -index 1 [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match *u_grid_sram* [$inst getName]]} continue
  set box [$inst getBBox]
  list [$box yMax] [$box yMin]
}]]
set gap_low  [lindex $grid_boxes 1 0]
set gap_high [lindex $grid_boxes 2 1]
set stream   [concat out_valid out_ready [bus_order {} out_data]]
set pitch    [expr {2 * $met3_pitch}]
set span     [expr {([llength $stream] - 1) * $pitch}]
if {$span > $gap_high - $gap_low - 20 * $dbu} {
  utl::error FLW 962 "event stream pins span [expr {$span / $dbu}] um, row gap [expr {($gap_high - $gap_low) / $dbu}] um"
}
set y [expr {($gap_low + $gap_high - $span) / 2}]
set y [expr {($y - $met3_offset) / $met3_pitch * $met3_pitch + $met3_offset}]
foreach name $stream {
  place_pin -pin_name $name -layer met3 \
    -location [list [expr {double([$die xMax]) / $dbu}] [expr {double($y) / $dbu}]] \
    -pin_size {0.8 0.3} -force_to_die_boundary
  incr y $pitch
}

# Remaining pins by edge
set south [concat clk_core clk_shift rst_core_n test_mode scan_en test_capture_sel \
  [port_names scan_in*]]
set north [concat [port_names reg_*] [port_names scan_out*]]
set west  [concat rst_evt_n [port_names evt_*]]

set_io_pin_constraint -region bottom:* -pin_names $south
set_io_pin_constraint -region top:*    -pin_names $north
set_io_pin_constraint -region left:*   -pin_names $west
