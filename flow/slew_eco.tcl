#-------------------------------------------------------------------------------
# slew_eco.tcl : repeaters on routed nets that come near the slew limit
#-------------------------------------------------------------------------------

# Reads 5_3_fillcell.odb and writes 5_route.odb, so that it can run again
# without routing again.
#
# The route stage's ECO judges the nets that it adds on estimates. Where the
# row gap between engines 1 and 2 is full, detailed routing takes such a net
# round the SRAM field: on run R36 six out_data nets, 730 um from port
# buffer to output repeater, ran about 2,200 um on met1 and met2 (3.7 kOhm,
# 0.42 pF) and reached 1.57 ns at ss against 1.0 ns. Each net over 0.9 ns
# therefore gets buf_8 repeaters on its routed path, from the driver to the
# point where the routes to its loads over the threshold part (the load
# itself on a net with one load). The last repeater drives those loads, and
# the others stay on the driver. The slew of a distributed RC line grows
# with the square of its length, so a net at slew s is cut into
# max(2, ceil(sqrt(s / 0.4 ns))) pieces of equal routed length, counted to
# the farthest of those loads, and each piece can reuse the part of the old
# route that it replaces.

set here    [file dirname [info script]]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set report  $reports/5_4_slew_eco.rpt
set scratch $results/5_4_slew_eco
set scratch_reports $reports/5_4_slew_eco

set slew_threshold 0.9
set piece_slew     0.4

# Script of this folder in a session of its own
proc session {script args} {
  set saved {}
  foreach {name value} $args {
    if {[info exists ::env($name)]} {
      lappend saved $name $::env($name)
    } else {
      lappend saved $name ""
    }
    set ::env($name) $value
  }
  set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
  set status [catch {exec [info nameofexecutable] -no_init -exit -threads $threads \
                       [file join $::here $script] >@ stdout 2>@ stderr}]
  foreach {name value} $saved {
    if {$value eq ""} {
      unset ::env($name)
    } else {
      set ::env($name) $value
    }
  }
  return $status
}

proc note {text} {
  set channel [open $::report a]
  puts $channel $text
  close $channel
  puts $text
}

# route_extract.tcl appends its summary line to REPORTS_DIR/5_2_route_eco.rpt,
# so here it reports to the scratch folder, and the line is copied to this
# stage's report. The route stage's report stays as that stage wrote it.
proc extract {odb stem label} {
  file delete -force $::scratch_reports/5_2_route_eco.rpt
  if {[session route_extract.tcl ECO_ODB $odb ECO_SPEF $stem ECO_LABEL $label \
         REPORTS_DIR $::scratch_reports]} {
    error "extraction of $odb failed"
  }
  set channel [open $::scratch_reports/5_2_route_eco.rpt]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  if {[llength $lines] != 1 || ![string match "$label *" [lindex $lines 0]]} {
    error "extraction of $odb left no summary line"
  }
  note [lindex $lines 0]
}

#-------------------------------------------------------------------------------
# Last step: fillers back, written as 5_route.odb
#-------------------------------------------------------------------------------

if {[info exists ::env(ECO_STEP)]} {
  if {$::env(ECO_STEP) ne "fill"} {
    error "unknown ECO_STEP $::env(ECO_STEP)"
  }
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design 5_4_slew_eco/5_2_route_eco.odb 5_1_grt.sdc
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  orfs_write_db $results/5_route.odb
  exit 0
}

file delete -force $report $scratch $scratch_reports
file mkdir $scratch $scratch_reports
extract 5_3_fillcell.odb 5_4_slew_before before

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
source [file join $here global_route.tcl]
source [file join $here clock_tree.tcl]
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
foreach scene {slow fast} {
  read_spef -corner $scene $results/5_4_slew_before_$scene.spef
}
set block [ord::get_db_block]

#-------------------------------------------------------------------------------
# Pins over the threshold
#-------------------------------------------------------------------------------

