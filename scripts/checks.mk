# ------------------------------------------------------------------
# checks.mk : own checks of the RTL, netlist and layout
# ------------------------------------------------------------------

BUILD          ?= build
DESIGN_JSON    ?= design.json
TOP            ?= drogue_rdoq
FLOW_DIR       ?= $(BUILD)/flow
FLOW_HOME      ?= /opt/orfs/flow

CHECKS_DIR     := $(BUILD)/checks
CHECKS_NETLIST ?= $(FLOW_DIR)/4_detail_place.v
CHECKS_DEF     ?= $(FLOW_DIR)/4_detail_place.def
CHECKS_SPEF    ?=

BENCH_SOURCES  := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')
BENCH_TOP      := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["bench"]["top"])')
PERIOD_NS      := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])')
MACRO_MODELS   := $(filter tb/models/fakeram%,$(BENCH_SOURCES))
BENCH_TB       := $(filter-out tb/models/%,$(BENCH_SOURCES))

# lanes of the testbench runs, and the design's defines for the simulator
BENCH_LANES    ?= 4
SIM_DEFINES    := $(foreach define,$(RTL_DEFINES),+define+$(define))

include tools/checks.mk

.PHONY: own-checks scan-shift reset-x gate-probe gate-checker metrics power-ratio record scan-enable-timing timing-record

own-checks: scan-shift reset-x gate-probe gate-checker metrics power-ratio

# ------------------------------------------------------------------
# cell models
# ------------------------------------------------------------------

# The kit ships Verilog for its RVT cells only. Run-time copies are
# renamed for the LVT and SLVT cells, which have the same function.
KIT_VERILOG    := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v) \
                  $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v)
CELL_MODELS    := $(CHECKS_DIR)/cells
CELL_LIST      := $(CHECKS_DIR)/cells.f

