#------------------------------------------------------------------------------
# placed_timing.tcl : slack of one mode on a placed database
#------------------------------------------------------------------------------

# Ideal clocks and placement parasitics; the run records quote this report
# until the clock tree is built. TIMING_MODE names the mode's SDC.
define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(TIMING_ODB)
read_sdc [file join $::env(PROJECT_DIR) constraints mg_evb_$::env(TIMING_MODE).sdc]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

puts "=== mode $::env(TIMING_MODE)"
foreach corner {slow fast} {
  # A path group that the mode does not define crashes find_timing_paths
  foreach group [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set setup [find_timing_paths -path_group $group -sort_by_slack -group_path_count 1 -corner $corner]
    if {[llength $setup] == 0} {
      continue
    }
    puts [format "  %-5s %-10s setup %8.3f" $corner $group [get_property [lindex $setup 0] slack]]
  }
  puts "  $corner worst hold endpoints"
  report_checks -path_delay min -corner $corner -format end -group_path_count 1
}
report_tns -digits 3
report_checks -corner slow -group_path_count 3 -format end
report_checks -corner slow -path_group clk_core -fields {fanout}
