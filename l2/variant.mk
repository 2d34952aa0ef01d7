# ------------------------------------------------------------------
# variant.mk : two-lane derivative drogue_rdoq_l2
# ------------------------------------------------------------------

BUILD         := build/l2
CONFIG        := signoff/drogue_rdoq_l2.toml
DESIGN_FILE   := l2/design.json
DESIGN_JSON   := l2/design.json
FUNC_SDC      := constraints/drogue_rdoq_l2_func.sdc
FLOW_SETTINGS := l2/settings.tcl

# own checks with two lanes: 43 clock gates, the copy gates of lanes 2
# and 3 being absent
BENCH_LANES   := 2
GATE_CELLS    := 43
MUTANT_FILE   := $(BUILD)/src/rtl/drogue_rdoq.sv

# the sign-off command's folder, named after the configuration
SIGNOFF_DIR         := build/signoff/drogue_rdoq_l2
SCAN_ENABLE_SS_SPEF := $(SIGNOFF_DIR)/parasitics/SS.spef
SCAN_ENABLE_FF_SPEF := $(SIGNOFF_DIR)/parasitics/FF.spef
TIMING_SPEF         := $(SIGNOFF_DIR)/parasitics/SS.spef
CLOCK_SPEF_DIR      := $(SIGNOFF_DIR)/parasitics

# With the four-lane allowances, run 23's widened models gave the
# earliest clock-to-output of out_data[62] 0.6 ps more slack at SS than
# the block has on the sign-off extraction.
MODEL_EXTRACTION    := --extraction earliest=9

# ------------------------------------------------------------------
# RTL
# ------------------------------------------------------------------

# The derivative is the shared RTL with the clear-error patches of
# release 1.3, applied to a copy, and two lanes set by its define.
L2_COPY       := $(BUILD)/src
L2_PATCHES    := $(sort $(wildcard eco/clear_error/*.patch))
L2_BASE_RTL   := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

$(BUILD)/copy.sha: FORCE
	$(call stamp,$(L2_BASE_RTL) $(wildcard model/*.py) $(L2_PATCHES))

$(L2_COPY)/applied: $(BUILD)/copy.sha
	rm -rf $(L2_COPY) && mkdir -p $(L2_COPY)
	cp -r rtl model $(L2_COPY)/
	for file in $(L2_PATCHES); do \
	    patch -d $(L2_COPY) -p1 --no-backup-if-mismatch -s < $$file || exit 1; \
	done
	touch $@

$(patsubst rtl/%,$(L2_COPY)/rtl/%,$(L2_BASE_RTL)): $(L2_COPY)/applied

.PHONY: rtl-copy
rtl-copy: $(L2_COPY)/applied
