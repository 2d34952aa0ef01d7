# ------------------------------------------------------------------
# rename.mk : hand-off views under a second cell name
# ------------------------------------------------------------------

BUILD          ?= build
TOP            ?= drogue_rdoq
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

OLD_CELL       ?= $(TOP)
NEW_CELL       ?= $(TOP)_l2
SIGNED_VIEWS   ?= $(BUILD)/views
RENAMED_VIEWS  ?= $(BUILD)/views_$(NEW_CELL)

RENAME_DIR     := $(BUILD)/rename
RENAME_SKIP    := done timing signoff_timing views_*.log *.rst compare.txt
RENAME_ARGS     = --old $(OLD_CELL) --new $(NEW_CELL) $(foreach pattern,$(RENAME_SKIP),--skip '$(pattern)')

.PHONY: rename-views compare-renamed rename-views-selftest model-check-renamed

# ------------------------------------------------------------------
# renamed views
# ------------------------------------------------------------------

# The signed-off views are read as they are and not built here. Every
# file in SIGNED_VIEWS must be a view of OLD_CELL or a by-product of the
# views step named in RENAME_SKIP.
rename-views:
	@test "$(abspath $(RENAMED_VIEWS))" != "$(abspath $(SIGNED_VIEWS))" || { echo "$@: RENAMED_VIEWS is SIGNED_VIEWS"; exit 1; }
	rm -rf $(RENAMED_VIEWS)
	$(KLAYOUT_PYTHON) scripts/rename_views.py $(SIGNED_VIEWS) $(RENAMED_VIEWS) $(RENAME_ARGS)

compare-renamed:
	@mkdir -p $(RENAME_DIR)
	$(KLAYOUT_PYTHON) scripts/compare_renamed.py $(SIGNED_VIEWS) $(RENAMED_VIEWS) $(RENAME_ARGS) \
	    > $(RENAME_DIR)/compare.txt || { cat $(RENAME_DIR)/compare.txt; exit 1; }
	cat $(RENAME_DIR)/compare.txt

# ------------------------------------------------------------------
# model timing of the renamed set
# ------------------------------------------------------------------

# Each renamed model is timed in the model's top, which instantiates it
# under NEW_CELL, with the top constraints of the signed-off views. Its
# port timing must equal that of the signed-off model line for line, and
# stay below the block's timing on the views' extraction and on the
# sign-off command's, as model-check and model-signoff require of the
# signed-off set.
RENAMED_TIMING := $(RENAME_DIR)/model

