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

# The tree puts each SRAM clock 2 to 20 ps ahead of the register mean on
# estimated wires. Routed, the macros' long clock stubs come out later,
# and a clock past the window's late edge takes that hold margin from
# the bank's write data, whose launch registers sit behind the fill
# clock gate and arrive early. Such a clock is tuned again here. An
# early one costs skew, which the skew check judges, and is left alone.
set register_means [register_means]
set sram_misses {}
foreach pin [sram_clock_pins] {
    set offsets [sram_offsets $pin]
    puts [format "%-48s %s ps from the mean at %s" [get_full_name $pin] $offsets $corners]
    if {[tcl::mathfunc::max {*}$offsets] > $eco_sram_late} { lappend sram_misses $pin }
}

# A register whose routed clock edge is slower than the tree's aim
# stands far from the rest of its leaf: one flop of a gate's leaf across
# the macro row, say. It moves to the nearest other leaf under the same
# parent net, which carries the same clock behind the same gates, when
# that leaf's driver stands nearer than half the distance to its own.
# Only where there is none does it get a buffer of its own beside it.
# A buffer there adds its delay to that register alone: in Release 1.5's
# first layout it put one flop 31 ps after the register mean, over the
# 25 ps of the port skew target in shift.
set slow_clock_pins {}
foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $macro_master} continue
    if {[get_property $pin slew_max] > $tree_max_slew} { lappend slow_clock_pins $pin }
}

# A spare gate's branch whose flops came out further than the window
# from the register mean once routed is sized again; its wires stay.
set spare_far {}
foreach gate [get_cells spare_clock_*_gate] {
    set branch [spare_branch $gate]
    if {$branch eq ""} continue
    lassign [spare_branch_far [lindex $branch 1]] far slew
    if {$far > $spare_branch_window} { lappend spare_far $branch }
}

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

