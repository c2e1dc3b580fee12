# ------------------------------------------------------------------
# check_floorplan.tcl  Floorplan and scan targets of a placed layout
# ------------------------------------------------------------------

source $::env(FLOORPLAN_SETTINGS)
set def $::env(FLOORPLAN_DEF)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $def

set block [ord::get_db_block]
set tech  [[$block getDataBase] getTech]
set unit  [expr {double([$block getDbUnitsPerMicron])}]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set failures 0

proc result {name ok detail} {
    puts [format "%-5s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr ::failures }
}
proc um {value} { expr {$value / $::unit} }
proc near {a b tolerance} { expr {abs($a - $b) <= $tolerance} }

# ------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------

set width  [um [expr {[$core xMax] - [$core xMin]}]]
set height [um [expr {[$core yMax] - [$core yMin]}]]
result outline [expr {[near $width $core_width 0.001] && [near $height $core_height 0.001] &&
                      [$die xMin] == [$core xMin] && [$die yMax] == [$core yMax]}] \
    [format "core %.3f x %.3f um, frozen %.3f x %.3f" $width $height $core_width $core_height]

result aspect_ratio [near [expr {$width / $height}] $aspect_ratio [expr {0.005 * $aspect_ratio}]] \
    [format "%.4f, frozen %.2f" [expr {$width / $height}] $aspect_ratio]

set macro_area 0.0
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getName] eq $macro_master} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[$master getType] ne "CORE_WELLTAP"} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set start [expr {($synth_cell_area + $macro_area) / ($width * $height)}]
result utilization [near $start $utilization 0.005] \
    [format "start %.1f %% of frozen cells and macros, now %.1f %% placed" \
        [expr {100 * $start}] [expr {100 * ($cell_area + $macro_area) / ($width * $height)}]]

# ------------------------------------------------------------------
# Macro row
# ------------------------------------------------------------------

set expected {}
foreach {kind index} $macro_order {
    lappend expected [expr {$kind eq "activation" ? "g_act_bank\[$index\].u_bank.u_sram.u_macro" :
                                                    "u_filter_path.g_bank\[$index\].u_sram.u_macro"}]
}
set placed [lmap inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros] {
    string map {\\ ""} [$inst getName]
}]
result macro_order [expr {$placed eq $expected}] "[llength $placed] macros west to east"

set row_ok 1
set row_low_edge ""
set orient_ok 1
set edges {}
set position 0
foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros] {
    set box [$inst getBBox]
    if {![near [um [$box yMin]] $macro_row_y 0.0005]} { set row_ok 0; set row_low_edge [um [$box yMin]] }
    if {[$inst getOrient] ne [expr {$position % 2 ? "MX" : "R180"}]} { set orient_ok 0 }
    lappend edges [um [$box xMin]] [um [$box xMax]]
    incr position
}
result macro_row $row_ok [format "bottom edges at %.3f um%s" $macro_row_y \
    [expr {$row_ok ? "" : ", one at $row_low_edge"}]]
result macro_orientation $orient_ok "R180 west and MX east in each pair"

# Channels inside pairs equal, pairs abutting, ends flush with the core
set channels {}
set abut_ok [expr {[near [lindex $edges 0] 0 0.0005] && [near [lindex $edges end] $width 0.0005]}]
for {set pair 0} {$pair < 6} {incr pair} {
    lappend channels [expr {[lindex $edges [expr {4 * $pair + 2}]] - [lindex $edges [expr {4 * $pair + 1}]]}]
    if {$pair < 5 && ![near [lindex $edges [expr {4 * $pair + 3}]] [lindex $edges [expr {4 * $pair + 4}]] 0.0005]} {
        set abut_ok 0
    }
}
set spread [expr {[tcl::mathfunc::max {*}$channels] - [tcl::mathfunc::min {*}$channels]}]
result macro_pairs [expr {$abut_ok && $spread < 0.002}] \
    [format "channels %.3f um, pairs back to back, ends flush" [lindex $channels 0]]

# ------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------

set low  [expr {round(($macro_row_y - $macro_halo) * $unit)}]
set high [expr {round(($macro_row_y + $macro_height + $macro_halo) * $unit)}]
set rows_in 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > $low && [$box yMin] < $high} { incr rows_in }
}
set cells_in 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[$box yMax] > $low && [$box yMin] < $high} { incr cells_in }
}
result keep_out [expr {$rows_in == 0 && $cells_in == 0}] \
    [format "%d rows and %d cells within %.1f um of the macro row" $rows_in $cells_in $macro_halo]

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

