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

set middle [expr {$core_width / 2.0}]
set west_pair_end   [format %.3f $pair_width]
set east_pair_start [format %.3f [expr {$core_width - $pair_width}]]
set south_band_top  [format %.3f [expr {$macro_row_y - $macro_halo - 1.0}]]

proc port_names {patterns} {
    lmap port [get_ports $patterns] { get_name $port }
}
proc bit_names {bus first last} {
    set names {}
    for {set bit $first} {$bit <= $last} {incr bit} { lappend names "$bus\[$bit\]" }
    return $names
}

# Array, north edge: activation in the middle, filter halves over the
# filter pairs
set_io_pin_constraint -region top:${west_pair_end}-${east_pair_start} \
    -pin_names [port_names {act_valid act_data[*] act_last act_credit}]
set_io_pin_constraint -region top:1.0-${west_pair_end} \
    -pin_names [concat [bit_names flt_data 0 255] [port_names {flt_valid flt_last flt_credit}]]
set_io_pin_constraint -region top:${east_pair_start}-[expr {$core_width - 1.0}] \
    -pin_names [bit_names flt_data 256 511]

# Descriptor and fill, south edge, either side of clock and reset
set_io_pin_constraint -region bottom:[expr {$middle - 1.5}]-[expr {$middle + 1.5}] \
    -pin_names [port_names {clk rst_n}]
set_io_pin_constraint -region bottom:[expr {$middle - 62.0}]-[expr {$middle - 2.0}] \
    -pin_names [port_names {desc_*}]
set_io_pin_constraint -region bottom:[expr {$middle + 2.0}]-[expr {$middle + 102.0}] \
    -pin_names [port_names {fill_*}]

# Register port, scan and test, west edge beside the south band
set west_pins [port_names {reg_* test_mode scan_en}]
set_io_pin_constraint -region left:1.0-$south_band_top -pin_names $west_pins
set scan_pins {}
for {set chain 0} {$chain < $scan_chains} {incr chain} { lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]" }
set_io_pin_constraint -region left:1.0-$south_band_top -pin_names $scan_pins
set_io_pin_constraint -pin_names $scan_pins -group -order

# Pins on the north and south edges stay clear of the via stacks that
# the grid drops on the edge rails under each M5 strap pair.
lassign $pdn_m5 width spacing pitch offset
for {set x $offset} {$x < $core_width} {set x [expr {$x + $pitch}]} {
    set low  [format %.3f [expr {$x - 0.2}]]
    set high [format %.3f [expr {$x + 2 * $width + $spacing + 0.2}]]
    exclude_io_pin_region -region top:$low-$high
    exclude_io_pin_region -region bottom:$low-$high
}

# Pins stay below M5 and M6, whose power straps reach the edges.
place_pins -hor_layers M4 -ver_layers M3 -corner_avoidance 1.0

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

# place_macro has refused any macro outside the core or on another one.
# The cells are not placed yet, so check_placement follows at global
# placement.
check_constraints
stage_done floorplan
