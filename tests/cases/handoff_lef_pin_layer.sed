#-------------------------------------------------------------------------------
# handoff_lef_pin_layer.sed : one west pin moved from met3 to met4
#-------------------------------------------------------------------------------
/^  PIN evt_wire_data\[0\]$/,/^  END evt_wire_data\[0\]$/s/LAYER met3 ;/LAYER met4 ;/
