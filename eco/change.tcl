# ------------------------------------------------------------------
# change.tcl  Spare connections of the window change
# ------------------------------------------------------------------

source flow/settings_route.tcl

set eco_dir $::env(ECO_DIR)
read_db $route_dir/final.odb
set block [ord::get_db_block]

# ------------------------------------------------------------------
# Edit commands of the plan
# ------------------------------------------------------------------

set changed {}
set gained  {}
set lost    {}
set made    0
set broken  0
set log [open $eco_dir/connections.tsv w]
puts $log "instance\tpin\tbroken\tmade"

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "no instance $name" }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "no net $name" }
    return $net
}

proc eco_spare {name} {
    set inst [find_inst $name]
    if {![string match spare_g* $name]} { error "$name is not a spare" }
    if {[$inst getPlacementStatus] ne "FIRM"} { error "$name is [$inst getPlacementStatus], not fixed" }
    $inst setDoNotTouch 0
}

proc eco_flop {name} {
    eco_spare $name
}

proc eco_new_net {name} {
    if {[$::block findNet $name] ne "NULL"} { error "net $name exists" }
    odb::dbNet_create $::block $name
    dict set ::changed $name 1
    dict set ::gained $name 1
}

proc pin_box {iterm} {
    set box [$iterm getBBox]
    return "[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
}

# Moves one pin to a net; the old net, if any, is broken there.
proc eco_connect {inst_name pin net_name} {
    set inst  [find_inst $inst_name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "$inst_name has no pin $pin" }
    set net [find_net $net_name]
    set old [$iterm getNet]
    set old_name ""
    if {$old ne "NULL"} {
        set old_name [$old getName]
        $old setDoNotTouch 0
        dict lappend ::lost $old_name "$inst_name\t$pin\t[pin_box $iterm]"
        $iterm disconnect
        dict set ::changed $old_name 1
        incr ::broken
    }
    $net setDoNotTouch 0
    $iterm connect $net
    dict set ::changed $net_name 1
    dict set ::gained $net_name 1
    incr ::made
    puts $::log "$inst_name\t$pin\t$old_name\t$net_name"
}

source $eco_dir/plan.tcl
close $log

# ------------------------------------------------------------------
# Wires of the changed nets
# ------------------------------------------------------------------

# A net that only lost pins keeps its wires, and the branches that led
# to the lost pins are cut off afterwards (eco/prune.py), so its wires
# on the upper layers stay. Every other changed net loses its wires and
# is routed again.
set routed_list [open $eco_dir/changed_nets.txt w]
set pruned_list [open $eco_dir/pruned_nets.tsv w]
puts $pruned_list "net\tinstance\tpin\tstate\txmin\tymin\txmax\tymax"
set rerouted 0
set pruned 0
foreach name [lsort [dict keys $changed]] {
    set net [find_net $name]
    set wire [$net getWire]
    if {[dict exists $gained $name] || $wire eq "NULL"} {
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        puts $routed_list $name
        incr rerouted
        continue
    }
    foreach entry [dict get $lost $name] { puts $pruned_list "$name\t[lindex [split $entry \t] 0]\t[lindex [split $entry \t] 1]\tlost\t[join [lrange [split $entry \t] 2 end] \t]" }
    foreach iterm [$net getITerms] {
        puts $pruned_list "$name\t[[$iterm getInst] getName]\t[[$iterm getMTerm] getName]\tkept\t[pin_box $iterm]"
    }
    foreach bterm [$net getBTerms] { error "$name: a port net lost pins" }
    incr pruned
}
close $routed_list
close $pruned_list

puts "FIGURES eco connections: $made made, $broken broken, [dict size $changed] nets changed\
    ($rerouted to route, $pruned to cut back)"
write_db  $eco_dir/change.odb
write_def $eco_dir/change.def
write_verilog -remove_cells $netlist_skip_cells $eco_dir/change.v
