# ------------------------------------------------------------------
# slack.tcl  Setup slack of every pin of the frozen layout
# ------------------------------------------------------------------

source flow/settings_route.tcl

foreach lib [corner_libs $setup_corner] { read_liberty $lib }
foreach lib $macro_libs { read_liberty $lib }
read_db $route_dir/final.odb
read_spef $route_dir/final.spef
set ::clock_tree_built 1
read_constraints $func_sdc

# The window tags end the one-cycle grant loop
foreach pin [get_pins -hierarchical {u_conflict_unit.tag_valid*/D}] {
    puts [format "FIGURES tag %-44s %7.1f ps" [get_full_name $pin] [get_property $pin slack_max]]
}

set out [open $::env(ECO_SLACK) w]
puts $out "pin\tslack_ps\tunused"
foreach inst [get_cells *] {
    foreach pin [get_pins -of_objects $inst] {
        set slack [get_property $pin slack_max]
        if {$slack eq "INF" || $slack eq ""} continue
        puts $out "[get_full_name $pin]\t[format %.1f $slack]\t0"
    }
}
close $out
