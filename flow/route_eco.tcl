#-------------------------------------------------------------------------------
# route_eco.tcl : slew, capacitance and hold repair on the routed layout
#-------------------------------------------------------------------------------

# A stage of its own between detailed routing and fill: it reads
# 5_2_route.odb, keeps it as 5_2_route_pre_eco.odb and writes the repaired
# layout back as 5_2_route.odb.
#
# The antenna diodes load long nets after the repairs of global routing, so
# pins break the 1 ns transition limit at ss (1,636 on the layout of run
# R13), and hold at ff moves with them (-0.201 ns at global route in R13).
# This stage times the routed layout on extracted parasitics, repairs slew,
# capacitance and hold with the flow's resizer, legalizes only the new and
# resized cells, and reroutes the nets whose pins changed.

set here [file dirname [info script]]

# Parasitics of a routed database, from route_extract.tcl in its own session
proc extract {odb spef} {
  set ::env(ECO_ODB)  $odb
  set ::env(ECO_SPEF) $spef
  set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
  exec [info nameofexecutable] -no_init -exit -threads $threads \
    [file join $::here route_extract.tcl] >@ stdout 2>@ stderr
}

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file copy -force $results/5_2_route.odb $results/5_2_route_pre_eco.odb
extract 5_2_route_pre_eco.odb 5_2_route_pre_eco.spef

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_pre_eco.odb 5_1_grt.sdc
source [file join $here global_route.tcl]
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
read_spef $results/5_2_route_pre_eco.spef
set block [ord::get_db_block]

# Worst hold and setup slack per scene and the count of slew and
# capacitance misses, one line a call
proc summary {label} {
  set line [format "%-8s" $label]
  foreach scene_name $::env(CORNERS) {
    set scene [sta::find_scene $scene_name]
    append line [format "  %s setup %7.3f hold %7.3f" $scene_name \
      [expr {[sta::worst_slack_scene $scene max] * 1e9}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
  }
  append line [format "  slew misses %d  capacitance misses %d" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  return $line
}

set lines [list [summary before]]
puts [lindex $lines end]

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

# Nets that the repair adds or changes have no extracted parasitics; the
# resizer estimates them from the placement (EST-0027 warnings).
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -hold -hold_margin 0.02 -verbose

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

# Detailed routing keeps the wires of the nets not touched. It stops on a pin
# that its existing neighbours leave without an access point (DRT-1231, on
# nets that the edits did not touch): those nets lose their wires too, and
# it runs again.
proc route_once {} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt \
      -output_maze $::env(RESULTS_DIR)/maze_eco.log -droute_end_iter 64 -verbose 1
  } message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    return {}
  }
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
  if {![llength $pins]} {
    error "detailed routing stopped: $message"
  }
  return [lmap {match pin} $pins {set pin}]
}

set attempt 0
while {[llength [set pins [route_once]]]} {
  if {[incr attempt] > 8} {
    error "detailed routing still stops on pins without access after 8 attempts"
  }
  foreach pin $pins {
    regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ ""} $inst_name]]
    }
    set iterm [$inst findITerm $term_name]
    set net   [$iterm getNet]
    lappend lines "no access point at $pin: wires of [$net getName] removed"
    puts [lindex $lines end]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# One round of antenna repair, as after the first detailed routing
if {[check_antennas]} {
  repair_antennas
  route_once
}
check_antennas -report_file $reports/eco_antennas.log

orfs_write_db $results/5_2_route_eco.odb
extract 5_2_route_eco.odb 5_2_route_eco.spef
read_spef $results/5_2_route_eco.spef
lappend lines [summary after]
lappend lines "verdict done"
puts [join [lrange $lines end-1 end] \n]

set channel [open $reports/5_2_route_eco.rpt w]
puts $channel [join $lines \n]
close $channel
file copy -force $results/5_2_route_eco.odb $results/5_2_route.odb
