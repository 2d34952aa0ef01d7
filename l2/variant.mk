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
# extraction and the sign-off command's. Measured arc by arc on the
# layout of release L2 1.1 (run 25, make extraction-gap), the sign-off
# extraction gave out_data[10] 12.9 ps less earliest slack and
# out_data[3] 8.1 ps less latest slack at SS than the views' extraction,
# more than the four-lane allowances of 8 and 5 ps; setup (0.8 ps), hold
# (4.5 ps) and the rst_n bound stay within theirs. Rounded up, the
# derivative takes 13 and 9 ps (14 and 9 ps on run 24's layout, where
# the gaps were 13.1 and 8.2 ps).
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
