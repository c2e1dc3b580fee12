# ------------------------------------------------------------------
# late_sram_clock.tcl  One SRAM clock pin behind six extra buffers
# ------------------------------------------------------------------

# Activation bank 3 gets its clock well over 100 ps after the
# registers' mean at SS, which breaks the skew limit and the rule that
# no SRAM clock comes late.
set macro [lindex [get_cells -hierarchical *.u_sram.u_macro] 3]
set pin [get_pins -of_objects $macro -filter "lib_pin_name == clk"]
for {set count 0} {$count < 6} {incr count} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
        -buffer_name late_clock -net_name late_clock
}
puts "late clock: six buffers ahead of [get_full_name $pin]"
