# ------------------------------------------------------------------
# cts.tcl  Clock tree, SRAM clock buffers and repair after the tree
# ------------------------------------------------------------------

source flow/settings_route.tcl
set_thread_count $route_threads

read_route_design $place_db
estimate_parasitics -placement

# ------------------------------------------------------------------
# Buffer chains
# ------------------------------------------------------------------

# Repair on the placement can string buffers along a wide fan-out
# (bist_data to 1,536 SRAM inputs ran through 31 of them), and no
# later repair takes them out. Every buffer behind a driver whose
# buffers and inverters stand deeper than the limit is removed, and
# those nets are buffered again.
set block [ord::get_db_block]
proc repeater {inst} { regexp {^(BUF|INV)} [[$inst getMaster] getName] }
proc driver {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
    return ""
}

set trees {}
foreach inst [$block getInsts] {
    if {![repeater $inst] || [$inst isDoNotTouch]} continue
    set depth 1
    set root $inst
    while {1} {
        set net [[$root findITerm A] getNet]
        set source [expr {$net eq "NULL" ? "" : [driver $net]}]
        if {$source eq "" || ![repeater $source]} break
        set root $source
        incr depth
    }
    set key [expr {$source eq "" ? $net : $source}]
    dict lappend trees $key [list $depth $inst]
}
set chained {}
dict for {key members} $trees {
    if {[tcl::mathfunc::max {*}[lmap member $members { lindex $member 0 }]] < $chain_depth_limit} continue
    foreach member $members {
        set inst [lindex $member 1]
        if {[string match BUF* [[$inst getMaster] getName]]} { lappend chained [get_cells [$inst getName]] }
    }
}
puts "buffer chains: [llength $chained] buffers behind drivers deeper than $chain_depth_limit"
if {[llength $chained]} {
    remove_buffers {*}$chained
    estimate_parasitics -placement
    repair_design
    detailed_placement
    estimate_parasitics -placement
}

# ------------------------------------------------------------------
# SRAM clock pins off the tree
# ------------------------------------------------------------------

# The tree builder would put the macros on a tree of their own, which
# lands them well before or after the registers. They are hung on the
# register tree once it is built.
set sram_pins [sram_clock_pins]
foreach pin $sram_pins { disconnect_pin [get_nets -of_objects $pin] $pin }

# ------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------

# The skew bound is an option of the layout tool in use, which its make
# include names with the setting's value.
set tree_options {}
if {[info exists ::env(ROUTE_TREE_OPTIONS)]} { set tree_options [subst $::env(ROUTE_TREE_OPTIONS)] }
clock_tree_synthesis -root_buf $tree_root_buffer -buf_list $tree_buffers {*}$tree_options
estimate_parasitics -placement

set register_means [register_means]
set mean [dict get $register_means $setup_corner]
puts "core_clk: mean register arrival $register_means"

# ------------------------------------------------------------------
# reg_clk latency
# ------------------------------------------------------------------

# In shift both clocks come from the tester in phase. The short reg_clk
# tree is delayed at its root to the mean of the core tree, so hold
# across the register bridge and the lockup latches needs no buffers.
lassign [centre [[ord::get_db_block] findBTerm reg_clk]] x y
set balance_buffers {}
while {[mean_arrival reg_clk func_$setup_corner] < $mean - $balance_tolerance} {
    if {[llength $balance_buffers] == $balance_most_cells} {
        error "reg_clk is still early after $balance_most_cells delay cells"
    }
    lappend balance_buffers [insert_buffer -buffer_cell $balance_buffer \
        -net [get_nets -of_objects [get_ports reg_clk]] -location [list [expr {$x + 2.0}] $y] \
        -buffer_name reg_clk_delay -net_name reg_clk_delay]
    estimate_parasitics -placement
}
if {[llength $balance_buffers]} { set_dont_touch $balance_buffers }
puts [format "reg_clk: %d delay buffers, mean register arrival %.1f ps" \
    [llength $balance_buffers] [mean_arrival reg_clk func_$setup_corner]]

# ------------------------------------------------------------------
# SRAM clock buffers
# ------------------------------------------------------------------

# Each SRAM pin gets its buffer at the south mouth of its channel, first
# on the nearest tap, and is then tuned into the window at SS and FF.
# Pins that share a tap move each other, so further passes tune the
# pins that left the window again.
set taps [clock_taps]
puts "core_clk: [llength $taps] taps"
set sram_buffers {}
foreach pin $sram_pins {
    lassign [centre [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm $sram_clock_pin]] x
    set y [expr {$macro_row_y - $macro_halo - 1.0}]
    set nearest [lindex [lsort -real -index 0 [lmap tap $taps {
        lassign $tap net at tap_x tap_y
        list [expr {abs($tap_x - $x) + abs($tap_y - $y)}] $net
    }]] 0 1]
    connect_pin $nearest $pin
    set buffer [insert_buffer -buffer_cell [lindex $sram_clock_buffers 0] -load_pins $pin \
        -location [list $x $y] -buffer_name sram_clock_buffer -net_name sram_clock]
    lappend sram_buffers $buffer
    tune_sram_clock $pin $buffer $taps {estimate_parasitics -placement}
}
for {set pass 1} {$pass < $sram_tune_passes} {incr pass} {
    set missed 0
    foreach pin $sram_pins buffer $sram_buffers {
        if {[sram_miss $pin] > 0.0} {
            tune_sram_clock $pin $buffer $taps {estimate_parasitics -placement}
            incr missed
        }
    }
    if {!$missed} break
}
set_dont_touch $sram_buffers

estimate_parasitics -placement
foreach pin $sram_pins {
    puts [format "%-48s %s ps from the mean at %s" [get_full_name $pin] [sram_offsets $pin] $corners]
}
detailed_placement

# ------------------------------------------------------------------
# Repair after the tree
# ------------------------------------------------------------------

estimate_parasitics -placement
read_tree_constraints

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
connect_supplies

# ------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------

check_placement
estimate_parasitics -placement
report_clock_skew > $route_dir/cts.skew.rpt
report_route_stage cts
route_stage_done cts
