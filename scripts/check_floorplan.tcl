#-------------------------------------------------------------------------------
# check_floorplan.tcl : placed design against floorplan and scan plan
#-------------------------------------------------------------------------------

set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL: $message"
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

#-------------------------------------------------------------------------------
# Design and views
#-------------------------------------------------------------------------------

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# A test case damages the design here.
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}

#-------------------------------------------------------------------------------
# Constraints
#-------------------------------------------------------------------------------

# Every object query of the flow constraints must find something, pattern by
# pattern.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command checked_$command
  proc $command {args} [string map [list COMMAND $command] {
    set result [uplevel 1 [list checked_COMMAND {*}$args]]
    set options {}
    set patterns {}
    for {set index 0} {$index < [llength $args]} {incr index} {
      set word [lindex $args $index]
      if {$word in {-filter -of_objects}} {
        lappend options $word [lindex $args [incr index]]
      } elseif {[string match -* $word]} {
        lappend options $word
      } else {
        lappend patterns {*}$word
      }
    }
    if {![llength $result]} {
      lappend ::unmatched "COMMAND $args"
    } else {
      foreach pattern $patterns {
        if {![llength [checked_COMMAND -quiet {*}$options $pattern]]} {
          lappend ::unmatched "COMMAND $pattern"
        }
      }
    }
    return $result
  }]
}
read_sdc $::env(FLOW_SDC_FILE)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command {}
  rename checked_$command $command
}
foreach query $unmatched {
  fail "constraint matches nothing: $query"
}

estimate_parasitics -placement
set setup_report [file join $::env(OBJECTS_DIR) check_setup.txt]
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay \
  -no_clock -loops > $setup_report
set stream [open $setup_report]
set setup_lines [split [string trim [read $stream]] "\n"]
close $stream
if {[llength $setup_lines] > 0 && [lindex $setup_lines 0] ne ""} {
  fail "check_setup reports [llength $setup_lines] lines, first: [lindex $setup_lines 0]"
}

#-------------------------------------------------------------------------------
# Utilization
#-------------------------------------------------------------------------------

# The outline starts at 45%. Taps, scan and repair add a few points, and the
# tree and hold repair add about ten more before routing, which is clean on
# met1 to met4 up to about 68%.
set utilization_low  0.40
set utilization_high 0.58

set used_area 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set used_area [expr {$used_area + double([$box getDX]) * [$box getDY]}]
}
set utilization [expr {$used_area / (double([$core dx]) * [$core dy])}]
puts [format "Utilization %.1f%% of a %.1f x %.1f um core" \
  [expr {100 * $utilization}] [microns [$core dx]] [microns [$core dy]]]
if {$utilization < $utilization_low || $utilization > $utilization_high} {
  fail [format "utilization %.1f%% outside %.0f%% to %.0f%%" [expr {100 * $utilization}] \
    [expr {100 * $utilization_low}] [expr {100 * $utilization_high}]]
}

#-------------------------------------------------------------------------------
# SRAM field
#-------------------------------------------------------------------------------

set min_gap [expr {60 * $dbu}]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]
set grid   [[$db getTech] getManufacturingGrid]

set macros {}
set srams  {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box  [$inst getBBox]
  if {![$inst isFixed]} {
    fail "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  if {[regexp {u_engine_(\d+)\W.*u_(wire|grid)_sram} $name -> engine stream]} {
    dict set srams $engine $stream $inst
  } else {
    fail "macro $name names no engine and stream"
  }
}
if {[llength $macros] != 8} {
  fail "expected 8 SRAMs, found [llength $macros]"
}

foreach first $macros {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    set gap_x [expr {max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax])}]
    set gap_y [expr {max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax])}]
    if {[overlaps [corners $a] [corners $b]]} {
      fail "macros [$first getName] and [$second getName] overlap"
    } elseif {max($gap_x, $gap_y) < $min_gap} {
      fail "macros [$first getName] and [$second getName] are closer than 60 um"
    }
  }
}

set die_middle [expr {([$die xMin] + [$die xMax]) / 2}]
set previous_bottom ""
foreach engine [lsort -integer [dict keys $srams]] {
  if {![dict exists $srams $engine wire] || ![dict exists $srams $engine grid]} {
    fail "engine $engine lacks a wire or grid SRAM"
    continue
  }
  set wire [dict get $srams $engine wire]
  set grid_sram [dict get $srams $engine grid]
  if {[$wire getOrient] ne "R0" || [[$wire getBBox] xMax] > $die_middle} {
    fail "wire SRAM of engine $engine is not R0 in the west column"
  }
  if {[$grid_sram getOrient] ne "MY" || [[$grid_sram getBBox] xMin] < $die_middle} {
    fail "grid SRAM of engine $engine is not MY in the east column"
  }
  set bottom [[$wire getBBox] yMin]
  if {[[$grid_sram getBBox] yMin] != $bottom} {
    fail "SRAMs of engine $engine are not in one row"
  }
  if {$previous_bottom ne "" && $bottom <= $previous_bottom} {
    fail "engine $engine is not north of engine [expr {$engine - 1}]"
  }
  set previous_bottom $bottom
}

