# ------------------------------------------------------------------
# drogue_rdoq_func.sdc : functional mode, 1.05 GHz
# ------------------------------------------------------------------

set period_ps        952.4
set west_ps          420
set east_ps          520
set north_ps         520
set scan_ps          520
set scan_en_value    0
set test_mode_value  0
set reset_is_async   1

source constraints/drogue_rdoq.sdc
