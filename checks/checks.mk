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
