# ------------------------------------------------------------------
# views.mk  Hand-off views check and the hand-off folder
# ------------------------------------------------------------------

VIEWS_DIR       ?= build/route/views
VIEWS_DEF       ?= build/route/final.def
VIEWS_PYTHON    ?= $(or $(PYTHON_EXE),python3)
VIEWS_TECH_LEF   = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
VIEWS_LAYER_MAP  = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
VIEWS_RESERVED   = $(shell sed -n 's/^set top_signal_layer *//p' flow/settings.tcl)
VIEWS_BAD_DIR   := build/checks/views_check_bad
VIEWS_CASE      := tests/cases/views_check

HANDOFF_DIR     ?= build/handoff
HANDOFF_VIEWS   ?= views
HANDOFF_SPARES  ?=
HANDOFF_FILES    = platte_agu.gds platte_agu.lef platte_agu_SS.lib platte_agu_FF.lib platte_agu.v \
                   platte_agu.spef platte_agu_func.sdc platte_agu_func_1g2.sdc platte_agu_shift.sdc \
                   ir_map/drop.png ir_map/VDD.voltage.csv ir_map/VSS.voltage.csv \
                   ir_map_1g2/drop.png ir_map_1g2/VDD.voltage.csv ir_map_1g2/VSS.voltage.csv \
                   platte_agu_spares.csv

.PHONY: views-check views-check-bad handoff

# Signal pins may use M1 to M7, the supplies M1 to M9.
# Arguments: LEF, SS Liberty, FF Liberty, netlist
views_check = $(VIEWS_PYTHON) checks/check_views.py --lef $(1) --def $(VIEWS_DEF) --gds $(VIEWS_DIR)/platte_agu.gds \
	--liberty SS=$(2) --liberty FF=$(3) --netlist $(4) \
	--tech-lef $(VIEWS_TECH_LEF) --layer-map $(VIEWS_LAYER_MAP) \
	--signal-layers M1-$(VIEWS_RESERVED) --supply-layers M1-M9 --reserved-layer $(VIEWS_RESERVED)

# ------------------------------------------------------------------
# Check
# ------------------------------------------------------------------

views-check:
	@$(call views_check,$(VIEWS_DIR)/platte_agu.lef,$(VIEWS_DIR)/platte_agu_SS.lib,$(VIEWS_DIR)/platte_agu_FF.lib,$(VIEWS_DIR)/platte_agu.v)

# The altered copies must fail as listed in the case's expected
# verdicts, and the comparisons left intact must still pass.
views-check-bad:
	@rm -rf $(VIEWS_BAD_DIR); mkdir -p $(VIEWS_BAD_DIR)
	@python3 $(VIEWS_CASE)/make_bad_views.py $(VIEWS_DIR) $(VIEWS_BAD_DIR)
	@$(call views_check,$(VIEWS_BAD_DIR)/platte_agu.lef,$(VIEWS_DIR)/platte_agu_SS.lib,$(VIEWS_BAD_DIR)/platte_agu_FF.lib,$(VIEWS_BAD_DIR)/platte_agu.v) \
	    > $(VIEWS_BAD_DIR)/check.log; status=$$?; \
	cat $(VIEWS_BAD_DIR)/check.log; \
	wrong=$$(awk -F '  +' ' \
	    FNR == NR { if (NF > 1 && $$1 !~ /^#/) { verdict[$$2] = $$1; word[$$2] = $$3 } next } \
	    $$2 in verdict { seen[$$2] = 1; if ($$1 != verdict[$$2] || (word[$$2] != "" && index($$3, word[$$2]) == 0)) \
	        print $$2 " " $$1 }  \
	    END { for (check in verdict) if (!(check in seen)) print check " missing" }' \
	    $(VIEWS_CASE)/expected_verdicts.txt $(VIEWS_BAD_DIR)/check.log | sort | paste -sd, -); \
	if [ $$status -ne 0 ] && [ -z "$$wrong" ]; then \
	    echo "PASS  views-check-bad  $$(grep -c '^FAIL  lef' $(VIEWS_BAD_DIR)/check.log) comparisons failed on the altered views, as expected"; \
	else \
	    echo "FAIL  views-check-bad  exit $$status, not as expected: $${wrong:-none}"; exit 1; \
	fi

# ------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------

# Under make -j the check must wait for the views it reads.
ifneq ($(filter handoff,$(MAKECMDGOALS)),)
views-check: $(HANDOFF_VIEWS)
endif

# The spare list comes from the final DEF, through the spare check.
handoff: $(HANDOFF_VIEWS) ir-map-all views-check
	@$(MAKE) --no-print-directory spare-check SPARE_DEF=$(VIEWS_DEF) SPARE_LIST=$(VIEWS_DIR)/platte_agu_spares.csv \
	    $(if $(HANDOFF_SPARES),SPARE_IN_USE=$(HANDOFF_SPARES))
	@rm -rf $(HANDOFF_DIR); mkdir -p $(HANDOFF_DIR)/ir_map $(HANDOFF_DIR)/ir_map_1g2
	@for file in $(HANDOFF_FILES); do cp $(VIEWS_DIR)/$$file $(HANDOFF_DIR)/$$file || exit 1; done
	@cd $(HANDOFF_DIR) && sha256sum $(HANDOFF_FILES) > manifest.sha256
	@echo "handoff: $(words $(HANDOFF_FILES)) files and manifest.sha256 in $(HANDOFF_DIR)"