# Only new and resized cells may move, the rest keep their wires. Nets
# whose pins changed are routed again from the incremental global
# route, and the detailed router keeps every other wire.
if {$setup < $eco_setup_target || $hold < $eco_hold_target || $limits || [llength $sram_misses] ||
    [llength $slow_clock_pins] || [llength $spare_far]} {
    puts [format "eco: setup %.1f ps, hold %.1f ps, %d limit violations, %d SRAM clocks late, %d slow register clocks, %d spare branches off the mean: repairing" \
        $setup $hold $limits [llength $sram_misses] [llength $slow_clock_pins] [llength $spare_far]]
    remove_fillers
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked [list $inst [[$inst getMaster] getName]]
    }

    global_route -start_incremental

    # An SRAM clock past the window first tries the other buffer cells,
    # which keeps its wires. Only if it is still behind the register
    # mean does its buffer move by its offset to the tap whose extracted
    # arrival makes up for it, the nearest among those that do. The new
    # wires have no parasitics yet, so there is no second try, and a
    # move is kept for a clock that is really late.
    set taps [sram_branch_taps]
    set target [expr {-($sram_early_most + $sram_early_least) / 2.0}]
    set window [expr {($sram_early_most - $sram_early_least) / 2.0}]
    foreach pin $sram_misses {
        set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
        unset_dont_touch $buffer
        tune_sram_clock [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] \
            $buffer $taps {} 0
        if {[tcl::mathfunc::max {*}[sram_offsets $pin]] > $sram_late_limit} {
            lassign [sram_offsets $pin] offset
            set input [get_pins -of_objects $buffer -filter "direction == input"]
            set net [get_full_name [get_nets -of_objects $input]]
            set want [expr {[lindex [lsearch -exact -inline -index 0 $taps $net] 1] - ($offset - $target)}]
            lassign [centre [sta::sta_to_db_inst $buffer]] x y
            set best {}
            foreach tap $taps {
                lassign $tap tap_net tap_at tap_x tap_y
                set excess [expr {max(0.0, abs($tap_at - $want) - $window)}]
                set cost [expr {1000.0 * $excess + abs($tap_x - $x) + abs($tap_y - $y)}]
                if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $tap_net] }
            }
            hang $input [lindex $best 1]
            puts "eco: [get_full_name $pin] moved from $net to [lindex $best 1]"
        }
        set_dont_touch $buffer
        puts [format "eco: %-43s %s ps from the mean at %s, [get_property $buffer ref_name]" \
            [get_full_name $pin] [sram_offsets $pin] $corners]
    }

    foreach pin $slow_clock_pins {
        set slew [get_property $pin slew_max]
        lassign [centre [sta::sta_to_db_inst [get_cells -of_objects $pin]]] x y
        set sibling [sibling_leaf $pin]
        if {$sibling ne ""} {
            set from [get_full_name [get_nets -of_objects $pin]]
            hang $pin $sibling
            puts [format "eco: %s at %.1f ps, moved from %s to %s" [get_full_name $pin] $slew $from $sibling]
            continue
        }
        set buffer [insert_buffer -buffer_cell $clock_slew_buffer -load_pins [list $pin] \
            -location [list $x $y] -buffer_name clock_slew -net_name clock_slew]
        set_dont_touch $buffer
        puts [format "eco: %s at %.1f ps, buffered by %s" [get_full_name $pin] $slew [get_full_name $buffer]]
    }

    foreach branch $spare_far {
        lassign $branch buffer flops
        set was [get_property $buffer ref_name]
        set far_was [lindex [spare_branch_far $flops] 0]
        unset_dont_touch $buffer
        lassign [size_spare_branch $buffer $flops {}] far cell
        set_dont_touch $buffer
        puts [format "eco: spare branch %s, %s to %s: farthest flop %.1f ps from the mean, was %.1f ps" \
            [get_full_name $buffer] $was $cell $far $far_was]
    }

    set before [dict create]
    foreach inst [[ord::get_db_block] getInsts] { dict set before [$inst getName] 1 }

    repair_design
    repair_timing -setup -setup_margin $eco_setup_target
    repair_hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_floor

    # New cells by master and by the nearest macro within 15 um
    set macros [lmap inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $macro_master} continue
        set inst
    }]
    set counts [dict create]
    set file [open $route_dir/eco_cells.rpt w]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $before [$inst getName]]} continue
        lassign [centre $inst] x y
        set place logic
        set nearest 15.0
        foreach macro $macros {
            set box [$macro getBBox]
            set dx [expr {max(0.0, max([microns [$box xMin]] - $x, $x - [microns [$box xMax]]))}]
            set dy [expr {max(0.0, max([microns [$box yMin]] - $y, $y - [microns [$box yMax]]))}]
            if {hypot($dx, $dy) < $nearest} {
                set nearest [expr {hypot($dx, $dy)}]
                set place [string map {\\ ""} [$macro getName]]
            }
        }
        dict incr counts "[[$inst getMaster] getName] $place"
        puts $file [format "%-28s %-24s %8.2f %8.2f  %s" [$inst getName] [[$inst getMaster] getName] $x $y $place]
    }
    close $file
    set total 0
    dict for {key count} $counts {
        puts "eco: $count x $key"
        incr total $count
    }
    puts "FIGURES eco: $total cells added"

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
    set violations [detailed_route_num_drvs]
    filler_placement $fill_masters
    connect_supplies
    check_placement
} else {
    puts [format "eco: setup %.1f ps, hold %.1f ps, no limit violations: nothing to repair" $setup $hold]
    set file [open $route_dir/route.drc.rpt]
    set violations [regexp -all {violation type} [read $file]]
    close $file
}

# ------------------------------------------------------------------
# Database
# ------------------------------------------------------------------

# Parasitics are extracted from the DEF in a stage of their own, and
# the final stage reports the timing after the ECO.
report_spares eco
route_stage_done eco
puts "FIGURES eco: $violations routing violations"