set pair_width [expr {[lindex $edges 3] - [lindex $edges 0]}]
set middle [expr {$width / 2}]
set misplaced {}
set top_layer [[$tech findLayer $top_signal_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {![llength $pins]} { lappend misplaced "$name unplaced"; continue }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set side [expr {[$box yMax] == [$die yMax] ? "top" : [$box yMin] == [$die yMin] ? "bottom" :
                    [$box xMin] == [$die xMin] ? "left" : [$box xMax] == [$die xMax] ? "right" : "off the edges"}]
    if {[[$box getTechLayer] getRoutingLevel] > $top_layer} { lappend misplaced "$name above $top_signal_layer" }
    regexp {^flt_data\[(\d+)\]$} $name -> bit
    switch -regexp -- $name {
        {^flt_data} { set ok [expr {$side eq "top" && ($bit < 256 ? $x <= $pair_width : $x >= $width - $pair_width)}] }
        {^act_}     { set ok [expr {$side eq "top" && $x >= $pair_width && $x <= $width - $pair_width}] }
        {^flt_}     { set ok [expr {$side eq "top"}] }
        {^(clk|rst_n)$} { set ok [expr {$side eq "bottom" && abs($x - $middle) <= 3.0}] }
        {^(desc_|fill_)} { set ok [expr {$side eq "bottom"}] }
        {^(reg_|scan_|test_mode)} { set ok [expr {$side eq "left"}] }
        default     { set ok 0 }
    }
    if {!$ok} { lappend misplaced "$name $side" }
}
result pin_sides [expr {![llength $misplaced]}] \
    [expr {[llength $misplaced] ? [lrange $misplaced 0 5] : "[llength [$block getBTerms]] ports on their edges"}]

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

# From each scan_in, through buffers, inverters and lockup latches, to
# the next SI pin or to a scan_out port.
proc next_in_chain {net} {
    set queue [list $net]
    set found {}
    for {set step 0} {$step < [llength $queue] && $step < 64} {incr step} {
        set net [lindex $queue $step]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^(BUF|INV|HB)} $master] || $master eq $::lockup_master} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
                }
            }
        }
    }
    return $found
}

set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} { incr scan_flops }
    if {[regexp {^(DFF|DHL)} $master]} { incr plain_flops }
}

set lengths {}
set chain_faults {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set length 0
    set end ""
    while {$net ne "NULL" && $length <= $scan_flops} {
        set next [next_in_chain $net]
        if {[llength $next] != 1} { set end "a fork or gap after $length flops"; break }
        lassign [lindex $next 0] kind object
        if {$kind eq "port"} { set end $object; break }
        incr length
        set net [[$object findITerm QN] getNet]
    }
    if {$end ne "scan_out\[$chain\]"} { lappend chain_faults "chain $chain ends at $end" }
    lappend lengths $length
}
set total [tcl::mathop::+ {*}$lengths]
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
result scan_chains [expr {![llength $chain_faults] && $spread <= 1 && $total == $scan_flops && $plain_flops == 0}] \
    [expr {[llength $chain_faults] ? [lrange $chain_faults 0 3] :
           "$scan_chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], $total of $scan_flops scan flops, $plain_flops others"}]

# ------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------

set handle [open $def]
set text [read $handle]
close $handle
set nets [string range $text [string first "\nNETS " $text] end]
set high_signal [regexp {(ROUTED|NEW|FIXED|COVER) +(M8|M9|Pad)\M} $nets]
set high_special {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > $top_layer} {
                lappend high_special [$net getName]
            }
        }
    }
}
result routing_layers [expr {!$high_signal && ![llength $high_special] && [lindex [split $signal_layers -] end] eq $top_signal_layer}] \
    "signals to $top_signal_layer by $signal_layers, routed wires above it [expr {$high_signal ? "found" : "none"}], [llength $high_special] special"

# ------------------------------------------------------------------
# M7 reservation
# ------------------------------------------------------------------

set m7 [$tech findLayer M7]
set stripes {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $m7} continue
    if {[$box yMin] <= [$core yMin] && [$box yMax] >= [$core yMax]} { lappend stripes [list [$box xMin] [$box xMax]] }
}
set stripes [lsort -integer -index 0 $stripes]
set tracks [[$block findTrackGrid $m7] getGridX]
set reserved 0
foreach track $tracks {
    foreach stripe $stripes {
        if {$track >= [lindex $stripe 0] && $track <= [lindex $stripe 1]} { incr reserved; break }
    }
}
set share [expr {double($reserved) / [llength $tracks]}]
set widths [lmap stripe $stripes { expr {[lindex $stripe 1] - [lindex $stripe 0]} }]
set steps {}
for {set i 1} {$i < [llength $stripes]} {incr i} {
    lappend steps [expr {[lindex $stripes $i 0] - [lindex $stripes $i-1 0]}]
}
set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set even [expr {[llength $stripes] > 1 &&
                [tcl::mathfunc::max {*}$widths] - [tcl::mathfunc::min {*}$widths] <= $pitch &&
                [tcl::mathfunc::max {*}$steps] - [tcl::mathfunc::min {*}$steps] <= $pitch}]
set straps_in 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne $m7} continue
            foreach stripe $stripes {
                if {[$box xMax] > [lindex $stripe 0] && [$box xMin] < [lindex $stripe 1]} { incr straps_in }
            }
        }
    }
}
result m7_reservation [expr {[near $share $m7_reserved_share 0.005] && $even && $straps_in == 0}] \
    [format "%d of %d M7 tracks (%.2f %%) in %d even stripes, %d wires in them" \
        $reserved [llength $tracks] [expr {100 * $share}] [llength $stripes] $straps_in]

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

puts "floorplan check of $def: $failures failed"
if {$failures} { exit 1 }
