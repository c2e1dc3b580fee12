# ------------------------------------------------------------------
# extract.tcl  Routed parasitics by the kit's rules and via values
# ------------------------------------------------------------------

source flow/settings_route.tcl
set_thread_count $route_threads

read_physical
read_def $::env(EXTRACT_DEF)

# The technology LEF gives the cuts no resistance. The kit's RC script
# gives it in kohm for the timer's estimates, and the extractor reads
# ohms from the cut layers, so the values are set there too.
set file [open $rc_script]
set cuts 0
foreach line [split [read $file] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohm]} {
        [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohm * 1000.0}]
        incr cuts
    }
}
close $file
if {$cuts == 0} { error "no via resistance found in $rc_script" }

extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(EXTRACT_SPEF)
puts "FIGURES extraction: [file tail $::env(EXTRACT_DEF)], $cuts cut layers with resistance"
