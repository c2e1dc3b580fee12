# ------------------------------------------------------------------
# checks.mk  Threshold flavour share of a netlist
# ------------------------------------------------------------------

SLVT_NETLIST    ?= build/flow/global_place.v
SLVT_LIMIT       = $(shell sed -n 's/^set slvt_share_max *//p' flow/settings.tcl)
SLVT_DIR        := build/checks/slvt_share

.PHONY: slvt-share slvt-share-bad

slvt-share:
	@python3 checks/slvt_share.py $(SLVT_NETLIST) --limit $(SLVT_LIMIT)

# 26 SLVT cells of 100 must fail and 25 must pass, as the limit is inclusive
slvt-share-bad:
	@mkdir -p $(SLVT_DIR)
	@python3 tests/cases/slvt_share/make_fragment.py $(SLVT_DIR)/over.v --slvt 26
	@python3 tests/cases/slvt_share/make_fragment.py $(SLVT_DIR)/at.v --slvt 25
	@python3 checks/slvt_share.py $(SLVT_DIR)/over.v --limit $(SLVT_LIMIT) > $(SLVT_DIR)/over.log; \
	python3 checks/slvt_share.py $(SLVT_DIR)/at.v --limit $(SLVT_LIMIT) > $(SLVT_DIR)/at.log; \
	if grep -q '^FAIL  slvt-share .* SLVT 26.0%' $(SLVT_DIR)/over.log && grep -q '^PASS' $(SLVT_DIR)/at.log; then \
	    echo "PASS  slvt-share-bad  $$(tail -1 $(SLVT_DIR)/over.log | cut -d' ' -f5-)"; \
	else \
	    tail -1 $(SLVT_DIR)/over.log $(SLVT_DIR)/at.log; \
	    echo "FAIL  slvt-share-bad  the fragments were not judged as expected"; exit 1; \
	fi

# ------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------

SPARE_DEF       ?= build/route/final.def
SPARE_LIST      ?=
SPARE_IN_USE    ?=
SPARE_BAD_DEF   ?= build/flow/place.def
SPARE_BAD_GROUP := 30
SPARE_BAD_DIR   := build/checks/spare_check_bad
SPARE_LEF_DIR    = $(FLOW_HOME)/platforms/asap7/lef
SPARE_LEFS       = $(patsubst %,--lef $(SPARE_LEF_DIR)/%,asap7sc7p5t_28_R_1x_220121a.lef \
                   asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef)

# Bounds of 1% and 2% of the sign-off's 7,731.5 um2 of design cells, and
# the design's own size there (runs/signoff.csv), within 2%. The group
# count comes from flow/spare_sites.txt. Reads the DEF only: no stamp,
# so that the check never starts the layout flow.
spares_check = python3 checks/spares.py $(1) $(SPARE_LEFS) --settings flow/settings.tcl \
	--sites flow/spare_sites.txt --limit 20 --area-min 77.3 --area-max 154.6 \
	--ref-cells 47389 --ref-area 7731.5 --tolerance 0.02

.PHONY: spare-check spare-check-bad spare-gates-bad

spare-check:
	@$(call spares_check,$(SPARE_DEF)) $(if $(SPARE_LIST),--list $(SPARE_LIST)) \
	    $(if $(SPARE_IN_USE),--in-use $(SPARE_IN_USE))

