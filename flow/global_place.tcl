# ------------------------------------------------------------------
# global_place.tcl  Global placement, scan stitching, legalization
# ------------------------------------------------------------------

source flow/common.tcl
set_thread_count $thread_count

read_libraries
read_db $result_dir/pdn.odb
read_constraints $func_sdc
set_layers
set_dont_use $layout_dont_use

# Port buffers
# Every port that switches gets a buffer of its own. buffer_ports leaves
# out scan_en and test_mode, constant here, which switch in shift mode.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach port {scan_en test_mode} {
    insert_buffer -buffer_cell $port_buffer -net $port \
        -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# Settings that only the layout tool in use knows come from its make
# include: the placement also weighs the registers' clock pins, which
# draws the flops of one clock net together and shortens the tree's
# leaves.
if {[info exists ::env(PLACE_TOOL_SETUP)]} { eval $::env(PLACE_TOOL_SETUP) }
global_placement -timing_driven -density $place_density -random_seed 1

# Spare cells, placed and fixed before the chains take in their flops
source flow/spares.tcl
source flow/scan_stitch.tcl
connect_supplies

# Legal places for the cells and the new scan cells, so that the
# floorplan check can judge this database
detailed_placement

# The spare clock gates, their enable registers and ties stay where
# legalization put them, like the groups.
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_clock_\d+_(gate|enable|tie)$} [$inst getName]]} { $inst setPlacementStatus FIRM }
}

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

check_placement
check_constraints

estimate_parasitics -placement
report_worst_slack -max
report_tns

report_spares global_place_legal
stage_done global_place
write_verilog $result_dir/global_place.v