$(CELL_LIST): $(KIT_VERILOG) | $(TOOL_VERSIONS)
	@test "$(words $(KIT_VERILOG))" -ge 6 || { echo "cell models: kit Verilog missing in $(FLOW_HOME)"; exit 1; }
	rm -rf $(CELL_MODELS) && mkdir -p $(CELL_MODELS)
	for file in $(KIT_VERILOG); do \
	    for vt in R L SL; do \
	        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$file > $(CELL_MODELS)/$$(basename $$file .v)_$$vt.v || exit 1; \
	    done; \
	done
	ls $(CELL_MODELS)/*.v > $@

# ------------------------------------------------------------------
# netlist simulations
# ------------------------------------------------------------------

SCAN_LOG       := $(CHECKS_DIR)/scan/shift.log
RESET_LOG      := $(CHECKS_DIR)/reset/reset_x.log

# Spare flip-flops are scan flops outside the chains, and are not counted.
scan-shift: $(CELL_LIST) $(CHECKS_NETLIST)
	@mkdir -p $(dir $(SCAN_LOG))
	flops=$$(grep -E '^\s*SDF' $(CHECKS_NETLIST) | grep -cvE '^\s*SDF\S*\s+spare_'); \
	$(call simulate_netlist,$(SCAN_LOG),scan_shift_tb,$(MACRO_MODELS) $(CHECKS_NETLIST) scripts/scan_shift_tb.sv,+scan_flops=$$flops +period_ns=10) \
	    || { tail -30 $(SCAN_LOG); exit 1; }
	grep -E '^chain|FAIL' $(SCAN_LOG) || true
	grep -q '^SCAN SHIFT PASS' $(SCAN_LOG) || { tail -5 $(SCAN_LOG); exit 1; }
	@echo "scan-shift: passed on $(CHECKS_NETLIST)"

reset-x: $(CELL_LIST) $(CHECKS_NETLIST)
	@mkdir -p $(dir $(RESET_LOG))
	$(call simulate_netlist,$(RESET_LOG),reset_x_tb,$(MACRO_MODELS) $(CHECKS_NETLIST) scripts/reset_x_tb.sv,+period_ns=$(PERIOD_NS)) \
	    || { tail -30 $(RESET_LOG); exit 1; }
	grep -E 'known from|held closed|FAIL' $(RESET_LOG) || true
	grep -q '^RESET X PASS' $(RESET_LOG) || { tail -5 $(RESET_LOG); exit 1; }
	@echo "reset-x: passed on $(CHECKS_NETLIST)"

# The idle run, built with the gate probe, must see every root clock
# gate clock before its idle window and stay closed in it, on the RTL and
# on the netlist. The simulator exits 0 on a testbench failure, so the
# log is read.
RTL_SOURCES    := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
GATE_DIR       := $(CHECKS_DIR)/gates
GATE_ARGS      := +define+RDOQ_GATE_PROBE $(SIM_DEFINES) +test=idle +lanes=$(BENCH_LANES) +period_ns=$(PERIOD_NS)

define gate_result
	grep -E '^clock gate|FAIL' $(1) || true
	grep -q '^clock gate u_gate_decision: [1-9][0-9]* edges before the idle window, 0 in it' $(1) || \
	    { echo "gate-probe: no probe result in $(1)"; tail -5 $(1); exit 1; }
	grep -q '^BENCH PASS' $(1) || { tail -5 $(1); exit 1; }
endef

gate-probe: $(CELL_LIST) $(CHECKS_NETLIST)
	@mkdir -p $(GATE_DIR)
	$(call simulate_rtl,$(GATE_DIR)/idle_rtl.log,$(BENCH_TOP),$(RTL_SOURCES) $(BENCH_SOURCES),$(GATE_ARGS)) \
	    || { tail -30 $(GATE_DIR)/idle_rtl.log; exit 1; }
	$(call gate_result,$(GATE_DIR)/idle_rtl.log)
	$(call simulate_netlist,$(GATE_DIR)/idle_netlist.log,$(BENCH_TOP),$(MACRO_MODELS) $(CHECKS_NETLIST) $(BENCH_TB),+define+RDOQ_NETLIST $(GATE_ARGS)) \
	    || { tail -30 $(GATE_DIR)/idle_netlist.log; exit 1; }
	$(call gate_result,$(GATE_DIR)/idle_netlist.log)
	@echo "gate-probe: every root gate closed in the idle window, RTL and $(CHECKS_NETLIST)"

# ------------------------------------------------------------------
# clock gates on every bench run
# ------------------------------------------------------------------

# The checker is bound into the clock gate cells, which the sign-off
# bench may not do, so every bench run of design.json is repeated here on
# the RTL with it. Mutant 9, the decision gate's enable stuck high, and
# mutant 92, the buffer control's first busy term inverted, which both
# survive the sign-off mutant check, must then fail test=idle with the
# checker's message.
GATE_CHECK_DIR := $(CHECKS_DIR)/gate_checker
GATE_CHECKER   := scripts/gate_checker.sv
GATE_MESSAGE   := clock gate clocked [0-9]* cycles after the block was left empty

# six root gates, 35 table beat gates and a copy gate for each lane
GATE_CELLS     ?= 45

MUTANT_FILE    ?= rtl/drogue_rdoq.sv
MUTANT_FROM    := (rst | decision_busy |
MUTANT_TO      := (1'b1 |
MUTANT_COPY    := $(GATE_CHECK_DIR)/mutant/$(notdir $(MUTANT_FILE))
MUTANT_SOURCES  = $(patsubst $(MUTANT_FILE),$(MUTANT_COPY),$(RTL_SOURCES))

MUTANT92_FILE    ?= rtl/rdoq_buffer_ctrl.sv
MUTANT92_FROM    := assign busy = (write_count != 4'd0) | (desc_count != 6'd0) | (written_count != 6'd0) |
MUTANT92_TO      := assign busy = ~((write_count != 4'd0) | (desc_count != 6'd0) | (written_count != 6'd0)) |
MUTANT92_COPY    := $(GATE_CHECK_DIR)/mutant92/$(notdir $(MUTANT92_FILE))
MUTANT92_SOURCES  = $(patsubst $(MUTANT92_FILE),$(MUTANT92_COPY),$(RTL_SOURCES))

gate-checker: | $(TOOL_VERSIONS)
	@rm -rf $(GATE_CHECK_DIR) && mkdir -p $(dir $(MUTANT_COPY)) $(dir $(MUTANT92_COPY))
	@start=$$(date +%s); failed=""; runs=0; \
	python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))' \
	    > $(GATE_CHECK_DIR)/runs.txt && test -s $(GATE_CHECK_DIR)/runs.txt \
	    || { echo "gate-checker: FAIL, no bench runs read from $(DESIGN_JSON)"; exit 1; }; \
	\
	while read -r arguments <&3; do \
	    runs=$$((runs + 1)); \
	    log=$(GATE_CHECK_DIR)/$$(echo "$$arguments" | tr -d '+' | tr ' =' '_-').log; \
	    $(call simulate_rtl,$$log,$(BENCH_TOP),$(RTL_SOURCES) $(BENCH_SOURCES) $(GATE_CHECKER),$$arguments $(SIM_DEFINES) +period_ns=$(PERIOD_NS)); \
	    status=$$?; \
	    bound=$$(grep -c '^gate checker ' $$log); \
	    if [ $$status -ne 0 ] || [ "$$bound" != $(GATE_CELLS) ] || ! grep -q '^BENCH PASS' $$log \
	        || grep -q -e 'BENCH FAIL' -e '$(GATE_MESSAGE)' $$log; then \
	        failed="$$failed, $$arguments"; \
	        echo "gate-checker: $$arguments failed with exit $$status and $$bound of $(GATE_CELLS) gates checked, see $$log"; \
	        grep -m 2 -e 'BENCH FAIL' -e '$(GATE_MESSAGE)' $$log || tail -3 $$log; \
	    fi; \
	done 3< $(GATE_CHECK_DIR)/runs.txt; \
	\
	caught=0; \
	sed "s/$(MUTANT_FROM)/$(MUTANT_TO)/" $(MUTANT_FILE) > $(MUTANT_COPY); \
	idle=$$(grep -m 1 -E '^\+test=idle( |$$)' $(GATE_CHECK_DIR)/runs.txt); \
	if [ "$$(grep -c -F "$(MUTANT_FROM)" $(MUTANT_FILE))" != 1 ] || cmp -s $(MUTANT_FILE) $(MUTANT_COPY); then \
	    failed="$$failed, mutant 9 not applied"; \
	    echo "gate-checker: '$(MUTANT_FROM)' is not found exactly once in $(MUTANT_FILE)"; \
	elif [ -z "$$idle" ]; then \
	    failed="$$failed, no +test=idle run"; \
	else \
	    $(call simulate_rtl,$(GATE_CHECK_DIR)/mutant_idle.log,$(BENCH_TOP),$(MUTANT_SOURCES) $(BENCH_SOURCES) $(GATE_CHECKER),$$idle $(SIM_DEFINES) +period_ns=$(PERIOD_NS)); \
	    caught=$$(grep -c '$(GATE_MESSAGE)' $(GATE_CHECK_DIR)/mutant_idle.log); \
	    [ "$$caught" -gt 0 ] || { failed="$$failed, mutant 9 passed"; tail -3 $(GATE_CHECK_DIR)/mutant_idle.log; }; \
	fi; \
	\
	caught92=0; \
	sed "s/$(MUTANT92_FROM)/$(MUTANT92_TO)/" $(MUTANT92_FILE) > $(MUTANT92_COPY); \
	if [ "$$(grep -c -F "$(MUTANT92_FROM)" $(MUTANT92_FILE))" != 1 ] || cmp -s $(MUTANT92_FILE) $(MUTANT92_COPY); then \
	    failed="$$failed, mutant 92 not applied"; \
	    echo "gate-checker: '$(MUTANT92_FROM)' is not found exactly once in $(MUTANT92_FILE)"; \
	elif [ -n "$$idle" ]; then \
	    $(call simulate_rtl,$(GATE_CHECK_DIR)/mutant92_idle.log,$(BENCH_TOP),$(MUTANT92_SOURCES) $(BENCH_SOURCES) $(GATE_CHECKER),$$idle $(SIM_DEFINES) +period_ns=$(PERIOD_NS)); \
	    caught92=$$(grep -c '$(GATE_MESSAGE)' $(GATE_CHECK_DIR)/mutant92_idle.log); \
	    [ "$$caught92" -gt 0 ] || { failed="$$failed, mutant 92 passed"; tail -3 $(GATE_CHECK_DIR)/mutant92_idle.log; }; \
	fi; \
	\
	seconds=$$(($$(date +%s) - start)); \
	if [ -z "$$failed" ]; then \
	    echo "gate-checker: PASS, $$runs bench runs clean on $(GATE_CELLS) clock gates, mutant 9 caught in $$idle ($$caught errors), mutant 92 caught ($$caught92 errors), $$seconds s"; \
	else \
	    echo "gate-checker: FAIL$$failed, $$seconds s"; exit 1; \
	fi

# ------------------------------------------------------------------
# layout figures
# ------------------------------------------------------------------

METRICS_LOG    := $(CHECKS_DIR)/metrics/metrics.log

metrics: $(CHECKS_DEF) | $(TOOL_VERSIONS)
	@mkdir -p $(dir $(METRICS_LOG))
	CHECKS_DEF=$(CHECKS_DEF) CHECKS_SPEF=$(CHECKS_SPEF) $(call run_layout_script,scripts/metrics.tcl,$(METRICS_LOG)) \
	    || { grep -E 'METRIC|FAIL|rror' $(METRICS_LOG) | tail -30; exit 1; }
	grep -E '^METRIC|^clock' $(METRICS_LOG)
	grep -q '^METRICS PASS' $(METRICS_LOG)

# Clock insertion delay at SS and at FF, one corner a session, on the
# sign-off command's extraction of each corner, and the spare cells by
# unit. CLOCK_SPEF_DIR names the folder of SS.spef and FF.spef.
CLOCK_SPEF_DIR ?= $(BUILD)/signoff/$(TOP)/parasitics
FIGURES_DIR    := $(CHECKS_DIR)/figures

.PHONY: layout-figures
layout-figures: $(CHECKS_DEF) | $(TOOL_VERSIONS)
	@mkdir -p $(FIGURES_DIR)
	for pair in slow:SS fast:FF; do \
	    corner=$${pair%:*}; spef=$(CLOCK_SPEF_DIR)/$${pair#*:}.spef; \
	    CHECKS_DEF=$(CHECKS_DEF) CHECKS_SPEF=$$spef CHECKS_CORNER=$$corner \
	        $(call run_layout_script,scripts/clock_figures.tcl,$(FIGURES_DIR)/clock_$$corner.log) \
	        || { grep -E 'rror' $(FIGURES_DIR)/clock_$$corner.log | tail -5; exit 1; }; \
	    grep -q '^CLOCK FIGURES DONE' $(FIGURES_DIR)/clock_$$corner.log || exit 1; \
	    grep -E '^clock figures|^METRIC' $(FIGURES_DIR)/clock_$$corner.log; \
	done
	python3 scripts/spare_units.py $(CHECKS_DEF) > $(FIGURES_DIR)/spare_units.txt || { cat $(FIGURES_DIR)/spare_units.txt; exit 1; }
	cat $(FIGURES_DIR)/spare_units.txt

# ------------------------------------------------------------------
# idle to workload power
# ------------------------------------------------------------------

# Each window needs two runs of the testbench on the netlist. The first
# prints the window's bounds, and the second counts toggles from its
# start and ends at its end.
POWER_DIR      := $(CHECKS_DIR)/power

WINDOW_FILES     = $(MACRO_MODELS) $(CHECKS_NETLIST) $(BENCH_TB) scripts/power_window.sv
WINDOW_ARGUMENTS = +test=$(2) +period_ns=$(PERIOD_NS) +stop_ns=$$end \
                   $(call count_activity,$(POWER_DIR)/$(1)_nets.saif,power_window.bench.dut,$$((start * 1000)))

# $(call power_window,LABEL,TEST,START_FIGURE,END_FIGURE)
define power_window
	$(call simulate_netlist,$(POWER_DIR)/$(1)_run.log,$(BENCH_TOP),$(MACRO_MODELS) $(CHECKS_NETLIST) $(BENCH_TB),+test=$(2) +period_ns=$(PERIOD_NS)) \
	    || { tail -20 $(POWER_DIR)/$(1)_run.log; exit 1; }
	grep -q '^BENCH PASS' $(POWER_DIR)/$(1)_run.log && ! grep -q 'BENCH FAIL' $(POWER_DIR)/$(1)_run.log \
	    || { echo "power-ratio: +test=$(2) fails on the netlist"; tail -20 $(POWER_DIR)/$(1)_run.log; exit 1; }
	start=$$(sed -n 's/^FIGURE $(3) //p' $(POWER_DIR)/$(1)_run.log); \
	end=$$(sed -n 's/^FIGURE $(4) //p' $(POWER_DIR)/$(1)_run.log); \
	test -n "$$start" -a -n "$$end" || { echo "power-ratio: +test=$(2) printed no $(3) and $(4)"; exit 1; }; \
	echo "+test=$(2) from $(3) to $(4), $$start to $$end ns" > $(POWER_DIR)/$(1)_window.txt; \
	$(call simulate_netlist,$(POWER_DIR)/$(1)_window.log,power_window,$(WINDOW_FILES),$(WINDOW_ARGUMENTS)) \
	    || { tail -20 $(POWER_DIR)/$(1)_window.log; exit 1; }; \
	grep -q '^power window ends' $(POWER_DIR)/$(1)_window.log || { echo "power-ratio: +test=$(2) ended before its window"; exit 1; }; \
	python3 scripts/pin_activity.py $(CHECKS_NETLIST) $(POWER_DIR)/$(1)_nets.saif $(POWER_DIR)/$(1)_pins.saif \
	    --top $(TOP) --scope power_window/bench/dut --duration-ns $$((end - start))
endef

power-ratio: $(CELL_LIST) $(CHECKS_NETLIST) $(CHECKS_DEF)
	rm -rf $(POWER_DIR) && mkdir -p $(POWER_DIR)
	$(call power_window,idle,idle,idle_start_ns,idle_end_ns)
	$(call power_window,load,workload,load_start_ns,load_end_ns)
	CHECKS_DEF=$(CHECKS_DEF) CHECKS_SPEF=$(CHECKS_SPEF) \
	CHECKS_IDLE_SAIF=$(POWER_DIR)/idle_pins.saif CHECKS_LOAD_SAIF=$(POWER_DIR)/load_pins.saif \
	CHECKS_SCOPE=power_window/bench/dut \
	CHECKS_SOURCE="gate-level runs of $(BENCH_TB) on $(CHECKS_NETLIST), $$(cat $(POWER_DIR)/idle_window.txt) and $$(cat $(POWER_DIR)/load_window.txt)" \
	    $(call run_layout_script,scripts/power_ratio.tcl,$(POWER_DIR)/power.log) \
	    || { grep -E 'METRIC|FAIL|rror' $(POWER_DIR)/power.log | tail -30; exit 1; }
	grep -E '^METRIC|^activity|^parasitics|window:|^POWER' $(POWER_DIR)/power.log

# ------------------------------------------------------------------
# power and area record
# ------------------------------------------------------------------

# The record reads the activity of the last power-ratio run and redoes
# neither the layout nor the netlist simulations. The stage toggles come
# from a run of the RTL, which takes seconds. A derivative's design file
# names its RTL copy in the default build folder, so the copy of this
# build is taken instead.
RECORD_DIR       := $(CHECKS_DIR)/record
CHECKS_IDLE_SAIF ?= $(POWER_DIR)/idle_pins.saif
CHECKS_LOAD_SAIF ?= $(POWER_DIR)/load_pins.saif
CHECKS_POWER_LOG ?= $(POWER_DIR)/power.log
RECORD_LIBS       = $(shell echo 'source flow/settings.tcl; puts [concat $$TT_LIB_FILES $$MACRO_LIB_FILES]' | tclsh)
RTL_COPY         ?= $(L2_COPY)
RECORD_SOURCES    = $(if $(RTL_COPY),$(addprefix $(RTL_COPY)/rtl/,$(notdir $(RTL_SOURCES))),$(RTL_SOURCES))
STAGE_FILES       = $(RECORD_SOURCES) $(BENCH_SOURCES) scripts/stage_window.sv
STAGE_ARGS        = $(SIM_DEFINES) +test=workload +lanes=$(BENCH_LANES) +period_ns=$(PERIOD_NS) +vcd=$(RECORD_DIR)/workload.vcd

record: $(CHECKS_NETLIST) $(CHECKS_DEF) $(CHECKS_SPEF) $(CHECKS_IDLE_SAIF) $(CHECKS_LOAD_SAIF) $(CHECKS_POWER_LOG) \
        $(RECORD_SOURCES) scripts/cell_record.py scripts/power_groups.tcl scripts/stage_toggles.py scripts/stage_window.sv \
        | $(TOOL_VERSIONS)
	rm -rf $(RECORD_DIR) && mkdir -p $(RECORD_DIR)
	python3 scripts/cell_record.py $(CHECKS_NETLIST) --liberty $(RECORD_LIBS) --def $(CHECKS_DEF) \
	    --hold-list $(RECORD_DIR)/hold_buffers.txt > $(RECORD_DIR)/cells.txt
	CHECKS_DEF=$(CHECKS_DEF) CHECKS_SPEF=$(CHECKS_SPEF) \
	CHECKS_IDLE_SAIF=$(CHECKS_IDLE_SAIF) CHECKS_LOAD_SAIF=$(CHECKS_LOAD_SAIF) \
	CHECKS_SCOPE=power_window/bench/dut CHECKS_POWER_LOG=$(CHECKS_POWER_LOG) CHECKS_HOLD_LIST=$(RECORD_DIR)/hold_buffers.txt \
	    $(call run_layout_script,scripts/power_groups.tcl,$(RECORD_DIR)/power.txt) \
	    || { grep -E 'FAIL|rror' $(RECORD_DIR)/power.txt | tail -10; exit 1; }
	$(call simulate_rtl,$(RECORD_DIR)/stage_run.log,stage_window,$(STAGE_FILES),$(STAGE_ARGS)) \
	    || { tail -20 $(RECORD_DIR)/stage_run.log; exit 1; }
	grep -q '^BENCH PASS' $(RECORD_DIR)/stage_run.log || { tail -5 $(RECORD_DIR)/stage_run.log; exit 1; }
	python3 scripts/stage_toggles.py $(RECORD_DIR)/workload.vcd --dut stage_window.bench.dut --lanes $(BENCH_LANES) \
	    --from-ns $$(sed -n 's/^FIGURE load_start_ns //p' $(RECORD_DIR)/stage_run.log) \
	    --to-ns $$(sed -n 's/^FIGURE load_end_ns //p' $(RECORD_DIR)/stage_run.log) > $(RECORD_DIR)/stages.txt
	rm $(RECORD_DIR)/workload.vcd
	grep -q '^CELL RECORD DONE' $(RECORD_DIR)/cells.txt
	grep -E '^(idle|load) window: groups' $(RECORD_DIR)/power.txt
	grep -q '^POWER GROUPS DONE' $(RECORD_DIR)/power.txt
	grep -q '^STAGE TOGGLES DONE' $(RECORD_DIR)/stages.txt
	@echo "record: $(RECORD_DIR)/cells.txt, power.txt, stages.txt and hold_buffers.txt"

# ------------------------------------------------------------------
# clock tree record
# ------------------------------------------------------------------

# The tree of a routed DEF with its SPEF, or of a clock tree stage DEF
# with wires estimated as that stage does (TREE_SPEF=). The record is
# named after the DEF, such as 6_final.txt and 5_1_cts.txt.
TREE_DIR       ?= $(CHECKS_DIR)/tree
TREE_DEF       ?= $(FLOW_DIR)/6_final.def
TREE_SPEF      ?= $(FLOW_DIR)/6_final.spef
TREE_NAME       = $(basename $(notdir $(TREE_DEF)))

.PHONY: tree-record

tree-record: | $(TOOL_VERSIONS)
	@for file in $(TREE_DEF) $(TREE_SPEF); do \
	    test -f $$file || { echo "tree-record: FAIL, $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(TREE_DIR)
	CHECKS_DEF=$(TREE_DEF) CHECKS_SPEF=$(TREE_SPEF) \
	    $(call run_layout_script,scripts/tree_record.tcl,$(TREE_DIR)/$(TREE_NAME).txt) \
	    || { grep -E 'tree record|rror' $(TREE_DIR)/$(TREE_NAME).txt | tail -5; echo "tree-record: FAIL"; exit 1; }
	grep -q '^TREE RECORD DONE' $(TREE_DIR)/$(TREE_NAME).txt
	sed -n '/^Totals/,/^TREE RECORD DONE/p' $(TREE_DIR)/$(TREE_NAME).txt

# ------------------------------------------------------------------
# power at the clock tree stage
# ------------------------------------------------------------------

# A clock tree stage database (CTS_DB, of this build or any other) is
# written as DEF and netlist, the netlist is run in the windows of the
# power-ratio check, and the power record and the tree record are made
# at TT with wires estimated as that stage does. CTS_REFERENCE may name
# the power.txt of a routed record, which the groups are set against.
CTS_DB          ?= $(FLOW_DIR)/5_1_cts.odb
CTS_REFERENCE   ?=
CTS_POWER_DIR   := $(CHECKS_DIR)/cts_power
CTS_STAGE        = $(CTS_POWER_DIR)/$(basename $(notdir $(CTS_DB)))
CTS_WIRE_LAYER   = $(shell echo 'source flow/settings.tcl; puts $$CTS_WIRE_LAYER' | tclsh)

.PHONY: cts-power

cts-power: override POWER_DIR = $(CTS_POWER_DIR)
cts-power: override CHECKS_NETLIST = $(CTS_STAGE).v

cts-power: $(CELL_LIST) scripts/write_stage.tcl scripts/power_groups.tcl scripts/tree_record.tcl | $(TOOL_VERSIONS)
	@for file in $(CTS_DB) $(CTS_REFERENCE); do \
	    test -f $$file || { echo "cts-power: FAIL, $$file is missing"; exit 1; }; \
	done
	rm -rf $(CTS_POWER_DIR) && mkdir -p $(CTS_POWER_DIR)
	CHECKS_DB=$(CTS_DB) CHECKS_OUT=$(CTS_STAGE) $(call run_layout_script,scripts/write_stage.tcl,$(CTS_POWER_DIR)/write.log) \
	    || { grep -E 'write stage|rror' $(CTS_POWER_DIR)/write.log | tail -5; exit 1; }
	$(call power_window,idle,idle,idle_start_ns,idle_end_ns)
	$(call power_window,load,workload,load_start_ns,load_end_ns)
	python3 scripts/cell_record.py $(CTS_STAGE).v --liberty $(RECORD_LIBS) --def $(CTS_STAGE).def \
	    --hold-list $(CTS_POWER_DIR)/hold_buffers.txt > $(CTS_POWER_DIR)/cells.txt
	grep -q '^CELL RECORD DONE' $(CTS_POWER_DIR)/cells.txt
	CHECKS_DEF=$(CTS_STAGE).def CHECKS_SPEF= CHECKS_CLOCK_WIRE_LAYER=$(CTS_WIRE_LAYER) \
	CHECKS_IDLE_SAIF=$(CTS_POWER_DIR)/idle_pins.saif CHECKS_LOAD_SAIF=$(CTS_POWER_DIR)/load_pins.saif \
	CHECKS_SCOPE=power_window/bench/dut CHECKS_POWER_LOG= CHECKS_HOLD_LIST=$(CTS_POWER_DIR)/hold_buffers.txt \
	    $(call run_layout_script,scripts/power_groups.tcl,$(CTS_POWER_DIR)/power.txt) \
	    || { grep -E 'FAIL|rror' $(CTS_POWER_DIR)/power.txt | tail -10; exit 1; }
	grep -q '^POWER GROUPS DONE' $(CTS_POWER_DIR)/power.txt
	CHECKS_DEF=$(CTS_STAGE).def CHECKS_SPEF= \
	    $(call run_layout_script,scripts/tree_record.tcl,$(CTS_POWER_DIR)/tree.txt) \
	    || { grep -E 'tree record|rror' $(CTS_POWER_DIR)/tree.txt | tail -5; exit 1; }
	grep -q '^TREE RECORD DONE' $(CTS_POWER_DIR)/tree.txt
	@echo "cts-power: $(CTS_DB), $$(cat $(CTS_POWER_DIR)/load_window.txt)"
	@grep -E '^METRIC (idle|load)_(std_cell_power|flop_clock_pins)_mw|^parasitics' $(CTS_POWER_DIR)/power.txt
	@if [ -n "$(CTS_REFERENCE)" ]; then \
	    python3 scripts/power_compare.py $(CTS_REFERENCE) $(CTS_POWER_DIR)/power.txt --labels routed,cts \
	        > $(CTS_POWER_DIR)/compare.txt || { cat $(CTS_POWER_DIR)/compare.txt; exit 1; }; \
	    sed -n '/^load window/,/^POWER COMPARE DONE/p' $(CTS_POWER_DIR)/compare.txt; \
	fi

# ------------------------------------------------------------------
# scan_en and test_mode in shift mode
# ------------------------------------------------------------------

# Both pins are timed on a routed layout at each corner, with the
# sign-off parasitics by default. The layout is not rebuilt here.
SCAN_ENABLE_DIR     := $(CHECKS_DIR)/scan_enable
SCAN_ENABLE_DEF     ?= $(FLOW_DIR)/6_final.def
SCAN_ENABLE_SS_SPEF ?= $(BUILD)/signoff/$(TOP)/parasitics/SS.spef
SCAN_ENABLE_FF_SPEF ?= $(BUILD)/signoff/$(TOP)/parasitics/FF.spef

scan-enable-timing: | $(TOOL_VERSIONS)
	rm -rf $(SCAN_ENABLE_DIR) && mkdir -p $(SCAN_ENABLE_DIR)
	@status=0; \
	for pair in SS:$(SCAN_ENABLE_SS_SPEF) FF:$(SCAN_ENABLE_FF_SPEF); do \
	    corner=$${pair%%:*}; spef=$${pair#*:}; log=$(SCAN_ENABLE_DIR)/$$corner.log; \
	    for file in $(SCAN_ENABLE_DEF) $$spef; do \
	        test -f $$file || { echo "scan-enable-timing: $$file is missing"; exit 1; }; \
	    done; \
	    echo "scan-enable-timing: $$corner, $(SCAN_ENABLE_DEF), $$spef"; \
	    CHECKS_DEF=$(SCAN_ENABLE_DEF) CHECKS_SPEF=$$spef CHECKS_CORNER=$$corner \
	        $(call run_layout_script,scripts/scan_enable_timing.tcl,$$log) \
	        || { grep -E 'METRIC|FAIL|rror' $$log | tail -20; status=1; continue; }; \
	    sed -n '/^shift mode/,$$p' $$log; \
	    grep -q "^SCAN ENABLE TIMING PASS $$corner" $$log || status=1; \
	done; \
	exit $$status

# ------------------------------------------------------------------
# setup endpoints by path class
# ------------------------------------------------------------------

# The record times the database it is given, at SS and with the SPEF if
# one is named, and rebuilds nothing. A placed database is timed with
# estimated wires and ideal clocks (TIMING_SPEF=). The files are named
# after the database, such as 6_final.tsv and 6_final.txt.
TIMING_DIR      ?= $(CHECKS_DIR)/timing
TIMING_DB       ?= $(FLOW_DIR)/6_final.odb
TIMING_SPEF     ?= $(BUILD)/signoff/$(TOP)/parasitics/SS.spef
TIMING_BOUND_PS ?= 100
TIMING_NAME      = $(basename $(notdir $(TIMING_DB)))

timing-record: | $(TOOL_VERSIONS)
	@for file in $(TIMING_DB) $(TIMING_SPEF); do \
	    test -f $$file || { echo "timing-record: $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(TIMING_DIR)
	rm -f $(TIMING_DIR)/$(TIMING_NAME).tsv $(TIMING_DIR)/$(TIMING_NAME).txt
	TIMING_DB=$(TIMING_DB) TIMING_SPEF=$(TIMING_SPEF) TIMING_BOUND_PS=$(TIMING_BOUND_PS) \
	TIMING_TSV=$(TIMING_DIR)/$(TIMING_NAME).tsv \
	    $(call run_layout_script,scripts/timing_record.tcl,$(TIMING_DIR)/$(TIMING_NAME).log) \
	    || { grep -E 'timing record|rror' $(TIMING_DIR)/$(TIMING_NAME).log | tail -10; exit 1; }
	grep -q '^TIMING RECORD DONE' $(TIMING_DIR)/$(TIMING_NAME).log
	grep '^timing record:' $(TIMING_DIR)/$(TIMING_NAME).log
	python3 scripts/timing_classes.py $(TIMING_DIR)/$(TIMING_NAME).tsv --label $(TIMING_NAME) \
	    > $(TIMING_DIR)/$(TIMING_NAME).txt || { cat $(TIMING_DIR)/$(TIMING_NAME).txt; exit 1; }
	sed -n '1,3p;/^by path class/,/^all/p' $(TIMING_DIR)/$(TIMING_NAME).txt

# ------------------------------------------------------------------
# root clock gate open cycles
# ------------------------------------------------------------------

# A run of the RTL dumps the top level, the search and the buffer
# control, and each root gate's open cycles from the end of block 5 to
# the end of block 35 are counted by enable term. The derivative's design
# file names its RTL copy in the default build folder, so the copy of
# this build is taken instead, file by file.
GATE_OPEN_DIR     := $(CHECKS_DIR)/gate_open
GATE_OPEN_BLOCKS  := 30
GATE_OPEN_FLAGS   ?=
GATE_OPEN_SOURCES  = $(if $(RTL_COPY),$(addprefix $(RTL_COPY)/rtl/,$(notdir $(RTL_SOURCES))),$(RTL_SOURCES))
GATE_OPEN_FILES    = $(GATE_OPEN_SOURCES) $(BENCH_SOURCES) scripts/gate_window.sv
GATE_OPEN_ARGS     = $(SIM_DEFINES) +test=workload +lanes=$(BENCH_LANES) +period_ns=$(PERIOD_NS) \
                     +vcd=$(GATE_OPEN_DIR)/workload.vcd

.PHONY: gate-open

gate-open: $(GATE_OPEN_SOURCES) scripts/gate_window.sv scripts/gate_open.py | $(TOOL_VERSIONS)
	rm -rf $(GATE_OPEN_DIR) && mkdir -p $(GATE_OPEN_DIR)
	$(call simulate_rtl,$(GATE_OPEN_DIR)/run.log,gate_window,$(GATE_OPEN_FILES),$(GATE_OPEN_ARGS)) \
	    || { tail -20 $(GATE_OPEN_DIR)/run.log; rm -f $(GATE_OPEN_DIR)/workload.vcd; exit 1; }
	@start=$$(sed -n 's/^FIGURE load_start_ns //p' $(GATE_OPEN_DIR)/run.log); \
	end=$$(sed -n 's/^FIGURE load_end_ns //p' $(GATE_OPEN_DIR)/run.log); \
	if ! grep -q '^BENCH PASS' $(GATE_OPEN_DIR)/run.log || grep -q 'BENCH FAIL' $(GATE_OPEN_DIR)/run.log \
	    || [ -z "$$start" ] || [ -z "$$end" ]; then \
	    echo "gate-open: FAIL, +test=workload failed or printed no load window"; tail -5 $(GATE_OPEN_DIR)/run.log; \
	    rm -f $(GATE_OPEN_DIR)/workload.vcd; exit 1; \
	fi; \
	python3 scripts/gate_open.py $(GATE_OPEN_DIR)/workload.vcd --dut gate_window.bench.dut \
	    --from-ns $$start --to-ns $$end --blocks $(GATE_OPEN_BLOCKS) $(GATE_OPEN_FLAGS) > $(GATE_OPEN_DIR)/gates.txt 2>&1; \
	status=$$?; \
	rm -f $(GATE_OPEN_DIR)/workload.vcd; \
	cat $(GATE_OPEN_DIR)/gates.txt; \
	[ $$status -eq 0 ] && grep -q '^GATE OPEN DONE' $(GATE_OPEN_DIR)/gates.txt \
	    || { echo "gate-open: FAIL, see $(GATE_OPEN_DIR)/gates.txt"; exit 1; }
	@echo "gate-open: $(GATE_OPEN_DIR)/gates.txt on $(firstword $(GATE_OPEN_SOURCES)) and the rest of its RTL"

# ------------------------------------------------------------------
# 32x32 latency over random block mixes
# ------------------------------------------------------------------

# Each random stream takes the place of latency_mix in a copy of the
# case folder and runs test=mixed, whose latency figure is the worst
# 32x32 block of its first three cases. LATENCY_RTL names another folder
# with the same RTL files, such as a snapshot or the derivative's copy.
LATENCY_DIR     ?= $(CHECKS_DIR)/latency_probe
LATENCY_SEEDS   ?= 1 2 3 4 5 6 7 8
LATENCY_RTL     ?=
LATENCY_SOURCES  = $(if $(LATENCY_RTL),$(addprefix $(LATENCY_RTL)/,$(notdir $(RTL_SOURCES))),$(RTL_SOURCES))
LATENCY_RUN      = $(call simulate_rtl,{log},$(BENCH_TOP),$(abspath $(LATENCY_SOURCES) $(BENCH_SOURCES)),{arguments} $(SIM_DEFINES) +period_ns=$(PERIOD_NS))

.PHONY: latency-probe

latency-probe: $(LATENCY_SOURCES) scripts/latency_probe.py | $(TOOL_VERSIONS)
	rm -rf $(LATENCY_DIR) && mkdir -p $(LATENCY_DIR)
	@python3 scripts/latency_probe.py --lanes $(BENCH_LANES) --seeds $(LATENCY_SEEDS) \
	    --work $(LATENCY_DIR) --simulate '$(LATENCY_RUN)' > $(LATENCY_DIR)/probe.txt 2>&1; \
	status=$$?; \
	cat $(LATENCY_DIR)/probe.txt; \
	[ $$status -eq 0 ] && grep -q '^LATENCY PROBE PASS' $(LATENCY_DIR)/probe.txt \
	    || { echo "latency-probe: FAIL on $(firstword $(LATENCY_SOURCES)) and the rest of its RTL"; exit 1; }
