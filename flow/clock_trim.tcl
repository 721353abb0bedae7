#-------------------------------------------------------------------------------
# clock_trim.tcl : clock balance on extracted parasitics
#-------------------------------------------------------------------------------

# Sourced by route_eco.tcl in each of its three rounds, once the routed
# layout's SPEF is read (::eco_round is units, refit or repair). The tree
# stage balances the units and fits the clk1 cells and the insertion cells
# on placement estimates, and the routed clock wires come out otherwise
# (run R14: clk1 up to 0.165 ns after its aim at ss; run R26: clk_evt skew
# 1.055 ns against 0.6 ns). The first two rounds add delay cells and
# repeaters and may remove insertion cells, the second on the routed cells
# of the first; the last only changes sizes, in place, so that few wires
# move. The caller legalizes the new and resized cells and routes their
# nets again.

source [file join [file dirname [info script]] clock_tree.tcl]
source [file join [file dirname [info script]] clock_trunk.tcl]

set ::trim_lines {}

# New cells continue the tree stage's numbering
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^clock_delay_(\d+)$} [$inst getName] -> number]} {
    set ::delay_count [expr {max($::delay_count, $number + 1)}]
  }
}

proc trim_note {text} {
  lappend ::trim_lines $text
  puts $text
}

# Buffers in a line ahead of a pin, nearest first. The line ends with the
# first cell whose input net has other loads or no driving cell.
proc chain_to {iterm} {
  set cells {}
  set net   [$iterm getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      break
    }
    set inst [$driver getInst]
    lappend cells $inst
    set net [[$inst findITerm A] getNet]
    if {[llength [input_loads $net]] > 1} {
      break
    }
  }
  return $cells
}

# Each cell in turn takes the master that lowers the cost most, for up to
# three rounds. Returns the cost before and after.
proc trim_sizes {cells masters cost} {
  set db    [ord::get_db]
  set first [{*}$cost]
  set best  $first
  for {set round 0} {$round < 3} {incr round} {
    set changed 0
    foreach cell $cells {
      set kept [[$cell getMaster] getName]
      foreach master_name $masters {
        if {$master_name eq $kept} {
          continue
        }
        set previous [[$cell getMaster] getName]
        $cell swapMaster [$db findMaster $master_name]
        set value [{*}$cost]
        if {$value < $best - 0.002} {
          set best    $value
          set kept    $master_name
          set changed 1
        }
      }
      $cell swapMaster [$db findMaster $kept]
    }
    if {!$changed} {
      break
    }
  }
  return [list $first [{*}$cost]]
}

proc insertion_cost {registers clock target} {
  return [expr {abs([mean_arrival $registers $clock slow] - $target)}]
}

#===============================================================================
# Early units
#===============================================================================

# The tree stage balances the units (a clock gate with its subtree, or the
# registers of one leaf) on placement estimates, which take a wire straight.
# In the last round of the ECO stage every unit whose earliest register
# still starts more than the window before the latest register of its
# domain is slowed on the extracted delays, by sizes alone: all such units
# step at once, each its own delay cell nearest the unit one master slower,
# then its gate or leaf buffer one drive weaker, and the layout is timed
# again after each pass. No cell is added here, since a net that an edit
# creates has no extracted wire in the session (trial R25t: a cell added
# behind a gate read under 0.18 ns of slew here and 1.684 ns once routed).
# A unit stops once it is in the window, and steps back and stops where its
# latest register would pass the latest of the domain, where a head
# register of the unit's SRAM would come within 0.15 ns of clk1 at ss or
# 0.115 ns at ff, or lead it by over 0.55 ns at ss (a unit's cell may drive
# the tap of clk1 too, and the clk1 trim below fits clk1 again), or where
# the slew at its entry would rise over the larger of its first value and
# 0.18 ns at ss (a master over it is passed over).
set ::unit_masters {}
foreach name {clkbuf_16 clkbuf_8 clkbuf_4 clkbuf_2 clkbuf_1 clkdlybuf4s15_2 clkdlybuf4s15_1
              clkdlybuf4s18_2 clkdlybuf4s18_1 clkdlybuf4s25_2 clkdlybuf4s25_1
              clkdlybuf4s50_2 clkdlybuf4s50_1} {
  lappend ::unit_masters sky130_fd_sc_hd__$name
}

