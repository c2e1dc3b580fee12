# ------------------------------------------------------------------
# tree_study.tcl  Clock tree, register arrivals and hold cells as tables
# ------------------------------------------------------------------
# Reads a database of the clock tree stage or later and writes, for
# flow/tree_study.py:
#   PREFIX.tree.tsv   each cell of the clock network: level, cell, fan-out,
#                     net length, place, output arrival at SS and FF
#   PREFIX.sinks.tsv  each register and SRAM clock pin: its driver and
#                     arrival at SS and FF
#   PREFIX.hold.tsv   (STUDY_HOLD=1) each hold-repair cell: cell, area,
#                     the endpoints behind it and their class, and
#   PREFIX.slack.tsv  (STUDY_HOLD=1) the hold slack of those endpoints
#                     with the cells in place and with them removed
# Arrivals are midway between early and late, as in the port budgets.
#   STUDY_DB, STUDY_OUT (prefix), STUDY_SPEF_SS and STUDY_SPEF_FF
#   (absent: placement estimate), STUDY_HOLD

source flow/settings_route.tcl
set_thread_count $route_threads

read_route_design $::env(STUDY_DB)
set spef [expr {[info exists ::env(STUDY_SPEF_SS)] && $::env(STUDY_SPEF_SS) ne ""}]
if {$spef} {
    foreach scene [lmap scene [get_scenes] { get_name $scene }] {
        set corner [lindex [split $scene _] 1]
        read_spef -corner $scene $::env(STUDY_SPEF_$corner)
    }
} else {
    estimate_parasitics -placement
}
read_tree_constraints
set out $::env(STUDY_OUT)
set block [ord::get_db_block]

proc arrival_or_dash {pin scene clock} {
    if {[catch {clock_arrival $pin $scene $clock} time]} { return - }
    format %.2f $time
}

proc net_length {net} {
    set dbnet [$::block findNet [get_full_name $net]]
    if {$dbnet eq "NULL"} { return {- -} }
    set box [$dbnet getTermBBox]
    set hpwl [microns [expr {[$box getDX] + [$box getDY]}]]
    set wire [$dbnet getWire]
    set routed [expr {$wire eq "NULL" ? "-" : [format %.2f [microns [$wire getLength]]]}]
    list [format %.2f $hpwl] $routed
}

# ------------------------------------------------------------------
# Clock network, level by level from each clock port
# ------------------------------------------------------------------

set file [open $out.tree.tsv w]
puts $file [join {clock level cell master gated fanout hpwl_um routed_um x_um y_um input_net output_net ss_ps ff_ps} \t]
foreach {clock port} {core_clk clk reg_clk reg_clk} {
    set pending [list [list [get_nets -of_objects [get_ports $port]] 1 0]]
    while {[llength $pending]} {
        lassign [lindex $pending 0] net level gated
        set pending [lrange $pending 1 end]
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            set outputs [get_pins -of_objects $cell -filter "direction == output"]
            if {[llength $outputs] != 1} continue
            set lib [get_lib_cells -of_objects $cell]
            if {![get_property $lib is_buffer] && ![get_property $lib is_inverter] &&
                ![string match ICG* [get_name $lib]]} continue
            set next [get_nets -of_objects $outputs]
            set is_gate [string match ICG* [get_name $lib]]
            set fanout [llength [get_pins -of_objects $next -filter "direction == input"]]
            lassign [net_length $next] hpwl routed
            lassign [centre [sta::sta_to_db_inst $cell]] x y
            puts $file [join [list $clock $level [get_full_name $cell] [get_name $lib] \
                [expr {$gated || $is_gate}] $fanout $hpwl $routed [format %.2f $x] [format %.2f $y] \
                [get_full_name $net] [get_full_name $next] \
                [arrival_or_dash $outputs func_SS $clock] [arrival_or_dash $outputs func_FF $clock]] \t]
            lappend pending [list $next [expr {$level + 1}] [expr {$gated || $is_gate}]]
        }
    }
    # The port's own net
    lassign [net_length [get_nets -of_objects [get_ports $port]]] hpwl routed
    puts $file [join [list $clock 0 $port port 0 \
        [llength [get_pins -of_objects [get_nets -of_objects [get_ports $port]] -filter "direction == input"]] \
        $hpwl $routed - - - [get_full_name [get_nets -of_objects [get_ports $port]]] 0 0] \t]
}
close $file

# ------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------

