#-------------------------------------------------------------------------------
# clock_budget.tcl : clock latency by tree segment at ss
#-------------------------------------------------------------------------------

# Runs as an ORFS run script on the clock tree's database. BUDGET_ODB and
# BUDGET_SDC name other files of the results folder, BUDGET_SPEF extracted
# parasitics in place of the placement estimate, and BUDGET_REPORT a copy
# of the table.
set design      [expr {[info exists ::env(BUDGET_ODB)] ? $::env(BUDGET_ODB) : "4_cts.odb"}]
set constraints [expr {[info exists ::env(BUDGET_SDC)] ? $::env(BUDGET_SDC) : "4_cts.sdc"}]
set project     [file dirname [file dirname [file normalize [info script]]]]
set scene       slow

proc stop {message} {
  puts "ERROR: clock_budget: $message"
  exit 2
}

#-------------------------------------------------------------------------------
# Design and views
#-------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source $project/flow/clock_tree.tcl

load_design $design $constraints
set_propagated_clock [all_clocks]
if {[info exists ::env(BUDGET_SPEF)]} {
  read_spef $::env(BUDGET_SPEF)
  set parasitics "extracted parasitics"
} else {
  estimate_parasitics -placement
  set parasitics "placement parasitics"
}

set block [ord::get_db_block]

#-------------------------------------------------------------------------------
# Built tree
#-------------------------------------------------------------------------------

# A placed database has the controllers and their registers but no buffer
# between them, and its arrivals would read as a budget of bare wires.
set domains {clk_core u_occ_core clk_evt u_occ_evt}
foreach {clock controller} $domains {
  set multiplexer [$block findInst $controller.u_mode_mux.u_cell]
  if {$multiplexer eq "NULL"} {
    stop "$design has no $controller.u_mode_mux.u_cell"
  }
  set root($clock) [driven_net $multiplexer]
  set buffers 0
  foreach cell [tree_cells_below $root($clock)] {
    incr buffers [is_buffer $cell]
  }
  if {!$buffers} {
    stop "$design has no clock tree: no buffer below $controller"
  }
}

# SRAM clock pins
foreach sram [sram_insts] {
  foreach name {clk0 clk1} {
    if {[[$sram findITerm $name] getNet] eq "NULL"} {
      stop "$design: [$sram getName]/$name is not connected"
    }
  }
}

#-------------------------------------------------------------------------------
# Arrivals
#-------------------------------------------------------------------------------

# The path iterators read arrivals that only a timing update fills in.
sta::worst_slack_cmd max

# Pins of the clock network also carry data arrivals (the multiplexers'
# select pins) and clk_shift, which the path tags tell apart.
proc clock_arrival {pin clock} {
  set pattern "^\\S+ $::scene \\^max $clock \\^ \\(clock prop\\)"
  set vertex  [lindex [$pin vertices] 0]
  set paths   [$vertex path_iterator rise max]
  set found   {}
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp $pattern [$path tag]]} {
      continue
    }
    set time [expr {[$path arrival] * 1e9}]
    if {![llength $found] || $time > [lindex $found 0]} {
      set found [list $time $path]
    }
  }
  $paths finish
  if {![llength $found]} {
    stop "no $clock arrival at [get_full_name $pin] in scene $::scene"
  }
  return $found
}

# Arrival and previous pin, cached
proc pin_time {pin clock} {
  set name [get_full_name $pin]
  if {![info exists ::pin_times($name)]} {
    lassign [clock_arrival $pin $clock] time path
    set pins [$path pins]
    set ::pin_times($name)  $time
    set ::pin_before($name) [expr {[llength $pins] > 1 ? [get_full_name [lindex $pins 1]] : ""}]
  }
  return $::pin_times($name)
}

#-------------------------------------------------------------------------------
# Segments
#-------------------------------------------------------------------------------

set segments {port occ trunk tree gate leaf wire clk1 balance}

