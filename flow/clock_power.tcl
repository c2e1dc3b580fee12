# ------------------------------------------------------------------
# clock_power.tcl  Power by group under the sign-off's virus activity
# ------------------------------------------------------------------
# Reads what a whole sign-off run used for its power figure (its
# libraries, the layout it exported, typical parasitics, port loads and
# the activity of the simulated workload) from that run's folder, and
# prints the timer's power report by group. The clock group holds the
# cells of the clock network: tree buffers and inverters, the SRAM clock
# buffers, the reg_clk delay cells and the clock gates. The flip-flops'
# clock pins count in the sequential group and the SRAMs' in the macro
# group. The same script serves every layout, so the groups compare.
#   POWER_RUN  folder of a whole sign-off run (build/signoff/NAME)

set run $::env(POWER_RUN)
set file [open $run/power/power.tcl]
set script [read $file]
close $file
if {![regexp {set ::so::libs \[list ([^\]]*)\]} $script -> libs]} {
    error "$run/power/power.tcl: no library list"
}
foreach lib $libs { read_liberty $lib }
# The run's database is written by another release of the timer, so its
# DEF is read with the kit's LEFs.
source flow/common.tcl
read_physical
read_def $run/layout/final.def
set spef $run/parasitics/TT.spef
if {[lindex [exec grep -m1 DIVIDER $spef] 1] ne "/"} { error "$spef: a divider other than /" }
read_spef $spef
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc

# The clocks of the run's functional constraints, so that the timer can
# tell the clock network from the logic
set file [open $run/power/mode.sdc]
foreach line [split [read $file] \n] {
    if {[regexp {^(create_clock|set_propagated_clock) } $line]} { eval $line }
}
close $file
if {[llength [all_clocks]] != 2} { error "$run/power/mode.sdc: [llength [all_clocks]] clocks, not 2" }
# The activity file sets each pin's and port's toggle density and duty
# as the simulation counted them.
# It calls the timer's setters with densities per second; the command
# units here are ns.
namespace eval ::so {}
proc ::sta::set_power_pin_activity {pin density duty} {
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
}
proc ::sta::set_power_input_port_activity {port density duty} {
    set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
}
source $run/activity/activity.tcl
set annotated [array size ::so::activity]
if {$annotated == 0} { error "no activity was annotated" }
puts "clock power: $annotated pins and ports annotated from $run"
report_power -digits 6
