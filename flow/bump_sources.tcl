# ------------------------------------------------------------------
# bump_sources.tcl  IR feed points under the bump array
# ------------------------------------------------------------------

lassign $argv def output_stem
source flow/settings.tcl

set handle [open $def]
set text [read $handle]
close $handle

regexp {UNITS DISTANCE MICRONS (\d+)} $text -> unit
regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> die_x0 die_y0 die_x1 die_y1
foreach name {die_x0 die_y0 die_x1 die_y1} { set $name [expr {[set $name] / double($unit)}] }

# M9 straps of each rail as {x width y0 y1}, kept inside the die
set special [string range $text [string first "\nSPECIALNETS" $text] [string first "\nEND SPECIALNETS" $text]]
set straps {VDD {} VSS {}}
foreach block [regexp -all -inline {\n\s*- \S+[^;]*;} $special] {
    regexp {\n\s*- (\S+)} $block -> net
    if {![dict exists $straps $net]} continue
    foreach {match width x0 y0 x1 y1} [regexp -all -inline \
            {M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $block] {
        if {$x0 != $x1} continue
        dict lappend straps $net [list [expr {$x0 / double($unit)}] [expr {$width / double($unit)}] \
            [expr {max($y0 / double($unit), $die_y0)}] [expr {min($y1 / double($unit), $die_y1)}]]
    }
}

# Bumps alternate VDD and VSS on the grid, so each rail's nearest
# bumps are a diagonal pitch apart. Each bump feeds every strap of its
# rail under its pad, at three heights across the pad.
set half [expr {$bump_pad / 2}]
foreach phase $bump_phases {
    lassign $phase offset_x offset_y
    set points {VDD {} VSS {}}
    set bumps {VDD 0 VSS 0}
    for {set i -1} {$offset_x + ($i - 1) * $bump_pitch < $die_x1} {incr i} {
        for {set j -1} {$offset_y + ($j - 1) * $bump_pitch < $die_y1} {incr j} {
            set x [expr {$offset_x + $i * $bump_pitch}]
            set y [expr {$offset_y + $j * $bump_pitch}]
            set net [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
            set fed 0
            foreach strap [dict get $straps $net] {
                lassign $strap strap_x strap_width strap_y0 strap_y1
                if {abs($strap_x - $x) > $half + $strap_width / 2} continue
                foreach height [list [expr {$y - $half + 2}] $y [expr {$y + $half - 2}]] {
                    if {$height < $strap_y0 || $height > $strap_y1} continue
                    dict lappend points $net [format {["M9", %.3f, %.3f]} $strap_x $height]
                    set fed 1
                }
            }
            if {$fed} { dict incr bumps $net }
        }
    }
    set path "${output_stem}_x${offset_x}_y${offset_y}.toml"
    set out [open $path w]
    puts $out "# Bumps at $bump_pitch um, VDD at ($offset_x, $offset_y) um, $bump_pad um pads"
    puts $out "\[power\]"
    foreach net {VDD VSS} {
        puts $out "sources.$net = \[\n    [join [dict get $points $net] ",\n    "]\n\]"
    }
    close $out
    puts [format "phase x %2d y %2d: %2d VDD bumps, %3d points; %2d VSS bumps, %3d points -> %s" \
        $offset_x $offset_y [dict get $bumps VDD] [llength [dict get $points VDD]] \
        [dict get $bumps VSS] [llength [dict get $points VSS]] $path]
}
