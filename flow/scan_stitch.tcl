#-------------------------------------------------------------------------------
# scan_stitch.tcl : sixteen balanced scan chains by location
#-------------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set chain_count  16
set band_height  [expr {50 * $dbu}]
set lockup       [$db findMaster sky130_fd_sc_hd__dlxtn_1]

proc scan_flop_pins {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} {
    set clock [$inst findITerm CLK_N]
  }
  return [list $clock [$inst findITerm D] [$inst findITerm Q] [$inst findITerm SCD]]
}

# Scan flops and their domains
set flops {}
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [scan_flop_pins $inst] clock_pin
  set domain ""
  foreach clock [get_property [get_pins -of_objects [get_cells [$inst getName]] \
                                 -filter "name == [[$clock_pin getMTerm] getName]"] clocks] {
    if {[get_name $clock] in {clk_core clk_evt}} {
      set domain [get_name $clock]
    }
  }
  if {$domain eq ""} {
    utl::error FLW 921 "scan flop [$inst getName] is clocked by neither clk_core nor clk_evt"
  }
  dict set flops $inst $domain
}

# Flops whose output feeds only the next flop's data pin stay adjacent, so a
# synchronizer's first stage is always followed by its second stage.
set successor   {}
set predecessor {}
dict for {inst domain} $flops {
  lassign [scan_flop_pins $inst] clock_pin data_pin output_pin
  set loads {}
  foreach iterm [[$output_pin getNet] getITerms] {
    if {[$iterm getInst] ne $inst && [$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [[$output_pin getNet] getBTerms] ne ""} {
    continue
  }
  set load_inst [[lindex $loads 0] getInst]
  if {![dict exists $flops $load_inst] || [dict get $flops $load_inst] ne $domain
      || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
    continue
  }
  dict set successor $inst $load_inst
  dict set predecessor $load_inst $inst
}

set units {}
set placed {}
dict for {inst domain} $flops {
  if {[dict exists $predecessor $inst] || [dict exists $placed $inst]} {
    continue
  }
  set members [list $inst]
  dict set placed $inst 1
  while {[dict exists $successor [lindex $members end]]} {
    set next [dict get $successor [lindex $members end]]
    if {[dict exists $placed $next]} {
      break
    }
    lappend members $next
    dict set placed $next 1
  }
  lassign [[lindex $members 0] getLocation] x y
  lappend units [list $domain $x $y $members]
}
dict for {inst domain} $flops {
  if {![dict exists $placed $inst]} {
    lassign [$inst getLocation] x y
    lappend units [list $domain $x $y [list $inst]]
  }
}

# Stripes of equal flop count from west to east
set flop_total [dict size $flops]
set stripes    [lrepeat $chain_count {}]
set filled     0
foreach unit [lsort -integer -index 1 $units] {
  set stripe [expr {min($chain_count - 1, $filled * $chain_count / $flop_total)}]
  lset stripes $stripe [concat [lindex $stripes $stripe] [list $unit]]
  incr filled [llength [lindex $unit 3]]
}

# Every chain starts and ends on clk_core flops, so that scan_in and scan_out
# are timed against clk_core in the functional and capture modes. A stripe
# short of them borrows the nearest from its neighbours.
proc core_units {stripe} {
  return [lsearch -all -inline -index 0 $stripe clk_core]
}
for {set index 0} {$index < $chain_count} {incr index} {
  while {[llength [core_units [lindex $stripes $index]]] < 2} {
    set source [expr {$index + 1 < $chain_count ? $index + 1 : $index - 1}]
    set donor  [lsort -integer -index 1 [core_units [lindex $stripes $source]]]
    if {[llength $donor] < 3} {
      utl::error FLW 924 "scan chain $index finds no clk_core flops to start and end on"
    }
    set unit [expr {$source > $index ? [lindex $donor 0] : [lindex $donor end]}]
    lset stripes $source [lsearch -exact -all -inline -not [lindex $stripes $source] $unit]
    lset stripes $index [concat [lindex $stripes $index] [list $unit]]
  }
}

proc serpentine {units band_height} {
  set bands {}
  foreach unit $units {
    dict lappend bands [expr {[lindex $unit 2] / $band_height}] $unit
  }
  set ordered {}
  set forward 1
  foreach band [lsort -integer [dict keys $bands]] {
    set row [lsort -integer -index 1 [dict get $bands $band]]
    if {!$forward} {
      set row [lreverse $row]
    }
    set ordered [concat $ordered $row]
    set forward [expr {!$forward}]
  }
  return $ordered
}

# Chain order: south clk_core flops, clk_evt flops, north clk_core flops
set chains {}
foreach stripe $stripes {
  set core [lsort -integer -index 2 [core_units $stripe]]
  set evt  [lsearch -all -inline -index 0 $stripe clk_evt]
  set half [expr {[llength $core] / 2}]
  set south [serpentine [lrange $core 0 [expr {$half - 1}]] $band_height]
  set north [serpentine [lrange $core $half end] $band_height]
  set order {}
  foreach unit [concat $south [serpentine $evt $band_height] $north] {
    foreach inst [lindex $unit 3] {
      lappend order $inst
    }
  }
  lappend chains $order
}

# Stitching
set latch_count 0
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set index 0} {$index < $chain_count} {incr index} {
  set order [lindex $chains $index]

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_in_$index]
    $scan_in connect $net
  }

  set previous ""
  foreach inst $order {
    lassign [scan_flop_pins $inst] clock_pin data_pin output_pin shift_pin
    if {$previous ne "" && [dict get $flops $previous] ne [dict get $flops $inst]} {
      lassign [scan_flop_pins $previous] previous_clock
      set latch [odb::dbInst_create $block $lockup scan_lockup_${index}_$latch_count]
      [$latch findITerm D] connect $net
      [$latch findITerm GATE_N] connect [$previous_clock getNet]
      set net [odb::dbNet_create $block scan_lockup_${index}_${latch_count}_q]
      [$latch findITerm Q] connect $net
      $latch setLocation {*}[$inst getLocation]
      $latch setPlacementStatus PLACED
      puts $report "chain $index lockup [$latch getName]"
      incr latch_count
    }
    $shift_pin disconnect
    $shift_pin connect $net
    set net [$output_pin getNet]
    set previous $inst
    puts $report "chain $index [$inst getName]"
  }

  # The RTL ties scan_out low until the chains exist.
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set tie_net  [$scan_out getNet]
  $scan_out disconnect
  if {$tie_net ne "NULL"} {
    foreach iterm [$tie_net getITerms] {
      set tie [$iterm getInst]
      $iterm disconnect
      set driving 0
      foreach term [$tie getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
          set driving 1
        }
      }
      if {!$driving} {
        odb::dbInst_destroy $tie
      }
    }
    odb::dbNet_destroy $tie_net
  }

  # A chain that ends on a port register reaches scan_out through a buffer.
  if {[$net getBTerms] ne ""} {
    set buffer [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__buf_1] scan_out_buffer_$index]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block scan_out_$index]
    [$buffer findITerm X] connect $net
    $buffer setLocation {*}[$previous getLocation]
    $buffer setPlacementStatus PLACED
  }
  $scan_out connect $net
  utl::info FLW 922 [format "Scan chain %2d: %5d flops" $index [llength $order]]
}
close $report

global_connect
utl::info FLW 923 "Scan stitching: $flop_total flops in $chain_count chains, $latch_count lockup latches."
