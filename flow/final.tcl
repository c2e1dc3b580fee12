# ------------------------------------------------------------------
# final.tcl  Final database, parasitics and hand-off views
# ------------------------------------------------------------------

source flow/settings_route.tcl
set_thread_count $route_threads
file mkdir $views_dir

# With several corners loaded a timing view takes the slow corner's
# clock-to-output, which hides hold at the top level. Each corner's
# view is therefore written in a session of its own, started with
# VIEW_CORNER set, and its SDC leaves out set_driving_cell, which
# timing models count into every arc of the clock port.
if {[info exists ::env(VIEW_CORNER)]} {
    set corner $::env(VIEW_CORNER)
    foreach lib [concat [corner_libs $corner] $macro_libs] { read_liberty $lib }
    read_db $route_dir/final.odb

    set view_sdc $route_dir/view_func.sdc
    set source [open $func_sdc]
    set target [open $view_sdc w]
    foreach line [split [read $source] \n] {
        if {![string match set_driving_cell* $line]} { puts $target $line }
    }
    close $source
    close $target

    read_sdc $view_sdc
    set_layers
    read_spef $route_dir/final.spef
    set ::clock_tree_built 1
    read_sdc $view_sdc
    write_timing_model -library_name ${design}_$corner $views_dir/${design}_$corner.lib
    exit
}

read_route_design $route_dir/eco.odb

# ------------------------------------------------------------------
# Database, DEF and netlist
# ------------------------------------------------------------------

# Extraction drops the router's patches, so the database and DEF are
# written first.
report_spares final
route_stage_done final
write_verilog -remove_cells $netlist_skip_cells $route_dir/final.v

# Stream list for the GDS merge
set stream [open $route_dir/final.stream w]
puts $stream "def $route_dir/final.def"
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] { puts $stream "lef $lef" }
foreach gds $cell_gds { puts $stream "gds $gds" }
puts $stream "lyt $layer_technology"
foreach pattern $black_boxes { puts $stream "black_box $pattern" }
close $stream

# The M7 stripes left to the top level are routing obstructions in the
# block. The abstract must show them free, so they are taken out of
# this session once the database is written.
foreach obstruction [[ord::get_db_block] getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $top_signal_layer} { odb::dbObstruction_destroy $obstruction }
}
write_abstract_lef $views_dir/$design.lef

# ------------------------------------------------------------------
# Parasitics and final timing
# ------------------------------------------------------------------

# The final database has the ECO's wires, so the ECO's extraction
# serves it. The kit has one set of extraction rules, so one SPEF serves
# both corners. It is read for each scene, as a single read leaves the
# fast corner a few ps off in hold.
file copy -force $route_dir/eco.spef $route_dir/final.spef
foreach scene [get_scenes] { read_spef -corner [get_name $scene] $route_dir/final.spef }
read_tree_constraints
report_route_stage final
report_clock_skew > $route_dir/final.skew.rpt
set register_means [register_means]
foreach pin [sram_clock_pins] {
    puts [format "%-48s %s ps from the mean at %s" [get_full_name $pin] [sram_offsets $pin] $corners]
}

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

# The flow's func mode is the 1.2 GHz grade. The 1.15 GHz grade's SDC
# is read as a mode of its own and written under the plain name. It is
# read twice: the first read makes the mode that its scene needs, and
# the second, once the scene has parasitics, picks the port budgets'
# reference register by its real arrival, as for the flow's own modes.
read_sdc -mode func_base $base_func_sdc
define_scene func_base_$setup_corner -mode func_base -liberty [corner_library_names $setup_corner]
read_spef -corner func_base_$setup_corner $route_dir/final.spef
read_sdc -mode func_base $base_func_sdc
write_sdc -mode func_base $views_dir/${design}_func.sdc
write_sdc -mode func $views_dir/${design}_func_1g2.sdc
write_sdc -mode shift $views_dir/${design}_shift.sdc
file copy -force $route_dir/final.v $views_dir/$design.v
file copy -force $route_dir/final.spef $views_dir/$design.spef
