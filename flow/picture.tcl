# ------------------------------------------------------------------
# picture.tcl  Layout picture of a DEF
# ------------------------------------------------------------------

# PICTURE_DEF         the DEF to draw
# PICTURE_IMAGE       the layout picture
# PICTURE_RESOLUTION  microns per pixel of all pictures, 0.25 by default
# PICTURE_DENSITY     optional: also a placement density heat map there
# PICTURE_CLOCK       optional: also the core clock's tree there
# PICTURE_SPARES      optional: also the spare cells there
#                     Either of the last two given without PICTURE_IMAGE
#                     leaves the layout picture out.

source flow/settings.tcl
source flow/common.tcl

set def   $::env(PICTURE_DEF)
set density_image ""
if {[info exists ::env(PICTURE_DENSITY)]} { set density_image $::env(PICTURE_DENSITY) }
set clock_image ""
if {[info exists ::env(PICTURE_CLOCK)]} { set clock_image $::env(PICTURE_CLOCK) }
set spare_image ""
if {[info exists ::env(PICTURE_SPARES)]} { set spare_image $::env(PICTURE_SPARES) }
set image ""
if {($clock_image eq "" && $spare_image eq "") || [info exists ::env(PICTURE_IMAGE)]} {
    set image $::env(PICTURE_IMAGE)
}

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

# The clock tree picture: every layer in teal for the leaf nets' wires;
# the trunk's highlighted in group 4 (red) and selected, outlined in
# yellow, which draws them orange; the cells' dots green for the tree
# buffers, magenta for the clock gates and yellow for the SRAM branch.
set picture_clock_leaf_colour   "#2a7a7a"
set picture_clock_trunk_group   4
set picture_clock_trunk_colour  "#fc6c02"
set picture_clock_buffer_colour "#40ff40"
set picture_clock_gate_colour   "#ff40ff"
set picture_clock_sram_colour   "#ffff40"
set picture_clock_dot           "\u25cf"
set picture_clock_dot_size      8

# The spare picture: a dot on each spare group in green (red when a
# cell of the group is missing) with its number above. Every mark and
# number sits on a black one, a little larger, to stand out from the
# cells' outlines.
set picture_spare_group_group    0
set picture_spare_group_colour   "#40ff40"
set picture_spare_broken_colour  "#ff4040"
set picture_spare_dot            "\u25cf"
set picture_spare_dot_size       12
set picture_spare_number_size    10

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

# The core clock's network, walked from the net of port clk through
# the tree buffers (clkbuf_*), the clock gates (ICG*), the SRAM branch's
# cells (sram_branch*, sram_clock_buffer*) and any other cell that
# drives a clock net (USE CLOCK), as a dict: nets and cells, each as a
# list of names, by class, and the tree buffers' levels. The trunk is the port's net,
# the nets that the root buffer and the tree buffers of levels 1 and 2
# below it drive, and the SRAM branch's nets; the levels go down the
# tree buffers alone, so a gate or an SRAM buffer on a trunk net starts
# no trunk. The cells are the tree buffers, the clock gates, the SRAM
# branch's cells and any other cell that drives a clock net.
proc picture_clock_network {} {
    set block [ord::get_db_block]
    set port [$block findBTerm clk]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "no net on port clk" }
    set network [dict create trunk {} leaf {} buffers {} gates {} sram {} other {} levels {}]
    # Pending nets with the tree level of their driver, -1 off the trunk
    set pending [list [list [$port getNet] -1]]
    set seen [dict create]
    while {[llength $pending]} {
        lassign [lindex $pending 0] net level
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set name [$net getName]
        if {$net eq [$port getNet] || ($level >= 0 && $level <= 2) || [string match sram_branch* $name]} {
            dict lappend network trunk $name
        } else {
            dict lappend network leaf $name
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set inst [$load getInst]
            set cell [$inst getName]
            set below -1
            if {[string match clkbuf_* $cell]} {
                set class buffers
                # The root is the tree buffer on the port's net
                if {$net eq [$port getNet]} {
                    set below 0
                } elseif {$level >= 0} {
                    set below [expr {$level + 1}]
                }
            } elseif {[string match ICG* [[$inst getMaster] getName]]} {
                set class gates
            } elseif {[string match sram_branch* $cell] || [string match sram_clock_buffer* $cell]} {
                set class sram
            } else {
                set class other
            }
            # The network's cells drive their outputs' nets whatever
            # their USE; any other cell only a clock net
            set next {}
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                if {$class ne "other" || [[$output getNet] getSigType] eq "CLOCK"} { lappend next [$output getNet] }
            }
            if {![llength $next]} continue
            if {$below >= 0} { dict set network levels $cell $below }
            if {$cell ni [dict get $network $class]} { dict lappend network $class $cell }
            foreach out $next { lappend pending [list $out $below] }
        }
    }
    return $network
}

