rtl/platte_agu_pkg.sv
rtl/sim/ICGx1_ASAP7_75t_R.sv
rtl/clock_gate.sv
rtl/address_lane.sv
rtl/step_walker.sv
rtl/descriptor_queue.sv
rtl/credit_counter.sv
tests/unit/front/front_tb.sv
