# ------------------------------------------------------------------
# global_route.tcl  Global route, repair on routes and the start gate
# ------------------------------------------------------------------

source flow/settings_route.tcl
set_thread_count $route_threads

read_route_design $route_dir/cts.odb
estimate_parasitics -placement
read_tree_constraints

# ------------------------------------------------------------------
# Route
# ------------------------------------------------------------------

foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Clock nets at twice the spacing, leaves included. Most of the tree's
# wire is in the leaves, whose coupling to the signals beside them the
# clock group pays for in every cycle.
create_ndr -name clock_spacing -spacing *2 -width *1
assign_ndr -ndr clock_spacing -all_clocks

# The router stops with an error on overflow. Its congestion report
# is written first and holds the crowded gcells. Edges over the
# adjusted capacity that still have free tracks are only counted.
tee -variable text {global_route -congestion_report_file $route_dir/congestion.rpt -verbose}
set crowded unknown
regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s+\d+ /\s+(\d+)} $text -> crowded
puts "FIGURES global_route_first: $crowded gcell edges over the adjusted capacity"
estimate_parasitics -global_routing
read_tree_constraints
report_route_stage global_route_first

# ------------------------------------------------------------------
# SRAM clock pins on global routes
# ------------------------------------------------------------------

# Routed clock wires run longer than the placement estimate, and their
# delay does not shrink at FF as the cells' does. SRAM pins that left
# their window are tuned again before any repair.
global_route -start_incremental
set register_means [register_means]
set taps [sram_branch_taps]
foreach pin [sram_clock_pins] {
    if {[sram_miss $pin] > 0.0} {
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        set buffer [get_cells -of_objects $driver]
        unset_dont_touch $buffer
        set pins [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
        tune_sram_clock $pins $buffer $taps {estimate_parasitics -global_routing} 0
        set_dont_touch $buffer
    }
    puts [format "%-48s %s ps from the mean at %s" [get_full_name $pin] [sram_offsets $pin] $corners]
}

# ------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
global_route -end_incremental -congestion_report_file $route_dir/congestion_repaired.rpt
connect_supplies

# ------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------

check_placement
estimate_parasitics -global_routing
check_antennas -report_file $route_dir/global_route.antenna.rpt
report_route_stage global_route
report_spares global_route
route_stage_done global_route

# Detailed routing starts only from a route without overflow and with
# setup nearly met.
set wns [worst_slack -max]
if {$wns < $route_start_wns} {
    error "setup WNS $wns ps is below $route_start_wns ps: not ready for detailed routing"
}
