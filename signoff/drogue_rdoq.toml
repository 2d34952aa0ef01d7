# ------------------------------------------------------------------
# drogue_rdoq.toml : sign-off configuration of drogue_rdoq
# ------------------------------------------------------------------

include = "signoff/drogue_rdoq.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/drogue_rdoq.v"
def   = "build/flow/6_final.def"
gds   = "build/flow/6_final.gds"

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
# macros
# ------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# ------------------------------------------------------------------
# reset and scan
# ------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n"]
modes  = ["func"]
reason = "rst_n is asynchronous at the pin, and both of its edges pass the two-flop reset synchroniser"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "in shift mode test_mode bypasses the synchroniser and the tester drives rst_n in step with clk"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan flip-flops are swapped in after the floorplan and stitched after global placement, and scan_out is tied low in the RTL"