# Clock path hops from the port
proc sink_hops {pin clock} {
  lassign [clock_arrival $pin $clock] arrival path
  set pins  [lreverse [$path pins]]
  set names [lmap item $pins {get_full_name $item}]
  set cells [lmap item $pins {
    expr {[$item is_top_level_port] ? "" : [sta::sta_to_db_inst [$item instance]]}
  }]
  set insts [lmap cell $cells {expr {$cell eq "" ? "" : [$cell getName]}}]

  # Controller span
  set first [lsearch -glob $insts u_occ_*]
  set last  [lindex [lsearch -all -glob $insts u_occ_*] end]
  if {$first < 0} {
    stop "the $clock path to [get_full_name $pin] passes no controller"
  }

  # The clk1 tap and its pads each drive one pin, the next pad or the
  # macro. A balance cell ahead of the tap also drives the gate beside it.
  set clk1_cells {}
  if {[string match *.u_macro/clk1 [lindex $names end]]} {
    for {set index [expr {[llength $pins] - 2}]} {$index > $last} {incr index -2} {
      set net [driven_net [lindex $cells $index]]
      if {![string match clock_delay_* [lindex $insts $index]] || [llength [input_loads $net]] != 1} {
        break
      }
      lappend clk1_cells [lindex $insts $index]
    }
  }

  # Hop segments
  set hops   {}
  set gated  0
  set before [pin_time [lindex $pins 0] $clock]
  for {set index 1} {$index < [llength $pins]} {incr index} {
    set from   [lindex $insts [expr {$index - 1}]]
    set to     [lindex $insts $index]
    set time   [pin_time [lindex $pins $index] $clock]
    if {$::pin_before([lindex $names $index]) ne [lindex $names [expr {$index - 1}]]} {
      lappend ::off_path [lindex $names $index]
    }
    set delay  [expr {$time - $before}]
    set before $time
    set kind   [expr {$from eq $to && $to ne "" ? "cell" : "wire"}]
    set master [expr {$kind eq "cell" ? [[[lindex $cells $index] getMaster] getName] : ""}]
    if {$index <= $first} {
      set segment port
    } elseif {$index <= $last} {
      set segment occ
    } elseif {$kind eq "wire"} {
      set segment [expr {[string match ${clock}_trunk_* $from] && [string match ${clock}_trunk_* $to]
                         ? "trunk" : "wire"}]
    } elseif {[string match ${clock}_trunk_* $to]} {
      set segment trunk
    } elseif {[string match *dlclkp_* $master]} {
      set segment gate
      set gated   1
    } elseif {$to in $clk1_cells} {
      set segment clk1
    } elseif {[string match clock_delay_* $to]} {
      set segment balance
    } else {
      set segment [expr {$gated ? "leaf" : "tree"}]
    }
    lappend hops [list $segment $kind [lindex $names [expr {$index - 1}]] [lindex $names $index] \
                    $delay $time $master]
  }
  return [list $arrival $hops $clk1_cells]
}

#-------------------------------------------------------------------------------
# Sinks
#-------------------------------------------------------------------------------

proc iterm_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Head registers
set head_names {}
foreach sram [sram_insts] {
  foreach iterm [head_clock_pins $sram] {
    dict set head_names [get_full_name [iterm_pin $iterm]] 1
  }
}

# Segment sums of each sink
set worst_check 0.0
set clk1_cells  {}
set off_path    {}
foreach {clock controller} $domains {
  # The latches' GATE_N pins (scan lockup latches) are no register clocks.
  set budgets {}
  set latches($clock) 0
  foreach iterm [tree_sinks $root($clock)] {
    if {[[$iterm getMTerm] getName] ne "CLK" && ![[[$iterm getInst] getMaster] isBlock]} {
      incr latches($clock)
      continue
    }
    set pin [iterm_pin $iterm]
    lassign [sink_hops $pin $clock] arrival hops cells
    set entry [dict create {*}[concat {*}[lmap segment $segments {list $segment 0.0}]]]
    foreach hop $hops {
      lassign $hop segment kind from to delay
      dict set entry $segment [expr {[dict get $entry $segment] + $delay}]
    }
    dict set entry total [tcl::mathop::+ {*}[dict values $entry]]
    dict set entry sta   $arrival
    dict set budgets [get_full_name $pin] $entry
    lappend clk1_cells {*}$cells
    set worst_check [expr {max($worst_check, abs([dict get $entry total] - $arrival))}]
  }
  if {![dict size $budgets]} {
    stop "no sink below $controller"
  }
  set sinks($clock) $budgets
}
set clk1_cells [lsort -unique $clk1_cells]

