#-------------------------------------------------------------------------------
# clock_report.tcl : clock tree insertion, skew and utilization
#-------------------------------------------------------------------------------

set mode    $::env(CLOCK_MODE)
set corner  $::env(CLOCK_CORNER)
set project [file dirname [file dirname [file normalize [info script]]]]

set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL: $message"
}

#-------------------------------------------------------------------------------
# Targets
#-------------------------------------------------------------------------------

set insertion_target  {clk_core 3.5 clk_evt 4.0}
set insertion_margin  0.15
set domain_skew_limit 0.6
set shift_skew_limit  0.8

#-------------------------------------------------------------------------------
# Design and views
#-------------------------------------------------------------------------------

set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set cell_libs [dict create \
  ss $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib \
  ff $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib]
set sram_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

if {![dict exists $cell_libs $corner] || $mode ni {func capture shift}} {
  puts "ERROR: no corner '$corner' or mode '$mode'"
  exit 2
}

read_liberty [dict get $cell_libs $corner]
read_liberty $sram_lib
read_db $::env(CLOCK_ODB)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
read_sdc $project/constraints/mg_evb_$mode.sdc

set_propagated_clock [all_clocks]

# The targets are the tree's own delays, so the mode's derates come off.
unset_timing_derate

# A routed layout is read with sign-off's extracted parasitics of the
# corner, a placed one with estimates. The flow's own extraction, with the
# platform's nominal rules, read the mean clk_core latency at ss 0.13 ns and
# its skew 0.13 ns lower than sign-off's maximum rules (run R15).
if {[info exists ::env(CLOCK_PARASITICS)] && $::env(CLOCK_PARASITICS) ne ""} {
  set spef [file join $::env(CLOCK_PARASITICS) [dict get {ss ss_100C_1v60 ff ff_n40C_1v95} $corner].spef]
  if {![file exists $spef]} {
    puts "ERROR: no parasitics at $spef"
    exit 2
  }
  read_spef $spef
  set parasitics [file tail $spef]
} else {
  estimate_parasitics -placement
  set parasitics "placement estimates"
}

puts "clock_report: $mode mode, $corner corner, [file tail $::env(CLOCK_ODB)], $parasitics"

#-------------------------------------------------------------------------------
# Sinks
#-------------------------------------------------------------------------------

# The controllers' sequencers run ahead of the controllers and are no sinks
# of the domain trees. The timer counts the SRAMs' clock pins as register
# clock pins too, but they are no flops: they join the fast domains below
# and stay out of the shift skew.
set flop_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {![string match u_occ_* [get_full_name $pin]]
      && [get_property $cell ref_name] ne "sky130_sram_2kbyte_1rw1r_32x512_8"} {
    lappend flop_pins $pin
  }
}

set sram_pins {}
foreach sram [get_cells -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8" *] {
  foreach pin [get_pins -of_objects $sram] {
    if {[get_property $pin name] in {clk0 clk1}} {
      lappend sram_pins $pin
    }
  }
}

if {[llength $flop_pins] == 0 || [llength $sram_pins] != 16} {
  puts "ERROR: [llength $flop_pins] flop clock pins and [llength $sram_pins] SRAM clock pins found"
  exit 2
}

proc clock_names {pin} {
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_name $clock]
  }
  return [lsort $names]
}

proc arrival {pin} {
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time] || abs($time) > 1e6} {
    fail "no clock arrival at [get_full_name $pin]"
    return ""
  }
  return $time
}

# Arrivals grouped by the one fast clock that reaches each pin
proc group_by_domain {pins} {
  set groups {}
  foreach pin $pins {
    set clocks [clock_names $pin]
    if {$clocks ni {clk_core clk_evt}} {
      fail "[get_full_name $pin] is clocked by '$clocks'"
      continue
    }
    set time [arrival $pin]
    if {$time ne ""} {
      dict lappend groups $clocks [list $time [get_full_name $pin]]
    }
  }
  return $groups
}

#-------------------------------------------------------------------------------
# Report
#-------------------------------------------------------------------------------

proc spread {entries} {
  set sorted [lsort -real -index 0 $entries]
  set total 0.0
  foreach entry $sorted {
    set total [expr {$total + [lindex $entry 0]}]
  }
  return [list [llength $sorted] [lindex $sorted 0] [expr {$total / [llength $sorted]}] [lindex $sorted end]]
}

proc report_group {name entries limit} {
  lassign [spread $entries] count earliest mean latest
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  puts [format "%-10s %6d %8.3f %8.3f %8.3f %8.3f %8.3f" $name $count \
          [lindex $earliest 0] $mean [lindex $latest 0] $skew $limit]
  puts "           earliest [lindex $earliest 1]"
  puts "           latest   [lindex $latest 1]"
  if {$skew > $limit} {
    fail [format "%s skew %.3f ns over %.3f ns" $name $skew $limit]
  }
  return $mean
}

puts ""
puts [format "%-10s %6s %8s %8s %8s %8s %8s" sinks count min mean max skew limit]

