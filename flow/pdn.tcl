# ------------------------------------------------------------------
# pdn.tcl  Power grid from M1 to M9
# ------------------------------------------------------------------

source flow/common.tcl
set_thread_count $thread_count

read_libraries
read_db $result_dir/scan_swap.odb
read_constraints $func_sdc
set_layers
connect_supplies

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

lassign $pdn_m5 width spacing pitch offset
add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
lassign $pdn_m6 width spacing pitch offset
add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset

# M7 pairs at the middle of the first and last thirds of each stripe
# period, clear of the third that the top level owns.
lassign [m7_stripes] m7_tracks period
set period_um [expr {[microns [lindex $m7_tracks $period]] - [microns [lindex $m7_tracks 0]]}]
lassign $pdn_m7 width spacing
set pair [expr {2 * $width + $spacing}]
foreach centre [list [expr {$period_um / 6}] [expr {5 * $period_um / 6}]] {
    add_pdn_stripe -grid core -layer M7 -width $width -spacing $spacing \
        -pitch [format %.3f $period_um] -offset [format %.3f [expr {$centre - $pair / 2}]]
}

lassign $pdn_m8 width spacing pitch offset
add_pdn_stripe -grid core -layer M8 -width $width -spacing $spacing -pitch $pitch -offset $offset
lassign $pdn_m9 width spacing pitch offset
add_pdn_stripe -grid core -layer M9 -width $width -spacing $spacing -pitch $pitch -offset $offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $pdn_cut_m6_m7
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $pdn_cut_m7_m8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $pdn_cut_m8_m9

# ------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------

# The macros' supply pins are M4 rails across their width: a denser M5
# grid crosses every one of them.
define_pdn_grid -name sram -macro -cells $macro_master -voltage_domains CORE -halo 0.5
lassign $pdn_sram_m5 width spacing pitch offset
add_pdn_stripe -grid sram -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

stage_done pdn
