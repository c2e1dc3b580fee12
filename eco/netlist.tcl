# ------------------------------------------------------------------
# netlist.tcl  Netlist and database of the changed layout
# ------------------------------------------------------------------

source flow/settings_route.tcl

set eco_dir $::env(ECO_DIR)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $eco_dir/route/final.def
write_db $eco_dir/route/final.odb
write_verilog -remove_cells $netlist_skip_cells $eco_dir/route/final.v
