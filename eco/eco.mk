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
	@cp $(ECO_TREE)/files.f $(ECO_TREE)/rtl/tree.f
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
ECO_SYNTH_V  := $(ECO_SYNTH)/build/flow/synth.v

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
	@grep -q 'u_register_file\.window_disable' $(ECO_SYNTH_V) \
	    || { echo "eco: $(ECO_SYNTH_V) holds no window_disable register"; exit 1; }
	@tclsh flow/netlist_summary.tcl $(ECO_SYNTH_V) $(ECO_SYNTH)/synth_summary.rpt
	@touch $@

eco-synth: $(ECO_DIR)/synth.stamp

# ------------------------------------------------------------------
# The change on the routed layout
# ------------------------------------------------------------------

# Start: Release 1.3's final database, rebuilt by the frozen flow. The
# change routes on M2 to M5 and cuts back wires up to M6; every layer
# above stays as it is.
ECO_ROUTE        := $(ECO_DIR)/route
ECO_TOP_LAYER    := M5
ECO_CUT_LAYER    := M6
ECO_ROUTE_RUNS   := 3
ECO_COMMON        = flow/settings.tcl flow/settings_route.tcl flow/common.tcl $(FUNC_SDC)

.PHONY: eco-change eco-route eco-gds eco-views eco-compare eco-timing

$(ECO_DIR)/change.inputs: $(ROUTE_DIR)/final.stamp eco-force
	@mkdir -p $(@D)
	@{ sha256sum $(ROUTE_DIR)/final.odb $(ROUTE_DIR)/final.def $(ROUTE_DIR)/final.v $(ROUTE_DIR)/final.spef \
	    eco/slack.tcl eco/plan.py eco/change.tcl eco/prune.py $(ECO_COMMON) && echo '$(ROUTE_TOOL_VERSIONS)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# Slack of the frozen layout, spare choice, connections, and the wires
# of the nets that only lost pins cut back
$(ECO_DIR)/change.stamp: $(ECO_DIR)/change.inputs
	@echo "eco: slack, plan and connections"
	@rm -f $@ $(ECO_DIR)/released_nets.txt
	@ECO_SLACK=$(ECO_DIR)/slack.tsv $(LAYOUT) eco/slack.tcl > $(ECO_DIR)/slack.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/slack.log; exit 1; }
	@python3 eco/plan.py --netlist $(ROUTE_DIR)/final.v --def $(ROUTE_DIR)/final.def \
	    --slack $(ECO_DIR)/slack.tsv --liberty $$(echo 'source flow/settings.tcl; puts $$slow_libs' | tclsh) \
	    --tcl $(ECO_DIR)/plan.tcl --report $(ECO_DIR)/plan.rpt --in-use $(ECO_DIR)/spares_in_use.tsv
	@ECO_DIR=$(ECO_DIR) $(LAYOUT) eco/change.tcl > $(ECO_DIR)/change.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/change.log; exit 1; }
	@grep '^FIGURES' $(ECO_DIR)/change.log | sed 's/^FIGURES /  /'
	@python3 eco/prune.py --change $(ECO_DIR)/change.def --pins $(ECO_DIR)/pruned_nets.tsv \
	    --lef $$(echo 'source flow/settings.tcl; puts $$tech_lef' | tclsh) \
	    --cell-lef $$(echo 'source flow/settings.tcl; puts $$cell_lefs' | tclsh) \
	    --top-layer $(ECO_CUT_LAYER) --output $(ECO_DIR)/change_pruned.def --report $(ECO_DIR)/prune.rpt
	@touch $@

# Routing of the changed nets with every other wire held. A held net
# that the router finds in the way is routed again in the next run, up
# to ECO_ROUTE_RUNS runs; what is left then stops the build.
$(ECO_DIR)/route.stamp: $(ECO_DIR)/change.stamp eco/route.tcl eco/splice.py
	@echo "eco: routing of the changed nets"
	@rm -f $@ $(ECO_DIR)/released_nets.txt; touch $(ECO_DIR)/released_nets.txt
	@run=1; while :; do \
	    ECO_DIR=$(ECO_DIR) ECO_TOP_LAYER=$(ECO_TOP_LAYER) $(LAYOUT) eco/route.tcl > $(ECO_DIR)/route_$$run.log 2>&1 \
	        || { tail -20 $(ECO_DIR)/route_$$run.log; exit 1; }; \
	    grep '^FIGURES' $(ECO_DIR)/route_$$run.log | sed "s/^FIGURES /  run $$run: /"; \
	    if grep -q 'FIGURES eco route: 0 routing violations' $(ECO_DIR)/route_$$run.log; then break; fi; \
	    if [ $$run -ge $(ECO_ROUTE_RUNS) ] || [ ! -s $(ECO_DIR)/blocking_nets.txt ]; then \
	        echo "eco: routing violations left after run $$run"; exit 1; fi; \
	    cat $(ECO_DIR)/blocking_nets.txt >> $(ECO_DIR)/released_nets.txt; run=$$((run + 1)); \
	done
	@mkdir -p $(ECO_ROUTE)
	@python3 eco/splice.py --change $(ECO_DIR)/change_pruned.def --routed $(ECO_DIR)/routed_scratch.def \
	    --nets $(ECO_DIR)/changed_nets.txt $(ECO_DIR)/released_nets.txt --output $(ECO_ROUTE)/final.def
	@touch $@

