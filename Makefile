# ------------------------------------------------------------------
# Makefile : synthesis, layout and checks of drogue_rdoq
# ------------------------------------------------------------------

TOP        := drogue_rdoq
BUILD      := build
SYNTH_DIR  := $(BUILD)/synth
FLOW_DIR   := $(BUILD)/flow
EQUIV_DIR  := $(BUILD)/equiv
CONFIG     := signoff/$(TOP).toml

FLOW_HOME  ?= /opt/orfs/flow
export FLOW_HOME

comma      := ,
space      := $(subst ,, )

RTL        := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SS_LIBS    := $(shell echo 'source flow/settings.tcl; puts [concat $$SS_LIB_FILES $$MACRO_LIB_FILES]' | tclsh)
FUNC_SDC   := constraints/$(TOP)_func.sdc
SDC_FILES  := $(wildcard constraints/*.sdc)
FLOW_SETUP := flow/settings.tcl flow/libraries.tcl $(SDC_FILES)

include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: all synth floorplan place equiv early check-floorplan pictures bench model signoff ci FORCE

all: place pictures

# ------------------------------------------------------------------
# content stamps
# ------------------------------------------------------------------

# A stamp holds the sums of a step's inputs and is rewritten only when
# they change, so that a step is redone for new content and not for a
# newer file date.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

# ------------------------------------------------------------------
# synthesis
# ------------------------------------------------------------------

synth: $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/inputs.sha: FORCE | $(TOOL_VERSIONS)
	$(call stamp,$(RTL) design.json tools/synth.tcl $(FLOW_SETUP) $(TOOL_VERSIONS))

$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)/inputs.sha
	rm -rf $(SYNTH_DIR)/stages
	$(call synthesize,$(SYNTH_DIR),$(FUNC_SDC),$(RTL))

# ------------------------------------------------------------------
# layout stages
# ------------------------------------------------------------------

# Each stage reads the one before it and saves a database, a DEF and,
# from the scan stitch on, a netlist.
STAGES := 1_floorplan 2_global_place 3_scan_stitch 4_detail_place

script_1_floorplan     := flow/floorplan.tcl
script_2_global_place  := flow/global_place.tcl
script_3_scan_stitch   := flow/scan_stitch.tcl
script_4_detail_place  := flow/detail_place.tcl

inputs_1_floorplan     := $(SYNTH_DIR)/$(TOP).v flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl
inputs_2_global_place  := $(FLOW_DIR)/1_floorplan.odb flow/global_place.tcl
inputs_3_scan_stitch   := $(FLOW_DIR)/2_global_place.odb flow/scan_stitch.tcl
inputs_4_detail_place  := $(FLOW_DIR)/3_scan_stitch.odb flow/detail_place.tcl

previous_2_global_place := 1_floorplan
previous_3_scan_stitch  := 2_global_place
previous_4_detail_place := 3_scan_stitch

$(foreach stage,$(STAGES),$(eval $(FLOW_DIR)/$(stage).sha: $(inputs_$(stage))))

$(FLOW_DIR)/%.sha: FORCE | $(TOOL_VERSIONS)
	$(call stamp,$(inputs_$*) $(FLOW_SETUP) $(TOOL_VERSIONS))

$(FLOW_DIR)/%.odb: $(FLOW_DIR)/%.sha
	@mkdir -p $(FLOW_DIR)/reports
	FLOW_NETLIST=$(SYNTH_DIR)/$(TOP).v FLOW_IN=$(FLOW_DIR)/$(previous_$*) FLOW_OUT=$(FLOW_DIR)/$* \
	FLOW_REPORTS=$(FLOW_DIR)/reports $(call run_stage,$(script_$*),$(FLOW_DIR)/$*.log)

floorplan: $(FLOW_DIR)/1_floorplan.odb
place: $(FLOW_DIR)/4_detail_place.odb

# ------------------------------------------------------------------
# checks
# ------------------------------------------------------------------

equiv: $(EQUIV_DIR)/passed

$(EQUIV_DIR)/passed: $(FLOW_DIR)/3_scan_stitch.odb
	$(call prove_equal,$(EQUIV_DIR),$(FLOW_DIR)/3_scan_stitch.v,$(SYNTH_DIR)/stages,$(SS_LIBS),$(RTL))
	touch $@

early: $(FLOW_DIR)/4_detail_place.odb
	signoff run $(CONFIG) --early $(FLOW_DIR)/4_detail_place.def

check-floorplan: $(FLOW_DIR)/4_detail_place.odb
	FLOW_DEF=$(FLOW_DIR)/4_detail_place.def openroad -no_splash -exit scripts/check_floorplan.tcl

pictures: $(FLOW_DIR)/4_detail_place.odb
	FLOW_DEF=$(FLOW_DIR)/4_detail_place.def FLOW_REPORTS=$(FLOW_DIR)/reports QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit flow/pictures.tcl > $(FLOW_DIR)/pictures.log 2>&1 || { tail $(FLOW_DIR)/pictures.log; exit 1; }

bench:
	signoff run $(CONFIG) --only design,bench

model:
	rm -rf $(BUILD)/model && mkdir -p $(BUILD)/model
	python3 model/gen_cases.py --out $(BUILD)/model/cases
	diff -r $(BUILD)/model/cases tests/cases

# The clock tree, routing and finishing stages that give the final DEF
# and GDS are not in the flow yet, so this stops at the first of them.
signoff: place
	signoff run $(CONFIG)

ci:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants
	$(MAKE) place equiv early
	$(MAKE) check-floorplan
