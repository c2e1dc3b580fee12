# ------------------------------------------------------------------
# detail_place.tcl  Repair, detailed placement and placed reports
# ------------------------------------------------------------------

source flow/common.tcl
set_thread_count $thread_count

read_libraries
read_db $result_dir/global_place.odb
read_constraints $func_sdc
set_layers
set_dont_use $layout_dont_use

# ------------------------------------------------------------------
# Repair and legalization
# ------------------------------------------------------------------

estimate_parasitics -placement
repair_design
detailed_placement
connect_supplies

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

check_placement
check_power_grid -net VDD
check_power_grid -net VSS
check_constraints

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

# Slow corner, ideal clocks, derates and uncertainty of the SDC
estimate_parasitics -placement
set reports $result_dir/place
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} > $reports.setup.rpt
report_checks -path_delay min -group_path_count 10 > $reports.hold.rpt
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area

# Vt mix
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
}
puts [format "SLVT share %.1f %% of %d cells" [expr {100.0 * $slvt / $cells}] $cells]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.limits.rpt

set_global_routing_layer_adjustment $signal_layers $route_adjustment
tee -file $reports.congestion.rpt {global_route -allow_congestion -verbose}

report_spares place
stage_done place
write_verilog $result_dir/place.v
