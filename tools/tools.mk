# ------------------------------------------------------------------
# tools.mk : tool commands and their versions
# ------------------------------------------------------------------

THREADS        := 6

SYNTH_VERSION  := gatesyn 0.19.0
PNR_VERSION    := 0.25.0 laypnr
SIM_VERSION    := poppy 2026-12-14
EQUIV_VERSION  := eqcheck 0.14.0

# ------------------------------------------------------------------
# versions
# ------------------------------------------------------------------

# The versions file changes only when a tool does, so that a new tool
# version, and nothing else, reruns every stage behind it.
TOOL_VERSIONS  := $(BUILD)/tools/versions.txt

$(TOOL_VERSIONS): FORCE
	@mkdir -p $(@D)
	@{ gatesyn --version; laypnr -version; poppy --version; eqcheck --version; } > $@.new 2>/dev/null || \
	    { echo "tools: a tool is missing"; cat $@.new; exit 1; }
	@for expected in "$(SYNTH_VERSION)" "$(PNR_VERSION)" "$(SIM_VERSION)" "$(EQUIV_VERSION)"; do \
	    grep -q "^$$expected " $@.new || { echo "tools: expected $$expected, found:"; cat $@.new; exit 1; }; \
	done
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# ------------------------------------------------------------------
# synthesis
# ------------------------------------------------------------------

# $(call synthesize,OUT_DIR,SDC,RTL_FILES)
define synthesize
	SYNTH_DEFINES='$(RTL_DEFINES)' gatesyn tools/synth.tcl $(1) $(2) $(3) > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	grep -h 'FLOW-040\|PROOF-001' $(1)/synth.log
endef

# ------------------------------------------------------------------
# layout
# ------------------------------------------------------------------

# $(call run_stage,SCRIPT,LOG); the scripts source the hooks for options
# that only laypnr has.
TOOL_HOOKS := tools/hooks.tcl
run_stage = FLOW_HOOKS=$(TOOL_HOOKS) laypnr -threads $(THREADS) -no_splash -log $(2) -exit $(1) > /dev/null 2>&1 || \
    { tail -30 $(2); exit 1; }

# ------------------------------------------------------------------
# equivalence
# ------------------------------------------------------------------

# $(call prove_equal,DIR,NETLIST,STAGES,LIBS,RTL_FILES): the netlist with
# its scan outputs taken off, against the RTL with scan_en held low. The
# checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level down.
define prove_equal
	rm -rf $(1) && mkdir -p $(1)/in
	gatesyn ref --top $(TOP) $(foreach lib,$(4),--lib $(lib)) $(foreach define,$(RTL_DEFINES),-D $(define)) --remove-port scan_out \
	    -o $(1)/in/ref.v --findings $(1)/in/ref.found $(5) > $(1)/ref.log 2>&1 || { cat $(1)/ref.log; exit 1; }
	python3 scripts/remove_port.py $(2) $(1)/in/net.v --top $(TOP) --port scan_out
	cp -r $(3) $(1)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(4),'$(realpath $(lib))'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1500"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equiv.log'"; } > $(1)/job.yaml
	cd "$$(realpath $(1))" && eqcheck --config job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
	tail -3 $(1)/run.log
endef

# ------------------------------------------------------------------
# metal-only changes
# ------------------------------------------------------------------

# $(call map_patch,PATCH,MASTERS,OUT,LOG): a patch module mapped onto the
# listed cell masters only
define map_patch
	gatesyn tools/eco_map.tcl $(1) $(2) $(3) > $(4) 2>&1 || { tail -20 $(4); exit 1; }
	grep -h 'FLOW-040' $(4)
endef
