#------------------------------------------------------------------------------
# layout_picture.tcl : small PNG of a database for the run records
#------------------------------------------------------------------------------

# Usage: openroad -exit scripts/layout_picture.tcl with DATABASE and PICTURE
# in the environment.
read_db $::env(DATABASE)

set picture_script [file join [file dirname [info script]] layout_picture_view.tcl]
gui::show "source $picture_script" false
