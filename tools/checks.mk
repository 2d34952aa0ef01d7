# ------------------------------------------------------------------
# checks.mk : simulator and layout tool commands of own checks
# ------------------------------------------------------------------

CHECK_THREADS  := 3

# $(call simulate_netlist,LOG,TOP,FILES,ARGUMENTS): four-state run of a
# netlist from X, with the cell models of $(CELL_LIST) and no specify
# blocks.
simulate_netlist = poppy sim -f $(CELL_LIST) $(3) --top $(2) -nospecify --timescale 1ns/1ps \
    --threads $(CHECK_THREADS) $(4) > $(1) 2>&1

# $(call count_activity,SAIF,SCOPE,FROM_PS): toggle counts of the nets
# under SCOPE from FROM_PS to the end of the run.
count_activity = --activity $(1) --activity-scope $(2) --activity-from $(3)

# $(call run_layout_script,SCRIPT,LOG)
run_layout_script = laypnr -threads $(CHECK_THREADS) -no_splash -exit $(1) > $(2) 2>&1

# $(call simulate_rtl,LOG,TOP,FILES,ARGUMENTS): run of the RTL with the
# testbench, without cell models.
simulate_rtl = poppy sim $(3) --top $(2) --timescale 1ns/1ps --threads $(CHECK_THREADS) $(4) > $(1) 2>&1
