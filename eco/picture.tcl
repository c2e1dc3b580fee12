# ------------------------------------------------------------------
# picture.tcl  Pictures of the metal-only change
# ------------------------------------------------------------------

source flow/settings.tcl

set def   $::env(ECO_PICTURE_DEF)
set image $::env(ECO_PICTURE_IMAGE)
set zoom_image ""
if {[info exists ::env(ECO_PICTURE_ZOOM)]} { set zoom_image $::env(ECO_PICTURE_ZOOM) }
set resolution 0.16
if {[info exists ::env(ECO_PICTURE_RESOLUTION)]} { set resolution $::env(ECO_PICTURE_RESOLUTION) }

# ------------------------------------------------------------------
# Lists of the change
# ------------------------------------------------------------------

proc read_lines {path} {
    set handle [open $path]
    set lines [split [string trimright [read $handle] \n] \n]
    close $handle
    return $lines
}

# One net a line. An empty file is an empty list, as the router's
# list of released nets often is.
proc read_names {path} {
    set names {}
    foreach line [read_lines $path] {
        if {![regexp {^\S+$} $line]} { error "$path: cannot read line '$line'" }
        if {$line ni $names} { lappend names $line }
    }
    return $names
}

# Spares in use, by name: flop or gate
set spare_path $::env(ECO_PICTURE_SPARES)
set spares [dict create]
set header ""
foreach line [read_lines $spare_path] {
    if {[string match "#*" $line]} continue
    set fields [split $line \t]
    if {$header eq ""} {
        set header $fields
        if {$header ne {instance group use}} { error "$spare_path: header '$line' is not instance, group, use" }
        continue
    }
    lassign $fields name group
    if {[llength $fields] != 3 || ![regexp {^spare_g(\d+)_(\w+)$} $name -> number role]
        || ![string is digit -strict $group] || [scan $number %d] != [scan $group %d]} {
        error "$spare_path: cannot read line '$line'"
    }
    if {[dict exists $spares $name]} { error "$spare_path: $name is listed twice" }
    dict set spares $name [expr {[string match flop* $role] ? "flop" : "gate"}]
}
if {![dict size $spares]} { error "$spare_path lists no spare" }

set changed  [read_names $::env(ECO_PICTURE_CHANGED)]
set released [read_names $::env(ECO_PICTURE_RELEASED)]
if {![llength $changed]} { error "$::env(ECO_PICTURE_CHANGED) lists no net" }
set routed $changed
foreach name $released { if {$name ni $routed} { lappend routed $name } }

# Nets cut back, and the pins that they lost with their boxes in DEF
# units
set pruned_path $::env(ECO_PICTURE_PRUNED)
set pruned {}
set lost_pins {}
set lines [read_lines $pruned_path]
if {[lindex $lines 0] ne "net\tinstance\tpin\tstate\txmin\tymin\txmax\tymax"} {
    error "$pruned_path: header '[lindex $lines 0]' is not net, instance, pin, state and the box"
}
foreach line [lrange $lines 1 end] {
    set fields [split $line \t]
    lassign $fields name instance pin state x_min y_min x_max y_max
    if {[llength $fields] != 8 || $state ni {lost kept}
        || ![string is integer -strict $x_min] || ![string is integer -strict $y_min]
        || ![string is integer -strict $x_max] || ![string is integer -strict $y_max]} {
        error "$pruned_path: cannot read line '$line'"
    }
    if {$name ni $pruned} { lappend pruned $name }
    if {$state eq "lost"} { lappend lost_pins [list $name $x_min $y_min $x_max $y_max] }
}

# A net that the router released after it was cut back is drawn as
# routed again, since its wires are all new.
set cut_back {}
foreach name $pruned { if {$name ni $routed} { lappend cut_back $name } }

# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $def
set block [ord::get_db_block]

