#------------------------------------------------------------------------------
# mg_evb.toml : sign-off configuration of the flat block
#------------------------------------------------------------------------------

include = ["signoff/mg_evb.limits.toml", "signoff/mg_evb.sources.toml"]
design  = "design.json"
patience = 3

# The flow variant under check: base for release 1.1.1, taptree for 1.2
[vars]
variant = "base"

[files]
synth = "build/flow/results/sky130hd/mg_evb/$variant/1_2_yosys.v"
odb   = "build/flow/results/sky130hd/mg_evb/$variant/6_final.odb"
gds   = "build/flow/results/sky130hd/mg_evb/$variant/6_final.gds"

#------------------------------------------------------------------------------
# Memories
#------------------------------------------------------------------------------

# The run-time LEF adds a gate area to every input pin so that antenna
# repair protects the nets into the macro. The run-time Liberty holds every
# data and control input to the 0.2 ns transition of the specification, in
# place of the kit's 0.04 ns on the address and mask pins, which no driver
# meets at the slow corner. It has only the typical corner, as the kit's.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib  = { typical = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" }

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

#------------------------------------------------------------------------------
# Structure
#------------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock controller's tree to the other"

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the widest writable field is 21 bits (MODULE_BASE), so the upper write-data bits have no register"

#------------------------------------------------------------------------------
# Crossings
#------------------------------------------------------------------------------

# The reset entries hold in func only: in shift and capture the reset pins are
# held high by case analysis and test_mode routes them past the synchronizers.
[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_evt_n"]
to     = ["u_rst_evt.u_sync.data_out", "u_rst_evt.u_sync.stage1"]
reason = "evt reset pin: asserted asynchronously and released through a synchronizer in clk_evt; no clear outside that domain takes it"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_core_n"]
to     = ["u_rst_core.u_sync.data_out", "u_rst_core.u_sync.stage1", "u_rst_core_evt.u_sync.data_out", "u_rst_core_evt.u_sync.stage1", "u_reset_control.u_core_state_core.stage1"]
reason = "core reset pin: asserted asynchronously and released through a synchronizer in each clock, so evt ready falls with the pin; a third synchronizer takes the pin as data and gives the FIFO read sides the core reset at clk_core edges"

[[crossing]]
scheme = "synchroniser"
modes  = ["func"]
from   = ["u_rst_evt.u_sync.data_out"]
to     = ["u_reset_control.u_evt_state_core.stage1"]
reason = "clk_evt reset state into clk_core: one flop whose fall is asynchronous and whose rise is a clk_evt edge; it gives evt_running_core for the engines"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reset_control.clear_request"]
to     = ["u_reset_control.u_clear_seen.stage1"]
reason = "pointer clear request, a clk_evt register that changes at most once a reset and then holds for more than 16 clk_core cycles; the read sides follow the write pointers while it is seen"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reset_control.u_clear_seen.data_out"]
to     = ["u_reset_control.u_clear_ack.stage1"]
reason = "answer to the clear request, a level that returns to clk_evt; the write pointers and the pulse number clear only after it arrives, and ready rises only after it falls"

[[crossing]]
scheme = "static"
modes  = ["capture"]
from   = ["test_capture_sel"]
reason = "set by the tester before the last shift cycle and held through the capture; the controllers' sequencers read it in their wait state, three or more functional cycles after scan_en falls"

[[crossing]]
scheme = "synchroniser"
from   = ["reg_req"]
to     = ["u_regport.u_req_sync.stage1"]
reason = "register request from an asynchronous requester"

[[crossing]]
scheme = "synchroniser"
from   = ["u_fifo_grid.read_gray", "u_fifo_grid.write_gray", "u_fifo_wire.read_gray", "u_fifo_wire.write_gray"]
reason = "Gray-coded FIFO pointers, one bit changes per step; a write pointer jumps only in a pointer clear, while the read side follows it and reports the FIFO empty, and a read pointer only while it follows, with evt ready held low by the core reset or the clear"

[[crossing]]
scheme = "synchroniser"
from   = ["u_pulse.pulse_gray"]
to     = ["u_pulse_now_sync.g_bit[*].u_sync.stage1"]
reason = "Gray copy of the pulse number: a strobe steps it by one, so one bit changes, at most once a clk_evt cycle; the jump to 0 of a pointer clear comes while evt_running_core is low"

[[crossing]]
scheme = "qualified"
from   = ["reg_write", "reg_wdata", "reg_addr"]
reason = "held by the requester from the rise of reg_req until reg_ack, and taken only after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_fifo_grid.g_entry[*].word", "u_fifo_wire.g_entry[*].word"]
reason = "FIFO entries are read only after the write pointer step that covers them has crossed through its synchronizer, and never while the read side follows the write pointer"
