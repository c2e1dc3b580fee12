# ------------------------------------------------------------------
# bad_layout.sed  Faults planted in a placed DEF
# ------------------------------------------------------------------

# Filter bank 0 unturned
/^ *- u_filter_path\.g_bank\\\[0\\\]\.u_sram\.u_macro fakeram_256x128 /s/ S ;$/ N ;/

# Filter bank 1 moved into its channel
/^ *- u_filter_path\.g_bank\\\[1\\\]\.u_sram\.u_macro fakeram_256x128 /s/( [0-9]* /( 28000 /

# act_valid on the south edge
/^ *- act_valid + NET/,/\(PLACED\|FIXED\)/s/+ \(PLACED\|FIXED\) ( \([0-9]*\) [0-9]* ) N ;/+ \1 ( \2 19 ) N ;/

# A scan input buffer inside the macro row keep-out
/^ *- scan_in_buffer_0 /s/( \([0-9]*\) [0-9]* )/( \1 60000 )/

# A signal wire on M8
/^ *- scan_in_4_buffered /s/+ USE SIGNAL ;$/+ USE SIGNAL + ROUTED M8 ( 1000 1000 ) ( 2000 * ) ;/

# Chain 3 cut after its input buffer
/^ *- scan_in_3_buffered /s/ ( [^ ]* SI )//

# The first M7 stripe cut to half height
0,/LAYER M7 RECT/s/\(LAYER M7 RECT ( [0-9]* 0 ) ( [0-9]*\) [0-9]* )/\1 84000 )/
