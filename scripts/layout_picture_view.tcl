#------------------------------------------------------------------------------
# layout_picture_view.tcl : display settings and image of the layout view
#------------------------------------------------------------------------------

set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]

gui::clear_highlights -1
gui::clear_selections
gui::fit

# Cells, macros and pins
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# Cells are below a pixel at this size, so their density is drawn instead.
# PICTURE_MAP selects another map, for example the estimated routing demand.
set map [expr {[info exists ::env(PICTURE_MAP)] ? $::env(PICTURE_MAP) : "Placement"}]
set map_controls {Placement "Placement Density" RUDY "Estimated Congestion (RUDY)"}
gui::set_heatmap $map rebuild
gui::set_display_controls "Heat Maps/[dict get $map_controls $map]" visible true

# About 500 pixels high, unless PICTURE_HEIGHT says otherwise
set pixels [expr {[info exists ::env(PICTURE_HEIGHT)] ? $::env(PICTURE_HEIGHT) : 500}]
save_image -resolution [expr {$height / double($pixels)}] $::env(PICTURE)
exit