# The core clock's tree over the floorplan: the macros filled, the
# standard cells left out, the leaf nets' wires in one colour, the
# trunk's in a stronger one and a dot on each cell of the network, as a
# cell is only a few pixels wide. A caption with the nets' key runs
# above the die, the key of the macros and cells under it.
proc picture_clock {path} {
    set block [ord::get_db_block]
    gui::save_display_controls
    gui::clear_highlights -1
    gui::clear_selections
    gui::clear_rulers
    gui::clear_labels
    gui::clear_focus_nets

    # The wires of the network's nets alone, which are focused: those of
    # clock and signal nets, should a branch's net not be USE CLOCK
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Nets/Clock" visible true
    gui::set_display_controls "Nets/Signal" visible true
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Layers/*" color $::picture_clock_leaf_colour
    gui::set_display_controls "Shape Types/Pins" visible false
    gui::set_display_controls "Blockages/*" visible false
    gui::set_display_controls "Instances/*" visible false

    set network [picture_clock_network]
    set trunk [dict get $network trunk]
    set leaf  [dict get $network leaf]
    foreach net [concat $trunk $leaf] { gui::focus_net [$block findNet $net] }
    foreach net $trunk {
        gui::highlight_net $net $::picture_clock_trunk_group
        gui::selection_add_net $net
    }
    foreach macro [picture_macros] { gui::highlight_inst $macro $::picture_macro_group }

    foreach {class colour} [list buffers $::picture_clock_buffer_colour other $::picture_clock_buffer_colour \
                                gates $::picture_clock_gate_colour sram $::picture_clock_sram_colour] {
        foreach cell [dict get $network $class] {
            set box [[$block findInst $cell] getBBox]
            gui::add_label [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] \
                $::picture_clock_dot center $colour $::picture_clock_dot_size
        }
    }

    # The port's name where the trunk enters, under the die's edge
    set die  [$block getDieArea]
    set port [[$block findBTerm clk] getBBox]
    gui::add_label [ord::dbu_to_microns [expr {([$port xMin] + [$port xMax]) / 2}]] \
        [expr {[ord::dbu_to_microns [$die yMin]] - [picture_px 2]}] clk "top center" $::picture_clock_trunk_colour 12

    set buffers [expr {[llength [dict get $network buffers]] + [llength [dict get $network other]]}]
    set gates   [llength [dict get $network gates]]
    set sram    [llength [dict get $network sram]]
    picture_key [expr {[ord::dbu_to_microns [$die yMax]] + [picture_px 30]}] [list \
        "Core clock tree from port clk:" white \
        "trunk, [llength $trunk] nets to tree level 2 and the SRAM branch" $::picture_clock_trunk_colour \
        "[llength $leaf] leaf nets" $::picture_clock_leaf_colour]
    picture_key [expr {[ord::dbu_to_microns [$die yMin]] - [picture_px 30]}] [list \
        "[llength [picture_macros]] SRAM macros" $::picture_macro_colour \
        "$buffers tree buffers" $::picture_clock_buffer_colour \
        "$gates clock gates" $::picture_clock_gate_colour \
        "$sram SRAM clock cells" $::picture_clock_sram_colour]

    save_image -resolution $::resolution -area [picture_area 30 60 30 60] $path
    gui::clear_focus_nets
    gui::clear_labels
    gui::restore_display_controls
    set levels [dict values [dict get $network levels]]
    set top [lmap level {0 1 2} { llength [lsearch -all -exact $levels $level] }]
    set signal [llength [lmap net [concat $trunk $leaf] {
        if {[[$block findNet $net] getSigType] eq "CLOCK"} continue; set net }]]
    puts "picture: $path, clock trunk [llength $trunk] nets, [llength $leaf] leaf nets,\
        $signal of the network's nets not USE CLOCK, tree buffers at levels 0 1 2: $top, $buffers tree buffers\
        ([llength [dict get $network other]] of them not clkbuf_*), $gates clock gates, $sram SRAM clock cells"
}

# The spare groups' cells by group number
proc picture_spare_cells {} {
    set groups {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^spare_g(\d+)_} [$inst getName] -> group]} { dict lappend groups $group $inst }
    }
    return $groups
}

# The centre of the cells' outline, in microns
proc picture_centre {insts} {
    set boxes [lmap inst $insts { $inst getBBox }]
    set x_min [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
    set y_min [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
    set x_max [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
    set y_max [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
    return [list [ord::dbu_to_microns [expr {($x_min + $x_max) / 2}]] \
                 [ord::dbu_to_microns [expr {($y_min + $y_max) / 2}]]]
}

# A label drawn over a black one, a mark's own glyph or a bar of block
# characters about as wide as the text. The labels are drawn in the
# order they are added.
proc picture_backed_label {x y text anchor colour size backing backing_size} {
    if {$backing eq ""} {
        set backing [string repeat \u2588 [expr {max(1, round(0.8 * [string length $text]))}]]
    }
    gui::add_label $x $y $backing $anchor black $backing_size
    gui::add_label $x $y $text $anchor $colour $size
}

# The spare groups over the floorplan, the macros filled and the standard
# cells outlined. A group is only a few pixels wide, so every group gets a
# mark and its number over its highlighted cells.
proc picture_spares {path} {
    set block [ord::get_db_block]
    gui::save_display_controls
    gui::clear_highlights -1
    gui::clear_selections
    gui::clear_rulers
    gui::clear_labels

    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Blockages/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    foreach macro [picture_macros] { gui::highlight_inst $macro $::picture_macro_group }

    set spare_groups [picture_spare_cells]
    set members      [lmap entry $::spare_group_cells { lindex $entry 0 }]
    set mark_backing [expr {$::picture_spare_dot_size + 5}]
    set text_backing [expr {$::picture_spare_number_size + 2}]
    set broken {}
    foreach group [lsort -dictionary [dict keys $spare_groups]] {
        set insts [dict get $spare_groups $group]
        set suffixes [lmap inst $insts { regsub {^spare_g\d+_} [$inst getName] "" }]
        set colour $::picture_spare_group_colour
        foreach member $members {
            if {$member ni $suffixes} { set colour $::picture_spare_broken_colour }
        }
        if {$colour eq $::picture_spare_broken_colour} { lappend broken $group }
        foreach inst $insts { gui::highlight_inst [$inst getName] $::picture_spare_group_group }
        lassign [picture_centre $insts] x y
        picture_backed_label $x $y $::picture_spare_dot center $colour $::picture_spare_dot_size \
            $::picture_spare_dot $mark_backing
        picture_backed_label $x [expr {$y + [picture_px 9]}] $group "bottom center" $colour \
            $::picture_spare_number_size "" $text_backing
    }

    set groups  [dict size $spare_groups]
    set die     [$block getDieArea]
    set key [list "Spare cells:" white "spare groups ($groups)" $::picture_spare_group_colour]
    if {[llength $broken]} { lappend key "incomplete ([llength $broken])" $::picture_spare_broken_colour }
    picture_key [expr {[ord::dbu_to_microns [$die yMax]] + [picture_px 30]}] $key
    picture_key [expr {[ord::dbu_to_microns [$die yMin]] - [picture_px 30]}] [list \
        "[llength [picture_macros]] SRAM macros" $::picture_macro_colour \
        "standard cells" "#b0b0b0"]

    save_image -resolution $::resolution -area [picture_area 30 60 30 60] $path
    gui::clear_labels
    gui::clear_highlights -1
    gui::restore_display_controls
    set cells [tcl::mathop::+ 0 {*}[lmap insts [dict values $spare_groups] { llength $insts }]]
    set incomplete [llength $broken]
    if {$incomplete} { append incomplete " ([join $broken])" }
    puts "picture: $path, $groups spare groups of $cells cells, $incomplete incomplete"
}

# The GUI's display controls work only inside the GUI, here offscreen
gui::show {
    if {$image ne ""} { picture_layout $image }
    if {$density_image ne ""} { picture_density $density_image }
    if {$clock_image ne ""} { picture_clock $clock_image }
    if {$spare_image ne ""} { picture_spares $spare_image }
} false
