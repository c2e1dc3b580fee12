# ------------------------------------------------------------------
# scan_stitch.tcl  Scan chains stitched by location
# ------------------------------------------------------------------

set block [ord::get_db_block]
set db    [$block getDataBase]

proc driver_of {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return ""
}

# Clock domain of a clock pin, back through clock gates and buffers
proc clock_domain {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            set port [$bterm getName]
            if {[dict exists $::clock_ports $port]} { return [dict get $::clock_ports $port] }
        }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}

proc output_net {inst} {
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
        $qn connect $net
    }
    return $net
}

# ------------------------------------------------------------------
# Flops, domains and chain ends to avoid
# ------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set domain [clock_domain [$inst findITerm CLK]]
    if {$domain eq ""} { error "no clock port found for [$inst getName]" }
    dict set domains $inst $domain
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
}
set count [llength $flops]

# A chain may not end on a synchronizer's first stage: a flop that a
# reset port or the other clock domain loads, through buffers and
# inverters at most.
proc data_source {net} {
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [list port [$bterm getName]] }
        set driver [driver_of $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { return [list inst $inst] }
        set net [[$inst findITerm A] getNet]
    }
    return {}
}

set first_stages {}
foreach entry $flops {
    set inst [lindex $entry 0]
    lassign [data_source [[$inst findITerm D] getNet]] kind source
    if {($kind eq "port" && $source in $reset_ports) ||
        ($kind eq "inst" && [dict exists $domains $source] &&
         [dict get $domains $source] ne [dict get $domains $inst])} {
        dict set first_stages $inst 1
    }
}
puts "scan: $count flops, [dict size $first_stages] synchronizer first stages:"
foreach inst [dict keys $first_stages] { puts "  [$inst getName]" }

# ------------------------------------------------------------------
# Chains by location
# ------------------------------------------------------------------

# Bands of equal flop count from south to north. Each chain runs east
# along the lower half of its band and back west along the upper half,
# so both ends lie at the west edge beside the scan ports. reg_clk flops
# come first, so that a chain crosses to core_clk once. The spare flops
# are banded apart, so that each chain takes a run of them behind an
# enable register and every chain keeps an equal length.
proc is_spare_flop {inst} { regexp {^spare_g\d+_flop\d+$} [$inst getName] }
set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
set spare_flops [lmap entry $flops { expr {[is_spare_flop [lindex $entry 0]] ? $entry : [continue]} }]
set flops [lmap entry $flops { expr {[is_spare_flop [lindex $entry 0]] ? [continue] : $entry} }]
set design_count [llength $flops]

# The spares are taken along the rows of the lattice, east and west in
# turn, so that each chain's run stands in one short stretch of a row.
set spare_path {}
set rows [lsort -integer -unique [lmap entry $spare_flops { lindex $entry 2 }]]
for {set row 0} {$row < [llength $rows]} {incr row} {
    set here [lmap entry $spare_flops { expr {[lindex $entry 2] == [lindex $rows $row] ? $entry : [continue]} }]
    lappend spare_path {*}[lsort -integer -index 1 {*}[expr {$row % 2 ? "-decreasing" : ""}] $here]
}
set total [expr {$count + $scan_chains}]

# Which chains take the one flop over the even share is free. It is given
# so that a run ends where the path crosses the macro row: a run across it
# puts its enable register on one side and its gate on the other, about
# 100 um apart, and repair then buffers the enable's output.
proc spare_base {chain} {
    global design_count total scan_chains
    set length [expr {$design_count / $scan_chains + ($chain < $design_count % $scan_chains)}]
    expr {$total / $scan_chains - $length - 1}
}
set gap_row 0
set widest 0
for {set row 1} {$row < [llength $rows]} {incr row} {
    set gap [expr {[lindex $rows $row] - [lindex $rows [expr {$row - 1}]]}]
    if {$gap > $widest} { set widest $gap; set gap_row $row }
}
set south [llength [lmap entry $spare_flops { expr {[lindex $entry 2] < [lindex $rows $gap_row] ? 1 : [continue]} }]]
set extra_chains {}
set over [expr {$total % $scan_chains}]
set prefix 0
set split 0
for {set chains_south 1} {$chains_south < $scan_chains && !$split} {incr chains_south} {
    incr prefix [spare_base [expr {$chains_south - 1}]]
    set need [expr {$south - $prefix}]
    if {$need < 0 || $need > min($chains_south, $over) || $over - $need > $scan_chains - $chains_south} continue
    set split $chains_south
    for {set chain 0} {$chain < $need} {incr chain} { lappend extra_chains $chain }
    for {set chain $split} {$chain < $split + $over - $need} {incr chain} { lappend extra_chains $chain }
    puts "scan: spare runs split after chain [expr {$split - 1}], $south spare flops south of the macro row"
}
if {!$split} {
    for {set chain 0} {$chain < $over} {incr chain} { lappend extra_chains $chain }
    puts "scan: no run ends at the macro row; a run crosses it"
}

