# ------------------------------------------------------------------
# checks.mk  Scan shift and four-state reset simulations with Poppy
# ------------------------------------------------------------------

CHECKS_DIR      := build/checks
SIMULATE         = poppy sim -nospecify --timescale 1ns/1ps --threads 4 --build-threads 4
SRAM_MODEL      := rtl/sim/fakeram_256x128.sv
GATE_MODELS      = python3 checks/cell_models.py

.PHONY: scan-shift scan-shift-bad reset-x reset-x-bad

# ------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------

SCAN_NETLIST    ?= build/flow/global_place.v
SCAN_REPORT     ?= build/flow/scan_chains.rpt
SCAN_CASE       := tests/cases/scan_shift

# Traces the chains for their inversions, then shifts a pattern
# through all of them. Arguments: netlist, folder. The folder gets
# status, with the exit codes of the trace and the simulation.
define scan_shift_run
	@rm -rf $(2); mkdir -p $(2); \
	for input in $(1) $(SCAN_REPORT); do \
	    test -f $$input || { echo "FAIL  scan-shift  $$input is missing"; exit 1; }; \
	done; \
	$(GATE_MODELS) $(2)/cells.v > $(2)/cells.log 2>&1 || { cat $(2)/cells.log; exit 1; }; \
	start=$$(date +%s); \
	python3 checks/scan_chains.py $(1) --report $(SCAN_REPORT) --include $(2)/scan_chains.svh \
	    --listing $(2)/chains.txt > $(2)/chains.log 2>&1; trace=$$?; \
	if [ -f $(2)/scan_chains.svh ]; then \
	    $(SIMULATE) --top scan_shift_tb +incdir+$(2) checks/scan_shift_tb.sv $(2)/cells.v \
	        $(SRAM_MODEL) $(1) > $(2)/sim.log 2>&1; simulation=$$?; \
	else simulation=9; fi; \
	echo "$$trace $$simulation $$(( $$(date +%s) - start ))" > $(2)/status
endef

scan-shift:
	$(call scan_shift_run,$(SCAN_NETLIST),$(CHECKS_DIR)/scan_shift)
	@read trace simulation seconds < $(CHECKS_DIR)/scan_shift/status; \
	grep '^fault' $(CHECKS_DIR)/scan_shift/chains.log | head -5; \
	grep -E 'scan_shift: chain .* [1-9][0-9]* of' $(CHECKS_DIR)/scan_shift/sim.log | head -5; \
	if [ $$trace = 0 ] && [ $$simulation = 0 ] && grep -q '^SCAN SHIFT PASS' $(CHECKS_DIR)/scan_shift/sim.log; then \
	    echo "PASS  scan-shift  $(SCAN_NETLIST): $$(sed -n 's/^SCAN SHIFT PASS: //p' $(CHECKS_DIR)/scan_shift/sim.log), $$seconds s"; \
	else \
	    echo "FAIL  scan-shift  $(SCAN_NETLIST): trace exit $$trace, simulation exit $$simulation, $$seconds s"; \
	    exit 1; \
	fi

# Passes when trace and simulation both fail, on the broken chains
# alone. Arguments: folder, case, chains expected wrong.
define scan_shift_bad_verdict
	@read trace simulation seconds < $(1)/status; \
	wrong=$$(grep -E 'scan_shift: chain [0-9]+, .* [1-9][0-9]* of' $(1)/sim.log \
	    | sed 's/scan_shift: chain \([0-9]*\),.*/\1/' | tr '\n' ' '); \
	if [ $$trace = 1 ] && [ $$simulation = 1 ] && [ "$$wrong" = "$(3) " ]; then \
	    echo "PASS  scan-shift-bad  $(2): $$(grep -m1 '^fault' $(1)/chains.log | cut -c8-), chains $${wrong}wrong in simulation"; \
	else \
	    echo "FAIL  scan-shift-bad  $(2): trace exit $$trace, simulation exit $$simulation, chains wrong: $${wrong:-none}"; \
	    exit 1; \
	fi
endef

