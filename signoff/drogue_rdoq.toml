# ------------------------------------------------------------------
# drogue_rdoq.toml : sign-off configuration of the four-lane block
# ------------------------------------------------------------------

include = ["signoff/drogue_rdoq.limits.toml", "signoff/drogue_rdoq.shared.toml", "signoff/drogue_rdoq.common.toml"]
design  = "design.json"

[files]
synth = "build/synth/drogue_rdoq.v"
def   = "build/flow/6_final.def"
gds   = "build/flow/6_final.gds"

# ------------------------------------------------------------------
# clear-error testbench
# ------------------------------------------------------------------

# Counted for coverage and mutants. The same runs are made on the RTL and
# on both netlists by make clear-bench.
[[extra_bench]]
top      = "rdoq_clear_tb"
files    = ["tb/models/ICGx2_ASAP7_75t_L.sv", "tb/models/fakeram_256x128.sv", "tb/models/fakeram_256x64.sv",
            "tests/clear_error/rdoq_clear_tb.sv"]
plusargs = ["+test=errors +seed=1",
            "+test=errors +seed=2 +gap_percent=20 +stall_percent=20 +skew=1",
            "+test=order +seed=3",
            "+test=order +seed=4 +gap_percent=20 +stall_percent=20",
            "+test=queue +seed=5",
            "+test=payload +seed=6",
            "+test=payload +seed=7 +gap_percent=20 +stall_percent=20 +skew=1",
            "+test=traffic +seed=8 +gap_percent=25 +stall_percent=30",
            "+test=traffic +seed=9 +skew=1"]
