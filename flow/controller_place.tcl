#-------------------------------------------------------------------------------
# controller_place.tcl : the clk_evt controller beside its clock pin
#-------------------------------------------------------------------------------

source [file join [file dirname [info script]] global_connect.tcl]

# The placer pulls u_occ_evt towards the test pins on the south edge, 1.7 mm
# from clk_evt. On the layout of run R13 its sequencer took clk_evt over that
# distance (0.98 ns of clock slew at ss) and its shift multiplexer drove
# 314 fF to the mode multiplexer, so the two trees parted in shift. The plan
# puts the controller in the west column: its cells, and the logic that feeds
# only them, go next to the clk_evt pin here, ahead of the repair and the
# legalization, and only clk_shift and the test pins travel the distance.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [$master isBlock]}]
}

# The named cells of the controller
set members {}
foreach inst [$block getInsts] {
  if {[string match u_occ_evt.* [$inst getName]]} {
    dict set members [$inst getName] $inst
  }
}
if {[dict size $members] < 10} {
  utl::error FLW 960 "u_occ_evt has [dict size $members] named cells, expected its sequencer"
}
set named [dict size $members]

# Logic whose outputs reach only members joins them, until no cell is added.
set added 1
while {$added} {
  set added 0
  foreach inst [$block getInsts] {
    if {[dict exists $members [$inst getName]] || [is_register $inst]} {
      continue
    }
    set loads 0
    set inside 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]]} {
        set inside 0
        break
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          incr loads
          if {![dict exists $members [[$load getInst] getName]]} {
            set inside 0
          }
        }
      }
    }
    if {$inside && $loads} {
      dict set members [$inst getName] $inst
      set added 1
    }
  }
}

# Target: 20 um inside the core from the clk_evt pin
set pin  [lindex [[$block findBTerm clk_evt] getBPins] 0]
set box  [$pin getBBox]
set core [$block getCoreArea]
set x    [expr {[$core xMin] + 20 * $dbu}]
set y    [expr {([$box yMin] + [$box yMax]) / 2}]
dict for {name inst} $members {
  $inst setLocation $x $y
}
utl::info FLW 961 "u_occ_evt: $named named cells and [expr {[dict size $members] - $named}] cells of their logic moved to ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}])"