# One group removed from a DEF whose groups and spread pass: the group
# count and the spread must fail on the copy, as the cells around the
# gap lie beyond 20 um of the other groups.
spare-check-bad:
	@rm -rf $(SPARE_BAD_DIR); mkdir -p $(SPARE_BAD_DIR)
	@python3 tests/cases/spare_check/remove_group.py $(SPARE_BAD_DEF) $(SPARE_BAD_DIR)/removed.def \
	    --group $(SPARE_BAD_GROUP) > $(SPARE_BAD_DIR)/remove.log || { cat $(SPARE_BAD_DIR)/remove.log; exit 1; }
	@$(call spares_check,$(SPARE_BAD_DEF)) > $(SPARE_BAD_DIR)/whole.log; \
	$(call spares_check,$(SPARE_BAD_DIR)/removed.def) > $(SPARE_BAD_DIR)/removed.log; status=$$?; \
	if grep -q '^PASS  spares-groups ' $(SPARE_BAD_DIR)/whole.log && grep -q '^PASS  spares-spread ' $(SPARE_BAD_DIR)/whole.log \
	    && [ $$status = 1 ] && grep -q '^FAIL  spares-groups .*missing or incomplete: 0*$(SPARE_BAD_GROUP)$$' $(SPARE_BAD_DIR)/removed.log \
	    && grep -q '^FAIL  spares-spread  [1-9]' $(SPARE_BAD_DIR)/removed.log; then \
	    echo "PASS  spare-check-bad  group $(SPARE_BAD_GROUP) removed: $$(sed -n 's/^FAIL  spares-spread  //p' $(SPARE_BAD_DIR)/removed.log)"; \
	else \
	    grep -h -E '^(PASS|FAIL)  spares-(input|groups|spread) ' $(SPARE_BAD_DIR)/whole.log $(SPARE_BAD_DIR)/removed.log; \
	    echo "FAIL  spare-check-bad  the DEF without group $(SPARE_BAD_GROUP) was not judged as expected"; exit 1; \
	fi

# Every spare flop moved behind the gate of one run: the last spare of
# each run, which feeds a design flop, must then fail the gate check.
SPARE_GATE_NET  := spare_clock_00

spare-gates-bad:
	@rm -rf $(SPARE_BAD_DIR)_gates; mkdir -p $(SPARE_BAD_DIR)_gates
	@python3 tests/cases/spare_check/gate_all.py $(SPARE_BAD_DEF) $(SPARE_BAD_DIR)_gates/gated.def \
	    --net $(SPARE_GATE_NET) > $(SPARE_BAD_DIR)_gates/gate.log || { cat $(SPARE_BAD_DIR)_gates/gate.log; exit 1; }
	@$(call spares_check,$(SPARE_BAD_DEF)) > $(SPARE_BAD_DIR)_gates/whole.log; \
	$(call spares_check,$(SPARE_BAD_DIR)_gates/gated.def) > $(SPARE_BAD_DIR)_gates/gated.log; status=$$?; \
	if grep -q '^PASS  spares-gates ' $(SPARE_BAD_DIR)_gates/whole.log && [ $$status = 1 ] \
	    && grep -q '^FAIL  spares-gates ' $(SPARE_BAD_DIR)_gates/gated.log \
	    && grep -q 'is behind spare_clock_.._gate but feeds' $(SPARE_BAD_DIR)_gates/gated.log; then \
	    echo "PASS  spare-gates-bad  every spare flop behind $(SPARE_GATE_NET): $$(sed -n 's/^FAIL  spares-gates  //p' $(SPARE_BAD_DIR)_gates/gated.log)"; \
	else \
	    grep -h -E '^(PASS|FAIL)  spares-(input|gates) ' $(SPARE_BAD_DIR)_gates/whole.log $(SPARE_BAD_DIR)_gates/gated.log; \
	    echo "FAIL  spare-gates-bad  the DEF with every spare flop gated was not judged as expected"; exit 1; \
	fi

# ------------------------------------------------------------------
# Reach of the spare lattice
# ------------------------------------------------------------------

REACH_DIR        := build/checks/spare_reach
REACH_BAD_DIR    := build/checks/spare_reach_bad
REACH_BAD_GROUP  := 00
REACH_BAD_NET    := clknet_leaf_74_clk
REACH_FLOP_POWER := $(REACH_DIR)/flop_power.tsv
REACH_LINES      := '^(flops  |isolated groups|groups alone|all spare flops|PASS|FAIL)'