# The session's limit is lowered to the threshold, and the timer's list of
# violators read. Each line of the list must parse, and the list must hold
# as many pins as the timer counts.
set_max_transition $slew_threshold [current_design]
set expected [sta::max_slew_violation_count]
sta::redirect_string_begin
report_check_types -max_slew -violators -digits 4
set text [sta::redirect_string_end]
set over {}
foreach line [split $text \n] {
  set line [string trim $line]
  if {$line eq "" || [regexp {^(max slew|Pin +Limit +Slew +Slack|-+)$} $line]} {
    continue
  }
  if {![regexp {^(\S+) +([0-9.]+) +([0-9.]+) +(-[0-9.]+) \(VIOLATED\)$} $line -> pin limit slew]} {
    error "unparsed line of the slew report: $line"
  }
  if {![dict exists $over $pin] || [dict get $over $pin] < $slew} {
    dict set over $pin $slew
  }
}
if {[dict size $over] != $expected} {
  error "slew report lists [dict size $over] pins, the timer counts $expected"
}
note "pins over $slew_threshold ns at a scene: [dict size $over]"

# Worst slew and pins over the threshold of each net
set nets {}
set over_pins {}
dict for {pin slew} $over {
  set object [get_pins -quiet $pin]
  if {![llength $object]} {
    set object [get_ports $pin]
  }
  set net [[sta::sta_to_db_net [get_nets -of_objects $object]] getName]
  if {![dict exists $nets $net] || [dict get $nets $net] < $slew} {
    dict set nets $net $slew
  }
  if {[llength [get_pins -quiet $pin]]} {
    dict lappend over_pins $net [sta::sta_to_db_pin $object]
  } else {
    dict lappend over_pins $net [sta::sta_to_db_port $object]
  }
}

#-------------------------------------------------------------------------------
# Routed path of a net
#-------------------------------------------------------------------------------

# The wire as a graph of points; segments are split where another segment
# or a via ends on them, so that branches connect.
proc wire_graph {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set segments {}
  set points {}
  set previous ""
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                  $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set previous ""
      continue
    }
    if {$op in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      dict set points $point 1
      if {$previous ne "" && $previous ne $point} {
        lappend segments [list $previous $point]
      }
      set previous $point
    }
  }
  set edges {}
  foreach segment $segments {
    lassign $segment a b
    lassign $a ax ay
    lassign $b bx by
    set on [list $a $b]
    foreach point [dict keys $points] {
      lassign $point px py
      if {($ax == $bx && $px == $ax && $py > min($ay, $by) && $py < max($ay, $by))
          || ($ay == $by && $py == $ay && $px > min($ax, $bx) && $px < max($ax, $bx))} {
        lappend on $point
      }
    }
    if {$ax == $bx} {
      set on [lsort -integer -index 1 $on]
    } else {
      set on [lsort -integer -index 0 $on]
    }
    for {set i 1} {$i < [llength $on]} {incr i} {
      set p [lindex $on [expr {$i - 1}]]
      set q [lindex $on $i]
      set length [expr {abs([lindex $p 0] - [lindex $q 0]) + abs([lindex $p 1] - [lindex $q 1])}]
      dict lappend edges $p [list $q $length]
      dict lappend edges $q [list $p $length]
    }
  }
  return $edges
}

# Points of the wire on one pin connect through the pin's shape, which the
# router may enter at one point and leave at another.
proc join_pins {edges net} {
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    set inside {}
    foreach point [dict keys $edges] {
      lassign $point x y
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        lappend inside $point
      }
    }
    set inside [lsort -integer -index 0 [lsort -integer -index 1 $inside]]
    for {set i 1} {$i < [llength $inside]} {incr i} {
      set p [lindex $inside [expr {$i - 1}]]
      set q [lindex $inside $i]
      set length [expr {abs([lindex $p 0] - [lindex $q 0]) + abs([lindex $p 1] - [lindex $q 1])}]
      dict lappend edges $p [list $q $length]
      dict lappend edges $q [list $p $length]
    }
  }
  return $edges
}