# Every listed name must be in the DEF, and every net routed again
# must have wires. Every spare in use must also have an input off its
# group's tie nets (D for a flip-flop, whose clock and scan pins are
# always connected), or the lists belong to another layout.
set missing {}
set tied {}
dict for {name kind} $spares {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend missing "spare $name"
        continue
    }
    regexp {^spare_g(\d+)_} $name -> group
    set ties [list spare_g${group}_lo spare_g${group}_hi]
    set used 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {$kind eq "flop" && [[$iterm getMTerm] getName] ne "D"} continue
        if {[[$iterm getNet] getName] ni $ties} { set used 1 }
    }
    if {!$used} { lappend tied $name }
}
foreach name [concat $routed $pruned] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        lappend missing "net $name"
    } elseif {$name in $routed && [$net getWire] eq "NULL"} {
        lappend missing "wires of net $name"
    }
}
foreach item $missing { puts "picture: missing from $def: $item" }
foreach name $tied { puts "picture: listed in use but tied in $def: $name" }
if {[llength $missing] || [llength $tied]} {
    error "$def lacks [llength $missing] of the change's spares, nets and wires\
        and leaves [llength $tied] listed spares tied"
}

# ------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------

# Colours. The highlight groups have fixed colours: 1 yellow, 3
# magenta, 4 red, 7 blue, each filled at about 40%.
set routed_colour    "#00e5ff"
set cut_group        3
set cut_colour       "#ff40ff"
set flop_group       4
set flop_colour      "#ff4040"
set gate_group       1
set gate_colour      "#ffff40"
set idle_colour      "#3f8f3f"
set macro_group      7
set macro_colour     "#6f7bff"
set cell_colour      "#b0b0b0"

set dot              "\u25cf"
set cross            "\u00d7"
set dot_size         9
set idle_dot_size    7
set cross_size       12
set label_size       11
set zoom_width       1752
set zoom_side        120
set zoom_reach       25.0

proc px {pixels} { return [expr {$pixels * $::drawing_resolution}] }

# Centre and top of the cells' outline, in microns
proc cells_place {insts} {
    set boxes [lmap inst $insts { $inst getBBox }]
    set x_min [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
    set y_min [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
    set x_max [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
    set y_max [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
    return [list [ord::dbu_to_microns [expr {($x_min + $x_max) / 2}]] \
                 [ord::dbu_to_microns [expr {($y_min + $y_max) / 2}]] [ord::dbu_to_microns $y_max]]
}

# A label over a black one, to stand out from the cells' outlines: a
# mark over its own glyph a little larger, a text over a bar of block
# characters about as wide
proc backed_label {x y text anchor colour size} {
    if {[string length $text] == 1} {
        gui::add_label $x $y $text $anchor black [expr {$size + 4}]
    } else {
        set bar [string repeat \u2588 [expr {max(1, round(0.62 * [string length $text]))}]]
        gui::add_label $x $y $bar $anchor black [expr {$size + 2}]
    }
    gui::add_label $x $y $text $anchor $colour $size
}

# A row of coloured labels, {text colour} pairs, from x to the right
proc key_row {x y size items} {
    foreach {text colour} $items {
        backed_label $x $y $text "left center" $colour $size
        set x [expr {$x + [px [expr {(0.9 * [string length $text] + 3) * $size}]]}]
    }
}

# Spare groups by number, and the roles in use of each
set spare_groups [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_g(\d+)_} [$inst getName] -> group]} { dict lappend spare_groups $group $inst }
}
set groups_in_use [dict create]
dict for {name kind} $spares {
    regexp {^spare_g(\d+)_(\w+)$} $name -> group role
    dict lappend groups_in_use $group $role
}
set flops [llength [lsearch -all [dict values $spares] flop]]
set gates [expr {[dict size $spares] - $flops}]

# The close view holds the used spares and every point of the new
# wires within zoom_reach of them. A net routed again that runs farther,
# to a pin across the macros for one, leaves the view.
set spare_boxes [lmap name [dict keys $spares] { [$block findInst $name] getBBox }]
set spare_left   [tcl::mathfunc::min {*}[lmap box $spare_boxes { $box xMin }]]
set spare_bottom [tcl::mathfunc::min {*}[lmap box $spare_boxes { $box yMin }]]
set spare_right  [tcl::mathfunc::max {*}[lmap box $spare_boxes { $box xMax }]]
set spare_top    [tcl::mathfunc::max {*}[lmap box $spare_boxes { $box yMax }]]
set reach [ord::microns_to_dbu $zoom_reach]
set region [list $spare_left $spare_bottom $spare_right $spare_top]
set leaving {}
set decoder [odb::dbWireDecoder]
foreach name $routed {
    $decoder begin [[$block findNet $name] getWire]
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode != $odb::dbWireDecoder_POINT && $opcode != $odb::dbWireDecoder_POINT_EXT} continue
        lassign [$decoder getPoint] x y
        if {$x < $spare_left - $reach || $x > $spare_right + $reach
            || $y < $spare_bottom - $reach || $y > $spare_top + $reach} {
            if {$name ni $leaving} { lappend leaving $name }
            continue
        }
        lassign $region left bottom right top
        set region [list [expr {min($left, $x)}] [expr {min($bottom, $y)}] \
                         [expr {max($right, $x)}] [expr {max($top, $y)}]]
    }
}

