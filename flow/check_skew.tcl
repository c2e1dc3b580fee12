# ------------------------------------------------------------------
# check_skew.tcl  Clock skew and insertion delay per mode and corner
# ------------------------------------------------------------------

source flow/settings_route.tcl
set_thread_count $route_threads

read_route_design $::env(SKEW_DB)

if {[info exists ::env(SKEW_SPEF)] && $::env(SKEW_SPEF) ne ""} {
    foreach scene [get_scenes] { read_spef -corner [get_name $scene] $::env(SKEW_SPEF) }
} else {
    estimate_parasitics -placement
}
read_tree_constraints

# A test case may edit the layout in this session before it is measured.
if {[info exists ::env(SKEW_EDIT)] && $::env(SKEW_EDIT) ne ""} {
    source $::env(SKEW_EDIT)
}

# ------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------

# Midway between early and late arrival of the rising edge, so the
# early and late derates cancel as in the port budgets
proc arrival {pin clock scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} { return "" }
    expr {($early + $late) / 2.0}
}

# Register and macro clock pins of a clock. Clock gates are no sinks:
# the time they take counts in the registers behind them.
proc sinks {clock} {
    set registers {}
    set macros {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set gate 0
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            if {[get_property $output is_clock]} { set gate 1 }
        }
        if {$gate} continue
        if {[get_property $cell ref_name] eq $::macro_master} {
            lappend macros $pin
        } else {
            lappend registers $pin
        }
    }
    list $registers $macros
}

# Registers on port paths: those that capture from a data input or
# launch to a data output in func. Clocks, resets and the scan ports are
# left out. The port register skew is the farthest of their arrivals
# from the register mean, early or late, as the sign-off measures it; it
# is reported at every corner and signed.
proc port_registers {} {
    set skip {clk reg_clk rst_n reg_rst_n scan_en scan_in* scan_out*}
    set inputs [lmap port [all_inputs] {
        set name [get_full_name $port]
        if {[lsearch -glob $skip $name] >= 0 || [string match {scan_in*} $name]} continue
        set port
    }]
    set outputs [lmap port [all_outputs] {
        if {[string match {scan_out*} [get_full_name $port]]} continue
        set port
    }]
    set found {}
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
        set cell [get_cells -quiet -of_objects $pin]
        if {[llength $cell]} { dict set found [get_full_name $cell] 1 }
    }
    foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
        set cell [get_cells -quiet -of_objects $pin]
        if {[llength $cell]} { dict set found [get_full_name $cell] 1 }
    }
    return $found
}
set port_cells [port_registers]

# ------------------------------------------------------------------
# Skew, insertion and SRAM clock offsets
# ------------------------------------------------------------------

set failures 0
puts [format "%-6s %-7s %-9s %9s %6s %8s %9s %7s %15s %9s  %s" \
    mode scene clock registers macros "mean ps" "insertion" "skew ps" "SRAM vs mean" "port ps" result]
foreach scene [lmap scene [get_scenes] { get_name $scene }] {
    set mode [lindex [split $scene _] 0]
    set_mode $mode
    foreach clock [lmap clock [all_clocks] { get_name $clock }] {
        lassign [sinks $clock] registers macros
        set times {}
        set timed {}
        set earliest {}
        set latest {}
        foreach pin $registers {
            set time [arrival $pin $clock $scene]
            if {$time eq ""} continue
            lappend times $time
            lappend timed $pin $time
            if {$earliest eq "" || $time < [lindex $earliest 0]} { set earliest [list $time $pin] }
            if {$latest eq "" || $time > [lindex $latest 0]} { set latest [list $time $pin] }
        }
        if {![llength $times]} {
            puts "FAIL $scene $clock: no register has a rising arrival"
            incr failures
            continue
        }
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set port_farthest {}
        foreach {pin time} $timed {
            if {![dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]]} continue
            set offset [expr {$time - $mean}]
            if {$port_farthest eq "" || abs($offset) > abs($port_farthest)} { set port_farthest $offset }
        }
        set port_text -
        if {$port_farthest ne ""} { set port_text [format %+.1f $port_farthest] }
        set offsets {}
        foreach pin $macros {
            set time [arrival $pin $clock $scene]
            if {$time eq ""} {
                puts "FAIL $scene $clock: [get_full_name $pin] has no rising arrival"
                incr failures
                continue
            }
            lappend times $time
            lappend offsets [expr {$time - $mean}]
            if {$time < [lindex $earliest 0]} { set earliest [list $time $pin] }
            if {$time > [lindex $latest 0]} { set latest [list $time $pin] }
        }
        set skew [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
        set insertion [tcl::mathfunc::max {*}$times]
        set ok [expr {$skew <= $skew_limit}]
        set offset_text -
        if {[llength $offsets]} {
            set latest_offset [tcl::mathfunc::max {*}$offsets]
            set offset_text [format "%.1f to %.1f" [tcl::mathfunc::min {*}$offsets] $latest_offset]
            if {$latest_offset > $sram_late_limit} { set ok 0 }
        }
        puts [format "%-6s %-7s %-9s %9d %6d %8.1f %9.1f %7.1f %15s %9s  %s" \
            $mode [lindex [split $scene _] 1] $clock [llength $registers] [llength $macros] \
            $mean $insertion $skew $offset_text $port_text [expr {$ok ? "PASS" : "FAIL"}]]
        if {!$ok} {
            incr failures
            foreach {label extreme} [list earliest $earliest latest $latest] {
                puts [format "       %-8s %8.1f ps  %s" $label [lindex $extreme 0] [get_full_name [lindex $extreme 1]]]
            }
        }
    }
}

if {$failures} {
    puts "FAIL clock skew: $failures clock and scene pairs over $skew_limit ps of skew or with an SRAM clock late"
    exit 1
}
puts "PASS clock skew: within $skew_limit ps, no SRAM clock after the registers' mean, in every mode and corner"
