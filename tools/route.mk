# ------------------------------------------------------------------
# route.mk  Tool commands of the clock tree, routing and views
# ------------------------------------------------------------------

# Clock tree, routing, ECO, final views and the skew check: laypnr,
# OpenROAD's Tcl
ROUTE_LAYOUT         = laypnr -exit

# Versions that every route stage's input hash includes
ROUTE_TOOL_VERSIONS := $(shell laypnr -version; klayout -v)

# Estimates that foretell extraction by the kit's rules, read in every
# route session after the layers and wire values
export ROUTE_TOOL_SETUP = set_extraction_rules_file $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# Skew bound and slew aim of the clock tree builder, with the values of
# the settings
export ROUTE_TREE_OPTIONS = -max_skew $$::tree_max_skew -max_slew $$::tree_max_slew

# Hold repair mends only the ends that miss its margin, with no padding
# of those that meet it narrowly
export ROUTE_HOLD_OPTIONS = -hold_missed_only
