# ------------------------------------------------------------------
# netlist_summary.tcl  Cell, flop, Vt and outline figures of a netlist
# ------------------------------------------------------------------

lassign $argv netlist report
source flow/settings.tcl

# Cell sizes from LEF
proc read_sizes {files} {
    set sizes {}
    foreach path $files {
        set handle [open $path]
        set master ""
        foreach line [split [read $handle] \n] {
            if {[regexp {^MACRO\s+(\S+)} $line -> master]} continue
            if {$master ne "" && [regexp {^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $line -> width height]} {
                dict set sizes $master [expr {$width * $height}]
                set master ""
            }
        }
        close $handle
    }
    return $sizes
}
set sizes [read_sizes [concat $cell_lefs $macro_lefs]]

# Instances
set handle [open $netlist]
set text [read $handle]
close $handle

set cells 0
set flops 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
set macros 0
set units {}
foreach {match master name} [regexp -all -inline -line {^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\(} $text] {
    if {![dict exists $sizes $master]} continue
    set name [string trimleft $name \\]
    set unit [regsub {\[\d+\]$} [lindex [split $name .] 0] {[*]}]
    if {[llength [split $name .]] == 1} { set unit "(top level)" }
    if {$master eq $macro_master} {
        incr macros
        set macro_area [expr {$macro_area + [dict get $sizes $master]}]
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + [dict get $sizes $master]}]
    set is_flop [regexp {^(DFF|SDF)} $master]
    incr flops $is_flop
    if {[string match *_SL $master]} { incr slvt }
    dict incr units [list $unit cells]
    if {$is_flop} { dict incr units [list $unit flops] }
}

# Outline at the frozen utilization and aspect ratio
set utilization 0.50
set aspect      1.6
set core_area   [expr {($cell_area + $macro_area) / $utilization}]
set width       [expr {sqrt($aspect * $core_area)}]
set height      [expr {$width / $aspect}]
set slvt_share  [expr {double($slvt) / max($cells, 1)}]

set out [open $report w]
foreach channel [list stdout $out] {
    puts $channel [format "%-28s %s" netlist $netlist]
    puts $channel [format "%-28s %d" "standard cells" $cells]
    puts $channel [format "%-28s %d" "flip-flops" $flops]
    puts $channel [format "%-28s %d" macros $macros]
    puts $channel [format "%-28s %.1f um2" "standard cell area" $cell_area]
    puts $channel [format "%-28s %.1f um2" "macro area" $macro_area]
    puts $channel [format "%-28s %.1f %%" "SLVT share" [expr {100 * $slvt_share}]]
    puts $channel [format "%-28s %.0f um2 at %.0f %%" "core area" $core_area [expr {100 * $utilization}]]
    puts $channel [format "%-28s %.2f x %.2f um" "core at 1.6:1" $width $height]
    puts $channel ""
    puts $channel [format "%-28s %8s %8s" unit cells flops]
    foreach key [lsort [dict keys $units]] {
        lassign $key unit kind
        if {$kind ne "cells"} continue
        set flops_key [list $unit flops]
        set unit_flops [expr {[dict exists $units $flops_key] ? [dict get $units $flops_key] : 0}]
        puts $channel [format "%-28s %8d %8d" $unit [dict get $units $key] $unit_flops]
    }
}
close $out

if {$slvt_share >= $slvt_share_max} {
    puts stderr "SLVT share [format %.1f [expr {100 * $slvt_share}]] % is over the specification's [expr {100 * $slvt_share_max}] %"
    exit 1
}
