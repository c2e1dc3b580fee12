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

.PHONY: spare-check spare-check-bad

spare-check:
	@$(call spares_check,$(SPARE_DEF)) $(if $(SPARE_LIST),--list $(SPARE_LIST))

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
