#-------------------------------------------------------------------------------
# pdn.tcl : met1 rails, met4 and met5 straps, SRAM macro grid
#-------------------------------------------------------------------------------

# Supply nets
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VPWR -ground VGND

# Standard cell grid
define_pdn_grid -name core_grid -voltage_domains CORE -pins met5
add_pdn_stripe -grid core_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core_grid -layer met4 -width 1.60 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core_grid -layer met5 -width 1.60 -pitch 27.20 -offset 13.60
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# SRAM grid
# The core met5 straps run across each SRAM and drop onto its met4 vccd1
# and vssd1 stripes here.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro \
  -cells sky130_sram_2kbyte_1rw1r_32x512_8 -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}
