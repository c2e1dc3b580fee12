# ------------------------------------------------------------------
# settings_route.tcl  Clock tree, routing and hand-off settings
# ------------------------------------------------------------------

source flow/common.tcl

set route_dir          build/route
set place_db           build/flow/place.odb
set route_threads      6

# ------------------------------------------------------------------
# Corners and modes
# ------------------------------------------------------------------

# Setup is judged at SS, hold at SS and FF. The fakeram view is typical
# only and serves both corners.
set corners            {SS FF}
set setup_corner       SS
set modes              [list func $func_sdc shift $shift_sdc]

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# Buffer trees deeper than this before the clock tree are built again
set chain_depth_limit  8

# The platform prices clock wires at 51 ohm/um. The tree is routed on
# M5 and above, so M5's values give a truer insertion delay.
set tree_wire_layer    M5
set tree_root_buffer   BUFx12f_ASAP7_75t_L
set tree_buffers       {BUFx12f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}

# The tree may spend 50 of the 80 ps. The rest is left to the SRAM
# clock pins and to what routing adds.
set tree_max_skew      50.0
set skew_limit         80.0

# Slew aimed at on the register clock pins. Left to the tree builder,
# the aim followed the placement (37 to 42 ps), and the number of large
# buffers with it, which moved the clock group by up to 380 uW between
# layouts of one netlist. The aim is fixed at sign-off's 60 ps limit,
# which is judged at the typical corner; the tree stage's estimate at
# the slow corner ran 15 ps over the routed typical slew in Release 1.3.
set tree_max_slew      60.0

# Buffer that the routed ECO puts beside a register whose clock edge is
# slower than that aim
set clock_slew_buffer  BUFx4f_ASAP7_75t_L

# Cells tried for the buffer behind each spare clock gate, from the
# tree's root cell down to the slowest that the slew aim allows
set spare_branch_buffers {BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_R BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_R
                          BUFx4f_ASAP7_75t_L BUFx4f_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R}
# A branch whose farthest flop stays further than this from the
# register mean at SS or FF tries this many other taps for its gate at
# the tree stage, and is sized again on the routed layout
set spare_branch_window 10.0
set spare_tap_tries     4

# In shift both clocks are timed in phase, so the reg_clk tree is
# delayed to within this much of the core tree's mean arrival.
set balance_buffer     BUFx2_ASAP7_75t_R
set balance_tolerance  10.0
set balance_most_cells 24

# SRAM clock pins
# The twelve are fed by a branch of their own from the root net, in two
# groups of six, west and east, and pairs that share a channel; delay
# stages near the root bring them to the window. Each pair's buffer is then sized so that the pin comes
# between 20 and 2 ps before the registers' mean arrival at SS and at
# FF. A late macro clock adds to the 50 ps input hold of the macro. The
# first cell is the one tried first.
set sram_clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R
                        BUFx12f_ASAP7_75t_L}
set sram_clock_pin     clk
set sram_early_most    20.0
set sram_early_least   2.0
set sram_late_limit    0.0
set sram_branch_trunk  BUFx6f_ASAP7_75t_L
set sram_branch_group  BUFx6f_ASAP7_75t_L
set sram_branch_stage  BUFx2_ASAP7_75t_R
set sram_branch_most   12

# Taps tried for each SRAM buffer, and passes over the twelve pins
set sram_tap_tries     8
set sram_tune_passes   4

# Hold repair inserts the smallest buffer only. A larger one gives less
# delay for more area; in Release 1.1 the tree stage put 1,249 BUFx4 on
# the port paths.
set hold_dont_use      {BUFx3_* BUFx4_* BUFx4f_* BUFx5_* BUFx6f_* BUFx8_* BUFx10_* BUFx12_* BUFx12f_*
                        BUFx16f_* BUFx24_*}

# ------------------------------------------------------------------
# Repair after the tree
# ------------------------------------------------------------------

# The tree stage and global routes repair hold to 12 ps on estimated
# wires, and the routed ECO to the top's margin, 14.1 ps at sign-off
# (see the ECO below). Each repair mends only the ends that miss its
# margin: in Release 1.1 the repairs also padded ends that met it
# narrowly, so that on global routes 78 failing ends took 1,718 cells.
set setup_margin       5.0
set hold_margin        12.0

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------

set route_adjustments  {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}

# Detailed routing starts only with no overflow and setup within this
# much of met at SS.
set route_start_wns    -15.0

# ------------------------------------------------------------------
# Detailed route and fill
# ------------------------------------------------------------------

