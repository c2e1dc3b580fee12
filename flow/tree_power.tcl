# ------------------------------------------------------------------
# tree_power.tcl  Clock power of a stage under the virus activity
# ------------------------------------------------------------------

set run $::env(POWER_RUN)
set file [open $run/power/power.tcl]
set script [read $file]
close $file
if {![regexp {set ::so::libs \[list ([^\]]*)\]} $script -> libs]} {
    error "$run/power/power.tcl: no library list"
}
foreach lib $libs { read_liberty $lib }

source flow/settings_route.tcl
read_db $::env(STAGE_DB)
set_layers
set_wire_rc -clock -layer $tree_wire_layer
if {[info exists ::env(ROUTE_TOOL_SETUP)]} { eval $::env(ROUTE_TOOL_SETUP) }

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc
set file [open $run/power/mode.sdc]
foreach line [split [read $file] \n] {
    if {[regexp {^(create_clock|set_propagated_clock) } $line]} { eval $line }
}
close $file
if {[llength [all_clocks]] != 2} { error "$run/power/mode.sdc: [llength [all_clocks]] clocks, not 2" }
if {[info exists ::env(STAGE_SPEF)]} {
    read_spef $::env(STAGE_SPEF)
} else {
    estimate_parasitics -placement
}

# ------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------

# The run's densities are per second and the command units ns.
namespace eval ::so {}
proc ::sta::set_power_pin_activity {pin density duty} {
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
}
proc ::sta::set_power_input_port_activity {port density duty} {
    set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
}
source $run/activity/activity.tcl
if {[array size ::so::activity] == 0} { error "no activity was annotated" }

# The tree cells of this stage are not those that the run simulated.
# Each buffer and inverter of the clock network takes the activity of
# the pin that drives it, from the clock ports and the clock gates down.
set block [ord::get_db_block]
proc pin_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }

set roots {}
foreach port {clk reg_clk} { lappend roots [list [[$block findBTerm $port] getNet] $::so::activity($port)] }
set gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set name "[string map {\\ {}} [$inst getName]].GCLK"
    set activity [expr {[info exists ::so::activity($name)] ? $::so::activity($name) : ""}]

    # A spare clock gate is shut, unless GATE_OPEN names it: a fix that
    # opens it gives its branch the clock's own activity.
    if {[regexp {^spare_clock_\d+_gate$} [$inst getName]]} {
        set activity [list 0 0]
        if {[info exists ::env(GATE_OPEN)] && [$inst getName] eq $::env(GATE_OPEN)} {
            set activity $::so::activity(clk)
            foreach pin {CLK GCLK} {
                ::sta::set_power_pin_activity [get_pins [$inst getName]/$pin] {*}$activity
            }
            set pin [get_pins -of_objects [get_nets -of_objects [get_pins [$inst getName]/ENA]] -filter "direction == output"]
            set_power_activity -pins [get_pins [$inst getName]/ENA] -density 0 -duty 1
            set_power_activity -pins $pin -density 0 -duty 1
        }
    }
    # A copy of a gate that the tree builder made shares the original's
    # enable net, and takes its activity.
    if {$activity eq ""} {
        foreach iterm [[[$inst findITerm ENA] getNet] getITerms] {
            set other "[string map {\\ {}} [[$iterm getInst] getName]].GCLK"
            if {[[$iterm getMTerm] getName] eq "ENA" && [info exists ::so::activity($other)]} {
                set activity $::so::activity($other)
                break
            }
        }
    }
    if {$activity eq "" && [regexp {^clone_\d+_(.*)$} [$inst getName] -> original]} {
        foreach other [array names ::so::activity *.GCLK] {
            if {[regsub -all {[.\[\]/]} [string range $other 0 end-5] _] eq $original} {
                set activity $::so::activity($other)
                break
            }
        }
    }
    if {$activity eq ""} { error "clock gate [$inst getName] has no activity in $run" }
    lappend gates $inst
    lappend roots [list [[$inst findITerm GCLK] getNet] $activity]
}

