#-------------------------------------------------------------------------------
# macro_place.tcl : SRAM field of two columns and four rows
#-------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# SRAMs by master, engine and stream from the instance name
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_sram_2kbyte_1rw1r_32x512_8"} {
    continue
  }
  if {![regexp {u_engine_(\d+)\W.*u_(wire|grid)_sram} [$inst getName] -> engine stream]} {
    utl::error FLW 901 "SRAM [$inst getName] names no engine and stream"
  }
  dict set srams $engine $stream $inst
  set sram_width  [microns [[$inst getMaster] getWidth]]
  set sram_height [microns [[$inst getMaster] getHeight]]
}
set engines [lsort -integer [dict keys $srams]]
if {[llength $engines] != 4} {
  utl::error FLW 902 "expected SRAMs of four engines, found [llength $engines]"
}

# Field geometry
set core_left   [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_width  [microns [$core dx]]
set core_height [microns [$core dy]]

# The central channel holds each engine's window controller, trees and
# classifier beside its row, as well as the pass-through. At 150 um the
# engines packed into the row gaps and global routing overflowed on 3,292
# edges before the tree (run R08); at 400 um it overflowed on 178.
set channel     400.0
set min_gap     60.0
set field_width [expr {2 * $sram_width + $channel}]
set row_gap     [expr {($core_height - 4 * $sram_height) / 5}]
set west_x      [expr {$core_left + round(($core_width - $field_width) / 2 / 0.46) * 0.46}]
set east_x      [expr {$west_x + $sram_width + $channel}]

if {$row_gap < $min_gap || $west_x - $core_left < $min_gap} {
  utl::error FLW 903 [format "core %.1f x %.1f um is too small for the SRAM field" \
    $core_width $core_height]
}

# Each row is moved so that its top edge lies 0.4 um above a multiple of
# 6.9 um, the global router's cell pitch. The macro's obstructions end
# 0.62 um inside its outline, so none reaches into the row of routing cells
# above it. At 0.8 um they reached 0.18 um into that row and closed its
# vertical tracks along each macro, where global routing then kept 40
# overflowing edges; at 0.4 um it converged (run R09).
foreach engine $engines {
  set bottom [expr {$core_bottom + $row_gap + $engine * ($sram_height + $row_gap)}]
  set top    [expr {round(($bottom + $sram_height - 0.4) / 6.9) * 6.9 + 0.4}]
  set bottom [expr {$top - $sram_height}]
  foreach {stream x orient} [list wire $west_x R0 grid $east_x MY] {
    set inst [dict get $srams $engine $stream]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($bottom * $dbu)}]
    $inst setPlacementStatus LOCKED
    puts [format "  %-40s %-2s  %8.2f %8.2f" [$inst getName] $orient $x $bottom]
  }
}

# Soft blockages over the channel mouths
set mouth 20.0
set rows {}
foreach engine $engines {
  set box [[dict get $srams $engine wire] getBBox]
  lappend rows [list [microns [$box yMin]] [microns [$box yMax]]]
}
set regions {}
foreach row $rows {
  lassign $row bottom top
  lappend regions [list [expr {$west_x + $sram_width}] $bottom $east_x [expr {$bottom + $mouth}]]
  lappend regions [list [expr {$west_x + $sram_width}] [expr {$top - $mouth}] $east_x $top]
}
foreach lower [lrange $rows 0 end-1] upper [lrange $rows 1 end] {
  set gap_bottom [lindex $lower 1]
  set gap_top    [lindex $upper 0]
  lappend regions [list $west_x $gap_bottom [expr {$west_x + $mouth}] $gap_top]
  lappend regions [list [expr {$east_x + $sram_width - $mouth}] $gap_bottom \
    [expr {$east_x + $sram_width}] $gap_top]
}
foreach region $regions {
  lassign $region x1 y1 x2 y2
  set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] \
    [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $blockage setSoft
}
