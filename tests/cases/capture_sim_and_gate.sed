#-------------------------------------------------------------------------------
# capture_sim_and_gate.sed : core pulse gate replaced by a plain AND
#-------------------------------------------------------------------------------

/sky130_fd_sc_hd__dlclkp_1 \\u_occ_core\.u_gate\.u_cell /,/;/ {
  s/sky130_fd_sc_hd__dlclkp_1/sky130_fd_sc_hd__and2_1/
  s/\.CLK(/.A(/
  s/\.GATE(/.B(/
  s/\.GCLK(/.X(/
}
