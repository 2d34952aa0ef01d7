# ------------------------------------------------------------------
# checks.mk : own checks of the two-lane derivative
# ------------------------------------------------------------------

SIGNOFF_AFTER := derivative-checks

.PHONY: ci derivative-checks

ci: $(L2_COPY)/applied
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants
	$(MAKE) place equiv early
	$(MAKE) check-floorplan

# ------------------------------------------------------------------
# spare flip-flop clocks
# ------------------------------------------------------------------

# Each spare flip-flop of the routed netlist must reach, through clock
# buffers alone, the root gate that the settings give its unit.
SPARE_GATES = $(shell echo 'source flow/settings.tcl; puts $$SPARE_FLOP_GATES' | tclsh)

.PHONY: spare-clocks

spare-clocks: $(FINAL).odb
	python3 scripts/spare_clocks.py $(FINAL).v $(foreach pair,$(shell echo '$(SPARE_GATES)' | \
	    awk '{ for (i = 1; i < NF; i += 2) print $$i "=" $$(i + 1) }'),--gate $(pair))

# Idle and workload power of the derivative against a build of the same
# netlist whose spare flip-flops hang on clk, each on its routed netlist
# with the flow's parasitics
FREE_SPARES := $(BUILD)/free_spares
FREE_MAKE    = $(MAKE) VARIANT=l2 BUILD=$(FREE_SPARES) FLOW_SETTINGS=l2/free_spares.tcl

.PHONY: spare-clock-power

spare-clock-power: $(FINAL).odb
	$(FREE_MAKE) final
	$(MAKE) power-ratio CHECKS_NETLIST=$(FINAL).v CHECKS_DEF=$(FINAL).def CHECKS_SPEF=$(FINAL).spef
	$(FREE_MAKE) power-ratio CHECKS_NETLIST=$(FREE_SPARES)/flow/6_final.v CHECKS_DEF=$(FREE_SPARES)/flow/6_final.def \
	    CHECKS_SPEF=$(FREE_SPARES)/flow/6_final.spef
	@for file in $(CHECKS_DIR)/power/power.log $(FREE_SPARES)/checks/power/power.log; do \
	    grep -q '^POWER' $$file || { echo "spare-clock-power: FAIL, no result in $$file"; exit 1; }; \
	done
	@gated_idle=$$(sed -n 's/^METRIC idle_std_cell_power_mw //p' $(CHECKS_DIR)/power/power.log); \
	free_idle=$$(sed -n 's/^METRIC idle_std_cell_power_mw //p' $(FREE_SPARES)/checks/power/power.log); \
	gated_load=$$(sed -n 's/^METRIC load_std_cell_power_mw //p' $(CHECKS_DIR)/power/power.log); \
	free_load=$$(sed -n 's/^METRIC load_std_cell_power_mw //p' $(FREE_SPARES)/checks/power/power.log); \
	echo "spare-clock-power: idle $$gated_idle mW with gated spare flip-flops, $$free_idle mW on clk"; \
	echo "spare-clock-power: load $$gated_load mW with gated spare flip-flops, $$free_load mW on clk"

# ------------------------------------------------------------------
# views under the derivative's cell name
# ------------------------------------------------------------------

# The signed-off views of module drogue_rdoq, written again under the
# cell name drogue_rdoq_l2 and compared with them
NEW_CELL      := drogue_rdoq_l2
SIGNED_VIEWS  := $(VIEWS_DIR)
RENAMED_VIEWS := $(BUILD)/views_l2

include scripts/rename.mk

# ------------------------------------------------------------------
# after the sign-off command
# ------------------------------------------------------------------

# The power record by unit reads the activity of the power-ratio check
# that make signoff has just run on the routed netlist.
derivative-checks:
	@status=0; \
	$(MAKE) spare-clocks || status=1; \
	{ $(MAKE) rename-views && $(MAKE) compare-renamed && $(MAKE) model-check-renamed; } || status=1; \
	$(MAKE) layout-figures CHECKS_DEF=$(FINAL).def || status=1; \
	python3 scripts/lane_stages.py $(FLOW_DIR)/4_detail_place.def --lanes $(BENCH_LANES) | grep -E '^lane [0-9]|DONE' || status=1; \
	$(MAKE) record CHECKS_NETLIST=$(FINAL).v CHECKS_DEF=$(FINAL).def CHECKS_SPEF=$(FINAL).spef RTL_COPY=$(L2_COPY) || status=1; \
	$(MAKE) search-gate-check || status=1; \
	if [ $$status -eq 0 ]; then echo "derivative-checks: PASS"; else echo "derivative-checks: FAIL"; fi; \
	exit $$status

# ------------------------------------------------------------------
# drop-in comparison with an earlier release
# ------------------------------------------------------------------