# The next slower master of a cell that delays a unit: the delay cells walk
# the list above, and once they are at its end, a unit's clock gate goes
# down in drive, and so does the buffer that feeds the registers of a leaf
# unit. Empty at the end.
set ::unit_families [list $::unit_masters]
foreach family {{sdlclkp_4 sdlclkp_2 sdlclkp_1} {dlclkp_4 dlclkp_2 dlclkp_1}
                {clkbuf_16 clkbuf_8 clkbuf_4 clkbuf_2}} {
  lappend ::unit_families [lmap name $family {string cat sky130_fd_sc_hd__ $name}]
}
proc next_master {cell own} {
  set name [[$cell getMaster] getName]
  set families [expr {$own ? [lrange $::unit_families 1 end] : [lrange $::unit_families 0 0]}]
  foreach family $families {
    set index [lsearch -exact $family $name]
    if {$index >= 0 && $index < [llength $family] - 1} {
      return [lindex $family [expr {$index + 1}]]
    }
  }
  return ""
}

# The unit's own cell: the gate or the leaf buffer at its entry
proc own_cell {loads} {
  if {[llength $loads] != 1} {
    return ""
  }
  set inst [[lindex $loads 0] getInst]
  if {[string match *dlclkp_* [[$inst getMaster] getName]] || [is_buffer $inst]} {
    return $inst
  }
  return ""
}

# Worst slew at ss over the unit's entry, its registers and the loads of
# each of its cells (trial R25t: a cell added behind a gate and stepped to
# clkbuf_1 drove four leaf buffers at 1.68 ns once routed, where only the
# gate's own loads were checked)
proc unit_slew {loads members cells} {
  set pins [concat $loads $members]
  foreach cell $cells {
    lappend pins {*}[input_loads [driven_net $cell]]
  }
  return [entry_slew $pins]
}

# The delay cells that drive one unit alone, nearest the unit first. The
# tap that feeds an SRAM's clk1 may share the net: it then moves with the
# head registers of that SRAM, and their lead stays as it is.
proc register_loads {net} {
  set count 0
  foreach load [input_loads $net] {
    set inst [$load getInst]
    if {[is_tree_cell $inst]} {
      if {[llength [register_sinks [driven_net $inst]]]} {
        incr count
      }
    } elseif {![[$inst getMaster] isBlock]} {
      incr count
    }
  }
  return $count
}

proc unit_cells {loads} {
  if {[llength $loads] != 1} {
    return {}
  }
  set cells {}
  set net   [[lindex $loads 0] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    if {![string match clock_delay_* [$cell getName]]
        || [[$cell getMaster] getName] ni $::unit_masters
        || [register_loads $net] != 1} {
      break
    }
    lappend cells $cell
    set net [[$cell findITerm A] getNet]
  }
  return $cells
}

proc entry_slew {loads} {
  set worst 0.0
  foreach load $loads {
    set worst [expr {max($worst, [get_property [sta_pin $load] slew_max])}]
  }
  return $worst
}

# Units of a domain with their registers; a gate whose own registers spread
# over half the window is taken leaf by leaf, as in the tree stage.
proc trim_units {root times window} {
  set result {}
  set units  [clock_units $root]
  while {[llength $units]} {
    set units [lassign $units unit]
    lassign $unit loads members
    set members [lmap member $members {
      if {![dict exists $times $member]} continue
      set member
    }]
    if {![llength $members]} {
      continue
    }
    set values [lmap member $members {dict get $times $member}]
    set gate   [[lindex $loads 0] getInst]
    if {[llength $loads] == 1 && [string match *dlclkp_* [[$gate getMaster] getName]]
        && [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values] > $window / 2} {
      lappend units {*}[clock_units [driven_net $gate]]
      continue
    }
    lappend result [list $loads $members]
  }
  return $result
}

# Puts a unit's cells back to the masters of its last good step
proc restore_cells {cells good} {
  foreach cell $cells master $good {
    if {[$cell getMaster] ne $master} {
      $cell swapMaster $master
    }
  }
}