#-------------------------------------------------------------------------------
# Table
#-------------------------------------------------------------------------------

proc short {master} {
  return [string map {sky130_fd_sc_hd__ ""} $master]
}

# Sinks by arrival
proc sorted_names {budgets} {
  set pairs {}
  dict for {name entry} $budgets {
    lappend pairs [list $name [dict get $entry sta]]
  }
  return [lmap pair [lsort -real -index 1 $pairs] {lindex $pair 0}]
}

# Column means
proc row {label entries} {
  set line [format "%-17s %5d" $label [llength $entries]]
  set mean {}
  foreach column [concat $::segments total sta] {
    set sum 0.0
    foreach entry $entries {
      set sum [expr {$sum + [dict get $entry $column]}]
    }
    dict set mean $column [expr {$sum / [llength $entries]}]
    append line [format " %6.3f" [dict get $mean $column]]
  }
  append line [format " %6.2f" [expr {1000 * ([dict get $mean total] - [dict get $mean sta])}]]
  return $line
}

set lines {}
lappend lines "clock_budget: $design, $constraints, $parasitics, scene $scene, rising edge, ns"

# Table header
set header [format "%-17s %5s" group sinks]
foreach column {port occ trunk tree gate leaf wire clk1 bal total sta check} {
  append header [format " %6s" $column]
}

# Domain rows
set latest_sinks {}
foreach {clock controller} $domains {
  set budgets $sinks($clock)
  set names   [sorted_names $budgets]
  set notes   [list "latest   [lindex $names end]" "earliest [lindex $names 0]"]
  dict set latest_sinks $clock [lindex $names end]

  lappend lines "" $header
  lappend lines [row "$clock mean" [dict values $budgets]]
  lappend lines [row "$clock latest" [list [dict get $budgets [lindex $names end]]]]
  lappend lines [row "$clock earliest" [list [dict get $budgets [lindex $names 0]]]]

  # The sink that arrives last without balance cells and clk1 pads sets the
  # level that the balance pads every other sink up to.
  set natural [lmap {name entry} $budgets {
    list $name [expr {[dict get $entry total] - [dict get $entry balance] - [dict get $entry clk1]}]
  }]
  set unpadded [lindex [lsort -real -index 1 $natural] end 0]
  if {[info exists ::env(BUDGET_SINKS)]} {
    set channel [open $::env(BUDGET_SINKS).$clock w]
    foreach pair [lsort -real -decreasing -index 1 $natural] {
      lassign $pair name time
      set entry [dict get $budgets $name]
      puts $channel [format "%.3f %s %s" $time $name [lmap segment $::segments {format %.3f [dict get $entry $segment]}]]
    }
    close $channel
  }
  lappend lines [row "$clock unpadded" [list [dict get $budgets $unpadded]]]
  lappend notes "unpadded $unpadded"

  # clk1 and head registers
  if {$clock eq "clk_core"} {
    set groups {}
    dict for {name entry} $budgets {
      if {[string match *.u_macro/clk1 $name]} {
        dict set groups clk1 $name $entry
      }
      if {[dict exists $head_names $name]} {
        dict set groups head $name $entry
      }
    }
    foreach {group label} {clk1 "clk1" head "head registers"} {
      if {![dict exists $groups $group]} {
        stop "no $label sink in $clock"
      }
      set members [dict get $groups $group]
      set latest  [lindex [sorted_names $members] end]
      lappend lines [row "$group mean" [dict values $members]]
      lappend lines [row "$group latest" [list [dict get $members $latest]]]
      lappend notes [format "%-8s %s" $group $latest]
    }
  }

  # Balance cells by master
  set masters {}
  set count   0
  foreach cell [tree_cells_below $root($clock)] {
    set name [$cell getName]
    if {[string match clock_delay_* $name] && $name ni $clk1_cells} {
      dict incr masters [short [[$cell getMaster] getName]]
      incr count
    }
  }
  set mix [join [lmap {master number} $masters {list $number $master}] ", "]
  lappend lines "$clock: [dict size $budgets] sinks, $count balance cells ($mix), $latches($clock) latch enables left out"
  foreach note $notes {
    lappend lines "  $note"
  }
}

