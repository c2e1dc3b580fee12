# ------------------------------------------------------------------
# detail_route.tcl  Detailed route, antennas and fill
# ------------------------------------------------------------------

source flow/settings_route.tcl
set_thread_count $route_threads

read_route_design $route_dir/global_route.odb
estimate_parasitics -global_routing
read_tree_constraints

# ------------------------------------------------------------------
# Route
# ------------------------------------------------------------------

detailed_route -output_drc $route_dir/route.drc.rpt \
    -droute_end_iter $route_iterations -or_seed $route_seed -verbose 1
set violations [detailed_route_num_drvs]

# ASAP7's technology LEF has no antenna rules, so this finds nothing to
# repair while it stays so. A violation stops the stage.
set antennas [check_antennas -report_file $route_dir/route.antenna.rpt]
if {$antennas} { error "$antennas antenna violations after detailed routing" }

# ------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------

# Plain fillers only: decap cells placed after routing can break
# spacing to the wires.
filler_placement $fill_masters
connect_supplies
check_placement

# ------------------------------------------------------------------
# Database and routed timing
# ------------------------------------------------------------------

# Parasitics are extracted from the DEF in a stage of their own, and
# the ECO stage reports the routed timing.
report_spares route
route_stage_done route
puts "FIGURES route: $violations routing violations, $antennas antenna violations"
