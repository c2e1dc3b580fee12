# ------------------------------------------------------------------
# spares.tcl  Spare cells for metal-only fixes
# ------------------------------------------------------------------
# Sourced after global placement and before the scan chains are
# stitched. Each group of the plan (specification, section "Spare
# cells") is placed on two rows at a centre of flow/spare_sites.txt,
# clear of the taps, and fixed. Every input is tied to one of the
# group's two tie cells, and every output is left open, except the
# spare flip-flops: their scan enable is the design's, their clock pin
# joins the core clock for the tree builder, and the stitching that
# follows puts them on the chains. The combinational spares, the ties
# and the tie nets are marked against change here; the flip-flops only
# after the tree and the chains' new order, since the tree builder and
# the re-order connect their pins.

set block [ord::get_db_block]
set db    [$block getDataBase]

# ------------------------------------------------------------------
# Sites
# ------------------------------------------------------------------

set sites {}
set file [open $spare_sites_file]
foreach line [split [read $file] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {![regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s*$} $line -> x y]} {
        error "$spare_sites_file: unreadable line '$line'"
    }
    lappend sites [list $x $y]
}
close $file
if {![llength $sites]} { error "$spare_sites_file: no sites" }

# Rows by index from the core's bottom, each {y orient}
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set rows {}
foreach row [$block getRows] {
    set y [microns [[$row getBBox] yMin]]
    dict set rows [expr {round($y / $row_height)}] [list $y [$row getOrient] \
        [microns [[$row getBBox] xMin]] [microns [[$row getBBox] xMax]]]
}

# Fixed cells (taps, edge cells) by row, as x spans, and the spares as
# they are placed
set taken {}
foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    for {set index [expr {round([microns [$box yMin]] / $row_height)}]} \
        {$index < round([microns [$box yMax]] / $row_height)} {incr index} {
        dict lappend taken $index [list [microns [$box xMin]] [microns [$box xMax]]]
    }
}

proc free_span {row x width} {
    if {![dict exists $::rows $row]} { return 0 }
    lassign [dict get $::rows $row] y orient low high
    if {$x < $low - 1e-6 || $x + $width > $high + 1e-6} { return 0 }
    if {![dict exists $::taken $row]} { return 1 }
    foreach span [dict get $::taken $row] {
        lassign $span a b
        if {$x < $b - 1e-6 && $x + $width > $a + 1e-6} { return 0 }
    }
    return 1
}

# Places cells side by side on one row, centred on x, moved by whole
# sites to the nearest span clear of fixed cells and earlier spares
proc place_row {row x cells} {
    set width 0.0
    foreach inst $cells { set width [expr {$width + [microns [[$inst getMaster] getWidth]]}] }
    set start [expr {round(($x - $width / 2.0) / $::site_width) * $::site_width}]
    set found ""
    for {set step 0} {$step < 400} {incr step} {
        foreach sign {1 -1} {
            set trial [expr {$start + $sign * $step * $::site_width}]
            if {[free_span $row $trial $width]} { set found $trial; break }
        }
        if {$found ne ""} break
    }
    if {$found eq ""} { error "no room for [llength $cells] spare cells on row $row near x $x" }
    lassign [dict get $::rows $row] y orient
    set at $found
    foreach inst $cells {
        $inst setOrient $orient
        $inst setLocation [dbu $at] [dbu $y]
        $inst setPlacementStatus FIRM
        set at [expr {$at + [microns [[$inst getMaster] getWidth]]}]
    }
    dict lappend ::taken $row [list $found [expr {$found + $width}]]
}

# ------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------

proc spare_master {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} { error "spare cell $name is not in the libraries" }
    return $master
}

proc spare_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $::block $name] }
    return $net
}

proc spare_inst {name master} {
    if {[$::block findInst $name] ne "NULL"} { error "spare $name exists already" }
    odb::dbInst_create $::block [spare_master $master] $name
}

# Every signal input of a cell on one net
proc tie_inputs {inst net} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $net }
    }
}

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "[$inst getName] has no output"
}

# The clock port's net, and the scan enable as the port's buffer drives it
set clock_net  [[$block findBTerm $spare_clock_port] getNet]
set enable_net NULL
set port_loads [[[$block findBTerm $spare_scan_enable_port] getNet] getITerms]
if {[llength $port_loads] == 1} { set enable_net [[output_pin [[lindex $port_loads 0] getInst]] getNet] }
if {$clock_net eq "NULL" || $enable_net eq "NULL"} {
    error "spares: no net on $spare_clock_port, or $spare_scan_enable_port has no buffer of its own"
}

# Groups: the flip-flops, ties and the first inverter on the lower row,
# the other gates on the upper row
set flops 0
for {set group 0} {$group < [llength $sites]} {incr group} {
    set prefix [format "spare_g%02d" $group]
    lassign [lindex $sites $group] x y
    set low  [spare_net ${prefix}_lo]
    set high [spare_net ${prefix}_hi]
    set lower {}
    set upper {}
    foreach entry $spare_group_cells {
        lassign $entry suffix master row tie
        set inst [spare_inst ${prefix}_$suffix $master]
        if {$suffix eq "tie_lo"} {
            [$inst findITerm [lindex $tie_low 1]] connect $low
        } elseif {$suffix eq "tie_hi"} {
            [$inst findITerm [lindex $tie_high 1]] connect $high
        } elseif {[string match SDFH* $master]} {
            [$inst findITerm D] connect $low
            [$inst findITerm SE] connect $enable_net
            [$inst findITerm CLK] connect $clock_net
            incr flops
        } else {
            tie_inputs $inst [expr {$tie eq "high" ? $high : $low}]
        }
        if {$row eq "lower"} { lappend lower $inst } else { lappend upper $inst }
    }
    set boundary [expr {round($y / $row_height)}]
    place_row [expr {$boundary - 1}] $x $lower
    place_row $boundary $x $upper

    set marked [lmap entry $spare_group_cells {
        lassign $entry suffix master
        if {[string match SDFH* $master]} continue
        set suffix
    }]
    set_dont_touch [get_cells [lmap suffix $marked { string cat ${prefix}_ $suffix }]]
    set_dont_touch [get_nets [list ${prefix}_lo ${prefix}_hi]]
}

puts [format "spares: %d groups of %d cells, %d flip-flops on the clock tree" \
    [llength $sites] [llength $spare_group_cells] $flops]
report_spares global_place
