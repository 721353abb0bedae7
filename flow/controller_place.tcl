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

# Drivers whose outputs reach only the group join it, until none is added
proc feeds_only {inst members} {
  set loads 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      return 0
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        incr loads
        if {![dict exists $members [[$load getInst] getName]]} {
          return 0
        }
      }
    }
  }
  return [expr {$loads > 0}]
}

proc gather {members} {
  set queue [dict values $members]
  while {[llength $queue]} {
    set queue [lassign $queue inst]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach driver [[$iterm getNet] getITerms] {
        set source [$driver getInst]
        if {![$driver isOutputSignal] || [dict exists $members [$source getName]]
            || [is_register $source] || ![feeds_only $source $members]} {
          continue
        }
        dict set members [$source getName] $source
        lappend queue $source
      }
    }
  }
  return $members
}

proc pin_y {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

#===============================================================================
# clk_evt controller
#===============================================================================

set members {}
foreach inst [$block getInsts] {
  if {[string match u_occ_evt.* [$inst getName]]} {
    dict set members [$inst getName] $inst
  }
}
if {[dict size $members] < 10} {
  utl::error FLW 960 "u_occ_evt has [dict size $members] named cells, expected its sequencer"
}
set named   [dict size $members]
set members [gather $members]

# Target: 20 um inside the core from the clk_evt pin
set core [$block getCoreArea]
set x    [expr {[$core xMin] + 20 * $dbu}]
set y    [pin_y clk_evt]
dict for {name inst} $members {
  $inst setLocation $x $y
}
utl::info FLW 961 "u_occ_evt: $named named cells and [expr {[dict size $members] - $named}] cells of their logic moved to ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}])"
