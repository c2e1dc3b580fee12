# ------------------------------------------------------------------
# timing_study.tcl  Setup paths of a routed layout at the slow corner
# ------------------------------------------------------------------
# Times a routed database with its extracted parasitics under one
# functional SDC at SS and writes the worst path to every endpoint whose
# slack is below STUDY_SLACK_PS, as JSON, for flow/timing_study.py.
#   STUDY_DB, STUDY_SPEF, STUDY_SDC, STUDY_JSON, STUDY_SLACK_PS

source flow/settings_route.tcl

foreach lib [corner_libs $setup_corner] { read_liberty $lib }
foreach lib $macro_libs { read_liberty $lib }
read_db $::env(STUDY_DB)
read_spef $::env(STUDY_SPEF)
set ::clock_tree_built 1
read_constraints $::env(STUDY_SDC)

set limit [expr {[info exists ::env(STUDY_SLACK_PS)] ? $::env(STUDY_SLACK_PS) : 0.0}]
report_checks -path_delay max -format json -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $limit > $::env(STUDY_JSON)
tee -quiet -variable tns {report_tns -max -digits 1}
puts "FIGURES study: WNS [worst_slack -max] ps, TNS [lindex $tns end] ps"
