# ------------------------------------------------------------------
# eco.tcl  Last setup, hold and slew repairs on the routed layout
# ------------------------------------------------------------------

source flow/settings_route.tcl
set_thread_count $route_threads

read_route_design $route_dir/route.odb
foreach scene [get_scenes] { read_spef -corner [get_name $scene] $route_dir/route.spef }
read_tree_constraints

report_route_stage eco_before
set setup [worst_slack -max]
set hold  [worst_slack -min]
set file [open $route_dir/eco_before.limits.rpt]
set limits [regexp -all {VIOLATED} [read $file]]
close $file

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

# Only new and resized cells may move, the rest keep their wires. Nets
# whose pins changed are routed again from the incremental global
# route, and the detailed router keeps every other wire.
if {$setup < $eco_setup_target || $hold < $eco_hold_target || $limits} {
    puts [format "eco: setup %.1f ps, hold %.1f ps, %d limit violations: repairing" $setup $hold $limits]
    remove_fillers
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked [list $inst [[$inst getMaster] getName]]
    }

    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $eco_setup_target
    repair_timing -hold -hold_margin $eco_hold_margin

    # Resized cells may move to fit, the others stay where their wires are.
    foreach entry $locked {
        lassign $entry inst master
        if {[[$inst getMaster] getName] ne $master} { $inst setPlacementStatus PLACED }
    }
    detailed_placement
    foreach entry $locked { [lindex $entry 0] setPlacementStatus PLACED }
    global_route -end_incremental

    detailed_route -output_drc $route_dir/eco.drc.rpt \
        -droute_end_iter $route_iterations -or_seed $route_seed -verbose 1
    filler_placement $fill_masters
    connect_supplies
    check_placement
} else {
    puts [format "eco: setup %.1f ps, hold %.1f ps, no limit violations: nothing to repair" $setup $hold]
}
detailed_route -check_only -output_drc $route_dir/eco.drc.rpt

# ------------------------------------------------------------------
# Database and routed timing
# ------------------------------------------------------------------

route_stage_done eco

extract_parasitics -ext_model_file $rcx_rules -allow_connection_faults
write_spef $route_dir/eco.spef
foreach scene [get_scenes] { read_spef -corner [get_name $scene] $route_dir/eco.spef }
read_tree_constraints
report_route_stage eco
puts "FIGURES eco: [detailed_route_num_drvs] routing violations"