set route_seed         1
set route_iterations   64
set fill_masters       {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                        FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------

# The ECO runs when routed setup is under its target, hold is under its
# target, a limit is broken or an SRAM clock has left its window on the
# late side. Setup is repaired to 3 ps above the release's +25 ps at SS
# in func, and hold repair may not take a path's setup below that.
set eco_setup_target   28.0
set eco_setup_floor    28.0
set eco_sram_late      [expr {-$sram_early_least}]

# Routed hold is repaired to the margin that the integration notes give
# the top, 14.1 ps, with 0.9 ps more for the wires that the ECO's own
# routing moves and for the sign-off's extraction. A routed hold under
# 14.6 ps starts the ECO.
set eco_hold_target    14.6
set eco_hold_margin    15.0

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

set rcx_rules          $platform_dir/rcx_patterns.rules
set views_dir          $route_dir/views
set netlist_skip_cells {FILLER* TAPCELL*}

# Stream-out. The kit ships no layout of the fakeram macros, so they
# stay black boxes with the pins of their LEF.
set layer_technology   $platform_dir/KLayout/asap7.lyt
set cell_gds           [list \
    $platform_dir/gds/asap7sc7p5t_28_R_220121a.gds \
    $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds \
    $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds]
set black_boxes        {fakeram_.*}

# ------------------------------------------------------------------
# Procedures of the route stages
# ------------------------------------------------------------------

proc corner_library_names {corner} {
    set names [list [file rootname [file tail [lindex $::macro_libs 0]]]]
    foreach lib [get_libs *] {
        if {[string match *_${corner}_* [get_name $lib]]} { lappend names [get_name $lib] }
    }
    return $names
}

# Both corners' libraries, the database, and a scene for each mode and
# corner. The SDCs must read without a warning, as in the placement.
proc read_route_design {db} {
    foreach corner $::corners {
        foreach lib [corner_libs $corner] { read_liberty $lib }
    }
    foreach lib $::macro_libs { read_liberty $lib }
    read_db $db

    foreach {mode sdc} $::modes {
        tee -variable text "read_sdc -mode $mode $sdc"
        if {[regexp {\[WARNING STA-\d+\][^\n]*} $text warning]} { error "$sdc: $warning" }
    }
    foreach {mode sdc} $::modes {
        foreach corner $::corners {
            define_scene ${mode}_$corner -mode $mode -liberty [corner_library_names $corner]
        }
    }
    set_layers
    set_wire_rc -clock -layer $::tree_wire_layer
    set_dont_use $::layout_dont_use

    # Settings that only the layout tool in use knows come from its make
    # include, last, so that they can refine the estimates above.
    if {[info exists ::env(ROUTE_TOOL_SETUP)]} { eval $::env(ROUTE_TOOL_SETUP) }
}

# Behind a built tree the port budgets count from a register near the
# mean arrival, which the SDC picks as it is read. It must be read
# again once the wires have parasitics, or the pick goes by bare cell
# delays and lands far from the mean.
proc read_tree_constraints {} {
    set ::clock_tree_built 1
    foreach {mode sdc} $::modes { read_sdc -mode $mode $sdc }
}

proc worst_slack {side} {
    tee -quiet -variable text "report_worst_slack $side -digits 3"
    lindex $text end
}

# Worst setup and hold over all scenes, TNS and cell area, one line
# for the run notes, and the worst paths of each scene to files
proc report_route_stage {stage} {
    set base $::route_dir/$stage
    file delete $base.setup.rpt $base.hold.rpt
    foreach scene [lmap scene [get_scenes] { get_name $scene }] {
        report_checks -path_delay max -scenes $scene -group_path_count 5 \
            -fields {slew capacitance fanout} >> $base.setup.rpt
        report_checks -path_delay min -scenes $scene -group_path_count 5 >> $base.hold.rpt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $base.limits.rpt
    set file [open $base.limits.rpt]
    set limits [regexp -all {VIOLATED} [read $file]]
    close $file

    tee -quiet -variable tns  {report_tns -max -digits 1}
    tee -quiet -variable area {report_design_area}
    set figures [format "%s: WNS %.1f ps, TNS %s ps, hold WNS %.1f ps, %d limit violations, %s" \
        $stage [worst_slack -max] [lindex $tns end] [worst_slack -min] $limits [string trim $area]]
    puts "FIGURES $figures"
    return $figures
}

proc route_stage_done {stage} {
    write_db  $::route_dir/$stage.odb
    write_def $::route_dir/$stage.def
}

# ------------------------------------------------------------------
# SRAM clock taps
# ------------------------------------------------------------------

# Midway between early and late arrival of the rising edge at a pin,
# so that the early and late derates cancel
proc clock_arrival {pin scene {clock core_clk}} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising $clock arrival at [get_full_name $pin] in $scene"
    }
    expr {($early + $late) / 2.0}
}

proc mean_arrival {clock scene} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] eq $::macro_master} continue
        set total [expr {$total + [clock_arrival $pin $scene $clock]}]
        incr count
    }
    expr {$total / $count}
}

proc register_means {} {
    set means {}
    foreach corner $::corners { dict set means $corner [mean_arrival core_clk func_$corner] }
    return $means
}

