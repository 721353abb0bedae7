#-------------------------------------------------------------------------------
# clear_ack_equivalence.sby : reset control against its lost-reset mutants
#-------------------------------------------------------------------------------

[tasks]
clear_ack       proof clear_ack_lost
clear_ack_cover cover clear_ack_lost
evt_state       proof evt_state_lost

[options]
proof: mode prove
cover: mode cover
cover: depth 20
multiclock on
timeout 60

[engines]
proof: abc pdr
cover: smtbmc

[script]
read_slang --top reset_control_miter evb_sync.sv evb_reset_control.sv reset_control_miter.sv
proc
formalff -clk2ff w:first %ci1:+[Q]

# Lost reset
clear_ack_lost: select -set lost w:mutant.u_clear_ack.data_out %ci1:+[Q] t:$aldff %i
evt_state_lost: select -set lost w:mutant.u_evt_state.data_out %ci1:+[Q] t:$aldff %i
select -assert-count 1 @lost
techmap -map lost_reset.v @lost

prep -top reset_control_miter

[files]
rtl/evb_sync.sv
rtl/evb_reset_control.sv
tests/cases/clear_ack_equivalence/reset_control_miter.sv
tests/cases/clear_ack_equivalence/lost_reset.v