# Column legend
lappend lines ""
lappend lines "port    port drive (SDC driving cell), port buffer, insertion pads and wires to the controller"
lappend lines "occ     controller cells, first u_occ_ input to last u_occ_ output"
lappend lines "trunk   trunk cells and the wires between them"
lappend lines "tree    tree-builder buffers above the clock gate, or all of them on ungated paths"
lappend lines "gate    clock gate cell"
lappend lines "leaf    tree-builder buffers below the clock gate"
lappend lines "wire    other wires after the controller"
lappend lines "clk1    clk1 tap and pads"
lappend lines "bal     balance cells: other clock_delay_ cells after the controller"
lappend lines "check   total less the STA arrival, ps"
lappend lines [format "largest check over all sinks %.3f ps" [expr {1000 * $worst_check}]]
lappend lines "pins whose latest arrival comes by another path: [llength [lsort -unique $off_path]]"

#-------------------------------------------------------------------------------
# Latest paths
#-------------------------------------------------------------------------------

dict for {clock name} $latest_sinks {
  lassign [sink_hops [get_pins $name] $clock] arrival hops

  # A wire delay is shown on the cell or sink that it feeds.
  set rows   [list [list 0 [lindex $hops 0 2] "" port "" "" [expr {[lindex $hops 0 5] - [lindex $hops 0 4]}]]]
  set counts {}
  set wire   0.0
  foreach hop $hops {
    lassign $hop segment kind from to delay time master
    if {$kind eq "wire"} {
      set wire [expr {$wire + $delay}]
      continue
    }
    dict incr counts $segment
    lappend rows [list [llength $rows] [file dirname $to] [short $master] $segment \
                    [format %.3f $wire] [format %.3f $delay] $time]
    set wire 0.0
  }
  lappend rows [list sink $name "" "" [format %.3f $wire] "" $arrival]

  # Path listing
  set width  [tcl::mathfunc::max {*}[lmap row $rows {string length [lindex $row 1]}]]
  set layout "  %-5s %-${width}s %-16s %-7s %6s %6s %7s"
  set mix    [join [lmap {segment number} $counts {list $number $segment}] ", "]
  lappend lines ""
  lappend lines [format "%s latest path, %.3f ns, %d cells (%s)" $clock $arrival \
                   [tcl::mathop::+ {*}[dict values $counts]] $mix]
  lappend lines [format $layout level cell master segment wire delay arrival]
  foreach row $rows {
    lappend lines [format $layout {*}[lreplace $row 6 6 [format %.3f [lindex $row 6]]]]
  }
}

foreach line $lines {
  puts $line
}

# Report file
if {[info exists ::env(BUDGET_REPORT)]} {
  set channel [open $::env(BUDGET_REPORT) w]
  puts $channel [join $lines \n]
  close $channel
}

# Sum and path checks
set tolerance 0.001
if {$worst_check > $tolerance} {
  puts [format "FAIL: clock_budget: segments and STA arrival differ by up to %.3f ps" [expr {1000 * $worst_check}]]
  exit 1
}
if {[llength $off_path]} {
  puts "FAIL: clock_budget: [llength [lsort -unique $off_path]] pins have a later arrival by another path,\
        first [lindex $off_path 0]"
  exit 1
}
