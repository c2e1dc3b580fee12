# ------------------------------------------------------------------
# floorplan.tcl  Outline, macro row, rows, taps, M7 stripes and pins
# ------------------------------------------------------------------

source flow/common.tcl
set_thread_count $thread_count

read_physical
read_libraries
read_verilog $result_dir/synth.v
link_design $design
read_constraints $func_sdc

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

initialize_floorplan -site $site \
    -die_area  [list 0 0 $core_width $core_height] \
    -core_area [list 0 0 $core_width $core_height]
source $platform_dir/openRoad/make_tracks.tcl
set_layers

set block [ord::get_db_block]

# ------------------------------------------------------------------
# Macro row
# ------------------------------------------------------------------

set macros      [find_macros]
set channel     [expr {($core_width - 12 * $macro_width) / 6.0}]
set pair_width  [expr {2 * $macro_width + $channel}]
puts [format "macro row: channel %.3f um, pair %.3f um" $channel $pair_width]

set x 0.0
set position 0
foreach {kind index} $macro_order {
    set inst [dict get $macros [list $kind $index]]
    if {$position % 2 == 0} {
        set orientation R180
        set left [expr {$x}]
    } else {
        set orientation MX
        set left [expr {$x + $macro_width + $channel}]
        set x [expr {$x + $pair_width}]
    }
    set left [format %.3f $left]
    place_macro -macro_name [$inst getName] -location [list $left $macro_row_y] \
        -orientation $orientation -exact
    puts [format "%-12s %d  %-6s x %8.3f y %8.3f" $kind $index $orientation $left $macro_row_y]
    incr position
}

# Rows over the macro row, channels included, are removed: rows that
# narrow get no tap.
set row_low  [dbu [expr {$macro_row_y - $macro_halo}]]
set row_high [dbu [expr {$macro_row_y + $macro_height + $macro_halo}]]
set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > $row_low && [$box yMin] < $row_high} {
        odb::dbRow_destroy $row
        incr removed
    }
}
puts "removed $removed rows over the macro row"

# The global placer ignores rows, so a blockage holds it off the band.
create_blockage -region [list 0 [microns $row_low] $core_width [microns $row_high]]

# ------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master
connect_supplies

# ------------------------------------------------------------------
# M7 stripes for the top level
# ------------------------------------------------------------------

lassign [m7_stripes] m7_tracks period width
for {set stripe 0} {$stripe < $m7_stripe_count} {incr stripe} {
    set first [lindex $m7_tracks [expr {$stripe * $period + $width}]]
    set last  [lindex $m7_tracks [expr {$stripe * $period + 2 * $width - 1}]]
    # Edges 4 nm past the outer tracks block those and leave the
    # neighbours at legal spacing.
    create_obstruction -layer M7 -region [list \
        [microns [expr {$first - 4}]] 0 [microns [expr {$last + 4}]] $core_height]
}
puts "M7: $m7_stripe_count stripes of $width tracks in periods of $period, [llength $m7_tracks] tracks"

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

# The chip top takes the block with the pins of Release 1.3, which
# Release 1.4 kept, so every signal pin goes to its place in
# flow/pin_places.txt rather than where the pin placer would put it for
# this netlist. The placer's regions and via-stack gaps that first chose
# these places are at commit fc3c71a.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set file [open $pin_places_file]
set placed 0
foreach line [split [read $file] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {[llength $line] != 6} { error "$pin_places_file: unreadable line '$line'" }
    lassign $line name layer x0 y0 x1 y1
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]]} { error "$pin_places_file: no port $name, or one placed already" }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [$tech findLayer $layer] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    $pin setPlacementStatus FIRM
    incr placed
}
close $file
set ports [llength [get_ports *]]
if {$placed != $ports} { error "$placed pins placed from $pin_places_file, $ports ports" }
puts "pins: $placed placed from $pin_places_file"

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

# place_macro has refused any macro outside the core or on another one.
# The cells are not placed yet, so check_placement follows at global
# placement.
check_constraints
stage_done floorplan
