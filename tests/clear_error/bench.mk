# ------------------------------------------------------------------
# bench.mk : clear-error testbench runs
# ------------------------------------------------------------------

CLEAR_SOURCE   := tests/clear_error
CLEAR_CASES    := $(CLEAR_SOURCE)/cases
CLEAR_BENCH    := $(CLEAR_SOURCE)/rdoq_clear_tb.sv
CLEAR_TOP      := rdoq_clear_tb
CLEAR_LOGS     ?= $(CHECKS_DIR)/clear_bench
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

.PHONY: clear-bench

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
	        echo "clear-bench: $(1) $$run FAIL, exit $$status, see $$log"; \
	        grep -m 3 'BENCH FAIL' $$log || tail -n 3 $$log; \
	        echo "$(1) $$run" >> $(CLEAR_LOGS)/failed.txt; \
	    else \
	        echo "clear-bench: $(1) $$run PASS"; \
	    fi; \
	done
endef

# Every run on the RTL, the synthesized and the routed netlist
clear-bench: $(CELL_LIST) $(SYNTH_DIR)/$(TOP).v $(FINAL).odb | $(TOOL_VERSIONS)
	@rm -rf $(CLEAR_LOGS) && mkdir -p $(CLEAR_LOGS)
	$(call clear_runs,rtl,simulate_rtl,$(SIM_DEFINES) $(RTL) $(BENCH_MODELS) $(CLEAR_BENCH))
	$(call clear_runs,synth,simulate_netlist,$(MACRO_MODELS) $(SYNTH_DIR)/$(TOP).v $(CLEAR_BENCH))
	$(call clear_runs,final,simulate_netlist,$(MACRO_MODELS) $(FINAL).v $(CLEAR_BENCH))
	@if [ -s $(CLEAR_LOGS)/failed.txt ]; then \
	    echo "clear-bench: FAIL, $$(wc -l < $(CLEAR_LOGS)/failed.txt) runs failed: $$(paste -sd, $(CLEAR_LOGS)/failed.txt)"; \
	    exit 1; \
	fi
	@echo "clear-bench: PASS, $(words $(CLEAR_RUNS)) runs on the RTL, $(SYNTH_DIR)/$(TOP).v and $(FINAL).v"