proc raise_units {root clock window} {
  set db     [ord::get_db]
  set sinks  [register_sinks $root]
  set times  [dict get [arrivals $sinks $clock] slow]
  set before [tcl::mathfunc::max {*}[dict values $times]]
  set before [expr {$before - [tcl::mathfunc::min {*}[dict values $times]]}]
  set latest [tcl::mathfunc::max {*}[dict values $times]]
  set floor  [expr {$latest - $window}]

  # Head registers and the clk1 pin of their SRAM
  set head_sram {}
  foreach sram [sram_insts] {
    foreach head [head_clock_pins $sram] {
      dict set head_sram $head $sram
    }
  }

  # Active units: {loads members cells slew good frozen last}: good holds
  # the masters of the unit's cells at its last step without a fault,
  # frozen the cells that step no more, last the cell stepped last.
  set active {}
  foreach unit [trim_units $root $times $window] {
    lassign $unit loads members
    set low [tcl::mathfunc::min {*}[lmap member $members {dict get $times $member}]]
    if {$low < $floor - 0.02} {
      set own   [own_cell $loads]
      set cells [concat [unit_cells $loads] [expr {$own eq "" ? {} : [list $own]}]]
      set good  [lmap cell $cells {$cell getMaster}]
      lappend active [list $loads $members $cells [unit_slew $loads $members $cells] $good {} ""]
    }
  }
  set units [llength $active]
  set early_units [lmap unit $active {lrange $unit 0 2}]
  set steps 0
  for {set pass 0} {$pass < 24 && [llength $active]} {incr pass} {
    # One step for each unit: one of its cells one master slower
    set next {}
    foreach unit $active {
      lassign $unit loads members cells slew good frozen last
      set own  [own_cell $loads]
      set last ""
      foreach cell $cells {
        if {$cell in $frozen} {
          continue
        }
        set master [next_master $cell [expr {$cell eq $own}]]
        if {$master ne ""} {
          $cell swapMaster [$db findMaster $master]
          set last $cell
          break
        }
      }
      if {$last ne ""} {
        lappend next [list $loads $members $cells $slew $good $frozen $last]
      } else {
        restore_cells $cells $good
      }
    }
    if {![llength $next]} {
      break
    }
    incr steps [llength $next]

    set pins {}
    foreach unit $next {
      lappend pins {*}[lindex $unit 1]
    }
    set now [arrivals [lsort -unique $pins] $clock]

    set active {}
    foreach unit $next {
      lassign $unit loads members cells slew good frozen last
      set values [lmap member $members {dict get $now slow $member}]
      set low    [tcl::mathfunc::min {*}$values]
      set high   [tcl::mathfunc::max {*}$values]
      set late   [expr {$high > $latest}]
      set srams {}
      foreach member $members {
        if {[dict exists $head_sram $member]} {
          dict set srams [dict get $head_sram $member] 1
        }
      }
      foreach sram [dict keys $srams] {
        set lead [head_lead $sram]
        if {[lindex [dict get $lead slow] 0] < -0.55 || [lindex [dict get $lead slow] 1] > -0.15
            || [lindex [dict get $lead fast] 1] > -0.115} {
          set late 1
        }
      }
      if {$late && $last eq [own_cell $loads]} {
        # The gate or leaf buffer moves the registers without the clk1 tap
        # that their delay cells may drive: it goes back and steps no more
        $last swapMaster [lindex $good [lsearch -exact $cells $last]]
        lappend frozen $last
        lappend active [list $loads $members $cells $slew $good $frozen $last]
        continue
      }
      if {$late} {
        # Back to the last good step, and stop
        restore_cells $cells $good
        continue
      }

      if {[unit_slew $loads $members $cells] > max($slew, 0.18)} {
        # Over the slew. A delay cell may pass at a later, stronger master;
        # the gate or leaf buffer, and a delay cell at its last master, go
        # back to their last good master and step no more.
        if {$last eq [own_cell $loads] || [next_master $last 0] eq ""} {
          $last swapMaster [lindex $good [lsearch -exact $cells $last]]
          lappend frozen $last
        }
        lappend active [list $loads $members $cells $slew $good $frozen $last]
        continue
      }
      set good [lmap cell $cells {$cell getMaster}]
      if {$low < $floor - 0.02} {
        lappend active [list $loads $members $cells $slew $good $frozen $last]
      }
    }
  }
  # Units that ended over the slew go back to their last good step
  foreach unit $active {
    lassign $unit loads members cells slew good
    if {[unit_slew $loads $members $cells] > max($slew, 0.18)} {
      restore_cells $cells $good
    }
  }

  set times [dict get [arrivals $sinks $clock] slow]
  set after [expr {[tcl::mathfunc::max {*}[dict values $times]] - [tcl::mathfunc::min {*}[dict values $times]]}]
  set left {}
  foreach unit $early_units {
    lassign $unit loads members cells
    set low [tcl::mathfunc::min {*}[lmap member $members {dict get $times $member}]]
    if {$low < $floor - 0.02} {
      lappend left $loads $members $cells $low
    }
  }
  trim_note [format "units %-8s early %d  steps %d  skew ss %.3f -> %.3f ns  still early %d" \
    $clock $units $steps $before $after [expr {[llength $left] / 4}]]
  # Each unit left early, by its entry, its earliest register and the
  # masters of the cells that could delay it
  foreach {loads members cells low} $left {
    set entry [lindex $loads 0]
    set first [lindex $members 0]
    foreach member $members {
      if {[dict get $times $member] < [dict get $times $first]} {
        set first $member
      }
    }
    set masters [lmap cell $cells {
      string cat [$cell getName] : [string map {sky130_fd_sc_hd__ ""} [[$cell getMaster] getName]]
    }]
    trim_note [format "  early %s/%s (%d loads, %d registers) from %.3f ns at %s, cells: %s" \
      [[$entry getInst] getName] [[$entry getMTerm] getName] [llength $loads] [llength $members] \
      $low [[$first getInst] getName] [expr {[llength $masters] ? [join $masters] : "none"}]]
  }
}

