# ------------------------------------------------------------------
# eco.mk  Metal-only change of Release 1.4 on the frozen layout
# ------------------------------------------------------------------

ECO_DIR      := build/eco
ECO_TREE     := $(ECO_DIR)/tree
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_SOURCES   = $(sort $(wildcard rtl/*.sv rtl/*/*.sv rtl/files.f tb/* model/*.py checks/*.sv tests/cases/*/*))

.PHONY: eco-tree eco-synth eco-force

eco-force:

# ------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------

# The frozen sources are copied and every patch must apply exactly: a
# patch that no longer fits stops the build rather than leaving an
# unpatched copy behind.
$(ECO_DIR)/tree.inputs: eco-force
	@mkdir -p $(@D)
	@sha256sum $(ECO_SOURCES) $(ECO_PATCHES) eco/eco.mk > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(ECO_DIR)/tree.stamp: $(ECO_DIR)/tree.inputs
	@rm -rf $(ECO_TREE) $@
	@mkdir -p $(ECO_TREE)/tests
	@cp -r rtl tb model checks $(ECO_TREE)/
	@cp -r tests/cases $(ECO_TREE)/tests/
	@for patch in $(ECO_PATCHES); do \
	    patch -p1 -d $(ECO_TREE) --batch --forward --fuzz=0 --no-backup-if-mismatch \
	        < $$patch > $(ECO_DIR)/patch.log 2>&1 \
	        || { cat $(ECO_DIR)/patch.log; echo "eco: $$patch does not apply"; rm -rf $(ECO_TREE); exit 1; }; \
	done
	@sed "s,^,$(ECO_TREE)/," $(ECO_TREE)/rtl/files.f > $(ECO_TREE)/files.f
	@echo "eco: patched sources in $(ECO_TREE) ($(words $(ECO_PATCHES)) patches)"
	@touch $@

eco-tree: $(ECO_DIR)/tree.stamp

# ------------------------------------------------------------------
# Reference netlist
# ------------------------------------------------------------------

# The frozen synthesis script takes its settings, constraints and
# output folder relative to its working folder, so it runs in a copy of
# its own. Release 1.3's build/flow is neither read nor written.
ECO_SYNTH    := $(ECO_DIR)/synth
ECO_NETLIST  := $(ECO_SYNTH)/build/flow/synth.v

$(ECO_DIR)/synth.inputs: $(ECO_DIR)/tree.stamp eco-force
	@{ sha256sum $(ECO_DIR)/tree.inputs tools/synth.tcl flow/settings.tcl flow/netlist_summary.tcl \
	    constraints/*.sdc && echo '$(TOOL_VERSIONS)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(ECO_DIR)/synth.stamp: $(ECO_DIR)/synth.inputs
	@echo "eco: synthesis of the patched RTL"
	@rm -rf $(ECO_SYNTH) $@
	@mkdir -p $(ECO_SYNTH)/flow $(ECO_SYNTH)/tools $(ECO_SYNTH)/build/flow
	@cp flow/settings.tcl $(ECO_SYNTH)/flow/
	@cp tools/synth.tcl $(ECO_SYNTH)/tools/
	@cp -r constraints $(ECO_TREE)/rtl $(ECO_SYNTH)/
	@cd $(ECO_SYNTH) && $(SYNTHESIZE) rtl/files.f > synth.log 2>&1 || { tail -30 synth.log; exit 1; }
	@grep -q 'u_register_file\.window_disable' $(ECO_NETLIST) \
	    || { echo "eco: $(ECO_NETLIST) holds no window_disable register"; exit 1; }
	@tclsh flow/netlist_summary.tcl $(ECO_NETLIST) $(ECO_SYNTH)/synth_summary.rpt
	@touch $@

eco-synth: $(ECO_DIR)/synth.stamp
