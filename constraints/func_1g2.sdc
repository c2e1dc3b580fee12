# ------------------------------------------------------------------
# func_1g2.sdc  Functional mode constraints of platte_agu, 1.2 GHz grade
# ------------------------------------------------------------------

# The 1.2 GHz grade: core_clk at 833.333 ps, an eighth of a 9.6 Gb/s
# pin rate. Port budgets, derates, uncertainty and exceptions are those
# of the 1.15 GHz grade (func.sdc) in ps; only the core period and the
# bounds that follow from it (the bridge crossings and the core reset)
# change. Setup met here therefore implies setup at 869.565 ps.

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

create_clock -name core_clk -period 833.333 [get_ports clk]
create_clock -name reg_clk  -period 5000.0  [get_ports reg_clk]

set_clock_uncertainty -setup 26 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The kit's fakeram_256x128 has a typical view only, so its delays get
# twice the derate of the cells that have a slow and a fast view.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Scan and the reset bypass are idle in the functional mode.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------
# core_clk ports
# ------------------------------------------------------------------

set core_outside [at_mean_arrival core_clk]

# Array, north edge
set array_inputs  [get_ports {act_credit flt_credit}]
set array_outputs [get_ports {act_valid act_data[*] act_last flt_valid flt_data[*] flt_last}]
set_input_delay  {*}$core_outside -max 305 $array_inputs
set_input_delay  {*}$core_outside -min 0   $array_inputs
set_output_delay {*}$core_outside -max 305 $array_outputs
set_output_delay {*}$core_outside -min 0   $array_outputs

# Descriptor, south edge
set desc_inputs  [get_ports {desc_valid desc_data[*]}]
set desc_outputs [get_ports {desc_ready desc_done}]
set_input_delay  {*}$core_outside -max 390 $desc_inputs
set_input_delay  {*}$core_outside -min 0   $desc_inputs
set_output_delay {*}$core_outside -max 390 $desc_outputs
set_output_delay {*}$core_outside -min 0   $desc_outputs

# Fill, south edge
set fill_inputs  [get_ports {fill_valid fill_addr[*] fill_data[*]}]
set fill_outputs [get_ports fill_ready]
set_input_delay  {*}$core_outside -max 480 $fill_inputs
set_input_delay  {*}$core_outside -min 0   $fill_inputs
set_output_delay {*}$core_outside -max 480 $fill_outputs
set_output_delay {*}$core_outside -min 0   $fill_outputs

# Scan, test and core reset, west edge and south middle
set test_inputs  [get_ports {scan_en test_mode scan_in[*] rst_n}]
set test_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$core_outside -max 305 $test_inputs
set_input_delay  {*}$core_outside -min 0   $test_inputs
set_output_delay {*}$core_outside -max 305 $test_outputs
set_output_delay {*}$core_outside -min 0   $test_outputs

# ------------------------------------------------------------------
# reg_clk ports
# ------------------------------------------------------------------

set reg_outside [at_mean_arrival reg_clk]

# Register port, west edge
set register_inputs  [get_ports {reg_rst_n reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$reg_outside -max 2500 $register_inputs
set_input_delay  {*}$reg_outside -min 0    $register_inputs
set_output_delay {*}$reg_outside -max 2500 $register_outputs
set_output_delay {*}$reg_outside -min 0    $register_outputs

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

# Register bridge. Address, write data and write flag are held by the
# reg_clk side from before the request rises until the acknowledge is
# seen, and the core samples them only after its two-flop synchronizer
# has passed the request, at least two core edges after the request's
# first capture. Read data are likewise held in the core while the
# acknowledge is up, and the reg_clk side samples them two reg_clk
# edges after its synchronizer. Every path across, request and
# acknowledge included, therefore has at least one core period from its
# launch before it is read, so 833 ps is a safe bound that also keeps
# the synchronizers' settling time.

# Request, address, write data and write flag into the core
set_max_delay 833 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Acknowledge and read data back to the register port
set_max_delay 833 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# Hold means nothing between the unrelated clocks, into the core
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# and back to the register port
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# Reset synchronizers. rst_n and reg_rst_n change at any time and reach
# only the first stage of their reset_sync while test_mode is 0. The
# second stage gives the first a full period to settle, so a bound of
# one period of the synchronizer's own clock, port budget included,
# keeps the release within one cycle of the first edge that sees it.

# Core reset, one core period
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_n]
# Register port reset, one reg_clk period
set_max_delay 5000 -ignore_clock_latency -from [get_ports reg_rst_n]
# No hold check on either asynchronous reset
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