# The clk_core window serves the shift skew of 0.8 ns: closing it to the
# domain's 0.6 ns would delay most of the domain (on R24's layout, 6,456 of
# 11,244 sinks started more than 0.3 ns before the latest) and add to an
# insertion delay that is already over its target. clk_evt is taken to
# 0.45 ns, and its insertion cells below bring its mean back.
#===============================================================================
# Late sinks
#===============================================================================

# A unit behind a long clock wire that routing took over met1 and met2 and
# round a macro arrives late (run R25: u_engine_0/u_wire_sram.u_macro/clk0
# at 4.975 ns at ss, 0.2 ns after the latest register, behind
# clknet_5_0__leaf_clk_core_domain, 0.354 pF routed). Where balance cells
# stand above such a sink, the nearest of them steps to a faster master,
# all such cells a pass, until every sink is within the latest sink that
# has no such cell above it. Cells already at the fastest of those masters
# are passed over on the way up. A cell steps back and stops where a sink below
# it would fall more than the window under that ceiling. The clk1 pins
# follow their head registers in the clk1 trim below, so they are left out.
set ::fast_masters [lrange $::unit_masters 3 end]

proc nearest_balance_cell {iterm stops} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    if {[dict exists $stops $cell] || ![is_tree_cell $cell]} {
      return ""
    }
    if {[string match clock_delay_* [$cell getName]]
        && [lsearch -exact $::fast_masters [[$cell getMaster] getName]] > 0} {
      return $cell
    }
    set input [$cell findITerm A]
    if {$input eq "NULL"} {
      set input [$cell findITerm CLK]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc lower_late {root clock window stops} {
  set db    [ord::get_db]
  set sinks [lmap sink [tree_sinks $root] {
    if {[[$sink getMTerm] getName] eq "clk1"} continue
    set sink
  }]
  set times  [dict get [arrivals $sinks $clock] slow]
  set before [expr {[tcl::mathfunc::max {*}[dict values $times]] - [tcl::mathfunc::min {*}[dict values $times]]}]
  set above  {}
  set fixed  0.0
  foreach sink $sinks {
    set cell [nearest_balance_cell $sink $stops]
    if {$cell eq ""} {
      set fixed [expr {max($fixed, [dict get $times $sink])}]
    } else {
      dict set above $sink $cell
    }
  }
  set ceiling [expr {$fixed + 0.02}]
  set floor   [expr {$fixed - $window}]
  set frozen  {}
  set steps   0
  for {set pass 0} {$pass < 16} {incr pass} {
    # One step for the nearest cell above each late sink
    set stepped {}
    dict for {sink cell} $above {
      if {[dict get $times $sink] <= $ceiling || [dict exists $frozen $cell]
          || [dict exists $stepped $cell]} {
        continue
      }
      set index [lsearch -exact $::fast_masters [[$cell getMaster] getName]]
      if {$index <= 0} {
        dict set frozen $cell 1
        continue
      }
      dict set stepped $cell [$cell getMaster]
      $cell swapMaster [$db findMaster [lindex $::fast_masters [expr {$index - 1}]]]
    }
    if {![dict size $stepped]} {
      break
    }
    incr steps [dict size $stepped]
    set times [dict get [arrivals $sinks $clock] slow]
    dict for {cell master} $stepped {
      foreach sink [tree_sinks [driven_net $cell]] {
        if {[dict exists $times $sink] && [dict get $times $sink] < $floor} {
          $cell swapMaster $master
          dict set frozen $cell 1
          break
        }
      }
    }
    set times [dict get [arrivals $sinks $clock] slow]
  }
  set after [expr {[tcl::mathfunc::max {*}[dict values $times]] - [tcl::mathfunc::min {*}[dict values $times]]}]
  trim_note [format "late %-8s ceiling %.3f ns  steps %d  skew ss %.3f -> %.3f ns" \
    $clock $ceiling $steps $before $after]
}

# Early units, first two rounds
# Every unit that starts more than the window before the latest sink gets
# delay cells in front of its own pins, as the tree stage balances. Head
# registers aim at the window too, and clk1 follows them in the last
# round's clk1 trim: the tree stage aims them 0.2 ns lower, which left them
# the earliest sinks of clk_core (trial R26e: 0.740 ns of skew, 0.626 ns
# with this aim, trial R26h). The cells are chosen in one
# pass from the extracted arrivals: each new net runs from a cell placed
# beside its loads, and the session has no extracted wire for it, so the
# arrivals are not read again until the cells are routed and extracted.
# The smallest pad, a clkbuf_2 of about 0.22 ns at ss, rounds a unit to
# within 0.11 ns of its aim. Aimed at the window's edge, units ended up to
# 0.11 ns under it (trial R26h: 0.626 ns of clk_core skew against the
# domain's 0.6 ns, with a 0.5 ns window), and the last round, which only
# resizes, left u_engine_1/u_wire_read's leaf buffer clkbuf_leaf_13, behind
# a delay cell already at its slowest master, 0.627 ns under the latest
# sink. So an early unit aims the given depth inside the window:
# it is padded where it starts more than the window less that depth
# before the latest sink, and the pads leave it within the window.
# Returns the estimated rise of the domain's mean in ns.
proc balance_units {root clock window {depth 0.0}} {
  set sinks [lmap sink [tree_sinks $root] {
    if {[[$sink getMTerm] getName] eq "clk1"} continue
    set sink
  }]
  set times   [dict get [arrivals $sinks $clock] slow]
  set latest  [tcl::mathfunc::max {*}[dict values $times]]
  set floor   [expr {$latest - $window + $depth}]
  set padded  0
  set units   0
  set total   0.0
  foreach unit [trim_units $root $times $window] {
    lassign $unit loads members
    set values [lmap member $members {dict get $times $member}]
    set low    [tcl::mathfunc::min {*}$values]
    set high   [tcl::mathfunc::max {*}$values]
    set need   [expr {min($floor - $low, $latest - $high)}]
    if {$need > 0.1} {
      incr padded [delay_unit $loads $need]
      incr units
      set total [expr {$total + $need * [llength $members]}]
    }
  }
  set rise [expr {$total / [llength $sinks]}]
  trim_note [format "balance %-8s latest %.3f ns  aim %.3f ns  units %d  cells %d  mean rise about %.3f ns" \
    $clock $latest $floor $units $padded $rise]
  return $rise
}

# Trunk and root cells move a whole domain and stay out of it.
set block [ord::get_db_block]
set stops {}
foreach controller {u_occ_core u_occ_evt} {
  set net [driven_net [$block findInst $controller.u_mode_mux.u_cell]]
  while {[llength [input_loads $net]] == 1} {
    set inst [[lindex [input_loads $net] 0] getInst]
    if {![is_buffer $inst]} {
      break
    }
    dict set stops $inst 1
    set net [driven_net $inst]
  }
}
foreach inst [$block getInsts] {
  if {[regexp {_trunk_\d+(_\d+)?$} [$inst getName]]} {
    dict set stops $inst 1
  }
}

# The first two rounds of the ECO stage add cells, whose wires they can
# only estimate, and route and extract them before the last round, which
# only resizes. The windows leave room for the last round's drift within
# the domains' 0.6 ns and the shift skew's 0.8 ns.
set ::pad_masters {sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s50_2
                 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s25_2
                 sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__clkdlybuf4s18_2
                 sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s15_2
                 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4}
set core_root [driven_net [$block findInst u_occ_core.u_mode_mux.u_cell]]
set evt_root  [driven_net [$block findInst u_occ_evt.u_mode_mux.u_cell]]
lower_late $core_root clk_core 0.5 $stops
lower_late $evt_root  clk_evt  0.45 $stops
if {$::eco_round in {units refit}} {
  set ::raised(clk_core) [balance_units $core_root clk_core 0.5 0.1]
  set ::raised(clk_evt)  [balance_units $evt_root  clk_evt  0.45]
} else {
  raise_units $core_root clk_core 0.5
  raise_units $evt_root  clk_evt  0.45
}

# clk_evt has no cells ahead of its controller: the tree stage puts its
# insertion cells between the controller's multiplexer and the trunk. The
# early units raised above take the mean with them, so these cells are
# removed one at a time, last first, while that brings the mean closer to
# the target, and the last two take the sizes that bring it closest. Their
# nets are short, so the estimate that replaces a removed cell's extracted
# wires stays close.
proc fit_root_pads {may_remove} {
  set block [ord::get_db_block]
  set root  [driven_net [$block findInst u_occ_evt.u_mode_mux.u_cell]]
  set registers {}
  set count 0
  foreach register [register_sinks $root] {
    if {[incr count] % 8 == 0} {
      lappend registers $register
    }
  }
  set root_pads {}
  set net $root
  while {[llength [input_loads $net]] == 1} {
    set inst [[lindex [input_loads $net] 0] getInst]
    if {![string match clock_delay_* [$inst getName]] || ![is_buffer $inst]} {
      break
    }
    lappend root_pads $inst
    set net [driven_net $inst]
  }
  set cost    [list insertion_cost $registers clk_evt 4.0]
  set before  [{*}$cost]
  set removed 0
  while {$may_remove && [llength $root_pads] > 1} {
    set value [{*}$cost]
    set last  [lindex $root_pads end]
    set input [[$last findITerm A] getNet]
    set loads [input_loads [driven_net $last]]
    set name  [[$last getMaster] getName]
    lassign [$last getLocation] x y
    remove_delay_cell $last
    if {[{*}$cost] < $value - 0.002} {
      set root_pads [lrange $root_pads 0 end-1]
      incr removed
    } else {
      # Put it back where it stood
      set inst [add_delay_cell $name $input $loads]
      $inst setLocation $x $y
      estimate_net $input
      estimate_net [driven_net $inst]
      lset root_pads end $inst
      break
    }
  }
  if {[llength $root_pads]} {
    set after [lindex [trim_sizes [lrange $root_pads end-1 end] $::pad_masters $cost] 1]
  } else {
    set after [{*}$cost]
  }
  trim_note [format "insertion clk_evt  cells after u_occ_evt %d, removed %d  mean %.3f ns  error %.3f -> %.3f" \
    [llength $root_pads] $removed [mean_arrival $registers clk_evt slow] $before $after]
}

# The first two rounds end here: clk1, the insertion cells and the shift
# pads are fitted in the last, on the routed cells of these.
# Long clock wires
# A clock wire that routing took round a macro and over met1 and met2 can
# reach its far loads slowly: on run R26 the net from
# clk_evt_trunk_0_branch_5 to the far-load buffer clock_delay_45, 586 um
# apart, was routed over 1,956 um (978 um of it on met1) and gave 1.017 ns
# of transition at ss, over the 1 ns limit. Each clock load over 0.8 ns at
# ss on the extracted wires, with the loads within 200 um of it, gets a
# clkbuf_16 halfway along the path from the driver, off the macros; the
# diodes beside those loads go to the new net. The balance above timed the
# old wire, and the next round corrects the difference.
proc clock_repeaters {limit} {
  set block   [ord::get_db_block]
  set micron  [$block getDbUnitsPerMicron]
  set count   0
  set ::trunk_macros [macro_boxes]
  sta::worst_slack_cmd max
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_tree_cell [$driver getInst]]} {
      continue
    }
    set slow {}
    foreach load [input_loads $net] {
      if {[[[$load getInst] getMaster] isBlock]} {
        continue
      }
      if {[get_property [sta_pin $load] slew_max] > $limit} {
        lappend slow $load
      }
    }
    if {![llength $slow]} {
      continue
    }
    set start [pin_center $driver]
    foreach group [near_groups $slow [expr {200 * $micron}]] {
      set diodes {}
      foreach iterm [$net getITerms] {
        if {![string match *ANTENNA* [[[$iterm getInst] getMaster] getType]]} {
          continue
        }
        lassign [[$iterm getInst] getLocation] x y
        foreach load $group {
          lassign [pin_center $load] load_x load_y
          if {abs($x - $load_x) + abs($y - $load_y) < 30 * $micron} {
            lappend diodes $iterm
            break
          }
        }
      }
      set end    [load_center $group]
      set length [expr {abs([lindex $end 0] - [lindex $start 0]) + abs([lindex $end 1] - [lindex $start 1])}]
      set cell   [add_delay_cell sky130_fd_sc_hd__clkbuf_16 "" $group]
      $cell setLocation {*}[lmap value [repeater_point $start $end [expr {$length / 2}]] {expr {int($value)}}]
      foreach diode $diodes {
        $diode disconnect
        $diode connect [driven_net $cell]
      }
      trim_note [format "repeater %s on %s, %d loads, %.0f um from the driver" [$cell getName] \
        [$net getName] [llength $group] [expr {$length / 2.0 / $micron}]]
      incr count
    }
  }
  return $count
}