proc nearest_point {edges x y} {
  set best ""
  set best_distance inf
  foreach point [dict keys $edges] {
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  return $best
}

# Shortest path between two points, empty if none
proc shortest_path {edges from to} {
  set distance [dict create $from 0]
  set previous {}
  set open [list $from]
  set done {}
  while {[llength $open]} {
    set best ""
    foreach point $open {
      if {$best eq "" || [dict get $distance $point] < [dict get $distance $best]} {
        set best $point
      }
    }
    set open [lsearch -all -inline -exact -not $open $best]
    dict set done $best 1
    if {$best eq $to} {
      break
    }
    foreach edge [dict get $edges $best] {
      lassign $edge next length
      if {[dict exists $done $next]} {
        continue
      }
      set through [expr {[dict get $distance $best] + $length}]
      if {![dict exists $distance $next] || $through < [dict get $distance $next]} {
        if {![dict exists $distance $next]} {
          lappend open $next
        }
        dict set distance $next $through
        dict set previous $next $best
      }
    }
  }
  if {![dict exists $done $to]} {
    return {}
  }
  set path [list $to]
  while {[lindex $path 0] ne $from} {
    set path [linsert $path 0 [dict get $previous [lindex $path 0]]]
  }
  return $path
}

proc path_length {path} {
  set total 0
  for {set i 1} {$i < [llength $path]} {incr i} {
    lassign [lindex $path [expr {$i - 1}]] ax ay
    lassign [lindex $path $i] bx by
    set total [expr {$total + abs($ax - $bx) + abs($ay - $by)}]
  }
  return $total
}

# Point at a routed length along the path
proc point_at {path target} {
  set walked 0
  for {set i 1} {$i < [llength $path]} {incr i} {
    lassign [lindex $path [expr {$i - 1}]] ax ay
    lassign [lindex $path $i] bx by
    set length [expr {abs($ax - $bx) + abs($ay - $by)}]
    if {$walked + $length >= $target} {
      set part [expr {$length ? double($target - $walked) / $length : 0}]
      return [list [expr {round($ax + $part * ($bx - $ax))}] [expr {round($ay + $part * ($by - $ay))}]]
    }
    set walked [expr {$walked + $length}]
  }
  return [lindex $path end]
}

proc term_center {term} {
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

#-------------------------------------------------------------------------------
# Snapshot
#-------------------------------------------------------------------------------

remove_fillers

proc inst_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

set before_insts {}
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] [inst_state $inst]
}

#-------------------------------------------------------------------------------
# Repeaters
#-------------------------------------------------------------------------------

global_route -start_incremental

