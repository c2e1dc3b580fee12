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
# SRAM clock branch
# ------------------------------------------------------------------

# Release 1.1 hung each SRAM buffer on the tree tap whose arrival suited
# it. Eleven of the twelve took the two trunk nets under the root, whose
# drivers the tree builder had sized without them, and the 240 um of
# wire they added to the south trunk made the registers under it 45 ps
# later than the rest. The SRAMs now get a branch of their own from the
# root net, which the register tree sees only as two more pins on the
# root net near the root buffer.
set root_net [root_clock_net]
set root_cell [get_cells -of_objects [get_pins -of_objects $root_net -filter "direction == output"]]
lassign [centre [sta::sta_to_db_inst $root_cell]] root_x root_y
set mouth_y [expr {$macro_row_y - $macro_halo - 1.0}]

# The branch is a small balanced tree: a trunk buffer by the root, a
# buffer at the middle of each group of six channel mouths, west and
# east, and a buffer for each pair of macros that share a channel, which
# drives both clock pins. Delay stages by the root, in front of the
# trunk buffer, bring the twelve pins' mean offset at SS closest to the
# middle of the window.
proc pin_x {pin} {
    lindex [centre [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm $::sram_clock_pin]] 0
}
proc mean_x {pins} { expr {[tcl::mathop::+ {*}[lmap pin $pins { pin_x $pin }]] / [llength $pins]} }
set ordered [lmap entry [lsort -real -index 0 [lmap pin $sram_pins { list [pin_x $pin] $pin }]] { lindex $entry 1 }]
foreach pin $ordered { connect_pin [get_full_name $root_net] $pin }
set trunk [insert_buffer -buffer_cell $sram_branch_trunk -load_pins $ordered \
    -location [list $root_x [expr {$root_y - 2.0}]] -buffer_name sram_branch_trunk -net_name sram_branch_trunk]
set branch_cells [list $trunk]
set sram_buffers {}
set pairs {}
foreach group [list [lrange $ordered 0 5] [lrange $ordered 6 11]] {
    lappend branch_cells [insert_buffer -buffer_cell $sram_branch_group -load_pins $group \
        -location [list [mean_x $group] [expr {$mouth_y - 2.0}]] -buffer_name sram_branch_group -net_name sram_branch_group]
    foreach {first second} $group {
        lappend pairs [list $first $second]
        lappend sram_buffers [insert_buffer -buffer_cell [lindex $sram_clock_buffers 0] -load_pins [list $first $second] \
            -location [list [mean_x [list $first $second]] $mouth_y] -buffer_name sram_clock_buffer -net_name sram_clock]
    }
}
set sram_pins $ordered
estimate_parasitics -placement
set register_means [register_means]
puts "core_clk: mean register arrival with the SRAM branch $register_means"

set target [expr {-($sram_early_most + $sram_early_least) / 2.0}]
set offset [sram_group_offset $sram_pins $setup_corner]
set stages 0
while {$offset < $target} {
    if {$stages == $sram_branch_most} { error "the SRAM clocks are still early after $stages stages" }
    set stage [insert_buffer -buffer_cell $sram_branch_stage \
        -load_pins [get_pins -of_objects $trunk -filter "direction == input"] \
        -location [list $root_x [expr {$root_y - 2.0}]] -buffer_name sram_branch_stage -net_name sram_branch_stage]
    estimate_parasitics -placement
    set next [sram_group_offset $sram_pins $setup_corner]
    if {abs($next - $target) > abs($offset - $target)} {
        remove_buffers $stage
        estimate_parasitics -placement
        break
    }
    lappend branch_cells $stage
    set offset $next
    incr stages
}
puts [format "SRAM clock branch: %d delay stages, mean offset %.1f ps at %s" $stages \
    [sram_group_offset $sram_pins $setup_corner] $setup_corner]
set_dont_touch $branch_cells
set register_means [register_means]

