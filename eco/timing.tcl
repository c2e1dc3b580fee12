# ------------------------------------------------------------------
# timing.tcl  Slack of the change's new paths
# ------------------------------------------------------------------

source flow/settings_route.tcl

set eco_dir $::env(ECO_DIR)
set corner  $::env(ECO_CORNER)
foreach lib [concat [corner_libs $corner] $macro_libs] { read_liberty $lib }
read_db $eco_dir/route/final.odb
read_spef $eco_dir/route/final.spef
set ::clock_tree_built 1
read_constraints $func_sdc

# Worst setup and hold through each spare in use, and at the pins that
# its nets reach
set handle [open $eco_dir/spares_in_use.tsv]
foreach line [split [read $handle] \n] {
    set words [split $line \t]
    if {[llength $words] < 3 || [lindex $words 0] eq "instance" || [string match #* $line]} continue
    set inst [lindex $words 0]
    set pin [get_pins $inst/[expr {[string match *flop* $inst] ? "QN" : "Y"}]]
    puts [format "FIGURES path %-18s %-6s setup %8.1f ps  hold %8.1f ps" $inst $corner \
        [get_property $pin slack_max] [get_property $pin slack_min]]
}
close $handle
foreach pin [get_pins -hierarchical {u_conflict_unit.tag_valid*/D}] {
    lappend tags [get_property $pin slack_max]
}
puts [format "FIGURES path tag_valid D pins  %-6s worst setup %8.1f ps" $corner [tcl::mathfunc::min {*}$tags]]
puts [format "FIGURES path read data bit 0    %-6s setup %8.1f ps  hold %8.1f ps" $corner \
    [get_property [get_pins {u_register_file.access_rdata[0]$_DFF_P_/D}] slack_max] \
    [get_property [get_pins {u_register_file.access_rdata[0]$_DFF_P_/D}] slack_min]]
