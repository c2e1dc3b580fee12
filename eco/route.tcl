# ------------------------------------------------------------------
# route.tcl  Routing of the changed nets, all other wires held
# ------------------------------------------------------------------

source flow/settings_route.tcl
set_thread_count $route_threads

set eco_dir $::env(ECO_DIR)
set top_layer $::env(ECO_TOP_LAYER)
set seed [expr {[info exists ::env(ECO_SEED)] ? $::env(ECO_SEED) : $route_seed}]

# The router moves the wires of neighbouring nets, even fixed ones, so
# this scratch session holds every unchanged net as a special net with
# its shapes as special wires. Only the changed nets stay ordinary and
# get routed. The database of this session is thrown away; its routes
# of the changed nets are spliced into the change's DEF afterwards.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $eco_dir/change_pruned.def
set block [ord::get_db_block]

set changed {}
set handle [open $eco_dir/changed_nets.txt]
foreach name [split [string trim [read $handle]] \n] { dict set changed $name 1 }
close $handle

# Held nets that an earlier run of this step found in the way of the
# changed nets are routed again with them.
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
set frozen_level 6
set released {}
if {[file exists $eco_dir/released_nets.txt]} {
    set handle [open $eco_dir/released_nets.txt]
    foreach name [split [string trim [read $handle]] \n] {
        if {$name eq ""} continue
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "released net $name is not in the design" }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            # The layers of the top level's stripes and supplies stay as they are
            $itr begin $wire
            while {[$itr next $shape]} {
                set layer [expr {[$shape isVia] ? [[$shape getTechVia] getTopLayer] : [$shape getTechLayer]}]
                if {[$layer getRoutingLevel] > $frozen_level} { error "released net $name has wires on [$layer getName]" }
            }
            odb::dbWire_destroy $wire
        }
        dict set released $name 1
    }
    close $handle
}

# ------------------------------------------------------------------
# Hold the unchanged wires
# ------------------------------------------------------------------

set held 0
set shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]] || [dict exists $released [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    $itr begin $wire
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
            set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "FIGURES eco route: $held nets held with $shapes shapes, [dict size $changed] changed and\
    [dict size $released] released nets to route"

# ------------------------------------------------------------------
# Route
# ------------------------------------------------------------------

source $rc_script
set_routing_layers -signal M2-$top_layer
global_route -verbose
# A held net that a violation names is listed for release. The router
# finds pin access once, when it starts, so a released net is routed
# only by the next run of this step, which reads the list.
proc blocking_nets {report} {
    set names {}
    set handle [open $report]
    foreach line [split [read $handle] \n] {
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
        foreach source $sources {
            if {![regexp {^net:(.+)$} $source -> name]} continue
            set net [$::block findNet $name]
            if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
            if {$name ni $names} { lappend names $name }
        }
    }
    close $handle
    return $names
}

# A further call starts from the last call's wires
for {set call 1} {$call <= 2} {incr call} {
    detailed_route -output_drc $eco_dir/route.drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer \
        -droute_end_iter $route_iterations -or_seed $seed -verbose 1
    set violations [detailed_route_num_drvs]
    puts "FIGURES eco route call $call: $violations routing violations"
    if {$violations == 0} break
}
set blocking [blocking_nets $eco_dir/route.drc.rpt]

# Violations between changed nets alone: the held nets with shapes on
# M1 to M3 within a micron of them are listed instead, since they take
# the room that the router lacks there.
proc nearby_nets {report margin} {
    set boxes {}
    set handle [open $report]
    foreach line [split [read $handle] \n] {
        if {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $line -> x1 y1 x2 y2]} {
            lappend boxes [list [expr {round(($x1 - $margin) * 1000)}] [expr {round(($y1 - $margin) * 1000)}] \
                               [expr {round(($x2 + $margin) * 1000)}] [expr {round(($y2 + $margin) * 1000)}]]
        }
    }
    close $handle
    set names {}
    foreach net [$::block getNets] {
        if {![$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getRoutingLevel] > 3} continue
                foreach area $boxes {
                    if {[$box xMin] <= [lindex $area 2] && [lindex $area 0] <= [$box xMax] &&
                        [$box yMin] <= [lindex $area 3] && [lindex $area 1] <= [$box yMax]} {
                        if {[$net getName] ni $names} { lappend names [$net getName] }
                    }
                }
            }
        }
    }
    return $names
}

if {$violations > 0 && $blocking eq {}} {
    set blocking [nearby_nets $eco_dir/route.drc.rpt 1.0]
}
set handle [open $eco_dir/blocking_nets.txt w]
foreach name $blocking { puts $handle $name }
close $handle
if {$blocking ne {}} { puts "FIGURES eco route: held nets in the way: $blocking" }

puts "FIGURES eco route: $violations routing violations, top layer $top_layer, seed $seed"
write_def $eco_dir/routed_scratch.def
