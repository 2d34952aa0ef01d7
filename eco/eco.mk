# ------------------------------------------------------------------
# eco.mk : metal-only changes on the released layout
# ------------------------------------------------------------------

# A derivative's make include may name a change of its own, with its
# folder, patches, configuration and sign-off folder.
ECO            ?= clear_error
ECO_SOURCE     ?= eco/$(ECO)
ECO_BUILD      := $(BUILD)/eco/$(ECO)
ECO_COPY       := $(ECO_BUILD)/src
ECO_RTL        ?= $(patsubst rtl/%,$(ECO_COPY)/rtl/%,$(RTL))
ECO_PATCHES    ?= $(sort $(wildcard $(ECO_SOURCE)/*.patch))

.PHONY: eco-copy

# ------------------------------------------------------------------
# patched copy
# ------------------------------------------------------------------

# The frozen RTL and model stay as they are. The change's patches are
# applied to a copy of them, which every later step of the change reads.
eco-copy: $(ECO_COPY)/applied

ECO_BASE_RTL   ?= $(RTL)

$(ECO_BUILD)/copy.sha: FORCE
	$(call stamp,$(ECO_BASE_RTL) $(wildcard model/*.py) $(ECO_PATCHES))

$(ECO_COPY)/applied: $(ECO_BUILD)/copy.sha
	rm -rf $(ECO_COPY) && mkdir -p $(ECO_COPY)
	cp -r rtl model $(ECO_COPY)/
	for file in $(ECO_PATCHES); do \
	    patch -d $(ECO_COPY) -p1 --no-backup-if-mismatch -s < $$file || exit 1; \
	done
	touch $@

# ------------------------------------------------------------------
# synthesis of the patched RTL
# ------------------------------------------------------------------

# Run with the frozen design's script and constraints. Its netlist is not
# laid out: the patch is found by comparing it with the frozen netlist.
ECO_SYNTH      := $(ECO_BUILD)/synth

$(ECO_SYNTH)/inputs.sha: $(ECO_COPY)/applied FORCE | $(TOOL_VERSIONS)
	$(call stamp,$(ECO_RTL) tools/synth.tcl $(FLOW_SETUP) $(TOOL_VERSIONS))

$(ECO_SYNTH)/$(TOP).v: $(ECO_SYNTH)/inputs.sha
	rm -rf $(ECO_SYNTH)/stages
	$(call synthesize,$(ECO_SYNTH),$(FUNC_SDC),$(ECO_RTL))

# ------------------------------------------------------------------
# start
# ------------------------------------------------------------------

include $(ECO_SOURCE)/settings.mk
-include $(ECO_SOURCE)/bench.mk

ECO_FLOW          := $(ECO_BUILD)/flow
ECO_START         := $(FLOW_DIR)/6_final
ECO_START_DEF     ?= $(ECO_START).def
ECO_START_NETLIST ?= $(ECO_START).v

.PHONY: eco-start eco-patch eco-layout eco-gds

# The change starts from the released layout rebuilt from the committed
# files, and only if it is the released one, byte for byte.
eco-start: $(ECO_START).odb
	@expected_def=$$(awk '$$2 == "$(ECO_START_DEF)" { print $$1 }' $(ECO_START_SHA256)); \
	expected_netlist=$$(awk '$$2 == "$(ECO_START_NETLIST)" { print $$1 }' $(ECO_START_SHA256)); \
	found_def=$$(sha256sum $(ECO_START_DEF) | cut -d' ' -f1); \
	found_netlist=$$(sha256sum $(ECO_START_NETLIST) | cut -d' ' -f1); \
	echo "eco-start: $(ECO_START_DEF) $$found_def"; \
	echo "eco-start: $(ECO_START_NETLIST) $$found_netlist"; \
	if [ -z "$$expected_def" ] || [ -z "$$expected_netlist" ]; then \
	    echo "eco-start: FAIL, $(ECO_START_SHA256) does not give both sums"; exit 1; \
	elif [ "$$found_def" != "$$expected_def" ] || [ "$$found_netlist" != "$$expected_netlist" ]; then \
	    echo "eco-start: FAIL, the rebuilt layout is not the released start of the change (expected $$expected_def and $$expected_netlist)"; exit 1; \
	fi; \
	echo "eco-start: PASS, the rebuilt DEF and netlist equal the released ones"

# ------------------------------------------------------------------
# patch
# ------------------------------------------------------------------

ECO_PATCH := $(ECO_BUILD)/patch
PATCH_LIBS = $(SS_LIBS)

eco-patch: $(ECO_PATCH)/plan.tsv

$(ECO_BUILD)/patch.sha: $(ECO_SYNTH)/$(TOP).v $(ECO_START).odb FORCE
	$(call stamp,$(ECO_START_NETLIST) $(ECO_SYNTH)/$(TOP).v scripts/eco_netlist.py scripts/eco_find_patch.py \
	    scripts/eco_plan.py tools/eco_map.tcl $(ECO_SOURCE)/settings.mk $(if $(ECO_HAND_PATCH),$(ECO_HAND_PATCH)/patch.v $(ECO_HAND_PATCH)/patch.json))

$(ECO_PATCH)/plan.tsv: $(ECO_BUILD)/patch.sha $(ECO_SYNTH)/$(TOP).v | eco-start
	rm -rf $(ECO_PATCH) && mkdir -p $(ECO_PATCH)
	python3 scripts/eco_find_patch.py --old $(ECO_START_NETLIST) --new $(ECO_SYNTH)/$(TOP).v --top $(TOP) \
	    $(foreach lib,$(PATCH_LIBS),--lib $(lib)) $(foreach macro,$(call setting,MACRO_NAMES),--macro $(macro)) \
	    --hold scan_en=0 --inserted 'scan_out*' --out $(ECO_PATCH) | tee $(ECO_PATCH)/find.log
ifneq ($(ECO_HAND_PATCH),)
	cp $(ECO_HAND_PATCH)/patch.v $(ECO_HAND_PATCH)/patch.json $(ECO_PATCH)/
	echo "patch: the patch written in $(ECO_HAND_PATCH) takes the place of the one found" | tee -a $(ECO_PATCH)/find.log
endif
	$(call map_patch,$(ECO_PATCH)/patch.v,$(ECO_PATCH)/spare_masters.txt,$(ECO_PATCH)/mapped.v,$(ECO_PATCH)/map.log)
	python3 scripts/eco_plan.py $(ECO_PATCH)/patch.json $(ECO_PATCH)/mapped.v $@.new --prefix $(ECO_NET_PREFIX)
	mv $@.new $@

# ------------------------------------------------------------------
# layout
# ------------------------------------------------------------------

# The patch is wired onto spare cells in the released database. The
# changed nets that it keeps get their released wiring back, less the
# branches to pins they lose, and the router adds only the new nets and
# the branches to pins they gain, in a session of its own around the
# frozen wiring; its wiring is spliced into the patched DEF. Each top
# layer tried prunes anew, since wiring above it has to stay.
eco-layout: $(ECO_FLOW)/7_eco.odb

$(ECO_FLOW)/7_1_eco_netlist.odb: $(ECO_PATCH)/plan.tsv flow/eco_apply.tcl | eco-start
	@mkdir -p $(ECO_FLOW)/reports
	FLOW_IN=$(ECO_START) ECO_UNIT=$(ECO_UNIT) ECO_PLAN=$< FLOW_OUT=$(ECO_FLOW)/7_1_eco_netlist \
	    $(call run_stage,flow/eco_apply.tcl,$(ECO_FLOW)/7_1_eco_netlist.log)
	grep '^eco:' $(ECO_FLOW)/7_1_eco_netlist.log

ECO_WIRING := scripts/eco_def.py scripts/eco_prune.py scripts/eco_splice.py

$(ECO_FLOW)/7_2_eco_route.def: $(ECO_FLOW)/7_1_eco_netlist.odb flow/eco_route.tcl $(ECO_WIRING)
	rm -f $(ECO_FLOW)/7_2_route_*.result $(ECO_FLOW)/7_2_eco_route.layer
	@lef=$(call setting,TECH_LEF); \
	for layer in $(ECO_TOP_LAYERS); do \
	    python3 scripts/eco_prune.py $(ECO_START_DEF) $(ECO_FLOW)/7_1_eco_netlist.def $(ECO_FLOW)/7_1_eco_netlist.pins \
	        $(ECO_FLOW)/7_2_prune_$$layer.def $(ECO_FLOW)/7_2_prune_$$layer.joins --lef $$lef --top-layer $$layer \
	        > $(ECO_FLOW)/7_2_prune_$$layer.log 2>&1 || { echo "eco route: $$(tail -1 $(ECO_FLOW)/7_2_prune_$$layer.log)"; continue; }; \
	    tail -1 $(ECO_FLOW)/7_2_prune_$$layer.log; \
	    ( FLOW_IN=$(ECO_FLOW)/7_2_prune_$$layer ECO_PINS=$(ECO_FLOW)/7_1_eco_netlist.pins \
	      ECO_JOINS=$(ECO_FLOW)/7_2_prune_$$layer.joins ECO_TOP_LAYER=$$layer \
	      FLOW_OUT=$(ECO_FLOW)/7_2_route_$$layer $(call run_stage,flow/eco_route.tcl,$(ECO_FLOW)/7_2_route_$$layer.log) ) \
	        > /dev/null || echo "eco route: the router stopped with $$layer on top, $$(grep -m 1 ERROR $(ECO_FLOW)/7_2_route_$$layer.log)"; \
	    grep '^eco route:' $(ECO_FLOW)/7_2_route_$$layer.log; \
	    if test -f $(ECO_FLOW)/7_2_route_$$layer.result && \
	       grep -q '^violations 0$$' $(ECO_FLOW)/7_2_route_$$layer.result && \
	       grep -q '^open 0' $(ECO_FLOW)/7_2_route_$$layer.result; then \
	        echo $$layer > $(ECO_FLOW)/7_2_eco_route.layer; break; \
	    fi; \
	done; \
	test -s $(ECO_FLOW)/7_2_eco_route.layer || { echo "eco route: no layer of $(ECO_TOP_LAYERS) routes the change"; exit 1; }; \
	layer=$$(cat $(ECO_FLOW)/7_2_eco_route.layer); \
	python3 scripts/eco_splice.py $(ECO_FLOW)/7_2_prune_$$layer.def $(ECO_FLOW)/7_2_route_$$layer.def \
	    $(ECO_FLOW)/7_1_eco_netlist.pins $(ECO_FLOW)/7_2_prune_$$layer.joins $@ --lef $$lef --top-layer $$layer

$(ECO_FLOW)/7_eco.odb: $(ECO_FLOW)/7_2_eco_route.def flow/eco_finish.tcl $(ECO_SOURCE)/settings.mk $(TIMED_SETUP)
	ECO_FLOP_SLACK=$(ECO_FLOP_SLACK) ECO_FLOP_HOLD=$(ECO_FLOP_HOLD) ECO_RESET_WINDOW=$(ECO_RESET_WINDOW) \
	FLOW_IN=$(ECO_FLOW)/7_2_eco_route FLOW_OUT=$(ECO_FLOW)/7_eco FLOW_REPORTS=$(ECO_FLOW)/reports \
	    ECO_NETS=$(ECO_FLOW)/7_1_eco_netlist.nets $(call run_stage,flow/eco_finish.tcl,$(ECO_FLOW)/7_eco.log)
	grep -E '^eco' $(ECO_FLOW)/7_eco.log

# The rebuilt change must be the released one, byte for byte, once it
# has been released.
.PHONY: eco-release

eco-release: $(ECO_FLOW)/7_eco.odb
	@test -f $(ECO_RELEASE_SHA256) || { echo "eco-release: FAIL, no $(ECO_RELEASE_SHA256)"; exit 1; }
	@test "$$(wc -l < $(ECO_RELEASE_SHA256))" = 2 || { echo "eco-release: FAIL, $(ECO_RELEASE_SHA256) must give two sums"; exit 1; }
	@for file in $(ECO_FLOW)/7_eco.def $(ECO_FLOW)/7_eco.v; do \
	    expected=$$(awk -v name=$$file '$$2 == name { print $$1 }' $(ECO_RELEASE_SHA256)); \
	    found=$$(sha256sum $$file | cut -d' ' -f1); \
	    echo "eco-release: $$file $$found"; \
	    if [ "$${#expected}" != 64 ]; then echo "eco-release: FAIL, no full sum for $$file"; exit 1; fi; \
	    if [ "$$found" != "$$expected" ]; then echo "eco-release: FAIL, $$file is not the released one ($$expected)"; exit 1; fi; \
	done
	@echo "eco-release: PASS, the rebuilt DEF and netlist of the change equal the released ones"

eco-gds: $(ECO_FLOW)/7_eco.gds

$(ECO_FLOW)/7_eco.gds: $(ECO_FLOW)/7_eco.odb flow/merge_gds.py
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/merge_gds.py \
	    -rd tech=$(call setting,KLAYOUT_TECH) -rd def_file=$(ECO_FLOW)/7_eco.def -rd top=$(TOP) \
	    -rd lefs="$(call setting,TECH_LEF SC_LEF ADDITIONAL_LEFS)" -rd cells="$(call setting,SC_GDS)" \
	    -rd allow_empty='$(call setting,EMPTY_LAYOUT_CELLS)' -rd out=$@ \
	    > $(ECO_FLOW)/7_eco_gds.log 2>&1 || { tail $(ECO_FLOW)/7_eco_gds.log; exit 1; }

# ------------------------------------------------------------------
# views and sign-off
# ------------------------------------------------------------------

ECO_CONFIG      ?= signoff/drogue_rdoq_$(ECO).toml
ECO_SIGNOFF_DIR ?= $(BUILD)/signoff/drogue_rdoq_$(ECO)
ECO_FINAL       := $(ECO_FLOW)/7_eco
ECO_VIEWS       := $(ECO_BUILD)/views
ECO_EQUIV_DIR   := $(ECO_BUILD)/equiv_final

# The own checks of the frozen design, run on the change's RTL, netlist
# and parasitics
ECO_CHECKS = DESIGN_JSON=$(ECO_SOURCE)/design.json CHECKS_DIR=$(ECO_BUILD)/checks \
             MUTANT_FILE=$(ECO_COPY)/rtl/$(TOP).sv MUTANT92_FILE=$(ECO_COPY)/rtl/rdoq_buffer_ctrl.sv \
             CHECKS_NETLIST=$(ECO_FINAL).v CHECKS_DEF=$(ECO_FINAL).def CHECKS_SPEF=$(ECO_FINAL).spef \
             SCAN_ENABLE_DEF=$(ECO_FINAL).def \
             SCAN_ENABLE_SS_SPEF=$(ECO_SIGNOFF_DIR)/parasitics/SS.spef \
             SCAN_ENABLE_FF_SPEF=$(ECO_SIGNOFF_DIR)/parasitics/FF.spef

.PHONY: eco-views eco-signoff eco-checks eco-equiv-final eco-compare-views

eco-views: $(ECO_FINAL).odb $(ECO_FINAL).gds
	$(MAKE) views FINAL=$(ECO_FINAL) VIEWS_DIR=$(ECO_VIEWS)

# The change alone: its layout from the released one, the sign-off
# command on its configuration, and every own check. make signoff runs
# this after the released design's own sign-off.
eco-signoff: eco-start eco-layout eco-release eco-gds eco-views
	signoff run $(ECO_CONFIG) $(SIGNOFF_FLAGS); status=$$?; \
	$(MAKE) eco-checks || status=1; \
	exit $$status

eco-checks:
	@status=0; \
	$(MAKE) eco-start || status=1; \
	$(MAKE) eco-release || status=1; \
	$(MAKE) own-checks scan-enable-timing $(ECO_CHECKS) || status=1; \
	$(MAKE) model-signoff FINAL=$(ECO_FINAL) VIEWS_DIR=$(ECO_VIEWS) SIGNOFF_DIR=$(ECO_SIGNOFF_DIR) || status=1; \
	$(MAKE) eco-compare-views || status=1; \
	$(MAKE) eco-spares || status=1; \
	$(MAKE) eco-masks || status=1; \
	$(MAKE) eco-model || status=1; \
	$(MAKE) eco-locked-cases || status=1; \
	$(MAKE) eco-clear-bench ECO_NETLIST=$(ECO_SYNTH)/$(TOP).v CLEAR_LOGS=$(ECO_BUILD)/checks/clear_bench_synth || status=1; \
	$(MAKE) eco-clear-bench ECO_NETLIST=$(ECO_FINAL).v CLEAR_LOGS=$(ECO_BUILD)/checks/clear_bench_final || status=1; \
	$(MAKE) eco-equiv-final || status=1; \
	if [ $$status -eq 0 ]; then echo "eco-checks: PASS"; else echo "eco-checks: FAIL"; fi; \
	exit $$status

# The routed netlist of the change against the patched RTL
eco-equiv-final: $(ECO_EQUIV_DIR)/passed

$(ECO_EQUIV_DIR)/passed: $(ECO_FINAL).odb $(ECO_COPY)/applied
	$(call prove_equal,$(ECO_EQUIV_DIR),$(ECO_FINAL).v,$(ECO_SYNTH)/stages,$(SS_LIBS),$(ECO_RTL))
	touch $@

# LEF and the models against the released ones
eco-compare-views: $(ECO_VIEWS)/done
	$(MAKE) compare-views OLD_VIEWS=$(VIEWS_DIR) NEW_VIEWS=$(ECO_VIEWS) VIEWS_DIR=$(ECO_VIEWS)

# Spare cells used and left, for the change's record
.PHONY: eco-spares

eco-spares: $(ECO_FINAL).odb
	python3 scripts/eco_spares.py $(ECO_FINAL).v > $(ECO_BUILD)/spares.txt || { cat $(ECO_BUILD)/spares.txt; exit 1; }
	cat $(ECO_BUILD)/spares.txt

# Wiring pieces removed and added by layer, the masks that the change
# touches
.PHONY: eco-masks

eco-masks: $(ECO_FINAL).odb
	python3 scripts/eco_masks.py $(ECO_START_DEF) $(ECO_FINAL).def --lef $(call setting,TECH_LEF) \
	    > $(ECO_BUILD)/masks.txt || { cat $(ECO_BUILD)/masks.txt; exit 1; }
	cat $(ECO_BUILD)/masks.txt

# Picture of the changed wiring, the spare cells used and the window
# that no layout-rule seed drew (run 22, section 4)
.PHONY: eco-picture

ECO_PICTURE ?= $(ECO_BUILD)/eco_wiring.png

eco-picture: $(ECO_FINAL).odb
	QT_QPA_PLATFORM=offscreen $(KLAYOUT_PYTHON) scripts/eco_picture.py $(ECO_START_DEF) $(ECO_FINAL).def $(ECO_PICTURE) \
	    --tech-lef $(call setting,TECH_LEF) --lefs $(call setting,SC_LEF ADDITIONAL_LEFS) \
	    --windows 322 --mark-window 1,7 > $(ECO_PICTURE:.png=.log) || { cat $(ECO_PICTURE:.png=.log); exit 1; }
	cat $(ECO_PICTURE:.png=.log)
