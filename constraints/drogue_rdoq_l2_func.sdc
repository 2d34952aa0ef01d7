# ------------------------------------------------------------------
# drogue_rdoq_l2_func.sdc : two-lane derivative, functional mode
# ------------------------------------------------------------------

# 960 MHz
set period_ps        1041.6
set west_ps          420
set east_ps          520
set north_ps         520
set scan_ps          520
set scan_en_value    0
set test_mode_value  0
set reset_is_async   1

source constraints/drogue_rdoq.sdc