if {$mode eq "shift"} {
  set entries {}
  foreach pin $flop_pins {
    if {"clk_shift" ni [clock_names $pin]} {
      fail "[get_full_name $pin] gets no clk_shift"
      continue
    }
    set time [arrival $pin]
    if {$time ne ""} {
      lappend entries [list $time [get_full_name $pin]]
    }
  }
  report_group all_flops $entries $shift_skew_limit
} else {
  set groups [group_by_domain [concat $flop_pins $sram_pins]]
  set means  {}
  foreach domain {clk_core clk_evt} {
    if {![dict exists $groups $domain]} {
      fail "no sink of $domain"
      continue
    }
    dict set means $domain [report_group $domain [dict get $groups $domain] $domain_skew_limit]
  }
}

#-------------------------------------------------------------------------------
# Insertion delay
#-------------------------------------------------------------------------------

# The target applies to the mean arrival, and the spread around it is held
# by the skew limit. Only the slow corner has a target.
if {$mode eq "func"} {
  puts ""
  puts [format "%-10s %8s %8s %8s  %s" insertion mean at_occ below target]
  set misses {}
  foreach {domain controller} {clk_core u_occ_core clk_evt u_occ_evt} {
    if {![dict exists $means $domain]} {
      continue
    }
    set mean   [dict get $means $domain]
    set output [arrival [get_pins $controller.u_mode_mux.u_cell/X]]
    set target [dict get $insertion_target $domain]
    if {$corner eq "ss"} {
      set target_text [format "%.3f +- %.3f" $target $insertion_margin]
      if {abs($mean - $target) > $insertion_margin} {
        lappend misses [format "%s insertion %.3f ns, target %.3f +- %.3f ns" $domain $mean $target $insertion_margin]
      }
    } else {
      set target_text "none at $corner"
    }
    puts [format "%-10s %8.3f %8.3f %8.3f  %s" $domain $mean $output [expr {$mean - $output}] $target_text]
  }
  foreach miss $misses {
    fail $miss
  }
}

#-------------------------------------------------------------------------------
# Head registers against clk1
#-------------------------------------------------------------------------------

# The read data of port 1 is valid only until shortly after clk1 rises, so
# every register loaded from dout1 must be clocked 0.1 to 0.6 ns before its
# macro's clk1, at both corners.
set lead_limits {-0.6 -0.1}

# Registers whose data pins dout1 reaches through buffers
proc head_registers {sram} {
  set registers {}
  set queue {}
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend queue [[$sram findITerm "dout1\[$bit\]"] getNet]
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[regexp {__(buf|dly|clkbuf|clkdlybuf)} $master_name]} {
        lappend queue [[$inst findITerm X] getNet]
      } elseif {[$inst findITerm CLK] ne "NULL"} {
        lappend registers $inst
      }
    }
  }
  return [lsort -unique $registers]
}

if {$mode eq "func"} {
  puts ""
  puts [format "%-34s %6s %8s %8s  %s" "head registers less clk1" count earliest latest window]
  foreach sram [get_cells -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8" *] {
    set name  [get_full_name $sram]
    set edge  [arrival [get_pins $name/clk1]]
    set heads {}
    foreach register [head_registers [[ord::get_db_block] findInst $name]] {
      lappend heads [get_pins [$register getName]/CLK]
    }
    if {$edge eq "" || [llength $heads] < 32} {
      fail "$name: [llength $heads] head registers found on dout1"
      continue
    }
    set leads {}
    foreach head $heads {
      set time [arrival $head]
      if {$time ne ""} {
        lappend leads [expr {$time - $edge}]
      }
    }
    set earliest [tcl::mathfunc::min {*}$leads]
    set latest   [tcl::mathfunc::max {*}$leads]
    lassign $lead_limits low high
    puts [format "%-34s %6d %8.3f %8.3f  %.1f to %.1f" $name [llength $leads] $earliest $latest $low $high]
    if {$earliest < $low || $latest > $high} {
      fail [format "%s: head registers lead clk1 by %.3f to %.3f ns, outside %.1f to %.1f ns" \
              $name $earliest $latest $low $high]
    }
  }
}

#-------------------------------------------------------------------------------
# Utilization
#-------------------------------------------------------------------------------

if {$mode eq "func"} {
  set block      [ord::get_db_block]
  set dbu        [$block getDbUnitsPerMicron]
  set core_area  [expr {double([[$block getCoreArea] dx]) * [[$block getCoreArea] dy] / $dbu / $dbu}]
  set macro_area 0.0
  set cell_area  0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set free_area [expr {$core_area - $macro_area}]
  puts ""
  puts [format "utilization %5.1f%% of the core with the SRAMs" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  puts [format "utilization %5.1f%% of the core outside them (%.0f of %.0f um2)" \
          [expr {100.0 * $cell_area / $free_area}] $cell_area $free_area]
}

puts ""
puts "clock_report: $failures failures"
exit [expr {$failures > 0}]
