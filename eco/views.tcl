# ------------------------------------------------------------------
# views.tcl  Timing views of the changed layout, one corner a session
# ------------------------------------------------------------------

source flow/settings_route.tcl
set_thread_count $route_threads

set eco_route $::env(ECO_ROUTE)
set corner    $::env(VIEW_CORNER)
set views     $eco_route/views

# As for Release 1.3's views: one corner a session, since several
# loaded corners give the fast view the slow clock-to-output, and an
# SDC without set_driving_cell, which a timing model counts into every
# arc of the clock port.
foreach lib [concat [corner_libs $corner] $macro_libs] { read_liberty $lib }
read_db $eco_route/final.odb

set view_sdc $eco_route/view_func.sdc
set source [open $func_sdc]
set target [open $view_sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* $line]} { puts $target $line }
}
close $source
close $target

read_sdc $view_sdc
set_layers
read_spef $eco_route/final.spef
set ::clock_tree_built 1
read_sdc $view_sdc
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
