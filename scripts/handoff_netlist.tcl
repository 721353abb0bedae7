#-------------------------------------------------------------------------------
# handoff_netlist.tcl : hand-off netlist and parasitics in OpenSTA
#-------------------------------------------------------------------------------

set views   $::env(HANDOFF_DIR)
set corner  $::env(HANDOFF_CORNER)
set mode    $::env(HANDOFF_MODE)
set netlist $::env(HANDOFF_NETLIST)
set report_file $::env(HANDOFF_REPORT)

set report [open $report_file w]
proc note {text} {
  puts $text
  puts $::report $text
}

set failures 0
proc fail {message} {
  incr ::failures
  note "FAIL: $message"
}

# Warnings of a step are failures: a black box, a net the parasitics name and
# the netlist lacks, or a constraint that matches nothing.
proc step {name body} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $body} message]
  set output [sta::redirect_string_end]
  puts -nonewline $output
  foreach line [split $output "\n"] {
    if {[regexp {^(Warning|Error)} $line]} {
      fail "$name: $line"
    }
  }
  if {$status} {
    fail "$name: $message"
    note "handoff_netlist: $::failures failures"
    close $::report
    exit 1
  }
  return $output
}

set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set cell_libs [dict create \
  ss sky130_fd_sc_hd__ss_100C_1v60.lib \
  tt sky130_fd_sc_hd__tt_025C_1v80.lib \
  ff sky130_fd_sc_hd__ff_n40C_1v95.lib]

#-------------------------------------------------------------------------------
# Netlist
#-------------------------------------------------------------------------------

read_liberty $cell_lib_dir/[dict get $cell_libs $corner]
read_liberty $::env(HANDOFF_SRAM_LIB)
step "read $netlist" {
  read_verilog $views/$netlist
  link_design mg_evb
}

set cells [get_cells *]
set macros 0
foreach cell $cells {
  if {[string match sky130_sram_* [get_property $cell ref_name]]} {
    incr macros
  }
}
note "Netlist $netlist at $corner: [llength $cells] instances, $macros SRAMs, [llength [get_ports *]] ports"

# The supply netlist goes no further than its link.
if {$netlist ne "mg_evb.v"} {
  foreach supply {VPWR VGND} {
    if {[get_ports -quiet $supply] eq ""} {
      fail "$netlist has no supply port $supply"
    }
  }
  note "handoff_netlist: $failures failures"
  close $report
  exit 0
}

#-------------------------------------------------------------------------------
# Parasitics
#-------------------------------------------------------------------------------

step "read mg_evb_$corner.spef" {
  read_spef $views/mg_evb_$corner.spef
}

# The annotation is read once for each corner, in the functional session.
if {$mode eq "func"} {
  set annotation [step "parasitic annotation" {
    report_parasitic_annotation -report_unannotated
  }]

  # A driver without parasitics is fine where its net has no load: the
  # router drew no wire there. Any other is a net the extraction missed.
  set section ""
  set counts {}
  set loadless {}
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} {
      dict set counts $section $count
      continue
    }
    set name [string trim $line]
    if {$name eq "" || $section eq ""} {
      continue
    }
    if {$section eq "partially unannotated"} {
      fail "partially annotated net at $name"
      continue
    }
    if {[string first / $name] < 0} {
      set net [get_nets -quiet $name]
      set kind "port"
    } else {
      set net [get_nets -quiet -of_objects [get_pins $name]]
      set kind [get_property [get_cells -of_objects [get_pins $name]] ref_name]/[lindex [split $name /] end]
    }
    set loads 0
    if {$net ne ""} {
      set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {$loads} {
      fail "net at $name has $loads loads and no parasitics"
    } else {
      regsub {\[\d+\]$} $kind {} kind
      dict incr loadless $kind
    }
  }
  foreach section {unannotated {partially unannotated}} {
    if {![dict exists $counts $section]} {
      fail "the annotation report has no count of $section drivers"
    }
  }
  if {[dict exists $counts unannotated]} {
    note "Parasitics mg_evb_$corner.spef: [dict get $counts unannotated] drivers unannotated,\
      [expr {[dict get $counts unannotated] - [tcl::mathop::+ 0 {*}[dict values $loadless]]}] of them with a load"
  }
  if {[dict size $loadless]} {
    note "Unannotated drivers without a load, by cell and pin:"
    foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $loadless] {
      note [format "  %6d  %s" $count $kind]
    }
  }
}

#-------------------------------------------------------------------------------
# Mode constraints
#-------------------------------------------------------------------------------

# As in the flow's mode reports: the port budgets count from the tree.
set ::clock_tree_built 1
step "read mg_evb_$mode.sdc" {
  read_sdc $views/constraints/mg_evb_$mode.sdc
  set_propagated_clock [all_clocks]
}
note [format "Mode %s at %s: setup WNS %.3f ns, hold WNS %.3f ns" $mode $corner \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

note "handoff_netlist: $failures failures"
close $report
