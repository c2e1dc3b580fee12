# ------------------------------------------------------------------
# check_shift.tcl  Shift mode constraints on the stitched layout
# ------------------------------------------------------------------

source flow/common.tcl
set_thread_count $thread_count

read_libraries
read_db $result_dir/global_place.odb
read_constraints $shift_sdc
set_layers
check_constraints

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