eco-change: $(ECO_DIR)/change.stamp
eco-route:  $(ECO_DIR)/route.stamp

# ------------------------------------------------------------------
# Stream and netlist of the changed layout
# ------------------------------------------------------------------

$(ECO_ROUTE)/final.stream: $(ECO_DIR)/route.stamp $(ROUTE_DIR)/final.stamp
	@sed 's|^def .*|def $(ECO_ROUTE)/final.def|' $(ROUTE_DIR)/final.stream > $@

$(ECO_DIR)/gds.stamp: $(ECO_DIR)/route.stamp $(ECO_ROUTE)/final.stream flow/gds_merge.py
	@echo "eco: gds"
	@rm -f $@
	@$(GDS_MERGE) -rd stream_list=$(ECO_ROUTE)/final.stream -rd out=$(ECO_ROUTE)/final.gds \
	    > $(ECO_ROUTE)/gds.log 2>&1 || { tail -30 $(ECO_ROUTE)/gds.log; exit 1; }
	@grep '^gds_merge' $(ECO_ROUTE)/gds.log
	@touch $@

$(ECO_DIR)/netlist.stamp: $(ECO_DIR)/route.stamp eco/netlist.tcl
	@rm -f $@
	@ECO_DIR=$(ECO_DIR) $(LAYOUT) eco/netlist.tcl > $(ECO_ROUTE)/netlist.log 2>&1 \
	    || { tail -20 $(ECO_ROUTE)/netlist.log; exit 1; }
	@touch $@

# Parasitics by the flow's extraction, and the hand-off views: the
# abstract and the constraints are Release 1.3's, since pins, outline
# and clock tree are frozen; GDS, netlist, parasitics and timing views
# are the changed layout's.
ECO_VIEWS := $(ECO_ROUTE)/views

$(ECO_DIR)/views.stamp: $(ECO_DIR)/gds.stamp $(ECO_DIR)/netlist.stamp eco/views.tcl $(ROUTE_DIR)/final.stamp
	@echo "eco: extraction and views"
	@rm -f $@; mkdir -p $(ECO_VIEWS)
	@EXTRACT_DEF=$(ECO_ROUTE)/final.def EXTRACT_SPEF=$(ECO_ROUTE)/final.spef \
	    $(ROUTE_EXTRACT) flow/extract.tcl > $(ECO_ROUTE)/extract.log 2>&1 \
	    || { tail -20 $(ECO_ROUTE)/extract.log; exit 1; }
	@for corner in $(ROUTE_CORNERS); do \
	    ECO_ROUTE=$(ECO_ROUTE) VIEW_CORNER=$$corner $(LAYOUT) eco/views.tcl > $(ECO_ROUTE)/view_$$corner.log 2>&1 \
	        || { tail -20 $(ECO_ROUTE)/view_$$corner.log; exit 1; }; \
	done
	@cp $(ROUTE_DIR)/views/platte_agu.lef $(ROUTE_DIR)/views/platte_agu_func.sdc \
	    $(ROUTE_DIR)/views/platte_agu_func_1g2.sdc $(ROUTE_DIR)/views/platte_agu_shift.sdc $(ECO_VIEWS)/
	@cp $(ECO_ROUTE)/final.gds $(ECO_VIEWS)/platte_agu.gds
	@cp $(ECO_ROUTE)/final.v $(ECO_VIEWS)/platte_agu.v
	@cp $(ECO_ROUTE)/final.spef $(ECO_VIEWS)/platte_agu.spef
	@touch $@

eco-gds:   $(ECO_DIR)/gds.stamp
eco-views: $(ECO_DIR)/views.stamp

# ------------------------------------------------------------------
# Own checks of the changed netlist and layout
# ------------------------------------------------------------------

# The scan chains against the flow's chain report (order and length
# unchanged), the four-state reset with the patched check on the
# patched RTL and the changed netlist, the SLVT share, and the spares
# with those in use listed.
ECO_NETLIST := $(ECO_ROUTE)/final.v

.PHONY: eco-own-checks