# Each pin's buffer is sized into the window at SS and FF. The branch's
# taps serve only to time the buffer; no buffer moves.
set taps [sram_branch_taps]
foreach pins $pairs buffer $sram_buffers {
    tune_sram_clock $pins $buffer $taps {estimate_parasitics -placement} 0
}
set_dont_touch $sram_buffers

estimate_parasitics -placement
foreach pin $sram_pins {
    puts [format "%-48s %s ps from the mean at %s" [get_full_name $pin] [sram_offsets $pin] $corners]
}
detailed_placement

# ------------------------------------------------------------------
# Spare gates' branches
# ------------------------------------------------------------------

# The tree builder roots the branch behind each spare clock gate with its
# root buffer cell, the largest, which drives the run's six or seven
# spare flops alone. In Release 1.5's first layout that put the run of
# gate 07 27 ps before the register mean at FF once routed, and in shift
# every register is a port register, so it set the port skew over the
# 25 ps target. Each branch's buffer is sized so that the farthest of
# its flops from the register mean, over SS and FF, comes nearest it,
# with the clock edge within the tree's slew aim. The branch is shut in
# every mode, so its buffer draws no clock power.
#
# The tree builder may also split a run that spans the macro row into
# leaves of their own. In the first layout after Release 1.5 it gave gate
# 07 two leaf buffers, and the flop 91 um from its leaf buffer came out
# 42 ps after the register mean in shift, unseen by the sizing, which
# looks at the loads of the gate's buffer. Such leaf buffers are removed
# first, so that the gate's buffer drives the whole run.
proc free_taps {} {
    lmap tap [clock_taps] {
        if {[string match sram_* [lindex $tap 0]]} continue
        set tap
    }
}
set register_means [register_means]
set spare_branches 0
set taps_free ""
foreach gate [get_cells spare_clock_*_gate] {
    set branch [spare_branch $gate]
    if {$branch eq ""} continue
    lassign $branch buffer flops
    set leaves {}
    foreach pin $flops {
        set cell [get_cells -of_objects $pin]
        if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} { lappend leaves $cell }
    }
    if {[llength $leaves]} {
        remove_buffers {*}$leaves
        estimate_parasitics -placement
        lassign [spare_branch $gate] buffer flops
        foreach pin $flops {
            if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_buffer]} {
                error "spare branch [get_full_name $gate]: leaf buffer [get_full_name [get_cells -of_objects $pin]] kept"
            }
        }
        puts "spare branch [get_full_name $gate]: [llength $leaves] leaf buffers removed"
    }
    set best [size_spare_branch $buffer $flops {estimate_parasitics -placement}]

    # A branch that no size brings within the window hangs its gate on
    # the tap nearest the gate whose arrival makes up the offset at SS,
    # as the SRAM buffers do, and is sized again there. Taps are the
    # outputs of the free tree's buffers; the SRAM branch is left out.
    if {$taps_free eq ""} { set taps_free [free_taps] }
    set clock [get_pins [get_full_name $gate]/CLK]
    set home [get_full_name [get_nets -of_objects $clock]]
    set tried [list $home]
    lassign [centre [sta::sta_to_db_inst $gate]] gx gy
    while {[lindex $best 0] > $spare_branch_window && [llength $tried] <= $spare_tap_tries} {
        set at [lindex [lsearch -exact -inline -index 0 $taps_free [get_full_name [get_nets -of_objects $clock]]] 1]
        if {$at eq ""} break
        set shift [expr {[dict get $register_means $setup_corner] -
            [tcl::mathop::+ {*}[lmap pin $flops { clock_arrival $pin func_$setup_corner }]] / [llength $flops]}]
        set next {}
        foreach tap $taps_free {
            lassign $tap tap_net tap_at tap_x tap_y
            if {$tap_net in $tried} continue
            set excess [expr {max(0.0, abs($tap_at - $at - $shift) - $spare_branch_window)}]
            set cost [expr {1000.0 * $excess + abs($tap_x - $gx) + abs($tap_y - $gy)}]
            if {$next eq "" || $cost < [lindex $next 0]} { set next [list $cost $tap_net] }
        }
        if {$next eq ""} break
        set tap_net [lindex $next 1]
        lappend tried $tap_net
        set kept [list [get_full_name [get_nets -of_objects $clock]] [get_property $buffer ref_name]]
        hang $clock $tap_net
        if {[catch {size_spare_branch $buffer $flops {estimate_parasitics -placement}} there] ||
            [lindex $there 0] >= [lindex $best 0]} {
            hang $clock [lindex $kept 0]
            replace_cell $buffer [lindex $kept 1]
            estimate_parasitics -placement
        } else {
            set best $there
        }
    }
    if {[get_full_name [get_nets -of_objects $clock]] ne $home} {
        puts "spare branch [get_full_name $gate]: clock moved from $home to [get_full_name [get_nets -of_objects $clock]]"
    }
    incr spare_branches
    puts [format "spare branch %s: %s, %s of %d flops: %s ps from the mean at %s" [get_full_name $gate] \
        [get_full_name $buffer] [lindex $best 1] [llength $flops] \
        [lmap corner $corners { format %.1f [expr {[tcl::mathop::+ {*}[lmap pin $flops { clock_arrival $pin func_$corner }]] /
            [llength $flops] - [dict get $register_means $corner]}] }] $corners]
}
puts "spare branches sized: $spare_branches"
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------
# Scan chains by clock leaf
# ------------------------------------------------------------------

