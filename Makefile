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
	@echo "make ir-phases   IR drop at each of the four bump-grid phases"
	@echo "make ir-map      drop map of every instance at the worst phase"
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

check: signoff-design signoff-design-grade bench-depths ci-flow equivalence signoff-early

# Every stage to GDS and the views, the whole sign-off, the skew script
# and the project's own checks on the final netlist
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run.
SIGNOFF_FLAGS ?=

signoff: views skew-check
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory own-checks

# Static IR drop at each phase of the bump grid against the block
BUMP_PHASES := x0_y0 x25_y0 x0_y25 x25_y25

# The worst phase, the configuration's default, gives the drop map of
# the hand-off; doc/ir_map.png is a copy of its picture.
WORST_PHASE := x0_y0

ir-map: ir-phases
	@mkdir -p build/route/views/ir_map
	@cp build/signoff_ir/$(WORST_PHASE)/ir/VDD.voltage.csv build/signoff_ir/$(WORST_PHASE)/ir/VSS.voltage.csv \
	    build/route/views/ir_map/
	python3 flow/ir_map.py --vdd build/route/views/ir_map/VDD.voltage.csv \
	    --vss build/route/views/ir_map/VSS.voltage.csv --output build/route/views/ir_map/drop.png

# Each phase is a run of its own, so make -j runs them side by side.
IR_PHASE_RUNS := $(addprefix ir-phase-,$(BUMP_PHASES))

.PHONY: $(IR_PHASE_RUNS)

ir-phases: $(IR_PHASE_RUNS)

$(IR_PHASE_RUNS): ir-phase-%: views
	@signoff run $(SIGNOFF_CONFIG) --only power,ir -D bump_phase=$* \
	    --out build/signoff_ir/$* > build/signoff_ir_$*.log 2>&1; status=$$?; \
	    grep -E '^(PASS|FAIL)|ir_drop' build/signoff_ir_$*.log | sed "s/^/$*  /"; exit $$status

# ------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------

own-checks:
	$(MAKE) --no-print-directory -k scan-shift reset-x slvt-share \
	    SCAN_NETLIST=$(FINAL_NETLIST) RESET_NETLIST=$(FINAL_NETLIST) SLVT_NETLIST=$(FINAL_NETLIST)

own-checks-bad:
	$(MAKE) --no-print-directory -k equivalence-bad scan-shift-bad reset-x-bad slvt-share-bad floorplan-check-bad \
	    views-check-bad