eco-own-checks: $(ECO_DIR)/netlist.stamp $(ECO_DIR)/tree.stamp
	$(MAKE) --no-print-directory -k scan-shift reset-x slvt-share spare-check \
	    SCAN_NETLIST=$(ECO_NETLIST) RESET_NETLIST=$(ECO_NETLIST) SLVT_NETLIST=$(ECO_NETLIST) \
	    RESET_TB=$(ECO_TREE)/checks/reset_x_tb.sv RESET_LIST=$(ECO_TREE)/rtl/tree.f \
	    SPARE_DEF=$(ECO_ROUTE)/final.def SPARE_IN_USE=$(ECO_DIR)/spares_in_use.tsv

# The checks of the change on their bad inputs, each of which must fail:
# the spare check on a list of spares in use with one left out and one
# added and on a DEF with a tied spare wired to a design net, and the
# picture of the change on lists that do not fit the DEF. They need the
# routed change, so CI, which stops at global placement, does not run them.
.PHONY: eco-own-checks-bad

eco-own-checks-bad: $(ECO_DIR)/route.stamp
	$(MAKE) --no-print-directory -k spare-check-in-use-bad eco-picture-bad eco-drc-reach-bad

# ------------------------------------------------------------------
# Reach of the DRC draws over the change
# ------------------------------------------------------------------

# The sign-off's DRC deck judges a draw of the die's windows in each run.
# eco-drc-reach lists the windows that the change's wires and spares
# touch and counts those that the runs in DRC_RUNS judged (each a
# sign-off output folder with its window clips): make eco-drc-reach
# DRC_RUNS="build/signoff/platte_agu_eco build/drc_seed_1 ...".
DRC_RUNS       ?= build/signoff/platte_agu_eco
DRC_REACH_BAD  := $(ECO_DIR)/drc_reach_bad
DRC_REACH_ARGS  = --start $(ROUTE_DIR)/final.def --spares $(ECO_DIR)/spares_in_use.tsv

.PHONY: eco-drc-reach eco-drc-reach-bad

eco-drc-reach: $(ECO_DIR)/route.stamp
	$(VIEWS_PYTHON) eco/drc_reach.py $(DRC_REACH_ARGS) --final $(ECO_ROUTE)/final.def $(DRC_RUNS)

# A changed DEF with one routing point cut to a single number must stop
# the count with the point named.
eco-drc-reach-bad: $(ECO_DIR)/route.stamp
	@rm -rf $(DRC_REACH_BAD); mkdir -p $(DRC_REACH_BAD)
	@python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	    nets = text.index("\nNETS "); match = re.compile(r"\( (\d+) (\d+) \)").search(text, text.index("+ ROUTED", nets)); \
	    open(sys.argv[2], "w").write(text[:match.start()] + "( " + match.group(1) + " )" + text[match.end():])' \
	    $(ECO_ROUTE)/final.def $(DRC_REACH_BAD)/final.def
	@if $(VIEWS_PYTHON) eco/drc_reach.py $(DRC_REACH_ARGS) --final $(DRC_REACH_BAD)/final.def \
	    $(firstword $(DRC_RUNS)) > $(DRC_REACH_BAD)/log 2>&1; then \
	    echo "FAIL  eco-drc-reach-bad  a DEF with a cut routing point was counted"; exit 1; fi
	@grep -q "^drc_reach: unparsed point" $(DRC_REACH_BAD)/log \
	    || { cat $(DRC_REACH_BAD)/log; echo "FAIL  eco-drc-reach-bad  stopped, but not on the cut point"; exit 1; }
	@echo "PASS  eco-drc-reach-bad  $$(cat $(DRC_REACH_BAD)/log)"

# ------------------------------------------------------------------
# Record of the change
# ------------------------------------------------------------------

# Nets whose wires differ from the start, by kind, and the layers that
# the change touched
eco-compare: $(ECO_DIR)/route.stamp
	@{ cat $(ECO_DIR)/changed_nets.txt; tail -n +2 $(ECO_DIR)/pruned_nets.tsv | cut -f1; } | sort -u \
	    > $(ECO_DIR)/connected_nets.txt
	@python3 eco/compare.py --start $(ROUTE_DIR)/final.def --final $(ECO_ROUTE)/final.def \
	    --connected $(ECO_DIR)/connected_nets.txt --output $(ECO_DIR)/compare.tsv

# Slack through each spare in use on the change's own extraction, under
# the flow's constraints (1.2 GHz grade), at both corners
eco-timing: $(ECO_DIR)/views.stamp
	@for corner in $(ROUTE_CORNERS); do \
	    ECO_DIR=$(ECO_DIR) ECO_CORNER=$$corner $(LAYOUT) eco/timing.tcl > $(ECO_DIR)/timing_$$corner.log 2>&1 \
	        || { tail -20 $(ECO_DIR)/timing_$$corner.log; exit 1; }; \
	    grep '^FIGURES' $(ECO_DIR)/timing_$$corner.log | sed 's/^FIGURES /  /'; \
	done