# Two chains exchange their tails at the same flop, so lengths and
# inversions stay as reported. One scan input is left open.
scan-shift-bad:
	@mkdir -p $(CHECKS_DIR)/scan_shift_bad
	@python3 $(SCAN_CASE)/break_chain.py $(SCAN_NETLIST) $(CHECKS_DIR)/scan_shift_bad/swap.v --swap 3 12 \
	    > $(CHECKS_DIR)/scan_shift_bad/break.log 2>&1 || { cat $(CHECKS_DIR)/scan_shift_bad/break.log; exit 1; }
	@python3 $(SCAN_CASE)/break_chain.py $(SCAN_NETLIST) $(CHECKS_DIR)/scan_shift_bad/cut.v --cut 5 \
	    >> $(CHECKS_DIR)/scan_shift_bad/break.log 2>&1 || { cat $(CHECKS_DIR)/scan_shift_bad/break.log; exit 1; }
	$(call scan_shift_run,$(CHECKS_DIR)/scan_shift_bad/swap.v,$(CHECKS_DIR)/scan_shift_bad/swap)
	$(call scan_shift_run,$(CHECKS_DIR)/scan_shift_bad/cut.v,$(CHECKS_DIR)/scan_shift_bad/cut)
	$(call scan_shift_bad_verdict,$(CHECKS_DIR)/scan_shift_bad/swap,swapped tails,3 12)
	$(call scan_shift_bad_verdict,$(CHECKS_DIR)/scan_shift_bad/cut,open scan input,5)

# ------------------------------------------------------------------
# Four-state reset
# ------------------------------------------------------------------

RESET_NETLIST   ?= build/flow/global_place.v
RESET_CASE      := tests/cases/reset_x
RESET_TB        ?= checks/reset_x_tb.sv
RESET_LIST      ?= rtl/files.f

# Arguments: file list, folder, netlist or empty for the RTL
define reset_x_run
	@mkdir -p $(2); \
	$(if $(3),test -f $(3) || { echo "FAIL  reset-x  $(3) is missing"; exit 1; };) \
	$(if $(3),$(GATE_MODELS) $(2)/cells.v > $(2)/cells.log 2>&1 || { cat $(2)/cells.log; exit 1; };) \
	$(SIMULATE) --top reset_x_tb $(RESET_TB) $(SRAM_MODEL) \
	    $(if $(3),$(2)/cells.v $(3),-f $(1) $(dir $(1))sim/ICGx1_ASAP7_75t_R.sv) > $(2)/sim.log 2>&1; \
	echo $$? > $(2)/status
endef

# Verdict of one run, as shell text that sets status on failure.
# Arguments: folder, what was run.
reset_x_verdict = \
	grep -E 'reset_x: .* unknown|reset_x: [0-9]|reset_x: ID' $(1)/sim.log | head -12; \
	if [ "$$(cat $(1)/status)" = 0 ] && grep -q '^RESET X PASS' $(1)/sim.log; then \
	    echo "PASS  reset-x  $(2): $$(sed -n 's/^RESET X PASS: //p' $(1)/sim.log)"; \
	else \
	    echo "FAIL  reset-x  $(2): simulation exit $$(cat $(1)/status)"; status=1; \
	fi;

reset-x:
	@rm -rf $(CHECKS_DIR)/reset_x
	$(call reset_x_run,$(RESET_LIST),$(CHECKS_DIR)/reset_x/rtl)
	$(call reset_x_run,,$(CHECKS_DIR)/reset_x/netlist,$(RESET_NETLIST))
	@status=0; \
	$(call reset_x_verdict,$(CHECKS_DIR)/reset_x/rtl,RTL) \
	$(call reset_x_verdict,$(CHECKS_DIR)/reset_x/netlist,$(RESET_NETLIST)) \
	exit $$status

# The RTL with one reset taken out must show an unknown act_last.
reset-x-bad:
	@rm -rf $(CHECKS_DIR)/reset_x_bad; mkdir -p $(CHECKS_DIR)/reset_x_bad; \
	cp -r rtl $(CHECKS_DIR)/reset_x_bad/; \
	patch -s -d $(CHECKS_DIR)/reset_x_bad -p1 --no-backup-if-mismatch -r - < $(RESET_CASE)/act_last_unreset.patch \
	    || { echo "FAIL  reset-x-bad  $(RESET_CASE)/act_last_unreset.patch does not apply"; exit 1; }; \
	sed 's,^rtl/,$(CHECKS_DIR)/reset_x_bad/rtl/,' rtl/files.f > $(CHECKS_DIR)/reset_x_bad/rtl/files.f
	$(call reset_x_run,$(CHECKS_DIR)/reset_x_bad/rtl/files.f,$(CHECKS_DIR)/reset_x_bad)
	@grep -E 'reset_x: .* unknown' $(CHECKS_DIR)/reset_x_bad/sim.log; \
	if [ "$$(cat $(CHECKS_DIR)/reset_x_bad/status)" = 1 ] && grep -q '^reset_x: act_last unknown' $(CHECKS_DIR)/reset_x_bad/sim.log; then \
	    echo "PASS  reset-x-bad  act_last without reset is unknown after reset"; \
	else \
	    echo "FAIL  reset-x-bad  simulation exit $$(cat $(CHECKS_DIR)/reset_x_bad/status), no unknown act_last seen"; \
	    exit 1; \
	fi
