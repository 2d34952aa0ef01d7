# ------------------------------------------------------------------
# drogue_rdoq_l2.toml : sign-off configuration of the two-lane derivative
# ------------------------------------------------------------------

include = ["signoff/drogue_rdoq_l2.limits.toml", "signoff/drogue_rdoq.shared.toml"]
design  = "l2/design.json"

[files]
synth = "build/l2/synth/drogue_rdoq.v"
def   = "build/l2/flow/6_final.def"
gds   = "build/l2/flow/6_final.gds"

# The outline (die at most 25,706 um2) is a locked limit of the
# derivative, held in the limits file included above.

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
# Feed points at both ends of every M9 strap, written by
# scripts/power_sources.py from build/l2/flow/1_floorplan.def
sources.VDD = [
    ["M9",    7.16,    2.40], ["M9",    7.16,  127.20],
    ["M9",   17.96,    2.40], ["M9",   17.96,  127.20],
    ["M9",   28.76,    2.40], ["M9",   28.76,  127.20],
    ["M9",   39.56,    2.40], ["M9",   39.56,  127.20],
    ["M9",   50.36,    2.40], ["M9",   50.36,  127.20],
    ["M9",   61.16,    2.40], ["M9",   61.16,  127.20],
    ["M9",   71.96,    2.40], ["M9",   71.96,  127.20],
    ["M9",   82.76,    2.40], ["M9",   82.76,  127.20],
    ["M9",   93.56,    2.40], ["M9",   93.56,  127.20],
    ["M9",  104.36,    2.40], ["M9",  104.36,  127.20],
    ["M9",  115.16,    2.40], ["M9",  115.16,  127.20],
    ["M9",  125.96,    2.40], ["M9",  125.96,  127.20],
    ["M9",  136.76,    2.40], ["M9",  136.76,  127.20],
    ["M9",  147.56,    2.40], ["M9",  147.56,  127.20],
    ["M9",  158.36,    2.40], ["M9",  158.36,  127.20],
    ["M9",  169.16,    2.40], ["M9",  169.16,  127.20],
    ["M9",  179.96,    2.40], ["M9",  179.96,  127.20],
    ["M9",  190.76,    2.40], ["M9",  190.76,  127.20],
]
sources.VSS = [
    ["M9",    4.16,    2.40], ["M9",    4.16,  127.20],
    ["M9",   14.96,    2.40], ["M9",   14.96,  127.20],
    ["M9",   25.76,    2.40], ["M9",   25.76,  127.20],
    ["M9",   36.56,    2.40], ["M9",   36.56,  127.20],
    ["M9",   47.36,    2.40], ["M9",   47.36,  127.20],
    ["M9",   58.16,    2.40], ["M9",   58.16,  127.20],
    ["M9",   68.96,    2.40], ["M9",   68.96,  127.20],
    ["M9",   79.76,    2.40], ["M9",   79.76,  127.20],
    ["M9",   90.56,    2.40], ["M9",   90.56,  127.20],
    ["M9",  101.36,    2.40], ["M9",  101.36,  127.20],
    ["M9",  112.16,    2.40], ["M9",  112.16,  127.20],
    ["M9",  122.96,    2.40], ["M9",  122.96,  127.20],
    ["M9",  133.76,    2.40], ["M9",  133.76,  127.20],
    ["M9",  144.56,    2.40], ["M9",  144.56,  127.20],
    ["M9",  155.36,    2.40], ["M9",  155.36,  127.20],
    ["M9",  166.16,    2.40], ["M9",  166.16,  127.20],
    ["M9",  176.96,    2.40], ["M9",  176.96,  127.20],
    ["M9",  187.76,    2.40], ["M9",  187.76,  127.20],
]

# ------------------------------------------------------------------
# clear-error testbench
# ------------------------------------------------------------------

# Counted for coverage and mutants. The same runs are made on the RTL and
# on both netlists by make l2-clear-bench.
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