# Keep-out around each SRAM: no placement row inside the halo and, once the
# cells are legalized, no cell either. After global placement alone the
# cells are not yet on rows, and the grid is checked without instances.
set keep_outs {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keep_outs [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
foreach row [$block getRows] {
  set box [corners [$row getBBox]]
  foreach keep_out $keep_outs {
    if {[overlaps $box $keep_out]} {
      fail "row [$row getName] enters an SRAM keep-out"
      break
    }
  }
}

set legalized [expr {![catch {check_placement}]}]
if {$legalized} {
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [corners [$inst getBBox]]
    foreach keep_out $keep_outs {
      if {[overlaps $box $keep_out]} {
        incr intruders
        if {$intruders <= 5} {
          fail "cell [$inst getName] lies in an SRAM keep-out"
        }
      }
    }
  }
  if {$intruders > 5} {
    fail "$intruders cells in all lie in SRAM keep-outs"
  }
} else {
  puts "note: placement is not legalized, so cells are not held to the keep-outs"
}

# Soft blockages over the channel mouths
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
set rows [dict size $srams]
if {$soft < 2 * $rows + 2 * ($rows - 1)} {
  fail "$soft soft blockages cover the channel mouths, expected [expr {4 * $rows - 2}]"
}

#-------------------------------------------------------------------------------
# Pins
#-------------------------------------------------------------------------------

set top_level [[[$db getTech] findLayer met4] getRoutingLevel]

proc pin_side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] == [$die xMin]} { return west }
      if {[$box xMax] == [$die xMax]} { return east }
      if {[$box yMin] == [$die yMin]} { return south }
      if {[$box yMax] == [$die yMax]} { return north }
    }
  }
  return none
}

proc pin_x {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

set sides {
  evt_*            west
  clk_evt          west
  rst_evt_n        west
  out_*            east
  bm_in_*          south
  clk_core         south
  clk_shift        south
  rst_core_n       south
  test_mode        south
  scan_en          south
  test_capture_sel south
  scan_in*         south
  bm_out_*         north
  reg_*            north
  scan_out*        north
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set expected ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  set side [pin_side $bterm]
  if {$expected eq ""} {
    fail "port $name has no planned side"
  } elseif {$side ne $expected} {
    fail "port $name is on the $side edge, planned $expected"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        fail "port $name is on [[$box getTechLayer] getName]"
      }
    }
  }
}

# Pass-through pins in bit order over the central channel, north above south
set channel_left  [[[dict get $srams 0 wire] getBBox] xMax]
set channel_right [[[dict get $srams 0 grid] getBBox] xMin]
set order [list bm_in_valid]
for {set bit 0} {$bit < 96} {incr bit} {
  lappend order "bm_in_data\[$bit\]"
}
set previous_x ""
foreach name $order {
  set bterm   [$block findBTerm $name]
  set partner [$block findBTerm [string map {bm_in bm_out} $name]]
  if {$bterm eq "NULL" || $partner eq "NULL"} {
    fail "port $name or its north partner is missing"
    break
  }
  set x [pin_x $bterm]
  if {$x < $channel_left || $x > $channel_right} {
    fail "port $name is outside the central channel"
  }
  if {$previous_x ne "" && $x <= $previous_x} {
    fail "port $name is out of bit order"
  }
  if {[pin_x $partner] != $x} {
    fail "port [$partner getName] is not above $name"
  }
  set previous_x $x
}

#-------------------------------------------------------------------------------
# Scan
#-------------------------------------------------------------------------------

proc register_domain {inst} {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    set clock_pin [$inst findITerm CLK_N]
  }
  if {$clock_pin eq "NULL"} {
    return none
  }
  set pin [get_pins -of_objects [get_cells [$inst getName]] \
    -filter "name == [[$clock_pin getMTerm] getName]"]
  foreach clock [get_property $pin clocks] {
    if {[get_name $clock] in {clk_core clk_evt}} {
      return [get_name $clock]
    }
  }
  return none
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list instance [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    return [list port [$bterm getName]]
  }
  return {none {}}
}

