# ------------------------------------------------------------------
# drogue_rdoq_l2.toml : sign-off configuration of the two-lane derivative
# ------------------------------------------------------------------

include = ["signoff/drogue_rdoq_l2.limits.toml", "signoff/drogue_rdoq.shared.toml"]
design  = "l2/design.json"

[files]
synth = "build/l2/synth/drogue_rdoq.v"
def   = "build/l2/flow/6_final.def"
gds   = "build/l2/flow/6_final.gds"

# ------------------------------------------------------------------
# modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/drogue_rdoq_l2_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/drogue_rdoq_shift.sdc"]

# ------------------------------------------------------------------
# power and static drop
# ------------------------------------------------------------------

# As on the four-lane block, the encoder feeds every M9 strap at its
# north and south ends.
[power]
mode     = "func"
workload = "+test=workload +lanes=2"
from_ns  = "load_start_ns"
to_ns    = "load_end_ns"
sources.VDD = [
]
sources.VSS = [
]

# ------------------------------------------------------------------
# clear-error testbench
# ------------------------------------------------------------------

# Counted for coverage and mutants. The same runs are made on the RTL and
# on both netlists by make l2-clear-bench.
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
