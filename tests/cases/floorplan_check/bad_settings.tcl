# ------------------------------------------------------------------
# bad_settings.tcl  Settings that a correct floorplan breaks
# ------------------------------------------------------------------

source flow/settings.tcl

# Each setting below differs from what the layout was built to
set core_width        280.044
set aspect_ratio      1.5
set synth_cell_area   7000.0
set macro_order       [lreplace $macro_order 0 3 activation 0 filter 0]
set macro_row_y       40.230
set signal_layers     M2-M8
