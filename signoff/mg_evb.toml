#------------------------------------------------------------------------------
# mg_evb.toml : sign-off configuration of the flat block
#------------------------------------------------------------------------------

include = "signoff/mg_evb.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/flow/results/sky130hd/mg_evb/base/1_2_yosys.v"
odb   = "build/flow/results/sky130hd/mg_evb/base/6_final.odb"
gds   = "build/flow/results/sky130hd/mg_evb/base/6_final.gds"

#------------------------------------------------------------------------------
# Memories
#------------------------------------------------------------------------------

# The run-time LEF adds a gate area to every input pin so that antenna
# repair protects the nets into the macro.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

#------------------------------------------------------------------------------
# Modes
#------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mg_evb_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mg_evb_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/mg_evb_capture.sdc"]

#------------------------------------------------------------------------------
# Scan
#------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after synthesis"
