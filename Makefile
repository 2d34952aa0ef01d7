# ------------------------------------------------------------------
# Makefile : synthesis, layout and checks of drogue_rdoq
# ------------------------------------------------------------------

TOP           := drogue_rdoq
BUILD         := build
CONFIG        := signoff/$(TOP).toml
DESIGN_FILE   := design.json
FUNC_SDC      := constraints/$(TOP)_func.sdc
SHIFT_SDC     := constraints/$(TOP)_shift.sdc
FLOW_SETTINGS :=

# A derivative's make include, VARIANT=l2 for example, sets its own
# build folder, configuration, design file, constraints and settings.
VARIANT       ?=
ifneq ($(VARIANT),)
include $(VARIANT)/variant.mk
endif
export FLOW_SETTINGS

SYNTH_DIR  := $(BUILD)/synth
FLOW_DIR   := $(BUILD)/flow
EQUIV_DIR  := $(BUILD)/equiv

FLOW_HOME  ?= /opt/orfs/flow
export FLOW_HOME

comma      := ,
space      := $(subst ,, )

RTL         := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')
RTL_DEFINES := $(shell python3 -c 'import json; print(" ".join(f"{k}={v}" for k, v in (json.load(open("$(DESIGN_FILE)")).get("defines") or {}).items()))')
SS_LIBS     := $(shell echo 'source flow/settings.tcl; puts [concat $$SS_LIB_FILES $$MACRO_LIB_FILES]' | tclsh)
SDC_FILES   := $(FUNC_SDC) $(SHIFT_SDC) constraints/drogue_rdoq.sdc
FLOW_SETUP  := flow/settings.tcl flow/libraries.tcl flow/checks.tcl $(SDC_FILES) $(FLOW_SETTINGS)

include tools/tools.mk
include scripts/checks.mk

.DEFAULT_GOAL := all

.DELETE_ON_ERROR:
.PHONY: all synth floorplan place cts route final gds views equiv equiv-final early check-floorplan pictures layout-picture bench model signoff ci \
        power-sources FORCE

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

$(SYNTH_DIR)/inputs.sha: $(RTL) FORCE | $(TOOL_VERSIONS)
	$(call stamp,$(RTL) $(DESIGN_FILE) tools/synth.tcl $(FLOW_SETUP) $(TOOL_VERSIONS))

$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)/inputs.sha
	rm -rf $(SYNTH_DIR)/stages
	$(call synthesize,$(SYNTH_DIR),$(FUNC_SDC),$(RTL))

# ------------------------------------------------------------------
# layout stages
# ------------------------------------------------------------------

# Each stage reads the one before it and saves a database, a DEF and,
# where a later step reads one, a netlist.
STAGES := 1_floorplan 2_global_place 3_scan_stitch 3_1_spare_cells 4_detail_place \
          5_1_cts 5_2_global_route 5_3_detail_route 6_final

script_1_floorplan       := flow/floorplan.tcl
script_2_global_place    := flow/global_place.tcl
script_3_scan_stitch     := flow/scan_stitch.tcl
script_3_1_spare_cells   := flow/spare_cells.tcl
script_4_detail_place    := flow/detail_place.tcl
script_5_1_cts           := flow/cts.tcl
script_5_2_global_route  := flow/global_route.tcl
script_5_3_detail_route  := flow/detail_route.tcl
script_6_final           := flow/finish.tcl

TIMED_SETUP := flow/corners.tcl flow/reports.tcl $(TOOL_HOOKS)

