# ------------------------------------------------------------------
# Makefile  Build, test and sign-off of platte_agu
# ------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/platte_agu.toml

.PHONY: help check bench bench-four-state cases signoff-design \
        signoff-early equivalence signoff

help:
	@echo "make check       CI: sign-off of design and bench, flow to global placement,"
	@echo "                 equivalence, early sign-off, floorplan check"
	@echo "make bench       testbench runs in Verilator"
	@echo "make model       protocol models (outside CI)"
	@echo "make signoff     every stage to GDS, the whole sign-off and the own scripts"

# ------------------------------------------------------------------
# Layout flow
# ------------------------------------------------------------------

include Makefile.flow
include models/model.mk

# ------------------------------------------------------------------
# Function
# ------------------------------------------------------------------

cases:
	$(MAKE) -f tb/Makefile --no-print-directory cases

bench:
	$(MAKE) -f tb/Makefile --no-print-directory verilator

bench-four-state:
	$(MAKE) -f tb/Makefile --no-print-directory four-state


# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------

signoff-design:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

signoff-early: $(FLOW_DIR)/global_place.stamp
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/global_place.def

check: signoff-design ci-flow equivalence signoff-early