# The block with the change over it. The layers draw only the focused
# nets' wires. Cell pins and obstructions stay hidden, so the cells
# show as outlines.
proc draw_change {path area detail} {
    set block [ord::get_db_block]
    gui::clear_highlights -1
    gui::clear_selections
    gui::clear_rulers
    gui::clear_labels
    gui::clear_focus_nets

    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Nets/Signal" visible true
    gui::set_display_controls "Nets/Clock" visible true
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Layers/*" color $::routed_colour
    gui::set_display_controls "Shape Types/Pins" visible false
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Blockages/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false

    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { gui::highlight_inst [$inst getName] $::macro_group }
    }
    # A focused net is drawn in the layers' colour under its highlight,
    # which would mix the two, so the cut-back nets are only highlighted.
    foreach name $::routed { gui::focus_net [$block findNet $name] }
    foreach name $::cut_back { gui::highlight_net $name $::cut_group }

    # Other groups first, faint, with their numbers
    foreach group [lsort -dictionary [dict keys $::spare_groups]] {
        if {[dict exists $::groups_in_use $group]} continue
        lassign [cells_place [dict get $::spare_groups $group]] x y top
        backed_label $x $y $::dot center $::idle_colour $::idle_dot_size
        backed_label $x [expr {$top + [px 6]}] $group "bottom center" $::idle_colour $::label_size
    }

    foreach pin $::lost_pins {
        lassign $pin name x_min y_min x_max y_max
        set x [ord::dbu_to_microns [expr {($x_min + $x_max) / 2}]]
        set y [ord::dbu_to_microns [expr {($y_min + $y_max) / 2}]]
        backed_label $x $y $::cross center $::cut_colour $::cross_size
    }

    # Spares in use: the cell filled and a dot, the flip-flops last so
    # that no gate covers them
    foreach kind {gate flop} {
        dict for {name what} $::spares {
            if {$what ne $kind} continue
            gui::highlight_inst $name [set ::${kind}_group]
            lassign [cells_place [$block findInst $name]] x y
            backed_label $x $y $::dot center [set ::${kind}_colour] $::dot_size
        }
    }

    # Each group in use, its number or, in the close view, its number
    # and the roles in use. Neighbouring groups' labels take turns in
    # two rows above the groups, as a list of roles is wider than the
    # 20 um between groups in the close view.
    set row 0
    foreach group [lsort -dictionary [dict keys $::groups_in_use]] {
        lassign [cells_place [dict get $::spare_groups $group]] x y top
        set text $group
        set lift 8
        if {$detail} {
            set text "$group: [join [lsort [dict get $::groups_in_use $group]]]"
            set lift [expr {8 + 16 * ($row % 2)}]
            incr row
        }
        backed_label $x [expr {$top + [px $lift]}] $text "bottom center" white $::label_size
    }

    lassign $area left bottom right top
    set size [expr {max(10, min(17, round(($right - $left) / $::drawing_resolution / 100)))}]
    set x [expr {$left + [px 10]}]
    key_row $x [expr {$top - [px 18]}] $size [list \
        "Metal-only change:" white \
        "[llength $::routed] nets routed again" $::routed_colour \
        "[llength $::cut_back] nets cut back, $::cross a pin cut off" $::cut_colour]
    key_row $x [expr {$bottom + [px 18]}] $size [list \
        "spare [expr {$::flops == 1 ? "flip-flop" : "flip-flops"}] in use ($::flops)" $::flop_colour \
        "spare gates in use ($::gates)" $::gate_colour \
        "other spare groups ([expr {[dict size $::spare_groups] - [dict size $::groups_in_use]}])" $::idle_colour \
        "SRAM macros" $::macro_colour \
        "standard cells" $::cell_colour]

    save_image -resolution $::drawing_resolution -area $area $path
    gui::clear_focus_nets
    gui::clear_labels
    gui::clear_highlights -1
}

# Whole block at the resolution of the floorplan pictures, with room
# for a key row above and below the die
set die [$block getDieArea]
set drawing_resolution $resolution
set block_area [list \
    [expr {[ord::dbu_to_microns [$die xMin]] - [px 30]}] [expr {[ord::dbu_to_microns [$die yMin]] - [px 60]}] \
    [expr {[ord::dbu_to_microns [$die xMax]] + [px 30]}] [expr {[ord::dbu_to_microns [$die yMax]] + [px 60]}]]

file delete -force $image $zoom_image
gui::show {
    gui::save_display_controls
    draw_change $image $block_area 0
    if {$zoom_image ne ""} {
        # The close view spans the region at zoom_width pixels, with
        # room for the groups' labels at the sides and the key rows
        lassign [lmap value $region { ord::dbu_to_microns $value }] left bottom right top
        set drawing_resolution [expr {max(0.01, ($right - $left) / ($zoom_width - 2 * $zoom_side))}]
        set zoom_area [list [expr {$left - [px $zoom_side]}] [expr {$bottom - [px 50]}] \
                            [expr {$right + [px $zoom_side]}] [expr {$top + [px 50]}]]
        draw_change $zoom_image $zoom_area 1
        lassign $zoom_area left bottom right top
        set zoom_text [format "x %.1f to %.1f um and y %.1f to %.1f um at %.3f um a pixel" \
            $left $right $bottom $top $drawing_resolution]
    }
    gui::restore_display_controls
} false

foreach path [concat $image $zoom_image] {
    if {![file exists $path]} { error "$path was not written" }
}

# ------------------------------------------------------------------
# Key
# ------------------------------------------------------------------

set lost_nets   [lsort -unique [lmap pin $lost_pins { lindex $pin 0 }]]
set used_groups [lsort -dictionary [dict keys $groups_in_use]]
set released_only [lmap name $released { if {$name in $changed} continue; set name }]
set macros [llength [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]]
puts "picture: $image, the whole block at $resolution um a pixel"
if {$zoom_image ne ""} {
    puts "picture: $zoom_image, $zoom_text"
    if {![llength $leaving]} { set leaving none }
    puts "picture: nets routed again that run more than $zoom_reach um from the spares\
        and leave the close view: [join $leaving]"
}
puts "picture: cyan $routed_colour wires: [llength $routed] nets routed again,\
    [llength $changed] changed and [llength $released_only] released by the router"
puts "picture: magenta $cut_colour wires: [llength $cut_back] nets cut back,\
    and [expr {[llength $pruned] - [llength $cut_back]}] more cut back and then routed again"
puts "picture: magenta crosses: [llength $lost_pins] pins cut off [llength $lost_nets] nets"
puts "picture: red $flop_colour boxes and dots: $flops spare [expr {$flops == 1 ? "flip-flop" : "flip-flops"}] in use"
puts "picture: yellow $gate_colour boxes and dots: $gates spare gates in use, in groups [join $used_groups {, }]"
puts "picture: green $idle_colour dots: [expr {[dict size $spare_groups] - [llength $used_groups]}] other spare groups"
puts "picture: blue fill: $macros SRAM macros"
puts "picture: grey outlines: standard cells"
