# ------------------------------------------------------------------
# picture.tcl  Layout picture of a DEF
# ------------------------------------------------------------------

# PICTURE_DEF         the DEF to draw
# PICTURE_IMAGE       the layout picture
# PICTURE_RESOLUTION  microns per pixel of both pictures, 0.25 by default
# PICTURE_DENSITY     optional: also a placement density heat map there

source flow/settings.tcl
source flow/common.tcl

set def   $::env(PICTURE_DEF)
set image $::env(PICTURE_IMAGE)
set density_image ""
if {[info exists ::env(PICTURE_DENSITY)]} { set density_image $::env(PICTURE_DENSITY) }

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $def

set resolution 0.25
if {[info exists ::env(PICTURE_RESOLUTION)]} { set resolution $::env(PICTURE_RESOLUTION) }

# ------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------

# Colours: M7 in orange, the macros filled in highlight group 7
# (blue); selected shapes are outlined in yellow.
set picture_m7_colour    "#ff9900"
set picture_macro_group  7
set picture_macro_colour "#6f7bff"
set picture_density_grid 2.5

# Pixels to microns at the picture's resolution
proc picture_px {pixels} { return [expr {$pixels * $::resolution}] }

# The area of a picture: the die with margins given in pixels, so the
# labels fit at any resolution
proc picture_area {left bottom right top} {
    set die [[ord::get_db_block] getDieArea]
    return [list \
        [expr {[ord::dbu_to_microns [$die xMin]] - [picture_px $left]}] \
        [expr {[ord::dbu_to_microns [$die yMin]] - [picture_px $bottom]}] \
        [expr {[ord::dbu_to_microns [$die xMax]] + [picture_px $right]}] \
        [expr {[ord::dbu_to_microns [$die yMax]] + [picture_px $top]}]]
}

proc picture_macros {} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros [$inst getName] }
    }
    return [lsort -dictionary $macros]
}

# A row of coloured labels under the die, {text colour} pairs, in a
# font of a hundredth of the die's width in pixels
proc picture_key {y items} {
    set die [[ord::get_db_block] getDieArea]
    set x [ord::dbu_to_microns [$die xMin]]
    set size [expr {max(9, round([ord::dbu_to_microns [$die dx]] / $::resolution / 100))}]
    foreach {text colour} $items {
        gui::add_label $x $y $text "left center" $colour $size
        # At most 0.9 of the font size a character, and a gap
        set x [expr {$x + [picture_px [expr {(0.9 * [string length $text] + 3) * $size}]]}]
    }
}

# Macros, standard cells (no fill), the M7 signal wires, and the nine
# M7 stripes kept for the top level: the DEF's M7 obstructions outlined
# and left empty, so the stripes show as bands without M7 wires over
# the cells, and rulers above the die span each stripe's reserved
# tracks as m7_stripes gives them.
proc picture_layout {path} {
    set block [ord::get_db_block]
    gui::clear_highlights -1
    gui::clear_selections
    gui::clear_rulers
    gui::clear_labels

    gui::set_display_controls "Nets/Power"  visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Layers/M7" visible true
    gui::set_display_controls "Layers/M7" color $::picture_m7_colour
    gui::set_display_controls "Blockages/Routing" visible false

    foreach macro [picture_macros] { gui::highlight_inst $macro $::picture_macro_group }
    set obstructions [select -type Obstruction -filter Layer=M7]

    # The rulers' labels, in a fixed font, get shorter when a period
    # has less room than about 170 pixels
    lassign [m7_stripes] tracks period width
    set period_px [expr {[ord::dbu_to_microns [expr {[lindex $tracks $period] - [lindex $tracks 0]}]] / $::resolution}]
    set prefix [expr {$period_px >= 170 ? "M7 stripe " : ""}]
    set y [expr {[ord::dbu_to_microns [[$block getDieArea] yMax]] + [picture_px 14]}]
    for {set stripe 0} {$stripe < $::m7_stripe_count} {incr stripe} {
        set first [ord::dbu_to_microns [lindex $tracks [expr {$stripe * $period + $width}]]]
        set last  [ord::dbu_to_microns [lindex $tracks [expr {$stripe * $period + 2 * $width - 1}]]]
        gui::add_ruler $first $y $last $y "$prefix$stripe"
    }

    picture_key [expr {[ord::dbu_to_microns [[$block getDieArea] yMin]] - [picture_px 30]}] [list \
        "[llength [picture_macros]] SRAM macros" $::picture_macro_colour \
        "standard cells" "#b0b0b0" \
        "M7 signal wires" $::picture_m7_colour \
        "outlined: $obstructions M7 stripes kept free for the top level" yellow]

    save_image -resolution $::resolution -area [picture_area 30 60 30 60] $path
    puts "picture: $path, [llength [picture_macros]] macros, $obstructions M7 stripes"
}

# Placement density of the cells in bins of picture_density_grid
# microns (fill cells do not count, macros count as full), with the
# macros outlined and a colour scale at the top right.
proc picture_density {path} {
    set block [ord::get_db_block]
    gui::clear_highlights -1
    gui::clear_selections
    gui::clear_rulers
    gui::clear_labels

    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Blockages/Routing" visible false
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    gui::set_heatmap Placement GridX $::picture_density_grid
    gui::set_heatmap Placement GridY $::picture_density_grid
    gui::set_heatmap Placement ShowLegend 1
    gui::set_heatmap Placement rebuild

    foreach macro [picture_macros] { gui::selection_add_inst $macro }

    picture_key [expr {[ord::dbu_to_microns [[$block getDieArea] yMin]] - [picture_px 30]}] [list \
        "Placement density in ${::picture_density_grid} um bins, fill cells not counted" white \
        "outlined: [llength [picture_macros]] SRAM macros" yellow]

    save_image -resolution $::resolution -area [picture_area 30 60 150 30] $path
    gui::set_display_controls "Heat Maps/Placement Density" visible false
    puts "picture: $path, placement density in ${::picture_density_grid} um bins"
}

# The GUI's display controls work only inside the GUI, here offscreen
gui::show {
    picture_layout $image
    if {$density_image ne ""} { picture_density $density_image }
} false
