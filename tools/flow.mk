# ------------------------------------------------------------------
# flow.mk  Tool commands of the layout flow
# ------------------------------------------------------------------

# Synthesis: gatesyn, running tools/synth.tcl on a file list
SYNTHESIZE      = gatesyn tools/synth.tcl

# Layout stages and the floorplan check: laypnr, OpenROAD's Tcl
LAYOUT          = laypnr -exit

# Versions that every stage's input hash includes
TOOL_VERSIONS   = $(shell gatesyn --version; laypnr -version)

# Placement prices the registers' clock pins by their clock, so that the
# flops of one clock net are placed together (laypnr's own option)
export PLACE_TOOL_SETUP = set_opt_config -area_per_power 1
