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

# Every endpoint and port timed, no loop and no unclocked register
proc check_constraints {} {
    tee -variable text {check_setup -verbose}
    if {[string trim $text] ne ""} { error "check_setup is not clean" }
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
    set flops 0
    set ties 0
    set total 0
    set fixed 0
    set marked 0
    set area 0.0
    set groups {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![regexp {^spare_g(\d+)_} $name -> group]} continue
        set master [$inst getMaster]
        if {[string match SDFH* [$master getName]]} { incr flops }
        if {[string match TIE* [$master getName]]} { incr ties }
        dict incr groups $group
        incr total
        if {[$inst isFixed]} { incr fixed }
        if {[$inst isDoNotTouch]} { incr marked }
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    puts [format "FIGURES spares %s: %d cells in %d groups (%d flip-flops, %d ties, %d logic), %d fixed, %d marked, %.2f um2" \
        $stage $total [dict size $groups] $flops $ties [expr {$total - $flops - $ties}] $fixed $marked $area]
    set gates 0
    set enables 0
    set gate_area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^spare_clock_\d+_(gate|enable|tie)$} [$inst getName] -> role]} continue
        if {$role eq "gate"} { incr gates }
        if {$role eq "enable"} { incr enables }
        set master [$inst getMaster]
        set gate_area [expr {$gate_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    puts [format "FIGURES spare gates %s: %d clock gates, %d enable registers, %.2f um2 with their ties" \
        $stage $gates $enables $gate_area]
    if {$gates != $enables} { error "spares $stage: $gates spare clock gates, $enables enable registers" }
    set expected [expr {[dict size $groups] * [llength $::spare_group_cells]}]
    if {$total == 0 || $total != $expected} {
        error "spares $stage: $total cells in groups, [dict size $groups] groups need $expected"
    }
}

proc stage_done {stage} {
    write_db $::result_dir/$stage.odb
    write_def $::result_dir/$stage.def
}