# The spare flops' internal power with every input but the clock held
# still, from the sign-off run's own power set-up
define spare_power
	@mkdir -p $(REACH_DIR)
	@POWER_RUN=$(POWER_RUN) SPARE_DEF=$(SPARE_DEF) SPARE_POWER=$(REACH_FLOP_POWER) \
	    $(ROUTE_LAYOUT) checks/spare_power.tcl > $(REACH_DIR)/flop_power.log 2>&1 \
	    || { rm -f $(REACH_FLOP_POWER); tail -20 $(REACH_DIR)/flop_power.log; \
	         echo "FAIL  spare-reach  the timer stopped on $(SPARE_DEF) and $(POWER_RUN)"; exit 1; }
	@grep '^FIGURES' $(REACH_DIR)/flop_power.log | sed 's/^FIGURES /  /'
endef

spare_reach = python3 checks/spare_reach.py $(1) --run $(POWER_RUN) --flop-power $(REACH_FLOP_POWER) \
	$(SPARE_LEFS) --settings flow/settings.tcl --sites flow/spare_sites.txt --limit 20

.PHONY: spare-reach spare-reach-bad

# Groups with no functional cell within 20 um of their centre, and the
# clock power of the spare flops, in build/checks/spare_reach/report.txt
spare-reach:
	$(spare_power)
	@$(call spare_reach,$(SPARE_DEF)) --report $(REACH_DIR)/report.txt > $(REACH_DIR)/spare_reach.log; \
	status=$$?; grep -E $(REACH_LINES) $(REACH_DIR)/spare_reach.log; exit $$status

# A DEF without one group and a SPEF without one spare clock net must
# each fail, where the whole inputs pass.
spare-reach-bad:
	@test -f $(REACH_FLOP_POWER) || { echo "FAIL  spare-reach-bad  no $(REACH_FLOP_POWER): run make spare-reach first"; exit 1; }
	@rm -rf $(REACH_BAD_DIR); mkdir -p $(REACH_BAD_DIR)
	@python3 tests/cases/spare_check/remove_group.py $(SPARE_DEF) $(REACH_BAD_DIR)/removed.def \
	    --group $(REACH_BAD_GROUP) > $(REACH_BAD_DIR)/cases.log || { cat $(REACH_BAD_DIR)/cases.log; exit 1; }
	@python3 tests/cases/spare_reach/drop_net.py $(POWER_RUN)/parasitics/TT.spef $(REACH_BAD_DIR)/dropped.spef \
	    --net $(REACH_BAD_NET) >> $(REACH_BAD_DIR)/cases.log || { cat $(REACH_BAD_DIR)/cases.log; exit 1; }
	@$(call spare_reach,$(SPARE_DEF)) > $(REACH_BAD_DIR)/whole.log; whole=$$?; \
	$(call spare_reach,$(REACH_BAD_DIR)/removed.def) > $(REACH_BAD_DIR)/removed.log; removed=$$?; \
	$(call spare_reach,$(SPARE_DEF)) --spef $(REACH_BAD_DIR)/dropped.spef > $(REACH_BAD_DIR)/dropped.log; dropped=$$?; \
	grep -h -E '^(PASS|FAIL)' $(REACH_BAD_DIR)/whole.log $(REACH_BAD_DIR)/removed.log $(REACH_BAD_DIR)/dropped.log; \
	if [ $$whole = 0 ] && [ $$removed = 1 ] && [ $$dropped = 1 ] \
	    && grep -q '^FAIL  spare-reach .*missing or incomplete: $(REACH_BAD_GROUP)$$' $(REACH_BAD_DIR)/removed.log \
	    && grep -q '^FAIL  spare-reach .*no \*D_NET for $(REACH_BAD_NET)$$' $(REACH_BAD_DIR)/dropped.log; then \
	    echo "PASS  spare-reach-bad  group $(REACH_BAD_GROUP) removed and $(REACH_BAD_NET) dropped: both failed"; \
	else \
	    echo "FAIL  spare-reach-bad  the DEF without group $(REACH_BAD_GROUP) or the SPEF without $(REACH_BAD_NET) was not judged as expected"; \
	    exit 1; \
	fi