model-check-renamed:
	rm -rf $(RENAMED_TIMING) && mkdir -p $(RENAMED_TIMING)/timing
	sed 's/^  $(OLD_CELL) u_block /  $(NEW_CELL) u_block /' $(SIGNED_VIEWS)/timing/top.v > $(RENAMED_TIMING)/timing/top.v
	grep -q '^  $(NEW_CELL) u_block ' $(RENAMED_TIMING)/timing/top.v || { echo "$@: the top holds no $(OLD_CELL) u_block"; exit 1; }
	for mode in $(MODES); do for pair in slow:ss fast:ff; do \
	    corner=$${pair%:*}; suffix=$${pair#*:}; \
	    model=$(NEW_CELL)$$(test $$mode = shift && echo _shift)_$$suffix.lib; \
	    cp $(SIGNED_VIEWS)/timing/top_$${mode}_$$suffix.sdc $(SIGNED_VIEWS)/timing/block_$${mode}_$$suffix.tsv $(RENAMED_TIMING)/timing/ || exit 1; \
	    FLOW_SIDE=model FLOW_CORNER=$$corner FLOW_MODE=$$mode FLOW_VIEWS=$(RENAMED_TIMING) \
	    FLOW_MODEL=$(RENAMED_VIEWS)/$$model FLOW_TOP=$(RENAMED_TIMING)/timing/top.v \
	    $(call run_stage,flow/port_timing.tcl,$(RENAMED_TIMING)/model_$${mode}_$$suffix.log) || exit 1; \
	    cmp $(RENAMED_TIMING)/timing/model_$${mode}_$$suffix.tsv $(SIGNED_VIEWS)/timing/model_$${mode}_$$suffix.tsv \
	        || { echo "$@: $$model times otherwise than the signed-off model"; exit 1; }; \
	done; done
	python3 scripts/model_timing.py compare $(RENAMED_TIMING) --modes $(MODES) $(MODEL_EXTRACTION)
	python3 scripts/model_timing.py compare $(RENAMED_TIMING) --modes $(MODES) $(MODEL_EXTRACTION) \
	    --block-dir $(SIGNED_VIEWS)/signoff_timing
	@echo "RENAMED MODELS PASS: the $(NEW_CELL) models time as the signed-off ones, below the block on both extractions"

# ------------------------------------------------------------------
# self-test of the comparison
# ------------------------------------------------------------------

# Each fault is planted in a copy of RENAMED_VIEWS. The comparison must
# fail on the copy, name the faulty view with the given reason and no
# other view.
RENAME_FAULTS  := liberty-number lef-rect netlist-pin layout-shape extra-name
FAULT_LAYER    := 30/0

fault_file_liberty-number := $(NEW_CELL)_ss.lib
fault_file_lef-rect       := $(NEW_CELL).lef
fault_file_netlist-pin    := $(NEW_CELL).v
fault_file_layout-shape   := $(NEW_CELL).gds
fault_file_extra-name     := $(NEW_CELL).v

fault_reason_liberty-number := line [0-9]* differs outside the name places
fault_reason_lef-rect       := line [0-9]* differs outside the name places
fault_reason_netlist-pin    := line [0-9]* differs outside the name places
fault_reason_layout-shape   := layer $(FAULT_LAYER) XOR holds [1-9][0-9]* shapes
fault_reason_extra-name     := $(NEW_CELL) appears 2 times

FAULT_TARGETS  := $(addprefix rename-fault-,$(RENAME_FAULTS))

.PHONY: $(FAULT_TARGETS)

$(FAULT_TARGETS): rename-fault-%:
	@test -d $(RENAMED_VIEWS) || { echo "$@: no renamed views in $(RENAMED_VIEWS), run rename-views first"; exit 1; }
	rm -rf $(RENAME_DIR)/fault_$* && mkdir -p $(RENAME_DIR)
	$(KLAYOUT_PYTHON) scripts/rename_faults.py $(RENAMED_VIEWS) $(RENAME_DIR)/fault_$* --cell $(NEW_CELL) --fault $* --layer $(FAULT_LAYER) \
	    > $(RENAME_DIR)/fault_$*.txt
	! $(KLAYOUT_PYTHON) scripts/compare_renamed.py $(SIGNED_VIEWS) $(RENAME_DIR)/fault_$* $(RENAME_ARGS) \
	    >> $(RENAME_DIR)/fault_$*.txt || { echo "$@: the comparison passed a faulty copy"; exit 1; }
	grep -q '^FAIL $(fault_file_$*): $(fault_reason_$*)' $(RENAME_DIR)/fault_$*.txt \
	    || { echo "$@: no failure '$(fault_reason_$*)' on $(fault_file_$*)"; grep '^FAIL' $(RENAME_DIR)/fault_$*.txt; exit 1; }
	! grep '^FAIL' $(RENAME_DIR)/fault_$*.txt | grep -v '^FAIL $(fault_file_$*): ' \
	    || { echo "$@: views without a fault failed too"; exit 1; }
	grep -q '^RENAMED VIEWS FAIL' $(RENAME_DIR)/fault_$*.txt
	rm -rf $(RENAME_DIR)/fault_$*
	@echo "$@: $$(head -1 $(RENAME_DIR)/fault_$*.txt)"
	@grep '^FAIL' $(RENAME_DIR)/fault_$*.txt | sed 's/^/    /'

rename-views-selftest: $(FAULT_TARGETS)
	@echo "rename-views-selftest: the comparison failed on each of $(words $(RENAME_FAULTS)) faulty copies, for the planted fault alone"