# A scan hop between two flops of one leaf kept about 24 ps of hold at
# FF in Release 1.1, since the timer takes the derates off a shared
# clock path. Between leaves it kept 12 ps or less, and 3,474 hold cells
# stood on such hops. Each chain, stitched by place before the tree, is
# ordered again leaf by leaf. It keeps its flops, its first and last
# flop, its lockup latch, and every hop that runs through a buffer or
# from a synchronizer's first stage into its second.
proc scan_next {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {([string match SDFH* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D") ||
            [string match scan_out_buffer_* [$inst getName]]} {
            lappend found [list $inst 0]
        } elseif {$depth < 8 && [regexp {^(BUF|INV)} $master] && $pin eq "A"} {
            foreach next [scan_next [[$inst findITerm Y] getNet] [expr {$depth + 1}]] {
                lappend found [list [lindex $next 0] 1]
            }
        }
    }
    return $found
}

proc scan_output {inst} {
    set iterm [$inst findITerm QN]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm Q] }
    if {$iterm eq "NULL"} { set iterm [$inst findITerm Y] }
    $iterm getNet
}

proc leaf_parent {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            foreach pin {A CLK} {
                set input [$inst findITerm $pin]
                if {$input ne "NULL" && [$input getNet] ne "NULL"} { return [[$input getNet] getName] }
            }
        }
    }
    return ""
}

# A run of spare flops behind its enable register stays whole, so that
# only its last spare, which is on the tree, feeds a design flop.
proc spare_run_hop {from to} {
    expr {[regexp {^spare_g\d+_flop\d+$} [$to getName]] &&
          [regexp {^spare_(g\d+_flop\d+|clock_\d+_enable)$} [$from getName]]}
}

proc unit_place {unit end} {
    set inst [expr {$end eq "first" ? [lindex $unit 0] : [lindex $unit end]}]
    lassign [$inst getLocation] x y
    list [microns $x] [microns $y]
}

