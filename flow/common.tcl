# ------------------------------------------------------------------
# common.tcl  Procedures shared by the layout stages
# ------------------------------------------------------------------

source flow/settings.tcl

proc read_libraries {} {
    foreach lib [concat $::slow_libs $::macro_libs] { read_liberty $lib }
}

proc read_physical {} {
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs] { read_lef $lef }
}

# The constraints must read without a warning: a name that matches
# nothing leaves a constraint out.
proc read_constraints {sdc} {
    tee -variable text "read_sdc $sdc"
    if {[regexp {\[WARNING STA-\d+\][^\n]*} $text warning]} {
        error "$sdc: $warning"
    }
}

# Every endpoint and port timed, no loop and no unclocked register.
# One exception, for the spare flip-flops alone: their clock gate's
# enable is tied low, and in func its test enable is held at 0 by the
# SDC. The layout tool's timer carries those constants through the gate
# and reports the spare flops' clock pins as unclocked, and the scan-in
# pins and scan outputs that they feed, and their own scan-in pins, as
# unconstrained. The sign-off's
# timer propagates the clock through the gate and times them. Every
# other unclocked pin or unconstrained endpoint still stops the stage.
proc check_constraints {} {
    tee -variable text {check_setup -verbose}
    set excused 0
    set others {}
    set kind ""
    foreach line [split $text \n] {
        if {[string trim $line] eq ""} continue
        if {[regexp {^Warning: There (?:are|is) \d+ (.*)\.$} $line -> kind]} continue
        set name [string trim $line]
        if {$kind eq "unclocked register/latch pins" || $kind eq "unclocked register/latch pin"} {
            if {[regexp {^spare_g\d+_flop\d+/CLK$} $name]} { incr excused; continue }
        } elseif {[string match "unconstrained endpoint*" $kind]} {
            if {[regexp {^spare_g\d+_flop\d+/} $name] || [behind_spare_flop $name]} { incr excused; continue }
        }
        lappend others "$kind: $name"
    }
    if {[llength $others]} {
        puts [join [lrange $others 0 19] \n]
        error "check_setup is not clean: [llength $others] items"
    }
    if {$excused} {
        puts "check_setup: $excused spare flop clock pins and endpoints that they feed, unclocked in func by the gate's tied enable"
    }
}

# Whether a pin or port's net is driven, through buffers at most, by a
# spare flip-flop
proc behind_spare_flop {name} {
    set block [ord::get_db_block]
    if {[regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name] && [$block findInst $inst_name] ne "NULL"} {
        set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
    } elseif {[$block findBTerm $name] ne "NULL"} {
        set net [[$block findBTerm $name] getNet]
    } else {
        return 0
    }
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} { return 0 }
        if {[regexp {^spare_g\d+_flop\d+$} [$driver getName]]} { return 1 }
        if {![string match BUF* [[$driver getMaster] getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

proc set_layers {} {
    source $::rc_script
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc connect_supplies {} {
    add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
    global_connect
}

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc dbu {value} {
    expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# The twelve macros by bank, as {kind index} -> instance
proc find_macros {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $::macro_master} continue
        set name [string map {\\ ""} [$inst getName]]
        if {[regexp {^g_act_bank\[(\d+)\]\.u_bank\.u_sram\.u_macro$} $name -> index]} {
            dict set found [list activation $index] $inst
        } elseif {[regexp {^u_filter_path\.g_bank\[(\d+)\]\.u_sram\.u_macro$} $name -> index]} {
            dict set found [list filter $index] $inst
        } else {
            error "macro $name is not a bank of the plan"
        }
    }
    if {[dict size $found] != 12} { error "found [dict size $found] bank macros, not 12" }
    return $found
}

# M7 track x positions, and the period and stripe width in tracks: the
# middle third of each period is reserved for the top level.
proc m7_stripes {} {
    set block [ord::get_db_block]
    set layer [[[$block getDataBase] getTech] findLayer M7]
    set tracks [[$block findTrackGrid $layer] getGridX]
    set period [expr {3 * ([llength $tracks] / (3 * $::m7_stripe_count))}]
    return [list $tracks $period [expr {$period / 3}]]
}

# Spare cells of the stage's database: count, kinds, area, how many are
# fixed and how many marked against change. A stage that has lost a
# spare stops.
proc report_spares {stage} {
    set counts [dict create flop 0 gate 0 tie 0 clock 0 logic 0]
    set total 0
    set fixed 0
    set marked 0
    set area 0.0
    set groups {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name]} continue
        set master [$inst getMaster]
        set cell [$master getName]
        if {[string match SDFH* $cell]} {
            dict incr counts flop
        } elseif {[string match ICG* $cell]} {
            dict incr counts gate
        } elseif {[string match TIE* $cell]} {
            dict incr counts tie
        } elseif {[string match spare_clock*_buf* $name]} {
            dict incr counts clock
        } else {
            dict incr counts logic
        }
        if {[regexp {^spare_g(\d+)_} $name -> group]} { dict incr groups $group }
        incr total
        if {[$inst isFixed]} { incr fixed }
        if {[$inst isDoNotTouch]} { incr marked }
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set expected [expr {[dict size $groups] * [llength $::spare_group_cells]}]
    puts [format "FIGURES spares %s: %d cells in %d groups (%d flip-flops, %d gates, %d ties, %d logic, %d clock buffers), %d fixed, %d marked, %.2f um2" \
        $stage $total [dict size $groups] [dict get $counts flop] [dict get $counts gate] [dict get $counts tie] \
        [dict get $counts logic] [dict get $counts clock] $fixed $marked $area]
    set in_groups [tcl::mathop::+ 0 {*}[dict values $groups]]
    if {$total == 0 || $in_groups != $expected} {
        error "spares $stage: $in_groups cells in groups, [dict size $groups] groups need $expected"
    }
}

proc stage_done {stage} {
    write_db $::result_dir/$stage.odb
    write_def $::result_dir/$stage.def
}