set file [open $out.sinks.tsv w]
puts $file [join {clock pin master kind driver net ss_ps ff_ps} \t]
foreach clock {core_clk reg_clk} {
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set gate 0
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            if {[get_property $output is_clock]} { set gate 1 }
        }
        if {$gate} continue
        set master [get_property $cell ref_name]
        set kind [expr {$master eq $macro_master ? "sram" : "register"}]
        set net [get_nets -of_objects $pin]
        set driver -
        foreach source [get_pins -of_objects $net -filter "direction == output"] {
            set driver [get_full_name [get_cells -of_objects $source]]
        }
        puts $file [join [list $clock [get_full_name $pin] $master $kind $driver [get_full_name $net] \
            [arrival_or_dash $pin func_SS $clock] [arrival_or_dash $pin func_FF $clock]] \t]
    }
}
close $file
puts "tree study: tree and sinks written to $out"

if {![info exists ::env(STUDY_HOLD)] || $::env(STUDY_HOLD) ne "1"} { exit }

# ------------------------------------------------------------------
# Hold-repair cells
# ------------------------------------------------------------------

# Hold repair names its cells hold<N>. Each is followed through further
# buffers to the endpoints it delays, and traced back through buffers
# to the first cell that is no buffer, to tell port paths apart.
proc is_hold {cell} { regexp {^hold\d+$} [get_full_name $cell] }
proc is_repeater {cell} {
    set lib [get_lib_cells -of_objects $cell]
    expr {[get_property $lib is_buffer] || [get_property $lib is_inverter]}
}

proc endpoints_of {cell} {
    set found {}
    set pending [list $cell]
    while {[llength $pending]} {
        set here [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set net [get_nets -of_objects [get_pins -of_objects $here -filter "direction == output"]]
        foreach port [get_ports -quiet -of_objects $net] {
            if {[get_property $port direction] eq "output"} { lappend found [get_full_name $port] }
        }
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
            set next [get_cells -of_objects $load]
            if {[is_repeater $next]} { lappend pending $next } else { lappend found [get_full_name $load] }
        }
    }
    return $found
}

proc source_of {cell} {
    set here $cell
    while {1} {
        set net [get_nets -of_objects [get_pins -of_objects $here -filter "direction == input"]]
        foreach port [get_ports -quiet -of_objects $net] {
            if {[get_property $port direction] eq "input"} { return port:[get_full_name $port] }
        }
        set drivers [get_pins -of_objects $net -filter "direction == output"]
        if {![llength $drivers]} { return - }
        set here [get_cells -of_objects [lindex $drivers 0]]
        if {![is_repeater $here]} { return [get_full_name [lindex $drivers 0]] }
    }
}

proc endpoint_class {endpoint from} {
    if {[string match port:* $from]} { return ports }
    set pin [get_pins -quiet $endpoint]
    if {![llength $pin]} { return ports }
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {[get_property $cell ref_name] eq $::macro_master} { return sram_input }
    if {[regexp {_sync\.|reset_sync} $name]} { return synchronizer }
    if {[get_property $pin lib_pin_name] eq "SI"} { return scan_shift }
    if {[string match {scan_lockup_*} $name]} { return scan_shift }
    return flop_to_flop
}

if {$spef} { error "the hold tables are measured on the placement estimate: give no SPEF" }
set hold_cells [lsort -dictionary [lmap cell [get_cells hold*] {
    if {![is_hold $cell]} continue
    set cell
}]]
set file [open $out.hold.tsv w]
puts $file [join {cell master area_um2 x_um y_um source endpoints class} \t]
set endpoints {}
foreach cell $hold_cells {
    set dbinst [sta::sta_to_db_inst $cell]
    set master [$dbinst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set from [source_of $cell]
    set ends [endpoints_of $cell]
    set class [expr {[llength $ends] ? [endpoint_class [lindex $ends 0] $from] : "none"}]
    lassign [centre $dbinst] x y
    puts $file [join [list [get_full_name $cell] [$master getName] [format %.4f $area] \
        [format %.2f $x] [format %.2f $y] $from [join $ends ,] $class] \t]
    foreach end $ends { dict set endpoints $end $class }
}
close $file

# Hold slack of every endpoint under 100 ps, per mode and corner, with
# the hold cells and then with all of them taken out again, as the
# timer's endpoint lists
proc endpoint_lists {suffix} {
    foreach scene [lmap scene [get_scenes] { get_name $scene }] {
        report_checks -path_delay min -scenes $scene -format end -group_path_count 1000000 \
            -endpoint_path_count 1 -slack_max 100 > $::out.$suffix.$scene.txt
    }
}
endpoint_lists with
if {[llength $hold_cells]} { remove_buffers {*}$hold_cells }
estimate_parasitics -placement
endpoint_lists without
puts "tree study: [llength $hold_cells] hold cells and [dict size $endpoints] endpoints written to $out"