proc sram_clock_pins {} {
    set pins [lmap cell [get_cells -hierarchical *.u_sram.u_macro] {
        get_pins -of_objects $cell -filter "lib_pin_name == $::sram_clock_pin"
    }]
    if {[llength $pins] != 12} { error "found [llength $pins] SRAM clock pins, not 12" }
    return $pins
}

proc centre {object} {
    set box [$object getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
         [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# How far an SRAM clock pin lies outside its window at each corner,
# against that corner's register mean. Lateness weighs ten times.
proc sram_miss {pin} {
    set miss 0.0
    foreach corner $::corners {
        set offset [expr {[clock_arrival $pin func_$corner] - [dict get $::register_means $corner]}]
        if {$offset > -$::sram_early_least} {
            set miss [expr {$miss + 10.0 * ($offset + $::sram_early_least)}]
        } elseif {$offset < -$::sram_early_most} {
            set miss [expr {$miss - $offset - $::sram_early_most}]
        }
    }
    return $miss
}

proc sram_offsets {pin} {
    lmap corner $::corners {
        format %.1f [expr {[clock_arrival $pin func_$corner] - [dict get $::register_means $corner]}]
    }
}

# Outputs of the core tree's buffers, with their arrival at SS and
# their place. Gated branches and the SRAM buffers are left out.
proc clock_taps {} {
    set taps {}
    set pending [list [get_nets -of_objects [get_ports clk]]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            if {![get_property [get_lib_cells -of_objects $cell] is_buffer]} continue
            set output [get_pins -of_objects $cell -filter "direction == output"]
            set next [get_nets -of_objects $output]
            set feeds_sram 0
            foreach sink [get_pins -of_objects $next -filter "direction == input"] {
                if {[get_property [get_cells -of_objects $sink] ref_name] eq $::macro_master} { set feeds_sram 1 }
            }
            if {$feeds_sram} continue
            lappend taps [list [get_full_name $next] [clock_arrival $output func_$::setup_corner] \
                {*}[centre [sta::sta_to_db_inst $cell]]]
            lappend pending $next
        }
    }
    return $taps
}

# The net that the tree's root buffer drives
proc root_clock_net {} {
    set loads [get_pins -of_objects [get_nets -of_objects [get_ports clk]] -filter "direction == input"]
    if {[llength $loads] != 1} { error "clk drives [llength $loads] pins, not the tree's root alone" }
    set root [get_cells -of_objects $loads]
    if {![get_property [get_lib_cells -of_objects $root] is_buffer]} {
        error "clk drives [get_full_name $root], which is no buffer"
    }
    get_nets -of_objects [get_pins -of_objects $root -filter "direction == output"]
}

# Outputs of the SRAM clock branch's head and stage buffers, as taps
proc sram_branch_taps {} {
    set taps {}
    foreach cell [get_cells -quiet sram_branch*] {
        set output [get_pins -of_objects $cell -filter "direction == output"]
        lappend taps [list [get_full_name [get_nets -of_objects $output]] \
            [clock_arrival $output func_$::setup_corner] {*}[centre [sta::sta_to_db_inst $cell]]]
    }
    if {![llength $taps]} { error "no SRAM clock branch" }
    return $taps
}

# Mean offset of some SRAM clock pins from the register mean at a corner
proc sram_group_offset {pins corner} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [clock_arrival $pin func_$corner] - [dict get $::register_means $corner]}]
    }
    expr {$total / [llength $pins]}
}

# Hold repair with the smallest buffer only. The option that limits it
# to the ends that miss the margin belongs to the layout tool in use,
# and its make include names it.
proc repair_hold {args} {
    set options {}
    if {[info exists ::env(ROUTE_HOLD_OPTIONS)]} { set options $::env(ROUTE_HOLD_OPTIONS) }
    set_dont_use $::hold_dont_use
    repair_timing -hold {*}$options {*}$args
    unset_dont_use $::hold_dont_use
    set_dont_use $::layout_dont_use
}

proc hang {input net} {
    set old [get_nets -of_objects $input]
    if {$old ne "" && [get_full_name $old] eq $net} return
    if {$old ne ""} { disconnect_pin $old $input }
    connect_pin $net $input
}

