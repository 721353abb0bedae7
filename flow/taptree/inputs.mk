#-------------------------------------------------------------------------------
# inputs.mk : stage inputs of the tap tree variant
#-------------------------------------------------------------------------------

VARIANT_SYNTH_INPUTS := flow/taptree/inputs.mk
VARIANT_CTS_INPUTS   := flow/taptree/variant.mk flow/taptree/tap_tree.tcl
VARIANT_ROUTE_INPUTS := flow/taptree/post_global_route.tcl