inputs_1_floorplan       := $(SYNTH_DIR)/$(TOP).v flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl
inputs_2_global_place    := $(FLOW_DIR)/1_floorplan.odb flow/global_place.tcl
inputs_3_scan_stitch     := $(FLOW_DIR)/2_global_place.odb flow/scan_stitch.tcl
inputs_3_1_spare_cells   := $(FLOW_DIR)/3_scan_stitch.odb flow/spare_cells.tcl
inputs_4_detail_place    := $(FLOW_DIR)/3_1_spare_cells.odb flow/detail_place.tcl
inputs_5_1_cts           := $(FLOW_DIR)/4_detail_place.odb flow/cts.tcl flow/scan_restitch.tcl $(TIMED_SETUP)
inputs_5_2_global_route  := $(FLOW_DIR)/5_1_cts.odb flow/global_route.tcl flow/flop_vt.tcl $(TIMED_SETUP)
inputs_5_3_detail_route  := $(FLOW_DIR)/5_2_global_route.odb flow/detail_route.tcl $(TIMED_SETUP)
inputs_6_final           := $(FLOW_DIR)/5_3_detail_route.odb flow/finish.tcl $(TIMED_SETUP)

previous_2_global_place   := 1_floorplan
previous_3_scan_stitch    := 2_global_place
previous_3_1_spare_cells  := 3_scan_stitch
previous_4_detail_place   := 3_1_spare_cells
previous_5_1_cts          := 4_detail_place
previous_5_2_global_route := 5_1_cts
previous_5_3_detail_route := 5_2_global_route
previous_6_final          := 5_3_detail_route

$(foreach stage,$(STAGES),$(eval $(FLOW_DIR)/$(stage).sha: $(inputs_$(stage))))

$(FLOW_DIR)/%.sha: FORCE | $(TOOL_VERSIONS)
	$(call stamp,$(inputs_$*) $(FLOW_SETUP) $(TOOL_VERSIONS))

$(FLOW_DIR)/%.odb: $(FLOW_DIR)/%.sha
	@mkdir -p $(FLOW_DIR)/reports
	FLOW_NETLIST=$(SYNTH_DIR)/$(TOP).v FLOW_IN=$(FLOW_DIR)/$(previous_$*) FLOW_OUT=$(FLOW_DIR)/$* \
	FLOW_REPORTS=$(FLOW_DIR)/reports $(call run_stage,$(script_$*),$(FLOW_DIR)/$*.log)

floorplan: $(FLOW_DIR)/1_floorplan.odb
place: $(FLOW_DIR)/4_detail_place.odb
cts: $(FLOW_DIR)/5_1_cts.odb
route: $(FLOW_DIR)/5_3_detail_route.odb
final: $(FLOW_DIR)/6_final.odb

# ------------------------------------------------------------------
# GDS and views
# ------------------------------------------------------------------

setting = $(shell echo 'source flow/settings.tcl; puts [concat $(foreach name,$(1),$$$(name))]' | tclsh)

VIEWS_DIR  := $(BUILD)/views
FINAL      := $(FLOW_DIR)/6_final

gds: $(FINAL).gds

# The GDS is streamed from the final DEF with the kit's layer map and the
# cells' own layouts.
$(FINAL).gds: $(FINAL).odb flow/merge_gds.py
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/merge_gds.py \
	    -rd tech=$(call setting,KLAYOUT_TECH) -rd def_file=$(FINAL).def -rd top=$(TOP) \
	    -rd lefs="$(call setting,TECH_LEF SC_LEF ADDITIONAL_LEFS)" -rd cells="$(call setting,SC_GDS)" \
	    -rd allow_empty='$(call setting,EMPTY_LAYOUT_CELLS)' -rd out=$@ \
	    > $(FINAL)_gds.log 2>&1 || { tail $(FINAL)_gds.log; exit 1; }

views: $(VIEWS_DIR)/done