set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sky130_fd_sc_hd__(df|edf)} $master]
      && ![regexp {^u_occ_(core|evt)\W} [$inst getName]]} {
    lappend plain [$inst getName]
  }
}
foreach name [lrange $plain 0 4] {
  fail "register $name is not a scan flop"
}
if {[llength $plain] > 5} {
  fail "[llength $plain] registers in all are not scan flops"
}

# Each chain is traced from scan_out back to scan_in through buffers.
set chain_count   16
set chain_lengths {}
for {set index 0} {$index < $chain_count} {incr index} {
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set net [$scan_out getNet]
  set elements {}
  set source ""
  while {$net ne "NULL" && [llength $elements] <= 100000} {
    lassign [driver_of $net] kind driver
    if {$kind eq "port"} {
      set source $driver
      break
    } elseif {$kind eq "none"} {
      break
    }
    set inst   $driver
    set master [[$inst getMaster] getName]
    if {[string match sky130_fd_sc_hd__sdf* $master]} {
      lappend elements $inst
      set net [[$inst findITerm SCD] getNet]
    } elseif {[string match sky130_fd_sc_hd__dlxtn* $master]} {
      lappend elements $inst
      set net [[$inst findITerm D] getNet]
    } elseif {[regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  if {$source ne "scan_in\[$index\]"} {
    fail "chain $index from scan_out\[$index\] does not reach scan_in\[$index\]"
    continue
  }

  set order [lreverse $elements]
  set previous_domain ""
  set latched 0
  set length 0
  foreach inst $order {
    if {[string match *dlxtn* [[$inst getMaster] getName]]} {
      set latched 1
      continue
    }
    incr length
    set domain [register_domain $inst]
    if {$previous_domain ne "" && $domain ne $previous_domain && !$latched} {
      fail "chain $index passes from $previous_domain to $domain at [$inst getName] without a lockup latch"
    }
    set previous_domain $domain
    set latched 0
  }
  lappend chain_lengths $length

  set first [lindex $order 0]
  set last  [lindex $order end]
  if {[register_domain $first] ne "clk_core" || [register_domain $last] ne "clk_core"} {
    fail "chain $index does not start and end on clk_core registers"
  }
  set stage_loads 0
  set other_loads 0
  foreach iterm [[[$last findITerm Q] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[string match sky130_fd_sc_hd__sdf* [[$load getMaster] getName]]
        && [[$iterm getMTerm] getName] eq "D"} {
      incr stage_loads
    } elseif {![regexp {__(buf|clkbuf)} [[$load getMaster] getName]]} {
      incr other_loads
    }
  }
  if {$stage_loads == 1 && $other_loads == 0} {
    fail "chain $index ends on [$last getName], which only feeds the next stage"
  }
}
if {[llength $chain_lengths] == $chain_count} {
  set shortest [tcl::mathfunc::min {*}$chain_lengths]
  set longest  [tcl::mathfunc::max {*}$chain_lengths]
  puts "Scan chains: $chain_count, $shortest to $longest flops"
  if {$longest - $shortest > max(4, $longest / 100)} {
    fail "scan chains range from $shortest to $longest flops"
  }
}

#-------------------------------------------------------------------------------
# Routing layers
#-------------------------------------------------------------------------------

if {$::env(MAX_ROUTING_LAYER) ne "met4"} {
  fail "signals may route up to $::env(MAX_ROUTING_LAYER), planned met4"
}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      # Via stacks leave met2 and met3 landing pads (DRCFILL) below the straps.
      set layer [$box getTechLayer]
      if {[$box isVia] || [$box getWireShapeType] eq "DRCFILL" || $layer eq "NULL"} {
        continue
      }
      if {$supply && [$layer getName] ni {met1 met4 met5}} {
        fail "supply [$net getName] has a wire on [$layer getName]"
        break
      }
      if {!$supply && [$layer getRoutingLevel] > $top_level} {
        fail "signal [$net getName] has a wire on [$layer getName]"
        break
      }
    }
  }
}

#-------------------------------------------------------------------------------
# Supplies
#-------------------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
      if {$open_supplies <= 5} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_supplies > 5} {
  fail "$open_supplies supply pins in all are unconnected"
}
set grid_options [expr {$legalized ? {} : {-floorplanning}}]
foreach net {VPWR VGND} {
  if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
    fail "check_power_grid -net $net: $message"
  }
}

#-------------------------------------------------------------------------------
# Verdict
#-------------------------------------------------------------------------------

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: passed"