set same_before 0
set same_after 0
set moved 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    # The chain from its scan_in buffer to its scan_out buffer
    set here [$block findInst "scan_in_buffer_$chain"]
    set elements {}
    while {![string match scan_out_buffer_* [$here getName]]} {
        set next [scan_next [scan_output $here] 0]
        if {[llength $next] != 1} { error "scan chain $chain forks or stops at [$here getName]" }
        lassign [lindex $next 0] here buffered
        lappend elements [list $here $buffered]
    }
    set elements [lrange $elements 0 end-1]

    # Flops after the last lockup latch, cut into units that stay whole
    set start 0
    for {set index 0} {$index < [llength $elements]} {incr index} {
        if {[string match DLL* [[[lindex $elements $index 0] getMaster] getName]]} { set start [expr {$index + 1}] }
    }
    set units {}
    set previous ""
    foreach element [lrange $elements $start end] {
        lassign $element inst buffered
        if {$previous ne "" && ($buffered || [string match *first_stage* [$previous getName]] ||
                                [spare_run_hop $previous $inst])} {
            lset units end [concat [lindex $units end] [list $inst]]
        } else {
            lappend units [list $inst]
        }
        set previous $inst
    }
    if {[llength $units] < 3} continue
    set leaf_of {}
    foreach unit $units {
        dict set leaf_of $unit [[[lindex $unit 0] findITerm CLK] getNet]
    }
    for {set index 1} {$index < [llength $units]} {incr index} {
        if {[dict get $leaf_of [lindex $units $index]] eq [dict get $leaf_of [lindex $units [expr {$index - 1}]]]} {
            incr same_before
        }
    }

    # Leaf by leaf from the first unit, nearest first, the last unit last
    set first [lindex $units 0]
    set last [lindex $units end]
    set left {}
    foreach unit [lrange $units 1 end-1] { dict lappend left [dict get $leaf_of $unit] $unit }
    set order [list $first]
    set leaf [dict get $leaf_of $first]
    lassign [unit_place $first last] x y
    while {[dict size $left]} {
        if {![dict exists $left $leaf]} {
            set best {}
            dict for {candidate members} $left {
                set cost [expr {[leaf_parent $candidate] eq [leaf_parent $leaf] ? 0.0 : 30.0}]
                set near [tcl::mathfunc::min {*}[lmap unit $members {
                    lassign [unit_place $unit first] ux uy
                    expr {abs($ux - $x) + abs($uy - $y)}
                }]]
                if {$best eq "" || $cost + $near < [lindex $best 0]} { set best [list [expr {$cost + $near}] $candidate] }
            }
            set leaf [lindex $best 1]
        }
        set members [dict get $left $leaf]
        set nearest [lindex [lsort -real -index 0 [lmap unit $members {
            lassign [unit_place $unit first] ux uy
            list [expr {abs($ux - $x) + abs($uy - $y)}] $unit
        }]] 0 1]
        lappend order $nearest
        lassign [unit_place $nearest last] x y
        set members [lsearch -all -inline -not -exact $members $nearest]
        if {[llength $members]} { dict set left $leaf $members } else { dict unset left $leaf }
    }
    lappend order $last

    # Each unit's first flop shifts from the last flop of the unit before
    for {set index 1} {$index < [llength $order]} {incr index} {
        set unit [lindex $order $index]
        set source [scan_output [lindex [lindex $order [expr {$index - 1}]] end]]
        set input [[lindex $unit 0] findITerm SI]
        if {[$input getNet] ne $source} {
            $input disconnect
            $input connect $source
            incr moved
        }
        if {[dict get $leaf_of $unit] eq [dict get $leaf_of [lindex $order [expr {$index - 1}]]]} { incr same_after }
    }
}
puts "scan: $moved hops stitched again; hops within one leaf $same_before before, $same_after after"
estimate_parasitics -placement

# ------------------------------------------------------------------
# Spare flip-flops and gates
# ------------------------------------------------------------------

# The tree builder has hung the spare flops on the tree and the re-order
# has connected their scan inputs, so they are marked now, before any
# repair.
set spare_flops {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(g\d+_flop\d+|clock_\d+_(enable|gate))$} [$inst getName]]} { lappend spare_flops [$inst getName] }
}
set_dont_touch [get_cells $spare_flops]
puts "spares: [llength $spare_flops] flops, gates and gate enables marked"
report_spares cts_tree

# ------------------------------------------------------------------
# Repair after the tree
# ------------------------------------------------------------------

estimate_parasitics -placement
read_tree_constraints

repair_timing -setup -setup_margin $setup_margin
repair_hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
connect_supplies

# ------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------

check_placement
estimate_parasitics -placement
report_clock_skew > $route_dir/cts.skew.rpt
report_route_stage cts
report_spares cts
route_stage_done cts
