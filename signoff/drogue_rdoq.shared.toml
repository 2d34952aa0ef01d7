# ------------------------------------------------------------------
# drogue_rdoq.shared.toml : sign-off settings of every configuration
# ------------------------------------------------------------------

# also set in the constraints, and repaired to by the flow
[timing]
max_fanout = 32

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