# ------------------------------------------------------------------
# Picture of the change
# ------------------------------------------------------------------

# The change over the whole block at the resolution of doc/spares.png,
# and a close view of the region of the used spares and the new wires
ECO_PICTURE_LISTS = ECO_PICTURE_SPARES=$(ECO_DIR)/spares_in_use.tsv \
                    ECO_PICTURE_CHANGED=$(ECO_DIR)/changed_nets.txt \
                    ECO_PICTURE_RELEASED=$(ECO_DIR)/released_nets.txt \
                    ECO_PICTURE_PRUNED=$(ECO_DIR)/pruned_nets.tsv
ECO_PICTURE_BAD   := $(ECO_DIR)/picture_bad

.PHONY: eco-picture eco-picture-bad

eco-picture: $(ECO_DIR)/route.stamp
	@ECO_PICTURE_DEF=$(ECO_ROUTE)/final.def $(ECO_PICTURE_LISTS) \
	    ECO_PICTURE_IMAGE=doc/eco_change.png ECO_PICTURE_ZOOM=doc/eco_change_zoom.png \
	    $(ROUTE_PICTURE) eco/picture.tcl > $(ECO_DIR)/picture.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/picture.log; exit 1; }
	@grep '^picture:' $(ECO_DIR)/picture.log

# The picture must fail on lists that name a spare, a changed net and a
# cut-back net that the DEF lacks, and a spare of a group out of use
# that is tied in the DEF, and must name all four.
eco-picture-bad: $(ECO_DIR)/route.stamp
	@rm -rf $(ECO_PICTURE_BAD); mkdir -p $(ECO_PICTURE_BAD)
	@group=$$(for group in $$(seq -w 0 60); do \
	    grep -q "^spare_g$${group}_" $(ECO_DIR)/spares_in_use.tsv || { echo $$group; break; }; done); \
	    { cat $(ECO_DIR)/spares_in_use.tsv; printf 'spare_g99_nor2\t99\tnot placed\n'; \
	      printf "spare_g$${group}_xnor2\t$$group\tstill tied\n"; } > $(ECO_PICTURE_BAD)/spares_in_use.tsv; \
	    echo "listed in use but tied in .*: spare_g$${group}_xnor2" > $(ECO_PICTURE_BAD)/expected.txt
	@{ cat $(ECO_DIR)/changed_nets.txt; echo window_not_routed; } > $(ECO_PICTURE_BAD)/changed_nets.txt
	@{ cat $(ECO_DIR)/pruned_nets.tsv; printf 'net_not_cut\t_00000_\tA\tlost\t0\t0\t100\t100\n'; } \
	    > $(ECO_PICTURE_BAD)/pruned_nets.tsv
	@printf '%s\n' 'missing from .*: spare spare_g99_nor2' 'missing from .*: net window_not_routed' \
	    'missing from .*: net net_not_cut' >> $(ECO_PICTURE_BAD)/expected.txt
	@if ECO_PICTURE_DEF=$(ECO_ROUTE)/final.def ECO_PICTURE_SPARES=$(ECO_PICTURE_BAD)/spares_in_use.tsv \
	    ECO_PICTURE_CHANGED=$(ECO_PICTURE_BAD)/changed_nets.txt ECO_PICTURE_RELEASED=$(ECO_DIR)/released_nets.txt \
	    ECO_PICTURE_PRUNED=$(ECO_PICTURE_BAD)/pruned_nets.tsv ECO_PICTURE_IMAGE=$(ECO_PICTURE_BAD)/eco_change.png \
	    $(ROUTE_PICTURE) eco/picture.tcl > $(ECO_PICTURE_BAD)/picture.log 2>&1; then \
	    echo "eco-picture-bad: the picture was drawn from lists that do not fit the DEF"; exit 1; fi
	@while read -r pattern; do \
	    grep -q "^picture: $$pattern\$$" $(ECO_PICTURE_BAD)/picture.log \
	        || { tail -20 $(ECO_PICTURE_BAD)/picture.log; echo "eco-picture-bad: not reported: $$pattern"; exit 1; }; \
	done < $(ECO_PICTURE_BAD)/expected.txt
	@grep -E '^picture: (missing|listed)' $(ECO_PICTURE_BAD)/picture.log
	@test ! -e $(ECO_PICTURE_BAD)/eco_change.png || { echo "eco-picture-bad: a picture was written"; exit 1; }
	@echo "eco-picture-bad: the picture fails as it must"