if {$::eco_round in {units refit}} {
  trim_note "clock repeaters [clock_repeaters 0.8]"
  set removed 0
  set net     $evt_root
  set pads    {}
  while {[llength [input_loads $net]] == 1} {
    set inst [[lindex [input_loads $net] 0] getInst]
    if {![string match clock_delay_* [$inst getName]] || ![is_buffer $inst]} {
      break
    }
    lappend pads $inst
    set net [driven_net $inst]
  }
  # About 0.2 ns each at ss; the first stays
  set count [expr {min([llength $pads] - 1, int(round($::raised(clk_evt) / 0.2)))}]
  foreach inst [lrange [lreverse $pads] 0 [expr {$count - 1}]] {
    remove_delay_cell $inst
    incr removed
  }
  trim_note [format "insertion clk_evt  cells after u_occ_evt %d, removed %d for a rise of about %.3f ns" \
    [expr {[llength $pads] - $removed}] $removed $::raised(clk_evt)]
  return
}

#===============================================================================
# clk1 of each SRAM
#===============================================================================

# The tap beside the head registers' gate drives the long wire to the pads
# at the macro, so it keeps its size and the wire keeps its route. The pad
# that drives clk1 takes any clock buffer size; the pads ahead of it may
# also take a delay cell. The first rounds move the head registers with
# their units, and clk1 follows them here: with clock buffers alone the
# pads of u_engine_3/u_wire_sram could not delay clk1 enough (trial R26i:
# its heads led clk1 by only 0.069 ns at ff against 0.1 ns with the trim's
# best mix of its four pads). The pads' nets are short, beside the macro, so a
# new master changes little of their extracted wire.
#
# The lead at ff is aimed at 0.14 ns at least: with 0.13 ns, run R30 read
# 0.130 ns here and 0.128 ns at sign-off, and run R31 (a clean rebuild on
# another machine) read 0.121 ns at sign-off, against the floor of 0.1 ns.
# Each 0.01 ns more at ff delays clk1 by about 0.025 ns at ss.
set ::clk1_ff_floor 0.14
set clk1_masters {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
                  sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clk1_inner [concat $clk1_masters {sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s18_1
                                      sky130_fd_sc_hd__clkdlybuf4s25_1}]
foreach sram [sram_insts] {
  set chain [chain_to [$sram findITerm clk1]]
  set pads  [lrange $chain 0 end-1]
  if {![llength $chain]} {
    error "no tap in front of [$sram getName]/clk1"
  }
  set cost [list head_lead_error $sram $::clk1_ff_floor]
  set before [{*}$cost]
  for {set round 0} {$round < 2} {incr round} {
    trim_sizes [lrange $pads 1 end] $clk1_inner $cost
    trim_sizes [lrange $pads 0 0] $clk1_masters $cost
  }
  set after [{*}$cost]
  set lead [head_lead $sram]
  trim_note [format "clk1 %-32s pads %d  cost %.3f -> %.3f  lead ss %.3f..%.3f ff %.3f..%.3f" \
    [$sram getName] [llength $pads] $before $after \
    {*}[dict get $lead slow] {*}[dict get $lead fast]]
}

#===============================================================================
# Insertion delay ahead of each controller
#===============================================================================

# The cells between the port and its port buffer, which drives the
# controller and its sequencer

set block [ord::get_db_block]
foreach {port controller target} {clk_core u_occ_core 3.5 clk_evt u_occ_evt 4.0} {
  # Every eighth register gives the mean within a few picoseconds, at an
  # eighth of the time a step.
  set root      [driven_net [$block findInst $controller.u_mode_mux.u_cell]]
  set registers {}
  set count     0
  foreach register [register_sinks $root] {
    if {[incr count] % 8 == 0} {
      lappend registers $register
    }
  }
  set line      {}
  set net       [[$block findBTerm $port] getNet]
  while {[llength [input_loads $net]] == 1} {
    set inst [[lindex [input_loads $net] 0] getInst]
    if {![is_buffer $inst]} {
      break
    }
    lappend line $inst
    set net [driven_net $inst]
  }
  set pads [lrange $line 0 end-1]
  set cost [list insertion_cost $registers $port $target]

  # A port without cells gets one by its pin where it arrives early, kept
  # only where it helps
  set before [{*}$cost]
  set after  $before
  set added  ""
  if {![llength $pads] && [mean_arrival $registers $port slow] < $target} {
    set added [add_delay_cell sky130_fd_sc_hd__clkbuf_1 [[$block findBTerm $port] getNet]]
    set pads  [list $added]
  }
  if {[llength $pads]} {
    set after [lindex [trim_sizes $pads $::pad_masters $cost] 1]
    if {$added ne "" && $after >= $before - 0.002} {
      remove_delay_cell $added
      set pads  {}
      set after [{*}$cost]
    }
  }
  trim_note [format "insertion %-8s pads %d  mean %.3f ns  error %.3f -> %.3f" $port \
    [llength $pads] [mean_arrival $registers $port slow] $before $after]
}

fit_root_pads 1

#===============================================================================
# clk_shift to both controllers
#===============================================================================

# The tree stage pads the shift input of the controller whose registers
# start earlier in shift, on placement estimates (run R22: registers 4.898
# to 5.411 ns at ss there, 4.877 to 6.220 ns on sign-off's parasitics). The
# pads, the cells between each controller's shift input and the first
# clkbuf_16 ahead of it, take the size that makes the shift skew of every
# second register of both domains least at ss.
proc shift_skew {registers} {
  set values [dict values [dict get [arrivals $registers clk_shift] slow]]
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}
set shift_registers {}
set count 0
foreach controller {u_occ_core u_occ_evt} {
  foreach register [register_sinks [driven_net [$block findInst $controller.u_mode_mux.u_cell]]] {
    if {[incr count] % 2 == 0} {
      lappend shift_registers $register
    }
  }
}
set shift_pads {}
foreach controller {u_occ_core u_occ_evt} {
  foreach cell [chain_to [[$block findInst $controller.u_shift_mux.u_cell] findITerm A1]] {
    if {[[$cell getMaster] getName] eq "sky130_fd_sc_hd__clkbuf_16"} {
      break
    }
    lappend shift_pads $cell
  }
}
if {[llength $shift_pads]} {
  lassign [trim_sizes $shift_pads $::pad_masters [list shift_skew $shift_registers]] before after
} else {
  set before [shift_skew $shift_registers]
  set after  $before
}
trim_note [format "shift pads %d  skew ss %.3f -> %.3f ns" [llength $shift_pads] $before $after]

# Each domain's skew over all its sinks, the SRAMs' clock pins with the
# registers, as the clock report reads it (run R30: the latest clk_core sink
# at sign-off was u_engine_0/u_wire_sram.u_macro/clk1)
foreach {clock root} [list clk_core $core_root clk_evt $evt_root] {
  set times [dict get [arrivals [tree_sinks $root] $clock] slow]
  set first ""
  set last  ""
  dict for {pin time} $times {
    if {$first eq "" || $time < [dict get $times $first]} {
      set first $pin
    }
    if {$last eq "" || $time > [dict get $times $last]} {
      set last $pin
    }
  }
  trim_note [format "skew %-8s all sinks ss %.3f ns  earliest %s/%s  latest %s/%s" $clock \
    [expr {[dict get $times $last] - [dict get $times $first]}] \
    [[$first getInst] getName] [[$first getMTerm] getName] [[$last getInst] getName] [[$last getMTerm] getName]]
}
