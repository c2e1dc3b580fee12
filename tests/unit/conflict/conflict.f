rtl/platte_agu_pkg.sv
rtl/sim/fakeram_256x128.sv
rtl/sim/ICGx1_ASAP7_75t_R.sv
rtl/clock_gate.sv
rtl/sram_256x128.sv
rtl/conflict_unit.sv
rtl/activation_bank.sv
rtl/crossbar.sv
tests/unit/conflict/conflict_tb.sv
