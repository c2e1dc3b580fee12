# ------------------------------------------------------------------
# Makefile  Build, test and sign-off of platte_agu
# ------------------------------------------------------------------

# The 1.15 GHz grade by default; make signoff SIGNOFF_CONFIG=$(GRADE_CONFIG)
# signs off the 1.2 GHz grade on the same layout.
SIGNOFF_CONFIG ?= signoff/platte_agu.toml
GRADE_CONFIG   := signoff/platte_agu_1g2.toml
FINAL_NETLIST  := build/route/final.v

.PHONY: help check bench bench-depths bench-four-state cases signoff-design \
        signoff-design-grade signoff-early signoff ir-phases ir-map own-checks own-checks-bad \
        scan-shift reset-x slvt-share equivalence-bad scan-shift-bad reset-x-bad slvt-share-bad

help:
	@echo "make check       CI: sign-off of design and bench, runs at window depths 1 and 2,"
	@echo "                 flow to global placement, equivalence, early sign-off, floorplan check"
	@echo "make bench       testbench runs in Verilator"
	@echo "make bench-depths throughput runs at window depths 1 and 2, conv3x3 figures at 1 to 3"
	@echo "make model       protocol models (outside CI)"
	@echo "make signoff     every stage to GDS, the whole sign-off and the own scripts"
	@echo "make ir-phases   IR drop at each of the four bump-grid phases (ir-phases-all: both grades)"
	@echo "make ir-map      drop map of every instance at the worst phase (ir-map-all: both grades)"
	@echo "make views-check hand-off views read back against the abstract"
	@echo "make handoff     views, drop map and check, collected in build/handoff"

# ------------------------------------------------------------------
# Layout flow
# ------------------------------------------------------------------

include Makefile.flow
include Makefile.route
include models/model.mk
include tools/equiv.mk
include tools/checks.mk
include checks/checks.mk
include checks/views.mk
include tb/checks.mk

# ------------------------------------------------------------------
# Function
# ------------------------------------------------------------------

cases:
	$(MAKE) -f tb/Makefile --no-print-directory cases

bench:
	$(MAKE) -f tb/Makefile --no-print-directory verilator

bench-depths:
	$(MAKE) -f tb/Makefile --no-print-directory depths

bench-four-state:
	$(MAKE) -f tb/Makefile --no-print-directory four-state


# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------

signoff-design:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage

# The bench at the 1.2 GHz grade's period, with its own design file
signoff-design-grade:
	signoff run $(GRADE_CONFIG) --only lock,design,bench --out build/signoff/platte_agu_1g2_design

# The flow is driven by the 1.2 GHz grade, so its placement is judged there.
signoff-early: $(FLOW_DIR)/global_place.stamp
	signoff run $(GRADE_CONFIG) --early $(FLOW_DIR)/global_place.def

check: signoff-design signoff-design-grade bench-depths bench-checks-bad ci-flow equivalence signoff-early

# Every stage to GDS and the views, the whole sign-off, the skew script
# and the project's own checks on the final netlist
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run.
SIGNOFF_FLAGS ?=

signoff: views skew-check
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory own-checks

# Static IR drop at each phase of the bump grid against the block, for
# the configuration given (make ir-phases SIGNOFF_CONFIG=$(GRADE_CONFIG)
# for the 1.2 GHz grade); ir-phases-all runs both grades.
BUMP_PHASES := x0_y0 x25_y0 x0_y25 x25_y25

# The worst phase, the configuration's default, gives the drop map of
# the hand-off; doc/ir_map.png is a copy of its picture.
WORST_PHASE := x0_y0

IR_NAME     = $(basename $(notdir $(SIGNOFF_CONFIG)))
IR_DIR      = build/signoff_ir/$(IR_NAME)
IR_MAP_DIR  = build/route/views/ir_map$(patsubst platte_agu%,%,$(IR_NAME))

.PHONY: ir-phases-all ir-map-all ir-force

ir-force:

ir-map: ir-phases
	@mkdir -p $(IR_MAP_DIR)
	@cp $(IR_DIR)/$(WORST_PHASE)/ir/VDD.voltage.csv $(IR_DIR)/$(WORST_PHASE)/ir/VSS.voltage.csv $(IR_MAP_DIR)/
	python3 flow/ir_map.py --vdd $(IR_MAP_DIR)/VDD.voltage.csv \
	    --vss $(IR_MAP_DIR)/VSS.voltage.csv --output $(IR_MAP_DIR)/drop.png

# The views are built first, so that the two runs of make below do not
# hash the stage inputs at the same time as this one under -j.
ir-phases-all ir-map-all: %-all: views
	$(MAKE) --no-print-directory $* SIGNOFF_CONFIG=signoff/platte_agu.toml
	$(MAKE) --no-print-directory $* SIGNOFF_CONFIG=$(GRADE_CONFIG)

# Each phase is a run of its own, so make -j runs them side by side. A
# phase runs again only when the content of what it reads changes: the
# layout and netlists, the design and bench files, the configuration,
# limits and constraints, and the sign-off's version.
IR_PHASE_RUNS := $(addprefix ir-phase-,$(BUMP_PHASES))
IR_INPUTS      = build/route/final.def build/route/final.gds $(FINAL_NETLIST) build/flow/synth.v \
                 $(SIGNOFF_CONFIG) signoff/$(IR_NAME).limits.toml \
                 $(sort $(wildcard signoff/bumps_*.toml design*.json constraints/*.sdc rtl/*.sv rtl/*/*.sv \
                 rtl/files.f tb/* tests/cases/*/*))

.PHONY: $(IR_PHASE_RUNS)
.PRECIOUS: $(IR_DIR)/%.inputs $(IR_DIR)/%.stamp

ir-phases: $(IR_PHASE_RUNS)

$(IR_DIR)/%.inputs: views ir-force
	@mkdir -p $(@D)
	@{ sha256sum $(IR_INPUTS) && signoff --version; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(IR_DIR)/%.stamp: $(IR_DIR)/%.inputs
	@rm -f $@
	@signoff run $(SIGNOFF_CONFIG) --only power,ir -D bump_phase=$* \
	    --out $(IR_DIR)/$* > $(IR_DIR)/$*.log 2>&1 || { tail -5 $(IR_DIR)/$*.log; exit 1; }
	@touch $@

$(IR_PHASE_RUNS): ir-phase-%: $(IR_DIR)/%.stamp
	@grep -E '^(PASS|FAIL)|ir_drop' $(IR_DIR)/$*.log | sed "s/^/$(IR_NAME) $*  /"

# ------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------

own-checks:
	$(MAKE) --no-print-directory -k scan-shift reset-x slvt-share spare-check \
	    SCAN_NETLIST=$(FINAL_NETLIST) RESET_NETLIST=$(FINAL_NETLIST) SLVT_NETLIST=$(FINAL_NETLIST)

own-checks-bad:
	$(MAKE) --no-print-directory -k equivalence-bad scan-shift-bad reset-x-bad slvt-share-bad floorplan-check-bad \
	    views-check-bad spare-check-bad spare-gates-bad