# Each timing model is written in a session of its own mode and corner,
# into $(VIEWS_DIR)/timing, and widened into $(VIEWS_DIR) below.
$(VIEWS_DIR)/done: $(FINAL).odb $(FINAL).gds flow/views.tcl flow/port_timing.tcl scripts/model_timing.py \
                   scripts/check_views.py $(SDC_FILES) $(wildcard $(VARIANT)/variant.mk)
	rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_DIR)/timing
	for mode in $(MODES); do for corner in slow fast; do \
	    FLOW_CORNER=$$corner FLOW_MODE=$$mode FLOW_VIEWS=$(VIEWS_DIR) FLOW_IN=$(FINAL) \
	    $(call run_stage,flow/views.tcl,$(VIEWS_DIR)/views_$${mode}_$$corner.log) || exit 1; \
	done; done
	cp $(FINAL).gds $(VIEWS_DIR)/$(TOP).gds
	cp $(FINAL).v $(VIEWS_DIR)/$(TOP).v
	cp $(FINAL)_func.sdc $(VIEWS_DIR)/$(TOP)_func.sdc
	cp $(FINAL)_shift.sdc $(VIEWS_DIR)/$(TOP)_shift.sdc
	$(MAKE) model-timing
	python3 scripts/check_views.py $(VIEWS_DIR) --top $(TOP) --def $(FINAL).def --tech-lef $(call setting,TECH_LEF)
	touch $@

# The LEF and the four Liberty models of an earlier release against
# these views, arc by arc. It reads the views as they are and does not
# build them, so NEW_VIEWS may name any other release's views too.
OLD_VIEWS  ?=
NEW_VIEWS  ?= $(VIEWS_DIR)

.PHONY: compare-views

compare-views:
	@test -n "$(OLD_VIEWS)" || { echo "compare-views: give the earlier release's views folder as OLD_VIEWS=DIR"; exit 1; }
	@mkdir -p $(VIEWS_DIR)
	python3 scripts/compare_views.py $(OLD_VIEWS) $(NEW_VIEWS) --top $(TOP) > $(VIEWS_DIR)/compare.txt \
	    || { tail -3 $(VIEWS_DIR)/compare.txt; exit 1; }
	grep -E '^(LEF:|Liberty|  (arcs:|library |cell )|  [0-9]+ (of|tables only|pins only)|COMPARE VIEWS)' $(VIEWS_DIR)/compare.txt

# ------------------------------------------------------------------
# timing models against the block's own timing
# ------------------------------------------------------------------

# The block is timed at each mode and corner from the views' netlist,
# SPEF and the mode's constraints, as the sign-off times it. Its clock
# figures give the margins by which the written models are widened, and
# the widened models, each at the top with the same budgets, must have no
# port slack above the block's. MODEL_DIR=$(VIEWS_DIR)/timing checks the
# models as written instead.
MODES       := func shift

# allowances for the sign-off extraction that a configuration sets
# itself, as --extraction KIND=PS
MODEL_EXTRACTION ?=
MODEL_DIR   ?= $(VIEWS_DIR)
model_file   = $(TOP)$$(test $$mode = shift && echo _shift)_$$suffix.lib

.PHONY: model-timing model-check

