#-------------------------------------------------------------------------------
# handoff_gds_no_sram.py : hand-off GDS with an empty SRAM cell
#-------------------------------------------------------------------------------

import sys

import klayout.db as kdb

# The SRAM cell keeps its name and instances and loses its layout, as in a
# merge that found no GDS for the macro.
layout = kdb.Layout()
layout.read(sys.argv[1])
sram = layout.cell("sky130_sram_2kbyte_1rw1r_32x512_8")
if sram is None or sram.is_empty():
    print("handoff_gds_no_sram: no SRAM layout to remove")
    sys.exit(2)
sram.prune_subcells()
sram.clear_shapes()
layout.write(sys.argv[2])