# The nearest other leaf net under the parent net of a register's leaf
# buffer, if its driver stands nearer the register than half the way to
# the register's own driver; else "". Leaves of one parent carry the
# same clock behind the same gates.
proc sibling_leaf {pin} {
    set net [get_nets -of_objects $pin]
    set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
    if {![get_property [get_lib_cells -of_objects $driver] is_buffer]} { return "" }
    set parent [get_nets -of_objects [get_pins -of_objects $driver -filter "direction == input"]]
    lassign [centre [sta::sta_to_db_inst [get_cells -of_objects $pin]]] x y
    lassign [centre [sta::sta_to_db_inst $driver]] dx dy
    set best ""
    set reach [expr {(abs($dx - $x) + abs($dy - $y)) / 2.0}]
    foreach load [get_pins -of_objects $parent -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {[get_full_name $cell] eq [get_full_name $driver]} continue
        if {![get_property [get_lib_cells -of_objects $cell] is_buffer]} continue
        set leaf [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        set registers 1
        foreach sink [get_pins -of_objects $leaf -filter "direction == input"] {
            if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $sink]] is_buffer]} { set registers 0 }
        }
        if {!$registers} continue
        lassign [centre [sta::sta_to_db_inst $cell]] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$distance < $reach} {
            set reach $distance
            set best [get_full_name $leaf]
        }
    }
    return $best
}

# The buffer behind a spare clock gate and the flops that it drives, or
# "" if the gate does not drive one buffer alone
proc spare_branch {gate} {
    set output [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
    set loads [get_pins -of_objects $output -filter "direction == input"]
    if {[llength $loads] != 1} { return "" }
    set buffer [get_cells -of_objects $loads]
    if {![get_property [get_lib_cells -of_objects $buffer] is_buffer]} { return "" }
    list $buffer [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]] \
        -filter "direction == input"]
}

# The farthest of some flops' clocks from the register mean over the
# corners, and the slowest clock edge among them
proc spare_branch_far {flops} {
    set far 0.0
    set slew 0.0
    foreach pin $flops {
        foreach corner $::corners {
            set far [expr {max($far, abs([clock_arrival $pin func_$corner] - [dict get $::register_means $corner]))}]
        }
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    list $far $slew
}

# Sizes a spare gate's buffer to the cell of spare_branch_buffers whose
# farthest flop comes nearest the register mean with the clock edge
# within the tree's slew aim, and returns {far cell}. The estimate runs
# after each change; a routed layout keeps its wires and needs none.
proc size_spare_branch {buffer flops estimate} {
    set best {}
    foreach cell $::spare_branch_buffers {
        replace_cell $buffer $cell
        eval $estimate
        lassign [spare_branch_far $flops] far slew
        if {$slew > $::tree_max_slew} continue
        if {$best eq "" || $far < [lindex $best 0]} { set best [list $far $cell] }
    }
    if {$best eq ""} { error "no cell keeps the clock of [get_full_name $buffer]'s flops within $::tree_max_slew ps" }
    replace_cell $buffer [lindex $best 1]
    eval $estimate
    return $best
}

# Tries the buffer of one or two SRAM pins as each SRAM buffer cell, on
# its own tap and then on the taps nearest to it whose arrival, with the
# tap-to-pin delay measured last, lands in the window at SS. The try
# that misses least is kept. Without moves only the cell changes, which
# keeps the wires and so needs no new parasitics.
proc tune_sram_clock {pins buffer taps estimate {moves 1}} {
    set input [get_pins -of_objects $buffer -filter "direction == input"]
    lassign [centre [sta::sta_to_db_inst $buffer]] x y
    set target [expr {[dict get $::register_means $::setup_corner] -
                      ($::sram_early_most + $::sram_early_least) / 2.0}]
    set window [expr {($::sram_early_most - $::sram_early_least) / 2.0}]
    set net [get_full_name [get_nets -of_objects $input]]
    set at [lindex [lsearch -exact -inline -index 0 $taps $net] 1]
    set best {}
    set tried {}
    while {1} {
        foreach cell $::sram_clock_buffers {
            replace_cell $buffer $cell
            eval $estimate
            set miss [tcl::mathop::+ {*}[lmap pin $pins { sram_miss $pin }]]
            if {$cell eq [lindex $::sram_clock_buffers 0]} {
                set delay [expr {[clock_arrival [lindex $pins 0] func_$::setup_corner] - ($at eq "" ? 0.0 : $at)}]
            }
            if {$best eq "" || $miss < [lindex $best 0]} { set best [list $miss $net $cell] }
            if {$miss == 0.0} break
        }
        lappend tried $net
        if {[lindex $best 0] == 0.0 || !$moves || [llength $tried] > $::sram_tap_tries} break

        set next {}
        foreach tap $taps {
            lassign $tap tap_net tap_at tap_x tap_y
            if {$tap_net in $tried} continue
            set excess [expr {max(0.0, abs($tap_at + $delay - $target) - $window)}]
            set cost [expr {1000.0 * $excess + abs($tap_x - $x) + abs($tap_y - $y)}]
            if {$next eq "" || $cost < [lindex $next 0]} { set next [list $cost $tap_net $tap_at] }
        }
        if {$next eq ""} break
        lassign $next cost net at
        hang $input $net
    }
    hang $input [lindex $best 1]
    replace_cell $buffer [lindex $best 2]
    eval $estimate
}
