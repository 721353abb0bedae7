#-------------------------------------------------------------------------------
# synth_keep.tcl : keep the matching engines as modules
#-------------------------------------------------------------------------------

# The slang frontend names every parameterized instance's module apart
# (evb_engine$mg_evb.u_engine_0), so the engines are matched by pattern.
setattr -mod -set keep_hierarchy 1 evb_engine*
