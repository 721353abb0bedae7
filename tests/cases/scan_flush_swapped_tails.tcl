#-------------------------------------------------------------------------------
# scan_flush_swapped_tails.tcl : chains 3 and 12 trade tails
#-------------------------------------------------------------------------------

# Both chains are cut at the same flop, so their lengths hardly change and
# the data alone shows the fault.
set position 400
set members  {}
set chains   [open $::env(SCAN_CHAINS)]
while {[gets $chains line] >= 0} {
  if {[regexp {^chain (3|12) (\S+)$} $line -> chain name]} {
    dict lappend members $chain $name
  }
}
close $chains

set block  [ord::get_db_block]
set first  [[$block findInst [lindex [dict get $members 3] $position]] findITerm SCD]
set second [[$block findInst [lindex [dict get $members 12] $position]] findITerm SCD]
set first_net  [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
