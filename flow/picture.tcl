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
save_image -resolution 0.25 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $image
