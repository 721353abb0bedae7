#-------------------------------------------------------------------------------
# route_extract.tcl : extracted parasitics of a routed stage, in a session
# of its own
#-------------------------------------------------------------------------------

# The extractor orders the wires of every net in the database it reads, and
# detailed routing then stops on the reordered wires (DRT-1010, first ECO
# trial on the layout of run R13). The ECO stage therefore reads parasitics
# that this session writes, and never extracts its own database.
#
# ECO_ODB names the database in RESULTS_DIR, ECO_SPEF the SPEF written there.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_ODB) 5_1_grt.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(ECO_SPEF)
