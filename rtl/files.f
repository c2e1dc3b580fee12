rtl/platte_agu_pkg.sv
rtl/clock_gate.sv
rtl/sync_cell.sv
rtl/reset_sync.sv
rtl/sram_256x128.sv
rtl/credit_counter.sv
rtl/descriptor_queue.sv
rtl/address_lane.sv
rtl/step_walker.sv
rtl/conflict_unit.sv
rtl/activation_bank.sv
rtl/crossbar.sv
rtl/filter_path.sv
rtl/fill_port.sv
rtl/register_file.sv
rtl/register_bridge.sv
rtl/memory_bist.sv
rtl/platte_agu.sv
