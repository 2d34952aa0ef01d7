# ------------------------------------------------------------------
# drogue_rdoq.common.toml : sign-off settings of the four-lane releases
# ------------------------------------------------------------------

# 1.05 GHz speed grade, within the specification's longest period
[[goal]]
figure = "period_ns"
max    = 0.9524

# ------------------------------------------------------------------
# modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/drogue_rdoq_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/drogue_rdoq_shift.sdc"]

# ------------------------------------------------------------------
# power and static drop
# ------------------------------------------------------------------

# The encoder joins the M9 supply straps on M9 at their north and south
# ends, since the block itself fills M9 in between. Each strap is fed
# there.
[power]
mode     = "func"
workload = "+test=workload +lanes=4"
from_ns  = "load_start_ns"
to_ns    = "load_end_ns"
# Feed points at both ends of every M9 strap, written by
# scripts/power_sources.py from build/flow/1_floorplan.def
sources.VDD = [
    ["M9",    7.16,    2.40], ["M9",    7.16,  135.84],
    ["M9",   17.96,    2.40], ["M9",   17.96,  135.84],
    ["M9",   28.76,    2.40], ["M9",   28.76,  135.84],
    ["M9",   39.56,    2.40], ["M9",   39.56,  135.84],
    ["M9",   50.36,    2.40], ["M9",   50.36,  135.84],
    ["M9",   61.16,    2.40], ["M9",   61.16,  135.84],
    ["M9",   71.96,    2.40], ["M9",   71.96,  135.84],
    ["M9",   82.76,    2.40], ["M9",   82.76,  135.84],
    ["M9",   93.56,    2.40], ["M9",   93.56,  135.84],
    ["M9",  104.36,    2.40], ["M9",  104.36,  135.84],
    ["M9",  115.16,    2.40], ["M9",  115.16,  135.84],
    ["M9",  125.96,    2.40], ["M9",  125.96,  135.84],
    ["M9",  136.76,    2.40], ["M9",  136.76,  135.84],
    ["M9",  147.56,    2.40], ["M9",  147.56,  135.84],
    ["M9",  158.36,    2.40], ["M9",  158.36,  135.84],
    ["M9",  169.16,    2.40], ["M9",  169.16,  135.84],
    ["M9",  179.96,    2.40], ["M9",  179.96,  135.84],
    ["M9",  190.76,    2.40], ["M9",  190.76,  135.84],
    ["M9",  201.56,    2.40], ["M9",  201.56,  135.84],
    ["M9",  212.36,    2.40], ["M9",  212.36,  135.84],
]
sources.VSS = [
    ["M9",    4.16,    2.40], ["M9",    4.16,  135.84],
    ["M9",   14.96,    2.40], ["M9",   14.96,  135.84],
    ["M9",   25.76,    2.40], ["M9",   25.76,  135.84],
    ["M9",   36.56,    2.40], ["M9",   36.56,  135.84],
    ["M9",   47.36,    2.40], ["M9",   47.36,  135.84],
    ["M9",   58.16,    2.40], ["M9",   58.16,  135.84],
    ["M9",   68.96,    2.40], ["M9",   68.96,  135.84],
    ["M9",   79.76,    2.40], ["M9",   79.76,  135.84],
    ["M9",   90.56,    2.40], ["M9",   90.56,  135.84],
    ["M9",  101.36,    2.40], ["M9",  101.36,  135.84],
    ["M9",  112.16,    2.40], ["M9",  112.16,  135.84],
    ["M9",  122.96,    2.40], ["M9",  122.96,  135.84],
    ["M9",  133.76,    2.40], ["M9",  133.76,  135.84],
    ["M9",  144.56,    2.40], ["M9",  144.56,  135.84],
    ["M9",  155.36,    2.40], ["M9",  155.36,  135.84],
    ["M9",  166.16,    2.40], ["M9",  166.16,  135.84],
    ["M9",  176.96,    2.40], ["M9",  176.96,  135.84],
    ["M9",  187.76,    2.40], ["M9",  187.76,  135.84],
    ["M9",  198.56,    2.40], ["M9",  198.56,  135.84],
    ["M9",  209.36,    2.40], ["M9",  209.36,  135.84],
    ["M9",  220.16,    2.40], ["M9",  220.16,  135.84],
]
