#-------------------------------------------------------------------------------
# floorplan.tcl : block outline from the synthesized area
#-------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Synthesized area
set cell_area  0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}

# Core from the starting utilization
set utilization  0.45
set aspect_ratio 1.2
set site_width   0.46
set row_height   2.72
set margin_x     [expr {12 * $site_width}]
set margin_y     [expr {2 * $row_height}]

if {[info exists ::env(FIXED_CORE_SIZE)] && $::env(FIXED_CORE_SIZE) ne ""} {
  lassign $::env(FIXED_CORE_SIZE) core_width core_height
  set origin "fixed at RTL freeze"
} else {
  set core_target [expr {($cell_area + $macro_area) / $utilization}]
  set core_height [expr {sqrt($core_target / $aspect_ratio)}]
  set core_width  [expr {$core_height * $aspect_ratio}]
  set origin "from [format %.0f%% [expr {100 * $utilization}]] starting utilization"
}
set core_width  [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]

puts "Floorplan outline, $origin"
puts [format "  standard cells    %8d cells  %12.0f um2" $cell_count $cell_area]
puts [format "  SRAM macros                      %12.0f um2" $macro_area]
puts [format "  core              %8.2f x %8.2f um  %12.0f um2" \
  $core_width $core_height [expr {$core_width * $core_height}]]
puts [format "  die               %8.2f x %8.2f um  aspect %.3f" \
  $die_width $die_height [expr {$die_width / $die_height}]]
puts [format "  utilization       %.1f%%" \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
