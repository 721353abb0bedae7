#-------------------------------------------------------------------------------
# tap_tree.tcl : clock gates and leaf buffers on trunk taps
#-------------------------------------------------------------------------------

# Sourced by post_cts.tcl in place of the trunk over the tree builder's
# tree. The builder's buffers are all removed. Each clock gate clone and
# each leaf buffer drives its registers itself, a clkbuf_16 tap drives a
# group of them, and trunk lines from the controller drive the taps, so
# that no buffer stands above a gate. On the tree of run R32 the buffers
# above the gates took 0.74 ns and the gates up to 0.80 ns on the latest
# unpadded path, and every unit was padded up to it.

set ::tap_leaf_sinks    [expr {[info exists ::env(CLOCK_LEAF_SINKS)] ? $::env(CLOCK_LEAF_SINKS) : 24}]
set ::tap_leaf_span     [expr {[info exists ::env(CLOCK_LEAF_SPAN)] ? $::env(CLOCK_LEAF_SPAN) : 200}]
set ::tap_units         [expr {[info exists ::env(CLOCK_TAP_UNITS)] ? $::env(CLOCK_TAP_UNITS) : 12}]
set ::tap_span          [expr {[info exists ::env(CLOCK_TAP_SPAN)] ? $::env(CLOCK_TAP_SPAN) : 300}]
set ::tap_branch_drivers [expr {[info exists ::env(CLOCK_BRANCH_DRIVERS)] ? $::env(CLOCK_BRANCH_DRIVERS) : 1}]
set ::tap_branch_taps   [expr {[info exists ::env(CLOCK_BRANCH_TAPS)] ? $::env(CLOCK_BRANCH_TAPS) : 4}]
set ::tap_branch_span   [expr {[info exists ::env(CLOCK_BRANCH_SPAN)] ? $::env(CLOCK_BRANCH_SPAN) : 600}]
set ::tap_line_branches [expr {[info exists ::env(CLOCK_LINE_BRANCHES)] ? $::env(CLOCK_LINE_BRANCHES) : 4}]
set ::tap_line_span     [expr {[info exists ::env(CLOCK_LINE_SPAN)] ? $::env(CLOCK_LINE_SPAN) : 1200}]
set ::tap_leaf_master   sky130_fd_sc_hd__clkbuf_8

proc is_gate {inst} {
  return [string match *dlclkp_* [[$inst getMaster] getName]]
}

proc create_clock_buffer {master_name name input loads location} {
  set block  [ord::get_db_block]
  set inst   [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  $inst setLocation {*}[lmap value $location {expr {int($value)}}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Builder's buffers
# Below the root and below every gate, so that the root carries the gates
# and the ungated sinks, and each gate its registers.
proc strip_builder_tree {root} {
  set removed [flatten_buffers $root]
  foreach iterm [input_loads $root] {
    set inst [$iterm getInst]
    if {[is_gate $inst]} {
      set below [driven_net $inst]
      if {$below ne ""} {
        incr removed [flatten_buffers $below]
      }
    }
  }
  return $removed
}

# Returns the input pins of the line heads
proc build_tap_tree {root name} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set ::trunk_macros [macro_boxes]
  set removed [strip_builder_tree $root]

  # Leaf buffers
  set ungated {}
  foreach iterm [input_loads $root] {
    if {![is_tree_cell [$iterm getInst]]} {
      lappend ungated $iterm
    }
  }
  set leaves 0
  foreach part [split_sinks $ungated $::tap_leaf_sinks [expr {$::tap_leaf_span * $micron}]] {
    create_clock_buffer $::tap_leaf_master ${name}_leaf_$leaves $root $part [part_center $part]
    incr leaves
  }

  # Taps
  set units [input_loads $root]
  set taps {}
  foreach part [split_sinks $units $::tap_units [expr {$::tap_span * $micron}]] {
    lappend taps $part
  }

  # Branches and lines
  # Each line runs from the controller to the middle of its branches, and
  # a branch driver at the middle of its taps takes the line on to them,
  # so that the multiplexer drives a few line heads only.
  set placed {}
  set index 0
  foreach part $taps {
    dict set placed $index [list $part [part_center $part]]
    incr index
  }
  set branches {}
  foreach group [split_points [dict keys $placed] $placed $::tap_branch_taps [expr {$::tap_branch_span * $micron}]] {
    lappend branches [list $group [point_center [lmap key $group {lindex [dict get $placed $key] 1}]]]
  }
  set branch_places {}
  set index 0
  foreach branch $branches {
    dict set branch_places $index [list [lindex $branch 0] [lindex $branch 1]]
    incr index
  }

  set start  [[[$root getFirstOutput] getInst] getLocation]
  set line   0
  set cells  0
  set inputs {}
  foreach group [split_points [dict keys $branch_places] $branch_places $::tap_line_branches \
                   [expr {$::tap_line_span * $micron}]] {
    set end    [point_center [lmap key $group {lindex [dict get $branch_places $key] 1}]]
    set length [expr {abs([lindex $end 0] - [lindex $start 0]) + abs([lindex $end 1] - [lindex $start 1])}]
    set repeaters [expr {int(ceil(double($length) / $::trunk_spacing)) - 1}]

    set head [place_trunk_cell ${name}_trunk_${line} $root $start]
    lappend inputs [$head findITerm A]
    set net [driven_net $head]
    incr cells
    for {set step 1} {$step <= $repeaters} {incr step} {
      set point [repeater_point $start $end [expr {$length * $step / ($repeaters + 1)}]]
      set net [driven_net [place_trunk_cell ${name}_trunk_${line}_$step $net $point]]
      incr cells
    }
    set branch 0
    foreach key $group {
      lassign [dict get $branch_places $key] members center
      if {$::tap_branch_drivers} {
        set feed [driven_net [place_trunk_cell ${name}_trunk_${line}_branch_$branch $net $center]]
        incr cells
      } else {
        set feed $net
      }
      set number 0
      foreach member $members {
        lassign [dict get $placed $member] part tap_center
        set tap [place_trunk_cell ${name}_tap_${line}_${branch}_$number $feed $tap_center]
        foreach unit $part {
          $unit disconnect
          $unit connect [driven_net $tap]
        }
        incr number
        incr cells
      }
      incr branch
    }
    incr line
  }

  estimate_parasitics -placement
  utl::info FLW 960 "$name: $removed builder buffers removed, $leaves leaf buffers,\
    [llength $taps] taps on $line trunk lines of $cells cells"
  return $inputs
}

proc point_center {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Keys of located parts in groups of at most size within the diameter,
# halved along the longer side as split_sinks does
proc split_points {keys placed size diameter} {
  set xs [lmap key $keys {lindex [dict get $placed $key] 1 0}]
  set ys [lmap key $keys {lindex [dict get $placed $key] 1 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $keys] <= $size && $width + $height <= $diameter} {
    return [list $keys]
  }
  set axis  [expr {$width >= $height ? 0 : 1}]
  set pairs [lmap key $keys {list $key [lindex [dict get $placed $key] 1 $axis]}]
  set sorted [lmap pair [lsort -integer -index 1 $pairs] {lindex $pair 0}]
  set middle [expr {[llength $sorted] / 2}]
  return [concat [split_points [lrange $sorted 0 [expr {$middle - 1}]] $placed $size $diameter] \
                 [split_points [lrange $sorted $middle end] $placed $size $diameter]]
}
