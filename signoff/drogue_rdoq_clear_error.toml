# ------------------------------------------------------------------
# drogue_rdoq_clear_error.toml : sign-off of release 1.3, a metal-only change
# ------------------------------------------------------------------

include = ["signoff/drogue_rdoq.limits.toml", "signoff/drogue_rdoq.shared.toml", "signoff/drogue_rdoq.common.toml"]
design  = "eco/clear_error/design.json"

[files]
synth = "build/eco/clear_error/synth/drogue_rdoq.v"
def   = "build/eco/clear_error/flow/7_eco.def"
gds   = "build/eco/clear_error/flow/7_eco.gds"

# ------------------------------------------------------------------
# frozen layout
# ------------------------------------------------------------------

# The start is release 1.2's routed DEF, rebuilt from the committed files
# and held to run 20's SHA-256 by make eco-start.
[frozen]
start  = "build/flow/6_final.def"
keep   = ["base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "a metal-only change on spare cells: the new and changed nets are routed on M1 to M3, and every shape on V3 and above stays"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"

# ------------------------------------------------------------------
# clear-error testbench
# ------------------------------------------------------------------

# Counted for coverage and mutants. The same runs are made on the patched
# RTL and on both netlists by make eco-clear-bench.
[[extra_bench]]
top      = "rdoq_clear_tb"
files    = ["tb/models/ICGx2_ASAP7_75t_L.sv", "tb/models/fakeram_256x128.sv", "tb/models/fakeram_256x64.sv",
            "eco/clear_error/rdoq_clear_tb.sv"]
plusargs = ["+test=errors +seed=1",
            "+test=errors +seed=2 +gap_percent=20 +stall_percent=20 +skew=1",
            "+test=order +seed=3",
            "+test=order +seed=4 +gap_percent=20 +stall_percent=20",
            "+test=queue +seed=5",
            "+test=payload +seed=6",
            "+test=payload +seed=7 +gap_percent=20 +stall_percent=20 +skew=1",
            "+test=traffic +seed=8 +gap_percent=25 +stall_percent=30",
            "+test=traffic +seed=9 +skew=1"]