# The views of a layout (NEW_VIEWS, these views unless given) are held to
# the bounds of dropin_check.py against those of an earlier release built
# at its own commit (OLD_VIEWS), and the mean register clock arrival of
# its routed layout to that of OLD_DEF. Both layouts are timed by the same script
# at SS and FF on the flow's extraction, unless OLD_SPEF and NEW_SPEF
# name others. Nothing is built: views and layouts are read as they are.
BASE_BUILD ?=
OLD_VIEWS  := $(or $(OLD_VIEWS),$(if $(BASE_BUILD),$(BASE_BUILD)/views))
OLD_DEF    ?= $(if $(BASE_BUILD),$(BASE_BUILD)/flow/6_final.def)
OLD_SPEF   ?= $(if $(BASE_BUILD),$(BASE_BUILD)/flow/6_final.spef)
NEW_DEF    ?= $(FINAL).def
NEW_SPEF   ?= $(FINAL).spef
DROPIN_DIR := $(CHECKS_DIR)/dropin

# $(call dropin_clock,SIDE,DEF,SPEF); a failed session leaves its log
# without a result, which the check then reports.
define dropin_clock
	@for corner in slow fast; do \
	    CHECKS_DEF=$(2) CHECKS_SPEF=$(3) CHECKS_CORNER=$$corner \
	        $(call run_layout_script,scripts/clock_figures.tcl,$(DROPIN_DIR)/$(1)_$$corner.log) \
	        || grep -E 'rror' $(DROPIN_DIR)/$(1)_$$corner.log | tail -5; \
	done
endef

.PHONY: dropin-check

dropin-check: | $(TOOL_VERSIONS)
	@test -n "$(OLD_VIEWS)" -a -n "$(OLD_DEF)" -a -n "$(OLD_SPEF)" || \
	    { echo "dropin-check: FAIL, give the rebuilt release's folder as BASE_BUILD=DIR, or OLD_VIEWS, OLD_DEF and OLD_SPEF"; exit 1; }
	@rm -rf $(DROPIN_DIR) && mkdir -p $(DROPIN_DIR)
	$(call dropin_clock,old,$(OLD_DEF),$(OLD_SPEF))
	$(call dropin_clock,new,$(NEW_DEF),$(NEW_SPEF))
	@python3 scripts/dropin_check.py $(OLD_VIEWS) $(NEW_VIEWS) --top $(TOP) \
	    --old-clock $(DROPIN_DIR)/old_slow.log $(DROPIN_DIR)/old_fast.log \
	    --new-clock $(DROPIN_DIR)/new_slow.log $(DROPIN_DIR)/new_fast.log > $(DROPIN_DIR)/dropin.txt; \
	status=$$?; cat $(DROPIN_DIR)/dropin.txt; exit $$status

# ------------------------------------------------------------------
# search gate
# ------------------------------------------------------------------

# The derivative's search gate opens for a word, for a block's last
# word in the pipeline and for a result, in at most SEARCH_GATE_MAX
# percent of the workload's load window. A mutant of the sign-off
# mutant check (107 in run 26, 108 in run 25) holds last3 at 1 in the
# drain term. It opens the gate in
# more cycles and changes no output, so the testbench cannot see it, and
# this check must fail on it.
SEARCH_GATE_MAX  := 52
MUTANT_LAST3_FROM   := (valid3 && last3)
MUTANT_LAST3_TO     := (valid3 && 1'b1)
MUTANT_LAST3_COPY   := $(CHECKS_DIR)/mutant_last3

.PHONY: search-gate-check

search-gate-check: $(L2_COPY)/applied
	$(MAKE) gate-open RTL_COPY=$(L2_COPY) \
	    GATE_OPEN_FLAGS="--max-open u_gate_search=$(SEARCH_GATE_MAX)"
	rm -rf $(MUTANT_LAST3_COPY) && mkdir -p $(MUTANT_LAST3_COPY)/rtl
	cp $(L2_COPY)/rtl/*.sv $(MUTANT_LAST3_COPY)/rtl/
	python3 -c 'import sys; p = sys.argv[1]; t = open(p).read(); open(p, "w").write(t.replace(sys.argv[2], sys.argv[3], 1))' \
	    $(MUTANT_LAST3_COPY)/rtl/rdoq_region_search.sv "$(MUTANT_LAST3_FROM)" "$(MUTANT_LAST3_TO)"
	@test "$$(diff $(L2_COPY)/rtl/rdoq_region_search.sv $(MUTANT_LAST3_COPY)/rtl/rdoq_region_search.sv | grep -c '^>')" = 1 \
	    || { echo "search-gate-check: FAIL, the last3 mutant is not applied exactly once"; exit 1; }
	@if $(MAKE) gate-open CHECKS_DIR=$(MUTANT_LAST3_COPY)/checks RTL_COPY=$(MUTANT_LAST3_COPY) \
	        GATE_OPEN_FLAGS="--max-open u_gate_search=$(SEARCH_GATE_MAX)" > $(MUTANT_LAST3_COPY)/gate_open.log 2>&1; then \
	    echo "search-gate-check: FAIL, the last3 mutant keeps the search gate within $(SEARCH_GATE_MAX)%"; exit 1; \
	fi
	@grep -h 'gate open: FAIL u_gate_search' $(MUTANT_LAST3_COPY)/checks/gate_open/gates.txt \
	    || { echo "search-gate-check: FAIL, the run of the last3 mutant failed for another reason"; tail -5 $(MUTANT_LAST3_COPY)/gate_open.log; exit 1; }
	@echo "search-gate-check: PASS, the search gate stays within $(SEARCH_GATE_MAX)% and the last3 mutant is caught"
