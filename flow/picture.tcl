# ------------------------------------------------------------------
# picture.tcl  Layout picture of a DEF
# ------------------------------------------------------------------

source flow/settings.tcl

set def   $::env(PICTURE_DEF)
set image $::env(PICTURE_IMAGE)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $def

# Cells and macros, without the supply wires
set resolution 0.25
if {[info exists ::env(PICTURE_RESOLUTION)]} { set resolution $::env(PICTURE_RESOLUTION) }
save_image -resolution $resolution \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $image
