# ------------------------------------------------------------------
# shift.sdc  Scan shift mode constraints of platte_agu
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

# Both clocks come from the tester at 100 MHz in one phase, so paths
# between them are timed, the chains' lockup latches included.
create_clock -name core_clk -period 10000.0 [get_ports clk]
create_clock -name reg_clk  -period 10000.0 [get_ports reg_clk]

set_clock_uncertainty -setup 26 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The kit's fakeram_256x128 has a typical view only, so its delays get
# twice the derate of the cells that have a slow and a fast view.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# The reset synchronizers are bypassed for the whole test. scan_en stays
# timed, so that both shift and capture paths are checked.
set_case_analysis 1 [get_ports test_mode]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------
# core_clk ports
# ------------------------------------------------------------------

set core_outside [at_mean_arrival core_clk]

# Scan, test and core reset, west edge and south middle
set test_inputs  [get_ports {scan_en test_mode scan_in[*] rst_n}]
set test_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$core_outside -max 4000 $test_inputs
set_input_delay  {*}$core_outside -min 0    $test_inputs
set_output_delay {*}$core_outside -max 4000 $test_outputs
set_output_delay {*}$core_outside -min 0    $test_outputs

# Array, descriptor and fill ports
set core_inputs  [get_ports {act_credit flt_credit desc_valid desc_data[*] fill_valid fill_addr[*] fill_data[*]}]
set core_outputs [get_ports {act_valid act_data[*] act_last flt_valid flt_data[*] flt_last desc_ready desc_done fill_ready}]
set_input_delay  {*}$core_outside -max 4000 $core_inputs
set_input_delay  {*}$core_outside -min 0    $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0    $core_outputs

# ------------------------------------------------------------------
# reg_clk ports
# ------------------------------------------------------------------

set reg_outside [at_mean_arrival reg_clk]

# Register port and its reset, west edge
set register_inputs  [get_ports {reg_rst_n reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$reg_outside -max 4000 $register_inputs
set_input_delay  {*}$reg_outside -min 0    $register_inputs
set_output_delay {*}$reg_outside -max 4000 $register_outputs
set_output_delay {*}$reg_outside -min 0    $register_outputs
