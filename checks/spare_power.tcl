# ------------------------------------------------------------------
# spare_power.tcl  Internal power of the spare flops, clock alone
# ------------------------------------------------------------------

set run $::env(POWER_RUN)
set file [open $run/power/power.tcl]
set script [read $file]
close $file
if {![regexp {set ::so::libs \[list ([^\]]*)\]} $script -> libs]} {
    error "$run/power/power.tcl: no library list"
}
foreach lib $libs { read_liberty $lib }

source flow/common.tcl
read_physical
read_def $::env(SPARE_DEF)
set spef $run/parasitics/TT.spef
if {[lindex [exec grep -m1 DIVIDER $spef] 1] ne "/"} { error "$spef: a divider other than /" }
read_spef $spef
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc

# Activity as the sign-off set it. Its densities are per second and
# the command units are ns.
namespace eval ::so {}
proc ::sta::set_power_pin_activity {pin density duty} {
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
}
proc ::sta::set_power_input_port_activity {port density duty} {
    set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
}
source $run/activity/activity.tcl
if {[array size ::so::activity] == 0} { error "no activity was annotated" }

# Spare flops
set flops [get_cells -quiet spare_g*_flop*]
if {[llength $flops] == 0} { error "$::env(SPARE_DEF): no spare flip-flops" }
foreach inst $flops {
    set as_run([get_full_name $inst]) [lindex [sta::instance_power $inst [sta::cmd_scene]] 0]
}

# Stop every input but the clock from toggling, so that what is left
# of the internal power is the clock pin's. Each keeps its duty, which
# weighs the clock pin's state-dependent tables.
set quieted 0
foreach inst $flops {
    foreach pin [get_pins -of_objects $inst -filter {direction == input}] {
        if {[get_property $pin is_register_clock]} continue
        set duty [lindex [get_property $pin activity] 1]
        set_power_activity -pins $pin -density 0 -duty $duty
        incr quieted
    }
}

set table [open $::env(SPARE_POWER) w]
puts $table "instance\tinternal_w\tclock_internal_w"
set total 0.0
foreach inst $flops {
    set name [get_full_name $inst]
    set clock [lindex [sta::instance_power $inst [sta::cmd_scene]] 0]
    puts $table "$name\t$as_run($name)\t$clock"
    set total [expr {$total + $clock}]
}
close $table
puts [format "FIGURES spare power: %d flops, %d inputs quieted, clock pins %.3f uW internal" \
    [llength $flops] $quieted [expr {$total * 1e6}]]
