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
MUTANT92_FILE := $(BUILD)/src/rtl/rdoq_buffer_ctrl.sv

# the sign-off command's folder, named after the configuration
SIGNOFF_DIR         := build/signoff/drogue_rdoq_l2
SCAN_ENABLE_SS_SPEF := $(SIGNOFF_DIR)/parasitics/SS.spef
SCAN_ENABLE_FF_SPEF := $(SIGNOFF_DIR)/parasitics/FF.spef
TIMING_SPEF         := $(SIGNOFF_DIR)/parasitics/SS.spef
CLOCK_SPEF_DIR      := $(SIGNOFF_DIR)/parasitics

# The widened models take allowances for the gap between the views'
# extraction and the sign-off command's. Measured arc by arc with make
# extraction-gap on the layouts of releases L2 1.0 and L2 1.1 (runs 24
# and 25), the sign-off extraction gave up to 13.1 ps less earliest and
# 8.2 ps less latest slack at SS, so the derivative takes 13 and 9 ps
# beside the four-lane allowances for setup, hold and the rst_n bound.
# On the layout of run 26 the gap reached 38.9 ps (earliest) and 34.1 ps
# (latest) on scan_out[6] at SS and 18.6 ps on out_data at FF, and the
# widened models still time no arc above the block on the sign-off
# extraction (make l2-model-signoff).
MODEL_EXTRACTION    := --extraction earliest=13 --extraction latest=9

# ------------------------------------------------------------------
# RTL
# ------------------------------------------------------------------

# The derivative is the shared RTL with its own patch applied to a copy,
# and two lanes set by its define. The patch opens the search gate for
# the words, not for the whole block (l2/spec.rst, section 10).
L2_COPY       := $(BUILD)/src
L2_PATCHES    := l2/search_drain.patch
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