set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
set touched {}
set repeaters 0
set unmended 0
dict for {name slew} $nets {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [$net getWire] eq "NULL"} {
    note "not mended: $name at [format %.3f $slew] ns, no driver or no routed wire"
    incr unmended
    continue
  }

  # Loads over the threshold are far, the others near; with only the
  # driver over, every load is far.
  set far {}
  set near {}
  set near_ports 0
  foreach load [input_loads $net] {
    if {$load in [dict get $over_pins $name]} {
      lappend far $load
    } else {
      lappend near $load
    }
  }
  foreach port [$net getBTerms] {
    if {$port in [dict get $over_pins $name]} {
      lappend far $port
    } else {
      incr near_ports
    }
  }
  if {![llength $far]} {
    set far [concat $near [$net getBTerms]]
    set near {}
    set near_ports 0
  }
  if {$near_ports} {
    note "not mended: $name at [format %.3f $slew] ns, a port below the threshold"
    incr unmended
    continue
  }

  # Routed paths from the driver to the far loads, and their common part
  set edges [join_pins [wire_graph [$net getWire]] $net]
  set start [nearest_point $edges {*}[term_center $driver]]
  set paths {}
  foreach load $far {
    lappend paths [shortest_path $edges $start [nearest_point $edges {*}[term_center $load]]]
  }
  if {"" in $paths} {
    note "not mended: $name at [format %.3f $slew] ns, no routed path between its pins"
    incr unmended
    continue
  }
  set common [lindex $paths 0]
  foreach path $paths {
    set index 0
    while {$index < [llength $common] && [lindex $common $index] eq [lindex $path $index]} {
      incr index
    }
    set common [lrange $common 0 [expr {$index - 1}]]
  }
  set shared [path_length $common]
  set length $shared
  foreach path $paths {
    set length [expr {max($length, [path_length $path])}]
  }
  set pieces [expr {max(2, int(ceil(sqrt($slew / $piece_slew))))}]
  if {$shared < $length / $pieces / 2} {
    note "not mended: $name at [format %.3f $slew] ns, its far loads part within [expr {$shared / 1000}] um of the driver"
    incr unmended
    continue
  }

  # Repeaters from the load back to the driver: each takes the net's load
  # side, and the driver moves to a new net ahead of it, so that the net
  # keeps its far loads and a port net its name. No repeater goes beyond
  # the point where the far loads part.
  set sites {}
  set below $net
  set placed {}
  for {set i [expr {$pieces - 1}]} {$i >= 1} {incr i -1} {
    set target [expr {min($shared, $length * $i / $pieces)}]
    if {$target in $placed} {
      continue
    }
    lappend placed $target
    set site  [point_at $common $target]
    set cell  "eco_slew_$repeaters"
    set inst  [odb::dbInst_create $block $buffer_master $cell]
    set above [odb::dbNet_create $block ${cell}_net]
    $driver disconnect
    $driver connect $above
    [$inst findITerm A] connect $above
    [$inst findITerm X] connect $below
    $inst setLocation {*}$site
    $inst setPlacementStatus PLACED
    dict set touched [$below getName] $below
    dict set touched [$above getName] $above
    set below $above
    set sites [linsert $sites 0 "([expr {[lindex $site 0] / 1000}], [expr {[lindex $site 1] / 1000}])"]
    incr repeaters
  }

  # Near loads go back to the driver
  foreach load $near {
    $load disconnect
    $load connect $below
  }
  set split ""
  if {[llength $far] + [llength $near] > 1} {
    set split [format ", %d far loads, %d near, parting at %d um" [llength $far] [llength $near] \
                 [expr {$shared / 1000}]]
  }
  note [format "%s at %.3f ns: routed %d um, %d pieces, repeaters at %s%s" $name $slew \
          [expr {$length / 1000}] $pieces [join $sites " "] $split]
}
note "repeaters $repeaters, nets not mended $unmended"

if {$repeaters == 0} {
  file copy -force $results/5_3_fillcell.odb $results/5_route.odb
  note "verdict done"
  exit 0
}

# Only the new cells move in the legalization (and the tie cells, whose
# padding the legalizer honours only while they may move).
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_insts $name] && [$inst getPlacementStatus] eq "PLACED"
      && [[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
source [file join $here placement_padding.tcl]
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets of every cell that moved lose their wires too
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_insts $name] && [dict get $before_insts $name] eq [inst_state $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
note "nets rerouted [dict size $touched]"

global_connect
global_route -end_incremental -congestion_report_file $scratch_reports/congestion.rpt

# Detailed routing in the scratch folder, which holds the flow constraints
# that the session reads; a pin left without an access point loses its
# net's wires and a new session starts.
file copy -force $results/5_1_grt.sdc $scratch/5_1_grt.sdc
set attempt 0
while {1} {
  orfs_write_db $scratch/5_2_route_eco_placed.odb
  file delete -force $scratch/5_2_route_eco_pins.txt
  set status [session route_eco_drt.tcl RESULTS_DIR $scratch REPORTS_DIR $scratch_reports]
  if {!$status && [file exists $scratch/5_2_route_eco.odb]} {
    break
  }
  if {![file exists $scratch/5_2_route_eco_pins.txt] || [incr attempt] > 8} {
    error "detailed routing of the repeaters failed (attempt [expr {$attempt + 1}])"
  }
  set channel [open $scratch/5_2_route_eco_pins.txt]
  set pins [split [string trim [read $channel]] \n]
  close $channel
  foreach pin $pins {
    regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ ""} $inst_name]]
    }
    set net [[$inst findITerm $term_name] getNet]
    note "no access point at $pin: wires of [$net getName] removed"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

if {[session slew_eco.tcl ECO_STEP fill]} {
  error "fill after the repeaters failed"
}
extract 5_route.odb 5_4_slew_after after
note "verdict done"