model-timing:
	for mode in $(MODES); do for pair in slow:ss fast:ff; do \
	    corner=$${pair%:*}; suffix=$${pair#*:}; \
	    FLOW_SIDE=block FLOW_CORNER=$$corner FLOW_MODE=$$mode FLOW_VIEWS=$(VIEWS_DIR) \
	    $(call run_stage,flow/port_timing.tcl,$(VIEWS_DIR)/timing/block_$${mode}_$$suffix.log) || exit 1; \
	    python3 scripts/model_timing.py widen $(VIEWS_DIR)/timing/$(model_file) $(MODEL_EXTRACTION) \
	        $(VIEWS_DIR)/timing/block_$${mode}_$$suffix.tsv $(VIEWS_DIR)/$(model_file) || exit 1; \
	done; done
	$(MAKE) model-check

model-check:
	for mode in $(MODES); do for pair in slow:ss fast:ff; do \
	    corner=$${pair%:*}; suffix=$${pair#*:}; \
	    FLOW_SIDE=model FLOW_CORNER=$$corner FLOW_MODE=$$mode FLOW_VIEWS=$(VIEWS_DIR) \
	    FLOW_MODEL=$(MODEL_DIR)/$(model_file) \
	    $(call run_stage,flow/port_timing.tcl,$(VIEWS_DIR)/timing/model_$${mode}_$$suffix.log) || exit 1; \
	done; done
	python3 scripts/model_timing.py compare $(VIEWS_DIR) --modes $(MODES) $(MODEL_EXTRACTION)

# The margins take an allowance for the sign-off command's own extraction. After
# a sign-off run the block is timed again with that extraction, and the
# widened models must stay below it too.
SIGNOFF_DIR      ?= $(BUILD)/signoff/$(TOP)
SIGNOFF_TIMING   := $(VIEWS_DIR)/signoff_timing

.PHONY: model-signoff

model-signoff: $(VIEWS_DIR)/done
	rm -rf $(SIGNOFF_TIMING) && mkdir -p $(SIGNOFF_TIMING)
	for mode in $(MODES); do for pair in slow:SS fast:FF; do \
	    corner=$${pair%:*}; spef=$(SIGNOFF_DIR)/parasitics/$${pair#*:}.spef; \
	    test -f $$spef || { echo "model-signoff: $$spef is missing"; exit 1; }; \
	    FLOW_SIDE=block FLOW_CORNER=$$corner FLOW_MODE=$$mode FLOW_VIEWS=$(VIEWS_DIR) \
	    FLOW_SPEF=$$spef FLOW_TIMING=$(SIGNOFF_TIMING) \
	    $(call run_stage,flow/port_timing.tcl,$(SIGNOFF_TIMING)/block_$${mode}_$$corner.log) || exit 1; \
	done; done
	python3 scripts/model_timing.py compare $(VIEWS_DIR) --modes $(MODES) $(MODEL_EXTRACTION) --block-dir $(SIGNOFF_TIMING) \
	    --out $(VIEWS_DIR)/model_signoff.rst > $(SIGNOFF_TIMING)/compare.log \
	    || { grep 'MODEL TIMING' $(SIGNOFF_TIMING)/compare.log | head -20; exit 1; }
	grep 'MODEL TIMING' $(SIGNOFF_TIMING)/compare.log

# The gap between the views' extraction and the sign-off command's, arc
# by arc, from which a configuration sets its MODEL_EXTRACTION
.PHONY: extraction-gap

extraction-gap:
	python3 scripts/extraction_gap.py $(VIEWS_DIR)/timing $(SIGNOFF_TIMING) --modes $(MODES)

# ------------------------------------------------------------------
# checks
# ------------------------------------------------------------------

equiv: $(EQUIV_DIR)/passed

$(EQUIV_DIR)/passed: $(FLOW_DIR)/3_scan_stitch.odb
	$(call prove_equal,$(EQUIV_DIR),$(FLOW_DIR)/3_scan_stitch.v,$(SYNTH_DIR)/stages,$(SS_LIBS),$(RTL))
	touch $@

# The routed netlist is proved against the RTL too, after the sign-off run.
EQUIV_FINAL_DIR := $(BUILD)/equiv_final

equiv-final: $(EQUIV_FINAL_DIR)/passed

$(EQUIV_FINAL_DIR)/passed: $(FINAL).odb
	$(call prove_equal,$(EQUIV_FINAL_DIR),$(FINAL).v,$(SYNTH_DIR)/stages,$(SS_LIBS),$(RTL))
	touch $@

early: $(FLOW_DIR)/4_detail_place.odb
	signoff run $(CONFIG) --early $(FLOW_DIR)/4_detail_place.def

check-floorplan: $(FLOW_DIR)/4_detail_place.odb
	FLOW_DEF=$(FLOW_DIR)/4_detail_place.def openroad -no_splash -exit scripts/check_floorplan.tcl

pictures: $(FLOW_DIR)/4_detail_place.odb
	FLOW_DEF=$(FLOW_DIR)/4_detail_place.def FLOW_REPORTS=$(FLOW_DIR)/reports QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit flow/pictures.tcl > $(FLOW_DIR)/pictures.log 2>&1 || { tail $(FLOW_DIR)/pictures.log; exit 1; }
	python3 scripts/unit_picture.py $(FLOW_DIR)/4_detail_place.def $(FLOW_DIR)/reports/4_detail_place_units.png --lanes $(BENCH_LANES) \
	    $(call setting,SC_LEF ADDITIONAL_LEFS) > $(FLOW_DIR)/unit_picture.log

# The README's picture, doc/images/layout_units.png, is the first file:
# the routed cells by unit, the macros and the pins, without the mesh.
# The second shows the whole routed layout.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

layout-picture: $(FINAL).odb
	$(KLAYOUT_PYTHON) scripts/layout_units.py $(FINAL).def $(FLOW_DIR)/reports/6_final_units.png --lanes $(BENCH_LANES) \
	    $(call setting,SC_LEF ADDITIONAL_LEFS) > $(FLOW_DIR)/layout_units.log || { cat $(FLOW_DIR)/layout_units.log; exit 1; }
	FLOW_DEF=$(FINAL).def FLOW_PICTURE=$(FLOW_DIR)/reports/6_final_layout.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit flow/layout_picture.tcl > $(FLOW_DIR)/layout_picture.log 2>&1 \
	    || { tail $(FLOW_DIR)/layout_picture.log; exit 1; }

# The sign-off drop feeds the M9 straps at their ends, so the feed
# points follow the outline and the grid. This rewrites them in the
# sign-off configuration.
power-sources: $(FLOW_DIR)/1_floorplan.odb scripts/power_sources.py
	python3 scripts/power_sources.py $(FLOW_DIR)/1_floorplan.def $(CONFIG)

bench:
	signoff run $(CONFIG) --only design,bench

model:
	rm -rf $(BUILD)/model && mkdir -p $(BUILD)/model
	python3 model/gen_cases.py --out $(BUILD)/model/cases --clear-out $(BUILD)/model/clear_cases
	diff -r $(BUILD)/model/cases tests/cases
	diff -r $(BUILD)/model/clear_cases $(CLEAR_CASES)

# The own checks run on the routed netlist with its parasitics, after the
# sign-off command, whose failure stops make only once both have run.
# The two-lane derivative follows with its own sign-off and checks, and
# runs only its own further checks. Each follows even where one before it
# failed.
SIGNOFF_AFTER ?= l2-signoff

# A derivative that is signed off as a change on its release gives its
# own rule.
ifndef VARIANT_SIGNOFF
signoff: final gds views
	signoff run $(CONFIG) $(SIGNOFF_FLAGS); status=$$?; \
	$(MAKE) own-checks scan-enable-timing CHECKS_NETLIST=$(FINAL).v CHECKS_DEF=$(FINAL).def CHECKS_SPEF=$(FINAL).spef || status=1; \
	$(MAKE) model-signoff || status=1; \
	$(MAKE) equiv-final || status=1; \
	$(MAKE) clear-bench || status=1; \
	for target in $(SIGNOFF_AFTER); do $(MAKE) $$target || status=1; done; \
	exit $$status
endif

# The four-lane block and the two-lane derivative build in folders of
# their own, so their checks run side by side; each
# writes its log, which is printed once both have ended.
ifeq ($(VARIANT),)
.PHONY: ci-four
ci:
	@mkdir -p $(BUILD)
	@status=0; \
	$(MAKE) ci-four > $(BUILD)/ci_four.log 2>&1 & four=$$!; \
	$(MAKE) l2-ci > $(BUILD)/ci_l2.log 2>&1 & two=$$!; \
	wait $$four || { status=1; echo "ci: the four-lane checks failed"; }; \
	wait $$two || { status=1; echo "ci: the derivative's checks failed"; }; \
	cat $(BUILD)/ci_four.log $(BUILD)/ci_l2.log; \
	exit $$status

ci-four:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants
	$(MAKE) place equiv early
	$(MAKE) check-floorplan
endif

# ------------------------------------------------------------------
# derivatives
# ------------------------------------------------------------------

# make l2-TARGET runs TARGET for the two-lane derivative.
l2-%:
	$(MAKE) VARIANT=l2 $*

# ------------------------------------------------------------------
# clear-error testbench
# ------------------------------------------------------------------

include tests/clear_error/bench.mk

# a derivative's own checks, which need the targets above
ifneq ($(VARIANT),)
include $(VARIANT)/checks.mk
endif
