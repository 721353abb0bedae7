#-------------------------------------------------------------------------------
# scan_replace.tcl : swap every functional flop for its scan twin
#-------------------------------------------------------------------------------

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]

# The clock controllers' sequencers clock the scan flops, so they stay plain.
set replaced 0
set kept     0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__df([a-z]+)_([0-9]+)$} $master_name -> kind drive]} {
    continue
  }
  set inst_name [$inst getName]
  if {[regexp {^u_occ_(core|evt)\W} $inst_name]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster sky130_fd_sc_hd__sdf${kind}_${drive}]
  if {$scan_master eq "NULL"} {
    utl::error FLW 911 "no scan flop for $master_name ($inst_name)"
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $inst_name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable

  # Until the chains are stitched, each flop shifts from its own output.
  set output [$scan_flop findITerm Q]
  if {[$output getNet] eq "NULL"} {
    set net [odb::dbNet_create $block ${inst_name}_scan_q]
    $output connect $net
  }
  [$scan_flop findITerm SCD] connect [$output getNet]
  incr replaced
}

utl::info FLW 912 "Scan replacement: $replaced flops replaced, $kept controller flops kept."