set network {}
set queue $roots
while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net activity
    lassign $activity density duty
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|HB)} $master]} {
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                ::sta::set_power_pin_activity [get_pins [pin_name $iterm]] $density $duty
            }
            continue
        }
        set out_duty [expr {[string match INV* $master] ? 1.0 - $duty : $duty}]
        set output [$inst findITerm Y]
        ::sta::set_power_pin_activity [get_pins [pin_name $iterm]] $density $duty
        ::sta::set_power_pin_activity [get_pins [pin_name $output]] $density $out_duty
        lappend network $inst
        if {[$output getNet] ne "NULL"} { lappend queue [list [$output getNet] [list $density $out_duty]] }
    }
}
puts "tree power: [llength $roots] clock roots, [llength $network] buffers and inverters on the clock network"

# ------------------------------------------------------------------
# Groups of the power report
# ------------------------------------------------------------------

report_power -digits 6

# ------------------------------------------------------------------
# Clock network by kind
# ------------------------------------------------------------------

# A spare leaf drives spare flops and spare leaves alone.
proc is_spare_flop {inst} { regexp {^spare_g\d+_flop\d+$} [$inst getName] }
set spare_leaf {}
foreach inst [lreverse $network] {
    set net [[$inst findITerm Y] getNet]
    set only 1
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        incr loads
        set load [$iterm getInst]
        if {![is_spare_flop $load] && ![dict exists $spare_leaf $load]} { set only 0; break }
    }
    if {$only && $loads} { dict set spare_leaf $inst 1 }
}

proc kind_of {inst} {
    set name [$inst getName]
    if {[string match ICG* [[$inst getMaster] getName]]} { return clock_gate }
    if {[dict exists $::spare_leaf $inst]} { return spare_leaf }
    if {[string match sram_* $name]} { return sram_branch }
    if {[string match reg_clk_delay* $name]} { return reg_clk_delay }
    return tree
}

# Capacitance of a clock net, split into pins and wire
proc net_load {net} {
    tee -variable text "report_net -digits 6 [list [get_full_name [get_nets [$net getName]]]]"
    if {![regexp {Pin capacitance:\s*([0-9.e]+)} $text -> pins] ||
        ![regexp {Wire capacitance:\s*([-0-9.e]+)} $text -> wire]} {
        error "report_net of [$net getName]: no pin or wire capacitance"
    }
    list $pins $wire
}

set scene [sta::cmd_scene]
set rows {}
set spare_pins 0.0
set spare_pin_count 0
foreach inst [concat $network $gates] {
    set kind [kind_of $inst]
    set cell [get_cells [$inst getName]]
    lassign [sta::instance_power $cell $scene] internal switching leakage total
    set output [$inst findITerm [expr {$kind eq "clock_gate" ? "GCLK" : "Y"}]]
    lassign [net_load [$output getNet]] pins wire
    foreach {key value} [list count 1 internal $internal switching $switching leakage $leakage \
                             pin_cap $pins wire_cap $wire] {
        if {![dict exists $rows $kind $key]} { dict set rows $kind $key 0.0 }
        dict set rows $kind $key [expr {[dict get $rows $kind $key] + $value}]
    }
    dict lappend cells $kind [[$inst getMaster] getName]

    # Spare flop clock pins on shared nets
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isOutputSignal] || ![is_spare_flop [$iterm getInst]]} continue
        incr spare_pin_count
    }
}

puts [format "%-14s %6s %12s %12s %12s %12s %10s %10s" kind cells internal_uW switching_uW leakage_uW total_uW pin_pF wire_pF]
set sum 0.0
dict for {kind values} $rows {
    set total [expr {[dict get $values internal] + [dict get $values switching] + [dict get $values leakage]}]
    set sum [expr {$sum + $total}]
    puts [format "%-14s %6d %12.3f %12.3f %12.3f %12.3f %10.4f %10.4f" $kind [expr {int([dict get $values count])}] \
        [expr {[dict get $values internal] * 1e6}] [expr {[dict get $values switching] * 1e6}] \
        [expr {[dict get $values leakage] * 1e6}] [expr {$total * 1e6}] \
        [dict get $values pin_cap] [dict get $values wire_cap]]
}
foreach kind [dict keys $cells] {
    set counts {}
    foreach master [dict get $cells $kind] { dict incr counts $master }
    puts "cells $kind: [lsort -stride 2 -index 0 $counts]"
}
puts [format "FIGURES tree power: clock network %.3f uW, %d spare flop clock pins" [expr {$sum * 1e6}] $spare_pin_count]
