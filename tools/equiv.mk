# ------------------------------------------------------------------
# equiv.mk  Equivalence of the placed netlist with eqcheck
# ------------------------------------------------------------------

EQUIV_NETLIST   ?= $(FLOW_DIR)/global_place.v
EQUIV_HINTS     ?= $(FLOW_DIR)/synth_stages
EQUIV_DIR       := build/checks
EQUIV_CASE      := tests/cases/equivalence
EQUIV_LIBERTY    = $(shell echo 'source flow/settings.tcl; puts [concat $$slow_libs $$macro_libs]' | tclsh)

.PHONY: equivalence equivalence-bad

# eqcheck refuses a path through a symbolic link and inputs in its
# working folder, so it runs in the real build folder with its inputs
# in inputs/. The scan outputs leave both designs: the RTL ties them.
# Arguments: netlist, folder, target, sed script for a bad copy.
define equivalence_run
	@work=$$(realpath -m $(2)); rm -rf $$work; mkdir -p $$work/inputs; \
	test -f $(1) || { echo "FAIL  $(3)  $(1) is missing"; exit 1; }; \
	test -n "$(EQUIV_LIBERTY)" || { echo "FAIL  $(3)  no libraries from flow/settings.tcl"; exit 1; }; \
	gatesyn ref --top platte_agu $(addprefix --lib ,$(EQUIV_LIBERTY)) --remove-port scan_out \
	    --findings $$work/inputs/ref.findings -o $$work/inputs/ref.v $(RTL_FILES) > $$work/ref.log 2>&1 \
	    || { tail -5 $$work/ref.log; echo "FAIL  $(3)  no reference of the RTL"; exit 1; }; \
	$(if $(4),sed -f $(4),cat) $(1) > $$work/netlist_copy.v; \
	$(if $(4),cmp -s $(1) $$work/netlist_copy.v && { echo "FAIL  $(3)  $(4) changed nothing"; exit 1; };) \
	python3 checks/strip_netlist.py $$work/netlist_copy.v $$work/inputs/netlist.v --top platte_agu \
	    --drop-output scan_out > $$work/strip.log 2>&1 \
	    || { cat $$work/strip.log; echo "FAIL  $(3)  netlist copy not written"; exit 1; }; \
	liberty=$$(printf "'%s', " $(EQUIV_LIBERTY) | sed 's/, $$//'); \
	hints=$$(realpath $(EQUIV_HINTS)) || { echo "FAIL  $(3)  no $(EQUIV_HINTS)"; exit 1; }; \
	sed -e "s|@LIBERTY@|$$liberty|" -e "s|@HINTS@|$$hints|" tools/equiv_job.yaml > $$work/job.yaml; \
	start=$$(date +%s); \
	( cd $$work && eqcheck --config job.yaml > eqcheck.out 2>&1; echo $$? > status ); \
	echo "$$(cat $$work/status) $$(( $$(date +%s) - start ))" > $$work/result
endef

# Verdict line of a run
equivalence_verdict = sed -n 's/.*Verdict: \([^:]*\).*/\1/p' $(1)/eqcheck.out | tail -1

equivalence: $(FLOW_DIR)/global_place.stamp
	$(call equivalence_run,$(EQUIV_NETLIST),$(EQUIV_DIR)/equivalence,equivalence)
	@read status seconds < $(EQUIV_DIR)/equivalence/result; \
	verdict="$$($(call equivalence_verdict,$(EQUIV_DIR)/equivalence))"; \
	if [ "$$status" = 0 ]; then \
	    echo "PASS  equivalence  $(EQUIV_NETLIST) equals the RTL, $$verdict in $$seconds s"; \
	else \
	    grep -E 'Found difference|Verdict' $(EQUIV_DIR)/equivalence/eqcheck.out | head -5; \
	    echo "FAIL  equivalence  $(EQUIV_NETLIST): eqcheck exit $$status, $${verdict:-no verdict} in $$seconds s"; \
	    exit 1; \
	fi

# Passes only when eqcheck finds the planted difference (exit 1). No
# answer (exit 2) or a refused input fails.
equivalence-bad: $(FLOW_DIR)/global_place.stamp
	$(call equivalence_run,$(EQUIV_NETLIST),$(EQUIV_DIR)/equivalence_bad,equivalence-bad,$(EQUIV_CASE)/swap_pins.sed)
	@read status seconds < $(EQUIV_DIR)/equivalence_bad/result; \
	verdict="$$($(call equivalence_verdict,$(EQUIV_DIR)/equivalence_bad))"; \
	if [ "$$status" = 1 ]; then \
	    echo "PASS  equivalence-bad  swapped pins found, $$verdict in $$seconds s"; \
	else \
	    echo "FAIL  equivalence-bad  eqcheck exit $$status, $${verdict:-no verdict} in $$seconds s"; \
	    exit 1; \
	fi
