# ------------------------------------------------------------------
# bench.mk : clear-error model, cases and testbench runs
# ------------------------------------------------------------------

CLEAR_SOURCE   := eco/clear_error
CLEAR_CASES    := $(CLEAR_SOURCE)/cases
CLEAR_BENCH    := $(CLEAR_SOURCE)/rdoq_clear_tb.sv
CLEAR_TOP      := rdoq_clear_tb
CLEAR_MODEL    := $(ECO_BUILD)/model
CLEAR_LOGS     := $(ECO_BUILD)/checks/clear_bench
LOCKED_LOGS    := $(ECO_BUILD)/checks/locked_bench
BENCH_MODELS   := $(filter tb/models/%,$(BENCH_SOURCES))

# The [[extra_bench]] entry of the sign-off configuration lists the same
# runs, one plusargs string for each
CLEAR_RUNS     := test=errors,seed=1 \
                  test=errors,seed=2,gap_percent=20,stall_percent=20,skew=1 \
                  test=order,seed=3 \
                  test=order,seed=4,gap_percent=20,stall_percent=20 \
                  test=queue,seed=5 \
                  test=payload,seed=6 \
                  test=payload,seed=7,gap_percent=20,stall_percent=20,skew=1 \
                  test=traffic,seed=8,gap_percent=25,stall_percent=30 \
                  test=traffic,seed=9,skew=1

.PHONY: eco-model eco-locked-cases eco-clear-bench eco-locked-bench

# ------------------------------------------------------------------
# model and cases
# ------------------------------------------------------------------

# The patched generator must write every locked case unchanged and the
# committed clear-error cases byte for byte.
eco-model: $(ECO_COPY)/applied
	rm -rf $(CLEAR_MODEL) && mkdir -p $(CLEAR_MODEL)
	python3 $(ECO_COPY)/model/gen_cases.py --out $(CLEAR_MODEL)/cases --clear-out $(CLEAR_MODEL)/clear_cases \
	    > $(CLEAR_MODEL)/gen_cases.log || { tail -5 $(CLEAR_MODEL)/gen_cases.log; exit 1; }
	diff -r $(CLEAR_MODEL)/cases tests/cases
	diff -r $(CLEAR_MODEL)/clear_cases $(CLEAR_CASES)
	@echo "eco-model: PASS, $$(ls $(CLEAR_MODEL)/cases | wc -l) locked and $$(ls $(CLEAR_MODEL)/clear_cases | wc -l) clear-error case files as committed"

eco-locked-cases:
	python3 $(CLEAR_SOURCE)/locked_cases.py tests/cases

# ------------------------------------------------------------------
# testbench runs
# ------------------------------------------------------------------

# $(call clear_runs,LABEL,MACRO,FILES): every run of the bench, each log
# read for BENCH PASS as its last line. The simulator exits 0 on a bench
# failure, so the log decides.
define clear_runs
	@for run in $(CLEAR_RUNS); do \
	    arguments="+$$(echo $$run | sed 's/,/ +/g') +period_ns=$(PERIOD_NS)"; \
	    log=$(CLEAR_LOGS)/$(1)_$$(echo $$run | tr ',=' '_-').log; \
	    $(call $(2),$$log,$(CLEAR_TOP),$(3),$$arguments); \
	    status=$$?; \
	    if [ $$status -ne 0 ] || [ "$$(tail -n 1 $$log)" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $$log; then \
	        echo "eco-clear-bench: $(1) $$run FAIL, exit $$status, see $$log"; \
	        grep -m 3 'BENCH FAIL' $$log || tail -n 3 $$log; \
	        echo "$(1) $$run" >> $(CLEAR_LOGS)/failed.txt; \
	    else \
	        echo "eco-clear-bench: $(1) $$run PASS"; \
	    fi; \
	done
endef

eco-clear-bench: $(ECO_COPY)/applied $(if $(ECO_NETLIST),$(CELL_LIST)) | $(TOOL_VERSIONS)
	@rm -rf $(CLEAR_LOGS) && mkdir -p $(CLEAR_LOGS)
	@test -z "$(ECO_NETLIST)" || test -f "$(ECO_NETLIST)" || { echo "eco-clear-bench: FAIL, no netlist $(ECO_NETLIST)"; exit 1; }
	$(call clear_runs,rtl,simulate_rtl,$(ECO_RTL) $(BENCH_MODELS) $(CLEAR_BENCH))
ifneq ($(ECO_NETLIST),)
	$(call clear_runs,netlist,simulate_netlist,$(MACRO_MODELS) $(ECO_NETLIST) $(CLEAR_BENCH))
endif
	@if [ -s $(CLEAR_LOGS)/failed.txt ]; then \
	    echo "eco-clear-bench: FAIL, $$(wc -l < $(CLEAR_LOGS)/failed.txt) runs failed: $$(paste -sd, $(CLEAR_LOGS)/failed.txt)"; \
	    exit 1; \
	fi
	@echo "eco-clear-bench: PASS, $(words $(CLEAR_RUNS)) runs on $(ECO_COPY)/rtl$(if $(ECO_NETLIST), and on $(ECO_NETLIST))"

# The locked bench on the patched RTL, every run of design.json
eco-locked-bench: $(ECO_COPY)/applied | $(TOOL_VERSIONS)
	@rm -rf $(LOCKED_LOGS) && mkdir -p $(LOCKED_LOGS)
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
	    > $(LOCKED_LOGS)/runs.txt && test -s $(LOCKED_LOGS)/runs.txt \
	    || { echo "eco-locked-bench: FAIL, no bench runs read from design.json"; exit 1; }
	@failed=""; runs=0; \
	while read -r arguments <&3; do \
	    runs=$$((runs + 1)); \
	    log=$(LOCKED_LOGS)/$$(echo "$$arguments" | tr -d '+' | tr ' =' '_-').log; \
	    $(call simulate_rtl,$$log,$(BENCH_TOP),$(ECO_RTL) $(BENCH_SOURCES),$$arguments +period_ns=$(PERIOD_NS)); \
	    status=$$?; \
	    if [ $$status -ne 0 ] || [ "$$(tail -n 1 $$log)" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $$log; then \
	        failed="$$failed, $$arguments"; \
	        echo "eco-locked-bench: $$arguments FAIL, exit $$status, see $$log"; \
	    else \
	        echo "eco-locked-bench: $$arguments PASS"; \
	    fi; \
	done 3< $(LOCKED_LOGS)/runs.txt; \
	if [ -n "$$failed" ]; then echo "eco-locked-bench: FAIL$$failed"; exit 1; fi; \
	echo "eco-locked-bench: PASS, $$runs runs of $(BENCH_TOP) on $(ECO_COPY)/rtl"