set chains {}
set spare_bands {}
set start 0
set spare_start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length [expr {$design_count / $scan_chains + ($chain < $design_count % $scan_chains)}]
    set spares [expr {[spare_base $chain] + ($chain in $extra_chains)}]
    if {$spares < 2} { error "chain $chain would take $spares spare flops, too few for a run" }
    lappend spare_bands [lmap entry [lrange $spare_path $spare_start [expr {$spare_start + $spares - 1}]] { lindex $entry 0 }]
    incr spare_start $spares
    set band [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length

    set half [expr {$length / 2}]
    set lower [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set upper [lsort -integer -decreasing -index 1 [lrange $band $half end]]
    set order [lmap entry [concat $lower $upper] { lindex $entry 0 }]

    set register_flops [lmap inst $order { expr {[dict get $domains $inst] eq "register" ? $inst : [continue]} }]
    set core_flops     [lmap inst $order { expr {[dict get $domains $inst] eq "core" ? $inst : [continue]} }]
    set order [concat $register_flops $core_flops]

    # Move a first stage off the end
    if {[dict exists $first_stages [lindex $order end]]} {
        set domain [dict get $domains [lindex $order end]]
        set position [llength $order]
        while {[incr position -1] >= 0} {
            set inst [lindex $order $position]
            if {![dict exists $first_stages $inst] && [dict get $domains $inst] eq $domain} break
        }
        if {$position < 0} { error "chain $chain has no flop to end on" }
        set order [concat [lreplace $order $position $position] [list $inst]]
    }
    lappend chains $order
}

# A synchronizer's first stage shifts straight into its second stage,
# so that it feeds that one flop and nothing else, as the crossing rules
# ask. The flop that stood before the second stage takes the first
# stage's old place, which keeps every chain's length and domain order.
proc second_stage {inst} {
    set nets [list [output_net $inst]]
    for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set load [$iterm getInst]
                if {$load eq $inst} continue
                set master [[$load getMaster] getName]
                if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} { return $load }
                if {[regexp {^(BUF|INV|HB)} $master]} { lappend next [[$load findITerm Y] getNet] }
            }
        }
        set nets $next
    }
    return ""
}

proc chain_position {chains inst} {
    for {set chain 0} {$chain < [llength $chains]} {incr chain} {
        set position [lsearch -exact [lindex $chains $chain] $inst]
        if {$position >= 0} { return [list $chain $position] }
    }
    error "[$inst getName] is on no chain"
}

# The first stage leaves its place and goes in just ahead of its second
# stage. Where that is on another chain, the plain flop of the second
# stage's domain nearest it there takes the first stage's old place, which
# keeps every chain's length and domain order. Neither step parts a pair
# that already stands together.
proc is_stage {inst} { regexp {(first|second)_stage} [$inst getName] }
set paired 0
foreach entry $flops {
    set first [lindex $entry 0]
    if {![string match *first_stage* [$first getName]]} continue
    set second [second_stage $first]
    if {$second eq ""} { error "no second stage found for [$first getName]" }
    lassign [chain_position $chains $second] second_chain second_position
    if {$second_position > 0 && [lindex $chains $second_chain [expr {$second_position - 1}]] eq $first} continue

    lassign [chain_position $chains $first] first_chain first_position
    lset chains $first_chain [lreplace [lindex $chains $first_chain] $first_position $first_position]
    lassign [chain_position $chains $second] second_chain second_position
    lset chains $second_chain [linsert [lindex $chains $second_chain] $second_position $first]
    if {$first_chain != $second_chain} {
        set order [lindex $chains $second_chain]
        set domain [dict get $domains $second]
        set best ""
        for {set index 0} {$index < [llength $order]} {incr index} {
            set inst [lindex $order $index]
            if {[is_stage $inst] || [dict get $domains $inst] ne $domain} continue
            set gap [expr {abs($index - $second_position)}]
            if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $index] }
        }
        if {$best eq ""} { error "chain $second_chain has no plain flop to trade for [$first getName]" }
        set index [lindex $best 1]
        set plain [lindex $order $index]
        lset chains $second_chain [lreplace $order $index $index]
        lset chains $first_chain [linsert [lindex $chains $first_chain] $first_position $plain]
    }
    incr paired
}

# Every pair must still stand together after the moves
foreach entry $flops {
    set first [lindex $entry 0]
    if {![string match *first_stage* [$first getName]]} continue
    lassign [chain_position $chains [second_stage $first]] second_chain second_position
    if {$second_position == 0 || [lindex $chains $second_chain [expr {$second_position - 1}]] ne $first} {
        error "[$first getName] does not shift into its second stage"
    }
}
puts "scan: $paired synchronizer first stages moved ahead of their second stage"

# ------------------------------------------------------------------
# Spare runs and their clock gates
# ------------------------------------------------------------------

