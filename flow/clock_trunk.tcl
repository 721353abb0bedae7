#-------------------------------------------------------------------------------
# clock_trunk.tcl : direct trunk lines from a controller to its tree
#-------------------------------------------------------------------------------

# A clkbuf_16 line over 3 to 4 mm at ss took within 0.2 ns of its best with
# repeaters 1.3 to 2.5 mm apart, and 0.4 ns more at 0.9 mm. The middle of
# that range keeps the slew at each repeater moderate.
set ::trunk_micron  [[ord::get_db_block] getDbUnitsPerMicron]
set ::trunk_targets 32
set ::trunk_spacing [expr {1500 * $::trunk_micron}]
set ::trunk_master  sky130_fd_sc_hd__clkbuf_16

#-------------------------------------------------------------------------------
# Placement along a line
#-------------------------------------------------------------------------------

proc macro_boxes {} {
  set boxes {}
  foreach inst [sram_insts] {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# A repeater keeps 5 um off the macro's edge.
proc inside_macro {x y} {
  set margin [expr {5 * $::trunk_micron}]
  foreach box $::trunk_macros {
    lassign $box x_min y_min x_max y_max
    if {$x > $x_min - $margin && $x < $x_max + $margin && $y > $y_min - $margin && $y < $y_max + $margin} {
      return 1
    }
  }
  return 0
}

# Point at a distance along the path that runs first upright from the
# start, then across to the end
proc path_point {start end distance} {
  lassign $start x0 y0
  lassign $end x1 y1
  set upright [expr {abs($y1 - $y0)}]
  if {$distance <= $upright} {
    return [list $x0 [expr {$y0 + ($y1 > $y0 ? $distance : -$distance)}]]
  }
  set across [expr {$distance - $upright}]
  return [list [expr {$x0 + ($x1 > $x0 ? $across : -$across)}] $y1]
}

# Where a repeater can stand near a point of the path, stepping back towards
# the start off any SRAM
proc repeater_point {start end distance} {
  while {$distance > 0} {
    lassign [path_point $start $end $distance] x y
    if {![inside_macro $x $y]} {
      return [list $x $y]
    }
    set distance [expr {$distance - 20 * $::trunk_micron}]
  }
  return $start
}

proc place_trunk_cell {name input location} {
  set block [ord::get_db_block]
  set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $::trunk_master] $name]
  set net   [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  $inst setLocation {*}[lmap value $location {expr {int($value)}}]
  $inst setPlacementStatus PLACED
  return $inst
}

#-------------------------------------------------------------------------------
# Trunk
#-------------------------------------------------------------------------------

# Buffer levels of the built tree below a net, each a list of buffers
proc buffer_levels {net} {
  set levels {}
  set nets [list $net]
  while {[llength $nets]} {
    set level {}
    set below {}
    foreach upper $nets {
      foreach iterm [input_loads $upper] {
        set inst   [$iterm getInst]
        set output [driven_net $inst]
        if {[is_buffer $inst] && $output ne ""} {
          lappend level $inst
          lappend below $output
        }
      }
    }
    if {![llength $level]} {
      break
    }
    lappend levels $level
    set nets $below
  }
  return $levels
}

# The tree builder roots its H-tree at the middle of the sinks and splits it
# in two at every level, so the far corner of the die is reached through
# eight buffer levels of 0.4 to 0.5 ns at ss. Its upper levels are replaced
# by one line for each group of four branch buffers, from the controller to
# the group, with one driver for each branch buffer at the end of the line.
# Returns the input pins of the line heads.
proc build_trunk {root name} {
  set ::trunk_macros [macro_boxes]
  set levels [buffer_levels $root]

  # Targets: the deepest level of at most 32 branch buffers
  set depth -1
  for {set index 0} {$index < [llength $levels]} {incr index} {
    if {[llength [lindex $levels $index]] <= $::trunk_targets} {
      set depth $index
    }
  }
  if {$depth < 1} {
    utl::info FLW 951 "$name: tree too shallow for a trunk"
    return {}
  }
  set targets [lindex $levels $depth]

  # Group the targets by their ancestor two levels up
  set group_depth [expr {max(0, $depth - 2)}]
  set groups {}
  foreach target $targets {
    set ancestor $target
    for {set level $depth} {$level > $group_depth} {incr level -1} {
      set ancestor [[[[$ancestor findITerm A] getNet] getFirstOutput] getInst]
    }
    dict lappend groups [$ancestor getName] $target
  }

  # Sinks left on the upper nets follow the nearest target
  set upper_cells {}
  set orphans {}
  foreach level [lrange $levels 0 [expr {$depth - 1}]] {
    foreach inst $level {
      lappend upper_cells $inst
      foreach iterm [input_loads [driven_net $inst]] {
        if {![is_buffer [$iterm getInst]]} {
          lappend orphans $iterm
        }
      }
    }
  }
  foreach iterm [input_loads $root] {
    if {![is_buffer [$iterm getInst]]} {
      lappend orphans $iterm
    }
  }

  foreach iterm $orphans {
    $iterm disconnect
  }
  foreach target $targets {
    [$target findITerm A] disconnect
  }
  foreach inst $upper_cells {
    set net [driven_net $inst]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }

  set start  [[[$root getFirstOutput] getInst] getLocation]
  set line   0
  set cells  0
  set inputs {}
  dict for {ancestor members} $groups {
    # The line ends at the member nearest the middle of the group, which
    # stands on a legal site.
    lassign [load_center [lmap member $members {$member findITerm A}]] center_x center_y
    set hub [lindex [lsort -command [list closer_to $center_x $center_y] $members] 0]
    set end [$hub getLocation]
    set length [expr {abs([lindex $end 0] - [lindex $start 0]) + abs([lindex $end 1] - [lindex $start 1])}]
    set repeaters [expr {int(ceil(double($length) / $::trunk_spacing)) - 1}]

    set head [place_trunk_cell ${name}_trunk_${line} $root $start]
    lappend inputs [$head findITerm A]
    set net [driven_net $head]
    incr cells
    for {set index 1} {$index <= $repeaters} {incr index} {
      set point [repeater_point $start $end [expr {$length * $index / ($repeaters + 1)}]]
      set net [driven_net [place_trunk_cell ${name}_trunk_${line}_$index $net $point]]
      incr cells
    }
    set branch 0
    foreach member $members {
      set driver [place_trunk_cell ${name}_trunk_${line}_branch_$branch $net $end]
      [$member findITerm A] connect [driven_net $driver]
      incr branch
      incr cells
    }
    incr line
  }

  foreach iterm $orphans {
    lassign [pin_center $iterm] x y
    set nearest [lindex [lsort -command [list closer_to $x $y] $targets] 0]
    $iterm connect [[$nearest findITerm A] getNet]
  }

  estimate_parasitics -placement
  utl::info FLW 952 "$name: [llength $upper_cells] upper tree buffers replaced by $line trunk lines of $cells cells"
  return $inputs
}

proc closer_to {x y first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  set d1 [expr {abs($x1 - $x) + abs($y1 - $y)}]
  set d2 [expr {abs($x2 - $x) + abs($y2 - $y)}]
  return [expr {$d1 < $d2 ? -1 : ($d1 > $d2 ? 1 : 0)}]
}