# The spare flops of a chain shift in one run behind an enable register
# of their own, whose D is tied high so that its QN holds their gate
# shut. A fix opens the gate by tying that D low. The last spare of the
# run stays on the tree and loads its tied D in every cycle, because it
# feeds a design flop's scan input and the equivalence check cannot
# decide a gated spare there.
proc place_near {inst x y} {
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

set spare_gates {}
set gated 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set order [lindex $chains $chain]
    set run [lindex $spare_bands $chain]

    # The run goes in after the core flop nearest its first spare, but
    # never between a synchronizer's two stages.
    set best ""
    for {set index 0} {$index < [llength $order]} {incr index} {
        set inst [lindex $order $index]
        if {[dict get $domains $inst] ne "core" || [dict exists $first_stages $inst]} continue
        set gap [distance $inst [lindex $run 0]]
        if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap [expr {$index + 1}]] }
    }
    if {$best eq ""} { error "chain $chain has no core flop to take its spare run" }
    set start [lindex $best 1]
    set rest $order

    set name [format "spare_clock_%02d" $chain]
    set enable [odb::dbInst_create $block [$db findMaster $spare_enable_master] ${name}_enable]
    set gate   [odb::dbInst_create $block [$db findMaster $spare_gate_master] ${name}_gate]
    set tie    [odb::dbInst_create $block [$db findMaster [lindex $tie_high 0]] ${name}_tie]

    set tie_net [odb::dbNet_create $block ${name}_hi]
    [$tie findITerm [lindex $tie_high 1]] connect $tie_net
    [$enable findITerm D] connect $tie_net
    [$enable findITerm SE] connect $enable_net
    [$enable findITerm CLK] connect $clock_net
    set shut_net [odb::dbNet_create $block ${name}_shut]
    [$enable findITerm QN] connect $shut_net

    [$gate findITerm ENA] connect $shut_net
    [$gate findITerm SE] connect $enable_net
    [$gate findITerm CLK] connect $clock_net
    set gated_net [odb::dbNet_create $block $name]
    [$gate findITerm GCLK] connect $gated_net
    set sum_x 0
    set sum_y 0
    foreach inst [lrange $run 0 end-1] {
        set pin [$inst findITerm CLK]
        $pin disconnect
        $pin connect $gated_net
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr gated
    }

    lassign [[lindex $run 0] getLocation] x y
    place_near $enable $x $y
    place_near $tie $x $y
    place_near $gate [expr {$sum_x / ([llength $run] - 1)}] [expr {$sum_y / ([llength $run] - 1)}]

    dict set domains $enable [dict get $domains [lindex $run 0]]
    lset chains $chain [linsert $rest $start $enable {*}$run]
    lappend spare_gates ${name}_gate ${name}_tie
}
set_dont_touch [get_cells [lmap name $spare_gates { expr {[string match *_tie $name] ? $name : [continue]} }]]
puts "spares: [expr {[llength $spare_gates] / 2}] runs behind a clock gate, $gated flip-flops gated"

# ------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------

set lockups 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set order [lindex $chains $chain]

    # Each scan port gets a buffer of its own, as every other port has.
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set port_net [$scan_in getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $port_net
    }
    set buffer [odb::dbInst_create $block [$db findMaster $port_buffer] "scan_in_buffer_$chain"]
    [$buffer findITerm A] connect $port_net
    set net [odb::dbNet_create $block "scan_in_${chain}_buffered"]
    [$buffer findITerm Y] connect $net
    set pin [lindex [[lindex [$scan_in getBPins] 0] getBoxes] 0]
    $buffer setLocation [$pin xMax] [$pin yMin]
    $buffer setPlacementStatus PLACED

    set previous ""
    foreach inst $order {
        # A lockup latch, open while reg_clk is low, holds the last
        # reg_clk bit for half a cycle where the chain meets core_clk.
        if {$previous ne "" && [dict get $domains $previous] ne [dict get $domains $inst]} {
            set latch [odb::dbInst_create $block [$db findMaster $lockup_master] "scan_lockup_$chain"]
            [$latch findITerm D] connect $net
            [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
            set net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
            [$latch findITerm Q] connect $net
            $latch setLocation {*}[$previous getLocation]
            $latch setPlacementStatus PLACED
            incr lockups
        }
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
        set previous $inst
    }

    # The tie cell of the RTL's scan output gives way to the buffer.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$scan_out getNet]
    set tie [driver_of $port_net]
    if {$tie ne ""} {
        if {![string match TIE* [[[$tie getInst] getMaster] getName]]} {
            error "scan_out\[$chain\] is driven by [[$tie getInst] getName], not a tie cell"
        }
        odb::dbInst_destroy [$tie getInst]
    }
    set buffer [odb::dbInst_create $block [$db findMaster $port_buffer] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    set pin [lindex [[lindex [$scan_out getBPins] 0] getBoxes] 0]
    $buffer setLocation [$pin xMax] [$pin yMin]
    $buffer setPlacementStatus PLACED
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set lengths [lmap order $chains { llength $order }]
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
puts "scan: $scan_chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, $lockups lockup latches"
if {$spread > 1} { error "scan chains differ by $spread flops" }

set report [open $result_dir/scan_chains.rpt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set order [lindex $chains $chain]
    puts $report "chain $chain [llength $order] flops, first [[lindex $order 0] getName], last [[lindex $order end] getName]"
}
close $report
